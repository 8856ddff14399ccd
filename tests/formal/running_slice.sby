[tasks]
pdr
induction
yices

[options]
mode prove
multiclock on
timeout @TIMEOUT@
induction: depth 5
yices: depth 5

[engines]
pdr: abc pdr
induction: smtbmc z3
yices: smtbmc yices

[script]
read_verilog -formal @DEFINES@ pin_rules.v
read_slang @DEFINES@ --top running_miter trb_pkg.sv trb_sync.sv trb_reset_sync.sv trb_port_restart.sv trb_port_input.sv trb_port_counter.sv trb_port_config.sv trb_port_flush.sv mutant.sv running_slice.sv running_miter.sv
prep -top running_miter

[files]
start.svh
lemma.svh
@ROOT@/tests/formal/pin_rules.v
@ROOT@/rtl/trb_pkg.sv
@ROOT@/rtl/trb_sync.sv
@ROOT@/rtl/trb_reset_sync.sv
@ROOT@/rtl/trb_port_restart.sv
@ROOT@/rtl/trb_port_input.sv
@ROOT@/rtl/trb_port_counter.sv
@ROOT@/rtl/trb_port_config.sv
@ROOT@/rtl/trb_port_flush.sv
mutant.sv
@ROOT@/tests/formal/running_slice.sv
@ROOT@/tests/formal/running_miter.sv
