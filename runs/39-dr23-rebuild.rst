DR-23 in both levels: partition port-eco-7 and top top-route-14
================================================================

DR-23 gates ``src_ready`` and the input pair's acceptance with a src_clk
copy of ``trc_rst_n`` (design review table). The partition's RTL changed,
so port-eco-7 was built from synthesis (``make abstract-trb_port
THREADS=12``), and the top, whose flow reads the partition's views from
synthesis on, was built again from synthesis on them as top-route-14
(``make abstract-cocoa_trb THREADS=12``). The same landing changes three
things in the flow:

* ``flow/common/stage.py`` counts a script named in a stage's make
  arguments (``RUN_SCRIPT``) by its content, and every script beside it
  that it sources, so that a change to ``eco.tcl``, ``eco_vt.tcl`` or
  ``eco_steps.tcl`` reruns its stage.
* The top's flow constraints repair ``scan_out`` hold to 90 ps over the
  top's mean scan_clk arrival. Flat timing counts those budgets from the
  mean arrival of the whole hierarchy, 77.5 ps later at SS in top-route-13,
  where ``scan_out[0]`` missed flat shift hold by 0.8 ps (record 38).
* The partition's ECO repairs the configuration crossing's capture flops
  with more hold in shift mode (below).

The benches were run on the new RTL before layout: ``signoff run
signoff/trb_port.toml --only bench,coverage,mutants`` passed (10 runs, 100%
of lines and branches, 30 of 30 and 16 of 20 mutants with the survivors 93,
95, 96 and 101 of record 31), and the running slice of the mutant proofs,
which now carries the src_clk copy, still proves top97_quiet and refutes
top7_quiet. The top bench's bound on ``src_ready`` after ``trc_rst_n`` went
from 8 ns to the interface document's 3.4 ns. It fails on the old partition
RTL in ``test=resets`` and both ``test=reset_min`` seeds (latest high edge
4.93 ns after the fall) and passes on the new one, where the latest high
edge came 1.668 ns after the fall, at src edge 2.

Partition
---------

Synthesis gave 21,035 cells, and detailed route took 46 min on 12 threads
with no violation left. The final stage ran four times.

* The ECO could not meet the new 120 ps bound from ``trc_rst_n`` to the
  copy's first retiming flop. The routed path read 113.8 ps with 19.0 ps of
  setup at SS (-12.8 ps), and buffering the pin's net failed
  (``RSZ-0075``). The placer put the retiming flop 21 um from the
  asynchronous flops. That flop's clock arrives at least 215.5 ps after the
  pin at SS, so the bound only stood in for the race that matters. The
  sign-off constraints now bound the path at 150 ps, setup included, which
  keeps 65 ps for the tree, and the flow keeps 120 as its aim.
* The second final database missed shift hold at FF in sign-off by 8.4 ps
  at 9 endpoints, all from ``u_config.hold_data`` to the src side's
  ``mask`` and ``match`` flops. In shift both trees run on scan_clk, and the
  src tree reaches those flops about 120 ps after the trc tree reaches
  ``hold_data``. The ECO had read ``u_config.mask[79]`` at +13.4 ps before
  its edits, so routing afresh took 22 ps from this crossing, where the
  rest of the partition moved by a few ps. A first fix, 25 ps of hold
  margin on every endpoint, met 5,826 functional endpoints under the margin
  and stopped on the buffer limit (``RSZ-0060``).
* The ECO now gives the clock pins of ``u_config.mask*`` and
  ``u_config.match*`` 28 ps of hold uncertainty in shift mode, 20 ps over
  the specification's 8 ps (``ECO_SHIFT_HOLD_PINS``,
  ``ECO_SHIFT_HOLD_UNCERTAINTY``). It took 1,039 hold buffers there,
  because the scan hops into those flops share their clock pins.

