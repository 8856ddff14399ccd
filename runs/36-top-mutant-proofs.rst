Top mutant survivors 2, 17, 93 and 97
=====================================

The top's sign-off mutant check leaves two survivors in the general draw (2
and 17) and two in the control draw (93 and 97). Record 26 argued all four
without a proof. We took each change from sign-off's own listing of the
top's last mutant run (``mutants/mutants.csv``, on the RTL of 1a7d7fb, which
is still the RTL of main) and from the mutated netlist that it simulates,
built the same change on a copy of the RTL, and checked it with the
machinery of record 31. ``tests/formal/mutant_proof.py`` now holds these
proofs beside the partition's, and ``make -f scripts/mutant_proof.mk
mutant-proof`` runs them with the rest. No RTL, bench or sign-off file was
changed, and sign-off was not run again.

Mutants as sign-off applies them
--------------------------------

Sign-off's listing gives each mutant's place, and the mutated netlist shows
which reader takes it. The proofs use the edits in the last column, named
``topN`` in the driver so that they do not clash with the partition's
numbers.

.. list-table::
   :header-rows: 1

   * - mutant
     - sign-off's change
     - what the mutated netlist shows
     - edit on the copy
   * - 2 (general)
     - ``trb_port_fifo.sv:77``, bit 2 of the lap sum in ``distance`` stuck at
       1, in the logic of ``u_port6.u_fifo.room``
     - the sum feeds only the compare of ``room[0]``, one of the four calls
       of the function in the port
     - ``room[0]`` calls a copy of ``distance`` with ``result[2] = 1`` after
       the lap sum
   * - 17 (general)
     - ``trb_top_lanes.sv:77``, bit 0 of the constant index inverted in
       ``record_pad[POP_TO_LANDING-1]``
     - ``current_pad`` reads index 3 of the three-entry ``record_pad``
     - ``current_pad`` is the constant 0 (``top17``) or 1 (``top17b``),
       see below
   * - 93 (control)
     - ``trb_port_flush.sv:48``, ``u_port7.u_flush.ack_sync`` inverted in
       ``request_toggle <= ack_sync``
     - only the realignment load of ``request_toggle`` takes it
     - ``request_toggle <= !ack_sync``
   * - 97 (control)
     - ``trb_port_restart.sv:56``, ``u_port1.u_src_restart.peer_flag_sync``
       stuck at 0 in ``!peer_flag_sync``
     - the stuck bit enters the AND of ``running``, so every reader of the
       source side's running level (input pair, configuration, flush) sees
       ``running = settled``
     - ``assign running = settled && !1'b0`` in the src side's handshake
       only

Units
-----

Both copies take the same pins and start from one arbitrary state, as in
record 31. Three units are new.

* The FIFO alone (``fifo_module_miter.sv``), every input free from the
  first step, with no reset or clock rule. ``distance`` and the ``room``
  compare are a function and an assignment inside this module, so it is the
  smallest unit that holds them.
* The lanes behind one write arbiter (``lanes_miter.sv``), wired as in
  ``cocoa_trb``, with the arbiter's inputs and the landing words free. The
  reset pin is low for the power-on and free after it. A bank takes a lane's
  address and word only with its valid bit, so those two are compared where
  the valid bit is high. The arbiter's own assertions are removed there,
  because they need the partitions' word counts, and the memories are mapped
  to flops, because the witness of a failed proof cannot name memory words.
* The running slice (``running_slice.sv``), the partition's two reset
  synchronizers and restart handshakes with the input pair, the
  configuration registers and the flush handshake, wired as in
  ``trb_port``. The src side's handshake is the mutant's in the mutant copy.
  ``advance``, ``open_word``, ``flush_written`` and the kept count are free.
  ``flush_start`` is compared as ``src_pipe_n && flush_start``, because the
  filter, its only reader, holds its flush flag in reset while
  ``src_pipe_n`` is low.

Top 93 uses the flush slice of record 31 unchanged.

Results
-------

The figures come from one run of ``make -f scripts/mutant_proof.mk
mutant-proof MUTANT_PROOF_JOBS=1`` on the RTL of e84567a, one proof at a
time, which passed with all 26 outcomes as listed in 92 minutes, on a
machine with layout runs beside it. The partition's proofs gave the outcomes
of record 31.

.. list-table::
   :header-rows: 1

   * - proof
     - mutant and change
     - unit, rules
     - engine
     - outcome
     - time
   * - top2_module
     - 2
     - FIFO, none
     - abc pdr
     - proved, every register and output equal
     - 399 s
   * - top2b_module
     - bad input, bit 3 of the same sum at 1
     - FIFO, none
     - abc pdr
     - refuted, ``advance`` at step 1
     - 31 s
   * - top17_zero
     - 17 with the out-of-range read at 0
     - lanes and arbiter, power-on
     - abc pdr
     - proved
     - 330 s
   * - top17_one
     - bad input, 17 with the read at 1
     - lanes and arbiter, power-on
     - abc pdr
     - refuted, lane word at step 33
     - 46 s
   * - top93_spec
     - 93
     - flush slice, clock rates, reset length
     - abc pdr
     - refuted, ``flush_start`` at step 51
     - 40 s
   * - top97_quiet
     - 97, with no open request and ``advance`` high in realignment cycles
     - running slice, power-on
     - smtbmc yices
     - proved
     - 262 s
   * - top7_quiet
     - bad input, caught top mutant 7, ``clear`` of the src side inverted
     - running slice, power-on, as top97_quiet
     - smtbmc yices
     - refuted, ``read_data`` at base case step 1
     - 3 s

