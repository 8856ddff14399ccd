# Cocoa-TRB

Cocoa-TRB is the eight-port trace buffer of a GPU debug unit, implemented in
ASAP7 at 1.125 GHz. Eight hardened port partitions (`trb_port`) take 128-bit
trace events from the eight graphics processing clusters, filter and compress
them and pack them into 120-bit words. The top (`cocoa_trb`) tags the words,
writes up to four per cycle into a 32 KB buffer of 16 `fakeram_256x64`
macros and drains it in order onto a 256-bit valid/ready port. Software
controls it over AHB-Lite.

![Top after routing: eight partitions in two rows, 16 SRAMs in the spine](runs/images/top-route-9.png)

## Release 1.0

Release 1.0 is the design of one `make signoff THREADS=9 SIGNOFF_JOBS=6`
in a clean clone of commit e8b2697, with `build/` linked to a cache that
held the partition's stages. The clone found the partition, port-eco-5
(record 24), up to date, signed it off while it built the top, top-route-8
(record 25), from synthesis to GDS, then signed off the top, ran the own
checks and gathered the hand-off views. Later commits change only records,
documents, the pending list and tests. `signoff run --release` was run on
both levels' databases (record 25).

Nothing of release 1.0 is signed off, and neither of its levels passes
`--release`.

Since release 1.0 the partition was signed off and the top built again
on it. Neither has gone through a `make signoff` from a clean clone yet.

* Partition, port-eco-6 (record 29): its final stage again with a slew
  margin of 15% in the ECO on the routed database. `signoff run
  signoff/trb_port.toml --record` ends in SIGNOFF PASS (27 checks), and
  so does its `--release` run (28 checks). Setup meets by 42.5 ps, hold by
  4.3 ps, slew by 3%.
* Top, top-route-9 (record 30): built from synthesis on port-eco-6's
  views, with the clock balance at global route counting latches and the
  partitions' pins and a 15 ps hold margin. Its whole sign-off run ends
  in SIGNOFF FAIL with 28 checks passing (DRC, LVS, mutants 28 of 30 and
  18 of 20, levels, electrical, clocks, routing, the drop at VDD 1.99% and
  VSS 1.94% with bumps fed under 16 um pads, record 27), slack open and
  the record item failing on a wire length 3.1% above the recorded one,
  for want of a `--record` run. Shift hold passes. It misses setup by 16.5 ps at one endpoint
  (`drain_ready` to `u_drain.credit[2]`) and the source ports' budgets at
  the partitions' `src_` pins. Flat timing meets hold at every endpoint
  and misses only that setup endpoint. The trc_clk skew across the
  hierarchy is 102.7 ps against 100.
* An ECO on the routed database that routes only the changed nets did not
  converge at either level (record 28), so the top has no routed-database
  ECO.

The top-route-8 figures of release 1.0:

* Partition, port-eco-5: 26 sign-off checks pass and one item is open,
  slew of 0.3309 ns at 6 clock gate enables against 0.32 ns at SS
  (SIGNOFF OPEN in its `--record` run). Setup meets by 32.8 ps and hold by
  4.2 ps.
* Top, top-route-8: 26 checks pass (SIGNOFF OPEN in its `--record` run;
  24 in the make signoff run, where the DRC and clock rows of
  `signoff/pending` were still listed), routing, DRC, LVS, electrical,
  clock slew, equivalence, gate level, bench, coverage and mutants among
  them. It misses setup by 6.0 ps (2 endpoints), shift hold by 4.6 ps
  (3 scan hops), the supply drop (VDD 2.82%, VSS 2.74% against 2%, with
  one feed point a bump) and the source ports' budgets at the
  partitions' `src_` pins, and its levels check reads the partition's
  open item.

The RTL was frozen at commit 15595d0. It changed since for the top-route-5
setup misses (DR-21, DR-22, commit ad59573) and for the wrap-mode loss of
DR-20 (commit 7ce11df), each change reviewed before its RTL.

## Targets

