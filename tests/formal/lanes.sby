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
read_slang @DEFINES@ --top lanes_miter trb_pkg.sv trb_top_arbiter.sv trb_top_lanes.sv mutant.sv lanes_miter.sv
prep -top lanes_miter
# Memories become flops, because the witness of a failed proof cannot name
# memory words.
memory_map
# The arbiter's own checks need the partitions' word counts, which are free here.
chformal -remove t:$check a:src=*trb_top_arbiter.sv* %i

[files]
start.svh
lemma.svh
@ROOT@/tests/formal/pin_rules.v
@ROOT@/rtl/trb_pkg.sv
@ROOT@/rtl/trb_top_arbiter.sv
@ROOT@/rtl/trb_top_lanes.sv
mutant.sv
@ROOT@/tests/formal/lanes_miter.sv
