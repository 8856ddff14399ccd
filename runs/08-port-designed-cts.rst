Port designed clock trees
=========================

After the stock tree missed the src_clk skew and ran out of hold buffers
(port-cts-stock), we looked for the cause in the tree itself before changing
any setting. The settings that a sweep would try first (cluster size and
diameter, level balancing, the delay buffer derate) moved the skew by 6 ps or
less on the same placement, so we did not pursue them.

Cause
-----

* Synthesis gave each enable one ICGx1 that clocked 32 to 301 registers, and
  placement left the gate beside its enable logic, up to 33 um from its
  registers. The tree builder put the gates three to six levels deep and
  padded the ungated branch with four or five delay buffers, about 60 ps too
  many.
* The clock wire estimate was the platform's 51 ohm/um, where the tree is
  routed on M5 with about 19.
* The AO22x1 of the scan clock mux gave the root buffer a 125 to 144 ps
  edge and cost 75 to 92 ps by itself.
* The scan chains snaked across the whole partition, so neighbouring flops of
  a chain sat on different leaves and every scan input needed hold delay.

Fix
---

* Each clock gate is cloned until no copy clocks more than 32 registers (73
  gates became 184), and each copy is placed at the centre of its registers.
* ``set_wire_rc -clock -layer M5`` before the tree, a BUFx12f and BUFx16f
  tree with a BUFx16f root, and an AO22x2 mux with its fixed neighbours
  closed up around it.
* After the tree the chains are stitched again with the flops of one leaf
  net together, keeping each chain's flops and its lockup latch. On an
  earlier build of the same RTL this alone took the scan inputs under the
  10 ps hold margin from 6,147 to 1,007.
* The SDC is read again after the tree and both corners are repaired.

Figures
-------

Tree figures are from placement parasitics with the M5 clock estimate, at
the tree stage of port-cts-2. The stock column is a tree run on the earlier
placement.

.. list-table::
   :header-rows: 1

   * - item
     - stock tree
     - designed tree
   * - src_clk insertion and skew at SS
     - 299 to 428 ps, 129 ps
     - 229 to 306 ps, 77 ps
   * - src_clk at FF
     - not measured
     - 129 to 176 ps, 48 ps
   * - trc_clk at SS
     - 171 to 237 ps, 66 ps
     - 140 to 177 ps, 37 ps
   * - hold buffers
     - 4,224, +9.9% of area, repair stopped
     - 2,352 (171.6 um2), 4.0% of area
   * - setup at SS after repair
     - met
     - met (crossing bound +2.5 ps, src_clk +60.9 ps, trc_clk +108.4 ps)
   * - worst functional hold at FF
     - -155.1 ps
     - +9.0 ps
   * - cells after the tree
     - not reached
     - 24,578 (4,277 um2, 61% of the core)

Global route of the same run had no overflow (30% usage, M2 at 52%), with
setup still met (+0.575 ps) and 98 more hold buffers.

::

   [INFO RSZ-0098] No setup violations found
   Total cells:                   24719
   Total Placement Failures:          0

What is still open
------------------

* The src_clk skew margin is thin: 77 ps against the specification's 80 ps,
  from placement parasitics only. The routed figure is not measured yet.
* The first detailed route of this run reached 7 violations and was ended
  with its session before it finished, so it was started again from global
  route (port-route-1).
* A few synchronizer first stages still show hold misses of up to 26 ps in
  the flow's view, where scan_en is free and the shift clocks time those D
  pins across the two trees. Sign-off's functional mode cuts hold there.
