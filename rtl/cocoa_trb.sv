// Top level of the Cocoa-TRB eight-port trace buffer.
module cocoa_trb
  import trb_pkg::*;
(
  input  logic                    trc_clk,
  input  logic                    trc_rst_n,

  input  logic                    src_clk0,
  input  logic                    src_rst_n0,
  input  logic                    src_valid0,
  input  logic [EVENT_W-1:0]      src_data0,
  output logic                    src_ready0,

  input  logic                    src_clk1,
  input  logic                    src_rst_n1,
  input  logic                    src_valid1,
  input  logic [EVENT_W-1:0]      src_data1,
  output logic                    src_ready1,

  input  logic                    src_clk2,
  input  logic                    src_rst_n2,
  input  logic                    src_valid2,
  input  logic [EVENT_W-1:0]      src_data2,
  output logic                    src_ready2,

  input  logic                    src_clk3,
  input  logic                    src_rst_n3,
  input  logic                    src_valid3,
  input  logic [EVENT_W-1:0]      src_data3,
  output logic                    src_ready3,

  input  logic                    src_clk4,
  input  logic                    src_rst_n4,
  input  logic                    src_valid4,
  input  logic [EVENT_W-1:0]      src_data4,
  output logic                    src_ready4,

  input  logic                    src_clk5,
  input  logic                    src_rst_n5,
  input  logic                    src_valid5,
  input  logic [EVENT_W-1:0]      src_data5,
  output logic                    src_ready5,

  input  logic                    src_clk6,
  input  logic                    src_rst_n6,
  input  logic                    src_valid6,
  input  logic [EVENT_W-1:0]      src_data6,
  output logic                    src_ready6,

  input  logic                    src_clk7,
  input  logic                    src_rst_n7,
  input  logic                    src_valid7,
  input  logic [EVENT_W-1:0]      src_data7,
  output logic                    src_ready7,

  output logic                    drain_valid,
  output logic [DRAIN_W-1:0]      drain_data,
  input  logic                    drain_ready,

  input  logic                    hclk,
  input  logic                    hresetn,
  input  logic                    hsel,
  input  logic [11:0]             haddr,
  input  logic [1:0]              htrans,
  input  logic                    hwrite,
  input  logic [2:0]              hsize,
  input  logic [31:0]             hwdata,
  input  logic                    hready,
  output logic [31:0]             hrdata,
  output logic                    hreadyout,
  output logic                    hresp,

  input  logic                    ts_clk,
  input  logic                    ts_rst_n,

  input  logic                    scan_clk,
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [15:0]             scan_in,
  output logic [15:0]             scan_out
);

  logic                    trace_clock;
  logic                    ahb_clock;
  logic                    time_clock;
  logic                    trace_rst_sync_n;
  logic                    ahb_rst_sync_n;
  logic                    ahb_rst_async_n;
  logic                    time_rst_sync_n;

  logic [NUM_PORTS-1:0]    word_pop;
  logic [NUM_PORTS-1:0]    word_valid;
  logic [WORD_W-1:0]       word_data [NUM_PORTS];
  logic [COUNT_W-1:0]      word_count [NUM_PORTS];
  logic [NUM_PORTS-1:0]    word_reset;
  logic [NUM_PORTS-1:0]    cfg_req;
  logic                    cfg_write;
  logic [CFG_ADDR_W-1:0]   cfg_addr;
  logic [CFG_DATA_W-1:0]   cfg_wdata;
  logic [NUM_PORTS-1:0]    cfg_ack;
  logic [CFG_DATA_W-1:0]   cfg_rdata [NUM_PORTS];
  logic [NUM_PORTS-1:0]    cfg_flush_req;
  logic [NUM_PORTS-1:0]    cfg_flush_ack;
  logic [TS_W-1:0]         ts_gray;
  logic [3:0]              port_scan_out [NUM_PORTS];

  logic [2:0]              grant_count;
  logic [NUM_LANES:1]      grant_at_least;
  logic                    pad_go;
  logic [NUM_LANES-1:0]    slot_valid;
  logic [1:0]              slot_order [NUM_PORTS];
  logic                    slot_pad;
  logic [BUF_ADDR_W-1:0]   slot_base;
  logic [COUNT_W-1:0]      granted [NUM_PORTS];
  logic [COUNT_W-1:0]      count_late [NUM_PORTS];
  logic [NUM_PORTS-1:0]    reset_late;
  logic [WORD_PTR_W-1:0]   write_pointer;
  logic [WORD_PTR_W-1:0]   commit_pointer;
  logic [LINE_PTR_W-1:0]   drain_line;
  logic                    phase;
  logic [NUM_LANES:1]      space_at_least;
  logic                    gap_pending;
  logic                    lost;
  logic [15:0]             lost_lines;
  logic [WORD_PTR_W-1:0]   level;
  logic                    full;
  logic                    empty;
  logic [NUM_PORTS-1:0]    landing_valid;
  logic [WORD_W-1:0]       landing_word [NUM_PORTS];
  logic [NUM_LANES-1:0]    lane_valid;
  logic [BUF_ADDR_W-1:0]   lane_address [NUM_LANES];
  logic [BUF_WORD_W-1:0]   lane_data [NUM_LANES];
  logic                    take_read;
  logic                    take_gap;
  logic                    read_valid;
  logic                    read_gap;
  logic                    beat_sent;
  logic                    read_group;
  logic [BANK_ROW_W-1:0]   read_row;
  logic [LINE_BITS-1:0]    read_line;
  logic [NUM_BANKS-1:0]    bank_write;

  logic                    request_toggle;
  logic                    request_write;
  logic [REG_INDEX_W-1:0]  request_index;
  logic [31:0]             request_wdata;
  logic                    acknowledge_toggle;
  logic [31:0]             response_rdata;
  logic                    response_error;
  logic [TS_W-1:0]         time_value;
  logic                    capture_enable;
  logic                    wrap_mode;
  logic                    drain_enable;
  logic                    flush_start;
  logic                    clear_lost;
  logic                    flush_busy;
  logic                    flush_done;
  logic                    pad_request;

  // CLOCK SELECT
  // The muxed trace clock also feeds the partitions, which saves them a mux
  // in the trace clock insertion delay.
  trb_clock_mux u_trace_clock_mux (
    .func_clk    (trc_clk),
    .test_clk    (scan_clk),
    .select_test (test_mode),
    .clk_out     (trace_clock)
  );

  trb_clock_mux u_ahb_clock_mux (
    .func_clk    (hclk),
    .test_clk    (scan_clk),
    .select_test (test_mode),
    .clk_out     (ahb_clock)
  );

  trb_clock_mux u_time_clock_mux (
    .func_clk    (ts_clk),
    .test_clk    (scan_clk),
    .select_test (test_mode),
    .clk_out     (time_clock)
  );

  // RESET SYNCHRONIZERS
  // Synchronous resets use the retimed outputs. The asynchronous hclk output
  // only gates hreadyout, in the way src_ready is gated in the partitions.
  /* verilator lint_off PINCONNECTEMPTY */
  trb_reset_sync u_trace_reset_sync (
    .clk         (trace_clock),
    .rst_in_n    (trc_rst_n),
    .rst_async_n (),
    .rst_n       (trace_rst_sync_n)
  );

  trb_reset_sync u_ahb_reset_sync (
    .clk         (ahb_clock),
    .rst_in_n    (hresetn),
    .rst_async_n (ahb_rst_async_n),
    .rst_n       (ahb_rst_sync_n)
  );

  trb_reset_sync u_time_reset_sync (
    .clk         (time_clock),
    .rst_in_n    (ts_rst_n),
    .rst_async_n (),
    .rst_n       (time_rst_sync_n)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // PORT PARTITIONS
  // Chain c runs through partition c / 2, into its chain 2 * (c % 2) and on
  // through the next one to scan_out[c].
  trb_port u_port0 (
    .src_clk       (src_clk0),
    .src_rst_n     (src_rst_n0),
    .src_valid     (src_valid0),
    .src_data      (src_data0),
    .src_ready     (src_ready0),
    .trc_clk       (trace_clock),
    .trc_rst_n     (trc_rst_n),
    .word_pop      (word_pop[0]),
    .word_valid    (word_valid[0]),
    .word_data     (word_data[0]),
    .word_count    (word_count[0]),
    .word_reset    (word_reset[0]),
    .cfg_req       (cfg_req[0]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack[0]),
    .cfg_rdata     (cfg_rdata[0]),
    .cfg_flush_req (cfg_flush_req[0]),
    .cfg_flush_ack (cfg_flush_ack[0]),
    .ts_gray       (ts_gray),
    .scan_clk      (scan_clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       ({port_scan_out[0][2], scan_in[1], port_scan_out[0][0], scan_in[0]}),
    .scan_out      (port_scan_out[0])
  );

  trb_port u_port1 (
    .src_clk       (src_clk1),
    .src_rst_n     (src_rst_n1),
    .src_valid     (src_valid1),
    .src_data      (src_data1),
    .src_ready     (src_ready1),
    .trc_clk       (trace_clock),
    .trc_rst_n     (trc_rst_n),
    .word_pop      (word_pop[1]),
    .word_valid    (word_valid[1]),
    .word_data     (word_data[1]),
    .word_count    (word_count[1]),
    .word_reset    (word_reset[1]),
    .cfg_req       (cfg_req[1]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack[1]),
    .cfg_rdata     (cfg_rdata[1]),
    .cfg_flush_req (cfg_flush_req[1]),
    .cfg_flush_ack (cfg_flush_ack[1]),
    .ts_gray       (ts_gray),
    .scan_clk      (scan_clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       ({port_scan_out[1][2], scan_in[3], port_scan_out[1][0], scan_in[2]}),
    .scan_out      (port_scan_out[1])
  );

  trb_port u_port2 (
    .src_clk       (src_clk2),
    .src_rst_n     (src_rst_n2),
    .src_valid     (src_valid2),
    .src_data      (src_data2),
    .src_ready     (src_ready2),
    .trc_clk       (trace_clock),
    .trc_rst_n     (trc_rst_n),
    .word_pop      (word_pop[2]),
    .word_valid    (word_valid[2]),
    .word_data     (word_data[2]),
    .word_count    (word_count[2]),
    .word_reset    (word_reset[2]),
    .cfg_req       (cfg_req[2]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack[2]),
    .cfg_rdata     (cfg_rdata[2]),
    .cfg_flush_req (cfg_flush_req[2]),
    .cfg_flush_ack (cfg_flush_ack[2]),
    .ts_gray       (ts_gray),
    .scan_clk      (scan_clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       ({port_scan_out[2][2], scan_in[5], port_scan_out[2][0], scan_in[4]}),
    .scan_out      (port_scan_out[2])
  );

  trb_port u_port3 (
    .src_clk       (src_clk3),
    .src_rst_n     (src_rst_n3),
    .src_valid     (src_valid3),
    .src_data      (src_data3),
    .src_ready     (src_ready3),
    .trc_clk       (trace_clock),
    .trc_rst_n     (trc_rst_n),
    .word_pop      (word_pop[3]),
    .word_valid    (word_valid[3]),
    .word_data     (word_data[3]),
    .word_count    (word_count[3]),
    .word_reset    (word_reset[3]),
    .cfg_req       (cfg_req[3]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack[3]),
    .cfg_rdata     (cfg_rdata[3]),
    .cfg_flush_req (cfg_flush_req[3]),
    .cfg_flush_ack (cfg_flush_ack[3]),
    .ts_gray       (ts_gray),
    .scan_clk      (scan_clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       ({port_scan_out[3][2], scan_in[7], port_scan_out[3][0], scan_in[6]}),
    .scan_out      (port_scan_out[3])
  );

  trb_port u_port4 (
    .src_clk       (src_clk4),
    .src_rst_n     (src_rst_n4),
    .src_valid     (src_valid4),
    .src_data      (src_data4),
    .src_ready     (src_ready4),
    .trc_clk       (trace_clock),
    .trc_rst_n     (trc_rst_n),
    .word_pop      (word_pop[4]),
    .word_valid    (word_valid[4]),
    .word_data     (word_data[4]),
    .word_count    (word_count[4]),
    .word_reset    (word_reset[4]),
    .cfg_req       (cfg_req[4]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack[4]),
    .cfg_rdata     (cfg_rdata[4]),
    .cfg_flush_req (cfg_flush_req[4]),
    .cfg_flush_ack (cfg_flush_ack[4]),
    .ts_gray       (ts_gray),
    .scan_clk      (scan_clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       ({port_scan_out[4][2], scan_in[9], port_scan_out[4][0], scan_in[8]}),
    .scan_out      (port_scan_out[4])
  );

  trb_port u_port5 (
    .src_clk       (src_clk5),
    .src_rst_n     (src_rst_n5),
    .src_valid     (src_valid5),
    .src_data      (src_data5),
    .src_ready     (src_ready5),
    .trc_clk       (trace_clock),
    .trc_rst_n     (trc_rst_n),
    .word_pop      (word_pop[5]),
    .word_valid    (word_valid[5]),
    .word_data     (word_data[5]),
    .word_count    (word_count[5]),
    .word_reset    (word_reset[5]),
    .cfg_req       (cfg_req[5]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack[5]),
    .cfg_rdata     (cfg_rdata[5]),
    .cfg_flush_req (cfg_flush_req[5]),
    .cfg_flush_ack (cfg_flush_ack[5]),
    .ts_gray       (ts_gray),
    .scan_clk      (scan_clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       ({port_scan_out[5][2], scan_in[11], port_scan_out[5][0], scan_in[10]}),
    .scan_out      (port_scan_out[5])
  );

  trb_port u_port6 (
    .src_clk       (src_clk6),
    .src_rst_n     (src_rst_n6),
    .src_valid     (src_valid6),
    .src_data      (src_data6),
    .src_ready     (src_ready6),
    .trc_clk       (trace_clock),
    .trc_rst_n     (trc_rst_n),
    .word_pop      (word_pop[6]),
    .word_valid    (word_valid[6]),
    .word_data     (word_data[6]),
    .word_count    (word_count[6]),
    .word_reset    (word_reset[6]),
    .cfg_req       (cfg_req[6]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack[6]),
    .cfg_rdata     (cfg_rdata[6]),
    .cfg_flush_req (cfg_flush_req[6]),
    .cfg_flush_ack (cfg_flush_ack[6]),
    .ts_gray       (ts_gray),
    .scan_clk      (scan_clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       ({port_scan_out[6][2], scan_in[13], port_scan_out[6][0], scan_in[12]}),
    .scan_out      (port_scan_out[6])
  );

  trb_port u_port7 (
    .src_clk       (src_clk7),
    .src_rst_n     (src_rst_n7),
    .src_valid     (src_valid7),
    .src_data      (src_data7),
    .src_ready     (src_ready7),
    .trc_clk       (trace_clock),
    .trc_rst_n     (trc_rst_n),
    .word_pop      (word_pop[7]),
    .word_valid    (word_valid[7]),
    .word_data     (word_data[7]),
    .word_count    (word_count[7]),
    .word_reset    (word_reset[7]),
    .cfg_req       (cfg_req[7]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack[7]),
    .cfg_rdata     (cfg_rdata[7]),
    .cfg_flush_req (cfg_flush_req[7]),
    .cfg_flush_ack (cfg_flush_ack[7]),
    .ts_gray       (ts_gray),
    .scan_clk      (scan_clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       ({port_scan_out[7][2], scan_in[15], port_scan_out[7][0], scan_in[14]}),
    .scan_out      (port_scan_out[7])
  );

  always_comb begin
    for (int n = 0; n < NUM_PORTS; n++) begin
      scan_out[2*n] = port_scan_out[n][1];
      scan_out[2*n + 1] = port_scan_out[n][3];
    end
  end

  // TIMESTAMP
  trb_top_timestamp u_timestamp (
    .clk     (time_clock),
    .rst_n   (time_rst_sync_n),
    .ts_gray (ts_gray)
  );

  // WRITE PATH
  trb_top_arbiter u_arbiter (
    .clk           (trace_clock),
    .rst_n         (trace_rst_sync_n),
    .word_count    (word_count),
    .word_reset    (word_reset),
    .grant_enable  (capture_enable),
    .pad_request   (pad_request),
    .space_at_least (space_at_least),
    .write_address (write_pointer[BUF_ADDR_W-1:0]),
    .grant_count   (grant_count),
    .grant_at_least (grant_at_least),
    .pad_go        (pad_go),
    .word_pop      (word_pop),
    .slot_valid    (slot_valid),
    .slot_order    (slot_order),
    .slot_pad      (slot_pad),
    .slot_base     (slot_base),
    .granted       (granted),
    .count_late    (count_late),
    .reset_late    (reset_late)
  );

  trb_top_write_pointer u_write_pointer (
    .clk            (trace_clock),
    .rst_n          (trace_rst_sync_n),
    .wrap_select    (wrap_mode),
    .grant_count    (grant_count),
    .grant_at_least (grant_at_least),
    .drain_read     (take_read),
    .drain_gap      (take_gap),
    .clear_lost     (clear_lost),
    .write_pointer  (write_pointer),
    .commit_pointer (commit_pointer),
    .drain_line     (drain_line),
    .phase          (phase),
    .space_at_least (space_at_least),
    .gap_pending    (gap_pending),
    .lost           (lost),
    .lost_lines     (lost_lines),
    .level          (level),
    .full           (full),
    .empty          (empty)
  );

  trb_top_landing u_landing (
    .clk           (trace_clock),
    .rst_n         (trace_rst_sync_n),
    .word_pop      (word_pop),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .landing_valid (landing_valid),
    .landing_word  (landing_word)
  );

  trb_top_lanes u_lanes (
    .clk           (trace_clock),
    .rst_n         (trace_rst_sync_n),
    .word_pop      (word_pop),
    .slot_valid    (slot_valid),
    .slot_order    (slot_order),
    .slot_pad      (slot_pad),
    .slot_base     (slot_base),
    .landing_valid (landing_valid),
    .landing_word  (landing_word),
    .lane_valid    (lane_valid),
    .lane_address  (lane_address),
    .lane_data     (lane_data)
  );

  // BUFFER
  trb_top_buffer u_buffer (
    .clk          (trace_clock),
    .rst_n        (trace_rst_sync_n),
    .scan_en      (scan_en),
    .phase        (phase),
    .lane_valid   (lane_valid),
    .lane_address (lane_address),
    .lane_data    (lane_data),
    .read_valid   (read_valid),
    .read_group   (read_group),
    .read_row     (read_row),
    .read_line    (read_line),
    .bank_write   (bank_write)
  );

  // DRAIN
  // The drain control sits with the pointers, because its decision is part
  // of the pointer loop. The holding and the port register sit at the east
  // edge beside the drain pins.
  trb_top_drain u_drain (
    .clk          (trace_clock),
    .rst_n        (trace_rst_sync_n),
    .drain_select (drain_enable),
    .drain_line   (drain_line),
    .commit_line  (commit_pointer[WORD_PTR_W-1:2]),
    .phase        (phase),
    .gap_pending  (gap_pending),
    .beat_sent    (beat_sent),
    .take_read    (take_read),
    .take_gap     (take_gap),
    .read_valid   (read_valid),
    .read_gap     (read_gap),
    .read_group   (read_group),
    .read_row     (read_row)
  );

  trb_top_drain_output u_drain_output (
    .clk         (trace_clock),
    .rst_n       (trace_rst_sync_n),
    .read_valid  (read_valid),
    .read_gap    (read_gap),
    .read_line   (read_line),
    .drain_ready (drain_ready),
    .drain_valid (drain_valid),
    .drain_data  (drain_data),
    .beat_sent   (beat_sent)
  );

  // FLUSH
  trb_top_flush u_flush (
    .clk            (trace_clock),
    .rst_n          (trace_rst_sync_n),
    .start          (flush_start),
    .word_reset     (word_reset),
    .reset_late     (reset_late),
    .count_late     (count_late),
    .granted        (granted),
    .cfg_flush_ack  (cfg_flush_ack),
    .cfg_flush_req  (cfg_flush_req),
    .pad_go         (pad_go),
    .write_pointer  (write_pointer),
    .commit_pointer (commit_pointer),
    .pad_request    (pad_request),
    .busy           (flush_busy),
    .done           (flush_done)
  );

  // REGISTER INTERFACE
  trb_top_ahb u_ahb (
    .clk                (ahb_clock),
    .rst_n              (ahb_rst_sync_n),
    .rst_async_n        (ahb_rst_async_n),
    .trace_rst_n        (trace_rst_sync_n),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hsize              (hsize),
    .hwdata             (hwdata),
    .hready             (hready),
    .hrdata             (hrdata),
    .hreadyout          (hreadyout),
    .hresp              (hresp),
    .time_value         (time_value),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_index      (request_index),
    .request_wdata      (request_wdata),
    .acknowledge_toggle (acknowledge_toggle),
    .response_rdata     (response_rdata),
    .response_error     (response_error)
  );

  trb_top_time_sample u_time_sample (
    .clk        (ahb_clock),
    .rst_n      (ahb_rst_sync_n),
    .ts_gray    (ts_gray),
    .time_value (time_value)
  );

  trb_top_control u_control (
    .clk                (trace_clock),
    .rst_n              (trace_rst_sync_n),
    .ahb_rst_n          (ahb_rst_sync_n),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_index      (request_index),
    .request_wdata      (request_wdata),
    .acknowledge_toggle (acknowledge_toggle),
    .response_rdata     (response_rdata),
    .response_error     (response_error),
    .capture_enable     (capture_enable),
    .wrap_mode          (wrap_mode),
    .drain_enable       (drain_enable),
    .flush_start        (flush_start),
    .clear_lost         (clear_lost),
    .flush_busy         (flush_busy),
    .flush_done         (flush_done),
    .lost               (lost),
    .full               (full),
    .empty              (empty),
    .commit_pointer     (commit_pointer),
    .drain_line         (drain_line),
    .level              (level),
    .lost_lines         (lost_lines),
    .word_reset         (word_reset),
    .cfg_req            (cfg_req),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ack            (cfg_ack),
    .cfg_rdata          (cfg_rdata)
  );

  // CHECKS
  // A granted slot must reach its macro write at most WRITE_LATENCY_MAX
  // cycles after the partition read register, which loads POP_TO_LANDING - 1
  // cycles after the grant register.
  logic [NUM_BANKS-1:0] bank_granted;

  always_comb begin
    bank_granted = '0;
    for (int k = 0; k < NUM_LANES; k++) begin
      if (slot_valid[k]) begin
        bank_granted[3'(slot_base + BUF_ADDR_W'(k))] = 1'b1;
      end
    end
  end

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_latency_check
    assert property (@(posedge trace_clock) disable iff (!trace_rst_sync_n)
      !$past(bank_granted[b], POP_TO_LANDING + WRITE_LATENCY_MAX - 2) || bank_write[b] || $past(bank_write[b]));
  end

endmodule
