Drain gap rule evaluation
=========================

Today the top sends a gap line once 8 lines have been skipped since the last
gap line (specification, section Wrap mode). Under a saturated writer in wrap
mode one drained line slot in 7 then carries gap words, and the drain sends
1.71 data words per cycle (design review, DR-20). We evaluated the per-source
count named in DR-20 in the reference model and in a cycle harness around it.
Nothing in the RTL or the testbench was changed.

Per-source rule
---------------

A line holds up to four words of up to four sources, and a skipped line is
never read, so the top cannot know which sources a skipped line held. We
therefore charge every skipped line to every source.

* A real word is a buffer word that is neither a padding word nor a gap word
  (bit 119 set and kind 0 or 7). An empty-pop padding word carries its
  source in the tag, and flush padding carries tag 0, which is source 0.
  Both are dropped by the decoder before the sequence check, so they must
  not restart a count, and they need no gap line.
* Each source s has a count c(s) of the lines skipped since the later of the
  last gap line and the last line sent with a real word of s. Each count
  takes every push and saturates at 8.
* A line that holds a real word of a source with c(s) at 8 is preceded by a
  gap line. The gap line clears all eight counts. A line sent clears the
  counts of the sources of its real words.
* As today, a line read in cycle m is judged with the pushes of cycles up
  to m - 1, and only the gap line, a line sent and a trc_clk reset change
  the counts. CLEAR and a change of mode leave them.

The gap line stays as it is, four gap words with tag 0, and the decoder
keeps its rules (specification, section Decoding). It does not need to know
which source lost words. A source that lost 1 to 28 words shows a sequence
break on its own, and the gap line only has to cover the losses that the
5-bit sequence cannot show. A gap line puts every source into the skipping
state, which costs the other sources decoded events up to their next marked
word but never makes one false. A source mask in the gap word would spare
them, at the price of a new gap word format and a new decoder rule. We do
not propose it.

Bound on a silent loss
----------------------

The requirement is that lost words are detectable. The decoder misses a loss
only when it is a multiple of 32 words of one source with no gap line
between the two drained words around it. Both rules keep that loss at or
below 28 words.

* Present rule. Take two consecutive words of a source that the drain sends
  with no gap line between them. Every line between them was either sent, and then holds
  no word of the source, or skipped since the last gap line. No line is read
  with 8 or more skipped lines since the last gap line, so at most 7 lines
  of four words were lost, 28 words.
* Per-source rule. Take two consecutive real words w1 and w2 of source s
  that the drain sends with no gap line between them. The words of s
  written between them lie in the lines from the line of w1 to the line of
  w2, because one source's words are written in order. A line between them
  that was sent holds no real word of s, or w1 and w2 would not be
  consecutive. Every other line between them was skipped after the line of
  w1 was sent, because the drain line only moves forward, so c(s) counted it,
  and nothing cleared c(s) in between. The line of w2 was sent with c(s) at
  7 or less, so at most 7 lines of four words were lost, 28 words.

Both bounds can be reached by one source that fills 7 lines which are then
skipped. The gap line rate has the same limit under both rules. A gap line
needs some count at 8, and every count restarts at the gap line, so at least
8 lines are skipped between two gap lines, and at most (1 - d) / 8 gap lines
are sent per cycle when the drain reads d lines. The per-source rule is
therefore never worse than 1.71 data words per cycle either, but it does not
guarantee 2.00.

Runs
----

``model/top.py`` takes the rule as an option (``TraceTop(gap_rule=...)``
and ``TraceBuffer``, default ``skipped``, the present rule). The model
checks still pass unchanged:

::

  $ python -m pytest model/tests -q -p no:cacheprovider
  73 passed in 5.54s
  $ python model/make_cases.py --check
  (no output, exit 0)

The same 73 tests also pass with the per-source rule forced as the default
(a wrapper run from the build folder, not committed), including the two
tests that lose 32 words of one source in one run and in short runs.