The tool's lines for the proofs and two of the refutations, from the same
run::

  [top2_module_pdr] summary: engine_0 (abc pdr) returned PASS
  [top17_zero_pdr] summary: engine_0 (abc pdr) returned PASS
  [top97_quiet_yices] summary: successful proof by k-induction.
  [top2b_module_pdr] summary:   failed assertion fifo_module_miter._witness_.check_1747 at fifo_module_miter.sv:98.5-98.49 step 1
  [top93_spec_pdr] summary:   failed assertion flush_miter._witness_.check_450 at flush_miter.sv:69.7-69.47 step 51

Top 2
-----

In ``distance`` the lap sum adds 8 to a 4-bit difference, which never
changes bit 2, and ``room`` compares the result with 8, which reads bit 3
alone. Sign-off's netlist feeds that sum only to the compare of ``room[0]``,
so the mutant is equivalent, and top2_module proves the whole FIFO equal
from any equal state under any inputs, clears and resets. The same miter
refutes a copy with bit 3 of the sum held at 1 at step 1. The smtbmc engines
(z3 and yices, k-induction with every register asserted equal) did not get
past the first steps on this unit: z3 spent its 20 minutes in step 1, and
with the memories mapped to flops z3 and yices were still in step 2 and 1
when stopped after about two minutes. With the data inputs tied, yices
finished in 3 s, so the two copies of the 1,920-bit entry store are what
holds them up, and abc pdr is used instead. A scratch EQY run on the two
FIFOs, with registers matched by name and smtbmc z3 on each partition, also
passed (262 s); it is not in the driver.

Top 17
------

Sign-off builds every mutant run with ``--x-assign unique`` and starts it
with ``+verilator+seed+1``. Verilator replaces the read beyond the array by
a variable that it sets once, when the model is built, from the seed and the
variable's scope alone (``VL_SCOPED_RAND_RESET_ASSIGN_I``), so every mutant
run reads the same value and no input or bench action reaches it. Sign-off's
mutated build gives, for ``+test=cases +signoff_mutant=17`` with
``+verilator+rand+reset+1``:

.. list-table::
   :header-rows: 1

   * - Verilator seed
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - outcome
     - BENCH PASS
     - BENCH PASS
     - BENCH PASS
     - BENCH FAIL 28 errors
     - BENCH PASS
     - BENCH FAIL 28 errors

The read is therefore 0 under sign-off's seed, and top17_zero proves the
lanes with ``current_pad`` at 0 equivalent behind the arbiter. In a padding
cycle the arbiter pops no port, because ``slot_pad`` and ``word_pop`` load
at the same edge and ``grant_go`` excludes ``pad_request``. The lanes then
select no port, and the word they write, ``{port 0, sequence 0,
PAD_WORD}``, is the padding word. With the read at 1 every lane word
becomes padding, which top17_one refutes at step 33 and which is what fails
``test=cases`` at seeds 4 and 6. No test can kill 17 under sign-off's
simulation, because the value it would need is set by the simulator's seed
and not by the design. We wrote none.

Top 93
------

In a restart of the partition's source side the trace side copies the
inverted acknowledge into ``request_toggle``. Once the source side runs
again it sees a request that the top never made, runs a flush and toggles
``cfg_flush_ack``. This happens after every restart of port 7's
source side, the power-on included, so every run of the top bench has it.
top93_spec refutes equivalence of the flush slice under the clock rates and
reset lengths of the specification: ``flush_start`` differs at step 51,
after the power-on, and the acknowledge follows. The partition's pins
therefore differ, and there is no equivalence proof to write at that level.

At the top's pins the difference is smaller, by the RTL.

* The top's flush unit reads an acknowledge only in ``PORT_ACK``
  (``trb_top_flush.sv``), so the phantom acknowledge is seen only when a
  FLUSH write puts port 7 in that state while the phantom flush is in
  flight. Port 7 then drops the real request, because its request and
  acknowledge toggles differ, and the top takes the phantom's acknowledge
  as the answer.
* Port 7 holds no open word then. Its source reset has disabled it, and the
  first access that can enable it is decided at trc edge 9 after the
  release and reaches the source side after the phantom's mark has passed
  the filter (specification, section Resets). A FLUSH written after that
  access has been answered reaches port 7 after the phantom's acknowledge,
  because the AHB slave takes one transfer at a time.
