=================
Integration notes
=================

Cocoa-TRB is delivered as one hard block, ``cocoa_trb``, in ASAP7, with an
outline of 541.944 by 215.19 um (the specification, sections Top outline and
Measured outline). It
contains eight hardened ``trb_port`` partitions and 16 ``fakeram_256x64``
macros, routes signals on M1 to M7, and carries power on M8 and M9. The
source ports face the clusters on the north and south edges, the drain port
faces the NoC bridge on the east edge, and AHB-Lite, the timestamp, the trace
clock and test sit on the west edge. The budgets below are derived in the
specification, section Timing budgets.

These notes give the rules that the chip must keep. The measured figures
(pin positions, clock insertion, slack at the ports, hold, scan chains and
supply drop) are in the integration tables, which are generated from the
databases and reports of one run and name that run. A figure there that
rests on the partition's abstract or on the SRAM's typical-only model is
marked as an estimate. The tables committed now come from top-route-13
with the partitions of port-eco-6, on the 58% outline (541.94 by 215.19
um). The partition passes its sign-off. The top's sign-off is open on the
source ports' budgets only, and the tables give each check's status.

Pins
====

Every signal pin sits on the die edge of its interface. The pins of the
north and south edges are on M5, those of the east and west edges on M4.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - layer
     - placement
   * - source port N (``src_data``\ N, ``src_valid``\ N,
       ``src_ready``\ N, ``src_clk``\ N, ``src_rst_n``\ N)
     - north for N = 0 to 3, south for 4 to 7
     - M5
     - each pin straight over or under the partition pin that it feeds,
       within the width of partition N
   * - ``trc_clk``, ``trc_rst_n``
     - west, at the southwest corner
     - M4
     - the start of the trc_clk trunk
   * - test, timestamp and AHB-Lite
     - west
     - M4
     - spread evenly between the two partition rows
   * - drain (``drain_valid``, ``drain_ready``, ``drain_data[255:0]``)
     - east
     - M4
     - spread evenly between the two partition rows in bit order, with the
       handshake at the south end

The position of every bus and pin is in the integration tables, section
Pins, with the first and last bit of each bus. The meaning of each port is
in the interface document, section Top ports. The supply pins are the M9
straps, on which the bumps land (section Power).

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

The functional clocks must run at the frequencies in the table. The minimum
reset lengths, the FIFO depth and the timestamp sampling are derived from
these periods, so the block supports no other frequency or ratio between
them. All clocks are treated as asynchronous to each other, and each
crossing is synchronized inside the block. The trc_clk insertion delay from
the corner pin must stay within 595 ps, with a skew of 100 ps across the
hierarchy, and src_clk within 350 ps and 80 ps in each partition (the
specification, section Clock trees). The measured insertion of every clock
pin at SS and FF is in the integration tables, section Clock insertion.

Balance with the NoC bridge
---------------------------

The drain port and the NoC bridge run on the same trc_clk. The block times
its drain budgets from the mean trc_clk arrival at its drain port registers,
counted from the trc_clk pin. The integration tables give that mean at SS,
TT and FF (section Clock arrival at the port registers).

The chip balances the bridge's interface registers against that arrival.
Counted from the last common point of the chip's tree, the bridge's
registers must see trc_clk at the delay to our trc_clk pin plus our mean
arrival, at each corner. The chip can plan with the specification's cap of
595 ps until our final figures exist, and a bridge balanced to the cap
rather than to our mean sees the difference as below. Any difference comes
out of the interface budgets.

* A bridge clock that is later than ours by d gives the drain outputs d
  more for setup and d less for hold, and takes d from the bridge's 355 ps
  for ``drain_ready``.
* A bridge clock that is earlier by d does the reverse.

The same rule holds for each cluster on its ``src_clk``\ N. The source
budgets count from the clock at the partition's source port registers, and
the integration tables give that arrival from each ``src_clk``\ N pin. The
AHB-Lite master balances its registers against the mean hclk arrival at our
AHB port registers in the same way. ``ts_clk`` has no port budget, because
the timestamp stays inside the block.

Resets
======

Each reset pin is active low and may assert and release at any time, because
the block synchronizes each one inside. In normal operation the chip holds
all reset pins low together at power-on and then releases them, and the
block comes up with every domain cleared. The chip must meet these
requirements.

* Each reset is held low for at least its minimum length below with all
  clocks running.
* At power-on all reset pins are held low together for at least 50 ns.
* The AHB-Lite master drives IDLE, with ``hsel`` high or low, in the first
  hclk cycle after ``hresetn`` rises. ``hreadyout`` is still forced high by
  the reset then, so a transfer started in that cycle ends at once and is
  not performed. A transfer started later waits until the slave runs, so a
  master that drives IDLE for two hclk cycles after reset also meets this.

