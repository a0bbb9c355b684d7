// Router constants

package rtr_pkg;

  // Ports and sources
  localparam int NUM_LINKS = 4;
  localparam int NUM_SOURCES = 5;
  localparam int NUM_OUTPUTS = 5;
  localparam int VAULT = 4;

  // Flit and buffer word
  localparam int FLIT_BITS = 256;
  localparam int WORD_COUNT = 4;
  localparam int CHECK_BITS = 8;
  localparam int PROTECTED_BITS = 288;
  localparam int SIDEBAND_BITS = 26;
  localparam int SIDEBAND_CHECK_BITS = 6;
  localparam int BUFFER_BITS = 320;
  localparam int MACRO_COUNT = 5;
  localparam int MACRO_BITS = 64;

  // Virtual channels and queues
  localparam int VC_COUNT = 4;
  localparam int VC_DEPTH = 32;
  localparam int CREDITS_PER_VC = 32;
  localparam int INJECT_DEPTH = 8;
  localparam int EJECT_DEPTH = 12;
  localparam int MAX_PACKET = 5;

  // Sideband fields
  localparam int SB_HEAD = 0;
  localparam int SB_TAIL = 1;
  localparam int SB_IN_VC = 2;
  localparam int SB_OUT_VC = 4;
  localparam int SB_OUT_PORT = 6;
  localparam int SB_LENGTH = 9;

  // Register map
  localparam logic [11:0] ADDR_CUBE_ID = 12'h000;
  localparam logic [11:0] ADDR_ROUTE = 12'h004;
  localparam logic [11:0] ADDR_DATELINE = 12'h008;
  localparam logic [11:0] ADDR_TX_IDLE = 12'h00C;
  localparam logic [11:0] ADDR_COUNTERS = 12'h100;
  localparam int COUNTER_COUNT = 22;

  // Counter indices
  localparam int CNT_RX_FLITS = 0;
  localparam int CNT_TX_FLITS = 4;
  localparam int CNT_TX_CORRECTED = 8;
  localparam int CNT_TX_UNCORRECTABLE = 12;
  localparam int CNT_RX_DROPPED = 16;
  localparam int CNT_VAULT_IN = 20;
  localparam int CNT_VAULT_OUT = 21;

endpackage
