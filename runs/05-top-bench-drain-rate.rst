Top bench drain rate
====================

The first version of the self-checking top-level testbench was run on the
top RTL in its 11 runs (top-bench-1). Every run failed, on two RTL faults,
and the drain measured below its rate.

Faults
------

The AHB slave held ``hreadyout`` low while ``hresetn`` was asserted. The
AHB-Lite protocol requires ``hreadyout`` high during reset, and every run
reported it at the first reset.

::

   ERROR 21.370 ns: hreadyout 0 hresp 0 at hclk edge 11 of hresetn
   BENCH FAIL 1 errors

A flush requested with capture off finished early.

::

   ERROR 2269.570 ns: STATUS 00000012 for a flush with capture off
   BENCH FAIL 2 errors

Both were fixed in the RTL before top-bench-2.

Drain rate
----------

::

   NOTE 8564.025 ns: drain alone from a full buffer: 1.71 words per cycle
   FIGURE drain_words_per_cycle 1.71
   MISS figure drain_words_per_cycle 1.71 below 2.00

The drain delivered 12 words in 7 cycles. Under group alternation a steady
drain reads two lines in consecutive cycles and then waits two. It takes
the second line while five beats of the first are still unsent, so it needs
seven beats of room. The output path had six, so the drain lost one cycle
in seven. The wrap run of the same version already drained at 2.00 words
per cycle with the buffer full.

Fix
---

We set the beat credit to 7 and added a two-beat skid buffer between the
holding register and the port register. The seven beats of room are the
two-line holding register (four beats), the skid buffer and the port
register, as the specification, section Drain, now gives. ``drain_ready``
reaches only the port register enable, its valid flag and the skid count
and pointers.

Result
------

::

   NOTE 8281.005 ns: drain alone from a full buffer: 2.00 words per cycle
   FIGURE write_words_per_cycle 4.00
   FIGURE drain_words_per_cycle 2.00
   BENCH PASS

.. list-table::
   :header-rows: 1

   * - figure
     - required
     - top-bench-1
     - top-bench-2
   * - runs passing
     - 11 of 11
     - 0 of 11
     - 11 of 11
   * - drain, words per cycle
     - 2.00
     - 1.71
     - 2.00
   * - write, words per cycle
     - 4.00
     - 3.99
     - 4.00
   * - port, events per src cycle
     - 1.00
     - 1.01
     - 1.01

With the assertions compiled in, the same 11 runs and 12 more (random and
minimum-reset runs on seeds 3 to 8) pass, 23 of 23.

Not checked
-----------

* The drain rate is measured in RTL simulation only. The timing of the new
  skid buffer is covered by the top placement runs (record 04), not by
  this record.
* The arbiter changes that came with these fixes produced the top's worst
  functional path (record 04).
