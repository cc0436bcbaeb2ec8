Mutant survivors
================

The sign-off command's mutant check on the testbench of commit 70b55f3 caught
26 of 30 mutants and 16 of 20 control mutants at the top, and 28 of 30 and 19
of 20 at the partition, so both levels met their bars with eleven survivors.
At the top a mutant sits in one partition instance. The runs that load one
partition loaded partition 0, and five survivors lay in the credit check, the
append fit test, the primitive counts and the append target of partitions 3, 5
and 6. A sixth, at the partition level, was the fit test of the word in the
input register. Their lines of ``mutants/mutants.csv`` read, the last from the
partition::

   16,all,survived,,"rtl/broadcast.sv:66: '~spent[p]' inverted in 'credits[p] == 4'd1 & ~spent[p]', in the logic of u_batch_control.credit_ok"
   96,control,survived,,"rtl/bin_input.sv:132: '!word[STORED_BIT]' stuck at 1, in the logic of u_partition_6.u_input.fits"
   98,control,survived,,"rtl/swap_control.sv:201: u_partition_3.reset stuck at 0 in 'primitives[buffer] <= primitives[buffer] + PRIMITIVE_W'(primitive_write && primitive_write_buffer == 1'(buffer))', in the logic of u_partition_3.u_swap.primitives"
   100,control,survived,,rtl/swap_control.sv:126: u_partition_6.u_swap.newer_buffer stuck at 0
   104,control,survived,,"rtl/bin_input.sv:132: u_partition_3.u_input.g_entry[3].entry_word[156] inverted in '!word[STORED_BIT]', in the logic of u_partition_3.u_input.fits"
   102,control,survived,,"rtl/bin_input.sv:132: '!word[STORED_BIT]' inverted, in the logic of u_input.fits"

Three changes to the bench answer them. The loaded partition of
``short_batches`` moves on with every shape, and each segment of its mix loads
another partition. ``close_behind_queue`` follows its stream in partition 0
with a shorter one in each other partition, so the credits of every partition
run out while a word for it waits in the issue register. The new run
``appends`` comes first in the run that also holds ``core_reset``, because the
counts that an earlier core reset leaves behind would blur its first check. It
resets the core while every link is held and buffer 1 of each partition still
holds most of 40 primitives not yet picked. It then checks in every partition
that a batch behind a buffer filled to slice 3 is appended to the other buffer
and replayed without an idle cycle, and that a batch with a triangle from
index 192 waits for buffer 0 instead of being appended to buffer 1 from slice
1. The second check runs eight rounds in which each partition pushes exactly
three words into its input FIFO, so that the late triangle passes every FIFO
entry, and in two of the rounds it carries the close of its batch. ``make bench-probes`` asserts that all 64 entries were
reached. The three sign-off runs that changed take these cycles:

==================================================  ======  ======
run                                                 before  after
==================================================  ======  ======
``new_state8,short_batches``                        21,622  21,412
``core_reset``, now ``appends,core_reset``          1,578   8,506
the four closing tests with ``close_behind_queue``  8,340   9,922
==================================================  ======  ======

.. list-table::
   :header-rows: 1

   * - Level, mutant
     - Change
     - Outcome
   * - top 16
     - partition 5 is offered a word while the word in the issue register takes its last credit
     - caught by ``short_batches`` (draws of 5 all in partition 5) and by ``close_behind_queue``: link 5 sends the wrong words
   * - top 96
     - the fit test ignores FIFO entry 7 of partition 6
     - caught by ``appends``: the late triangle is appended past slice 3 and overwrites the record of the batch before it, which link 6 sends
   * - top 104
     - the fit test of FIFO entry 3 of partition 3 passes every stored triangle
     - caught by ``appends``: the late triangle is appended past slice 3, and words of its batch never reach link 3
   * - top 98
     - the primitive counts of partition 3 keep their value through a core reset
     - caught by ``appends``: the count left in buffer 1 refuses the append, so the batch behind the full buffer waits for buffer 0 and link 3 idles 5 cycles
   * - top 100
     - partition 6 appends only to buffer 0
     - caught by ``appends``: the batch behind the full buffer waits for buffer 0 and link 6 idles 5 cycles
   * - partition 102
     - the fit test of the word in the input register passes every stored triangle
     - caught by ``appends``: the late triangle of index 195 appears on link 0 in the batch before it, as index 3

The six catches were seen on scratch copies of the RTL with each mutant
written in by hand, and not on the command's mutated netlists. Copies with the
mutant in the named instance, and in every instance for 102, ran all twelve
sign-off runs from registers started at zeros and at all ones, and only the
runs named above failed. A further copy that picks the partition and FIFO
entry at run time showed the same catches in all eight partitions, and for 96
and 104 in all 64 FIFO entries. The unmodified RTL passes every run from
zeros, all ones and two random starts.

