RTL freeze and outlines
=======================

The RTL is frozen at commit 388308a, the last change that a report called
for (the double-close fault found by the testbench and the pop path found by
the partition's placement). The testbench and the layout have moved since,
the RTL has not.

Partition outline
-----------------

The partition's core is sized from its synthesized netlist of commit
388308a, scan flip-flops included, at 52% utilization counting standard cells
and macros over the core, with the aspect held at 1.3 or less.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - synthesized standard cells
     - 14,496 (4,317 flip-flops, 17 clock gates)
   * - macro area
     - 3,932.5 um2 (two 256x128, four 128x64)
   * - core
     - 98.172 x 127.440 um
   * - die
     - 100.440 x 129.060 um, 12,962.8 um2, aspect 1.285
   * - utilization at the floorplan
     - 52.40% with taps

Top outline
-----------

The plan's formula gives the top from the partition's outline: height
H = 2h + c + s and width W = 2H, with the north row's length 4w + 30 + 10 +
west strip no more than 0.8 W so that it ends 10 um short of the keep-out.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - partition w x h
     - 100.440 x 129.060 um
   * - centre channel c
     - 11.880 um
   * - edge strips s
     - 4.320 um south, 4.860 um north (the north strip keeps the height of the partition view the floorplan was first made with, 129.6 um)
   * - H = 2h + c + s
     - 279.180 um
   * - W = 2H
     - 558.360 um
   * - north row: west strip 4.320 + 4 x 100.440 + 3 x 10.152 + 10.152
     - 446.688 um, equal to 0.8 W
   * - die area
     - 155,882.9 um2
   * - keep-out, rounded outward
     - 111.672 x 83.970 um against W/5 = 111.672 and 3H/10 = 83.754