``model/evaluate_gap_rule.py`` drives the model's buffer, counts and gap
decisions from a cycle harness that follows the RTL where the rule matters:
the two interleaved round-robin sequences of the arbiter, the push with its
parity-chosen guard, the phase and parity of the line choice, the credit of
7 beats, three cycles from the decision to the holding register, the
two-line holding register, the skid buffer and the port register. Ports are
backlogged with full-address events from the model's own partition. The
four rules are the present rule, the per-source rule with the gap line put
ahead of the line (charged to the credit 4 cycles after the decision, when
the east end has found it), the per-source rule with the gap line in place
of the line, and, as a control, the rule that DR-20 replaced (a line read
clears the count). Each run ends by stopping the traffic and draining the
buffer, which ends every lock, and the drained stream goes through the
model's decoder.

::

  $ python model/evaluate_gap_rule.py                    # 2 min 57 s, exit 0
  $ python model/evaluate_gap_rule.py --holding-lines 3  # 3 min 2 s, exit 0
  $ python model/evaluate_gap_rule.py --gap-credit 3     # 2 min 59 s, exit 0

The locked cases sweep the odd sequence's start and the write pointer over
two lines, with ``drain_ready`` high and with ``drain_ready`` at 40% for the
first 1,200 cycles. The window is cycles 1,500 to 4,500, or 1,500 to 4,500
cycles after the other four ports join. The DR-20 case is the sweep point
with slot orders 0, 1, 2, 3 and 2, 3, 0, 1 and the write pointer one line and
two words ahead at cycle 0, where ports 0 and 1 are never drained while the
lock lasts. Its stop moves over 16 cycles, because a locked-out source loses
two words a cycle and a multiple of 32 comes once in 16. The bursting case
has each of the eight ports switch between 0.95 words per cycle and none
with a probability of 1% a cycle, 3.8 words per cycle offered in all, so the
writer still overwrites. The four cases of ``model/make_cases.py`` run in
their own stop mode with their own stimulus timing.

Results
-------

Data words and gap words drained per cycle in the window, lowest to highest
over the runs of each case:

.. list-table::
   :header-rows: 1

   * - case (runs)
     - present rule
     - per source, gap ahead
     - per source, gap in place
     - read clears (control)
   * - DR-20, 4 ports locked (32)
     - 1.713-1.715, 0.285-0.287
     - 2.000, 0
     - 2.000, 0
     - 2.000, 0
   * - 4 ports, every lock and offset (64)
     - 1.713-1.715, 0.285-0.287
     - 2.000, 0
     - 2.000, 0
     - 2.000, 0
   * - 8 ports, every lock and offset (128)
     - 1.713-1.715, 0.285-0.287
     - 2.000, 0
     - 2.000, 0
     - 2.000, 0
   * - 4 ports, then 8 (64)
     - 1.714-1.715, 0.285-0.286
     - 2.000, 0
     - 2.000, 0
     - 2.000, 0
   * - 8 ports bursting (16)
     - 1.723-1.776, 0.224-0.277
     - 1.893-1.939, 0.061-0.107
     - 1.916-1.947, 0.053-0.084
     - 2.000, 0
   * - cases of make_cases.py (4)
     - 0.152-0.488, 0
     - 0.152-0.488, 0
     - not run
     - not run