Figures come from the runs named in the last column (records in `runs/`,
table in `runs/index.rst`). Setup is at SS with 5% derate and the
specification's uncertainty, hold at FF, both from `signoff run` unless the
row says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| events per src_clk cycle, one port bursting | 1.0 | 1.01 (top bench), 1.00 (partition bench) | top-route-8 and port-eco-5 sign-off benches |
| words written per trc_clk cycle, all ports backlogged | 4.0 | 4.00 | top-route-8 sign-off bench |
| words written per trc_clk cycle, four ports bursting (DR-14) | 4.0 | 4.00, 0.998 to 0.999 per port | top-route-8 sign-off bench, top-bench-3 |
| words drained per trc_clk cycle | 2.0 | 2.00 in stop mode; 1.71 data words in wrap mode under overwrite, where gap lines take one slot in 7 (DR-20): missed | top-route-8 sign-off bench, `test=wrap` |
| write latency, FIFO read register to SRAM | 5 cycles | at most 5 (RTL assertion, all runs) | bench, commit 15595d0 |
| drain latency, line address to port | 5 cycles | at most 5 (RTL assertion); 4 seen, since the assertion fires at a limit of 3 | bench, commit ccba15b |
| partition setup, src_clk 833 ps and trc_clk 889 ps | 0 ps | +42.5 ps at SS | port-eco-6 |
| partition hold | 0 ps | +7.8 ps functional, +4.3 ps shift, at FF | port-eco-6 |
| partition slew at SS | 0.32 ns | 0.3098 ns (0.3309 ns in port-eco-5) | port-eco-6 |
| partition sign-off, every check | SIGNOFF PASS | SIGNOFF PASS, 27 checks (`signoff run --record`) and 28 with `--release`; port-eco-5 of release 1.0 was SIGNOFF OPEN on slew | port-eco-6, record 29 |
| partition power and drop | drop 1% | 14.854 mW, 0.50% | port-eco-6 |
| partition outline | 7,590 to 8,060 um2 | 7,823.1 um2 (123.82 x 63.18 um) | port-eco-5 |
| partition utilization and aspect | 58%, about 2:1 | 58.4%, 1.99:1 core (own check on port-route-58; 58.38% in the sign-off of port-eco-5) | port-route-58, port-eco-5 |
| top setup, trc_clk 889 ps | 0 ps | -16.5 ps at SS on 1 endpoint from `drain_ready` (-6.0 ps in top-route-8); src_ready output budgets -65.4 ps at the partitions' pins (see Open) | top-route-9 |
| top hold | 0 ps | shift +5.4 ps at FF; functional -131.6 ps at SS at the 1,032 partition `src_` pins alone (see Open); flat timing +5.6 ps at every endpoint | top-route-9 |
| top routing, DRC, LVS, equivalence, gate-level bench | clean | 0 router violations (top-route-9); 0 DRC markers judged, LVS, equivalence, RTL match and gate level pass (top-route-8) | top-route-9, top-route-8 |
| top supply drop | 2% | VDD 1.99%, VSS 1.94% at the partitions' nodes with bumps fed under 16 um pads, 224.1 mW with the bench's activity; top-route-8 read 2.82% and 2.74% with one point a bump | top-route-9, record 27 |
| top outline | at most 120,120 um2, about 2.5:1, channels 12 um | 116,621 um2 (541.94 x 215.19 um), 2.52:1, channels 9.67 to 10.10 um | top-route-8 |
| clock pin slew at TT | 60 ps | 44.2 ps | top-route-9 |
| trc_clk insertion and skew across the hierarchy | 595 ps, 100 ps | 569.4 ps (met) and 102.7 ps (missed) at SS routed (own flat check); 128.7 ps in top-route-8 | top-route-9 |
| src_clk insertion and skew | 350 ps, 80 ps | 277.6 ps and 36.6 ps at SS (own check, routed) | top-route-9 with port-eco-6 |
| partition cells | about 24,000 (estimate) | 20,942 after synthesis, 24,955 placed | port-eco-6 |
| top cells of its own | about 17,000 (estimate) | 22,454 after synthesis, 32,270 placed | top-route-9 |
| placed cells in all | about 209,000 | 231,910 (8 x 24,955 + 32,270) | port-eco-6, top-route-9 |
| SLVT share | 32% | partition 4.47%, top 4.60% (own check, final databases) | port-eco-6, top-route-9 |
| hold buffers | 8% partition, 10% top | 4.5% and 7.5% (6.1% in top-route-8, before the 15 ps margin); every scan crossing between trees latched, worst +20.2 ps (partition) and +12.1 ps (top, SS; +24.4 ps at FF), SRAM input hold +17.3 ps at FF (own hold report) | port-eco-6, top-route-9 |
| Gray bit-to-bit skew | 700 ps | 41 buses within the limit (own flat check) | top-route-8 |
| scan chains | 16 top, 4 per partition, balanced | 16 chains over 53,788 scan flops and 4 of 1,500 or 1,501; every flop shifts (own simulation) | top-route-8, port-eco-5 |
| RTL line and branch coverage | 90% | partition 100%, 100%; top 99.4%, 98.4% | port-eco-5 and top-route-8 sign-off |
| mutants caught | 85% of 30, 70% of 20 | partition 30 of 30, 16 of 20 (port-eco-5 and port-eco-6); top 28 of 30, 18 of 20 in top-route-9's sign-off (27 of 30 in CI at e8b2697, before the flush case of record 26) | port-eco-6, top-route-9, record 26 |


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
with an empty HOME on 4 threads at commit a271fd9 in 16 min 0 s, beside
a partition route, and at 268e95b, e8b2697, 758bdef, fcc0bd2, eb93d24 and
4eae58d before.

