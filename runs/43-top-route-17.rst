Top top-route-17: delay buffers at the hold endpoints left by the repair
=======================================================================

top-route-16 (record 41) missed shift hold at SS by 0.9 ps at ``hwdata[6]``
into ``u_ahb.request_wdata[6]``. The shift repair at global route had
stopped at +1.04 ps, short of its 15 ps margin (RSZ-0064), and a second
call in a scratch rerun inserted nothing on the endpoints still under the
margin. The same repair on the routed database met the margin, so the stop
belongs to the resizer at global route. Its cause inside the resizer was
not found.

The fix goes around it. After the repair, ``grt_eco.tcl`` now reads each
mode again and gives every endpoint still under the margin a delay buffer
beside its pin (``ECO_HOLD_LEFTOVER_BUFFER``, BUFx2_ASAP7_75t_R), inside an
incremental global route, for up to four rounds. Output ports are only
reported. A scratch session on top-route-16's global-route database, with
placement parasitics and a 40 ps margin, exercised it on 19 endpoints
before the run.

The run
-------

``make final-cocoa_trb THREADS=12`` reran the top from the route stage on
port-eco-7's views (commit acde4a3). Up to the new step, global route
repeated top-route-16 exactly. The new step found one functional endpoint
and three shift endpoints and met the margin in one round:

::

  ECO leftover hold func round 1: u_lanes.record_valid[1][3]$_SDFF_PN0_/SI at 9.36 ps
  ECO leftover hold in mode func
  worst slack min 15.01
  ECO leftover hold shift round 1: u_ahb.request_wdata[6]$_SDFFE_PP0P_/D at 1.04 ps
  ECO leftover hold shift round 1: u_ahb.request_wdata[0]$_SDFFE_PP0P_/D at 11.90 ps
  ECO leftover hold shift round 1: u_ahb.request_wdata[1]$_SDFFE_PP0P_/D at 14.98 ps
  ECO leftover hold in mode shift
  worst slack min 15.01
  [INFO FLW-0990] Inserted 4 delay buffers at hold endpoints under the margin after the repair.

Detailed routing then ended its last pass (pass 20) with one M3 spacing violation
between a scan enable wire (``net12459``, the SE net of
``u_time_sample.u_gray_sync``) and a VSS stack at (34.49, 142.85) um, six
after pass 19. We tried to mend it by an ECO on the routed database first: a
script removed that net's wire, read the flow's global route back and ran
``detailed_route``. Its first pass worked over the whole top, with 284
violations at 20% after 3 minutes, slower than the first route at that
point (2,158 at 20% after 78 s but with every net to route), and we stopped
it. The router's pass limit was then raised from 20 to 30
(``DETAILED_ROUTE_END_ITERATION``), and the route stage ran again. It
repeated passes 0 to 20 exactly and reached 0 violations in pass 22
(59 min on 12 threads; global route 15 min). The final stage's VT ECO
swapped 35 cells for hold and none for setup:

::

  ECO VT: worst hold before, by mode: func 8.544776032019525 shift -8.42365069954893
  ECO VT: worst hold after, by mode: func 11.8122734288501 shift -4.504119317750601

The shift figures are at ``scan_out[1]`` against the 150 ps bound of
``ECO_SHIFT_OUTPUT_HOLD``, not against sign-off's budget.

Sign-off
--------

The first ``signoff run signoff/cocoa_trb.toml --record -j 10`` failed only
on the pending row of the shift hold miss, which no longer had anything
under it (``nothing fails under the pending row
cocoa_trb:slack:hold/shift/SS: remove the row``), beside the two ``tool:``
rows. The row was removed and sign-off run again
(``runs/excerpts/top-route-17-signoff.txt``):

