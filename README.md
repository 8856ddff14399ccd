# Cocoa-TRB

Cocoa-TRB is the eight-port trace buffer of a GPU debug unit, implemented in
ASAP7 at 1.125 GHz. Eight hardened port partitions (`trb_port`) take 128-bit
trace events from the eight graphics processing clusters, filter and compress
them and pack them into 120-bit words. The top (`cocoa_trb`) tags the words,
writes up to four per cycle into a 32 KB buffer of 16 `fakeram_256x64`
macros and drains it in order onto a 256-bit valid/ready port. Software
controls it over AHB-Lite.

![Top after routing: eight partitions in two rows, 16 SRAMs in the spine](runs/images/top-route-18.png)

## Status

The RTL carries DR-23 (design review table) and the AHB slave's reset exit
of commit e819465: a transfer taken at the second hclk edge after
`hresetn` rises or later waits and is served, and every IDLE gets a
zero-wait OKAY. The partition is port-eco-7 (record 39). The top on its
views is top-route-18 (record 44), which is what the committed flow builds.
Both were built from an empty build cache: the partition by `make
abstract-trb_port THREADS=12`, then the top, both sign-offs, the own
checks and the hand-off by one `make signoff THREADS=12 SIGNOFF_JOBS=5` at
commit 5666df2 (3 h 2 min). That run's top missed sign-off's trc_clk
port-register skew by 0.43 ps, and the final stage was run again with the
ECO that mends it (commit cf9d6f0).

* Partition, port-eco-7: SIGNOFF PASS, 28 checks, in that make signoff
  (`runs/excerpts/port-eco-7-empty-cache-signoff.txt`), with the figures of
  its first build. It is signed off. Setup +17.7 ps at SS, hold +6.3 ps
  functional and +5.3 ps shift at FF, slew 0.303 ns, drop 0.50%,
  14.945 mW.
* Top, top-route-18: SIGNOFF OPEN, 28 checks pass (`signoff run
  signoff/cocoa_trb.toml --record -j 10`,
  `runs/excerpts/top-route-18-signoff.txt`). It is not signed off: the
  slack items of the two `tool:` rows of the source ports fail (see Open),
  and nothing else. Setup +13.1 ps at SS at register endpoints, shift hold
  +11.7 ps at SS, +13.0 ps at TT and +1.9 ps at FF, trc_clk port-register
  skew 38.9 ps at SS, clock pin slew 25.3 ps at TT, drop 1.39% (VDD) and
  1.49% (VSS) at 224.8 mW, 0 router violations; DRC, LVS, equivalence,
  the electrical limits, bench, coverage, mutants, gate-level runs and
  levels pass. Flat timing passes at every endpoint in both modes at SS
  and FF (+1.9 ps worst hold, func FF). The trc_clk tree, Gray skew, the
  hold report and SLVT share pass on the final database; the scan shift,
  the netlist X check and the exception proofs passed in make signoff on
  the database before the ECO, which changed two masters only.
* Top, make signoff's database before the ECO: SIGNOFF FAIL on the
  port-register skew (44.9 ps against 44.45 ps at `u_drain.credit[2]`)
  and on the record item, which the new RTL's figures fail until a
  `--record` run (`runs/excerpts/top-route-18-make-signoff.txt`).

