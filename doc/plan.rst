=========================
Cocoa-TRB specification
=========================

Cocoa-TRB is the trace buffer of the GPU debug unit. Eight port partitions
(``trb_port``, instances ``u_port0`` to ``u_port7``) take 128-bit trace events
from the eight graphics processing clusters, filter and compress them, and
pack them into 120-bit words. The top (``cocoa_trb``) tags the words, writes
up to four of them per trc_clk cycle into a 32 KB buffer of 16
``fakeram_256x64`` macros, and drains the buffer in order onto a 256-bit
valid/ready port. Software controls the unit over AHB-Lite.

The kit is ASAP7 and the main clock, trc_clk, runs at 1.125 GHz (889 ps). The
ports, registers and handshakes are specified in the interface document.

Throughput
==========

Each port accepts one event per src_clk cycle in bursts. The top sustains four
words written and two words drained per trc_clk cycle. The workload run of the
top testbench (``test=workload``) prints three figures, with two decimals:

.. list-table::
   :header-rows: 1

   * - figure
     - measured as
     - goal
   * - ``port_events_per_cycle``
     - events accepted per src_clk cycle, one port bursting hit events alone
     - 1.00
   * - ``write_words_per_cycle``
     - words written per trc_clk cycle, all eight ports backlogged
     - 4.00
   * - ``drain_words_per_cycle``
     - words per trc_clk cycle with ``drain_ready`` high and the buffer not
       empty, in stop mode
     - 2.00

In wrap mode, while a saturated writer overwrites lines that the drain has
not read, the drain sends 1.71 data words per cycle (section Wrap mode). The
gap lines that keep every loss visible take the rest of its two words per
cycle. We list this as a miss of the two drained words per cycle (design
review, DR-20).

Data formats
============

Source event
------------

An event on ``src_data[127:0]`` holds the event code in bits [127:112], the
48-bit address in bits [111:64] and the data in bits [63:0].

Filter
------

The partition has four match and mask pairs of 128 bits. Pair k matches an
event when ``((src_data ^ match_k) & mask_k) == 0``. A mask bit of 1 means
the bit is compared. An event is kept when any enabled pair matches. When no
pair is enabled, all events are kept.

Packets
-------

A packet is a bit string sent most significant bit first. It starts with a
3-bit kind code.

.. list-table::
   :header-rows: 1

   * - kind
     - name
     - layout after the kind
     - bits
   * - 0
     - padding
     - none (ends the word)
     - 3
   * - 1
     - sync
     - ``ts[55:0]``
     - 59
   * - 2
     - hit
     - ``ts_delta[7:0]``, ``code[15:0]``, history index [2:0], ``data[63:0]``
     - 94
   * - 3
     - delta16
     - ``ts_delta[7:0]``, ``code[15:0]``, signed address delta [15:0], ``data[63:0]``
     - 107
   * - 4
     - delta32
     - ``ts_delta[7:0]``, ``code[15:0]``, signed address delta [31:0], ``data[63:0]``
     - 123
   * - 5
     - full
     - ``ts_delta[7:0]``, ``code[15:0]``, ``addr[47:0]``, ``data[63:0]``
     - 139
   * - 6
     - reserved
     - never sent
     -
   * - 7
     - gap
     - only in the gap word that the top writes
     -

Address compression
-------------------

The partition keeps a history of eight addresses with valid bits. The compare
and the update sit in the same pipeline stage, which lets back-to-back events
see each other without a bypass.

* A hit sends the index of the matching valid entry and leaves the history
  unchanged.
* A miss sends the address minus the previous kept address (the address of
  the previous kept event, hit or miss) as a signed 16-bit value when it fits,
  else as a signed 32-bit value, else the full address. The address is then
  written at the write index, which advances by one.
* The difference is taken modulo 2^48 and read as a signed 48-bit value, as a
  48-bit subtractor gives it, and the decoder adds the delta modulo 2^48. A
  step from 0xFFFF_FFFF_0000 to 0x10 is therefore a 32-bit delta.
* The previous address is invalid after reset, after enable and after each
  sync. A sync empties the history. The event after it is sent as a full
  packet, its address is written into entry 0, and the next insert goes to
  entry 1.

Timestamp and sync
------------------

The 56-bit Gray timestamp from the ts_clk domain passes a two-flop
synchronizer, is converted to binary and registered in each src_clk cycle. A
new value is accepted only when two consecutive synchronized samples are
equal. Because the bit-to-bit skew of the bus is at most 700 ps, under one
src_clk period, a mixed sample never lasts two cycles. Any change of the
accepted value other than an increment by one is a timestamp restart, so a
jump forward counts as well as a decrease.

An event carries the time accepted in the cycle in which ``src_ready`` took
it. The ``ts_delta`` of a packet is that time minus the time of the previous
packet, in 8 bits. A sync packet carrying the event's time is sent
immediately before an event packet when any of these holds:

* it is the first kept event to pass the sync decision (edge 3 in section
  Port partition) after a src_clk cycle in which the port's enable was 0, or
  after a reset of either side of the partition,
* 255 event packets have been sent since the last sync (every 256th packet
  is a sync),
* the delta would not fit in 8 bits,
* the timestamp has restarted.

The event that follows a sync has ``ts_delta`` 0.

The first rule follows pipeline order, not the time at which an event was
accepted. An event that was inside the pipeline at a disable and is kept
gets a sync. Events accepted before a disable that stay stalled across the
disable and a new enable pass the decision in order, and the first kept one
of them takes the sync, not the first event accepted after the enable.

Words and packing
-----------------

A word has 120 bits. Bit 119 marks a word that starts with a sync packet.
Bits [118:0] carry the packet stream, with the first bit at 118, and a packet
may continue at bit 118 of the next, unmarked, word. The packer follows these
rules:

* The open word is closed, the rest padded with zeros, before each sync
  packet, and a sync therefore always starts a marked word.
* A kind code is never split. When fewer than three bits remain after a
  packet, the word is closed and emitted.
* A flush request or a disable sets a close mark, which enters the filter
  stage with its next load. Every event ahead of the mark belongs to the word
  that the mark closes, and the event that travels with the mark goes into
  the next word.
* The open word is also closed after 32 cycles (``IDLE_CLOSE_CYCLES``) in
  which the pipeline advanced without a kept event. Stalled cycles do not
  count.
* Zero, one or two words are emitted per cycle. The largest input of one
  cycle is a sync and a full packet (198 bits), and the residue is at most
  118 bits.

The top writes two whole-word markers, which a partition never sends.
Both have bit 119 set and zeros in bits [115:0].

.. list-table::
   :header-rows: 1

   * - marker
     - bits [118:116]
     - written for
   * - padding word
     - 0
     - a granted pop that returned no word, and the flush padding
   * - gap word
     - 7
     - the gap line in wrap mode (section Wrap mode)

Decoding
--------

The decoder of the reference model and of the testbenches works per source.

* Padding words are dropped before the sequence check.
* A gap word puts all sources into the skipping state, in which words are
  discarded up to the next marked word.
* A sequence break (a tag sequence other than the previous plus one, modulo
  32) puts that source into the skipping state.
* A marked word discards any unfinished packet and restarts decoding at its
  sync.
* Fewer than three bits left in a word are skipped, and kind 0 ends the word.

All sources start in the skipping state after a trc_clk reset.

Port partition
==============

The source side runs on src_clk at 1.2 GHz. Its pipeline has eight edges from
the pin to the FIFO.

.. list-table::
   :header-rows: 1

   * - edge
     - register
   * - 1
     - input skid register pair at the pins
   * - 2
     - filter
   * - 3
     - timestamp and sync decision
   * - 4
     - address compression
   * - 5
     - packet assembly, a left-aligned packet with its length
   * - 6
     - packer position
   * - 7
     - packer data
   * - 8
     - FIFO entry

Back-pressure is one registered pipeline enable, set from the FIFO room
check, which advances every stage together. ``src_ready`` is a flop of the
skid pair ANDed with the asynchronous output of the src_clk reset
synchronizer and with a retimed src_clk copy of ``trc_rst_n`` (section
Resets). Every other register uses a retimed reset. The latency from an
event to its word is not specified, and no test may depend on it.

While the port is disabled (its CTRL enable is 0), events are accepted and
dropped, and ``src_ready`` stays high while the pipeline advances. The
pipeline still waits for FIFO room, so a port disabled while its FIFO is full
and capture is off holds ``src_ready`` low once its input pair is full, until
the top pops its words again.

FIFO
----

The FIFO has two interleaved halves of ``FIFO_DEPTH/2`` entries. Word n goes
to half n mod 2, and the halves are read alternately. Each half has binary
and Gray pointers, and each pointer moves at most one step per clock even
when two words are written in one cycle. Without the halves, a burst of full
packets (139 bits, more than one word per event) would stall the port.

``FIFO_DEPTH`` is 16, the largest allowed (section Floorplan). It must
not fall below 14, because of the count loop. The room check counts the
words of a stalled cycle as written, so it is one word conservative in each
half.

The count loop is the time from the write of a word until its entry can
take the next word, for a port that is granted in every cycle. It runs
through these edges, the first of each clock up to one period after the
last edge of the other clock.

.. list-table::
   :header-rows: 1

   * - clock
     - edges
     - time
   * - trc_clk
     - two synchronizer stages, ``word_count``, the arbiter's count
       register, the eligible flag, the grant register, the pop register,
       the read pointer
     - 8 edges, 7 to 8 periods, 6.22 to 7.11 ns
   * - src_clk
     - two synchronizer stages, the advance register, the next write
     - 4 edges, 3 to 4 periods, 2.50 to 3.33 ns

The loop takes 8.72 to 10.45 ns, which is 9.8 to 11.8 trc_clk cycles. A
port granted in every cycle has one word in the loop per cycle, at most 12,
and with the conservative word of each half it needs 14 entries. At 16, two
entries are spare at the worst phase.

Read side
---------

The read side runs on trc_clk. The partition reports ``word_count``, the
number of words written into the FIFO as seen on trc_clk, modulo 64.

