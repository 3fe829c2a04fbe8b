// Bit-map priority arbiter over the ready contexts, with lane and bank checks before the grant leaves.
module rau_rel_arbiter
  import rau_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // CONTEXT HEADS
  input  logic [N_CTX-1:0]                  ready,
  input  logic [N_CTX-1:0][BANK_W-1:0]      head_bank,
  input  logic [N_CTX-1:0][SLOT_W-1:0]      head_slot,
  input  logic [2*N_CTX-1:0]                prio,

  // BANK AND LANE STATE
  input  logic [N_PORT-1:0]                 bw_urgent,
  input  logic [N_BANK-1:0]                 bank_busy,
  input  logic [1:0]                        lane_free,

  // CONFIRMED GRANT, SAME CYCLE
  output logic                              grant_fire,
  output logic [CTX_W-1:0]                  grant_ctx,

  // GRANT TO THE EGRESS
  output logic                              gr_valid,
  output logic                              gr_lane,
  output logic [BANK_W-1:0]                 gr_bank,
  output logic [SLOT_W-1:0]                 gr_slot
);

  localparam int N_REQ = 4 * N_CTX;
  localparam int REQ_W = $clog2(N_REQ);
  localparam int BANK_N = 1 << BANK_W;

  logic [BANK_N-1:0]      busy;
  logic [BANK_N-1:0]      blocked;
  logic [N_CTX-1:0]       eligible_q;
  logic [2*N_CTX-1:0]     prio_q;
  logic [N_REQ-1:0]       request;
  logic                   other_found;
  logic [REQ_W-1:0]       other_index;
  logic [REQ_W-1:0]       held_index;
  logic                   held_wins;
  logic                   pick_found;
  logic [CTX_W-1:0]       pick_next;
  logic                   pick_valid_q;
  logic [CTX_W-1:0]       pick_ctx_q;
  logic [BANK_W-1:0]      pick_bank;
  logic [SLOT_W-1:0]      pick_slot;
  logic                   bank_taken;
  logic [1:0]             lane_open;

  // FIRST CYCLE: BLOCKED BANKS AND ELIGIBLE CONTEXTS
  // Banks are masked from a registered copy of the busy vector that already
  // holds the bank of the grant presented now. The eligible vector is one
  // cycle older than the grant stage, so a clash with a later grant is caught
  // there and the context simply stays ready.
  always_comb begin
    busy = '0;
    busy[N_BANK-1:0] = bank_busy;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocked <= '0;
    end else begin
      blocked <= busy;
      blocked[N_PORT-1:0] <= bank_busy[N_PORT-1:0] | bw_urgent;
      if (gr_valid) begin
        blocked[gr_bank] <= 1'b1;
      end
      if (grant_fire) begin
        blocked[pick_bank] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eligible_q <= '0;
    end else begin
      for (int c = 0; c < N_CTX; c++) begin
        eligible_q[c] <= ready[c] & ~blocked[head_bank[c]] & ~(grant_fire && pick_ctx_q == CTX_W'(c));
      end
    end
  end

  always_ff @(posedge clk) begin
    prio_q <= prio;
  end

  // SECOND CYCLE: BIT-MAP SEARCH
  // Bit class * N_CTX + (N_CTX - 1 - ctx): the highest set bit is the highest
  // class, and within a class the lowest context. The context held in the
  // grant stage is searched apart and compared with the winner of the rest at
  // the end, so the lane state only steers the last mux.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int c = 0; c < N_CTX; c++) begin
        request[k*N_CTX + N_CTX - 1 - c] = eligible_q[c] & (prio_q[2*c +: 2] == 2'(k))
                                           & ~(pick_valid_q && pick_ctx_q == CTX_W'(c));
      end
    end
  end

  rau_rel_ffs #(.WIDTH(N_REQ)) u_ffs (
    .request (request),
    .found   (other_found),
    .winner  (other_index)
  );

  // While both lanes are taken the held context stays the choice unless a
  // better one is found, so a lower context of its class cannot overtake it
  // when a lane frees.
  assign held_index = {prio_q[2*pick_ctx_q +: 2], ~pick_ctx_q};
  assign held_wins  = pick_valid_q & eligible_q[pick_ctx_q] & (~other_found | (held_index > other_index));

  always_comb begin
    if (held_wins && !(|lane_open)) begin
      pick_found = 1'b1;
      pick_next  = pick_ctx_q;
    end else begin
      pick_found = other_found;
      pick_next  = CTX_W'(N_CTX - 1) - other_index[CTX_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid_q <= 1'b0;
    end else begin
      pick_valid_q <= pick_found;
    end
  end

  always_ff @(posedge clk) begin
    pick_ctx_q <= pick_next;
  end

  // THIRD CYCLE: HEAD LOOKUP AND FINAL CHECKS
  assign pick_bank  = head_bank[pick_ctx_q];
  assign pick_slot  = head_slot[pick_ctx_q];
  assign bank_taken = busy[pick_bank] | (gr_valid & (gr_bank == pick_bank));
  assign lane_open[0] = lane_free[0] & ~(gr_valid & ~gr_lane);
  assign lane_open[1] = lane_free[1] & ~(gr_valid & gr_lane);

  assign grant_fire = pick_valid_q & ready[pick_ctx_q] & ~bank_taken & (|lane_open);
  assign grant_ctx  = pick_ctx_q;

  // GRANT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gr_valid <= 1'b0;
    end else begin
      gr_valid <= grant_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_fire) begin
      gr_lane <= ~lane_open[0];
      gr_bank <= pick_bank;
      gr_slot <= pick_slot;
    end
  end

endmodule
