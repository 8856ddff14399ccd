=============================
Cocoa-TRB ports and registers
=============================

This document gives what is seen at the pins of the top, ``cocoa_trb``, and
of the port partition, ``trb_port``, and at each register. With the
specification it is written so that a testbench can check the design. The formats of events,
packets, words and buffer words, the buffer addressing and the flush sequence
are in the specification, section Data formats and section Top. The clocks
are asynchronous to each other, and the reset pins are active low with
asynchronous assertion.

Top ports
=========

The reset column gives the value that an output takes while the logic that
drives it is in reset. The edges at which it gets there are in section
Resets at the ports. Inputs have no reset value. ``test_mode`` and
``scan_en`` are static, 0 in the functional mode and 1 in shift mode.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - reset
     - edge
     - meaning
   * - ``trc_clk``
     - in
     - 1
     -
     -
     - west, southwest corner
     - trace clock, 1.125 GHz
   * - ``trc_rst_n``
     - in
     - 1
     - async
     -
     - west
     - trace reset
   * - ``src_clk0`` to ``src_clk7``
     - in
     - 1
     -
     -
     - north for 0 to 3, south for 4 to 7
     - source clocks, 1.2 GHz
   * - ``src_rst_n0`` to ``src_rst_n7``
     - in
     - 1
     - async
     -
     - as its clock
     - source resets
   * - ``src_valid``\ N
     - in
     - 1
     - ``src_clk``\ N
     -
     - as its clock
     - event valid
   * - ``src_data``\ N
     - in
     - 128
     - ``src_clk``\ N
     -
     - as its clock
     - event
   * - ``src_ready``\ N
     - out
     - 1
     - ``src_clk``\ N
     - 0
     - as its clock
     - the port accepts an event
   * - ``drain_valid``
     - out
     - 1
     - ``trc_clk``
     - 0
     - east
     - a beat is on ``drain_data``
   * - ``drain_data``
     - out
     - 256
     - ``trc_clk``
     - not reset
     - east
     - two buffer words
   * - ``drain_ready``
     - in
     - 1
     - ``trc_clk``
     -
     - east
     - the receiver takes the beat
   * - ``hclk``
     - in
     - 1
     -
     -
     - west
     - AHB clock, 500 MHz
   * - ``hresetn``
     - in
     - 1
     - async
     -
     - west
     - AHB reset
   * - ``hsel``
     - in
     - 1
     - ``hclk``
     -
     - west
     - slave select
   * - ``haddr``
     - in
     - 12
     - ``hclk``
     -
     - west
     - byte address
   * - ``htrans``
     - in
     - 2
     - ``hclk``
     -
     - west
     - transfer type, NONSEQ and SEQ start a transfer
   * - ``hwrite``
     - in
     - 1
     - ``hclk``
     -
     - west
     - 1 for a write
   * - ``hsize``
     - in
     - 3
     - ``hclk``
     -
     - west
     - transfer size, 3'b010 only
   * - ``hwdata``
     - in
     - 32
     - ``hclk``
     -
     - west
     - write data, in the data phase
   * - ``hready``
     - in
     - 1
     - ``hclk``
     -
     - west
     - the previous transfer on the bus has ended
   * - ``hrdata``
     - out
     - 32
     - ``hclk``
     - 0
     - west
     - read data
   * - ``hreadyout``
     - out
     - 1
     - ``hclk``
     - 1 while ``hresetn`` is low
     - west
     - the slave ends the data phase
   * - ``hresp``
     - out
     - 1
     - ``hclk``
     - 0
     - west
     - 1 for ERROR
   * - ``ts_clk``
     - in
     - 1
     -
     -
     - west
     - time base, 100 MHz
   * - ``ts_rst_n``
     - in
     - 1
     - async
     -
     - west
     - time base reset
   * - ``scan_clk``
     - in
     - 1
     -
     -
     - west
     - shift clock, 100 MHz
   * - ``scan_en``
     - in
     - 1
     - static
     -
     - west
     - scan enable, also holds the SRAM chip enables low
   * - ``test_mode``
     - in
     - 1
     - static
     -
     - west
     - selects ``scan_clk`` on every clock mux
   * - ``scan_in``
     - in
     - 16
     - ``scan_clk``
     -
     - west
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``scan_clk``
     - not reset
     - west
     - scan chain outputs

