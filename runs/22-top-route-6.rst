Top on the 58% outline with the designed trunk
==============================================

top-route-6 is the top built by ``make final-cocoa_trb THREADS=12`` at
commit f9f70a3, from synthesis to GDS in 1 h 55 min, on the views of
port-route-58 (record 21). It carries every change of this round: the
count and control copies of DR-21 and DR-22 in the RTL, the scripted
trc_clk trunk and split to eight taps with the clocks on M6 and M7 (record
18), the one-row SRAM halo of the grid and two straps of each rail per bank
channel (record 19), lockup latches among their leaves and a BUFx4f at each
partition scan_clk pin. It was signed off with
``signoff run signoff/cocoa_trb.toml -j 8`` and checked with
``make own-signoff``.

The repair after global route started at -145.7 ps and ended at +2.5 ps
(worst ``u_arbiter.eligible_total[4]``), and bought 184 hold buffers in the
functional mode and 132 in shift (1,284 and 205 in top-route-5). Global
route had no overflow, and the router ended with 0 violations.

::

  SIGNOFF FAIL cocoa_trb (not signed off): 22 passed; failed: routing, drc, slack,
    electrical, levels, record; open: ir, clocks
  FAIL  drc   rule/M6.W.3: 40 of 'M6 vertical width may not be an even integer
              multiple of its minimum width' ...; rule/M7.W.3: 58 ...
  OPEN  ir    drop/VSS: 2.3716 % (at most 2), 16.6 mV at u_buffer.u_bank6.u_sram_high
              drop/VDD: 2.1654 % (at most 2), 15.2 mV at u_buffer.u_bank7.u_sram_low
  OPEN  clocks slew/func/TT: 72.494 ps (at most 60), u_buffer.u_bank0.held_data[116]/CLK;
              6 of 5799 pins over
  FAIL  levels trb_port: build/signoff/trb_port/report.json says FAIL

Routing, electrical, setup at SS and hold in shift fail only because their
pending rows of top-route-5 no longer cover a miss. Every failing slack
endpoint of the functional mode is a partition's ``src_`` pin: 1,032 hold
endpoints at SS, TT and FF (``src_dataN`` and ``src_validN``) and 8
``src_readyN`` output endpoints at SS.

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-5
     - top-route-6
   * - sign-off checks passed
     - 24
     - 22 (levels fails on the partition's run, record fails on the new outline)
   * - setup at SS, register endpoints
     - -41.3 ps, 72 endpoints
     - all met (worst item: src_ready4 output budget -55.9 ps)
   * - hold in shift at FF
     - -9.3 ps
     - +4.5 ps
   * - router violations
     - 1
     - 0
   * - DRC rules judged
     - pass
     - 98 markers of M6.W.3 and M7.W.3 on the trunk's double-width wire
   * - supply drop VSS, VDD
     - 3.94%, 6.19%
     - 2.37%, 2.17%
   * - clock pin slew at TT
     - 284.2 ps on 59 pins
     - 72.5 ps on 6 pins
   * - slew at the scan_clk pin buffers
     - 0.359 ns
     - pass
   * - trc_clk insertion and skew across the hierarchy (flat, SS)
     - 660.2 ps, 181.4 ps
     - 547.5 ps, 129.6 ps
   * - flat timing, setup and hold
     - -56.1 ps, -73.5 ps
     - -19.9 ps, -86.4 ps
   * - top hold buffers (own report)
     - 7.7%
     - 5.3%
   * - top die
     - 528.34 x 211.41 um
     - 541.94 x 215.19 um (116,621 um2)
   * - power with the bench's activity
     - 211.3 mW
     - 104.9 mW

trc_clk across the hierarchy
----------------------------

::

  trc_clk   ss    7875 sinks  insertion  547.5 ps  skew  129.6 ps  limit 595/100 missed
    top register 5299 417.9..547.5; top sram 16 463.5..521.6;
    u_port0 register 320 497.1..516.6; ... u_port7 register 320 457.4..476.9

The insertion is met with 47 ps to spare. The skew is the top's own: its
registers span 417.9 to 547.5 ps, and the partitions and SRAMs lie inside
that span. At 4_cts the early-leaf delays had aimed every register into
583.1 to 643.1 ps at the placement estimate, which does not know the trunk's
wide rule, so the window they left is not the window after routing.

Supply drop
-----------

The maps are drawn by ``scripts/drop_map.py`` from sign-off's
``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` of this run, the worst
node of each 1 um square, blue at no drop and red at 2.5%. Macros and
partitions show black, since sign-off gives each of them one node.

::

  python3 scripts/drop_map.py build/signoff/cocoa_trb/ir/VSS.voltage.csv --supply 0 --limit 2.5 \
    --png runs/images/top-route-6-drop-VSS.png

.. image:: images/top-route-6-drop-VSS.png

.. image:: images/top-route-6-drop-VDD.png

The drop now peaks in the bank channels next to the SRAMs of pairs 1 and 3
(x near 230 and 400 um), where the channel rows and the SRAMs' M4 pins
share the two M7 straps of each rail.

Flat timing
-----------

::

  func ss   setup -19.9 ps (2 endpoints)   hold 21.5 ps    top to partition: ts_gray
  func ff   setup 155.3 ps                 hold 4.5 ps     every endpoint passes
  shift ss  setup -19.9 ps (2)             hold -31.2 ps (5: src_valid to partition 4,
                                                          top to drain_valid 1)
  shift ff  setup 155.3 ps                 hold -86.4 ps (58: partition to partition 45,
                                                          src_valid to partition 13)

The source budgets counted from the partitions' port registers all pass,
worst +133.8 ps setup and +72.5 ps hold at SS.

Findings
--------

* The trunk, the split, the taps and the clocks on M6 and M7 took the
  insertion from 660.2 to 547.5 ps, and the balance they give halved the
  top's hold buffers.
* The trunk's non-default rule of double width breaks the deck's rule on
  wrong-way M6 and M7 segments whose width is an even multiple of the
  minimum. The rule is now three times the width (commit c0b1456,
  not yet built).
* The supply drop is now at the SRAMs' own pins in the bank channels.
* The registers' spread after routing needs the early-leaf balance done on
  routed or globally routed parasitics, not on the placement estimate.

Not done
--------

top-route-6 stands on the views of port-route-58, whose netlist has the
scan reorder fault of record 21. The partition of the fix and a top built
on its views follow. No ECO was run on the routed database of this top.

A top rebuild on the views of port-route-58b (top-route-7, ``make
final-cocoa_trb THREADS=10`` at commit fcc0bd2) was running when this record
was written. Its CTS stage gave early leaves 48 delay buffers at the
estimate, and the new balance at global route gave 1,041 more:

::

  [INFO FLW-0972] Gave early leaves 1041 delay buffers at global route, registers
  473.3 to 504.1 ps at SS, partition flops up to 553.2 ps.

The partitions came out later than the top's registers at global route in
this build, so nearly every leaf was delayed to meet them. Its detailed
route had not finished when the session ended.