The catch of 98 rests on the counts that the reset leaves behind, about 36 in
buffer 1 and none in buffer 0. Counts of -1, 0 and 1 in buffer 0, which cover
the starts from zeros and from all ones, were all caught, but from random
starts the mutant survived every try, because a random count there lets the
append through. The release 1.0 bench therefore catches 98 only from some
start states, and a sign-off run whose simulator starts the registers
otherwise can let it survive.

The release 1.1 bench adds the run ``stale_count_reset``, chained behind
``single_bins`` and ``core_reset_counts``. It resets the core with counts
pending and then plays three rounds in all eight partitions, in which the
older buffer's unpicked count stands at the walk bound and one above it and
the newer buffer's at 4 and at 3, so that one round must refuse the append
and two must take it. The geometry stream's stall and each link's join of the
appended batch show every outcome at the ports. A count kept through the
reset is off by a fixed amount in its buffer, and any nonzero amount in
either buffer changes at least one round. On a scratch copy of the patched
RTL with 98 written into partition 3, the run failed from registers started
at zeros, at all ones and at eight random states, and the unmodified patched
RTL passed from the same starts. A copy whose reset loads chosen counts into
partition 3's two buffers failed for each of the 19 x 19 pairs tried that
was not (0, 0), values from -6 to 32000 among them. These runs were made in
the simulator on the RTL, not at gate level.

Survivors that no test sees
---------------------------

The mutant check was rerun on a copy of commit 3c1637b, whose RTL and bench
are those of ac32320. It caught 27 of 30 and 20 of 20 control mutants at the
top, and 28 of 30 and 20 of 20 at the partition. The command proved one more
mutant equal at each level and set one aside at the top, a clock gate's test
pin stuck at 0, which shows only in scan mode. Five survived, three at the top
and two at the partition::

   7,all,survived,,"rtl/axi_regs.sv:308: u_axi_regs.read_word[5] stuck at 0 in 'read_word == COVERAGE_LO', in the logic of u_axi_regs.coverage_hi (Yosys's $eq, pin A, bit 5 of 10)"
   15,all,survived,,"rtl/coverage.sv:42: u_bbox.out_width[2] stuck at 0 in 'offset < columns', in the logic of u_coverage.most_bins_less_one (Yosys's $lt, pin B, bit 2 of 3)"
   26,all,survived,,"rtl/slice_flags.sv:37: u_partition_6.u_flags.g_buffer[0].g_bin[40].g_slice[3].hit stuck at 0 in 'flag <= hit;', in the logic of u_partition_6.u_flags.g_buffer[0].g_bin[40].g_slice[3].flag"
   12,all,survived,,rtl/clock_gate.sv:8: u_replay.u_queue.g_entry[0].u_gate.clk inverted at pin CLK of u_link.g_entry[3].u_gate.u_icg
   27,all,survived,,"rtl/replay.sv:301: '!remaining_valid && !read_valid && !data_valid && queue_empty && !pick_busy && !index_valid' stuck at 1 in '!remaining_valid && !read_valid && !data_valid && queue_empty && !pick_busy && !index_valid && !record_valid', in the logic of u_replay.idle"

Mutants 15, 26 and 27 were written by hand into scratch copies of the RTL and
put to an equivalence proof. A proof compares the synthesized netlist of the
mutated copy with the reference of the unchanged RTL, by the steps of ``make
equiv-partition`` (``EQUIV_REF``, ``EQUIV_PREPARE`` and ``EQUIV_RUN`` in
``tools/tools.mk``). Top 15 was proved at the unit ``coverage`` with
``reset_n`` held low for three cycles. 26 and 27 were run at
``binner_partition`` with the recipe's reset, scan and port settings. All but
the first proof of 27 let the starting values of the registers without a reset
be chosen after the reset, which is a weaker claim than the recipe's. A proof
that ends without an answer counts as failed. The same job on a copy of
``coverage`` with bit 2 stuck in the comparison of phase 1, row 0, which does
change K, reported the designs different.

Where no proof held, the reason was checked in the simulator against the
twelve sign-off runs, on a scratch copy of the bench. Counters inside the
partitions count the cycles in which the case that a mutant changes was met,
and, so that a count of 0 means something, the cycles in which it was nearly
met. For 12 the link ports of the mutated copy were traced in every cycle and
compared with those of the unmodified RTL. The comparison flagged a log in
which one valid word had been altered by hand.

