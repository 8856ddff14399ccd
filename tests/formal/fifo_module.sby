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
read_slang @DEFINES@ --top fifo_module_miter trb_pkg.sv trb_sync.sv trb_port_fifo.sv mutant.sv fifo_module_miter.sv
prep -top fifo_module_miter

[files]
start.svh
lemma.svh
@ROOT@/tests/formal/pin_rules.v
@ROOT@/rtl/trb_pkg.sv
@ROOT@/rtl/trb_sync.sv
@ROOT@/rtl/trb_port_fifo.sv
mutant.sv
@ROOT@/tests/formal/fifo_module_miter.sv
