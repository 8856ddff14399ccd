Top rebuild with the causes of record 16 fixed
==============================================

top-route-5 is the top built by the flow of commit 0bb998b (merged into
main as 0c1fbc9) from synthesis to GDS, in a second worktree of the
repository on 12 threads for the tree, routing and final stages, with the
partition's views and layout of port-eco-4. The changes against
top-route-4 are listed at the end of record 16. Its stage hashes named the
worktree's path (stage.py hashes BLOCK_DIR and PROJECT_DIR as text), so
they were computed again for this checkout, with the same inputs, before
the results were moved into its build folder. It was then signed off with
``signoff run signoff/cocoa_trb.toml --record`` and ``make own-signoff``,
not with a second ``make signoff``.

The repair after global route found 208 slew violations (284 buffers),
took setup from -90.5 to -57.6 ps, needed 1,284 hold buffers in the
functional mode (926 endpoints, -78.3 ps) and 205 in shift (47 endpoints,
-112.1 ps). The router ended its 20 passes with 1 violation, down from 105
in pass 19.

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-4
     - top-route-5
   * - sign-off checks passed
     - 22
     - 24 (rtl and crossings now pass outright)
   * - router violations
     - 14 (M5, edge-rail stacks)
     - 1 (M3, in the spine)
   * - setup at SS
     - -50.9 ps, 73 endpoints
     - -41.3 ps, 72 endpoints
   * - shift hold
     - -23.3 ps at FF (lockup latches), src_ready -40.0 ps
     - -9.3 ps at FF, 1 endpoint; src_ready passes
   * - signal slew over 0.32 ns at SS
     - 53 pins, 0.38 ns
     - 3 pins, 0.359 ns (delay buffers at partitions' scan_clk pins)
   * - clock pin slew at TT
     - 85.2 ps on 23 pins
     - 284.2 ps on 59 pins
   * - supply drop VSS, VDD
     - 8.24%, 4.89%
     - 3.94%, 6.19%
   * - top hold buffers (own report)
     - 7.1%, lockup latches -23.3 ps at FF
     - 7.7%, worst +4.4 ps at FF: pass
   * - flat timing, setup and hold
     - -57.9 ps, -102.7 ps
     - -56.1 ps, -73.5 ps
   * - trc_clk insertion and skew (flat, SS)
     - 590.2 ps, 140.7 ps
     - 660.2 ps, 181.4 ps
   * - power
     - 211.3 mW
     - 211.3 mW

Findings
--------

* The edge-rail stacks were the whole routing problem at the pins: none of
  the 14 violations came back. The one left is an M3 spacing error beside a
  VSS stack in the spine's centre gap.
* With both rails' stacks in every bank channel and the VSS bumps on VSS
  strap crossings, VSS fell from 8.24% to 3.94%. VDD rose from 4.89% to
  6.19%, at the row just under the SRAM row (y = 83.7 um) near the east
  pairs. On top-route-4's layout the VSS bump change alone gave VSS 6.38%
  and left VDD at 4.89%.
* The shift balance worked: the partitions' scan_clk pins arrive within
  12 ps of their trc_clk pins at SS after the tree, the lockup latches after
  the partitions meet hold, and src_ready's shift hold passes. The hclk and
  ts_clk trees came within 29 ps of the registers' mean on scan_clk, and
  the AHB outputs lost their hold buffers.
* The leaf bound did not hold. With a cluster size of 20 and a diameter of
  50 um given, the tree builder still made leaves of 73 to 173 um, and the
  lockup latches, placed at the first flop of their segment, sit at the far
  ends of such leaves. Clock pin slew and the trc_clk insertion and skew
  across the hierarchy are worse than in top-route-4.
* The setup miss is the same path as before: a partition's word count
  reaches the arbiter across about 200 um, and repair at global route
  could not close it.
* The delay buffers that balance the partitions' scan_clk pins are BUFx2
  cells that drive the partition pin, three of them at 0.359 ns of slew.

Not done
--------

The single router violation, the clock leaves and the setup path were not
mended by an ECO on this routed database in this session. The next steps
are the lockup latches on leaves of their own (or the tree builder's
clustering as in top-route-4), the scan_clk pin delay ahead of a strong
pin buffer, and the VDD drop under the SRAM row.
