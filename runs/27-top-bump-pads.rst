Top bump model with pads
========================

top-route-8 missed the top's 2% share of static drop (VDD 2.82%, VSS
2.74%, record 25) once sign-off counted each partition at its own run's
14.85 mW. Its sign-off fed each bump at a single point on a crossing of its
rail's M8 and M9 straps. On 0.4 ohm per square of M9 a single point takes
the bump's whole current through the strap segments beside it, which a
real pad does not: the bump's pad joins every strap of its rail that it
covers. Record 23 had seen the same on top-route-6 (2.17% with one point,
2.01% with five points along 12 um of one strap).

The bump model is now written by ``flow/cocoa_trb/bumps.py`` into
``signoff/cocoa_trb.toml``: the same 50 um checkerboard of 44 bumps at
their grid points, each with a pad of 16 um across, fed at points 2.5 um
apart along every M9 strap of its rail inside the pad. A VDD pad covers
three VDD straps and a VSS pad four VSS straps, 374 and 440 points in all.
The pad size is our assumption beside the pitch, stated in the plan and
the integration notes. ``make ci-model`` checks that the configuration
holds the generator's output and that a copy with one point moved fails.

Run
---

``signoff run signoff/cocoa_trb.toml --only power,ir --out
build/lead/s6/ir_pads`` on top-route-8's database at commit ec7b688 (the
partition's power read from its own sign-off, port-eco-5):

::

  figures: power_mw=224.02
  drop/VSS  pass  1.9357 % (at most 2), 13.5 mV at u_port0 (72.711, 177.903)
  drop/VDD  pass  1.9907 % (at most 2), 13.9 mV at u_port1 (206.631, 178.287)
  note: static, with ideal supplies: VSS at the 440 points of power.sources;
        VDD at the 374 points of power.sources

.. list-table::
   :header-rows: 1

   * - bump model on top-route-8
     - VDD
     - VSS
   * - one point a bump (record 25)
     - 2.82%
     - 2.74%
   * - points along the straps under a 16 um pad
     - 1.99%
     - 1.94%

Both worst nodes are partitions. The analysis draws each partition's
current at one node at its centre (u_port1 at 206.6, 178.3 um), so the drop
there includes the spreading from that node through the M7 straps. The
worst cell of the top's own reads 0.6897 V (clock buffer
``clkbuf_0__19173__copy3``, 1.5%). The margin to 2% is 0.07 mV on VDD. A
top built on new partition views is judged again by its own sign-off.

The ir pending row is removed. Not run here: the drop with the real bump
map, which chip integration must give.