* It is advanced by the new words seen in the two synchronized half pointers.
* It counts from the end of the trc side's own restart. It never goes back,
  and it steps over the words dropped in a src restart.
* ``word_reset`` is high while the src side is in reset or realigning, and
  also during the trc side's own restart.

The top grants a port only while its count differs from the pops it has
granted, whatever the pipeline depth. The top decides each pop, and no word
waits after it leaves the read register. The pop timing is given in the
interface document, section Word interface.

Configuration crossing
----------------------

Register accesses arrive on ``cfg_*`` in the trc_clk domain and cross to
src_clk by a toggle request and acknowledge. The request data is held until
the acknowledge returns. The flush request crosses the same way on its own
toggle pair. ``cfg_flush_ack`` toggles three src_clk cycles after the FIFO
pointer update of the flush word, so ``word_count`` already includes that
word when the top sees the toggle.

Top
===

Buffer word and tag
-------------------

A buffer word has 128 bits, ``{tag[7:0], word[119:0]}``. The tag is
``{source[2:0], sequence[4:0]}``, with one sequence counter per source that
advances with each real word. A padding word for an empty pop carries the
source and the sequence that the next real word of that source will carry,
and does not advance it. Flush padding and gap words carry tag 8'h00.

Buffer addressing
-----------------

The word address has 11 bits (2048 words).

.. list-table::
   :header-rows: 1

   * - address bits
     - selects
   * - [1:0]
     - lane, and the bank within a group
   * - [2]
     - group (0 is group A with banks 0 to 3, 1 is group B with banks 4 to 7)
   * - [10:3]
     - row of the macros

Bank b = {group, lane} is a pair of macros. The low macro holds bits [63:0]
of the buffer word and the high macro bits [127:64]. A line is address
[10:2], the four words of one group at one row. There are 512 lines, even
lines in group A and odd lines in group B.

Group alternation
-----------------

A free-running phase flop alternates the groups. In phase 0 the writer owns
group A and the drain owns group B, in phase 1 the reverse. Every bank does at
most one access per cycle.

Write arbiter
-------------

The arbiter grants up to four of the eight ports per cycle, one grant per
port, and only while CTRL.capture is 1, during a flush as well. Grant k of a
cycle gets address wp + k at any alignment of the write pointer wp. A bank
input register holds its word until the next cycle in which the writer owns
its group, which is at most one cycle. Two consecutive grant cycles cover at
most eight consecutive addresses, so a held word never meets the next
cycle's word for the same bank.

Each port's ``word_count`` and ``word_reset`` are registered beside the
arbiter before any logic uses them, because the wire from the partitions
takes a large part of the cycle (section Timing budgets). With the
eligibility logic behind that wire, top-route-5 missed setup by 41.3 ps at
SS. The two are registered together, so the arbiter sees each pair exactly
as the partition sent it, one cycle late. The count copy has no reset, and
the reset flag copy is set in a trc_clk reset. Below, the count and the
reset flag of a port are these registered copies.

Eligibility is a flag per port, registered from the counts of the previous
cycle, so no grant feeds back within a cycle.

* The outstanding words of a port are ``(count - granted) mod 64``, where
  granted counts the pops granted before the cycle.
* A port is eligible with two or more words outstanding, or with one word if
  it was not eligible in the previous cycle.
* A port is never granted without an outstanding word, and a port down to
  its last word is granted at most every other cycle.
* The count is one cycle older than ``word_count``. A word leaves the FIFO
  only by a pop, which granted already holds, or by a realignment, which
  raises ``word_reset``. A late count can therefore hide words that the FIFO
  holds but never shows a word that it does not, and the granted count is
  the only record of grants in flight.
* A port is not eligible in the cycle after one in which its reset flag is
  high. While the flag is high, its granted count takes the count. When the
  flag falls, granted equals ``word_count`` of the last cycle of
  ``word_reset``, which counts exactly the words up to the realigned read
  pointer.

For a source reset, let r be the first cycle with ``word_reset`` high and e
the first cycle with it low again. The reset flag is high from r + 1 to e.
Grants to the port can therefore still leave in cycles r and r + 1, none
leaves from r + 2 to e + 1, and the first grant after the reset is in cycle
e + 2. An assertion in the arbiter checks the gap.

We do not mask the grant with the current reset flag, although that would
save the grant of r + 1. The grant count and the slot order come from the
registered eligible flags, and a mask would have to reach them as well,
which puts the count of eligible ports back into the pointer loop. The
grant of r + 1 costs one padding word.

A pop that reaches the partition's read side while it is stopped returns no
word, and the lanes write a padding word in its slot. The partition
registers ``word_reset`` from the stopped state of its read side, so the
read side stops in cycle r - 1 and runs again from e - 1. A grant of cycle g
reaches it in cycle g + 2.

* Exactly the grants of cycles r - 3 to r + 1 return padding, at most five
  per port and source reset. All other grants return a word.
* At the minimum reset lengths ``word_reset`` lasts at least 14 cycles, so
  all five pops find the read side stopped.
* After a shorter src reset ``word_reset`` still lasts at least four cycles.
  The pop of r + 1 may then find the read side running, but the realigned
  FIFO holds no word until the src side has restarted and written again.

The count register adds one cycle between a word's arrival in the FIFO and
its grant. It lies ahead of the grant, so the write pipeline below and the
interface document's bound of two cycles from eligible to granted do not
depend on it.

A port is granted at most once per cycle and the buffer takes four words per
cycle. The table gives the rates with free space for the event packets
alone. A hit event is 94 bits and offers 94 / 119 x 1.2 / 1.125 = 0.84 words
per trc_clk cycle, and a full-address event offers 139 / 119 x 1.2 / 1.125 =
1.25. In a hit burst, the sync packet of every 256th event, the word closed
ahead of it and the history refills add about 1 to 2%, and one port then
writes 0.85 words per cycle (top testbench, test=workload). These additions
change none of the conclusions below.

.. list-table::
   :header-rows: 1

   * - ports bursting
     - hit events, words per cycle
     - full-address events, words per cycle
   * - 1
     - 0.84
     - 1.00
   * - 2
     - 1.69
     - 2.00
   * - 4
     - 3.37
     - 4.00
   * - 8
     - 4.00
     - 4.00

A port granted in every cycle has two words outstanding at each decision,
the one granted in that cycle and the one counted in it, so the rule for the
last word costs it nothing. A port bursting hit events now and then falls to
one word and waits one extra cycle, which its FIFO absorbs. Eight
backlogged ports at half a word per cycle each have about 6 words in the
count loop and at least 8 outstanding, so all eight stay eligible and four
are granted in every cycle.

Priority runs upward from a start port and wraps. The start moves past the
last port in the grant register, one cycle late, so even and odd cycles form
two interleaved round-robin sequences. This keeps the start out of the
single-cycle loop.

The pointer update (add the grant count, wrap, check against the drain
pointer) is the single-cycle loop of the design. We compute the next pointer
for zero to four grants in parallel and select one at the end of the cycle.

The committed pointer is the write pointer delayed by ``COMMIT_DELAY`` =
``POP_TO_LANDING`` + 3 = 6 cycles. By then the last word of a grant is in the
SRAM, even when it waits for its group (E7 below). The drain reads only
complete lines below the committed pointer.

Write pipeline
--------------

Edges are counted from the grant register (E0).

.. list-table::
   :header-rows: 1

   * - edge
     - register
   * - E1
     - pop register at the partition pin (``word_pop``)
   * - E2
     - FIFO read register in the partition (``word_valid``, ``word_data``)
   * - E3
     - landing register in the top, per port
   * - E4
     - lane register with tag, address and word
   * - E5
     - bank input register beside the macros
   * - E6
     - SRAM write, or E7 when the word waits one cycle for its group

A word takes four or five cycles from the FIFO read register to its SRAM
write, against the limit of five, which an assertion checks on every granted
slot. The grant-to-landing latency is the package parameter
``POP_TO_LANDING`` (3). A granted pop that returns no word becomes a padding
word at E4, written into its reserved slot.

Stop mode
---------

In stop mode the free space is 2048 - (wp - 4 x drain line pointer) words,
and the grant count is limited to it. The limit is computed from the previous
cycle's pointers, so a line that the drain has just read becomes free one
cycle later. At full the writer stalls, the FIFOs fill and the ports
back-pressure their clusters.

Wrap mode
---------

In wrap mode the writer never stalls and the grant count is not limited by
free space. The guard keeps the drain's next line in the group that the
drain owns in the next cycle, so a saturated writer cannot lock the drain
out.

* Let L be the line of the last word granted in cycle c and D the drain's
  next line after that cycle's read, in 10-bit arithmetic.
* When a cycle with one or more grants makes L - D 512 or more, D is pushed
  to L - 511 if L[0] equals the phase of cycle c, and to L - 510 otherwise.
* The guard is therefore one or two lines. Measured from L, or from L + 1
  when L[0] equals the phase of cycle c + 1, the distance is exactly 511
  lines, which is odd, and D[0] equals the phase of cycle c + 1. A fixed 511
  from L would lock the drain out whenever a saturated writer runs in the
  other parity.
* An assertion checks both after every push.
* One cycle after the push, the lost flag is set and the one or two pushed
  lines are added to LOST_LINES.

A skipped line is one that a push moves the drain line past. The top counts
the lines skipped since the last gap line, and the count saturates at 8.
While it is 8 no line is read, and the drain sends exactly one gap line of
four gap words (tag 0, two beats) in the next cycle with CTRL.drain at 1
and beat credit for two beats, whatever the phase. Only the gap line and a
trc_clk reset clear the count. A line read, CLEAR and a change of mode leave
it. The count takes a push in the cycle after it, so a read never overtakes
a gap that the last push made necessary. A gap line decided in cycle g
follows every line read before g and precedes every line read after it. The
push of cycle g - 1 counts toward it and the push of cycle g toward the next
one. An assertion counts the skipped lines from the drain line's own moves
and checks that no line is read with 8 or more of them since the last gap
line.

The count bounds the loss of every source. Take two words of one source that
the drain sends with no gap line between them. Each line between them was
either read, and then holds no word of the source, or skipped since the last
gap line. That is at most 7 lines of four words, so the source lost at most
28 words, and the 5-bit sequence shows any loss.

