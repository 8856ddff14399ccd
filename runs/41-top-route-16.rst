Top top-route-16: scan_out hold held for flat timing in the shift repairs
=========================================================================

top-route-15 (record 40) missed flat timing's shift hold at SS by 14.9 ps
at ``scan_out[0]``. The flow's constraints now set a scan_out minimum
output delay of -160 ps in place of +90 ps, and the shift sessions of the
repairs at global route and on the routed database hold the scan_out ports
to 150 ps after the shift SDC's reference (``ECO_SHIFT_OUTPUT_HOLD``,
record 40). top-route-16 is the top built from synthesis with both
(``make final-cocoa_trb THREADS=12`` at commit c05421d, final stage again at
0cb8732), on port-eco-7's views. Two earlier starts were stopped at
global route: one with -110 ps, whose derivation took the wrong reference
clock, and one with -160 ps alone, which the tree stage's estimate could
not act on.

The run
-------

The tree stage matched top-route-15's (3,315 hold buffers against 3,309).
At global route setup went from -44.8 ps to +30.3 ps and functional hold
from +4.8 ps to +9.4 ps. The shift repair, now with the scan_out bound,
again stopped short of its 15 ps margin:

::

  ECO mode shift: hold of 16 outputs to 150 ps after the reference
  ECO hold in mode shift
  worst slack min -80.55
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  worst slack min 1.04

Global routing had no overflow. Detailed routing took 58 min on 12
threads (13,722 violations after the first pass, 5 from the 13th pass to
the 19th, none after the 20th).

The final stage's VT ECO first stopped with a crash in ``swapMaster``:
the data path of ``scan_out[1]`` ends at the output port, whose instance is
the top itself. ``eco_vt.tcl`` now leaves top-level port pins out of its
candidates (commit 0cb8732), and the stage ran again:

::

  ECO VT: worst hold before, by mode: func 9.004047543566497 shift -8.763656502198979
  ECO VT hold: output1447 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R for scan_out[1] in shift, slack -8.76 ps
  ECO VT hold: scan_out[1] in shift at -4.81 ps after the swaps on its data path
  ECO VT hold: input84 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R for u_ahb.request_wdata[6]$_SDFFE_PP0P_/D in shift, slack -8.11 ps
  ECO VT hold: u_ahb.request_wdata[6]$_SDFFE_PP0P_/D in shift at 0.31 ps after the swaps on its data path
  ECO VT: worst hold after, by mode: func 11.375678222671707 shift -4.8088755392279525
  [INFO FLW-0982] Swapped 0 cells to SLVT for setup, 0 on capture branches for setup and 37 for hold on the routed database.

The -4.81 ps at ``scan_out[1]`` is against the 150 ps bound, not against
sign-off's budget.

Sign-off
--------

``signoff run signoff/cocoa_trb.toml --record -j 10``
(``runs/excerpts/top-route-16-signoff.txt``) ends in SIGNOFF FAIL with 28
checks passing. Beside the items of the two ``tool:`` rows, one shift hold
endpoint misses by 0.9 ps:

::

  fail hold/shift/SS: -0.000937 ns (at least 0), hwdata[6] to u_ahb.request_wdata[6]$_SDFFE_PP0P_/D; 1 of 7555 endpoints miss, by 0.000937 ns in all
  pass setup/func/SS 0.013116 ns (at least 0), u_buffer.u_pair1.select_b$_DFF_P_/QN to u_drain_output.holding[1][221]$_DFFE_PP_/D
  pass hold/shift/TT 0.018929 ns (at least 0), scan_in[3] to u_port1/scan_in[2]
  pass hold/shift/FF 0.011376 ns (at least 0), u_lanes.lane_data[375]$_SDFFCE_PP1P_/QN to u_lanes.record_valid[1][3]$_SDFF_PN0_/SI
  pass slew/func/TT 44.342 ps (at most 60), u_control.rdata_west_late[22]$_DFF_P_/CLK; 0 of 5798 pins over
  pass drop/VDD 1.3941 % (at most 2), 9.76 mV at u_buffer.u_bank5.u_sram_low.u_macro (203.354, 107.568)
  SIGNOFF FAIL cocoa_trb (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record

DRC, LVS, routing, equivalence, the RTL match, electrical limits, the
bench, coverage, mutants, the 24 gate-level runs, drop (VSS 1.45%),
clocks and levels pass; 223.8 mW. The source ports' 1,032 hold endpoints
and 8 ``src_ready`` endpoints are the only other failing items, as in
top-route-15.

Flat timing
-----------

``make flat-timing`` on the final databases of top-route-16 and port-eco-7
passes at every endpoint in both modes at SS and FF:

::

  func ss   setup    13.1 ps (TNS 0.0, 0 endpoints)  hold    29.0 ps (TNS 0.0, 0 endpoints)  meets
  func ff   setup   156.2 ps (TNS 0.0, 0 endpoints)  hold     7.0 ps (TNS 0.0, 0 endpoints)  meets
  shift ss  setup    17.2 ps (TNS 0.0, 0 endpoints)  hold    13.9 ps (TNS 0.0, 0 endpoints)  meets
  shift ff  setup   239.2 ps (TNS 0.0, 0 endpoints)  hold    11.9 ps (TNS 0.0, 0 endpoints)  meets
  PASS flat-timing: worst setup 13.1 ps, worst hold 7.0 ps over 4 mode-corners

Of the own checks, ``make clock-tree gray-skew hold-report-cocoa_trb
utilization-cocoa_trb scan-shift netlist-xcheck`` ran on top-route-16 and
passed: trc_clk 537.2 ps of insertion and 86.2 ps of skew at SS, 41 Gray
buses, hold buffers 7.2% with the ``scan_in`` entries at +10.1 ps at SS and
SRAM input hold +12.5 ps at FF, 12.1% utilization, all 16 chains shifting
through 53,804 flops, and no unknown control output. ``make slvt-share
SLVT_STAGE=6_final`` reads 4.62% SLVT at the top and 4.48% in the
partition. The exception proofs and the partition's own checks were not
run again.

.. image:: images/top-route-16.png

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-15
     - top-route-16
   * - sign-off
     - OPEN, 28 checks pass, the tool rows only
     - FAIL, 28 checks pass; shift hold -0.9 ps and the tool rows
   * - setup at SS (register endpoints)
     - +36.4 ps
     - +13.1 ps
   * - shift hold at SS
     - +5.1 ps
     - -0.9 ps at ``hwdata[6]``
   * - flat timing, shift hold at SS
     - -14.9 ps at ``scan_out[0]``
     - +13.9 ps
   * - detailed route
     - 55 min, 0 violations
     - 58 min, 0 violations

Not run or still open
---------------------

* Sign-off misses shift hold at SS by 0.9 ps at ``hwdata[6]`` into
  ``u_ahb.request_wdata[6]``. The repair at global route stopped at
  +1.0 ps, routing took 9 ps, and the VT ECO had only ``input84`` left to
  slow on that path (the hold buffers and the AND-OR gate are RVT
  already). top-route-15 read this path at -2.4 ps routed and +5.1 ps at
  sign-off. The cause of the repair's early stop (RSZ-0064) is still not
  known, and it is the first thing to find. The same repair in shift mode,
  run in a scratch session on top-route-16's routed database with its
  extracted parasitics and both corners, met its 15 ps margin
  (+15.007 ps over 119 endpoints), so the stop belongs to the session at
  global route. A scratch rerun of the global-route stage from
  top-route-16's tree database repeated the stop exactly (-80.55 to
  +1.04 ps), and a second shift repair right after it found 4 endpoints
  under the margin and inserted no buffer.
* The two ``tool:`` rows of the source ports stay open.
* Only the own checks listed above were run on top-route-16.
