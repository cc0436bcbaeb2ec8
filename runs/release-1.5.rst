Release 1.5
===========

Release 1.5 repairs two faults of the reset path that showed with
``rst_n`` low for one or two cycles after power-up, at 850 MHz and in the
900 MHz grade. The face, clocks, constraints, port budgets and locked
limits are those of releases 1.1 and 1.4, and every level of both speeds
is laid out anew from synthesis.

- A one-cycle core reset let a spine word from before the reset into a
  partition. The partitions take their reset copy one stage ahead of the
  top, so the partition's pin was low in one cycle and the top's reset in
  the next. The partition's input valid flop was reset by the pin alone,
  took the word that the top still drove, and returned its credit, so the
  top counted nine credits for the eight-entry input FIFO. The flop is now
  cleared by the pin and by the local reset flop.
- After a core reset of one or two cycles, ``geom_ready`` was still high in
  the first cycles with ``rst_n`` high, because the ready flops took their
  reset from the second stage of the reset pipeline, and the reset that
  reached the logic a cycle or two later dropped the word taken. The ready
  flops of ``geom_ready`` and of the AXI readies are now held in reset by
  the reset input and by both stages, from the first edge that samples the
  input low until the logic's last reset edge.

``rtl/``, ``tb/`` and the counter clear's patches are the frozen design's
locked files, so the repair is a patch (``eco/short_reset/rtl.patch``) and
the three new bench tests with the monitors that judge short pulses are
another (``eco/short_reset/tb.patch``), applied after the counter clear in
the copy of the sources that ``make eco-src`` builds. The bench's count of
replay idle cycles at batch boundaries follows the corrected promise of the
interface document (section Two-buffer cost) in a third patch
(``eco/replay_seams/tb.patch``). Every level of both speeds is synthesized
from that copy: the grade as before, and now the 850 MHz partition too.

At 850 MHz the top is laid out from release 1.1's sources, in place of the
counter clear made by an ECO on the routed top of release 1.0. The ECO's
plan stopped first on a hold delay cell that the new base top had put
ahead of a port buffer (``s_axi_wdata[8]``), and once the plan took delay
cells, the change's detailed route on the new base top left 1,456
violations after four calls, where release 1.0's base had routed clean. A
top laid out from the synthesis of release 1.1's sources, as the grade's
top already was, needs no change on a routed database. The ECO's scripts,
patches and configuration (``binner-eco1``) stay in the tree, outside
``make signoff`` and CI, and run at commit 805d19b (``make signoff
RELEASE=1.1`` and ``make handoff-eco``).

Tests
-----

Three tests join the sign-off bench lists of all four configurations:

.. list-table::
   :header-rows: 1

   * - Test
     - Stimulus and check
     - Before the repair
   * - ``short_core_reset``
     - a one-cycle core reset while words to several partitions are in flight and batches replay; then one link held while its partition gets 25 words in three batches; every primitive on the scoreboard, ``STATUS.idle`` read as 1
     - fails: link 0 word 1 carries bin 124, index 14 of a triangle from before the reset, on links 0 to 6
   * - ``short_reset_ready``
     - core resets of one, two and three cycles, each followed by a one-bin triangle with ``flush`` in the first, and in a second trial the second, cycle with ``rst_n`` high; each word binned and replayed, the counters checked
     - fails for widths 1 (first and second cycle) and 2 (first cycle): the word is taken and never reaches its link
   * - ``short_axi_reset``
     - AXI resets of one to four ``axi_clk`` cycles with a read in flight, then a ``BIN_BUDGET`` write raised just after the first edge that samples ``axi_rst_n`` high; answered OKAY and read back
     - passes, as AXI keeps a master's valids low until that edge

Each of the first two was also run with one half of the repair taken off:
without the partition's half only ``short_core_reset`` fails, and without
the reset pipeline's half only ``short_reset_ready``. The bench's reset
monitors now clear the model five edges after the first low sample of a
reset of any width, a word taken at an edge that samples ``rst_n`` low is
dropped from the model, and a word taken with ``rst_n`` high before that
clear is held back and added to the new model after it, so a word taken and
then dropped fails the scoreboard.

Verdicts
--------

The release run started from a clean checkout of commit 9e1912b with
``build`` linked to an empty folder: ``make signoff RELEASE=1.5
SIGNOFF_CORES=12`` ran from 07:24:02 to 09:14:02 UTC and ended with ``12
passed, 0 failed``. Its layouts were those of the development build (DEF
and netlist sums in section Sums), and the four sign-off runs ended::

   SIGNOFF PASS binner_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS binner_partition_900: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS binner: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS binner_900: 31 passed; not applicable: antenna, rebuilt, faults

