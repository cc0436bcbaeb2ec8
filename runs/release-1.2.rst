Release 1.2
===========

Release 1.2 is the 900 MHz speed grade of release 1.1, for a faster part of
the same chip: release 1.1's function with ``clk`` at 1.111 ns and
``axi_clk`` at 2.222 ns, as a drop-in replacement. The modules, views and
cells keep the names ``binner`` and ``binner_partition``. The grade is told
apart by its sign-off configurations (``signoff/binner_partition_900.toml``
and ``signoff/binner_900.toml``), its constraints (the files named with
``_900`` in ``constraints/``), its build folder (``build/grade_900``, made
by any target with ``-900`` appended) and its hand-off folder
(``build/grade_900/handoff``, ``make handoff-900``). Releases 1.0 and 1.1
still build and sign off from the release 1.2 checkout.

The released layouts were first timed again at the grade's clocks
(``runs/grade-900-start.rst``). The only failing class was the raster
link's ready into each partition, -46.6 ps at the top as the partitions'
timing views give it. The paths from ``axi_clk`` to ``clk`` kept +3.2 ps,
which would narrow the published clock phase window from 38 ps to 3 ps, and
the AXI read decode, which the architecture expected to bind, kept
+210.5 ps. Both levels were therefore built again from synthesis
(``runs/grade-900-route.rst``). The partition was built with the ready's
budget derived again from the top (650 ps outside), which rebuilt the
link's free count and took the ready's setup arc in the slow view from 318
to 390 ps down to 176 to 215 ps. The top was built from release 1.1's
sources at the grade's clocks, with release 1.1's clock phase window
written into the uncertainty between the clocks, so that sign-off holds all
four crossings to it. It also has a hold margin of 16 ps, because the
grade's partitions move the mean clock arrival from which flat timing
counts the top's input budgets. The RTL is unchanged, and the grade has no
patch of its own. The sign-off's ``[frozen]`` tables hold the top's
outline, ports, pins and pin order to release 1.1's routed top, and the
partition's to the released partition. The bump points are release 1.1's.
The grade's own checks, its hand-off and its section of the exit report
(``make exit-report-grade``) complete the release.

Its release commit is c307360. The build below was made from a clean
checkout of commit b3ed2eb, with ``build`` linked to an empty folder.
c307360 differs from b3ed2eb only in the order of the two grade sign-off
runs in ``make signoff`` and in documents and run records (``git diff
--stat b3ed2eb c307360``: ``Makefile``, ``README.rst``,
``checks/exit_report.py``, ``doc/integration.rst``, ``runs/README.rst``,
``runs/grade-900-route.rst``), so every stage's inputs are the same.

Verdicts
--------

``make signoff RELEASE=1.2 SIGNOFF_CORES=14`` on b3ed2eb rebuilt release
1.1's partition and top and the change on it (the start of the grade's
frozen face), then the grade's partition and top from RTL, and ran the grade's
two sign-off runs side by side. The top's run could not find the report of
the partition's, which it needs for the partitions' power and for the check
``levels``, and its ``power`` and ``ir`` checks ended in error at 616 s::

   ERROR power        0 of 1 items passed, 616 s
           error run: macro.report: there is no file build/signoff/binner_partition_900/report.json

That run was stopped, as was ``make signoff`` once the partition's run had
ended. Commit c307360 runs the partition's sign-off before the top's. In the
same checkout, updated to c307360, the remaining steps of ``make signoff
RELEASE=1.2`` were run by hand: ``make signoff-top-900 SIGNOFF_CORES=14``
and ``make checks-final-900``; ``make handoff-900`` followed.

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
     - Wall time
   * - ``final-partition``, ``final-top``, ``final-eco`` (b3ed2eb)
     - release 1.1's partition, top and change from RTL; DEF and netlists equal to release 1.1's manifest
     - 09:03 to 09:12
   * - ``final-partition-900``, ``final-top-900`` (b3ed2eb)
     - the grade's partition and top from RTL to GDS and views
     - 09:12 to 09:17
   * - ``signoff-grade``, ``binner_partition_900`` (5 jobs, b3ed2eb)
     - SIGNOFF PASS binner_partition_900: 30 passed; not applicable: antenna, rebuilt, levels, faults
     - 09:17 to 09:45
   * - ``signoff-grade``, ``binner_900 --release`` (9 jobs, b3ed2eb)
     - stopped after ``power`` and ``ir`` ended in error (above)
     - 09:17 to 09:40
   * - ``signoff-top-900``, ``binner_900 --release`` (14 jobs, c307360)
     - SIGNOFF PASS binner_900: 31 passed; not applicable: antenna, rebuilt, faults
     - 09:45 to 10:26 (2,470 s)
   * - ``checks-final-900`` (c307360)
     - 15 passed, 0 failed: scan shift through all 36 chains (and on a bad netlist), four-state reset of release 1.1's sources, Vt mix (partition 90.2% RVT, top 66.5%, no SLVT), static drop 0.622% + 1.665% = 2.287%, flat timing func setup +52.0 ps (slow) and hold +6.4 ps (fast), shift setup +6,250.2 ps and hold +9.8 ps, clock skew, the floorplan checks of both levels, each bad input caught
     - 10:26 to 10:44 (1,052 s)
   * - ``handoff-900`` (c307360)
     - every view built and checked; every check failed on its bad input; the committed stand-alone constraints unchanged
     - 09:46 to 09:49

