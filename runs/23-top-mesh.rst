Top mesh for the static drop
============================

top-route-6 missed the top's 2% share of static drop on both rails (VDD
2.17%, VSS 2.37%, record 22). Its voltage files put the worst SRAM pins no
more than 1.3 mV below the cells around them (VDD: SRAM
``u_buffer.u_bank7.u_sram_low`` at 0.68484 V, clock buffer beside the bank
channel at 0.68611 V), so the drop lies in the M8 and M9 mesh between the
bumps and the SRAM row across the middle of the die, not at the macros'
pins.

Analysis
--------

The candidate meshes were judged on top-route-6's signed-off database
(``build/signoff/cocoa_trb/layout/final.odb`` of that run) by OpenROAD's
``analyze_power_grid`` with sign-off's own instance power, layer
resistances and sources, as its ``ir/NET.tcl`` of that run gives them. A
script of this study (not committed; it is no check) removed the M8 and M9
straps, the M7-M8 and M8-M9 vias and the M9 block pins of both rails, and
drew the candidate mesh with the same vias at every crossing. These runs
are an estimate for the choice of mesh only; sign-off judges the rebuilt
top.

.. list-table::
   :header-rows: 1

   * - M8 and M9 straps, per rail
     - sources
     - VDD
     - VSS
   * - 1.6 um every 10 um (top-route-6, sign-off)
     - one 1.6 um square a bump
     - 2.17%
     - 2.37%
   * - 1.6 um every 10 um
     - five points along 12 um of the bump's M9 strap
     - 2.01%
     - 2.07%
   * - 2.0 um every 10 um
     - one square a bump
     - 1.92%
     - 2.09%
   * - 1.4 um every 5 um, VSS bumps 2.5 um off their grid point
     - one square a bump
     - 1.60%
     - 1.63%
   * - 1.4 um every 5 um
     - five points along the strap
     - 1.33%
     - 1.37%

Change
------

From commit 02be695 the top's M8 and M9 carry a 1.4 um strap of each rail
every 5 um (VDD centred on a multiple of 5 um, VSS 2.5 um further), and
each VSS bump of the sign-off's model sits 2.5 um west and south of its
grid point (5 um before). The bump model keeps one 1.6 um square a bump.
The deck allows 2 um at most on M8 and M9 and 1 um between wide edges, so
this is about the densest mesh with both rails on each layer; the top
routes no signal above M7.
