Release 1.4
===========

Release 1.4 is release 1.3, the 900 MHz grade with gated SRAM clocks, with
its hold repair planned instead of padded. The RTL, function, face, clocks,
clock phase window and locked limits are release 1.3's, and the partition
is laid out again from release 1.3's synthesized netlist, byte for byte
(``72ca97ade03644f5``). What changed:

- the partition's hold repair takes the kit's delay cells (HB1xp67 to
  HB4xp67) for hold alone, makes any delay cell that drives more than one
  SRAM pin or more than 10 fF a BUFx4 and repairs again, reads hold
  without the router's timing aim, and works only on the endpoints that
  miss its margin (10 ps, 20 ps on paths from input ports);
- the top's hold repair works only on the endpoints that miss its margin,
  and takes the paths into partition pins with raised budgets to the
  16 ps of its input ports;
- the partition's spine and ``partition_id`` inputs arrive no earlier than
  5 ps and its reset no earlier than 15 ps after the mean clock arrival at
  its registers (specification, section 900 MHz grade, partition input
  budgets), and the port tables of ``binner_partition_900`` change with
  them;
- the partition's constraints hold the design to the SRAM views' 227 ps
  transition limit, which the timer applied to no SRAM input by itself;
- new goals of 3,180 um2 and 1,850 um2 of cell area in the two
  configurations, and the project's own hold cell check (1,500 a
  partition, 13,000 in the block) in ``checks-final-900``.

The start record (run record Release 1.4: hold repair, starting point)
counted, traced and tried the repair on release 1.3's databases, and the
section Development builds below gives the three builds that led here.

Its release commit is 805d19b. Every step below ran on a clean checkout
of that commit, with ``build`` linked to an empty folder, from one command.

Verdicts
--------

