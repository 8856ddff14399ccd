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

  // BUFFER POINTERS AND MARKERS
  localparam int LINE_W = 9;
  localparam int LINE_PTR_W = 10;
  localparam int WORD_PTR_W = 12;
  localparam int BANK_ROW_W = 8;
  localparam int LINE_BITS = NUM_LANES * BUF_WORD_W;
  localparam int WRAP_GUARD_LINES = 511;
  localparam int GAP_SKIP_LINES = 8;
  localparam logic [WORD_W-1:0] PAD_WORD = {1'b1, KIND_PAD, 116'd0};
  localparam logic [WORD_W-1:0] GAP_WORD = {1'b1, KIND_GAP, 116'd0};

  // WRITE AND DRAIN LATENCY
  // Register stages between the pointer update and the committed pointer, so
  // that a drain read never reaches a row before its last word is written.
  localparam int COMMIT_DELAY = POP_TO_LANDING + 3;
  localparam int WRITE_LATENCY_MAX = 5;
  localparam int DRAIN_LATENCY_MAX = 5;
  localparam int DRAIN_CREDIT_BEATS = 7;

  // TOP REGISTERS
  localparam int REG_INDEX_W = 10;
  localparam logic [31:0] TRB_ID = 32'h7472_6201;
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_FLUSH = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_CLEAR = 12'h00C;
  localparam logic [11:0] ADDR_WRITE_PTR = 12'h010;
  localparam logic [11:0] ADDR_DRAIN_PTR = 12'h014;
  localparam logic [11:0] ADDR_LEVEL = 12'h018;
  localparam logic [11:0] ADDR_LOST_LINES = 12'h01C;
  localparam logic [11:0] ADDR_TIME_LO = 12'h020;
  localparam logic [11:0] ADDR_TIME_HI = 12'h024;
  localparam logic [11:0] ADDR_ID = 12'h028;

endpackage
