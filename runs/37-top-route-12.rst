Top with partition inputs buffered after the repair, and a VT swap ECO
======================================================================

top-route-10 (record 33) missed shift hold at two endpoints and slew at one
pin. top-route-11 (record 35) closed the shift hold with buffers beside the
partitions' inputs but broke slew at 12 pins, because those buffers were
inserted outside an incremental global route. Their new nets had no route
when the resizer timed them, so it saw no wire on them. top-route-12 keeps
what worked and inserts the buffers where the resizer can see their nets.

* ``credit[0]`` leaves ``CLOCK_LATE_PINS``, as in top-route-11.
* After the first slew repair at global route, every partition input still
  over ``PARTITION_INPUT_SLEW`` (250 ps) gets a buffer beside its pin,
  between ``global_route -start_incremental`` and ``-end_incremental``. The
  slew repair then runs again for the nets that end at the new buffers.
* The slew margin of the repair is 25%.
* The top's final stage extracts the routed database and swaps cells on
  the worst setup paths of the functional mode to their SLVT flavour
  (``flow/common/eco_vt.tcl``, ``ECO_VT_SETUP_MARGIN`` 10 ps). The flavours
  share footprint and pins, so no wire moves. The swaps are undone, and the
  stage fails, if hold in either mode gets worse below zero.

top-route-12 was built from the route stage on top-route-10's tree (``make
abstract-cocoa_trb THREADS=12``; global route and repairs 25 min, detailed
routing 2 h 20 min, 0 violations after 20 passes). Its sign-off without the
final-stage ECO read setup -7.7 ps at one control register. The final stage
was then run again with the ECO (``make abstract-cocoa_trb THREADS=4``),
and the result was signed off with ``signoff run signoff/cocoa_trb.toml
--record -j 11`` and checked with ``make -k flat-timing clock-tree gray-skew
hold-report-cocoa_trb``.

::

  [INFO FLW-0976] Buffered 259 partition inputs over 250 ps.
  [INFO RSZ-0034] Found 101 slew violations.
  [INFO RSZ-0038] Inserted 201 buffers in 101 nets.
  fail setup/func/SS: -0.007715 ns (at least 0), u_control.ack_late[6]$_DFF_P_/QN to u_control.response_rdata[16]$_SDFFE_PP0P_/D; 1 of 14752 endpoints miss
  ECO VT: _23536_ XNOR2x2_ASAP7_75t_R to XNOR2x2_ASAP7_75t_SL (75.1 ps), path slack -7.72 ps
  ECO VT: worst setup after 18.51 ps with 1 swaps
  ECO VT: worst hold after, by mode: func 3.45 shift 3.45
  fail slew/func/SS: 4 pins over; worst partition_input_14317594/A 0.458 ns (at most 0.32), partition_input_14417595/A 0.4313 ns (at most 0.32)
  trc_clk   ss    7875 sinks  insertion  570.4 ps  skew   85.1 ps  limit 595/100 met

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-10
     - top-route-12
   * - setup, functional, SS (register endpoints)
     - met
     - -7.7 ps at one endpoint before the ECO, met after it
   * - shift hold, sign-off (SS, TT, FF)
     - -12.0, -4.7, -13.1 ps
     - met
   * - functional hold endpoints failing at FF
     - 1,033 (one at ``u_drain.credit[0]``)
     - 1,032, every one a partition's ``src_`` pin
   * - flat timing, worst setup and hold (both modes, SS and FF)
     - +15.2 ps, -13.0 ps
     - +11.8 ps (``ts_gray`` bound), +3.4 ps
   * - trc_clk insertion and skew, SS routed (own check)
     - 579.0 ps, 92.8 ps
     - 570.4 ps, 85.1 ps
   * - slew over the limit, sign-off, SS
     - 1 pin, 0.3212 ns
     - 4 pins, worst 0.458 ns
   * - slew over the limit, flat timing, SS
     - not judged (16 partition inputs at 0.52 to 1.16 ns)
     - 5 pins, worst 0.458 ns
   * - hold buffers, SRAM input hold at FF (own hold report)
     - 7.4%, +4.0 ps
     - 7.4%, +3.4 ps
   * - router violations
     - 0
     - 0

Setup and hold now meet at every endpoint in both modes at every corner,
apart from the source ports, whose rows are the tool's (see
``signoff/pending``), and flat timing meets every endpoint and every source
budget. The trc_clk tree across the hierarchy keeps 14.6 ps of skew and
24.6 ps of insertion in hand.

Slew is open at four pins at SS and TT (three at FF). Each is the input of
a buffer that this run put beside a partition pin, on a long net: from
``wire17900`` (BUFx16f) 213 um east to ``partition_input_14317594``, routed
as 102 um of M2, 48 um of M3 and 111 um of M4, and from the ``scan_in[13]``
port buffer 280 um to ``partition_input_14417595`` (64 um of M2, 214 um of
M4). Global route had put them within the 25% margin, and detailed routing
ran them on the lower layers, which raised the slew by 79%. Flat timing
also finds ``u_port7/hold4735/A`` at 375.4 ps, a partition input behind a
net that global route had put under 250 ps. A repair with a bound on wire
length would split these nets whatever the layer they take. It needs
another detailed route of the top and was not run.

The ECO that swaps VT needs no routing, so it could run on this database.
It took one cell. Slew cannot be mended that way, since the wire sets it.

Outcome
-------

top-route-12 is kept, with its flow and the final-stage ECO committed.
Against top-route-10 it closes shift hold at every corner, the functional
hold at ``credit[0]`` and flat hold, and its clock tree has more margin. It
trades one slew pin at 0.3212 ns for four at up to 0.458 ns.

Correction (record 38): global route had not put the four slew nets within
the margin. A session on this run's global-route database read 431.8 and
474.1 ps at the two worst buffer inputs at the end of the stage.
