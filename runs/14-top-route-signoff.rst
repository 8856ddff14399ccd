Top route and sign-off
======================

Whole sign-off of the first routed top
--------------------------------------

``signoff run signoff/cocoa_trb.toml -D variant=lead`` ran every group on
top-route-2 (record 12), with the partition's views and layout of
port-route-3, in 40 minutes with other runs on the machine (mutants 32
minutes, DRC 38 minutes on 234 of 1,166 windows).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, bench, coverage, mutants, goals
     - pass; bench 25 of 25 items, write 4.00, drain 2.00 and port 1.01 words or events per cycle
   * - gatesim, equiv, size, structure
     - pass (equivalence with scan_en at 0)
   * - placement, macros, grid, routing, antenna, drc, lvs, corners, parasitics, power
     - pass; 30,466 cells, 0 router violations, 0 DRC violations (172,304 stock markers not judged), 209.3 mW
   * - sdc, constrained
     - pass
   * - rtl
     - open: 1,704 of 5,557 registers differ from the RTL, because synthesis renamed 128 arbiter registers (``u_arbiter.ahead_set``), and 8 macro inputs (``ts_gray[0]``, which synthesis shares with the count)
   * - crossings
     - open: a scan lockup latch follows the first stage of a timestamp synchronizer (``u_time_sample.u_gray_sync.stage1[31]`` to ``scan_lockup_0_1``)
   * - ir
     - open: VSS 7.90%, VDD 4.11% against 2%, with the bench's activity
   * - slack
     - open: setup -128.0 ps (request crossing), source ports (record 12), shift hold -452 ps at FF from ``scan_in`` into the partitions and -280 ps at SS at ``u_control``'s D pins
   * - clocks
     - open: slew 69.1 ps at TT on 2 of 5,641 clock pins (limit 60)
   * - electrical
     - open: clock gate enable slew up to 0.97 ns, one output at 65.8 fF, ``scan_clk`` at 237 fF without a port buffer
   * - exceptions
     - open: the shift SDC's bound and hold false path to ``u_port*/ts_gray*`` matched no path once the partition's views lost their scan-clock checks at D pins; both lines are removed
   * - levels, record
     - open: the partition's run is not PASS; the run was made without ``--record``

Changes that followed
---------------------

* The shift SDC drops hold from the held request and response registers to
  the reading scan flops' D pins, with a structural proof
  (``make exception-proof``). The same kind of false path from the
  partition's source inputs was tried and withdrawn, because sign-off keeps
  the hold check of every clocked port (129 ports failed ``constrained``).
* The top's scan ports are bounded in functional mode by half the shift
  period. The repair had put 3.2 ns of hold buffers between ``scan_in[15]``
  and ``u_port7`` for shift, and the old 889 ps bound then missed by
  2,177 ps.

The rebuild
-----------

top-route-3 rebuilds the top from synthesis with the partition's views of
port-route-3, the clock tree of top-cts-4, port buffers before global
route, and slew and hold repair in both sign-off modes after it. A first
attempt reached the detailed router with these results of the repair:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - port buffers
     - 43 (hrdata, hreadyout, hresp, scan_en, scan inputs)
   * - slew
     - 74 nets, 117 buffers, 24 cells resized
   * - functional hold
     - -40.6 ps to +10.0 ps, 458 buffers
   * - shift hold
     - -382.0 ps to -106.1 ps, 288 buffers, stopped (RSZ-0064)

Its router reached about 200 violations by pass 10, all at the source pins
on M5 at the die's north and south edges beside the ends of the M5 supply
straps, and then mended about two a pass at three minutes each. That run
was stopped; the flow now ends the detailed route after 20 passes, and the
rebuild was started again from synthesis with the SDC changes above. It
had not finished at the time of this record.

Second whole run
----------------

``signoff run signoff/cocoa_trb.toml -D variant=lead`` with the views and
layout of the signed-off partition (port-eco-3, record 15), the current
SDCs and ``--record``, on top-route-2 re-streamed with that partition's GDS:
22 checks pass, among them exceptions, levels and DRC. The only failures
outside the pending list were the rows for levels and record, which are
removed. Open, each under its pending row: the RTL match, the timestamp
crossing into a lockup latch, supply drop (VSS 7.91%, VDD 4.11%), slack
(setup -128.0 ps at the request crossing; the source ports' tool rows;
shift hold -451 ps at FF from ``scan_in`` into the partitions and -61 ps at
SS into ``scan_lockup_8_4``), clock slew on 2 pins and electrical.
``runs/signoff.csv`` holds its figures.

The rebuild finished
--------------------

The second start of top-route-3 ran from synthesis with the views of
port-route-3. Its router went from 14,335 violations through 2,579, 1,946
and 319 to about 185 by pass 16, and to 17 at pass 20, where the flow stops
it. All 17 are M5 spacing between source pins on the die's north and south
edges and the ends of the M5 supply straps. The final stage and the GDS
were made with the signed-off partition's layout. The picture is
``runs/images/top-route-3.png``.

``signoff run --only routing,slack,clocks,electrical`` with the views of
port-eco-3:

.. list-table::
   :header-rows: 1

   * - item
     - top-route-2
     - top-route-3
   * - router violations
     - 0
     - 17 (M5 spacing at the source pins)
   * - setup at SS
     - -128.0 ps (request crossing)
     - -94.1 ps (inside the arbiter)
   * - shift hold
     - -451 ps at FF (scan_in into the partitions)
     - -29.3 ps at SS (drain_ready to the drain's credit register)
   * - clock pin slew at TT
     - 69.1 ps on 2 pins
     - 97.7 ps on 32 pins (limit 60)
   * - electrical
     - enable slew 0.97 ns on 411 pins
     - 0.80 ns at the clock muxes' scan_clk inputs on 29 pins; scan_clk unbuffered

Flat, with the signed-off partition (``make clock-tree``): trc_clk insertion
578.3 ps (limit 595) and skew 131.2 ps (limit 100) at SS over 7,717 sinks;
src_clk 302 to 306 ps and 35.8 ps per partition; Gray skew of 41 buses
within 700 ps. Supply drop, the RTL match, crossings, DRC and the function
groups were not run on top-route-3.
