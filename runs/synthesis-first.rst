First synthesis of both levels
==============================

Both levels were synthesized at the slow corner with the RVT and LVT libraries
of the technology set-up, scan-ready flip-flops and the functional
constraints, first from the RTL of commit 435cb89 and again after the pop-path
change of commit 388308a.

.. list-table::
   :header-rows: 1

   * - Level
     - RTL
     - Standard cells
     - Logic
     - Flip-flops
     - Clock gates
     - RVT share
     - Worst slack by the layout estimate
   * - binner_partition
     - 435cb89
     - 14,866
     - 10,533
     - 4,316
     - 17
     - 98.1%
     - +4 ps
   * - binner (partitions as black boxes)
     - 435cb89
     - 7,361
     - 5,456
     - 1,905
     - 0
     - 99.2%
     - 0 ps
   * - binner_partition
     - 388308a
     - 14,496
     - 10,162
     - 4,317
     - 17
     - 99.4%
     - +37 ps
   * - binner (partitions as black boxes)
     - 388308a
     - 7,641
     - 5,702
     - 1,939
     - 0
     - 99.7%
     - +46 ps

The partition comes out at about 14,500 cells against the plan's 24,000, of
which about 4,300 are hold buffers that only the layout adds, so synthesis
was expected near 19,700. The batch depth is already at the top of its range
(256), so it cannot be raised to bring the count nearer the estimate. The
difference lies in the estimate's datapath: the input FIFO, the output FIFO
and the working mask are flip-flop banks behind clock gates, which map to
fewer multiplexer cells than the estimate allowed, and the bin decode of each
partition folds into a constant table. The hold buffers at the SRAM inputs
did come out near the estimate (5,532 after routing in the run recorded in
partition-route.rst), so the routed partition holds about 21,400 cells. The
floorplan is sized from the synthesized netlist at 52%, not from the
estimate.

The top's own logic is about half of the planned 14,000 cells for the same
reason: its pipeline registers are flip-flops without multiplexers, and the
coverage unit derives K and the target mask from the rectangle's width and
height alone.
