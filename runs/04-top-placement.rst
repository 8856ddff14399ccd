Top placement
=============

The top was placed and globally routed with early partition views, written
from the partition placement of 06:56 without a partition clock tree. The
eight partitions and 16 SRAMs are placed by the floorplan script, and the
top's own cells are placed in the spine and the edge strips. The record
covers top-place-2 (07:26). Top-place-1 (07:10) crossed the spine cut with
1,173 nets, also without overflow.

.. image:: images/top-placement.png
   :width: 100%
   :alt: top placement with partitions, spine and SRAMs

Figures
-------

::

   [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 528.336 211.410 ) um
   cells 25053, sequential 5570, clock gates 26
   Vt L   11504 cells, 45.9%
   Vt R   13519 cells, 54.0%
   Design area 74406 um^2 67% utilization.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 528.34 x 211.41 um (2.50:1)
   * - standard cells after synthesis
     - 21,502 (5,544 scan flops, 6 reset synchronizer flops, 26 clock gates)
   * - cells after placement
     - 25,053, 5,570 sequential (20 lockup latches)
   * - Vt mix
     - 45.9% LVT, 54.0% RVT
   * - setup WNS / TNS at SS, flow constraints
     - -665.3 ps / -18,574.3 ps
   * - setup WNS / TNS at SS, lockup latches excepted
     - -373.9 ps / -11,562.6 ps
   * - hold WNS at FF, ideal clocks
     - -13.0 ps
   * - global route overflow
     - 0 on every layer
   * - run times (4 threads)
     - synthesis 34 s, floorplan 56 s, global placement 3:17, placement 41 s,
       global route 1:06

The synthesis breakdown and run times rest on the run's summary. The other
figures are the tool's lines quoted here.

Spine congestion
----------------

Global routing finished without overflow.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1141963        284873           24.95%             0 /  0 /  0
   M4             1092685        270138           24.72%             0 /  0 /  0
   M6              974940        253687           26.02%             0 /  0 /  0
   M7              865377          8091            0.93%             0 /  0 /  0
   Total          6497008       1097738           16.90%             0 /  0 /  0

We counted the route guides that cross the cut beside the arbiter, the
cut that the specification, section Spine cut, sizes the spine by.

::

   cut at x = 248.54 um, spine from 66.69 to 144.72 um
   layer      nets   tracks
   M2          307     2022
   M4          438     1625
   M6          450     1219
   all        1193     4866

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - top-place-2
   * - wires across the cut
     - 1,293
     - 1,193 nets
   * - tracks
     - 1,476 usable
     - 4,866 raw (M2 2,022, M4 1,625, M6 1,219)
   * - overflow
     - none expected
     - 0

The routed count is 100 nets below the plan's count and no layer
overflows, so the spine height holds.
The track figures are not alike. The plan counts three quarters of the M4
and M6 tracks left after macro blockage, while the tool's count takes every
track of M2, M4 and M6 across the cut. M2 carries 307 nets, which the plan
did not assign to the cut.

Arbiter path
------------

With the lockup latches excepted, 61 endpoints fail, all in trc_clk, and
the worst is inside the write arbiter.

::

   Startpoint: u_arbiter.eligible[4]$_SDFF_PN0_
   Endpoint: u_arbiter.granted[5]$_DFF_P_
                            1212.8   data arrival time
                             838.9   data required time
                            -373.9   slack (VIOLATED)

The path has about 23 cells. It came with the arbiter RTL of the drain and
flush fixes (record 05). With the RTL of 06:58 the functional WNS was -28
ps, on ``u_port3/word_reset`` to ``u_control.cfg_addr``. An RTL
restructuring of the arbiter is in progress.

Lockup paths
------------

The flow constraints time the top's scan lockup latches between functional
clocks, as in the partition (record 02).

::

   Startpoint: scan_lockup_9_6 (negative level-sensitive latch clocked by trc_clk)
   Endpoint: u_timestamp.ts_gray[50]$_SDFF_PN0_
   Path Group: ts_clk
                            -665.3   slack (VIOLATED)

   Startpoint: u_port0 (rising edge-triggered flip-flop clocked by src_clk0)
   Endpoint: scan_lockup_1_2 (negative level-sensitive latch clocked by trc_clk)
                            -403.9   slack (VIOLATED)

These are shift-only paths. The lockup latches were given exceptions in
the flow constraints, which gives the second set of setup figures above.

Hold before the tree
--------------------

The hold WNS of -13 ps with ideal clocks is at the SRAM write-data pins. It
is left to the repair after the clock tree.

Early clock tree
----------------

A clock tree smoke test on this placement (top-cts-early, 07:39) ran to the
end but is not a useful result, because the early partition views have no
partition tree.

::

   [INFO FLW-0950] Took 16 SRAM clock pins off the tree.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 4993 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -1482.480 | -249968.828 | scan_lockup_8_3/D

Setup ended at -88.7 ps on 18 endpoints and hold repair made almost no progress
on ``scan_lockup_8_3/D``. We take no decision from it.

Not checked
-----------

* Detailed routing and DRC were not run.
* All timing here uses ideal clocks and placement parasitics.
* The partition views are early views, without a partition clock tree.
