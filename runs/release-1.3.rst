Release 1.3
===========

Release 1.3 is release 1.2, the 900 MHz grade, with a clock gate in front
of every SRAM clock pin of the partition, so that each SRAM is clocked only
in the cycles in which it is enabled: one gate for each record macro and one
for each port of each mask macro, ten a partition and 80 in the block, each
enabled by the access enable that the macro already sees and with its test
enable on ``scan_en``. The change is the patch
``grade/sram_clock_gating/rtl.patch``, applied in the grade's copy of the
sources after the counter clear patches. The layout swaps each SRAM gate to
``ICGx8DC_ASAP7_75t_R``, places it beside its pin and feeds it from the
register tree where release 1.2's SRAM buffers stood. Both levels were
built again from synthesis under the grade's constraints, floorplan, frozen
face and locked limits, which are unchanged; the power goals of the grade's
two configurations (20 mW and 170 mW) are new. The power account that set
them is ``power-start.rst``, and the runs that decided the layout are in
``sram-gating-route.rst``.

Its release commit is ebe0e9a. Every step below ran on a clean checkout of
that commit, with ``build`` linked to an empty folder, from one command.

Verdicts
--------

``make signoff RELEASE=1.3 SIGNOFF_CORES=14`` started at 12:59:54 UTC and
ended at 14:12:37 UTC with ``8 passed, 0 failed``, 4,363 s of wall time.
It rebuilt release 1.1's partition, top and the change on it (the start of
the grade's frozen face) by 13:06:42, the grade's partition from synthesis
to its views by 13:08:31 and its top by about 13:10:40, then ran the grade's
two sign-off runs one after the other (12.5 and 33 min), the project's own
checks (14 min) and the hand-off (2.5 min). The last lines of the two
sign-off runs::

   SIGNOFF PASS binner_partition_900: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS binner_900: 31 passed; not applicable: antenna, rebuilt, faults

``binner_900`` ran with ``--release``, with nothing open, and both runs
compared ``runs/signoff.csv`` (``record`` 18 of 18 and 19 of 19 items
passed). The recipe's ``tail -1`` over the two logs failed with "option
used in invalid context", so the verdicts were read from
``build/logs/signoff-partition-900.log`` and
``build/logs/signoff-top-900.log``; the step's status comes from the two
runs and was not affected. A later commit writes ``tail -n 1``.

``checks-final-900`` ended ``17 passed, 0 failed``: scan shift through
all 36 chains and the bad scan input caught, four-state reset and its bad
input, the Vt mix and its bad input, the IR sum (0.369% + 0.698% = 1.066%)
and its bad inputs, flat timing of both levels in both modes (+62.9 ps setup
at SS, +10.7 ps hold at FF in the functional mode, no port path failing) and
its bad input, clock skew and its bad input, the floorplan checks of both
levels, and the SRAM clock check on all twelve sign-off bench runs, which
failed as it should on the copy with a gate's test enable tied high.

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
     - setup +75.6 ps (SS), hold +16.2 ps (FF)
     - setup +62.9 ps (SS), hold +10.7 ps (FF)
   * - AXI clock, 2.222 ns
     - slack >= 0
     -
     - met within the setup and hold above
   * - clock phase window
     - ``axi_clk`` 38 ps late and 39 ps early at the pins
     -
     - held by the constraints; measured without it: 82.8 ps late (hold from ``clk`` to ``axi_clk`` at FF) and 70.7 ps early (hold from ``axi_clk`` to ``clk`` at FF)
   * - power on the workload (goal)
     - 20 mW and 170 mW
     - 15.18 mW
     - 127.63 mW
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
     - 0.369%
     - 0.698%; 1.066% with the partition's
   * - RVT share, SLVT
     - at least 30%, none
     - 87.4%, none
     - 70.6%, none
   * - function
     - the bench passes; binning, replay and turnaround goals
     - 2,295 cycles against 2,298, 0 idle, turnaround 10; mutants 28 of 30 and 20 of 20
     - the same; mutants 27 of 30 and 20 of 20
   * - DRC, LVS, routing, equivalence
     - clean, proved
     - 0, clean, 0, proved
     - 0, clean, 0, proved

The figures equal those of the recording runs on the development build
(rows P12 and T15 of the run table). The power, the drop and the SRAMs'
timing rest on the kit's typical-only SRAM views and are estimates; the
saving rests on those views' billing of every clock edge at 1.345 pJ,
whatever the enables.

Release 1.2 against release 1.3
-------------------------------

