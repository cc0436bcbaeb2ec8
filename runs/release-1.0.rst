Release 1.0
===========

Release 1.0 is the first release of the block, with both levels signed off
at 850 MHz. Its commit is 4c75537 (labelled ``v1.0`` where the tag exists:
tags do not travel with a clone, so the commit names the release). A clean
checkout of it, with ``build`` linked to an empty folder, ran ``make
signoff``, then ``signoff run --release`` at both levels on that build, each
with its own output folder, and ``make handoff``. The commits that followed,
up to this record (57c2a90), change documents, run records and the exit
report's script only.

Contents
--------

The release closed the following work:

* specification, interface, integration notes, exit report and review table
  in ``doc/``, with the batch swap model-checked in ``model/murphi``
* the review of the changed batch swap (design review, rows R16 to R18). An
  appended batch is made only while its walks end before replay reaches its
  buffer (``append_walk``: 263 cycles against a bound of 306, 360 before,
  ``runs/append-walk.rst``). The stage of the index and sequence lookup is
  specified and tested at every join of two batches in one buffer, and the
  Floorplan section of the specification gives the frozen outlines.
  Counterexample C5 reproduces the old append condition in the pipeline
  model.
* the outline goals of the locked limits at both levels, with the
  partition's core held at its frozen outline
* the hold buffers diagnosed by endpoint class (``runs/hold-buffers.rst``),
  and the partition's scan chains put in clock-leaf order, which took the
  routed hold buffers from 5,024 to 2,061 a partition
* RTL of both levels at full size (48 SRAMs), frozen at commit 274705a
  (``runs/rtl-freeze.rst``)
* the reference model and the self-checking testbench: twelve sign-off runs
  pass, coverage and mutant checks pass at both levels, and ``make
  bench-probes`` asserts that the record macros are never read and written
  in one cycle
* hand-off views of the top (abstract, timing models and parasitics at three
  corners, stand-alone constraints of both modes), each checked against the
  routed top (integration notes, section Views)
* the top's bump points as a generated file that the flow checks
* the four tools named only in ``tools/``

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Wall time
   * - ``make signoff``, step ``signoff-partition``
     - SIGNOFF PASS binner_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     - in the 100.9 minutes of ``make signoff``
   * - ``make signoff``, step ``signoff-top``
     - SIGNOFF PASS binner: 30 passed; not applicable: frozen, antenna, rebuilt, faults
     - in the same
   * - ``make signoff``, step ``checks-final``
     - 15 passed, 0 failed; ``make signoff`` 5 passed, 0 failed
     - in the same
   * - ``signoff run signoff/binner_partition.toml --release``
     - SIGNOFF PASS binner_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     - 39.6 minutes at 4 jobs, beside ``make signoff``
   * - ``signoff run signoff/binner.toml --release``
     - SIGNOFF PASS binner: 30 passed; not applicable: frozen, antenna, rebuilt, faults
     - 111.6 minutes at 4 jobs, beside the other runs
   * - ``make handoff``
     - every view built and checked, and every check failed on its bad input
     - 1.4 minutes

``make signoff`` rebuilt both levels from RTL: the technology set-up,
synthesis, both layouts to GDS, the sign-off command at each level and the
project's own checks. The stand-alone constraints that ``make handoff``
regenerates came out equal to the committed ones, so the checkout stayed
clean.

Figures against the targets
---------------------------

