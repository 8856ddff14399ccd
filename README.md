# Cocoa-TRB

Cocoa-TRB is the eight-port trace buffer of a GPU debug unit, implemented in
ASAP7 at 1.125 GHz. Eight hardened port partitions (`trb_port`) take 128-bit
trace events from the eight graphics processing clusters, filter and compress
them and pack them into 120-bit words. The top (`cocoa_trb`) tags the words,
writes up to four per cycle into a 32 KB buffer of 16 `fakeram_256x64`
macros and drains it in order onto a 256-bit valid/ready port. Software
controls it over AHB-Lite.

![Top after routing: eight partitions in two rows, 16 SRAMs in the spine](runs/images/top-route-5.png)

The partition `trb_port` is **signed off**: its whole `signoff run` ends
in SIGNOFF PASS, in `make signoff` at commit 3c5ed11 (run port-eco-4,
record 16) as in its own variant before (port-eco-3, record 15). The top
`cocoa_trb` is **not signed off**. That `make signoff` ran to its end: it
rebuilt the top from synthesis (top-route-4), ran `signoff run` on both
levels and then every own check. The top was rebuilt once more with the
causes found there mended (top-route-5, record 17), and its whole sign-off
run, with `--record`, passes 24 checks: the function, equivalence,
gate-level, RTL match, crossings, layout and deck groups, DRC, LVS and
levels among them. It misses in timing, clocks, electrical, supply drop and
routing (1 violation). That database was built by the committed flow in a
second worktree and has not been through a `make signoff` of its own. What
is open is listed below and, item by item, in `signoff/pending`.

The RTL is frozen at commit 15595d0 (the last change to `rtl/`). From here
an RTL change needs a reason from a report, a review or a failing test,
written in its commit and in `runs/`.

## Targets

