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

  // CONTEXT HEAD WRITTEN THIS CYCLE
  input  logic                              fresh_valid,
  input  logic [CTX_W-1:0]                  fresh_ctx,
  input  logic [N_CTX-1:0]                  fresh_onehot,
  input  logic                              fresh_ready,
  input  logic [BANK_W-1:0]                 fresh_bank,

  // BANK AND LANE STATE
  input  logic [N_PORT-1:0]                 bw_urgent,
  input  logic [N_BANK-1:0]                 bank_busy,
  input  logic [1:0]                        lane_free,

  // CONFIRMED GRANT, A CYCLE LATER
  output logic                              granted_valid,
  output logic [CTX_W-1:0]                  granted_ctx,
  output logic [N_CTX-1:0]                  granted_onehot,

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
  logic                   fresh_open;
  logic [1:0]             fresh_class;
  logic [REQ_W-1:0]       fresh_index;
  logic                   held_open;
  logic                   held_beats_other;
  logic                   fresh_beats_other;
  logic                   fresh_beats_held;
  logic                   held_choice;
  logic                   fresh_choice;
  logic [N_CTX-1:0][3:0]  class_q;                // priority class, one-hot
  logic [N_REQ-1:0]       request;
  logic                   other_found;
  logic [REQ_W-1:0]       other_index;
  logic [REQ_W-1:0]       held_index;
  logic                   pick_found;
  logic [CTX_W-1:0]       pick_next;
  logic [N_CTX-1:0]       pick_next_onehot;
  logic                   pick_valid_q;
  logic [CTX_W-1:0]       pick_ctx_q;
  logic [N_CTX-1:0]       pick_onehot_q;          // zero while nothing is picked
  logic [1:0]             held_class;
  logic [1:0]             context_class;
  logic [BANK_W-1:0]      pick_bank;
  logic [SLOT_W-1:0]      pick_slot;
  logic                   bank_taken;
  logic [1:0]             lane_open;
  logic                   pick_try;               // could fire, bank not yet checked
  logic                   grant_fire;

  // FIRST CYCLE, BLOCKED BANKS AND ELIGIBLE CONTEXTS
  // Banks are masked from a registered copy of the busy vector that already
  // holds the bank of the grant presented now. The eligible vector lags the
  // search by a cycle, so a clash with a grant made meanwhile is caught in the
  // grant stage and the context simply stays ready. A head written this cycle
  // is taken from the write-back register.
  //
  // The bank mask and the eligible vector take the pick that could fire
  // rather than the confirmed grant, which keeps the bank check off these
  // paths. A pick turned back for its bank meets a bank that is busy anyway,
  // and is only searched again a cycle later. A confirmed grant clears its
  // context's ready flag a cycle late, so it stays masked here meanwhile.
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
      if (pick_try) begin
        blocked[pick_bank] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eligible_q <= '0;
    end else begin
      for (int c = 0; c < N_CTX; c++) begin
        if (fresh_valid && fresh_onehot[c]) begin
          eligible_q[c] <= fresh_open;
        end else begin
          eligible_q[c] <= ready[c] & ~blocked[head_bank[c]] & ~(pick_try & pick_onehot_q[c])
                           & ~(granted_valid & granted_onehot[c]);
        end
      end
    end
  end

  // The class is kept one-hot so that the search starts from a single AND.
  always_ff @(posedge clk) begin
    for (int c = 0; c < N_CTX; c++) begin
      class_q[c] <= 4'b0001 << prio[2*c +: 2];
    end
  end

  // SECOND CYCLE, BIT-MAP SEARCH
  // Bit class * N_CTX + (N_CTX - 1 - ctx): the highest set bit is the highest
  // class, and within a class the lowest context. The context held in the
  // grant stage and the head written back this cycle are not in the searched
  // vector. They are compared with its winner at the end, so the lane state
  // and the write-back only steer the last mux.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int c = 0; c < N_CTX; c++) begin
        request[k*N_CTX + N_CTX - 1 - c] = eligible_q[c] & class_q[c][k] & ~pick_onehot_q[c];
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
  // when a lane frees. A head written back joins the search at once, which
  // keeps one context's grants six cycles apart.
  always_comb begin
    held_class  = '0;
    fresh_class = '0;
    for (int c = 0; c < N_CTX; c++) begin
      context_class = {class_q[c][3] | class_q[c][2], class_q[c][3] | class_q[c][1]};
      held_class    = held_class | (context_class & {2{pick_onehot_q[c]}});
      fresh_class   = fresh_class | (context_class & {2{fresh_onehot[c]}});
    end
  end

  assign held_index  = {held_class, ~pick_ctx_q};
  assign fresh_index = {fresh_class, ~fresh_ctx};
  assign held_open   = |(eligible_q & pick_onehot_q) & ~(|lane_open);
  assign fresh_open  = fresh_valid & fresh_ready & ~blocked[fresh_bank];

  assign held_beats_other  = ~other_found | (held_index > other_index);
  assign fresh_beats_other = ~other_found | (fresh_index > other_index);
  assign fresh_beats_held  = fresh_index > held_index;
  assign held_choice       = held_open & held_beats_other & ~(fresh_open & fresh_beats_held);
  assign fresh_choice      = fresh_open & fresh_beats_other & (~held_open | fresh_beats_held);

  always_comb begin
    pick_found       = other_found | held_open | fresh_open;
    pick_next        = CTX_W'(N_CTX - 1) - other_index[CTX_W-1:0];
    pick_next_onehot = '0;
    pick_next_onehot[CTX_W'(N_CTX - 1) - other_index[CTX_W-1:0]] = other_found;
    if (fresh_choice) begin
      pick_next        = fresh_ctx;
      pick_next_onehot = fresh_onehot;
    end else if (held_choice) begin
      pick_next        = pick_ctx_q;
      pick_next_onehot = pick_onehot_q;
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
    pick_ctx_q    <= pick_next;
    pick_onehot_q <= pick_next_onehot;
  end

  // THIRD CYCLE, HEAD LOOKUP AND FINAL CHECKS
  logic                   pick_ready;

  always_comb begin
    pick_bank = '0;
    pick_slot = '0;
    for (int c = 0; c < N_CTX; c++) begin
      pick_bank = pick_bank | (head_bank[c] & {BANK_W{pick_onehot_q[c]}});
      pick_slot = pick_slot | (head_slot[c] & {SLOT_W{pick_onehot_q[c]}});
    end
  end

  assign bank_taken = busy[pick_bank] | (gr_valid & (gr_bank == pick_bank));
  assign lane_open[0] = lane_free[0] & ~(gr_valid & ~gr_lane);
  assign lane_open[1] = lane_free[1] & ~(gr_valid & gr_lane);

  assign pick_ready = |(ready & pick_onehot_q);
  assign pick_try   = pick_valid_q & pick_ready & (|lane_open);
  assign grant_fire = pick_try & ~bank_taken;

  // GRANT REGISTER
  // The grant drives only these registers. Its context's ready, advance and
  // candidate updates follow from the registered copy.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gr_valid <= 1'b0;
    end else begin
      gr_valid <= grant_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_try) begin
      gr_lane <= ~lane_open[0];
      gr_bank <= pick_bank;
      gr_slot <= pick_slot;
    end
    granted_ctx    <= pick_ctx_q;
    granted_onehot <= pick_onehot_q;
  end

  assign granted_valid = gr_valid;

endmodule
