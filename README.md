# Cocoa-TRB

Cocoa-TRB is the eight-port trace buffer of a GPU debug unit, implemented in
ASAP7 at 1.125 GHz. Eight hardened port partitions (`trb_port`) take 128-bit
trace events from the eight graphics processing clusters, filter and compress
them and pack them into 120-bit words. The top (`cocoa_trb`) tags the words,
writes up to four per cycle into a 32 KB buffer of 16 `fakeram_256x64`
macros and drains it in order onto a 256-bit valid/ready port. Software
controls it over AHB-Lite.

![Top after routing: eight partitions in two rows, 16 SRAMs in the spine](runs/images/top-route-6.png)

Nothing is signed off at present, and release 1.0 has not been made. Both
levels were rebuilt on the outline that 58% utilization gives (partition
123.82 x 63.18 um, top 541.94 x 215.19 um). The partition of that outline
(port-route-58, record 21) failed its sign-off on a flow fault: the scan
reorder after the clock tree handed the functional loads of one flop to
another, which sign-off's equivalence and gate-level runs caught. The fault
is fixed (commit 2711533) and the partition was built again from its clock
tree stage (port-route-58b, record 21). Its sign-off passes 25 checks, the
equivalence, gate-level and drop runs among them, and misses setup by 30.7
ps on the configuration crossing's bound, where two hold buffers of the
repair after the clock tree sit, and slew at 4 clock gate enables (0.3233 ns against 0.32). The
partition of the first outline, port-eco-4, was signed off (SIGNOFF PASS, 28
checks, `make signoff` at commit 3c5ed11).

The top, top-route-6 (record 22), was built on the views of port-route-58
with the word count and control copies, the designed trc_clk trunk and the
new supply grid. Its whole `signoff run` passes 22 checks, among them
setup at SS, shift hold, routing (0 violations), electrical, equivalence,
RTL match, gate level, crossings and LVS. It misses supply drop (VSS 2.37%,
VDD 2.17%), clock pin slew (72.5 ps on 6 pins), 98 DRC markers on the
trunk's wide wire, the source ports' hold and output budgets at the
partitions' `src_` pins, and the levels check on the partition's run. What
is open is listed below and, item by item, in `signoff/pending`. A `make
signoff` from a clean checkout has not run on these databases.

The RTL was frozen at commit 15595d0. It changed since for the top-route-5
setup misses (DR-21, DR-22, commit ad59573), each change reviewed before
its RTL.

## Targets

