AHB reset exit in layout: make signoff from an empty cache, top-route-18
========================================================================

Issue 24 changed the top's AHB slave (commit e819465): an address phase
taken while the retimed hclk reset still holds the state machine is kept
until its data phase ends or the slave runs, and ``hreadyout`` is low only
in the data phase of a taken transfer. The bench's ``test=ahb`` gained the
reset-exit cases (commits e819465 and 5f34806). It failed on the previous
RTL with 43 and then 59 errors, and all 12 runs pass on the new one. With
the new bench, ``signoff run --only coverage,mutants`` read 99.42% of lines,
98.46% of branches and 28 of 30 and 18 of 20 mutants, with the survivors 2,
17, 93 and 97 of the earlier runs and every mutant in ``trb_top_ahb.sv``
caught.

The machine came up with an empty build cache, so both levels were built
from committed files:

* ``make abstract-trb_port THREADS=12`` (started at commit 5db949b, whose
  partition RTL and flow are those of every later commit here) took
  1 h 57 min and reproduced port-eco-7: setup +17.7 ps, hold +5.3 ps,
  14.945 mW, 0 router violations.
* ``make signoff THREADS=12 SIGNOFF_JOBS=5`` at commit 5666df2 then found
  the partition unchanged, signed it off while it built the top from
  synthesis to GDS, ran the top's sign-off, the own checks and the hand-off,
  in 3 h 2 min (``runs/excerpts/top-route-18-make-signoff.txt``).

The top
-------

Synthesis gave 22,402 cells (22,454 in top-route-13). The repairs at
global route met their 15 ps hold margin in both modes, and the leftover
step of record 43 inserted nothing:

::

  [INFO RSZ-0032] Inserted 138 hold buffers.
  worst slack min 15.00
  [INFO RSZ-0032] Inserted 54 hold buffers.
  worst slack min 15.00
  [INFO FLW-0990] Inserted 0 delay buffers at hold endpoints under the margin after the repair.

Detailed routing reached 0 violations in pass 17 (1 h 3 min on 12
threads). The final stage's VT ECO swapped 2 cells for setup (-0.84 ps to
+13.11 ps) and 18 for hold.

Sign-off of make signoff
------------------------

The partition: SIGNOFF PASS, 28 checks
(``runs/excerpts/port-eco-7-empty-cache-signoff.txt``). The top:

::

  FAIL  clocks       12 of 13 items passed, 800 s
        fail port_skew/func/SS/trc_clk: 0.044883 ns (at most 0.04445), u_drain.credit[2]$_SDFF_PN0_/CLK at 0.5043, mean 0.4594; 2 of 264 port registers over
  FAIL  record       16 of 19 items passed, 0 s
  SIGNOFF FAIL cocoa_trb (not signed off): 27 passed; failed: clocks, record; open: slack; not applicable: frozen, antenna, rebuilt, faults

Beside the two ``tool:`` rows of the source ports, two checks failed.

* Port-register skew at SS: ``u_drain.credit[1]`` and ``[2]`` sit behind
  the two delay cells of useful skew that ``grt_clock.tcl`` gives the
  drain's beat credit (``CLOCK_LATE_PINS``), and came out 0.43 ps over the
  limit of 5% of the period. In top-route-17 the same cells stayed inside
  it.
* The record item compares with the figures of the last ``--record`` run
  (record 43) and is expected to fail on a new RTL: cell area 4,953.2 um2
  against 4,844.2, wire length 711,580 um against 675,750, 7,357 excepted
  endpoints against 7,352.

Every other check passed, among them DRC, LVS, equivalence, the RTL match,
the 24 gate-level runs, the bench, coverage and mutants. Setup +13.1 ps at
SS, shift hold +11.7, +13.0 and +1.9 ps at SS, TT and FF, clock pin slew
25.3 ps at TT, drop 1.39% (VDD) and 1.49% (VSS), 224.8 mW. The own checks
all passed: flat timing (worst setup 13.1 ps, worst hold 1.9 ps), the
clock tree, Gray skew, the hold reports (partition 6.0%, top 7.1%),
utilization, SLVT share (top 4.91%), scan shift through all 16 chains
(53,821 flops), the netlist X check and the exception proofs.