Release 1.2's figures are those of its release record.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - power a partition: SRAM clock pins / stated SRAM power / other SRAM pins
     - 24.191 / 7.420 / 0.030 mW
     - 3.180 / 7.420 / 0.031 mW
   * - power a partition: clock tree and gates / other sequential / combinational / leakage
     - 0.915 / 2.093 / 0.826 / 0.779 mW
     - 0.830 / 2.088 / 0.848 / 0.780 mW
   * - power a partition, total
     - 36.254 mW (51.8 mA)
     - 15.177 mW (21.7 mA)
   * - power of the block: top's own cells / eight partitions / total
     - 6.294 / 290.031 / 296.326 mW
     - 6.212 / 121.416 / 127.627 mW
   * - current of the block at 0.7 V
     - 423.3 mA
     - 182.3 mA
   * - static drop: partition / top / sum
     - 0.622% / 1.665% / 2.287%
     - 0.369% / 0.698% / 1.066%
   * - setup, SS: partition / top
     - +71.0 / +52.0 ps
     - +75.6 / +62.9 ps
   * - setup, FF: partition / top
     - +206.2 / +322.4 ps
     - +229.6 / +366.8 ps
   * - hold, SS: partition / top
     - +39.5 / +42.4 ps
     - +36.9 / +32.9 ps
   * - hold, FF: partition / top
     - +15.8 / +14.4 ps
     - +16.2 / +10.7 ps
   * - flat timing, functional mode: setup SS / hold FF
     - +52.0 / +6.4 ps
     - +62.9 / +10.7 ps
   * - clock phase window (limit, then measured)
     - 38 ps late, 39 early; 69.3 and 84.3 ps
     - 38 ps late, 39 early; 82.8 and 70.7 ps
   * - cells, routed: partition / top
     - 21,100 / 14,870
     - 21,422 / 13,158
   * - clock gates: partition / top
     - 17 ICGx1 / 0
     - 17 ICGx1 and 10 ICGx8DC / 0
   * - hold cells: partition / top
     - 2,694 / 1,508
     - 2,844 / 685
   * - LVT share: partition / top
     - 9.8% / 33.5%
     - 12.6% / 29.4%
   * - ``clk`` insertion at SS, mean: top's / partitions' flip-flops / SRAM clock pins
     - 484.6 / 502.3 / 537.2 ps
     - 465.8 / 495.4 / 520.9 ps
   * - ``axi_clk`` insertion at SS, mean
     - 478.8 ps
     - 456.4 ps

Power by group and the duties come from ``checks/power_account.py`` on the
two sign-off runs of this release run; release 1.2's are those of
``power-start.rst``. The edges that each gated SRAM clock pin takes per
edge of ``clk`` equal the duty of its enable: 15.91% for each mask read
port, 7.00, 11.32, 5.09 and 2.60% for the four mask write ports, 22.57 and
19.24% for the two record macros. The SRAM clock energy fell to 13.1% of
release 1.2's, and the partition came to 15.177 mW against the 15.280 mW
that the start record expected from those duties; the ten gates take
25.8 uW by the sign-off's power report. Insertion delays and the window
are from ``make clock-insertion-900`` on this run's sign-off netlists and
parasitics (integration notes, section Release 1.3). Hold cells by class
are in ``hold-buffers.rst``; the SRAM pins' arrival against their
registers is in ``sram-gating-route.rst``, and
``build/grade_900/partition/reports/views_sram_clocks_SS.rpt`` of this run
gives the same figures.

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
     - ``040106e22ced7617``
     - ``f941062a66a25e25``
     -
   * - the grade's top (``build/grade_900/top``)
     - ``9b799bdbcc504d3e``
     - ``5db5b6af9aaf8a52``
     -

The syntheses of the grade are ``72ca97ade03644f5`` for the partition and
``528fca4cbb476075`` for the top; the top's synthesis is release 1.2's,
since its sources and scripts are unchanged. The development build that the
recording runs judged was lost with its machine before its sums were
compared; its figures (cells, hold cells, slack, power, drop, mutants) are
the same.

Hand-off manifest
-----------------

