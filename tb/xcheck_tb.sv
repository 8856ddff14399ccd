// Four-state check that no control output of the top is unknown after reset.
`timescale 1ps/1ps
module xcheck_tb;

  localparam int NUM_PORTS = 8;
  localparam int RESET_TIME = 100_000;
  localparam int CHECK_START = 20_000;
  localparam int CHECK_CYCLES = 400;

  // CLOCKS
  logic trc_clk = 1'b0;
  logic hclk = 1'b0;
  logic ts_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic [NUM_PORTS-1:0] src_clk = '0;

  always #444 trc_clk = !trc_clk;
  always #1000 hclk = !hclk;
  always #5000 ts_clk = !ts_clk;

  // Source clocks differ slightly in period and phase, so that no two ports
  // share edges with each other or with trc_clk.
  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_src_clock
    initial begin
      #(53 * port + 11);
      forever #(416 + 3 * port) src_clk[port] = !src_clk[port];
    end
  end

  // RESETS AND INPUTS
  // Every input is held idle and the drain sink is never ready, so that no
  // control register can reach a known value except through its reset.
  logic trc_rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic ts_rst_n = 1'b0;
  logic [NUM_PORTS-1:0] src_rst_n = '0;

  logic [NUM_PORTS-1:0] src_ready;
  logic drain_valid;
  logic [255:0] drain_data;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic [15:0] scan_out;

  cocoa_trb dut (
    .trc_clk     (trc_clk),
    .trc_rst_n   (trc_rst_n),
    .src_clk0    (src_clk[0]), .src_rst_n0 (src_rst_n[0]), .src_valid0 (1'b0), .src_data0 ('0), .src_ready0 (src_ready[0]),
    .src_clk1    (src_clk[1]), .src_rst_n1 (src_rst_n[1]), .src_valid1 (1'b0), .src_data1 ('0), .src_ready1 (src_ready[1]),
    .src_clk2    (src_clk[2]), .src_rst_n2 (src_rst_n[2]), .src_valid2 (1'b0), .src_data2 ('0), .src_ready2 (src_ready[2]),
    .src_clk3    (src_clk[3]), .src_rst_n3 (src_rst_n[3]), .src_valid3 (1'b0), .src_data3 ('0), .src_ready3 (src_ready[3]),
    .src_clk4    (src_clk[4]), .src_rst_n4 (src_rst_n[4]), .src_valid4 (1'b0), .src_data4 ('0), .src_ready4 (src_ready[4]),
    .src_clk5    (src_clk[5]), .src_rst_n5 (src_rst_n[5]), .src_valid5 (1'b0), .src_data5 ('0), .src_ready5 (src_ready[5]),
    .src_clk6    (src_clk[6]), .src_rst_n6 (src_rst_n[6]), .src_valid6 (1'b0), .src_data6 ('0), .src_ready6 (src_ready[6]),
    .src_clk7    (src_clk[7]), .src_rst_n7 (src_rst_n[7]), .src_valid7 (1'b0), .src_data7 ('0), .src_ready7 (src_ready[7]),
    .drain_valid (drain_valid),
    .drain_data  (drain_data),
    .drain_ready (1'b0),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (1'b0),
    .haddr       (12'd0),
    .htrans      (2'b00),
    .hwrite      (1'b0),
    .hsize       (3'b010),
    .hwdata      (32'd0),
    .hready      (1'b1),
    .hrdata      (hrdata),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .ts_clk      (ts_clk),
    .ts_rst_n    (ts_rst_n),
    .scan_clk    (scan_clk),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  // SAMPLING
  // Sampling starts during reset, once every domain has seen more than three
  // edges with its reset low.
  logic checking = 1'b0;
  int samples = 0;
  int unknown = 0;

  task automatic sample(input string clock_name);
    logic [NUM_PORTS+2:0] control;
    control = {src_ready, drain_valid, hreadyout, hresp};
    samples++;
    if ($isunknown(control)) begin
      unknown++;
      if (unknown <= 10)
        $display("xcheck: unknown at %0t ps (%s): src_ready=%b drain_valid=%b hreadyout=%b hresp=%b",
                 $time, clock_name, src_ready, drain_valid, hreadyout, hresp);
    end
  endtask

  always @(negedge trc_clk) if (checking) sample("trc_clk");
  always @(negedge hclk) if (checking) sample("hclk");
  always @(negedge src_clk[0]) if (checking) sample("src_clk0");

  // SEQUENCE
  initial begin
    #CHECK_START;
    checking = 1'b1;

    #(RESET_TIME - CHECK_START);
    trc_rst_n = 1'b1;
    hresetn = 1'b1;
    ts_rst_n = 1'b1;
    src_rst_n = '1;

    repeat (CHECK_CYCLES) @(posedge trc_clk);
    checking = 1'b0;
    $display("xcheck: %0d samples, %0d with an unknown control output", samples, unknown);
    $display("xcheck: src_ready=%b drain_valid=%b hreadyout=%b hresp=%b", src_ready, drain_valid, hreadyout, hresp);
    if (unknown == 0 && samples > 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL");
    $finish;
  end

endmodule
