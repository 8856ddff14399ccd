=================
Integration notes
=================

Cocoa-TRB is delivered as one hard block, ``cocoa_trb``, in ASAP7, with an
outline of 528.336 by 211.41 um (the specification, section Top outline). It
contains eight hardened ``trb_port`` partitions and 16 ``fakeram_256x64``
macros, routes signals on M1 to M7, and carries power on M8 and M9. The
source ports face the clusters on the north and south edges, the drain port
faces the NoC bridge on the east edge, and AHB-Lite, the timestamp, the trace
clock and test sit on the west edge. The budgets below are derived in the
specification, section Timing budgets.

Clocks
======

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - pin
     - what the chip provides
   * - ``trc_clk``
     - 1.125 GHz
     - west edge, southwest corner
     - from the chip clock generator, shared with the NoC bridge
   * - ``src_clk0`` to ``src_clk7``
     - 1.2 GHz
     - beside each source port
     - from its cluster, unrelated to the other clocks
   * - ``hclk``
     - 500 MHz
     - west
     - the fabric clock of the AHB-Lite master
   * - ``ts_clk``
     - 100 MHz
     - west
     - the die time base
   * - ``scan_clk``
     - 100 MHz
     - west
     - the tester's shift clock, held low in functional mode

All clocks are treated as asynchronous to each other, and each crossing is
synchronized inside the block. The trc_clk insertion delay from the corner pin
stays within the cap of the specification, section Clock trees. The chip
balances the NoC bridge's trc_clk sinks to the same cap, and the drain port's
budgets then hold on both sides. The measured insertion is
reported with the hand-off Liberty once the first routed block exists.

Resets
======

Each reset pin is active low and may assert and release at any time, because
the block synchronizes each one inside. The chip must meet these
requirements.

* Each reset is held low for at least its minimum length (the
  specification, section Minimum reset lengths) with all clocks running.
* At power-on all reset pins are held low together for at least 50 ns.
* The AHB-Lite master starts no transfer in the first two hclk cycles after
  ``hresetn`` rises, because ``hreadyout`` is still held high by the reset
  then and such a transfer is lost. A master that drives IDLE for two hclk
  cycles after reset meets this.

.. list-table::
   :header-rows: 1

   * - reset
     - domain it clears
   * - ``trc_rst_n``
     - trace logic of the top and of each partition
   * - ``src_rst_n0`` to ``src_rst_n7``
     - the source side of one partition
   * - ``hresetn``
     - the AHB-Lite slave
   * - ``ts_rst_n``
     - the timestamp counter

What each reset does alone and what is seen at the ports is given in the
interface document, section Resets at the ports. A cluster may be reset while
the others trace.

Port timing
===========

The input and output delays of the specification's table of top ports are
the budgets that the chip must meet outside the block. The block counts them
from the mean clock arrival at its port registers, so the chip times each
interface against the clock as it arrives at our registers and at its own.
Each port path has one register and a pin buffer inside the block. The
minimum input and output delays are 0.

* Source ports are registered at each partition's outward edge, and a
  cluster's wires end at a flop about 5 um inside the die edge.
* Drain ports are registered beside the east edge.
* AHB-Lite ports are registered in the west end of the spine.
* ``src_ready``\ N also falls through an asynchronous path from
  ``src_rst_n``\ N, bounded in the specification, section Top ports. A
  cluster that counts transfers while it asserts that reset must ignore an
  edge inside that bound.

Power
=====

The block has one supply, VDD and VSS, and takes its power on M8 and M9. The
mesh is designed for the bump pitch assumed in the specification, section
Power grid, where the static drop limit is also shared between the levels.
The chip team must confirm that pitch or give the real bump map, which then
replaces the assumed sources in our IR analysis.

Scan
====

The block is full scan with 16 chains on ``scan_in[15:0]`` and
``scan_out[15:0]``, all on the west edge.

#. Hold the reset pins high and set ``test_mode`` to 1. The clock muxes then
   select ``scan_clk``.
#. Set ``scan_en`` to 1 and shift on ``scan_clk`` at up to 100 MHz. The
   chain lengths and orders are in the scan description delivered with the
   netlist.
#. The SRAM chip enables are held low during shift, so the macros keep their
   contents and are not tested by scan.

The block distributes ``scan_clk`` to all of its trees through its own
muxes, and chains cross trees only through lockup latches. The chip delivers
``scan_clk`` to the one west pin and needs no further skew control.

Hand-off views
==============

The Makefile builds these views from a clean checkout and the installed tools.

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - the routed top with the partitions merged. The kit has no layout for
       ``fakeram_256x64``, so each macro is its LEF outline and pins, and DRC
       and LVS treat it as a black box.
   * - LEF
     - outline, pins and obstructions of ``cocoa_trb`` for the chip
       floorplan, with M1 to M7 obstructed and the supply mesh on M8 and M9
   * - Liberty
     - a timing model of ``cocoa_trb`` at the slow, typical and fast corners,
       in functional and shift mode, with the measured clock insertion
   * - netlist
     - the flat Verilog netlist with scan, and the scan description
   * - SPEF
     - parasitics of the routed top and of each partition
   * - SDC
     - the constraints of the functional and shift modes, with the clocks,
       port budgets and crossing bounds, each exception with its reason

Partition abstract
==================

The top is built against an abstract of the hardened ``trb_port``, and
signed off flat. The abstract holds these views.

* LEF with the outline of the specification, section Partition, pins on the
  outward and inward edges, M1 to M6 obstructed, and the supply pins on the M6 straps, where the
  top lands its M7 straps.
* Liberty at the slow, typical and fast corners, each written in its own
  session, with the port timing and the insertion from the ``trc_clk`` and
  ``src_clk`` pins to the port registers.
* The netlist and SPEF of the routed partition, for the flat timing of the
  top.

The specification allows 20 ps of the trc_clk skew window for the error
between the abstract and the flat result. Our flat insertion and skew
script measures that error on each routed top.
