Port route and first whole sign-off
===================================

The partition was built again through make from global placement (run
port-route-3), because the stage records of port-route-2 came from a
routing script outside the stage runner. With the same inputs the flow gave
the same design: 20,942 cells after synthesis, hold buffers 4.2% after the
tree, and after routing the same slacks as port-route-2. Its detailed route
took 2 h 15 min on 4 threads, with other runs sharing the machine.

::

   [INFO DRT-0199]   Number of violations = 11683.
   [INFO DRT-0199]   Number of violations = 1786.
   [INFO DRT-0199]   Number of violations = 1398.
   [INFO DRT-0199]   Number of violations = 44.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 08:28:41, elapsed time = 02:14:38, memory = 13926.98 (MB), peak = 14884.57 (MB)

ECO on the routed database
--------------------------

The final stage starts with ``flow/common/eco.tcl``. On port-route-3 it
found what sign-off had found on port-route-2.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - renaming
     - 4 port buffers named after their port bit (``scan_out[3]_buffer``)
   * - port buffers
     - 1 (``scan_in[0]``)
   * - slew
     - 1 net (scan_en to the cloned clock gates)
   * - functional hold, both corners
     - 43 buffers, worst -4.1 ps below the 10 ps margin to +10.0 ps
   * - shift hold, both corners, clock gates timed
     - 88 buffers, worst +2.3 ps to +10.0 ps

The shift SDC holds scan_en at 1, and OpenSTA then passes no rising edge
through a clock gate, so 4,902 of the 6,002 flops went untimed in shift in
the flow's sessions. The ECO and the hold report move the constant to the
scan flops' SE pins.

Routing the changed nets failed twice.

.. list-table::
   :header-rows: 1

   * - run
     - routing of the ECO
     - first pass of the detailed router
   * - port-eco-1 (on port-route-2)
     - new incremental global route, 52 nets without wires
     - 404,891 violations at 30%, stopped
   * - port-eco-2 (on port-route-3)
     - the flow's ``route.guide`` read back, 139 nets without wires
     - 404,479 at 30%, 993,926 at 100%, stopped
   * - port-eco-3 (on port-route-3)
     - every signal wire removed, global and detailed route afresh
     - running at the time of this record

The router takes the wires of untouched nets as violations once a global
route is given again. A whole detailed route costs about as much as the
first (over two hours here), so the committed final stage makes only the
renaming (``ECO_REROUTE = none``), and port-eco-3 runs as a separate
variant.

Sign-off
--------

``signoff run signoff/trb_port.toml --record`` on port-route-3, every group:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, bench, coverage, mutants, size, structure, crossings
     - pass; 19,639 cells counted against the 48,000 planned, bench 15 of 15
   * - gatesim, equiv, rtl
     - pass (compared with scan_en at 0; scan_out not compared)
   * - placement, grid, routing, drc, lvs, corners, parasitics
     - pass; 0 router violations, 14,405 stock markers not judged
   * - power, ir
     - pass; 13.7 mW
   * - sdc, constrained, exceptions, clocks
     - pass
   * - slack
     - open: shift hold -4.7 ps at FF (``src_data[127]`` to ``u_input.spare_event[127]``); setup +7.5 ps at SS, functional hold +2.8 ps at FF
   * - electrical
     - open: 10 scan_en pins of cloned clock gates at 341.5 ps (320), ``scan_in[0]`` without a buffer

The worst path of each mode, corner and check is in
``runs/excerpts/port-route-3-worst-paths.txt``. The verdict was FAIL only
because seven pending rows no longer had a failure under them; they are
removed. The own checks of the partition pass on this run: hold buffers
4.2% (limit 8%), one cross-domain scan crossing with hold +44.4 ps at SS
and +17.3 ps at FF, utilization 61.7%, src_clk insertion and skew within
350 and 80 ps, Gray skew of 5 buses within 700 ps, 3 of 3 exceptions
proved.
