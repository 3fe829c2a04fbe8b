// Two-lane read mux from the bank row to the egress, with equal latency from every bank.
module rau_readmux
  import rau_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // Lane requests
  input  logic [1:0]               rq_valid,
  input  logic [1:0][BANK_W-1:0]   rq_bank,
  input  logic [1:0][7:0]          rq_addr,

  // Bank ports
  output logic [N_BANK-1:0]        bk_rd_ahead,
  output logic [N_BANK-1:0]        bk_rd_en,
  output logic [N_BANK-1:0][7:0]   bk_rd_addr,
  input  logic [N_BANK-1:0][255:0] bk_rd_data,

  // Lane returns
  output logic [1:0]               rt_valid,
  output logic [1:0][255:0]        rt_data
);

  // Bank columns west to east: B0 B1 B2 B3 H8 | centre | H9 B4 B5 B6 B7. Far banks read
  // one cycle earlier than near banks and pass one return register halfway to the centre,
  // so every bank returns on the same cycle.
  localparam int RD_LAT = 6;

  localparam logic [N_BANK-1:0] WEST_BANKS = 10'b01_0000_1111;
  localparam logic [N_BANK-1:0] FAR_BANKS  = 10'b00_1100_0011;

  // REQUEST PIPELINE
  // Stage 0 is the request from the egress. Each side keeps its own copy from stage 1 on,
  // and only the valid bits are reset.
  logic [1:0]                  west_valid0;
  logic [1:0]                  east_valid0;
  logic [3:1][1:0]             west_valid_q;
  logic [3:1][1:0]             east_valid_q;
  logic [3:1][1:0][BANK_W-1:0] west_bank_q;
  logic [3:1][1:0][BANK_W-1:0] east_bank_q;
  logic [3:1][1:0][7:0]        west_addr_q;
  logic [3:1][1:0][7:0]        east_addr_q;
  logic [3:0][1:0]             west_valid;
  logic [3:0][1:0]             east_valid;
  logic [3:0][1:0][BANK_W-1:0] west_bank;
  logic [3:0][1:0][BANK_W-1:0] east_bank;
  logic [3:0][1:0][7:0]        west_addr;
  logic [3:0][1:0][7:0]        east_addr;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      west_valid0[lane] = rq_valid[lane] && WEST_BANKS[rq_bank[lane]];
      east_valid0[lane] = rq_valid[lane] && !WEST_BANKS[rq_bank[lane]];
    end
  end

  assign west_valid = {west_valid_q, west_valid0};
  assign east_valid = {east_valid_q, east_valid0};
  assign west_bank  = {west_bank_q, rq_bank};
  assign east_bank  = {east_bank_q, rq_bank};
  assign west_addr  = {west_addr_q, rq_addr};
  assign east_addr  = {east_addr_q, rq_addr};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_valid_q <= '0;
      east_valid_q <= '0;
    end else begin
      west_valid_q <= west_valid[2:0];
      east_valid_q <= east_valid[2:0];
    end
  end

  always_ff @(posedge clk) begin
    west_bank_q <= west_bank[2:0];
    east_bank_q <= east_bank[2:0];
    west_addr_q <= west_addr[2:0];
    east_addr_q <= east_addr[2:0];
  end

  // BANK REQUESTS
  // Far banks take their read from stage 2 and near banks from stage 3, through one register
  // beside the macros. The lookahead covers the two cycles after the next one, which is how
  // far ahead a writer must see bw_ready fall. The lane of each read follows its data, so
  // the return buses can pick it up.
  logic [N_BANK-1:0][1:0]   bank_lane_delay2;
  logic [N_BANK-1:0][1:0]   bank_hit;

  for (genvar bank = 0; bank < N_BANK; bank++) begin : g_bank
    localparam bit WEST  = WEST_BANKS[bank];
    localparam int STAGE = FAR_BANKS[bank] ? 2 : 3;

    logic [3:0][1:0]             valid;
    logic [3:0][1:0][BANK_W-1:0] name;
    logic [3:0][1:0][7:0]        addr;
    logic [3:0][1:0]             hit;
    logic                        read;
    logic [7:0]                  read_addr;
    logic [1:0]                  lane;
    logic [1:0]                  lane_delay1;
    logic [1:0]                  lane_delay2;

    assign valid = WEST ? west_valid : east_valid;
    assign name  = WEST ? west_bank : east_bank;
    assign addr  = WEST ? west_addr : east_addr;

    for (genvar stage = 0; stage < 4; stage++) begin : g_stage
      for (genvar request = 0; request < 2; request++) begin : g_request
        assign hit[stage][request] = valid[stage][request] && (name[stage][request] == BANK_W'(bank));
      end
    end

    assign bank_hit[bank]    = hit[STAGE];
    assign bk_rd_ahead[bank] = (|hit[STAGE-2]) || (|hit[STAGE-1]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read        <= 1'b0;
        lane        <= '0;
        lane_delay1 <= '0;
        lane_delay2 <= '0;
      end else begin
        read        <= |hit[STAGE];
        lane        <= hit[STAGE];
        lane_delay1 <= lane;
        lane_delay2 <= lane_delay1;
      end
    end

    // Lane A wins the address if both lanes ever name one bank.
    always_ff @(posedge clk) begin
      read_addr <= hit[STAGE][0] ? addr[STAGE][0] : addr[STAGE][1];
    end

    assign bk_rd_en[bank]         = read;
    assign bk_rd_addr[bank]       = read_addr;
    assign bank_lane_delay2[bank] = lane_delay2;
  end

  // RETURN BUSES
  // Each lane's bus is an AND-OR of the bank data with the lane of the read.
  logic [N_BANK-1:0][1:0][255:0] bank_word;
  logic [1:0][255:0]             far_west;
  logic [1:0][255:0]             far_east;
  logic [1:0][255:0]             far_west_q;
  logic [1:0][255:0]             far_east_q;
  logic [1:0][255:0]             near_all;

  for (genvar bank = 0; bank < N_BANK; bank++) begin : g_word
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      assign bank_word[bank][lane] = bk_rd_data[bank] & {256{bank_lane_delay2[bank][lane]}};
    end
  end

  always_comb begin
    far_west = '0;
    far_east = '0;
    near_all = '0;
    for (int bank = 0; bank < N_BANK; bank++) begin
      if (FAR_BANKS[bank] && WEST_BANKS[bank]) begin
        far_west = far_west | bank_word[bank];
      end else if (FAR_BANKS[bank]) begin
        far_east = far_east | bank_word[bank];
      end else begin
        near_all = near_all | bank_word[bank];
      end
    end
  end

  // HALFWAY REGISTERS
  // Two columns from the centre. Each is clocked when a far bank returns data on its bus, once
  // more to load zeros, and in reset, because the centre OR takes it without a qualifier.
  logic [1:0] far_west_read;
  logic [1:0] far_east_read;
  logic [1:0] far_west_loaded;
  logic [1:0] far_east_loaded;

  always_comb begin
    far_west_read = '0;
    far_east_read = '0;
    for (int bank = 0; bank < N_BANK; bank++) begin
      if (FAR_BANKS[bank] && WEST_BANKS[bank]) begin
        far_west_read = far_west_read | bank_lane_delay2[bank];
      end else if (FAR_BANKS[bank]) begin
        far_east_read = far_east_read | bank_lane_delay2[bank];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      far_west_loaded <= '0;
      far_east_loaded <= '0;
    end else begin
      far_west_loaded <= far_west_read;
      far_east_loaded <= far_east_read;
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_half
    logic         west_clk;
    logic         east_clk;
    logic [255:0] west_word;
    logic [255:0] east_word;

    rau_icg u_west_icg (
      .clk     (clk),
      .en      (far_west_read[lane] || far_west_loaded[lane] || !rst_n),
      .test_en (scan_en),
      .gclk    (west_clk)
    );

    rau_icg u_east_icg (
      .clk     (clk),
      .en      (far_east_read[lane] || far_east_loaded[lane] || !rst_n),
      .test_en (scan_en),
      .gclk    (east_clk)
    );

    always_ff @(posedge west_clk) begin
      west_word <= far_west[lane];
    end

    always_ff @(posedge east_clk) begin
      east_word <= far_east[lane];
    end

    assign far_west_q[lane] = west_word;
    assign far_east_q[lane] = east_word;
  end

  // The centre OR is not registered again: it feeds the staging registers in the egress.
  assign rt_data = far_west_q | far_east_q | near_all;

  // CHECKS
  // Checks start after the first reset, so that a random start state
  // cannot fire them.
`ifndef SYNTHESIS
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      for (int bank = 0; bank < N_BANK; bank++) begin
        assert (!(&bank_hit[bank]))
          else $error("rau_readmux: both lanes read bank %0d in one cycle", bank);
      end
    end
  end
`endif

  // RETURN VALID
  logic [RD_LAT-1:0][1:0] valid_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[RD_LAT-2:0], rq_valid};
    end
  end

  assign rt_valid = valid_delay[RD_LAT-1];

endmodule
