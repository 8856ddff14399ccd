Top clock tree redesign
=======================

After top-cts-3 the trc_clk insertion was 676 ps at SS against the
specification's 595 ps, and the skew across the hierarchy 115 ps against
100 ps, on placement parasitics with the M5 clock wire estimate. We broke
the insertion down on copies of that database (the latest sink was
``u_lanes.lane_data[445]``) and ran the flow's CTS stage on copies of its
placement, one idea at a time, on 3 threads.

.. list-table::
   :header-rows: 1

   * - stage of the latest path, at SS
     - delay
   * - trace clock mux (AO22x2, RVT)
     - 45 ps
   * - root wire to the tree builder's root, about 387 um, five repair buffers
     - 212 ps
   * - the tree builder's five levels to the clock gate
     - 144 ps
   * - five of its 47 latency-balancing delay buffers
     - 151 ps
   * - ICGx1
     - 41 ps
   * - two buffer levels below the gate and the leaf wire
     - 83 ps

Top registers arrived at 561 to 676 ps, SRAM clock pins at 582 to 630 ps,
the partitions' pins at 451 to 476 ps and their flops at 591 to 662 ps. The
ungated registers were padded by about 110 ps to match the gated ones.

Experiments
-----------

.. list-table::
   :header-rows: 1

   * - experiment
     - insertion / skew at SS
     - outcome
   * - e1, ``-delay_buffer_derate 0``
     - unchanged
     - the per-gate balancing ignores the flag
   * - e2, macro clustering 10 and 60 um
     - 682.5 / 132.9 ps
     - worse
   * - e3, latency-balancing buffers removed
     - top registers 453 to 625 ps
     - the padding sets much of the insertion
   * - e4, designed trunk (``CLOCK_TRUNK = 1``)
     - 750.3 / 183.5 ps
     - worse: the trunk costs about what the root wire did, and the builder
       still puts four or five levels below the tap
   * - full stage with the changes below (top-cts-4)
     - 581.6 / 90.3 ps
     - kept

Changes kept
------------

* The clock muxes, the clock gates (ICGx2) and the tree buffers are SLVT.
  The path is about 600 um of wire from the southwest pin to the far
  partitions, and SLVT takes some 15% off each stage.
* The partitions' trc_clk pins are tapped from the nearest ungated tree net
  that arrives early enough, through a tap buffer and repeaters, in place of
  an H-tree from the spine centre that cost about 300 ps from its feed.
* Leaves more than 92 ps ahead of the latest sink get a delay buffer at
  their driver (``CLOCK_SKEW_WINDOW``), 8 ps inside the 100 ps window.

.. list-table::
   :header-rows: 1

   * - at SS, placement parasitics
     - top-cts-3
     - top-cts-4
   * - insertion
     - 676.3 ps
     - 581.6 ps
   * - skew across the hierarchy
     - 115.2 ps
     - 90.3 ps
   * - top registers
     - 561 to 676 ps
     - 491 to 571 ps
   * - SRAM clock pins
     - 582 to 630 ps
     - 498 to 525 ps
   * - partition pins / flops
     - 451 to 476 / 591 to 662 ps
     - 353 to 397 / 493 to 582 ps
   * - hold buffers
     - 7.71%
     - 6.46%
   * - worst setup (trc_clk)
     - -106.0 ps
     - -111.7 ps
   * - SLVT cells
     - 2.5%
     - 6.0%

The designed trunk of the plan stays off, with the reason above. The far
partitions set the latest sink with 13 ps to spare against 595 ps, so a
routed clock slower than the M5 estimate can break the limit. The routed
figures are in record 13. FF skew, clock slew and shift mode were not
measured here.