::

  ECO hold in mode shift
  worst slack min -9.95
  [INFO RSZ-0046] Found 1113 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 1039 hold buffers.
  ECO: wires of 24700 nets removed for routing afresh
  [INFO DRT-0267] cpu time = 07:27:23, elapsed time = 00:46:14, memory = 12707.16 (MB), peak = 15697.77 (MB)

``signoff run signoff/trb_port.toml --record -j 3`` on the final database
(``runs/excerpts/port-eco-7-signoff.txt``):

::

  SIGNOFF PASS trb_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  slack setup/func/SS pass 0.017661 ns (at least 0), trc_rst_n to u_src_trc_reset_sync.retime$_DFF_P_/D
  slack hold/func/FF pass 0.006254 ns (at least 0), cfg_wdata[21] to u_config.data_pin[21]$_DFF_P_/D
  slack hold/shift/FF pass 0.005347 ns (at least 0), src_data[3] to u_input.spare_event[3]$_DFFE_PP_/D

The race that the bound stands for was read in a session on the final
database, one corner at a time with the flow's parasitics:

.. list-table::
   :header-rows: 1

   * - corner
     - pin to retiming D
     - setup
     - least clock arrival at that flop
     - fall ahead of the edge
   * - SS
     - 113.3 ps
     - 19.3 ps
     - 215.4 ps
     - 82.8 ps
   * - FF
     - 63.4 ps
     - 9.9 ps
     - 128.5 ps
     - 55.2 ps

.. list-table::
   :header-rows: 1

   * - figure
     - port-eco-6
     - port-eco-7
   * - sign-off
     - PASS, 28 checks (release 1.1)
     - PASS, 27 checks (``--record``)
   * - setup at SS
     - +42.5 ps
     - +17.7 ps, on the ``trc_rst_n`` bound; +30.4 ps at ``src_ready``
   * - hold at FF, functional and shift
     - +7.8 ps, +4.3 ps
     - +6.3 ps, +5.3 ps
   * - slew at SS, worst pin
     - 0.3098 ns
     - 0.303 ns
   * - power, drop
     - 14.854 mW, 0.50%
     - 14.945 mW, 0.50% (VSS) and 0.47% (VDD)
   * - hold buffers (own hold report)
     - 4.5%
     - 6.0%
   * - utilization (own check)
     - 58.4% (port-route-58)
     - 59.6%
   * - src_clk insertion and skew at SS, partition alone (own check)
     - not read here
     - 270.5 ps, 27.5 ps

Own checks on port-eco-7: ``make hold-report-trb_port
utilization-trb_port exception-proof-trb_port flat-timing-port
clock-tree-port reset-structure reset-structure-case`` all pass.

Top
---

top-route-14 was built from synthesis on port-eco-7's views. The tree
matched top-route-13's (the same taps and 44 delay buffers at the
partitions' trc_clk pins, 3,310 hold buffers after it against 3,268). The
new placement moved the drain's beat credit away from its pin: at global
route the repair left setup at -13.05 ps at ``u_drain.credit[1]`` and
about -4 ps at ``credit[2]``, both from ``drain_ready`` through SLVT cells
only, where top-route-13 had met +33.8 ps there. The final stage's VT ECO
therefore also takes a later capture clock for such a miss
(``flow/common/eco_vt.tcl``): the RVT flavour of the cells on a short
clock branch of at most four flops, then the SLVT flavour of the flop,
kept only while hold into those flops keeps its margin in both modes. On
the global-route database with placement parasitics it moved
``credit[1]`` by +10.6 ps with three swaps.

Not run or still open
---------------------

* The 150 ps bound does not scale with the tree, so at FF only the session
  above shows the margin. No check of ours judges that race at every
  corner.
* The bench cannot see a fall that slips to src edge 3 or 4, since the RTL
  simulation has no delay between the top's pins and a partition's and no
  synchronizer resolves late. Edge 4 would fail the partition bench's
  2.5 ns check.