Partition ports
===============

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - reset
     - meaning
   * - ``src_clk``
     - in
     - 1
     -
     -
     - source clock
   * - ``src_rst_n``
     - in
     - 1
     - async
     -
     - source reset
   * - ``src_valid``
     - in
     - 1
     - ``src_clk``
     -
     - event valid, as at the top
   * - ``src_data``
     - in
     - 128
     - ``src_clk``
     -
     - event, as at the top
   * - ``src_ready``
     - out
     - 1
     - ``src_clk``
     - 0
     - the port accepts an event, as at the top
   * - ``trc_clk``
     - in
     - 1
     -
     -
     - trace clock from the top's mux (``scan_clk`` in shift mode)
   * - ``trc_rst_n``
     - in
     - 1
     - async
     -
     - trace reset, the raw top pin, synchronized inside on ``trc_clk`` and
       on ``src_clk``
   * - ``word_pop``
     - in
     - 1
     - ``trc_clk``
     -
     - pop granted by the top
   * - ``word_valid``
     - out
     - 1
     - ``trc_clk``
     - 0
     - the FIFO read register holds a word
   * - ``word_data``
     - out
     - 120
     - ``trc_clk``
     - not reset
     - FIFO read register
   * - ``word_count``
     - out
     - 6
     - ``trc_clk``
     - 0
     - words written into the FIFO, modulo 64
   * - ``word_reset``
     - out
     - 1
     - ``trc_clk``
     - 1
     - the source side is in reset or realigning
   * - ``cfg_req``
     - in
     - 1
     - ``trc_clk``
     -
     - toggle, a register access is requested
   * - ``cfg_write``
     - in
     - 1
     - ``trc_clk``
     -
     - access kind, 1 for a write, held
   * - ``cfg_addr``
     - in
     - 6
     - ``trc_clk``
     -
     - register index, held
   * - ``cfg_wdata``
     - in
     - 32
     - ``trc_clk``
     -
     - write data, held
   * - ``cfg_ack``
     - out
     - 1
     - ``trc_clk``
     - 0
     - toggle, the access is done on the source side
   * - ``cfg_rdata``
     - out
     - 32
     - ``trc_clk``
     - 0
     - read data, valid when ``cfg_ack`` toggles
   * - ``cfg_flush_req``
     - in
     - 1
     - ``trc_clk``
     -
     - toggle, flush requested
   * - ``cfg_flush_ack``
     - out
     - 1
     - ``trc_clk``
     - 0
     - toggle, the flush word is in the FIFO and counted
   * - ``ts_gray``
     - in
     - 56
     - async
     -
     - Gray timestamp from the ts_clk domain
   * - ``scan_clk``
     - in
     - 1
     -
     -
     - shift clock
   * - ``scan_en``
     - in
     - 1
     - static
     -
     - scan enable
   * - ``test_mode``
     - in
     - 1
     - static
     -
     - selects ``scan_clk`` on the src_clk mux
   * - ``scan_in``
     - in
     - 4
     - ``scan_clk``
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - ``scan_clk``
     - not reset
     - scan chain outputs, stitched by the flow (tied to 0 in the RTL)

Each partition port is registered next to its pin, except ``src_ready``,
which is a flop ANDed with the asynchronous output of the src_clk reset
synchronizer and with a src_clk flop that carries ``trc_rst_n``. In a trace
reset ``src_ready`` therefore changes only after src_clk edges. The resets
of the trc_clk outputs come from the partition's own trc_clk synchronizer of
``trc_rst_n``. ``word_reset`` is also 1 while the source side is in reset or
restarting, and ``src_ready`` is also 0 while the trace side restarts.

Source port
===========

An event is transferred at a ``src_clk`` edge at which ``src_valid`` and
``src_ready`` are both high, and ``src_data`` is taken at that edge. The
source need not hold ``src_valid`` or ``src_data`` while ``src_ready`` is low.
``src_ready`` may fall without a transfer, and it falls when the FIFO backs up
or while the logic behind the port is in reset or realigning.

A port accepts one event per cycle in a burst. While the port is disabled it
accepts events and drops them, with ``src_ready`` high. The pipeline still
advances only while the FIFO has room, so a port disabled while its FIFO is
full (capture off) drops ``src_ready`` once its input pair is full, until the
top pops words again.

Drain port
==========

A beat is transferred at a ``trc_clk`` edge at which ``drain_valid`` and
``drain_ready`` are both high. Once ``drain_valid`` is high, it and
``drain_data`` stay unchanged until the transfer, unless ``trc_rst_n``
asserts. ``drain_valid`` does not depend on ``drain_ready`` in the same cycle.

.. list-table::
   :header-rows: 1

   * - beat
     - ``drain_data[127:0]``
     - ``drain_data[255:128]``
   * - 0
     - word 0 of the line
     - word 1 of the line
   * - 1
     - word 2 of the line
     - word 3 of the line

Each word is a buffer word, ``{tag[7:0], word[119:0]}``. Lines come in buffer
order, and the beats of a line come in order, beat 0 first. The drain sends
only complete lines. It reads a line only while CTRL.drain is 1, and the
lines that it has read are still sent after CTRL.drain is cleared. In wrap
mode a gap line of four gap words with tag 0 comes ahead of the next line
once 8 lines have been skipped since the last gap line (specification,
section Wrap mode).
With ``drain_ready`` held high and lines available, a beat is sent every
cycle.

Word interface
==============

Cycles are counted at the partition pins, where cycle n ends at trc_clk edge
n + 1.

* The top drives ``word_pop`` high for one cycle per word it wants, at most
  one per cycle, and only while ``word_count`` minus its granted pops, modulo
  64, is above zero. The top registers ``word_count`` before it decides, so
  a word first counted in cycle n is popped in cycle n + 3 at the earliest.
* A pop in cycle n is sampled at the edge that ends cycle n. The read
  register loads at the next edge, so ``word_valid`` and ``word_data`` show
  the word in cycle n + 2. The top captures them at the edge that ends cycle
  n + 2.
* ``word_valid`` is high for exactly one cycle per pop. Pops in consecutive
  cycles give words in consecutive cycles. A pop finds no word and gives
  ``word_valid`` low in cycle n + 2 when ``word_reset`` is high in that
  cycle (the read side is stopped), or when the FIFO was realigned after a
  source reset and holds no word yet.
