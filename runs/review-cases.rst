Second review of the plan
=========================

After the first sign-off, four cases from a second reading of the plan were
run on the design as it stood (commit 3da7c15). Two of them held and two
failed. The design review gives each case as rows R12 to R15.

A close behind queued triangles (R12) and a close of a batch without
primitives in a partition (R13) were already handled by the batch swap
rules. The bench runs ``close_behind_queue`` and ``empty_partition_close``
now show them, and neither needed a change.

A ``new_state`` triangle behind a triangle that holds the issue slot for 64
cycles (R15) carried its close with it, so the links saw the first primitive
73 cycles after the close could have been decided. The top now sends the
close at once in a word without a triangle, and a partition takes a word
that stores nothing in it at the input head even during a walk, so replay
follows the writer through the rest of the walk (commit 699bd75).

Draws of two one-bin triangles with the flushing one in partition 0 (R14)
bound the top at 0.6 triangles a cycle, because a batch of one primitive held
its buffer for 7 cycles and a partition had room for two batches. A buffer
now holds up to four batches from slice boundaries, and a batch that has
arrived whole and fits is appended to the buffer that waits for replay
(commit 0830017). A first version, never committed, appended whenever it
could. In a probe run of that version, a stream with every triangle in one
partition in batches of six took 682 cycles against 558 before, because the
appended batch then shared its record macro with replay. The append is now made only while the newer buffer holds
at most 3 primitives not yet picked, or the older one at least 8.

The bench figures below are from the runs ``hold_close`` and
``short_batches`` on 3da7c15 and on 0410452. The layout figures are the
flows' own and the sign-off command's, on 388308a's RTL before and on
0410452 after.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - close before a ``new_state`` triangle during a hold, to the first primitive
     - 73 cycles (78 from its handshake)
     - 10 cycles (15 from its handshake)
   * - ``FLUSH`` during a hold, to the first primitive
     - 61 cycles
     - 10 cycles
   * - draws of 2, the last in partition 0: binning, 400 triangles (stated 400)
     - 672 cycles
     - 400 cycles
   * - draws of 3, the last in partition 0 (stated 399)
     - 442 cycles
     - 399 cycles
   * - draws of 4, the last 2 in partition 0 (stated 400)
     - 420 cycles
     - 400 cycles
   * - draws of 5, the last 3 in partition 0 (stated 400)
     - 409 cycles
     - 400 cycles
   * - draws of 2, both in partition 0 (two-buffer bound 2,788)
     - 830 cycles
     - 499 cycles
   * - partition, synthesized cells
     - 14,496
     - 16,354
   * - partition, cells after routing (taps, fill and macros aside)
     - 20,899
     - 22,975
   * - partition die
     - 100.440 x 129.060 um
     - 101.898 x 131.760 um
   * - partition setup and hold at sign-off
     - +118.6 ps, +16.9 ps
     - +104.9 ps, +16.8 ps
   * - top die
     - 558.36 x 279.18 um
     - 567.00 x 283.50 um
   * - top setup and hold at sign-off
     - +18.9 ps, +6.5 ps
     - +33.5 ps, +8.4 ps

Two shapes of the grid became slightly slower, both at two thirds of the
primitives in one partition or more, where only the two-buffer bound
applies: draws of 6 with 4 in partition 0 (402 to 405 cycles) and draws of 4
all in partition 0 (601 to 603).

The partition's worst path inside the block now runs from the closed-batch
list through the slice range, the nonempty bits and the first-set search to
the prefetch queue's count, with 60.9 ps to spare after routing. The worst
path overall is still the broadcast input at its port budget.

The first whole sign-off of the larger top (commit 70b55f3) failed only the
slew check, on 38 scan enable pins of the broadcast register::

   fail slew/func/SS: 38 pins over; worst u_broadcast.bcast_data[149]$_DFFE_PP_/SE 0.3497 ns (at most 0.32)

scan_en is constant in both modes of the constraints, so repair saw no slew
on the scan enable tree, downsized its buffers and merged groups of 24 sinks
into nets of up to 42. The tree's buffers are now kept as built (commit
b334b1c), and the clean ``make signoff`` of commit 2f0deec passed at both
levels.

Not checked: the bench's model of issue and decision cycles ignores credit
stalls, so turnaround and idle splits are not judged in stalled streams, and
the bench writes ``FLUSH`` only next to triangles without close flags. The
models hold two batches a buffer where the design holds four, and the bench
does not reach the wrap of the 12-bit sequence number.
