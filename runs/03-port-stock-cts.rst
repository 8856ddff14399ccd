Port stock clock tree
=====================

The first clock tree of the partition was built with the flow's stock
clock tree synthesis on the placement of that time (the cell area of
port-place-3 and its synthesis), followed by the flow's setup and hold repair. The run
stopped in hold repair after 203 s.

Setup
-----

Setup repair met every endpoint after sizing 13 cells.

::

   [INFO RSZ-0094] Found 23 endpoints with setup violations.
       final |       0 |      13 |        0 |      0 |     0 |    +0.0% |    2.376 |        0.0 |        0.0 |      0 | u_config.read_data\[23\]$_SDFFE_PP0P_/D
   [INFO RSZ-0051] Resized 13 instances: 1 up, 0 up match, 0 down, 12 VT

Hold
----

Hold repair started from 5,472 failing endpoints and reached its buffer
limit at +9.9% area, against the 8% that the flow allows.

::

   [INFO RSZ-0046] Found 5472 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -205.790 | -139829.312 | u_src_restart.u_peer_sync.stage1[0]$_DFF_P_/D
       final |       2 |    4224 |            0 |    +9.9% | -155.079 | -6642.178 | u_flush.u_request_sync.stage1$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 4224 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Cause
-----

The stock tree has a large skew. We measured the tree of the same run in a
separate timing session.

::

   Clock src_clk
   rise -> rise
    160.71         network latency u_filter.stage_event[103]$_DFFE_PP_/CLK
            396.36 network latency u_packer.data_time[2]$_DFFE_PP_/CLK
            235.65 skew

   Clock trc_clk
    114.55         network latency u_config.data_pin[4]$_DFF_P_/CLK
            242.11 network latency u_fifo.word_data[115]$_DFFE_PP_/CLK
            127.56 skew

   HOLD SI pins: slack under 10 ps 3519, negative 2135
   HOLD D pins: slack under 10 ps 1748, negative 1569

The specification, section Clock trees, plans the src_clk tree at 305 ps
insertion against a cap of 350 ps and a skew under 80 ps, from an equal
depth of buffers behind the clock gates. The stock tree reaches 396 ps and
236 ps of skew on src_clk. Most of the failing hold endpoints are scan
inputs between neighbouring flops on differently delayed branches (about
3,500 SI pins under the 10 ps margin), and about 1,750 are functional D
pins. Hold buffers cannot absorb skew of this size within the area limit.

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - stock tree
   * - src_clk insertion, latest sink (ps)
     - 305 (cap 350)
     - 396
   * - src_clk skew (ps)
     - under 80
     - 236
   * - trc_clk skew (ps)
     - n/a
     - 128
   * - setup WNS at SS after repair (ps)
     - 0 or more
     - +2.4
   * - hold endpoints failing before repair
     - 0
     - 5,472
   * - hold WNS when repair stopped (ps)
     - 0 or more
     - -155.1
   * - hold buffer area
     - at most 8%
     - 9.9%, stopped

Fix
---

The src_clk tree is to be designed to
the specification's structure (equal-depth branches, matched delay on
ungated sinks), so that hold repair only covers the residual margin. That
run is in progress and will get its own record.

Not checked
-----------

* Routing, parasitic extraction and DRC were not reached.
* The skew figures are from the placement-stage parasitic estimate.