Figures come from the runs named in the last column (records in `runs/`,
table in `runs/index.rst`). Setup is at SS with 5% derate and the
specification's uncertainty, hold at FF, both from `signoff run` unless the
row says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| events per src_clk cycle, one port bursting | 1.0 | 1.01 (top bench), 1.00 (partition bench) | bench `test=workload`, commit 15595d0 |
| words written per trc_clk cycle, all ports backlogged | 4.0 | 4.00 | bench `test=workload`, commit 15595d0 |
| words drained per trc_clk cycle | 2.0 | 2.00 | bench `test=workload`, commit 15595d0 |
| write latency, FIFO read register to SRAM | 5 cycles | at most 5 (RTL assertion, all runs) | bench, commit 15595d0 |
| drain latency, line address to port | 5 cycles | at most 5 (RTL assertion); 4 seen, since the assertion fires at a limit of 3 | bench, commit ccba15b |
| partition setup, src_clk 833 ps and trc_clk 889 ps | 0 ps | +2.7 ps worst of both modes | port-eco-3 |
| partition hold | 0 ps | +7.7 ps worst of both modes and corners | port-eco-3 |
| partition sign-off, every check | SIGNOFF PASS | SIGNOFF PASS, 28 checks, in make signoff | port-eco-4 |
| partition power and drop | drop 1% | pass, 13.7 mW | port-eco-3 |
| top setup, trc_clk 889 ps | 0 ps | -41.3 ps (a partition's word count to the arbiter, 200 um apart) | top-route-5 |
| top hold | 0 ps | -149.8 ps functional at the partitions' source pins (see Open), -9.3 ps shift at one SI pin | top-route-5 |
| top DRC, LVS, routing, equivalence, gate-level bench | clean | DRC, LVS, equivalence and gate level pass (172,826 stock markers not judged); 1 router violation | top-route-5 |
| top supply drop | 2% | VSS 3.94%, VDD 6.19% with the bench's activity: missed | top-route-5 |
| partition cells | about 24,000 (estimate) | 20,942 after synthesis, 24,721 placed and routed | port-route-3 |
| top cells of its own | about 17,000 (estimate) | 21,892 after synthesis, 31,240 routed | top-route-5 |
| placed cells in all | about 209,000 | 229,008 (8 x 24,721 + 31,240) | port-eco-4, top-route-5 |
| SLVT share | 32% | partition 0.75%, top 5.88% (own check, final databases) | port-eco-4, top-route-5 |
| partition utilization and aspect | 58%, about 2:1 | 61.7%, 1.96:1 (120.42 x 61.29 um); the outline that 58% gives is in the specification | port-route-3 |
| top aspect and channels | about 2.5:1, 12 um | 2.50:1 (528.34 x 211.41 um), 9.61 to 10.04 um | top-route-2 |
| src_clk insertion and skew | 350 ps, 80 ps | 299.8 ps and 37.2 ps at SS (own check, routed) | port-route-3 |
| partition hold buffers | 8% of cell area | 4.4% (own hold report) | port-eco-3 |
| trc_clk insertion and skew across the hierarchy | 595 ps, 100 ps | 660.2 ps and 181.4 ps at SS routed (own flat check): both missed; 590.2 ps and 140.7 ps in top-route-4 | top-route-5 |
| top hold buffers | 10% of cell area | 7.7% (own hold report, pass) | top-route-5 |
| Gray bit-to-bit skew | 700 ps | 168.7 ps worst (ts_gray to a partition), 41 buses (own flat check) | top-route-4 |
| scan chains | 16 top, 4 per partition, balanced | 16 of 3,352 or 3,353 flops with the partitions' (top segments of 351 and 352), 4 of 1,500 and 1,501; all 53,644 scan flops shift (own simulation) | top-route-4, port-eco-4 |
| RTL line and branch coverage | 90% | partition 100%, 100%; top 99.4%, 98.6% | function sign-off in make ci, commit 9127499 |
| mutants caught | 85% of 30, 70% of 20 | partition 29 of 30 (1 equivalent), 15 of 20; top 26 of 30, 18 of 20 | function sign-off in make ci, commit 9127499 |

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
with an empty HOME in 15 minutes on 4 threads at commit 98a1df0.

## Building

| command | result |
|---|---|
| `make place-trb_port` | partition synthesized, floorplanned, scan swapped, placed and stitched |
| `make cts-trb_port`, `route-trb_port`, `final-trb_port` | clock tree, routing, ECO on the routed database, GDS |
| `make abstract-trb_port` | partition LEF and Liberty for SS, TT and FF, each in a session of its own |
| `make route-cocoa_trb`, `final-cocoa_trb` | top with the partition's abstract, repaired in both modes after global route, GDS with the partition's layout |
| `make own-signoff` | the own checks on the final results of both levels |
| `make signoff` | every level to GDS and views, `signoff run` on the partition and the top, then `make own-signoff` |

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

- Partition utilization is 61.7% against the 58% planned. The outline that
  58% gives (123.82 x 63.18 um, top 541.94 x 215.19 um) needs a new
  floorplan of both levels.
- Top timing by sign-off: the source ports' budgets count from the port's
  edge, since sign-off's mean arrival counts no register inside a hardened
  partition, so the partitions' port registers sit 254 ps (SS) and 148 ps
  (FF) later. The source inputs' hold and `src_ready`'s output setup then
  miss at the top, while they meet their budgets in the partition's run.
  This stands as a `tool:` row, and flat timing (`make flat-timing`)
  judges these paths in its place.
- Top-route-5 (record 17) misses setup by 41.3 ps at SS between the
  partitions' word counts and the arbiter, shift hold by 9.3 ps at one SI
  pin, clock pin slew (284.2 ps at TT at lockup latches on leaves of up to
  173 um), signal slew at three delay buffers before the partitions'
  `scan_clk` pins, supply drop (VSS 3.94%, VDD 6.19%) and routing (1 M3
  spacing violation). Flat timing reads setup -56.1 ps and hold -73.5 ps,
  and trc_clk across the hierarchy 660.2 ps of insertion and 181.4 ps of
  skew, both worse than top-route-4's, since the tree builder's leaves grew.
- `make signoff` in this checkout would find the top's stages up to date
  only because their hashes were computed again for it (record 17);
  stage.py hashes the checkout's path, so a checkout elsewhere rebuilds the
  top.
- The top bench catches exactly 26 of 30 mutants in the general draw, with
  no margin; the partition leaves 4 survivors of the control draw.
