Benches: four ports bursting and the mutant survivors
=====================================================

The top bench had no run with four ports bursting (DR-14), caught 26 of 30
mutants in the general draw, exactly at the bar, and the partition bench
left 4 survivors in its control draw. The benches were extended from the
specification and the interface document, without any RTL change, and run
through ``signoff run --only lock,design,bench,mutants`` with 2 jobs.

Tests added
-----------

* ``test=workload``: exactly four ports backlogged with full-address
  events. In wrap mode over 6,400 cycles the top must write 4.00 words per
  cycle (figure ``four_port_words_per_cycle``). In a stop-mode window of
  800 cycles each of the four must write at least 0.99 words per cycle and
  must have back-pressured, and the idle ports must write nothing. The
  wrap-mode rates now count trc_clk edges, because the simulator's clock
  runs at 0.890 ns.
* ``port test=sync``: EVENTS and KEPT are read after 900 kept events,
  past the carry out of the counters' low byte.
* Every partition run: after a source reset alone, ``src_ready`` stays low
  before src_clk edge 11 (release table of the specification).
* ``port test=resets``: sixteen resets of both sides with the source
  release stepped across the trace release, each followed by a read and a
  flush.
* Top bench: the release checks after a reset run in one process per port.
  Forked calls of one task share the port index in Verilator 5.046 even
  when declared automatic, and the check fired for port 7 after 13 to 19
  cycles instead of 20 once the control copies moved the clock phases. A
  copy of the RTL that holds ``src_ready`` low 7 more cycles after a restart
  fails the fixed check, and 6 cycles pass.

DR-14
-----

::

  NOTE 19045.570 ns: four ports backlogged in wrap mode: 3.999 words written per cycle
  FIGURE four_port_words_per_cycle 4.00
  NOTE 22260.235 ns: four ports backlogged: port 0 writes 0.998 words per cycle

This is run top-bench-3 on the RTL of commit 0d24763. On the RTL with the
count and control copies (commit ad59573) the same run gives 4.00 and 0.999
per port.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - level, mutant
     - change
     - outcome
   * - partition 10
     - KEPT byte 0 takes its all-ones flag from byte 2
     - killed by ``port test=sync``
   * - partition 99
     - source reset synchronizer's first stage stuck at 1
     - killed by ``port test=reset_min`` and ``port test=resets``
   * - partition 93
     - ``cfg_rdata`` loads the read data in every cycle
     - survives. It differs only between a read request and its
       acknowledge, where the interface document gives no value.
   * - partition 95, 101
     - acknowledge of a configuration access or a flush not cleared, or set
       to 1, when both sides are in reset
     - survive, equivalent by argument: both ends compare toggles only for a
       difference, and the value written at the clear arrives with the
       source flag while the trace side is not running
   * - partition 96
     - ``request_pin`` inverted
     - survives, equivalent by argument: the request is the difference of
       the pin and its own copy, so inverting both changes nothing after
       the second edge, inside the power-on reset
   * - top 2
     - bit 2 of the FIFO distance stuck at 1 in ``u_port6``
     - equivalent by argument: only bit 3 of the distance is compared
   * - top 15
     - the AHB crossing's clear never set
     - survives. No difference was found at the pins; the argument that
       one side always realigns is not a proof of the wait-state timing.
   * - top 17
     - the pad flag read from entry 3 of a 3-entry delay
     - equivalent by argument, given that the out-of-range read is 0:
       padding slots carry no port pop, so every lane select is zero
   * - top 19
     - the filter's close mark cleared in a stalled cycle
     - survives. Two tests that aimed at it (a flush with every FIFO full,
       and a flush with the drain metered) did not catch it and were taken
       out.
   * - top 93
     - port 7 realigns its flush request to the inverse of the acknowledge
     - equivalent at the top's pins, caught by the partition bench at the
       partition's pins
   * - top 97
     - port 1's input stage ignores the trace side's restart flag
     - equivalent by argument: ``running`` only feeds ``ready``, which
       clears either way

Scores
------

.. list-table::
   :header-rows: 1

   * - level, draw
     - before (sign-off of port-eco-4 and top-route-5)
     - after (CI in a clean clone at commit 4eae58d)
   * - partition, all
     - 29 of 30
     - 30 of 30
   * - partition, control
     - 15 of 20
     - 16 of 20
   * - top, all
     - 26 of 30
     - 26 of 30
   * - top, control
     - 18 of 20
     - 18 of 20

The CI run (``.ci/run``, 4 threads, empty HOME) passed in 16 min 45 s.

A probe of the top bench found DR-20 (gaps in wrap mode that the sequence
check cannot see). It is listed in the design review as open. No committed
test covers it, because a failing test in the bench would stop CI, and the
fix needs its review first.

Not run
-------

Coverage ran in the CI run named above. Gate-level simulation of the new
tests runs in the sign-off of the next build. Partition 93 and top 19 have no
test that catches them, and top 15 is argued, not proved.
