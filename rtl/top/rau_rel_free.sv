// Slot free merge: cells read out by the lanes and cells dropped at arrival, one free per destination a cycle.
module rau_rel_free
  import rau_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // LAST ROW ISSUED BY A LANE
  input  logic [1:0]                        done_valid,
  input  logic [1:0][BANK_W-1:0]            done_bank,
  input  logic [1:0][SLOT_W-1:0]            done_slot,

  // DROPPED ARRIVAL
  input  logic                              drop_valid,
  input  logic [BANK_W-1:0]                 drop_bank,
  input  logic [SLOT_W-1:0]                 drop_slot,

  // FREES
  output logic [N_PORT-1:0]                 fr_valid,
  output logic [N_PORT-1:0][SLOT_W-1:0]     fr_slot,
  output logic                              hf_valid,
  output logic                              hf_bank,
  output logic [SLOT_W-1:0]                 hf_slot,
  output logic                              overflow
);

  // Every bank gets one pending register for reads and one for drops. A bank
  // frees at most one read cell and one dropped cell per eight cycles, so each
  // register is empty again long before its next use.
  logic [N_BANK-1:0]              read_new;
  logic [N_BANK-1:0][SLOT_W-1:0]  read_new_slot;
  logic [N_BANK-1:0]              read_q;
  logic [N_BANK-1:0][SLOT_W-1:0]  read_slot_q;
  logic [N_BANK-1:0]              read_send;
  logic [N_BANK-1:0]              drop_new;
  logic [N_BANK-1:0]              drop_q;
  logic [N_BANK-1:0][SLOT_W-1:0]  drop_slot_q;
  logic [N_BANK-1:0]              drop_send;
  logic [1:0]                     hairpin_read;
  logic                           hairpin_drop;

  // NEW FREES
  always_comb begin
    read_new = '0;
    read_new_slot = '0;
    drop_new = '0;
    for (int b = 0; b < N_BANK; b++) begin
      for (int l = 0; l < 2; l++) begin
        if (done_valid[l] && done_bank[l] == BANK_W'(b)) begin
          read_new[b] = 1'b1;
          read_new_slot[b] = done_slot[l];
        end
      end
      drop_new[b] = drop_valid & (drop_bank == BANK_W'(b));
    end
  end

  // PORT BANKS
  for (genvar b = 0; b < N_PORT; b++) begin : g_port
    assign read_send[b] = read_q[b];
    assign drop_send[b] = drop_q[b] & ~read_q[b];
  end

  // HAIRPIN BANKS
  assign read_send[N_PORT]     = read_q[N_PORT];
  assign read_send[N_PORT+1]   = read_q[N_PORT+1] & ~read_q[N_PORT];
  assign hairpin_read          = read_q[N_PORT+1:N_PORT];
  assign hairpin_drop          = ~(|hairpin_read);
  assign drop_send[N_PORT]     = drop_q[N_PORT] & hairpin_drop;
  assign drop_send[N_PORT+1]   = drop_q[N_PORT+1] & hairpin_drop & ~drop_q[N_PORT];

  // PENDING REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= '0;
      drop_q <= '0;
    end else begin
      read_q <= (read_q & ~read_send) | read_new;
      drop_q <= (drop_q & ~drop_send) | drop_new;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < N_BANK; b++) begin
      if (read_new[b]) begin
        read_slot_q[b] <= read_new_slot[b];
      end
      if (drop_new[b]) begin
        drop_slot_q[b] <= drop_slot;
      end
    end
  end

  assign overflow = |((read_q & ~read_send & read_new) | (drop_q & ~drop_send & drop_new));

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fr_valid <= '0;
      hf_valid <= 1'b0;
    end else begin
      fr_valid <= read_send[N_PORT-1:0] | drop_send[N_PORT-1:0];
      hf_valid <= (|read_send[N_PORT+1:N_PORT]) | (|drop_send[N_PORT+1:N_PORT]);
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < N_PORT; b++) begin
      fr_slot[b] <= read_q[b] ? read_slot_q[b] : drop_slot_q[b];
    end
    if (read_send[N_PORT]) begin
      hf_bank <= 1'b0;
      hf_slot <= read_slot_q[N_PORT];
    end else if (read_send[N_PORT+1]) begin
      hf_bank <= 1'b1;
      hf_slot <= read_slot_q[N_PORT+1];
    end else if (drop_send[N_PORT]) begin
      hf_bank <= 1'b0;
      hf_slot <= drop_slot_q[N_PORT];
    end else begin
      hf_bank <= 1'b1;
      hf_slot <= drop_slot_q[N_PORT+1];
    end
  end

endmodule
