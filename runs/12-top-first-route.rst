Top first route
===============

The top's detailed route from the global route of top-cts-3 (run
top-route-2, flow variant ``lead``, partition views of the partition's CTS
database) converged to 0 router violations in 1 h 26 min on 8 threads, with
the partition's route and other work sharing the machine.

::

   [INFO DRT-0199]   Number of violations = 14268.
   [INFO DRT-0199]   Number of violations = 2465.
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 08:38:57, elapsed time = 01:25:56, memory = 15959.27 (MB), peak = 18773.79 (MB)

The first GDS merge stopped because the top's flow did not name the
partition's layout (``LEF Cell 'trb_port' has no matching GDS/OAS cell``).
The top's FINISH settings now pass it as ``ADDITIONAL_GDS``. The GDS was
then streamed with the routed partition of port-route-2.

We ran ``signoff run`` on the layout, deck and timing groups, with the
views and layout of port-route-2 (not the function groups, DRC, gate-level
simulation or equivalence).

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - placement, macros, grid, routing, antenna, lvs, corners, parasitics, power, sdc, constrained
     - pass; 30,466 placed cells, 67.5% of the core by sign-off's count, 0 router violations
   * - ir
     - VSS 6.27% (43.9 mV at a trc_clk leaf buffer in the spine centre), VDD 3.52%, against 2%
   * - setup at SS
     - -128.0 ps functional, ``u_ahb.request_index`` to ``u_control.cfg_req`` against the 889 ps crossing bound, 106 endpoints
   * - output setup at SS
     - -57.7 ps at ``src_ready`` on 8 ports
   * - hold
     - functional -159.7 ps (SS) and -112.1 ps (FF) at the partitions' ``src_data`` pins, 1,032 to 1,107 endpoints; shift -842 ps at FF at the same pins
   * - clocks
     - slew 69.1 ps at TT on 2 of 5,641 pins (limit 60); latency 711 ps by sign-off's count of the top's own registers
   * - electrical
     - slew up to 0.97 ns at the enables of cloned clock gates (411 pins at SS), one output at 65.8 fF (46.1), ``scan_clk`` at 237 fF against its driver's 184 fF
   * - structure
     - ``htrans[0]`` unread
   * - crossings
     - 49 crossings without an entry (scan inputs, the timestamp bit that synthesis shares with the count, ``src_rst_n``); the reset and timestamp crossings into the partitions' pins were taken for synchronizers that the check cannot see

Diagnosis
---------

* The hclk to trc_clk crossing path carried HB4 hold buffers that the
  tree's repair had put there for scan capture, a mode that sign-off does
  not time. The top's flow SDC now drops hold on the scan flops' D pins
  under scan_clk.
* The source ports count from the port's clock edge at the top, because
  sign-off's mean arrival counts no register inside a hardened block
  ('signoff help levels'). The partitions' port registers sit 254 ps (SS)
  and 148 ps (FF) after that edge. The same paths meet their budgets in the
  partition and in flat timing (record 14).
* The shift hold at ``src_data`` came from arcs against scan_clk to D pins
  in the partition's views. The views are now written without scan-clock
  checks at D pins and clock gate enables.
* The enable slew and the unbuffered ports had no repair after the tree.
  The top now gets port buffers before global route and slew repair and hold
  repair in both sign-off modes after it.
* The supply drop sits in the spine, where no M6 strap is drawn and the
  cell rails reach M7 only through M2 to M7 via stacks. It needs a grid
  change (M5 to M7 connections, or M6 straps between the read buses), which
  means a new floorplan stage. Not done in this pass.

The picture is ``runs/images/top-route-2.png``.
