RTL freeze and outlines
=======================

The RTL was first frozen at commit 388308a, the last change that a report
called for (the double-close fault found by the testbench and the pop path
found by the partition's placement). It was opened again for two cases of
the second review of the plan, the close behind an issue hold (commit
699bd75) and the short batches (commit 0830017), and frozen at 0830017. The
outlines below follow from that RTL and replace those of 388308a, which are
kept in the table at the end.

It was opened once more for the append condition of Batch swap, rule 4
(commit 274705a), after a review of the batch swap showed an appended batch
held behind a whole replay, and is frozen there. That change kept the
outlines. The partition then synthesized to 16,648 cells, which with the
macros fill the frozen core to 52.27% by the floorplan's count, within the
55% that the Floorplan section of the specification allows before the
outline is opened. The floorplan check, which counts the tap cells too,
reads 52.68%, and the placement summary, which also counts the cells that
placement's repair adds, reads 53.42%. This record first gave that
placement figure as the floorplan's count.

Partition outline
-----------------

The partition's core is sized from its synthesized netlist of commit
0830017, scan flip-flops included, at 52% utilization counting standard cells
and macros over the core, with the aspect held at 1.3 or less.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - synthesized standard cells
     - 16,354 (4,508 flip-flops, 17 clock gates)
   * - macro area
     - 3,932.5 um2 (two 256x128, four 128x64)
   * - core
     - 99.738 x 129.600 um
   * - die
     - 101.898 x 131.760 um, 13,426.1 um2, aspect 1.293
   * - utilization at the floorplan
     - 52.00%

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
     - 101.898 x 131.760 um
   * - centre channel c
     - 11.880 um
   * - edge strips s
     - 4.050 um north and south
   * - H = 2h + c + s
     - 283.500 um
   * - W = 2H
     - 567.000 um
   * - north row: west strip 4.320 + 4 x 101.898 + 3 x 10.422 + 10.422
     - 453.600 um, equal to 0.8 W
   * - die area
     - 160,744.5 um2
   * - keep-out, rounded outward
     - 113.400 x 85.050 um against W/5 = 113.400 and 3H/10 = 85.050

Outlines at 388308a
-------------------

.. list-table::
   :header-rows: 1

   * - Item
     - At 388308a
     - At 0830017
   * - partition synthesized cells
     - 14,496
     - 16,354
   * - partition die
     - 100.440 x 129.060 um
     - 101.898 x 131.760 um
   * - top die
     - 558.360 x 279.180 um
     - 567.000 x 283.500 um
   * - keep-out
     - 111.672 x 83.970 um
     - 113.400 x 85.050 um
