Specification
=============

Oronsay-BIN is the primitive binner of a sort-middle GPU front end. It takes
post-transform triangles from the geometry engine, sorts them by bounding box
into 128 x 128 pixel screen bins, and replays each batch bin by bin, in API
order, to eight raster engines. The top level ``binner`` computes bin ranges
and closes batches. It broadcasts every triangle to eight instances of the
hardened partition ``binner_partition``, each of which stores one batch while
it replays the one before to its own raster engine. The block is built in
ASAP7 at 850 MHz with RVT and LVT cells only.

The ports, word formats, registers, close rules and port latencies are given
in the interface document and are not repeated here. This specification
describes release 1.5. Release 1.1 is release 1.0 with one more command, the
counter clear (``COMMAND.CLEAR``), added to the routed top of release 1.0 by
an ECO. Release 1.2 is the same function at 900 MHz (section Timing budgets,
900 MHz grade). Release 1.5 takes resets of any width from one cycle at both
speeds (section Resets), and lays out every level of both speeds from
release 1.1's sources with that repair.

Function
--------

Screen and bins
~~~~~~~~~~~~~~~

The screen is 3840 x 2160 pixels, 30 x 17 bins, 510 bins in all. The bin
range of a triangle is its bounding box clamped to the screen, and its
coverage is the number of bins in that range. A triangle whose box misses the
screen is culled and stored nowhere, but its close flags still act. The
culling and clamping rules are in the interface document, section Bins and
partitions.

Partitions
~~~~~~~~~~

Bin (bx, by) belongs to partition ``(bx + 3 by) mod 8``, which drives raster
link p. Each partition owns 63 or 64 bins and numbers them from 0 in order of
global bin number (its local bin index). A bounding box of at most 3 x 2,
2 x 3, 8 x 1 or 1 x 8 bins covers at most one bin of each partition, so most
triangles cost one cycle. The local index is found from a table of the first
local index of each bin row, indexed by the row and the partition number.

Batches
~~~~~~~

A batch holds up to 256 stored triangles (the batch depth, a sizing
parameter in the range 128 to 256). A triangle's index in its batch is its
order of acceptance. A batch is closed when its slots fill, when the coverage
budget in ``BIN_BUDGET`` is spent, by ``new_state`` (before the triangle), by
``flush`` (after it), or by the ``COMMAND.FLUSH`` register. An empty batch is
never closed. Every partition counts the closes it receives, so the batch
sequence number is the same in all eight without any exchange between them.

Binning rate
~~~~~~~~~~~~

The top issues one triangle a cycle while no triangle covers more than one
bin of any partition, and otherwise holds each triangle for K cycles, where K
is the largest number of bins that it covers in one partition. Every
partition writes one mask word a cycle, so it keeps pace with the top and its
input FIFO holds only the words in flight, except during and after a wait for
room in its buffers (section Two-buffer cost). The issue cycle of each
triangle is given in the interface document, section Rate and close decision.

Replay order
~~~~~~~~~~~~

Each partition replays a closed batch in ascending local bin order, which is
ascending global bin order on its link, and within a bin in ascending index.
It sends one primitive a cycle while the link is ready, with no idle cycle
between the nonempty bins of a batch. Across a batch boundary it sends none
under the condition in the interface document, section Two-buffer cost.

Turnaround
~~~~~~~~~~

A close without contention reaches the first primitive of the closed batch at
every raster link in 10 cycles, against the limit of 16. When the closing
triangle covers the partition's lowest nonempty bin of the batch, the first
read of that bin waits one cycle behind the triangle's mask write, which
gives 11. This holds whatever the closing triangle covers, because replay
starts behind the writer's walk of the last triangle. The budget is:

=============================================  ======
step                                           cycles
=============================================  ======
closing word in the spine source register      1
spine to the partition input register          1
input FIFO (bypassed when empty) and close     1
first nonempty bin, mask read address          1
mask read and working mask load                2
pick and index register                        1
record read into the output FIFO               2
raster link register                           1
total                                          10
=============================================  ======

Two-buffer cost
~~~~~~~~~~~~~~~

