Top mutant survivors after DR-20
================================

With the DR-20 tests in the top bench (commit e8b2697), CI's ``signoff run
signoff/cocoa_trb.toml --only lock,design,bench,coverage,mutants`` caught 27
of 30 mutants in the general draw and 18 of 20 in the control draw, and
named five survivors. A flush case was added for one of them, and the other
four were worked through against the specification and the interface
document.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - outcome
   * - 19 (general)
     - ``u_port2.u_filter.stage_close`` stuck at 0 in a stalled cycle
     - killed by ``test=flush``: port 2 fills a stop-mode buffer at a
       metered drain rate, its filter keeps 130 events and drops the rest,
       and a single line is drained at offsets from the FLUSH write that step
       by 0.25 ns over 32 rounds. After flush done, WRITE_PTR must sit on a
       line boundary and stay there for 100 ns. The mutant acknowledges
       without closing the open word, which the idle limit later writes
       above the padding (3 of 32 rounds fail, 3 to 6 with bench seeds 1 to
       4).
   * - 2 (general)
     - bit 2 of the FIFO distance stuck at 1 in ``u_port6``
     - equivalent: ``room`` compares the 4-bit distance with 8, so only bit
       3 counts, and in sign-off's mutated netlist bit 2 feeds only that
       compare
   * - 17 (general)
     - ``record_pad`` of the lanes read at index 3 of a three-entry array
     - equivalent in sign-off's simulation: the out-of-range read is 0 under
       its Verilator seed, and with ``current_pad`` at 0 the pad slots carry
       the same lane word, because padding blocks every grant. With
       Verilator seeds 4 and 6 the read is 1 and ``test=cases`` fails.
   * - 93 (control)
     - ``u_port7.u_flush.ack_sync`` inverted in the request realign
     - equivalent at the top's pins: the phantom request appears only after a
       source reset of port 7, which leaves the port disabled, so its close
       finds no open word; its acknowledge counts the port done with nothing
       outstanding. Only the cycle of flush done can move, which the
       interface document does not bound. The partition bench catches it.
   * - 97 (control)
     - ``u_port1.u_src_restart.peer_flag_sync`` stuck at 0
     - observable only where the interface document leaves the outcome free:
       a configuration access that crosses in the cycle of the trace flag
       ends with ERROR and "may or may not have taken effect"