.. list-table::
   :header-rows: 1

   * - reset
     - domain it clears
     - minimum length
   * - ``trc_rst_n``
     - trace logic of the top and of each partition
     - 17 ns
   * - ``src_rst_n0`` to ``src_rst_n7``
     - the source side of one partition
     - 11 ns (13 src_clk cycles)
   * - ``hresetn``
     - the AHB-Lite slave
     - 19 ns
   * - ``ts_rst_n``
     - the timestamp counter
     - 50 ns
   * - all together, at power-on
     - every domain and the crossings between them
     - 50 ns

The lengths are those of the specification, section Minimum reset lengths,
where each is derived with its margin. Both testbenches apply every reset at
exactly that length. What each reset does alone and what is seen at the
ports is given in the interface document, section Resets at the ports. A
cluster may be reset while the others trace.

Port timing
===========

The input and output delays below are the budgets that the chip must meet
outside the block. The block counts them from the mean clock arrival at its
port registers (section Clocks), so the chip times each interface against
the clock as it arrives at our registers and at its own. Each port path has
one register and a pin buffer inside the block. The minimum input and output
delays are 0.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
     - registered
   * - ``src_valid``\ N, ``src_data``\ N
     - ``src_clk``\ N
     - 375 ps
     -
     - at partition N's outward edge, about 5 um inside the die edge
   * - ``src_ready``\ N
     - ``src_clk``\ N
     -
     - 375 ps
     - at partition N's outward edge
   * - ``drain_valid``, ``drain_data``
     - ``trc_clk``
     -
     - 445 ps
     - beside the east edge
   * - ``drain_ready``
     - ``trc_clk``
     - 355 ps
     -
     - beside the east edge
   * - AHB-Lite inputs
     - ``hclk``
     - 1.1 ns
     -
     - in the west end of the spine
   * - AHB-Lite outputs
     - ``hclk``
     -
     - 1.1 ns
     - in the west end of the spine
   * - ``scan_in``, ``scan_out`` and every functional port, in shift
     - ``scan_clk``
     - 5 ns
     - 5 ns
     -

``src_ready``\ N also falls through an asynchronous path from
``src_rst_n``\ N, bounded at 300 ps pin to pin (the specification, section
Top ports). A cluster that counts transfers while it asserts that reset must
ignore an edge inside that bound.

In a ``trc_rst_n``, ``src_ready``\ N stays a ``src_clk``\ N output within
the output delay above, so a cluster needs no rule of its own for it. It
falls within 3.4 ns of ``trc_rst_n`` at our pins (the interface document,
section Resets at the ports). Up to four ``src_clk``\ N edges after that
fall, five when a synchronizer resolves late, can still carry a transfer,
and those events are lost with the rest of the trace.

How the ports were timed, with the worst slack of each interface at each
corner, is in the integration tables, section Port budgets as timed. For the
source ports the figures of the top's sign-off are estimates, counted from
the clock's edge at the port rather than at the partition's registers
(section Abstract and flat timing), and flat timing judges those ports.

Abstract and flat timing
========================

Sign-off times the top with each partition as its Liberty view. Flat timing
(``make own-timing``) times the top and the eight partition netlists as one,
each with its own SPEF. The integration tables compare the two for every
mode and corner (section Abstract and flat timing). Flat timing runs at SS
and FF only, so at TT there is only the abstract figure.

Flat timing also fails on any slew, capacitance or fanout violation in the
flat netlist. This covers the last wire to a partition pin, which has no
slew limit in the partitions' views but ends at the partition's first cell,
whose Liberty limit (320 ps) applies flat.

We read three differences from the comparison of top-route-5 with the
partitions of port-eco-4. The comparison of top-route-8 with port-eco-5 in
the integration tables shows the first two again: the hold path from
``u_port1/u_fifo.word_count[4]`` to ``u_arbiter.count_late[40]`` misses by
5.2 ps at FF flat and is met on the views, and the source ports miss only on
the views. The third no longer appears, because the flat shift session now
leaves out the hold checks of scan flop D and clock gate ENA pins. On the
``drain_ready`` input into ``u_drain.credit[2]`` the views read -6.0 ps at
SS and flat timing +13.1 ps on the same path, a difference that we have not
split into clock and data.

* On the register paths that cross a partition's pins the abstract is
  optimistic. The worst setup path is the same in both, from
  ``u_port7/word_count[2]`` to the arbiter, and is worse flat at SS. The
  split of that error into clock and data has not been measured.
* On the source ports the abstract is pessimistic. Sign-off counts their
  budgets from the clock's edge at the port, because every ``src_clk``\ N
  register lies inside a partition, so ``src_ready`` setup and ``src_data``
  hold miss there and are met flat. Flat timing judges these ports.
