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
read_slang @DEFINES@ --top flush_miter trb_sync.sv trb_reset_sync.sv trb_port_restart.sv trb_port_flush.sv mutant.sv restart_pair.sv flush_slice.sv flush_miter.sv
prep -top flush_miter

[files]
start.svh
lemma.svh
@ROOT@/tests/formal/pin_rules.v
@ROOT@/rtl/trb_sync.sv
@ROOT@/rtl/trb_reset_sync.sv
@ROOT@/rtl/trb_port_restart.sv
@ROOT@/rtl/trb_port_flush.sv
mutant.sv
@ROOT@/tests/formal/restart_pair.sv
@ROOT@/tests/formal/flush_slice.sv
@ROOT@/tests/formal/flush_miter.sv
