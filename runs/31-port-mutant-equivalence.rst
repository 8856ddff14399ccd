Port mutant survivors 93, 95, 96 and 101
=========================================

The partition's sign-off mutant check left four survivors in its control
draw. Run 20 argued 95, 96 and 101 equivalent, and said that 93 differs only
between a read request and its acknowledge. We built each mutation on a copy
of the RTL and checked it against the original with SymbiYosys, in a miter
whose two copies take the same inputs and start from one arbitrary state.
``tests/formal/mutant_proof.py`` applies the edits and runs every proof, and
``make -f scripts/mutant_proof.mk mutant-proof`` runs the set and fails on
any outcome other than the one listed below. No RTL or bench file was
changed. The figures below come from one run of all 20 proofs on the RTL of
commit f9cd1aa, 2 at a time, which took 72 minutes. 93_defined stayed
undecided there, so it now runs only when named. The target without it
then passed with all 19 outcomes as listed, in 33 minutes. abc pdr took
1554 s for 95_control and 733 s for 101_spec in that second run, so their
60-minute time-outs keep about a factor of two.

Miters
------

Each mutation is applied to a copy of its file, with the line checked
against its original text, and the module renamed. The smallest unit is the
module alone (``trb_port_config`` or ``trb_port_flush``). The wider unit,
called the slice below, adds the partition's two reset synchronizers, its two
restart handshakes and the ``word_reset`` flop, wired as in ``trb_port``.
Pipeline signals that reach the unit (event counts, ``advance``,
``open_word``, ``flush_written``) are free inputs shared by both copies.

* Both copies start from one arbitrary state. The driver lists every flop of
  the original unit and assumes each one equal in the mutant in the first
  step, so that a register the mutant leaves uncleared still takes both
  values.
* Both reset pins are low together for the first 8 rounds, where a round is
  a trc_clk edge followed by a src_clk edge. The specification, section
  Minimum reset lengths, asks for 50 ns with all pins low at power-on.
* Outputs are compared in every step after that. ``multiclock on`` leaves
  both clocks free unless a rule below holds them.

Where a proof needed more, we took it from the documents, one rule at a time.

.. list-table::
   :header-rows: 1

   * - rule
     - what the proof assumes
     - source
   * - clock rates
     - one or two src_clk edges between two trc_clk edges, at most one
       trc_clk edge between two src_clk edges
     - specification, section Clocks (889 ps and 833 ps)
   * - reset length
     - every later reset lasts at least 4 rounds
     - specification, section Minimum reset lengths (11 ns and 17 ns, which
       cover 11 and 18 rounds at those rates), and the interface document,
       section Resets at the ports
   * - start in reset
     - the proof starts where both synchronizers already hold reset
     - specification, section Resets (registers clear at the third edge
       after the pin falls)

