Port routed
===========

The partition was routed again from global route after the first detailed
route (port-route-1) ended with its session at 7 markers. This run
(port-route-2) converged to 0 router violations in 1 h 16 min on 8 threads,
then went through fill, the final stage, GDS and the three abstract views
(slow, typical and fast, each in a session of its own).

::

   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 08:45:11, elapsed time = 01:16:05, memory = 13994.13 (MB), peak = 15871.73 (MB)

We ran ``signoff run`` on it for the layout, deck and timing groups and for
structure and crossings (not the function groups, equivalence or gate-level
simulation, which were left for the whole run).

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - placement, macros, grid, routing, antenna
     - pass; 0 opens, 0 shorts, 0 router violations, taps within 12.42 um
   * - drc, lvs
     - pass; 0 violations (14,405 markers in 16 rules that stock blocks break too, not judged)
   * - structure, crossings
     - pass; 3,555 crossings, each with its listed scheme
   * - sdc, constrained, exceptions, corners, clocks
     - pass; clock pin slew 25.3 ps at TT (limit 60), port skew 7.5 ps (trc_clk) and 18.0 ps (src_clk)
   * - setup at SS
     - +7.5 ps functional (u_config.hold_address to u_config.read_data), +103.6 ps shift
   * - hold at FF
     - +2.8 ps functional, -4.7 ps shift (src_data[127] to u_input.spare_event[127], one endpoint)
   * - electrical
     - 10 scan_en pins of cloned clock gates at 341.5 ps against 320 ps at SS; scan_in[0] meets logic with no buffer
   * - parasitics
     - 8 of 24,528 loaded nets have no or partial parasitics
   * - power, ir
     - not run: the extracted parasitics do not fit the layout, because instance names with brackets (``scan_out[3]_buffer``) are not found
   * - cells, utilization
     - 24,721 placed cells, 4,288.8 um2, 61.7% of the core (118.26 x 59.13 um)
   * - clock arrival at SS
     - src_clk 254 ps, trc_clk 150 ps mean (specification: src_clk at most 350 ps)

The worst path of each mode and corner is in the excerpt
``runs/excerpts/port-route-2-paths.txt``.

.. image:: images/port-routed.png
   :width: 600

What is still open
------------------

* The port buffers that the flow names after their port keep the port's
  brackets. Renaming them in the final stage should let the power and drop
  checks read the parasitics.
* The slew on the cloned clock gates' scan_en pins needs a buffer tree on
  scan_en, and scan_in[0] a port buffer.
* The one shift-mode hold miss at FF needs a hold buffer by ECO.
* The partition's views from this run have not yet been used by the top.
