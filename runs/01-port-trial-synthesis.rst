Port trial synthesis
====================

The first synthesis of the partition RTL (the RTL of 05:48) was run to size
the partition before its floorplan existed. The plan had estimated the
partition at 24,000 cells. The synthesized netlist was read into the
floorplan step, which reports its size.

::

   Warning: There are 5878 register/latch pins with multiple clocks.
   number instances in verilog is 21119
   [INFO IFP-0102] Core area:                         6992.714 um^2
   [INFO IFP-0103] Total instances area:              3195.440 um^2

The netlist has 21,119 cells in 3,195 um2 with 5,878 flops and 69 clock
gates at ``FIFO_DEPTH`` 16.

Decision
--------

* ``FIFO_DEPTH`` stays 16. It is the largest depth the specification
  allows and the nearest to the planned size.
* The planned size is corrected to the synthesized figure. We did not pad
  or cut the design to meet the old estimate.
* The outline follows from the measured cell area, as derived in the
  specification, section Floorplan. With scan flops the cells take 3,623
  um2, with 12% for the tree and repair 4,058 um2, and at 58% utilization
  the core is 6,996 um2, or 118.26 by 59.13 um at 2:1. With a 1.08 um margin
  the die is 120.42 by 61.29 um.

The floorplan step confirms the outline.

::

   [INFO IFP-0001] Added 219 rows of 2190 site asap7sc7p5t.
   [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 120.420 61.290 ) um
   [INFO IFP-0101] Core BBox: (  1.080  1.080 ) ( 119.340 60.210 ) um

SLVT cells are kept out of mapping. A trial mapping with all three Vt
libraries gave 39% SLVT on the packer, over the specification's 32% limit.
The log of that trial was not kept, so the figure rests on the run's summary.

Later syntheses
---------------

.. list-table::
   :header-rows: 1

   * - synthesis
     - cells
     - cell area (um2)
     - source
   * - plan estimate
     - 24,000
     - n/a
     - the specification, section Floorplan
   * - RTL of 05:48 (trial)
     - 21,119
     - 3,195
     - floorplan report of the trial
   * - used by port-place-3
     - 19,104
     - 3,064
     - synthesis statistics of that run
   * - RTL of 07:08, used by port-place-4
     - 20,916
     - 3,305
     - synthesis statistics of that run
   * - after the last RTL edit
     - 20,942
     - 3,312
     - current synthesis statistics

The synthesis statistics of port-place-4 give the module area as
``Chip area for module '\trb_port': 3305.344320``. The specification,
section Floorplan, quotes 3,302 um2 for the same RTL. The outline keeps its
margin with either figure.

Not checked
-----------

* The cell counts of the trial are not broken down by module here.
* The size figures exclude the clock tree and hold repair, which were not
  yet run.
