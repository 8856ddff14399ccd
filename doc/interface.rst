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

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``trc_clk``
     - in
     - 1
     -
     - west, southwest corner
     - trace clock, 1.125 GHz
   * - ``trc_rst_n``
     - in
     - 1
     - async
     - west
     - trace reset
   * - ``src_clk0`` to ``src_clk7``
     - in
     - 1
     -
     - north for 0 to 3, south for 4 to 7
     - source clocks, 1.2 GHz
   * - ``src_rst_n0`` to ``src_rst_n7``
     - in
     - 1
     - async
     - as its clock
     - source resets
   * - ``src_valid``\ N
     - in
     - 1
     - ``src_clk``\ N
     - as its clock
     - event valid
   * - ``src_data``\ N
     - in
     - 128
     - ``src_clk``\ N
     - as its clock
     - event
   * - ``src_ready``\ N
     - out
     - 1
     - ``src_clk``\ N
     - as its clock
     - the port accepts an event
   * - ``drain_valid``
     - out
     - 1
     - ``trc_clk``
     - east
     - a beat is on ``drain_data``
   * - ``drain_data``
     - out
     - 256
     - ``trc_clk``
     - east
     - two buffer words
   * - ``drain_ready``
     - in
     - 1
     - ``trc_clk``
     - east
     - the receiver takes the beat
   * - ``hclk``, ``hresetn``
     - in
     - 1
     -
     - west
     - AHB clock (500 MHz) and reset
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``,
       ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - ``hclk``
     - west
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     -
     - ``hclk``
     - west
     - AHB-Lite slave outputs
   * - ``ts_clk``, ``ts_rst_n``
     - in
     - 1
     -
     - west
     - time base (100 MHz) and its reset
   * - ``scan_clk``, ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - west
     - shift clock (100 MHz), scan enable, test mode
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - 16
     - ``scan_clk``
     - west
     - scan chains

Partition ports
===============

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``src_clk``
     - in
     - 1
     -
     - source clock
   * - ``src_rst_n``
     - in
     - 1
     - async
     - source reset
   * - ``src_valid``, ``src_data[127:0]``, ``src_ready``
     - in, in, out
     -
     - ``src_clk``
     - source port, as at the top
   * - ``trc_clk``
     - in
     - 1
     -
     - trace clock from the top's mux (``scan_clk`` in shift mode)
   * - ``trc_rst_n``
     - in
     - 1
     - async
     - trace reset, the raw top pin, synchronized inside
   * - ``word_pop``
     - in
     - 1
     - ``trc_clk``
     - pop granted by the top
   * - ``word_valid``
     - out
     - 1
     - ``trc_clk``
     - the FIFO read register holds a word
   * - ``word_data``
     - out
     - 120
     - ``trc_clk``
     - FIFO read register
   * - ``word_count``
     - out
     - 6
     - ``trc_clk``
     - words written into the FIFO, modulo 64
   * - ``word_reset``
     - out
     - 1
     - ``trc_clk``
     - the source side is in reset or realigning
   * - ``cfg_req``
     - in
     - 1
     - ``trc_clk``
     - toggle, a register access is requested
   * - ``cfg_write``, ``cfg_addr[5:0]``, ``cfg_wdata[31:0]``
     - in
     -
     - ``trc_clk``
     - access kind (1 write), register index and write data, held
   * - ``cfg_ack``
     - out
     - 1
     - ``trc_clk``
     - toggle, the access is done on the source side
   * - ``cfg_rdata``
     - out
     - 32
     - ``trc_clk``
     - read data, valid when ``cfg_ack`` toggles
   * - ``cfg_flush_req``
     - in
     - 1
     - ``trc_clk``
     - toggle, flush requested
   * - ``cfg_flush_ack``
     - out
     - 1
     - ``trc_clk``
     - toggle, the flush word is in the FIFO and counted
   * - ``ts_gray``
     - in
     - 56
     - async
     - Gray timestamp from the ts_clk domain
   * - ``scan_clk``, ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - shift clock, scan enable, selects ``scan_clk`` on the src_clk mux
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - 4
     - ``scan_clk``
     - scan chains (stitched by the flow)

Each partition port is registered next to its pin, except ``src_ready``,
which is a flop ANDed with the asynchronous output of the src_clk reset
synchronizer.

Source port
===========

An event is transferred at a ``src_clk`` edge at which ``src_valid`` and
``src_ready`` are both high, and ``src_data`` is taken at that edge. The
source need not hold ``src_valid`` or ``src_data`` while ``src_ready`` is low.
``src_ready`` may fall without a transfer, and it falls when the FIFO backs up
or while the logic behind the port is in reset or realigning.

