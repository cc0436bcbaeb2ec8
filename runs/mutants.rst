Mutant survivors
================

The sign-off command's mutant check passes at both levels on the testbench of
commit 3137b31: 27 of 30 and 20 of 20 control mutants caught at the top, 28 of
30 and 20 of 20 at the partition. Each survivor was traced and none can be
reached from the ports.

.. list-table::
   :header-rows: 1

   * - Level, mutant
     - Change
     - Why no test at the ports sees it
   * - top 6
     - a read of another offset also reloads ``COVERAGE_HI``
     - the reload differs only once the coverage sum passes 2^32, about 8.4 million screen-wide triangles
   * - top 15
     - one comparison of the partial column count (phase 7, row 1) stuck
     - that phase's count drops but never below the largest count of the other phases, so K never changes; every row and column remainder was enumerated
   * - top 26
     - a slice flag takes its hit value during a buffer release
     - a flag is set only on the buffer being written, and a buffer is released only after its walk ends, so the two never meet
   * - partition 12
     - the clock of output FIFO entry 3 inverted
     - the entry is written half a cycle early, and no entry is ever read in the cycle it is written
   * - partition 28
     - replay's idle term reduced to the record-valid test
     - while any dropped term is set, a buffer is still not free, so the partition's ``idle`` is low anyway

These were argued from the RTL and the swap rules, and not proved; the
command's own proof of top 15 did not finish in its time.
