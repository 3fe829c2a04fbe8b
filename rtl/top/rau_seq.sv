// Sequence state macros: one arrival window file and two slot entry RAMs per stream.
module rau_seq
  import rau_pkg::*;
(
  input  logic                              clk,

  // ARRIVAL WINDOWS, STREAM 0 FABRIC AND 1 HAIRPIN
  input  logic [1:0]                        win_ren,
  input  logic [1:0][CTX_W-1:0]             win_raddr,
  output logic [1:0][2*WIN-1:0]             win_rdata,
  input  logic [1:0]                        win_wen,
  input  logic [1:0][CTX_W-1:0]             win_waddr,
  input  logic [1:0][2*WIN-1:0]             win_wdata,
  input  logic [1:0][2*WIN-1:0]             win_wmask,

  // SLOT ENTRIES, STREAM BY MACRO
  input  logic [1:0][1:0]                   sl_ce,
  input  logic [1:0][1:0]                   sl_we,
  input  logic [1:0][1:0][CTX_W+1:0]        sl_addr,
  input  logic [1:0][1:0][63:0]             sl_wd,
  output logic [1:0][1:0][63:0]             sl_rd
);

  // WINDOWS
  rau_mem_win u_win0 (
    .clk   (clk),
    .wen   (win_wen[0]),
    .waddr (win_waddr[0]),
    .wdata (win_wdata[0]),
    .wmask (win_wmask[0]),
    .ren   (win_ren[0]),
    .raddr (win_raddr[0]),
    .rdata (win_rdata[0])
  );

  rau_mem_win u_win1 (
    .clk   (clk),
    .wen   (win_wen[1]),
    .waddr (win_waddr[1]),
    .wdata (win_wdata[1]),
    .wmask (win_wmask[1]),
    .ren   (win_ren[1]),
    .raddr (win_raddr[1]),
    .rdata (win_rdata[1])
  );

  // SLOT ENTRIES
  rau_mem_slot u_slot0_0 (
    .clk   (clk),
    .ce    (sl_ce[0][0]),
    .we    (sl_we[0][0]),
    .addr  (sl_addr[0][0]),
    .wdata (sl_wd[0][0]),
    .rdata (sl_rd[0][0])
  );

  rau_mem_slot u_slot0_1 (
    .clk   (clk),
    .ce    (sl_ce[0][1]),
    .we    (sl_we[0][1]),
    .addr  (sl_addr[0][1]),
    .wdata (sl_wd[0][1]),
    .rdata (sl_rd[0][1])
  );

  rau_mem_slot u_slot1_0 (
    .clk   (clk),
    .ce    (sl_ce[1][0]),
    .we    (sl_we[1][0]),
    .addr  (sl_addr[1][0]),
    .wdata (sl_wd[1][0]),
    .rdata (sl_rd[1][0])
  );

  rau_mem_slot u_slot1_1 (
    .clk   (clk),
    .ce    (sl_ce[1][1]),
    .we    (sl_we[1][1]),
    .addr  (sl_addr[1][1]),
    .wdata (sl_wd[1][1]),
    .rdata (sl_rd[1][1])
  );

endmodule
