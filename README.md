# Cocoa-TRB

Cocoa-TRB is the eight-port trace buffer of a GPU debug unit, implemented in
ASAP7 at 1.125 GHz. Eight hardened port partitions (`trb_port`) take 128-bit
trace events from the eight graphics processing clusters, filter and compress
them and pack them into 120-bit words. The top (`cocoa_trb`) tags the words,
writes up to four per cycle into a 32 KB buffer of 16 `fakeram_256x64`
macros and drains it in order onto a 256-bit valid/ready port. Software
controls it over AHB-Lite.

![Partition after routing](runs/images/port-routed.png)

The design is **not signed off**. Both levels are placed at full size with
the clocks of the specification and have clock trees. The partition is
routed with GDS and abstract views, and its layout, deck and timing groups
of `signoff run` pass but for the items listed below; the top is not routed
yet. No `signoff run` has reached SIGNOFF PASS. What is open is listed
below and, item by item, in `signoff/pending`.

## Targets

Figures come from the runs named in the last column (records in `runs/`,
table in `runs/index.rst`). Setup is at SS with 5% derate and the
specification's uncertainty, hold at FF.

| target | specification | measured | run |
|---|---|---|---|
| events per src_clk cycle, one port bursting | 1.0 | 1.01 (top bench), 1.00 (partition bench) | bench `test=workload`, commit 15595d0 |
| words written per trc_clk cycle, all ports backlogged | 4.0 | 4.00 | bench `test=workload`, commit 15595d0 |
| words drained per trc_clk cycle | 2.0 | 2.00 | bench `test=workload`, commit 15595d0 |
| write latency, FIFO read register to SRAM | 5 cycles | at most 5 (RTL assertion, all runs) | bench, commit 15595d0 |
| drain latency, line address to port | 5 cycles | at most 5 (RTL assertion); 4 seen, since the assertion fires at a limit of 3 | bench, commit ccba15b |
| partition setup, src_clk 833 ps and trc_clk 889 ps | 0 ps | +7.5 ps at SS routed and extracted (sign-off timing) | port-route-2 |
| partition hold at FF | 0 ps | +2.8 ps functional, -4.7 ps shift on one endpoint | port-route-2 |
| partition DRC, LVS, routing | clean | 0 router violations, DRC and LVS pass | port-route-2 |
| top setup, trc_clk 889 ps | 0 ps | -373.9 ps after placement before the arbiter was restructured; -106 ps after the tree with it (u_port3 to u_control.cfg_wdata) | top-place-2, top-cts-3 |
| partition cells | about 24,000 (estimate) | 20,942 after synthesis, 20,704 placed | port-place-4 |
| top cells of its own | about 17,000 (estimate) | 21,502 after synthesis | top-place-2 |
| placed cells in all | about 209,000 | about 190,700 (8 x 20,704 + 25,053) | port-place-4, top-place-2 |
| SLVT share | 32% | partition 0%, top 2.5% after the tree | port-cts-2, top-cts-3 |
| partition utilization and aspect | 58%, about 2:1 | 61.7% routed (54% placed), 1.96:1 (120.42 x 61.29 um) | port-route-2 |
| top aspect and channels | about 2.5:1, 12 um | 2.50:1 (528.34 x 211.41 um), 9.61 to 10.04 um | top-place-2 |
| src_clk insertion and skew | 350 ps, 80 ps | 229 to 306 ps, 77 ps skew at SS on placement parasitics; 254 ps mean arrival routed | port-cts-2, port-route-2 |
| partition hold buffers | 8% of cell area | 4.0% after the tree, hold +9.0 ps at FF | port-cts-2 |
| trc_clk insertion and skew across the hierarchy | 595 ps, 100 ps | 676 ps and 115 ps at SS (placement parasitics): missed | top-cts-3 |
| top hold buffers | 10% of cell area | 7.7% after the tree; hold still -129 ps at the partitions' src_data pins at FF | top-cts-3 |
| Gray bit-to-bit skew | 700 ps | not measured yet | |
| static IR drop | 3% per rail (1% partition, 2% top) | not measured yet | |
| RTL line and branch coverage | 90% | partition 100%, 100%; top 99.4%, 98.6% | function sign-off in make ci, commit 9127499 |
| mutants caught | 85% of 30, 70% of 20 | partition 29 of 30 (1 equivalent), 15 of 20; top 26 of 30, 18 of 20 | function sign-off in make ci, commit 9127499 |

## Tools

The project needs the machine's `signoff` command, which is its sign-off
(only SIGNOFF PASS signs off), and OpenROAD with OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog, KLayout,
Python 3.11 with pytest, and the ASAP7 platform of the flow scripts.

## Test command

    make ci

This runs the reference model's tests and the check of the shared cases,
`signoff run --only lock,design,bench,coverage,mutants` at both levels, the
partition's flow through global placement (failing on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply, then holding the placed design to the floorplan and scan
targets and its early sign-off), the early sign-off of the top's synthesized
netlist, and the own checks that need no layout of the top (the four-state
reset check and the reset synchronizer structure, each also run on its bad
input). `.ci/run` installs what it needs and calls it.

## Building

| command | result |
|---|---|
| `make place-trb_port` | partition synthesized, floorplanned, scan swapped, placed and stitched |
| `make cts-trb_port`, `route-trb_port`, `final-trb_port` | clock tree, routing, GDS |
| `make abstract-trb_port` | partition LEF and Liberty for SS, TT and FF |
| `make place-cocoa_trb` | top placed with the partition's abstract |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` on each |

A stage reruns only when the content of its inputs changes. `build/` holds
every result and is not part of the repository.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file, and the wrappers for SRAMs, clock gates, clock muxes and synchronizers |
| `sim/` | the simulation model of `fakeram_256x64` with plain writes |
| `tb/` | the top-level and partition testbenches |
| `model/` | the Python reference model, the decoder of drained words and their tests |
| `tests/cases/` | cases the model writes and both benches read, and the floorplan check's bad input |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow SDC of each level |
| `flow/` | the per-block flow scripts driven by make |
| `scripts/` | the project's own checks |
| `designs/`, `signoff/` | design descriptions, sign-off configurations, locked limits and the pending list |
| `doc/` | the specification, the interface document, the review table and the integration notes |
| `runs/` | the run table, run records and layout pictures |

## Open

- The partition's power and drop checks cannot read the extracted
  parasitics, because port buffer names keep their port's brackets; the
  scan_en pins of the cloned clock gates slew 341.5 ps against 320 ps; one
  shift-mode hold path misses by 4.7 ps at FF; 8 nets lack parasitics
  (record 10). Equivalence, the RTL match and gate-level simulation have not
  been run on its final netlist.
- The top is not routed: its detailed route is running from the global route
  of top-cts-3. Its trc_clk tree misses the insertion cap (676 ps against
  595 ps) and the skew window (115 ps against 100 ps) at SS, and functional
  setup misses by 106 ps after the tree (record 09).
- The hold budget at the partitions' source pins, and scan_clk's latency to
  the partitions in shift mode, need a budget decision (record 09).
- The top bench catches exactly 26 of 30 mutants in the general draw, with
  no margin.
- The own checks that need final netlists of both levels (scan shift
  simulation through every chain, flat timing across the hierarchy, Gray
  skew, the hold report per level, the four-state check on netlists) have not
  run.
- The RTL is not frozen.
