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
   * - top 7
     - a read of another offset also reloads ``COVERAGE_HI``
     - argued: the reload differs only once the coverage sum passes 2^32, about 8.4 million screen-wide triangles
   * - top 15
     - one comparison of the partial column count (phase 7, row 1) stuck
     - argued: that phase's count drops but never below the largest count of the other phases, so K never changes, as an enumeration of every row and column remainder shows
   * - top 26
     - a slice flag takes its hit value during a buffer release
     - argued: the batches of one buffer never share a slice, because an append starts after the last batch and the fit test keeps it below slice 4, and a freed buffer is taken at the earliest in the cycle after the release, with its first flag set a cycle after that
   * - partition 12
     - the clock of output FIFO entry 3 inverted
     - argued: the entry is written half a cycle early, and no entry is ever read in the cycle it is written
   * - partition 27
     - replay's idle term reduced to the record-valid test
     - argued: while any dropped term is set, a batch is not yet released and its buffer is not free, so the partition's ``idle`` is low anyway

The six catches were seen on scratch copies of the RTL with each mutant
written in by hand, and not on the command's mutated netlists. Copies with the
mutant in the named instance, and in every instance for 102, ran all twelve
sign-off runs from registers started at zeros and at all ones, and only the
runs named above failed. A further copy that picks the partition and FIFO
entry at run time showed the same catches in all eight partitions, and for 96
and 104 in all 64 FIFO entries. The unmodified RTL passes every run from
zeros, all ones and two random starts. The sign-off command has not been rerun
on this bench, so the figures above are those of 70b55f3.

The catch of 98 rests on the counts that the reset leaves behind, about 36 in
buffer 1 and none in buffer 0. Counts of -1, 0 and 1 in buffer 0, which cover
the starts from zeros and from all ones, were all caught, but from random
starts the mutant survived every try, because a random count there lets the
append through. The other five were argued from the RTL and the swap rules and
not proved. The command's own proof of 15 did not finish in its time.
