Partition on the 58% outline and a scan reorder fault
=====================================================

port-route-58 is the partition built by ``make abstract-trb_port`` on 8
threads at commit 2f76655 (the flow of that commit for the partition), on
the outline of 123.82 x 63.18 um that 58% of the routed cell area gives,
with an SLVT trc_clk tree. Synthesis gave the same netlist as before (same
checksum). The ECO's detailed route ended with 0 violations. Its sign-off
(``signoff run signoff/trb_port.toml``) failed.

::

  FAIL  equiv   fail registers: 1 of 6006 registers' next states differ from the
                synthesised netlist: u_compress.stay_hit[4]
  FAIL  gatesim fail final/test=workload: ... ERROR 5414.438 ns: event
                2da1b10c567f69e8bf8227c42fce8f7f sent as delta16, the compression
                rules give hit
  FAIL  rtl     fail registers: 1520 of 5889 registers' next states differ from the RTL
  ERROR power, ir  the workload test=workload fails on the final netlist
  FAIL  electrical slew 0.3417 ns at _34105__copy2/ENA against 0.32 ns (4 pins)
  FAIL  record  core, die and wire length differ from the recorded outline

Setup (+2.7 ps), hold (+8.1 ps), DRC, LVS, routing, crossings and the rest
passed. Die area 7,823.1 um2 and core area 7,423.8 um2 meet the outline
goal (7,590 to 8,060 um2).

Cause
-----

Gate-level runs of the bench on the netlists of earlier stages (sign-off's
gatesim item alone, ``-D variant=`` on copies of each database) passed on
3_place and failed on 4_cts, 5_route and 6_final. Tracing the fan-in of
``u_compress.stay_hit[4]`` through buffers in 3_place and 4_cts differed in
two pins only:

::

  3_place  _31140_.A2 <- u_compress.history[1][46]$_DFFE_PP_.QN
  4_cts    _31140_.A2 <- u_compress.history[0][128]$_DFFE_PP_.QN

The CTS stage reorders the scan chains by leaf net
(``flow/common/scan_reorder.tcl``) and then drives each scan output port
from the new last flop with ``drive_port``. On this placement the port's net
was the QN net of the old last flop, ``history[1][46]``, with its functional
loads on it and no buffer between. ``drive_port`` disconnected that net's
driver and drove the net from the new chain end through a buffer, so the
functional loads of ``history[1][46]`` read ``history[0][128]``. On the
first outline a buffer stood on the port and the fault did not arise.

Fix
---

The reorder gives each scan output port a net and a buffer of its own and
leaves the old net to its functional loads (commit 2711533). The partition
was built again from its CTS stage in a second worktree (stage hashes count
paths from the checkout, so synthesis to placement were found up to date
there). Sign-off's gate-level item passed 20 of 20 on the new 4_cts database,
and the fan-in of ``stay_hit[4]`` is the same as in 3_place again.

The routed partition of the fix (port-route-58b) and its sign-off are in
the record of that run. The top built in this session (top-route-6) took the
views of port-route-58, whose netlist has the fault; its timing views are
not affected beyond two nets, but the top must be built again on the fixed
partition's views before its sign-off can stand.

port-route-58b
--------------

The partition built again from its CTS stage with the fix, in the second
worktree on 6 threads (make abstract-trb_port), and signed off with
``signoff run signoff/trb_port.toml --record -j 4``:

::

  SIGNOFF FAIL trb_port (not signed off): 25 passed; failed: slack, electrical
  FAIL  slack       setup/func/SS: -0.030675 ns (at least 0), u_config.hold_address[4]/QN
                    to u_config.read_data[11]/D; 11 of 12191 endpoints miss, by 0.109 ns in all
  FAIL  electrical  slew/func/SS: 4 pins over; worst _34118__copy15/ENA 0.3233 ns (at most 0.32)

Equivalence, RTL match, gate level (20 of 20), power (14.9 mW), supply drop
(0.51%), clocks, DRC, LVS, routing, crossings, coverage (100%, 100%) and
mutants (30 of 30, 16 of 20) pass, and the outline goals are met
(utilization 58.4%). The failing setup paths are the trc_clk-to-src_clk
bound of 833 ps on the held configuration address (``set_max_delay`` of the
crossing). Two hold buffers on ``hold_address[4]``'s QN net, which the
repair after the clock tree put there for another endpoint of the same net
(they are in 4_cts.odb already), take 73 ps of it once routed. The slew
misses are clock gate enables at 0.3233 ns against 0.32 ns. Neither was
mended on this database in this session.

.. image:: images/port-route-58b.png

The final layout of port-route-58b (``make image-trb_port
REPORT_STAGE=6_final``).