Gap lines take drain slots only while lines are skipped, that is in wrap mode
while the writer overwrites lines that the drain has not read. A saturated
writer fills one line per cycle, and the drain has a slot for half a line per
cycle. When the drain reads d lines per cycle, at most (1 - d) / 8 gap lines
are sent, so d is at least 3/7 and the drain sends at least 1.71 data words
per cycle. The port still moves two words per cycle, and one line slot in 7
carries gap words. In stop mode, and in wrap mode without overwrite, no line
is skipped and the drain sends two data words per cycle.

Drain
-----

The drain reads a whole line (512 bits) in a cycle in which it owns the
line's group. Beat 0 of a line carries words 0 and 1, beat 1 words 2 and 3,
with the lower word in bits [127:0]. The drain reads line dl in cycle m when
all of these hold:

* CTRL.drain is 1 and no gap line is pending,
* dl is not the line of the committed pointer,
* dl[0] equals the phase of cycle m,
* the beat credit allows two more beats.

The credit is ``DRAIN_CREDIT_BEATS`` (7). In steady state the drain reads two
lines in consecutive cycles and then waits two, and it takes the second line
with five beats still unsent. The seven beats of room are the two-line
holding register (four beats), a two-beat skid buffer and the port register.
``drain_ready`` reaches only the port register enable, its valid flag and
the skid count and pointers. The drain sustains two words per cycle, of
which gap words take up to one line slot in 7 in wrap mode under overwrite.

.. list-table::
   :header-rows: 1

   * - edge
     - drain pipeline
   * - E0
     - line address register
   * - E1
     - SRAM read (``rd_out`` 218 ps after the clock, 240 ps with the 10% derate
       of the typical-only view)
   * - E2
     - two-line holding register at the east end
   * - E3
     - port register (``drain_valid``, ``drain_data``), or E4 when the beat
       passes through the skid buffer

The first beat of a line reaches the port at most four cycles after the line
address register, against the limit of five. The assertion of that limit
applies only when ``drain_ready`` was high in all five cycles, because under
back-pressure there is no bound.

Flush
-----

A flush is started by a write of 1 to FLUSH and finishes when every word that
a partition held when it saw the request is in the buffer and drainable.
Events still in the partition's input stages when the request arrives may
land after the padding, because the close mark travels down the pipeline.

#. A FLUSH write while no flush runs sets flush busy, clears flush done and
   toggles ``cfg_flush_req`` to all eight ports.
#. Each port closes its open word, writes it into the FIFO and toggles
   ``cfg_flush_ack``.
#. The top records each port's count in the cycle in which its acknowledge
   toggles, and the port is done when its granted count equals that record.
   The flush registers ``cfg_flush_ack`` at the same edge as the arbiter's
   count and reset copies (section Write arbiter), and the sequence uses
   only these copies. The record is therefore ``word_count`` of the toggle cycle at the
   pins, which already includes the flush word (section Configuration
   crossing). Only the clear of ``cfg_flush_req`` in a trc_clk reset reads
   ``word_reset`` at the pins, because it must wait until the partition
   itself is in reset.
#. When all ports are done and capture is 1, one cycle grants only padding
   slots up to the end of the open line (padding words with tag 0, none when
   the pointer is at a line boundary).
#. The target is the write pointer after that cycle. Flush done is set and
   flush busy cleared when the committed pointer equals the target.

A port also counts as done in every cycle of the flush, from the cycle of
the FLUSH write on, in which its reset flag is high. The rule is on the
level and not on the rising edge, because a port whose reset begins close to
the FLUSH write drops the request and never acknowledges, and its flag may
already be high in the cycle of the write. A port whose flag rises in cycle
r + 1 (r as in section Write arbiter) is done from cycle r + 2, and the
padding cycle is r + 4 at the earliest. The grant of r + 1 has moved the
write pointer by then, so its slot lies below the target.

Traffic may continue during a flush. A flush makes progress only while
capture is 1, because the grants and the padding both wait for it, so a
flush never finishes while capture is 0.

Control and timestamp
---------------------

The AHB-Lite slave, its wait states and both register maps are specified in
the interface document, sections AHB-Lite slave, Top registers and Partition
registers. Configuration and control writes cross to trc_clk by handshake
with held data, and ``hreadyout`` stays low until the final destination has
acknowledged the access. Status crosses back as a handshaked snapshot.

The control unit registers each port's ``cfg_ack`` and ``word_reset``, and
the read data of the active port, before any logic uses them, because the
wire from the far partitions takes most of the top's share of the cycle.
With the access decode and the answer logic behind that wire, 65 endpoints
of the control unit missed setup at SS in top-route-5, by up to 24.7 ps from
``u_port7/word_reset`` and 21.9 ps from ``u_port7/cfg_ack``. The copies load
at every edge and have no reset, so the control unit sees these outputs one
cycle late. Below, the acknowledge, the read data and the reset flag of a
port are these copies.

The control unit decides an access in the trc_clk cycle in which its request
leaves the two-flop synchronizer, and "decided at edge n" means in the cycle
that starts at edge n. A top register access is answered in that cycle. A
partition access gets ERROR if the port's reset flag is high and is
forwarded otherwise.

* The control unit takes an acknowledge as a change of level between two
  cycles, and the answer takes the read data of the cycle that shows the
  change. A partition loads ``cfg_rdata`` at the edge that toggles
  ``cfg_ack``, and both copies load at the next edge, which keeps the read
  data with its acknowledge.
* The handshake waits for the acknowledge however long it takes, and the
  request data is held until the answer. The copies add one trc_clk edge to
  each partition access, and the resulting data phase is given in the
  interface document, section AHB-Lite slave.
* A partition never shows a new ``cfg_ack`` in a cycle with ``word_reset``
  high, and the copies keep that order because both are one cycle late. A
  forwarded access that meets a source reset ends with its acknowledge if
  the acknowledge shows first, and with ERROR once the reset flag is high.
* An access is forwarded only while the reset flag is low. Because the flag
  is one cycle late, a request can still leave in the first two cycles of
  ``word_reset``. It reaches the partition's pin register at the latest in
  the third cycle, while the partition's trc side is still stopped, because
  ``word_reset`` lasts at least four cycles after any src reset. The
  partition drops the request and the access ends with ERROR. After
  ``word_reset`` falls, an access is forwarded when it is decided in the
  second cycle with ``word_reset`` low or later, and one decided earlier
  gets ERROR without effect. The reset table in section Resets gives these
  edges for each reset.