A partition has two buffers, and a batch holds its buffer from its first
write until its last record read, which is at least 7 cycles for a batch of
one primitive. A partition that closes a batch every few cycles therefore
appends batches that have arrived whole to the buffer that waits for replay,
up to four batches a buffer (section Batch swap, rule 4). When neither buffer
has room, the words of the next batch wait in the input FIFO, and the top
stops once that FIFO is full. After the wait the partition bins the words
that waited, one cycle a bin, behind the top, which therefore stops again
whenever the FIFO fills until the partition has caught up. This happens, for
example, when one partition receives most of the primitives of consecutive
batches, so that its link is nearly always busy, or when batches close behind
a triangle that covers many bins of the partition, so that their replay waits
for its walk. The bound on the cost is in the interface document, section
Two-buffer cost, and the reference model gives the bounds that the testbench
checks.

Resets
~~~~~~

Each clock domain has its own synchronous reset, taken through a pipeline of
flip-flops in that domain, and the logic leaves reset up to three cycles after
the input is released. A reset of any width from one cycle acts as described.
What a reset of each domain alone does at the ports is given in the interface
document, section Resets. The ready flip-flops of ``geom_ready`` and of the
AXI readies are held in reset by the reset input itself and by both pipeline
stages, from the first edge that samples the input low until the logic's last
reset edge, so no port takes a transfer that the reset then drops. A
partition's input register takes no spine word in a cycle in which its reset
pin or its local reset is active, because the top takes the reset one cycle
after a partition's pin and still drives a spine word from before the reset in
that cycle. Inside the design a core reset clears the top's pipeline, the
batch sequence, the credit counters, the counters and, in every partition, the
input FIFO, the buffer states, the slice flags and every valid bit of the
replay pipeline. The mask and record macros are not cleared, because the slice
flags hide their contents. The configuration registers on ``axi_clk`` keep
their values. Each command (``FLUSH``, and in release 1.1 ``CLEAR``) has a
toggle and a core copy, which follow each other during a reset of either side,
so a reset of one domain alone neither fires nor loses a command. Commands
written during a core reset are refused, and a clear then has nothing to do,
because the counters are in reset.

Units
-----

=================  ===================  ===========================================
level              unit                 job
=================  ===================  ===========================================
binner             ``geom_input``       two-entry skid buffer on the geometry stream
binner             ``bbox``             bounding box, bin range and culling, two stages
binner             ``coverage``         bins covered in each partition, K, coverage
binner             ``batch_control``    issue pacing, slots, budget, close decision, sequence
binner             ``broadcast``        spine source register, target mask, credit counters
binner             ``axi_regs``         AXI4-Lite slave and configuration on ``axi_clk``, counters and status on ``clk``
binner             ``reset_pipe``       reset pipelines of both domains
binner_partition   ``bin_input``        input register, 8-entry FIFO, credit return
binner_partition   ``bin_writer``       walks the covered local bins, one mask write a cycle, record write in the first
binner_partition   ``slice_flags``      written flag per buffer, bin and slice, nonempty bins
binner_partition   ``replay``           bin selector, prefetch queue, working mask and pick, record read
binner_partition   ``link_out``         4-entry output FIFO and raster link register
binner_partition   ``swap_control``     open batch, buffer room, closed batch list, release, batch sequence
=================  ===================  ===========================================

The partition has no parameter that the top overrides. It learns its number
from ``partition_id``, tied at the top. SRAMs, clock gates and the tie-off of
scan outputs stand behind the wrappers ``sram_record``, ``sram_mask`` and
``clock_gate``. The clock gate wraps ICGx1_ASAP7_75t_R with its test enable on
``scan_en``. The wrapper of the mask macro carries the project's own
simulation model, because the model shipped with the kit has the wrong ports.

Memories
--------

Each partition holds six macros, 48 in the block.

======================  =====  ============================================  =================
macro                   count  contents                                      address
======================  =====  ============================================  =================
fakeram_256x128         2      one buffer's primitive records                index
fakeregfile_128x64      4      slice s, bits 64s to 64s + 63 of every mask   buffer, local bin
======================  =====  ============================================  =================