Figures come from the runs named in the last column (records in `runs/`,
table in `runs/index.rst`). Setup is at SS with 5% derate and the
specification's uncertainty, hold at FF, both from `signoff run` unless the
row says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| events per src_clk cycle, one port bursting | 1.0 | 1.01 (top bench), 1.00 (partition bench) | top-route-6 sign-off bench, commit f9f70a3 |
| words written per trc_clk cycle, all ports backlogged | 4.0 | 4.00 | top-route-6 sign-off bench |
| words written per trc_clk cycle, four ports bursting (DR-14) | 4.0 | 4.00, 0.998 to 0.999 per port | top-route-6 sign-off bench, top-bench-3 |
| words drained per trc_clk cycle | 2.0 | 2.00 | top-route-6 sign-off bench |
| write latency, FIFO read register to SRAM | 5 cycles | at most 5 (RTL assertion, all runs) | bench, commit 15595d0 |
| drain latency, line address to port | 5 cycles | at most 5 (RTL assertion); 4 seen, since the assertion fires at a limit of 3 | bench, commit ccba15b |
| partition setup, src_clk 833 ps and trc_clk 889 ps | 0 ps | -30.7 ps at SS on the configuration crossing's 833 ps bound, 11 endpoints | port-route-58b |
| partition hold | 0 ps | +4.2 ps worst of both modes and corners | port-route-58b |
| partition sign-off, every check | SIGNOFF PASS | 25 checks pass; setup and 4 enable slews miss (port-route-58b); the scan reorder fault of port-route-58 is fixed; SIGNOFF PASS on the first outline (port-eco-4) | port-route-58b |
| partition power and drop | drop 1% | 14.9 mW, 0.51% | port-route-58b |
| partition outline | 7,590 to 8,060 um2 | 7,823.1 um2 (123.82 x 63.18 um) | port-route-58b |
| partition utilization and aspect | 58%, about 2:1 | 58.4%, 1.99:1 core (own check on port-route-58; 58.37% in the sign-off of port-route-58b) | port-route-58, port-route-58b |
| top setup, trc_clk 889 ps | 0 ps | every register endpoint met at SS; src_ready output budgets -55.9 ps at the partitions' pins (see Open) | top-route-6 |
| top hold | 0 ps | shift +4.5 ps at FF; functional -123.5 ps at 1,032 partition `src_` pins only (see Open) | top-route-6 |
| top routing, DRC, LVS, equivalence, gate-level bench | clean | 0 router violations; LVS, equivalence, RTL match and gate level pass; 98 DRC markers on the trunk's wide wire (rule changed, not yet built) | top-route-6 |
| top supply drop | 2% | VSS 2.37%, VDD 2.17% with the bench's activity: missed | top-route-6 |
| top outline | at most 120,120 um2, about 2.5:1, channels 12 um | 116,621 um2 (541.94 x 215.19 um), 2.52:1, channels 9.67 to 10.10 um | top-route-6 |
| clock pin slew at TT | 60 ps | 72.5 ps on 6 of 5,799 pins: missed | top-route-6 |
| trc_clk insertion and skew across the hierarchy | 595 ps, 100 ps | 547.5 ps (met) and 129.6 ps (missed) at SS routed (own flat check) | top-route-6 |
| src_clk insertion and skew | 350 ps, 80 ps | 277.9 ps and 35.9 ps at SS (own check, routed) | top-route-6 with port-route-58 |
| partition cells | about 24,000 (estimate) | 20,942 after synthesis, 24,910 placed | port-route-58 |
| top cells of its own | about 17,000 (estimate) | 22,420 after synthesis, 30,810 placed | top-route-6 |
| placed cells in all | about 209,000 | 230,090 (8 x 24,910 + 30,810) | port-route-58, top-route-6 |
| SLVT share | 32% | partition 4.41%, top 5.25% (own check, final databases) | port-route-58, top-route-6 |
| hold buffers | 8% partition, 10% top | 4.5% and 5.3%; every scan crossing between trees latched, worst +20.5 ps (partition) and +24.0 ps (top) at FF (own hold report) | port-route-58, top-route-6 |
| Gray bit-to-bit skew | 700 ps | 41 buses within the limit (own flat check) | top-route-6 |
| scan chains | 16 top, 4 per partition, balanced | 16 chains over 53,788 scan flops and 4 of 1,500 or 1,501; every flop shifts (own simulation) | top-route-6, port-route-58 |
| RTL line and branch coverage | 90% | partition 100%, 100%; top 99.4%, 98.6% | top-route-6 sign-off, CI at 4eae58d |
| mutants caught | 85% of 30, 70% of 20 | partition 30 of 30, 16 of 20; top 26 of 30, 18 of 20 | CI at commit 4eae58d |

## Tools

The project needs the machine's `signoff` command, which is its sign-off
(only SIGNOFF PASS signs off), and OpenROAD and OpenSTA with
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator,
Icarus Verilog, KLayout, Python 3.11 with pytest, and the ASAP7 platform of
the flow scripts.

## Test command

    make ci

This runs the reference model's tests and the check of the shared cases,
`signoff run --only lock,design,bench,coverage,mutants` at both levels
(coverage and mutants included), the partition's flow through global
placement (failing on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro or an unconnected supply, then holding the placed
design to the floorplan and scan targets and its early sign-off), the early
sign-off of the top's synthesized netlist, the four-state reset check and
the reset synchronizer structure, and every own check of the final results
on its bad input under `tests/cases/`, which it must reject. `.ci/run`
checks the tools, installs pytest and calls it. It passed in a clean clone
with an empty HOME in 15 min 15 s on 4 threads at commit fcc0bd2 (and at eb93d24 and 4eae58d before).

## Building

| command | result |
|---|---|
| `make place-trb_port` | partition synthesized, floorplanned, scan swapped, placed and stitched |
| `make cts-trb_port`, `route-trb_port`, `final-trb_port` | clock tree, routing, ECO on the routed database, GDS |
| `make abstract-trb_port` | partition LEF and Liberty for SS, TT and FF, each in a session of its own |
| `make route-cocoa_trb`, `final-cocoa_trb` | top with the partition's abstract, repaired in both modes after global route, GDS with the partition's layout |
| `make own-signoff` | the own checks on the final results of both levels |
| `make signoff` | every level to GDS and views, `signoff run` on the partition and the top, `make own-signoff`, then `make handoff` |
| `make handoff` | each level's GDS, netlist, SDCs, SPEF per corner, LEF and Liberty at SS, TT and FF, scan chain description and checksummed manifest, under `build/handoff/` |
| `make integration-tables RUN_NAME=run` | the tables of the integration notes from the sign-off runs, checked against the committed copy by `integration-tables-check` |