::

  pass setup/func/SS 0.019351 ns (at least 0), u_buffer.u_pair1.select_b$_DFF_P_/QN to u_drain_output.holding[1][221]$_DFFE_PP_/D
  pass hold/shift/SS 0.009165 ns (at least 0), hwdata[24] to u_ahb.request_wdata[24]$_SDFFE_PP0P_/D
  pass hold/shift/TT 0.019175 ns (at least 0), scan_in[3] to u_port1/scan_in[2]
  pass hold/shift/FF 0.011812 ns (at least 0), u_buffer.u_bank3.held_data[114]$_DFFE_PP_/QN to u_lanes.lane_data[35]$_SDFFCE_PP0P_/SI
  pass slew/func/TT 40.897 ps (at most 60), u_control.rdata_west_late[22]$_DFF_P_/CLK; 0 of 5798 pins over

::

  OPEN  slack        38 of 42 items passed, 75 s
  SIGNOFF OPEN cocoa_trb (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

Only the items of the two ``tool:`` rows fail: the 1,032 hold endpoints
at the partitions' ``src_`` pins (-130.9 ps at SS, -99.6 ps at FF) and
the 8 ``src_ready`` output endpoints (-50.1 ps at SS), as in
top-route-15 and top-route-16. DRC, LVS, routing, equivalence, the RTL
match, electrical limits, the bench, coverage, mutants, the 24 gate-level
runs, drop (VDD 1.39%, VSS 1.46%), clocks and levels pass; 223.8 mW.

Flat timing and own checks
--------------------------

``make flat-timing`` on the final databases of top-route-17 and port-eco-7
passes at every endpoint in both modes at SS and FF:

::

  func ss   setup    19.1 ps (TNS 0.0, 0 endpoints)  hold    29.0 ps (TNS 0.0, 0 endpoints)  meets
  func ff   setup   156.2 ps (TNS 0.0, 0 endpoints)  hold     7.0 ps (TNS 0.0, 0 endpoints)  meets
  shift ss  setup    19.1 ps (TNS 0.0, 0 endpoints)  hold    13.3 ps (TNS 0.0, 0 endpoints)  meets
  shift ff  setup   239.4 ps (TNS 0.0, 0 endpoints)  hold    11.9 ps (TNS 0.0, 0 endpoints)  meets
  PASS flat-timing: worst setup 19.1 ps, worst hold 7.0 ps over 4 mode-corners

``make clock-tree gray-skew hold-report-cocoa_trb utilization-cocoa_trb
scan-shift netlist-xcheck`` passed: trc_clk 537.2 ps of insertion and
85.6 ps of skew at SS, 41 Gray buses, hold buffers 7.2% with the
``scan_in`` entries at +10.2 ps at SS and SRAM input hold +12.0 ps at FF,
12.1% utilization, all 16 chains shifting through 53,804 flops, and no
unknown control output. ``make slvt-share
SLVT_STAGE=6_final`` reads 4.62% SLVT at the top (1,464 of 31,689 cells). The exception proofs and the partition's
own checks were not run again.

.. image:: images/top-route-17.png

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-16
     - top-route-17
   * - sign-off
     - FAIL, 28 checks pass; shift hold -0.9 ps and the tool rows
     - OPEN, 28 checks pass, the tool rows only
   * - setup at SS (register endpoints)
     - +13.1 ps
     - +19.4 ps
   * - shift hold at SS, TT, FF
     - -0.9, +18.9, +11.4 ps
     - +9.2, +19.2, +11.8 ps
   * - shift hold at global route, after the repair
     - +1.04 ps (RSZ-0064)
     - +15.01 ps, 4 delay buffers
   * - clock pin slew at TT
     - 44.3 ps
     - 40.9 ps
   * - drop VDD, VSS
     - 1.39%, 1.45%
     - 1.39%, 1.46%
   * - flat timing, worst hold
     - +7.0 ps (func FF), +13.9 ps shift SS
     - +7.0 ps (func FF), +13.3 ps shift SS
   * - detailed route
     - 58 min, 0 violations after pass 20
     - 59 min, 0 violations after pass 22

Not run or still open
---------------------

* The cause of the resizer's early stop at global route is not known. The
  delay buffers stand in for the hold repair's last steps there.
* The two ``tool:`` rows of the source ports stay open.
* The partition's ECO still reads its SDC the older way (record 40).
* Only the own checks listed above were run on top-route-17.
