// Shared sizes, field layouts and codes of the trace buffer.
package trb_pkg;

  // PORTS AND LANES
  localparam int NUM_PORTS = 8;
  localparam int NUM_LANES = 4;
  localparam int PORT_ID_W = 3;

  // SOURCE EVENT
  localparam int EVENT_W = 128;
  localparam int CODE_W = 16;
  localparam int EVENT_ADDR_W = 48;
  localparam int EVENT_DATA_W = 64;

  // PACKETS
  localparam int KIND_W = 3;
  localparam int TS_W = 56;
  localparam int TS_DELTA_W = 8;
  localparam int HISTORY_DEPTH = 8;
  localparam int HISTORY_INDEX_W = 3;
  localparam int SYNC_INTERVAL = 256;
  localparam int IDLE_CLOSE_CYCLES = 32;

  localparam logic [KIND_W-1:0] KIND_PAD = 3'd0;
  localparam logic [KIND_W-1:0] KIND_SYNC = 3'd1;
  localparam logic [KIND_W-1:0] KIND_HIT = 3'd2;
  localparam logic [KIND_W-1:0] KIND_DELTA16 = 3'd3;
  localparam logic [KIND_W-1:0] KIND_DELTA32 = 3'd4;
  localparam logic [KIND_W-1:0] KIND_FULL = 3'd5;
  localparam logic [KIND_W-1:0] KIND_GAP = 3'd7;

  localparam int SYNC_BITS = 59;
  localparam int HIT_BITS = 94;
  localparam int DELTA16_BITS = 107;
  localparam int DELTA32_BITS = 123;
  localparam int FULL_BITS = 139;

  // WORDS
  localparam int WORD_W = 120;
  localparam int WORD_MARK_BIT = 119;
  localparam int TAG_W = 8;
  localparam int SEQ_W = 5;
  localparam int BUF_WORD_W = 128;

  // PORT FIFO
  localparam int FIFO_DEPTH = 16;
  localparam int COUNT_W = 6;

  // BUFFER
  localparam int BUF_ADDR_W = 11;
  localparam int BUF_WORDS = 2048;
  localparam int NUM_BANKS = 8;
  localparam int SRAM_ROWS = 256;
  localparam int SRAM_ADDR_W = 8;
  localparam int SRAM_DATA_W = 64;

  // WRITE PIPELINE
  // Cycles from the grant register to the landing register in the top:
  // word_pop is registered at the partition pin, the FIFO read register
  // loads one cycle later and the landing register one cycle after that.
  localparam int POP_TO_LANDING = 3;

  // DRAIN
  localparam int DRAIN_W = 256;

  // CONFIGURATION
  localparam int CFG_ADDR_W = 6;
  localparam int CFG_DATA_W = 32;

endpackage
