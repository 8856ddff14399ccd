First make signoff
==================

The partition in the default variant
------------------------------------

port-eco-4 is the partition's final stage and views made by the committed
flow in the default variant (``make final-trb_port abstract-trb_port
THREADS=8`` at c56cbed), on the routed database of port-route-3. Its ECO made
the same edits as port-eco-3: 4 instances renamed, 1 port buffer
(``scan_in[0]``), 1 slew net, 43 functional and 88 shift hold buffers. The
detailed route afresh took 51 minutes on 8 threads and ended with 0
violations. Each view was written in a session of its own.

The top with the fixes of record 14
-----------------------------------

top-route-4 is ``make signoff THREADS=12`` at 3c5ed11, started in the
checkout with the build folder of the earlier runs. It kept every partition
stage (the hashes matched port-eco-4) and rebuilt the top from synthesis.
The commits before it put these changes in:

* register names as the RTL gives them (synthesis hook ``synth_names.tcl``);
* each tree's segment of a scan chain ends off a synchronizer's first stage;
* source pins moved clear of the M5 landings of the supply via stacks
  (100 of 1,056 pins);
* a buffered ``scan_clk`` tree to the three clock muxes and the eight
  partitions' ``scan_clk`` pins (slew 12 to 21 ps at SS on placement
  parasitics, against 0.80 ns);
* early-leaf delay buffers ahead of the leaf buffer;
* hold cut from registers to scan flops' D pins in the shift SDC;
* setup repair in the functional mode after global route.

The stages took 8 minutes to the tree, 9 for the tree, 8 for global route
with the ECO, and 48 minutes of detailed routing, which stopped after its 20
passes with 14 violations. Sign-off of the partition ran next and ended in
SIGNOFF PASS (28 checks), then the top's whole run and the own checks.

.. list-table::
   :header-rows: 1

   * - check
     - top-route-4
   * - lock, size, placement, structure, design, bench, coverage, mutants, goals
     - pass
   * - equiv, gatesim, lvs, drc, grid, power, macros, corners, parasitics, levels
     - pass; 0 DRC violations (172,420 stock markers not judged), 211.3 mW
   * - sdc, constrained, exceptions
     - pass, with the shift SDC's cut from registers to D pins
   * - rtl
     - pass (the pending row had to go): every register and macro input matches
   * - crossings
     - pass (the pending row had to go)
   * - routing
     - 14 M5 spacing violations, all between source pins on the south edge and the M2 to M7 stacks of the edge rail
   * - slack
     - setup -50.9 ps at SS (``u_port7/word_count[2]`` to ``u_arbiter.eligible_total[3]``, 73 endpoints); shift hold -23.3 ps at FF at the lockup latches after the partitions; shift output hold -40.0 ps at FF at ``src_ready0``; the source ports' rows as before
   * - clocks
     - clock pin slew 85.2 ps at TT on 23 pins (limit 60); trc_clk port skew 44.53 ps at SS against 44.45 (``u_drain.credit[0]``)
   * - electrical
     - slew up to 0.38 ns against 0.32 at SS on 53 pins, mostly the bank registers' D pins
   * - ir
     - VSS 8.24% (57.7 mV in the spine), VDD 4.89%
   * - record
     - the figures moved from top-route-2 (the run was made without ``--record``)

.. list-table::
   :header-rows: 1

   * - own check
     - top-route-4
   * - flat timing
     - setup -57.9 ps, hold -102.7 ps over both modes at SS and FF
   * - trc_clk across the hierarchy
     - insertion 590.2 ps (limit 595), skew 140.7 ps (limit 100) at SS
   * - Gray skew, SLVT share, utilization
     - pass; SLVT 5.75% at the top, 0.75% in the partition
   * - hold report
     - top hold buffers 7.1%; lockup latches after the partitions -23.3 ps at FF
   * - partition flat timing and clock trees
     - pass; setup +2.7 ps, hold +6.0 ps

Causes
------

* Routing. The moved pins made it worse, not better: the router stalled at
  109 violations by pass 15 and then mended most of them, but every one left
  sits at the landing of a stack on the south edge rail, 0.08 um inside the
  pins. The landings of the rails further in never conflicted in either run.
* IR. Half of the bank channels had one rail's M7 strap inside the macros'
  halo, so that rail's cells reached M7 only along the M5 straps, up to
  21 um. Separately, every VDD bump of the sign-off's bump model lay on a
  crossing of VDD straps on M8 and M9, while each VSS bump lay on a VSS M9
  strap 5 um from the nearest VSS M8 strap, which reads VSS at about twice
  VDD's drop everywhere.
* Shift hold and the AHB outputs' setup. The buffered ``scan_clk`` now
  reaches the partitions about 300 ps before the top's trc_clk tree, and
  the hclk and ts_clk trees about 400 ps before the registers' mean. Hold
  repair in shift then strung 0.7 ns of buffers on ``hreadyout`` and
  ``hrdata``, which missed their functional budget (-57.9 ps), and could not
  mend the lockup latches after the partitions or ``src_ready``.
* Clock pin slew. One leaf of the register tree spanned 118 um, since the
  tree builder clustered it by buffer capacitance alone.
* Slew. Detailed routing raised slews by up to 19% over the global-route
  estimate that the repair used.
* Setup. The partition's word counts reach the arbiter across 200 um; setup
  read 19 ps worse routed than at global route.

Changes that followed
---------------------

These went into the flow after this run (record 17): the stacks of the two
edge rails removed and the pins left in place, bank channels widened until a
strap of each rail crosses their rows, VSS bumps on VSS strap crossings,
delay on the partitions' ``scan_clk`` pins until they arrive with their
``trc_clk`` pins, delay cells on the hclk and ts_clk muxes' ``scan_clk``
inputs, leaves of at most 50 um, and margins of 20% on slew and 30 ps on
setup in the repair after global route.