``make signoff RELEASE=1.4 SIGNOFF_CORES=14`` started at 19:25:16 UTC and
ended at 20:41:23 UTC with ``9 passed, 0 failed``, 4,567 s of wall time.
It rebuilt release 1.1's partition, top and the change on it (the start of
the grade's frozen face) by about 19:32, ran the partition's function run
(lock, design and bench of release 1.0's locked partition, 3 passed), built
the grade's partition from synthesis to its views by about 19:37 and its
top by 19:39:44, then ran the grade's two sign-off runs one after the other
(11 and 33 min), the project's own checks (14 min) and the hand-off
(3 min). The last lines of the two sign-off runs::

   SIGNOFF PASS binner_partition_900: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS binner_900: 31 passed; not applicable: antenna, rebuilt, faults

``binner_900`` ran with ``--release``, with nothing open, and both runs
compared ``runs/signoff.csv`` (``record`` 18 of 18 and 19 of 19 items
passed), whose figures the recording runs on the development build had
written. The goals passed at both levels, the two new ``cell_area_um2``
goals among them. The mutant checks left survivors 11 and 27 in the
partition and 7, 15 and 27 at the top, as in release 1.3.

``checks-final-900`` ended ``19 passed, 0 failed``: scan shift through all
36 chains and the bad scan input caught, four-state reset and its bad
input, the Vt mix and its bad input, the IR sum (0.355% + 0.691% = 1.046%)
and its bad inputs, flat timing of both levels in both modes (+54.4 ps
setup at SS and +4.4 ps hold at FF in the functional mode, no port path
failing) and its bad input, clock skew and its bad input, the floorplan
checks of both levels, the SRAM clock check and its bad input, and the hold
cell check (394 a partition, 3,418 in the block) with its bad input of
1,994 cells, which failed as it should.

After the run, ``.ci/run`` passed 12 of 12 steps in 987 s on a fresh clone
of 805d19b with an empty ``HOME``, on a machine otherwise idle.

Figures against the targets
---------------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - ``binner_partition_900``
     - ``binner_900``
   * - core clock, 1.111 ns at every corner
     - slack >= 0
     - setup +83.2 ps (SS), hold +9.0 ps (FF)
     - setup +54.4 ps (SS), hold +4.4 ps (FF); flat across both levels the same
   * - AXI clock, 2.222 ns
     - slack >= 0
     -
     - met within the setup and hold above
   * - clock phase window
     - ``axi_clk`` 38 ps late and 39 ps early at the pins
     -
     - held by the constraints; measured without it: 46.8 ps late and 47.1 ps early (hold at FF)
   * - hold cells (own check)
     - 1,500 a partition, 13,000 in the block
     - 394
     - 266; 3,418 in the block
   * - cell area (goal)
     - 3,180 um2 and 1,850 um2
     - 3,112.1 um2
     - 1,759.8 um2
   * - power on the workload (goal, and not above release 1.3)
     - 20 mW and 170 mW
     - 15.02 mW
     - 126.32 mW
   * - scan shift
     - 10 ns
     - met at every corner
     - met at every corner
   * - face of release 1.1
     - outline, ports, pins and pin order kept
     - kept (frozen, 4 of 4)
     - kept (frozen, 4 of 4)
   * - static IR drop
     - 1.0% and 2.0%, 3% in all
     - 0.355%
     - 0.691%; 1.046% with the partition's
   * - RVT share, SLVT
     - at least 30%, none
     - 92.1%, none
     - 70.7%, none
   * - function
     - the bench passes; binning, replay and turnaround goals
     - 2,295 cycles against 2,298, 0 idle, turnaround 10; mutants 28 of 30 and 20 of 20
     - the same; mutants 27 of 30 and 20 of 20
   * - DRC, LVS, routing, equivalence
     - clean, proved
     - 0, clean, 0, proved
     - 0, clean, 0, proved

The figures equal those of the recording runs on the development build
(rows P15 and T19 of the run table), whose DEF and netlists the release
build repeated (section Sums). The hold cells on SRAM inputs rest on the
typical-only SRAM views' 50 ps hold time, and the power, the drop and the
SRAMs' timing on those views too, so all are estimates.

Release 1.3 against release 1.4
-------------------------------

Release 1.3's figures are those of its release record. Hold cells are
counted by class with the class scripts on the routed databases, release
1.3's on its release build; the partition's on the timing that sign-off
reads (without the router's timing aim), the top's at the fast corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - hold cells: partition / top / block
     - 2,844 / 685 / 23,437
     - 394 / 266 / 3,418
   * - partition: SRAM write data, write mask, address, enable
     - 1,315, 145, 190, 42
     - 42, 0, 37, 6
   * - partition: input ports (data, scan), flop to flop (scan, data)
     - 715, 16; 185, 236
     - 267, 5; 33, 4
   * - top: ``geom_``, ``s_axi_``, reset, scan, ``rastN_ready`` inputs
     - 318, 36, 5, 10, 1
     - 141, 26, 4, 7, 7
   * - top: ``axi_clk`` to ``clk``, ``clk`` to ``axi_clk``
     - 114, 56
     - 43, 15
   * - top: scan links, register to register
     - 84, 61
     - 23, 0
   * - hold cell area: partition / top
     - 233.7 / not read um2
     - 31.9 / 23.6 um2
   * - cell area: partition / top
     - 3,265.6 / 1,781.9 um2
     - 3,112.1 / 1,759.8 um2
   * - cells, routed: partition / top
     - 21,422 / 13,158
     - 19,617 / 12,779
   * - power: a partition / the block
     - 15.18 / 127.63 mW
     - 15.02 / 126.32 mW
   * - leakage of a partition
     - 0.780 mW
     - 0.778 mW
   * - static drop: partition / top / sum
     - 0.369% / 0.698% / 1.066%
     - 0.355% / 0.691% / 1.046%
   * - setup, SS: partition / top
     - +75.6 / +62.9 ps
     - +83.2 / +54.4 ps
   * - hold, FF: partition / top
     - +16.2 / +10.7 ps
     - +9.0 / +4.4 ps
   * - hold, SS: partition / top
     - +36.9 / +32.9 ps
     - +32.9 / +19.4 ps
   * - flat timing, functional mode: setup SS / hold FF
     - +62.9 / +10.7 ps
     - +54.4 / +4.4 ps
   * - worst transition at an SRAM input, SS
     - 227.7 ps (mask write mask, no limit held)
     - 107.5 ps (limit 227 ps)
   * - LVT share: partition / top
     - 12.6% / 29.4%
     - 7.9% / 29.3%
   * - clock phase window (limit, then measured)
     - 38 late, 39 early; 82.8 and 70.7 ps
     - 38 late, 39 early; 46.8 and 47.1 ps
   * - ``clk`` insertion at SS, mean: top's / partitions' flip-flops / SRAM clock pins
     - 465.8 / 495.4 / 520.9 ps
     - 428.7 / 453.7 / 480.6 ps

The partition's classes come from ``flow/scripts/report_hold_classes.tcl``
without the aim on the parasitics of the partition's views, the top's from
``flow/scripts/report_top_hold_classes.tcl`` at FF, release 1.4's on the
development build (section Sums). Release 1.3's partition on the same
reading holds 190 of its cells on SRAM address inputs where the
hold-buffer record's reading with the aim gives 194; the totals agree.
The worst SRAM input transition is the class script's reading at SS.

Release 1.4 holds 3,418 hold cells in the block against 23,437 (-85%),
and 1,250 um2 less cell area in the block (8 x 153.5 + 22.1 um2). The hold
slack is thinner everywhere, because the repair no longer pads endpoints
that meet its margin. The partition's worst hold at FF (+9.0 ps) is a path
between its own flip-flops, and flat timing across both levels reads the
top's +4.4 ps as the block's worst.

Development builds
------------------

Three builds of the grade's partition, each with a top against its views,
were judged before the release commit, in one development build folder,
each stage redone when its inputs changed. Their rows in the run table are
P13 to P15 and T16 to T19.

The first build used release 1.3's synthesis, release 1.4's input budgets
and the hold repair with the delay cells, without the router's timing aim
and kept to the endpoints that miss the margin. The partition held 233 hold
cells in 3,042.4 um2 of cells and passed sign-off (29 checks, setup
+62.8 ps at SS, hold +9.2 ps at FF). Its first top, repaired as in release
1.3, held 901 hold cells in 1,928.5 um2, over the top's bar of 1,850 um2:
with the partition's padding gone, its global route stage found 2 endpoints
under the margin and added 426 cells, the overshoot of the partition's
repair at the top. Kept to the endpoints that miss the margin, the top held
1,793.3 um2 of cells, its repairs having added 442 hold cells. In a
session on release 1.3's top, a minimum delay of 10 ps to a partition pin
raised that path's required time from 259.6 to 269.6 ps at FF and kept
its clock network delay (209.4 ps),
uncertainty (8.0 ps), reconvergence credit (-18.1 ps) and the view's hold
(60.3 ps), so the top's 16 ps margin on the pins with raised budgets is a
minimum delay for the span of each repair.

In the first partition's sign-off layout, read at SS with the sign-off's
parasitics, the mask macros' write mask inputs reached 240 ps, against the
SRAM views' 227 ps, behind the OR2x2 gates that drive each bit to all four
macros::

   g_mask[1].u_mask.u_macro/wmask_in[22] ^ 240.27:240.41 v 180.57:180.68

The timer holds no input pin to a library's default_max_transition, so
neither repair nor sign-off had seen them (release 1.3 read 227.7 ps). The
grade's partition constraints now hold the design to 227 ps. The second
build then held 302 hold cells in 3,117.8 um2 and passed sign-off (29
checks), and its top 227 hold cells in 1,775.2 um2 (SIGNOFF PASS, 30
checks, setup +54.1 ps, hold +7.2 ps). But synthesis, which reads the
same constraints, had buffered for the limit (16,742 cells against
16,704), and sign-off read hold at +1.2 ps at SS and +2.0 ps at FF on
spine input paths::

   0.0012 bcast_data[131] -> u_input.input_word[131]$_DFF_P_   (SS)
   0.0020 bcast_data[131] -> u_input.input_word[131]$_DFF_P_   (FF)

The route stage's repair had ended its own reading at +10.2 ps, and the
partition's extracted views read +2.7 and +2.5 ps on that path. The port
budgets count from a reference register that each session picks, and the
routed repair keeps working parasitics, so paths from input ports read
about 9 ps better in the flow than at sign-off. Two changes followed.
Synthesis reads the constraints without the transition limit, which gives
release 1.3's netlist again (72ca97ade03644f5), and the partition's repair
takes paths from input ports to 20 ps, again as a minimum delay for the
span of each repair. In a session on the second build's partition, a
minimum delay of 10 ps from every input port moved that spine path's hold
slack at FF from -6.1 to -16.1 ps (read with the aim), and removing it
gave -6.1 ps again. The third build is the release's:
394 hold cells in the partition, whose sign-off reads +9.0 ps at FF on a
path between its own flip-flops and +32.9 ps at SS, and 266 at the top.

Sums
----

The clean build's DEF and netlists, SHA-256 cut to 16 digits:

.. list-table::
   :header-rows: 1

   * - File
     - DEF
     - Netlist
     - Equal to
   * - release 1.1's partition (``build/partition``)
     - ``fc65e4fffb0a5d32``
     - ``1925a2e262519cd0``
     - release 1.0's and 1.1's manifests
   * - release 1.0's top (``build/top``)
     - ``3fb060fc9d052be0``
     - ``e2df81589892ebeb``
     - release 1.0's manifest
   * - release 1.1's top (``build/eco/counter_clear/layout``)
     - ``c3f5f1f9151a7382``
     - ``0d4ba75b0dff6346``
     - release 1.1's manifest
   * - the grade's partition (``build/grade_900/partition``)
     - ``a86bf804526f0645``
     - ``eaecd0866eadccc1``
     - the development build's (P15)
   * - the grade's top (``build/grade_900/top``)
     - ``1c28bfc810dfecf9``
     - ``fb3f6ba8c26867f0``
     - the development build's (T19)

The syntheses of the grade are ``72ca97ade03644f5`` for the partition and
``528fca4cbb476075`` for the top, both release 1.3's. The development
build whose recording runs wrote ``runs/signoff.csv`` was rebuilt twice
from its committed scripts with the same sums, and the figures of the
release run's sign-off equal its own.

Hand-off manifest
-----------------

``make handoff-900`` built and checked every view of release 1.4 in the
clean checkout: every check passed (``checks.txt``), every check failed
on its bad input, and the committed stand-alone constraints in
``constraints/handoff/grade_900`` came out unchanged (``git status``
clean after the run). ``build/grade_900/handoff/MANIFEST`` lists these
files with their SHA-256 sums, cut to 16 digits::

   ea170d47219471c6  ./binner/binner.func.FF.sdc
   2d649206221930e3  ./binner/binner.func.SS.sdc
   6809ffd80b79696b  ./binner/binner.func.TT.sdc
   02af9f7e1c962a42  ./binner/binner.lef
   5cca5db26bd57884  ./binner/binner.shift.FF.sdc
   3f66d06b27fabf33  ./binner/binner.shift.SS.sdc
   117e0f7a3447d723  ./binner/binner.shift.TT.sdc
   50b60232dadc92c5  ./binner/binner_FF.lib
   13f0b329ab2f121e  ./binner/binner_FF.spef
   411e78eb5fbf0137  ./binner/binner_SS.lib
   8f1a460e51a18de2  ./binner/binner_SS.spef
   4436d8516b68c311  ./binner/binner_TT.lib
   053d38a57e9f6586  ./binner/binner_TT.spef
   a27cbe1934e50040  ./binner/binner_shift_FF.lib
   11129733cfb60c3e  ./binner/binner_shift_SS.lib
   5578428e2517c887  ./binner/binner_shift_TT.lib
   7d5e5c4b9742efdf  ./binner/checks.txt
   1c28bfc810dfecf9  ./binner/final.def
   7e24ab42e310c11e  ./binner/final.gds
   fb3f6ba8c26867f0  ./binner/final.v
   88af4aa25cd52acb  ./binner_partition/binner_partition.lef
   bc16e73c836cc49e  ./binner_partition/binner_partition_FF.lib
   75b8cf807fcf9699  ./binner_partition/binner_partition_FF.spef
   0d2e1ea767c04af8  ./binner_partition/binner_partition_SS.lib
   8703e094d86a93c1  ./binner_partition/binner_partition_SS.spef
   271de7620bd19e15  ./binner_partition/binner_partition_TT.lib
   67a89fe4a8df9c00  ./binner_partition/binner_partition_TT.spef
   a86bf804526f0645  ./binner_partition/final.def
   e47e7625b824eff7  ./binner_partition/final.gds
   eaecd0866eadccc1  ./binner_partition/final.v

The partition's abstract is release 1.1's byte for byte
(``88af4aa25cd52acb``), as in release 1.3.

Where each configuration ran
----------------------------

This run signed off the two configurations of release 1.4 only. Releases
1.0 and 1.1 were rebuilt with their manifests' DEF and netlists, because
the grade's frozen face starts from them, but ``binner_partition``,
``binner`` and ``binner-eco1`` were not signed off again; their last
sign-off runs are release 1.1's, whose layouts these sums equal. Releases
1.2 and 1.3 are built from their own commits, c307360 and ebe0e9a.

Known weaknesses and what was not checked
-----------------------------------------

- The top's hold at FF is +4.4 ps against release 1.3's +10.7 ps, and flat
  timing reads the same path as the block's worst. The top repairs to 6 ps
  on its own paths and the repair no longer pads, so the margin that flat
  timing keeps is thin, as in release 1.2.
- The flow reads hold on the partition's input paths some 9 ps better
  than sign-off, because the reference register of the port budgets is
  picked in each session and the routed repair keeps working parasitics.
  The partition's repair takes those paths to 20 ps to cover it; the cause
  itself was not removed.
- The raised spine budget (5 ps) takes few cells off the partition's input
  ports, since the earliest spine bits reach a partition pin only 10.5 ps
  after its mean clock arrival. 267 of the partition's 394 hold cells lie
  on input port paths.
- The top's insertion delay fell by about 37 ps at SS without a traced
  cause, and the measured phase window shrank to 46.8 and 47.1 ps, still
  above the published 38 and 39 ps.
- The optional earlier feed of the mask macros' write clocks was not made,
  since the SRAM write inputs no longer hold most of the partition's hold
  cells (42 of 394).
- Mutant 11 of the partition (``scan_en`` inverted at the test enable of a
  mask read gate) survives the sign-off's bench and is caught only by the
  project's SRAM clock check; mutant 27 (replay idle) survives as before.
- The hold counts on SRAM inputs, the SRAM transitions, the power and the
  drop rest on the kit's typical-only SRAM views and are estimates.
- The trials of the start record were not signed off.
