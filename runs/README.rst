Runs
====

Each row is one run of a level's flow or of the sign-off command. Slack is at
the slow corner unless marked, by the flow's own timing up to routing and by
the sign-off command where the stage says so. The records named in the last
column give the paths, the cause and the fix. ``binner.png`` (the routed top)
and ``binner_partition_place.png`` (the placed partition) are made by ``make
runs-pictures`` from the release build of commit 4c75537. ``binner_900.png``, the
routed top of the 900 MHz grade in release 1.5, is made by ``make
runs-picture-grade`` from the release build of commit 8f6438c.

.. list-table::
   :header-rows: 1

   * - Run
     - Level, commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (die, um2)
     - Record
   * - synthesis
     - both, 435cb89 and 388308a
     - synthesis
     - 0 to +46 ps (estimate)
     - 0
     -
     -
     -
     -
     - ``synthesis-first.rst``
   * - P1
     - binner_partition, 435cb89
     - placement
     - +91.6 ps (forecast -110.3 ps)
     - 0 (forecast -3.7 ns)
     - -6.5 ps, ideal clock
     -
     -
     - 13,059
     - ``partition-place-first.rst``
   * - T1
     - binner, 435cb89
     - placement, without setup repair
     - -174.6 ps
     -
     -
     -
     -
     - 155,883
     - ``top-place-first.rst``
   * - T2
     - binner, 435cb89
     - placement
     - 0 (worst +118.9 ps)
     - 0
     - -7.2 ps, ideal clock
     -
     -
     - 155,883
     - ``top-place-first.rst``
   * - P2
     - binner_partition, b8a2bba on 388308a's RTL
     - routed and extracted (flow)
     - 0 (worst +61.2 ps forecast)
     - 0
     - +12.2 ps fast
     - 0
     - 0
     - 12,963
     - ``partition-route.rst``
   * - P3
     - binner_partition, b8a2bba on 388308a's RTL
     - sign-off, whole
     - +118.6 ps
     - 0
     - +16.9 ps fast
     - 0
     - 0
     - 12,963
     - ``partition-route.rst``
   * - T3
     - binner, bc33f3b on 388308a's RTL
     - routed and extracted (flow)
     - 0 (worst +16.0 ps)
     - 0
     - +7.7 ps fast
     - 0
     - 0
     - 155,883
     - ``top-route.rst``
   * - T4
     - binner, bc33f3b on 388308a's RTL
     - sign-off, whole, stopped after ir failed (2.84% on VDD) and structure (20 unread inputs)
     - slack check passed
     - 0
     - slack check passed
     - 0
     - not reached
     - 155,883
     - ``top-signoff.rst``
   * - T5
     - binner, 3c784b3
     - sign-off, whole, stopped after ir could not run (a bump point off every VDD wire); VSS 1.51%
     - slack check passed
     - 0
     - slack check passed
     - 0
     - not reached
     - 155,883
     - ``top-signoff.rst``
   * - T6
     - binner, 861f91e on 388308a's RTL
     - sign-off, whole: SIGNOFF PASS
     - +18.9 ps
     - 0
     - +6.5 ps fast
     - 0
     - 0
     - 155,883
     - ``top-signoff.rst``
   * - C1
     - both, 3c784b3, clean checkout
     - make signoff: partition SIGNOFF PASS; top stopped at the checks of T5
     - as P3
     - 0
     - as P3
     - 0
     - 0
     - as P3
     - ``top-signoff.rst``
   * - P4
     - binner_partition, 0830017 (appended batches)
     - routed and extracted (flow)
     - 0 (worst +48.4 ps)
     - 0
     - +12.5 ps fast
     - 0
     - 0
     - 13,426
     - ``review-cases.rst``
   * - P5
     - binner_partition, 0410452
     - sign-off, whole: SIGNOFF PASS
     - +104.9 ps
     - 0
     - +16.8 ps fast
     - 0
     - 0
     - 13,426
     - ``review-cases.rst``
   * - T7
     - binner, 0830017 (close words during a hold)
     - routed and extracted (flow)
     - 0 (worst +42.8 ps)
     - 0
     - +8.1 ps fast
     - 0
     - 0
     - 160,744
     - ``review-cases.rst``
   * - T8
     - binner, 0410452
     - sign-off, the checks that give the recorded figures (no DRC, LVS or mutants)
     - +43.3 ps
     - 0
     - +7.6 ps fast
     - 0
     - not run
     - 160,744
     - ``review-cases.rst``
   * - T9
     - binner, b334b1c (scan enable buffers kept as built)
     - routed and extracted (flow); electrical check alone passed, after the slew failure of the run below
     - 0 (worst +34.2 ps)
     - 0
     - +8.7 ps fast
     - 0
     - 0
     - 160,744
     - ``review-cases.rst``
   * - C2
     - both, 70b55f3, clean checkout
     - make signoff: partition SIGNOFF PASS; top failed only electrical (scan enable slew, 38 pins at 0.350 ns against 0.320)
     - +104.9 ps, +43.3 ps
     - 0
     - +16.8 ps, +7.6 ps fast
     - 0
     - 0
     - 13,426 and 160,744
     - ``review-cases.rst``
   * - C3
     - both, 2f0deec, clean checkout
     - make signoff: SIGNOFF PASS at both levels (28 and 30 checks), own checks after
     - +104.9 ps, +33.5 ps
     - 0
     - +16.8 ps, +8.4 ps fast
     - 0
     - 0
     - 13,426 and 160,744
     - ``review-cases.rst``
   * - F1
     - both, ac32320 (testbench with the run appends)
     - sign-off function checks (lock, design, bench, coverage, mutants): passed at both levels
     -
     -
     -
     -
     -
     -
     - ``mutants.rst``
   * - P6
     - binner_partition, 274705a (append condition)
     - routed; the core followed the larger netlist and the die grew to 102.438 um, past the outline goal, so the core was frozen and the top's run stopped
     - +35.8 ps
     - 0
     - +12.2 ps fast
     - 0
     - 0
     - 13,497
     - ``append-walk.rst``
   * - P7
     - binner_partition, c94ec5b (frozen core)
     - routed, 23,436 cells, 5,024 hold buffers
     - +61.9 ps
     - 0
     - +11.5 ps fast
     - 0
     - 0
     - 13,426
     - ``append-walk.rst``
   * - P8
     - binner_partition, cdb2abe (chains in leaf order); sign-off timing, layout, power and goals checks
     - routed, 20,569 cells, 2,061 hold buffers; sign-off checks passed but record
     - +53.0 ps; +117.8 ps by sign-off
     - 0
     - +10.2 ps fast; +15.9 ps by sign-off
     - 0
     - 0
     - 13,426
     - ``hold-buffers.rst``, ``append-walk.rst``
   * - T10
     - binner, cdb2abe; sign-off timing, layout and power checks
     - routed; sign-off checks passed but record and goals (no bench in that run)
     - +16.1 ps; +18.6 ps by sign-off
     - 0
     - +9.4 ps fast; +9.0 ps by sign-off
     - 0
     - 0
     - 160,744
     - ``append-walk.rst``
   * - C4
     - both, b4c90c2, clean checkout
     - make signoff: SIGNOFF PASS at both levels (29 and 30 checks), own checks after, in 99.6 minutes
     - +117.8 ps, +18.6 ps; flat +72.3 ps
     - 0
     - +15.9 ps, +9.0 ps fast; flat +9.0 ps
     - 0
     - 0
     - 13,426 and 160,744
     - ``append-walk.rst``
   * - C5
     - both, 4c75537 (release 1.0), clean checkout
     - make signoff: SIGNOFF PASS at both levels (29 and 30 checks), own checks after, in 100.9 minutes; signoff run --release at both levels; make handoff
     - +117.8 ps, +18.6 ps; flat +72.3 ps
     - 0
     - +15.9 ps, +9.0 ps fast; flat +9.0 ps
     - 0
     - 0
     - 13,426 and 160,744
     - ``release-1.0.rst``
   * - E1
     - binner, 2022023, clean checkout (base top of release 1.1)
     - make final-partition final-top: DEF and netlists of both levels equal to the release 1.0 manifest, in 6.1 minutes
     - +16.1 ps (flow)
     - 0
     - +9.4 ps fast (flow)
     - 0
     - 0
     - 160,744
     - ``eco-counter-clear.rst``
   * - E2
     - binner-eco1, 75ac0e8 (counter clear by ECO); sign-off lock, frozen, equiv, structure, crossings, then timing, layout and decks
     - routed change, 46 cells added, 0 moved, 1,953 nets rerouted; sign-off checks passed
     - +16.1 ps (flow); +18.1 ps by sign-off
     - 0
     - +9.3 ps fast (flow); +9.6 ps by sign-off
     - 0
     - 0
     - 160,744
     - ``eco-counter-clear.rst``
   * - C6
     - all three, 65c39ae (release 1.1 candidate), clean checkout
     - make signoff: SIGNOFF PASS binner_partition (29) and binner (30); binner-eco1 --release FAIL on record alone (no row for binning_excess_cycles), 30 checks passed
     - +117.8 ps, +18.6 ps, +18.1 ps
     - 0
     - +15.9 ps, +9.0 ps, +9.6 ps fast
     - 0
     - 0
     - 13,426 and 160,744
     - ``release-1.1.rst``
   * - C7
     - all three, eb61b4a (release 1.1), clean checkout
     - make signoff: SIGNOFF PASS binner_partition (29), binner (30) and binner-eco1 --release (31), own checks of both tops after, in 3 h 18 min; make handoff-eco
     - +117.8 ps, +18.6 ps, +18.1 ps; flat +72.3 ps and +68.2 ps
     - 0
     - +15.9 ps, +9.0 ps, +9.6 ps fast; flat +9.0 ps
     - 0
     - 0
     - 13,426 and 160,744
     - ``release-1.1.rst``
   * - G1
     - both, release 1.1's clean build (eb61b4a) timed on 975f59b's constraints at 1.111 ns
     - make grade-start: sign-off netlists and parasitics, partition alone, top with views, flat
     - partition +53.0 ps, top -46.6 ps (8 raster readies, 1 spine bit), flat +3.2 ps
     - top -202.3 ps
     - +15.9 ps, +9.6 ps, +9.0 ps fast (unchanged)
     -
     -
     - 13,426 and 160,744
     - ``grade-900-start.rst``
   * - P9
     - binner_partition_900, trial between db81f5e and 4e3197a (ready 650 ps, minimum -30 ps)
     - routed and extracted (flow); rejected
     - +4.8 ps (flow)
     - 0
     - -31.1 ps after the tree, +0.1 ps fast routed (flow)
     - 0
     - 0
     - 13,426
     - ``grade-900-route.rst``
   * - P10
     - binner_partition_900, db81f5e (ready 650 ps, minimum 0)
     - routed (flow); sign-off whole: every check passed but record; then SIGNOFF PASS with --record (29)
     - +27.0 ps (flow); +71.0 ps by sign-off
     - 0
     - +10.5 ps fast (flow); +15.8 ps by sign-off
     - 0
     - 0
     - 13,426
     - ``grade-900-route.rst``
   * - T11
     - binner_900, db81f5e (top from release 1.1's sources at 1.111 ns)
     - routed (flow); sign-off whole: FAIL on levels and record, the partition's run not found, so the top counted the partitions with their views' power
     - +55.3 ps (flow); +74.2 ps by sign-off
     - 0
     - +7.1 ps fast (flow); +6.9 ps by sign-off
     - 0
     - 0
     - 160,744
     - ``grade-900-route.rst``
   * - T12
     - binner_900, 89351c8 (the partition's report named)
     - sign-off whole with --record: SIGNOFF PASS (30), 296.4 mW, drop 1.665%
     - +74.2 ps
     - 0
     - +6.9 ps fast
     - 0
     - 0
     - 160,744
     - ``grade-900-route.rst``
   * - T13
     - binner_900, 2d0bfa3 (hold margin 16 ps)
     - routed (flow); sign-off whole with --record: SIGNOFF PASS (30), 296.3 mW, drop 1.665%; flat timing +52.0 ps and +6.4 ps
     - +39.9 ps (flow); +52.0 ps by sign-off
     - 0
     - +15.6 ps fast (flow); +14.4 ps by sign-off
     - 0
     - 0
     - 160,744
     - ``grade-900-route.rst``
   * - C8
     - binner_partition_900 and binner_900, clean checkout of b3ed2eb, then c307360 (release 1.2)
     - make signoff RELEASE=1.2: release 1.1's layouts with its manifest's sums, the grade from RTL, SIGNOFF PASS binner_partition_900 (30); binner_900 run beside it stopped (no partition report); then make signoff-top-900: SIGNOFF PASS binner_900 --release (31); checks-final-900 15 of 15; make handoff-900
     - +71.0 ps, +52.0 ps; flat +52.0 ps
     - 0
     - +15.8 ps, +14.4 ps fast; flat +6.4 ps
     - 0
     - 0
     - 13,426 and 160,744
     - ``release-1.2.rst``
   * - P11
     - binner_partition_900, trial of 197863f with every SRAM gate fed alone from the net above its leaf
     - clock tree (flow); dropped: 2,369 hold cells against release 1.2's 2,119, mask pins -7 to +23 ps against their registers at SS (release 1.2: +33 to +64 ps)
     - not recorded
     - not recorded
     - not recorded
     -
     -
     - 13,426
     - ``sram-gating-route.rst``
   * - P12
     - binner_partition_900, 197863f (SRAM clock gating; a mask macro's two gates behind one leaf-kind buffer)
     - routed (flow); sign-off whole with --record: SIGNOFF PASS (29), 15.18 mW, drop 0.369%
     - +39.5 ps (flow); +75.6 ps by sign-off
     - 0
     - +10.5 ps fast (flow); +16.2 ps by sign-off
     - 0
     - 0
     - 13,426
     - ``sram-gating-route.rst``
   * - T14
     - binner_900, b43594e (against P12's views written with the router's timing aim)
     - routed (flow); dropped: 13,938 cells, 1,582 hold cells (774 on the ``rast_data`` outputs), register skew 29 ps at SS
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - 160,744
     - ``sram-gating-route.rst``
   * - T15
     - binner_900, b1e1fdb (against P12's views written without the aim; hold margin 16 ps on input ports only)
     - routed (flow); sign-off whole with --record: SIGNOFF PASS (30), 127.63 mW, drop 0.698%; flat timing +62.9 ps and +10.7 ps
     - +47.0 ps (flow); +62.9 ps by sign-off
     - 0
     - +10.8 ps fast (flow); +10.7 ps by sign-off
     - 0
     - 0
     - 160,744
     - ``sram-gating-route.rst``
   * - C9
     - binner_partition_900 and binner_900, clean checkout of ebe0e9a (release 1.3)
     - make signoff RELEASE=1.3 start to finish, 4,363 s: release 1.1's layouts with its manifest's sums, the grade from RTL, SIGNOFF PASS binner_partition_900 (30), SIGNOFF PASS binner_900 --release (31), 127.63 mW; checks-final-900 17 of 17; make handoff-900
     - +75.6 ps, +62.9 ps; flat +62.9 ps
     - 0
     - +16.2 ps, +10.7 ps fast; flat +10.7 ps
     - 0
     - 0
     - 13,426 and 160,744
     - ``release-1.3.rst``
   * - P13
     - binner_partition_900, 232f631 (delay cells for hold, repair without the router's timing aim and only at missed endpoints, raised spine and reset budgets)
     - routed (flow); sign-off whole with --record: SIGNOFF PASS (29), 233 hold cells, 3,042.4 um2, 14.97 mW; the mask write mask inputs at 240 ps at SS, not held
     - +62.8 ps by sign-off
     - 0
     - +9.2 ps fast by sign-off
     - 0
     - 0
     - 13,426
     - ``release-1.4.rst``
   * - T16
     - binner_900, 232f631 (against P13's views, hold repaired as in release 1.3)
     - routed (flow); dropped: 901 hold cells, 1,928.5 um2 of cells, over the 1,850 um2 goal
     - +52.2 ps (flow)
     - 0
     - +7.6 ps fast (flow)
     - 0
     - 0
     - 160,744
     - ``release-1.4.rst``
   * - T17
     - binner_900, 712aca9 (hold repaired only at missed endpoints)
     - routed (flow): 1,793.3 um2 of cells; not signed off, since P13 was replaced
     - +44.8 ps (flow)
     - 0
     - +6.8 ps fast (flow)
     - 0
     - 0
     - 160,744
     - ``release-1.4.rst``
   * - P14
     - binner_partition_900, 66af6f7 (227 ps transition limit on the design)
     - routed (flow); sign-off whole with --record: SIGNOFF PASS (29), 302 hold cells, 3,117.8 um2; synthesis changed by the limit (16,742 cells); hold +1.2 ps at SS on spine input paths
     - +90.7 ps by sign-off
     - 0
     - +1.2 ps slow, +2.0 ps fast by sign-off
     - 0
     - 0
     - 13,426
     - ``release-1.4.rst``
   * - T18
     - binner_900, 66af6f7 (against P14's views)
     - routed (flow); sign-off whole with --record: SIGNOFF PASS (30), 227 hold cells, 1,775.2 um2
     - +54.1 ps by sign-off
     - 0
     - +7.2 ps fast by sign-off
     - 0
     - 0
     - 160,744
     - ``release-1.4.rst``
   * - P15
     - binner_partition_900, 5cb14df (synthesis without the limit, input paths repaired to 20 ps)
     - routed (flow); sign-off whole with --record: SIGNOFF PASS (29), 394 hold cells, 3,112.1 um2, 15.02 mW, drop 0.355%
     - +83.2 ps by sign-off
     - 0
     - +9.0 ps fast by sign-off
     - 0
     - 0
     - 13,426
     - ``release-1.4.rst``
   * - T19
     - binner_900, 5cb14df (against P15's views)
     - routed (flow); sign-off whole with --record: SIGNOFF PASS (30), 266 hold cells, 1,759.8 um2, 126.32 mW, drop 0.691%; flat timing +54.4 ps and +4.4 ps; checks-final-900 19 of 19
     - +54.4 ps by sign-off
     - 0
     - +4.4 ps fast by sign-off
     - 0
     - 0
     - 160,744
     - ``release-1.4.rst``
   * - C10
     - binner_partition_900 and binner_900, clean checkout of 805d19b (release 1.4)
     - make signoff RELEASE=1.4 start to finish, 4,567 s: release 1.1's layouts with its manifest's sums, the grade from RTL with the DEF and netlists of P15 and T19, SIGNOFF PASS binner_partition_900 (30), SIGNOFF PASS binner_900 --release (31), 126.32 mW, 3,418 hold cells in the block; checks-final-900 19 of 19; make handoff-900
     - +83.2 ps, +54.4 ps; flat +54.4 ps
     - 0
     - +9.0 ps, +4.4 ps fast; flat +4.4 ps
     - 0
     - 0
     - 13,426 and 160,744
     - ``release-1.4.rst``
   * - E2
     - binner-eco1 on release 1.5's first base top, 898c510 (the counter clear by ECO)
     - plan stopped at a delay cell on ``s_axi_wdata[8]``; once mended, detailed route left 1,456 violations after four calls; the top is laid out from release 1.1's sources since
     -
     -
     -
     -
     - 1,456
     - 160,744
     - ``release-1.5.rst``
   * - P16
     - binner_partition, 9e1912b (short reset repair, from the patched copy)
     - routed; recording run, then SIGNOFF PASS (29) in the release run; 3,194.7 um2, 34.30 mW, drop 0.589%
     - +118.2 ps by sign-off
     - 0
     - +15.8 ps fast by sign-off
     - 0
     - 0
     - 13,426
     - ``release-1.5.rst``
   * - P17
     - binner_partition_900, 9e1912b
     - routed; recording run, then SIGNOFF PASS (30); 306 hold cells, 3,149.8 um2, 15.13 mW, drop 0.344%
     - +74.2 ps by sign-off
     - 0
     - +9.1 ps fast by sign-off
     - 0
     - 0
     - 13,426
     - ``release-1.5.rst``
   * - T20
     - binner_900, first build (against P17's views)
     - routed; sign-off slack only: -1.9 ps hold at FF, ``clear_toggle`` to ``g_counter[4].full[1]``, capture clock 10 ps later than the flow's
     - +62.1 ps by sign-off
     - 0
     - -1.9 ps fast by sign-off
     - 0
     - 0
     - 160,744
     - ``release-1.5.rst``
   * - T21
     - binner_900, 046f24d (axi_clk to clk repaired with 10 ps more)
     - routed (flow): -8.7 ps hold at FF into ``scan_out[3]``, whose port check the minimum delay had replaced
     -
     - 0
     - -8.7 ps fast (flow)
     - 0
     - 0
     - 160,744
     - ``release-1.5.rst``
   * - T22
     - binner_900, 9e1912b (the margin at register endpoints only)
     - routed; recording run, then SIGNOFF PASS (31) with --release; 450 hold cells, 1,810.6 um2, 127.42 mW, drop 0.696%; flat +55.9 / +1.2 ps; checks-final-900 19 of 19
     - +74.3 ps by sign-off
     - 0
     - +6.6 ps fast by sign-off
     - 0
     - 0
     - 160,744
     - ``release-1.5.rst``
   * - T23
     - binner, 9e1912b (from release 1.1's sources)
     - routed; SIGNOFF PASS (30) with --release; phase window measured 30.2 ps late, below the published 38 ps
     - +48.5 ps by sign-off
     - 0
     - +7.3 ps fast by sign-off
     - 0
     - 0
     - 160,744
     - ``release-1.5.rst``
   * - T24
     - binner, 8f6438c (crossings repaired to the window)
     - routed; SIGNOFF PASS (30) with --release; checks-final 15 of 15; 280.28 mW, drop 1.575%; window 58.6 ps late, 97.8 ps early
     - +60.4 ps by sign-off
     - 0
     - +6.8 ps fast by sign-off
     - 0
     - 0
     - 160,744
     - ``release-1.5.rst``
