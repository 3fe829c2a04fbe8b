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
  logic [N_CTX-1:0]       candidate;
  logic [N_REQ-1:0]       request;
  logic                   pick_found;
  logic [REQ_W-1:0]       pick_index;
  logic                   pick_valid_q;
  logic [CTX_W-1:0]       pick_ctx_q;
  logic [BANK_W-1:0]      pick_bank;
  logic [SLOT_W-1:0]      pick_slot;
  logic                   bank_taken;
  logic [1:0]             lane_open;

  // FIRST CYCLE: MASKED BIT-MAP VECTOR
  // Banks are masked from a registered copy of the busy vector that already
  // holds the bank of the grant presented now. The bank of the grant in the
  // second cycle is not known here, so a clash with it is caught there and the
  // context simply stays ready.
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

  // The context in the second cycle is left out only when a lane is open for
  // it; while both lanes are taken it stays the choice, so a lower context of
  // its class cannot overtake it when a lane frees.
  always_comb begin
    for (int c = 0; c < N_CTX; c++) begin
      candidate[c] = ready[c] & ~blocked[head_bank[c]];
      if (pick_valid_q && pick_ctx_q == CTX_W'(c) && (|lane_open)) begin
        candidate[c] = 1'b0;
      end
    end
  end

  // Bit class * N_CTX + (N_CTX - 1 - ctx): the highest set bit is the highest
  // class, and within a class the lowest context.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int c = 0; c < N_CTX; c++) begin
        request[k*N_CTX + N_CTX - 1 - c] = candidate[c] & (prio[2*c +: 2] == 2'(k));
      end
    end
  end

  rau_rel_ffs #(.WIDTH(N_REQ)) u_ffs (
    .request (request),
    .found   (pick_found),
    .winner  (pick_index)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid_q <= 1'b0;
    end else begin
      pick_valid_q <= pick_found;
    end
  end

  always_ff @(posedge clk) begin
    pick_ctx_q <= CTX_W'(N_CTX - 1) - pick_index[CTX_W-1:0];
  end

  // SECOND CYCLE: HEAD LOOKUP AND FINAL CHECKS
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
