Port placement
==============

Four placements of the partition were made in its 120.42 by 61.29 um
outline (port-place-1 to port-place-4), followed by the CI flow from a fresh
synthesis. Timing is at SS with ideal clocks, hold at FF. All four passed
the flow checks and the floorplan checks.

::

   constraints matching nothing: 0
   unconstrained endpoints: 0
   unconnected supply pins and nets: 0
   FLOW CHECKS PASSED
   PASS scan chains: lengths [1503, 1503, 1503, 1503] []
   floorplan checks: 11 passed, 0 failed

.. image:: images/port-placement.png
   :width: 100%
   :alt: partition placement of port-place-4

The picture shows port-place-4. The ``src_`` pins are on the outward edge
(bottom) and the other pins on the inward edge (top).

Configuration crossing
----------------------

In the first three runs the worst functional path was the configuration read
mux, from ``u_config.hold_address`` (trc_clk) to ``u_config.read_data``
(src_clk), which is bounded by a max delay of 833 ps.

::

   Startpoint: u_config.hold_address[1]$_SDFFE_PP0P_
   Endpoint: u_config.read_data[23]$_SDFFE_PP0P_
   Path Group: path delay
                         833.0  833.0   max_delay
                                -31.7   slack (VIOLATED)

With the RTL of 07:08 (port-place-4) the same group met.

::

   Startpoint: u_config.hold_address[0]$_SDFFE_PP0P_
   Endpoint: u_config.read_data[3]$_SDFFE_PP0P_
                       833.0  833.0   max_delay
                                 27.4   slack (MET)

Lockup path
-----------

The WNS of every run is set by a path from a scan lockup latch into the
first stage of a synchronizer.

::

   Startpoint: scan_lockup_0_0 (negative level-sensitive latch clocked by trc_clk)
   Endpoint: u_timestamp.u_sync.stage1[0]$_DFF_P_
   Path Group: src_clk
                               -626.0   slack (VIOLATED)

The latch joins a trc_clk chain segment to a src_clk segment. The path is
used only in shift, where both segments run on the scan clock. The flow
constraints time it from a trc_clk fall edge to a src_clk rise edge, two
clocks without a common period, so the slack reflects an arbitrary edge
pair and not a real limit. We gave the lockup latches an exception in the
flow constraints afterwards and left shift timing to the shift mode
constraints. Note that no chain ends on a synchronizer first stage.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - port-place-1
     - port-place-2
     - port-place-3
     - port-place-4
   * - cells
     - 19,075
     - 18,998
     - 19,000
     - 20,704
   * - cell area (um2)
     - 3,527
     - 3,521
     - 3,522
     - 3,769
   * - utilization
     - 50%
     - 50%
     - 50%
     - 54%
   * - LVT / RVT / SLVT
     - 44.0 / 56.0 / 0%
     - 43.2 / 56.8 / 0%
     - 43.2 / 56.8 / 0%
     - 44.3 / 55.7 / 0%
   * - scan chains
     - 4 x 1,455
     - 4 x 1,456
     - 4 x 1,456
     - 4 x 1,503
   * - configuration crossing (ps)
     - -16.2
     - -30.1
     - -31.7
     - +27.4
   * - src_clk, functional (ps)
     - +5.6
     - +16.7
     - +17.6
     - +62.5
   * - trc_clk (ps)
     - +148.6
     - +119.5
     - +117.0
     - +147.6
   * - lockup path (ps)
     - -617.5
     - -608.2
     - -608.9
     - -626.0
   * - hold WNS at FF (ps)
     - -3.80
     - -3.42
     - -3.42
     - -3.82

In port-place-4 the worst functional src_clk path runs from
``u_compress.stage_difference[47]`` to ``u_packet.stage_packet[99]``, and the
worst trc_clk path from the FIFO's write pointer synchronizer to
``u_fifo.read_slot``. The worst hold path is the scan input to
``u_config.write_pin`` at -3.8 ps. These small hold figures use ideal clocks
and are left to the repair after the clock tree. The sequential count of
port-place-4 is 6,017 with one lockup latch.

::

   cells 20704, sequential 6017, clock gates 65
   Vt L    9181 cells, 44.3%
   Vt R   11523 cells, 55.7%
   Vt SL      0 cells, 0.0%
   Design area 3769 um^2 54% utilization.

CI flow
-------

The CI flow was run from a fresh synthesis to placement and ended with exit
0 in 264 s (synthesis 37 s, floorplan 45 s, global placement 105 s, resize
and detailed placement 38 s). Its chains were 1,498 and 1,499 flops long.
The early sign-off on that placement gave ``SIGNOFF PARTIAL trb_port (not
signed off): 5 passed``. A DEF with two pins off their edges was rejected
by the floorplan checks.

::

   FAIL pin sides: 2 pins off their edge ['src_data[0] on south', 'word_valid on north']
   exit 0 after 264 s

The stage times of the CI flow rest on that run's summary, not on a kept
report.

Not checked
-----------

* Global routing, detailed routing and DRC were not run at this stage.
* The ideal-clock figures say nothing about skew, which record 03 covers.