A stage reruns only when the content of its inputs changes. `build/` holds
every result and is not part of the repository.

The own checks, each run by `make own-signoff` and each also on a bad input
in CI:

| check | target |
|---|---|
| flat timing across the hierarchy, both modes, SS and FF | `flat-timing` |
| trc_clk insertion and skew across the hierarchy, src_clk per partition | `clock-tree` |
| bit-to-bit skew of every Gray crossing | `gray-skew` |
| hold-buffer share and every cross-domain scan crossing at SS and FF, per level | `hold-report-LEVEL` |
| utilization of each level by its own core | `utilization-LEVEL` |
| SLVT share | `slvt-share` |
| scan shift through every chain on the final netlists | `scan-shift` |
| four-state reset simulation of the final netlists | `netlist-xcheck` |
| proof of each false or relaxed path inside one clock | `exception-proof` |

The SDC sets no `set_max_transition -clock_path`, so no clock-path slew
check of our own is run; sign-off's clock slew item covers the clock pins.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file, and the wrappers for SRAMs, clock gates, clock muxes and synchronizers |
| `sim/` | the simulation model of `fakeram_256x64` with plain writes |
| `tb/` | the top-level and partition testbenches |
| `model/` | the Python reference model, the decoder of drained words and their tests |
| `tests/cases/` | cases the model writes and both benches read, and the own checks' bad inputs |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow SDC of each level |
| `flow/` | the per-block flow scripts driven by make |
| `scripts/` | the project's own checks |
| `designs/`, `signoff/` | design descriptions, sign-off configurations, locked limits and the pending list |
| `doc/` | the specification, the interface document, the review table and the integration notes |
| `runs/` | the run table, run records, report excerpts and layout pictures |

## Open

- Partition port-route-58b: setup -30.7 ps on the configuration crossing's
  833 ps bound, where two hold buffers of the repair after the clock tree sit
  on a shared QN net,
  and slew 0.3233 ns at 4 clock gate enables. The top must then be built
  again on the partition's final views, since its synthesis reads them. A
  top rebuild on port-route-58b's views was started at the end of this
  session and had not finished.
- Top supply drop: VSS 2.37% and VDD 2.17% against 2%, now at the SRAMs'
  own pins in the bank channels (top-route-6).
- Top clock pin slew: 72.5 ps on 6 pins at TT against 60 ps.
- trc_clk skew across the hierarchy: 129.6 ps against 100 ps (insertion
  547.5 ps, met). The top's own registers spread over 417.9 to 547.5 ps,
  because the early-leaf delays are sized on the placement estimate, which
  does not see the trunk's wide wire.
- DRC: 98 markers of M6.W.3 and M7.W.3 on the trunk's double-width rule.
  The rule is three times the width from commit c0b1456, not yet built.
- Top timing by sign-off: the source ports' budgets count from the port's
  edge, since sign-off's mean arrival counts no register inside a hardened
  partition. Every failing functional endpoint of top-route-6 is a
  partition's `src_` pin (1,032 hold endpoints at each corner, 8
  `src_ready` output endpoints at SS), and flat timing passes every source
  budget counted from the partitions' port registers. Flat timing itself
  still fails elsewhere (setup -19.9 ps on `ts_gray` into two partition
  pins, hold -86.4 ps in shift at FF between partitions), so the rows carry
  no `tool:` reason until it passes.
- DR-20 (a loss that the sequence check cannot show in wrap mode when a
  saturated writer keeps a source out of every line read) and DR-23 (events
  accepted while the trace side is in reset) are open in the design review.
- `make signoff` from a clean checkout has not run on these databases. A
  second checkout does find every stage up to date: the stage hashes count
  paths from the checkout (checked with `make abstract-trb_port` in a fresh
  clone).
- The top bench catches 26 of 30 mutants in the general draw, with no
  margin. Top 15 and 19 and partition 93 survive without a test that
  catches them (record 20).