* In a trc_clk reset, ``cfg_req`` of a port is cleared at the edge after its
  reset flag shows high, and the held request data once all eight flags do.
  ``word_reset`` rises at trc edge 4 after ``trc_rst_n`` falls (3 to 5 when
  the partition's reset synchronizer resolves one edge apart from the
  top's), so ``cfg_req`` clears at edge 6 (5 to 7) and the held data at
  edge 7 at the latest. A port already in src reset clears at edge 3. The
  copies have no reset, because ``cfg_req`` may only be cleared once the
  partition's ``word_reset`` shows that it is in reset too (section Resets).

The acknowledge and reset copies sit beside the control unit. The read data
passes two 4:1 multiplexers, each followed by one 32-bit copy. The one for
ports 0, 1, 4 and 5 sits beside the control unit, and the one for ports 2,
3, 6 and 7 east of the arbiter, so the spine cut still carries one 32-bit
read bus (section Spine cut). Both select the active port, which loads at
the edge that forwards an access and holds until its answer. The port's
``cfg_ack`` cannot change before the request has been to src_clk and back,
so in the cycle of the acknowledge the copy holds the active port's read
data, as a copy of every port would. We keep the multiplexers ahead of the
copies because this saves 192 of 256 read data flops at a cost of one
multiplexer in a path with margin (below), and the copies add 80 flops in
all (8 + 64 + 8).

An assertion in the control unit checks that an acknowledge shows only while
its own access waits, and never in the first cycle of the wait, when the
read data copy may still hold the previous port's data. An access that the
top has already answered and that a partition still performs also fails it,
unless the top is by then waiting on a new access to the same port.

From partition 7's inward pins to the west edge of the control unit's strip
is about 510 um of wire. At the figures of section Timing budgets the
acknowledge and reset copies need (357 + 25) x 1.05 = 401 ps of the top's
445 ps, for wire and setup. Partition 7's read data has about 220 um to the
east multiplexer, (154 + 60 + 25) x 1.05 = 251 ps with the multiplexer, and
ports 1 and 5 have about 225 um to the west one, 255 ps. If the east copy
were placed beside the control unit instead, that path would take about
(336 + 60 + 25) x 1.05 = 442 ps, which leaves no margin, so its place is
checked in the next layout. The select runs from the active port register to
the east multiplexer, a path inside the top with the whole cycle, about
(50 + 210 + 60 + 25) x 1.05 = 362 ps of 862 ps. The logic behind the copies
starts from a local register with the whole cycle. On top-route-5 that logic
took 0.30 ns from the last repeater of the ``word_reset`` wire to the held
data.

The arbiter keeps its own copies of ``word_count`` and ``word_reset``
(section Write arbiter), and the flush registers ``cfg_flush_ack`` at the
same edge and works from those copies (section Flush). The control unit's
copies are separate from them. The drain uses no partition output.

The timestamp is a 56-bit binary counter on the muxed ts_clk, reset by
``ts_rst_n``. Its Gray register fans out to the eight partitions and to the
hclk domain.

Clocks, resets and crossings
============================

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - mux
   * - ``trc_clk``
     - 889 ps
     - chip clock generator, southwest corner
     - in the top, where it enters
   * - ``src_clk0`` to ``src_clk7``
     - 833 ps
     - its cluster
     - in the partition
   * - ``hclk``
     - 2 ns
     - fabric
     - in the top
   * - ``ts_clk``
     - 10 ns
     - die time base
     - in the top
   * - ``scan_clk``
     - 10 ns
     - tester, shift only
     -

All clocks are asynchronous to each other. Each mux is a ``trb_clock_mux``
(an AO22, because the kit has no mux cell) that selects ``scan_clk`` when
``test_mode`` is high. The partition's ``trc_clk`` pin takes the output of the
top's trc_clk mux, and scan_clk thus reaches the partition's trc_clk tree
without a second mux in the insertion path.

Only these periods are supported. The minimum reset lengths, the FIFO count
loop and the two-sample timestamp check are derived from them (sections
Minimum reset lengths, FIFO and Timestamp and sync), so no other frequency or
ratio between the clocks is specified or verified.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - crossing
     - from, to
     - scheme
     - constraint
   * - FIFO pointers
     - src_clk and trc_clk, both ways, in each partition
     - Gray, two-flop synchronizer
     - max delay 600 ps, latency ignored
   * - FIFO words
     - src_clk to trc_clk
     - qualified by the synchronized write pointer
     - max delay 889 ps
   * - configuration and flush
     - trc_clk to src_clk and back
     - toggle handshake, held data
     - max delay 833 ps on held data
   * - control and status
     - hclk and trc_clk, both ways
     - toggle handshake, held data
     - max delay of the destination period
   * - timestamp
     - ts_clk to each src_clk and to hclk
     - Gray, two-flop synchronizer, two equal samples
     - 500 ps in the top plus 150 ps in the partition
   * - reset flags
     - each domain to the far side of its crossings
     - two-flop synchronizer, acknowledge back
     - max delay of the destination period
   * - resets
     - each reset pin
     - reset synchronizer, and in each partition a second one for
       ``trc_rst_n`` on src_clk
     - max delay of one cycle of the synchronizer's clock to its
       asynchronous stages, latency ignored

Each crossing bound is a ``set_max_delay -ignore_clock_latency`` with
``set_false_path -hold``. The Gray buses have a bit-to-bit skew limit of
700 ps. We keep it as the data-path bound plus the launch register's local
skew (30 ps), which is 630 ps for the FIFO pointers and 680 ps for the
timestamp (500 + 150 + 30). No scan chain ends on a synchronizer's first
stage.

Resets
------

The reset pins are active low with asynchronous assertion. Each domain has a
``trb_reset_sync``. Its asynchronous output ``rst_async_n`` asserts with the
pin and releases at the second clock edge after the pin rises. Two of these
outputs drive logic. That of ``src_rst_n`` gates ``src_ready`` in each
partition, and that of ``hresetn`` gates ``hreadyout`` in the top. Every
other one loads only its own retiming flop. The retimed output ``rst_n``
follows two plain flops later and drives all synchronous resets and crossing
freezes, so all bits of a multi-bit register see the reset at the same edge.
Registers therefore clear at the third edge after the pin falls and run from
the fifth edge after it rises. No other flop has an asynchronous reset,
because no ASAP7 scan flop has one.

A reset of one domain alone never changes a crossing's Gray pointer or held
data. Those registers freeze and are cleared only while both domains of the
crossing are in reset, as seen through the synchronized reset flags. The
reset side raises a flag, which the far side synchronizes. The far side
realigns (a read pointer takes the frozen write pointer, a pending request is
dropped) and answers with a synchronized acknowledge. The reset side keeps
its flag until it has left reset and the acknowledge has arrived, drops it,
and runs once the acknowledge has dropped too. Its port stays not ready for
the whole sequence, and no port accepts a transfer while the logic behind it
is in reset. Because the flag is held until the far side answers, a reset
pulse of a single cycle runs the whole restart.

Three more rules apply in the partition.

* A trc restart also empties the src pipeline and forces a sync before the
  next event.
* When both sides restart but their overlap is too short to clear the
  crossing (under two trc_clk cycles), only the trc side copies pointers and
  the src side keeps its own.
* A trace reset also stops the source port, through a src_clk copy of the
  reset. The partition synchronizes ``trc_rst_n`` into src_clk as well
  (``u_src_trc_reset_sync``, a ``trb_reset_sync``). Its retimed output
  ``src_trc_reset_n`` is the third input of the ``src_ready`` gate and also
  gates the acceptance of the input pair, so the pair takes an event exactly
  at the edges that carry a transfer. The copy resets no register. The
  restart still empties the src side, and it alone decides when
  ``src_ready`` rises again.

As in the edge table below, src edge 1 is the first src_clk edge at the
partition's pins after ``trc_rst_n`` falls there. The copy falls at src edge
2, so
``src_ready`` is low after edge 2 and the pair accepts nothing from edge 3
on. Edges 1 and 2 can still carry a transfer, and so can edge 3 when the
first retiming flop resolves late. Edge 2 comes at most 2 x 0.833 = 1.67 ns
after the fall and edge 3 at most 3 x 0.833 = 2.50 ns after it. The fall
reaches a partition's pin at most 889 ps after the top's pin (section Timing
budgets), so at the top's pins the window closes within 2.56 ns, or 3.39 ns
with the late edge. The interface document rounds these to 2.5 ns and
3.4 ns. The count from the pin holds because the fall reaches the first
retiming flop before the src_clk edge that enters the partition with it
(section Partition ports). That flop's clock lags the pin by the src_clk
insertion, so an edge up to about 100 ps before the fall at the pin may
already take it, and the window then closes one edge earlier. EVENTS counts
the transfers either way.

This is as close as a synchronous port can come to the rule that no port
accepts a transfer while the logic behind it is in reset. ``src_ready`` can
change only after a src_clk edge, and the reset must pass two flops, as
every reset of the design does, before the port and EVENTS may use it
(design review, DR-15). The first of them takes the fall at edge 1 and the
second passes it on at edge 2, so edge 2 is the earliest edge after which a
synchronized flop can hold ``src_ready`` low. In the RTL the trace registers
clear at trc edge 3, at least 2 x 0.889 = 1.78 ns after the fall, and edge 2
comes before that, so the transfers of edges 1 and 2 are accepted before the
logic behind the port is in reset. A late edge 3 can come after it. Each of
these events enters the pipeline like an earlier one and is dropped by the
restart with every event not yet popped. None of them reaches the buffer or
is counted in ``word_count``. In a trace reset alone ``src_ready`` comes
only from the ready flop and the copy, so it is a plain src_clk output, and
the cluster, which does not drive ``trc_rst_n``, sees no asynchronous edge
from it.

We do not gate ``src_ready`` with the asynchronous output of the copy,
although that would stop the port within a few hundred picoseconds. The
cluster times ``src_ready`` as a src_clk output and keeps running in a trace
reset, so a fall at any point of its cycle could reach its flops that use
ready at different times, the fault of DR-15 moved into the cluster (design
review, DR-23). Nor do we stop the port through the restart flag alone,
which would stop it only at src edges 5 to 7.

The copy freezes nothing. Until the restart flag arrives, the source side
keeps filtering and writing words into the FIFO. The ready flop of the pair
then falls, the src pipeline is emptied and the write pointers are
realigned at src edges 5 to 7 (up to 9 when both synchronizers resolve
late). Every event that the top has not popped is dropped, whether it was
transferred in the window or before. Counting needs no further logic.

* EVENTS counts every transfer, those of the window too, and nothing else.
* KEPT counts the kept events that leave the filter stage, so it never
  counts an event that was not transferred. It misses the kept events that
  the restart finds in the input pair or the filter stage, at most 3 for
  each trace reset. It misses none when the pipeline has advanced at every
  src_clk edge from the fall to the restart.
* The data registers of the pair still load ``src_data`` whenever the ready
  flop is high, as before, because only the valid bits decide what the pair
  holds.

On release the copy rises at src edge 4 after the pin rises (edge 5 when
late) and opens the gate. The ready flop is low by then, because the restart
took it low at edge 5 to 7 after the fall and holds it low until the trace
side has answered, provided the pin was low for 4.4 ns (section Minimum
reset lengths). The ready flop rises at edges 7 to 9 after the pin rises (up
to 11 when late), so ``src_ready`` rises only where the restart lets it. An
assertion in ``trb_port`` checks in every run that the ready flop is low in
the first cycle in which the copy is high.

The configuration and flush toggles are the exception, because both ends of
each pair sit in one partition's crossing but the request end is a top
register on trc_clk. Both ends take a toggle as a change of level and never
compare a request with its acknowledge.

* The top toggles ``cfg_req`` once for each access that it forwards and
  ``cfg_flush_req`` once for each flush, and never writes either from an
  acknowledge.
* The partition's trc side takes a change of its request pin as a request
  only while it runs and no access is open, and drops any other change. It
  toggles ``cfg_ack`` or ``cfg_flush_ack`` once for each request that its src
  side performed, and an acknowledge that arrives during a restart is
  dropped.
* A src_clk reset drops a pending request. A request toggle and its
  acknowledge may then differ, which is harmless because neither end compares
  them.
* A trc_clk reset clears ``cfg_req`` and ``cfg_flush_req`` in the top once
  the partition's ``word_reset`` shows that it is in reset too, and the
  acknowledges in the partition, so afterwards both ends of each pair are 0.
  The src side sees the trc_clk reset flag two src_clk cycles before the
  cleared request can reach it, ignores the request toggles while the flag is
  high, and sets its acknowledge toggles to zero when it realigns.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - the far side meanwhile
   * - ``src_rst_nN``
     - partition N's src side: pipeline, packer, history, timestamp accept
       logic and configuration (the port is disabled)
     - The partition's trc side drops the words not yet popped and any
       pending request, ``word_count`` steps over the dropped words and
       ``word_reset`` is high. The top grants the port nothing after the
       second cycle, its granted count follows ``word_count`` one cycle late,
       accesses to the port get ERROR and a running flush counts the port as
       done.
   * - ``trc_rst_n``
     - the top's trc_clk logic (arbiter, pointers, sequences, lanes, drain,
       flush, CTRL) and the read side of each partition
     - Each src side drops ``src_ready`` at the second src_clk edge and
       holds it low, empties its pipeline, drops its unread words (its write
       pointers take the frozen read pointers), keeps its configuration and
       restarts its stream with a sync. The AHB slave answers accesses that
       need trc_clk with ERROR once hclk sees the reset.
   * - ``hresetn``
     - the AHB slave and its side of the control crossing
     - The trc side drops any request that it has not performed when it sees
       the flag. Capture, drain and the partitions keep running.
   * - ``ts_rst_n``
     - the timestamp counter and its Gray register, whose value jumps to 0
     - Each receiver sees a change other than an increment, treats it as a
       restart and sends a sync before its next event.