``make handoff-900`` built and checked every view of release 1.3 in the
clean checkout: every check passed (67 lines of ``checks.txt``), every
check failed on its bad input, and the committed stand-alone constraints in
``constraints/handoff/grade_900`` came out unchanged (``git status``
clean after the run). ``build/grade_900/handoff/MANIFEST`` lists these
files with their SHA-256 sums, cut to 16 digits::

   cd71f648b5d18ec6  ./binner/binner.func.FF.sdc
   b3526bf4136472ab  ./binner/binner.func.SS.sdc
   6270777c27631171  ./binner/binner.func.TT.sdc
   fe53a2d916a93db1  ./binner/binner.lef
   f251123dece6bc7f  ./binner/binner.shift.FF.sdc
   b1931d2db6331905  ./binner/binner.shift.SS.sdc
   7b48b273625448bc  ./binner/binner.shift.TT.sdc
   1b10a510f49bc2c0  ./binner/binner_FF.lib
   21fd1aa0312d3112  ./binner/binner_FF.spef
   9c0063531caa1c6d  ./binner/binner_SS.lib
   a7aa8bc670bf6eb1  ./binner/binner_SS.spef
   5a485116c1ce5512  ./binner/binner_TT.lib
   78a049f9c6fd6c6b  ./binner/binner_TT.spef
   d4afca06e2d5ffb0  ./binner/binner_shift_FF.lib
   090084307fd684a5  ./binner/binner_shift_SS.lib
   fa22a9e674054463  ./binner/binner_shift_TT.lib
   b8822667673cc768  ./binner/checks.txt
   9b799bdbcc504d3e  ./binner/final.def
   a2195d42af84414c  ./binner/final.gds
   5db5b6af9aaf8a52  ./binner/final.v
   88af4aa25cd52acb  ./binner_partition/binner_partition.lef
   946c29b9489a0715  ./binner_partition/binner_partition_FF.lib
   224c2565ff3ffe73  ./binner_partition/binner_partition_FF.spef
   f1c2eef42abc8f91  ./binner_partition/binner_partition_SS.lib
   ab30a003a5f75d4b  ./binner_partition/binner_partition_SS.spef
   a301b15a11ee9875  ./binner_partition/binner_partition_TT.lib
   d9dc95d3702ac597  ./binner_partition/binner_partition_TT.spef
   040106e22ced7617  ./binner_partition/final.def
   bd61a33d098c11d2  ./binner_partition/final.gds
   f941062a66a25e25  ./binner_partition/final.v

The partition's abstract is release 1.1's byte for byte
(``88af4aa25cd52acb``). The top's three parasitics files differ only in
the last digit of some values.

Where each configuration ran
----------------------------

This run signed off the two configurations of release 1.3 only. Releases
1.0 and 1.1 were rebuilt with their manifests' DEF and netlists, because
the grade's frozen face starts from them, but ``binner_partition``,
``binner`` and ``binner-eco1`` were not signed off again; their last
sign-off runs are release 1.1's (``release-1.1.rst``), whose layouts these
sums equal. Release 1.2 is built from its own commit, c307360, with
``make signoff RELEASE=1.2``.

Known weaknesses and what was not checked
-----------------------------------------

- The hold cells at SRAM inputs are 1,696 against release 1.2's 1,630, so
  the plan's bar that they must not grow is missed by 66 cells (4%), and the
  partition holds 150 hold cells more in all; the input port classes took
  232 more. Neither growth was traced beyond its classes.
- Mask macro 2's pins lost about 30 ps of lag against their registers at SS
  and 12 ps at FF, because release 1.2's 152 ps slew on them is gone; the
  other pins keep release 1.2's range.
- Withdrawn in release 1.4: this record said that the ready's budget of
  650 ps outside the partition could return to 600 ps once the views were
  written without the router's timing aim. It cannot: the ready reaches the
  partition from a top input port through one port buffer, so its hold is
  repaired at the top, and two HB1xp67 delay cells on a ready at 600 ps
  would leave the flat setup check short, by about 45 ps by estimate. The
  budget stays at 650 ps.
- Mutant 11 of the partition (``scan_en`` inverted at the test enable of
  a mask read gate) survives the sign-off's bench, because it changes
  nothing at the ports; only the project's SRAM clock check catches it.
  Mutant 27 (replay idle) survives as in release 1.2.
- The power saving is an estimate that rests on the kit's SRAM views; the
  activity comes from a run without cell delays.
- CI's time was measured on an idle machine on later commits (README,
  section Continuous integration). Commit a32078b then moved the
  partition's function run (lock, design and bench of release 1.0's locked
  partition) out of CI into ``make signoff RELEASE=1.3`` as
  ``function-partition``, so the release run of ebe0e9a did not run that
  step; it ran in CI on b59e5cb and by hand on a32078b, with the bench
  passing both times.
