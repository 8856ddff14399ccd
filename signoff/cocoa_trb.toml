include = "signoff/cocoa_trb.limits.toml"
design = "designs/cocoa_trb.json"
patience = 4

# The partition's views and layout, from its abstract and final stages. A
# run on another flow variant or on views of an earlier partition database
# names them by -D.
[vars]
variant = "base"
partition_views = "build/orfs/results/asap7/trb_port/base"
partition_layout = "build/orfs/results/asap7/trb_port/base"

[files]
synth = "build/orfs/results/asap7/cocoa_trb/$variant/1_2_yosys.v"
odb = "build/orfs/results/asap7/cocoa_trb/$variant/6_final.odb"
gds = "build/orfs/results/asap7/cocoa_trb/$variant/6_final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/cocoa_trb.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cocoa_trb.shift.sdc"]

# MACROS

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "trb_port"
lef = "$partition_views/trb_port.lef"
gds = "$partition_layout/6_final.gds"
lib = { slow = "$partition_views/trb_port_slow.lib", typical = "$partition_views/trb_port_typ.lib", fast = "$partition_views/trb_port_fast.lib" }

# PORTS

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["src_valid*", "src_data*", "drain_ready", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "scan_in*"]
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["src_ready*", "drain_valid", "drain_data*", "hrdata*", "hreadyout", "hresp", "scan_out*"]
modes = ["shift"]
output_ns = [0.0, 5.0]

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flops, chains and lockup latches are added by the flow after synthesis, and scan_en low is functional operation"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "AHB-Lite NONSEQ and SEQ transfers are handled alike, so only htrans[1] (a transfer is requested) is read"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a chain passes from one clock tree to another, so that the insertion-delay difference costs no hold buffers in shift"

# CROSSINGS

# Crossings whose first stage sits inside a partition come first. Each
# partition's own sign-off searches its synchronizers, which this level
# sees only as the block's pins.
[[crossing]]
scheme = "other"
from = ["trc_rst_n", "src_rst_n*"]
to = ["u_port*.trc_rst_n", "u_port*.src_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins into the partitions' reset synchronizers, which the partition's own crossings check verifies"

[[crossing]]
scheme = "other"
from = ["u_timestamp.ts_gray*"]
to = ["u_port*.ts_gray"]
reason = "Gray timestamp from ts_clk into each partition's two-flop synchronizers, which the partition's own crossings check verifies"

[[crossing]]
scheme = "static"
from = ["scan_in*", "u_port*.scan_out"]
reason = "scan chain paths, which carry no data in functional mode: scan_en is low and every flop takes D"

[[crossing]]
scheme = "reset"
from = ["trc_rst_n", "hresetn", "ts_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into its own reset synchronizer"

[[crossing]]
scheme = "other"
from = ["trc_rst_n", "hresetn", "ts_rst_n"]
modes = ["shift"]
reason = "the tester holds the resets inactive while the chains shift, and the retiming flops of each reset synchronizer are scan flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_timestamp.ts_gray*"]
reason = "Gray timestamp from ts_clk into the hclk sample, taken only after two equal samples"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request_toggle", "u_control.acknowledge_toggle"]
reason = "request and acknowledge toggles of the register handshake between hclk and trc_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_reset_sync.rst_n", "u_trace_reset_sync.rst_n"]
reason = "each side's retimed reset, a level that tells the far side to clear or realign the handshake"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.request_write", "u_ahb.request_index*", "u_ahb.request_wdata*", "u_control.response_rdata*", "u_control.response_error"]
reason = "held request and response data, read only after the synchronized toggle"

# POWER

