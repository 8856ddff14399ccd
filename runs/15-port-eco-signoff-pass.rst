Port ECO and sign-off pass
==========================

port-eco-3 ran the final stage's ECO (``flow/common/eco.tcl`` with
``ECO_REROUTE = all``) on the routed database of port-route-3, in a flow
variant of its own (``ecoall``) on 5 threads.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - renaming
     - 4 port buffers
   * - port buffers
     - 1 (``scan_in[0]``)
   * - slew
     - 1 net, the scan_en feed of the cloned clock gates
   * - functional hold
     - 43 buffers, worst +4.1 ps to +10.0 ps against the 10 ps margin
   * - shift hold, clock gates timed
     - 88 buffers, worst +2.3 ps to +10.0 ps
   * - routing
     - wires of 24,527 nets removed, global and detailed route afresh

::

   [INFO DRT-0199]   Number of violations = 12006.
   [INFO DRT-0199]   Number of violations = 1779.
   [INFO DRT-0199]   Number of violations = 1266.
   [INFO DRT-0199]   Number of violations = 35.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 07:04:11, elapsed time = 01:32:12, memory = 9279.60 (MB), peak = 11055.16 (MB)

The final report, the GDS and the three views (each corner in a session of
its own) followed in the same variant.

``signoff run signoff/trb_port.toml -D variant=ecoall --record``, every
group, ends in ``SIGNOFF PASS trb_port: 27 passed``.

.. list-table::
   :header-rows: 1

   * - figure
     - port-route-3
     - port-eco-3
   * - setup at SS
     - +7.5 ps
     - +2.7 ps
   * - hold, worst of both modes and corners
     - -4.7 ps (shift, FF)
     - +7.7 ps
   * - scan_en slew at the cloned gates, SS
     - 341.5 ps (320)
     - within limits
   * - ports without a buffer
     - 1
     - 0
   * - cell area
     - 4,288.8 um2
     - 4,298.5 um2
   * - power
     - 13.7 mW
     - 13.7 mW

The own checks on port-eco-3: hold buffers 4.4% (limit 8%), one
cross-domain scan crossing at +44.3 ps (SS) and +17.3 ps (FF), utilization
61.8%, flat timing of the partition alone +2.7 ps setup and +6.0 ps hold,
src_clk insertion and skew within 350 and 80 ps, Gray skew of 5 buses
within 700 ps, 3 of 3 exceptions proved. The worst paths are in
``runs/excerpts/port-eco-3-worst-paths.txt``.

The committed flow now routes afresh after the ECO, so ``make
final-trb_port`` rebuilds this result in the default variant. It has not
been rebuilt there yet, and at the default 8 threads the detailed route
will not repeat the 5-thread run exactly.