The present rule gives the 1.714 to 1.715 that ``test=wrap`` measured on the
RTL with eight ports after four (the ``wrap offset`` lines of the bench run
in top-route-9's sign-off, record 30), which is our check that the harness
follows the RTL. In the locked cases the per-source rule sends no gap line
in the window, because a locked-out source is never drained and a drained
source is drained every few lines. Gap lines come only when a lock ends.
Under every rule, half of the ports in the DR-20 case and up to four of the
eight in the 8-port locks have no word drained while the lock lasts. That is
the overwrite order of wrap mode and not a matter of the gap rule. In the bursting case the mix of sources changes, sources
come back after 8 or more skipped lines, and gap lines remain. The four
generated cases never fill the buffer, skip no line, decode exactly under
both rules and measure only their offered load.

Losses over all wrap-mode runs (largest loss of one source between two of
its drained words with no gap line between them, losses that are a multiple
of 32, and decoded events that are not kept events in order):

.. list-table::
   :header-rows: 1

   * - rule
     - largest loss, words
     - multiple of 32
     - false events
     - decoder errors
   * - present rule
     - 11
     - 0
     - 0
     - 0
   * - per source, either placement
     - 14
     - 0
     - 0
     - 0
   * - read clears (control)
     - 6,000
     - 20
     - 6
     - 6

The control shows the check at work. In the DR-20 case it loses a multiple
of 32 words of a locked-out source in 4 of 32 runs, and the decoder reports
4 false events, the fault that DR-20 describes. The script fails when the
control is not caught there, when a rule under evaluation lets a loss
through, and when the holding register overflows under any rule other than
the gap ahead. With the bound set to 5 words in place of 28 (a wrapper run
from the build folder, 1,000-cycle windows) it reported 12 escapes and
exited with 1.

Fewer gap lines leave more of the stream decodable, because every gap line
sends every source to its next marked word. Decoded events per run:

.. list-table::
   :header-rows: 1

   * - case
     - present rule
     - per source, gap ahead
   * - DR-20, 4 ports locked
     - 2,275
     - 7,788
   * - 8 ports, every lock and offset
     - 2,187
     - 4,345
   * - 8 ports bursting
     - 2,960
     - 2,933

A gap line put ahead of a line takes two beats that the credit did not
reserve when the line was chosen. With the charge 4 cycles after the
decision a line arrives at a full two-line holding register:

.. list-table::
   :header-rows: 1

   * - charge after the decision, holding lines
     - holding overflows, all wrap-mode runs
   * - 3 cycles, 2 lines
     - 6 (bursting case only)
   * - 4 cycles, 2 lines
     - 898
   * - 4 cycles, 3 lines
     - 0

Charges 5 and 6 cycles after the decision with three lines also gave no
overflow in the 4-port sweep and the bursting case (runs from the build
folder, not committed). A charge 3 cycles after the decision would need the
compare on the holding register's output and the 220 um to the credit in
the line's arrival cycle, into the endpoint that already fails below, and
it still overflowed in the bursting case.

Proposal
--------

We propose the per-source rule, but not as a fix of the requirement miss.
It keeps 2.00 data words per cycle in every locked case that DR-20 names,
with the same 28-word bound, and it decodes two to three and a half times
as many events there. It still sends gap lines under changing traffic,
where it gave 1.89 to 1.95 in the harness, and its worst case is the 1.71 of
the present rule. The miss of the two drained words per cycle stays listed. The change
alters the architecture, so it needs the same independent review before its
RTL as the DR-20 fix had.

The count cannot sit at the line choice, because the choice does not know
the sources of a line until the macros return it, and a table of the
sources of all 512 lines would take 4,096 flops. The counts sit at the east
end beside the holding register. The push stream (``push_seen`` and
``pushed_seen``) reaches them through two more register stages, three cycles
after the push, so that a line compared in the cycle after it enters the
holding register is judged against exactly the pushes before its own read.
The worst setup slack at SS on the paths that the change would meet, read
from the timing of top-route-9's sign-off run (record 30):

.. list-table::
   :header-rows: 1

   * - endpoint
     - worst setup slack
     - startpoint
     - meaning for the change
   * - ``u_drain.credit``
     - -16.5 ps
     - ``drain_ready``
     - a gap charge must enter the credit ahead of a final select by
       ``beat_sent``, off the ``drain_ready`` cone
   * - ``u_drain_output.holding``
     - +17.6 ps
     - ``u_buffer.u_pair1.select_b``
     - no compare fits on the macro read path into the holding register
   * - ``u_drain_output.drain_data``
     - +67.3 ps
     - ``u_drain_output.read_index``
     - a tag decode, the count compare and a 256-bit select on the beat
       path are unlikely to fit, so the flag needs a register of its own
   * - ``u_write_pointer.drain_line``
     - +53.4 ps
     - ``u_flush.state[2]``
     - ``take_read`` loses its ``gap_pending`` term, but the worst path to
       the drain line does not start there, so no gain is counted

With the gap line put ahead of the line, a registered flag, a charge to the
credit and a third holding line are needed, because the harness overflows
the two-line register with the charge 3 or 4 cycles after the decision. With the gap line in place of the line the credit and the holding
register stay as they are, and the flag only selects gap beats. The words of
the replaced line are then lost without being overwritten, which the
interface document would have to state, and LOST_LINES would have to count
the line or say that it does not. We prefer the gap line in place, if its
registered flag fits the five-cycle drain latency without an eighth beat of
room (see below), and the gap ahead with a third holding line otherwise.

.. list-table::
   :header-rows: 1

   * - registers
     - gap ahead
     - gap in place
   * - counts, 8 sources of 4 bits
     - 32
     - 32
   * - push stream to the east end, 2 stages of 3 bits
     - 6
     - 6
   * - gap flag per holding line
     - 3
     - 2
   * - gap charge and a fourth credit bit
     - 2
     - 0
   * - third holding line
     - 512
     - 0
   * - removed: skipped count, ``read_gap``, ``line_gap``
     - -6
     - -6

The RTL change would touch ``trb_top_write_pointer.sv`` (the skipped count,
``gap_pending`` and the assertion on the drain line's moves give way to a
push output for the east end), ``trb_top_drain.sv`` (``take_gap`` goes, and
``take_read`` loses its gap term), ``trb_top_drain_output.sv`` (counts, tag
decode, flag and gap beats, and the first-beat latency assertion, which must
allow for the gap beats when the gap goes ahead), ``cocoa_trb.sv`` and
``trb_pkg.sv``. The specification (sections Wrap mode, Drain and Decoding),
the interface document (sections Drain port and Drain) and DR-20 would be
rewritten. In the testbench these checks would change:

* ``check_gap_lines`` in ``test=wrap`` and in the wrap phases of
  ``test=workload`` asks for at least floor(L / 16) gap lines. The locked
  cases send none with LOST_LINES in the thousands. The upper bound 8 G <= L
  + 8 still holds, and the lower bound becomes a check per source.
* ``test=gap_count``, the case with three line reads between the pushes. The
  reads now clear the counts of their sources, so the expected number of gap
  lines depends on the sources of the lines read and drained after. The
  other cases need their next drained line to hold a source with 8 skipped
  lines, which the bench must confirm.
* The assertion in every top run that no line is read with 8 or more lines
  skipped since the last gap line becomes one per source at the east end.
  The per-source loss probe with the 28-word bound, which DR-20 lists as not
  covered, then has a direct target, and the harness's largest-loss check is
  its model.
* The single-source case of ``test=wrap`` should keep exactly one gap line.
* The top mutants would be drawn again on the new logic.

Not evaluated
-------------

* No RTL was written or simulated, and no synthesis or timing run was made
  on either placement. The slack figures are those of top-route-9 on the
  present RTL.
* The harness is not the RTL. It leaves out the count loop of the word
  interface, resets, flushes in wrap mode, CLEAR and mode changes, and it
  takes eligibility two cycles after a word arrives. Its agreement with the
  bench is the 1.714 of the present rule. The bursting traffic is our own
  pattern and not a bench workload, and the per-source figures for it rest
  on that pattern alone.
* The registered flag of the gap in place costs one cycle before the line's
  first beat can leave, which takes the drain latency to the limit of five
  cycles and may need an eighth beat of room to keep 2.00. The harness did
  not model that cycle.
* Forcing a sequence break in the next word of a source with 8 skipped
  lines, instead of sending a gap line, would take no drain slot and could
  keep 2.00 under any traffic. It needs the last drained sequence of every
  source (40 flops) and changes what the tag's sequence means, and it was
  not evaluated.
* The cases of ``model/make_cases.py`` were not run with the gap in place or
  the control, because they skip no line.