* ``word_count`` counts the words written into the FIFO. It advances by zero
  or more per cycle and never goes back. In a realignment it jumps forward
  over the dropped words.
* When ``cfg_flush_ack`` toggles, ``word_count`` in that cycle already
  includes the flush word and all earlier words.
* The top registers ``word_reset`` together with ``word_count``. Let r be
  the first cycle with ``word_reset`` high and e the first with it low
  again. The top can still pop in cycles r + 1 and r + 2, pops nothing from
  r + 3 to e + 2 and can pop again from e + 3. From r + 1 to e it copies the
  registered count into its granted count.
* The pops of cycles r - 2 to r + 2 return no word, at most five per source
  reset. All other pops return a word.

Configuration interface
=======================

A register access of a partition is one toggle handshake on ``cfg_*``.

#. The top sets ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` and toggles
   ``cfg_req`` at the same edge. It holds the three until ``cfg_ack``
   toggles.
#. The partition performs the access at one src_clk edge and toggles
   ``cfg_ack`` once. After a read, ``cfg_rdata`` holds the value read at that
   edge from the cycle in which ``cfg_ack`` toggles until the next request.
#. The top starts the next access only after ``cfg_ack`` has toggled, or
   after a reset of the port has ended the access with ERROR.

The flush handshake is the same on ``cfg_flush_req`` and ``cfg_flush_ack``.
A port that holds no open word acknowledges without writing a word. A port
that holds one closes it with padding, writes it into the FIFO and then
acknowledges.

Both ends take each toggle as a change of level, and the top never writes a
request toggle from an acknowledge. A request pending when the source side
enters reset is dropped and gets no acknowledge, and no acknowledge shows a
new value in a cycle with ``word_reset`` high. After a source reset that
dropped a request, the request toggle and its acknowledge differ, which is
harmless.

The top decides an access in the trc_clk cycle in which the request leaves
its synchronizer, and forwards it only while its registered copy of
``word_reset`` is low. A request can therefore still leave in the first two
cycles of ``word_reset``. It reaches the partition while the trc side is
stopped and is dropped, and the top answers the access with ERROR. After
``word_reset`` falls, an access decided in the second trc_clk cycle with
``word_reset`` low or later is forwarded, and one decided earlier gets ERROR
without effect. A FLUSH write toggles ``cfg_flush_req`` of every port, and a
port in reset drops it. A trc_clk reset clears ``cfg_req``,
``cfg_flush_req``, ``cfg_ack`` and ``cfg_flush_ack``, and the src side then
realigns its acknowledges to zero.

Timestamp input
===============

``ts_gray`` changes by one bit per ts_clk cycle, except when ``ts_rst_n``
restarts the count. The bit-to-bit skew at the partition's first synchronizer
stage is at most 700 ps.

AHB-Lite slave
==============

The slave takes 32-bit transfers. A transfer is started by an address phase
with ``hsel`` high, ``htrans`` NONSEQ or SEQ and ``hready`` high. SEQ is
treated as NONSEQ, and a burst is a series of single transfers. ``hwdata`` is
taken in the first cycle of the data phase. ``hresp`` and ``hrdata`` come
from flops. ``hreadyout`` comes from flops and is forced high by the
asynchronous output of the hclk reset synchronizer while ``hresetn`` is low
and up to the second hclk edge after it rises. Otherwise it is low only in
the data phase of a transfer that the slave has taken, so IDLE and BUSY
always get a zero-wait OKAY.

Every access to a top or partition register waits in its own data phase,
with ``hreadyout`` low, until its final destination has acknowledged it.
Back-to-back writes therefore never overwrite held data, and a transfer that
follows a write sees its result. The table gives the transfers taken from
the fifth hclk edge after ``hresetn`` rises on, and section Resets at the
ports those taken earlier.

.. list-table::
   :header-rows: 1

   * - transfer
     - response
     - data-phase cycles
     - wait-state limit
   * - IDLE, BUSY, or ``hsel`` low
     - OKAY
     - 1
     - 0
   * - ID, TIME_LO, TIME_HI and unmapped addresses (0x02C to 0x0FC, 0x900
       to 0xFFC), served in the hclk domain
     - OKAY
     - 1
     - 0
   * - ``hsize`` other than 3'b010, ``haddr[1:0]`` not 0, or a top or
       partition register while the slave sees the trc_clk side in reset
     - ERROR
     - 2
     - 1
   * - top registers from 0x000 to 0x01C
     - OKAY, or ERROR while the trc_clk side is in reset
     - 5 to 6 measured
     - 8
   * - partition registers
     - OKAY, or ERROR while the trc_clk side or the port's source side is in
       reset
     - 9 to 10 measured
     - 16

The ERROR response is the usual two cycles, ``hresp`` high with
``hreadyout`` low, then ``hresp`` high with ``hreadyout`` high. An access
that meets a reset after it has been forwarded also ends with ERROR, whether
or not it took effect, and within the limits of the table. An access to a
port whose source side is already in reset is answered by the top without
forwarding, so its ERROR takes the round trip of a top register access and
the second ERROR cycle. This case was not measured.