The figures below come from the release run, except where a row names
another.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - binner_partition
     - binner
   * - core clock at SS, 0.63 V, 100 C, 5% OCV, 35 ps setup and 8 ps hold uncertainty
     - 1.176 ns, slack >= 0 at every corner
     - setup +117.8 ps (SS), hold +15.9 ps (FF)
     - setup +18.6 ps (SS), hold +9.0 ps (FF); flat over both levels +72.3 ps and +9.0 ps
   * - AXI clock, clk divided by 2
     - 2.352 ns
     -
     - met, in the figures above
   * - scan shift
     - 10 ns
     - met in the shift mode at every corner
     - met; flat +6,169.7 ps setup (SS), +9.0 ps hold (FF)
   * - port budgets
     - geometry 530 ps, raster 470 ps, AXI 1,180 ps
     - derived from the top's, held by the sdc check
     - held by the sdc check
   * - outline
     - partition aspect <= 1.3; top 2:1; die area at most 13,427 and 160,745 um2
     - 101.898 x 131.760 um (13,426 um2), aspect 1.293
     - 567.000 x 283.500 um (160,744.5 um2), 2:1
   * - utilization at the floorplan
     - 52% at RTL freeze (cells and macros over the core)
     - 52.27% on the frozen core after the append change (52.00% at freeze)
     -
   * - routing layers
     - partition M1 to M6; top M1 to M7, M8 and M9 for power
     - signals M2 to M6, supply pins on M6
     - signals M2 to M7, supply mesh on M8 and M9
   * - channels between partitions
     - 12 um at most
     -
     - 10.422 um in a row, 11.880 um centre
   * - northeast keep-out
     - W/5 x 3H/10, no cells, no routing through M7
     -
     - 113.400 x 85.050 um, empty to M7
   * - static IR drop
     - 3% in all: 1.0% partition, 2.0% top
     - 0.64%
     - 1.58%; sum 2.22% (bumps every 50 um on each rail)
   * - SLVT cells, RVT share
     - none; RVT >= 30% at each level
     - none, 93.0% RVT (routed netlist)
     - none, 73.7% RVT (routed netlist)
   * - DRC, LVS, routing
     - no violation
     - 0, clean, 0
     - 0, clean, 0
   * - binning rate
     - binning cycles <= sum of max(1, K)
     - 2,295 against 2,298 in the workload; every short-batch stream with under two thirds of the primitives in one partition at the stated rate (run ``short_batches``); a batch appended behind a long walk within the two-buffer bound (run ``append_walk``)
     -
   * - replay idle cycles between nonempty bins
     - 0
     - 0
     -
   * - close decision to first primitive
     - 16 cycles at most
     - 10 in the workload, 11 at most over the bench's closes; 10 for a close during an issue hold, 15 from the ``new_state`` handshake (run ``hold_close``)
     -

The partition's utilization is counted three ways over its frozen core of
12,926.0 um2, and the release build gave these figures. The floorplan
(``flow/partition/floorplan.tcl``) counts the synthesized cells and the
macros, as the target does: 2,824.5 and 3,932.5 um2, 52.27%. The floorplan
check (``flow/scripts/check_floorplan.tcl``) reads the floorplan's DEF, which
also holds 1,785 tap cells (52.1 um2), and gives 52.68% against its range of
51% to 55%. The placement summary (``reports/2_place_summary.txt`` in the
partition's build folder) counts the placed DEF with its taps and the 1,133
cells that placement's repair added (95.8 um2), and gives 53.42%. The
records of the append change (``runs/rtl-freeze.rst``,
``runs/append-walk.rst``) give that placement figure as the utilization at
the floorplan.

The block holds 140,847 logic cells at both levels together by the sign-off
command's count (eight partitions of 16,643 and the top's 7,703), and
178,193 placed cells after layout, taps and fill aside: 20,569 in each
partition, of them 2,061 hold buffers, and 13,641 in the top. The plan's
206,000 was an estimate. ``runs/synthesis-first.rst`` gives the cause of the
difference, and ``runs/hold-buffers.rst`` the 2,963 hold buffers a partition
that the leaf order of the scan chains removed. Power on the workload is
280.5 mW, of which 274.6 mW is the partitions' own runs.

The exit criteria's tables for each level (the script-built library set, the
Vt mix at synthesis, placement and the final netlist, and the static drop of
each rail) are in ``doc/exit-report.rst``, written by ``make exit-report``
from the release build.

Sign-off checks
---------------