* In shift, flat timing reports ``src_valid`` hold to the D pins of
  partition flops. The partition's views are written without D-pin checks
  against ``scan_clk``, because in shift every scan flop takes SI, so the
  abstract has no such check.

The comparison of top-route-10 with port-eco-6 shows the source ports
again, and one new case. The shift hold from ``scan_in[3]`` into
``u_port1/scan_in[2]`` reads -12.0 ps at SS on the views and is met flat,
where shift hold at SS is +18.0 ps at its worst. The net reaches the pin
with a 0.29 ns edge, and the view's hold arc at that edge asks for 155 ps.
The ``drain_ready`` setup into ``u_drain.credit[2]`` is met in both, and the
hold of ``drain_ready`` into ``u_drain.credit[0]`` misses in both at FF
(-13.1 ps on the views in shift, -13.0 ps flat in func). In top-route-12
the inputs that global route reads over 250 ps get a buffer beside the pin,
``credit[0]`` keeps its own clock, and both levels meet these endpoints,
the views at +33.8 ps for the ``scan_in`` entries at SS. In top-route-13
the ``scan_in[2]`` entries of four partitions missed shift hold once routed
(-38.1 ps at ``u_port5``). The top's final stage met them by swapping the
delay cells that clock only each partition's ``scan_clk`` pin to SLVT, which
brings that pin's clock 40 to 80 ps earlier in shift at SS, and the views
read the entries at +3.9 ps at SS.

Where both report the same top-level path, the two agree. In that run the
one hold miss at FF, the scan path from ``u_drain_output.holding[0][370]``
to the SI pin of ``u_buffer.u_pair3.select_b``, has the same slack in both:
in the flat session of func mode on trc_clk, and in sign-off's shift mode on
scan_clk.

Hold
====

Hold is closed inside the block in both modes against minimum input and
output delays of 0, so the chip adds no hold margin at our pins. Where a run
still misses, the integration tables list the miss with its figure.

Each level's hold report (``make hold-report-LEVEL``) gives the share of
hold buffers against the specification's 8% for a partition and 10% for the
top, every crossing of a scan chain from one clock tree to another with its
slack at SS and FF, and at the top the hold of the SRAM input pins at FF.
The figures of the run are in the integration tables, section Hold.

* Every change of clock tree along a chain, inside a level or from a
  partition into the top, passes a lockup latch, so the insertion difference
  between the src_clk and trc_clk trees costs no hold buffers.
* A chain that leaves a partition and enters the next chain of the same
  partition stays on one tree and needs no latch.
* The SRAM input hold rests on the SRAM's typical-only view with a doubled
  derate, and the slacks at partition pins on the partitions' views. Both
  are estimates.

Power
=====

The block has one supply, VDD and VSS, and takes its power on M8 and M9. The
static drop limit of 3% is shared, 1% inside a partition and 2% from the
bumps to the partitions' pins and the top's cells, because the drops of the
two levels add (the specification, section Power grid).

