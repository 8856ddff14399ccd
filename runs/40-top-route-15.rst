Top top-route-15: the repair sessions read sign-off's port budgets, centre straps over the partitions, far clock sinks
======================================================================================================================

top-route-14 (record 39) missed shift hold at the AHB inputs and three
``scan_in`` entries, the clock pin slew at one register and the VDD drop.
Each miss was traced to its cause on top-route-14's final database, and
the fixes went into one run of the top from the floorplan on, top-route-15
(``make final-cocoa_trb THREADS=12`` at commit 38f01dd, on port-eco-7's
views). Its sign-off ends in SIGNOFF OPEN: every check passes except the
slack items of the two ``tool:`` rows of the source ports.

Partition on the RTL of commit ea2c217
---------------------------------------

The assertion change of commit ea2c217 made ``make abstract-trb_port
THREADS=12`` build the partition again from synthesis. Every result came
out byte-identical to port-eco-7's first build except the GDS's date
records (BGNLIB, BGNSTR) and the SPEF's date line, so the partition is
still port-eco-7. ``signoff run signoff/trb_port.toml --record -j 3`` on it
passes 27 checks with the figures of record 39
(``runs/excerpts/port-eco-7-ea2c217-signoff.txt``), which clears the top's
levels check.

Cause 1: the repair sessions' port budgets
-------------------------------------------

The SDC counts each input and output budget from the register nearest the
mean clock arrival (``at_mean_arrival``), measured while the SDC is read.
Sign-off reads the SPEF first and times the registers behind clock gates
in shift mode too. Every repair session of the flow read its SDC right
after ``sta::clear_sta``, which drops the parasitics with the constraints,
and in shift mode with ``scan_en`` held at its port, which stops every
rising edge at the clock gates. Read so on top-route-14's final database
at SS, the shift mode's mean and reference register were:

.. list-table::
   :header-rows: 1

   * - session
     - scan_clk mean at SS
     - reference register
     - hold at ``hwdata[6]``
   * - sign-off
     - 513.8 ps
     - ``u_buffer.u_bank3.held_data[123]`` (472.3 ps)
     - -12.7 ps
   * - flow, SDC after the SPEF, ``scan_en`` at its port (1,393 ungated registers)
     - 532.6 ps
     - ``u_drain.credit[2]`` (496.6 ps)
     - +11.6 ps
   * - flow, SDC before any parasitics
     - 340.9 ps
     - ``scan_lockup_7_17``
     - not read

With the functional SDC read before the parasitics, the trc_clk mean came
out at 288.0 ps, against 639.2 ps on the placement estimate.
``flow/common/mode_sdc.tcl`` now annotates the parasitics before the SDC
and again after it, and moves the constant from ``scan_en`` to the scan
flops' SE pins while the SDC is read, as the hold report already did. A
session with it on top-route-14's final database read sign-off's figures
exactly: -12.68 ps in shift, -130.90 ps (hold) and -50.07 ps (setup) at the
source ports in the functional mode. The top's repair after the tree, its
repairs at global route, the VT ECO on the routed database, the final path
reports and the hold report use it. The partition's ECO keeps the older
reading, since port-eco-7 was built and signed off with it. Its shift
miss at the configuration crossing (record 39, the ECO at +13.4 ps and
sign-off at -8.4 ps) fits this cause, and the margin of
``ECO_SHIFT_HOLD_PINS`` stays until the partition is built again.

Cause 2: the drop at the partitions
-----------------------------------

Sign-off's drop analysis feeds each partition's M6 pin strips at one node
on the partition's centre line (the current of ``ir/VDD.current.csv`` runs
along each strip from that line, 1.05 mA a strip at ``u_port1``). The
partitions stand 133.92 um apart, no multiple of the 10.8 um M7 strap
pitch, so the centre lines meet the straps at four phases, and
``u_port1``'s lay 4.83 um from the nearest VDD strap. Scratch
``analyze_power_grid`` sessions on top-route-14's routed database, with
sign-off's instance power and feed points and one layer group's
resistance set near zero, split the 14.0 mV:

.. list-table::
   :header-rows: 1

   * - resistance left out
     - worst VDD drop
   * - none (sign-off)
     - 14.0 mV, 2.00%
   * - M6 (the partitions' pin strips)
     - 9.41 mV, 1.34%
   * - M7, V6 and V7
     - 8.81 mV, 1.26%
   * - M8, V8 and M9
     - 7.74 mV, 1.11%
   * - M8 and M9 straps 0.1 um wider (the deck's spacing allows no more)
     - 13.65 mV, 1.95%
   * - the same, and the M7 straps over the partitions 0.4 um wider
     - 13.4 mV, 1.92%

``flow/cocoa_trb/partition_straps.tcl`` (after ``edge_stacks.tcl``) gives
every partition an M7 strap of each rail that has none within 1 um of its
centre line, at least 0.3 um from the other M7 straps, with V6 vias to its
strips and V7 vias to the rail's M8 straps copied from pdngen's. On
top-route-14's routed database it added 12 straps and 294 vias, and such a
session read VDD 1.43% and VSS 1.47%. In top-route-15 the floorplan
added the same 12 straps and 294 vias.

Cause 3: one far clock sink
---------------------------

The tree builder left ``u_drain_output.holding[1][63]`` 44 um from its
leaf buffer, whose other nine sinks lie within 5 um of it. Its pin read
63.8 ps at TT and 66.5 ps at SS extracted, but 24.5 ps on the placement
estimate and, in top-route-15, 21.2 ps on global-route parasitics, by the
layers that its last wire took. Of top-route-14's 5,798 clock pins, 9 lay
over 40 um from their leaf driver (23 to 67 ps at SS extracted). At global
route, ``grt_clock.tcl`` now gives each register or SRAM clock pin over
35 ps at SS, or over 40 um from its leaf driver, a BUFx4f of its own
halfway between the two, before the early leaves are balanced:

::

  [INFO FLW-0984] Far clock sink u_drain_output.holding[1][63]$_DFFE_PP_/CLK: 21.2 ps at SS, 44.1 um from clkbuf_2_3__f__19174__copy2.
  [INFO FLW-0985] Gave 10 clock sinks over 35 ps or 40 um a buffer of their own.

The run
-------

The tree stage matched top-route-14's (44 setup and 4,640 hold endpoints
before its repair, 3,309 hold buffers). At global route the early leaves
took 14 delay buffers, where top-route-14 took 234, and the repairs read:

::

  worst slack max -50.51            (functional setup before the repair)
  worst slack max 30.01             (after it)
  ECO hold in mode func
  worst slack min 5.15 ... 8.71
  ECO hold in mode shift
  worst slack min -81.25
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  worst slack min 0.38

Global routing had no overflow. Detailed routing took 55 min on 12
threads: 14,293 violations after the first pass, then 2,588, 2,038, 226, and
5 from the 13th pass to the 19th (M5 spacing of ``src_data5[78]`` and
``src_data6[54]`` against the south edge's VSS rail), and none after the
20th. The shift repair stopped 15 ps short of its margin. The final stage's
VT ECO, now on sign-off's budgets, read the shift hold at -4.96 ps and
mended it with 20 swaps:

::

  ECO VT: worst hold before, by mode: func 7.461420400261423 shift -4.9641402298421875
  ECO VT hold: u_port0_scan_clock_delay_212743 HB4xp67_ASAP7_75t_R to HB4xp67_ASAP7_75t_SL for u_port0/scan_in[2] in shift, slack -4.96 ps
  ECO VT hold: input84 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R for u_ahb.request_wdata[6]$_SDFFE_PP0P_/D in shift, slack -2.35 ps
  ECO VT: worst hold after, by mode: func 10.351747278544115 shift 6.139255794952215
  [INFO FLW-0982] Swapped 0 cells to SLVT for setup, 0 on capture branches for setup and 20 for hold on the routed database.

Sign-off
--------

``signoff run signoff/cocoa_trb.toml --record -j 10``
(``runs/excerpts/top-route-15-signoff.txt``) ends in SIGNOFF OPEN with 28
checks passing. DRC, LVS, routing, equivalence, the RTL match, electrical
limits, the bench, coverage, mutants, the gate-level runs and levels pass.
The only failing items are those of the two ``tool:`` rows: functional
hold at the partitions' ``src_`` pins (1,032 endpoints, -130.9 ps at SS,
-99.6 ps at FF) and the ``src_ready`` output budgets at SS (8 endpoints,
-50.1 ps).

::

  pass setup/func/SS 0.036413 ns (at least 0), drain_ready to u_drain.credit[2]$_SDFF_PN0_/D
  pass hold/shift/SS 0.005067 ns (at least 0), hwdata[6] to u_ahb.request_wdata[6]$_SDFFE_PP0P_/D
  pass hold/shift/TT 0.017508 ns (at least 0), scan_in[0] to u_port0/scan_in[0]
  pass hold/shift/FF 0.010352 ns (at least 0), u_drain_output.holding[0][341]$_DFFE_PP_/QN to u_drain_output.skid_data[1][86]$_DFFE_PP_/SI
  pass slew/func/TT 27.911 ps (at most 60), u_control.rdata_west_late[21]$_DFF_P_/CLK; 0 of 5798 pins over
  pass drop/VSS 1.451 % (at most 2), 10.2 mV at clkbuf_leaf_5_clock_tap_6_clock (427.518, 108.81)
  pass drop/VDD 1.3937 % (at most 2), 9.76 mV at u_buffer.u_bank5.u_sram_low.u_macro (203.354, 107.568)
  SIGNOFF OPEN cocoa_trb (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

The worst drop now lies in the spine, no longer at a partition. The maps are
drawn by ``scripts/drop_map.py`` from this run's ``ir/*.voltage.csv``, blue
at no drop and red at 2%:

.. image:: images/top-route-15-drop-VDD.png

.. image:: images/top-route-15-drop-VSS.png

.. image:: images/top-route-15.png

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-14
     - top-route-15
   * - sign-off
     - FAIL, 24 checks pass
     - OPEN, 28 checks pass, the tool rows only
   * - setup at SS (register endpoints)
     - +15.4 ps
     - +36.4 ps
   * - shift hold at SS, TT, FF
     - -12.7 ps (18 endpoints), -1.9 ps, +5.3 ps
     - +5.1 ps, +17.5 ps, +10.4 ps
   * - clock pin slew at TT
     - 63.8 ps
     - 27.9 ps
   * - VDD and VSS drop
     - 2.0023%, 1.95%
     - 1.39%, 1.45%
   * - gate-level runs
     - 0 of 24
     - 24 of 24
   * - detailed route
     - 65 min, 0 violations
     - 55 min, 0 violations

Partition survivor 93
---------------------

93_defined, the claim that mutant 93 gives the design's ``cfg_rdata`` in
every window that the interface document defines, was undecided in
records 31 and 36. It is false as stated. A bounded check of the same
claim (93_free, abc bmc3) finds a trace at step 49: trace and source
resets of one step, src_clk slower than the specification's rate, and a
source reset that clears ``read_data`` just after ``cfg_ack`` toggles, so
that the design shows 2 and the mutant 0 inside an answered read. With
only the interface document's host rule for ``cfg_req`` it fails at step
51 (93_host). Under that rule and the specification's clock rates and
four-round minimum resets, the claim is proved in two steps: 93_handshake
(abc pdr) proves relations of the design's own read handshake, and
93_rules (smtbmc z3, k-induction) takes them and 93_registers and proves
``cfg_rdata`` equal in the defined windows. Each has a bad input that is
seen to fail. 93_defined and 93_deep, which could never pass, were removed.

.. list-table::
   :header-rows: 1

   * - proof
     - engine
     - outcome
     - time
   * - 93_registers
     - smtbmc yices, depth 5
     - proved
     - 88 s
   * - 93_handshake
     - abc pdr
     - proved
     - 810 s
   * - 93_rules
     - smtbmc z3, k-induction, depth 5
     - proved
     - 20 s
   * - 93_rules_reset_value (93r, reset to all ones)
     - smtbmc z3
     - refuted at step 1, as expected
     - 1 s
   * - 93_handshake_free (no host rule)
     - abc pdr
     - refuted at step 65, as expected
     - 756 s
   * - 93_free (no rules)
     - abc bmc3
     - refuted at step 49
     - 214 s
   * - 93_host (host rule only)
     - abc bmc3
     - refuted at step 51
     - 214 s

The runs were ``python3 tests/formal/mutant_proof.py --only ...`` with
one or two processes; ``make mutant-proof`` was not run whole.

The ready gate assertion
------------------------

The DR-23 assertion in ``trb_port`` is now seen to fail on a bad input
(``make ready-gate-case``, in ``ci-own``). A small bench drives an idle
partition and gives one trace reset alone. At the specification's 17 ns
minimum the copy of ``trc_rst_n`` opens the ``src_ready`` gate twice, both
times with the ready flop low, and the run passes. At 1 ns the copy rises
before the restart has taken the ready flop low:

::

  gate opens at the src_clk edge at 83.817 ns with the ready flop 1
  [84000] %Error: trb_port.sv:431: Assertion failed in ready_gate_case_tb.dut: 'assert' failed.

With the assertion deleted from a copy of the RTL the target fails. The
input pair's reset mutant of record 39 is not caught by this assertion.

Own checks
----------

``make own-signoff SLVT_STAGE=6_final`` fails on flat timing alone:

::

  PASS hold report cocoa_trb: hold buffers 7.1% (limit 10%); ... scan_in port into a partition 16 (SS 11.5, FF 20.5); worst crossing hold SS 11.5 ps, FF 20.5 ps; SRAM input hold at FF 10.9 ps
  shift ss  setup    14.8 ps (TNS 0.0, 0 endpoints)  hold   -14.9 ps (TNS -14.9, 1 endpoints)  fails
  FAIL flat-timing: worst setup 14.8 ps, worst hold -14.9 ps over 4 mode-corners; failing: shift ss slack
  trc_clk   ss    7875 sinks  insertion  536.6 ps  skew   87.6 ps  limit 595/100 met
  PASS scan shift cocoa_trb: 16 chains, 53804 of 53804 scan flops, 3563 shifts, models and trace 6 s, build 141 s, run 0 s (verilator)

Flat timing meets setup (+14.8 ps) and hold in the functional mode at SS
(+29.0 ps) and FF (+7.0 ps) and in shift at FF (+10.9 ps), and the source
budgets counted from the partitions' registers (+66.6 ps hold at SS). It
misses shift hold at SS by 14.9 ps at ``scan_out[0]``, from
``u_control.cfg_addr[2]``. Its output budget counts from the register
nearest the mean scan_clk arrival of the whole hierarchy
(``u_port7/u_packet.stage_packet[84]`` at 601.6 ps), 87.8 ps after the
top's own mean (513.8 ps). The flow's constraints were meant to repair
scan_out hold to 90 ps after the top's mean (record 39), but a session on
top-route-15's final database with them shows the opposite: the timer
takes ``set_output_delay -min 90`` as an outside hold time of -90 ps, so
the flow required the data 90 ps before the reference, not after it.

::

   -90.0  379.9   output external delay
          379.9   data required time
         -594.7   data arrival time
          214.8   slack (MET)

The shift repairs at global route and on the routed database take
sign-off's budget of 0, so nothing in the flow aimed at flat timing's
reference, and top-route-13 and top-route-14 met or missed it by chance
(-0.8 and -0.2 ps). In that session the hold check took the flow's
reference register (``u_lanes.lane_data[137]``, the one nearest the top's
mean in the flow's constraints, 502.9 ps) at its early arrival of
461.9 ps, while flat timing's check took its reference at 601.6 ps,
139.7 ps later. The flow's constraints now set ``-min -160``, which leaves
20 ps for routing. A first value of -110 ps, derived from the two means,
changed nothing: the tree stage found only two more hold endpoints with
it, and that run was stopped at global route. Nor does -160 reach these
paths, since the tree stage's placement estimate puts ``scan_out[0]``'s
data at 1,036 ps (594.7 ps routed), 288 ps clear of its new bound. The
shift sessions of the repairs at global route and on the routed database
(``mode_sdc.tcl``) therefore replace the scan_out ports' minimum output
delay by -150 ps over the shift SDC's own reference
(``ECO_SHIFT_OUTPUT_HOLD``). On top-route-15's final database that
reference clock is 470.1 ps with the uncertainty, flat timing's 609.6 ps,
and such a session reads -25.3 ps at ``scan_out[0]``. These changes came
after top-route-15 was built; the top is built again with them.

The hold report, Gray skew (41 buses), the SLVT share (4.59% at the top,
4.48% in the partition), utilization, the reset structure, the netlist X
check, the exception proofs and the scan shift simulation pass, and each
own check rejects its bad case.

Not run or still open
---------------------

* The two ``tool:`` rows of the source ports stay open.
* The shift repair at global route stops short of its 15 ps margin
  (RSZ-0064), and the routed VT swaps made up the difference. Why the
  resizer stops there was not found.
* The partition's ECO still reads its SDC before its parasitics, with
  ``scan_en`` held at its port.
* Flat timing misses shift hold at SS by 14.9 ps at ``scan_out[0]``
  (above). The corrected flow constraint is not yet in a built top.
* No ``make signoff`` from a clean checkout was run on these results.