Release 1.1 (commit 1c5f8ff, port-eco-6 and top-route-10, one `make
signoff THREADS=12 SIGNOFF_JOBS=5` in a clean clone, record 34) is the
last release. Its top missed shift hold at two endpoints and slew at one
pin, and `signoff run --release` failed on the top on those items.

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
| events per src_clk cycle, one port bursting | 1.0 | 1.01 (top bench), 1.00 (partition bench) | release 1.1 sign-off benches |
| words written per trc_clk cycle, all ports backlogged | 4.0 | 4.00 | release 1.1 sign-off bench |
| words written per trc_clk cycle, four ports bursting (DR-14) | 4.0 | 4.00 (0.998 to 0.999 per port in top-bench-3) | release 1.1 sign-off bench, top-bench-3 |
| words drained per trc_clk cycle | 2.0 | 2.00 in stop mode; 1.71 data words in wrap mode under overwrite, where gap lines take one slot in 7 (DR-20): missed; a per-source gap rule keeps 2.00 in the locked cases and not in the worst case (record 32) | release 1.1 sign-off bench, `test=wrap` |
| write latency, FIFO read register to SRAM | 5 cycles | at most 5 (RTL assertion, all runs) | bench, commit 15595d0 |
| drain latency, line address to port | 5 cycles | at most 5 (RTL assertion); 4 seen, since the assertion fires at a limit of 3 | bench, commit ccba15b |
| partition setup, src_clk 833 ps and trc_clk 889 ps | 0 ps | +17.7 ps at SS, on the 150 ps bound from `trc_rst_n` to the src_clk copy (+42.5 ps in port-eco-6) | port-eco-7 |
| partition hold | 0 ps | +6.3 ps functional, +5.3 ps shift, at FF | port-eco-7 |
| partition slew at SS | 0.32 ns | 0.303 ns | port-eco-7 |
| partition sign-off, every check | SIGNOFF PASS | SIGNOFF PASS, 27 checks in its `--record` runs on the RTL of commits a2fdd62 and ea2c217 (port-eco-6: 28 in release 1.1's make signoff and with `--release`) | port-eco-7, records 39 and 40 |
| partition power and drop | drop 1% | 14.945 mW, 0.50% | port-eco-7 |
| partition outline | 7,590 to 8,060 um2 | 7,823.1 um2 (123.82 x 63.18 um) | port-eco-5 |
| partition utilization and aspect | 58%, about 2:1 | 58.4%, 1.99:1 core (own check on port-route-58; 58.38% in the sign-off of port-eco-5) | port-route-58, port-eco-5 |
| top setup, trc_clk 889 ps | 0 ps | +13.1 ps at register endpoints (+19.4 ps in top-route-17); src_ready output budgets -50.1 ps at the partitions' pins (see Open); flat timing +13.1 ps | top-route-18 |
| top hold | 0 ps | shift +11.7 ps at SS, +13.0 ps at TT, +1.9 ps at FF (at an SRAM data pin); met in the functional mode except the 1,032 partition `src_` pins (-131.0 ps at SS, see Open); flat timing met at every endpoint in both modes at SS and FF (+1.9 ps worst, func FF; +37.6 ps shift hold at SS) | top-route-18 |
| top routing, DRC, LVS, equivalence, gate-level bench | clean | 0 router violations, 0 DRC markers judged, LVS, equivalence, RTL match and all 24 gate-level runs pass | top-route-18 |
| top supply drop | 2% | VDD 1.39% (9.76 mV, in the spine) and VSS 1.49%, with bumps fed under 16 um pads and an M7 strap of each rail at every partition's centre line; top-route-14 read 2.0023% at `u_port1` | top-route-18, records 27 and 40 |
| top outline | at most 120,120 um2, about 2.5:1, channels 12 um | 116,621 um2 (541.94 x 215.19 um), 2.52:1, channels 9.67 to 10.10 um | top-route-8 |
| clock pin slew at TT | 60 ps | 25.3 ps (40.9 ps in top-route-17), 0 of 5,816 pins over; top-route-14 read 63.8 ps at a sink 44 um from its leaf buffer | top-route-18 |
| trc_clk insertion and skew across the hierarchy | 595 ps, 100 ps | 549.8 ps and 72.2 ps at SS routed (own flat check), met; sign-off's port-register skew 38.9 ps against 44.45 ps after the final stage's clock cell swap (44.9 ps before it) | top-route-18 |
| src_clk insertion and skew | 350 ps, 80 ps | 271.8 ps and 27.6 ps at SS (own flat check, routed) | top-route-18 with port-eco-7 |
| partition cells | about 24,000 (estimate) | 20,942 after synthesis, 24,955 placed | port-eco-6 |
| top cells of its own | about 17,000 (estimate) | 22,454 after synthesis, 31,766 placed (fill, taps, decaps and macros aside) | top-route-13 |
| placed cells in all | about 209,000 | 231,406 (8 x 24,955 + 31,766) | port-eco-6, top-route-13 |
| SLVT share | 32% | partition 4.48%, top 4.92% (own check, final databases) | port-eco-7, top-route-18 |
| hold buffers | 8% partition, 10% top | 6.0% and 7.14% (every holdN, hold_leftover_N and HB cell counted); the `scan_in` entries into the partitions +11.7 ps at SS and +18.3 ps at FF; SRAM input hold +1.9 ps at FF (own hold report) | port-eco-7, top-route-18 |
| Gray bit-to-bit skew | 700 ps | 41 buses within the limit (own flat check) | top-route-13 |
| scan chains | 16 top, 4 per partition, balanced | 16 chains over 53,788 scan flops and 4 of 1,500 or 1,501; every flop shifts (own simulation) | top-route-13, port-eco-6 |
| RTL line and branch coverage | 90% | partition 100%, 100%; top 99.4%, 98.4% | release 1.1 sign-off |
| mutants caught | 85% of 30, 70% of 20 | partition 30 of 30, 16 of 20; top 28 of 30, 18 of 20; top survivors 2 and 17 proved equivalent (17 under sign-off's simulation seed), 93 and 97 differ only where the documents leave the outcome free; partition survivor 93 proved equal under the interface document's host rule and the specification's resets and clock rates, and refuted without them | release 1.1 sign-off, records 26, 36 and 40 |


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
with an empty HOME on 3 threads at commit 5f34806 in 18 min 45 s, beside a
partition flow build, at 2d2f3c8 in 14 min 50 s (exit status 0), at 8efcc5f in 15 min 21 s, at e30b12b in 14 min 2 s, at cb92b2c in 14 min 46 s, at 6a207d9 in 14 min 13 s, at ea2c217 in 15 min 21 s, on 4 threads at a6fb309 in 20 min 42 s, at 9eb93d7 in 20 min 44 s, at b99b27e in 19 min 26 s, at
29e0bfc in 20 min 55 s, and at a271fd9, 268e95b, e8b2697, 758bdef, fcc0bd2,
eb93d24 and 4eae58d before. The later commits change only records,
documents, `signoff/pending`, `runs/signoff.csv` and the integration
tables.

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
| flat timing across the hierarchy, both modes, SS and FF, with the slew, capacitance and fanout of every pin | `flat-timing` |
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

Each item that fails a check is also a row of `signoff/pending` with its figure and run.

- Make signoff: one run at commit 5666df2 rebuilt both levels from an
  empty build cache (record 44). Its top missed the trc_clk port-register
  skew by 0.43 ps behind the useful-skew cells that `grt_clock.tcl`
  inserts in LVT, and the final stage then ran again with those cells
  swapped to SLVT. No single make signoff has yet given the result above,
  the hand-off in `build/handoff` holds the database before the swap, and
  the integration tables were not regenerated. `grt_clock.tcl` still
  inserts the cells in LVT, so only the routed database is mended.

- Hold repair at global route: the resizer stops a few ps short of its
  15 ps margin (RSZ-0064), and a second call inserts nothing, while the
  same repair on the routed database meets it. Its cause is not known. The
  flow now gives each endpoint still under the margin a delay buffer
  beside its pin (4 in top-route-17, which met the margin in both modes),
  and this mended top-route-16's 0.9 ps shift hold miss (record 43). The
  partition's ECO still reads its SDC the older way, with 28 ps of shift
  hold uncertainty at the configuration crossing in its place, until the
  partition is built again.
- Top timing by sign-off: the source ports' budgets count from the port's
  edge, since sign-off's mean arrival counts no register inside a hardened
  partition. 1,032 hold endpoints and 8 `src_ready` output endpoints are
  partitions' `src_` pins at every corner, and sign-off's timing tables
  list no other failing endpoint. Flat timing, which counts
  these budgets from the partitions' port registers, meets every one of
  them (+66.6 ps hold at SS, +24.6 ps at FF), so the two rows carry a
  `tool:` reason.
- Flat timing: top-route-15 missed shift hold at SS by 14.9 ps at
  `scan_out[0]`, whose budget counts from the hierarchy's mean scan_clk
  arrival. The flow's constraints meant to repair scan_out hold to 90 ps
  after the top's mean, but set a minimum output delay of +90 ps, which
  the timer takes as 90 ps given away. They now set -160 ps, and the shift
  repairs at global route and on the routed database hold the scan_out
  ports to 150 ps after the shift SDC's reference
  (`ECO_SHIFT_OUTPUT_HOLD`), since the tree stage's estimate puts these
  paths 440 ps slower than routed. top-route-16 and 17, built so, pass flat
  timing at every endpoint (records 40, 41 and 43).
- Top supply drop: the bumps are fed under 16 um pads at a 50 um pitch.
  The pad and the pitch are our assumption, which chip integration must
  confirm. The analysis feeds each partition's pin strips at one node on
  the partition's centre line, which the M7 straps there now reach
  (record 40).
- An ECO on the routed database that routes only the changed nets did not
  converge at either level (record 28), and the reroute of one net on the
  routed top ran its first pass over the whole design (record 43). The top's final stage makes only
  the ECO that needs no routing: VT swaps for setup, a later capture clock
  and hold (2, none and 18 cells in top-route-18), and the cells that
  `ECO_VT_CLOCK_CELLS` names (the beat credit's 2 late delay cells). Misses that need new
  cells or wires go back to the repair at global route and a new detailed
  route.
- DR-20 is fixed in the RTL (commit 7ce11df), reviewed before its RTL, with
  three new bench checks that fail on the old rule. Under a saturated
  writer in wrap mode the drain then sends 1.71 data words per cycle, not
  two, which is listed as a miss. The per-source count evaluated in the
  reference model keeps 2.00 in the locked cases but gives 1.89 to 1.95
  under bursts and has the same worst case (record 32); it is not in the
  RTL. DR-23 (events accepted while the trace side is in reset) is fixed
  in the RTL, after a review of its plan by a reviewer who had no part in
  it, with a bench step and bench bounds that fail on the old RTL
  (record 39). A trace reset still lets the first two src_clk edges after
  the fall at a partition's pins carry a transfer, as the interface
  document states, and those events are dropped with the pipeline.
- Partition mutant survivors: 96 and 101 are proved equivalent, 101 under
  the specified reset lengths and clock rates, and 95 under those from a
  fully arbitrary start, with both copies starting from one common state
  (records 31 and 42). 93 gives the design's
  `cfg_rdata` in every window that the interface document defines under
  its host rule and the specification's clock rates and reset lengths
  (93_handshake and 93_rules), and differs inside a window with resets of
  one cycle (93_free, a trace at step 49), so no test within the documents
  can catch it (record 40). `make mutant-proof` ran its 32 proofs whole in
  41 min, two at a time, all with their expected outcome; the six proofs of
  95 from power-on were added after it and ran on their own in 28 min
  (record 42). Top
  survivor 2 is proved equivalent and 17 equivalent under sign-off's fixed
  Verilator seed, with the read's other value refuted. 93 and 97 differ
  from the design only where the specification and the interface
  document leave the outcome free, so no test can catch them; 97's
  difference is shown only in a scratch simulation and 93's at the top is
  read from the RTL (record 36).