The ECO
-------

A probe on the routed database at SS put the credit's upper bits 41.4 ps
after bit 0 with both delay cells in LVT, 35.0 ps with both in SLVT and
38.6 ps with the second alone in SLVT (RVT was slower). Both cells share
their footprint across flavours, so the swap needs no routing. The final
stage's VT ECO now swaps the cells named by ``ECO_VT_CLOCK_CELLS``
(``late_delay_*``) to SLVT before its hold check (commit cf9d6f0), and
``make final-cocoa_trb THREADS=12`` reran the final stage alone.

Sign-off after the ECO
----------------------

``signoff run signoff/cocoa_trb.toml --record -j 10``
(``runs/excerpts/top-route-18-signoff.txt``):

::

  pass port_skew/func/SS/trc_clk 0.038928 ns (at most 0.04445), u_drain.credit[2]$_SDFF_PN0_/CLK at 0.4983, mean 0.4594; 0 of 264 port registers over
  pass setup/func/SS 0.013128 ns (at least 0), u_arbiter.word_pop[7]$_SDFF_PN0_/QN to u_arbiter.eligible_total[4]$_SDFF_PN0_/D
  pass hold/shift/FF 0.001884 ns (at least 0), u_buffer.u_bank4.held_data[127]$_DFFE_PP_/QN to u_buffer.u_bank4.u_sram_high.u_macro/wd_in[63]
  SIGNOFF OPEN cocoa_trb (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

Only the items of the two ``tool:`` rows fail, with the figures of
top-route-15 to 17 (1,032 source pins at -131.0 ps hold at SS, 8
``src_ready`` outputs at -50.1 ps). The record item wrote the new figures
to ``runs/signoff.csv``. ``make -k flat-timing clock-tree gray-skew
hold-report-cocoa_trb slvt-share SLVT_STAGE=6_final`` passed:

::

  func ss   setup    13.1 ps (TNS 0.0, 0 endpoints)  hold    29.0 ps (TNS 0.0, 0 endpoints)  meets
  func ff   setup   156.1 ps (TNS 0.0, 0 endpoints)  hold     1.9 ps (TNS 0.0, 0 endpoints)  meets
  shift ss  setup    63.8 ps (TNS 0.0, 0 endpoints)  hold    37.6 ps (TNS 0.0, 0 endpoints)  meets
  shift ff  setup   274.3 ps (TNS 0.0, 0 endpoints)  hold    11.9 ps (TNS 0.0, 0 endpoints)  meets
  trc_clk   ss    7875 sinks  insertion  549.8 ps  skew   72.2 ps  limit 595/100 met

Hold buffers are 7.14% of the top's cell area (3,500 ``holdN``, 0
``hold_leftover_N``, 22 HB cells under other names), SLVT 4.92%. The scan
shift, the netlist X check and the exception proofs ran in make signoff
before the ECO, which changed two masters and no connection, and were not
run again.

.. image:: images/top-route-18.png

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-17
     - top-route-18
   * - sign-off
     - OPEN, 28 checks pass, the tool rows only
     - OPEN, 28 checks pass, the tool rows only
   * - setup at SS (register endpoints)
     - +19.4 ps
     - +13.1 ps
   * - shift hold at SS, TT, FF
     - +9.2, +19.2, +11.8 ps
     - +11.7, +13.0, +1.9 ps
   * - trc_clk port-register skew at SS
     - within 44.45 ps
     - 44.9 ps before the ECO, 38.9 ps after
   * - clock pin slew at TT
     - 40.9 ps
     - 25.3 ps
   * - drop VDD, VSS; power
     - 1.39%, 1.46%; 223.8 mW
     - 1.39%, 1.49%; 224.8 mW
   * - flat timing, worst setup and hold
     - 19.1 ps, 7.0 ps
     - 13.1 ps, 1.9 ps

Not done: ``signoff run --release`` on either level, the integration
tables and the hand-off again after the ECO (the hand-off of make signoff
holds the database before it), and a second make signoff that would find
the ECO in place. ``grt_clock.tcl`` still inserts the late cells in LVT,
so the skew is mended only on the routed database.
