// Egress output register and skid register, with eg_ready taken only at clock gates and flops.
module rau_eg_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_async_n,        // asynchronously asserted core reset, gates eg_valid only
  input  logic         scan_en,

  // Words from the staging
  input  logic         push,
  input  logic [511:0] push_data,
  input  logic         push_sop,
  output logic         room,

  // Egress port
  output logic [511:0] eg_data,
  output logic         eg_sop,
  output logic         eg_valid,
  input  logic         eg_ready
);

  logic         main_valid;
  logic [511:0] main_data;
  logic         main_sop;
  logic         skid_valid;
  logic [511:0] skid_data;
  logic         skid_sop;

  logic         main_free;
  logic         main_load;
  logic         skid_load;
  logic         main_clk;
  logic         skid_clk;

  // CONTROL
  // The staging sees only room, a flop. A word pushed in the cycle that eg_ready falls goes to
  // the skid register. eg_ready reaches the two clock gates and the valid flops, so its
  // fanout stays small; the output register drives the pins directly.
  assign room      = !skid_valid;
  assign main_free = !main_valid || eg_ready;
  assign main_load = main_free && (skid_valid || push);
  assign skid_load = push && !main_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (main_free) begin
        main_valid <= skid_valid || push;
        skid_valid <= 1'b0;
      end else if (push) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // REGISTERS
  rau_icg u_main_icg (
    .clk     (clk),
    .en      (main_load),
    .test_en (scan_en),
    .gclk    (main_clk)
  );

  rau_icg u_skid_icg (
    .clk     (clk),
    .en      (skid_load),
    .test_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    main_data <= skid_valid ? skid_data : push_data;
    main_sop  <= skid_valid ? skid_sop : push_sop;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= push_data;
    skid_sop  <= push_sop;
  end

  // PORT
  assign eg_data  = main_data;
  assign eg_sop   = main_sop && main_valid;
  assign eg_valid = main_valid && rst_async_n;

endmodule