A record is the 128-bit geometry word as received. A mask holds one bit per
index, 256 bits in four slices of 64. A buffer holds up to four batches. Each
batch begins at a slice boundary, its first slice f, and keeps the primitive
of index i at record address 64 f + i, with its mask bit at the same place.
The first batch of a buffer begins at slice 0 and can use all four slices.
The mask macros use their write port for binning and their read port for
replay. The writer and replay meet on a record macro only while a batch is
appended to a buffer that replay is reading, and there the writer gives way
(rule 9 of Batch swap).

The masks are never cleared in the array. A flag per buffer, local bin and
slice (512 flip-flops) records whether the slice was written by the batch
that holds it. The first write of a slice writes all 64 bits with only the
primitive's bit set, and later writes use the write mask. Replay ANDs each
slice with its flag and with the slices of the batch that it reads, so stale
and power-up contents and the bits of other batches never reach a link. The
OR of a bin's flags over a batch's slices is the bin's nonempty bit for that
batch.

In the 900 MHz grade since release 1.3, each SRAM clock pin is gated by the
macro's own access enable, so that a macro is clocked only in the cycles in
which it is enabled. The record macro's clock is gated by its chip enable,
and each port of a mask macro by that port's enable (read enable for
``rclk``, write enable for ``wclk``), ten gates a partition. Each gate is a
``clock_gate`` inside the SRAM wrapper, with its test enable on ``scan_en``.
Its latch holds the enable while the clock is high, so a macro sees a
rising edge exactly in the cycles in which its enable is set today and does
at each edge what it did before. Every enable is a flip-flop output or an
OR of two (the record macro's chip enable is its write or its read). The
kit's SRAM views bill every clock edge at 1.345 pJ whatever the enables, so
the power saved is an estimate that rests on those views. A compiled SRAM
bills an idle edge at a fraction of an access.

Replay
------

The bin selector holds a 64-bit remaining-bins register for the batch that it
is reading and takes its lowest set bit each cycle. It issues the mask read of
that bin into a prefetch queue of 3 entries, which counts the reads still in
the macro, so a run of single-primitive bins still sends one primitive a
cycle. Every queue entry carries the buffer tag, the bin, and a last-bin bit
that is set when no remaining bin follows. The slice flags are sampled into
the entry at the edge at which the macro reads, so flags and data come from
the same cycle.

The pick is one cycle. The registered 256-bit working mask gives its lowest
set bit as the index, the bit is cleared, and the next working mask is
selected. The search is split into four 64-bit groups with registered group
flags, so the loop holds one 64-bit search and a four-way select. The working
mask is loaded from the queue head at the edge that ends the current bin's
last pick, with the last-pick test computed beside the search, or in any
cycle without a working mask. The index register carries the tag, bin, index
and the first-in-bin, last-in-bin and last-of-batch bits, and addresses the
record macro of its tag in the next cycle. The record is captured in the
output FIFO. A pick waits only for a free output FIFO entry, counting the
index register and the record read in flight, and never for
``rast_ready`` directly.

Batch swap
----------

A close reaches every partition as a bit of a broadcast word:

* close-after on the triangle that fills the slots, spends the budget or
  carries ``flush``
* close-before on a ``new_state`` triangle
* close-after on a word without a triangle, only for ``COMMAND.FLUSH``

A partition takes the word when it carries a close bit or its own target
bit. A batch that holds a primitive of the partition is open while it is
written, then closed, then in replay, and is released after its last record
read. A buffer is free when it holds no batch. The rules below were fixed by
the batch swap models (see Verification), and the RTL keeps them. Rule 2 was
found by the testbench and later added to the pipeline model.

1. A close is taken at the input FIFO head, in order with the words ahead of
   it, and never when its word enters the FIFO. The writer pops a stored
   triangle in the cycle that selects the last bin of the walk before it,
   registers the word's 64-bit local bin mask, and starts the walk from that
   register in the next cycle, so the bin decode and the first-bin search
   are off the pop path. A word that stores nothing in the partition (a
   close-only word, or a triangle for other partitions) is popped as soon as
   it reaches the head, even during a walk. A close-after is taken in the
   cycle that pops its word. A close-before of a stored triangle is taken in
   the cycle of the previous walk's last select, ahead of the triangle.
2. When a triangle carries both a close-before and a close-after (``flush``
   or a spent budget, since a triangle after a close-before takes index 0
   and never fills the slots) and a buffer is free, the open batch and the
   triangle's own batch are closed at the same edge. Both enter the list of
   closed batches at that edge, the older one first, and replay takes them
   in that order.
3. A close needs no buffer. The close of a batch that holds no triangle of
   the partition only advances the partition's batch count. A close-only
   word, and the close-before of a triangle word, are taken even while both
   buffers hold batches. Only a triangle waits at the head for room, and a
   flag records that its close-before has been taken, so that it is not
   taken twice.
4. The first triangle of a batch takes a free buffer from slice 0. When no
   buffer is free, the batch is appended to the buffer that took the latest
   batch, from the slice after that buffer's last batch, if all of these
   hold: no batch is open, a close behind the triangle in the input FIFO
   shows that the whole batch has arrived, every triangle in the FIFO fits
   below the end of the buffer from that slice, and either that buffer
   holds at most 3 primitives not yet picked or the other buffer holds more
   than the walk bound of the FIFO. Otherwise the triangle waits at the
   head. The batch keeps the batch count of that time as its sequence
   number.

   The walk bound adds, over the FIFO's entries, 1 for a word that stores
   nothing in the partition and, for a stored triangle, the bin rows of its
   box times its bin columns divided by 8 and rounded up. A row holds one bin
   of the partition in every 8 columns, so this is at least the number of
   bins that the triangle walks. The word in the input register is left
   out, because it is the last word of the batch or comes after it, and the
   walk of a batch's last triangle delays no pop of that batch. Replay reads
   the other buffer for at least as many cycles as it holds primitives not
   yet picked, and the last triangle of the batch is popped before the walk
   bound has passed, so under the second condition rule 9 never holds the
   batch back. Under the first it holds a triangle back for at most 3
   cycles.
5. Closed batches are replayed in the order of their closes, each as a batch
   of its own. The bin selector starts a closed batch in the cycle after its
   close, and the next one in the cycle after it has issued the last read of
   the one before. Its remaining-bins register is loaded with the nonempty
   bits of the batch, ORed with every bin of the writer's walk when the walk
   belongs to that batch, including the bin written in that same cycle.
6. A mask read of bin l of a batch that the writer is walking is issued only
   when no bin at or below l is left in the walk. The comparator tests only
   the bin about to be read, which is enough because both move upward. The
   stall acts only in the first cycle of a walk whose own triangle closed the
   batch at its pop, when that triangle covers the batch's lowest nonempty
   bin, and it costs the extra cycle of the 11-cycle turnaround. After a
   close taken during a walk, the selector starts behind the writer's first
   select and follows it one bin behind without a stall.
7. Every mask read carries its buffer and the slices of its batch. The record
   macro is chosen by the buffer, and a link word takes the sequence number
   of the oldest batch not yet released, with the record address less 64
   times the batch's first slice as its index. Both are looked up in the
   cycle that presents the record address to the macro, in which the oldest
   batch not yet released is the batch of that record. A lookup at the pick
   would give the first word of a batch appended behind another the first
   slice of the batch before it, and a lookup at the link would give the
   last word of the batch before it the sequence number of the next.
   Last-of-batch is the last pick of a working mask whose last-bin bit is
   set.
8. A batch is released at the edge at which the record macro reads the
   primitive that carries last-of-batch, and the slice flags of its slices
   are cleared at that edge. A buffer is free from the next cycle once its
   last batch is released, so a first mask write never meets the flag clear.
9. A pick and a stored triangle's pop both reach the record macro in the
   next cycle. The writer therefore holds a stored triangle back in any cycle
   that picks from the buffer that the triangle goes to, so a record macro is
   never read and written in one cycle. This acts only on an appended batch,
   when replay reaches its buffer before the batch is written.

Partitions swap independently, because each raster engine owns its own bins.
Until there is room for the next batch, its words wait in the input FIFO,
and the credits stop the top.

Clocks, resets and modes
------------------------

=============  ========================================================  ===========
name           kind                                                      period
=============  ========================================================  ===========
``clk``        core clock, input port                                    1.176 ns
``axi_clk``    ``clk`` divided by two, rising edges aligned, input port  2.352 ns
shift          both clocks from the tester                               10 ns
=============  ========================================================  ===========

Only the AXI slave and the configuration registers run on ``axi_clk``. The
counters and status run on ``clk`` under the core reset and are read over the
timed path between the two synchronous clocks, with a snapshot of the upper
half of the 48-bit coverage sum. The configuration crosses as static
registers that ``batch_control`` samples when a batch receives its first
stored triangle. A command crosses as a toggle, because one ``axi_clk`` cycle
spans two core cycles.

In release 1.1 ``COMMAND.CLEAR`` has its own toggle on ``axi_clk`` and copy on
``clk``, beside those of ``FLUSH``. In the one core cycle in which the two
differ, every counter with its byte-carry flags, and the 48-bit coverage sum,
load 0 in place of that cycle's step. For a write accepted at the edge that
ends core cycle A this is cycle A + 1. The step dropped is that of the
handshakes of cycle A and of the close decisions and issues of cycle A + 1,
as the interface document numbers them (section Counter clear), so a
``FLUSH`` in the same write is counted. The snapshot in ``COVERAGE_HI`` and
the batch sequence number are kept. Release 1.0 has only ``FLUSH``.

The design has two modes. In ``func`` ``scan_en`` is held at 0, and in
``shift`` it is held at 1 and both clocks run at 100 MHz. Every flip-flop is a
scan flip-flop without asynchronous reset. The top has four chains of its own
and each partition four, 36 in all, and a chain that crosses from one clock
to the other has a lockup latch. Every clock gate passes the clock while
``scan_en`` is high.

Timing budgets
--------------

Every valid and data output leaves a flip-flop next to its pin and every data
input goes to one. A ready input drives the load enable of its output
register and the pop of the FIFO behind it directly, because a registered
ready loses or repeats a word. Setup uncertainty is 35 ps and hold
uncertainty 8 ps, with 5% derates on cells. The SRAM views are typical only
and carry a 10% derate, so every figure that rests on them is an estimate.

=========================  ===========  ==============  ================================
path                       outside      inside          note
=========================  ===========  ==============  ================================
geometry stream            530 ps       611 ps          ``geom_ready`` from the skid flop
raster link, top           470 ps       671 ps          about 600 ps left for ``rastN_ready``
AXI, against ``axi_clk``   1,180 ps     1,137 ps        ready inputs over 1,000 ps
spine input, partition     700 ps       441 ps          source register, about 450 um
``credit_return``          800 ps       341 ps          counter decides the issue
``idle``                   700 ps       441 ps          to the top's status
``rst_n``, partition       550 ps       591 ps          reset tree inside
raster link, partition     500 ps       641 ps          470 ps plus port buffer and wire
=========================  ===========  ==============  ================================

The inside figure is the period less the outside delay and the setup
uncertainty. The partition's port delays are its share of the top's paths,
and the top's flat timing of each such path is checked across the boundary.

Spine
  One cycle from the spine source register to every partition input register,
  across about 450 um on M4 and M6 along the centre channel, buffered. The
  700 ps budget at the partition holds the source register's clock-to-output
  and the buffered wire.

Credit loop
  ``credit_return`` leaves a flip-flop one cycle after the pop and is used by
  the top's credit counter in the issue decision of the same cycle. The word
  issued then reaches the input register in the next cycle. The loop takes
  three cycles, well within the eight credits, so credits never hold back the
  stated rate.

Pick loop
  From the working mask and group flags through one 64-bit find-first, the
  clear and the four-way select back to the working mask, in one cycle with
  LVT as the fastest cells. The mask read into the working mask (macro
  clock-to-output, flag AND, queue select) is the second critical path.

SRAM hold
  Every macro input needs 50 ps of hold, about five buffers an input on this
  kit. About 852 inputs a partition give some 4,300 hold buffers, which the
  cell estimate includes.

900 MHz grade
~~~~~~~~~~~~~

Release 1.2 is the function of release 1.1 closed at 900 MHz for a faster
part of the same chip, as a drop-in replacement of release 1.1: the same
modules, outline, ports, pins, pin order and bump points at the top, and
the same outline and pins at the partition. Its sign-off configurations are
``binner_partition_900`` and ``binner_900``; its constraints are the files
named with ``_900`` in ``constraints/``.

=============  ========================================================  ===========
name           kind                                                      period
=============  ========================================================  ===========
``clk``        core clock, input port                                    1.111 ns
``axi_clk``    ``clk`` divided by two, rising edges aligned, input port  2.222 ns
shift          both clocks from the tester                               10 ns
=============  ========================================================  ===========

Uncertainties, derates and the top's port budgets are those above, because
the chip's side of each interface does not change with the grade. The
inside figure of each path above is 65 ps shorter (130 ps against
``axi_clk``), with two changes:

- the partition takes ``rast_ready`` 650 ps into the cycle (inside 426 ps),
  because the top times the ready through the partition's timing model,
  whose arcs carried the router's timing aim until release 1.2 (34 ps on
  the ready's setup at SS). Since release 1.3 the views are written
  without it. The budget stays at 650 ps all the same: the ready reaches
  the partition from a top input port through one port buffer, so its
  hold is repaired at the top, and two HB1xp67 delay cells on a ready at
  600 ps would leave the flat setup check short, by about 45 ps by
  estimate;
- the paths between the two clocks carry the clock phase window of release
  1.1 in their uncertainty: ``axi_clk`` may arrive up to 38 ps after
  ``clk`` and up to 39 ps before it at the block's pins, so ``axi_clk`` to
  ``clk`` paths have 73 ps of setup and 47 ps of hold uncertainty, and
  ``clk`` to ``axi_clk`` paths 74 ps and 46 ps.

Release 1.3 is release 1.2 with the SRAM clocks gated (section Memories),
under the same configurations, constraints, face and phase window. Its
partition was laid out anew from synthesis and its top from release 1.1's
sources against the new partition views.

Release 1.4 is release 1.3 with its hold repair planned: the same RTL,
function, face, clocks and phase window, the partition laid out anew from
release 1.3's synthesis and the top from the same sources. Its constraints
change in two ways. The partition inputs that the top's own registers drive
get an earliest arrival above 0 ps (below), and the partition's design is
held to the SRAM views' transition limit of 227 ps, which the timer applies
to no input pin by itself. Synthesis reads the constraints without that
limit, which is the layout's to meet.

Release 1.5 is release 1.4 with the short reset repair (section Resets),
under the same configurations, constraints, bars, face and phase window,
both levels laid out anew from synthesis. At 850 MHz the top is laid out
from release 1.1's sources too, in place of release 1.1's ECO on the routed
top of release 1.0, with the face of release 1.1.

Release 1.4 sets these bars beside the locked limits, in the grade's
configurations and the project's own checks. The hold cells are counted by
their names in the sign-off netlists.

=========================================  ============  ============
figure                                     release 1.3   bar
=========================================  ============  ============
standard-cell area, partition              3,265.6 um2   3,180 um2
standard-cell area, top                    1,781.9 um2   1,850 um2
hold cells, a partition                    2,844         1,500
hold cells, block (8 partitions and top)   23,437        13,000
=========================================  ============  ============

Every other figure of release 1.3 is kept, power not above release 1.3's.
The hold cells on SRAM inputs rest on the typical-only SRAM views' 50 ps
hold time, so their counts are estimates.

Partition input budgets (release 1.4)
  Every partition input had a minimum input delay of 0 ps, counted, as all
  port budgets, from the mean clock arrival at the partition's registers.
  The spine (``bcast_valid``, ``bcast_data``) and ``rst_n`` leave the top's
  registers, so their data cannot reach the pins at the clock edge. Flat
  timing of release 1.3 across both levels, with the sign-off parasitics of
  both levels (``make hold-start`` on release 1.3's release build), gives
  the earliest arrival at any partition's pin, counted from that
  partition's mean clock arrival (midway between early and late):

  ===========  ==========  ==========  ======================  ============
  inputs       slow (SS)   fast (FF)   lesser, less 5 ps        minimum
  ===========  ==========  ==========  ======================  ============
  spine        10.5 ps     14.3 ps     5.5 ps                  5 ps
  ``rst_n``    21.0 ps     21.5 ps     16.0 ps                 15 ps
  ===========  ==========  ==========  ======================  ============

  The 5 ps margin is the few picoseconds by which flat timing reads hold
  worse than the partition's views, and each value is rounded down to a
  multiple of 5 ps. ``partition_id`` is tied at the top and takes the
  spine's. Most spine bits arrive far later (median 147 ps at FF and
  248 ps at SS), but the spine's earliest bits set the budget of all. The
  partition's timing views carry the hold arcs that follow from these
  budgets, and the top repairs its paths into these pins with the 16 ps
  margin of its own input ports. ``rast_ready`` and ``scan_in`` come
  straight from the top's input ports through one port buffer, whose
  registers lead the partitions' by only a few picoseconds at FF, so
  they keep 0 ps, and ``rast_ready`` keeps its 650 ps maximum.

Floorplan
---------

Utilization counts standard cells and macros over the core area, as the
tools do.

Partition
~~~~~~~~~

The partition's outline is 101.898 x 131.760 um (13,426.1 um2), frozen with
the RTL. Its core of 99.738 x 129.600 um is set from the synthesized
netlist at RTL freeze, scan flip-flops included: 16,354 cells and the
macros' 3,932.5 um2 (2 x 16.72 x 84.0 um plus 4 x 8.36 x 33.6 um) fill 52%
of it, and the aspect is 1.3 or less. The die adds a margin of 1.08 um on
every side. The outline stays when the synthesized size moves
after freeze, and the utilization at the floorplan is then reported against
it. It may rise to 55% before the outline is opened again.

The outline began as an estimate of 24,000 cells of about 0.12 um2 with hold
buffers (2,880 um2), which at 52% and aspect 1.3 gave about 100 x 131 um.

Every macro has its pins on one edge, on M4, and blocks M1 to M4, so no pin
edge faces another macro. From west to east the partition holds record 0
(MY), a logic strip, the two mask columns back to back (R0, then MY), a
second logic strip and record 1 (R0). Each mask column is two
fakeregfile_128x64 stacked, 67.2 um high. The macros take 50.2 um of the
width, which leaves about 50 um for the two logic strips. The pick logic
straddles the mask columns over M5 and M6. The broadcast, credit, clock,
reset and scan pins are on the inner edge and the raster pins on the outer
edge.

Top
~~~

The top's outline is 567.000 x 283.500 um (160,744.5 um2), a 2:1 rectangle
derived from the partition's frozen outline. With partition width w and
height h, centre channel c and edge strips s in all, the height and the
north row's length must satisfy

  H = 2h + c + s

  4w + 3 x 10.422 + 10.422 + west strip <= 0.8 W,  W = 2H

where the channels between the north partitions and the clearance to the
keep-out are each 10.422 um. With h = 131.760 um, c = 11.880 um and two
strips of 4.050 um, H = 283.500 um and W = 567.000 um. With a west strip of
4.320 um the north row is 453.600 um, exactly 0.8 W.

The keep-out is one fifth of the width by three tenths of the height at the
northeast corner, rounded outward so that its west edge lies on the site
grid (0.054 um) and its south edge on the row grid (0.27 um). It is 113.400 x
85.050 um with its southwest corner at (453.600, 198.450) um. It holds a hard
placement blockage and routing blockages on M1 to M7.

The outline began as an estimate from the partition estimate (h = 131 um,
H = 282 um, W = 564 um, a west strip of at most 11.2 um).

=================================  ===================================================
item                               placement
=================================  ===================================================
north row, partitions 0 to 3       R0, flush with the west strip, inner edge south
south row, partitions 4 to 7       MX, shifted east, flush with the east strip
centre channel                     11.88 um, spine on M4 and M6 with branches to each inner edge
channels within a row              10.422 um
north and south strips             at least 4 um of rows, raster port buffers
top logic                          southwest corner, under partition 0, behind the west pins
=================================  ===================================================

Layers
~~~~~~

============  ====================================================================
level         layers
============  ====================================================================
partition     M1 to M6, signal pins on M5, supply pins on M6
top           M1 to M7 for signals, M7 vertical and only over partitions, M8 and M9 for power
keep-out      no cells, no routing on M1 to M7
============  ====================================================================

Power grid
----------

The partition has M1 rails and straps on M5 and M6, and brings its supplies
out on M6. The top reaches them with M7 straps over the partitions and carries
the mesh on M8 and M9, fed by bumps on M9 every 50 um in both directions for
each rail. The static drop of 3% per rail is shared out between the levels,
because their drops add: 1.0% inside a partition and 2.0% at the top. The
drop is computed with each fakeram_256x128 at 1.5 mW and each
fakeregfile_128x64 at 1.0 mW, 7 mW of macros a partition, and with the cell
activity of the workload run.

Verification
------------

A Python reference model gives, for a triangle stream and register settings,
each link's exact word sequence, the binning bound and the cycle count of the
one-partition run. For release 1.1 it also gives the counters after a
``COMMAND.CLEAR`` accepted in a given cycle, from the cycles of the counted
events. The top testbench is self-checking against its own
scoreboard and the model's vectors.

Batch swap models
~~~~~~~~~~~~~~~~~

Two Murphi models checked the batch swap before its RTL was written, for
ownership of the buffers, data, order and progress. One follows the messages
between the top and a partition, and one follows the partition pipeline cycle
by cycle. The appended batches of rules 4 and 9 were added to both models
while their RTL was written, and the pipeline model later took triangles over
several bins in appended batches and the primitive counts of rule 4. Their sizes, what they leave out, their run
times and state counts are recorded with them under the title Batch swap
models. They gave the rules of the section Batch swap and five
counterexamples:

* a close taken when its word enters the input FIFO lets replay pass bins
  that words still in the FIFO will write (rule 1)
* a remaining-bins register built from the walk after the current cycle's
  write misses that bin (rule 5)
* a read of the bin that the writer selects in the same cycle meets that
  bin's write and can return an earlier batch's mask (rule 6)
* a triangle appended to a buffer in the cycle that picks from it meets the
  pick's record read on the single-port macro (rule 9)
* an append allowed by a fixed count in the other buffer lets the walk of a
  triangle over several bins run into the replay of the appended buffer, and
  rule 9 then holds the next triangle for every pick there (rule 4)

Each is a testbench case or a testbench assertion.

Testbench runs
~~~~~~~~~~~~~~

The workload is a sustained frame of mixed triangles spread over the screen,
presented without gaps. It measures the stated rate and gives the activity
for the power analysis. A second run sends every primitive to one partition
and checks the cycle count that the model predicts. The workload prints these
figures:

==========================  ==============================================================
FIGURE line                 meaning
==========================  ==============================================================
``binning_cycles``          cycles from the first to the last triangle accepted
``binning_bound_cycles``    the stated rate for the same stream, the sum of max(1, K)
``replay_idle_cycles``      cycles without a primitive between two nonempty bins on any
                            link with ready high, within a batch, and across a batch
                            boundary that meets the condition of the interface
                            document, section Two-buffer cost
``turnaround_cycles``       the largest count of cycles from a close decision to that
                            batch's first primitive, over links and closes without
                            contention
==========================  ==============================================================

Idle cycles at other batch boundaries are the two-buffer cost and are not
counted.

The targets are ``binning_cycles`` no greater than ``binning_bound_cycles``,
``replay_idle_cycles`` of 0 and ``turnaround_cycles`` of 16 or less.
Turnaround is measured from the ports, with the close decision in the issue
cycle of the closing word as the interface document states it.
