Release 1.1
===========

Release 1.1 is release 1.0 plus the counter clear, added by the ECO of
``runs/eco-counter-clear.rst``. Its release commit is eb61b4a (labelled
``v1.1`` where the tag exists; the commit names the release). A clean checkout of that commit, with ``build`` linked to an
empty folder, ran ``make signoff`` with ``SIGNOFF_CORES=12``. That rebuilt
the partition and the base top from RTL, made the change on the routed base
top, ran the sign-off command on the partition and then on the base top and
the change side by side (the change with ``--release``), and then the
project's own checks of both tops. ``make handoff-eco`` then ran in the same
checkout.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Step of ``make signoff``
     - Verdict
     - Wall time
   * - ``final-partition``
     - partition from RTL to GDS and views
     - 23:59 to 00:02
   * - ``signoff-partition`` (12 jobs)
     - SIGNOFF PASS binner_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     - 00:02 to 00:25
   * - ``final-top``, ``final-eco``
     - base top from RTL to GDS; the change on it
     - 00:25 to 00:32
   * - ``signoff-tops``, ``binner`` (6 jobs)
     - SIGNOFF PASS binner: 30 passed; not applicable: frozen, antenna, rebuilt, faults
     - 00:33 to 01:55
   * - ``signoff-tops``, ``binner-eco1 --release`` (6 jobs)
     - SIGNOFF PASS binner-eco1: 31 passed; not applicable: antenna, rebuilt, faults
     - 00:33 to 02:29, drc the last check at 6,987 s
   * - ``checks-final`` (base top)
     - 15 passed, 0 failed
     - 02:29 to 02:45
   * - ``checks-eco`` (changed top)
     - 15 passed, 0 failed; then the release 1.0 bench on the changed netlists (12 of 12), its bad input caught, and ``clear_carry_long`` passed
     - 02:45 to 03:17

The whole ``make signoff`` took 3 hours 18 minutes and ended with ``7 passed,
0 failed``. For the first 70 minutes a
measurement of CI ran beside it on the same machine, at eight jobs.

The checks of ``binner-eco1``, times left out::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  crossings    2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  placement    4 of 4 items passed
   PASS  frozen       5 of 5 items passed
   PASS  lvs          7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   PASS  power        4 of 4 items passed
   PASS  macros       7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        6 of 6 items passed
           note: cells_added = 46, with no bound
           note: nets_rerouted = 1953, with no bound
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed
   figures: bench_binning_cycles=2295 bench_binning_bound_cycles=2298
   bench_replay_idle_cycles=0 bench_turnaround_cycles=10 synth_cells=7654
   die_area_um2=1.6074e+05 core_area_um2=1.6074e+05 cell_area_um2=1816.1
   wire_length_um=1.7788e+05 power_mw=280.51 period_ns=1.176
   setup_slack_ns=0.018084 hold_slack_ns=0.009604 timed_endpoints=13254
   exceptions=2 excepted_endpoints=0 binning_excess_cycles=-3
   SIGNOFF PASS binner-eco1: 31 passed; not applicable: antenna, rebuilt, faults

The goals held ``cells_moved`` and ``cells_resized`` at 0. The mutant check
caught 27 of 30 (survivors 7, 15 and 27, as in ``runs/mutants.rst``) and 20
of 20 control mutants. The base top's mutant check caught 27 of 30 and 19
of 20. Its survivor in the control draw was mutant 98, which the release 1.0
bench catches only from some start states (``runs/mutants.rst``).

The clean checkout's base top came out with the DEF and netlists of release
1.0's manifest (``3fb060fc9d052be0``, ``e2df81589892ebeb``; partition
``fc65e4fffb0a5d32``, ``1925a2e262519cd0``), and its changed top with the
DEF and netlist ``c3f5f1f9151a7382`` and ``0d4ba75b0dff6346``, the same as
the build of the working tree in which the change was developed.

An earlier release run, on commit 65c39ae, passed at ``binner_partition``
and ``binner`` and failed at ``binner-eco1`` on the record check alone::

   FAIL  record       17 of 18 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): binning_excess_cycles

The change's rows in ``runs/signoff.csv`` had been written by runs with
``--only`` and ``--record``, none of which ran the goals check that computes
that figure. Commit eb61b4a records it (-3).

Hand-off manifest
-----------------

