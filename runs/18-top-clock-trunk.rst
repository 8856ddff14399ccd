Top trc_clk trunk from the corner pin
=====================================

top-route-5 measured 660.2 ps of trc_clk insertion and 181.4 ps of skew
across the hierarchy at SS after routing (flat timing), against 595 and
100 ps. These runs look for the cause and try three trees. Each tree was
built by the flow's CTS stage on a placed database, 4 threads, and judged
twice: with the placement estimate that the CTS stage itself uses, and with
a global route of the whole design at 2 threads followed by
``estimate_parasitics -global_routing`` (no detailed route). The scripts
are ``flow/cocoa_trb/clock_report.tcl`` and a scratch copy of it after a
global route in ``build/lead/s4/clk``.

Cause
-----

The clock path to the latest register of top-route-5 at 4_cts:

::

  trc_clk (in)                                     1.3
  u_trace_clock_mux.u_mux/Y (AO22x2_ASAP7_75t_SL) 39.2
  wire12530/Y (BUFx12f_ASAP7_75t_SL)              69.5
  wire12529/Y (BUFx12f_ASAP7_75t_SL)             140.5
  wire12528/Y (BUFx12f_ASAP7_75t_SL)             177.1
  wire12527/Y (BUFx12f_ASAP7_75t_L)              225.5
  clkbuf_0_trace_clock/Y (BUFx16f_ASAP7_75t_SL)  283.1
  ...                                  9 more stages
  u_landing.landing_valid[6]$_DFFE_PP_/CLK       614.0

The tree builder reaches its root at the sinks' centre through four
repeaters that it adds on its own (283 ps), and then puts nine stages
below it, two of them balancing delay buffers. Its routed clock nets in
top-route-5 lie on M2 to M5 (9,282 um on M2 and M3, 9,176 um on M4 and M5,
1,861 um on M6, 85 um on M7), whose resistance is two to four times that
of M6 and M7. Global routing of the same tree gave 697.4 ps, against 589.2
at the placement estimate, so the estimate hides about 100 ps of the
routed delay.

Trees
-----

``ctsx``
  A trunk of BUFx16f placed by script every 80 um from the mux up the west
  margin and east along the band under the SRAM row to the spine centre,
  then a balanced split in three levels (2, 4 and 8 buffers) to one tap
  beside each bank channel. The tree builder grows only the trees under
  the eight taps (``-clk_nets``). Clock routing layers as before (M4 to M7).
``ctsy``
  The same with a buffer beside the mux (it drove the first 80 um with
  115 ps of slew), the trunk 36 rows under the macros, the partition's
  new SLVT trc_clk tree (117 to 154 ps at SS against 140 to 185) and the
  CTS estimate on M6. Judged with clocks routed on M6 and M7.
``s4early``
  ``ctsy`` on the new outline (partitions of 123.82 x 63.18 um), with
  views written from the new partition's CTS database.
``s4early``, second build
  The partition pins aimed 45 ps ahead of the register mean less the
  partition's insertion (``PARTITION_TAP_LEAD``), because global routing
  put the partitions 44 and 49 ps late in the two builds before.
``s4e3``
  The same with two straps of each rail in every bank channel (longer
  SRAM row, new placement).

.. list-table::
   :header-rows: 1

   * - tree
     - judged on
     - insertion, ps
     - skew across the hierarchy, ps
   * - top-route-5
     - 4_cts estimate
     - 589.2
     - 91.6
   * - top-route-5
     - global route, clocks M4 to M7
     - 697.4
     - 149.1
   * - top-route-5
     - routed, flat timing
     - 660.2
     - 181.4
   * - ctsx
     - 4_cts estimate
     - 615.8
     - 90.5
   * - ctsx
     - global route, clocks M4 to M7
     - 611.0
     - 103.5
   * - ctsx
     - global route, clocks M6 and M7
     - 584.2
     - 168.8
   * - ctsy
     - 4_cts estimate
     - 610.0
     - 85.1
   * - ctsy
     - global route, clocks M6 and M7
     - 548.6
     - 143.0
   * - s4early
     - 4_cts estimate
     - 619.1
     - 123.9
   * - s4early
     - global route, clocks M6 and M7
     - 567.7
     - 199.0
   * - s4early, second build
     - 4_cts estimate
     - 606.5
     - 113.4
   * - s4early, second build
     - global route, clocks M6 and M7
     - 512.1
     - 144.5
   * - s4e3
     - 4_cts estimate
     - 626.8
     - 108.9
   * - s4e3
     - global route, clocks M6 and M7
     - 531.5
     - 110.2

Global routing with clocks on M6 and M7 had no overflow (M6 26.2%, M7
2.0% of the tracks), the same as with M4 to M7.

Findings
--------

* The scripted trunk and split took 86 ps off the insertion at global
  route on the same layers (611.0 against 697.4 ps).
* Routing the clocks on M6 and M7 took another 27 to 100 ps off. The wide
  rule of the trunk (double width and spacing on M6 and M7) counts there,
  while the placement estimate knows no rule and puts the trunk as slow as
  a narrow net.
* That difference made the partition pins, balanced at 4_cts through long
  narrow taps, 44 to 49 ps late after global routing. The lead of 45 ps
  balanced their mean (457.9 against 451.5 ps in the second s4early build)
  but not their spread: the pins span 65 ps after global routing against
  27 ps at 4_cts, since some are tapped up to 546 um from the trunk.
* Within the top, the ungated registers under the taps arrive up to 95 ps
  ahead of the gated ones after global routing (367.6 to 489.3 ps), because
  the early-leaf delays were sized at the estimate with a window of 92 ps.

For the next build the taps to the partition pins take the trunk's wide
rule too, the lead is 25 ps, and the early-leaf window is 60 ps at the
estimate. Its figures are in the record of that build.

Not done
--------

None of these trees was routed in detail, and the global-route figures
come from a global route without the repair that the flow runs after it.
The trees were built with the partition views of the ecoall variant (the
old outline) or with views from the new partition's CTS database, not with
the routed partition's abstract.
