Top on port-eco-6 with the widened clock balance
================================================

port-eco-6 (record 29) changed the partition's views, so the top was built
again from synthesis on them: ``make abstract-cocoa_trb THREADS=12`` at
commit 61634df, 16:58 to 19:13 on 2026-12-26 (detailed route 1 h 33 min,
20 passes at most, 0 violations at the end). Three changes to the top went
in with it.

* The balance of early clock leaves at global route (``grt_clock.tcl``)
  counted only scan flops. Flat timing of top-route-8 put one lockup latch
  at 437.4 ps, 85 ps ahead of every other top register (522.3 to 566.1
  ps), and the partitions' first flops at 459.8 ps. The balance now counts
  latches, other flops and the partitions' ``trc_clk`` pins, each partition
  with its first and last flop behind the pin.
* ``PARTITION_TRACE_LATENCY`` is the in-situ figure of flat timing, 110 to
  130 ps at SS behind the pin (117 to 154 ps on the partition's CTS
  database, which is what the tap placement and the balance had used).
* The top's hold margin is 15 ps (10 before), for the landing scan hops
  that routing took 14.6 ps from and for the partition-pin paths that flat
  timing reads about 5 ps worse than the views.

::

  [INFO FLW-0972] Gave early leaves 661 delay buffers at global route, sinks from 459.3 ps,
    top registers up to 488.2 ps at SS, partition flops up to 539.3 ps.
  [INFO RSZ-0032] Inserted 228 hold buffers.     (functional, at global route)
  [INFO RSZ-0032] Inserted 135 hold buffers.     (shift, at global route)
  [INFO DRT-0199]   Number of violations = 0.

The partitions' pins now arrive late enough that the balance at global
route aimed the top's leaves at the latest partition flop, which took 661
delay buffers (about 200 in top-route-8).

Sign-off
--------

``signoff run signoff/cocoa_trb.toml -j 6 --only
slack,clocks,electrical,power,ir,routing,parasitics,corners,sdc,constrained,exceptions
--out build/signoff/cocoa_trb_s6``, then ``--only levels,lock``:

::

  FAIL  slack        37 of 43 items passed
        fail pending/hold/shift/FF: nothing fails under the pending row cocoa_trb:slack:hold/shift/FF: remove the row
        fail setup/func/SS: -0.016548 ns (at least 0), drain_ready to u_drain.credit[2]$_SDFF_PN0_/D; 1 of 14752 endpoints miss
        fail output_setup/func/SS: -0.06537 ns, u_port4/src_ready to src_ready4; 8 of 315 endpoints miss
        fail hold/func/FF: -0.098378 ns, src_data1[127] to u_port1/src_data[127]; 1032 of 14172 endpoints miss
  PASS  electrical, clocks (clock pin slew 44.2 ps at TT), routing, power (224.13 mW), ir, sdc, constrained, exceptions
  drop/VSS pass 1.9363 % (at most 2), 13.6 mV at u_port0
  drop/VDD pass 1.9927 % (at most 2), 13.9 mV at u_port1
  FAIL  levels       1 of 2 items passed
        fail pending/*: nothing fails under the pending row cocoa_trb:levels: remove the row

The shift hold rows and the levels row were removed. Every functional hold
failure is one of the 1,032 partition ``src_`` pins whose budget sign-off
counts from the port's edge.

Own checks
----------

``make flat-timing clock-tree`` (excerpt in
``runs/excerpts/top-route-9-own-timing.txt``):

::

  func ss   setup   -12.1 ps (TNS -12.1, 1 endpoints)  hold    29.4 ps  fails
  func ff   setup   142.9 ps  hold     5.6 ps  meets
  shift ss  setup    51.0 ps  hold    15.8 ps  meets
  shift ff  setup   226.7 ps  hold    10.0 ps  meets
  trc_clk   ss    7875 sinks  insertion  569.4 ps  skew  102.7 ps  limit 595/100 missed
                top register 5299 509.8..569.4; top sram 16 466.7..534.6;
                partition flops 486.2..553.8

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-8 (port-eco-5)
     - top-route-9 (port-eco-6)
   * - setup at SS, sign-off
     - -6.0 ps, 2 endpoints
     - -16.5 ps, 1 endpoint (``drain_ready`` to ``u_drain.credit[2]``)
   * - shift hold at FF, sign-off
     - -4.6 ps, 3 landing hops
     - +5.4 ps
   * - flat timing, worst setup and hold
     - +13.1 ps, -5.2 ps (18 endpoints)
     - -12.1 ps (1 endpoint), +5.6 ps
   * - trc_clk insertion and skew at SS, flat
     - 566.1 ps, 128.7 ps
     - 569.4 ps, 102.7 ps
   * - earliest sink class
     - a lockup latch, 437.4 ps
     - SRAM clock pins, 466.7 ps
   * - supply drop VDD, VSS (pad model)
     - 1.99%, 1.94%
     - 1.99%, 1.94%
   * - clock pin slew at TT
     - 30.8 ps
     - 44.2 ps
   * - placed cells of the top
     - 31,729
     - 32,270
   * - router violations
     - 0
     - 0
   * - hold buffers (own hold report)
     - 6.1%
     - 7.5%
   * - worst scan crossing hold, SRAM input hold at FF
     - +22.5 ps, +19.4 ps
     - +24.4 ps (+12.1 ps at SS), +17.3 ps

The skew now stops at the SRAM clock pins, which lead their bank registers
by design (up to 25 ps, for the SRAM input hold), and misses by 2.7 ps.
The setup miss got worse: the credit register's leaf got two delay buffers
rather than three, so its clock arrives about 18 ps earlier, while the data
path (about 400 ps from the input delay, 220 um from the east pin to the
credit counter in the spine's middle) is unchanged. It is the only failing
register endpoint in both sign-off and flat timing.

The own hold report, utilization and SLVT share (``make
hold-report-cocoa_trb utilization-cocoa_trb slvt-share``) pass: hold
buffers 7.5% against 10%, SLVT 4.60%. ``make scan-shift netlist-xcheck
exception-proof`` passes at both levels: 16 top chains over 53,788 scan
flops and 4 partition chains over 6,002 shift through, no control output
is unknown after reset, and the 7 and 3 exceptions are proved. The whole sign-off then ran in one run, ``signoff run
signoff/cocoa_trb.toml -j 8`` into ``build/signoff/cocoa_trb`` (40 min):

::

  OPEN  slack
  PASS  mutants      28 of 30 caught (all), 18 of 20 (control)
  PASS  drc          ran 258 rules
  PASS  levels, lvs, equiv, rtl, gatesim, bench, coverage, routing, ir, clocks, electrical
  FAIL  record       wire_length_um: 6.9788e+05, recorded as 6.7682e+05 (within 1.35e+04)
  SIGNOFF FAIL cocoa_trb (not signed off): 28 passed; failed: record; open: slack

The record item fails only because the wire length moved 3.1% from
top-route-8's figure in ``runs/signoff.csv``; a ``--record`` run was not
made. Not run in this record: ``make handoff``, the integration tables and
``--release``. ``make gray-skew``
passes (41 buses against 700 ps).
