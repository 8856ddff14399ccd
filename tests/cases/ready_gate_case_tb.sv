// Trace reset alone on a ready, idle partition, for the ready gate assertion in trb_port.
module ready_gate_case_tb;

  // CLOCK PERIODS
  localparam real SRC_PERIOD_NS = 0.8333;
  localparam real TRC_PERIOD_NS = 0.889;
  localparam real SCAN_PERIOD_NS = 10.0;

  // RESETS
  localparam real POWER_ON_RESET_NS = 50.0;
  localparam real TRC_RESET_MIN_NS = 17.0;
  localparam int READY_TIMEOUT_CYCLES = 200;
  localparam int LEAD_CYCLES = 20;

  logic         src_clk = 1'b0;
  logic         src_rst_n = 1'b0;
  logic         src_ready;
  logic         trc_clk = 1'b0;
  logic         trc_rst_n = 1'b0;
  logic         word_valid;
  logic [119:0] word_data;
  logic [5:0]   word_count;
  logic         word_reset;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         cfg_flush_ack;
  logic         scan_clk = 1'b0;
  logic [3:0]   scan_out;

  // The port stays idle, so the ready flop is high whenever the port runs.
  trb_port dut (
    .src_clk       (src_clk),
    .src_rst_n     (src_rst_n),
    .src_valid     (1'b0),
    .src_data      (128'd0),
    .src_ready     (src_ready),
    .trc_clk       (trc_clk),
    .trc_rst_n     (trc_rst_n),
    .word_pop      (1'b0),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_count    (word_count),
    .word_reset    (word_reset),
    .cfg_req       (1'b0),
    .cfg_write     (1'b0),
    .cfg_addr      (6'd0),
    .cfg_wdata     (32'd0),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .cfg_flush_req (1'b0),
    .cfg_flush_ack (cfg_flush_ack),
    .ts_gray       (56'd0),
    .scan_clk      (scan_clk),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (4'd0),
    .scan_out      (scan_out)
  );

  // CLOCKS
  initial begin
    forever begin
      #(SRC_PERIOD_NS * 0.5ns);
      src_clk = ~src_clk;
    end
  end

  initial begin
    #(0.123ns);
    forever begin
      #(TRC_PERIOD_NS * 0.5ns);
      trc_clk = ~trc_clk;
    end
  end

  initial begin
    #(1.7ns);
    forever begin
      #(SCAN_PERIOD_NS * 0.5ns);
      scan_clk = ~scan_clk;
    end
  end

  // GATE OPENINGS
  // The assertion judges the ready flop at each src_clk edge that first
  // samples the copy of the trace reset high, with trc_rst_n high three
  // edges before. Both flops are read at the falling edge before, so that
  // the line is printed before the assertion can stop the run.
  logic [2:0] trc_history = '0;
  logic       copy_before = 1'b0;
  int         openings = 0;
  int         openings_ready = 0;

  always @(posedge src_clk) begin
    trc_history <= {trc_history[1:0], trc_rst_n};
  end

  always @(negedge src_clk) begin
    if (dut.src_trc_reset_n && !copy_before && trc_history[2]) begin
      openings++;
      if (dut.ready) begin
        openings_ready++;
      end
      $display("gate opens at the src_clk edge at %0.3f ns with the ready flop %0b",
               ($realtime + SRC_PERIOD_NS * 0.5ns) / 1ns, dut.ready);
    end
    copy_before = dut.src_trc_reset_n;
  end

  // STEPS
  real trc_reset_ns;
  int  errors = 0;

  task automatic wait_ready(logic level, string what);
    int cycles;
    cycles = 0;
    while (src_ready !== level && cycles < READY_TIMEOUT_CYCLES) begin
      @(posedge src_clk);
      cycles++;
    end
    if (src_ready !== level) begin
      $display("BENCH FAIL src_ready not %0b within %0d src_clk cycles after %s", level, cycles, what);
      errors++;
    end else begin
      $display("src_ready %0b at %0.3f ns, after %s", level, $realtime / 1ns, what);
    end
  endtask

  initial begin
    if (!$value$plusargs("trc_reset_ns=%f", trc_reset_ns)) begin
      trc_reset_ns = TRC_RESET_MIN_NS;
    end
    $display("trace reset of %0.3f ns, the specification's minimum is %0.1f ns", trc_reset_ns, TRC_RESET_MIN_NS);

    // Power-on reset
    #(POWER_ON_RESET_NS * 1ns);
    src_rst_n = 1'b1;
    trc_rst_n = 1'b1;
    wait_ready(1'b1, "the power-on release");

    // Trace reset alone
    repeat (LEAD_CYCLES) @(posedge src_clk);
    #(0.2ns);
    if (!dut.ready) begin
      $display("BENCH FAIL the ready flop is low before the trace reset");
      errors++;
    end
    $display("trc_rst_n falls at %0.3f ns", $realtime / 1ns);
    trc_rst_n = 1'b0;
    fork
      begin
        #(trc_reset_ns * 1ns);
        trc_rst_n = 1'b1;
        $display("trc_rst_n rises at %0.3f ns", $realtime / 1ns);
      end
      wait_ready(1'b0, "the trace reset fall");
    join
    wait_ready(1'b1, "the trace reset release");
    repeat (LEAD_CYCLES) @(posedge src_clk);

    // The power-on release and the trace reset each open the gate once.
    $display("gate opened %0d times, %0d of them with the ready flop high", openings, openings_ready);
    if (openings != 2) begin
      $display("BENCH FAIL the gate opened %0d times, not twice", openings);
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin
    #(2us);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