# Flip-chip bumps on a 50 um checkerboard, 11 columns by 4 rows, with pads
# of 16 um. A pad joins every M9 strap of its rail that it covers, so each
# bump feeds the grid at points along those straps within its pad, every
# 2.5 um.
# BUMP MODEL (written by flow/cocoa_trb/bumps.py)
[power]
sources.VDD = [
    ["M9", 20.0, 20.0], ["M9", 20.0, 22.5], ["M9", 20.0, 25.0], ["M9", 20.0, 27.5],
    ["M9", 20.0, 30.0], ["M9", 25.0, 17.5], ["M9", 25.0, 20.0], ["M9", 25.0, 22.5],
    ["M9", 25.0, 25.0], ["M9", 25.0, 27.5], ["M9", 25.0, 30.0], ["M9", 25.0, 32.5],
    ["M9", 30.0, 20.0], ["M9", 30.0, 22.5], ["M9", 30.0, 25.0], ["M9", 30.0, 27.5],
    ["M9", 30.0, 30.0], ["M9", 20.0, 120.0], ["M9", 20.0, 122.5], ["M9", 20.0, 125.0],
    ["M9", 20.0, 127.5], ["M9", 20.0, 130.0], ["M9", 25.0, 117.5], ["M9", 25.0, 120.0],
    ["M9", 25.0, 122.5], ["M9", 25.0, 125.0], ["M9", 25.0, 127.5], ["M9", 25.0, 130.0],
    ["M9", 25.0, 132.5], ["M9", 30.0, 120.0], ["M9", 30.0, 122.5], ["M9", 30.0, 125.0],
    ["M9", 30.0, 127.5], ["M9", 30.0, 130.0], ["M9", 70.0, 70.0], ["M9", 70.0, 72.5],
    ["M9", 70.0, 75.0], ["M9", 70.0, 77.5], ["M9", 70.0, 80.0], ["M9", 75.0, 67.5],
    ["M9", 75.0, 70.0], ["M9", 75.0, 72.5], ["M9", 75.0, 75.0], ["M9", 75.0, 77.5],
    ["M9", 75.0, 80.0], ["M9", 75.0, 82.5], ["M9", 80.0, 70.0], ["M9", 80.0, 72.5],
    ["M9", 80.0, 75.0], ["M9", 80.0, 77.5], ["M9", 80.0, 80.0], ["M9", 70.0, 170.0],
    ["M9", 70.0, 172.5], ["M9", 70.0, 175.0], ["M9", 70.0, 177.5], ["M9", 70.0, 180.0],
    ["M9", 75.0, 167.5], ["M9", 75.0, 170.0], ["M9", 75.0, 172.5], ["M9", 75.0, 175.0],
    ["M9", 75.0, 177.5], ["M9", 75.0, 180.0], ["M9", 75.0, 182.5], ["M9", 80.0, 170.0],
    ["M9", 80.0, 172.5], ["M9", 80.0, 175.0], ["M9", 80.0, 177.5], ["M9", 80.0, 180.0],
    ["M9", 120.0, 20.0], ["M9", 120.0, 22.5], ["M9", 120.0, 25.0], ["M9", 120.0, 27.5],
    ["M9", 120.0, 30.0], ["M9", 125.0, 17.5], ["M9", 125.0, 20.0], ["M9", 125.0, 22.5],
    ["M9", 125.0, 25.0], ["M9", 125.0, 27.5], ["M9", 125.0, 30.0], ["M9", 125.0, 32.5],
    ["M9", 130.0, 20.0], ["M9", 130.0, 22.5], ["M9", 130.0, 25.0], ["M9", 130.0, 27.5],
    ["M9", 130.0, 30.0], ["M9", 120.0, 120.0], ["M9", 120.0, 122.5], ["M9", 120.0, 125.0],
    ["M9", 120.0, 127.5], ["M9", 120.0, 130.0], ["M9", 125.0, 117.5], ["M9", 125.0, 120.0],
    ["M9", 125.0, 122.5], ["M9", 125.0, 125.0], ["M9", 125.0, 127.5], ["M9", 125.0, 130.0],
    ["M9", 125.0, 132.5], ["M9", 130.0, 120.0], ["M9", 130.0, 122.5], ["M9", 130.0, 125.0],
    ["M9", 130.0, 127.5], ["M9", 130.0, 130.0], ["M9", 170.0, 70.0], ["M9", 170.0, 72.5],
    ["M9", 170.0, 75.0], ["M9", 170.0, 77.5], ["M9", 170.0, 80.0], ["M9", 175.0, 67.5],
    ["M9", 175.0, 70.0], ["M9", 175.0, 72.5], ["M9", 175.0, 75.0], ["M9", 175.0, 77.5],
    ["M9", 175.0, 80.0], ["M9", 175.0, 82.5], ["M9", 180.0, 70.0], ["M9", 180.0, 72.5],
    ["M9", 180.0, 75.0], ["M9", 180.0, 77.5], ["M9", 180.0, 80.0], ["M9", 170.0, 170.0],
    ["M9", 170.0, 172.5], ["M9", 170.0, 175.0], ["M9", 170.0, 177.5], ["M9", 170.0, 180.0],
    ["M9", 175.0, 167.5], ["M9", 175.0, 170.0], ["M9", 175.0, 172.5], ["M9", 175.0, 175.0],
    ["M9", 175.0, 177.5], ["M9", 175.0, 180.0], ["M9", 175.0, 182.5], ["M9", 180.0, 170.0],
    ["M9", 180.0, 172.5], ["M9", 180.0, 175.0], ["M9", 180.0, 177.5], ["M9", 180.0, 180.0],
    ["M9", 220.0, 20.0], ["M9", 220.0, 22.5], ["M9", 220.0, 25.0], ["M9", 220.0, 27.5],
    ["M9", 220.0, 30.0], ["M9", 225.0, 17.5], ["M9", 225.0, 20.0], ["M9", 225.0, 22.5],
    ["M9", 225.0, 25.0], ["M9", 225.0, 27.5], ["M9", 225.0, 30.0], ["M9", 225.0, 32.5],
    ["M9", 230.0, 20.0], ["M9", 230.0, 22.5], ["M9", 230.0, 25.0], ["M9", 230.0, 27.5],
    ["M9", 230.0, 30.0], ["M9", 220.0, 120.0], ["M9", 220.0, 122.5], ["M9", 220.0, 125.0],
    ["M9", 220.0, 127.5], ["M9", 220.0, 130.0], ["M9", 225.0, 117.5], ["M9", 225.0, 120.0],
    ["M9", 225.0, 122.5], ["M9", 225.0, 125.0], ["M9", 225.0, 127.5], ["M9", 225.0, 130.0],
    ["M9", 225.0, 132.5], ["M9", 230.0, 120.0], ["M9", 230.0, 122.5], ["M9", 230.0, 125.0],
    ["M9", 230.0, 127.5], ["M9", 230.0, 130.0], ["M9", 270.0, 70.0], ["M9", 270.0, 72.5],
    ["M9", 270.0, 75.0], ["M9", 270.0, 77.5], ["M9", 270.0, 80.0], ["M9", 275.0, 67.5],
    ["M9", 275.0, 70.0], ["M9", 275.0, 72.5], ["M9", 275.0, 75.0], ["M9", 275.0, 77.5],
    ["M9", 275.0, 80.0], ["M9", 275.0, 82.5], ["M9", 280.0, 70.0], ["M9", 280.0, 72.5],
    ["M9", 280.0, 75.0], ["M9", 280.0, 77.5], ["M9", 280.0, 80.0], ["M9", 270.0, 170.0],
    ["M9", 270.0, 172.5], ["M9", 270.0, 175.0], ["M9", 270.0, 177.5], ["M9", 270.0, 180.0],
    ["M9", 275.0, 167.5], ["M9", 275.0, 170.0], ["M9", 275.0, 172.5], ["M9", 275.0, 175.0],
    ["M9", 275.0, 177.5], ["M9", 275.0, 180.0], ["M9", 275.0, 182.5], ["M9", 280.0, 170.0],
    ["M9", 280.0, 172.5], ["M9", 280.0, 175.0], ["M9", 280.0, 177.5], ["M9", 280.0, 180.0],
    ["M9", 320.0, 20.0], ["M9", 320.0, 22.5], ["M9", 320.0, 25.0], ["M9", 320.0, 27.5],
    ["M9", 320.0, 30.0], ["M9", 325.0, 17.5], ["M9", 325.0, 20.0], ["M9", 325.0, 22.5],
    ["M9", 325.0, 25.0], ["M9", 325.0, 27.5], ["M9", 325.0, 30.0], ["M9", 325.0, 32.5],
    ["M9", 330.0, 20.0], ["M9", 330.0, 22.5], ["M9", 330.0, 25.0], ["M9", 330.0, 27.5],
    ["M9", 330.0, 30.0], ["M9", 320.0, 120.0], ["M9", 320.0, 122.5], ["M9", 320.0, 125.0],
    ["M9", 320.0, 127.5], ["M9", 320.0, 130.0], ["M9", 325.0, 117.5], ["M9", 325.0, 120.0],
    ["M9", 325.0, 122.5], ["M9", 325.0, 125.0], ["M9", 325.0, 127.5], ["M9", 325.0, 130.0],
    ["M9", 325.0, 132.5], ["M9", 330.0, 120.0], ["M9", 330.0, 122.5], ["M9", 330.0, 125.0],
    ["M9", 330.0, 127.5], ["M9", 330.0, 130.0], ["M9", 370.0, 70.0], ["M9", 370.0, 72.5],
    ["M9", 370.0, 75.0], ["M9", 370.0, 77.5], ["M9", 370.0, 80.0], ["M9", 375.0, 67.5],
    ["M9", 375.0, 70.0], ["M9", 375.0, 72.5], ["M9", 375.0, 75.0], ["M9", 375.0, 77.5],
    ["M9", 375.0, 80.0], ["M9", 375.0, 82.5], ["M9", 380.0, 70.0], ["M9", 380.0, 72.5],
    ["M9", 380.0, 75.0], ["M9", 380.0, 77.5], ["M9", 380.0, 80.0], ["M9", 370.0, 170.0],
    ["M9", 370.0, 172.5], ["M9", 370.0, 175.0], ["M9", 370.0, 177.5], ["M9", 370.0, 180.0],
    ["M9", 375.0, 167.5], ["M9", 375.0, 170.0], ["M9", 375.0, 172.5], ["M9", 375.0, 175.0],
    ["M9", 375.0, 177.5], ["M9", 375.0, 180.0], ["M9", 375.0, 182.5], ["M9", 380.0, 170.0],
    ["M9", 380.0, 172.5], ["M9", 380.0, 175.0], ["M9", 380.0, 177.5], ["M9", 380.0, 180.0],
    ["M9", 420.0, 20.0], ["M9", 420.0, 22.5], ["M9", 420.0, 25.0], ["M9", 420.0, 27.5],
    ["M9", 420.0, 30.0], ["M9", 425.0, 17.5], ["M9", 425.0, 20.0], ["M9", 425.0, 22.5],
    ["M9", 425.0, 25.0], ["M9", 425.0, 27.5], ["M9", 425.0, 30.0], ["M9", 425.0, 32.5],
    ["M9", 430.0, 20.0], ["M9", 430.0, 22.5], ["M9", 430.0, 25.0], ["M9", 430.0, 27.5],
    ["M9", 430.0, 30.0], ["M9", 420.0, 120.0], ["M9", 420.0, 122.5], ["M9", 420.0, 125.0],
    ["M9", 420.0, 127.5], ["M9", 420.0, 130.0], ["M9", 425.0, 117.5], ["M9", 425.0, 120.0],
    ["M9", 425.0, 122.5], ["M9", 425.0, 125.0], ["M9", 425.0, 127.5], ["M9", 425.0, 130.0],
    ["M9", 425.0, 132.5], ["M9", 430.0, 120.0], ["M9", 430.0, 122.5], ["M9", 430.0, 125.0],
    ["M9", 430.0, 127.5], ["M9", 430.0, 130.0], ["M9", 470.0, 70.0], ["M9", 470.0, 72.5],
    ["M9", 470.0, 75.0], ["M9", 470.0, 77.5], ["M9", 470.0, 80.0], ["M9", 475.0, 67.5],
    ["M9", 475.0, 70.0], ["M9", 475.0, 72.5], ["M9", 475.0, 75.0], ["M9", 475.0, 77.5],
    ["M9", 475.0, 80.0], ["M9", 475.0, 82.5], ["M9", 480.0, 70.0], ["M9", 480.0, 72.5],
    ["M9", 480.0, 75.0], ["M9", 480.0, 77.5], ["M9", 480.0, 80.0], ["M9", 470.0, 170.0],
    ["M9", 470.0, 172.5], ["M9", 470.0, 175.0], ["M9", 470.0, 177.5], ["M9", 470.0, 180.0],
    ["M9", 475.0, 167.5], ["M9", 475.0, 170.0], ["M9", 475.0, 172.5], ["M9", 475.0, 175.0],
    ["M9", 475.0, 177.5], ["M9", 475.0, 180.0], ["M9", 475.0, 182.5], ["M9", 480.0, 170.0],
    ["M9", 480.0, 172.5], ["M9", 480.0, 175.0], ["M9", 480.0, 177.5], ["M9", 480.0, 180.0],
    ["M9", 520.0, 20.0], ["M9", 520.0, 22.5], ["M9", 520.0, 25.0], ["M9", 520.0, 27.5],
    ["M9", 520.0, 30.0], ["M9", 525.0, 17.5], ["M9", 525.0, 20.0], ["M9", 525.0, 22.5],
    ["M9", 525.0, 25.0], ["M9", 525.0, 27.5], ["M9", 525.0, 30.0], ["M9", 525.0, 32.5],
    ["M9", 530.0, 20.0], ["M9", 530.0, 22.5], ["M9", 530.0, 25.0], ["M9", 530.0, 27.5],
    ["M9", 530.0, 30.0], ["M9", 520.0, 120.0], ["M9", 520.0, 122.5], ["M9", 520.0, 125.0],
    ["M9", 520.0, 127.5], ["M9", 520.0, 130.0], ["M9", 525.0, 117.5], ["M9", 525.0, 120.0],
    ["M9", 525.0, 122.5], ["M9", 525.0, 125.0], ["M9", 525.0, 127.5], ["M9", 525.0, 130.0],
    ["M9", 525.0, 132.5], ["M9", 530.0, 120.0], ["M9", 530.0, 122.5], ["M9", 530.0, 125.0],
    ["M9", 530.0, 127.5], ["M9", 530.0, 130.0],
]
sources.VSS = [
    ["M9", 17.5, 72.5], ["M9", 17.5, 75.0], ["M9", 17.5, 77.5], ["M9", 22.5, 67.5],
    ["M9", 22.5, 70.0], ["M9", 22.5, 72.5], ["M9", 22.5, 75.0], ["M9", 22.5, 77.5],
    ["M9", 22.5, 80.0], ["M9", 22.5, 82.5], ["M9", 27.5, 67.5], ["M9", 27.5, 70.0],
    ["M9", 27.5, 72.5], ["M9", 27.5, 75.0], ["M9", 27.5, 77.5], ["M9", 27.5, 80.0],
    ["M9", 27.5, 82.5], ["M9", 32.5, 72.5], ["M9", 32.5, 75.0], ["M9", 32.5, 77.5],
    ["M9", 17.5, 172.5], ["M9", 17.5, 175.0], ["M9", 17.5, 177.5], ["M9", 22.5, 167.5],
    ["M9", 22.5, 170.0], ["M9", 22.5, 172.5], ["M9", 22.5, 175.0], ["M9", 22.5, 177.5],
    ["M9", 22.5, 180.0], ["M9", 22.5, 182.5], ["M9", 27.5, 167.5], ["M9", 27.5, 170.0],
    ["M9", 27.5, 172.5], ["M9", 27.5, 175.0], ["M9", 27.5, 177.5], ["M9", 27.5, 180.0],
    ["M9", 27.5, 182.5], ["M9", 32.5, 172.5], ["M9", 32.5, 175.0], ["M9", 32.5, 177.5],
    ["M9", 67.5, 22.5], ["M9", 67.5, 25.0], ["M9", 67.5, 27.5], ["M9", 72.5, 17.5],
    ["M9", 72.5, 20.0], ["M9", 72.5, 22.5], ["M9", 72.5, 25.0], ["M9", 72.5, 27.5],
    ["M9", 72.5, 30.0], ["M9", 72.5, 32.5], ["M9", 77.5, 17.5], ["M9", 77.5, 20.0],
    ["M9", 77.5, 22.5], ["M9", 77.5, 25.0], ["M9", 77.5, 27.5], ["M9", 77.5, 30.0],
    ["M9", 77.5, 32.5], ["M9", 82.5, 22.5], ["M9", 82.5, 25.0], ["M9", 82.5, 27.5],
    ["M9", 67.5, 122.5], ["M9", 67.5, 125.0], ["M9", 67.5, 127.5], ["M9", 72.5, 117.5],
    ["M9", 72.5, 120.0], ["M9", 72.5, 122.5], ["M9", 72.5, 125.0], ["M9", 72.5, 127.5],
    ["M9", 72.5, 130.0], ["M9", 72.5, 132.5], ["M9", 77.5, 117.5], ["M9", 77.5, 120.0],
    ["M9", 77.5, 122.5], ["M9", 77.5, 125.0], ["M9", 77.5, 127.5], ["M9", 77.5, 130.0],
    ["M9", 77.5, 132.5], ["M9", 82.5, 122.5], ["M9", 82.5, 125.0], ["M9", 82.5, 127.5],
    ["M9", 117.5, 72.5], ["M9", 117.5, 75.0], ["M9", 117.5, 77.5], ["M9", 122.5, 67.5],
    ["M9", 122.5, 70.0], ["M9", 122.5, 72.5], ["M9", 122.5, 75.0], ["M9", 122.5, 77.5],
    ["M9", 122.5, 80.0], ["M9", 122.5, 82.5], ["M9", 127.5, 67.5], ["M9", 127.5, 70.0],
    ["M9", 127.5, 72.5], ["M9", 127.5, 75.0], ["M9", 127.5, 77.5], ["M9", 127.5, 80.0],
    ["M9", 127.5, 82.5], ["M9", 132.5, 72.5], ["M9", 132.5, 75.0], ["M9", 132.5, 77.5],
    ["M9", 117.5, 172.5], ["M9", 117.5, 175.0], ["M9", 117.5, 177.5], ["M9", 122.5, 167.5],
    ["M9", 122.5, 170.0], ["M9", 122.5, 172.5], ["M9", 122.5, 175.0], ["M9", 122.5, 177.5],
    ["M9", 122.5, 180.0], ["M9", 122.5, 182.5], ["M9", 127.5, 167.5], ["M9", 127.5, 170.0],
    ["M9", 127.5, 172.5], ["M9", 127.5, 175.0], ["M9", 127.5, 177.5], ["M9", 127.5, 180.0],
    ["M9", 127.5, 182.5], ["M9", 132.5, 172.5], ["M9", 132.5, 175.0], ["M9", 132.5, 177.5],
    ["M9", 167.5, 22.5], ["M9", 167.5, 25.0], ["M9", 167.5, 27.5], ["M9", 172.5, 17.5],
    ["M9", 172.5, 20.0], ["M9", 172.5, 22.5], ["M9", 172.5, 25.0], ["M9", 172.5, 27.5],
    ["M9", 172.5, 30.0], ["M9", 172.5, 32.5], ["M9", 177.5, 17.5], ["M9", 177.5, 20.0],
    ["M9", 177.5, 22.5], ["M9", 177.5, 25.0], ["M9", 177.5, 27.5], ["M9", 177.5, 30.0],
    ["M9", 177.5, 32.5], ["M9", 182.5, 22.5], ["M9", 182.5, 25.0], ["M9", 182.5, 27.5],
    ["M9", 167.5, 122.5], ["M9", 167.5, 125.0], ["M9", 167.5, 127.5], ["M9", 172.5, 117.5],
    ["M9", 172.5, 120.0], ["M9", 172.5, 122.5], ["M9", 172.5, 125.0], ["M9", 172.5, 127.5],
    ["M9", 172.5, 130.0], ["M9", 172.5, 132.5], ["M9", 177.5, 117.5], ["M9", 177.5, 120.0],
    ["M9", 177.5, 122.5], ["M9", 177.5, 125.0], ["M9", 177.5, 127.5], ["M9", 177.5, 130.0],
    ["M9", 177.5, 132.5], ["M9", 182.5, 122.5], ["M9", 182.5, 125.0], ["M9", 182.5, 127.5],
    ["M9", 217.5, 72.5], ["M9", 217.5, 75.0], ["M9", 217.5, 77.5], ["M9", 222.5, 67.5],
    ["M9", 222.5, 70.0], ["M9", 222.5, 72.5], ["M9", 222.5, 75.0], ["M9", 222.5, 77.5],
    ["M9", 222.5, 80.0], ["M9", 222.5, 82.5], ["M9", 227.5, 67.5], ["M9", 227.5, 70.0],
    ["M9", 227.5, 72.5], ["M9", 227.5, 75.0], ["M9", 227.5, 77.5], ["M9", 227.5, 80.0],
    ["M9", 227.5, 82.5], ["M9", 232.5, 72.5], ["M9", 232.5, 75.0], ["M9", 232.5, 77.5],
    ["M9", 217.5, 172.5], ["M9", 217.5, 175.0], ["M9", 217.5, 177.5], ["M9", 222.5, 167.5],
    ["M9", 222.5, 170.0], ["M9", 222.5, 172.5], ["M9", 222.5, 175.0], ["M9", 222.5, 177.5],
    ["M9", 222.5, 180.0], ["M9", 222.5, 182.5], ["M9", 227.5, 167.5], ["M9", 227.5, 170.0],
    ["M9", 227.5, 172.5], ["M9", 227.5, 175.0], ["M9", 227.5, 177.5], ["M9", 227.5, 180.0],
    ["M9", 227.5, 182.5], ["M9", 232.5, 172.5], ["M9", 232.5, 175.0], ["M9", 232.5, 177.5],
    ["M9", 267.5, 22.5], ["M9", 267.5, 25.0], ["M9", 267.5, 27.5], ["M9", 272.5, 17.5],
    ["M9", 272.5, 20.0], ["M9", 272.5, 22.5], ["M9", 272.5, 25.0], ["M9", 272.5, 27.5],
    ["M9", 272.5, 30.0], ["M9", 272.5, 32.5], ["M9", 277.5, 17.5], ["M9", 277.5, 20.0],
    ["M9", 277.5, 22.5], ["M9", 277.5, 25.0], ["M9", 277.5, 27.5], ["M9", 277.5, 30.0],
    ["M9", 277.5, 32.5], ["M9", 282.5, 22.5], ["M9", 282.5, 25.0], ["M9", 282.5, 27.5],
    ["M9", 267.5, 122.5], ["M9", 267.5, 125.0], ["M9", 267.5, 127.5], ["M9", 272.5, 117.5],
    ["M9", 272.5, 120.0], ["M9", 272.5, 122.5], ["M9", 272.5, 125.0], ["M9", 272.5, 127.5],
    ["M9", 272.5, 130.0], ["M9", 272.5, 132.5], ["M9", 277.5, 117.5], ["M9", 277.5, 120.0],
    ["M9", 277.5, 122.5], ["M9", 277.5, 125.0], ["M9", 277.5, 127.5], ["M9", 277.5, 130.0],
    ["M9", 277.5, 132.5], ["M9", 282.5, 122.5], ["M9", 282.5, 125.0], ["M9", 282.5, 127.5],
    ["M9", 317.5, 72.5], ["M9", 317.5, 75.0], ["M9", 317.5, 77.5], ["M9", 322.5, 67.5],
    ["M9", 322.5, 70.0], ["M9", 322.5, 72.5], ["M9", 322.5, 75.0], ["M9", 322.5, 77.5],
    ["M9", 322.5, 80.0], ["M9", 322.5, 82.5], ["M9", 327.5, 67.5], ["M9", 327.5, 70.0],
    ["M9", 327.5, 72.5], ["M9", 327.5, 75.0], ["M9", 327.5, 77.5], ["M9", 327.5, 80.0],
    ["M9", 327.5, 82.5], ["M9", 332.5, 72.5], ["M9", 332.5, 75.0], ["M9", 332.5, 77.5],
    ["M9", 317.5, 172.5], ["M9", 317.5, 175.0], ["M9", 317.5, 177.5], ["M9", 322.5, 167.5],
    ["M9", 322.5, 170.0], ["M9", 322.5, 172.5], ["M9", 322.5, 175.0], ["M9", 322.5, 177.5],
    ["M9", 322.5, 180.0], ["M9", 322.5, 182.5], ["M9", 327.5, 167.5], ["M9", 327.5, 170.0],
    ["M9", 327.5, 172.5], ["M9", 327.5, 175.0], ["M9", 327.5, 177.5], ["M9", 327.5, 180.0],
    ["M9", 327.5, 182.5], ["M9", 332.5, 172.5], ["M9", 332.5, 175.0], ["M9", 332.5, 177.5],
    ["M9", 367.5, 22.5], ["M9", 367.5, 25.0], ["M9", 367.5, 27.5], ["M9", 372.5, 17.5],
    ["M9", 372.5, 20.0], ["M9", 372.5, 22.5], ["M9", 372.5, 25.0], ["M9", 372.5, 27.5],
    ["M9", 372.5, 30.0], ["M9", 372.5, 32.5], ["M9", 377.5, 17.5], ["M9", 377.5, 20.0],
    ["M9", 377.5, 22.5], ["M9", 377.5, 25.0], ["M9", 377.5, 27.5], ["M9", 377.5, 30.0],
    ["M9", 377.5, 32.5], ["M9", 382.5, 22.5], ["M9", 382.5, 25.0], ["M9", 382.5, 27.5],
    ["M9", 367.5, 122.5], ["M9", 367.5, 125.0], ["M9", 367.5, 127.5], ["M9", 372.5, 117.5],
    ["M9", 372.5, 120.0], ["M9", 372.5, 122.5], ["M9", 372.5, 125.0], ["M9", 372.5, 127.5],
    ["M9", 372.5, 130.0], ["M9", 372.5, 132.5], ["M9", 377.5, 117.5], ["M9", 377.5, 120.0],
    ["M9", 377.5, 122.5], ["M9", 377.5, 125.0], ["M9", 377.5, 127.5], ["M9", 377.5, 130.0],
    ["M9", 377.5, 132.5], ["M9", 382.5, 122.5], ["M9", 382.5, 125.0], ["M9", 382.5, 127.5],
    ["M9", 417.5, 72.5], ["M9", 417.5, 75.0], ["M9", 417.5, 77.5], ["M9", 422.5, 67.5],
    ["M9", 422.5, 70.0], ["M9", 422.5, 72.5], ["M9", 422.5, 75.0], ["M9", 422.5, 77.5],
    ["M9", 422.5, 80.0], ["M9", 422.5, 82.5], ["M9", 427.5, 67.5], ["M9", 427.5, 70.0],
    ["M9", 427.5, 72.5], ["M9", 427.5, 75.0], ["M9", 427.5, 77.5], ["M9", 427.5, 80.0],
    ["M9", 427.5, 82.5], ["M9", 432.5, 72.5], ["M9", 432.5, 75.0], ["M9", 432.5, 77.5],
    ["M9", 417.5, 172.5], ["M9", 417.5, 175.0], ["M9", 417.5, 177.5], ["M9", 422.5, 167.5],
    ["M9", 422.5, 170.0], ["M9", 422.5, 172.5], ["M9", 422.5, 175.0], ["M9", 422.5, 177.5],
    ["M9", 422.5, 180.0], ["M9", 422.5, 182.5], ["M9", 427.5, 167.5], ["M9", 427.5, 170.0],
    ["M9", 427.5, 172.5], ["M9", 427.5, 175.0], ["M9", 427.5, 177.5], ["M9", 427.5, 180.0],
    ["M9", 427.5, 182.5], ["M9", 432.5, 172.5], ["M9", 432.5, 175.0], ["M9", 432.5, 177.5],
    ["M9", 467.5, 22.5], ["M9", 467.5, 25.0], ["M9", 467.5, 27.5], ["M9", 472.5, 17.5],
    ["M9", 472.5, 20.0], ["M9", 472.5, 22.5], ["M9", 472.5, 25.0], ["M9", 472.5, 27.5],
    ["M9", 472.5, 30.0], ["M9", 472.5, 32.5], ["M9", 477.5, 17.5], ["M9", 477.5, 20.0],
    ["M9", 477.5, 22.5], ["M9", 477.5, 25.0], ["M9", 477.5, 27.5], ["M9", 477.5, 30.0],
    ["M9", 477.5, 32.5], ["M9", 482.5, 22.5], ["M9", 482.5, 25.0], ["M9", 482.5, 27.5],
    ["M9", 467.5, 122.5], ["M9", 467.5, 125.0], ["M9", 467.5, 127.5], ["M9", 472.5, 117.5],
    ["M9", 472.5, 120.0], ["M9", 472.5, 122.5], ["M9", 472.5, 125.0], ["M9", 472.5, 127.5],
    ["M9", 472.5, 130.0], ["M9", 472.5, 132.5], ["M9", 477.5, 117.5], ["M9", 477.5, 120.0],
    ["M9", 477.5, 122.5], ["M9", 477.5, 125.0], ["M9", 477.5, 127.5], ["M9", 477.5, 130.0],
    ["M9", 477.5, 132.5], ["M9", 482.5, 122.5], ["M9", 482.5, 125.0], ["M9", 482.5, 127.5],
    ["M9", 517.5, 72.5], ["M9", 517.5, 75.0], ["M9", 517.5, 77.5], ["M9", 522.5, 67.5],
    ["M9", 522.5, 70.0], ["M9", 522.5, 72.5], ["M9", 522.5, 75.0], ["M9", 522.5, 77.5],
    ["M9", 522.5, 80.0], ["M9", 522.5, 82.5], ["M9", 527.5, 67.5], ["M9", 527.5, 70.0],
    ["M9", 527.5, 72.5], ["M9", 527.5, 75.0], ["M9", 527.5, 77.5], ["M9", 527.5, 80.0],
    ["M9", 527.5, 82.5], ["M9", 532.5, 72.5], ["M9", 532.5, 75.0], ["M9", 532.5, 77.5],
    ["M9", 517.5, 172.5], ["M9", 517.5, 175.0], ["M9", 517.5, 177.5], ["M9", 522.5, 167.5],
    ["M9", 522.5, 170.0], ["M9", 522.5, 172.5], ["M9", 522.5, 175.0], ["M9", 522.5, 177.5],
    ["M9", 522.5, 180.0], ["M9", 522.5, 182.5], ["M9", 527.5, 167.5], ["M9", 527.5, 170.0],
    ["M9", 527.5, 172.5], ["M9", 527.5, 175.0], ["M9", 527.5, 177.5], ["M9", 527.5, 180.0],
    ["M9", 527.5, 182.5], ["M9", 532.5, 172.5], ["M9", 532.5, 175.0], ["M9", 532.5, 177.5],
]
# END OF BUMP MODEL
