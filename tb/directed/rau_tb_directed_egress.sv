module rau_tb_directed_egress (
  input  logic         clk,
  input  logic         crst_n,
  input  logic [511:0] eg_data,
  input  logic         eg_sop,
  input  logic         eg_valid,
  output logic         eg_ready
);

  import rau_tb_directed_pkg::*;

  localparam realtime DRIVE_DELAY = 0.05;

  logic [2047:0] assembled;
  int            words;
  bit            waiting;
  logic [512:0]  held;

  initial begin
    eg_ready = 1'b0;
    words = 0;
    waiting = 0;
  end

  always @(posedge clk) begin
    core_cycle++;
    if (!crst_n) begin
      words = 0;
      waiting = 0;
    end else begin
      if (waiting && (!eg_valid || {eg_sop, eg_data} !== held)) begin
        fail("egress word changed or withdrawn before it was taken");
      end
      if (eg_valid && eg_ready) begin
        if (eg_sop && words != 0) begin
          fail($sformatf("eg_sop on word %0d of a cell", words));
          words = 0;
        end
        if (!eg_sop && words == 0) begin
          fail("egress word without eg_sop outside a cell");
        end else begin
          assembled[512*words +: 512] = eg_data;
          words++;
          if (words == 4) begin
            check_egress(assembled);
            words = 0;
          end
        end
        waiting = 0;
      end else begin
        waiting = eg_valid;
        held = {eg_sop, eg_data};
      end
    end

    #(DRIVE_DELAY);
    eg_ready <= !egress_hold && core_cycle % (egress_gap + 1) == 0;
  end

endmodule