The edges below are counted from the pin event in the clock given in
brackets, at the partition's pins for partition logic, with all clocks
running and no synchronizer resolving late. A signal named at edge n takes
its new value at that edge. Where a count passes from one clock to another,
it depends on the phase between the clocks, and the table gives its range
over all phases.

.. list-table::
   :header-rows: 1

   * - reset
     - while low
     - after release
   * - ``src_rst_nN`` alone
     - ``src_ready`` low at once. src registers clear at edge 3 [src], where
       the src side of each crossing freezes. ``word_reset`` high, unread
       words and pending requests dropped at edges 4 to 6 [trc].
     - ``word_reset`` low at edges 6 to 8 [trc], ``src_ready`` high at edge
       11 or 12 [src]. Partition accesses decided after the edge at which
       ``word_reset`` falls are forwarded, and those decided up to that edge
       get ERROR without effect.
   * - ``trc_rst_n`` alone
     - The src_clk copy of the reset and ``src_ready`` fall at edge 2 [src],
       so edges 1 and 2 are the last that can carry a transfer. Top and
       partition trc registers clear at edge 3, ``word_reset`` rises at edge
       4 [trc]. The ready flop of the skid pair falls, the src pipeline is
       emptied and the write pointers are realigned at edges 5 to 7 [src].
       Accesses get ERROR at most 3 hclk edges after edge 3 [trc].
     - Logic runs from edge 5 [trc]. The src_clk copy rises at edge 4 [src]
       and opens the ``src_ready`` gate. ``src_ready`` high at edges 7 to 9
       [src], ``word_reset`` low at edges 10 to 11 [trc]. Accesses are
       accepted 2 to 3 hclk edges after trc edge 5 and get ERROR until then.
       An accepted partition access is forwarded if it is decided after the
       edge at which ``word_reset`` falls, and gets ERROR without effect if
       it is decided up to that edge.
   * - ``src_rst_nN`` and ``trc_rst_n`` together
     - Crossing registers clear when the overlap lasts at least 2 trc_clk
       cycles.
     - After a common reset of 40 cycles, ``word_reset`` low at edges 12 to
       14 [trc] and ``src_ready`` high at edges 13 to 15 [src].
   * - ``hresetn``
     - ``hreadyout`` high at once, hclk registers clear and ``hresp`` is
       OKAY from edge 3 [hclk].
     - ``hreadyout`` forced high until edge 2 [hclk], and from then on low
       only in the data phase of a transfer that the slave has taken. A
       transfer taken while the pin is low or at edge 1 ends at the next
       edge with OKAY and ``hrdata`` 0, and is not performed. One taken at
       edge 2, 3 or 4 waits and is served from edge 5 as if taken there. The
       slave runs from edge 5, and a remote access then also waits until its
       request and acknowledge toggles agree.
   * - ``ts_rst_n``
     - The counter and the Gray register clear at edge 3 [ts].
     - The count runs from edge 5 [ts].

While the retimed reset holds the state machine, the slave keeps an address
phase taken at any edge in a register until its data phase ends (``hready``
high) or the state machine takes it at edge 5. The kept address phase holds
``hreadyout`` low once the reset stops forcing it high at edge 2. The first
hclk cycle after ``hresetn`` rises is therefore the only cycle after release
that loses a transfer, and the integration notes, section Resets, forbid a
transfer in it.

The top and the partitions synchronize ``trc_rst_n`` separately and may
leave reset one trc_clk cycle apart. This is harmless, because no grant is
possible before ``word_count`` rises, and that needs the realignment sequence
of the partition first.

Minimum reset lengths
---------------------

A reset must last until its own registers are cleared and, where a far side
must see it, until that side has. The partition's own restart needs no
minimum, because its flag is held until the far side answers. The
``src_ready`` gate of a trace reset does, because it must not open before
the restart has taken the ready flop low (section Resets). The top's
figures follow from the reset timing above. The specified minimum is an
upper bound with margin on that need, and the reset runs of both testbenches
(``test=reset_min``) apply each reset at exactly the specified length.

.. list-table::
   :header-rows: 1

   * - reset
     - what must happen while it is low
     - need
     - minimum
   * - ``src_rst_nN``
     - nothing beyond the asynchronous assertion
     - none
     - 11 ns (13 src_clk cycles)
   * - ``trc_rst_n``
     - top registers clear (2 trc_clk), hclk sees the reset (4 hclk), and
       each partition's ready flop falls before the src_clk copy opens the
       ``src_ready`` gate. The flop falls at most 4 trc_clk and 4 src_clk
       cycles after the pin falls, when both synchronizers resolve late
       (6.89 ns), and the gate opens more than 3 src_clk cycles after the
       pin rises (2.50 ns).
     - 2 x 0.889 + 4 x 2.0 = 9.8 ns, above 6.89 - 2.50 = 4.4 ns
     - 17 ns
   * - ``hresetn``
     - hclk registers clear (3 hclk)
     - 6 ns
     - 19 ns
   * - ``ts_rst_n``
     - counter and Gray register clear (3 ts_clk)
     - 30 ns
     - 50 ns
   * - all together (power-on)
     - every reset's own need, and 4 trc_clk cycles of overlap for the
       crossings to clear from an unknown state (3.6 ns)
     - 30 ns
     - 50 ns, all pins low together

Later resets may overlap for any length. An overlap of two trc_clk cycles or
more clears the crossing between the two domains, and a shorter one is
handled by the rule that only the trc side copies pointers.

Timing budgets
==============

Setup uncertainty is 3% of each period and hold uncertainty is 8 ps. OCV is
5% on cells and nets, and the SRAM views carry 10% because they are typical
only. Port budgets count from the mean clock arrival at the port registers,
and the registers on one port's paths sit within 30 ps of that mean.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
     - left inside (period less delay and uncertainty)
   * - ``src_valid``\ N, ``src_data``\ N
     - ``src_clk``\ N
     - 375 ps
     -
     - 833 - 375 - 25 = 433 ps
   * - ``src_ready``\ N
     - ``src_clk``\ N
     -
     - 375 ps
     - 433 ps
   * - ``drain_valid``, ``drain_data``
     - ``trc_clk``
     -
     - 445 ps
     - 889 - 445 - 27 = 417 ps
   * - ``drain_ready``
     - ``trc_clk``
     - 355 ps
     -
     - 889 - 355 - 27 = 507 ps
   * - AHB inputs
     - ``hclk``
     - 1.1 ns
     -
     - 2000 - 1100 - 60 = 840 ps
   * - AHB outputs
     - ``hclk``
     -
     - 1.1 ns
     - 840 ps

The minimum input and output delays are 0. Both source paths are registered
at the partition's outward edge, and the drain registers sit beside the east
edge. Each of these paths has a flop, a pin buffer and a few microns of
wire.

``src_ready`` also has an asynchronous path from ``src_rst_nN`` through the
reset synchronizer's clear and the AND gate. We bound it at 300 ps, pin to
pin (clear arc about 60 ps, AND 20 ps, two port buffers and wire about 70 ps,
with derate about 160 ps). A src_clk edge that comes less than 300 ps after
``src_rst_nN`` falls may still see ``src_ready`` high, and its event is
dropped with the pipeline.

``trc_rst_n`` has no path to ``src_ready``\ N. Each partition stops its
source port from a src_clk flop (section Resets), so in a trace reset
``src_ready``\ N stays a src_clk output within the output delay above. The
top's part of the window of section Resets is its bound from the
``trc_rst_n`` pin to each partition's ``trc_rst_n`` pin, 889 ps, one trc_clk
cycle.

Partition ports
---------------

The top's part of a source path is one buffer in the 5 um edge strip and
under 10 um of wire, which we budget at 30 ps with derate. The partition's
source budgets are the top's plus that share.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - external delay at the partition pin
     - derivation
   * - ``src_valid``, ``src_data``
     - ``src_clk``
     - input 405 ps
     - 375 + 30
   * - ``src_ready``
     - ``src_clk``
     - output 405 ps
     - 375 + 30
   * - ``word_pop``, ``cfg_req``, ``cfg_write``, ``cfg_addr``,
       ``cfg_wdata``, ``cfg_flush_req``
     - ``trc_clk``
     - input 445 ps
     - half the period for the top's spine wires
   * - ``word_valid``, ``word_data``, ``word_count``, ``word_reset``,
       ``cfg_ack``, ``cfg_rdata``, ``cfg_flush_ack``
     - ``trc_clk``
     - output 445 ps
     - half the period
   * - ``ts_gray``
     - asynchronous
     - 150 ps pin to first synchronizer stage
     - Gray skew split, section Crossings
   * - ``scan_in``, ``scan_out``
     - ``scan_clk``
     - 5 ns
     - half the shift period

Inside the partition ``src_rst_n`` reaches ``src_ready`` through the clear
arc and the gate within 240 ps, pin to pin. ``trc_rst_n`` has no such path,
but its src_clk synchronizer must see the fall before the src_clk edge that
enters the partition with it, so that src_clk edges can be counted from the
pins (section Resets). We bound the path from the ``trc_rst_n`` pin through
the clear arc of the synchronizer's second asynchronous flop to the D pin of
its first retiming flop at 150 ps, latency ignored and setup included. That
flop's clock arrives at least 215.4 ps after the pin at SS in port-eco-7, so
the bound keeps 65 ps for the tree. The routed path there reads 113.3 ps
and the setup 19.3 ps, so the fall is taken 82.8 ps ahead of the edge. At
FF the bound alone shows no margin, because it does not scale with the
tree. There the path and setup read 73.3 ps against an arrival of
128.5 ps, 55.2 ps ahead. The flow aims at 120 ps and missed it by 12.6 ps,
since the placement put the retiming flop 21 um from the asynchronous
flops, beside the ``src_ready`` gate. The retimed copy then feeds that
gate, a src_clk path inside the output budget above. As for
``src_rst_n``, the clear pins of both asynchronous flops must be reached
within one src_clk cycle (833 ps) of the pin.

