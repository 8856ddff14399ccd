// Self-checking top-level testbench of the trace buffer.
module cocoa_trb_tb;

  // SIZES AND CODES
  localparam int NUM_PORTS = 8;
  localparam int BUFFER_WORDS = 2048;

  localparam logic [2:0] KIND_PAD = 3'd0;
  localparam logic [2:0] KIND_SYNC = 3'd1;
  localparam logic [2:0] KIND_HIT = 3'd2;
  localparam logic [2:0] KIND_DELTA16 = 3'd3;
  localparam logic [2:0] KIND_DELTA32 = 3'd4;
  localparam logic [2:0] KIND_FULL = 3'd5;
  localparam logic [2:0] KIND_GAP = 3'd7;

  localparam logic [11:0] TOP_CTRL = 12'h000;
  localparam logic [11:0] TOP_FLUSH = 12'h004;
  localparam logic [11:0] TOP_STATUS = 12'h008;
  localparam logic [11:0] TOP_CLEAR = 12'h00C;
  localparam logic [11:0] TOP_WRITE_PTR = 12'h010;
  localparam logic [11:0] TOP_DRAIN_PTR = 12'h014;
  localparam logic [11:0] TOP_LEVEL = 12'h018;
  localparam logic [11:0] TOP_LOST_LINES = 12'h01C;
  localparam logic [11:0] TOP_TIME_LO = 12'h020;
  localparam logic [11:0] TOP_TIME_HI = 12'h024;
  localparam logic [11:0] TOP_ID = 12'h028;
  localparam logic [31:0] ID_VALUE = 32'h7472_6201;

  localparam logic [31:0] CTRL_CAPTURE = 32'h1;
  localparam logic [31:0] CTRL_WRAP = 32'h2;
  localparam logic [31:0] CTRL_DRAIN = 32'h4;

  localparam int STATUS_FLUSH_BUSY = 0;
  localparam int STATUS_FLUSH_DONE = 1;
  localparam int STATUS_LOST = 2;
  localparam int STATUS_FULL = 3;
  localparam int STATUS_EMPTY = 4;

  localparam int PORT_CTRL = 'h00;
  localparam int PORT_STATUS = 'h01;
  localparam int PORT_EVENTS = 'h02;
  localparam int PORT_KEPT = 'h03;
  localparam int PORT_MATCH = 'h10;
  localparam int PORT_MASK = 'h14;

  localparam logic [2:0] SIZE_WORD = 3'b010;

  // Minimum reset lengths of the specification
  localparam real SRC_RESET_MIN_NS = 11.0;
  localparam real TRC_RESET_MIN_NS = 17.0;
  localparam real AHB_RESET_MIN_NS = 19.0;
  localparam real TS_RESET_MIN_NS = 50.0;
  localparam real RESET_LONG_NS = 160.0;

  // Limits at the ports
  localparam real SRC_READY_FALL_NS = 0.3;
  localparam int DRAIN_VALID_FALL_CYCLES = 3;
  localparam real TRC_READY_FALL_NS = 3.4;   // from trc_rst_n at the top's pins
  localparam int RELEASE_READY_CYCLES = 20;
  localparam int AHB_ERROR_END_CYCLES = 20;
  localparam int AHB_IDLE_RESET_EDGES = 3;
  localparam int AHB_RELEASE_HOLD_CYCLES = 14;
  localparam int WAITS_ERROR = 2;
  localparam int WAITS_LOCAL = 2;
  localparam int WAITS_TOP = 8;
  localparam int WAITS_PORT = 16;

  localparam int TIME_LAG_MAX = 10;
  localparam int TIME_LEAD_MAX = 1;
  localparam int AHB_WAIT_LIMIT = 400;

  localparam int TRAFFIC_OFF = 0;
  localparam int TRAFFIC_HIT = 1;
  localparam int TRAFFIC_FULL = 2;
  localparam int TRAFFIC_MIXED = 3;

  localparam int DRAIN_STOP = 0;
  localparam int DRAIN_ON = 1;
  localparam int DRAIN_RANDOM = 2;
  localparam int DRAIN_PULSE = 3;
  localparam int DRAIN_BEATS = 4;

  // CLOCKS
  real trc_period_ns = 0.889;
  real src_period_ns = 0.8333;
  real hclk_period_ns = 2.0;
  real ts_period_ns = 10.0;
  real scan_period_ns = 10.0;
  bit scan_clock_on = 0;

  logic trc_clk = 1'b0;
  logic src_clk [NUM_PORTS];
  logic hclk = 1'b0;
  logic ts_clk = 1'b0;
  logic scan_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", trc_period_ns)) begin
      trc_period_ns = 0.889;
    end

    forever begin
      #(trc_period_ns * 0.5 * 1ns);
      trc_clk = ~trc_clk;
    end
  end

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_src_clock
    initial begin
      src_clk[p] = 1'b0;
      #((0.013 + 0.101 * p) * 1ns);

      forever begin
        #(src_period_ns * 0.5 * 1ns);
        src_clk[p] = ~src_clk[p];
      end
    end
  end

  initial begin
    #(0.37ns);

    forever begin
      #(hclk_period_ns * 0.5 * 1ns);
      hclk = ~hclk;
    end
  end

  initial begin
    #(1.91ns);

    forever begin
      #(ts_period_ns * 0.5 * 1ns);
      ts_clk = ~ts_clk;
    end
  end

  initial begin
    #(3.3ns);

    forever begin
      #(scan_period_ns * 0.5 * 1ns);
      scan_clk = scan_clock_on ? ~scan_clk : 1'b0;
    end
  end

  // DESIGN
  logic trc_rst_n;
  logic src_rst_n [NUM_PORTS];
  logic hresetn;
  logic ts_rst_n;

  logic src_valid [NUM_PORTS];
  logic [127:0] src_data [NUM_PORTS];
  logic src_ready [NUM_PORTS];

  logic drain_valid;
  logic [255:0] drain_data;
  logic drain_ready;

  logic hsel;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  logic hready;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;

  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // With shared_bus set, hready comes from an AHB-Lite interconnect whose
  // default slave ends every data phase that this slave does not own.
  bit shared_bus = 0;
  logic data_phase_selected = 1'b0;

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      data_phase_selected <= 1'b0;
    end else if (hready) begin
      data_phase_selected <= hsel;
    end
  end

  assign hready = hreadyout || (shared_bus && !data_phase_selected);

  cocoa_trb dut (
    .trc_clk     (trc_clk),
    .trc_rst_n   (trc_rst_n),
    .src_clk0    (src_clk[0]),
    .src_clk1    (src_clk[1]),
    .src_clk2    (src_clk[2]),
    .src_clk3    (src_clk[3]),
    .src_clk4    (src_clk[4]),
    .src_clk5    (src_clk[5]),
    .src_clk6    (src_clk[6]),
    .src_clk7    (src_clk[7]),
    .src_rst_n0  (src_rst_n[0]),
    .src_rst_n1  (src_rst_n[1]),
    .src_rst_n2  (src_rst_n[2]),
    .src_rst_n3  (src_rst_n[3]),
    .src_rst_n4  (src_rst_n[4]),
    .src_rst_n5  (src_rst_n[5]),
    .src_rst_n6  (src_rst_n[6]),
    .src_rst_n7  (src_rst_n[7]),
    .src_valid0  (src_valid[0]),
    .src_valid1  (src_valid[1]),
    .src_valid2  (src_valid[2]),
    .src_valid3  (src_valid[3]),
    .src_valid4  (src_valid[4]),
    .src_valid5  (src_valid[5]),
    .src_valid6  (src_valid[6]),
    .src_valid7  (src_valid[7]),
    .src_data0   (src_data[0]),
    .src_data1   (src_data[1]),
    .src_data2   (src_data[2]),
    .src_data3   (src_data[3]),
    .src_data4   (src_data[4]),
    .src_data5   (src_data[5]),
    .src_data6   (src_data[6]),
    .src_data7   (src_data[7]),
    .src_ready0  (src_ready[0]),
    .src_ready1  (src_ready[1]),
    .src_ready2  (src_ready[2]),
    .src_ready3  (src_ready[3]),
    .src_ready4  (src_ready[4]),
    .src_ready5  (src_ready[5]),
    .src_ready6  (src_ready[6]),
    .src_ready7  (src_ready[7]),
    .drain_valid (drain_valid),
    .drain_data  (drain_data),
    .drain_ready (drain_ready),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hready),
    .hrdata      (hrdata),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .ts_clk      (ts_clk),
    .ts_rst_n    (ts_rst_n),
    .scan_clk    (scan_clk),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // RESULTS
  int errors = 0;
  string test_name;
  int seed = 0;

  function automatic real now_ns();
    return $realtime / 1ns;
  endfunction

  function automatic void fail(string message);
    errors++;

    if (errors <= 40) begin
      $display("ERROR %0.3f ns: %s", now_ns(), message);
    end
  endfunction

  function automatic void note(string message);
    $display("NOTE %0.3f ns: %s", now_ns(), message);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end

    $finish;
  endtask

  // TIMESTAMP MODEL
  // The count clears at the third ts_clk edge of its reset, as at the pins.
  longint ts_count = 0;
  int ts_restarts = 0;
  int ts_reset_edges = 0;
  realtime ts_settle_until = 0;

  always @(posedge ts_clk) begin
    if (!ts_rst_n) begin
      ts_reset_edges++;
    end else begin
      ts_reset_edges = 0;
    end

    if (ts_reset_edges >= 3) begin
      if (ts_count != 0) begin
        ts_restarts++;
        ts_settle_until = $realtime + 30ns;
        mark_time_unknown();
      end

      ts_count <= 0;
    end else begin
      ts_count <= ts_count + 1;
    end
  end

  // PORT CONFIGURATION MODEL
  typedef struct {
    bit enable;
    logic [3:0] pair_enable;
    logic [127:0] match [4];
    logic [127:0] mask [4];
  } port_config_t;

  port_config_t port_cfg [NUM_PORTS];
  port_config_t port_cfg_next [NUM_PORTS];
  bit cfg_pending [NUM_PORTS] = '{default: 0};
  logic [31:0] top_ctrl = 0;

  function automatic bit keeps(port_config_t cfg, logic [127:0] bits);
    if (!cfg.enable) begin
      return 1'b0;
    end

    if (cfg.pair_enable == 4'd0) begin
      return 1'b1;
    end

    for (int k = 0; k < 4; k++) begin
      if (cfg.pair_enable[k] && (((bits ^ cfg.match[k]) & cfg.mask[k]) == 128'd0)) begin
        return 1'b1;
      end
    end

    return 1'b0;
  endfunction

  function automatic port_config_t config_after_write(port_config_t cfg, int index, logic [31:0] value);
    port_config_t result;
    int k;
    int w;

    result = cfg;

    if (index == PORT_CTRL) begin
      result.enable = value[0];
      result.pair_enable = value[7:4];
    end else if (index >= 'h10 && index < 'h30) begin
      k = (index - 'h10) / 8;
      w = (index - 'h10) % 8;

      if (w < 4) begin
        result.match[k][32*w +: 32] = value;
      end else begin
        result.mask[k][32*(w-4) +: 32] = value;
      end
    end

    return result;
  endfunction

  function automatic logic [31:0] config_read_value(port_config_t cfg, int index);
    int k;
    int w;

    if (index == PORT_CTRL) begin
      return {24'd0, cfg.pair_enable, 3'd0, cfg.enable};
    end

    if (index >= 'h10 && index < 'h30) begin
      k = (index - 'h10) / 8;
      w = (index - 'h10) % 8;

      if (w < 4) begin
        return cfg.match[k][32*w +: 32];
      end

      return cfg.mask[k][32*(w-4) +: 32];
    end

    return 32'd0;
  endfunction

  function automatic logic [11:0] port_address(int p, int index);
    return 12'h100 + 12'(p) * 12'h100 + 12'(4 * index);
  endfunction

  function automatic void clear_port_config(int p);
    port_cfg[p].enable = 1'b0;
    port_cfg[p].pair_enable = 4'd0;

    for (int k = 0; k < 4; k++) begin
      port_cfg[p].match[k] = 128'd0;
      port_cfg[p].mask[k] = 128'd0;
    end

    port_cfg_next[p] = port_cfg[p];
    cfg_pending[p] = 1'b0;
  endfunction

  // BUFFER POSITIONS
  // The position follows every drained word from a value read while the drain
  // is idle, because in wrap mode the drain skips lines.
  logic [11:0] drain_position = 0;

  // Real words of each source at buffer positions [window_start, window_end)
  bit window_on = 0;
  logic [11:0] window_start = 0;
  logic [11:0] window_end = 0;
  longint window_words [NUM_PORTS] = '{default: 0};

  // SCOREBOARD
  typedef struct {
    logic [127:0] bits;
    bit optional;
    realtime accepted_at;
    longint time_at_accept;
    int time_restarts;
    bit time_unknown;
    bit sync_needed;
  } sent_t;

  typedef struct {
    logic [3:0] kind;
    logic [127:0] bits;
  } case_entry_t;

  sent_t expected [NUM_PORTS][$];
  case_entry_t case_queue [NUM_PORTS][$];
  bit case_active = 0;
  bit lossy [NUM_PORTS] = '{default: 0};
  bit sync_due [NUM_PORTS] = '{default: 0};
  bit packet_after_sync = 0;

  longint accepted [NUM_PORTS] = '{default: 0};
  longint accepted_since_reset [NUM_PORTS] = '{default: 0};
  longint kept_since_reset [NUM_PORTS] = '{default: 0};
  bit kept_uncertain [NUM_PORTS] = '{default: 0};
  longint delivered [NUM_PORTS] = '{default: 0};
  longint lost_events = 0;
  real latency_max_ns = 0;
  real latency_limit_ns = 0;
  int time_offset_min = 0;
  int time_offset_max = 0;

  function automatic void accept(int p, logic [127:0] bits);
    sent_t entry;
    bit keep_now;
    bit keep_next;

    if (!src_rst_n[p] && ($realtime - src_reset_since[p]) >= SRC_READY_FALL_NS * 1ns) begin
      fail($sformatf("port %0d accepted an event while src_rst_n%0d is low", p, p));
    end

    accepted[p]++;
    keep_now = keeps(port_cfg[p], bits);
    keep_next = cfg_pending[p] ? keeps(port_cfg_next[p], bits) : keep_now;

    // An event taken in the last edge before a port reset is dropped with the
    // counters, which the reset clears.
    if (src_rst_n[p]) begin
      accepted_since_reset[p]++;

      if (keep_now != keep_next) begin
        kept_uncertain[p] = 1'b1;
      end else if (keep_now) begin
        kept_since_reset[p]++;
      end
    end

    if (keep_now || keep_next) begin
      entry.bits = bits;
      entry.optional = lossy[p] || (keep_now != keep_next);
      entry.accepted_at = $realtime;
      entry.time_at_accept = ts_count;
      entry.time_restarts = ts_restarts;
      entry.time_unknown = $realtime < ts_settle_until;
      entry.sync_needed = sync_due[p] && keep_now == keep_next;
      sync_due[p] = 1'b0;
      expected[p].push_back(entry);
    end
  endfunction

  function automatic void deliver(int p, logic [2:0] kind, logic [127:0] bits, longint event_time);
    int found;
    int offset;
    real latency;
    sent_t entry;
    case_entry_t case_entry;

    found = -1;

    for (int i = 0; i < expected[p].size(); i++) begin
      if (expected[p][i].bits == bits) begin
        found = i;
        break;
      end
    end

    if (found < 0) begin
      fail($sformatf("port %0d delivered an event that was never kept: %h (kind %0d)", p, bits, kind));
      return;
    end

    for (int i = 0; i < found; i++) begin
      entry = expected[p].pop_front();

      if (!entry.optional) begin
        fail($sformatf("port %0d lost event %h accepted at %0.3f ns", p, entry.bits, entry.accepted_at / 1ns));
      end else begin
        lost_events++;
      end
    end

    entry = expected[p].pop_front();
    delivered[p]++;

    if (entry.sync_needed && !packet_after_sync) begin
      fail($sformatf("port %0d event %h after a timestamp restart came without a sync", p, bits));
    end

    offset = int'(event_time - entry.time_at_accept);

    if (offset < time_offset_min) begin
      time_offset_min = offset;
    end

    if (offset > time_offset_max) begin
      time_offset_max = offset;
    end

    // A stalled pipeline stamps an event after its acceptance, so the upper
    // bound is the time base at delivery. A restart in between leaves no bound.
    if (!entry.time_unknown && (offset < -TIME_LAG_MAX
                                || (entry.time_restarts == ts_restarts && event_time > ts_count + longint'(TIME_LEAD_MAX)))) begin
      fail($sformatf("port %0d event %h has time %0d, the time base was %0d at acceptance and is %0d", p, bits,
                     event_time, entry.time_at_accept, ts_count));
    end

    latency = ($realtime - entry.accepted_at) / 1ns;

    if (latency > latency_max_ns) begin
      latency_max_ns = latency;
    end

    if (latency_limit_ns > 0.0 && latency > latency_limit_ns) begin
      fail($sformatf("port %0d event %h took %0.1f ns from source to drain", p, bits, latency));
    end

    if (case_active) begin
      if (case_queue[p].size() == 0) begin
        fail($sformatf("port %0d delivered event %h beyond the expected list", p, bits));
      end else begin
        case_entry = case_queue[p].pop_front();

        if (case_entry.bits != bits) begin
          fail($sformatf("port %0d delivered %h where %h was expected", p, bits, case_entry.bits));
        end

        if (case_entry.kind != 4'(kind)) begin
          fail($sformatf("port %0d event %h came as kind %0d, expected %0d", p, bits, kind, case_entry.kind));
        end
      end
    end
  endfunction

  // Events accepted just before a restart may be stamped on either side of it.
  function automatic void mark_time_unknown();
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int i = expected[p].size() - 1; i >= 0; i--) begin
        if ($realtime - expected[p][i].accepted_at > 25ns) begin
          break;
        end

        expected[p][i].time_unknown = 1'b1;
      end
    end
  endfunction

  function automatic void lossy_begin(int p);
    lossy[p] = 1'b1;

    for (int i = 0; i < expected[p].size(); i++) begin
      expected[p][i].optional = 1'b1;
    end
  endfunction

  function automatic int undelivered(int p, realtime cutoff);
    int count;

    count = 0;

    for (int i = 0; i < expected[p].size(); i++) begin
      if (!expected[p][i].optional && expected[p][i].accepted_at < cutoff) begin
        count++;
      end
    end

    return count;
  endfunction

  function automatic void check_delivered(realtime cutoff, string where);
    int count;

    for (int p = 0; p < NUM_PORTS; p++) begin
      count = undelivered(p, cutoff);

      if (count > 0) begin
        fail($sformatf("%s: port %0d has %0d kept events not delivered, first %h", where, p, count,
                       expected[p][0].bits));
      end
    end
  endfunction

  // DECODER
  bit decode_skip [NUM_PORTS] = '{default: 0};
  bit decode_started [NUM_PORTS] = '{default: 0};
  bit decode_have_sequence [NUM_PORTS] = '{default: 0};
  logic [4:0] decode_sequence [NUM_PORTS] = '{default: 0};
  bit decode_in_packet [NUM_PORTS] = '{default: 0};
  logic [2:0] decode_kind [NUM_PORTS] = '{default: 0};
  int decode_need [NUM_PORTS] = '{default: 0};
  logic [135:0] decode_body [NUM_PORTS] = '{default: 0};
  bit decode_time_valid [NUM_PORTS] = '{default: 0};
  longint decode_time [NUM_PORTS] = '{default: 0};
  bit decode_after_sync [NUM_PORTS] = '{default: 0};
  int decode_since_sync [NUM_PORTS] = '{default: 0};
  logic [47:0] history [NUM_PORTS][8];
  bit history_valid [NUM_PORTS][8];
  int history_next [NUM_PORTS] = '{default: 0};
  bit previous_valid [NUM_PORTS] = '{default: 0};
  logic [47:0] previous_address [NUM_PORTS] = '{default: 0};

  longint words_drained = 0;
  longint beats_drained = 0;
  longint padding_words = 0;
  longint gap_words = 0;
  longint skipped_words = 0;
  longint sync_packets = 0;
  longint sequence_breaks = 0;
  longint gap_run = 0;
  longint gap_line_at = 0;   // words drained up to the first word of the last gap line
  longint closed_words [NUM_PORTS] = '{default: 0};
  bit sequence_gaps_allowed = 0;
  bit gap_words_allowed = 0;

  function automatic void decoder_reset();
    for (int s = 0; s < NUM_PORTS; s++) begin
      decode_started[s] = 1'b0;
      decode_skip[s] = 1'b1;
      decode_have_sequence[s] = 1'b0;
      decode_in_packet[s] = 1'b0;
      decode_time_valid[s] = 1'b0;
    end
  endfunction

  function automatic int body_bits(logic [2:0] kind);
    case (kind)
      KIND_SYNC: return 56;
      KIND_HIT: return 91;
      KIND_DELTA16: return 104;
      KIND_DELTA32: return 120;
      KIND_FULL: return 136;
      default: return 0;
    endcase
  endfunction

  function automatic bit fits_signed(logic [47:0] difference, int width);
    logic [47:0] upper;

    upper = difference >> (width - 1);

    return (upper == 48'd0) || (upper == ({48{1'b1}} >> (width - 1)));
  endfunction

  function automatic bit in_history(int s, logic [47:0] address);
    for (int i = 0; i < 8; i++) begin
      if (history_valid[s][i] && history[s][i] == address) begin
        return 1'b1;
      end
    end

    return 1'b0;
  endfunction

  function automatic void decode_error(int s, string message);
    fail($sformatf("decoder, source %0d: %s", s, message));
    decode_skip[s] = 1'b1;
    decode_in_packet[s] = 1'b0;
  endfunction

  function automatic void finish_packet(int s);
    logic [2:0] kind;
    logic [135:0] body;
    int n;
    logic [7:0] delta;
    logic [15:0] code;
    logic [63:0] data;
    logic [47:0] field;
    logic [47:0] address;
    logic [47:0] difference;
    bit miss;

    kind = decode_kind[s];
    body = decode_body[s];
    n = body_bits(kind);

    if (kind == KIND_SYNC) begin
      decode_time[s] = longint'(body[55:0]);
      decode_time_valid[s] = 1'b1;
      decode_after_sync[s] = 1'b1;
      decode_since_sync[s] = 0;
      previous_valid[s] = 1'b0;
      history_next[s] = 0;

      for (int i = 0; i < 8; i++) begin
        history_valid[s][i] = 1'b0;
      end

      sync_packets++;
      return;
    end

    delta = body[n-1 -: 8];
    code = body[n-9 -: 16];
    data = body[63:0];
    field = 48'(body >> 64) & ((48'd1 << (n - 88)) - 48'd1);
    miss = 1'b1;

    if (!decode_time_valid[s]) begin
      decode_error(s, "event before any sync");
      return;
    end

    if (decode_after_sync[s] && delta != 8'd0) begin
      decode_error(s, $sformatf("first event after a sync has time delta %0d", delta));
      return;
    end

    decode_time[s] = decode_time[s] + longint'(delta);

    case (kind)
      KIND_HIT: begin
        if (!history_valid[s][field[2:0]]) begin
          decode_error(s, $sformatf("hit on empty history entry %0d", field[2:0]));
          return;
        end

        address = history[s][field[2:0]];
        miss = 1'b0;
      end

      KIND_DELTA16, KIND_DELTA32: begin
        if (!previous_valid[s]) begin
          decode_error(s, "delta without a previous address");
          return;
        end

        if (kind == KIND_DELTA16) begin
          address = previous_address[s] + {{32{field[15]}}, field[15:0]};
        end else begin
          address = previous_address[s] + {{16{field[31]}}, field[31:0]};

          if (fits_signed(address - previous_address[s], 16)) begin
            decode_error(s, "delta32 for a delta that fits 16 bits");
            return;
          end
        end
      end

      default: begin
        address = field;
        difference = address - previous_address[s];

        if (previous_valid[s] && fits_signed(difference, 32)) begin
          decode_error(s, "full address for a delta that fits 32 bits");
          return;
        end
      end
    endcase

    if (miss && in_history(s, address)) begin
      decode_error(s, $sformatf("kind %0d for address %h that is in the history", kind, address));
      return;
    end

    if (miss) begin
      history[s][history_next[s]] = address;
      history_valid[s][history_next[s]] = 1'b1;
      history_next[s] = (history_next[s] + 1) % 8;
    end

    previous_address[s] = address;
    previous_valid[s] = 1'b1;
    packet_after_sync = decode_after_sync[s];
    decode_after_sync[s] = 1'b0;
    decode_since_sync[s]++;

    if (decode_since_sync[s] > 255) begin
      decode_error(s, "more than 255 event packets without a sync");
      return;
    end

    deliver(s, kind, {code, address, data}, decode_time[s]);
  endfunction

  function automatic void decode_stream(int s, logic [119:0] word);
    logic [118:0] stream;
    logic [135:0] chunk;
    logic [2:0] kind;
    int remaining;
    int take;

    stream = word[118:0];
    remaining = 119;

    if (word[119]) begin
      decode_in_packet[s] = 1'b0;
      decode_skip[s] = 1'b0;
    end else if (decode_skip[s]) begin
      skipped_words++;
      return;
    end

    while (1) begin
      if (decode_in_packet[s]) begin
        take = (decode_need[s] < remaining) ? decode_need[s] : remaining;
        chunk = 136'(stream >> (remaining - take)) & ((136'd1 << take) - 136'd1);
        decode_body[s] = (decode_body[s] << take) | chunk;
        decode_need[s] -= take;
        remaining -= take;

        if (decode_need[s] > 0) begin
          return;
        end

        decode_in_packet[s] = 1'b0;
        finish_packet(s);

        if (decode_skip[s]) begin
          return;
        end

        continue;
      end

      if (remaining < 3) begin
        if ((stream & ((119'd1 << remaining) - 119'd1)) != 119'd0) begin
          decode_error(s, "nonzero bits after the last packet of a word");
        end

        return;
      end

      kind = 3'(stream >> (remaining - 3));
      remaining -= 3;

      if (kind == KIND_PAD) begin
        closed_words[s]++;

        if ((stream & ((119'd1 << remaining) - 119'd1)) != 119'd0) begin
          decode_error(s, "nonzero padding after kind 0");
        end

        return;
      end

      if (kind == KIND_SYNC && (!word[119] || remaining != 116)) begin
        decode_error(s, "sync packet not at the start of a marked word");
        return;
      end

      if (kind != KIND_SYNC && word[119] && remaining == 116) begin
        decode_error(s, $sformatf("marked word starts with kind %0d", kind));
        return;
      end

      if (kind > KIND_FULL) begin
        decode_error(s, $sformatf("reserved kind %0d in a packet stream", kind));
        return;
      end

      decode_kind[s] = kind;
      decode_need[s] = body_bits(kind);
      decode_body[s] = 136'd0;
      decode_in_packet[s] = 1'b1;
    end
  endfunction

  function automatic void drain_word(logic [127:0] buffer_word);
    logic [7:0] tag;
    logic [119:0] word;
    logic [11:0] position;
    int s;

    tag = buffer_word[127:120];
    word = buffer_word[119:0];
    s = int'(tag[7:5]);
    position = drain_position;
    drain_position++;

    if (word[119] && word[118:116] == KIND_PAD) begin
      padding_words++;

      if (word[115:0] != 116'd0) begin
        fail($sformatf("padding word with nonzero body %h", buffer_word));
      end

      return;
    end

    if (word[119] && word[118:116] == KIND_GAP) begin
      if (gap_run == 0 && words_drained % 4 != 1) begin
        fail("gap word not at the start of a line");
      end

      if (gap_run == 0) begin
        gap_line_at = words_drained;
      end

      gap_words++;
      gap_run++;

      if (!gap_words_allowed) begin
        fail("gap word drained where no line can have been overwritten");
      end

      if (word[115:0] != 116'd0 || tag != 8'd0) begin
        fail($sformatf("gap word with nonzero tag or body %h", buffer_word));
      end

      for (int i = 0; i < NUM_PORTS; i++) begin
        decode_skip[i] = 1'b1;
        decode_in_packet[i] = 1'b0;
        decode_have_sequence[i] = 1'b0;
      end

      return;
    end

    if (gap_run % 4 != 0) begin
      fail($sformatf("gap line of %0d words", gap_run));
    end

    gap_run = 0;

    if (window_on && 12'(position - window_start) < 12'(window_end - window_start)) begin
      window_words[s]++;
    end

    if (!decode_started[s]) begin
      decode_started[s] = 1'b1;

      if (tag[4:0] != 5'd0) begin
        fail($sformatf("first word of source %0d after trc reset has sequence %0d", s, tag[4:0]));
      end
    end

    if (decode_have_sequence[s] && tag[4:0] != decode_sequence[s] + 5'd1) begin
      sequence_breaks++;

      if (!sequence_gaps_allowed) begin
        fail($sformatf("source %0d sequence %0d follows %0d", s, tag[4:0], decode_sequence[s]));
      end

      decode_skip[s] = 1'b1;
      decode_in_packet[s] = 1'b0;
    end

    decode_have_sequence[s] = 1'b1;
    decode_sequence[s] = tag[4:0];
    decode_stream(s, word);
  endfunction

  // SOURCE DRIVERS
  typedef struct packed {
    logic [7:0] gap;
    logic [127:0] bits;
  } stimulus_t;

  stimulus_t source_queue [NUM_PORTS][$];
  int traffic_mode [NUM_PORTS] = '{default: 0};
  int traffic_left [NUM_PORTS] = '{default: 0};
  int traffic_gap [NUM_PORTS] = '{default: 0};
  bit source_busy [NUM_PORTS] = '{default: 0};
  longint serial [NUM_PORTS] = '{default: 0};
  logic [47:0] recent_address [NUM_PORTS][8];
  int recent_next [NUM_PORTS] = '{default: 0};
  logic [47:0] last_address [NUM_PORTS] = '{default: 0};
  longint ready_low_cycles [NUM_PORTS] = '{default: 0};

  realtime trc_reset_since = 0;
  realtime trc_release_at = 0;
  bit trc_in_reset = 0;
  bit src_in_reset [NUM_PORTS] = '{default: 0};
  realtime src_reset_since [NUM_PORTS] = '{default: 0};
  realtime src_release_at [NUM_PORTS] = '{default: 0};
  realtime ready_seen_at [NUM_PORTS] = '{default: 0};
  realtime reset_activity_at = 0;

  // Nothing is judged before the power-on reset has reached every flop.
  bit settled = 0;

  initial begin
    #(20ns);
    settled = 1'b1;
  end

  function automatic logic [47:0] random_address();
    return {16'($urandom), $urandom};
  endfunction

  function automatic stimulus_t generate_event(int p);
    stimulus_t item;
    logic [15:0] code;
    logic [47:0] address;
    int choice;
    bit from_history;

    serial[p]++;
    code = 16'($urandom);
    from_history = 1'b0;

    case (traffic_mode[p])
      TRAFFIC_HIT: begin
        address = {8'hA0, 8'(p), 32'h0001_0000};
      end

      TRAFFIC_FULL: begin
        address = random_address();
      end

      default: begin
        choice = $urandom_range(0, 99);

        if (choice < 40) begin
          address = recent_address[p][$urandom_range(0, 7)];
          from_history = 1'b1;
        end else if (choice < 60) begin
          address = last_address[p] + {{36{1'b0}}, 12'($urandom)} - 48'd2048;
        end else if (choice < 75) begin
          address = last_address[p] + {{24{1'b0}}, 24'($urandom)} - 48'h80_0000;
        end else begin
          address = random_address();
        end
      end
    endcase

    if (!from_history) begin
      recent_address[p][recent_next[p]] = address;
      recent_next[p] = (recent_next[p] + 1) % 8;
    end

    last_address[p] = address;
    item.bits = {code, address, 8'hD0 | 8'(p), 56'(serial[p])};
    item.gap = (traffic_gap[p] > 0) ? 8'($urandom_range(0, traffic_gap[p])) : 8'd0;

    return item;
  endfunction

  function automatic bit take_next(int p, output stimulus_t item);
    if (source_queue[p].size() > 0) begin
      item = source_queue[p].pop_front();
      return 1'b1;
    end

    if (traffic_mode[p] != TRAFFIC_OFF && traffic_left[p] != 0) begin
      item = generate_event(p);

      if (traffic_left[p] > 0) begin
        traffic_left[p]--;
      end

      return 1'b1;
    end

    return 1'b0;
  endfunction

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_source
    stimulus_t item;
    int idle = 0;

    initial begin
      src_valid[p] = 1'b0;
      src_data[p] = 128'd0;
      source_busy[p] = 1'b0;
    end

    always @(posedge src_clk[p]) begin
      if (!settled) begin
      end else if (!src_rst_n[p] && src_ready[p] && ($realtime - src_reset_since[p]) >= SRC_READY_FALL_NS * 1ns) begin
        fail($sformatf("src_ready%0d is high %0.3f ns after src_rst_n%0d fell", p,
                       ($realtime - src_reset_since[p]) / 1ns, p));
      end

      if (settled && trc_in_reset && ($realtime - trc_reset_since) > TRC_READY_FALL_NS * 1ns && src_ready[p]) begin
        fail($sformatf("src_ready%0d is high at a src_clk edge %0.3f ns after trc_rst_n fell, over %0.1f ns", p,
                       ($realtime - trc_reset_since) / 1ns, TRC_READY_FALL_NS));
      end

      if (src_ready[p] && src_rst_n[p]) begin
        ready_seen_at[p] = $realtime;
      end

      if (!src_ready[p]) begin
        ready_low_cycles[p]++;
      end

      if (src_valid[p] && src_ready[p]) begin
        accept(p, src_data[p]);
        source_busy[p] = 1'b0;
      end

      if (!source_busy[p] && take_next(p, item)) begin
        source_busy[p] = 1'b1;
        idle = int'(item.gap);
      end

      if (source_busy[p] && idle == 0) begin
        src_valid[p] <= 1'b1;
        src_data[p] <= item.bits;
      end else begin
        src_valid[p] <= 1'b0;

        if (source_busy[p]) begin
          idle--;
        end
      end
    end
  end

  task automatic start_traffic(int p, int mode, int count, int gap);
    traffic_gap[p] = gap;
    traffic_left[p] = count;
    traffic_mode[p] = mode;
  endtask

  task automatic start_traffic_all(int mode, int count, int gap);
    for (int p = 0; p < NUM_PORTS; p++) begin
      start_traffic(p, mode, count, gap);
    end
  endtask

  function automatic bit sources_idle();
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (source_busy[p] || source_queue[p].size() > 0 || (traffic_mode[p] != TRAFFIC_OFF && traffic_left[p] != 0)) begin
        return 1'b0;
      end
    end

    return 1'b1;
  endfunction

  task automatic stop_traffic_all(real timeout_ns = 20000.0);
    realtime start;

    for (int p = 0; p < NUM_PORTS; p++) begin
      traffic_mode[p] = TRAFFIC_OFF;
    end

    start = $realtime;

    while (!sources_idle()) begin
      @(posedge trc_clk);

      if ($realtime - start > timeout_ns * 1ns) begin
        fail("sources still stalled after stopping traffic");
        return;
      end
    end
  endtask

  task automatic wait_sources_done(real timeout_ns = 40000.0);
    realtime start;

    start = $realtime;

    while (!sources_idle()) begin
      @(posedge trc_clk);

      if ($realtime - start > timeout_ns * 1ns) begin
        fail("source traffic did not finish");
        return;
      end
    end
  endtask

  // DRAIN MONITOR
  int drain_mode = 0;
  int drain_percent = 0;
  int drain_period = 20;   // DRAIN_PULSE: two beats, one line, per period
  int drain_beats = 0;     // DRAIN_BEATS: beats still to take
  longint trc_cycles = 0;
  int trc_reset_cycles = 0;
  int trc_release_cycles = 0;
  bit drain_stalled = 0;
  logic [255:0] drain_stalled_data = 0;

  initial begin
    drain_ready = 1'b0;
  end

  always @(posedge trc_clk) begin
    trc_cycles++;

    if (!trc_rst_n) begin
      trc_reset_cycles++;
      trc_release_cycles = 0;
    end else begin
      trc_reset_cycles = 0;
      trc_release_cycles++;
    end

    if (trc_reset_cycles > DRAIN_VALID_FALL_CYCLES && drain_valid) begin
      fail($sformatf("drain_valid is high %0d trc_clk edges into trc_rst_n", trc_reset_cycles));
    end

    if (drain_stalled && trc_rst_n && trc_release_cycles > 1) begin
      if (!drain_valid) begin
        fail("drain_valid fell before drain_ready took the beat");
      end else if (drain_data != drain_stalled_data) begin
        fail("drain_data changed while drain_valid waited for drain_ready");
      end
    end

    drain_stalled = drain_valid && !drain_ready;
    drain_stalled_data = drain_data;

    // Beats taken while trc_rst_n is low belong to the cleared buffer.
    if (drain_valid && drain_ready && trc_rst_n) begin
      beats_drained++;

      for (int i = 0; i < 2; i++) begin
        words_drained++;
        drain_word(drain_data[128*i +: 128]);
      end

      if (drain_beats > 0) begin
        drain_beats--;
      end
    end

    case (drain_mode)
      DRAIN_ON: drain_ready <= 1'b1;
      DRAIN_RANDOM: drain_ready <= ($urandom_range(0, 99) < drain_percent);
      DRAIN_PULSE: drain_ready <= (trc_cycles % longint'(drain_period)) < 2;
      DRAIN_BEATS: drain_ready <= drain_beats > 0;
      default: drain_ready <= 1'b0;
    endcase
  end

  // AHB RESET MONITOR
  int hclk_reset_edges = 0;
  int hclk_release_edges = 0;
  bit hclk_reset_reported = 0;

  always @(posedge hclk) begin
    if (!hresetn) begin
      hclk_reset_edges++;
      hclk_release_edges = 0;

      if (settled && hclk_reset_edges > AHB_IDLE_RESET_EDGES && (!hreadyout || hresp) && !hclk_reset_reported) begin
        fail($sformatf("hreadyout %b hresp %b at hclk edge %0d of hresetn", hreadyout, hresp, hclk_reset_edges));
        hclk_reset_reported = 1'b1;
      end
    end else begin
      hclk_reset_reported = 1'b0;
      hclk_reset_edges = 0;
      hclk_release_edges++;
    end
  end

  // AHB MASTER
  typedef struct {
    logic [11:0] addr;
    bit write;
    logic [2:0] size;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit error;
    bit aborted;
    int waits;
  } ahb_op_t;

  ahb_op_t ahb_ops [$];
  bit ahb_busy = 0;
  int ahb_wait_max = 0;

  task automatic ahb_drive_address(ahb_op_t op);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = op.addr;
    hwrite = op.write;
    hsize = op.size;
  endtask

  task automatic ahb_drive_idle();
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
  endtask

  // Outputs change a short hold time after the edge at which the inputs
  // were sampled, so that the order of processes within the edge does not
  // matter.
  logic ahb_ready = 0;
  logic ahb_response = 0;
  logic [31:0] ahb_read_data = 0;

  task automatic ahb_edge();
    @(posedge hclk);
    ahb_ready = hreadyout;
    ahb_response = hresp;
    ahb_read_data = hrdata;
    #(0.2ns);
  endtask

  task automatic ahb_execute();
    int next_op;
    int data_index;
    bit address_driven;
    bit error_seen;
    int waits;

    next_op = 0;
    data_index = -1;
    error_seen = 1'b0;
    waits = 0;

    ahb_edge();
    ahb_drive_address(ahb_ops[0]);
    address_driven = 1'b1;

    while (address_driven || data_index >= 0) begin
      ahb_edge();

      if (!hresetn) begin
        for (int i = (data_index >= 0) ? data_index : next_op; i < ahb_ops.size(); i++) begin
          ahb_ops[i].aborted = 1'b1;
          ahb_ops[i].error = 1'b1;
        end

        ahb_drive_idle();
        return;
      end

      if (data_index >= 0) begin
        if (!ahb_ready) begin
          if (ahb_response) begin
            if (error_seen) begin
              fail("ERROR response with more than one wait cycle");
            end

            error_seen = 1'b1;
          end else if (error_seen) begin
            fail("ERROR response dropped after its first cycle");
          end

          waits++;

          if (waits > AHB_WAIT_LIMIT) begin
            fail($sformatf("AHB transfer to %h never completed", ahb_ops[data_index].addr));

            for (int i = data_index; i < ahb_ops.size(); i++) begin
              ahb_ops[i].aborted = 1'b1;
              ahb_ops[i].error = 1'b1;
            end

            ahb_drive_idle();
            return;
          end

          continue;
        end

        if (ahb_response && !error_seen) begin
          fail("ERROR response without its first cycle");
        end

        ahb_ops[data_index].error = ahb_response;
        ahb_ops[data_index].rdata = ahb_read_data;
        ahb_ops[data_index].waits = waits;

        if (waits > ahb_wait_max) begin
          ahb_wait_max = waits;
        end

        error_seen = 1'b0;
        waits = 0;
        data_index = -1;
      end else if (!ahb_ready) begin
        if (hclk_release_edges > AHB_RELEASE_HOLD_CYCLES) begin
          fail("hreadyout is low with no transfer in its data phase");
        end

        waits++;

        if (waits > AHB_WAIT_LIMIT) begin
          ahb_drive_idle();
          return;
        end

        continue;
      end

      if (address_driven) begin
        data_index = next_op;
        hwdata = ahb_ops[next_op].wdata;
        next_op++;

        if (next_op < ahb_ops.size()) begin
          ahb_drive_address(ahb_ops[next_op]);
        end else begin
          ahb_drive_idle();
          address_driven = 1'b0;
        end
      end
    end
  endtask

  function automatic int op_port(ahb_op_t op);
    if (op.addr >= 12'h100 && op.addr < 12'h900) begin
      return int'(op.addr[11:8]) - 1;
    end

    return -1;
  endfunction

  function automatic int op_index(ahb_op_t op);
    return int'(op.addr[7:2]);
  endfunction

  function automatic bit op_is_config_write(ahb_op_t op);
    return op.write && op.size == SIZE_WORD && op.addr[1:0] == 2'd0 && op_port(op) >= 0;
  endfunction

  // One process serves every request, so that the bus sequence is built
  // once and not at each call site.
  int ahb_requests = 0;
  int ahb_completed = 0;
  bit ahb_single = 0;
  ahb_op_t ahb_single_op;

  function automatic void check_waits(ahb_op_t op, realtime start);
    int limit;

    if (op.aborted || reset_activity_at >= start - 40ns) begin
      return;
    end

    if (op.size != SIZE_WORD || op.addr[1:0] != 2'd0) begin
      limit = WAITS_ERROR;
    end else if (op.addr >= 12'h100 && op.addr < 12'h900) begin
      limit = WAITS_PORT;
    end else if (op.addr <= TOP_LOST_LINES) begin
      limit = WAITS_TOP;
    end else begin
      limit = WAITS_LOCAL;
    end

    if (op.waits > limit) begin
      fail($sformatf("access to %h took %0d wait states, the limit is %0d", op.addr, op.waits, limit));
    end
  endfunction

  initial begin
    int p = 0;
    realtime batch_start = 0;

    forever begin
      wait (ahb_requests != ahb_completed);

      if (ahb_single) begin
        ahb_ops.delete();
        ahb_ops.push_back(make_op(ahb_single_op.addr, ahb_single_op.write, ahb_single_op.wdata, ahb_single_op.size));
      end

      foreach (ahb_ops[i]) begin
        if (op_is_config_write(ahb_ops[i])) begin
          p = op_port(ahb_ops[i]);

          if (!cfg_pending[p]) begin
            port_cfg_next[p] = port_cfg[p];
          end

          port_cfg_next[p] = config_after_write(port_cfg_next[p], op_index(ahb_ops[i]), ahb_ops[i].wdata);
          cfg_pending[p] = 1'b1;
        end
      end

      batch_start = $realtime;
      ahb_execute();

      foreach (ahb_ops[i]) begin
        check_waits(ahb_ops[i], batch_start);

        if (op_is_config_write(ahb_ops[i]) && !ahb_ops[i].error) begin
          p = op_port(ahb_ops[i]);
          port_cfg[p] = config_after_write(port_cfg[p], op_index(ahb_ops[i]), ahb_ops[i].wdata);
        end

        if (ahb_ops[i].write && !ahb_ops[i].error && ahb_ops[i].size == SIZE_WORD && ahb_ops[i].addr == TOP_CTRL) begin
          top_ctrl = ahb_ops[i].wdata & 32'h7;
        end
      end

      for (int i = 0; i < NUM_PORTS; i++) begin
        cfg_pending[i] = 1'b0;
        port_cfg_next[i] = port_cfg[i];
      end

      if (ahb_single) begin
        ahb_single_op = ahb_ops[0];
      end

      ahb_completed = ahb_requests;
    end
  end

  task automatic ahb_run();
    while (ahb_busy) begin
      @(posedge hclk);
    end

    ahb_busy = 1'b1;
    ahb_requests++;
    wait (ahb_completed == ahb_requests);
    ahb_single = 1'b0;
    ahb_busy = 1'b0;
  endtask

  function automatic ahb_op_t make_op(logic [11:0] addr, bit write, logic [31:0] wdata, logic [2:0] size = SIZE_WORD);
    ahb_op_t op;

    op.addr = addr;
    op.write = write;
    op.wdata = wdata;
    op.size = size;
    op.rdata = 32'd0;
    op.error = 1'b0;
    op.aborted = 1'b0;
    op.waits = 0;

    return op;
  endfunction

  task automatic reg_access(input logic [11:0] addr, input bit write, input logic [31:0] wdata,
                            input logic [2:0] size, output logic [31:0] rdata, output bit error);
    while (ahb_busy) begin
      @(posedge hclk);
    end

    ahb_single_op.addr = addr;
    ahb_single_op.write = write;
    ahb_single_op.wdata = wdata;
    ahb_single_op.size = size;
    ahb_single = 1'b1;
    ahb_run();
    rdata = ahb_single_op.rdata;
    error = ahb_single_op.error;
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] wdata);
    logic [31:0] rdata;
    bit error;

    reg_access(addr, 1'b1, wdata, SIZE_WORD, rdata, error);

    if (error) begin
      fail($sformatf("write of %h to %h got ERROR", wdata, addr));
    end
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] rdata);
    bit error;

    reg_access(addr, 1'b0, 32'd0, SIZE_WORD, rdata, error);

    if (error) begin
      fail($sformatf("read of %h got ERROR", addr));
    end
  endtask

  task automatic reg_write_retry(logic [11:0] addr, logic [31:0] wdata);
    logic [31:0] rdata;
    bit error;

    for (int attempt = 0; attempt < 50; attempt++) begin
      reg_access(addr, 1'b1, wdata, SIZE_WORD, rdata, error);

      if (!error) begin
        return;
      end

      #(20ns);
    end

    fail($sformatf("write of %h to %h kept getting ERROR", wdata, addr));
  endtask

  task automatic expect_read(logic [11:0] addr, logic [31:0] value, string what);
    logic [31:0] rdata;

    reg_read(addr, rdata);

    if (rdata != value) begin
      fail($sformatf("%s at %h reads %h, expected %h", what, addr, rdata, value));
    end
  endtask

  task automatic expect_error(logic [11:0] addr, bit write, logic [2:0] size, string what);
    logic [31:0] rdata;
    bit error;

    reg_access(addr, write, 32'hFFFF_FFFF, size, rdata, error);

    if (!error) begin
      fail($sformatf("%s at %h did not get an ERROR response", what, addr));
    end
  endtask

  // SEQUENCES
  // Loops that make bus requests carry unroll_disable, because Verilator
  // would otherwise copy the whole request into every iteration.
  task automatic reset_bench_state();
    /*verilator unroll_disable*/
    for (int p = 0; p < NUM_PORTS; p++) begin
      expected[p].delete();
      case_queue[p].delete();
      clear_port_config(p);
      lossy[p] = 1'b0;
      accepted_since_reset[p] = 0;
      kept_since_reset[p] = 0;
      kept_uncertain[p] = 1'b0;
    end

    top_ctrl = 32'd0;
    decoder_reset();
  endtask

  task automatic reset_all(real length_ns = 200.0);
    /*verilator unroll_disable*/
    for (int p = 0; p < NUM_PORTS; p++) begin
      src_reset_assert(p);
    end

    trc_reset_assert();
    ahb_reset_assert();
    ts_reset_assert();
    reset_bench_state();
    #(length_ns * 1ns);

    ts_reset_release();
    #(0.7ns);
    ahb_reset_release();
    #(0.3ns);
    trc_reset_release();

    /*verilator unroll_disable*/
    for (int p = 0; p < NUM_PORTS; p++) begin
      #(0.11ns);
      src_reset_release(p);
    end

    #(100ns);
  endtask

  task automatic enable_ports(logic [31:0] port_ctrl = 32'h1);
    /*verilator unroll_disable*/
    for (int p = 0; p < NUM_PORTS; p++) begin
      reg_write_retry(port_address(p, PORT_CTRL), port_ctrl);
    end
  endtask

  task automatic bring_up(logic [31:0] ctrl);
    enable_ports();
    reg_write(TOP_CTRL, ctrl);
  endtask

  // A disable and enable of a port forces a sync before its next event, so
  // the decoder finds its stream again after a loss.
  task automatic restart_port(int p);
    logic [31:0] value;

    value = config_read_value(port_cfg[p], PORT_CTRL) | 32'h1;
    reg_write_retry(port_address(p, PORT_CTRL), 32'h0);
    reg_write_retry(port_address(p, PORT_CTRL), value);
    lossy[p] = 1'b0;
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(TOP_STATUS, status);
  endtask

  task automatic flush_and_wait(output realtime done_at, input real timeout_ns = 30000.0);
    logic [31:0] status;
    realtime start;

    reg_write(TOP_FLUSH, 32'h1);
    start = $realtime;

    while (1) begin
      read_status(status);

      if (status[STATUS_FLUSH_DONE] && !status[STATUS_FLUSH_BUSY]) begin
        done_at = $realtime;
        return;
      end

      if ($realtime - start > timeout_ns * 1ns) begin
        fail($sformatf("flush not done after %0.0f ns, STATUS %h", timeout_ns, status));
        done_at = $realtime;
        return;
      end

      #(10ns);
    end
  endtask

  // With the sources quiet, every held word precedes the padding of the flush,
  // so the committed pointer stops at a line boundary.
  task automatic flush_aligned(string where);
    realtime done_at;
    logic [31:0] pointer_done;
    logic [31:0] pointer_later;

    flush_and_wait(done_at, 5000.0);
    reg_read(TOP_WRITE_PTR, pointer_done);
    #(300ns);
    reg_read(TOP_WRITE_PTR, pointer_later);

    if (pointer_done[1:0] != 2'd0 || pointer_later != pointer_done) begin
      fail($sformatf("%s: WRITE_PTR %0d at flush done and %0d later", where, pointer_done, pointer_later));
    end
  endtask

  task automatic wait_drain_empty(real timeout_ns = 30000.0);
    logic [31:0] level;
    longint beats;
    realtime start;

    start = $realtime;

    while (1) begin
      reg_read(TOP_LEVEL, level);
      beats = beats_drained;
      repeat (64) @(posedge trc_clk);

      if (level < 32'd4 && beats == beats_drained) begin
        return;
      end

      if ($realtime - start > timeout_ns * 1ns) begin
        fail($sformatf("buffer not drained after %0.0f ns, LEVEL %0d", timeout_ns, level));
        return;
      end
    end
  endtask

  // Quiet, flush and drain
  task automatic settle();
    realtime done_at;

    stop_traffic_all();
    #(60ns);
    drain_mode = DRAIN_ON;

    if ((top_ctrl & CTRL_DRAIN) == 0) begin
      reg_write(TOP_CTRL, top_ctrl | CTRL_DRAIN);
    end

    flush_and_wait(done_at);
    wait_drain_empty();
  endtask

  task automatic check_pointers();
    logic [31:0] write_pointer;
    logic [31:0] drain_pointer;
    logic [31:0] status;

    reg_read(TOP_WRITE_PTR, write_pointer);
    reg_read(TOP_DRAIN_PTR, drain_pointer);
    reg_read(TOP_STATUS, status);

    if (write_pointer[11:0] != 12'(words_drained)) begin
      fail($sformatf("WRITE_PTR %0d after %0d words were drained", write_pointer[11:0], words_drained));
    end

    if (drain_pointer[9:0] != 10'(words_drained / 4)) begin
      fail($sformatf("DRAIN_PTR %0d after %0d lines were drained", drain_pointer[9:0], words_drained / 4));
    end

    if (!status[STATUS_EMPTY] || status[STATUS_FULL]) begin
      fail($sformatf("STATUS %h with the buffer drained", status));
    end
  endtask

  task automatic check_counters(int p);
    logic [31:0] events;
    logic [31:0] kept;

    reg_read(port_address(p, PORT_EVENTS), events);
    reg_read(port_address(p, PORT_KEPT), kept);

    if (events != 32'(accepted_since_reset[p])) begin
      fail($sformatf("port %0d EVENTS %0d, %0d were accepted", p, events, accepted_since_reset[p]));
    end

    if (!kept_uncertain[p] && kept != 32'(kept_since_reset[p])) begin
      fail($sformatf("port %0d KEPT %0d, %0d were kept", p, kept, kept_since_reset[p]));
    end
  endtask

  task automatic check_port_status(int p);
    logic [31:0] status;

    reg_read(port_address(p, PORT_STATUS), status);

    if (status[1] || status[0] != port_cfg[p].enable || status[31:3] != 29'd0) begin
      fail($sformatf("port %0d STATUS %h with its pipeline empty and enable %0d", p, status, port_cfg[p].enable));
    end
  endtask

  task automatic final_checks(bit pointers = 1'b1);
    int count;

    settle();
    check_delivered($realtime, "end of run");

    if (pointers) begin
      check_pointers();
    end

    /*verilator unroll_disable*/
    for (int p = 0; p < NUM_PORTS; p++) begin
      check_port_status(p);
      check_counters(p);
    end

    count = 0;

    for (int p = 0; p < NUM_PORTS; p++) begin
      count += int'(delivered[p]);
    end

    note($sformatf("%0d events delivered, %0d lost where allowed, %0d words, %0d padding, %0d gap, %0d skipped",
                   count, lost_events, words_drained, padding_words, gap_words, skipped_words));
    note($sformatf("%0d syncs, %0d sequence breaks, time offset %0d to %0d, latency up to %0.1f ns, AHB waits up to %0d",
                   sync_packets, sequence_breaks, time_offset_min, time_offset_max, latency_max_ns, ahb_wait_max));
  endtask

  // MEASUREMENTS
  task automatic read_write_pointer(output logic [11:0] pointer, output realtime at);
    logic [31:0] value;

    reg_read(TOP_WRITE_PTR, value);
    pointer = value[11:0];
    at = $realtime;
  endtask

  function automatic void print_figure(string name, real value, real goal);
    real rounded;

    rounded = real'(longint'(value * 100.0)) / 100.0;
    $display("FIGURE %s %0.2f", name, rounded);

    if (rounded < goal) begin
      $display("MISS figure %s %0.2f below %0.2f", name, value, goal);
    end
  endfunction

  // One to three ports bursting history hits, so the offered word rate stays
  // below one grant per port and cycle.
  task automatic burst_ports(int ports, int window_cycles, output real events_per_cycle,
                             output real written_per_cycle, output real offered_per_cycle);
    longint first_accepted [NUM_PORTS];
    longint total;
    logic [11:0] pointer_start;
    logic [11:0] pointer_end;
    realtime start_at;
    realtime end_at;
    real cycles;

    /*verilator unroll_disable*/
    for (int p = 0; p < ports; p++) begin
      start_traffic(p, TRAFFIC_HIT, -1, 0);
    end

    repeat (300) @(posedge src_clk[0]);

    for (int p = 0; p < ports; p++) begin
      first_accepted[p] = accepted[p];
    end

    read_write_pointer(pointer_start, start_at);
    repeat (window_cycles) @(posedge src_clk[0]);
    read_write_pointer(pointer_end, end_at);

    total = 0;

    for (int p = 0; p < ports; p++) begin
      total += accepted[p] - first_accepted[p];
    end

    events_per_cycle = real'(total) / real'(ports) / ((end_at - start_at) / (src_period_ns * 1ns));
    cycles = (end_at - start_at) / (trc_period_ns * 1ns);
    written_per_cycle = real'(12'(pointer_end - pointer_start)) / cycles;
    offered_per_cycle = real'(total) * 94.0 / 119.0 / cycles;
    stop_traffic_all();
  endtask

  // Full-address events offer 139 bits per src_clk cycle, about 1.25 words
  // per trc_clk cycle, against one grant per port and cycle, so every port
  // that bursts them stays backlogged.
  localparam int BURST_PORTS = 4;

  // Words written per trc_clk cycle in wrap mode, where the writer never waits
  // for the drain. The pointer is read every 800 cycles, inside its wrap of
  // 4096 words. Cycles are counted at the clock, because the simulator rounds
  // each half period to 1 ps. The latency of a read varies by about three
  // cycles, so a window of 3200 cycles can be 0.1% off and one of 6400 cycles
  // 0.05%.
  task automatic wrap_write_rate(int intervals, output real written_per_cycle, output longint events [NUM_PORTS]);
    logic [11:0] pointer_start;
    logic [11:0] pointer_end;
    realtime read_at;
    longint first_cycle;
    longint first_accepted [NUM_PORTS];
    longint written;

    repeat (200) @(posedge trc_clk);
    read_write_pointer(pointer_start, read_at);
    first_cycle = trc_cycles;
    written = 0;

    for (int p = 0; p < NUM_PORTS; p++) begin
      first_accepted[p] = accepted[p];
    end

    for (int interval = 0; interval < intervals; interval++) begin
      repeat (800) @(posedge trc_clk);
      read_write_pointer(pointer_end, read_at);
      written += longint'(12'(pointer_end - pointer_start));
      pointer_start = pointer_end;
    end

    written_per_cycle = real'(written) / real'(trc_cycles - first_cycle);

    for (int p = 0; p < NUM_PORTS; p++) begin
      events[p] = accepted[p] - first_accepted[p];
    end
  endtask

  // Each port's words in a stop-mode window, counted at the drain by their
  // buffer positions. The window starts from a drained buffer and ends before
  // it fills, and the traffic runs on until the drain has passed the window.
  task automatic port_write_rates(int ports, output real port_rate [NUM_PORTS]);
    logic [11:0] pointer_start;
    logic [11:0] pointer_end;
    realtime read_at;
    realtime wait_start;
    longint first_cycle;
    longint ready_low_start [NUM_PORTS];
    real cycles;
    logic [31:0] drain_line;

    reg_read(TOP_DRAIN_PTR, drain_line);
    drain_position = {drain_line[9:0], 2'b00};

    /*verilator unroll_disable*/
    for (int p = 0; p < ports; p++) begin
      start_traffic(p, TRAFFIC_FULL, -1, 0);
    end

    repeat (200) @(posedge trc_clk);

    for (int p = 0; p < NUM_PORTS; p++) begin
      window_words[p] = 0;
      ready_low_start[p] = ready_low_cycles[p];
    end

    // The drain is still behind the start, and the buffer holds at most 2048
    // words, so the open end cannot take in earlier words.
    read_write_pointer(pointer_start, read_at);
    first_cycle = trc_cycles;
    window_start = pointer_start;
    window_end = pointer_start + 12'd2048;
    window_on = 1'b1;
    repeat (800) @(posedge trc_clk);
    read_write_pointer(pointer_end, read_at);
    window_end = pointer_end;
    cycles = real'(trc_cycles - first_cycle);

    for (int p = 0; p < ports; p++) begin
      if (ready_low_cycles[p] == ready_low_start[p]) begin
        fail($sformatf("port %0d never back-pressured, so it was not backlogged", p));
      end
    end

    wait_start = $realtime;

    while (12'(drain_position - pointer_start) < 12'(pointer_end - pointer_start)) begin
      @(posedge trc_clk);

      if ($realtime - wait_start > 10000ns) begin
        fail("the drain did not pass the measured window");
        break;
      end
    end

    window_on = 1'b0;

    for (int p = 0; p < NUM_PORTS; p++) begin
      port_rate[p] = real'(window_words[p]) / cycles;
    end

    stop_traffic_all();
  endtask

  // Gap lines against lost lines with drain_ready high. Each gap line takes
  // eight skipped lines, and one covers at most 15. A CLEAR keeps up to eight
  // counted lines that LOST_LINES no longer shows, so carried_lines is 8 from
  // a CLEAR and 0 from a trc_clk reset.
  function automatic void check_gap_lines(string where, logic [31:0] lost_lines, longint gap_lines,
                                          longint carried_lines);
    if (gap_lines < longint'(lost_lines) / 16) begin
      fail($sformatf("%s: %0d gap lines against LOST_LINES %0d, at least %0d expected", where, gap_lines,
                     lost_lines, longint'(lost_lines) / 16));
    end

    if (8 * gap_lines > longint'(lost_lines) + carried_lines) begin
      fail($sformatf("%s: %0d gap lines against LOST_LINES %0d, at most %0d expected", where, gap_lines,
                     lost_lines, (longint'(lost_lines) + carried_lines) / 8));
    end
  endfunction

  // TESTS
  task automatic test_workload();
    real events_per_cycle;
    real written_per_cycle;
    real offered_per_cycle;
    real port_figure;
    realtime start_at;
    longint beats_start;
    real write_figure;
    real drain_figure;
    real four_figure;
    real port_rate [NUM_PORTS];
    longint events [NUM_PORTS];
    longint total;
    longint share_min;
    longint share_max;
    logic [31:0] lost_lines;
    longint gaps_start;

    reset_all();
    drain_mode = DRAIN_ON;
    bring_up(CTRL_CAPTURE | CTRL_DRAIN);

    latency_limit_ns = 250.0;

    for (int ports = 1; ports <= 3; ports++) begin
      burst_ports(ports, 1500, events_per_cycle, written_per_cycle, offered_per_cycle);

      if (ports == 1) begin
        port_figure = events_per_cycle;
      end

      note($sformatf("%0d ports bursting: %0.2f events per src cycle and port, %0.2f words written per cycle, %0.2f offered",
                     ports, events_per_cycle, written_per_cycle, offered_per_cycle));

      if (events_per_cycle < 0.99 || written_per_cycle < 0.97 * offered_per_cycle) begin
        $display("MISS %0d ports bursting accept %0.2f events per cycle and write %0.2f of %0.2f words per cycle",
                 ports, events_per_cycle, written_per_cycle, offered_per_cycle);
      end

      #(200ns);

      if (ports == 2) begin
        latency_limit_ns = 0.0;
      end
    end

    print_figure("port_events_per_cycle", port_figure, 1.0);
    wait_drain_empty();

    // Eight ports backlogged
    start_traffic_all(TRAFFIC_FULL, -1, 0);
    repeat (100) @(posedge trc_clk);
    beats_start = beats_drained;
    start_at = $realtime;
    repeat (800) @(posedge trc_clk);
    drain_figure = real'(2 * (beats_drained - beats_start)) / (($realtime - start_at) / (trc_period_ns * 1ns));
    repeat (1000) @(posedge trc_clk);
    stop_traffic_all();
    beats_start = beats_drained;
    start_at = $realtime;
    repeat (600) @(posedge trc_clk);
    note($sformatf("drain alone from a full buffer: %0.2f words per cycle",
                   real'(2 * (beats_drained - beats_start)) / (($realtime - start_at) / (trc_period_ns * 1ns))));
    settle();
    check_delivered($realtime, "stop mode under full load");

    // Wrap mode loses lines, so every stream may show gaps from here
    for (int p = 0; p < NUM_PORTS; p++) begin
      lossy_begin(p);
    end

    sequence_gaps_allowed = 1'b1;
    gap_words_allowed = 1'b1;
    gaps_start = gap_words;
    reg_write(TOP_CTRL, CTRL_CAPTURE | CTRL_DRAIN | CTRL_WRAP);

    // Eight ports backlogged in wrap mode
    start_traffic_all(TRAFFIC_FULL, -1, 0);
    wrap_write_rate(4, write_figure, events);

    // Every backlogged port is granted within two cycles, so the eight share
    // the writer evenly.
    share_min = events[0];
    share_max = share_min;

    for (int p = 1; p < NUM_PORTS; p++) begin
      if (events[p] < share_min) begin
        share_min = events[p];
      end

      if (events[p] > share_max) begin
        share_max = events[p];
      end
    end

    note($sformatf("eight ports backlogged in wrap mode: %0d to %0d events per port", share_min, share_max));

    if (share_min * 10 < share_max * 7) begin
      fail($sformatf("backlogged ports shared the writer unevenly, %0d to %0d events", share_min, share_max));
    end
    print_figure("write_words_per_cycle", write_figure, 4.0);
    print_figure("drain_words_per_cycle", drain_figure, 2.0);

    stop_traffic_all();
    wait_drain_empty();

    // Four ports backlogged in wrap mode
    // The other ports stay quiet from an empty buffer on.
    /*verilator unroll_disable*/
    for (int p = 0; p < BURST_PORTS; p++) begin
      start_traffic(p, TRAFFIC_FULL, -1, 0);
    end

    wrap_write_rate(8, four_figure, events);
    total = 0;

    for (int p = 0; p < BURST_PORTS; p++) begin
      total += events[p];
    end

    for (int p = 0; p < BURST_PORTS; p++) begin
      note($sformatf("four ports backlogged in wrap mode: port %0d took %0.1f%% of the events", p,
                     100.0 * real'(events[p]) / real'(total)));
    end

    note($sformatf("four ports backlogged in wrap mode: %0.3f words written per cycle", four_figure));
    print_figure("four_port_words_per_cycle", four_figure, 4.0);

    if (real'(longint'(four_figure * 100.0)) / 100.0 < 4.0) begin
      fail($sformatf("four backlogged ports wrote %0.3f words per cycle, not 4.00", four_figure));
    end

    stop_traffic_all();
    wait_drain_empty();

    // Gap lines of both wrap phases
    reg_read(TOP_LOST_LINES, lost_lines);
    note($sformatf("wrap phases: LOST_LINES %0d, %0d gap lines", lost_lines, (gap_words - gaps_start) / 4));
    check_gap_lines("wrap phases", lost_lines, (gap_words - gaps_start) / 4, 0);

    reg_write(TOP_CTRL, CTRL_CAPTURE | CTRL_DRAIN);
    reg_write(TOP_CLEAR, 32'h1);

    for (int p = 0; p < NUM_PORTS; p++) begin
      restart_port(p);
    end

    sequence_gaps_allowed = 1'b0;
    gap_words_allowed = 1'b0;

    // Four ports backlogged in stop mode, each port's words
    port_write_rates(BURST_PORTS, port_rate);

    for (int p = 0; p < NUM_PORTS; p++) begin
      if (p < BURST_PORTS) begin
        note($sformatf("four ports backlogged: port %0d writes %0.3f words per cycle", p, port_rate[p]));
      end

      // One grant per port and cycle at most, so four words per cycle need
      // every port at one. The reads of the window pointers leave about 0.3%.
      if (p < BURST_PORTS && port_rate[p] < 0.99) begin
        fail($sformatf("port %0d of four backlogged ports wrote %0.3f words per cycle", p, port_rate[p]));
      end

      if (p >= BURST_PORTS && port_rate[p] != 0.0) begin
        fail($sformatf("idle port %0d has words in the four-port window", p));
      end
    end

    wait_drain_empty();
    start_traffic_all(TRAFFIC_MIXED, 60, 2);
    wait_sources_done();
    final_checks(1'b0);
  endtask

  task automatic test_cases();
    string names [4];

    names[0] = "filter_pairs";
    names[1] = "compression";
    names[2] = "sync_interval";
    names[3] = "all_ports";

    /*verilator unroll_disable*/
    foreach (names[i]) begin
      run_case(names[i]);
    end
  endtask

  logic [43:0] case_cfg [0:4095];
  logic [135:0] case_stim [0:4095];
  logic [135:0] case_expect [0:4095];

  function automatic bit file_exists(string path);
    int fd;

    fd = $fopen(path, "r");

    if (fd == 0) begin
      return 1'b0;
    end

    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic run_case(string name);
    string base;
    int cfg_lines;
    int stim_lines;
    int expect_lines;
    int p;
    int remaining;
    stimulus_t item;
    case_entry_t entry;

    base = {"tests/cases/", name};

    if (!file_exists({base, ".cfg.hex"}) || !file_exists({base, ".stim.hex"}) || !file_exists({base, ".expect.hex"})) begin
      fail($sformatf("case %s is missing from tests/cases", name));
      return;
    end

    for (int i = 0; i < 4096; i++) begin
      case_cfg[i] = 44'd0;
      case_stim[i] = 136'd0;
      case_expect[i] = 136'd0;
    end

    $readmemh({base, ".cfg.hex"}, case_cfg);
    $readmemh({base, ".stim.hex"}, case_stim);
    $readmemh({base, ".expect.hex"}, case_expect);
    cfg_lines = int'(case_cfg[0]);
    stim_lines = int'(case_stim[0]);
    expect_lines = int'(case_expect[0]);

    if (cfg_lines < 1 || cfg_lines > 4095 || stim_lines > 4095 || expect_lines > 4095) begin
      fail($sformatf("case %s has bad line counts %0d %0d %0d", name, cfg_lines, stim_lines, expect_lines));
      return;
    end

    note($sformatf("case %s: %0d writes, %0d events, %0d kept", name, cfg_lines, stim_lines, expect_lines));
    reset_all();
    drain_mode = DRAIN_ON;

    /*verilator unroll_disable*/
    for (int i = 1; i <= cfg_lines; i++) begin
      reg_write(case_cfg[i][43:32], case_cfg[i][31:0]);
    end

    if ((top_ctrl & CTRL_DRAIN) == 0) begin
      reg_write(TOP_CTRL, top_ctrl | CTRL_DRAIN);
    end

    /*verilator unroll_disable*/
    for (int i = 1; i <= expect_lines; i++) begin
      p = int'(case_expect[i][135:132]);
      entry.kind = case_expect[i][131:128];
      entry.bits = case_expect[i][127:0];
      case_queue[p].push_back(entry);
    end

    case_active = 1'b1;

    /*verilator unroll_disable*/
    for (int i = 1; i <= stim_lines; i++) begin
      p = int'(case_stim[i][135:132]);
      item.gap = {4'd0, case_stim[i][131:128]};
      item.bits = case_stim[i][127:0];
      source_queue[p].push_back(item);
    end

    wait_sources_done();
    settle();
    check_delivered($realtime, {"case ", name});

    /*verilator unroll_disable*/
    for (int i = 0; i < NUM_PORTS; i++) begin
      remaining = case_queue[i].size();

      if (remaining > 0) begin
        fail($sformatf("case %s: port %0d is missing %0d expected events, first %h", name, i, remaining,
                       case_queue[i][0].bits));
      end
    end

    case_active = 1'b0;
  endtask

  // RESET CONTROL
  task automatic src_reset_assert(int p);
    lossy_begin(p);
    src_rst_n[p] = 1'b0;
    src_in_reset[p] = 1'b1;
    src_reset_since[p] = $realtime;
    reset_activity_at = $realtime;
    clear_port_config(p);
    accepted_since_reset[p] = 0;
    kept_since_reset[p] = 0;
    kept_uncertain[p] = 1'b0;
  endtask

  // The port comes back disabled, so nothing it accepts from here on is kept
  // until software enables it again.
  task automatic src_reset_release(int p);
    src_rst_n[p] = 1'b1;
    src_in_reset[p] = 1'b0;
    src_release_at[p] = $realtime;
    reset_activity_at = $realtime;
    lossy[p] = 1'b0;
    queue_ready_check(p, src_release_at[p]);
  endtask

  // RELEASE CHECKS
  // The simulator (Verilator 5.046) keeps a variable that an event control
  // reads in one static copy, even an automatic one inside a fork, so forked
  // waits on src_clk[p] all followed the last port and shared one cycle count.
  // Each port counts its own edges instead, and a release only queues the
  // edge by which src_ready must have risen.
  typedef struct {
    longint due_edge;
    realtime released;
  } ready_check_t;

  longint src_edges [NUM_PORTS] = '{default: 0};
  ready_check_t ready_checks [NUM_PORTS][$];

  function automatic void queue_ready_check(int p, realtime released);
    ready_check_t check;

    check.due_edge = src_edges[p] + RELEASE_READY_CYCLES;
    check.released = released;
    ready_checks[p].push_back(check);
  endfunction

  function automatic void check_ready_after_release(int p, realtime released);
    if (ready_seen_at[p] <= released && src_rst_n[p] && !trc_in_reset) begin
      fail($sformatf("src_ready%0d did not rise within %0d src_clk cycles after a reset", p, RELEASE_READY_CYCLES));
    end
  endfunction

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_ready_check
    ready_check_t due;

    always @(posedge src_clk[p]) begin
      src_edges[p]++;

      if (ready_checks[p].size() != 0 && ready_checks[p][0].due_edge <= src_edges[p]) begin
        #(0.1ns);

        while (ready_checks[p].size() != 0 && ready_checks[p][0].due_edge <= src_edges[p]) begin
          due = ready_checks[p].pop_front();
          check_ready_after_release(p, due.released);
        end
      end
    end
  end

  // Events inside a port pipeline that the trc reset empties may or may not
  // be counted as kept.
  task automatic trc_reset_assert();
    for (int p = 0; p < NUM_PORTS; p++) begin
      lossy_begin(p);
      kept_uncertain[p] = 1'b1;
    end

    // The window counts from the fall at the pin, so a call while the pin is
    // already low keeps the earlier time.
    if (trc_rst_n !== 1'b0) begin
      trc_reset_since = $realtime;
    end

    trc_rst_n = 1'b0;
    trc_in_reset = 1'b1;
    reset_activity_at = $realtime;
    decoder_reset();
    top_ctrl = 32'd0;
  endtask

  // Every port keeps its configuration and restarts with a sync, so events
  // accepted after the release must all arrive.
  task automatic trc_reset_release();
    trc_rst_n = 1'b1;
    trc_in_reset = 1'b0;
    trc_release_at = $realtime;
    reset_activity_at = $realtime;
    words_drained = 0;
    decoder_reset();

    for (int p = 0; p < NUM_PORTS; p++) begin
      if (!src_in_reset[p]) begin
        lossy[p] = 1'b0;
        queue_ready_check(p, trc_release_at);
      end
    end
  endtask

  task automatic ahb_reset_assert();
    hresetn = 1'b0;
    reset_activity_at = $realtime;
  endtask

  task automatic ahb_reset_release();
    hresetn = 1'b1;
    reset_activity_at = $realtime;
  endtask

  task automatic ts_reset_assert();
    ts_rst_n = 1'b0;
    reset_activity_at = $realtime;
  endtask

  task automatic ts_reset_release();
    ts_rst_n = 1'b1;
    reset_activity_at = $realtime;
  endtask

  task automatic recover_top();
    repeat (AHB_ERROR_END_CYCLES) @(posedge hclk);
    reg_write(TOP_CTRL, CTRL_CAPTURE | CTRL_DRAIN);
  endtask

  // Full-address events span words, so the reset falls inside a packet.
  task automatic pulse_port_reset(int p, real phase, real length_ns);
    logic [31:0] rdata;
    bit error;

    traffic_mode[p] = TRAFFIC_FULL;
    traffic_gap[p] = 0;
    traffic_left[p] = -1;
    #(150ns);

    @(posedge src_clk[p]);
    #(phase * src_period_ns * 1ns);
    src_reset_assert(p);
    #(length_ns * 0.5 * 1ns);
    expect_error(port_address(p, PORT_CTRL), 1'b0, SIZE_WORD, "read of a port in reset");
    #(length_ns * 0.5 * 1ns);
    @(posedge src_clk[p]);
    #(0.3 * src_period_ns * 1ns);
    src_reset_release(p);

    @(posedge hclk);
    #(0.2ns);
    reg_access(port_address(p, PORT_MATCH + 8 * 3 + 3), 1'b1, 32'h0000_5A5A, SIZE_WORD, rdata, error);

    if (!error) begin
      expect_read(port_address(p, PORT_MATCH + 8 * 3 + 3), 32'h0000_5A5A,
                  "match register written in the first cycle after src reset");
    end

    repeat (RELEASE_READY_CYCLES) @(posedge src_clk[p]);
    traffic_mode[p] = TRAFFIC_OFF;
    wait (!source_busy[p]);
    expect_read(port_address(p, PORT_CTRL), 32'd0, "port CTRL after src reset");
    expect_read(port_address(p, PORT_MATCH), 32'd0, "port match register after src reset");
    expect_read(port_address(p, PORT_EVENTS), 32'(accepted_since_reset[p]), "EVENTS after src reset");
    reg_write(port_address(p, PORT_CTRL), 32'h1);
  endtask

  task automatic pulse_trc_reset(real length_ns);
    logic [31:0] rdata;
    bit error;
    int mode;

    mode = drain_mode;
    drain_mode = DRAIN_ON;
    trc_reset_assert();
    #(length_ns * 0.5 * 1ns);
    expect_error(TOP_CTRL, 1'b0, SIZE_WORD, "read of CTRL during trc reset");
    expect_error(port_address(1, PORT_CTRL), 1'b0, SIZE_WORD, "read of a port register during trc reset");
    expect_read(TOP_ID, ID_VALUE, "ID during trc reset");
    #(length_ns * 0.5 * 1ns);
    @(posedge trc_clk);
    #(0.4ns);
    trc_reset_release();

    @(posedge hclk);
    #(0.2ns);
    reg_access(TOP_CTRL, 1'b1, CTRL_CAPTURE | CTRL_DRAIN, SIZE_WORD, rdata, error);

    if (!error) begin
      expect_read(TOP_CTRL, CTRL_CAPTURE | CTRL_DRAIN, "CTRL written in the first cycle after trc reset");
    end

    recover_top();
    drain_mode = mode;
  endtask

  // A configuration write is left pending while hresetn falls; the register
  // must then hold either its old or its new value.
  task automatic pulse_ahb_reset(int p, real delay_ns, real length_ns, bit first_cycle_checks);
    logic [31:0] rdata;
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit error;
    int index;

    index = PORT_MATCH + 8 * 3 + 1;
    reg_read(port_address(p, index), old_value);
    new_value = ~old_value ^ 32'h0F0F_0000;

    fork
      reg_access(port_address(p, index), 1'b1, new_value, SIZE_WORD, rdata, error);

      begin
        @(posedge hclk);
        #(delay_ns * 1ns);
        ahb_reset_assert();
        #(length_ns * 1ns);
        ahb_reset_release();
      end
    join

    if (first_cycle_checks) begin
      @(posedge hclk);
      #(0.2ns);
      reg_read(TOP_CTRL, rdata);

      if (rdata != top_ctrl) begin
        fail($sformatf("CTRL read in the first cycle after hresetn gives %h, expected %h", rdata, top_ctrl));
      end
    end

    reg_read(port_address(p, index), rdata);

    if (rdata != old_value && rdata != new_value) begin
      fail($sformatf("port %0d register %0h reads %h after hresetn, neither %h nor %h", p, index, rdata, old_value,
                     new_value));
    end

    port_cfg[p] = config_after_write(port_cfg[p], index, rdata);
  endtask

  task automatic pulse_ts_reset(real length_ns, bit first_cycle_checks);
    logic [31:0] time_value;

    @(posedge ts_clk);
    #(3.7ns);
    ts_reset_assert();

    if (first_cycle_checks) begin
      #(40ns);
      expect_read(TOP_TIME_LO, 32'd0, "TIME_LO during ts reset");
      #((length_ns - 40.0) * 1ns);
    end else begin
      #(length_ns * 1ns);
    end

    ts_reset_release();

    if (first_cycle_checks) begin
      @(posedge hclk);
      #(0.2ns);
      reg_read(TOP_TIME_LO, time_value);

      if (time_value > 32'd3) begin
        fail($sformatf("TIME_LO reads %0d just after ts reset", time_value));
      end
    end
  endtask

  task automatic test_resets();
    reset_all();
    drain_mode = DRAIN_RANDOM;
    drain_percent = 80;
    bring_up(CTRL_CAPTURE | CTRL_DRAIN);
    start_traffic_all(TRAFFIC_MIXED, -1, 6);
    #(500ns);

    /*verilator unroll_disable*/
    for (int p = 0; p < NUM_PORTS; p++) begin
      pulse_port_reset(p, 0.1 + 0.1 * p, RESET_LONG_NS);
      traffic_mode[p] = TRAFFIC_MIXED;
      traffic_gap[p] = 6;
      #(100ns);
    end

    pulse_trc_reset(RESET_LONG_NS);
    #(400ns);
    pulse_ahb_reset(2, 1.3, RESET_LONG_NS, 1'b1);
    #(300ns);
    pulse_ts_reset(RESET_LONG_NS, 1'b1);
    #(600ns);

    // The second restart lands on a time that the 8-bit delta could still
    // reach, so only the restart itself calls for the sync.
    stop_traffic_all();
    #(100ns);
    pulse_ts_reset(TS_RESET_MIN_NS, 1'b0);
    #(60ns);
    send_marker_events(16'h5E01);
    #(40ns);
    pulse_ts_reset(TS_RESET_MIN_NS, 1'b0);

    for (int p = 0; p < NUM_PORTS; p++) begin
      sync_due[p] = 1'b1;
    end

    #(250ns);
    send_marker_events(16'h5E02);
    final_checks(1'b0);
  endtask

  task automatic send_marker_events(logic [15:0] code);
    stimulus_t item;

    /*verilator unroll_disable*/
    for (int p = 0; p < NUM_PORTS; p++) begin
      item.gap = 8'd0;
      item.bits = {code, 8'h5E, 8'(p), 32'h0000_1000, 8'hE0 | 8'(p), 56'(serial[p])};
      serial[p]++;
      source_queue[p].push_back(item);
    end

    wait_sources_done();
  endtask

  // Resets at their minimum lengths from a random state. Each assertion is
  // placed at a stepped offset from the start of a partition register write,
  // which crosses hclk, trc_clk and src_clk, while the ports keep popping.
  task automatic test_reset_min();
    int kind;
    int p;
    int target;
    real offset;
    real length;
    logic [31:0] rdata;
    logic [31:0] before_value;
    logic [31:0] value;
    bit error;

    reset_all(TS_RESET_MIN_NS);
    drain_mode = DRAIN_RANDOM;
    drain_percent = 70;
    bring_up(CTRL_CAPTURE | CTRL_DRAIN);
    start_traffic_all(TRAFFIC_MIXED, -1, 3);
    #((300 + $urandom_range(0, 700)) * 1ns);

    /*verilator unroll_disable*/
    for (int k = 0; k < 48; k++) begin
      kind = k % 3;
      p = (k * 3 + seed) % NUM_PORTS;
      offset = real'(((k / 3) * 2 + seed) % 32) + 0.05;
      target = PORT_MATCH + 8 * 3 + 2;
      value = $urandom;
      reg_read(port_address(p, target), before_value);

      case (kind)
        0: length = SRC_RESET_MIN_NS;
        1: length = TRC_RESET_MIN_NS;
        default: length = AHB_RESET_MIN_NS;
      endcase

      fork
        reg_access(port_address(p, target), 1'b1, value, SIZE_WORD, rdata, error);

        begin
          @(posedge hclk);
          #(offset * 1ns);

          case (kind)
            0: src_reset_assert(p);
            1: trc_reset_assert();
            default: ahb_reset_assert();
          endcase

          #(length * 1ns);

          case (kind)
            0: src_reset_release(p);
            1: trc_reset_release();
            default: ahb_reset_release();
          endcase
        end
      join

      case (kind)
        0: begin
          repeat (RELEASE_READY_CYCLES) @(posedge src_clk[p]);
          expect_read(port_address(p, target), 32'd0, "match register after a minimum src reset");
          reg_write(port_address(p, PORT_CTRL), 32'h1);
        end

        1: begin
          recover_top();
        end

        default: begin
          repeat (AHB_RELEASE_HOLD_CYCLES) @(posedge hclk);
        end
      endcase

      if (kind != 0) begin
        reg_read(port_address(p, target), rdata);

        if (rdata != before_value && rdata != value) begin
          fail($sformatf("port %0d register %0h reads %h after a reset during its write, neither %h nor %h", p,
                         target, rdata, before_value, value));
        end

        port_cfg[p] = config_after_write(port_cfg[p], target, rdata);
      end

      if (k % 12 == 11) begin
        pulse_ts_reset(TS_RESET_MIN_NS, 1'b0);
      end

      #((100 + $urandom_range(0, 150)) * 1ns);
    end

    // Port reset across a pop
    /*verilator unroll_disable*/
    for (int k = 0; k < 8; k++) begin
      p = (k + seed) % NUM_PORTS;
      @(posedge trc_clk);
      #((0.02 + (k + 0.5 * (seed % 2)) * trc_period_ns / 8.0) * 1ns);
      src_reset_assert(p);
      #(SRC_RESET_MIN_NS * 1ns);
      src_reset_release(p);
      repeat (RELEASE_READY_CYCLES) @(posedge src_clk[p]);
      reg_write(port_address(p, PORT_CTRL), 32'h1);
      #(80ns);
    end

    // All resets together
    /*verilator unroll_disable*/
    for (int i = 0; i < NUM_PORTS; i++) begin
      src_reset_assert(i);
    end

    trc_reset_assert();
    ahb_reset_assert();
    ts_reset_assert();
    #(TS_RESET_MIN_NS * 1ns);
    ts_reset_release();
    ahb_reset_release();
    trc_reset_release();

    /*verilator unroll_disable*/
    for (int i = 0; i < NUM_PORTS; i++) begin
      src_reset_release(i);
    end

    repeat (AHB_RELEASE_HOLD_CYCLES) @(posedge hclk);
    recover_top();
    enable_ports();
    #(800ns);
    final_checks(1'b0);
  endtask

  task automatic fill_level(int target, real timeout_ns);
    logic [31:0] level;
    realtime start;

    start = $realtime;

    while (1) begin
      reg_read(TOP_LEVEL, level);

      if (int'(level) >= target) begin
        return;
      end

      if ($realtime - start > timeout_ns * 1ns) begin
        fail($sformatf("LEVEL reached only %0d of %0d", level, target));
        return;
      end

      #(20ns);
    end
  endtask

  task automatic test_wrap();
    logic [31:0] status;
    logic [31:0] lost_lines;
    logic [31:0] previous_lost;
    longint beats_start;
    longint gaps_start;
    realtime start_at;
    real drain_rate;
    stimulus_t item;
    int sent;
    longint gap_lines;
    longint first_cycle;
    longint data_start;
    real data_rate;

    reset_all();
    sequence_gaps_allowed = 1'b1;
    gap_words_allowed = 1'b1;
    drain_mode = DRAIN_RANDOM;
    drain_percent = 40;
    bring_up(CTRL_CAPTURE | CTRL_DRAIN | CTRL_WRAP);

    /*verilator unroll_disable*/
    for (int p = 0; p < NUM_PORTS; p++) begin
      lossy_begin(p);
    end

    // Saturated writer, slow drain
    start_traffic_all(TRAFFIC_FULL, -1, 0);
    #(2500ns);
    drain_mode = DRAIN_ON;
    repeat (50) @(posedge trc_clk);
    beats_start = beats_drained;
    start_at = $realtime;
    repeat (800) @(posedge trc_clk);
    drain_rate = real'(2 * (beats_drained - beats_start)) / (($realtime - start_at) / (trc_period_ns * 1ns));
    note($sformatf("wrap mode, buffer full: %0.2f words drained per cycle", drain_rate));

    if (drain_rate < 1.0) begin
      fail($sformatf("drain locked out in wrap mode at %0.2f words per cycle", drain_rate));
    end else if (drain_rate < 1.95) begin
      $display("MISS wrap drain rate %0.2f words per cycle", drain_rate);
    end

    drain_mode = DRAIN_STOP;
    #(1000ns);
    read_status(status);
    reg_read(TOP_LOST_LINES, lost_lines);

    if (!status[STATUS_LOST] || lost_lines == 32'd0) begin
      fail($sformatf("no loss reported after overwriting, STATUS %h LOST_LINES %0d", status, lost_lines));
    end

    stop_traffic_all();
    drain_mode = DRAIN_ON;
    #(60ns);
    wait_drain_empty();
    reg_write(TOP_CLEAR, 32'h1);
    read_status(status);
    expect_read(TOP_LOST_LINES, 32'd0, "LOST_LINES after CLEAR");

    if (status[STATUS_LOST]) begin
      fail("lost flag still set after CLEAR");
    end

    /*verilator unroll_disable*/
    for (int p = 0; p < NUM_PORTS; p++) begin
      restart_port(p);
    end

    // One source overwrites eight lines, which its sequence cannot show. The
    // count moves in pushes, so the run stops at the first count of 8 or more.
    start_traffic(0, TRAFFIC_HIT, -1, 0);
    #(600ns);
    drain_mode = DRAIN_STOP;
    lossy_begin(0);
    fill_level(BUFFER_WORDS - 48, 8000.0);
    stop_traffic_all();
    #(100ns);
    reg_read(TOP_LOST_LINES, lost_lines);
    note($sformatf("one source filled the buffer in wrap mode, LOST_LINES %0d", lost_lines));
    sent = 0;

    // Events 40 cycles apart are closed one to a word, so a batch of four
    // fills exactly one line.
    while (lost_lines < 32'd8 && sent < 400) begin
      /*verilator unroll_disable*/
      for (int i = 0; i < 4; i++) begin
        item.gap = 8'd40;
        item.bits = {16'h0C00, 8'hA0, 8'd0, 32'h0001_0000, 8'hE0, 56'(sent)};
        source_queue[0].push_back(item);
        sent++;
      end

      wait_sources_done();
      #(80ns);
      previous_lost = lost_lines;
      reg_read(TOP_LOST_LINES, lost_lines);

      if (lost_lines > previous_lost + 1) begin
        note($sformatf("LOST_LINES went from %0d to %0d after one line of four single-word events", previous_lost,
                       lost_lines));
      end
    end

    if (lost_lines < 32'd8) begin
      fail($sformatf("LOST_LINES reached only %0d", lost_lines));
    end

    gaps_start = gap_words;
    drain_mode = DRAIN_ON;
    wait_drain_empty();

    if (gap_words - gaps_start != 4) begin
      fail($sformatf("%0d gap words drained after eight lost lines of one source, expected one line of 4",
                     gap_words - gaps_start));
    end

    // Four ports backlogged, then eight, at each start offset
    // With four ports backlogged the two round-robin sequences can settle so
    // that some ports write only lines that the drain skips, one line at a
    // time. The start offset moves that lock and the phase at which it ends.
    /*verilator unroll_disable*/
    for (int p = 0; p < NUM_PORTS; p++) begin
      lossy_begin(p);
    end

    drain_mode = DRAIN_ON;

    /*verilator unroll_disable*/
    for (int offset = 0; offset <= 40; offset += 4) begin
      reg_write(TOP_CLEAR, 32'h1);
      reg_write(TOP_CTRL, CTRL_CAPTURE | CTRL_DRAIN | CTRL_WRAP);
      gaps_start = gap_words;
      repeat (offset) @(posedge trc_clk);

      /*verilator unroll_disable*/
      for (int p = 0; p < BURST_PORTS; p++) begin
        start_traffic(p, TRAFFIC_FULL, -1, 0);
      end

      repeat (3400) @(posedge trc_clk);
      start_traffic_all(TRAFFIC_FULL, -1, 0);
      first_cycle = trc_cycles;
      data_start = words_drained - gap_words - padding_words;
      repeat (3400) @(posedge trc_clk);
      data_rate = real'(words_drained - gap_words - padding_words - data_start) / real'(trc_cycles - first_cycle);
      stop_traffic_all();
      wait_drain_empty();

      reg_read(TOP_LOST_LINES, lost_lines);
      gap_lines = (gap_words - gaps_start) / 4;
      note($sformatf("wrap offset %0d: LOST_LINES %0d, %0d gap lines, %0.3f data words per cycle with eight ports",
                     offset, lost_lines, gap_lines, data_rate));
      check_gap_lines($sformatf("wrap offset %0d", offset), lost_lines, gap_lines, 8);
    end

    /*verilator unroll_disable*/
    for (int p = 0; p < NUM_PORTS; p++) begin
      restart_port(p);
    end

    gap_words_allowed = 1'b0;
    reg_write(TOP_CLEAR, 32'h1);
    reg_write(TOP_CTRL, CTRL_CAPTURE | CTRL_DRAIN);
    sequence_gaps_allowed = 1'b0;
    start_traffic_all(TRAFFIC_MIXED, 40, 3);
    wait_sources_done();
    final_checks(1'b0);
  endtask

  // GAP LINE COUNT
  // Events further apart than the idle close time are closed one to a word.
  longint gap_event_serial = 0;
  realtime source_edge_at = 0;   // last src_clk0 edge
  longint push_reference = -1;   // launch cycle of the last steered push

  always @(posedge src_clk[0]) begin
    source_edge_at = $realtime;
  end

  function automatic void queue_single_word(int p, int gap);
    stimulus_t item;

    gap_event_serial++;
    item.gap = 8'(gap);
    item.bits = {16'h0C00, 8'hA0, 8'(p), 32'h0001_0000, 8'hE0 | 8'(p), 56'(gap_event_serial)};
    source_queue[p].push_back(item);
  endfunction

  // Queues a word on port 0 at a trc_clk edge of the given parity whose next
  // src_clk0 edge follows 0.30 to 0.36 ns later. The crossing then sees the
  // same phase to within 60 ps, so every word launched this way takes the
  // same number of cycles to its grant.
  task automatic launch_word(int parity, output longint launch_cycle);
    realtime edge_at;
    realtime next_source;

    forever begin
      @(posedge trc_clk);
      edge_at = $realtime;
      #(0.01ns);
      next_source = (source_edge_at > edge_at) ? source_edge_at : source_edge_at + src_period_ns * 1ns;

      if (int'(trc_cycles % 2) == parity && next_source - edge_at >= 0.30ns && next_source - edge_at < 0.36ns) begin
        queue_single_word(0, 0);
        launch_cycle = trc_cycles;
        return;
      end
    end
  endtask

  // One push of the wanted lines. Ports 1 to 3 bring the writer to the first
  // word of line D + 512, and port 0 writes that word. By the push rule (D to
  // L - 511 when L[0] equals the phase, else to L - 510) a push moves two
  // lines exactly when an even number of cycles separates its grant from the
  // grant of the last push, if no line was read in between. Without such a
  // push the lines are not chosen.
  task automatic push_steered(int lines, output int moved);
    logic [31:0] write_pointer;
    logic [31:0] drain_pointer;
    logic [31:0] lost_before;
    logic [31:0] lost_after;
    logic [11:0] push_word;
    int words;
    int parity;
    longint launch_cycle;

    reg_read(TOP_WRITE_PTR, write_pointer);
    reg_read(TOP_DRAIN_PTR, drain_pointer);
    push_word = {drain_pointer[9:0] + 10'd512, 2'b00};
    words = int'(12'(push_word - write_pointer[11:0]));

    /*verilator unroll_disable*/
    for (int i = 0; i < words; i++) begin
      queue_single_word(1 + i % 3, 40);
    end

    wait_sources_done();
    #(80ns);
    reg_read(TOP_WRITE_PTR, write_pointer);
    reg_read(TOP_LOST_LINES, lost_before);

    if (write_pointer[11:0] != push_word) begin
      fail($sformatf("writer at word %0d before a push, expected %0d", write_pointer[11:0], push_word));
    end

    parity = (push_reference < 0) ? 0 : (int'(push_reference % 2) ^ ((lines == 1) ? 1 : 0));
    launch_word(parity, launch_cycle);
    wait_sources_done();
    #(80ns);
    reg_read(TOP_LOST_LINES, lost_after);
    moved = int'(lost_after) - int'(lost_before);

    if (moved < 1 || moved > 2 || (push_reference >= 0 && moved != lines)) begin
      fail($sformatf("the word at %0d pushed %0d lines, %0s", push_word, moved,
                     (push_reference < 0) ? "expected 1 or 2" : $sformatf("steered to %0d", lines)));
    end

    push_reference = launch_cycle;
  endtask

  // Steered pushes of one line until LOST_LINES reads the target
  task automatic skip_lines(int target, output int reached);
    logic [31:0] lost_lines;
    int moved;
    int pushes;

    reg_read(TOP_LOST_LINES, lost_lines);
    reached = int'(lost_lines);
    pushes = 0;

    /*verilator unroll_disable*/
    while (reached < target && pushes < 16) begin
      push_steered(1, moved);
      reg_read(TOP_LOST_LINES, lost_lines);
      reached = int'(lost_lines);
      pushes++;
    end

    if (reached != target) begin
      fail($sformatf("LOST_LINES reads %0d after steered pushes to %0d", reached, target));
    end
  endtask

  // From an empty buffer with CTRL.drain 0 to a few lines short of the first
  // push. A full-address event of 139 bits takes about 1.17 words. The ports
  // then restart, so that each sends its sync now and none falls due later.
  task automatic fill_buffer();
    logic [31:0] level;
    logic [31:0] lost_lines;
    int events;

    /*verilator unroll_disable*/
    for (int p = 0; p < BURST_PORTS; p++) begin
      start_traffic(p, TRAFFIC_FULL, -1, 0);
    end

    fill_level(1536, 5000.0);
    stop_traffic_all();
    #(100ns);
    reg_read(TOP_LEVEL, level);
    events = (1980 - int'(level)) * 100 / (117 * BURST_PORTS);

    if (events > 0) begin
      /*verilator unroll_disable*/
      for (int p = 0; p < BURST_PORTS; p++) begin
        start_traffic(p, TRAFFIC_FULL, events, 0);
      end

      wait_sources_done();
      #(100ns);
    end

    /*verilator unroll_disable*/
    for (int p = 0; p < BURST_PORTS; p++) begin
      restart_port(p);
      lossy_begin(p);
      queue_single_word(p, 0);
    end

    wait_sources_done();
    #(80ns);
    reg_read(TOP_LEVEL, level);
    reg_read(TOP_LOST_LINES, lost_lines);

    if (lost_lines != 32'd0) begin
      fail($sformatf("the fill pushed the drain line, LEVEL %0d LOST_LINES %0d", level, lost_lines));
    end
  endtask

  // A trc_clk reset clears the count, and CLEAR does not. The first lines
  // after the reset are overwritten, so no source is held to start at
  // sequence 0.
  task automatic gap_case_start();
    reset_all();
    bring_up(CTRL_CAPTURE | CTRL_WRAP);

    /*verilator unroll_disable*/
    for (int p = 0; p < NUM_PORTS; p++) begin
      lossy_begin(p);
      decode_started[p] = 1'b1;
    end

    reg_write(TOP_CLEAR, 32'h1);
    push_reference = -1;
    fill_buffer();
  endtask

  // Drains to empty with the sources quiet. A due gap line comes after the
  // lines already read and ahead of every other line.
  task automatic drain_gap_lines(string where, int expected_lines, int lines_held);
    longint gaps_start;
    longint words_start;
    longint gap_lines;

    #(200ns);
    gaps_start = gap_words;
    words_start = words_drained;
    drain_mode = DRAIN_ON;
    reg_write(TOP_CTRL, CTRL_CAPTURE | CTRL_WRAP | CTRL_DRAIN);
    wait_drain_empty();
    gap_lines = (gap_words - gaps_start) / 4;
    note($sformatf("%s: %0d gap lines in %0d words", where, gap_lines, words_drained - words_start));

    if (gap_lines != longint'(expected_lines)) begin
      fail($sformatf("%s: %0d gap lines drained, expected %0d", where, gap_lines, expected_lines));
    end else if (gap_lines > 0 && gap_line_at != words_start + 4 * longint'(lines_held) + 1) begin
      fail($sformatf("%s: gap line after %0d words, expected after %0d", where, gap_line_at - words_start - 1,
                     4 * lines_held));
    end
  endtask

  task automatic test_gap_count();
    int reached;
    int moved;
    int first_lines;
    int later_lines;
    int lines_read;
    logic [31:0] lost_lines;
    logic [31:0] drain_start;
    logic [31:0] drain_end;
    realtime start;

    sequence_gaps_allowed = 1'b1;
    gap_words_allowed = 1'b1;
    drain_mode = DRAIN_ON;

    // Seven lines skipped
    gap_case_start();
    skip_lines(7, reached);
    drain_gap_lines($sformatf("LOST_LINES %0d", reached), 0, 0);

    // Seven lines and a push of one
    gap_case_start();
    skip_lines(7, reached);
    push_steered(1, moved);
    drain_gap_lines($sformatf("LOST_LINES %0d and a push of %0d", reached, moved), 1, 0);

    // Seven lines and a push of two
    gap_case_start();
    skip_lines(7, reached);
    push_steered(2, moved);
    drain_gap_lines($sformatf("LOST_LINES %0d and a push of %0d", reached, moved), 1, 0);

    // Long overwrite with CTRL.drain 0
    gap_case_start();

    /*verilator unroll_disable*/
    for (int p = 0; p < BURST_PORTS; p++) begin
      start_traffic(p, TRAFFIC_FULL, -1, 0);
    end

    start = $realtime;
    lost_lines = 32'd0;

    /*verilator unroll_disable*/
    while (lost_lines < 32'd100 && $realtime - start < 5000ns) begin
      #(20ns);
      reg_read(TOP_LOST_LINES, lost_lines);
    end

    stop_traffic_all();
    #(100ns);
    reg_read(TOP_LOST_LINES, lost_lines);

    if (lost_lines < 32'd100) begin
      fail($sformatf("LOST_LINES reached only %0d of 100", lost_lines));
    end

    drain_gap_lines($sformatf("LOST_LINES %0d", lost_lines), 1, 0);

    // CLEAR between the pushes
    gap_case_start();
    skip_lines(5, first_lines);
    reg_write(TOP_CLEAR, 32'h1);
    expect_read(TOP_LOST_LINES, 32'd0, "LOST_LINES after CLEAR");
    skip_lines(8 - first_lines, later_lines);
    drain_gap_lines($sformatf("%0d lines, CLEAR, LOST_LINES %0d", first_lines, later_lines), 1, 0);

    // Stop mode between the pushes
    gap_case_start();
    skip_lines(5, first_lines);
    reg_write(TOP_CTRL, CTRL_CAPTURE);
    reg_write(TOP_CTRL, CTRL_CAPTURE | CTRL_WRAP);
    skip_lines(8, reached);
    drain_gap_lines($sformatf("%0d lines, stop mode, LOST_LINES %0d", first_lines, reached), 1, 0);

    // Line reads between the pushes
    // With drain_ready low the drain reads lines only up to its beat credit.
    // The reads move the drain line, so the next push is not steered.
    gap_case_start();
    skip_lines(5, first_lines);
    reg_read(TOP_DRAIN_PTR, drain_start);
    drain_mode = DRAIN_STOP;
    repeat (4) @(posedge trc_clk);
    reg_write(TOP_CTRL, CTRL_CAPTURE | CTRL_WRAP | CTRL_DRAIN);
    reg_write(TOP_CTRL, CTRL_CAPTURE | CTRL_WRAP);
    reg_read(TOP_DRAIN_PTR, drain_end);
    lines_read = int'(10'(drain_end[9:0] - drain_start[9:0]));

    if (lines_read == 0) begin
      fail("the drain read no line with CTRL.drain 1");
    end

    push_reference = -1;
    skip_lines(8, reached);
    drain_gap_lines($sformatf("%0d lines, %0d read, LOST_LINES %0d", first_lines, lines_read, reached), 1,
                    lines_read);

    // Stop-mode traffic from a trc_clk reset decodes in full
    reset_all();
    sequence_gaps_allowed = 1'b0;
    gap_words_allowed = 1'b0;
    bring_up(CTRL_CAPTURE | CTRL_DRAIN);
    start_traffic_all(TRAFFIC_MIXED, 40, 3);
    wait_sources_done();
    final_checks();
  endtask

  // The port fills a stop-mode buffer and is held back by its full FIFO. Its
  // kept events have left the input pair before each FLUSH write and only
  // dropped events follow, so all its words precede the padding, and the
  // committed pointer stays on the line boundary after flush done. One line
  // is drained close to the write, at an offset that steps by 0.25 ns, so
  // the request meets the short run of pipeline moves that the line allows
  // in each of its phases.
  task automatic flush_held_port(int p);
    stimulus_t item;
    realtime start;
    real offset_ns;
    longint accepted_start;
    logic [31:0] status;
    logic [31:0] pointer_done;
    logic [31:0] pointer_later;

    drain_mode = DRAIN_STOP;
    reg_write(TOP_CTRL, CTRL_CAPTURE | CTRL_DRAIN);
    reg_write_retry(port_address(p, PORT_MATCH + 3), 32'h4B45_0000);
    reg_write_retry(port_address(p, PORT_MASK + 3), 32'hFFFF_0000);
    reg_write_retry(port_address(p, PORT_CTRL), 32'h11);

    // Buffer nearly full
    /*verilator unroll_disable*/
    for (int q = 1; q <= 4; q++) begin
      start_traffic((p + q) % NUM_PORTS, TRAFFIC_FULL, -1, 0);
    end

    fill_level(BUFFER_WORDS - 300, 5000.0);
    stop_traffic_all();
    #(200ns);

    /*verilator unroll_disable*/
    for (int round = 0; round < 32; round++) begin
      // Kept events at the metered rate, then dropped ones
      accepted_start = accepted[p];

      for (int i = 0; i < 170; i++) begin
        serial[p]++;
        item.gap = 8'd0;
        item.bits = {(i < 130) ? 16'h4B45 : 16'h0B45, random_address(), 8'hD0 | 8'(p), 56'(serial[p])};
        source_queue[p].push_back(item);
      end

      drain_mode = DRAIN_PULSE;
      start = $realtime;

      while (accepted[p] - accepted_start < 132 && $realtime - start < 5000ns) begin
        @(posedge src_clk[p]);
      end

      if (accepted[p] - accepted_start < 132) begin
        fail($sformatf("port %0d took only %0d events at the metered drain rate", p, accepted[p] - accepted_start));
      end

      // One line near the request
      drain_mode = DRAIN_STOP;
      #(60ns);
      offset_ns = -4.0 + 0.25 * real'(round);

      fork
        begin
          if (offset_ns < 0.0) begin
            #(-offset_ns * 1ns);
          end

          reg_write(TOP_FLUSH, 32'h1);
        end
        begin
          if (offset_ns > 0.0) begin
            #(offset_ns * 1ns);
          end

          drain_beats = 2;
          drain_mode = DRAIN_BEATS;
          #(30ns);
          drain_mode = DRAIN_ON;
        end
      join

      start = $realtime;
      read_status(status);

      while (!status[STATUS_FLUSH_DONE] && $realtime - start < 3000ns) begin
        read_status(status);
      end

      drain_mode = DRAIN_STOP;
      reg_read(TOP_WRITE_PTR, pointer_done);
      #(100ns);
      reg_read(TOP_WRITE_PTR, pointer_later);

      if (!status[STATUS_FLUSH_DONE] || pointer_done[1:0] != 2'd0 || pointer_later != pointer_done) begin
        fail($sformatf("flush of port %0d held back by its FIFO: STATUS %h, WRITE_PTR %0d at done and %0d later", p,
                       status, pointer_done, pointer_later));
      end

      wait_sources_done();
    end

    drain_mode = DRAIN_ON;
    wait_drain_empty();
    reg_write_retry(port_address(p, PORT_CTRL), 32'h1);
  endtask

  task automatic test_flush();
    realtime done_at;
    realtime flush_at;
    stimulus_t item;
    logic [31:0] status;
    logic [31:0] pointer_before;
    logic [31:0] pointer_after;
    logic [31:0] port_status;
    longint delivered_before;
    longint closed_start [NUM_PORTS];

    reset_all();
    drain_mode = DRAIN_ON;
    bring_up(CTRL_CAPTURE | CTRL_DRAIN);

    // Packing without a close
    for (int p = 0; p < NUM_PORTS; p++) begin
      closed_start[p] = closed_words[p];
    end

    start_traffic_all(TRAFFIC_MIXED, 120, 2);
    wait_sources_done();
    #(150ns);
    flush_and_wait(done_at);
    wait_drain_empty();

    for (int p = 0; p < NUM_PORTS; p++) begin
      if (closed_words[p] - closed_start[p] > 2) begin
        fail($sformatf("port %0d closed %0d words early in one burst without flush or idle time", p,
                       closed_words[p] - closed_start[p]));
      end
    end

    // Idle close of single events
    item.gap = 8'd0;
    item.bits = {16'h1D1E, 48'h0000_0B00_0000, 64'hD6E0_0000_0000_0000};
    source_queue[6].push_back(item);
    wait_sources_done();
    #(150ns);
    reg_read(TOP_WRITE_PTR, pointer_before);

    /*verilator unroll_disable*/
    for (int i = 1; i <= 4; i++) begin
      item.gap = 8'd0;
      item.bits = {16'h1D1E, 48'h0000_0B00_0000, 64'hD6E0_0000_0000_0000 + 64'(i)};
      source_queue[6].push_back(item);
      wait_sources_done();
      #(10ns);
      reg_read(port_address(6, PORT_STATUS), port_status);

      if (!port_status[1]) begin
        fail($sformatf("port STATUS %h shows no open word just after an event", port_status));
      end

      #(150ns);
      reg_read(port_address(6, PORT_STATUS), port_status);

      if (port_status[1]) begin
        fail($sformatf("port STATUS %h still shows an open word after the idle time", port_status));
      end

      reg_read(TOP_WRITE_PTR, pointer_after);

      if (12'(pointer_after - pointer_before) != 12'(i)) begin
        fail($sformatf("WRITE_PTR moved by %0d after %0d idle-closed events", 12'(pointer_after - pointer_before), i));
      end
    end

    // Word closed with one bit left
    restart_port(7);
    item.gap = 8'd0;
    item.bits = {16'h0005, 48'h0000_7700_0000, 64'hD7A0_0000_0000_0000};
    source_queue[7].push_back(item);
    item.bits = {16'h0005, 48'h0000_7700_0000, 64'hD7A0_0000_0000_0001};
    source_queue[7].push_back(item);
    item.bits = {16'h0005, 48'h0000_8700_0000, 64'hD7A0_0000_0000_0002};
    source_queue[7].push_back(item);

    /*verilator unroll_disable*/
    for (int i = 0; i < 3; i++) begin
      item.bits = {16'h0005, 48'h7000_0000_0000 + 48'(i) * 48'h0100_0000_0000, 64'hD7A0_0000_0000_0003 + 64'(i)};
      source_queue[7].push_back(item);
    end

    item.gap = 8'd60;
    item.bits = {16'h0005, 48'h0000_7700_0000, 64'hD7A0_0000_0000_0006};
    source_queue[7].push_back(item);
    wait_sources_done();
    #(100ns);

    // Long event flushed early
    item.gap = 8'd0;
    item.bits = {16'hF00D, 48'h1234_5678_9ABC, 64'hD2F0_0000_0000_0001};
    source_queue[2].push_back(item);
    wait_sources_done();
    delivered_before = delivered[2];
    flush_at = $realtime;
    flush_and_wait(done_at);
    #(100ns);

    if (delivered[2] != delivered_before + 1) begin
      fail("a long event flushed before the idle close was not drained");
    end

    read_status(status);

    if (!status[STATUS_FLUSH_DONE] || status[STATUS_FLUSH_BUSY]) begin
      fail($sformatf("STATUS %h after a finished flush", status));
    end

    // Flush with capture off
    reg_write(TOP_CTRL, CTRL_DRAIN);
    item.bits = {16'hCAFE, 48'h0000_0C00_0000, 64'hD1F0_0000_0000_0001};
    source_queue[1].push_back(item);
    wait_sources_done();

    // Inside the idle close time, so the packer holds the word at the request
    #(12ns);
    reg_write(TOP_FLUSH, 32'h1);
    #(300ns);
    read_status(status);

    if (!status[STATUS_FLUSH_BUSY] || status[STATUS_FLUSH_DONE]) begin
      fail($sformatf("STATUS %h for a flush with capture off", status));
    end

    reg_write(TOP_FLUSH, 32'h1);
    reg_write(TOP_CTRL, CTRL_CAPTURE | CTRL_DRAIN);
    flush_at = $realtime;

    while (!status[STATUS_FLUSH_DONE] && $realtime - flush_at < 2000ns) begin
      #(20ns);
      read_status(status);
    end

    if (!status[STATUS_FLUSH_DONE] || status[STATUS_FLUSH_BUSY]) begin
      fail($sformatf("STATUS %h after capture came back during a flush", status));
    end

    #(100ns);
    check_delivered($realtime - 300ns, "flush held by capture");

    // Words in flight
    // The traffic stays below the write rate. An event still in an input
    // stage at the request would travel with the close mark into a later word.
    /*verilator unroll_disable*/
    for (int round = 0; round < 4; round++) begin
      start_traffic_all(TRAFFIC_MIXED, 21 + 3 * round, 3);
      wait_sources_done();
      flush_at = $realtime - 20ns;
      flush_aligned("flush with words in flight");
      check_delivered(flush_at, "flush with words in flight");
    end

    // One port flushed alone
    /*verilator unroll_disable*/
    for (int p = 0; p < NUM_PORTS; p++) begin
      /*verilator unroll_disable*/
      for (int q = 0; q < NUM_PORTS; q++) begin
        if (q != p) begin
          src_reset_assert(q);
        end
      end

      #(20ns);

      /*verilator unroll_disable*/
      for (int i = 0; i < 5 + p; i++) begin
        item = generate_event(p);
        item.gap = 8'd1;
        source_queue[p].push_back(item);
      end

      wait_sources_done();
      flush_at = $realtime - 20ns;
      flush_aligned($sformatf("flush of port %0d alone", p));
      check_delivered(flush_at, "flush of one port");

      /*verilator unroll_disable*/
      for (int q = 0; q < NUM_PORTS; q++) begin
        if (q != p) begin
          src_reset_release(q);
        end
      end

      #(30ns);

      /*verilator unroll_disable*/
      for (int q = 0; q < NUM_PORTS; q++) begin
        if (q != p) begin
          reg_write_retry(port_address(q, PORT_CTRL), 32'h1);
        end
      end
    end

    // Port held in reset
    start_traffic_all(TRAFFIC_MIXED, -1, 5);
    #(200ns);
    src_reset_assert(3);
    #(100ns);
    flush_at = $realtime - 20ns;
    flush_and_wait(done_at, 5000.0);
    src_reset_release(3);
    reg_write_retry(port_address(3, PORT_CTRL), 32'h1);

    // Port reset before its acknowledge
    fork
      flush_and_wait(done_at, 5000.0);
      begin
        #(3ns);
        src_reset_assert(5);
        #(SRC_RESET_MIN_NS * 1ns);
        src_reset_release(5);
      end
    join

    reg_write_retry(port_address(5, PORT_CTRL), 32'h1);

    // Saturated ports
    start_traffic_all(TRAFFIC_FULL, -1, 0);
    #(300ns);
    flush_at = $realtime - 20ns;
    flush_and_wait(done_at, 10000.0);
    note($sformatf("flush under full load took %0.1f ns", (done_at - flush_at) / 1ns));
    stop_traffic_all();
    wait_drain_empty();
    check_delivered(flush_at, "flush under full load");

    // Port held back by its FIFO
    flush_held_port(2);

    final_checks();
  endtask

  // AHB RESET EXIT
  // A minimum hresetn pulse with the bus idle, then IDLE cycles and one
  // transfer presented for hclk edge take_edge after the release (edge 1 is
  // the first rising edge after it), or IDLE through edge 7 for take_edge 0.
  // The data phase ends at edge take_edge + result.waits + 1.
  task automatic reset_exit_access(input ahb_op_t op, input int take_edge, input bit idle_selected,
                                   input real assert_phase_ns, output ahb_op_t result);
    int edge_number;
    int last_edge;
    int taken_at;
    bit presented;
    bit idle_phase;
    bit transfer_phase;
    bit served;
    bit bus_ready;
    bit ready;
    bit response;
    logic [31:0] read_data;
    bit low_reported;
    bit error_seen;

    while (ahb_busy) begin
      @(posedge hclk);
    end

    ahb_busy = 1'b1;
    result = op;
    shared_bus = 1'b1;
    hsel = idle_selected;
    htrans = 2'b00;
    hwrite = 1'b0;

    // hresetn at its minimum length
    @(posedge hclk);
    #(assert_phase_ns * 1ns);
    ahb_reset_assert();
    low_reported = 1'b0;

    repeat (2 * int'(AHB_RESET_MIN_NS)) begin
      #(0.25ns);

      if (hreadyout !== 1'b1 && !low_reported) begin
        fail($sformatf("hreadyout is %b while hresetn is low", hreadyout));
        low_reported = 1'b1;
      end

      #(0.25ns);
    end

    ahb_reset_release();

    // IDLE cycles, the transfer and its data phase
    edge_number = 0;
    last_edge = (take_edge > 0) ? take_edge + AHB_WAIT_LIMIT : 8;
    taken_at = 0;
    presented = 1'b0;
    idle_phase = idle_selected;
    transfer_phase = 1'b0;
    served = 1'b0;
    error_seen = 1'b0;

    if (take_edge == 1) begin
      ahb_drive_address(op);
      presented = 1'b1;
    end

    while (edge_number < last_edge) begin
      @(posedge hclk);
      edge_number++;
      bus_ready = hready;
      ready = hreadyout;
      response = hresp;
      read_data = hrdata;
      #(0.2ns);

      if (transfer_phase) begin
        if (!bus_ready) begin
          if (response && error_seen) begin
            fail($sformatf("ERROR response to %h after hresetn with more than one wait cycle", op.addr));
          end else if (!response && error_seen) begin
            fail($sformatf("ERROR response to %h after hresetn dropped after its first cycle", op.addr));
          end

          error_seen = response;
          result.waits++;
          continue;
        end

        if (response && !error_seen) begin
          fail($sformatf("ERROR response to %h after hresetn without its first cycle", op.addr));
        end

        result.error = response;
        result.rdata = read_data;
        served = 1'b1;
        break;
      end

      if (idle_phase && (!ready || response)) begin
        fail($sformatf("IDLE data phase ending at hclk edge %0d after hresetn has hreadyout %b hresp %b",
                       edge_number, ready, response));
      end

      // Address and control of an IDLE are free, so they are moved away
      // from the taken transfer, which the slave must keep.
      if (bus_ready && presented) begin
        taken_at = edge_number;
        transfer_phase = 1'b1;
        hwdata = op.wdata;
        hsel = idle_selected;
        htrans = 2'b00;
        haddr = op.addr ^ 12'hFFC;
        hwrite = !op.write;
        hsize = (op.size == SIZE_WORD) ? 3'b000 : SIZE_WORD;
        continue;
      end

      if (bus_ready) begin
        idle_phase = idle_selected;
      end

      // AHB-Lite lets an IDLE held in a wait state change to NONSEQ.
      if (edge_number + 1 == take_edge) begin
        ahb_drive_address(op);
        presented = 1'b1;
      end
    end

    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    shared_bus = 1'b0;
    ahb_busy = 1'b0;

    if (take_edge == 0) begin
      return;
    end

    if (taken_at == 0) begin
      fail($sformatf("transfer to %h presented for hclk edge %0d after hresetn was never taken", op.addr, take_edge));
      result.error = 1'b1;
    end else if (!served) begin
      fail($sformatf("transfer to %h taken at hclk edge %0d after hresetn never completed", op.addr, taken_at));
      result.error = 1'b1;
    end else if (taken_at != take_edge) begin
      fail($sformatf("transfer to %h presented for hclk edge %0d after hresetn was taken at edge %0d", op.addr,
                     take_edge, taken_at));
    end
  endtask

  // Each transfer is taken at hclk edge 2, 3 or 4 after a minimum hresetn,
  // with the IDLE cycles before it on another slave or on this one. The
  // slave runs from edge 5, so transfers served on hclk end at edge 6, an
  // ERROR at edge 7 and register accesses within their limit counted from
  // edge 5.
  task automatic reset_exit_cases();
    ahb_op_t op;
    ahb_op_t result;
    int take_edge;
    bit idle_selected;
    int p;
    logic [31:0] value;
    logic [31:0] rdata;
    real phase;
    string where;

    reset_exit_access(make_op(TOP_ID, 1'b0, 32'd0), 0, 1'b1, 0.5, result);

    /*verilator unroll_disable*/
    for (int k = 0; k < 24; k++) begin
      take_edge = 2 + (k / 4) % 3;
      idle_selected = k >= 12;
      phase = (k % 2 == 0) ? 1.7 : 0.5;
      where = $sformatf("at hclk edge %0d after hresetn with hsel %b in the IDLE cycles", take_edge, idle_selected);

      case (k % 4)
        0: op = make_op(TOP_ID, 1'b0, 32'd0);
        1: op = make_op(TOP_STATUS, 1'b0, 32'd0);

        2: begin
          reg_write(TOP_CTRL, 32'h0);
          op = make_op(TOP_CTRL, 1'b1, 32'h7);
        end

        default: begin
          p = (2 * (k / 4) + 1) % NUM_PORTS;
          value = 32'h5A00_0000 + 32'(k) * 32'h0101_0101;

          if (value == config_read_value(port_cfg[p], PORT_MATCH + 9)) begin
            value = ~value;
          end

          op = make_op(port_address(p, PORT_MATCH + 9), 1'b1, value);
        end
      endcase

      reset_exit_access(op, take_edge, idle_selected, phase, result);

      case (k % 4)
        0: begin
          if (result.error) begin
            fail($sformatf("ID read %s got ERROR", where));
          end else if (result.rdata != ID_VALUE) begin
            fail($sformatf("ID read %s gives %h, expected %h", where, result.rdata, ID_VALUE));
          end

          if (result.waits != 5 - take_edge) begin
            fail($sformatf("ID read %s took %0d wait states, expected %0d", where, result.waits, 5 - take_edge));
          end
        end

        1: begin
          if (result.error) begin
            fail($sformatf("STATUS read %s got ERROR", where));
          end else if (result.rdata != 32'h10) begin
            fail($sformatf("STATUS read %s gives %h, expected 00000010", where, result.rdata));
          end

          if (result.waits > 5 - take_edge + WAITS_TOP) begin
            fail($sformatf("STATUS read %s took %0d wait states", where, result.waits));
          end
        end

        2: begin
          if (result.error) begin
            fail($sformatf("CTRL write %s got ERROR", where));
          end

          if (result.waits > 5 - take_edge + WAITS_TOP) begin
            fail($sformatf("CTRL write %s took %0d wait states", where, result.waits));
          end

          reg_read(TOP_CTRL, rdata);
          top_ctrl = rdata & 32'h7;

          if (rdata != 32'h7) begin
            fail($sformatf("CTRL written with 7 %s reads %h", where, rdata));
          end
        end

        default: begin
          if (result.error) begin
            fail($sformatf("write to %h %s got ERROR", op.addr, where));
          end

          if (result.waits > 5 - take_edge + WAITS_PORT) begin
            fail($sformatf("write to %h %s took %0d wait states", op.addr, where, result.waits));
          end

          reg_read(op.addr, rdata);
          port_cfg[p] = config_after_write(port_cfg[p], PORT_MATCH + 9, rdata);

          if (rdata != value) begin
            fail($sformatf("match register %h written with %h %s reads %h", op.addr, value, where, rdata));
          end
        end
      endcase
    end

    // TIME_LO and an unmapped address
    reset_exit_access(make_op(TOP_TIME_LO, 1'b0, 32'd0), 3, 1'b0, 1.7, result);

    if (result.error || result.rdata != 32'd0 || result.waits != 2) begin
      fail($sformatf("TIME_LO read at hclk edge 3 after hresetn gives %h, ERROR %b and %0d wait states", result.rdata,
                     result.error, result.waits));
    end

    reset_exit_access(make_op(12'hA40, 1'b0, 32'd0), 4, 1'b1, 0.5, result);

    if (result.error || result.rdata != 32'd0 || result.waits != 1) begin
      fail($sformatf("unmapped read at hclk edge 4 after hresetn gives %h, ERROR %b and %0d wait states", result.rdata,
                     result.error, result.waits));
    end

    // ERROR response
    reset_exit_access(make_op(TOP_ID, 1'b0, 32'd0, 3'b001), 2, 1'b1, 1.7, result);

    if (!result.error || result.waits != 4) begin
      fail($sformatf("halfword read at hclk edge 2 after hresetn gives ERROR %b and %0d wait states", result.error,
                     result.waits));
    end

    // Transfer at edge 1 is lost
    reg_write(TOP_CTRL, 32'h0);
    reset_exit_access(make_op(TOP_CTRL, 1'b1, 32'h7), 1, 1'b1, 0.5, result);

    if (result.error || result.rdata != 32'd0 || result.waits != 0) begin
      fail($sformatf("CTRL write at hclk edge 1 after hresetn gives %h, ERROR %b and %0d wait states", result.rdata,
                     result.error, result.waits));
    end

    expect_read(TOP_CTRL, 32'h0, "CTRL after a write at hclk edge 1 after hresetn");
    reg_write(TOP_CTRL, 32'h0);
  endtask

  task automatic test_ahb();
    logic [31:0] value;
    logic [31:0] ts_low;
    port_config_t cfg;
    stimulus_t item;
    logic [127:0] bits;
    logic [3:0] pairs;
    int bit_index;

    scan_clock_on = 1'b1;
    reset_all();
    drain_mode = DRAIN_ON;

    // Top registers
    expect_read(TOP_ID, ID_VALUE, "ID");
    expect_read(TOP_CTRL, 32'd0, "CTRL after reset");
    expect_read(TOP_LEVEL, 32'd0, "LEVEL after reset");
    expect_read(TOP_WRITE_PTR, 32'd0, "WRITE_PTR after reset");
    expect_read(TOP_DRAIN_PTR, 32'd0, "DRAIN_PTR after reset");
    expect_read(TOP_LOST_LINES, 32'd0, "LOST_LINES after reset");
    expect_read(TOP_TIME_HI, 32'd0, "TIME_HI");
    expect_read(12'h02C, 32'd0, "unmapped address");
    expect_read(12'h0FC, 32'd0, "unmapped address");
    reg_read(TOP_STATUS, value);

    if (value[4:0] != 5'b10000) begin
      fail($sformatf("STATUS %h after reset", value));
    end

    reg_read(TOP_TIME_LO, ts_low);

    if (longint'(ts_low) > ts_count + longint'(TIME_LEAD_MAX) || longint'(ts_low) + longint'(TIME_LAG_MAX) < ts_count) begin
      fail($sformatf("TIME_LO %0d with the time base at %0d", ts_low, ts_count));
    end

    reg_write(TOP_CTRL, 32'h7);
    expect_read(TOP_CTRL, 32'h7, "CTRL");
    reg_write(TOP_CTRL, 32'h0);
    reg_write(12'h02C, 32'hFFFF_FFFF);
    expect_read(12'h02C, 32'd0, "unmapped address after a write");
    reg_write(TOP_ID, 32'd0);
    expect_read(TOP_ID, ID_VALUE, "ID after a write");

    // Error responses
    expect_error(TOP_CTRL, 1'b1, 3'b000, "byte write");
    expect_error(TOP_CTRL, 1'b1, 3'b001, "halfword write");
    expect_error(TOP_CTRL, 1'b0, 3'b000, "byte read");
    expect_error(TOP_CTRL, 1'b1, 3'b011, "doubleword write");
    expect_error(12'h002, 1'b1, SIZE_WORD, "misaligned write");
    expect_error(port_address(1, PORT_CTRL), 1'b1, 3'b001, "halfword write to a port");
    expect_read(TOP_CTRL, 32'd0, "CTRL after refused writes");

    // Transfers right after hresetn
    reset_exit_cases();

    src_reset_assert(2);
    #(50ns);
    expect_error(port_address(2, PORT_CTRL), 1'b1, SIZE_WORD, "write to a port in reset");
    expect_error(port_address(2, PORT_MATCH), 1'b0, SIZE_WORD, "read of a port in reset");
    src_reset_release(2);
    #(100ns);

    // Every match register of every port, back to back
    ahb_ops.delete();

    /*verilator unroll_disable*/
    for (int p = 0; p < NUM_PORTS; p++) begin
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) begin
        /*verilator unroll_disable*/
        for (int w = 0; w < 4; w++) begin
          ahb_ops.push_back(make_op(port_address(p, PORT_MATCH + 8 * k + w), 1'b1, $urandom));
          ahb_ops.push_back(make_op(port_address(p, PORT_MASK + 8 * k + w), 1'b1, $urandom & $urandom | 32'h8000_0001));
        end
      end

      pairs = (p == 7) ? 4'h0 : ((p % 2 == 1) ? 4'hF : 4'(5 + p));
      ahb_ops.push_back(make_op(port_address(p, PORT_CTRL), 1'b1, {24'd0, pairs, 3'd0, 1'b1}));
    end

    ahb_run();

    /*verilator unroll_disable*/
    foreach (ahb_ops[i]) begin
      if (ahb_ops[i].error) begin
        fail($sformatf("back-to-back write %0d to %h got ERROR", i, ahb_ops[i].addr));
      end
    end

    ahb_ops.delete();

    /*verilator unroll_disable*/
    for (int p = 0; p < NUM_PORTS; p++) begin
      /*verilator unroll_disable*/
      for (int index = 0; index < 'h30; index++) begin
        if (index == PORT_CTRL || index >= 'h10) begin
          ahb_ops.push_back(make_op(port_address(p, index), 1'b0, 32'd0));
        end
      end
    end

    ahb_run();

    /*verilator unroll_disable*/
    foreach (ahb_ops[i]) begin
      value = config_read_value(port_cfg[op_port(ahb_ops[i])], op_index(ahb_ops[i]));

      if (ahb_ops[i].error || ahb_ops[i].rdata != value) begin
        fail($sformatf("back-to-back read of %h gives %h, written %h", ahb_ops[i].addr, ahb_ops[i].rdata, value));
      end
    end

    reg_write(TOP_CTRL, CTRL_CAPTURE | CTRL_DRAIN);

    // Filtering by the loaded registers
    /*verilator unroll_disable*/
    for (int p = 0; p < NUM_PORTS; p++) begin
      cfg = port_cfg[p];

      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) begin
        /*verilator unroll_disable*/
        for (int trial = 0; trial < 10; trial++) begin
          bits = cfg.match[k];

          if (trial > 0) begin
            bit_index = $urandom_range(0, 127);
            bits[bit_index] = ~bits[bit_index];
          end

          if (trial > 5) begin
            bits = bits ^ (128'd1 << (32 * (trial - 6) + $urandom_range(0, 31)));
          end

          item.gap = 8'($urandom_range(0, 3));
          item.bits = bits;
          source_queue[p].push_back(item);
        end
      end

      /*verilator unroll_disable*/
      for (int trial = 0; trial < 8; trial++) begin
        item.gap = 8'd0;
        item.bits = {$urandom, $urandom, $urandom, $urandom};
        source_queue[p].push_back(item);
      end
    end

    wait_sources_done();
    settle();
    check_delivered($realtime, "filtering");

    /*verilator unroll_disable*/
    for (int p = 0; p < NUM_PORTS; p++) begin
      check_counters(p);
    end

    // Disabled port accepts and drops
    reg_write(port_address(4, PORT_CTRL), 32'h0);
    start_traffic(4, TRAFFIC_MIXED, 50, 1);
    wait_sources_done();
    reg_read(port_address(4, PORT_STATUS), value);

    if (value[1:0] != 2'b00) begin
      fail($sformatf("STATUS %h of a disabled port", value));
    end

    check_counters(4);
    reg_write(port_address(4, PORT_CTRL), 32'h1);

    final_checks();
    scan_clock_on = 1'b0;
  endtask

  task automatic test_stop();
    logic [31:0] status;
    logic [31:0] level;
    longint ready_low_start [NUM_PORTS];
    stimulus_t item;

    reset_all();
    drain_mode = DRAIN_STOP;
    bring_up(CTRL_CAPTURE | CTRL_DRAIN);

    // Fill the buffer and hold the ports back
    start_traffic_all(TRAFFIC_MIXED, -1, 0);
    fill_level(BUFFER_WORDS - 3, 10000.0);
    #(100ns);

    for (int p = 0; p < NUM_PORTS; p++) begin
      ready_low_start[p] = ready_low_cycles[p];
    end

    #(600ns);
    read_status(status);
    reg_read(TOP_LEVEL, level);

    if (!status[STATUS_FULL] || status[STATUS_LOST] || level < BUFFER_WORDS - 3 || level > BUFFER_WORDS) begin
      fail($sformatf("stop mode, buffer full: STATUS %h LEVEL %0d", status, level));
    end

    /*verilator unroll_disable*/
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (ready_low_cycles[p] - ready_low_start[p] < 600) begin
        fail($sformatf("port %0d was not held back with the buffer full", p));
      end
    end

    drain_mode = DRAIN_RANDOM;
    drain_percent = 60;
    #(2000ns);
    stop_traffic_all();
    drain_mode = DRAIN_ON;
    wait_drain_empty();

    // Bursts that empty the port FIFOs again and again
    drain_mode = DRAIN_RANDOM;
    drain_percent = 50;

    /*verilator unroll_disable*/
    for (int round = 0; round < 40; round++) begin
      /*verilator unroll_disable*/
      for (int p = 0; p < NUM_PORTS; p++) begin
        if ($urandom_range(0, 2) != 0) begin
          /*verilator unroll_disable*/
          repeat ($urandom_range(1, 6)) begin
            item = generate_event(p);
            item.gap = 8'd0;
            source_queue[p].push_back(item);
          end
        end
      end

      #(($urandom_range(5, 60)) * 1ns);
    end

    wait_sources_done();

    // Disabled ports take and drop an event every cycle, which carries the
    // EVENTS counters past their second byte.
    /*verilator unroll_disable*/
    for (int p = 0; p < NUM_PORTS; p++) begin
      reg_write(port_address(p, PORT_CTRL), 32'h0);
    end

    start_traffic_all(TRAFFIC_HIT, 17000, 0);
    wait_sources_done();

    /*verilator unroll_disable*/
    for (int p = 0; p < NUM_PORTS; p++) begin
      reg_write(port_address(p, PORT_CTRL), 32'h1);
    end

    final_checks();
  endtask

  task automatic test_random();
    int p;
    int choice;
    logic [31:0] ctrl;
    realtime done_at;

    scan_clock_on = 1'b1;
    reset_all();
    drain_mode = DRAIN_RANDOM;
    drain_percent = $urandom_range(30, 100);

    /*verilator unroll_disable*/
    for (int i = 0; i < NUM_PORTS; i++) begin
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) begin
        /*verilator unroll_disable*/
        for (int w = 0; w < 4; w++) begin
          reg_write(port_address(i, PORT_MATCH + 8 * k + w), $urandom);
          reg_write(port_address(i, PORT_MASK + 8 * k + w), (w == 3) ? 32'h0000_000F << (4 * k) : 32'd0);
        end
      end

      ctrl = {24'd0, 4'($urandom_range(0, 15)), 3'd0, 1'($urandom_range(0, 5) != 0)};
      reg_write(port_address(i, PORT_CTRL), ctrl);
    end

    reg_write(TOP_CTRL, CTRL_CAPTURE | CTRL_DRAIN);

    /*verilator unroll_disable*/
    for (int round = 0; round < 12; round++) begin
      /*verilator unroll_disable*/
      for (int i = 0; i < NUM_PORTS; i++) begin
        if ($urandom_range(0, 1) == 0) begin
          start_traffic(i, TRAFFIC_MIXED, $urandom_range(5, 80), $urandom_range(0, 12));
        end
      end

      choice = $urandom_range(0, 9);
      drain_percent = $urandom_range(20, 100);

      if (choice == 0) begin
        flush_and_wait(done_at);
      end else if (choice == 1) begin
        wait_sources_done();
        p = $urandom_range(0, NUM_PORTS - 1);
        ctrl = {24'd0, 4'($urandom_range(0, 15)), 3'd0, 1'b1};
        reg_write(port_address(p, PORT_CTRL), ctrl);
      end

      #(($urandom_range(100, 600)) * 1ns);
    end

    wait_sources_done();
    final_checks();
    scan_clock_on = 1'b0;
  endtask

  // MAIN
  initial begin
    real watchdog_ns = 0;

    errors = 0;
    hsel = 1'b0;
    haddr = 12'd0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = SIZE_WORD;
    hwdata = 32'd0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 16'd0;
    trc_rst_n = 1'b0;
    hresetn = 1'b0;
    ts_rst_n = 1'b0;
    drain_mode = DRAIN_STOP;
    time_offset_min = 1000;
    time_offset_max = -1000;

    for (int p = 0; p < NUM_PORTS; p++) begin
      src_rst_n[p] = 1'b0;
      traffic_mode[p] = TRAFFIC_OFF;
      last_address[p] = 48'h0000_4000_0000 + 48'(p) * 48'h0100_0000;
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end

    void'($urandom(seed));

    // The offset sweep of test=wrap alone runs about 80 us.
    if (!$value$plusargs("watchdog_ns=%f", watchdog_ns)) begin
      watchdog_ns = (test_name == "wrap") ? 200000.0 : 100000.0;
    end

    fork
      begin
        #(watchdog_ns * 1ns);
        fail($sformatf("watchdog after %0.0f ns in test %s", watchdog_ns, test_name));
        finish_run();
      end
    join_none

    note($sformatf("test %s, seed %0d, trc_clk period %0.4f ns", test_name, seed, trc_period_ns));

    case (test_name)
      "workload": test_workload();
      "cases": test_cases();
      "resets": test_resets();
      "reset_min": test_reset_min();
      "wrap": test_wrap();
      "gap_count": test_gap_count();
      "flush": test_flush();
      "ahb": test_ahb();
      "stop": test_stop();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    finish_run();
  end

endmodule
