Mutant proofs run whole, and 95 from an arbitrary start
=======================================================

``make mutant-proof`` had not been run whole since it grew to 32 proofs
(record 40). We ran it once on commit acde4a3, whose proofs and RTL are
those of 37c3f06, with two proofs at a time:

::

  make mutant-proof MUTANT_PROOF_OUT=build/lead/s12/mutant_proof MUTANT_PROOF_JOBS=2
  ok  95_control: mutant 95, config_slice, pdr, proved (PASS) in 1049 s, expected proved
  ok  93_handshake: mutant 93, config_slice, pdr, proved (PASS) in 899 s, expected proved
  ok  101_spec: mutant 101, flush_slice, pdr, proved (PASS) in 800 s, expected proved
  mutant proofs: 32 passed, 0 failed

It took 41 minutes on the machine beside a layout run of 12 threads. Every
proof and every refutation gave its expected outcome.

Mutant 95 from power-on
-----------------------

The split proof of 95 (record 31) starts where both reset synchronizers
already hold reset, and that start was argued, not proved. It does not
compose with the power-on as it stands. The common start of the slice
proofs also takes every register equal in both copies, but the power-on
leaves the two copies' acknowledge chains apart, and 95_start_equal fails
on ``ack_toggle`` at step 1. With the chains apart, the acknowledge strobe
differs in the first state in which both synchronizers hold reset, and
95_start_held fails there at step 7, because the trace side still runs on
its undefined restart flag for one edge. The reset wins over that strobe in
``cfg_ack``, but the strobe check does not hold there.

We therefore start the check one edge later, at the restart state: both
synchronizers in reset and both restart flags up, so that neither side
runs. The rest is proved from a fully arbitrary start, under the clock
rates and reset lengths of 95_control (a power-on of 8 rounds and later
resets of at least 4, both shorter than the specification's).

* 95_start shows that every run reaches the restart state while the
  power-on still holds both pins low. Up to that state every register of
  the slice is equal in both copies except ``ack_toggle``, its two
  synchronizer flops and ``ack_seen``. The compared outputs are all among
  the equal registers, so no output differs before that state.
* 95_start_control shows the three handshake strobes equal from the
  restart state on.
* 95_start_registers takes both and proves every register outside the
  toggle chain equal in every step, the outputs included.

A power-on of 2 rounds fails 95_start at step 5, where the pins rise before
the source side's restart flag is up (95_start_short, the bad input). A
scratch run of 95_start with 3 rounds passed in 703 s, outside the
committed driver.

.. list-table::
   :header-rows: 1

   * - proof
     - defines
     - engine
     - expected
     - outcome
     - time
   * - 95_start
     - ``FROM_RESTART POWER_ON_REACH``, clock rates, reset lengths
     - abc pdr
     - proved
     - proved
     - 831 s
   * - 95_start_equal
     - as 95_start, no register left free before the restart state
     - abc pdr
     - refuted
     - refuted, ``ack_toggle`` at step 1
     - 4 s
   * - 95_start_short
     - as 95_start, ``POWER_ON_ROUNDS=2``
     - abc pdr
     - refuted
     - refuted, ``starting || restarted`` at step 5
     - 44 s
   * - 95_start_held
     - ``CONTROL FROM_RESTART RESET_HELD``, the synchronizers alone
     - abc pdr
     - refuted
     - refuted, acknowledge strobe at step 7
     - 10 s
   * - 95_start_control
     - ``CONTROL FROM_RESTART``, clock rates, reset lengths
     - abc pdr
     - proved
     - proved
     - 1691 s
   * - 95_start_registers
     - ``CONTROL_PROVED FROM_RESTART``, takes 95_start and 95_start_control
     - smtbmc yices, depth 5
     - proved
     - proved
     - 28 s

These six ran together (``tests/formal/mutant_proof.py --only``, two at a
time, 28 minutes) after the whole run above, so ``make mutant-proof`` with
all 38 proofs has not been run in one go. The files of the 32 earlier
proofs were generated with the driver before and after the change and are
identical apart from the checkout's path, and their elaborated designs
differ only in source locations.

Not shown: both copies still start from one common arbitrary state, as in
every slice proof, and the src_clk mux and scan are outside the unit.