A top register access takes one hclk edge to send, two trc_clk edges to
synchronize the request and one to answer, two hclk edges to synchronize the
answer and one to respond. The count varies with the phase between the
clocks, so a testbench checks the limit and not an exact count. A partition
access adds the ``cfg_*`` round trip to src_clk with its pin registers, and
one trc_clk edge for the top's registers on the partition outputs. The
measured counts come from the top testbench (``test=ahb``). The limits keep
about a factor of 1.5 over them.

Top registers
=============

Addresses are byte addresses ``haddr[11:0]``. Unmapped addresses read 0 and
ignore writes. Write-only registers read 0, and writes to read-only
registers are ignored. The registers on trc_clk reset on ``trc_rst_n`` to
the values in the reset column. After a reset STATUS reads 0x10, because
the empty buffer sets its empty bit. TIME_LO and TIME_HI are kept on hclk,
read 0 after ``hresetn`` and follow the time base from then on.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - clock
     - reset
     - bits
   * - 0x000
     - CTRL
     - RW
     - ``trc_clk``
     - 0x0
     - [0] capture, the arbiter grants only while 1. [1] wrap, 0 for stop
       mode and 1 for wrap mode. [2] drain, the drain reads lines only while
       1. Other bits 0.
   * - 0x004
     - FLUSH
     - WO
     - ``trc_clk``
     - reads 0
     - [0] a write of 1 starts a flush, ignored while one is running
   * - 0x008
     - STATUS
     - RO
     - ``trc_clk``
     - 0x10
     - [0] flush busy. [1] flush done, sticky, cleared when a flush starts.
       [2] lost, sticky, cleared by CLEAR. [3] full, the buffer holds 2048
       words and has no free word. [4] empty, LEVEL is 0.
   * - 0x00C
     - CLEAR
     - WO
     - ``trc_clk``
     - reads 0
     - [0] a write of 1 clears lost and LOST_LINES
   * - 0x010
     - WRITE_PTR
     - RO
     - ``trc_clk``
     - 0x0
     - [11:0] committed word pointer with its wrap bit
   * - 0x014
     - DRAIN_PTR
     - RO
     - ``trc_clk``
     - 0x0
     - [9:0] drain line pointer with its wrap bit
   * - 0x018
     - LEVEL
     - RO
     - ``trc_clk``
     - 0x0
     - [11:0] words committed and not yet read by the drain, WRITE_PTR minus
       4 x DRAIN_PTR modulo 4096
   * - 0x01C
     - LOST_LINES
     - RO
     - ``trc_clk``
     - 0x0
     - [15:0] lines overwritten in wrap mode, saturating at 0xFFFF
   * - 0x020
     - TIME_LO
     - RO
     - ``hclk``
     - 0x0
     - [31:0] timestamp [31:0] as seen in the hclk domain
   * - 0x024
     - TIME_HI
     - RO
     - ``hclk``
     - 0x0
     - [23:0] timestamp [55:32]
   * - 0x028
     - ID
     - RO
     - ``hclk``
     - constant
     - 32'h7472_6201
   * - 0x100 + 0x100 x N + 4 x i
     - port N register i
     -
     - ``src_clk``\ N
     -
     - forwarded to partition N (N from 0 to 7, i from 0 to 63)

The free words are those of the specification, section Stop mode. TIME_LO and TIME_HI are sampled independently from the synchronized
Gray timestamp, after two equal samples. Software that needs all 56 bits
reads TIME_HI, TIME_LO and TIME_HI again, and repeats if TIME_HI changed.

Partition registers
===================

The index is ``cfg_addr``, and the top maps it to byte address
0x100 + 0x100 x N + 4 x index. Other indexes read 0 and ignore writes. Every
partition register sits on the port's src_clk and is read or written at one
src_clk edge. Each resets to 0 on ``src_rst_n`` and keeps its value across
``trc_rst_n``, except STATUS[1], which reads 0 once the trace restart has
emptied the pipeline and its open word.

.. list-table::
   :header-rows: 1

   * - index
     - name
     - access
     - reset
     - bits
   * - 0x00
     - CTRL
     - RW
     - 0x0
     - [0] enable. [7:4] pair enable, bit 4 + k for pair k. Other bits 0.
   * - 0x01
     - STATUS
     - RO
     - 0x0
     - [0] enabled, reads CTRL bit 0. [1] the packer holds an open word.
       [2] FIFO full seen, set in every src_clk cycle in which the pipeline
       stalls for FIFO room and cleared by a read of STATUS. While the FIFO
       stays full, the flag is set again after the read.
   * - 0x02
     - EVENTS
     - RO
     - 0x0
     - events accepted at ``src_ready``, enabled or not, 32-bit wrapping,
       one src_clk cycle behind the events
   * - 0x03
     - KEPT
     - RO
     - 0x0
     - events kept by the filter while the port is enabled, 32-bit
       wrapping, one src_clk cycle behind the events
   * - 0x10 + 8 x k + w
     - MATCHk word w
     - RW
     - 0x0
     - ``match_k[32w+31:32w]``, k and w from 0 to 3
   * - 0x14 + 8 x k + w
     - MASKk word w
     - RW
     - 0x0
     - ``mask_k[32w+31:32w]``

Resets at the ports
===================

The minimum length of each reset is given in the specification, section
Minimum reset lengths. The times below hold when a reset lasts at least that
long and the other clocks run.

