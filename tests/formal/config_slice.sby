[tasks]
pdr
induction
yices
bmc

[options]
~bmc: mode prove
bmc: mode bmc
multiclock on
timeout @TIMEOUT@
induction: depth 5
yices: depth 5
bmc: depth 70

[engines]
pdr: abc pdr
induction: smtbmc z3
yices: smtbmc yices
bmc: abc bmc3

[script]
read_verilog -formal @DEFINES@ pin_rules.v
read_slang @DEFINES@ --top config_miter trb_pkg.sv trb_sync.sv trb_reset_sync.sv trb_port_restart.sv trb_port_counter.sv trb_port_config.sv mutant.sv restart_pair.sv config_slice.sv config_miter.sv
prep -top config_miter

[files]
start.svh
lemma.svh
@ROOT@/tests/formal/pin_rules.v
@ROOT@/rtl/trb_pkg.sv
@ROOT@/rtl/trb_sync.sv
@ROOT@/rtl/trb_reset_sync.sv
@ROOT@/rtl/trb_port_restart.sv
@ROOT@/rtl/trb_port_counter.sv
@ROOT@/rtl/trb_port_config.sv
mutant.sv
@ROOT@/tests/formal/restart_pair.sv
@ROOT@/tests/formal/config_slice.sv
@ROOT@/tests/formal/config_miter.sv