The check lines of both runs of ``make signoff``, times left out::

   binner_partition
   PASS  lock         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  design       14 of 14 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  corners      11 of 11 items passed
   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       10 of 10 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          20 of 20 items passed
   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  macros       11 of 11 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        1 of 1 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS binner_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   binner
   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  corners      11 of 11 items passed
   PASS  slack        36 of 36 items passed
   PASS  placement    4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  grid         7 of 7 items passed
   PASS  sdc          21 of 21 items passed
   PASS  bench        16 of 16 items passed
   PASS  macros       7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   PASS  rtl          6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS binner: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The main figures, which the record check held within 2% of
``runs/signoff.csv``::

   figures: bench_binning_cycles=2295 bench_binning_bound_cycles=2298 
   bench_replay_idle_cycles=0 bench_turnaround_cycles=10 synth_cells=16648 
   die_area_um2=13426 core_area_um2=12926 cell_area_um2=3184.2 
   wire_length_um=1.6459e+05 power_mw=34.319 period_ns=1.176 
   setup_slack_ns=0.11777 hold_slack_ns=0.015935 timed_endpoints=20148 
   exceptions=2 excepted_endpoints=0
   figures: bench_binning_cycles=2295 bench_binning_bound_cycles=2298 
   bench_replay_idle_cycles=0 bench_turnaround_cycles=10 synth_cells=7710 
   die_area_um2=1.6074e+05 core_area_um2=1.6074e+05 cell_area_um2=1811.3 
   wire_length_um=1.7574e+05 power_mw=280.5 period_ns=1.176 
   setup_slack_ns=0.018591 hold_slack_ns=0.009001 timed_endpoints=13246 
   exceptions=2 excepted_endpoints=0 binning_excess_cycles=-3

The project's own checks are excerpted in ``runs/checks-final.txt``.

Hand-off manifest
-----------------

``build/handoff/MANIFEST`` of the release build lists these files with their
SHA-256 sums::

   897673223035b263  ./binner/binner.func.FF.sdc
   c8801af9c98d255f  ./binner/binner.func.SS.sdc
   c902af4e146d1c3b  ./binner/binner.func.TT.sdc
   13c0a26c47d577fa  ./binner/binner.lef
   7ffe09f78f7ba090  ./binner/binner.shift.FF.sdc
   ecddb6e3cef9beaf  ./binner/binner.shift.SS.sdc
   9da8945a8cbe46a5  ./binner/binner.shift.TT.sdc
   c4f99050dde8029c  ./binner/binner_FF.lib
   f49d8a5b9d80e5c2  ./binner/binner_FF.spef
   b4c28ff1a20d5d55  ./binner/binner_SS.lib
   e56634c2041728d6  ./binner/binner_SS.spef
   78a28e71d9858246  ./binner/binner_TT.lib
   33678e7d91668c93  ./binner/binner_TT.spef
   a1c02f0fb544ecd2  ./binner/checks.txt
   3fb060fc9d052be0  ./binner/final.def
   8872bedc21772902  ./binner/final.gds
   f49d8a5b9d80e5c2  ./binner/final.spef
   e2df81589892ebeb  ./binner/final.v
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

The sums are cut to 16 digits here. Against the build of run C4 (commit
b4c90c2), the DEF and netlists of both levels and the partition's GDS were
equal, and the top's GDS was not. The other files were not compared. The
two top GDS files differ only in the dates of writing that the top's merge
puts into the library and structure headers, and the hand-off now copies the
top's GDS with those dates cleared (integration notes, section Layout).

Estimates and what was not checked
----------------------------------

The SRAMs have typical-only views. Their timing (derated at SS and FF), their
power, the static drop that follows from it, and the hold buffers on their
inputs are estimates, as the integration notes list them.

Four mutant survivors stand argued, neither proved equal nor caught: top 7,
top 26, partition 12 and partition 27 (``runs/mutants.rst``). Top 15 was
proved equal. The batch swap models hold scaled sizes
(``model/murphi/findings.rst``), and the pipeline model holds at most three
batches a buffer where the design holds four.

The release ran on one machine. The abstract was read by the open timer and
checked against the routed top, but no router used it at chip level.