.. list-table::
   :header-rows: 1

   * - reset
     - while it is low
     - after it rises
   * - ``src_rst_n``\ N
     - ``src_ready``\ N falls within 300 ps of the pin. Port N's unpopped
       words are lost, and pops already granted return padding words. Its
       ``word_reset`` is high, and accesses to its registers get ERROR. Other
       ports, the drain and AHB carry on.
     - ``src_ready``\ N rises within 20 src_clk cycles. Port N is disabled,
       so it accepts and drops events until software enables it, and its
       first kept event then starts with a sync in a marked word.
   * - ``trc_rst_n``
     - ``drain_valid`` falls within 3 trc_clk cycles. All ``src_ready``
       fall within 3.4 ns of the pin, as ``src_clk`` outputs, and stay low.
       The buffer, pointers, sequences and CTRL are cleared. Accesses to top
       and partition registers get ERROR, while ID, the timestamp registers
       and unmapped addresses still answer OKAY.
     - All ``src_ready`` rise within 20 src_clk cycles. Each port keeps
       its configuration and restarts its stream with a sync. ERROR
       responses stop within 20 hclk cycles. Capture and drain stay off until
       software sets CTRL.
   * - ``hresetn``
     - ``hreadyout`` is high as soon as the pin falls, and ``hresp`` is OKAY
       from the third hclk edge. Capture, drain and the ports carry on.
     - ``hreadyout`` is forced high up to the second hclk edge after the
       pin rises and is then low only in the data phase of a transfer that
       the slave has taken. A transfer taken while the pin is low or at the
       first edge is lost. It ends at the next edge with OKAY and ``hrdata``
       0 and is not performed, and the integration must avoid it. A
       transfer taken at the second, third or fourth edge waits until the
       slave runs at the fifth and is served as if taken there. ID, TIME_LO,
       TIME_HI (which read 0 then) and unmapped addresses end at the sixth
       edge (3, 2 or 1 wait states), an ERROR at the seventh, and a top or
       partition register access waits as in the wait-state table, counted
       from the fifth edge. Transfers taken from the fifth edge on are
       served as usual.
   * - ``ts_rst_n``
     - The timestamp holds 0 from the third ts_clk edge after the pin falls.
     - The count restarts from 0. Each port sends a sync before its next
       event, and TIME_LO and TIME_HI read the restarted time.

No port accepts a transfer while the logic behind it is in reset. A
``src_clk`` edge less than 300 ps after ``src_rst_n`` falls may still carry a
transfer, and that event is dropped with the pipeline.

In a ``trc_rst_n`` each ``src_ready`` stays a ``src_clk`` output and falls
once the partition has synchronized the reset. The first two ``src_clk``
edges after ``trc_rst_n`` falls at the partition's pins may still carry a
transfer, and a third when the synchronizer resolves late. No later edge
carries one until ``src_ready`` rises again. At the partition's pins these
edges come within 2.5 ns of the fall, and at the top's pins within 3.4 ns.
Every event transferred in that window is dropped with the pipeline, like
the events that the port held when the reset began.

* EVENTS counts every transfer, those of the window too.
* KEPT never counts an event that was not transferred. After a trace reset
  it may fall short of the kept events that were transferred by up to 3,
  the events still in the port's first stages when the restart empties
  them. It falls short by none when the pipeline did not stall between the
  fall and the restart.

The limits in this table keep margin over the reset timing of the RTL, which
is given edge by edge in the specification, section Resets.

Simultaneous requests
=====================

Where two requests can meet on one register, address or other resource, in
the same cycle or while one of them is in flight, the tables below give the
outcome as the RTL implements it. "Free" means that either order may occur
and a test must accept both. The last column names the RTL file and the
signals that decide the case. Two AHB masters never meet in the slave,
because it has a single AHB-Lite port and the interconnect serializes the
masters.

