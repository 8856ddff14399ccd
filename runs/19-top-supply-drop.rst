Top supply drop near the SRAM row
=================================

Sign-off of top-route-5 read a static drop of 6.19% on VDD and 3.94% on VSS,
against 2% per rail. The worst VDD node was a clock leaf buffer
(``clkbuf_leaf_25_trace_clock_regs``, 64 uW) at (390.5, 83.7) um, in the row
right under the SRAM row, and every VDD node above 4% lay in the 4 um band
under the macros between x = 370 and 450 um. The worst VSS nodes were in the
bank channels, at a trc_clk delay buffer in the channel at x = 405 um.

Method
------

Sign-off's own run takes half an hour, so the causes were looked for with
the flow's ``analyze_power_grid`` on CTS databases, with sign-off's layer
and via resistances, its bump model as the sources and the timer's default
activity (42 mW against sign-off's 211 mW). The scratch script is
``build/lead/s4/clk/psm_test.tcl``. Its figures compare trees and grids
with each other; they are not sign-off figures.

Cause
-----

Listing the VDD grid's vias around the worst node (top-route-5's final
database) showed via stacks from M2 to M7 on every rail of the band up to
y = 83.16 um and none on the rail at 83.70 um. That rail is the upper rail
of the last row under the macros and lies exactly on the edge of the SRAM
grid's halo of 0.54 um, inside which the core grid places no vias. Its cells
draw their current along M1 and M2 from the next stack, and a large clock
buffer there sees the drop. In the bank channels each row has one via stack
of each rail, under the one strap of that rail that crosses the channel,
and a clock buffer at the far end of a row draws its current through up to
8 um of rail.

Fixes
-----

* SRAM grid halo of one row (0.27 um) above and below the macros, so that
  the rail of the row next to a macro keeps its stacks.
* Two straps of each rail in every bank channel (``CHANNEL_STRAPS``). The
  channels grow to 16 to 24 um and the SRAM row by 101 um, centred again
  between the west margin and the partitions' east end.

.. list-table::
   :header-rows: 1

   * - database, default activity
     - VDD drop
     - VSS drop
   * - top-route-5, 4_cts
     - 3.45%
     - 1.47%
   * - top-route-5, 4_cts, grid redrawn with the one-row halo
     - 0.90%
     - 1.13%
   * - new outline, trunk tree, one-row halo (s4early)
     - 1.20%
     - 1.27%
   * - the same with two straps of each rail per channel (s4e3)
     - 0.94%
     - 1.07%

The worst VDD node moved off the macro edge. The worst VSS node is still a
large clock buffer in a bank channel (the root buffer of a tap's tree in
s4e3). The sign-off figures of the new grid are in the record of the next
top build.
