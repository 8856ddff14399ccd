Top with SRAM pins in the clock balance and useful skew at the credit
=====================================================================

top-route-9 (record 30) missed setup by 16.5 ps from ``drain_ready`` to
``u_drain.credit[2]`` and the trc_clk skew across the hierarchy by 2.7 ps.
Both were read from its sign-off timing before the run.

* The capture clock of ``credit[1]`` and ``credit[2]`` arrived at 438.1 ps
  at SS (early derate), 100 ps before the input's reference register, and
  every path from the credit register had at least 246.8 ps to spare. The
  balance at global route (``grt_clock.tcl``) now gives the pins of
  ``CLOCK_LATE_PINS`` two delay buffers of their own, after the balance and
  ahead of the repairs.
* The earliest sinks across the hierarchy were the SRAM clock pins of banks
  0, 1 and 4 (466.7 to 475.5 ps late, against a latest top register of
  569.4 ps). The SRAM pins were outside the balance at global route. They
  now count there like the registers.

top-route-10 was built from the route stage on top-route-9's tree
(``make abstract-cocoa_trb THREADS=12``, detailed routing 1 h 45 min, 0
violations after 20 passes), and signed off with ``signoff run
signoff/cocoa_trb.toml --record -j 8`` (40 min).

::

  [INFO FLW-0973] Late sink u_drain.credit[2]$_SDFF_PN0_/CLK at 497.9 ps at SS.
  [INFO FLW-0972] Gave early leaves 690 delay buffers at global route, sinks from 459.3 ps,
    top registers up to 500.1 ps at SS, partition flops up to 539.3 ps.
  trc_clk   ss    7875 sinks  insertion  579.0 ps  skew   92.8 ps  limit 595/100 met
  fail hold/shift/SS: -0.011975 ns (at least 0), scan_in[3] to u_port1/scan_in[2]
  fail hold/shift/FF: -0.01312 ns (at least 0), drain_ready to u_drain.credit[0]$_SDFF_PN0_/D
  fail slew/func/SS: 1 pins over; worst u_buffer.u_bank7.held_data[24]$_DFFE_PP_/D 0.3212 ns
  SIGNOFF FAIL cocoa_trb (not signed off): 27 passed; failed: slack, electrical

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-9
     - top-route-10
   * - setup, functional, SS (register endpoints)
     - -16.5 ps, 1 endpoint
     - met (worst output budget -65.4 ps at ``src_ready4``, the source row)
   * - flat timing, setup and hold
     - -12.1 ps setup, hold met
     - setup +15.2 ps, hold -13.0 ps at FF at ``u_drain.credit[0]``
   * - trc_clk insertion and skew, SS routed (own check)
     - 569.4 ps, 102.7 ps
     - 579.0 ps, 92.8 ps (met)
   * - SRAM clock pins, SS
     - 466.7 to 534.6 ps
     - 519.3 to 552.2 ps
   * - shift hold, sign-off
     - +5.4 ps at FF
     - -12.0 ps at SS, -13.1 ps at FF (one endpoint each)
   * - slew, SS
     - met
     - 0.3212 ns at one pin
   * - hold buffers, SRAM input hold at FF (own hold report)
     - 7.5%, +17.3 ps
     - 7.4%, +4.0 ps
   * - drop, power
     - 1.9927%, 224.13 mW
     - 1.9929%, 224.23 mW
   * - mutants, general and control draw
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20

New misses
----------

* ``credit[0]`` needed no skew (224.7 ps to spare) but sits on a leaf of its
  own and took two delay buffers too. Its path from ``drain_ready`` is 86 ps
  at FF, and it misses hold by 13.1 ps in shift at FF and in flat timing in
  the functional mode. In sign-off's functional run it is the 1,033rd hold
  endpoint at FF, under the source ports' row.
* ``scan_in[3]`` reaches ``u_port1/scan_in[2]`` through a long net whose edge
  at the pin is 0.29 ns routed. Global route put it at 0.49 ns with 147 ps of
  wire, so the hold repair saw +16.7 ps, and the routed net is 59 ps faster.
  The partitions' views set no slew limit on their inputs. Routed, the 16
  worst of their input pins read 0.52 to 1.16 ns at SS (``u_port7/scan_in[2]``),
  which no check of either level sees.
* One data pin of bank 7 reads 0.3212 ns, over the repair's 20% margin.

The next run (top-route-11) takes ``credit[0]`` out of the late pins, buffers
every partition input over 200 ps at global route beside its pin, and
raises the top's slew margin to 25%.