AHB-Lite and top registers
--------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
     - RTL
   * - a new address phase while an access waits
     - Not taken. ``hreadyout`` is low, so ``hready`` is low and the slave
       starts nothing. One access at a time is in flight between hclk and
       trc_clk.
     - ``trb_top_ahb.sv``: ``state``, ``ready_register``, ``held``,
       ``start``
   * - back-to-back accesses to one register or one port, and a read of a
       register that is being written
     - The slave finishes a write at its destination before it takes the
       next transfer, so a later read returns the written value, and a
       partition never sees a second request while one is open.
     - ``trb_top_ahb.sv``: ``state``, ``aligned``. ``trb_top_control.sv``:
       ``state``, ``pending``
   * - a register that hardware updates (STATUS, WRITE_PTR, DRAIN_PTR,
       LEVEL, LOST_LINES) read while it changes
     - The read returns the values of one trc_clk cycle, the cycle before
       the control unit answers. All fields of STATUS come from that cycle.
     - ``trb_top_control.sv``: ``register_rdata``
   * - WRITE_PTR, DRAIN_PTR and LEVEL read one after another
     - Each read is a snapshot of its own cycle. While the writer or the
       drain moves, LEVEL need not equal WRITE_PTR minus 4 x DRAIN_PTR of
       the other two reads.
     - ``trb_top_control.sv``: ``register_rdata``.
       ``trb_top_write_pointer.sv``: ``level``
   * - TIME_LO and TIME_HI read while the count carries
     - Each read takes ``time_value`` at its own address phase, so the two
       reads can tear across the carry. Software uses the sequence of
       section Top registers.
     - ``trb_top_ahb.sv``: ``local_rdata``. ``trb_top_time_sample.sv``:
       ``time_value``
   * - CLEAR in the cycle in which a wrap-mode push is counted
     - The set wins for the flag and the clear wins for the count, so lost
       is 1 and LOST_LINES is 0, without the lines of that push. A push
       counted one cycle after the clear sets lost and gives LOST_LINES its
       one or two lines. A push counted one cycle before is cleared with the
       rest. Which of these cycles a push meets is free. The clear also wins
       over a saturated count.
     - ``trb_top_write_pointer.sv``: ``lost``, ``lost_lines``,
       ``push_seen``, ``clear_lost``
   * - a FLUSH write while a flush runs
     - Ignored, with OKAY, and not queued. A FLUSH write starts a flush only
       when the flush unit is idle in the cycle after the write, so one that
       meets the last cycle of a running flush is ignored as well. Software
       writes FLUSH again once STATUS[0] reads 0.
     - ``trb_top_control.sv``: ``flush_start``. ``trb_top_flush.sv``:
       ``state``
   * - STATUS read while a flush starts or ends
     - Busy and done change at the same edge in both directions, so a read
       never shows both set.
     - ``trb_top_flush.sv``: ``state``, ``done``
   * - a top CTRL write during capture
     - The three bits are written together. The new value applies from one
       trc_clk edge, at which the arbiter, the pointers and the drain all
       take it. Words already granted are written. With drain 0, the lines
       that the drain has already read (at most seven beats) are still sent.
     - ``trb_top_control.sv``: ``capture_enable``, ``wrap_mode``,
       ``drain_enable``. ``trb_top_arbiter.sv``: ``grant_allowed``.
       ``trb_top_write_pointer.sv``: ``wrap_mode``. ``trb_top_drain.sv``:
       ``drain_enable``
   * - capture cleared with words in the FIFOs
     - The words stay in their FIFOs, and a port whose FIFO fills
       back-pressures its cluster. Granting resumes when capture is set.
     - ``trb_top_arbiter.sv``: ``grant_go``. ``trb_port_fifo.sv``:
       ``advance``
   * - wrap mode switched to stop mode with the buffer full
     - The writer stalls within two trc_clk cycles of the new value, and the
       ports back-pressure.
     - ``trb_top_write_pointer.sv``: ``wrap_mode``, ``space_at_least``
   * - stop mode switched to wrap mode with the writer stalled
     - The space limit is lifted with the retimed mode, so grants resume,
       and the first grant that puts the writer 512 or more lines ahead of
       the drain line pushes it.
     - ``trb_top_write_pointer.sv``: ``space_at_least``, ``push``
   * - ``trc_rst_n`` during a top or partition register access
     - ERROR once the slave sees the reset, unless the answer has reached
       hclk by then. In the cycle in which both arrive, a waiting access
       takes the answer. An access not yet sent is never sent. A partition
       write that ends with ERROR may or may not have taken effect (free),
       because the partition keeps its configuration across this reset.
     - ``trb_top_ahb.sv``: ``state``, ``trace_ready``, ``aligned``
   * - ``hresetn`` during a register access
     - The access takes effect if the control unit decided it before it saw
       the hclk reset, and is dropped without effect otherwise (free). A
       transfer after the reset waits until the trc_clk side has answered
       or dropped that request, and still ends within the limits of the
       wait-state table (section AHB-Lite slave).
     - ``trb_top_control.sv``: ``ahb_ready``, ``acknowledge_toggle``.
       ``trb_top_ahb.sv``: ``aligned``
   * - a wrong size or alignment at any address
     - The size check comes before the address decode, so the transfer gets
       ERROR also at a local address, and nothing crosses to trc_clk.
     - ``trb_top_ahb.sv``: ``size_error``, ``remote``

Flush
-----

.. list-table::
   :header-rows: 1

   * - case
     - outcome
     - RTL
   * - a flush during wrap-mode overwrite
     - The flush finishes when the words that preceded it are written and
       their line is padded. They may be overwritten before they are drained,
       and lost and LOST_LINES then show it. Flush done means written, not
       drained.
     - ``trb_top_flush.sv``: ``target``, ``commit_pointer``
   * - a flush with traffic continuing
     - The flush finishes once the words that preceded it are in the buffer.
       A word that a port accepted after it saw the request lands before or
       after the padding (free). So can an event that was still in the
       partition's input stages when the request arrived, because the close
       mark travels down the pipeline and the event beside it goes into the
       next word.
     - ``trb_top_flush.sv``: ``recorded``, ``granted``.
       ``trb_port_filter.sv``: ``flush_pending``
   * - flush padding and port words in one cycle
     - The padding has the write slots. No port is granted while the flush
       unit requests padding, also in cycles in which the padding itself
       waits for capture or space.
     - ``trb_top_arbiter.sv``: ``grant_go``, ``pad_request``, ``pad_go``
   * - a flush while CTRL.capture is 0, or capture cleared during a flush
     - The flush stays busy while capture is 0 and continues when capture is
       set again.
     - ``trb_top_arbiter.sv``: ``grant_allowed``, ``pad_go``
   * - a flush in stop mode with the buffer full and CTRL.drain 0
     - The padding always fits, because the free space, 2048 - (write
       pointer - 4 x drain line), is congruent to the padding count modulo
       4. The flush waits for the drain only while a port still has words to
       write (words in its FIFO or an open word to close). With no such port,
       the flush finishes without the drain, and STATUS reads 0x0A (done and
       full).
     - ``trb_top_arbiter.sv``: ``space_fit``, ``pad_go``
   * - a port reset during a flush, or a port in reset when it starts
     - The port counts as acknowledged with nothing outstanding, and the
       flush finishes without its lost words. In a cycle with both the
       port's acknowledge and its reset flag, the reset wins.
     - ``trb_top_flush.sv``: ``port_state``, ``reset_late``
   * - ``trc_rst_n`` during a flush
     - The flush is abandoned. STATUS shows busy 0 and done 0 after the
       reset, and software writes FLUSH again.
     - ``trb_top_flush.sv``: ``state``, ``done``
   * - a register access during a flush
     - Register accesses and the flush use separate toggle pairs and go on
       independently. CLEAR touches only lost and LOST_LINES.
     - ``trb_top_control.sv``: ``cfg_req``. ``trb_top_flush.sv``:
       ``cfg_flush_req``

