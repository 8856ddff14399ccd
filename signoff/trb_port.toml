include = "signoff/trb_port.limits.toml"
design = "designs/trb_port.json"

# A run on another flow variant names it by -D.
[vars]
variant = "base"

[files]
synth = "build/orfs/results/asap7/trb_port/$variant/1_2_yosys.v"
odb = "build/orfs/results/asap7/trb_port/$variant/6_final.odb"
gds = "build/orfs/results/asap7/trb_port/$variant/6_final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/trb_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trb_port.shift.sdc"]

# PORTS

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = ["src_valid", "src_data*"]
modes = ["func"]
input_ns = [0.0, 0.405]

[[timing.port]]
name = "src_ready"
modes = ["func"]
output_ns = [0.0, 0.405]

[[timing.port]]
name = ["word_pop", "cfg_req", "cfg_write", "cfg_addr*", "cfg_wdata*", "cfg_flush_req"]
modes = ["func"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = ["word_valid", "word_data*", "word_count*", "word_reset", "cfg_ack", "cfg_rdata*", "cfg_flush_ack"]
modes = ["func"]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["src_valid", "src_data*", "word_pop", "cfg_req", "cfg_write", "cfg_addr*", "cfg_wdata*", "cfg_flush_req", "scan_in*"]
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["src_ready", "word_valid", "word_data*", "word_count*", "word_reset", "cfg_ack", "cfg_rdata*", "cfg_flush_ack", "scan_out*"]
modes = ["shift"]
output_ns = [0.0, 5.0]

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the flow after synthesis, and scan_en low is functional operation"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a chain passes from one clock tree to the other, so that the insertion-delay difference costs no hold buffers in shift"

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["src_rst_n", "trc_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins into reset synchronizers: src_rst_n into one on src_clk, and trc_rst_n into one on trc_clk and one on src_clk"

[[crossing]]
scheme = "other"
from = ["src_rst_n", "trc_rst_n"]
modes = ["shift"]
reason = "the tester holds both resets inactive while the chains shift, and the retiming flops of each reset synchronizer are scan flops"

[[crossing]]
scheme = "synchroniser"
from = ["ts_gray"]
reason = "Gray timestamp from ts_clk in the top, taken only after two equal samples"

# Synthesis keeps one flop for each Gray top bit and its lap bit, and names
# two of the four after the binary pointer. A resynthesis can swap those
# names, and the check then fails on the stale one.
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray*", "u_fifo.read_gray*", "u_fifo.write_pointer[0][7]", "u_fifo.read_pointer[0][3]"]
reason = "Gray pointers of the two FIFO halves, one bit changes per step. Their top bit equals the lap bit of the binary pointer, and synthesis keeps one flop for both"

[[crossing]]
scheme = "synchroniser"
from = ["u_src_restart.flag", "u_src_restart.done", "u_trc_restart.flag", "u_trc_restart.done"]
reason = "restart flags and their acknowledges are levels that change once per restart"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.request_toggle", "u_config.ack_toggle", "u_flush.request_toggle", "u_flush.ack_toggle"]
reason = "request and acknowledge toggles of the configuration and flush handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.entry*"]
reason = "FIFO words, read only from entries that the synchronized write pointer shows as written"

[[crossing]]
scheme = "qualified"
from = ["u_config.hold_*", "u_config.read_data*"]
reason = "held configuration data, read only after the synchronized request or acknowledge toggle"
