Append behind a long walk
=========================

A reading of the changed batch swap found that an appended batch could hold
the writer for a whole replay of the batch ahead of it (design review, row
R16). The second append condition of Batch swap, rule 4 asked only that the
other buffer hold at least 8 primitives not yet picked. A batch whose first
triangle covers 8 bins of the partition walks for 8 cycles, so its second
triangle reached the head after replay had left the other buffer. Rule 9
then held it back for every pick of the closed batch in its own buffer.

Before the fix
--------------

Run ``append_walk`` builds the case in partition 0. Batch A of N one-bin
triangles is replayed from one buffer, a closed batch Z of 100 waits in the
other, and batch B (an 8 x 8-bin box and a one-bin triangle, in both orders)
arrives whole behind Z's close. N runs from 106 to 120, so that A has about
1 to 22 picks left when B reaches the head. On the RTL before commit 274705a
one phase failed::

   ERROR test=appends,core_reset,append_walk seed=1 cycle 11871: append walk,
   single last, A of 113: binning took 360 cycles, over the two-buffer bound 306

With the multi-bin triangle last, no phase failed, since its walk delays no
record write of its own batch.

Fix
---

The input FIFO keeps a walk bound of its entries: for each stored triangle
its box's bin rows times its bin columns divided by 8 and rounded up, and 1
for any other word. The second condition now asks for more primitives not
yet picked in the other buffer than that bound, which replaces the fixed 8.
The reference model holds the rule and checks the bound against the walk of
every box in every partition (``model/binner_model.py --check``); with the
column groups rounded down that check fails for 247,074 boxes and
partitions. The change adds an 11-bit sum register and its adder to each
partition.

The larger netlist grew the partition's core, which the floorplan then sized
from the netlist, to 100.278 um, and the die past its outline goal. The core
is now held at the outline frozen with the RTL (run P7 in the run table). In
the same pass the partition's scan chains were put in clock-leaf order after
the tree (``hold-buffers.rst``), which removed about 3,000 hold buffers from
each partition.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (2f0deec)
     - After (cdb2abe)
   * - ``append_walk``, single last, A of 113: binning cycles, bound 306
     - 360
     - 263
   * - same phase: replay idle cycles, writer held by rule 9
     - 9, 100 cycles
     - 0, 0
   * - ``append_walk``, walk last, A of 113
     - 254
     - 254
   * - ``short_batches``, all 35 shapes
     - as recorded in ``review-cases.rst``
     - unchanged
   * - workload: binning cycles against 2,298, idle, turnaround
     - 2,295, 0, 10
     - 2,295, 0, 10
   * - partition: synthesized cells, placed cells, hold buffers
     - 16,354, 22,975, 4,812
     - 16,648, 20,569, 2,061
   * - partition: utilization at the floorplan, cells and macros
     - 52.00%
     - 52.27% (53.42% in the placement summary, with taps and repair cells)
   * - partition by sign-off: setup (SS), hold (FF)
     - +104.9 ps, +16.8 ps
     - +117.8 ps, +15.9 ps
   * - top by sign-off: setup (SS), hold (FF)
     - +33.5 ps, +8.4 ps
     - +18.6 ps, +9.0 ps
   * - flat timing over both levels: setup (SS), hold (FF)
     - +55.2 ps, +7.9 ps
     - +72.3 ps, +9.0 ps
   * - static drop: partition, top, sum
     - 0.59%, 1.58%, 2.17%
     - 0.64%, 1.58%, 2.22%

The bench figures come from the sign-off command's bench check on both
RTLs. The figures after the change were first read from runs P8 and T10 of
the run table, which ran the timing, layout, power and goals checks but not
the whole list, and the whole ``make signoff`` of commit b4c90c2 from a clean
checkout (run C4) gave the same, with the flat timing and the drops of its
own checks. The figures before come from run C3. The top's worst setup path moved to the AXI read address
decode into ``s_axi_rdata``, entirely in the top, which the new partitions do
not touch, so the lower slack comes from a different placement of the top's
own logic.
