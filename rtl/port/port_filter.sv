// Stale-cell filter against a local copy of every context's head.
module port_filter
  import rau_pkg::*;
(
  input  logic             cclk,
  input  logic             rst_n,
  input  logic             hd_valid,
  input  logic [CTX_W-1:0] hd_ctx,
  input  logic [SEQ_W-1:0] hd_seq,
  input  logic [6:0]       cell_ctx,
  input  logic [SEQ_W-1:0] cell_seq,
  output logic             ctx_bad,
  output logic             stale
);

  // HEAD BROADCAST
  logic             hd_valid_q;
  logic [CTX_W-1:0] hd_ctx_q;
  logic [SEQ_W-1:0] hd_seq_q;

  always_ff @(posedge cclk) begin
    if (!rst_n) begin
      hd_valid_q <= 1'b0;
    end else begin
      hd_valid_q <= hd_valid;
    end
  end

  always_ff @(posedge cclk) begin
    hd_ctx_q <= hd_ctx;
    hd_seq_q <= hd_seq;
  end

  // HEAD COPY
  // The context is decoded into a registered one-hot write enable, one
  // cycle later, so that no decoder sits in front of 17 x N_CTX enables.
  // A later copy is safe because the filter judges only "behind".
  logic [N_CTX-1:0]            head_write;
  logic [SEQ_W-1:0]            head_write_seq;
  logic [N_CTX-1:0]            head_valid;
  logic [N_CTX-1:0][SEQ_W-1:0] head_seq;

  for (genvar c = 0; c < N_CTX; c++) begin : g_head
    always_ff @(posedge cclk) begin
      if (!rst_n) begin
        head_write[c] <= 1'b0;
      end else begin
        head_write[c] <= hd_valid_q && hd_ctx_q == CTX_W'(c);
      end
    end

    always_ff @(posedge cclk) begin
      if (!rst_n) begin
        head_valid[c] <= 1'b0;
      end else if (head_write[c]) begin
        head_valid[c] <= 1'b1;
      end
    end

    always_ff @(posedge cclk) begin
      if (head_write[c]) begin
        head_seq[c] <= head_write_seq;
      end
    end
  end

  always_ff @(posedge cclk) begin
    head_write_seq <= hd_seq_q;
  end

  // CONTEXT RANGE
  assign ctx_bad = {1'b0, cell_ctx} >= 8'(N_CTX);

  // HEAD SELECT
  // The header registers hold from one cell start to the next, so the
  // decode, the select and the compare run every cycle in three stages and
  // settle three cycles after a start, long before the cell's last word.
  logic [N_CTX-1:0] pick;
  logic             select_valid;
  logic [SEQ_W-1:0] select_seq;
  logic             pick_valid;
  logic [SEQ_W-1:0] pick_seq;

  always_ff @(posedge cclk) begin
    if (!rst_n) begin
      pick <= '0;
    end else begin
      for (int c = 0; c < N_CTX; c++) begin
        pick[c] <= cell_ctx == 7'(c);
      end
    end
  end

  always_comb begin
    pick_valid = 1'b0;
    pick_seq   = '0;
    for (int c = 0; c < N_CTX; c++) begin
      pick_valid = pick_valid | (pick[c] & head_valid[c]);
      pick_seq   = pick_seq | ({SEQ_W{pick[c]}} & head_seq[c]);
    end
  end

  always_ff @(posedge cclk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_seq   <= '0;
    end else begin
      select_valid <= pick_valid;
      select_seq   <= pick_seq;
    end
  end

  // BEHIND THE COPY
  logic [SEQ_W-1:0] distance;

  assign distance = cell_seq - select_seq;

  always_ff @(posedge cclk) begin
    if (!rst_n) begin
      stale <= 1'b0;
    end else begin
      stale <= select_valid & distance[SEQ_W-1];
    end
  end

endmodule
