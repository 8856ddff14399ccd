Port bench reset toggles
========================

The partition testbench plays the top at the configuration and flush
interfaces. In its first sign-off (port-bench-1) 7 of its 10 runs passed.
The three runs that apply resets failed with the same message.

::

   FAIL  bench        11 of 16 items passed, 16 s
           fail run/test=reset_min,seed=1: BENCH FAIL with 2 errors, after: ERROR 623.568 ns: cfg_ack differs from cfg_req after the resets have ended
           fail run/test=reset_min,seed=2: BENCH FAIL with 2 errors, after: ERROR 635.138 ns: cfg_ack differs from cfg_req after the resets have ended
           fail run/test=resets: BENCH FAIL with 1 errors, after: ERROR 1982.598 ns: cfg_ack differs from cfg_req after the resets have ended

The other two failing items were pending rows for the packer and compress
runs, which had started to pass and so had to be removed.

Diagnosis
---------

The bench, acting as the top, kept ``cfg_req`` across a trc_clk reset. The
partition cleared its acknowledge toggles with that reset, so ``cfg_ack``
and ``cfg_req`` disagreed afterwards. The specification did not yet
state how the toggles realign after a reset of one domain.

Settlement
----------

We settled it in the interface document, Cocoa-TRB ports and registers,
section Configuration interface.

* A trc_clk reset clears ``cfg_req``, ``cfg_flush_req``, ``cfg_ack`` and
  ``cfg_flush_ack``, and the src side then realigns its acknowledges to
  zero.
* While ``word_reset`` is high the top ignores both acknowledges, starts no
  request and copies ``cfg_ack`` into ``cfg_req`` and ``cfg_flush_ack``
  into ``cfg_flush_req``.
* A request pending when the source side enters reset is dropped and gets
  no acknowledge.
* After either reset has ended, each acknowledge equals its request.

The bench was changed to follow these rules as the top does. The RTL was
not changed by this record.

Result
------

::

   test resets seed 1 src_clk 0.8333 ns
   SUMMARY src_rst_n low 8.0% and trc_rst_n low 5.2% of 12224 src_clk cycles
   BENCH PASS

.. list-table::
   :header-rows: 1

   * - figure
     - port-bench-1
     - port-bench-2
   * - runs passing
     - 7 of 10
     - 10 of 10
   * - sign-off bench items
     - 11 of 16
     - 15 of 15 (record 07)

Not checked
-----------

* In port-bench-1 the tool also noted an open item on the resets run (10
  errors, the first ``src_ready high while src_rst_n is asserted``). It
  belonged to the pending row of that run and did not recur in
  port-bench-2. We did not trace it further.
* The rules were not checked formally.