Because the trc_clk side ports are registered at the pin, the half period is
generous for both levels. The top's worst path is the grant register at the
spine center to partition 0's inward pins, about 235 um. At an assumed 70 ps
per 100 um for repeated signal wire on M4 and M6, plus a 50 ps clock-to-q and
25 ps setup, that is (165 + 50 + 25) x 1.05 = 252 ps of the top's 445 ps.
The inputs ``word_count`` and ``word_reset`` cross the same kind of wire, up
to about 250 um, and end at registers beside the arbiter, which is
(175 + 25) x 1.05 = 210 ps of the top's 445 ps.

The partition's timing views set no slew limit on its inputs, so the
repair at the top left long nets to them alone. In top-route-10 the 16
worst input pins read 0.52 to 1.16 ns at SS routed, beyond the kit's
0.32 ns limit at the partition's first cell, and a 0.29 ns edge at
``u_port1/scan_in[2]`` cost that pin its shift hold (record 33).
top-route-11 put a buffer beside every partition input that global route
read over 200 ps, ahead of the repair. That met the shift hold, but the
repair did not take some of the nets to the new buffers (0.72 ns at the
worst), and the change was taken back (record 35). Those buffers had
been inserted outside an incremental global route, so their new nets had
no wire when the repair timed them. In the flow now, after the first slew
repair at global route, every partition input still over 250 ps gets a
buffer beside its pin inside an incremental global route, and the repair
runs again for the nets that end at the new buffers. In top-route-12 that
took 259 inputs and 201 more buffers on 101 nets, and shift hold met at
every corner. Four of those nets, 212 to 280 um long, still read 0.35 to
0.46 ns at their buffer routed. They read 0.43 to 0.47 ns at the end of
global route already: the repair had judged them on a Steiner estimate at
the average wire resistance, and global route ran them on M2 to M4. The
repair at global route therefore also splits every wire over 150 um, and
once every net is routed it runs once more if any pin is still over its
limit. In top-route-13 that split 275 long wires, 28 partition inputs
needed a buffer, and no pin missed its slew limit at sign-off (record 38).
Flat timing judges slew across the boundary, so it sees the last wire to
a partition input, which neither level's sign-off does.

Timing exceptions inside one clock
----------------------------------

A false path or a relaxed bound between a clock and itself hides a real
check, so each one is proved on the final netlist of its level. The proof
follows only buffers and inverters, and any gate on these paths fails it. It
also reads the SDC of the mode for the value of ``scan_en``. The remaining
false paths of both levels start or end at a port without a clock, start on a
virtual clock, or join two different clocks. The check knows them by their
text and fails on any false or multicycle path that it does not know.

.. list-table::
   :header-rows: 1

   * - exception
     - mode
     - argument
     - check
   * - top functional SDC, scan lockup latches, path from a functional clock
       into a latch (5 ns bound, no hold)
     - functional
     - Every ``scan_lockup_*`` latch takes D from a scan flop or a
       partition's ``scan_out`` and drives only SI pins, partition
       ``scan_in`` pins and ``scan_out`` ports. Every scan flop of both
       levels and every partition's ``scan_en`` pin comes from ``scan_en``,
       which is held at 0, so no flop captures a value that passed a latch.
     - ``make exception-proof``
   * - top functional SDC, scan lockup latches, latch to the next scan input
       (5 ns bound, no hold)
     - functional
     - as above
     - ``make exception-proof``
   * - partition functional SDC, scan crossings, path from a lockup latch
       (889 ps bound, no hold)
     - functional
     - as above, for the partition's own latch
     - ``make exception-proof``
   * - top shift SDC, scan capture, hold to the D pins of every scan flop
     - shift
     - The paths end at D pins of SDFH cells, and every scan flop takes SE
       from ``scan_en``, which is held at 1, so no D pin captures in shift.
       The hclk, ts_clk and trc_clk trees all run on scan_clk there, and the
       partition's views carry no scan-clock check at D pins for the same
       reason.
     - ``make exception-proof``
   * - partition shift SDC, timestamp, hold from ``ts_gray``
     - shift
     - Each ``ts_gray`` bit reaches only the D pin of its first synchronizer
       stage, a scan flop whose SE comes from ``scan_en``, which is held at
       1, so D is never captured in shift. The SDC launches ``ts_gray`` on a
       virtual ``ts_clk``, but in the chip the top's Gray register also runs
       on ``scan_clk`` in shift.
     - ``make exception-proof``
   * - top functional and shift SDCs, resets, hold to the partitions'
       ``trc_rst_n`` and ``src_rst_n`` pins
     - both
     - The pins are driven through buffers from the reset ports, which have
       no input delay, so the path has no launch clock. The partition's
       views check ``trc_rst_n`` against ``trc_clk`` and ``src_clk``, so a
       clocked driver would make this a path inside one clock.
     - ``make exception-proof``

Hold budgets
------------

Hold buffers may take at most 8% of the cell area of a partition and 10% of
the top. The fakeram inputs need 50 ps of hold, about 20 ps more than a flop
gives at FF. The top has 16 x 74 = 1,184 macro inputs (64 data, 8 address,
chip and write enable), and one or two hold buffers each (BUFx2,
0.073 um2) cost 86 to 173 um2, which is 2.3 to 4.6% of the top's 3,763 um2
(section Top cell area). The scan crossings between trees cost no hold
buffers, because each has a lockup latch. The first hold repair after CTS measures both shares,
and our hold report lists them per level with each cross-domain scan
crossing and its slack at SS and FF.

Clock trees
===========

trc_clk
-------

A designed trunk of BUFx16f buffers, placed by script, runs from the mux
at the southwest pin up the west margin to the band under the SRAM row and
east along it to the spine's centre, with a buffer every 80 um or less and
one beside the mux. From there a balanced split of three levels (two, four
and eight buffers, each at the midpoint of its two children) feeds one tap
beside each bank channel. The tree builder grows only the trees under the
eight taps. Each partition's ``trc_clk`` pin is tapped from the trunk net
nearest to it that arrives early enough, through repeaters, and delay
buffers at the pin set it one partition insertion ahead of the top's
register mean. All clock nets route on M6 and M7, and the trunk, the split
and the partition taps take a rule of twice the spacing at the minimum
width.

.. list-table::
   :header-rows: 1

   * - segment, at SS
     - budget
     - top-route-6, routed
   * - clock mux
     - 50 ps with the first buffer
     - 26.1 ps
   * - trunk, mux to the spine centre, about 350 um
     - 190 ps
     - 209.7 ps (235.8 ps at its end)
   * - split, three levels, about 235 um
     - 120 ps
     - 123.8 ps (taps at 357.9 to 361.1 ps)
   * - tap to register: tree, clock gate, leaf
     - 170 ps
     - 58 to 188 ps (registers at 418.0 to 547.6 ps)
   * - sum to the latest top register
     - 530 ps, 557 ps with 5% derate
     - 547.6 ps
   * - partition's own tree, pin to flop
     - 117 to 154 ps
     - 117 to 154 ps after its CTS; 110 to 130 ps in flat timing of
       top-route-8 with port-eco-5
   * - partition flops across the hierarchy
     - inside the top's register window
     - 464.0 to 543.7 ps

The cap of 595 ps leaves 38 ps over the derated sum for routing. The
placement estimate that the CTS stage balances on knows no wide rule, so the
partition pins are aimed ``PARTITION_TAP_LEAD`` ahead of the balance point,
and the early-leaf window is 60 ps at the estimate. At FF the insertion is
401.2 ps and the skew 92.0 ps (top-route-6). The skew at SS is 129.6 ps,
because the top's own registers spread over 129.6 ps after routing. The
trees under the taps set that spread, not the trunk. top-route-8 (record
25), with the early leaves balanced again at global route, reads 566.1 ps
of insertion and 128.7 ps of skew at SS. The balance put the top's
registers within 467.2 to 489.2 ps on global-route parasitics. Routed,
flat timing puts them at 522.3 to 566.1 ps, with one lockup latch
(``scan_lockup_7_17``) at 437.4 ps, the SRAM clock pins at 473.9 to 516.8
ps and the partitions' flops at 459.8 to 521.9 ps. The balance at global
route counted only scan flops, and it took each partition at 117 to 154 ps
behind its pin, where flat timing reads 110 to 130 ps. It now counts
latches, other flops and the partitions' pins with the flat figure
(``PARTITION_TRACE_LATENCY``). Run again by an ECO on top-route-8's routed
database with its extracted parasitics, it gave eight delay buffers and
read every sink from 479.0 ps up to 566.2 ps on the partition views, an
estimate of 87 ps of skew. That ECO's routing did not converge and was
stopped, so the figure is unrouted (record 28).

With the partitions' pins counted that way, top-route-9 (record 30) read
569.4 ps of insertion and 102.7 ps of skew at SS routed. Its earliest sinks
were the SRAM clock pins of banks 0, 1 and 4 (466.7 to 475.5 ps), which the
balance at global route did not count. They count now, like the registers.
top-route-10 (record 33) reads 579.0 ps of insertion and 92.8 ps of skew at
SS routed, with the top's registers at 512.9 to 579.0 ps, the SRAM clock
pins at 519.3 to 552.2 ps and the partitions' flops at 486.2 to 554.2 ps.
top-route-12 (record 37), on the same tree, reads 570.4 ps and 85.1 ps,
with the top's registers at 507.7 to 570.4 ps and the partitions' flops at
485.2 to 553.9 ps. top-route-13 (record 38), with the trunk at the minimum
width, reads 536.4 ps and 91.5 ps, with the top's registers at 450.8 to
536.4 ps, the SRAM clock pins at 444.9 to 498.6 ps and the partitions'
flops at 462.1 to 536.2 ps.