The checks of ``binner_partition_900``, times left out::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  frozen       4 of 4 items passed
   PASS  design       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  corners      11 of 11 items passed
   PASS  crossings    2 of 2 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  macros       11 of 11 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       10 of 10 items passed
   PASS  sdc          20 of 20 items passed
   PASS  rtl          6 of 6 items passed
   PASS  bench        15 of 15 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  coverage     3 of 3 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed
   figures: bench_binning_cycles=2295 bench_binning_bound_cycles=2298
   bench_replay_idle_cycles=0 bench_turnaround_cycles=10 synth_cells=16644
   die_area_um2=13426 core_area_um2=12926 cell_area_um2=3240
   wire_length_um=1.6199e+05 power_mw=36.254 period_ns=1.111
   setup_slack_ns=0.071045 hold_slack_ns=0.015759 timed_endpoints=20148
   exceptions=2 excepted_endpoints=0
   SIGNOFF PASS binner_partition_900: 30 passed; not applicable: antenna, rebuilt, levels, faults

The checks of ``binner_900 --release``, times left out::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    2 of 2 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  design       14 of 14 items passed
   PASS  frozen       4 of 4 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  bench        16 of 16 items passed
   PASS  rtl          6 of 6 items passed
   PASS  sdc          21 of 21 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     3 of 3 items passed
   PASS  power        4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        4 of 4 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed
   figures: bench_binning_cycles=2295 bench_binning_bound_cycles=2298
   bench_replay_idle_cycles=0 bench_turnaround_cycles=10 synth_cells=7638
   die_area_um2=1.6074e+05 core_area_um2=1.6074e+05 cell_area_um2=1898.9
   wire_length_um=1.7492e+05 power_mw=296.33 period_ns=1.111
   setup_slack_ns=0.05205 hold_slack_ns=0.0144 timed_endpoints=13254
   exceptions=2 excepted_endpoints=0 binning_excess_cycles=-3
   SIGNOFF PASS binner_900: 31 passed; not applicable: antenna, rebuilt, faults

Figures against the targets
---------------------------

The figures below are those of the release run, and equal those of the
recording runs on the development build, whose DEF and netlists are the
same. The static drop and the power rest on typical-only SRAM views and are
estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - ``binner_partition_900``
     - ``binner_900``
   * - core clock, 1.111 ns at every corner
     - slack >= 0
     - setup +71.0 ps (SS), hold +15.8 ps (FF)
     - setup +52.0 ps (SS), hold +14.4 ps (FF)
   * - AXI clock, 2.222 ns
     - slack >= 0
     -
     - met within the setup and hold above
   * - clock phase window
     - ``axi_clk`` 38 ps late and 39 ps early at the pins
     -
     - held by the constraints; measured without it: 69.3 ps late (hold from ``clk`` to ``axi_clk`` at FF) and 84.3 ps early (hold from ``axi_clk`` to ``clk`` at FF)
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
     - 0.622%
     - 1.665%; 2.287% with the partition's
   * - RVT share, SLVT
     - at least 30%, none
     - 90.2%, none
     - 66.5%, none
   * - function
     - the bench passes; binning, replay and turnaround goals
     - 2,295 cycles against 2,298, 0 idle, turnaround 10
     - the same; mutants 27 of 30 and 20 of 20
   * - DRC, LVS, routing, equivalence
     - clean, proved
     - 0, clean, 0, proved
     - 0, clean, 0, proved

.. list-table:: Release 1.1 at 850 MHz against release 1.2 at 900 MHz
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - setup, SS: partition / top
     - +117.8 / +18.1 ps
     - +71.0 / +52.0 ps
   * - setup, FF: partition / top
     - +262.9 / +333.5 ps
     - +206.2 / +322.4 ps
   * - hold, SS: partition / top
     - +40.2 / +19.5 ps
     - +39.5 / +42.4 ps
   * - hold, FF: partition / top
     - +15.9 / +9.6 ps
     - +15.8 / +14.4 ps
   * - clock phase window (limit, then measured)
     - 38 ps late, 39 early; 38.3 and 40.5 ps
     - 38 ps late, 39 early; 69.3 and 84.3 ps
   * - power on the workload
     - 280.5 mW
     - 296.3 mW
   * - static drop: partition / top
     - 0.639% / 1.576%
     - 0.622% / 1.665%
   * - cells, routed: partition / top
     - 20,569 / 13,687
     - 21,100 / 14,870
   * - hold cells: partition / top
     - 2,061 / 686
     - 2,694 / 1,508
   * - LVT share: partition / top
     - 7.0% / 26.3%
     - 9.8% / 33.5%
   * - ``clk`` insertion at SS, mean: top / partitions' flip-flops
     - 492.4 / 518.0 ps
     - 484.6 / 502.3 ps
   * - ``axi_clk`` insertion at SS, mean
     - 493.3 ps
     - 478.8 ps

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
     - ``9063834f44c97534``
     - ``283b356e139df0a3``
     - the development build that the recording runs judged
   * - the grade's top (``build/grade_900/top``)
     - ``f4024b4dadf2c663``
     - ``85accb12816395f0``
     - the development build that the recording runs judged

