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

# Flip-chip bumps on a 50 um checkerboard, 11 columns by 4 rows. Every bump
# lies on a crossing of VDD straps of M8 and M9 (centres a multiple of 5 um),
# so each VSS bump moves 2.5 um west and 2.5 um south onto the nearest
# crossing of VSS straps.
[power]
sources.VDD = [
    ["M9", 25.0, 25.0], ["M9", 25.0, 125.0], ["M9", 75.0, 75.0], ["M9", 75.0, 175.0],
    ["M9", 125.0, 25.0], ["M9", 125.0, 125.0], ["M9", 175.0, 75.0], ["M9", 175.0, 175.0],
    ["M9", 225.0, 25.0], ["M9", 225.0, 125.0], ["M9", 275.0, 75.0], ["M9", 275.0, 175.0],
    ["M9", 325.0, 25.0], ["M9", 325.0, 125.0], ["M9", 375.0, 75.0], ["M9", 375.0, 175.0],
    ["M9", 425.0, 25.0], ["M9", 425.0, 125.0], ["M9", 475.0, 75.0], ["M9", 475.0, 175.0],
    ["M9", 525.0, 25.0], ["M9", 525.0, 125.0],
]
sources.VSS = [
    ["M9", 22.5, 72.5], ["M9", 22.5, 172.5], ["M9", 72.5, 22.5], ["M9", 72.5, 122.5],
    ["M9", 122.5, 72.5], ["M9", 122.5, 172.5], ["M9", 172.5, 22.5], ["M9", 172.5, 122.5],
    ["M9", 222.5, 72.5], ["M9", 222.5, 172.5], ["M9", 272.5, 22.5], ["M9", 272.5, 122.5],
    ["M9", 322.5, 72.5], ["M9", 322.5, 172.5], ["M9", 372.5, 22.5], ["M9", 372.5, 122.5],
    ["M9", 422.5, 72.5], ["M9", 422.5, 172.5], ["M9", 472.5, 22.5], ["M9", 472.5, 122.5],
    ["M9", 522.5, 72.5], ["M9", 522.5, 172.5],
]