The drain's beat credit takes useful skew. ``drain_ready`` crosses 220 um
from the east pin to the credit counter beside the line choice, and the
counter's clock arrived 100 ps ahead of the input's reference register at
SS, while every path from the counter had at least 246 ps to spare. After
the balance at global route, the clock pins named in ``CLOCK_LATE_PINS`` get
two delay buffers of their own, about 40 ps at SS. In top-route-10 the
setup from ``drain_ready`` is met. Bit 0 of the counter, which needs no
skew and has an 86 ps path from the pin, missed hold by 13.1 ps at FF
behind the same buffers. Leaving it out of the late pins met that hold in
top-route-11, which was not kept for its other changes (record 35).

The balance at global route sees the trunk about three times too fast. On
top-route-10 we compared the arrival along the clock path of the latest top
register, ``u_drain_output.holding[1][147]``, on the sign-off SPEF with the
global-route estimate of the same database (5_1_grt). They agree to within
3 ps up to ``clock_trunk_2``. From there each trunk net takes 8 to 19 ps
routed against 4 to 6 ps estimated, and the net from ``clock_trunk_5`` to
the split (237 um of M6, five loads) takes 55.2 ps against 16.5 ps. The
register arrives 75.6 ps later than estimated, and so does every sink
behind the split. A partition tapped before ``clock_trunk_4`` (``u_port1``)
arrives only 17.2 ps later. The routed trunk does not stay on one M6 track.
It changes track through M5 and M4 doglegs (27 um of M4 and 17 um of M5 on
that net), and its extracted resistances sum to 7.1 kohm over 186 segments,
most of them 55 to 65 ohm, the value of a via. This is why the top's
registers sit at the late end of the window once routed (512.9 to 579.0 ps
against 459.3 to 500.1 ps at global route) while the early partitions do
not move, and why the skew across the hierarchy lands close to its limit.
The extraction rules hold one width for each layer, so a routed wire of
any width reads the minimum width's resistance, while the estimate divides
it by the rule's width. The trunk's rule therefore keeps only the double
spacing. With it, top-route-13 (record 38) needed 14 delay buffers in the
balance at global route where top-route-12 had taken 690, and the
estimate now reads the trunk a little slower than extraction does (the
reference register of the input budgets 31.5 ps later at SS), because it
counts the single spacing's coupling.

The skew window of 100 ps across the hierarchy is split as follows.

.. list-table::
   :header-rows: 1

   * - share
     - budget
   * - gated against ungated sinks
     - 25 ps
   * - partitions against top
     - 25 ps
   * - local skew within a leaf group
     - 30 ps
   * - OCV and the abstract's error
     - 20 ps

As built, each clock gate is copied beside its registers, at most 48 to a
copy, rather than placed at a tap. The tree builder left some leaf buffers
far from their sinks (74 um on top-route-7's tree, behind the 72.5 ps clock
pin slew of top-route-6), so after the tree each leaf buffer more than 10 um
from its sinks' centre moves there with its dummy loads (73 buffers in
top-route-8). Leaves that arrive early get delay
buffers ahead of their driver instead of matched delay cells. Each SRAM clock
pin has a buffer of its own, fed from the ungated net ahead of its bank
register's gate, and leads that register by at most 25 ps, which takes hold
demand off the SRAM inputs.

src_clk
-------

Each tree lies inside its partition and is fed from the pin on the outward
edge, after one clock buffer in the top's edge strip.

.. list-table::
   :header-rows: 1

   * - element, at SS
     - delay
   * - top buffer in the edge strip
     - 25 ps
   * - src clock mux
     - 65 ps
   * - four buffer levels (root, two branches, leaf), wire included
     - 4 x 35 = 140 ps
   * - clock gate
     - 60 ps
   * - sum
     - 290 ps
   * - with 5% derate
     - 305 ps, against the cap of 350 ps

Skew stays under 80 ps because the same equal-depth rule applies, with a
matched delay cell in place of the gate on ungated sinks.

hclk and ts_clk
---------------

Both are small trees at the west end, each after its mux.

Floorplan
=========

Partition
---------

The plan estimated the partition at 24,000 cells. The trial synthesis in the
flow gives 20,916 cells, 6,016 of them flops, at ``FIFO_DEPTH`` 16. Depth 16
is the largest allowed and the nearest to the plan, so it stays. The
planned size is corrected to this figure from the trial synthesis, and the
design is not padded or cut to meet the old one. The outline follows from the
measured cell area.

* cells after synthesis: 3,302 um2,
* with scan flops: 3,623 um2,
* with 12% for the tree and repair: 3,623 x 1.12 = 4,058 um2,
* core at 58% utilization: 4,058 / 0.58 = 6,996 um2,
* at 2:1, 118.3 by 59.1 um.

We take a core of 118.26 by 59.13 um (2,190 sites of 0.054 um and 219 rows
of 0.27 um, 6,993 um2, 58.0%) and a margin of 1.08 um (four rows) on each side
for pin access, which gives an outline of 120.42 by 61.29 um. The flow's
placement in this outline holds 20,704 cells in 3,769 um2, 54% of the core.

The ``src_`` pins and ``src_clk`` are on the long outward edge, the other
pins on the long inward edge, with ``trc_clk`` at its center. The source
pipeline runs from the outward edge toward the inward edge, where the FIFO
and its read side sit. Routing uses M1 to M6. The inward edge carries 273
signal pins and the outward edge 132, far below the edge's track count.

Top outline
-----------

The die is built from the partition outline in two rows of four, with
partitions 0 to 3 along the north edge in R0 and 4 to 7 along the south edge
in MX, each with its source edge outward. The edge strips are 5 um rounded up
to whole rows and sites, 5.4 um.

* Width: 10.8 um west margin + 4 x 120.42 um + 3 x 10 um channels + 0.432 um
  grid allowance + 5.4 um east strip = 528.312 um, rounded up to the site
  grid, 528.336 um.
* Height: 5.4 um strip + 61.29 um + 78.03 um spine + 61.29 um + 5.4 um
  strip = 211.41 um (783 rows).
* Aspect ratio 528.34 / 211.41 = 2.50.

The partitions' origins snap to a 0.432 um grid, on which their M5 pins meet
the top's tracks. The channels therefore measure 9.61 to 10.04 um, under the
12 um limit, and the east strip 6.16 um. The strips hold the port buffers
and the top's src clock buffers. The west margin carries the trc_clk trunk
from the southwest corner and the west edge's port buffers, and is a soft
placement blockage for other cells.

Measured outline
----------------

The routed partition (run port-route-2) holds 4,288.8 um2 of cells, taps
included, which is 61.7% of the core above, against the 58% planned. The
growth from synthesis came from the clock trees, hold buffers and repair,
more than the 12% allowed for. The outline that 58% gives for that area is
derived the same way as above.

* core at 58%: 4,288.8 / 0.58 = 7,394 um2,
* at 2:1, 121.6 by 60.8 um, rounded up to 2,253 sites and 226 rows,
  121.66 by 61.02 um (7,424 um2, 57.8%),
* with the 1.08 um margin, a partition outline of 123.82 by 63.18 um.

The top built from it, with the same strips, margin, channels and spine:

* width 10.8 + 4 x 123.82 + 3 x 10 + 0.432 + 5.4 um, rounded up to the
  site grid, 541.94 um,
* height 5.4 + 63.18 + 78.03 + 63.18 + 5.4 um, rounded up to whole rows,
  215.19 um,
* aspect ratio 541.94 / 215.19 = 2.52.

Both levels are built on this outline from commit 2f76655 on. The partition
measures 123.822 by 63.18 um (7,823 um2), the top 541.944 by 215.19 um
(116,621 um2). The channels between partitions measure 9.67 to 10.10 um.

Spine
-----

The spine runs from x = 10.80 um to the east edge and from y = 68.58 to
146.61 um. It holds the 16 macros (16.72 by 42.0 um) in one row from
y = 86.40 to 128.40 um, with bands of 17.82 um below and 18.21 um above for
the word buses, the write lanes and their logic. Macros are MY or R0, and
their M4 pins, all on one side, face the bank channel between the two
macros of a bank, 20 to 24 um wide (see below). The channel holds the bank
input registers and their hold buffers. Banks l and l+4 sit side by side
because lane l only ever writes those two, and the read select between them
sits in bank l's channel.

A bank is two macros with their channel, and a pair of banks has a 2 um gap
between them. Pairs 0 and 1 abut, as do pairs 2 and 3, and the arbiter and
pointer logic take a 40 um gap between pairs 1 and 2. The row is centred
between the west margin and the partitions' east end. The ranges below are
those of the floorplan of commit f9f70a3.

.. list-table::
   :header-rows: 1

   * - x range (um)
     - contents
   * - 10.80 to 25.70
     - trc_clk trunk, hclk and ts_clk trees, port buffers of the west edge
   * - 25.70 to 138.98
     - pair 0 (banks 0 and 4)
   * - 139.00 to 252.38
     - pair 1 (banks 1 and 5)
   * - 252.38 to 292.41
     - landing registers, arbiter, pointers, lane registers
   * - 292.41 to 408.98
     - pair 2 (banks 2 and 6)
   * - 409.00 to 522.38
     - pair 3 (banks 3 and 7)
   * - 522.38 to 541.94
     - drain holding registers, skid buffer and port registers

The AHB slave, the control unit and the flush have no strip of their own
and are placed in the bands. Each macro sits on the 0.054 um site grid, the
low one of a bank in MY and the high one in R0. No cell can sit over a
macro, so the trunk buffers and the repeaters of the read buses use the
bank channels and the bands.

The rows of a channel start and end 1.08 um inside it, and their rails
reach M7 only through the via stacks under the M7 straps that cross them
(see Power grid). A 10 um channel leaves 7.84 um of rows, and whether both
rails' straps, 5.4 um apart, fall inside depends on where the channel lies.
Each channel is therefore widened until two straps of each rail cross its
rows (``CHANNEL_STRAPS``), and the banks east of it move along. With one
strap of each rail, a clock buffer at a row's far end drew its current
through up to 8 um of M1 and M2 rail. The floorplan places the row once to
measure how much longer it gets, and then again centred. On the floorplan of
commit f9f70a3 the channels measure 20.43 to 23.94 um, and the row is
101.2 um longer than with 10 um channels.