Both tops ran with ``--release``, nothing open, and every run compared
``runs/signoff.csv`` (``record``). ``checks-final`` and
``checks-final-900`` passed 15 of 15 and 19 of 19, and both hand-offs were
built and checked.

The clock phase window of the 850 MHz top was then measured with ``make
clock-insertion`` on that build: ``axi_clk`` could lag ``clk`` by only
30.2 ps (hold at FF from ``clk`` into ``u_axi_regs.flush_toggle``), against
the 38 ps that the integration notes publish since release 1.1, and lead by
49.2 ps against 39 ps. Release 1.1's window came from its base top's own
tree, and the 850 MHz constraints do not carry it. The top's hold repair
now raises the requirement of the paths between the clocks by the window
and 10 ps at register endpoints (commits 8e24564 and 6d2ee27), and the 850
MHz top was laid out again. The grade's top came out byte for byte as
before. On the release commit 8f6438c, in the same checkout, the 850 MHz top's lane
ran from 10:23:12 to 11:13:55 UTC: ``make final-top final-top-900`` (the
850 MHz top laid out again, the grade's top equal to before), ``make
signoff-top SIGNOFF_CORES=14``, ``make checks-final`` and ``make
handoff``::

   SIGNOFF PASS binner: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with ``--release``, nothing open and the record compared (setup +60.4 ps,
hold +6.8 ps, 280.28 mW). ``checks-final`` passed 15 of 15 (flat timing
+60.4 ps and +9.9 ps, drop 0.589% + 1.575% = 2.164%, RVT 75.6% at the
top), and the hand-off was built and checked. ``make clock-insertion`` at
FF on that layout: ``axi_clk`` may lag by 58.6 ps and lead by 97.8 ps.

Figures against the targets
---------------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - ``binner_partition``
     - ``binner``
     - ``binner_partition_900``
     - ``binner_900``
   * - core clock, setup at SS and hold at FF
     - slack >= 0
     - +118.2, +15.8 ps
     - +60.4, +6.8 ps
     - +74.2, +9.1 ps
     - +74.3, +6.6 ps
   * - flat timing across both levels, functional mode
     - slack >= 0
     -
     - +60.4 ps setup, +9.9 ps hold
     -
     - +55.9 ps setup, +1.2 ps hold
   * - clock phase window (hold at FF)
     - 38 ps late, 39 ps early
     -
     - 58.6, 97.8 ps
     -
     - 60.3, 48.6 ps (held by the constraints)
   * - power on the workload, static drop
     - 170 mW and 15.18 mW at 900 MHz; 1.0% and 2.0%, 3% in all
     - 34.30 mW, 0.589%
     - 280.28 mW, 1.575% (2.164% in all)
     - 15.13 mW, 0.344%
     - 127.42 mW, 0.696% (1.040% in all)
   * - hold cells, cell area (grade's bars)
     - 1,500 and 13,000; 3,180 and 1,850 um2
     - 3,194.7 um2
     - 1,843.5 um2
     - 306; 3,149.8 um2
     - 450, 2,898 in the block; 1,810.6 um2
   * - RVT share, SLVT
     - at least 30%, none
     - 94.7%, none
     - 75.6%, none
     - 91.2%, none
     - 74.9%, none
   * - function
     - the bench and its goals
     - 2,295 cycles against 2,298, 0 idle, turnaround 10; mutants 28 of 30, 20 of 20
     - the same; mutants 27 of 30, 20 of 20
     - the same; mutants 28 of 30, 20 of 20
     - the same; mutants 27 of 30, 20 of 20
   * - DRC, LVS, routing, equivalence, scan shift
     - clean, proved, 10 ns
     - clean, proved, met
     - clean, proved, met
     - clean, proved, met
     - clean, proved, met

The SRAMs have typical-only views that bill every clock edge at 1.345 pJ,
so their timing at SS and FF, the power, the drop and the hold cells on
SRAM inputs are estimates.

Against releases 1.1 and 1.4
----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.1 (850 MHz)
     - release 1.5 (850 MHz)
     - release 1.4 (900 MHz)
     - release 1.5 (900 MHz)
   * - setup SS: partition / top
     - +117.8 / +18.1 ps
     - +118.2 / +60.4 ps
     - +83.2 / +54.4 ps
     - +74.2 / +74.3 ps
   * - hold FF: partition / top
     - +15.9 / +9.6 ps
     - +15.8 / +6.8 ps
     - +9.0 / +4.4 ps
     - +9.1 / +6.6 ps
   * - flat hold FF
     - +9.0 ps
     - +9.9 ps
     - +4.4 ps
     - +1.2 ps
   * - hold cells: partition / top / block
     - 2,061 / not counted
     - 2,081 (flow) / not counted
     - 394 / 266 / 3,418
     - 306 / 450 / 2,898
   * - cell area: partition / top
     - 3,184.2 / 1,811.3 um2 (base top)
     - 3,194.7 / 1,843.5 um2
     - 3,112.1 / 1,759.8 um2
     - 3,149.8 / 1,810.6 um2
   * - power: a partition / the block
     - 34.32 / 280.5 mW
     - 34.30 / 280.28 mW
     - 15.02 / 126.32 mW
     - 15.13 / 127.42 mW
   * - clock phase window late / early (hold FF)
     - 38.3 / 39.9 ps
     - 58.6 / 97.8 ps
     - 46.8 / 47.1 ps
     - 60.3 / 48.6 ps

Development builds
------------------

The grade's first top met the flow's hold margin (+7.7 ps at FF) but
sign-off read -1.9 ps from ``u_axi_regs.clear_toggle`` into
``u_axi_regs.g_counter[4].full[1]``. The data paths agreed to 0.1 ps, and
the capture clock arrived 10 ps later in sign-off (368.9 against
358.9 ps); on a path launched by ``axi_clk`` nothing on the launch side
cancels that. Paths from ``axi_clk`` to ``clk`` were then repaired with
10 ps more, first by a minimum delay between the clocks, which also
reached ``scan_out[3]`` (its last flip-flop is on ``axi_clk``), took the
place of the port's own hold check there and left -8.7 ps, and then at
register endpoints only, which met sign-off with +6.6 ps.

The face of both tops was compared once, by a short script that is not
part of the project, with the routed top of release 1.1 rebuilt at commit
805d19b (DEF ``c3f5f1f9151a7382``, the sum of its manifest): the die area
and all 1,611 pin entries (names, shapes, layers, positions and order,
supply pins included) are identical for the 850 MHz top and for the grade.
The grade's sign-off compares its face with the 850 MHz top of the same
build (``frozen``).

Sums
----

The release run's layouts equal the development build's, which the
recording runs read. Sums are the first 16 hex digits of SHA-256.

.. list-table::
   :header-rows: 1

   * - Level
     - synthesis
     - routed DEF
     - routed netlist
   * - ``binner_partition``
     - ``fe40c1e7d77df4a3``
     - ``39142d951de9116c``
     - ``f82855cfdf0aa730``
   * - ``binner``
     - ``b1f812a9c102ee67``
     - ``d0ca431add933933``
     - ``40279d81c7850e75``
   * - ``binner_partition_900``
     - ``c09d388bbf2d4bcd``
     - ``dfaac04dfdf53d57``
     - ``d53319a616e66506``
   * - ``binner_900``
     - ``f4c1751188810762``
     - ``5434fe719be71707``
     - ``f888e21591628e0f``

The partitions, the grade's top and both syntheses of the tops are those of
the release run on 9e1912b. The 850 MHz top's DEF and netlist are those of
its lane on 8f6438c, equal to the development build's. The grade's top,
laid out again on 8f6438c, came out with the same DEF sum, so its sign-off
run, checks and hand-off on 9e1912b stand for the release commit.

Known weaknesses and what was not checked
-----------------------------------------

- The grade's flat hold at FF is +1.2 ps (``scan_in[0]`` into an AXI
  counter's scan input), against +4.4 ps in release 1.4, while the
  sign-off's own reading of the top, through the partitions' views, is
  +6.6 ps.
- The flow reads the ``clk`` tree's late leaves some 10 ps earlier at FF
  than sign-off. The crossings carry margin for it; the cause was not
  traced.
- The grade's mean insertion at FF rose by 82.0 ps at the top's flip-flops
  against release 1.4, not traced; the window and the slack hold.
- The face of release 1.1 was compared with both tops once, by a script
  outside the project, on a rebuild of release 1.1 at 805d19b. make signoff
  compares the grade's face with the 850 MHz top only.
- Mutants 11 or 12 and 27 survive at the partitions, 7, 15 and 27 at the
  tops, as before.
- The new tests' first cycles are driven on falling clock edges, because
  the two simulators sample a signal set just after a rising edge at
  different edges. The bench's seam count misses stalls on streams with
  gaps, where it would count a seam whose issue cycles are off (stricter,
  not weaker).
- ``.ci/run`` was not run on a fresh clone of the release commit in this
  session. ``make ci`` passed 12 of 12 in the development checkout of
  9e1912b beside the release run, so its time is not an idle figure.
- The release run is one ``make signoff`` on 9e1912b and the 850 MHz top's
  lane (layout, sign-off, own checks and hand-off) on 8f6438c, not one
  run start to finish on 8f6438c.
- The exit report (``make exit-report``, ``make exit-report-grade``) was not
  written again from release 1.5's build; it still gives releases 1.0 and
  1.4.