A port accepts one event per cycle in a burst. While the port is disabled it
accepts events and drops them, with ``src_ready`` high.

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
only complete lines, and only while CTRL.drain is 1. With ``drain_ready`` held
high and lines available, a beat is sent every cycle.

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
from flops, and ``hreadyout`` is a flop ORed with the reset state of the hclk
reset synchronizer.

Every access waits in its own data phase, with ``hreadyout`` low, until its
final destination has acknowledged it. Back-to-back writes therefore never
overwrite held data, and a transfer that follows a write sees its result.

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
   * - ``hsize`` other than 3'b010, ``haddr[1:0]`` not 0, or a destination
       already in reset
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
or not it took effect.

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
registers are ignored. The top registers reset to 0 on ``trc_rst_n``,
except ID and the timestamp registers.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
   * - 0x000
     - CTRL
     - RW
     - [0] capture, the arbiter grants only while 1. [1] wrap, 0 for stop
       mode and 1 for wrap mode. [2] drain, the drain reads lines only while 1.
   * - 0x004
     - FLUSH
     - WO
     - [0] a write of 1 starts a flush, ignored while one is running
   * - 0x008
     - STATUS
     - RO
     - [0] flush busy. [1] flush done, sticky, cleared when a flush starts.
       [2] lost, sticky, cleared by CLEAR. [3] full, the buffer holds 2048
       words and has no free word. [4] empty, LEVEL is 0.
   * - 0x00C
     - CLEAR
     - WO
     - [0] a write of 1 clears lost and LOST_LINES
   * - 0x010
     - WRITE_PTR
     - RO
     - [11:0] committed word pointer with its wrap bit
   * - 0x014
     - DRAIN_PTR
     - RO
     - [9:0] drain line pointer with its wrap bit
   * - 0x018
     - LEVEL
     - RO
     - [11:0] words committed and not yet read by the drain, WRITE_PTR minus
       4 x DRAIN_PTR modulo 4096
   * - 0x01C
     - LOST_LINES
     - RO
     - [15:0] lines overwritten in wrap mode, saturating
   * - 0x020
     - TIME_LO
     - RO
     - [31:0] timestamp [31:0] as seen in the hclk domain
   * - 0x024
     - TIME_HI
     - RO
     - [23:0] timestamp [55:32]
   * - 0x028
     - ID
     - RO
     - 32'h7472_6201
   * - 0x100 + 0x100 x N + 4 x i
     - port N register i
     -
     - forwarded to partition N (N from 0 to 7, i from 0 to 63)

The free words are those of the specification, section Stop mode. TIME_LO and TIME_HI are sampled independently from the synchronized
Gray timestamp, after two equal samples. Software that needs all 56 bits
reads TIME_HI, TIME_LO and TIME_HI again, and repeats if TIME_HI changed.

Partition registers
===================

The index is ``cfg_addr``, and the top maps it to byte address
0x100 + 0x100 x N + 4 x index. Other indexes read 0 and ignore writes. Each
partition register resets to 0 on ``src_rst_n`` and keeps its value across
``trc_rst_n``.

.. list-table::
   :header-rows: 1

   * - index
     - name
     - access
     - bits
   * - 0x00
     - CTRL
     - RW
     - [0] enable. [7:4] pair enable, bit 4 + k for pair k. Other bits 0.
   * - 0x01
     - STATUS
     - RO
     - [0] enabled. [1] the packer holds an open word. [2] FIFO full seen,
       sticky, cleared by a read of STATUS.
   * - 0x02
     - EVENTS
     - RO
     - events accepted at ``src_ready``, enabled or not, 32-bit wrapping,
       one src_clk cycle behind the events
   * - 0x03
     - KEPT
     - RO
     - events kept by the filter, 32-bit wrapping, one src_clk cycle behind
       the events
   * - 0x10 + 8 x k + w
     - MATCHk word w
     - RW
     - ``match_k[32w+31:32w]``, k and w from 0 to 3
   * - 0x14 + 8 x k + w
     - MASKk word w
     - RW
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
       fall within 8 ns and stay low. The buffer, pointers, sequences and
       CTRL are cleared. Accesses to top and partition registers get ERROR,
       while ID, the timestamp registers and unmapped addresses still answer
       OKAY.
     - All ``src_ready`` rise within 20 src_clk cycles. Each port keeps
       its configuration and restarts its stream with a sync. ERROR
       responses stop within 20 hclk cycles. Capture and drain stay off until
       software sets CTRL.
   * - ``hresetn``
     - ``hreadyout`` is high as soon as the pin falls, and ``hresp`` is OKAY
       from the third hclk edge. Capture, drain and the ports carry on.
     - ``hreadyout`` stays high until the second hclk edge after the pin
       rises and is low from that edge until the slave runs at the fifth. A
       transfer started in the first two hclk cycles after release is lost,
       and the integration must avoid it. A transfer started later waits and
       is served as usual.
   * - ``ts_rst_n``
     - The timestamp holds 0 from the third ts_clk edge after the pin falls.
     - The count restarts from 0. Each port sends a sync before its next
       event, and TIME_LO and TIME_HI read the restarted time.