Spine cut
---------

The cut beside the arbiter is the busiest in the top. Its wires, counted on
the west side, are these.

.. list-table::
   :header-rows: 1

   * - group
     - wires
   * - word buses of ports 0, 1, 4 and 5 (120 data, valid, 6 count, reset,
       pop)
     - 4 x 129 = 516
   * - write lanes 0 and 1 (128 data, 8 row, 2 bank enables)
     - 2 x 138 = 276
   * - read data of pairs 0 and 1 toward the drain
     - 2 x 128 = 256
   * - read address and enables of pairs 0 and 1
     - 2 x 11 = 22
   * - configuration to ports 2, 3, 6 and 7 (39 shared, 4 toggles per port,
       one 32-bit read bus muxed east of the cut)
     - 39 + 16 + 32 = 87
   * - timestamp Gray bus to the east ports
     - 56
   * - control and status between the west end, arbiter and drain
     - 60
   * - resets, scan and test
     - 20
   * - sum
     - 1,293

The wires that reach the west pairs pass over macros, where M4 is blocked.
The narrowest cross-section therefore has M4 only in the two bands and M6 over
the full height: 36 / 0.048 + 78.03 / 0.064 = 750 + 1,219 = 1,969 horizontal
tracks. With three quarters usable after power via stacks and detours, that
is 1,476 tracks for 1,293 wires (88%). The read buses run over the macros on
M6, the word buses and lanes in the bands on M4 and M6, and spine power on M6
is limited to via stacks. The spine height follows from this count. With
bands of total height b, usable tracks are 0.75 x (b / 0.048 + (42 + b) /
0.064), and 1,293 wires with 10% margin need b of at least 34 um, so we use
bands of about 18 um. The global-route congestion map at the floorplan stage checks
the cut.

Top cell area
-------------

The plan estimated 17,000 cells for the top's own logic. The flow's
synthesis, with the partitions and macros as black boxes, gives 21,502 cells,
5,550 of them flops, in 3,064 um2. The drain output (1,536 flops), the lane
multiplexers and the bank registers dominate. The planned size is corrected
to this figure, and the design is not padded or cut to meet the old one.
With scan flops (about 0.053 um2 more each, as in the partition) the top
takes 3,360 um2, and with 12% for the tree and repair 3,763 um2. That is
about 13% of the 28,670 um2 of spine that the macros leave free
(511.38 x 78.03 um less 16 x 702.24 um2). The spine is sized by the macros
and the cut, not by its cells.

Power grid
==========

The supply is one domain, VDD at 0.63 V at SS, and the static IR-drop limit
of 3% (18.9 mV per rail) is shared between the levels because their drops
add. The partition takes 1% (6.3 mV) from its M6 pins to its cells, and the
top takes 2% (12.6 mV) from the bumps to the partitions' pins and to its
cells and macros.

.. list-table::
   :header-rows: 1

   * - level
     - layer
     - direction
     - straps, per supply
     - use
   * - partition
     - M1, M2
     - horizontal
     - 0.018 um rails on every row
     - cell rails
   * - partition
     - M5
     - vertical
     - 0.12 um every 5.4 um
     - rails to M6
   * - partition
     - M6
     - horizontal
     - 0.288 um every 5.4 um
     - supply pins
   * - top
     - M5
     - vertical
     - 0.12 um every 5.4 um, also over the macros
     - cell rails and macro M4 rails
   * - top
     - M6
     - horizontal
     - none; M2 to M7 via stacks under every M7 strap
     - keeps M6 for the read buses
   * - top
     - M7
     - vertical
     - 0.544 um every 10.8 um, VSS centred on 2.0 um and VDD 5.4 um east
     - down to the partitions' M6 pins and the cell rails
   * - top
     - M8, M9
     - horizontal, vertical
     - 1.4 um every 5 um, VDD centred on a multiple of 5 um and VSS 2.5 um
       further (1.6 um every 10 um until top-route-6)
     - mesh from the bumps

We assume that the chip feeds the block from flip-chip bumps on a 50 um
grid over it, VDD and VSS alternating in a checkerboard, with pads of 16 um.
Each VDD bump then serves 5,000 um2. The chip team must confirm the pitch and
the pad (the integration notes, section Power). A pad joins every M9 strap
of its rail that it covers, three straps under a VDD pad and four under a
VSS pad, so the sign-off's bump model feeds each bump at points along those
straps within the pad, 2.5 um apart (374 VDD and 440 VSS points, written by
``flow/cocoa_trb/bumps.py``). Until top-route-8 the model fed each bump at a
single point on a crossing of its straps, each VSS bump 2.5 um west and
south of its grid point. A single point on M9 concentrates the bump's whole
current in the strap segments next to it, which a pad of 16 um does not.
With the VSS bumps moved only west, onto a VSS M9 strap 5 um from the
nearest VSS M8 strap, the same layout read VSS at 8.24% against 6.38%
(top-route-4, record 16).

The SRAM grid keeps the core grid one row (0.27 um) clear of the macros'
top and bottom edges. With two rows, the rail of the row next to a macro
lay on the halo's edge and got no via stack, and a clock buffer in that row
read 6.2% of VDD drop in top-route-5 (record 19). Each bank channel holds two
M7 straps of each rail (section Spine).

The rails along the die's north and south edges lie 0.08 um inside the
source pins. Their M2 to M7 stacks put M5 landings beside the pins, which
the router could not clear, so those stacks are removed after the grid is
built. The edge rails reach the next rail of their net through the M5
straps, 0.54 um away.

For the estimate we assume about 10 mW per partition, 15 mW for the top's
logic and 2 mW per macro (32 mW), about 127 mW or 202 mA in all, until the
first power analysis with the workload's activity replaces these figures. The kit's RC
table stops at M7, and we take M8 and M9 at the sheet resistance of M7
(12.5 ohm/um at 0.032 um, 0.40 ohm per square).

* Partition, at 2.44 uA/um2: rail segments and the rail-to-M5 via stacks
  0.3 mV, M5 straps 0.2 mV, M5-to-M6 vias 0.2 mV, M6 straps between M7
  landings 0.25 mV, about 1 mV of the 6.3 mV.
* Top mesh, at 1.90 uA/um2 with an effective sheet of 0.40 x 10 / 1.6 =
  2.5 ohm per square and a disc of 40 um radius around each bump: about
  3 mV with 1.6 um straps. M7 straps and the via stacks add about 0.4 mV.

This estimate fell far short of the analysis. The routed top draws 211 mW
(record 16), not 127, and the analysis feeds each bump through a single
1.6 um square, so the spreading is far larger than the disc above assumes.
Static IR analysis at both levels checks the grid. The top missed its 2%
with one 1.6 um strap of each rail every 10 um on M8 and M9 (top-route-6:
VDD 2.17%, VSS 2.37%). The SRAMs' own pins were no more than 1.3 mV below
the cells around them, so the drop lay in the mesh between the bumps and
the SRAM row. An analysis of top-route-6's database with the mesh redrawn
(record 23), sign-off's sources and power moved onto it, read:

.. list-table::
   :header-rows: 1

   * - M8 and M9 straps, per rail
     - VDD
     - VSS
   * - 1.6 um every 10 um (top-route-6, sign-off)
     - 2.17%
     - 2.37%
   * - 2.0 um every 10 um
     - 1.92%
     - 2.09%
   * - 1.4 um every 5 um
     - 1.60%
     - 1.63%

The grid takes the last row. The deck allows 2 um at most on M8 and M9 and
wants 1 um between wide edges, so 1.4 um at a 5 um pitch is about the
densest mesh with both rails on each layer.

On top-route-8 sign-off counts each partition at its own run's 14.85 mW
(224.0 mW in all, where top-route-6 counted the partitions at 0 W), and the
model of the bumps decides most of the drop:

.. list-table::
   :header-rows: 1

   * - bump model (top-route-8, signoff --only power,ir)
     - VDD
     - VSS
   * - one point a bump
     - 2.82%
     - 2.74%
   * - points under a 16 um pad
     - 1.99%
     - 1.94%

Both worst nodes lie at partitions' supply pins (u_port1 and u_port0), so
the M7 straps down to the partitions' M6 pins hold the rest of the drop.

Scan and clock gating
=====================

The design is full scan. The top has 16 chains, and each partition has four.
Top chain c (0 to 15) belongs to partition p = c / 2. It runs from
``scan_in[c]`` through the partition's chains 2 (c mod 2) and 2 (c mod 2) + 1
in that order, then through a segment of the top's own flops, to
``scan_out[c]``. A partition chain holds about 6,016 / 4 = 1,500 flops and a
top segment about 5,550 / 16 = 350. A top chain is thus about 3,350 flops
long, 34 us of shift at 100 MHz.

* Chains are stitched by placement and balanced by length.
* A lockup latch (DLLx1, clocked by the launching clock) is inserted wherever
  a chain changes clock tree. It holds the data for half a shift period, so
  the insertion difference between the src_clk and trc_clk trees, hundreds of
  picoseconds, costs no hold buffers in shift mode.
* A chain visits each tree once. A top chain changes tree three times in its
  two partition chains and at most twice more in the top's segment (hclk and
  ts_clk flops), so it has at most five lockup latches.
* No chain ends on a synchronizer's first stage, and the reset synchronizers'
  asynchronous flops (DFFASRHQNx1) are not on any chain.
* In shift mode ``test_mode`` and ``scan_en`` are high, all clock muxes
  select ``scan_clk``, and the SRAM chip enables are held low.

Clock gates are ICGx1 with the test enable on ``scan_en``. Synthesis infers
them for wide enabled registers (FIFO entries, match and mask registers,
history, lane and bank registers), from eight bits up, and the explicit
``trb_clock_gate`` serves the rest.

Threshold voltage mix
=====================

The RVT, LVT and SLVT libraries are all loaded. Synthesis and repair prefer
RVT and LVT. SLVT is needed, if at all, on the write-pointer loop and the SRAM
read path to the drain holding register, a few hundred cells against 32% of
about 189,000 (8 x 20,916 + 21,502). Our script counts the SLVT share per level after each
stage against the 32% limit.
