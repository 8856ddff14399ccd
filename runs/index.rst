Run records
===========

These are the runs of the partition (``trb_port``) and the top
(``cocoa_trb``) that decided something, failed ones included. Every run was
made between 2026-12-25 and 2026-12-28 with the ASAP7 kit. Setup figures are at SS and hold
figures at FF, both in ps. Placement-stage figures use ideal clocks. Global
route overflow and DRC count exist only for runs that reached those stages,
so the other rows show "n/a". Partition area is the cell area in um2, top
area the design area in um2 with the partitions and SRAMs included.

Records
-------

* 01 Port trial synthesis
* 02 Port placement
* 03 Port stock clock tree
* 04 Top placement
* 05 Top bench drain rate
* 06 Port bench reset toggles
* 07 Function sign-off
* 08 Port designed clock trees
* 09 Top clock trees
* 10 Port routed
* 11 Top clock tree redesign
* 12 Top first route
* 13 Port route and first whole sign-off
* 14 Top route and sign-off
* 15 Port ECO and sign-off pass
* 16 First make signoff
* 17 Top rebuild with the causes of record 16 fixed
* 18 Top trc_clk trunk from the corner pin
* 19 Top supply drop near the SRAM row
* 20 Benches: four ports bursting and the mutant survivors
* 21 Partition on the 58% outline and a scan reorder fault
* 22 Top on the 58% outline with the designed trunk
* 23 Top mesh for the static drop
* 24 Partition ECO with setup repair
* 25 Top on the new mesh with the DR-20 fix
* 26 Top mutant survivors after DR-20
* 27 Top bump model with pads
* 28 Routed-database ECO on the changed nets only
* 29 Partition ECO with a wider slew margin
* 30 Top on port-eco-6 with the widened clock balance
* 31 Port mutant survivors 93, 95, 96 and 101
* 32 Drain gap rule evaluation in the reference model
* 33 Top with SRAM pins in the clock balance and useful skew at the credit
* 34 Release 1.1: make signoff from a clean clone
* 35 Top with buffered partition inputs (not kept)
* 36 Top mutant survivors 2, 17, 93 and 97
* 37 Top with partition inputs buffered after the repair, and a VT swap ECO
* 38 Top with the trunk at minimum width, a wire bound at global route and hold swaps on the routed database
* 39 DR-23 in both levels: partition port-eco-7 and top top-route-14
* 40 Top top-route-15: the repair sessions read sign-off's port budgets, centre straps over the partitions, far clock sinks
* 41 Top top-route-16: scan_out hold held for flat timing in the shift repairs
* 42 Mutant proofs run whole, and 95 from an arbitrary start
* 43 Top top-route-17: delay buffers at the hold endpoints left by the repair
* 44 AHB reset exit in layout: make signoff from an empty cache, top-route-18

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 6 10 12 10 10 9 8 7 12 6 20

   * - run
     - level
     - date
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area or cells
     - record
     - decided
   * - port-synth-1
     - port
     - 2026-12-25
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 21,119 cells, 3,195 um2
     - 01
     - ``FIFO_DEPTH`` stays 16, the planned size is corrected
   * - port-place-1
     - port
     - 2026-12-25
     - placement
     - -617.5
     - -673.3
     - -3.80
     - n/a
     - not run
     - 19,075 cells, 3,527 um2
     - 02
     - configuration crossing fails by 16.2 ps
   * - port-place-2
     - port
     - 2026-12-25
     - placement
     - -608.2
     - -696.9
     - -3.42
     - n/a
     - not run
     - 18,998 cells, 3,521 um2
     - 02
     - crossing still fails (-30.1 ps)
   * - port-place-3
     - port
     - 2026-12-25
     - placement
     - -608.9
     - -698.5
     - -3.42
     - n/a
     - not run
     - 19,000 cells, 3,522 um2
     - 02
     - crossing still fails (-31.7 ps)
   * - port-cts-stock
     - port
     - 2026-12-25
     - clock tree, stopped
     - +2.4
     - 0.0
     - -155.1
     - n/a
     - not run
     - +9.9% in 4,224 hold buffers
     - 03
     - the stock tree is dropped, the src_clk tree is to be designed
   * - port-cts-2
     - port
     - 2026-12-25
     - global route
     - +0.6
     - 0.0
     - +9.0
     - 0
     - not run
     - 24,719 cells, 4,277 um2 after the tree
     - 08
     - cloned clock gates, M5 clock estimate and leaf-ordered chains meet src_clk skew (77 ps) with 4.0% hold buffers
   * - port-route-1
     - port
     - 2026-12-25
     - detailed route, ended unfinished
     - not timed
     - not timed
     - not timed
     - 0
     - 7 markers at the last finished pass
     - 24,719 cells
     - 08
     - the route converges (11,683, 1,786, 1,398, 44, 7 markers); it ended with its session and was started again
   * - port-route-2
     - port
     - 2026-12-25
     - final, GDS and abstract; sign-off of layout, decks and timing
     - +7.5
     - 0.0
     - -4.7 (shift), +2.8 (func)
     - 0
     - 0
     - 24,721 cells, 4,288.8 um2
     - 10
     - routed clean; DRC and LVS pass; power, electrical, parasitics and one shift hold remain
   * - top-cts-3
     - top
     - 2026-12-25
     - global route
     - -106.0
     - -7,951.4
     - -172.8
     - 0
     - not run
     - 30,466 cells, 4,608 um2
     - 09
     - SRAM clocks moved off the gated nets, partition pins on their own H-tree; insertion 676 ps and skew 115 ps at SS miss the specification
   * - top-route-1
     - top
     - 2026-12-25
     - detailed route pass 0
     - not timed
     - not timed
     - not timed
     - 0
     - 14,268 markers after pass 0
     - 30,466 cells
     - 09
     - pass 0 took 36 minutes on 4 threads; the run ended with its session and was started again
   * - top-route-2
     - top
     - 2026-12-25
     - detailed route, final and GDS; sign-off of layout, decks and timing
     - -128.0
     - -4,807
     - -112.1 (func), -842 (shift)
     - 0
     - 0
     - 30,466 cells, 67.5% of the core
     - 12
     - routed clean from top-cts-3; source-port budgets, enable slew, scan capture hold buffers and supply drop (6.27%) found
   * - top-cts-4
     - top
     - 2026-12-25
     - clock tree (copy of top-cts-3's placement)
     - -111.7
     - not kept
     - not kept
     - n/a
     - n/a
     - hold buffers 6.46%
     - 11
     - SLVT tree, partition pins tapped early, early leaves delayed: 581.6 ps insertion, 90.3 ps skew at SS
   * - port-route-3
     - port
     - 2026-12-25
     - final (renaming ECO), GDS, abstract; whole sign-off
     - +7.5
     - 0.0
     - -4.7 (shift), +2.8 (func)
     - 0
     - 0
     - 24,721 cells, 4,288.8 um2
     - 13
     - 19 checks pass; shift hold, scan_en slew and one port buffer open
   * - port-eco-1
     - port
     - 2026-12-25
     - ECO trial on port-route-2
     - n/a
     - n/a
     - +10.0 after repair
     - n/a
     - 404,891 at 30% of pass 0
     - 43 hold buffers
     - 13
     - routing only the changed nets after a new global route fails
   * - port-eco-2
     - port
     - 2026-12-25
     - ECO on port-route-3, guides read back
     - n/a
     - n/a
     - +10.0 after repair
     - n/a
     - 993,926 after pass 0
     - 43 + 88 hold buffers
     - 13
     - the same with the flow's guides; the final stage keeps only the renaming
   * - port-eco-3
     - port
     - 2026-12-25
     - ECO with a whole re-route, final, GDS, abstract; whole sign-off
     - +2.7
     - 0.0
     - +7.7
     - 0
     - 0
     - 4,298.5 um2
     - 15
     - SIGNOFF PASS trb_port, 27 checks
   * - top-route-3
     - top
     - 2026-12-25
     - final and GDS; sign-off of routing, slack, clocks and electrical
     - -94.1
     - -3,312
     - -29.3 (shift), source ports as top-route-2
     - 0
     - 17 router violations after pass 20
     - n/a
     - 14
     - tree of top-cts-4 routed: trc_clk insertion 578.3 ps meets 595, skew 131.2 ps misses 100
   * - port-eco-4
     - port
     - 2026-12-25
     - the committed final stage and views in the default variant; whole sign-off in make signoff
     - +2.7
     - 0.0
     - +6.0 (flat), sign-off pass
     - 0
     - 0
     - 24,721 cells
     - 16
     - SIGNOFF PASS trb_port, 28 checks, from make signoff
   * - top-route-4
     - top
     - 2026-12-25
     - make signoff at 3c5ed11 to its end: every level, sign-off and own checks
     - -50.9
     - -1,582
     - -23.3 (shift), source ports as top-route-2
     - 0
     - 14 router violations after pass 20
     - 30,769 cells
     - 16
     - RTL match and crossings pass; edge-rail stacks, channel straps, shift clock balance and leaf size follow
   * - top-route-5
     - top
     - 2026-12-25
     - final and GDS by the flow of 0bb998b; whole sign-off with --record and make own-signoff
     - -41.3
     - -974
     - -9.3 (shift), source ports as top-route-2
     - 0
     - 1 router violation after pass 20
     - 31,240 cells
     - 17
     - 24 checks pass; routing, VSS drop and shift hold mended, clock leaves worse
   * - port-place-4
     - port
     - 2026-12-25
     - placement
     - -626.0
     - -626.0
     - -3.82
     - n/a
     - not run
     - 20,704 cells, 3,769 um2
     - 02
     - functional paths met (+27.4), lockup path gets an exception
   * - port-ci-flow
     - port
     - 2026-12-25
     - placement
     - not reported
     - not reported
     - not reported
     - n/a
     - not run
     - 20,046 instances at floorplan
     - 02
     - CI flow runs from a fresh synthesis in 264 s
   * - top-place-1
     - top
     - 2026-12-25
     - global route
     - not reported
     - not reported
     - not reported
     - 0
     - not run
     - 21,893 instances at floorplan
     - 04
     - spine cut crossed by 1,173 nets
   * - top-place-2
     - top
     - 2026-12-25
     - global route
     - -665.3
     - -18,574.3
     - -13.00
     - 0
     - not run
     - 25,053 cells, 74,406 um2
     - 04
     - spine holds, arbiter path is the functional limit
   * - top-cts-early
     - top
     - 2026-12-25
     - clock tree, smoke test
     - -88.7
     - -6,791.7
     - -1,482.5
     - n/a
     - not run
     - n/a
     - 04
     - not meaningful without partition trees
   * - top-bench-1
     - top
     - 2026-12-25
     - RTL simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 05
     - 0 of 11 runs pass, drain 1.71 words per cycle
   * - top-bench-2
     - top
     - 2026-12-25
     - RTL simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 05
     - 11 of 11 pass, drain 2.00 words per cycle
   * - port-bench-1
     - port
     - 2026-12-25
     - RTL simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 06
     - 3 reset runs fail on the request toggles
   * - port-bench-2
     - port
     - 2026-12-25
     - RTL simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 06
     - 10 of 10 pass after the toggles were specified
   * - port-function
     - port
     - 2026-12-25
     - function sign-off
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 07
     - bench, coverage and mutants pass
   * - top-function
     - top
     - 2026-12-25
     - function sign-off
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 07
     - general mutant draw 20 of 30 against 85%, bench work continues
   * - top-ctsx
     - top
     - 2026-12-26
     - clock tree on top-route-5's placement, then global route
     - n/a
     - n/a
     - n/a
     - 0
     - not run
     - trunk and split to 8 taps
     - 18
     - insertion 611.0 ps against 697.4 ps at global route on the same layers
   * - top-s4e3
     - top
     - 2026-12-26
     - clock tree on the new outline, then global route
     - n/a
     - n/a
     - n/a
     - 0
     - not run
     - two straps per bank channel
     - 18, 19
     - insertion 531.5 ps, skew 110.2 ps; default-activity drop VDD 0.94%, VSS 1.07%
   * - top-bench-3
     - top
     - 2026-12-26
     - bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 20
     - four ports bursting write 4.00 words per cycle
   * - port-route-58
     - port
     - 2026-12-26
     - final and abstract by make abstract-trb_port at 2f76655; whole sign-off
     - +2.7
     - 0.0
     - +8.1
     - 0
     - 0
     - 24,910 cells, 4,306 um2
     - 21
     - outline and utilization met; equivalence and gate level fail on the scan reorder fault
   * - port-route-58b
     - port
     - 2026-12-26
     - CTS to abstract by make abstract-trb_port at 2711533 in a second worktree; whole sign-off with --record
     - -30.7
     - -109
     - +4.2
     - 0
     - 0
     - 24,925 cells, 4,307 um2
     - 21
     - equivalence, gate level and drop pass again; setup of the configuration crossing and 4 enable slews miss
   * - top-route-6
     - top
     - 2026-12-26
     - final and GDS by make final-cocoa_trb at f9f70a3; whole sign-off and make own-signoff
     - -55.9 (src_ready budget only)
     - n/a
     - +4.5 (shift), source ports -123.5
     - 0
     - 0 router violations, 98 DRC markers
     - 30,810 cells
     - 22
     - 22 checks pass; setup, shift hold, routing and electrical met; trc_clk 547.5 ps
   * - port-eco-5
     - port
     - 2026-12-26
     - final and abstract on port-route-58b's route by make abstract-trb_port at c75274e; whole sign-off in make signoff at e8b2697
     - +32.8
     - 0
     - +4.2
     - 0
     - 0
     - 24,927 cells, 4,307 um2
     - 24
     - setup met by the ECO's setup repair; 6 enable slews miss at 0.3309 ns
   * - top-route-8
     - top
     - 2026-12-26
     - synthesis to GDS in make signoff at e8b2697 from a clean clone; whole sign-off, make own-signoff and make handoff in that run
     - -6.0 (register), -66.3 (src_ready budget)
     - n/a
     - -4.6 (shift), source ports -133.1
     - 0
     - 0 router violations, 0 DRC markers
     - 31,729 cells
     - 25
     - 24 checks pass; DRC and clock slew met; drop 2.82% with the partitions' power now counted
   * - port-eco-6
     - trb_port
     - 2026-12-26
     - final stage again on port-route-58b (ECO, slew margin 15%, routed afresh); whole sign-off with --record
     - +42.5
     - 0
     - +7.8, +4.3 (shift)
     - n/a
     - 0
     - 4,310.1
     - 29
     - SIGNOFF PASS; worst slew 0.3098 ns
   * - top-route-9
     - top
     - 2026-12-26
     - synthesis to GDS on port-eco-6's views (make abstract-cocoa_trb THREADS=12); sign-off of timing, electrical, clocks, routing, power, ir and levels
     - -16.5 (register), -65.4 (src_ready budget)
     - n/a
     - +5.4 (shift), source ports -131.6
     - 0
     - 0 router violations
     - 32,270 cells
     - 30
     - shift hold and levels met; skew 102.7 ps flat; flat hold met everywhere; drain_ready setup worse
   * - top-route-10
     - top
     - 2026-12-26
     - route stage on top-route-9's tree with SRAM pins in the balance and useful skew at the credit (make abstract-cocoa_trb THREADS=12); signoff run --record
     - met (register), -65.4 (src_ready budget)
     - n/a
     - -13.1 (shift), source ports -131.6
     - 0
     - 0 router violations
     - 32,287 cells
     - 33
     - setup and trc_clk skew (92.8 ps) met; shift hold and one slew pin missed
   * - top-route-11
     - top
     - 2026-12-27
     - route stage on top-route-10's tree with buffered partition inputs, credit[0] without skew and a 25% slew margin (make abstract-cocoa_trb THREADS=8); signoff run --only slack,electrical,routing,clocks
     - met (register), -65.4 (src_ready budget)
     - n/a
     - +3.4 (shift), source ports -131.6
     - 0
     - 0 router violations; 12 slew pins
     - n/a
     - 35
     - shift hold met; slew, flat setup (-12.6 ps) and skew (102.9 ps) worse; reverted
   * - top-route-12
     - top
     - 2026-12-27
     - route stage on top-route-10's tree with partition inputs buffered after the slew repair, credit[0] without skew and a 25% slew margin (make abstract-cocoa_trb THREADS=12), final stage again with the VT swap ECO (THREADS=4); signoff run --record
     - +18.5 (register, ECO session), -65.4 (src_ready budget)
     - n/a
     - +3.4 (shift and functional), source ports -131.6
     - 0
     - 0 router violations; 4 slew pins
     - 32,846 cells
     - 37
     - every hold and setup endpoint met but the source ports; skew 85.1 ps; slew at 4 buffer inputs open
   * - top-route-13
     - top
     - 2026-12-27
     - tree stage on top-route-10's placement with the trunk at minimum width and a 150 um wire bound at global route (make abstract-cocoa_trb THREADS=12), final stage again with VT swaps for hold; signoff run --record
     - +30.2 (register), -65.4 (src_ready budget)
     - n/a
     - +2.6 (shift, SS), source ports -131.6
     - 0
     - 0 router violations; no slew pin
     - 31,766 cells
     - 38
     - sign-off open on the source ports' tool rows only; flat hold -0.8 ps at scan_out[0]; trc_clk 536.4 ps, 91.5 ps of skew
   * - port-eco-7
     - trb_port
     - 2026-12-27
     - synthesis to GDS on the DR-23 RTL (make abstract-trb_port THREADS=12), final stage four times; whole sign-off with --record
     - +17.7
     - 0
     - +6.3, +5.3 (shift)
     - n/a
     - 0
     - 4,395.3
     - 39
     - SIGNOFF PASS; 1,039 shift hold buffers at the configuration crossing
   * - top-route-14
     - top
     - 2026-12-27
     - synthesis to GDS on port-eco-7's views (make abstract-cocoa_trb THREADS=12), VT ECO with later capture; signoff run --record
     - +15.4 (ECO session), src_ready budget -50.1
     - n/a
     - -12.7 (shift, SS), source ports -130.9
     - 0
     - 0 router violations
     - see record
     - 39
     - sign-off fails: shift hold at AHB inputs and three scan_in entries, one clock pin slew, VDD drop 2.0023%, gate-level runs stop on the DR-23 assertion; trc_clk 543.9 ps, 66.9 ps of skew
   * - top-route-15
     - top
     - 2026-12-28
     - floorplan to GDS on port-eco-7's views with sign-off's port budgets in every repair session, centre straps over the partitions and buffers for far clock sinks (make final-cocoa_trb THREADS=12); signoff run --record
     - +36.4 (register), src_ready budget -50.1
     - n/a
     - +5.1 (shift, SS), +10.4 (shift, FF), source ports -130.9
     - 0
     - 0 router violations
     - see record
     - 40
     - SIGNOFF OPEN on the source ports' tool rows only; drop 1.39% and 1.45%; clock pin slew 27.9 ps; flat shift hold -14.9 ps at scan_out[0]; trc_clk 536.6 ps, 87.6 ps of skew
   * - top-route-16
     - top
     - 2026-12-28
     - synthesis to GDS with the scan_out hold bound for flat timing in the shift repairs (make final-cocoa_trb THREADS=12), final stage again after a crash in the VT ECO; signoff run --record
     - +13.1 (register), src_ready budget -50.1
     - n/a
     - -0.9 (shift, SS, hwdata[6]), +11.4 (shift, FF), source ports -130.9
     - 0
     - 0 router violations
     - see record
     - 41
     - sign-off fails on one shift hold endpoint by 0.9 ps beside the tool rows; flat timing passes at every endpoint; trc_clk 537.2 ps, 86.2 ps of skew
   * - top-route-17
     - top
     - 2026-12-28
     - route stage to GDS with delay buffers at the hold endpoints left under the margin at global route and 30 router passes (make final-cocoa_trb THREADS=12); signoff run --record
     - +19.4 (register), src_ready budget -50.1
     - n/a
     - +9.2 (shift, SS), +11.8 (shift, FF), source ports -130.9
     - 0
     - 0 router violations
     - see record
     - 43
     - SIGNOFF OPEN on the source ports' tool rows only; flat timing passes at every endpoint; trc_clk 537.2 ps, 85.6 ps of skew
   * - port-eco-7 (empty cache)
     - trb_port
     - 2026-12-28
     - synthesis to GDS from an empty build cache (make abstract-trb_port THREADS=12, 1 h 57 min); sign-off in make signoff
     - +17.7
     - 0
     - +5.3 (shift, FF)
     - n/a
     - 0
     - 4,395.3
     - 44
     - SIGNOFF PASS, 28 checks; the figures of port-eco-7 repeated
   * - top-route-18
     - top
     - 2026-12-28
     - synthesis to GDS on the AHB reset-exit RTL in make signoff from an empty cache (3 h 2 min), final stage again with the beat credit's late delay cells in SLVT (make final-cocoa_trb THREADS=12); signoff run --record
     - +13.1 (register), src_ready budget -50.1
     - n/a
     - +11.7 (shift, SS), +1.9 (shift, FF), source ports -131.0
     - 0
     - 0 router violations
     - 4,953.2 um2 cell area
     - 44
     - make signoff failed on trc_clk port-register skew (44.9 ps against 44.45); after the ECO 38.9 ps and SIGNOFF OPEN on the source ports' tool rows only; flat timing passes; trc_clk 549.8 ps, 72.2 ps of skew

Notes on the table:

* The placement WNS of every partition run and of both top runs is set by
  a scan lockup latch path that only exists in the flow constraints (see
  record 02 and record 04). The functional worst slack is given in the
  records.
* The hold WNS of port-cts-stock is the last row of the hold repair, not
  a separate FF report. Its TNS is the setup TNS after repair.
* The WNS, TNS and hold of top-cts-early come from the repair rows of the
  clock tree step, with early partition views that have no clock tree.
* top-route-1 ended with its session. Its restart from the same global
  route is top-route-2.
