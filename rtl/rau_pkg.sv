// Shared sizes of the reassembly and ordering unit.
package rau_pkg;

  localparam int N_CTX   = 64;                 // source contexts, 32 to 128
  localparam int CTX_W   = $clog2(N_CTX);
  localparam int SEQ_W   = 16;
  localparam int WIN     = 32;                 // window entries per stream
  localparam int N_PORT  = 8;
  localparam int N_BANK  = 10;                 // 0..7 port banks, 8 and 9 hairpin
  localparam int BANK_W  = 4;
  localparam int SLOT_W  = 5;
  localparam int ROW_W   = 3;
  localparam int N_CLASS = 8;

  // DROP AND EVENT CLASSES
  localparam int EV_STALE     = 0;
  localparam int EV_DUPLICATE = 1;
  localparam int EV_BEYOND    = 2;
  localparam int EV_HDR_BAD   = 3;
  localparam int EV_CRC       = 4;
  localparam int EV_FULL      = 5;
  localparam int EV_OVERFLOW  = 6;
  localparam int EV_HDR_CORR  = 7;

endpackage