* The flush then finishes earlier than the original's, with the same words
  in the buffer.

Neither the specification (section Flush) nor the interface document
(section Configuration interface) bounds when a flush finishes, so a test
within them cannot tell the mutant apart, and we wrote none. The points above
are read from the RTL and the reset timing and are not proved.

Top 97
------

``running`` differs from the original only while the source side has
finished its own restart and sees the trace side's flag. There the source
side realigns (or clears, in the first cycle of a source reset), so the
pipeline, the input pair and the flush handshake are held in reset and only
the configuration registers can tell. top97_quiet proves every output of the
running slice equal once two cases are left out in realignment cycles: a
configuration request still open on the source side, and ``advance`` low.
The caught mutant 7 fails the same miter at step 1, so the proof is seen to
fail. The slice holds no sum wider than 8 bits, so Yices may run it. The
two cases reach the pins as follows.

* A request still open on the source side when it first sees the trace
  restart was forwarded as the trace reset began. The mutant performs it (a
  CTRL, MATCH or MASK write takes effect, a STATUS read clears STATUS[2]),
  and the original drops it. The interface document, section AHB-Lite slave,
  answers such an access with ERROR "whether or not it took effect", and
  section Simultaneous requests (row ``trc_rst_n`` during a top or
  partition register access) makes the outcome of the write free. A scratch
  Verilator simulation of the running slice, with the clocks at 0.833 and
  0.889 ns, a 20 ns trace reset and a CTRL write whose ``cfg_req`` toggle
  was stepped from 0 to 1.975 ns after the trace reset pin fell, in 25 ps
  steps, showed CTRL.enable at 1 in the mutant and 0 in the original in 36
  of 80 steps (0.80 to 1.68 ns).
* A FIFO without room in the first realignment cycles sets STATUS[2] in the
  mutant only. The interface document, section Partition registers, defines
  STATUS[2] as FIFO full seen, sticky and cleared by a read, and keeps the
  registers across ``trc_rst_n``. Neither document says whether a FIFO that
  fills in the cycles in which the source side first sees a trace restart
  counts, and which cycle that is depends on a synchronizer (specification,
  section Resets, edges 5 to 6 [src]). A test would check a value that the
  documents do not give.

So 97 is observable at the top only where the documents leave the outcome
free or unstated, and we wrote no test.

Partition survivor 93
---------------------

Record 31 left the partition's 93_defined undecided after 60 minutes of abc
pdr. We ran the same check once more with smtbmc k-induction at depth 40 on
Yices (93_deep, a new task ``deep`` in ``config_slice.sby``), taking the
other registers from 93_registers in the same run, as 93_defined does. Its
cone holds no sum wider than 8 bits (the counter bytes and the rules' round
counters), so the rule that keeps Yices away from 64-bit sums does not
apply. The run used two processes and a 60-minute bound.

.. list-table::
   :header-rows: 1

   * - proof
     - engine
     - outcome
     - time
   * - 93_registers
     - smtbmc yices, depth 5
     - proved
     - 184 s
   * - 93_deep
     - smtbmc yices, depth 40
     - undecided, time-out
     - 3602 s

The base case passed all 40 steps, so no difference inside a defined window
occurs within 40 steps of the power-on. The induction step went down to its
39-step window without closing, every shorter window having given a
counterexample to induction, and was cut off there. That is no proof, and
93_deep stays an open proof beside 93_defined (``--only 93_deep``).
Partition survivor 93 therefore stands as record 31 left it.

::

  [93_deep_deep] summary: engine_0 (smtbmc yices) returned pass for basecase
  [93_deep_deep] DONE (TIMEOUT, rc=8)

What stays open
---------------

* Partition survivor 93 is still undecided, now with two engines.
* 93 and 97 are survivors in sign-off's table and stay so. Neither is
  equivalent at the partition's pins, and no test within the documents can
  catch them at the top's pins. For 93 that rests on the RTL reading above,
  not on a proof at the top.
* The refutation of 97 on the running slice was not decided by abc pdr in
  20 minutes, nor with the enable bit alone compared in 15 minutes.
  smtbmc yices reached step 30 of its bounded check in 10 minutes, and abc
  bmc3 slowed to more than 20 s a frame past frame 30. The difference is
  shown by the scratch simulation only, which is not in the repository.
* top97_quiet takes the pipeline's ``advance``, open word, flush write and
  kept count as free inputs, which covers the pipeline's behaviour and more.
  As in record 31, the src_clk mux and scan are not in the units.
* top17_zero and top17_one stand for the two values that Verilator can give
  the out-of-range read. In the four-state sense the read is unknown, which
  no proof here covers.
* Sign-off was not run again, and its table is unchanged, because no RTL
  or bench file changed. To refresh it, the lead can run ``signoff run
  signoff/cocoa_trb.toml --only lock,design,bench,mutants --out
  build/signoff/cocoa_trb_mutants``.
