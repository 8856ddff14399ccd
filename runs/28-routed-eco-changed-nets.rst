Routed-database ECO on the changed nets only
============================================

The partition's ECO on the routed database routed the whole partition
afresh (``ECO_REROUTE = all``), which took about 90 minutes and raised the
slew of one enable net by 9% over the ECO's estimate (port-eco-5, record
24). The top had no ECO on its routed database at all, so its last misses
of top-route-8 (setup -6.0 ps from ``drain_ready``, shift hold -4.6 ps on
three landing hops, flat hold -5.2 ps at partition pins) stayed. Both
would gain from an ECO that routes only the nets whose pins it changes.

That mode (``changed``) had ended its first detailed route pass at 993,926
violations on port-route-3 (record 13). The closing notes of the sign-off
tool say that extraction drops the router's patches from the database, and
the ECO had extracted in its own session. Extraction now runs in a session
of its own (``flow/common/eco_extract.tcl``), and the ECO reads its SPEF.
A pin without an access point (DRT-1231) stops the router; the ECO then
reads the pins from its log, removes their nets' wires and routes again.

Runs
----

All on scratch copies of the routed databases, except the third, which was
the partition's final stage.

* Partition, port-route-58b, changed nets, slew margin 15%, 6 threads: the
  router stopped in its first pass on
  ``u_config.match\[452\]$_DFFE_PP_/SE`` (DRT-1231). That pin's net
  (``net2190``, 35 pins) still had its wires, so the ECO had not touched it.
  With the retry the first pass ended at 2,087 violations.
* Top, top-route-8, changed nets after 172 hold buffers and one slew
  buffer, 6 threads: stopped by the kernel at 60% of the first pass, out of
  memory beside two other sessions.
* Partition final stage (``make abstract-trb_port THREADS=8``), changed
  nets: first pass 2,087 violations, second 1,165 (773 M2 and 361 M1 metal
  spacing), then DRT-1231 again on ``u_compress.stage_time\[10\]$_DFFE_PP_/SE``,
  and the router started over for the third time. Stopped after 40
  minutes.
* Top, top-route-8, changed nets, with the clock leaves balanced again on
  the extracted parasitics (``ECO_CLOCK_TCL``), 5 threads: 8 delay buffers,
  152 hold buffers, setup repaired from -5.76 to -2.85 ps; the first pass
  took 51 minutes and ended at 3,846 violations, 2,013 of them M1 spacing.
  Stopped.

::

  [INFO FLW-0972] Gave early leaves 8 delay buffers on the routed database, sinks from
    479.0 ps, top registers up to 566.2 ps at SS, partition flops up to 521.9 ps.
  ECO setup in mode func
  worst slack max -5.76
  [WARNING RSZ-0062] Unable to repair all setup violations.
  worst slack max -2.85
  [INFO DRT-0199]   Number of violations = 3846.
  Metal Spacing     2013   1522     17      0      3      0      5      0      3      0

M1 holds only the cells' pins and rails on ASAP7 (no M1 wire in either
route), and the M1 spacing markers did not fall from the first pass to the
second, so they lie between shapes that the router does not move. Their
places were not read, since the router's report is written only every
fifth pass. The cause is open.

Outcome
-------

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - first pass
     - outcome
   * - partition, port-route-3 (record 13)
     - changed, extraction in the ECO's session
     - 993,926 violations
     - stopped
   * - partition, port-route-58b
     - changed, extraction apart
     - 2,087 violations
     - 1,165 after the second pass, two restarts on DRT-1231, stopped
   * - partition, port-route-58b (record 24)
     - all
     - fresh route
     - 0 violations after about 90 minutes
   * - top, top-route-8
     - changed, extraction apart
     - 3,846 violations in 51 minutes
     - stopped

The partition's ECO routes afresh again, now with a slew margin of 15%
(record 29). The top keeps the flow's final stage, so its last misses stay
with the repair at global route. The clock balance on extracted parasitics
was run but not routed: its figure of 87 ps across the hierarchy is an
estimate on the partition views.