## Building

| command | result |
|---|---|
| `make place-trb_port` | partition synthesized, floorplanned, scan swapped, placed and stitched |
| `make cts-trb_port`, `route-trb_port`, `final-trb_port` | clock tree, routing, ECO on the routed database, GDS |
| `make abstract-trb_port` | partition LEF and Liberty for SS, TT and FF, each in a session of its own |
| `make route-cocoa_trb`, `final-cocoa_trb` | top with the partition's abstract, repaired in both modes after global route, GDS with the partition's layout |
| `make own-signoff` | the own checks on the final results of both levels |
| `make signoff` | every level to GDS and views, `signoff run` on the partition (while the top is built) and on the top, `make own-signoff` beside it, then `make handoff`; logs of the parts run beside others in `build/logs/` |
| `make handoff` | each level's GDS, netlist, SDCs, SPEF per corner, LEF and Liberty at SS, TT and FF, scan chain description and checksummed manifest, under `build/handoff/` |
| `make integration-tables RUN_NAME=run` | the tables of the integration notes from the sign-off runs, checked against the committed copy by `integration-tables-check` |

A stage reruns only when the content of its inputs changes. `build/` holds
every result and is not part of the repository.

The own checks, each run by `make own-signoff` and each also on a bad input
in CI:

| check | target |
|---|---|
| flat timing across the hierarchy, both modes, SS and FF | `flat-timing` |
| trc_clk insertion and skew across the hierarchy | `clock-tree` |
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

Each item is also a row of `signoff/pending` with its figure and run.

- Top setup, top-route-9: -16.5 ps at SS on one endpoint, `drain_ready`
  to `u_drain.credit[2]` (-6.0 ps in top-route-8). The path runs 220 um
  from the east pin to the credit counter beside the drain's line choice
  in the spine's middle, and that register's clock leaf arrives early. An
  ECO on the routed top reached -2.85 ps on it before routing, but routing
  only its changed nets ended the first pass at 3,846 violations in 51
  minutes and was stopped (record 28). What is left is the placement of
  the credit counter or a register on `drain_ready`, which changes the
  credit loop and needs a review of the plan first.
- Top timing by sign-off: the source ports' budgets count from the port's
  edge, since sign-off's mean arrival counts no register inside a hardened
  partition. 1,032 hold endpoints at each corner and 8 `src_ready` output
  endpoints at SS are partitions' `src_` pins, and no other hold endpoint
  fails. Flat timing passes every source budget counted from the
  partitions' port registers and meets hold at every endpoint in both
  modes (+5.6 ps), but misses setup at the `drain_ready` endpoint above,
  so the rows carry no `tool:` reason.
- trc_clk skew across the hierarchy: 102.7 ps against 100 ps at SS
  (insertion 569.4 ps, met) in top-route-9, 128.7 ps in top-route-8. The
  earliest sinks are now the SRAM clock pins (466.7 ps), which lead their
  bank registers by design; top registers 509.8 to 569.4 ps, partition
  flops 486.2 to 553.8 ps.
- Top supply drop: with the bumps fed under 16 um pads the drop passes
  with 0.07 mV to spare on VDD (1.99%). The pad and the 50 um pitch are
  our assumption, which chip integration must confirm. The partitions'
  nodes are the worst, since the analysis draws each partition's current
  at its centre.
- The integration notes, their tables and the hand-off views are still
  those of release 1.0 (top-route-8, port-eco-5), and no `make signoff`
  from a clean clone has run on port-eco-6 and top-route-9.
- DR-20 is fixed in the RTL (commit 7ce11df), reviewed before its RTL, with
  three new bench checks that fail on the old rule. Under a saturated
  writer in wrap mode the drain then sends 1.71 data words per cycle, not
  two, which is listed as a miss; a per-source count that would keep two
  was not evaluated. DR-23 (events accepted while the trace side is in
  reset) is open.
- Top mutant survivors 2, 17, 93 and 97 are argued equivalent or free by
  the interface document, not proved (record 26).