The syntheses of the grade (``556e81ab334be3a5`` for the partition,
``528fca4cbb476075`` for the top) are also the development build's.

Where each configuration ran
----------------------------

This run signed off the two configurations of release 1.2 only. Release 1.0
and release 1.1 were rebuilt here with their manifests' DEF and netlists,
because the grade's frozen face starts from them, but ``binner_partition``,
``binner`` and ``binner-eco1`` were not signed off again: a whole ``make
signoff`` of every configuration takes about five hours on this machine
(3 h 18 min for releases 1.0 and 1.1 in the release run of eb61b4a, about
1.5 h for the grade), more than the session had left. Their last sign-off
runs are those of release 1.1 (``runs/release-1.1.rst``: SIGNOFF PASS at all
three from a clean checkout of eb61b4a, and ``binner-eco1 --release`` again
on commit 3ddf9e1), whose layouts these sums equal.

Hand-off manifest
-----------------

``make handoff-900`` built and checked every view of release 1.2 in the
clean checkout in 156 s: every check passed (26 lines of ``checks.txt``),
every check failed on its bad input, and the committed stand-alone
constraints in ``constraints/handoff/grade_900`` came out unchanged. The
sums equal those of the same target on the development build.
``build/grade_900/handoff/MANIFEST`` lists these files with their SHA-256
sums, cut to 16 digits::

   48dba834805fa650  ./binner/binner.func.FF.sdc
   3767626d4f6bdd37  ./binner/binner.func.SS.sdc
   365a65907978a0f4  ./binner/binner.func.TT.sdc
   bdb80196e3dbb3bc  ./binner/binner.lef
   265e924779d4d9da  ./binner/binner.shift.FF.sdc
   a5c3ebd5e6aad440  ./binner/binner.shift.SS.sdc
   c7a5bdc006b88a8f  ./binner/binner.shift.TT.sdc
   0c7f9cb05e9e7fb8  ./binner/binner_FF.lib
   443fc541789717e6  ./binner/binner_FF.spef
   e44ee4277d1a3cb9  ./binner/binner_SS.lib
   443fc541789717e6  ./binner/binner_SS.spef
   75ccc7960fdf84b6  ./binner/binner_TT.lib
   443fc541789717e6  ./binner/binner_TT.spef
   a7dc5a397e7271e4  ./binner/binner_shift_FF.lib
   b59bd006c5beae06  ./binner/binner_shift_SS.lib
   266fad4cfb399070  ./binner/binner_shift_TT.lib
   64293613c604114b  ./binner/checks.txt
   f4024b4dadf2c663  ./binner/final.def
   46cade48c93dcd07  ./binner/final.gds
   85accb12816395f0  ./binner/final.v
   88af4aa25cd52acb  ./binner_partition/binner_partition.lef
   684655b74efb6db3  ./binner_partition/binner_partition_FF.lib
   2faa32e2f51441db  ./binner_partition/binner_partition_FF.spef
   3dc600d461b176fc  ./binner_partition/binner_partition_SS.lib
   225d3932d2ed76ce  ./binner_partition/binner_partition_SS.spef
   d4481e9a0e6589f6  ./binner_partition/binner_partition_TT.lib
   b794c25182f0af73  ./binner_partition/binner_partition_TT.spef
   9063834f44c97534  ./binner_partition/final.def
   3cc6bb148612d9c6  ./binner_partition/final.gds
   283b356e139df0a3  ./binner_partition/final.v

The top's three parasitics files came out byte for byte the same; the kit
has one set of RC rules for every corner, and release 1.1's three files
differed only in the last digit of some values. The partition's abstract is release 1.1's, byte for
byte (``88af4aa25cd52acb``), because its outline, pins and obstructions are
drawn by the same scripts.

Known weaknesses and what was not checked
-----------------------------------------

The partition's timing view gives the ready's setup arc about 50 ps above
the partition's own timing of the same paths. The cause was not traced, and
the grade's budget for the ready carries it instead. The window of the
partition's ready to hold (the minimum of its budget) was tried at -30 ps
and dropped, since the flow then left hold misses after the tree.

The faster grade took more hold cells (2,694 a partition against 2,061, and
1,508 at the top against 686, with 16 ps of the top's margin being for flat
timing's reference, ``runs/grade-900-route.rst``) and more LVT (9.8% and
33.5% against 7.0% and 26.3%).

The release run moved from b3ed2eb to c307360 after the fix of the order
of the two grade sign-off runs (Verdicts), so ``make signoff RELEASE=1.2``
was not run start to finish on c307360. CI's time with the grade's steps
was measured only with a sign-off run beside it.