The mesh is designed for flip-chip bumps on a 50 um checkerboard over the
block, VDD and VSS alternating, 22 of each, with pads of 16 um. In the
sign-off's bump model each pad feeds the M9 straps of its rail that it
covers, at points 2.5 um apart within the pad. The pitch and the pad are our
assumption. The chip team must confirm them or give the real bump map, which
then replaces the assumed sources in our IR analysis (``flow/cocoa_trb/bumps.py``
writes them into the top's sign-off configuration).

The drop of each level, the worst drop at the SRAMs and at each partition
in the top's analysis, and the sum of both levels at a partition cell are in
the integration tables, section Supply drop. They are estimates in two ways.
The SRAMs draw only what their Liberty view and the sign-off
configuration's 2 mW per macro state, and the bumps are the assumed ones
above.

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

Top chain c runs from ``scan_in[c]`` through two chains of partition c / 2,
then through a segment of the top's own flops, to ``scan_out[c]``. A chain
holds about 3,350 flops, so a full load takes about 34 us at 100 MHz. Each
scan flop passes its QN to the next SI, so a chain inverts its data once for
each flop, and the scan description gives the polarity at every SI. The
length, lockup latches and clock trees of each chain in shift order are in
the integration tables, section Scan chains.

The block distributes ``scan_clk`` to all of its trees through its own
muxes, and chains cross trees only through lockup latches. The chip delivers
``scan_clk`` to the one west pin and needs no further skew control. The
tester drives and strobes the scan ports and, during shift, every functional
port within half the shift period (section Port timing).

Sign-off and estimates
======================

The partition and the top each have their own ``signoff run``. The verdict
and the status of every check of both levels are in the integration tables,
section Sign-off status. Until a ``make signoff`` gives SIGNOFF PASS at
both levels, the block is not signed off, and the open items stand in the
project's pending list with their figures.

These figures are estimates wherever they appear.

* Every path that touches an SRAM. The kit's ``fakeram_256x64`` has a
  typical view only, which the SDCs derate by 10% against the 5% of the
  cells.
* Every figure of the top's sign-off at or through a partition's pins,
  including the source port slacks, because sign-off times each partition
  by its Liberty view. The top's own Liberty views in the hand-off are made
  the same way.
* Power and supply drop, from the SRAMs' stated power and the assumed bump
  model.

Flat timing does not rest on the abstract, and it judges the source ports.
It runs at SS and FF only and still uses the SRAM's typical view.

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

Hand-off
========

``make handoff`` gathers the views of each level into its own folder,
``build/handoff/cocoa_trb/`` and ``build/handoff/trb_port/``. ``make signoff``
runs it after the sign-off of both levels. A folder is built whole on every
run and holds only what the run wrote, so a failed run leaves
``LEVEL.part/`` without a manifest. Nothing under ``build/`` is committed.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - taken from
   * - ``LEVEL.gds``
     - the layout. In the top's GDS the ``trb_port`` cell is checked to be
       placed eight times and to match the partition's own GDS.
     - final stage
   * - ``LEVEL.v``
     - the netlist with scan, as sign-off wrote it from the final database
     - sign-off
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - the constraints of each mode that the level's sign-off configuration
       lists
     - ``constraints/``
   * - ``LEVEL.SS.spef``, ``LEVEL.TT.spef``, ``LEVEL.FF.spef``
     - the parasitics that sign-off extracted. The kit's extraction rules
       have one corner, so the three files hold the same extraction.
     - sign-off
   * - ``LEVEL.lef``, ``LEVEL_slow.lib``, ``LEVEL_typ.lib``,
       ``LEVEL_fast.lib``
     - the abstract. The partition's comes from its abstract stage. The
       top's is written by ``make handoff`` in the same way, one session for
       each corner, with the SRAM's view and the partition's view of that
       corner.
     - abstract stage, ``make handoff``
   * - ``LEVEL.scan.txt``, ``LEVEL.scan.csv``
     - the scan chains traced on the final database: ports, length, lockup
       latches and the clock tree of each segment in shift order, and every
       scan cell in shift order with the polarity at its SI
     - ``make handoff``
   * - ``manifest.tsv``, ``SHA256SUMS``
     - size, sha256 and source of each file, and the commit
     - ``make handoff``

The folders are taken from the default flow variant and from
``build/signoff/LEVEL/``. ``HANDOFF_TOP_RESULTS``, ``HANDOFF_PORT_RESULTS``,
``HANDOFF_TOP_SIGNOFF`` and ``HANDOFF_PORT_SIGNOFF`` name others.

Every missing input fails the target. Each file that sign-off read must
also be the same file now. Its sha256 is compared with the one in the
sign-off run's ``report.json``, and the partition's views with the top's run
as well. A file that differs fails the target unless it is named in
``HANDOFF_UNSIGNED``, and the manifest then says that it differs.

Checking the manifest
---------------------

The head of ``manifest.tsv`` gives the commit (``git rev-parse HEAD``), and
whether the work tree was clean, with the changed files listed when it was
not. It also names each sign-off run with its verdict, and the database that
the views and the scan description were made from. Each row gives a file's
size, sha256 and source, and whether sign-off read it, wrote it, or the
hand-off made it. A received copy is checked in its folder with::

   sha256sum -c SHA256SUMS

The commit must be one of the repository's, and a dirty tree means that
the hand-off cannot be rebuilt from the commit alone.

Integration tables
------------------

``make integration-tables RUN_NAME=NAME`` writes the integration tables
from the final databases of both levels, their sign-off folders, the flat
timing sessions and hold reports under ``build/own_checks/``, and the scan
descriptions of the hand-off. ``PORT_RUN_NAME`` names the partition's run
where it is another one. The generator fails on any missing input, on a
database that is not the one its sign-off read, and on flat sessions that
read netlists or parasitics of other sizes. ``make integration-tables-check``
fails when the committed tables differ from a fresh generation with the same
run names.

Partition abstract
==================

The top is built against an abstract of the hardened ``trb_port``, and
signed off with it. The abstract holds these views.

* LEF with the outline of the specification, section Partition, pins on the
  outward and inward edges, M1 to M6 obstructed, and the supply pins on the
  M6 straps, where the top lands its M7 straps.
* Liberty at the slow, typical and fast corners, each written in its own
  session, with the port timing and the insertion from the ``trc_clk`` and
  ``src_clk`` pins to the port registers.
* The netlist and SPEF of the routed partition, for the flat timing of the
  top.

The specification allows 20 ps of the trc_clk skew window for the error
between the abstract and the flat result. Our flat timing measures the
trc_clk insertion and skew across the hierarchy on each routed top, and the
integration tables give it beside the abstract's figures.