``make handoff-eco`` built and checked every view of release 1.1 in the
clean checkout of eb61b4a, after its ``make signoff``, in 138 s. Every check
passed and every check failed on its bad input, and the committed
stand-alone constraints came out unchanged. The sums are those of the same
target on the development build, the GDS included.
``build/eco/counter_clear/handoff/MANIFEST`` lists
these files with their SHA-256 sums, cut to 16 digits::

   9f9c81dfb8ee6e74  ./binner/binner.func.FF.sdc
   9b7521023bcab553  ./binner/binner.func.SS.sdc
   98d71617ebd5dbec  ./binner/binner.func.TT.sdc
   3d8f99da7fe60a8a  ./binner/binner.lef
   0b5dc35a7c30cf12  ./binner/binner.shift.FF.sdc
   3c7667810044ab83  ./binner/binner.shift.SS.sdc
   f26dbe0a798efc49  ./binner/binner.shift.TT.sdc
   b2a3ee2de1b17a96  ./binner/binner_FF.lib
   b91a88550945d04a  ./binner/binner_FF.spef
   79e5c61da5f87df3  ./binner/binner_SS.lib
   13259fe51d4908e3  ./binner/binner_SS.spef
   115c0846ae30636a  ./binner/binner_TT.lib
   a3d41f6650e555f8  ./binner/binner_TT.spef
   742f748e3fa4b487  ./binner/binner_shift_FF.lib
   6e60c551041f385b  ./binner/binner_shift_SS.lib
   16b30d4e88195a80  ./binner/binner_shift_TT.lib
   2244029a913c0958  ./binner/checks.txt
   c3f5f1f9151a7382  ./binner/final.def
   3714d821d13a060d  ./binner/final.gds
   0d4ba75b0dff6346  ./binner/final.v
   88af4aa25cd52acb  ./binner_partition/binner_partition.lef
   cdc9505ffb58459b  ./binner_partition/binner_partition_FF.lib
   659765e16ffecee4  ./binner_partition/binner_partition_FF.spef
   28839853917eac29  ./binner_partition/binner_partition_SS.lib
   305b593cd93dbe23  ./binner_partition/binner_partition_SS.spef
   deb966acd125fc55  ./binner_partition/binner_partition_TT.lib
   c192a9ca4a13786a  ./binner_partition/binner_partition_TT.spef
   fc65e4fffb0a5d32  ./binner_partition/final.def
   c67a72ef4a6fb42d  ./binner_partition/final.gds
   1925a2e262519cd0  ./binner_partition/final.v

The partition's views are those of release 1.0. ``make handoff`` still
builds and checks the release 1.0 views with the same rules: from the same
working tree its timing models, stand-alone constraints, DEF and netlist
came out with release 1.0's sums, and its top GDS, copied with the dates
cleared, as ``bb0e95403ff00dc4``.

Project checks on the changed top
---------------------------------

The step ``checks-eco`` of the release run (the netlists above, with the
parasitics of that run's sign-off of ``binner-eco1``) passed all fifteen of
the checks that release 1.0 runs, and the three of the change:

- scan shift through all 36 chains of the changed netlists (chain 0 621
  flip-flops and 621 inversions, chain 3 78 and 78), and on a bad netlist
- four-state reset of the patched RTL, and on a bad RTL
- Vt mix: the changed top 13,687 cells, RVT 73.7%, no SLVT
- static drop: 1.576% at the top and 0.639% in the partition, 2.216% in all
- flat timing over both levels: func setup +68.2 ps (slow), hold +9.0 ps
  (fast); shift setup +6,169.8 ps, hold +9.6 ps
- clock skew at the top: ``clk`` 85.7 ps (slow), ``axi_clk`` 71.2 ps
- the floorplan checks of both levels
- the release 1.0 testbench, unchanged, twelve of twelve runs on the changed
  netlists at gate level, and failing on a copy with a counter bit tied low
- ``clear_carry_long`` (the carry out of byte 1) on the changed netlists at
  gate level

The step ``checks-final`` gave the base top release 1.0's figures (flat
setup +72.3 ps, hold +9.0 ps).

Against release 1.0, the router's moves of neighbouring wires cost the
slowest paths between the clocks some setup at the slow corner: ``axi_clk``
to ``clk`` went from +72.6 to +68.2 ps and ``clk`` to ``axi_clk`` from
+472.0 to +421.5 ps, flat over both levels. Hold between the clocks, which
sets the phase limits, did not fall.

After the release
-----------------

The release 1.1 bench compiled for 14 minutes, three times over in the
function checks, and CI took 46 minutes. Commit c4f0015 runs each test of
the patched bench in a process of its own, with the same runs and the same
printed lines (``runs/eco-counter-clear.rst``, section What failed on the
way). The sign-off command's lock, design, bench, coverage, gate-level and
mutant checks of ``binner-eco1`` and ``clear_carry_long`` on the changed
netlists passed with it on the development build, whose DEF and netlists
are the release's. On commit 3ddf9e1, ``signoff run
signoff/binner_eco1.toml --release -j 14`` on that build then ended in
``SIGNOFF PASS binner-eco1: 31 passed; not applicable: antenna, rebuilt,
faults`` with the same figures, in 2,023 s, drc the last check. The full
``make signoff`` from a clean checkout has not been repeated on these
commits.

Not checked
-----------

The release ran on one machine. The abstract was read by the open timer and
checked against the routed top, but no router used it at chip level. The
SRAMs' timing, power and drop rest on typical-only views and are estimates.
The sign-off command's design rule check ran on 331 of the top's 1,653
windows, as it draws them.
