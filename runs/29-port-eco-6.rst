Partition ECO with a wider slew margin
======================================

port-eco-5 (record 24) missed one item: slew of 0.3309 ns at SS against
0.32 ns at six clock gate enables on one shared enable net
(``_34118__copy15/ENA`` and its copies). Its ECO repaired slew 5% inside
the limit on the first route's parasitics and then routed the partition
afresh, which raised those slews by about 9%.

The ECO now repairs slew and capacitance 15% inside the limit
(``ECO_SLEW_MARGIN``), extracts in a session of its own, and routes
afresh as before, since routing only the changed nets did not converge
(record 28). Setup margin and hold repair are unchanged.

port-eco-6 is the final stage again on port-route-58b's routed database,
``make abstract-trb_port THREADS=10`` at commit a271fd9's flow (the final
and abstract stages, 16:00 to 16:58 on 2026-12-26), then
``signoff run signoff/trb_port.toml -j 3``.

::

  [INFO RSZ-0034] Found 18 slew violations.
  [INFO RSZ-0038] Inserted 32 buffers in 18 nets.
  [INFO RSZ-0032] Inserted 59 hold buffers.
  [INFO RSZ-0051] Resized 31 instances: 8 up, 0 up match, 0 down, 23 VT
  worst slack max 45.25
  ECO: wires of 24661 nets removed for routing afresh
  [INFO DRT-0199]   Number of violations = 12892.    (first pass)
  [INFO DRT-0199]   Number of violations = 0.

  PASS  electrical   13 of 14 items passed
        fail pending/*: nothing fails under the pending row trb_port:electrical: remove the row
  slew/func/SS pass 0 pins over; worst _34107__copy3/ENA 0.3098 ns (at most 0.32)
  SIGNOFF FAIL trb_port (not signed off): 27 passed; failed: electrical

The first run failed only on its pending row, which was removed. The
second, ``signoff run signoff/trb_port.toml -j 3 --record`` into
``build/signoff/trb_port``, passed every check and wrote the new figures to
``runs/signoff.csv``:

::

  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS trb_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

``signoff run signoff/trb_port.toml -j 3 --release --out
build/signoff/trb_port_release`` on the same database:

::

  SIGNOFF PASS trb_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The partition's views changed with it, so the top is built again from
synthesis on them (record 30). The top of release 1.0, top-route-8, was
built on port-eco-5's views.

.. list-table::
   :header-rows: 1

   * - figure
     - port-eco-5
     - port-eco-6
   * - worst slew at SS
     - 0.3309 ns (6 pins over)
     - 0.3098 ns
   * - setup at SS
     - +32.8 ps
     - +42.5 ps
   * - hold at FF, functional and shift
     - +7.2 ps, +4.2 ps
     - +7.8 ps, +4.3 ps
   * - cell area
     - 4,307 um2
     - 4,310.1 um2
   * - power, drop
     - 14.85 mW, 0.50%
     - 14.854 mW, 0.50%
   * - detailed route of the ECO
     - about 90 minutes on 6 threads
     - 56 minutes on 10 threads (peak 22.9 GB)
   * - sign-off
     - SIGNOFF OPEN, electrical
     - SIGNOFF PASS

Mutant survivors of the control draw are unchanged (93, 95, 96 and 101;
16 of 20 caught, above the 70% bar).
