Partition ECO with setup repair
===============================

port-route-58b (record 21) missed setup by 30.7 ps at SS on the 833 ps
bound of the configuration crossing, from ``u_config.hold_address[4]`` to
``u_config.read_data[11]``, 11 endpoints, and slew at 4 clock gate enables
(0.3233 ns against 0.32 ns). Two hold buffers that the repair after the
clock tree put on the shared QN net of ``hold_address[4]`` (``hold3623``,
``hold3283``, 73 ps at SS) sat on that path. On port-route-58b's database
the hold path through them met by +100.6 ps at FF, so the routed design no
longer needed them there.

The ECO on the routed database (``flow/common/eco.tcl``) now repairs setup
in the main mode after hold, with a margin (``ECO_SETUP_MARGIN``), and
repairs hold again afterwards. Its slew repair takes a margin too
(``ECO_SLEW_MARGIN``). A first try with a setup margin of 15 ps was stopped
in its repair: on the first route's parasitics the ECO read +1.6 ps on the
crossing that sign-off read at -30.7 ps once the ECO had routed afresh, so
routing afresh cost that path about 32 ps. The margin is 45 ps (commit
c75274e) and the slew margin 5%.

port-eco-5 is the partition's final stage again on port-route-58b's routed
database, ``make abstract-trb_port THREADS=6`` at c75274e in a second
worktree, 1 h 35 min of detailed routing, then signed off by the ``make
signoff`` of commit e8b2697 (``signoff run signoff/trb_port.toml -j 6``).

::

  ECO setup in mode func
  worst slack max 1.58
  [INFO RSZ-0094] Found 53 endpoints with setup violations.
  [INFO RSZ-0051] Resized 68 instances: 8 up, 0 up match, 0 down, 60 VT
  worst slack max 45.82
  [INFO DRT-0199]   Number of violations = 0.

  SIGNOFF FAIL trb_port (not signed off): 25 passed; failed: slack, record; open: electrical
  FAIL  slack   fail pending/setup/func/SS: nothing fails under the pending row
                trb_port:slack:setup/func/SS: remove the row
  OPEN  electrical  fail slew/func/SS: 6 pins over; worst _34118__copy15/ENA
                0.3309 ns (at most 0.32), _34118__copy14/ENA 0.3307 ns
  FAIL  record  fail setup_slack_ns: 0.032756, recorded as -0.030675

Every slack item passes: setup +32.8 ps at SS (``u_input.head_event[76]``
to ``u_filter.stage_kept``), hold +7.2 ps in the functional mode and +4.2
ps in shift at FF. The slack item fails only on its pending row, which is
removed, and the record item only on the new figures.

The enable slews got worse. The ECO found them within its 5% margin on the
first route's parasitics (it repaired 2 other nets), and once routed afresh
the six enables of ``_34118_``'s copies, on one shared enable net, read
0.3309 ns. A margin of about 15% would cover that, but it needs the ECO and
then the top to be run again, so it is open in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - figure
     - port-route-58b
     - port-eco-5
   * - setup at SS
     - -30.7 ps, 11 endpoints
     - +32.8 ps
   * - hold at FF, func and shift
     - +4.2 ps
     - +7.2 and +4.2 ps
   * - clock gate enable slew at SS
     - 0.3233 ns, 4 pins
     - 0.3309 ns, 6 pins
   * - drop VDD
     - 0.51%
     - 0.50%
   * - power
     - 14.9 mW
     - 14.85 mW
   * - placed cells, cell area
     - 24,925, 4,307 um2
     - 24,927, 4,307.4 um2
   * - router violations, DRC
     - 0, 0
     - 0, 0

With the setup row removed from ``signoff/pending``, ``signoff run
signoff/trb_port.toml --record -j 4`` on the same database gave SIGNOFF
OPEN (26 checks pass, electrical open) and wrote its figures to
``runs/signoff.csv``, and ``--release -j 4`` gave SIGNOFF FAIL on the
electrical item alone (27 checks pass). The own checks ran in the same
``make signoff`` with the top (record 25): utilization 58.4%, SLVT 4.62%,
hold buffers 4.5%, every scan crossing latched (worst +20.5 ps at FF), flat
timing of the partition alone met (+32.8 ps setup, +7.2 ps hold), scan
shift through all 4 chains and 6,002 flops.

.. image:: images/port-eco-5.png
   :width: 600