The engines are abc pdr, and smtbmc k-induction at depth 5 on a lemma set
that asserts every register equal in both copies except the ones named,
with stated relations for those. The slice proofs by k-induction use Yices,
because Z3 passed the induction step of 93_registers but did not finish its
base case in 20 minutes. Their cones hold no sum wider than 8 bits (the
counter bytes and the rules' round counters), so the rule that keeps Yices
away from 64-bit sums does not apply. Where a proof takes another's result
as an assumption, the driver reports it undecided unless that other proof
passed in the same run. Each proof has a time-out of 20 minutes, or 60 for
95_control, 101_spec and 93_defined.

Results
-------

.. list-table::
   :header-rows: 1

   * - proof
     - mutant and change
     - unit, rules
     - engine
     - outcome
     - time
   * - 96_module
     - 96, ``request_pin`` takes ``!cfg_req``
     - module
     - smtbmc z3
     - proved
     - 41 s
   * - 96_readers
     - 96, both readers of ``request_pin`` take it inverted
     - module
     - smtbmc z3
     - proved
     - 152 s
   * - 95_module
     - 95, ``src_clear`` stuck at 0 for ``ack_toggle``
     - module
     - abc pdr
     - refuted, ``cfg_ack`` at step 19
     - 44 s
   * - 95_power_on
     - 95
     - slice, clock rates, reset length
     - abc pdr
     - refuted, strobe at step 7
     - 11 s
   * - 95_slice
     - 95
     - slice, start in reset
     - abc pdr
     - refuted, strobe at step 40
     - 203 s
   * - 95_rates
     - 95
     - slice, start in reset, clock rates
     - abc pdr
     - refuted, strobe at step 42
     - 233 s
   * - 95_control
     - 95, handshake strobes
     - slice, all three rules
     - abc pdr
     - proved
     - 1018 s
   * - 95_registers
     - 95, every register outside the toggles
     - slice, all three rules, takes 95_control
     - smtbmc yices
     - proved
     - 48 s
   * - 101_module
     - 101, ``ack_toggle`` cleared to 1
     - module
     - abc pdr
     - refuted, ``flush_start`` at step 18
     - 0 s
   * - 101_slice
     - 101
     - slice
     - abc pdr
     - refuted, ``flush_start`` at step 40
     - 8 s
   * - 101_rates
     - 101
     - slice, clock rates
     - abc pdr
     - refuted, ``flush_start`` at step 44
     - 11 s
   * - 101_spec
     - 101
     - slice, clock rates, reset length
     - abc pdr
     - proved
     - 715 s
   * - 93_registers
     - 93, every register but ``cfg_rdata``
     - slice
     - smtbmc yices
     - proved
     - 182 s
   * - 93_defined
     - 93, ``cfg_rdata`` where the interface defines it
     - slice, takes 93_registers
     - abc pdr
     - undecided, time-out
     - 3602 s
   * - 93_reset_value
     - bad input, ``cfg_rdata`` resets to all ones
     - slice, other registers taken as equal
     - abc pdr
     - refuted, step 18
     - 122 s
   * - 92_module
     - bad input, caught 92, ``access`` stuck at 1 for ``ack_toggle``
     - module
     - abc pdr
     - refuted, ``cfg_ack`` at step 31
     - 141 s
   * - 92_induction
     - bad input, 92 under the lemmas of 96
     - module
     - smtbmc z3
     - refuted, base case step 1
     - 1 s
   * - 92_control
     - bad input, 92
     - slice, all three rules
     - abc pdr
     - refuted, ``access`` at step 1
     - 6 s
   * - 92_registers
     - bad input, 92 under the lemmas of 93
     - slice, clock rates, reset length
     - smtbmc yices
     - refuted, base case step 1
     - 11 s
   * - 14_slice
     - bad input, caught 14, ``busy`` not held
     - slice, clock rates, reset length
     - abc pdr
     - refuted, ``flush_start`` at step 86
     - 50 s

The tool's lines for the proofs, from the same run::

  [96_module_induction] summary: successful proof by k-induction.
  [96_readers_induction] summary: successful proof by k-induction.
  [95_control_pdr] summary: engine_0 (abc pdr) returned PASS
  [95_registers_yices] summary: successful proof by k-induction.
  [101_spec_pdr] summary: engine_0 (abc pdr) returned PASS
  [93_registers_yices] summary: successful proof by k-induction.

and for two of the refutations::

  [101_rates_pdr] summary:   failed assertion flush_miter._witness_.check_449 at flush_miter.sv:69.7-69.47 step 44
  [92_module_pdr] summary:   failed assertion config_module_miter._witness_.check_1117 at config_module_miter.sv:122.7-122.43 step 31

96
--

96 is equivalent at the module alone, with no rule beyond the power-on. The
change text does not say whether the flop or its readers take the inverted
pin, so we built both. In either reading the two values that ``forward``
compares are both inverted once two trc_clk edges have passed, and
``forward`` looks only for a difference between them, so it never changes.
The one edge in which only one of them is inverted falls inside the
power-on, where ``trc_clear`` wins over ``forward``. The lemma set states
this relation against a count of trc_clk edges.

95
--

At the module alone the clears and the running flags are free inputs. The
counterexample lets the source side run during the clear, which the restart
logic never does, so the mutant's acknowledge toggle follows a request while
the original's is held at 0, and ``cfg_ack`` toggles in one copy only at
step 19. In the slice the restart logic drives those inputs, and there we
split the proof. The first part shows that the three handshake strobes
(``forward``, ``access`` and the acknowledge step of ``cfg_ack``) agree in
both copies, which keeps the data registers out of the cone. The second
part takes the first as shown and proves every register outside the toggle
chain equal, including ``cfg_ack``, ``cfg_rdata`` and the match and mask
registers.

The strobe proof needed all three rules.

* From a fully arbitrary start the acknowledge step differs at step 7,
  inside the power-on. The source side clears in step 0, while the trace
  side still runs on its undefined reset flops and sees the two
  acknowledge toggles differ. The power-on reset then clears the trace side
  before any output is compared. We therefore start the strobe proof where
  both synchronizers hold reset.
* Without rules on the later resets, the acknowledge step differs at step
  40, after resets that end within one edge of either clock.
* With the clock rates alone, ``forward`` differs at step 42, after resets
  that end within two edges.

With clock rates, resets of at least 4 rounds and the start in reset the
strobe proof passes, and the register proof after it.

101
---

101 follows 95 on the flush handshake. The module alone fails on free
clears. The slice fails at step 40 after resets that end within two edges
of either clock, and it still fails with the clock rates alone, where
``flush_start`` differs at step 44. With the clock rates and resets of at
least 4 rounds the slice proof passes from the full power-on, without the
start in reset. The flush slice has no data registers, so no split was
needed.

Both 95 and 101 are therefore equivalent at the partition's pins under the
reset lengths and clock rates of the specification, and not under shorter
resets. The specification, section Resets, also says that a reset pulse of a
single cycle runs the whole restart. Such pulses are below the minimum
lengths, and at them the two mutants are observable. We wrote no test for
them, because the interface document gives its reset behaviour only for
resets of the minimum length.

93
--

The mutant loads ``read_data`` into ``cfg_rdata`` in every trc_clk cycle out
of reset, where the original loads it only with the acknowledge step.
93_registers shows every other register and output equal. By the RTL the
copies then differ in ``cfg_rdata`` in two kinds of window.

* From the src_clk edge of a read access until ``cfg_ack`` toggles, the
  mutant shows the new value two or three cycles early.
* After a trc_clk reset alone, until the next read is acknowledged, the
  original shows 0 and the mutant shows the last value read, because a reset
  of one side keeps the source side's held data.

The interface document, section Configuration interface, defines
``cfg_rdata`` only after a read, from the cycle in which ``cfg_ack`` toggles
until the next request, and its port table gives the value while the logic
is in reset. Neither window above lies inside those. The second one is not
between a read request and its acknowledge, so the statement of run 20 is
too narrow.

93_defined checks exactly the defined windows: the miter tracks each read at
the pins, from the trc_clk edge that samples its ``cfg_req`` toggle to its
``cfg_ack`` toggle and on to the next request, closes both windows as
``trc_rst_n`` falls, and compares ``cfg_rdata`` inside them and from the
third edge of a trc_clk reset on. It takes the other registers as equal from
93_registers. A copy whose ``cfg_rdata`` resets to all ones fails this check
at step 18, in the reset window (93_reset_value). On mutant 93 itself abc pdr
ran for its full 60 minutes without a result, so the check is undecided.
The driver keeps it as an open proof (``--only 93_defined``) outside the
target.

We wrote no bench test for 93. Both differences lie where the interface
leaves ``cfg_rdata`` free, and a test that catches them would check a value
that the interface does not state. If the interface document gave
``cfg_rdata`` as 0 after a trc_clk reset until the next read is
acknowledged, the second window would become testable.

Not shown
---------

* That 93 differs only where the interface leaves ``cfg_rdata`` free is not
  shown. 93_defined is undecided after 60 minutes, and the two windows above
  rest on the RTL.
* The narrower claim that 93 differs only while a read is outstanding was
  run once with abc pdr for 20 minutes, which found neither a
  counterexample nor a proof. It is not in the driver.
* The start in reset of the 95 strobe proof is an argument, not a proof:
  the difference found before it lies in registers that the power-on reset
  clears. The whole output miter of 95 from an arbitrary start was not run
  to an end, because the read-back of the match and mask registers kept abc
  pdr undecided for 20 minutes on the similar miter of 96.
* The power-on covers 8 rounds rather than 50 ns, and the later resets 4
  rounds rather than the specified lengths. Both are weaker than the
  specification, so the proofs cover its cases too.
* The src_clk clock mux and scan are not in the units. The proofs take
  functional mode with ``src_clk`` wired straight.
* Sign-off was not run again, so the survivors still stand in its mutants
  table. The proofs here are the run record for them.
