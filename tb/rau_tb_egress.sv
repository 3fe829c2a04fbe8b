module rau_tb_egress (
  input  logic         clk,
  input  logic         crst_n,
  input  logic [511:0] eg_data,
  input  logic         eg_sop,
  input  logic         eg_valid,
  output logic         eg_ready
);

  import rau_model_pkg::*;
  import rau_tb_pkg::*;

  localparam realtime DRIVE_DELAY = 0.05;

  logic [2047:0] assembled;
  int            words;
  realtime       t_first;
  realtime       last_edge;
  realtime       presented;       // edge that put the word on the bus
  bit            waiting;         // a word was offered and not taken at the last edge
  logic [512:0]  held;
  logic          next_ready;
  bit            reset_before;    // crst_n was low at the edge before

  initial begin
    eg_ready = 1'b0;
    words = 0;
    waiting = 0;
    last_edge = 0;
  end

  always @(posedge clk) begin
    if (!crst_n) begin
      if (eg_valid && reset_before) begin
        fail("eg_valid high during core reset");
      end
      words = 0;
      waiting = 0;
    end else begin
      if (waiting && (!eg_valid || {eg_sop, eg_data} !== held)) begin
        fail("egress word changed or withdrawn before it was taken");
      end
      if (eg_valid && !waiting) begin
        presented = last_edge;
      end
      if (eg_valid && eg_ready) begin
        egress_beats++;
        if (eg_sop) begin
          if (words != 0) begin
            fail($sformatf("eg_sop on word %0d of a cell", words));
          end
          words = 0;
          t_first = presented;
        end else if (words == 0) begin
          fail("egress word without eg_sop outside a cell");
        end
        if (eg_sop || words != 0) begin
          assembled[512*words +: 512] = eg_data;
          words++;
          if (words == 4) begin
            check_egress(assembled, t_first, presented);
            words = 0;
          end
        end
        waiting = 0;
      end else begin
        waiting = eg_valid;
        held = {eg_sop, eg_data};
      end
    end
    last_edge = $realtime;
    reset_before = !crst_n;

    case (ready_mode)
      0: next_ready = 1'b1;
      1: next_ready = (($urandom() % 100) < ready_pct);
      default: next_ready = 1'b0;
    endcase

    #(DRIVE_DELAY);
    eg_ready <= next_ready;
  end

endmodule