No port accepts a transfer while the logic behind it is in reset. A
``src_clk`` edge less than 300 ps after ``src_rst_n`` falls may still carry a
transfer, and that event is dropped with the pipeline.

The limits in this table keep margin over the reset timing of the RTL, which
is given edge by edge in the specification, section Resets.

Requests that meet
==================

Wherever two requests can meet on one address or resource, the outcome is
as follows. "Free" means that either order may occur and a test must accept
both.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a flush during wrap-mode overwrite
     - The flush finishes when the words that preceded it are written and
       their line is padded. They may be overwritten before they are drained,
       and lost and LOST_LINES then show it. Flush done means written, not
       drained.
   * - a flush with traffic continuing
     - The flush finishes once the words that preceded it are in the buffer.
       A word that a port accepted after it saw the request lands before or
       after the padding (free). So can an event that was still in the
       partition's input stages when the request arrived, because the close
       mark travels down the pipeline and the event beside it goes into the
       next word.
   * - a FLUSH write while a flush runs
     - ignored, with an OKAY response
   * - a flush while CTRL.capture is 0
     - The flush stays busy until capture is enabled again.
   * - a port reset during a flush, or a port in reset when it starts
     - The port counts as acknowledged with nothing outstanding, and the
       flush finishes without its lost words.
   * - a port register write during capture
     - The write takes effect at one src_clk edge. Events filtered before it
       use the old value and later events the new one. Events inside the
       port's pipeline at that edge see either (free). A 128-bit match or
       mask register is written in four 32-bit pieces. Software clears the
       pair's enable before it rewrites the pair.
   * - a port disabled during capture
     - The open word is closed. Events inside the pipeline at the edge of the
       write are kept or dropped (free), and later events are dropped.
   * - a top CTRL write during capture
     - The new value applies from one trc_clk edge. Words already granted are
       written. With drain 0, the lines that the drain has already read (at
       most seven beats) are still sent.
   * - wrap mode switched to stop mode with the buffer full
     - The writer stalls within two trc_clk cycles of the new value, and the
       ports back-pressure.
   * - a flush in stop mode with the buffer full and CTRL.drain 0
     - The flush waits until the drain is enabled and frees space for the
       padding.
   * - a source reset with pops in flight
     - Each pop that returns no word writes a padding word tagged with the
       source and its current sequence, which does not advance. Unpopped
       words are lost. The next word of that source is a marked word, at
       which the decoder drops the unfinished packet.
   * - ``trc_rst_n`` with pops in flight
     - The words in flight and the whole buffer are lost.
   * - TIME_LO and TIME_HI read while the count carries
     - The two reads can tear across the carry. Software uses the sequence
       of section Top registers.
   * - a read of a register that is being written
     - The AHB slave finishes a write at its destination before it takes the
       next transfer, so a later read returns the written value. A register
       that hardware updates (STATUS, the pointers, LEVEL, LOST_LINES, EVENTS,
       KEPT) is read as a snapshot from one edge during the access.
   * - a read of the partition STATUS in the cycle the FIFO becomes full
     - The setting wins. The read returns the old value and the flag stays
       set for the next read.
   * - CLEAR during wrap-mode overwrite
     - A push within a cycle of the clear sets lost again. LOST_LINES then
       holds the lines of that push or 0 (free).
   * - ``drain_ready`` falling in mid-line
     - The beat on the port is held unchanged. The next beat follows when
       ``drain_ready`` returns, and no beat is lost or repeated.
   * - a drain pointer push while the drain holds lines
     - Lines already read are sent unchanged, because they were read before
       the writer reached them. The gap line, if due, comes before the next
       line read.
   * - an access to a port whose source side is in reset
     - ERROR. Afterwards the port's registers hold their reset values.
   * - ``trc_rst_n`` during a register access
     - ERROR. A partition write may or may not have taken effect (free),
       because the partition keeps its configuration across this reset.
   * - ``hresetn`` during a register access
     - The access may or may not take effect (free).
   * - several ports eligible in one cycle
     - The order of words across ports in the buffer is free. The words of
       one port stay in the order the port emitted them. While free space
       does not limit the grants, an eligible port is granted at the latest
       two cycles after the first cycle in which it is eligible.
   * - a timestamp restart while a port has an open packet stream
     - The port sends a sync before its next event.
