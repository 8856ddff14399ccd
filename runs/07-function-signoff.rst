Function sign-off
=================

We ran the sign-off's function checks (lock, design, bench, coverage and
mutants) on both levels, the partition at 07:41 and the top at 07:47. The
later stages of sign-off were not run, so both levels remain not signed
off.

Partition
---------

::

   PASS  bench        15 of 15 items passed, 18 s
   PASS  coverage     3 of 3 items passed, 26 s
   PASS  mutants      2 of 2 items passed, 94 s
   SIGNOFF PARTIAL trb_port (not signed off): 5 passed

Coverage is 100% of lines (669 of 669) and 100% of branches (244 of 244).
In the general mutant draw 29 of 30 were caught and 1 more was proved
equivalent. In the control draw 15 of 20 were caught, against a bar of
70%. Before the bench's new tests for the earlier survivors the draws gave
27 of 30 and 11 of 20 (figures from that earlier run's summary).

The remaining control survivors are in the configuration and flush
handshakes and the source reset synchronizer, for example
``u_config.request_pin inverted`` and ``u_src_reset_sync.stage1 stuck at
1``.

Top
---

::

   PASS  bench        25 of 25 items passed, 41 s
   FAIL  coverage     3 of 4 items passed, 47 s
           fail pending/*: nothing fails under the pending row cocoa_trb:coverage: remove the row
   OPEN  mutants      1 of 2 items passed, 473 s
           fail all: 66.667 % (at least 85), 20 of 30 caught (1 others proved equivalent)
   SIGNOFF FAIL cocoa_trb (not signed off): 3 passed; failed: coverage; open: mutants

Coverage itself passes, at 99.4% of lines (1,310 of 1,318) and 98.6% of
branches (491 of 498). The coverage check fails only because its pending
row has nothing left to excuse and must be removed. The first uncovered
lines listed are in the AHB slave and the control block. The general mutant draw
catches 20 of 30 against a bar of 85%. The control draw catches 16 of 20
(80%, bar 70%). Most survivors lie inside the partitions as the top
instantiates them (for example ``u_port7.u_timestamp.restart stuck at 0``).
The top mutants take about 8 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - bench items
     - 15 of 15
     - 25 of 25
   * - lines covered
     - 100% (669 / 669)
     - 99.4% (1,310 / 1,318)
   * - branches covered
     - 100% (244 / 244)
     - 98.6% (491 / 498)
   * - general mutants caught
     - 29 of 30, 1 equivalent (96.7%)
     - 20 of 30, 1 equivalent (66.7%, bar 85%)
   * - control mutants caught
     - 15 of 20 (75%, bar 70%)
     - 16 of 20, 1 equivalent (80%, bar 70%)
   * - bench figures
     - 1.00 events per cycle
     - drain 2.00, write 4.00, port 1.01
   * - verdict
     - PARTIAL, function checks pass
     - FAIL (coverage row), mutants open

Next
----

* The pending coverage row of the top is to be removed.
* Bench improvements at the top to catch the partition survivors are in
  progress.

Not checked
-----------

* Gate-level simulation, equivalence, crossings and all physical checks of
  sign-off were not run in these two runs.
