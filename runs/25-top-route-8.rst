Top on the new mesh with the DR-20 fix
======================================

top-route-8 is the top built from synthesis by ``make signoff THREADS=9
SIGNOFF_JOBS=6`` in a clean clone of commit e8b2697, with ``build/`` linked
to the cache that held the partition's stages (port-eco-5, record 24). The
clone found every partition stage up to date, signed the partition off while
the top was built, then signed off the top and ran ``make own-signoff`` and
``make handoff``. The top carries the M8 and M9 mesh of record 23, the leaf
buffers moved to the centre of their sinks after the tree, the trunk's rule
at three times the width, the global-route balance of the early leaves and
the DR-20 fix in the RTL. Synthesis to GDS took 3 h 10 min, of which global
route with its repair 30 min and detailed route 2 h 25 min on 9 threads
(15,149 markers after the first pass, 230 after the fourth, 0 after the
twentieth).

After the tree, 73 leaf buffers moved to their sinks. At global route the
balance gave the early leaves 942 delay buffers and put the top's registers
within 467.2 to 489.2 ps at SS, the partition flops up to 547.2 ps. The
repair at global route ended with setup at -33.8 ps outside the source ready
outputs on its parasitics and bought 645 hold buffers in the functional mode
and repaired 61 hold endpoints in shift.

::

  SIGNOFF FAIL cocoa_trb (not signed off): 24 passed; failed: drc, slack, clocks,
    record; open: ir, levels
  FAIL  drc     fail pending/*: nothing fails under the pending row cocoa_trb:drc
  FAIL  clocks  fail pending/*: nothing fails under the pending row cocoa_trb:clocks
  FAIL  slack   setup/func/SS: -0.006039 ns, drain_ready to u_drain.credit[2]; 2 endpoints
                hold/shift/FF: -0.004602 ns, u_landing.landing_word[162] to
                u_landing.pop_delay[0][7]/SI; 3 endpoints
                hold/func/SS: -0.13306 ns, src_data1[127] to u_port1/src_data[127];
                1032 endpoints (open)
                output_setup/func/SS: -0.066323 ns, u_port1/src_ready to src_ready1 (open)
  OPEN  ir      drop/VSS: 2.7447 %, 19.2 mV at u_port0; drop/VDD: 2.8176 %,
                19.7 mV at u_port1
  OPEN  levels  trb_port: report.json says FAIL

DRC and clock slew now pass: the deck finds no marker outside the rules
that stock blocks break, and the worst clock pin slew at TT is 30.8 ps. Both
fail only on their pending rows, which are removed. Routing, electrical,
equivalence, RTL match, gate level (24 runs), bench, coverage, mutants,
crossings and LVS pass.

The drop is worse, for a reason outside the mesh. Sign-off 1.6d counts each
hardened partition at its own run's power (14.85 mW), which top-route-6's
run counted at 0 W: the top now draws 224.0 mW, 201.6 mW of it in macros,
against 104.9 mW. The worst nodes are the partitions' own, which sign-off
places at the centre of each partition's M6 supply pins, and the rest of the
die reads 2.31% (VDD) and 2.38% (VSS). The mesh study of record 23 was made
with top-route-6's power and so without the partitions' current.

Setup at SS misses by 6.0 ps on the drain_ready input into the credit
counter, and shift hold at FF by 4.6 ps on three scan hops between landing
flops. Both are small misses that an ECO on the routed database would mend,
and the top has no such stage yet: its repair runs at global route only.

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-6
     - top-route-8
   * - sign-off checks passed
     - 22
     - 24
   * - setup at SS, register endpoints
     - met
     - -6.0 ps, 2 endpoints (drain_ready)
   * - hold in shift at FF
     - +4.5 ps
     - -4.6 ps, 3 endpoints
   * - clock pin slew at TT
     - 72.5 ps, 6 pins
     - 30.8 ps
   * - DRC markers judged
     - 98 (M6.W.3, M7.W.3)
     - 0
   * - router violations
     - 0
     - 0
   * - supply drop VDD, VSS
     - 2.17%, 2.37% (partitions at 0 W)
     - 2.82%, 2.74% (partitions at 14.85 mW each)
   * - power
     - 104.9 mW
     - 224.0 mW
   * - trc_clk insertion and skew at SS, flat
     - 547.5 ps, 129.6 ps
     - 566.1 ps, 128.7 ps
   * - top registers' trc_clk arrival at SS, flat
     - 417.9 to 547.5 ps
     - 437.4 to 566.1 ps
   * - flat timing, worst setup and hold
     - -19.9 ps, -86.4 ps
     - +13.1 ps, -5.2 ps (18 endpoints at FF, functional)
   * - hold buffers (own hold report)
     - 5.3%
     - 6.1%
   * - placed cells of the top
     - 30,810
     - 31,729

The own checks of ``make own-signoff`` pass except flat timing (hold -5.2 ps
at FF on 15 paths from the partitions' ``word_`` and ``cfg_`` pins and on the
three landing hops) and the trc_clk skew (128.7 ps against 100). The global
route balance did not hold once routed: the registers spread from 467.2 to
489.2 ps at global route to 437.4 to 566.1 ps.

Release 1.0 was tried on both levels' databases with ``signoff run
NAME.toml --release -j 4``, each with its own ``--out``:

::

  SIGNOFF FAIL trb_port (not signed off): 27 passed; failed: electrical
  SIGNOFF FAIL cocoa_trb (not signed off): 24 passed; failed: ir, drc, slack, clocks,
    levels, record

The top's release run began before the DRC and clock rows left
``signoff/pending``, so its drc and clocks items fail on those rows alone.
Its other failures are the open items above, which a release does not
allow, and the record item, whose figures came from top-route-6.

With the DRC and clock rows removed, ``signoff run signoff/cocoa_trb.toml
--record -j 6`` on the same database wrote this run's figures to
``runs/signoff.csv``:

::

  SIGNOFF OPEN cocoa_trb (not signed off): 26 passed; open: ir, slack, levels

.. image:: images/top-route-8.png
   :width: 600

The drop maps below are drawn by ``scripts/drop_map.py`` from this run's
``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``, full scale 3%.

.. image:: images/top-route-8-drop-VDD.png

.. image:: images/top-route-8-drop-VSS.png
