Top clock trees
===============

The top's clock trees were built on the placement of the restructured
arbiter RTL, with partition views written from the partition's clock tree
database (the partition's abstract did not exist yet). Figures are from
placement parasitics with the clock wires estimated on M5. The third variant
is the result; two earlier variants were dropped, one with 15.5% hold
buffers and a hold repair after global route that could not converge, one
with the SRAM clock fault below.

What we found and fixed
-----------------------

* The SRAM clock pins had been hung on their bank registers' gated leaf
  nets, so an SRAM missed every edge where that gate was off. Each SRAM now
  has its own buffer on the ungated net ahead of the gate, plus delay
  buffers, and leads its bank register by 11 to 16 ps.
* The tree builder moved the trc_clk mux from the corner to the centre of
  its sinks. The muxes are now AO22x2 and held in place until the tree is
  built.
* The eight partition trc_clk pins get their own symmetric H-tree from the
  spine centre, with repeaters at most 100 um apart and a delay aimed at the
  top's register mean less the partition's own insertion. They land at 451
  to 476 ps, balanced within 25 ps but 18 ps late.
* Clock gates are cloned to 48 registers each and placed at their
  registers, as in the partition (record 08).
* The repair after global route spent over 20 minutes on hold endpoints it
  could not mend, so the top is repaired once, after the tree.

::

   [INFO RSZ-0094] Found 115 endpoints with setup violations.
   [INFO RSZ-0046] Found 4380 endpoints with hold violations.
   Mode func, 4_cts, corners slow and fast
   wns max -106.02
   tns max -7951.40

Figures
-------

.. list-table::
   :header-rows: 1

   * - item
     - measured
     - specification
   * - trc_clk insertion with partition flops, SS and FF
     - 676 ps and 437 ps
     - 595 ps
   * - trc_clk skew across the hierarchy, SS and FF
     - 115 ps and 79 ps
     - 100 ps
   * - hold buffers
     - 3,492 cells, 355 um2, 7.7% of cell area
     - 10%
   * - SLVT share of the top's cells
     - 2.5%
     - 32%
   * - functional setup at SS
     - -106 ps, TNS -7,951 ps, 86 endpoints (u_port3 to u_control.cfg_wdata)
     - 0
   * - src_ready outputs at SS
     - -74 ps (the partition view's clock-to-output against 375 ps)
     - 0
   * - functional hold at FF
     - -129 ps on all 1,024 src_data pins of the partitions
     - 0
   * - global route overflow
     - 0, 712 mm of wire
     -

Top registers arrive at 606 ps on average at SS, partition flops (their pin
plus 140 to 185 ps inside) at 624 ps, SRAM pins at 582 to 630 ps. The route
from the corner pin to the root of the tree costs about 190 ps of repeaters
and the balancing of gated branches about 100 ps, which is the 81 ps over
the cap.

What is still open
------------------

* The source inputs carry a minimum delay of 0 from the top's mean src_clk
  arrival, but no top register is on src_clk, so the partition's view asks
  for 124 ps of hold at each of its src_data pins at FF. In shift mode
  scan_clk has no top tree to the partitions, and its pin latency exceeds
  1 ns. Both need a budget decision before any buffering, so those nets were
  left untouched.
* The partition's views carry no trc_clk insertion, because its SDC adds a
  second clock on the trc_clk pin and the timing model then leaves out the
  clock tree path. The top uses the measured partition latencies instead.
* The designed trunk (the clock trunk script) is not used yet.
* Detailed route pass 0 took 36 minutes on 4 threads and left 14,268
  markers. That run ended with its session before the next pass, and a
  second run from the same global route is in progress (top-route-1).
