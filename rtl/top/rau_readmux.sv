// Two-lane read mux from the bank row to the egress, with equal latency from every bank.
module rau_readmux
  import rau_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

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
  logic [1:0]             side_valid_q [2][1:3];   // [west, east][stage]
  logic [1:0][BANK_W-1:0] side_bank_q  [2][1:3];
  logic [1:0][7:0]        side_addr_q  [2][1:3];
  logic [1:0]             side_valid   [2][4];
  logic [1:0][BANK_W-1:0] side_bank    [2][4];
  logic [1:0][7:0]        side_addr    [2][4];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      side_valid[0][0][lane] = rq_valid[lane] && WEST_BANKS[rq_bank[lane]];
      side_valid[1][0][lane] = rq_valid[lane] && !WEST_BANKS[rq_bank[lane]];
    end
    for (int side = 0; side < 2; side++) begin
      side_bank[side][0] = rq_bank;
      side_addr[side][0] = rq_addr;
      for (int stage = 1; stage < 4; stage++) begin
        side_valid[side][stage] = side_valid_q[side][stage];
        side_bank[side][stage]  = side_bank_q[side][stage];
        side_addr[side][stage]  = side_addr_q[side][stage];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int side = 0; side < 2; side++) begin
      for (int stage = 1; stage < 4; stage++) begin
        if (!rst_n) begin
          side_valid_q[side][stage] <= '0;
        end else begin
          side_valid_q[side][stage] <= side_valid[side][stage-1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int side = 0; side < 2; side++) begin
      for (int stage = 1; stage < 4; stage++) begin
        side_bank_q[side][stage] <= side_bank[side][stage-1];
        side_addr_q[side][stage] <= side_addr[side][stage-1];
      end
    end
  end

  // Hits of every bank in every stage
  logic [N_BANK-1:0][1:0] stage_hit [4];

  always_comb begin
    for (int stage = 0; stage < 4; stage++) begin
      for (int bank = 0; bank < N_BANK; bank++) begin
        for (int lane = 0; lane < 2; lane++) begin
          logic side;
          side = !WEST_BANKS[bank];
          stage_hit[stage][bank][lane] = side_valid[side][stage][lane]
                                      && (side_bank[side][stage][lane] == BANK_W'(bank));
        end
      end
    end
  end

  // BANK REQUESTS
  // Far banks take their read from stage 2 and near banks from stage 3, through one register
  // beside the macros. The lookahead covers the two cycles after the next one, which is how
  // far ahead a writer must see bw_ready fall.
  logic [N_BANK-1:0][1:0] bank_hit;
  logic [N_BANK-1:0][7:0] bank_addr;
  logic [N_BANK-1:0][1:0] bank_lane;
  logic [N_BANK-1:0][1:0] bank_lane_delay1;
  logic [N_BANK-1:0][1:0] bank_lane_delay2;

  always_comb begin
    for (int bank = 0; bank < N_BANK; bank++) begin
      logic       side;
      logic [1:0] stage;
      side  = !WEST_BANKS[bank];
      stage = FAR_BANKS[bank] ? 2'd2 : 2'd3;
      bank_hit[bank] = stage_hit[stage][bank];
      // Lane A wins the address if both lanes ever name one bank.
      bank_addr[bank] = bank_hit[bank][0] ? side_addr[side][stage][0] : side_addr[side][stage][1];
      if (FAR_BANKS[bank]) begin
        bk_rd_ahead[bank] = (|stage_hit[0][bank]) || (|stage_hit[1][bank]);
      end else begin
        bk_rd_ahead[bank] = (|stage_hit[1][bank]) || (|stage_hit[2][bank]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bk_rd_en         <= '0;
      bank_lane        <= '0;
      bank_lane_delay1 <= '0;
      bank_lane_delay2 <= '0;
    end else begin
      for (int bank = 0; bank < N_BANK; bank++) begin
        bk_rd_en[bank] <= |bank_hit[bank];
      end
      bank_lane        <= bank_hit;
      bank_lane_delay1 <= bank_lane;
      bank_lane_delay2 <= bank_lane_delay1;
    end
  end

  always_ff @(posedge clk) begin
    bk_rd_addr <= bank_addr;
  end

  // RETURN BUSES
  logic [1:0][255:0] far_west;
  logic [1:0][255:0] far_east;
  logic [1:0][255:0] far_west_q;
  logic [1:0][255:0] far_east_q;
  logic [1:0][255:0] near_all;

  always_comb begin
    far_west = '0;
    far_east = '0;
    near_all = '0;
    for (int lane = 0; lane < 2; lane++) begin
      for (int bank = 0; bank < N_BANK; bank++) begin
        if (FAR_BANKS[bank] && WEST_BANKS[bank]) begin
          far_west[lane] = far_west[lane] | (bk_rd_data[bank] & {256{bank_lane_delay2[bank][lane]}});
        end else if (FAR_BANKS[bank]) begin
          far_east[lane] = far_east[lane] | (bk_rd_data[bank] & {256{bank_lane_delay2[bank][lane]}});
        end else begin
          near_all[lane] = near_all[lane] | (bk_rd_data[bank] & {256{bank_lane_delay2[bank][lane]}});
        end
      end
    end
  end

  // Halfway registers, two columns from the centre
  always_ff @(posedge clk) begin
    far_west_q <= far_west;
    far_east_q <= far_east;
  end

  // The centre OR is not registered again: it feeds the staging registers in the egress.
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      rt_data[lane] = far_west_q[lane] | far_east_q[lane] | near_all[lane];
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int bank = 0; bank < N_BANK; bank++) begin
        assert (!(&bank_hit[bank]))
          else $error("rau_readmux: both lanes read bank %0d in one cycle", bank);
      end
    end
  end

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
