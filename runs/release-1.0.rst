Release 1.0
===========

Release 1.0 is commit 4c75537 (labelled ``v1.0`` where the tag exists: tags do
not travel with a clone, so the commit names the release). A clean checkout
of it, with
``build`` linked to an empty folder, ran ``make signoff``, then ``signoff
run --release`` at both levels on that build, each with its own output
folder, and ``make handoff``. The later commits change documents and run
records only.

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
``signoff.csv``::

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

The project's own checks are excerpted in ``checks-final.txt``.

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

Not checked
-----------

The release ran on one machine. The abstract was read by the open timer and
checked against the routed top, but no router used it at chip level. The
SRAMs' timing, power and drop rest on typical-only views and are estimates.