Write path and buffer
---------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
     - RTL
   * - several ports eligible in one cycle
     - The order of words across ports in the buffer is free. The words of
       one port stay in the order the port emitted them. While free space
       does not limit the grants, an eligible port is granted at the latest
       two cycles after the first cycle in which it is eligible.
     - ``trb_top_arbiter.sv``: ``eligible``, ``ahead_set``, ``mask``
   * - a write and a drain read of one bank in one cycle
     - Does not occur. The phase gives each group to the writer and the
       drain in alternate cycles, and a word waits in its bank input
       register for its group. The bank address would select the write, and
       an assertion checks that the two never meet.
     - ``trb_top_bank.sv``: ``write_now``, ``read_now``, ``address``
   * - a held word and a new word for one bank
     - Does not occur, because two consecutive grant cycles cover at most
       eight consecutive addresses. An assertion checks it.
     - ``trb_top_bank.sv``: ``held``, ``load``
   * - the writer and the drain on one line
     - The drain reads only lines below the committed pointer. In stop mode
       the writer takes only free space, and in wrap mode the push keeps the
       drain's next line 511 lines behind the writer.
     - ``trb_top_drain.sv``: ``available``. ``trb_top_write_pointer.sv``:
       ``space_at_least``, ``target``
   * - a drain pointer push while the drain holds lines, or in the cycle of
       a line read
     - Lines already read are sent unchanged, because they were read before
       the writer reached them. A line read in the cycle of the push comes
       from the old drain line, and the drain line then moves to the push
       target. The gap line, if due, comes before the next line read.
     - ``trb_top_write_pointer.sv``: ``push``, ``drain_next``.
       ``trb_top_drain.sv``: ``take_gap``, ``take_read``
   * - a source reset with pops in flight
     - Each pop that returns no word writes a padding word tagged with the
       source and the sequence that the next real word of that source will
       carry, and the sequence does not advance. Unpopped words are lost.
       The next word of that source is a marked word, at which the decoder
       drops the unfinished packet.
     - ``trb_top_lanes.sv``: ``lane_data``, ``real_word``,
       ``sequence_number``
   * - ``trc_rst_n`` with pops in flight
     - The words in flight and the whole buffer are lost.
     - ``trb_top_write_pointer.sv``: ``write_pointer``, ``drain_line``

Drain
-----

.. list-table::
   :header-rows: 1

   * - case
     - outcome
     - RTL
   * - ``drain_ready`` low or changing in mid-line
     - The beat on the port is held unchanged. The next beat follows when
       ``drain_ready`` returns, and no beat is lost or repeated.
     - ``trb_top_drain_output.sv``: ``output_load``, ``drain_valid``,
       ``skid_count``
   * - CTRL.drain cleared in mid-line
     - The drain reads whole lines, so both beats of every line already read
       are sent.
     - ``trb_top_drain.sv``: ``drain_enable``, ``credit``
   * - a gap line due while a line is available
     - The gap line goes first.
     - ``trb_top_drain.sv``: ``take_gap``, ``take_read``
   * - ``trc_rst_n`` during a beat
     - ``drain_valid`` falls within 3 trc_clk cycles, and a beat not taken
       by then is lost with the buffer.
     - ``trb_top_drain_output.sv``: ``drain_valid``