.. list-table::
   :header-rows: 1

   * - Level, mutant
     - Change
     - Outcome
   * - top 7
     - a read of word 0x027 (address 0x09C) also reloads ``COVERAGE_HI``
     - argued: the reload copies bits 47:32 of the coverage sum, which stay 0 until the sum passes 2^32, about 8.4 million screen-wide triangles. The difference can be reached, so no proof can hold, and no bench run comes near that length
   * - top 15
     - bit 2 of the column remainder stuck at 0 in the comparison of phase 7, row 1 of the partial column count
     - proved equal at the unit ``coverage`` in 3 s. With the bit stuck the comparison (4 below the remainder) is never true, and that phase's count then never falls below the largest count of the other phases
   * - top 26
     - a release clears the flag of partition 6, buffer 0, bin 40, slice 3 to 0 instead of to its hit
     - argued: the batches of one buffer never share a slice, because an append starts after the last batch and the fit test keeps it below slice 4, and a freed buffer is taken at the earliest in the cycle after the release, with its first flag set a cycle after that (specification, section Batch swap, rule 8). Two proofs over the partition ended without an answer when their budgets ran out, after 1,406 s and 2,131 s. In the twelve runs none of 95,290 flag sets met a release of its own buffer and slice, while 48 met a release of another slice of the same buffer and 2,976 one of the other buffer
   * - partition 12
     - the clock pin of the clock gate of output FIFO entry 3 inverted
     - argued: the entry is written at the falling edge, half a cycle early. The rising edge at which the unmodified entry is written can load entry 3 into the link register only when the FIFO is empty, because the reservations never let a word be written over an unread one, and ``rast_valid`` then stays low. Only the data of an idle link changes, which the interface leaves open. In the twelve runs ``rast_data`` differed in 2,654 link cycles, each with ``rast_valid`` low, and never while valid
   * - partition 27
     - replay's idle term reduced to the record-valid test
     - argued: while any dropped term is set, a batch is not yet released and its buffer is not free, so the partition's ``idle`` is low anyway. Three proofs over the partition ended without an answer when their budgets ran out, after 1,137 s, 1,420 s and 2,125 s. In the twelve runs the dropped terms were set in 57,521 partition cycles and the partition's other idle terms all held in 233,883, never in the same cycle

No test was added. The cases that 26 and 27 change never arose in the runs, 12
changes only the data of an idle link, for which a test has no value to
expect, and 7 needs the 2^32 bins. No proof was run for 7, whose difference
can be reached. For 12 a proof at ``binner_partition`` was tried with
``rast_data`` forced to 0 while ``rast_valid`` is low, in both copies. It
reported the designs different, in a trace where the mutated copy raises
``rast_valid`` within two cycles of the reset's release with nothing pushed,
in half-cycle frames that the checker marks as races. That trace was not
replayed in the simulator, so the attempt counts as failed and gives no
evidence either way. The counts come from scratch copies and were not taken by
the sign-off command.

Release 1.1
-----------

The mutant check of the release 1.1 sign-off runs (clean checkouts of
commits 65c39ae and eb61b4a, ``binner-eco1``) drew its mutants from the
patched RTL. Each run caught
27 of 30 and 20 of 20 control mutants, two of those by the bench's watchdog
(a partition's write target held, a FIFO pointer bit stuck), proved one
equal and set one aside by rule (a clock gate's test pin, scan mode only).
Three survived, the same changes as release 1.0's top 7, 15 and 26 under the
numbers of this draw::

   7,all,survived,,"rtl/axi_regs.sv:349: u_axi_regs.read_word[5] stuck at 0 in 'read_word == COVERAGE_LO', in the logic of u_axi_regs.coverage_hi (Yosys's $eq, pin A, bit 5 of 10)"
   15,all,survived,,"rtl/coverage.sv:42: u_bbox.out_width[2] stuck at 0 in 'offset < columns', in the logic of u_coverage.most_bins_less_one (Yosys's $lt, pin B, bit 2 of 3)"
   27,all,survived,,"rtl/slice_flags.sv:37: u_partition_6.u_flags.g_buffer[0].g_bin[40].g_slice[3].hit stuck at 0 in 'flag <= hit;', in the logic of u_partition_6.u_flags.g_buffer[0].g_bin[40].g_slice[3].flag"

The table of survivors above gives why each stays: 7 reloads
``COVERAGE_HI`` with bits that stay 0 for any run a bench can make, 15 was
proved equal by the equivalence tool, and 27, release 1.0's top 26, is
argued there. Their reasons do not depend on the clear. The mutant 98 of
release 1.0's draw is not in this draw; the run that catches it from any
start state is described above. In the release run of eb61b4a the base
top's own check, with the release 1.0 bench, let control mutant 98 survive
and passed with 19 of 20, as that bench catches it only from some start
states.

Release 1.2
-----------

The mutant checks of the 900 MHz grade's recording runs on the development
build (``binner_partition_900`` and ``binner_900``) drew from release 1.1's
sources. The partition caught 28 of 30 and 20 of 20, proved one equal, and
left the same two survivors as release 1.0's partition 12 and 27, under
the same numbers. The top caught 27 of 30 and 20 of 20, proved one equal,
set one aside by rule, and left the three survivors of release 1.1, under
the same numbers 7, 15 and 27. The grade changes no RTL, so the reasons
given above for each survivor stand; nothing was proved again for the
grade.
