Release 1.1
===========

Release 1.1 is release 1.0 plus the counter clear: ``COMMAND`` bit 8
(``CLEAR``, with write strobe 1) loads every counter, its byte-carry flags
and the coverage sum with 0 (interface document, section Counter clear). It
was added the way a hard block takes a late change, by a scripted ECO on the
routed database of the release 1.0 top, with the partitions untouched. Its
release commit is eb61b4a (labelled ``v1.1`` where the tag exists; the
commit names the release).

The RTL, testbench and reference model stay at release 1.0 in ``rtl/``,
``tb/`` and ``model/``. The change is the set of patches in
``eco/counter_clear``, which ``make eco-src`` applies to a copy in the build
folder, and the layout stage in ``flow/eco`` (method, reset pins and figures
in ``runs/eco-counter-clear.rst``). ``make final-eco`` makes the change from
the base top that ``make final-top`` builds, ``make handoff-eco`` writes the
release 1.1 views into ``build/eco/counter_clear/handoff``, and
``signoff/binner_eco1.toml`` (``binner-eco1``) signs it off against the same
locked limits and bump points.

The release closed the following work:

* the counter clear as patches of the frozen RTL, bench and model, with its
  rules in the interface document and design review rows E1 to E5, the
  reference model's clear rule, eight new bench runs and
  ``stale_count_reset``, which catches mutant 98 from any start state
* the scripted ECO stage (``flow/eco``), which finds every object by the
  patched RTL's register names, and its sign-off configuration with a
  ``[frozen]`` table against the base database
* the release 1.0 hand-off's gaps: timing models of the shift mode, antenna
  figures on the abstract's signal pins, one SPEF set named by corner, a GDS
  copied with its dates cleared so that equal layouts give equal files, and
  the partition's utilization given by the floorplan's own count

A clean checkout of eb61b4a, with ``build`` linked to an empty folder, ran
``make signoff`` with ``SIGNOFF_CORES=12``. That rebuilt the partition and
the base top from RTL, made the change on the routed base top, ran the
sign-off command on the partition and then on the base top and the change
side by side (the change with ``--release``), and then the project's own
checks of both tops. ``make handoff-eco`` then ran in the same checkout.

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
caught 27 of 30 and 20 of 20 control mutants. Its survivors 7, 15 and 27
are release 1.0's top 7, 15 and 26 under the numbers of this draw
(``runs/mutants.rst``). The base top's mutant check caught 27 of 30 and 19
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

Figures against the targets
---------------------------

The figures below come from the release run's sign-off of ``binner-eco1``.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.1 top (``binner-eco1``)
   * - core clock, 1.176 ns at every corner
     - slack >= 0
     - setup +18.1 ps (SS), hold +9.6 ps (FF)
   * - AXI clock, 2.352 ns, and the phase limits of release 1.0
     - ``axi_clk`` 38 ps late, 39 ps early
     - held: worst hold between the clocks 38.3 ps and 40.5 ps (FF), on release 1.0's paths; the new ones hold at least 50.8 ps
   * - scan shift
     - 10 ns
     - met in shift mode at every corner; chains 0 and 3 one flip-flop longer, no chain mixing the clocks
   * - frozen base
     - no base cell moved; ports, pins, pin order and outline kept
     - 0 cells moved, 0 removed, 0 resized; 46 added, 1,953 nets rerouted
   * - equivalence with the patched synthesis
     - proved
     - proved, register by register
   * - static IR drop
     - 2.0% at the top, 3% in all
     - 1.576%; with the partition's 0.64%, 2.22%
   * - DRC, LVS, routing
     - no violation
     - 0, clean, 0
   * - release 1.0 testbench on the changed netlists
     - every run passes
     - 12 of 12 at gate level (``make check-eco-release-bench``)

.. list-table:: The change against the release 1.0 top
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - cells (taps and fillers aside)
     - 13,641
     - 13,687 (46 added: 9 of command logic, 2 for clear, 31 reset gates, 2 flip-flops, 2 hold cells)
   * - nets rerouted
     -
     - 1,953 (97 by the script, the rest neighbours that the router moved)
   * - setup slack, SS / FF
     - +18.6 / +333.7 ps
     - +18.1 / +333.5 ps
   * - hold slack, SS / FF
     - +19.0 / +9.0 ps
     - +19.5 / +9.6 ps
   * - power on the workload
     - 280.50 mW
     - 280.51 mW
   * - static drop at the top
     - 1.576%
     - 1.576%
   * - DRC violations
     - 0
     - 0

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

Known weaknesses and what was not checked
-----------------------------------------

The router moved 1,856 neighbouring nets to route the change's 97, which
cost the slowest paths between the clocks some setup at the slow corner:
``axi_clk`` to ``clk`` went from +72.6 to +68.2 ps and ``clk`` to
``axi_clk`` from +472.0 to +421.5 ps, flat over both levels. Hold between
the clocks, which sets the phase limits, did not fall.

The bench's model of issue cycles ignores credit stalls. The clear tests
therefore pace their traffic, and a credit watch fails any run in which the
model would be wrong. A byte-1 carry flag kept through a clear is caught
only by ``clear_carry_long``, which is outside the sign-off list and runs in
``make checks-eco``.

The release ran on one machine. The abstract was read by the open timer and
checked against the routed top, but no router used it at chip level. The
SRAMs' timing, power and drop rest on typical-only views and are estimates.
The sign-off command's design rule check ran on 331 of the top's 1,653
windows, as it draws them.
