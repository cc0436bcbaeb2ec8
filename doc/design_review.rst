Design review
=============

The plan was reviewed before design work by working concrete cases through
it: ordinary operation, limits, errors and mode changes, and the budgets.
Each finding below has its failing case, its severity, the fix now in the
specification, and the test or run that covers it. The last two rows are the
counterexamples of the batch swap models.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A screen of 2,048 lines culls a triangle at y 2,060 to 2,150 and clamps one at y 2,000 to 2,100 into the wrong row. A 4 x 2 tile map on 30 x 17 bins gives two partitions 72 bins.
     - serious
     - 3840 x 2160 screen of 30 x 17 bins, partition ``(bx + 3 by) mod 8`` with a compacted local index, 63 or 64 bins a partition.
     - Bench run ``screen_edges`` (bin row 16, across y = 2,048). The reference model's check that local indices are unique and below 64, which fails on the 4 x 2 map.
   * - R2
     - With ``rast_ready`` low for one cycle, a registered ready loads the next word over the held one and loses it. AXI ``BREADY`` and ``RREADY`` fail alike.
     - serious
     - Valid and data leave flip-flops at the pins, and each ready drives its load enable and FIFO pop directly.
     - Bench run ``ready_drops``: random single-cycle drops on every raster link and on the AXI B and R channels, every word counted by the scoreboard.
   * - R3
     - A flush triangle covering all 64 bins of a partition made the close wait for 64 mask writes, about 74 cycles of turnaround. Two-bin triangles queued give about 21.
     - serious
     - Issue paced at the stated rate, replay of a closed batch starts behind the walk of the last triangle, and a close without contention is defined.
     - Bench run ``close_coverage``: closes on last triangles covering 1, 8 and 64 bins of each partition, ``turnaround_cycles`` of 16 or less.
   * - R4
     - Every triangle in bin 0 with ``new_state`` every 8 triangles. Swapping after the last pick idled the link 4 cycles a batch and held binning to about 0.67 triangles a cycle, unseen by figures counted within a batch.
     - serious
     - Close carried as a bit of the triangle word, mask reads of a closed batch prefetched with a buffer tag, buffer released after its last record read. The remaining two-buffer cost is stated.
     - ``replay_idle_cycles`` counted across batch boundaries in ``workload``. Bench runs ``new_state8`` and ``one_partition``, the latter against the model's cycle count.
   * - R5
     - After one ``COMMAND.FLUSH`` write, an AXI reset alone clears the toggle and the core closes a batch. A core reset alone clears the copy and fires a flush after reset.
     - serious
     - During a core reset the copy takes the toggle's value, and during an AXI reset the toggle takes the copy's value. Commands get SLVERR while the core is in reset.
     - Bench runs ``core_reset`` and ``axi_reset``: each reset alone in mid-traffic after a command, and an access in the first cycle after each reset ends.
   * - R6
     - Counters on ``axi_clk`` sample core events at half rate and count 128 of 256 triangles.
     - serious
     - Counters and status on ``clk`` under the core reset, read over the timed path, with a snapshot for the 48-bit sum.
     - Bench run ``registers`` and the counter check after ``workload`` at one triangle a cycle.
   * - R7
     - With 86 x 111 um partitions flush north and south in a 248 um die the centre channel is 26 um. Closing it to 10 um gives a 464 um width whose keep-out cuts 2.8 um into partition 3 and leaves no rows for the raster port buffers.
     - serious
     - Rows on either side of a 12 um centre channel, strips of rows along the north and south edges, outline from H = 2h + c + s and 4w + 30 + 10 + west strip <= 1.6 H.
     - The top floorplan check on the placed top: channels of 12 um or less, keep-out clearance and 2:1 outline. It is seen to fail on a bad floorplan.
   * - R8
     - Utilization without macros made an 86 x 111 um partition read 71% in the floorplan tool and at sign-off.
     - serious
     - Utilization counts standard cells and macros over the core, about 100 x 131 um at the estimate.
     - The partition floorplan's utilization report with the synthesized netlist, 52% by that definition.
   * - R9
     - Two record macros side by side put 267 pins against a blockage. About 852 SRAM inputs at five hold buffers each add some 4,300 cells a partition, missing from the estimate.
     - serious
     - Record 0 (MY), logic, mask columns back to back, logic, record 1 (R0). The estimate includes the hold buffers.
     - The floorplan check of macro orientation and pin edges. Cell counts after synthesis and after hold repair in the run table.
   * - R10
     - Loading the working mask in the cycle after the last pick sends one primitive every two cycles over single-primitive bins.
     - minor
     - The load happens at the edge that ends the last pick, with the last-pick test beside the search.
     - Bench run ``single_bins``, with ``replay_idle_cycles`` of 0.
   * - R11
     - One fifth of 496 um is 99.2 um and three tenths of 248 um is 74.4 um, and the plan gave a keep-out of 99 x 74 um.
     - minor
     - The blockage is rounded outward to the site and row grid.
     - The top floorplan check compares the blockages with one fifth of the width and three tenths of the height.
   * - C1
     - A partition waiting for a free buffer holds two triangles of the next batch in its input FIFO, the second in a lower bin and closing the batch. Taking the close as the word enters the FIFO starts replay before the second triangle is written, and its primitive is lost.
     - serious
     - The close is taken at the FIFO head, in order with the words ahead of it (specification, section Batch swap, rule 1).
     - Message model, ``make counterexamples`` reproduces the failure. Bench case ``swap_wait`` in run ``close_causes``: three batches to one partition, the third closed by a triangle in a lower bin than the one before it while the partition waits for a free buffer, by ``flush``, by slots full, by ``COMMAND.FLUSH`` and by a spent budget.
   * - C2
     - A flush triangle covering bins 0 and 1 of a partition closes the batch. A remaining-bins register built from the walk after the current cycle's write misses bin 1, and bin 0's primitive is marked last of batch.
     - serious
     - The remaining-bins register takes every bin of the walk, including the one written in that cycle (specification, section Batch swap, rule 5).
     - Pipeline model, ``make counterexamples`` reproduces the failure. Bench run ``close_coverage`` (flush triangles covering 1, 8 and 64 bins of a partition), with every primitive and the last-of-batch bit checked by the scoreboard. Run ``close_coverage`` also closes single-triangle batches over two and three local bins of every partition.
   * - T1
     - A triangle with ``new_state`` and a close-after (``flush``, the last slot or the spent budget) closes the open batch and its own batch at one edge, so both buffers are closed. Replay took buffer 0 first whenever it was closed, and when buffer 0 held the newer batch, its words overtook the older batch's on the link.
     - serious
     - The partition records which buffer was taken last and replays the other one first when both are closed (specification, section Batch swap, rule 2).
     - Bench runs ``close_causes`` seed 1 and ``ready_drops`` seed 2, which failed before the fix, and the case ``double_close`` in ``close_causes``, in both buffer orders. The swap models do not yet cover a double close.
