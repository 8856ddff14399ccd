Top with buffered partition inputs
==================================

top-route-10 (record 33) missed shift hold at two endpoints and slew at one
pin. top-route-11 makes three changes at global route, each at the cause
read there, and was built from the route stage on the same tree (``make
abstract-cocoa_trb THREADS=8``, detailed routing about 3 h on 8 threads
beside release 1.1's sign-off, 0 violations after 20 passes). It was judged
with ``signoff run signoff/cocoa_trb.toml --only slack,electrical,routing,clocks
-j 8 --out build/signoff/cocoa_trb_r11``. The whole sign-off and its
``--record`` run were not made in this session.

* ``credit[0]`` leaves ``CLOCK_LATE_PINS``, since it had 224.7 ps of setup
  to spare and missed hold behind the delay buffers.
* Every partition input that global route puts over 200 ps gets a buffer
  beside its pin ahead of the repair (``PARTITION_INPUT_SLEW``), because the
  partition's views set no limit there (348 buffers).
* The slew margin of the repair rises from 20% to 25%.

::

  [INFO FLW-0976] Buffered 348 partition inputs over 200 ps.
  fail slew/func/SS: 12 pins over; worst partition_input_28817232/A 0.7173 ns (at most 0.32), wire17971/A 0.3956 ns (at most 0.32)
  fail pending/hold/shift/SS: nothing fails under the pending row cocoa_trb:slack:hold/shift/SS: remove the row
  SIGNOFF FAIL cocoa_trb (not signed off): 2 passed; failed: slack, electrical; not run: lock, design, ...

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-10
     - top-route-11
   * - shift hold, sign-off (SS, TT, FF)
     - -12.0, -4.7, -13.1 ps
     - +34.0, +18.2, +3.4 ps (met)
   * - functional hold endpoints failing at FF
     - 1,033 (one at ``u_drain.credit[0]``)
     - 1,032, every one a partition's ``src_`` pin
   * - setup at register endpoints, SS
     - met
     - met (worst +69.8 ps at a register endpoint; ``src_ready4`` budget -65.4 ps)
   * - slew, every corner
     - 1 pin at SS, 0.3212 ns
     - 12 pins at every corner, worst 0.7173 ns at SS
   * - routing, clocks
     - pass
     - pass (clock pin slew 43.0 ps at TT)

The shift hold is closed in sign-off and the credit's hold miss is gone.
Slew is worse.
The worst pin is the input of one of the new buffers,
``partition_input_28817232``, on a two-pin net from ``wire17990`` that
reads 0.72 ns at SS. The others are the input of ``wire17971`` and the SE
pins of ten clock gate copies (0.350 to 0.380 ns), on the nets that carry
the new buffers. The repair at global route did not take these nets, and the
cause was not found in this session: the placement of the new buffers and
the parasitics that global route gives a net added after its routing are
the first things to read.

The own checks ``make flat-timing clock-tree`` read it worse as well::

  FAIL flat-timing: worst setup -12.6 ps, worst hold -2.2 ps over 4 mode-corners; failing: func ss slack, func ss ts_gray pins, shift ss slack, shift ss ts_gray pins
  trc_clk   ss    7875 sinks  insertion  588.6 ps  skew  102.9 ps  limit 595/100 missed

Flat setup misses by 12.6 ps at a ``ts_gray`` pin of a partition, which the
new buffers lengthen against its 500 ps bound, flat shift hold by 2.2 ps at
a ``scan_out`` port, and the trc_clk skew across the hierarchy is 102.9 ps
against 92.8 in top-route-10. These were not traced further.

Outcome
-------

top-route-11 is not kept. Its flow changes were reverted, so the flow is
again that of release 1.1, and the build cache holds top-route-10 again
(top-route-11's results are kept outside the cache's flow folders). Of the
three changes, taking ``credit[0]`` out of the late pins is the one that
was seen to work by itself; the input buffers need a repair that takes the
nets they split, and a bound that leaves the ``ts_gray`` pins alone, before
they are tried again.

Not run on this database: DRC, LVS, power, drop, benches, mutants, the
record item, the hold report and the own checks other than those above.
