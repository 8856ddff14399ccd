// Self-checking testbench of the trace port partition, driven as the top drives it.
/* verilator lint_off ZERODLY */
module trb_port_tb;

  // FORMATS
  // The bench keeps its own copy of the specification's numbers, so that a wrong package
  // constant cannot mislead the design and the bench alike. Only the FIFO depth, a design
  // choice, is taken from the package.
  localparam int FIFO_DEPTH = trb_pkg::FIFO_DEPTH;
  localparam int NUM_PORTS = 8;
  localparam int COUNT_W = 6;
  localparam int POP_TO_LANDING = 3;
  localparam int WORD_W = 120;
  localparam int WORD_MARK_BIT = 119;
  localparam int KIND_W = 3;
  localparam int TS_W = 56;
  localparam int TS_DELTA_W = 8;
  localparam int CODE_W = 16;
  localparam int EVENT_ADDR_W = 48;
  localparam int EVENT_DATA_W = 64;
  localparam int HISTORY_DEPTH = 8;
  localparam int HISTORY_INDEX_W = 3;
  localparam int SYNC_INTERVAL = 256;
  localparam int IDLE_CLOSE_CYCLES = 32;
  localparam int SYNC_BITS = 59;
  localparam int HIT_BITS = 94;
  localparam int DELTA16_BITS = 107;
  localparam int DELTA32_BITS = 123;
  localparam int FULL_BITS = 139;

  localparam logic [2:0] KIND_PAD = 3'd0;
  localparam logic [2:0] KIND_SYNC = 3'd1;
  localparam logic [2:0] KIND_HIT = 3'd2;
  localparam logic [2:0] KIND_DELTA16 = 3'd3;
  localparam logic [2:0] KIND_DELTA32 = 3'd4;
  localparam logic [2:0] KIND_FULL = 3'd5;

  // CLOCK PERIODS
  real src_period_ns = 0.8333;
  real trc_period_ns = 0.889;
  real scan_period_ns = 10.0;
  real ts_period_ns = 10.0;

  // CHECK WINDOWS
  localparam int CFG_TIMEOUT_CYCLES = 600;
  localparam int FLUSH_TIMEOUT_CYCLES = 600;
  localparam int HANDSHAKE_MIN_CYCLES = 2;    // two synchronizers cannot answer sooner
  localparam int RECOVERY_TIMEOUT_CYCLES = 3000;
  localparam real SRC_READY_FALL_NS = 0.3;
  localparam real TRC_RESET_READY_NS = 2.5;
  localparam int TRC_LAST_TRANSFER_EDGE = 2;  // last src_clk edge after trc_rst_n falls that may carry a transfer
  localparam int TRC_READY_RISE_EDGE = 7;     // earliest src_clk edge after trc_rst_n rises that may set src_ready
  localparam int TRC_BURST_LEAD_EDGES = 6;
  localparam real TRC_RESET_GATE_NS = 4.4;
  localparam int READY_RISE_CYCLES = 20;
  localparam int READY_FIRST_EDGE = 11;       // src_ready after a source reset alone
  localparam real SRC_RESET_MIN_NS = 11.0;
  localparam real TRC_RESET_MIN_NS = 17.0;
  localparam real POWER_ON_RESET_NS = 50.0;
  localparam real STAMP_EARLY_CYCLES = 8.0;
  localparam real STAMP_LATE_CYCLES = 24.0;
  localparam real TS_SKEW_MAX_NS = 0.7;
  localparam int IDLE_CLOSE_LATE_CYCLES = 64;
  localparam int MAX_ERRORS = 25;
  localparam int CASE_LINES = 2048;

  localparam logic [55:0] TS_START = 56'h9A_5C3E_F10D_7B26;
  localparam logic [55:0] TS_CARRY_START = 56'h01_FFFF_FFFF_FF9C;   // 100 ticks below a carry into bit 49

  // REGISTER INDEXES
  localparam logic [5:0] REG_CTRL = 6'h00;
  localparam logic [5:0] REG_STATUS = 6'h01;
  localparam logic [5:0] REG_EVENTS = 6'h02;
  localparam logic [5:0] REG_KEPT = 6'h03;

  // DUT PORTS
  logic         src_clk = 1'b0;
  logic         src_rst_n = 1'b1;   // falls at the start of the power-on reset
  logic         src_valid = 1'b0;
  logic [127:0] src_data = '0;
  logic         src_ready;
  logic         trc_clk = 1'b0;
  logic         trc_rst_n = 1'b1;
  logic         word_pop = 1'b0;
  logic         word_valid;
  logic [119:0] word_data;
  logic [COUNT_W-1:0] word_count;
  logic         word_reset;
  logic         cfg_req = 1'b0;
  logic         cfg_write = 1'b0;
  logic [5:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         cfg_flush_req = 1'b0;
  logic         cfg_flush_ack;
  logic [55:0]  ts_gray = TS_START ^ (TS_START >> 1);
  logic         scan_clk = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;

  trb_port dut (
    .src_clk       (src_clk),
    .src_rst_n     (src_rst_n),
    .src_valid     (src_valid),
    .src_data      (src_data),
    .src_ready     (src_ready),
    .trc_clk       (trc_clk),
    .trc_rst_n     (trc_rst_n),
    .word_pop      (word_pop),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_count    (word_count),
    .word_reset    (word_reset),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .cfg_flush_req (cfg_flush_req),
    .cfg_flush_ack (cfg_flush_ack),
    .ts_gray       (ts_gray),
    .scan_clk      (scan_clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ERRORS AND RANDOM NUMBERS
  int error_count = 0;
  logic [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", src_period_ns));
    forever begin
      #(src_period_ns * 0.5ns);
      src_clk = ~src_clk;
    end
  end

  initial begin
    #(0.123ns);
    forever begin
      #(trc_period_ns * 0.5ns);
      trc_clk = ~trc_clk;
    end
  end

  // scan_clk runs in every run, test_mode stays low, so the src_clk mux keeps the functional clock.
  initial begin
    #(1.7ns);
    forever begin
      #(scan_period_ns * 0.5ns);
      scan_clk = ~scan_clk;
    end
  end

  // TIMESTAMP SOURCE
  logic    ts_clk = 1'b0;
  realtime ts_phase_shift = 0.0ns;
  logic [55:0] ts_count = TS_START;
  logic    ts_running = 1'b1;
  logic    ts_restart = 1'b0;
  int      ts_hold = 0;
  logic [55:0] ts_gray_source;
  realtime ts_skew [TS_W];

  typedef struct {
    realtime when;
    logic [55:0] value;
  } ts_sample_t;

  ts_sample_t ts_history [$];
  realtime ts_restart_times [$];

  initial begin
    #(3.3ns);
    forever begin
      #(ts_period_ns * 0.5ns);
      ts_clk = 1'b1;
      #(ts_period_ns * 0.5ns + ts_phase_shift);
      ts_phase_shift = 0.0ns;
      ts_clk = 1'b0;
    end
  end

  always @(posedge ts_clk) begin
    if (ts_restart) begin
      ts_count = '0;
      ts_restart = 1'b0;
      ts_hold = 3;
      ts_restart_times.push_back($realtime);
      ts_history.push_back('{$realtime, ts_count});
    end else if (ts_hold > 0) begin
      ts_hold--;
    end else if (ts_running) begin
      ts_count = ts_count + 56'd1;
      ts_history.push_back('{$realtime, ts_count});
    end
  end

  assign ts_gray_source = ts_count ^ (ts_count >> 1);

  for (genvar i = 0; i < TS_W; i++) begin : ts_skew_line
    always @(ts_gray_source[i]) begin
      ts_gray[i] <= #(ts_skew[i]) ts_gray_source[i];
    end
  end

  // COMPRESSION MODEL
  typedef struct packed {
    logic [7:0][47:0] address;
    logic [7:0]       valid;
    logic [2:0]       write_index;
    logic [47:0]      previous;
    logic             previous_valid;
  } history_t;

  // REGISTER MODEL
  logic [31:0] model_register [64];
  int unsigned events_accepted = 0;
  int unsigned events_kept = 0;
  bit          accepted_while_disabled = 1'b0;

  // EXPECTED EVENTS
  typedef struct {
    logic [127:0] data;
    realtime      accept_time;
    int           loss_epoch;
    int           stream_epoch;
    longint       stall_mark;
    logic [2:0]   intended_kind;   // 0 when the test does not insist
    bit           intended_sync;
  } expected_t;

  expected_t expected [$];
  int loss_epoch = 0;
  int trace_restart_epoch = -1;   // loss epoch of the events transferred after the last trc_rst_n fall
  int stream_epoch = 0;
  bit recovery_pending = 1'b0;
  realtime last_kept_accept = 0.0ns;
  realtime close_times [$];
  int events_lost = 0;

  // EXACT WORD MODEL
  bit           exact_mode = 1'b0;
  logic [119:0] expected_words [$];
  logic [119:0] landed_words [$];
  logic [118:0] pack_word = '0;
  int           pack_used = 0;
  bit           pack_marked = 1'b0;

  // STIMULUS PLAN
  history_t plan_history;
  int       plan_since_sync = 0;
  bit       plan_need_sync = 1'b1;
  logic [55:0] plan_time = TS_START;

  // SOURCE SIDE
  typedef struct {
    logic [127:0] data;
    int           gap;
    bit           first;
    bit           last;
    logic [2:0]   intended_kind;
    bit           intended_sync;
  } send_t;

  send_t  send_queue [$];
  bit     presenting = 1'b0;
  longint src_cycle = 0;
  longint stall_count = 0;
  longint first_present_cycle = 0;
  longint last_accept_cycle = 0;
  realtime src_reset_fall = 0.0ns;
  realtime trc_reset_fall = 0.0ns;
  int     ready_deadline = 0;
  longint dropped_at_reset = 0;
  longint src_reset_cycles = 0;
  longint trc_reset_cycles = 0;
  bit     traffic_on = 1'b0;
  int     traffic_gap_max = 1;

  always @(posedge src_clk) begin
    send_t head;
    src_cycle++;

    // reset rules at the source port
    if (!src_rst_n && src_ready && $realtime - src_reset_fall >= SRC_READY_FALL_NS * 1ns) begin
      steps::fail("src_ready is high while src_rst_n is asserted");
    end
    if (!trc_rst_n && src_ready && $realtime - trc_reset_fall > TRC_RESET_READY_NS * 1ns) begin
      steps::fail($sformatf("src_ready is high %0.3f ns after trc_rst_n falls, later than %0.1f ns",
                            ($realtime - trc_reset_fall) / 1ns, TRC_RESET_READY_NS));
    end
    if (!src_ready) begin
      stall_count++;
    end
    if (!src_rst_n) begin
      src_reset_cycles++;
    end
    if (!trc_rst_n) begin
      trc_reset_cycles++;
    end
    if (ready_deadline > 0 && src_ready) begin
      ready_deadline = 0;
    end else if (ready_deadline > 0 && src_rst_n && trc_rst_n) begin
      ready_deadline--;
      if (ready_deadline == 0) begin
        steps::fail($sformatf("src_ready stays low for %0d src_clk cycles after the reset ends", READY_RISE_CYCLES));
      end
    end

    // recovery after a reset
    if (recovery_pending && src_rst_n && trc_rst_n && src_ready) begin
      loss_epoch++;
      stream_epoch++;
      recovery_pending = 1'b0;
    end

    // A transfer at an edge just after src_rst_n falls is dropped with the pipeline.
    if (src_valid && src_ready && !src_rst_n) begin
      void'(send_queue.pop_front());
      dropped_at_reset++;
      presenting = 1'b0;
    end

    // acceptance
    if (src_valid && src_ready && src_rst_n) begin
      head = send_queue.pop_front();
      steps::accept_event(head);
      if (head.last) begin
        last_accept_cycle = src_cycle;
      end
      presenting = 1'b0;
    end

    // background traffic
    if (traffic_on && send_queue.size() < 4) begin
      steps::queue_background_event();
    end

    // next presentation
    if (!presenting) begin
      if (send_queue.size() > 0 && send_queue[0].gap > 0) begin
        send_queue[0].gap--;
        src_valid <= 1'b0;
        src_data <= {steps::random64(), steps::random64()};
      end else if (send_queue.size() > 0) begin
        src_valid <= 1'b1;
        src_data <= send_queue[0].data;
        presenting = 1'b1;
        if (send_queue[0].first) begin
          first_present_cycle = src_cycle;
        end
      end else begin
        src_valid <= 1'b0;
        src_data <= {steps::random64(), steps::random64()};
      end
    end
  end

  always @(negedge src_rst_n) begin
    #(SRC_READY_FALL_NS * 1ns);
    if (src_ready && !src_rst_n) begin
      steps::fail("src_ready does not fall within 300 ps of src_rst_n");
    end
  end

  always @(posedge src_rst_n or posedge trc_rst_n) begin
    if (src_rst_n && trc_rst_n) begin
      ready_deadline = READY_RISE_CYCLES + 1;
    end
  end

  // earliest release of a source reset alone
  // The edges are counted from the pin, and the bench sees src_ready one edge
  // after the edge that sets it.
  int release_edges = -1;
  bit trc_steady_at_fall = 1'b0;

  always @(negedge src_rst_n) begin
    trc_steady_at_fall = trc_rst_n && word_reset === 1'b0 && top_active;
  end

  always @(posedge src_rst_n) begin
    if (trc_steady_at_fall && trc_rst_n && trc_reset_fall < src_reset_fall) begin
      release_edges = 0;
    end
  end

  always @(posedge src_clk) begin
    if (release_edges >= 0) begin
      release_edges++;
      if (!src_rst_n || !trc_rst_n) begin
        release_edges = -1;
      end else if (src_ready) begin
        if (release_edges <= READY_FIRST_EDGE) begin
          steps::fail($sformatf("src_ready is high at src_clk edge %0d after a source reset alone, before edge %0d",
                                release_edges - 1, READY_FIRST_EDGE));
        end
        release_edges = -1;
      end
    end
  end

  // TRACE RESET WINDOW
  // Edge n is the nth src_clk edge after a pin event. The bench samples src_ready as each edge
  // sees it, so a value that an edge sets shows at the next one.
  bit      window_armed = 1'b0;
  bit      window_open_expected = 1'b0;   // edges 1 and 2 after the fall must see src_ready high
  bit      window_synchronous = 1'b0;     // src_rst_n stays high, so src_ready may move only at src_clk edges
  bit      window_scramble = 1'b0;        // src_data changes and src_valid drops while src_ready is low
  int      window_lead = 0;               // transfers in a row that must precede the fall
  int      window_run = 0;
  int      fall_edges = -1;
  int      rise_edges = -1;
  realtime last_src_edge = 0.0ns;
  realtime src_edge_period = 0.8333ns;
  realtime last_trc_edge = 0.0ns;
  realtime trc_edge_period = 0.889ns;
  logic    ready_after_edge = 1'b0;
  int      window_falls = 0;
  int      window_transfers = 0;
  int      window_quarters [4] = '{0, 0, 0, 0};
  bit      duplicate_check = 1'b0;
  bit      decoded_once [logic [127:0]];

  always @(posedge trc_clk) begin
    trc_edge_period = $realtime - last_trc_edge;
    last_trc_edge = $realtime;
  end

  // src_ready just after each edge, to compare with what the next edge sees
  always @(posedge src_clk) begin
    #(1ps);
    ready_after_edge = src_ready;
  end

  always @(posedge src_clk) begin
    src_edge_period = $realtime - last_src_edge;
    last_src_edge = $realtime;
    if (window_armed && fall_edges < 0) begin
      window_run = src_valid && src_ready ? window_run + 1 : 0;
    end else if (window_armed) begin
      fall_edges++;
      if (rise_edges >= 0) begin
        rise_edges++;
      end

      // edges that may and may not carry a transfer
      if (window_synchronous && src_ready !== ready_after_edge) begin
        steps::fail($sformatf("src_ready changes inside the src_clk cycle before edge %0d after trc_rst_n falls, so it is not a src_clk output",
                              fall_edges));
      end
      if (fall_edges <= TRC_LAST_TRANSFER_EDGE && src_valid && src_ready) begin
        window_transfers++;
      end
      if (window_open_expected && fall_edges <= TRC_LAST_TRANSFER_EDGE && !src_ready) begin
        steps::fail($sformatf("src_clk edge %0d after trc_rst_n falls sees src_ready low, but edges 1 to %0d may still carry a transfer",
                              fall_edges, TRC_LAST_TRANSFER_EDGE));
      end
      if (src_ready && fall_edges > TRC_LAST_TRANSFER_EDGE && rise_edges < 0) begin
        steps::fail($sformatf("src_clk edge %0d after trc_rst_n falls sees src_ready high%s, but the last edge that may carry a transfer is edge %0d",
                              fall_edges, src_valid ? " and takes an event" : "", TRC_LAST_TRANSFER_EDGE));
      end
      if (src_ready && rise_edges >= 0 && rise_edges <= TRC_READY_RISE_EDGE) begin
        steps::fail($sformatf("src_clk edge %0d after trc_rst_n rises sees src_ready high, but src_ready may rise at edge %0d at the earliest, first seen at edge %0d",
                              rise_edges, TRC_READY_RISE_EDGE, TRC_READY_RISE_EDGE + 1));
      end

      // The source need not hold its event while src_ready is low, so it changes src_data at
      // once and drops src_valid at every second edge, and presents the held event again
      // three edges after the rise.
      if (window_scramble && !src_ready && fall_edges > TRC_LAST_TRANSFER_EDGE && (rise_edges < 0 || rise_edges < 3)) begin
        src_data <= {steps::random64(), steps::random64()};
        if (fall_edges > TRC_LAST_TRANSFER_EDGE + 1) begin
          src_valid <= fall_edges % 2 == 1;
        end
      end else if (window_scramble && rise_edges == 3) begin
        src_valid <= presenting;
        if (presenting) begin
          src_data <= send_queue[0].data;
        end
      end
    end
  end

  always @(negedge trc_rst_n) begin
    if (window_armed) begin
      if (window_run < window_lead) begin
        steps::fail($sformatf("bench: %0d transfers in a row before trc_rst_n falls, not %0d", window_run, window_lead));
      end
      fall_edges = 0;
      window_falls++;
      window_quarters[int'($floor(4.0 * ($realtime - last_trc_edge) / trc_edge_period)) % 4]++;
    end
  end

  always @(posedge trc_rst_n) begin
    if (window_armed && fall_edges >= 0) begin
      rise_edges = 0;
    end
  end

  // TOP SIDE
  logic [3:0] top_reset_stages = '0;
  logic       top_active;

  // The top's own logic comes out of reset through the same synchronizer depth as the partition.
  always @(posedge trc_clk or negedge trc_rst_n) begin
    if (!trc_rst_n) begin
      top_reset_stages <= '0;
    end else begin
      top_reset_stages <= {top_reset_stages[2:0], 1'b1};
    end
  end

  assign top_active = top_reset_stages[3];

  // retimed top reset for the request toggles
  logic top_reset_stage = 1'b0;
  logic top_reset_async_n = 1'b0;
  logic top_reset_retime_n = 1'b0;
  logic top_rst_n = 1'b0;

  always @(posedge trc_clk or negedge trc_rst_n) begin
    if (!trc_rst_n) begin
      top_reset_stage <= 1'b0;
      top_reset_async_n <= 1'b0;
    end else begin
      top_reset_stage <= 1'b1;
      top_reset_async_n <= top_reset_stage;
    end
  end

  always @(posedge trc_clk) begin
    top_reset_retime_n <= top_reset_async_n;
    top_rst_n <= top_reset_retime_n;
  end

  typedef struct {
    bit          write;
    logic [5:0]  index;
    logic [31:0] data;
  } cfg_request_t;

  typedef struct {
    logic [5:0]  index;
    logic [31:0] data;
    bit          done;
  } cfg_result_t;

  cfg_request_t cfg_queue [$];
  cfg_result_t  cfg_results [$];
  cfg_request_t cfg_current;
  bit           cfg_busy = 1'b0;
  bit           cfg_level = 1'b0;
  int           cfg_timer = 0;
  realtime      cfg_start_time = 0.0ns;
  logic         cfg_ack_at_start = 1'b0;
  logic         previous_cfg_ack = 1'b0;

  int           flush_requests = 0;
  bit           flush_busy = 1'b0;
  bit           flush_level = 1'b0;
  bit           flush_done = 1'b0;
  bit           flush_by_reset = 1'b0;
  logic [COUNT_W-1:0] flush_count = '0;
  int           flush_timer = 0;
  logic         flush_ack_at_start = 1'b0;
  logic         previous_flush_ack = 1'b0;

  int           pop_mode = 0;                // 0 none, 1 every cycle, 2 random
  int           pop_percent = 50;
  bit           pop_limit_on = 1'b0;
  logic [COUNT_W-1:0] pop_limit = '0;
  logic [COUNT_W-1:0] granted = '0;
  logic [2:0]   grant_pipe = '0;
  logic [COUNT_W-1:0] previous_word_count = '0;
  int           reset_quiet = 0;
  bit           handshake_quiet = 1'b1;      // acknowledges are ignored while a reset lasts
  int           src_reset_recent = 0;
  int           count_quiet = 0;
  realtime      count_change_times [$];
  longint       words_landed = 0;
  longint       empty_pops = 0;
  bit           count_error_seen = 1'b0;
  bit           cfg_error_seen = 1'b0;
  bit           flush_error_seen = 1'b0;

  always @(posedge trc_clk) begin
    logic grant;
    logic [COUNT_W-1:0] outstanding;
    grant = 1'b0;

    if (!src_rst_n || !trc_rst_n || word_reset || !top_active) begin
      reset_quiet = 64;
    end else if (reset_quiet > 0) begin
      reset_quiet--;
    end
    handshake_quiet = !src_rst_n || !trc_rst_n || word_reset || !top_active;
    if (!src_rst_n || word_reset) begin
      src_reset_recent = 16;
    end else if (src_reset_recent > 0) begin
      src_reset_recent--;
    end

    if (!top_active) begin
      if (cfg_busy) begin
        steps::cfg_finish(1'b0);
      end
      if (!top_rst_n) begin
        cfg_level = 1'b0;
        flush_level = 1'b0;
      end
      if (flush_busy) begin
        flush_busy = 1'b0;
        flush_by_reset = 1'b1;
        flush_done = 1'b1;
      end
      grant_pipe = '0;
      granted = '0;
      count_quiet = 0;
    end else begin
      // landing register, POP_TO_LANDING cycles after the grant
      if (grant_pipe[POP_TO_LANDING-1]) begin
        if (word_valid) begin
          steps::land_word(word_data);
        end else if (src_reset_recent > 0) begin
          empty_pops++;
        end else begin
          steps::fail("a granted pop returned no word");
        end
      end else if (word_valid) begin
        steps::fail("word_valid is high in a cycle without a landing");
      end

      // word count
      if (word_count != previous_word_count) begin
        count_change_times.push_back($realtime);
        if (count_quiet > 4 && 6'(word_count - previous_word_count) >= 6'd32) begin
          steps::fail("word_count goes back");
        end else if (!word_reset && count_quiet > 4 && 6'(word_count - previous_word_count) > 6'd4) begin
          steps::fail($sformatf("word_count steps by %0d in one cycle", 6'(word_count - previous_word_count)));
        end
      end
      count_quiet = count_quiet + 1;
      outstanding = word_count - granted;
      if (!word_reset && reset_quiet == 0 && outstanding > 6'(FIFO_DEPTH) && !count_error_seen) begin
        count_error_seen = 1'b1;
        steps::fail($sformatf("word_count is %0d words ahead of the granted pops, more than FIFO_DEPTH", outstanding));
      end

      // source side in reset, so the top re-bases its count and drops its requests
      if (word_reset) begin
        granted = word_count;
        cfg_level = cfg_ack;
        flush_level = cfg_flush_ack;
        if (cfg_busy) begin
          steps::cfg_finish(1'b0);
        end
        if (flush_busy) begin
          flush_busy = 1'b0;
          flush_by_reset = 1'b1;
          flush_done = 1'b1;
        end
      end

      // configuration handshake
      if (cfg_busy) begin
        cfg_timer++;
        if (cfg_ack != cfg_ack_at_start && cfg_timer <= HANDSHAKE_MIN_CYCLES) begin
          steps::fail("cfg_ack toggles too early for this request, so it answers a dropped one");
        end
        if (cfg_ack != cfg_ack_at_start) begin
          steps::cfg_finish(1'b1);
        end else if (cfg_timer > CFG_TIMEOUT_CYCLES) begin
          steps::fail($sformatf("configuration access to index 0x%02h is not acknowledged", cfg_current.index));
          steps::cfg_finish(1'b0);
        end
      end else if (cfg_ack != previous_cfg_ack && !handshake_quiet) begin
        steps::fail("cfg_ack toggles without a request");
      end else if (cfg_ack != cfg_level && !handshake_quiet && !cfg_error_seen) begin
        cfg_error_seen = 1'b1;
        steps::fail("cfg_ack differs from cfg_req after the resets have ended");
      end
      if (!cfg_busy && !word_reset && cfg_queue.size() > 0) begin
        cfg_current = cfg_queue.pop_front();
        cfg_write <= cfg_current.write;
        cfg_addr <= cfg_current.index;
        cfg_wdata <= cfg_current.data;
        cfg_level = !cfg_level;
        cfg_busy = 1'b1;
        cfg_timer = 0;
        cfg_start_time = $realtime;
        cfg_ack_at_start = cfg_ack;
      end

      // flush handshake
      if (flush_busy) begin
        flush_timer++;
        if (cfg_flush_ack != flush_ack_at_start && flush_timer <= HANDSHAKE_MIN_CYCLES) begin
          steps::fail("cfg_flush_ack toggles too early for this request, so it answers a dropped one");
        end
        if (cfg_flush_ack != flush_ack_at_start) begin
          flush_busy = 1'b0;
          flush_done = 1'b1;
          flush_count = word_count;
        end else if (flush_timer > FLUSH_TIMEOUT_CYCLES) begin
          steps::fail("flush is not acknowledged");
          flush_busy = 1'b0;
          flush_done = 1'b1;
          flush_by_reset = 1'b1;
        end
      end else if (cfg_flush_ack != previous_flush_ack && !handshake_quiet) begin
        steps::fail("cfg_flush_ack toggles without a request");
      end else if (cfg_flush_ack != flush_level && !handshake_quiet && !flush_error_seen) begin
        flush_error_seen = 1'b1;
        steps::fail("cfg_flush_ack differs from cfg_flush_req after the resets have ended");
      end
      if (!flush_busy && !word_reset && flush_requests > 0) begin
        flush_requests--;
        flush_ack_at_start = cfg_flush_ack;
        flush_level = !flush_level;
        flush_busy = 1'b1;
        flush_done = 1'b0;
        flush_by_reset = 1'b0;
        flush_timer = 0;
        close_times.push_back($realtime);
      end

      // pop grant
      outstanding = word_count - granted;
      if (!word_reset && outstanding > 0 && !(pop_limit_on && granted == pop_limit)) begin
        grant = pop_mode == 1 || (pop_mode == 2 && steps::random_range(0, 99) < pop_percent);
      end
      if (grant) begin
        granted = granted + 1'b1;
      end
      grant_pipe = {grant_pipe[1:0], grant};
    end

    word_pop <= grant;
    cfg_req <= cfg_level;
    cfg_flush_req <= flush_level;
    previous_cfg_ack = cfg_ack;
    previous_flush_ack = cfg_flush_ack;
    previous_word_count = word_count;
  end

  // DECODER
  bit           decode_skip = 1'b1;
  bit           decode_open = 1'b0;
  logic [138:0] decode_bits = '0;
  int           decode_have = 0;
  int           decode_need = 0;
  int           decode_open_epoch = 0;
  bit           decode_synced = 1'b0;
  logic [55:0]  decode_time = '0;
  int           decode_since_sync = 0;
  history_t     decode_history;
  bit           last_packet_sync = 1'b0;
  bit           sync_since_event = 1'b0;
  int           last_stream_epoch = -1;
  int           last_loss_epoch = 0;
  realtime      last_event_accept = 0.0ns;
  bit           sync_pending_check = 1'b0;
  logic [55:0]  sync_previous_time = '0;
  int           sync_previous_count = 0;
  bit           pad_pending = 1'b0;
  realtime      pad_last_accept = 0.0ns;
  longint       pad_stall_mark = 0;
  int           pad_loss_epoch = 0;
  bit           first_in_word = 1'b0;      // the open packet started its word
  longint       kind_counts [8];
  longint       syncs_decoded = 0;
  longint       events_decoded = 0;
  int           cases_replayed = 0;

  // RESETS
  realtime src_reset_min = SRC_RESET_MIN_NS * 1ns;
  realtime trc_reset_min = TRC_RESET_MIN_NS * 1ns;

  // Every step of the bench is a static method of this class, so that Verilator builds each
  // once instead of inlining it at every call site.
  class steps;

    // ERRORS AND RANDOM NUMBERS
    static function real now_ns();
      return $realtime / 1ns;
    endfunction

    static function void fail(string message);
      error_count++;
      $display("ERROR %0.3f ns: %s", now_ns(), message);
      if (error_count >= MAX_ERRORS) begin
        $display("BENCH FAIL after %0d errors", error_count);
        $finish;
      end
    endfunction

    static function logic [63:0] random64();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state;
    endfunction

    static function int random_range(int low, int high);
      longint span;
      span = longint'(high) - longint'(low) + 64'sd1;
      return low + int'(random64() % 64'(span));
    endfunction

    // TIMESTAMP SOURCE
    // Every third bit sees no delay and every third the full skew, so that multi-bit steps
    // are always sampled torn for part of a cycle.
    static task setup_timestamp();
      for (int i = 0; i < TS_W; i++) begin
        case (i % 3)
          0: ts_skew[i] = 0.0ns;
          1: ts_skew[i] = TS_SKEW_MAX_NS * 1ns;
          default: ts_skew[i] = real'(random_range(0, 700)) * 1ps;
        endcase
      end
      ts_history.push_back('{$realtime, ts_count});
    endtask

    static function bit time_in_window(logic [55:0] stamp, realtime low, realtime high);
      for (int i = ts_history.size() - 1; i >= 0; i--) begin
        if (ts_history[i].when > high) begin
          continue;
        end
        if (ts_history[i].value == stamp) begin
          return 1'b1;
        end
        if (ts_history[i].when <= low) begin
          return 1'b0;
        end
      end
      return 1'b0;
    endfunction

    static function bit restart_between(realtime low, realtime high);
      foreach (ts_restart_times[i]) begin
        if (ts_restart_times[i] >= low && ts_restart_times[i] <= high) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // COMPRESSION MODEL
    static function history_t history_cleared();
      history_t cleared;
      cleared = '0;
      return cleared;
    endfunction

    static function logic [2:0] compress_kind(input history_t history, input logic [47:0] address,
                                                 output logic [2:0] index, output logic [47:0] field);
      longint difference;
      index = '0;
      field = address;
      for (int i = 0; i < HISTORY_DEPTH; i++) begin
        if (history.valid[i] && history.address[i] == address) begin
          index = 3'(i);
          field = 48'(i);
          return KIND_HIT;
        end
      end
      if (!history.previous_valid) begin
        return KIND_FULL;
      end
      difference = longint'(signed'(address - history.previous));
      field = address - history.previous;
      if (difference >= -64'sd32768 && difference <= 64'sd32767) begin
        return KIND_DELTA16;
      end
      if (difference >= -64'sd2147483648 && difference <= 64'sd2147483647) begin
        return KIND_DELTA32;
      end
      field = address;
      return KIND_FULL;
    endfunction

    static function history_t history_after(input history_t history, input logic [47:0] address,
                                               input logic [2:0] kind);
      history_t next;
      next = history;
      if (kind != KIND_HIT) begin
        next.address[history.write_index] = address;
        next.valid[history.write_index] = 1'b1;
        next.write_index = history.write_index + 3'd1;
      end
      next.previous = address;
      next.previous_valid = 1'b1;
      return next;
    endfunction

    static function int packet_length(logic [2:0] kind);
      case (kind)
        KIND_SYNC: return SYNC_BITS;
        KIND_HIT: return HIT_BITS;
        KIND_DELTA16: return DELTA16_BITS;
        KIND_DELTA32: return DELTA32_BITS;
        KIND_FULL: return FULL_BITS;
        default: return 0;
      endcase
    endfunction

    static function int field_width(logic [2:0] kind);
      case (kind)
        KIND_HIT: return HISTORY_INDEX_W;
        KIND_DELTA16: return 16;
        KIND_DELTA32: return 32;
        default: return EVENT_ADDR_W;
      endcase
    endfunction

    static function logic [138:0] event_packet(logic [2:0] kind, logic [7:0] delta, logic [15:0] code,
                                                  logic [47:0] field, logic [63:0] data);
      logic [138:0] bits;
      int width;
      width = field_width(kind);
      bits = 139'(kind);
      bits = (bits << TS_DELTA_W) | 139'(delta);
      bits = (bits << CODE_W) | 139'(code);
      bits = (bits << width) | (139'(field) & ((139'd1 << width) - 139'd1));
      bits = (bits << EVENT_DATA_W) | 139'(data);
      return bits;
    endfunction

    static function string kind_name(logic [2:0] kind);
      case (kind)
        KIND_PAD: return "pad";
        KIND_SYNC: return "sync";
        KIND_HIT: return "hit";
        KIND_DELTA16: return "delta16";
        KIND_DELTA32: return "delta32";
        KIND_FULL: return "full";
        default: return "reserved";
      endcase
    endfunction

    // REGISTER MODEL
    static function bit model_enable();
      return model_register[REG_CTRL][0];
    endfunction

    static function logic [5:0] match_index(int pair, int word);
      return 6'(16 + 8 * pair + word);
    endfunction

    static function logic [5:0] mask_index(int pair, int word);
      return 6'(20 + 8 * pair + word);
    endfunction

    static function bit filter_keeps(logic [127:0] data);
      bit any_enabled;
      bit any_match;
      logic [127:0] match;
      logic [127:0] mask;
      any_enabled = 1'b0;
      any_match = 1'b0;
      for (int pair = 0; pair < 4; pair++) begin
        if (model_register[REG_CTRL][4 + pair]) begin
          any_enabled = 1'b1;
          for (int word = 0; word < 4; word++) begin
            match[32 * word +: 32] = model_register[match_index(pair, word)];
            mask[32 * word +: 32] = model_register[mask_index(pair, word)];
          end
          if (((data ^ match) & mask) == '0) begin
            any_match = 1'b1;
          end
        end
      end
      return !any_enabled || any_match;
    endfunction

    static function void model_clear_configuration();
      for (int i = 0; i < 64; i++) begin
        model_register[i] = '0;
      end
    endfunction

    // EXACT WORD MODEL
    static function void pack_emit();
      expected_words.push_back({pack_marked, pack_word});
      pack_word = '0;
      pack_used = 0;
      pack_marked = 1'b0;
      compare_words();
    endfunction

    // The idle close may land before the test records it, so the two streams are compared as
    // both grow.
    static function void compare_words();
      logic [119:0] landed;
      logic [119:0] predicted;
      while (expected_words.size() > 0 && landed_words.size() > 0) begin
        landed = landed_words.pop_front();
        predicted = expected_words.pop_front();
        if (landed != predicted) begin
          fail($sformatf("word %h differs from the predicted %h", landed, predicted));
        end
      end
    endfunction

    static function void pack_close();
      if (pack_used > 0) begin
        pack_emit();
      end
    endfunction

    static function void pack_packet(logic [138:0] bits, int length, bit is_sync);
      if (is_sync) begin
        pack_close();
        pack_marked = 1'b1;
      end
      for (int i = length - 1; i >= 0; i--) begin
        pack_word[118 - pack_used] = bits[i];
        pack_used++;
        if (pack_used == WORD_W - 1) begin
          pack_emit();
        end
      end
      if (pack_used > WORD_W - 1 - KIND_W) begin
        pack_emit();
      end
    endfunction

    // STIMULUS PLAN
    static function void plan_restart();
      plan_need_sync = 1'b1;
    endfunction

    static function bit plan_sync_next();
      return plan_need_sync || plan_since_sync == SYNC_INTERVAL - 1;
    endfunction

    // The plan follows the packets that the partition must send for the events queued so far, so
    // that a test can ask for an address of a given kind and, with the time base stopped, predict
    // every word.
    static function logic [2:0] plan_event(logic [127:0] data);
      logic [2:0] kind;
      logic [2:0] index;
      logic [47:0] field;
      if (plan_sync_next()) begin
        plan_history = history_cleared();
        plan_since_sync = 0;
        plan_need_sync = 1'b0;
        if (exact_mode) begin
          pack_packet({80'(0), KIND_SYNC, plan_time}, SYNC_BITS, 1'b1);
        end
      end
      kind = compress_kind(plan_history, data[111:64], index, field);
      if (exact_mode) begin
        pack_packet(event_packet(kind, 8'd0, data[127:112], field, data[63:0]), packet_length(kind), 1'b0);
      end
      plan_history = history_after(plan_history, data[111:64], kind);
      plan_since_sync++;
      return kind;
    endfunction

    static function logic [47:0] random_address();
      return 48'(random64());
    endfunction

    static function bit plan_has(logic [47:0] address);
      for (int i = 0; i < HISTORY_DEPTH; i++) begin
        if (plan_history.valid[i] && plan_history.address[i] == address) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    static function logic [47:0] address_for(logic [2:0] kind);
      logic [47:0] address;
      longint offset;
      if (plan_sync_next() || !plan_history.previous_valid) begin
        return random_address();
      end
      for (int attempt = 0; attempt < 64; attempt++) begin
        case (kind)
          KIND_HIT: begin
            int index;
            index = random_range(0, HISTORY_DEPTH - 1);
            if (plan_history.valid[index]) begin
              return plan_history.address[index];
            end
            continue;
          end
          KIND_DELTA16: offset = longint'(random_range(-32768, 32767));
          KIND_DELTA32: begin
            offset = longint'(random_range(32768, 2147483647));
            if (random64() % 2 == 0) begin
              offset = -offset;
            end
          end
          default: offset = longint'(64'(random64()) % 64'd140737488355328) + 64'sd4294967296;
        endcase
        address = plan_history.previous + 48'(offset);
        if (!plan_has(address)) begin
          return address;
        end
      end
      return random_address();
    endfunction

    static function logic [127:0] make_event(logic [47:0] address);
      return {16'(random64()), address, random64()};
    endfunction

    // SOURCE SIDE
    static task accept_event(send_t head);
      expected_t entry;
      events_accepted++;
      if (!model_enable()) begin
        accepted_while_disabled = 1'b1;
        return;
      end
      if (!filter_keeps(head.data)) begin
        return;
      end
      events_kept++;
      entry.data = head.data;
      entry.accept_time = $realtime;
      entry.loss_epoch = loss_epoch;
      entry.stream_epoch = stream_epoch;
      entry.stall_mark = stall_count;
      entry.intended_kind = head.intended_kind;
      entry.intended_sync = head.intended_sync;
      expected.push_back(entry);
      last_kept_accept = $realtime;
    endtask

    static function void queue_event(logic [127:0] data, int gap, bit first = 1'b0, bit last = 1'b0,
                                        logic [2:0] intended_kind = 3'd0, bit intended_sync = 1'b0);
      send_t entry;
      entry.data = data;
      entry.gap = gap;
      entry.first = first;
      entry.last = last;
      entry.intended_kind = intended_kind;
      entry.intended_sync = intended_sync;
      if (model_enable() && filter_keeps(data)) begin
        void'(plan_event(data));
      end
      send_queue.push_back(entry);
    endfunction

    // Sends an event of the wanted kind and records the kind that the plan predicts.
    static function logic [2:0] queue_kind(logic [2:0] kind, int gap = 0, bit insist = 1'b1);
      logic [127:0] data;
      logic [2:0] planned;
      logic [2:0] index;
      logic [47:0] field;
      bit sync_next;
      data = make_event(address_for(kind));
      sync_next = plan_sync_next();
      planned = sync_next ? KIND_FULL : compress_kind(plan_history, data[111:64], index, field);
      queue_event(data, gap, 1'b0, 1'b0, insist ? planned : 3'd0, insist && sync_next);
      return planned;
    endfunction


    static function void queue_background_event();
      int choice;
      logic [2:0] kind;
      choice = random_range(0, 9);
      kind = choice < 5 ? KIND_HIT : choice < 7 ? KIND_DELTA16 : choice < 9 ? KIND_DELTA32 : KIND_FULL;
      queue_event(make_event(address_for(kind)), random_range(0, traffic_gap_max));
    endfunction

    // TOP SIDE
    static task cfg_finish(bit done);
      cfg_result_t result;
      logic [31:0] old_ctrl;
      cfg_busy = 1'b0;
      result.index = cfg_current.index;
      result.data = cfg_rdata;
      result.done = done;
      if (done && cfg_current.write && src_reset_fall < cfg_start_time) begin
        old_ctrl = model_register[REG_CTRL];
        model_write(cfg_current.index, cfg_current.data);
        if (cfg_current.index == REG_CTRL) begin
          if (!old_ctrl[0] && model_register[REG_CTRL][0]) begin
            stream_epoch++;
            plan_restart();
          end
          if (old_ctrl[0] && !model_register[REG_CTRL][0]) begin
            close_times.push_back($realtime);
          end
        end
      end
      if (!cfg_current.write) begin
        cfg_results.push_back(result);
      end
    endtask

    static function void model_write(logic [5:0] index, logic [31:0] data);
      if (index == REG_CTRL) begin
        model_register[REG_CTRL] = data & 32'h0000_00F1;
      end else if (index >= 6'h10 && index < 6'h30) begin
        model_register[index] = data;
      end
    endfunction

    // DECODER
    static function void decoder_restart();
      decode_skip = 1'b1;
      decode_open = 1'b0;
      decode_synced = 1'b0;
      sync_pending_check = 1'b0;
      pad_pending = 1'b0;
    endfunction

    static task land_word(logic [119:0] word);
      words_landed++;
      if (exact_mode) begin
        landed_words.push_back(word);
        compare_words();
      end
      decode_word(word);
    endtask

    static task decode_word(logic [119:0] word);
      int position;
      int take;
      logic [2:0] kind;
      bit marked;
      bit any_packet;
      marked = word[WORD_MARK_BIT];
      any_packet = 1'b0;

      if (marked) begin
        if (decode_open && decode_open_epoch == loss_epoch) begin
          fail("a marked word arrives while a packet is unfinished");
        end
        decode_open = 1'b0;
        decode_skip = 1'b0;
        pad_pending = 1'b0;
        if (word[118:116] != KIND_SYNC) begin
          fail($sformatf("marked word %h does not start with a sync packet", word));
          decode_skip = 1'b1;
          return;
        end
      end
      if (decode_skip) begin
        return;
      end

      position = WORD_W - 2;
      while (position >= 0) begin
        if (!decode_open) begin
          if (position < KIND_W - 1) begin
            if ((word[118:0] & ((119'd1 << (position + 1)) - 119'd1)) != '0) begin
              fail($sformatf("word %h has nonzero bits after its last packet", word));
            end
            break;
          end
          kind = word[position -: 3];
          if (kind == KIND_PAD) begin
            if ((word[118:0] & ((119'd1 << (position + 1)) - 119'd1)) != '0) begin
              fail($sformatf("padding of word %h is not zero", word));
            end
            if (!any_packet) begin
              fail($sformatf("word %h carries no packet", word));
            end
            pad_pending = 1'b1;
            pad_last_accept = last_event_accept;
            pad_stall_mark = stall_count;
            pad_loss_epoch = loss_epoch;
            break;
          end
          if (packet_length(kind) == 0) begin
            fail($sformatf("word %h carries reserved kind %0d", word, kind));
            decoder_restart();
            return;
          end
          if (kind == KIND_SYNC && !(marked && position == WORD_W - 2)) begin
            fail($sformatf("sync packet does not start a marked word (%h)", word));
          end
          decode_open = 1'b1;
          decode_need = packet_length(kind);
          decode_have = 0;
          decode_bits = '0;
          decode_open_epoch = loss_epoch;
          first_in_word = position == WORD_W - 2;
        end
        any_packet = 1'b1;
        take = decode_need - decode_have;
        if (take > position + 1) begin
          take = position + 1;
        end
        for (int i = 0; i < take; i++) begin
          decode_bits = {decode_bits[137:0], word[position - i]};
        end
        position -= take;
        decode_have += take;
        if (decode_have == decode_need) begin
          decode_open = 1'b0;
          handle_packet(decode_bits, decode_need);
        end
      end
    endtask

    static task handle_packet(logic [138:0] bits, int length);
      logic [2:0]  kind;
      logic [7:0]  delta;
      logic [15:0] code;
      logic [47:0] field;
      logic [47:0] address;
      logic [63:0] data;
      logic [127:0] event_value;
      logic [2:0]  model_kind;
      logic [2:0]  model_index;
      logic [47:0] model_field;
      int          width;
      expected_t   entry;
      bit          found;
      realtime     low;
      realtime     high;
      bit          justified;

      kind = bits[length - 1 -: 3];

      // sync packet
      if (kind == KIND_SYNC) begin
        syncs_decoded++;
        kind_counts[KIND_SYNC]++;
        if (last_packet_sync && last_loss_epoch == loss_epoch && decode_synced) begin
          fail("two sync packets without an event between them");
        end
        sync_pending_check = decode_synced;
        sync_previous_time = decode_time;
        sync_previous_count = decode_since_sync;
        decode_synced = 1'b1;
        decode_time = bits[55:0];
        decode_since_sync = 0;
        decode_history = history_cleared();
        last_packet_sync = 1'b1;
        sync_since_event = 1'b1;
        last_loss_epoch = loss_epoch;
        return;
      end

      // event fields
      width = field_width(kind);
      data = bits[63:0];
      field = 48'(bits >> 64) & ((48'd1 << width) - 48'd1);
      if (width == 48) begin
        field = 48'(bits >> 64);
      end
      code = 16'(bits >> (64 + width));
      delta = 8'(bits >> (80 + width));
      events_decoded++;
      kind_counts[kind]++;

      if (decode_since_sync >= SYNC_INTERVAL - 1) begin
        fail($sformatf("%0d event packets follow a sync without a new sync", decode_since_sync + 1));
      end
      if (last_packet_sync && delta != 8'd0) begin
        fail($sformatf("the event after a sync has ts_delta %0d", delta));
      end

      // address from the decoder's own history
      case (kind)
        KIND_HIT: begin
          if (!decode_history.valid[field[2:0]]) begin
            fail($sformatf("hit on empty history entry %0d", field[2:0]));
          end
          address = decode_history.address[field[2:0]];
        end
        KIND_DELTA16: begin
          if (!decode_history.previous_valid) begin
            fail("delta packet without a previous address");
          end
          address = decode_history.previous + {{32{field[15]}}, field[15:0]};
        end
        KIND_DELTA32: begin
          if (!decode_history.previous_valid) begin
            fail("delta packet without a previous address");
          end
          address = decode_history.previous + {{16{field[31]}}, field[31:0]};
        end
        default: begin
          address = field;
        end
      endcase
      event_value = {code, address, data};

      // match against the events kept at the source
      found = 1'b0;
      while (expected.size() > 0) begin
        if (expected[0].data == event_value) begin
          entry = expected.pop_front();
          found = 1'b1;
          break;
        end
        if (expected[0].loss_epoch != loss_epoch) begin
          void'(expected.pop_front());
          events_lost++;
          continue;
        end
        break;
      end
      if (!found) begin
        if (decoded_once.exists(event_value)) begin
          fail($sformatf("decoded %s event %h a second time", kind_name(kind), event_value));
        end else if (expected.size() == 0) begin
          fail($sformatf("decoded %s event %h that was never kept", kind_name(kind), event_value));
        end else begin
          fail($sformatf("decoded %s event %h, expected %h", kind_name(kind), event_value, expected[0].data));
          void'(expected.pop_front());
        end
        decode_history = history_after(decode_history, address, kind);
        decode_since_sync++;
        last_packet_sync = 1'b0;
        return;
      end
      if (duplicate_check) begin
        decoded_once[event_value] = 1'b1;
      end

      // nothing transferred before a trace restart may follow it
      if (entry.loss_epoch == trace_restart_epoch) begin
        fail($sformatf("event %h, transferred %0.3f ns after trc_rst_n fell, is decoded, but the trace restart must drop it",
                       event_value, (entry.accept_time - trc_reset_fall) / 1ns));
      end else if (entry.loss_epoch < trace_restart_epoch) begin
        fail($sformatf("event %h, transferred at %0.3f ns before the last trace reset, is decoded after it",
                       event_value, entry.accept_time / 1ns));
      end

      // kind from the reference compression
      model_kind = compress_kind(decode_history, address, model_index, model_field);
      if (kind != model_kind) begin
        fail($sformatf("event %h sent as %s, the compression rules give %s", event_value, kind_name(kind),
                       kind_name(model_kind)));
      end
      if (entry.intended_kind != 3'd0 && entry.intended_kind != kind) begin
        fail($sformatf("event %h sent as %s, the test intended %s", event_value, kind_name(kind),
                       kind_name(entry.intended_kind)));
      end
      if (entry.intended_sync && !last_packet_sync) begin
        fail($sformatf("event %h is not preceded by the sync the test expects", event_value));
      end

      // first event of a new stream
      if (entry.stream_epoch != last_stream_epoch && !sync_since_event) begin
        fail($sformatf("event %h is the first after an enable or a reset, but no sync precedes it", event_value));
      end

      // a sync in the middle of a stream needs a cause
      if (sync_pending_check && last_packet_sync) begin
        justified = sync_previous_count == SYNC_INTERVAL - 1;
        justified |= entry.stream_epoch != last_stream_epoch;
        justified |= decode_time < sync_previous_time;
        justified |= (decode_time - sync_previous_time) > 56'd255;
        justified |= restart_between(last_event_accept - 20ns, entry.accept_time + 20ns);
        justified |= last_loss_epoch != entry.loss_epoch;
        if (!justified) begin
          fail($sformatf("sync after %0d events without a cause (time step %0d)", sync_previous_count,
                         decode_time - sync_previous_time));
        end
      end
      sync_pending_check = 1'b0;

      // a word closed with padding needs a cause unless a sync follows
      if (pad_pending && first_in_word) begin
        justified = (entry.accept_time - pad_last_accept) >= (IDLE_CLOSE_CYCLES - 2) * src_period_ns * 1ns;
        justified |= pad_stall_mark != entry.stall_mark;
        justified |= pad_loss_epoch != loss_epoch;
        foreach (close_times[i]) begin
          if (close_times[i] >= pad_last_accept - 1ns && close_times[i] <= entry.accept_time) begin
            justified = 1'b1;
          end
        end
        if (!justified) begin
          fail("a word was closed early without a sync, flush, disable or idle time");
        end
      end
      pad_pending = 1'b0;

      // time stamp
      decode_time = decode_time + 56'(delta);
      low = entry.accept_time - (TS_SKEW_MAX_NS * 1ns) - STAMP_EARLY_CYCLES * src_period_ns * 1ns;
      high = entry.accept_time + (STAMP_LATE_CYCLES + real'(stall_count - entry.stall_mark)) * src_period_ns * 1ns;
      if (!time_in_window(decode_time, low, high)) begin
        fail($sformatf("event %h carries time %h, which the time base did not show near its acceptance at %0.3f ns",
                       event_value, decode_time, entry.accept_time / 1ns));
      end

      decode_history = history_after(decode_history, address, kind);
      decode_since_sync++;
      last_packet_sync = 1'b0;
      sync_since_event = 1'b0;
      last_stream_epoch = entry.stream_epoch;
      last_loss_epoch = entry.loss_epoch;
      last_event_accept = entry.accept_time;
    endtask

    // TEST HELPERS
    static task wait_src(int cycles);
      repeat (cycles) @(posedge src_clk);
    endtask

    static task wait_trc(int cycles);
      repeat (cycles) @(posedge trc_clk);
    endtask

    static task wait_sent();
      int cycles;
      cycles = 0;
      while (send_queue.size() > 0 || presenting) begin
        @(posedge src_clk);
        cycles++;
        if (cycles == 200000) begin
          fail("the source queue does not drain");
          return;
        end
      end
    endtask

    static task stop_traffic();
      traffic_on = 1'b0;
      wait_sent();
    endtask

    // Waits until the idle close has emitted the last word and every counted word has landed.
    static task settle();
      int stable;
      wait_sent();
      wait_src(IDLE_CLOSE_CYCLES + 48);
      stable = 0;
      for (int cycle = 0; cycle < 4000 && stable < 12; cycle++) begin
        @(posedge trc_clk);
        if (word_count == granted && grant_pipe == '0 && top_active && !word_reset) begin
          stable++;
        end else begin
          stable = 0;
        end
      end
      if (stable < 12 && pop_mode != 0) begin
        fail("the FIFO does not empty");
      end
    endtask

    static task cfg_wait_idle();
      int cycles;
      cycles = 0;
      while (cfg_queue.size() > 0 || cfg_busy) begin
        @(posedge trc_clk);
        cycles++;
        if (cycles > 64 * CFG_TIMEOUT_CYCLES) begin
          fail("configuration requests do not finish");
          return;
        end
      end
    endtask

    static function void cfg_submit(bit write, logic [5:0] index, logic [31:0] data);
      cfg_request_t request;
      request.write = write;
      request.index = index;
      request.data = data;
      cfg_queue.push_back(request);
    endfunction

    static task cfg_write_register(logic [5:0] index, logic [31:0] data);
      cfg_submit(1'b1, index, data);
      cfg_wait_idle();
    endtask

    static task cfg_read_register(logic [5:0] index, output logic [31:0] data, output bit done);
      cfg_result_t result;
      cfg_results.delete();
      cfg_submit(1'b0, index, '0);
      cfg_wait_idle();
      data = '0;
      done = 1'b0;
      if (cfg_results.size() > 0) begin
        result = cfg_results.pop_front();
        data = result.data;
        done = result.done;
      end
    endtask

    static function logic [31:0] expected_read(logic [5:0] index, output logic [31:0] compare_mask);
      compare_mask = 32'hFFFF_FFFF;
      case (index)
        REG_CTRL: return model_register[REG_CTRL];
        REG_STATUS: begin
          compare_mask = 32'hFFFF_FFF9;
          return {31'd0, model_enable()};
        end
        REG_EVENTS: return events_accepted;
        REG_KEPT: begin
          if (accepted_while_disabled) begin
            compare_mask = '0;
          end
          return events_kept;
        end
        default: return (index >= 6'h10 && index < 6'h30) ? model_register[index] : 32'd0;
      endcase
    endfunction

    static function void check_result(cfg_result_t result);
      logic [31:0] expected_value;
      logic [31:0] compare_mask;
      expected_value = expected_read(result.index, compare_mask);
      if (!result.done) begin
        fail($sformatf("read of index 0x%02h was dropped", result.index));
      end else if ((result.data & compare_mask) != (expected_value & compare_mask)) begin
        fail($sformatf("index 0x%02h reads %h, expected %h", result.index, result.data, expected_value));
      end
    endfunction

    static task check_register(logic [5:0] index);
      cfg_result_t result;
      cfg_results.delete();
      cfg_submit(1'b0, index, '0);
      cfg_wait_idle();
      if (cfg_results.size() == 0) begin
        fail("read result missing");
        return;
      end
      result = cfg_results.pop_front();
      check_result(result);
    endtask

    static task enable_port(logic [31:0] ctrl);
      wait_sent();
      wait_src(16);
      cfg_write_register(REG_CTRL, ctrl);
    endtask

    // Requests a flush, pops exactly the words counted at the acknowledge and checks that they end
    // on a packet boundary and hold every event that the packer held when it saw the request.
    static task flush_and_check(bit expect_word, realtime held_before);
      int cycles;
      logic [COUNT_W-1:0] count_before;
      count_before = word_count;
      flush_done = 1'b0;
      flush_requests++;
      cycles = 0;
      while (!flush_done && cycles < 4 * FLUSH_TIMEOUT_CYCLES) begin
        @(posedge trc_clk);
        cycles++;
      end
      if (!flush_done || flush_by_reset) begin
        fail("flush did not complete");
        return;
      end
      pop_limit = flush_count;
      pop_limit_on = 1'b1;
      cycles = 0;
      while ((granted != flush_count || grant_pipe != '0) && cycles < 400) begin
        @(posedge trc_clk);
        cycles++;
      end
      wait_trc(2);
      if (decode_open) begin
        fail("the words counted at the flush acknowledge end inside a packet");
      end
      foreach (expected[i]) begin
        if (expected[i].accept_time < held_before && expected[i].loss_epoch == loss_epoch) begin
          fail($sformatf("event %h accepted before the flush is not in the words counted at its acknowledge",
                         expected[i].data));
          break;
        end
      end
      if (expect_word && flush_count == count_before) begin
        fail("flush with an open word added no word");
      end
      if (!expect_word && flush_count != count_before) begin
        fail("flush without an open word added a word");
      end
      pop_limit_on = 1'b0;
      if (exact_mode) begin
        pack_close();
      end
    endtask

    // RESETS
    static task src_reset_begin();
      src_reset_fall = $realtime;
      src_rst_n = 1'b0;
      loss_epoch++;
      recovery_pending = 1'b1;
      model_clear_configuration();
      events_accepted = 0;
      events_kept = 0;
      accepted_while_disabled = 1'b0;
    endtask

    static task trc_reset_begin();
      trc_reset_fall = $realtime;
      trc_rst_n = 1'b0;
      loss_epoch++;
      trace_restart_epoch = loss_epoch;
      recovery_pending = 1'b1;
      decoder_restart();
      if (exact_mode) begin
        fail("reset during an exact-word run");
      end
    endtask

    static task src_reset_pulse(realtime length);
      src_reset_begin();
      #(length);
      src_rst_n = 1'b1;
    endtask

    static task trc_reset_pulse(realtime length);
      trc_reset_begin();
      #(length);
      trc_rst_n = 1'b1;
    endtask

    // Source reset first, trace reset after the offset, each held for its own length.
    static task both_reset_pulse(realtime src_length, realtime trc_length, realtime offset);
      src_reset_begin();
      fork
        begin
          #(src_length);
          src_rst_n = 1'b1;
        end
        begin
          #(offset);
          trc_reset_begin();
          #(trc_length);
          trc_rst_n = 1'b1;
        end
      join
    endtask

    // Waits for the port to accept again and re-enables it when the source side lost its configuration.
    static task recover(logic [31:0] ctrl);
      int cycles;
      bit resume;
      cycles = 0;
      while (!(top_active && !word_reset && src_rst_n && trc_rst_n) && cycles < RECOVERY_TIMEOUT_CYCLES) begin
        @(posedge trc_clk);
        cycles++;
      end
      cycles = 0;
      while (!src_ready && cycles < RECOVERY_TIMEOUT_CYCLES) begin
        @(posedge src_clk);
        cycles++;
      end
      if (!src_ready) begin
        fail("src_ready does not return after a reset");
        return;
      end
      if (!model_enable()) begin
        resume = traffic_on;
        stop_traffic();
        enable_port(ctrl);
        traffic_on = resume;
      end
    endtask

    static task power_on_reset();
      src_reset_fall = $realtime;
      trc_reset_fall = $realtime;
      src_rst_n = 1'b0;
      trc_rst_n = 1'b0;
      model_clear_configuration();
      #(POWER_ON_RESET_NS * 1ns);
      trc_rst_n = 1'b1;
      #(3ns);
      src_rst_n = 1'b1;
      recovery_pending = 1'b1;
      pop_mode = 1;
      recover(32'h0000_0001);
    endtask

    // SUMMARY
    static task finish_run();
      int missing;
      stop_traffic();
      settle();
      if (decode_open && decode_open_epoch == loss_epoch) begin
        fail("the stream ends inside a packet");
      end
      missing = 0;
      foreach (expected[i]) begin
        if (expected[i].loss_epoch == loss_epoch) begin
          missing++;
          if (missing <= 3) begin
            fail($sformatf("event %h accepted at %0.3f ns never arrived", expected[i].data,
                           expected[i].accept_time / 1ns));
          end
        end
      end
      if (exact_mode && expected_words.size() > 0) begin
        fail($sformatf("%0d predicted words never arrived", expected_words.size()));
      end
      if (exact_mode && landed_words.size() > 0) begin
        fail($sformatf("%0d words arrived beyond the predicted stream", landed_words.size()));
      end
      $display("SUMMARY accepted %0d kept %0d decoded %0d lost %0d dropped at reset %0d words %0d empty pops %0d syncs %0d",
               events_accepted, events_kept, events_decoded, events_lost, dropped_at_reset, words_landed,
               empty_pops, syncs_decoded);
      $display("SUMMARY kinds hit %0d delta16 %0d delta32 %0d full %0d, stalls %0d src cycles",
               kind_counts[KIND_HIT], kind_counts[KIND_DELTA16], kind_counts[KIND_DELTA32],
               kind_counts[KIND_FULL], stall_count);
      $display("SUMMARY src_rst_n low %0.1f%% and trc_rst_n low %0.1f%% of %0d src_clk cycles",
               100.0 * real'(src_reset_cycles) / real'(src_cycle), 100.0 * real'(trc_reset_cycles) / real'(src_cycle),
               src_cycle);
      if (2 * src_reset_cycles >= src_cycle || 2 * trc_reset_cycles >= src_cycle) begin
        fail("a reset is low for half of the run or more");
      end
      if (error_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL with %0d errors", error_count);
      end
      $finish;
    endtask

    static function void print_figure(string name, int events, longint cycles);
      real figure;
      figure = cycles > 0 ? real'(events) / real'(cycles) : 0.0;
      $display("FIGURE %s %0.2f", name, figure);
      if (longint'(events) < cycles) begin
        $display("MISS figure %s %0.4f (%0d events in %0d src_clk cycles)", name, figure, events, cycles);
      end
    endfunction

    // TESTS
    static function logic [2:0] queue_address_auto(logic [47:0] address, int gap = 0);
      logic [2:0] planned;
      logic [2:0] index;
      logic [47:0] field;
      bit sync_next;
      sync_next = plan_sync_next();
      planned = sync_next ? KIND_FULL : compress_kind(plan_history, address, index, field);
      queue_event(make_event(address), gap, 1'b0, 1'b0, planned, sync_next);
      return planned;
    endfunction

    static task wait_ts_ticks(int ticks);
      #(ticks * ts_period_ns * 1ns);
    endtask

    static task read_status(output logic [31:0] value);
      bit done;
      cfg_read_register(REG_STATUS, value, done);
      if (!done) begin
        fail("STATUS read was dropped");
      end
    endtask

    static task wait_count_change(int index, int limit_cycles, output realtime when);
      int cycles;
      cycles = 0;
      when = 0.0ns;
      while (count_change_times.size() <= index && cycles < limit_cycles) begin
        @(posedge src_clk);
        cycles++;
      end
      if (count_change_times.size() > index) begin
        when = count_change_times[index];
      end
    endtask

    // Reads STATUS until it shows an open word, for at most twice the idle close time.
    static function bit status_open_in_time(realtime accept);
      return ($realtime - accept) < 2 * IDLE_CLOSE_CYCLES * src_period_ns * 1ns;
    endfunction

    static task status_shows_open_task(realtime accept, output bit open);
      logic [31:0] value;
      open = 1'b0;
      while (!open && status_open_in_time(accept)) begin
        read_status(value);
        open = value[1];
      end
    endtask

    static task flush_open_word(logic [2:0] kind);
      realtime accept;
      bit open;
      for (int attempt = 0; attempt < 4; attempt++) begin
        settle();
        void'(queue_kind(kind));
        wait_sent();
        accept = last_kept_accept;
        status_shows_open_task(accept, open);
        if (open) begin
          flush_and_check(1'b1, accept + 1ps);
          return;
        end
      end
      fail("no open word to flush");
    endtask

    // WORKLOAD
    static task test_workload();
      localparam int HIT_BURST = 6000;
      localparam int FULL_BURST = 24;
      logic [47:0] base;
      logic [47:0] ring [8];
      longint stall_before;
      power_on_reset();

      // history hits at one event per cycle
      base = random_address();
      for (int i = 0; i < 8; i++) begin
        ring[i] = base + 48'(64 * i);
      end
      for (int n = 0; n < HIT_BURST; n++) begin
        queue_event({16'(random64()), ring[n % 8], random64()}, 0, n == 0, n == HIT_BURST - 1);
      end
      wait_sent();
      print_figure("port_events_per_cycle", HIT_BURST, last_accept_cycle - first_present_cycle);
      settle();

      // full addresses, more than one word per event
      for (int n = 0; n < FULL_BURST; n++) begin
        queue_event(make_event(address_for(KIND_FULL)), 0, n == 0, n == FULL_BURST - 1);
      end
      wait_sent();
      print_figure("full_events_per_cycle", FULL_BURST, last_accept_cycle - first_present_cycle);
      settle();

      // mixed stream against irregular pops, which fill the FIFO and stall the source
      stall_before = stall_count;
      traffic_gap_max = 0;
      pop_mode = 2;
      for (int percent = 30; percent < 100; percent += 30) begin
        pop_percent = percent;
        traffic_on = 1'b1;
        wait_src(1000);
        stop_traffic();
      end
      pop_mode = 1;
      if (stall_count == stall_before) begin
        fail("irregular pops never stall the source");
      end
      settle();
    endtask

    // PACKER
    static task packer_sequence(logic [2:0] kinds [$]);
      foreach (kinds[i]) begin
        void'(queue_kind(kinds[i]));
      end
      void'(queue_kind(KIND_HIT));
      void'(queue_kind(KIND_DELTA16));
      wait_sent();
      wait_src(IDLE_CLOSE_CYCLES + 24);
      pack_close();
      cfg_write_register(REG_CTRL, 32'h0000_0000);
      cfg_write_register(REG_CTRL, 32'h0000_0001);
    endtask

    static task test_packer();
      localparam int FULL_BURST = FIFO_DEPTH;
      logic [2:0] kinds [$];
      ts_running = 1'b0;
      plan_time = ts_count;
      power_on_reset();
      exact_mode = 1'b1;

      // sync 59, full 139, hit 94, delta32 123 and three full leave one bit in the word
      kinds = '{KIND_FULL, KIND_HIT, KIND_DELTA32, KIND_FULL, KIND_FULL, KIND_FULL};
      packer_sequence(kinds);

      // packets ending with 0, 1, 2, 3 and 4 bits left in the word
      kinds = '{KIND_FULL, KIND_FULL, KIND_FULL};
      packer_sequence(kinds);
      kinds = '{KIND_FULL, KIND_HIT, KIND_HIT, KIND_HIT, KIND_HIT, KIND_FULL};
      packer_sequence(kinds);
      kinds = '{KIND_FULL, KIND_HIT, KIND_DELTA16, KIND_DELTA16, KIND_DELTA16, KIND_DELTA16, KIND_DELTA16,
                KIND_DELTA32};
      packer_sequence(kinds);
      kinds = '{KIND_FULL, KIND_HIT, KIND_HIT, KIND_DELTA16, KIND_DELTA16, KIND_DELTA16, KIND_DELTA32};
      packer_sequence(kinds);
      kinds = '{KIND_FULL, KIND_HIT, KIND_HIT, KIND_HIT, KIND_DELTA16, KIND_DELTA32};
      packer_sequence(kinds);

      // every 256th packet is a sync at the start of a marked word
      for (int n = 0; n < 600; n++) begin
        void'(queue_kind(n % 5 == 0 ? KIND_DELTA32 : n % 7 == 0 ? KIND_DELTA16 : KIND_HIT));
      end
      wait_sent();
      wait_src(IDLE_CLOSE_CYCLES + 24);
      pack_close();

      // two words in one cycle
      for (int n = 0; n < FULL_BURST; n++) begin
        queue_event(make_event(address_for(KIND_FULL)), 0, n == 0, n == FULL_BURST - 1);
      end
      wait_sent();
      if (last_accept_cycle - first_present_cycle != longint'(FULL_BURST)) begin
        fail($sformatf("a burst of %0d full-address events takes %0d cycles", FULL_BURST,
                       last_accept_cycle - first_present_cycle));
      end
      wait_src(IDLE_CLOSE_CYCLES + 24);
      pack_close();

      // random mix with idle gaps
      for (int n = 0; n < 200; n++) begin
        void'(queue_kind(3'(random_range(2, 5)), random_range(0, 2)));
      end
      wait_sent();
      wait_src(IDLE_CLOSE_CYCLES + 24);
      pack_close();
      settle();
    endtask

    // COMPRESSION
    static task test_compress();
      logic [47:0] oldest;
      logic [47:0] kept_address;
      logic [2:0]  planned;
      longint boundary [8];
      logic [2:0] boundary_kind [8];
      power_on_reset();

      // fill the history
      void'(queue_kind(KIND_FULL));
      repeat (7) begin
        void'(queue_kind(KIND_DELTA16));
      end
      for (int i = 0; i < HISTORY_DEPTH; i++) begin
        void'(queue_address_auto(plan_history.address[i]));
      end

      // wrap: the next miss replaces the oldest entry
      for (int round = 0; round < 10; round++) begin
        oldest = plan_history.address[plan_history.write_index];
        void'(queue_kind(round % 2 == 0 ? KIND_DELTA16 : KIND_DELTA32));
        planned = queue_address_auto(oldest);
        if (planned == KIND_HIT) begin
          fail("bench: evicted address still planned as a hit");
        end
        for (int i = 0; i < HISTORY_DEPTH; i++) begin
          void'(queue_address_auto(plan_history.address[random_range(0, HISTORY_DEPTH - 1)], random_range(0, 1)));
        end
      end

      // delta boundaries against the previous address
      boundary = '{64'sd32767, -64'sd32768, 64'sd32768, -64'sd32769, 64'sd2147483647, -64'sd2147483648,
                   64'sd2147483648, -64'sd2147483649};
      boundary_kind = '{KIND_DELTA16, KIND_DELTA16, KIND_DELTA32, KIND_DELTA32, KIND_DELTA32, KIND_DELTA32,
                        KIND_FULL, KIND_FULL};
      for (int repeat_index = 0; repeat_index < 3; repeat_index++) begin
        for (int i = 0; i < 8; i++) begin
          void'(queue_kind(KIND_FULL));
          planned = queue_address_auto(plan_history.previous + 48'(boundary[i]), repeat_index);
          if (planned != boundary_kind[i]) begin
            fail($sformatf("bench: boundary %0d planned as %s", boundary[i], kind_name(planned)));
          end
        end
      end

      // full addresses
      repeat (6) begin
        void'(queue_kind(KIND_FULL));
      end

      // history cleared at the sync
      while (!plan_sync_next()) begin
        void'(queue_kind(KIND_HIT));
      end
      kept_address = plan_history.address[3];
      planned = queue_address_auto(kept_address);
      if (planned != KIND_FULL) begin
        fail("bench: the event after the sync is not planned as full");
      end
      void'(queue_address_auto(kept_address));
      void'(queue_kind(KIND_DELTA16));
      void'(queue_address_auto(kept_address));

      // random mix
      for (int n = 0; n < 400; n++) begin
        void'(queue_kind(3'(random_range(2, 5)), random_range(0, 1)));
      end
      wait_sent();
      settle();
    endtask

    // SYNC PACKETS
    static task test_sync();
      int gaps [4];
      bit overflow [4];

      // time base below a long carry
      ts_count = TS_CARRY_START;
      ts_history.push_back('{$realtime, ts_count});
      power_on_reset();

      // every 256th packet
      traffic_gap_max = 2;
      traffic_on = 1'b1;
      while (events_kept < 900) begin
        wait_src(50);
      end
      stop_traffic();
      wait_src(8);

      // counters past the carry out of their low byte
      check_register(REG_EVENTS);
      check_register(REG_KEPT);

      // idle gaps just under and over the 8-bit delta
      gaps = '{200, 270, 250, 300};
      overflow = '{1'b0, 1'b1, 1'b0, 1'b1};
      for (int i = 0; i < 4; i++) begin
        void'(queue_kind(KIND_HIT));
        wait_sent();
        wait_ts_ticks(gaps[i]);
        if (overflow[i]) begin
          plan_restart();
          void'(queue_kind(KIND_FULL));
        end else begin
          void'(queue_kind(KIND_HIT));
        end
        void'(queue_kind(KIND_HIT));
        wait_sent();
        wait_src(8);
      end

      // time base restarts at twelve phases against src_clk
      traffic_gap_max = 1;
      traffic_on = 1'b1;
      for (int k = 0; k < 12; k++) begin
        ts_phase_shift = src_period_ns / 12.0 * 1ns + 7ps;
        wait_ts_ticks(3);
        ts_restart = 1'b1;
        wait_ts_ticks(24);
      end
      stop_traffic();
      settle();

      // restart to a time above the last stamp, inside the delta range
      ts_restart = 1'b1;
      wait_ts_ticks(10);
      plan_restart();
      void'(queue_kind(KIND_FULL));
      wait_sent();
      wait_src(8);
      ts_restart = 1'b1;
      wait_ts_ticks(20);
      plan_restart();
      void'(queue_kind(KIND_FULL));
      wait_sent();
      settle();
    endtask

    // FILTER
    static task program_pairs(logic [127:0] match [4], logic [127:0] mask [4]);
      for (int pair = 0; pair < 4; pair++) begin
        for (int word = 0; word < 4; word++) begin
          cfg_submit(1'b1, match_index(pair, word), match[pair][32 * word +: 32]);
          cfg_submit(1'b1, mask_index(pair, word), mask[pair][32 * word +: 32]);
        end
      end
      cfg_wait_idle();
    endtask

    static task filter_traffic(logic [127:0] match [4], logic [127:0] mask [4], int events);
      logic [127:0] data;
      int pair;
      for (int n = 0; n < events; n++) begin
        data = make_event(address_for(3'(random_range(2, 5))));
        if (random_range(0, 1) == 1) begin
          pair = random_range(0, 3);
          data = (data & ~mask[pair]) | (match[pair] & mask[pair]);
        end
        queue_event(data, random_range(0, 2));
      end
      wait_sent();
      wait_src(16);
    endtask

    static task test_filter();
      logic [127:0] match [4];
      logic [127:0] mask [4];
      logic [3:0] subsets [8];
      int count_before;
      longint stall_before;
      power_on_reset();

      // no pair enabled keeps every event
      filter_traffic(match, mask, 40);

      // four pairs written back to back
      for (int pair = 0; pair < 4; pair++) begin
        match[pair] = {random64(), random64()};
      end
      mask[0] = {16'hFFFF, 112'd0};
      mask[1] = {16'd0, 24'hFFFFFF, 88'd0};
      mask[2] = {120'd0, 8'hFF};
      mask[3] = {128{1'b1}};
      program_pairs(match, mask);
      for (int pair = 0; pair < 4; pair++) begin
        for (int word = 0; word < 4; word++) begin
          cfg_submit(1'b0, match_index(pair, word), '0);
          cfg_submit(1'b0, mask_index(pair, word), '0);
        end
      end
      cfg_results.delete();
      cfg_wait_idle();
      foreach (cfg_results[i]) begin
        check_result(cfg_results[i]);
      end

      // pair enables one at a time and together
      subsets = '{4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b1111, 4'b0101, 4'b1010, 4'b0000};
      foreach (subsets[i]) begin
        cfg_write_register(REG_CTRL, {24'd0, subsets[i], 4'b0001});
        filter_traffic(match, mask, 60);
      end

      // an empty mask matches every event
      mask[2] = '0;
      program_pairs(match, mask);
      cfg_write_register(REG_CTRL, 32'h0000_0051);
      filter_traffic(match, mask, 40);
      cfg_write_register(REG_CTRL, 32'h0000_0081);
      filter_traffic(match, mask, 40);

      // a disabled port accepts and drops
      settle();
      cfg_write_register(REG_CTRL, 32'h0000_0000);
      settle();
      count_before = count_change_times.size();
      stall_before = stall_count;
      for (int n = 0; n < 64; n++) begin
        queue_event(make_event(random_address()), 0);
      end
      wait_sent();
      wait_src(IDLE_CLOSE_CYCLES + 40);
      if (stall_count != stall_before) begin
        fail("a disabled port stalls the source");
      end
      if (count_change_times.size() != count_before) begin
        fail("a disabled port writes words");
      end
      check_register(REG_EVENTS);
      check_register(REG_CTRL);

      // enabled again
      cfg_write_register(REG_CTRL, 32'h0000_0001);
      filter_traffic(match, mask, 40);
      settle();
    endtask

    // RESETS
    static task wait_presenting();
      do begin
        @(posedge src_clk);
      end while (!(src_valid && presenting));
    endtask

    static task wait_cfg_started();
      for (int cycle = 0; cycle < 2000 && !cfg_busy && cfg_queue.size() > 0; cycle++) begin
        @(posedge trc_clk);
      end
    endtask

    static task wait_flush_started();
      for (int cycle = 0; cycle < 2000 && !flush_busy && flush_requests > 0; cycle++) begin
        @(posedge trc_clk);
      end
    endtask

    static task wait_flush_idle();
      for (int cycle = 0; cycle < 2000 && (flush_busy || flush_requests > 0); cycle++) begin
        @(posedge trc_clk);
      end
      if (flush_busy || flush_requests > 0) begin
        fail("a flush request is still open");
      end
    endtask

    static task wait_grant();
      int cycles;
      cycles = 0;
      do begin
        @(posedge trc_clk);
        cycles++;
      end while (!grant_pipe[0] && cycles < 2000);
    endtask

    // TRACE RESET WINDOW
    static task window_arm(bit open_expected, bit synchronous, bit scramble, int lead);
      window_open_expected = open_expected;
      window_synchronous = synchronous;
      window_scramble = scramble;
      window_lead = lead;
      window_run = 0;
      fall_edges = -1;
      rise_edges = -1;
      window_armed = 1'b1;
    endtask

    // A mismatch resets the model's count to the value read, so that every reset is judged alone.
    static task check_window_counts();
      logic [31:0] value;
      bit done;
      cfg_read_register(REG_EVENTS, value, done);
      if (!done) begin
        fail("EVENTS read after the trace reset was dropped");
      end else if (value != events_accepted) begin
        fail($sformatf("EVENTS reads %0d after the trace reset, but the port has taken %0d transfers", value,
                       events_accepted));
        events_accepted = value;
      end
      cfg_read_register(REG_KEPT, value, done);
      if (!done) begin
        fail("KEPT read after the trace reset was dropped");
      end else if (!accepted_while_disabled && value != events_kept) begin
        fail($sformatf("KEPT reads %0d after the trace reset, but %0d kept events were transferred", value,
                       events_kept));
        events_kept = value;
      end
    endtask

    // Waits for src_ready and for every edge after the rise that must still see it low, then
    // holds EVENTS and KEPT to the transfers.
    static task window_finish();
      recover(32'h0000_0001);
      if (rise_edges < 0) begin
        fail("bench: the trace reset window saw no trc_rst_n pulse");
      end
      for (int cycle = 0; cycle < RECOVERY_TIMEOUT_CYCLES && rise_edges <= TRC_READY_RISE_EDGE; cycle++) begin
        @(posedge src_clk);
      end
      window_armed = 1'b0;
      wait_sent();
      wait_src(4);
      check_window_counts();
    endtask

    static task wait_fifo_empty();
      for (int cycle = 0; cycle < 400; cycle++) begin
        @(posedge trc_clk);
        if (word_count == granted && grant_pipe == '0 && top_active && !word_reset) begin
          return;
        end
      end
      fail("the FIFO does not empty between trace resets");
    endtask

    // Eight addresses 64 apart in turn give hits and 16-bit deltas, so the FIFO never stalls the burst.
    static function void queue_ring_burst(logic [47:0] base, int events);
      for (int n = 0; n < events; n++) begin
        queue_event(make_event(base + 48'(64 * (n % HISTORY_DEPTH))), 0);
      end
    endfunction

    // Starts a burst with src_valid high at every edge from six edges before the fall, and returns
    // at the fall, in the given twelfth of the src_clk period and quarter of the trc_clk period.
    static task burst_to_fall(logic [47:0] base, int phase, int quarter);
      realtime offset;
      realtime fall;
      real trc_phase;
      offset = (real'(phase) + 0.5) / 12.0 * src_edge_period;
      for (int cycle = 0; cycle < 64; cycle++) begin
        @(posedge src_clk);
        fall = $realtime + real'(TRC_BURST_LEAD_EDGES + 1) * src_edge_period + offset;
        trc_phase = (fall - last_trc_edge) / trc_edge_period;
        trc_phase -= $floor(trc_phase);
        if (trc_phase > 0.25 * real'(quarter) + 0.02 && trc_phase < 0.25 * real'(quarter + 1) - 0.02) begin
          break;
        end
      end
      #(1ps);
      queue_ring_burst(base, 16);
      repeat (TRC_BURST_LEAD_EDGES + 1) @(posedge src_clk);
      #(offset);
    endtask

    static task trace_reset_alone(logic [47:0] base, int phase, int quarter, realtime length, bit scramble);
      wait_fifo_empty();
      window_arm(1'b1, 1'b1, scramble, TRC_BURST_LEAD_EDGES);
      burst_to_fall(base, phase, quarter);
      trc_reset_pulse(length);
      window_finish();
    endtask

    static task both_resets(logic [47:0] base, int phase, int quarter, bit source_first);
      wait_fifo_empty();
      window_arm(1'b0, 1'b0, 1'b0, TRC_BURST_LEAD_EDGES);
      burst_to_fall(base, phase, quarter);
      both_reset_pulse(source_first ? src_reset_min : trc_reset_min + 3.0ns, trc_reset_min, 0.0ns);
      window_finish();
    endtask

    // Lets trc_rst_n fall the given number of src_clk edges into a source restart, or in the first
    // cycle with src_ready high after it when the number is negative.
    static task trace_reset_in_restart(logic [47:0] base, int phase, int edges);
      realtime offset;
      wait_fifo_empty();
      queue_ring_burst(base, 40);
      wait_src(TRC_BURST_LEAD_EDGES);
      src_reset_pulse(src_reset_min);
      window_arm(edges < 0, 1'b1, 1'b0, 0);
      offset = (real'(phase) + 0.5) / 12.0 * src_edge_period;
      if (edges >= 0) begin
        repeat (edges) @(posedge src_clk);
        #(offset);
        if (src_ready) begin
          fail("bench: the source restart ends before trc_rst_n falls");
        end
      end else begin
        for (int cycle = 0; cycle < 64 && !src_ready; cycle++) begin
          @(posedge src_clk);
          #(1ps);
        end
        if (!src_ready) begin
          fail("bench: src_ready does not rise after the source restart");
        end
        #(offset - 1ps);
      end
      trc_reset_pulse(trc_reset_min);
      window_finish();
    endtask

    static task test_resets();
      logic [47:0] base;
      power_on_reset();

      // trace reset alone against a burst, EVENTS and KEPT counted from the power-on reset
      duplicate_check = 1'b1;
      decoded_once.delete();
      base = random_address();
      for (int k = 0; k < 48; k++) begin
        trace_reset_alone(base, k % 12, k / 12, trc_reset_min, k % 2 == 1);
      end

      // trace reset at the length that the src_ready gate needs
      for (int k = 0; k < 12; k++) begin
        trace_reset_alone(base, k, k % 4, TRC_RESET_GATE_NS * 1ns, k % 2 == 1);
      end

      // both resets, released in either order
      for (int k = 0; k < 8; k++) begin
        both_resets(base, (5 * k) % 12, k / 2, k % 2 == 0);
      end

      // trace reset during a source restart and in the first cycle with src_ready high after it
      for (int k = 0; k < 10; k++) begin
        trace_reset_in_restart(base, (7 * k) % 12, k < 5 ? 2 * k + 1 : -1);
      end
      duplicate_check = 1'b0;
      $display("SUMMARY %0d trace reset windows, %0d transfers at edges 1 and 2, falls per trc_clk quarter %0d %0d %0d %0d",
               window_falls, window_transfers, window_quarters[0], window_quarters[1], window_quarters[2],
               window_quarters[3]);

      // background traffic
      traffic_gap_max = 1;
      traffic_on = 1'b1;
      wait_src(200);

      // source reset alone at twelve phases with src_valid high
      for (int k = 0; k < 12; k++) begin
        wait_presenting();
        #((real'(k) + 0.5) * src_period_ns / 12.0 * 1ns);
        src_reset_pulse(src_reset_min);
        check_register(REG_CTRL);
        recover(32'h0000_0001);
        wait_src(100);
      end

      // trace reset alone in mid-traffic, with a read in the first cycle after it
      for (int k = 0; k < 6; k++) begin
        @(posedge trc_clk);
        #(real'(k) * trc_period_ns / 6.0 * 1ns);
        trc_reset_begin();
        #(trc_reset_min);
        cfg_submit(1'b0, REG_CTRL, '0);
        cfg_results.delete();
        trc_rst_n = 1'b1;
        cfg_wait_idle();
        foreach (cfg_results[i]) begin
          check_result(cfg_results[i]);
        end
        recover(32'h0000_0001);
        wait_src(100);
      end

      // both together
      for (int k = 0; k < 4; k++) begin
        both_reset_pulse(trc_reset_min + real'(k) * 1.3ns, trc_reset_min, real'(k) * 1.3ns);
        recover(32'h0000_0001);
        wait_src(100);
      end

      // both together after one more access and flush, releases stepped across each other
      stop_traffic();
      for (int k = 0; k < 16; k++) begin
        cfg_submit(1'b0, REG_CTRL, '0);
        flush_requests++;
        cfg_wait_idle();
        wait_flush_idle();
        both_reset_pulse(trc_reset_min + 1.0ns + real'(k - 8) * 0.4ns, trc_reset_min, 1.0ns);
        recover(32'h0000_0001);
        check_register(REG_CTRL);
        flush_requests++;
        wait_flush_idle();
        wait_src(40);
      end
      traffic_on = 1'b1;

      // source reset during a pop
      for (int k = 0; k < 12; k++) begin
        wait_grant();
        #(real'(k) * trc_period_ns / 4.0 * 1ns);
        src_reset_pulse(src_reset_min);
        recover(32'h0000_0001);
        wait_src(60);
      end

      // trace reset during a pop
      for (int k = 0; k < 4; k++) begin
        wait_grant();
        #(real'(k) * trc_period_ns * 0.75ns);
        trc_reset_pulse(trc_reset_min);
        recover(32'h0000_0001);
        wait_src(60);
      end

      // source reset during a configuration write, which must not land after it
      for (int k = 0; k < 14; k++) begin
        stop_traffic();
        wait_src(16);
        cfg_submit(1'b1, REG_CTRL, 32'h0000_0011);
        wait_cfg_started();
        wait_trc(k);
        src_reset_pulse(src_reset_min);
        cfg_wait_idle();
        check_register(REG_CTRL);
        recover(32'h0000_0001);
        traffic_on = 1'b1;
        wait_src(60);
      end

      // source reset within a trc_clk cycle of a read request, which must stay unanswered
      traffic_on = 1'b1;
      for (int k = 0; k < 24; k++) begin
        cfg_submit(1'b0, REG_EVENTS, '0);
        wait_cfg_started();
        #(real'(k % 6) * 0.1ns);
        src_reset_pulse(src_reset_min);
        cfg_wait_idle();
        recover(32'h0000_0001);
        wait_src(60);
      end

      // trace reset during a configuration read
      for (int k = 0; k < 14; k++) begin
        cfg_submit(1'b0, REG_EVENTS, '0);
        wait_cfg_started();
        wait_trc(k);
        trc_reset_pulse(trc_reset_min);
        cfg_wait_idle();
        recover(32'h0000_0001);
        check_register(REG_CTRL);
        wait_src(60);
      end
      stop_traffic();
      settle();
    endtask

    // RESETS AT MINIMUM LENGTH
    static task apply_reset(int kind);
      case (kind)
        0: src_reset_pulse(src_reset_min);
        1: trc_reset_pulse(trc_reset_min);
        default: both_reset_pulse(src_reset_min, trc_reset_min, real'(random_range(0, 9000)) * 1ps);
      endcase
    endtask

    static task test_reset_min();
      logic [127:0] match [4];
      logic [127:0] mask [4];
      int steps [4];
      int kind;
      power_on_reset();

      // random start state
      for (int pair = 0; pair < 4; pair++) begin
        match[pair] = {random64(), random64()};
        mask[pair] = {14'd0, 2'(random64()), 112'd0};
      end
      program_pairs(match, mask);
      cfg_write_register(REG_CTRL, {24'd0, 4'(random64()), 4'b0001});
      traffic_gap_max = random_range(0, 3);
      traffic_on = 1'b1;
      pop_mode = random_range(1, 2);
      wait_src(random_range(50, 300));

      // every cycle of a word crossing, a pop, a configuration read and a flush
      steps = '{14, 4, 14, 14};
      for (int transfer = 0; transfer < 4; transfer++) begin
        for (int k = 0; k < steps[transfer]; k++) begin
          kind = random_range(0, 2);
          case (transfer)
            0: begin
              for (int cycle = 0; cycle < 2000; cycle++) begin
                @(posedge src_clk);
                if (src_valid && src_ready) begin
                  break;
                end
              end
              wait_src(k);
            end
            1: begin
              wait_grant();
              wait_trc(k);
            end
            2: begin
              cfg_submit(1'b0, REG_EVENTS, '0);
              wait_cfg_started();
              wait_trc(k);
            end
            default: begin
              flush_requests++;
              wait_flush_started();
              wait_trc(k);
            end
          endcase
          #(real'(random_range(0, 999)) * 1ps);
          apply_reset(kind);
          cfg_wait_idle();
          recover(32'h0000_0001);
          pop_mode = random_range(1, 2);
          traffic_gap_max = random_range(0, 3);
          wait_src(random_range(40, 120));
        end
      end
      stop_traffic();
      settle();
    endtask

    // MODEL CASES
    // Each case of the reference model is replayed once for every port that it uses, with that
    // port's register writes, and the kinds of the kept events are held to the model's.
    static task replay_case(string name);
      logic [43:0]  cfg_lines [0:CASE_LINES];
      logic [135:0] stim_lines [0:CASE_LINES];
      logic [135:0] expect_lines [0:CASE_LINES];
      int cfg_count;
      int stim_count;
      int expect_count;
      int next_expect;
      logic [11:0] address;
      logic [127:0] data;
      logic [2:0] kind;
      for (int i = 0; i <= CASE_LINES; i++) begin
        cfg_lines[i] = '0;
        stim_lines[i] = '0;
        expect_lines[i] = '0;
      end
      $readmemh({"tests/cases/", name, ".cfg.hex"}, cfg_lines);
      $readmemh({"tests/cases/", name, ".stim.hex"}, stim_lines);
      $readmemh({"tests/cases/", name, ".expect.hex"}, expect_lines);
      cfg_count = int'(cfg_lines[0]);
      stim_count = int'(stim_lines[0]);
      expect_count = int'(expect_lines[0]);
      if (stim_count == 0 || stim_count > CASE_LINES || expect_count > CASE_LINES || cfg_count > CASE_LINES) begin
        fail($sformatf("case %s cannot be read", name));
        return;
      end
      for (int port = 0; port < NUM_PORTS; port++) begin
        next_expect = 1;
        while (next_expect <= expect_count && int'(expect_lines[next_expect][135:132]) != port) begin
          next_expect++;
        end

        // this port's registers only
        stop_traffic();
        settle();
        cfg_write_register(REG_CTRL, 32'h0000_0000);
        for (int i = 16; i < 48; i++) begin
          cfg_submit(1'b1, 6'(i), 32'd0);
        end
        for (int i = 1; i <= cfg_count; i++) begin
          address = cfg_lines[i][43:32];
          if (address >= 12'h100 && int'(address[11:8]) - 1 == port) begin
            cfg_submit(1'b1, address[7:2], cfg_lines[i][31:0]);
          end
        end
        cfg_wait_idle();
        if (!model_enable()) begin
          continue;
        end

        // its events, with the model's kind on each kept one
        for (int i = 1; i <= stim_count; i++) begin
          if (int'(stim_lines[i][135:132]) != port) begin
            continue;
          end
          data = stim_lines[i][127:0];
          kind = 3'd0;
          if (filter_keeps(data)) begin
            if (next_expect > expect_count || expect_lines[next_expect][127:0] != data) begin
              fail($sformatf("case %s port %0d: the model does not keep event %h", name, port, data));
            end else begin
              kind = 3'(expect_lines[next_expect][131:128]);
              next_expect++;
              while (next_expect <= expect_count && int'(expect_lines[next_expect][135:132]) != port) begin
                next_expect++;
              end
            end
          end
          queue_event(data, int'(stim_lines[i][131:128]), 1'b0, 1'b0, kind, 1'b0);
        end
        if (next_expect <= expect_count) begin
          fail($sformatf("case %s port %0d: the model keeps events that the filter drops", name, port));
        end
        wait_sent();
        settle();
        cases_replayed++;
      end
    endtask

    static task test_cases();
      power_on_reset();
      replay_case("compression");
      replay_case("filter_pairs");
      replay_case("sync_interval");
      replay_case("all_ports");
      $display("replayed %0d port streams of the model's cases", cases_replayed);
    endtask


    // CONFIGURATION
    static task test_cfg();
      logic [127:0] match [4];
      logic [127:0] mask [4];
      logic [31:0] value;
      realtime accept;
      realtime when;
      int count_before;
      longint stall_before;
      real elapsed;
      bit conclusive;
      power_on_reset();

      // every index written back to back, then read back to back
      for (int i = 0; i < 64; i++) begin
        cfg_submit(1'b1, 6'(i), i == 0 ? 32'h0000_0001 : 32'(random64()));
      end
      cfg_wait_idle();
      cfg_results.delete();
      for (int i = 0; i < 64; i++) begin
        cfg_submit(1'b0, 6'(i), '0);
      end
      cfg_wait_idle();
      if (cfg_results.size() != 64) begin
        fail($sformatf("%0d of 64 reads returned", cfg_results.size()));
      end
      foreach (cfg_results[i]) begin
        check_result(cfg_results[i]);
      end

      // match registers checked through the filtering they produce
      for (int pair = 0; pair < 4; pair++) begin
        match[pair] = {random64(), random64()};
        mask[pair] = {16'hFFFF, 112'd0};
      end
      program_pairs(match, mask);
      cfg_write_register(REG_CTRL, 32'h0000_00F1);
      filter_traffic(match, mask, 80);

      // counters
      settle();
      check_register(REG_EVENTS);
      check_register(REG_KEPT);
      cfg_write_register(REG_CTRL, 32'h0000_0001);

      // open word in STATUS, then the idle close
      settle();
      void'(queue_kind(KIND_HIT));
      wait_sent();
      accept = last_kept_accept;
      count_before = count_change_times.size();
      status_shows_open_task(accept, conclusive);
      if (!conclusive) begin
        fail("STATUS never shows the open word");
      end
      wait_count_change(count_before, 400, when);
      elapsed = (when - accept) / (src_period_ns * 1ns);
      if (when == 0.0ns) begin
        fail("the open word is never closed");
      end else if (elapsed < IDLE_CLOSE_CYCLES || elapsed > IDLE_CLOSE_CYCLES + IDLE_CLOSE_LATE_CYCLES) begin
        fail($sformatf("the idle close comes %0.1f src_clk cycles after the last event", elapsed));
      end
      settle();
      read_status(value);
      if (value[1]) begin
        fail("STATUS shows an open word after the idle close");
      end

      // gaps just under the idle time keep the word open
      for (int gap = 25; gap < IDLE_CLOSE_CYCLES - 3; gap++) begin
        void'(queue_kind(KIND_HIT));
        void'(queue_kind(KIND_HIT, gap));
        settle();
      end

      // flush after one long event, with nothing open, and after a short event
      flush_open_word(KIND_FULL);
      count_before = count_change_times.size();
      wait_src(IDLE_CLOSE_CYCLES + 48);
      if (count_change_times.size() != count_before) begin
        fail("a word follows the flush although nothing was open");
      end
      flush_and_check(1'b0, $realtime);
      flush_open_word(KIND_HIT);
      settle();

      // close on disable, told apart from the idle close by a STATUS read within 32 cycles
      conclusive = 1'b0;
      for (int attempt = 0; attempt < 4 && !conclusive; attempt++) begin
        settle();
        void'(queue_kind(KIND_HIT));
        wait_sent();
        accept = last_kept_accept;
        status_shows_open_task(accept, conclusive);
        if (!conclusive) begin
          continue;
        end
        conclusive = 1'b0;
        cfg_write_register(REG_CTRL, 32'h0000_0000);
        read_status(value);
        elapsed = ($realtime - accept) / (src_period_ns * 1ns);
        if (elapsed < IDLE_CLOSE_CYCLES) begin
          conclusive = 1'b1;
          if (value[1] || value[0]) begin
            fail($sformatf("STATUS reads %h after the disable", value));
          end
        end
        cfg_write_register(REG_CTRL, 32'h0000_0001);
      end
      if (!conclusive) begin
        fail("close on disable could not be observed before the idle close");
      end

      // FIFO full is sticky until read
      settle();
      read_status(value);
      pop_mode = 0;
      stall_before = stall_count;
      for (int n = 0; n < 48; n++) begin
        queue_event(make_event(address_for(KIND_FULL)), 0);
      end
      wait_src(160);
      if (stall_count == stall_before) begin
        fail("a full FIFO does not stall the source");
      end
      pop_mode = 1;
      settle();
      read_status(value);
      if (!value[2]) begin
        fail("STATUS does not show the full FIFO");
      end
      read_status(value);
      if (value[2]) begin
        fail("STATUS full flag is not cleared by the read");
      end
      settle();

      // EVENTS past its low half, counted with the port disabled
      cfg_write_register(REG_CTRL, 32'h0000_0000);
      for (int n = 0; n < 65540; n++) begin
        queue_event(make_event(random_address()), 0);
      end
      wait_sent();
      check_register(REG_EVENTS);
      cfg_write_register(REG_CTRL, 32'h0000_0001);
      settle();
    endtask

  endclass

  // MAIN
  string test_name;
  int    seed;
  real   watchdog_us;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = random_state ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    void'(steps::random64());
    #(1ps);
    plan_history = steps::history_cleared();
    decode_history = steps::history_cleared();
    for (int i = 0; i < 8; i++) begin
      kind_counts[i] = 0;
    end
    steps::setup_timestamp();
    $display("test %s seed %0d src_clk %0.4f ns", test_name, seed, src_period_ns);
    case (test_name)
      "workload": steps::test_workload();
      "packer": steps::test_packer();
      "compress": steps::test_compress();
      "sync": steps::test_sync();
      "filter": steps::test_filter();
      "resets": steps::test_resets();
      "reset_min": steps::test_reset_min();
      "cfg": steps::test_cfg();
      "cases": steps::test_cases();
      default: steps::fail($sformatf("unknown test %s", test_name));
    endcase
    steps::finish_run();
  end

  initial begin
    if (!$value$plusargs("watchdog_us=%f", watchdog_us)) begin
      watchdog_us = 400.0;
    end
    #(watchdog_us * 1us);
    steps::fail("watchdog expired");
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