Source port and partition registers
-----------------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
     - RTL
   * - ``src_rst_n`` falling at an edge that carries a transfer
     - An edge less than 300 ps after the pin falls may still carry it, and
       the event is dropped with the pipeline.
     - ``trb_port.sv``: ``src_ready``. ``trb_reset_sync.sv``:
       ``rst_async_n``
   * - ``trc_rst_n`` falling at an edge that carries a transfer
     - The transfer takes place if the edge is one of the first two
       ``src_clk`` edges after the fall at the partition's pins, or the
       third when the synchronizer resolves late (section Resets at the
       ports). The event is dropped with the pipeline, and EVENTS counts
       it.
     - ``trb_port.sv``: ``src_ready``, ``src_trc_reset_n``.
       ``trb_port_input.sv``: ``accepted``
   * - events while the source side first sees a trace restart
     - Every event that the top has not yet popped is dropped, because the
       pipeline is emptied when the restart flag arrives. EVENTS has counted
       every one of them. KEPT has counted those that left the filter stage
       before that edge.
     - ``trb_port_restart.sv``: ``realign``, ``running``. ``trb_port.sv``:
       ``src_pipe_n``. ``trb_port_filter.sv``: ``stage_kept``
   * - a port register write during capture
     - The write takes effect at one src_clk edge. Events filtered before it
       use the old value and later events the new one. Events inside the
       port's pipeline at that edge see either (free). A 128-bit match or
       mask register is written in four 32-bit pieces. Software clears the
       pair's enable before it rewrites the pair.
     - ``trb_port_config.sv``: ``write_access``. ``trb_port_filter.sv``:
       ``keep``
   * - a port disabled during capture
     - The open word is closed. Events inside the pipeline at the edge of the
       write are kept or dropped (free), and later events are dropped.
     - ``trb_port_filter.sv``: ``keep``, ``disable_pending``
   * - a read of the partition STATUS in the cycle the FIFO becomes full
     - The setting wins. The read returns the old value and the flag stays
       set for the next read.
     - ``trb_port_config.sv``: ``full_seen``, ``stalled``
   * - a STATUS read whose answer a trace or AHB reset loses after the
       partition performed it
     - The read has cleared the full flag, and its value is lost. A source
       reset clears the flag anyway.
     - ``trb_port_config.sv``: ``full_seen``, ``read_access``
   * - EVENTS or KEPT read while counting
     - The value comes from the src_clk edge of the access and is one cycle
       behind the events. All 32 bits change at one edge, so a read never
       tears. EVENTS and KEPT are separate reads and need not agree.
     - ``trb_port_counter.sv``: ``part``, ``part_full``, ``count_last``
   * - an access to a port whose source side is in reset
     - ERROR. Afterwards the port's registers hold their reset values.
     - ``trb_top_control.sv``: ``reset_late``, ``answer_error``

Word and configuration interfaces
---------------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
     - RTL
   * - a pop that meets the stopped read side or a realignment
     - No word, and ``word_valid`` stays low. The realignment wins over the
       pop's pointer step, and the top writes a padding word in the slot.
     - ``trb_port_fifo.sv``: ``read_enable``, ``read_next``
   * - ``cfg_flush_ack`` toggling in a cycle in which ``word_count`` moves
     - The count of that cycle already includes the flush word (section
       Word interface), because the acknowledge leaves three src_clk cycles
       after the pointer update.
     - ``trb_port_flush.sv``: ``written_delay``. ``trb_top_flush.sv``:
       ``recorded``
   * - ``cfg_req`` toggled while an access of that port is open
     - Dropped without an acknowledge, because the trc_clk side takes a
       request only once the last one is acknowledged. The top never does
       this.
     - ``trb_port_config.sv``: ``forward``, ``request_toggle``,
       ``ack_seen``
   * - ``cfg_flush_req`` toggled while a flush of that port is open
     - Dropped in the same way, and the src_clk side starts no flush while
       one is busy. The top toggles it only from idle, after every port is
       done.
     - ``trb_port_flush.sv``: ``forward``, ``busy``
   * - a request toggle while the partition's trc_clk side is stopped
     - Dropped without an acknowledge, as is an acknowledge that arrives in
       that time.
     - ``trb_port_config.sv``, ``trb_port_flush.sv``: ``forward``,
       ``trc_running``
   * - a register access and a flush at one port
     - The two handshakes are independent and both complete.
     - ``trb_port_config.sv``, ``trb_port_flush.sv``
   * - a disable and a flush closing the same word
     - The word is closed once. A flush mark that finds no open word writes
       nothing and is acknowledged.
     - ``trb_port_filter.sv``: ``stage_close``, ``stage_flush``.
       ``trb_port_packer.sv``: ``close_valid``, ``word_flush``
   * - accesses to different ports on the shared ``cfg_write``,
       ``cfg_addr`` and ``cfg_wdata``
     - The top drives one set of these to all eight ports and changes it only
       when it forwards the next access, after the previous one is answered.
       A port takes them only with a change of its own ``cfg_req`` in the
       same cycle, so it never takes another port's data.
     - ``trb_top_control.sv``: ``cfg_addr``, ``state``.
       ``trb_port_config.sv``: ``forward``, ``address_pin``

Time base
---------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
     - RTL
   * - ``ts_gray`` sampled while it changes
     - A value is taken only when two consecutive synchronized samples
       agree, so neither a port nor TIME_LO and TIME_HI take a mixed value.
     - ``trb_port_timestamp.sv``: ``stable_partial``.
       ``trb_top_time_sample.sv``: ``gray_accepted``
   * - TIME_LO or TIME_HI read while ``ts_rst_n`` restarts the count
     - The read returns the old time or the restarted count (free), never a
       mix of the two.
     - ``trb_top_time_sample.sv``: ``gray_accepted``
   * - a timestamp restart while a port has an open packet stream
     - The port sends a sync before its next event.
     - ``trb_port_timestamp.sv``: ``restart``. ``trb_port_framing.sv``:
       ``restart_pending``
