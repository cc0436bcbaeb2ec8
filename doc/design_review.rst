Design review
=============

The plan was reviewed before design work by working concrete cases through
it: ordinary operation, limits, errors and mode changes, and the budgets.
Each finding below has its failing case, its severity, the fix now in the
specification, and the test or run that covers it. Rows R12 to R15 come
from a second reading of the plan, after the first sign-off, and rows R16 to
R18 from a reading of the changed batch swap against the specification and
the interface document. Rows C1 to C5
are the counterexamples of the batch swap models, and T1 was found by the
testbench. Rows E1 to E5 come from a reading of the counter clear of release
1.1 and of the ECO that adds it to the routed top of release 1.0, before the
ECO was written. The figures of E1 were counted in the routed netlist of
release 1.0. Rows S1 to S5 come from a reading of the SRAM clock gating of
release 1.3 against the kit's SRAM and clock gate views, the clock tree and
the budgets, before the change was written, and row S6 is the change itself. Rows H1 to
H3 come from a reading of the planned hold repair of release 1.4. Rows F1
and F2 are faults of the reset path that RTL simulation of core resets of
one and two cycles showed after release 1.4, repaired in release 1.5.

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
   * - R12
     - Partition 0 has waited for a free buffer and holds one-bin triangles of local bin 0 in its input FIFO when a ``new_state`` word arrives behind them, while the batch before is on its last bin. A close taken as the word enters would start replay of bin 0 before the queued triangles are written, and they would never be sent. A late record write could also meet a replay read on the single-port macro.
     - serious
     - Already held: a close is taken at the FIFO head (Batch swap, rule 1), and a record macro is never read and written in one cycle (rule 9). In this stream the top's credit stall drains the FIFO to two words within about ten cycles, so the FIFO does not stay five deep.
     - Bench run ``close_behind_queue``: batches of 4 to 8 triangles, 27 of 65 close words reach partition 0 behind four or more queued words (seven at most), every primitive checked by the scoreboard. Message model, counterexample C1.
   * - R13
     - The triangle that closes a batch covers only partition 0. A partition outside the target mask that ignores the close merges two batches, and one that obeys it but holds a buffer for a batch without a primitive never releases it, so the credits stop the top for good.
     - serious
     - Already held: every partition takes every close word, and a batch without a primitive of the partition only advances its batch count and holds no buffer (Batch swap, rule 3).
     - Bench run ``empty_partition_close``: ten batches closed by flush, full slots and ``new_state`` on triangles of partition 0 alone, then traffic to the others, with every link's sequence numbers, the status register and the counters checked. It fails on a design in which such a close takes a buffer.
   * - R14
     - Draws of two one-bin triangles, the second with ``flush`` in partition 0. A batch of one primitive held its buffer for 7 cycles, so partition 0 took a batch every 3.5 cycles where the stream brings one every 2. The top binned 400 triangles in 672 cycles against 400.
     - serious
     - A buffer holds up to four batches from slice boundaries. A batch that has arrived whole in the FIFO and fits is appended to the buffer that waits for replay, and the writer gives way to replay on a shared record macro (Batch swap, rules 4 and 9).
     - Bench run ``short_batches``: draws of D one-bin triangles, D from 2 to 8, whose last P fall in one partition, another for each shape. Every shape with P/D below two thirds keeps the stated rate (the stream above in 400 cycles), and every shape stays within the two-buffer bound. Before the fix this shape and three others missed the rate. Bench run ``appends``: a batch behind a full buffer is appended without a replay idle cycle after a core reset with primitives pending, and a batch with a triangle from index 192 waits instead of being appended, in every partition. ``make bench-probes`` asserts that no record macro is read and written in one cycle, and that appends and the writer's hold occur.
   * - R15
     - A full-screen triangle holds the issue slot for 64 cycles, and a ``new_state`` triangle waits behind it. The close rode on that triangle and reached the links 73 cycles after the top could have decided it, 78 after the triangle's handshake, with replay idle and the links ready.
     - serious
     - The top sends a close before a ``new_state`` triangle, and a ``FLUSH``, at once in a word without a triangle while the slot is held, and a partition takes such a word at the head during a walk (Batch swap, rules 1 and 6). The decision cycle is defined in the interface document, section Rate and close decision.
     - Bench run ``hold_close``: 10 cycles on every link for ``new_state`` during a hold (15 from its handshake), ``FLUSH`` during a hold, and a flush triangle behind a hold. On the design before the fix the run fails with 73, 61 and 59 cycles.
   * - R16
     - Partition 0 with its link ready. Buffer X replays batch A with 8 picks left, and buffer Y holds the closed batch Z of 100 one-bin triangles. Batch B, a triangle over 8 local bins and then a one-bin triangle, is whole in the input FIFO. B is appended to Y because X holds 8 primitives not yet picked. The first triangle walks for 8 cycles, replay reaches Y as A ends, and rule 9 holds the second triangle back for all 100 picks of Z, so the credits stop the top and the link idles between Z and B.
     - serious
     - An append under the second condition of Batch swap, rule 4 needs more primitives not yet picked in the other buffer than the walk bound of the input FIFO (bin rows times column groups of 8 for each stored triangle, 1 for any other word), so the batch's last triangle is written before replay leaves the other buffer. The reference model checks the bound against the walk of every box in every partition.
     - Bench run ``append_walk``: B in both orders behind Z while X has about 1 to 22 picks left, with the binning cycles held to the two-buffer bound and replay idle cycles of 0. Before the fix the case with 8 picks left took 360 cycles against a bound of 306, with 9 idle cycles and the writer held for 100; after it, 263 cycles and none. Every shape of ``short_batches`` kept its cycle count.
   * - R17
     - Batches A and B replayed back to back from one buffer. A lookup of the sequence number and the first slice at the pick gives B's first word A's first slice, and one at the link gives A's last word B's sequence number. The specification did not name the stage.
     - minor
     - Both are looked up in the cycle that presents the record address to the macro, when the oldest batch not yet released is the record's own (Batch swap, rule 7). The RTL already did so.
     - Bench run ``appends`` requires on every link of its group that the batch appended behind another starts in the cycle after that batch's last word, and the scoreboard compares every field of both words. On a design that looks both up at the pick, 10 of the 12 sign-off runs fail, ``appends`` first with sequence 1 and index 64 where 2 and 0 are due. ``make bench-probes`` counts such joins in one buffer.
   * - R18
     - The Floorplan section derived both outlines from the estimate of about 100 x 131 um, a 564 um top and a west strip of at most 11.2 um, which no longer describe the frozen design.
     - minor
     - The section gives the frozen outlines, 101.898 x 131.760 um and 567.000 x 283.500 um, and the keep-out, with their derivation from the netlist at RTL freeze, and keeps the estimate only as their origin. The partition's core stays fixed when a later change moves the netlist.
     - The locked goals on die area at both levels, and the partition's floorplan check, which asks for the frozen core.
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
   * - C3
     - A flush triangle in bin 0 is the only triangle of its batch and closes it as it pops. In the next cycle the selector starts the batch with bin 0 from the walk while the writer selects bin 0. Without the walk stall the read reaches the mask macro at the edge of that bin's write and can return the contents of an earlier batch.
     - serious
     - The comparator of Batch swap, rule 6 holds the read for one cycle. This is the extra cycle of the 11-cycle turnaround.
     - Pipeline model, ``make counterexamples`` reproduces the failure. Bench case ``stale_bin_closes`` in run ``close_coverage``: flush closes on the lowest bin of a batch whose mask holds an earlier batch's bits, which fails without the stall.
   * - C4
     - Batches 0 and 1 close at one edge in buffers 0 and 1, and a short batch arrives whole while replay picks batch 1 from buffer 1 and buffer 0 is released but not yet seen free. The short batch is appended to buffer 1, and its record write meets batch 1's record read on the single-port macro.
     - serious
     - The writer holds a stored triangle back in any cycle that picks from its buffer (Batch swap, rule 9).
     - Pipeline model, ``make counterexamples`` reproduces the failure. ``make bench-probes`` asserts in every partition that no record macro is read and written in one cycle, and covers the hold (245 times over the sign-off list); the assertion fails with the hold removed.
   * - C5
     - Batches 0 and 1 each hold one triangle over two bins, one in each buffer, and batch 2, a triangle over two bins and a one-bin triangle, arrives whole while both buffers hold 2 primitives not yet picked. The old condition appends it behind batch 1 by the other buffer's count. Batch 0's picks end as the first triangle's walk ends, so batch 1's first pick meets the pop of the second triangle, and rule 9 holds it for the replay of batch 1.
     - serious
     - The other buffer must hold more primitives not yet picked than the walk bound of the input FIFO (Batch swap, rule 4). This is the pipeline model's form of R16, with the limits scaled to three slices.
     - Pipeline model with primitive counts, ``make counterexamples`` reproduces the failure with the old condition (``APPEND_BY_COUNT``). Bench run ``append_walk`` (R16).
   * - T1
     - A triangle with ``new_state`` and a close-after (``flush``, the last slot or the spent budget) closes the open batch and its own batch at one edge, so both buffers are closed. Replay took buffer 0 first whenever it was closed, and when buffer 0 held the newer batch, its words overtook the older batch's on the link.
     - serious
     - The partition records which buffer was taken last and replays the other one first when both are closed (specification, section Batch swap, rule 2).
     - Bench runs ``close_causes`` seed 1 and ``ready_drops`` seed 2, which failed before the fix, and the case ``double_close`` in ``close_causes``, in both buffer orders. The swap models do not yet cover a double close.
   * - E1
     - Synthesis folds the counters' synchronous reset into their data and enable terms, in both polarities. In front of the 434 counter registers stand 385 reset pins on 343 gates, up to four gates before D, 338 of the pins on the active-low reset net and 47 on active-high nets. None of these gates drives anything but counter D pins. Moving every pin to one net, reset and not clear, keeps byte 1 of ``TRIANGLE_COUNT`` from ever stepping. Moving only the active-low pins lets a clear in a cycle with a carry out of byte 0 load bit 8 and the carry flag of byte 1, so the count is not 0 after the clear.
     - serious
     - The counters' reset is changed by a method that holds for both polarities. Each reset net that carries such pins gets one gate, an AND with not clear on an active-low net and an OR with clear on an active-high net, and the pins move to the gate's output. The base reset nets that lose sinks are rerouted and re-timed with the new ones.
     - Equivalence of the ECO netlist with the synthesis of the patched RTL. Bench run ``clear_carry``: a clear in a cycle with a carry out of byte 0 of every counter, and ``BATCH_COUNT``'s step by two in and after the clear's cycle. Bench run ``clear_carry_long``, a project check on the ECO netlists beside the sign-off list because it needs 65,536 events: a clear in a cycle with a carry out of byte 1. Each is followed by an exact first carry.
   * - E2
     - With ``CLEAR`` on ``COMMAND`` bit 1, the release 1.0 testbench's write of 0x0000_0002 with strobe 0x1, which does nothing in release 1.0, clears the counters that the bench checks next, and the bench fails. A release 1.0 driver that writes ones to bits 7:1 would lose its counts too.
     - serious
     - ``CLEAR`` is bit 8 and needs ``s_axi_wstrb[1]``, so every write that does nothing in release 1.0 does nothing in release 1.1.
     - The release 1.0 testbench, unchanged, passing on the ECO netlist.
   * - E3
     - The rule was first written at the counters: an event in the cycle in which the clear acts is not counted. At the ports it is one cycle off. ``FLUSH`` and ``CLEAR`` in one write with a batch open: the clear acts in cycle t = A + 1, where the write is accepted at the edge that ends cycle A, and the flush's close word leaves the issue register in cycle t + 1 and steps ``BATCH_COUNT`` after the clear, which then reads 1 where the rule gave 0. Every count has a register between its event and its counter.
     - serious
     - The rule is stated at the ports and the issue logic (interface document, section Counter clear). Handshakes in cycle t or later, and close decisions and issue cycles in cycle t + 1 or later as that document numbers them, are counted. ``FLUSH`` with ``CLEAR`` leaves ``BATCH_COUNT`` at 1.
     - Bench run ``clear_edges``: every counted event in the last cycle that is not counted and in the first that is. Bench run ``flush_clear``.
   * - E4
     - The top's chains 0 to 2 are clocked by ``clk`` alone and chain 3 by ``axi_clk`` alone. With the ``clk`` copy flop in chain 3, an ``axi_clk`` edge that lags the ``clk`` edge in shift mode by more than that link's hold margin lets the next flop take the new bit in the same shift. Sign-off times the link with no skew between the two clock pins and passes it.
     - serious
     - The toggle goes into the ``axi_clk`` chain and the copy into a ``clk`` chain, so no chain mixes the two clocks. The integration notes give the new chain lengths and output polarity.
     - The scan shift simulation through every chain of the ECO netlist.
   * - E5
     - The stand-alone constraints of release 1.0 carry the routed clock arrivals and are checked to 0.05 ps. The toggle joins the ``axi_clk`` tree and incremental routing can move clock wires, so one set of constraints cannot pass on both tops. The integration notes let ``axi_clk`` lag ``clk`` by 38 ps and lead it by 39 ps, limits set by hold slacks of 38.3 and 39.9 ps at the fast corner, and a new path between the toggle and the copy repaired only to 0 ps would fail on a chip within those limits.
     - serious
     - The ECO writes its views, stand-alone constraints and their checks into a folder of its own, so the release 1.0 hand-off still builds and checks. The new paths between the clocks hold at least 38.3 ps (``clk`` to ``axi_clk``) and 39.9 ps (``axi_clk`` to ``clk``) at the fast corner, or the limits are measured again and published for release 1.1.
     - The hand-off checks of both releases, and the table of worst slack between the two clocks in the integration notes, measured again on the ECO netlist.
   * - S1
     - The wrapper's clock gate, ICGx1_ASAP7_75t_R, alone on an SRAM clock pin (25 to 27 fF) gives a rising slew of 220 to 237 ps at TT and 357 to 385 ps at SS, against the sign-off's clock-pin slew of 60 ps at typical and the SRAM views' 227 ps maximum transition. All 80 gated pins fail, and the SRAM tables are read beyond their last index.
     - serious
     - The layout sizes each SRAM gate to ICGx8DC_ASAP7_75t_R and places it beside its pin, so the RTL keeps the project's ``clock_gate`` and needs no new cell model. The gated pins' slew is 40 to 42 ps at SS and 18 to 20 ps at FF.
     - The clocks and electrical checks of ``binner_partition_900``, and the SRAM clock report of the partition's views (25 to 28 ps at the gated pins at TT, in the views' session).
   * - S2
     - With the tree ending at the gates' clock inputs, each SRAM pin lags its registers by the gate's delay, about 50 ps at SS and 25 ps at FF with ICGx8DC. At five hold cells for each 50 ps on about 850 SRAM inputs, the hold cells grow by thousands, and the paths that the SRAMs launch lose about 50 ps of setup.
     - serious
     - The gates come off the clock for the tree and are fed afterwards where release 1.2's SRAM buffers stood, above the nearest leaf: a record macro's gate directly, a mask macro's two gates behind a shared buffer of the leaf's kind, as its pins were. Each pin keeps about release 1.2's lag behind the registers it exchanges data with.
     - The SRAM clock report of the partition at SS and FF against release 1.2's, and the hold cells by class at both levels (run record SRAM clock gating, and Hold cells of the partition).
   * - S3
     - The power goals were derived from the duty of the top's workload, but the sign-off takes the partition's power from the partition's own run, and the top counts each copy at that figure. With 12.05 mW fixed and 24.2 mW of SRAM clock energy at full duty, 20 mW holds only below 32.9% duty in that run.
     - minor
     - The duty of every SRAM clock pin in the run that gives each level's power was measured first, and the expected figures computed from it (15.3 mW a partition, 128.5 mW for the block).
     - The power record of release 1.2 by group and duty (run record SRAM clock gating: starting point) and the ``power_mw`` goals of both grade configurations.
   * - S4
     - The plan had mutants that hold a gate's enable at 1 shown equal by the equivalence tool and caught by a probe. The equivalence tool keeps the SRAM as a black box whose clock pin is a compare point, so such a mutant is never equal, and a probe written only for mutants would test the sign-off's own check.
     - minor
     - Both were dropped. The locked bench and the sign-off's mutant check stand, and a mutant that holds an enable at 0 must be caught. A mutant that holds a gate open through its test pin, which the bench cannot see at the ports, is answered by the project's SRAM clock check.
     - The mutant check of both grade configurations on the patched RTL, and ``make check-sram-clock-900`` with its bad input (a read gate's test enable tied high).
   * - S5
     - The plan kept release 1.2's top if it signed off with the new partition views, but in a clean checkout of release 1.3 no target rebuilds release 1.2's top database, and the timing ECO fallback had no base.
     - minor
     - The top is built again from its unchanged sources and scripts against the new partition views and signed off in full, with flat timing across both levels.
     - The release run of release 1.3 from a clean checkout: SIGNOFF PASS at ``binner_900`` with ``--release`` and the flat timing check.
   * - S6
     - Release 1.2 clocks every SRAM in every cycle, and the kit's views bill each edge of every SRAM clock pin at 1.345 pJ whatever the enables: 24.2 mW of each partition's 36.25 mW.
     - change
     - Each SRAM wrapper gates its own clock pins by the access enable that the macro sees (chip enable; read enable for ``rclk``, write enable for ``wclk``), ten gates a partition, test enable on ``scan_en``. Only the wrappers and the partition's instances of them change, as a patch of the grade's sources.
     - The locked bench unchanged on the patched RTL and both netlists, equivalence with the patched synthesis, the mutant checks, ``make check-sram-clock-900``, and the ``power_mw`` goals of both grade configurations.
   * - H1
     - Each mask write data, write mask and address bit drives the same pin on all four mask macros, and each record write data bit both record macros. A delay cell ahead of two mask pins 33.6 um apart drives about 16 fF, where HB4xp67 gives about 345 ps of rise transition at SS against the SRAM views' 227 ps, and four pins exceed the cell's 23 fF maximum capacitance. The delay cells' 40 ps at FF holds only into 1.44 fF.
     - serious
     - A delay cell drives one SRAM pin or at most 10 fF. After each hold repair of the partition, every delay cell that drives more than one SRAM pin or more than 10 fF becomes a BUFx4, so a shared chain ends in a plain buffer where it splits, and the repair runs again. The partition's constraints hold every pin to the SRAM views' 227 ps, which the timer applies to no SRAM input by itself, so repair and sign-off see the SRAM inputs' transition.
     - The slew and capacitance checks of ``binner_partition_900`` under that limit, and the SRAM pin table of the hold class script (cells, worst transition at SS and drivers by macro and bus, with setup on the repaired paths) in the run record Release 1.4: hold repair, starting point, and on the release build in the release's record.
   * - H2
     - ``rast_ready`` and ``scan_in`` reach a partition from the top's input ports through one port buffer, with the top's minimum on ``rast*_ready`` at 0 in the locked limits. At FF the top's registers lead the partitions' by only 4.6 ps, and at SS by 29.6 ps, so their earliest arrival is about 0 and any margin leaves nothing to recover. Raising their minimum moves the partition's ready hold cells to the top, where two HB1xp67 on a ready at 600 ps leave about -45 ps in the flat setup check.
     - serious
     - The minimum is raised only on ``bcast_*`` (5 ps, with ``partition_id``) and ``rst_n`` (15 ps), from the earliest arrival in release 1.3's flat timing at both corners less 5 ps (specification, section 900 MHz grade, partition input budgets). ``rast_ready`` and ``scan_in`` keep 0 and the ready keeps 650 ps. The top repairs its paths into pins with raised budgets with the 16 ps margin of its input ports.
     - Flat timing across both levels in both modes at SS and FF (``check-flat-timing`` of ``checks-final-900``), and the sign-off's port check with the port tables of ``binner_partition_900`` changed with the constraints.
   * - H3
     - The top frees the same delay cells, and its ``geom_`` inputs hold 318 cells on 187 endpoints for a mean need of 34.3 ps, 1.7 cells where one 40 ps cell would do; its only timed delay cell gives 22 ps at FF. At about 20 ps a cell, a partition's 44,400 ps of hold delay takes some 2,200 cells, and H1 keeps about one delay cell a pin on the SRAM inputs. The planned bars of 1,000 a partition and 10,000 in the block had no support.
     - serious
     - The hold repair was rerun first on release 1.3's clock tree database with the delay cells freed, and counted by class, cell and SRAM pin (start record). The bars are 1,500 hold cells and 3,180 um2 a partition, 1,850 um2 at the top and 13,000 hold cells in the block.
     - The run record Release 1.4: hold repair, starting point (``make hold-start``), the ``cell_area_um2`` goals of both grade configurations, and ``check-hold-cells`` of ``checks-final-900`` with its bad input.
   * - F1
     - ``rst_n`` low for one cycle while the top issues words on the spine. The partitions take their reset copy one stage ahead of the top, so the partition's pin is low one cycle and the top's reset the next. The partition's input valid flop was reset by the pin alone, so at the edge at which the local reset cleared the input FIFO it took the spine word that the top still drove. The word entered the new batch and its credit was returned, so the top counted nine credits for the eight-entry FIFO, and once the link was held a ninth word overwrote the FIFO's head. ``STATUS.idle`` never read 1 again until the next reset.
     - serious
     - The input valid flop is cleared by the pin and by the local reset flop, so no spine word is taken in a cycle in which either is active (patch of release 1.5, eco/short_reset).
     - Bench run ``short_core_reset``: a one-cycle core reset with words in flight, then one link held while more than eight words go to its partition, every primitive checked and ``STATUS.idle`` read as 1. It fails without the patch.
   * - F2
     - ``rst_n`` low for one or two cycles on a quiet design, and a one-bin triangle with ``flush`` presented in the first or second cycle with ``rst_n`` high. The ready flops took their reset from the second stage of the pipeline, so ``geom_ready`` was still high after the release, and the reset that reached the logic one or two cycles later dropped the triangle taken. The AXI readies used the same scheme and were safe only because AXI keeps a master's valids low until an edge samples the reset high.
     - serious
     - The ready flops of ``geom_ready`` and of the AXI readies are held in reset by the reset input and by both pipeline stages, from the first edge that samples the input low until the logic's last reset edge (patch of release 1.5, eco/short_reset).
     - Bench runs ``short_reset_ready`` (core resets of one, two and three cycles, a word in the first and in the second cycle after each, every word binned and replayed), which fails without the patch, and ``short_axi_reset`` (AXI resets of one to four cycles, a write at the earliest legal point, taken and read back).
