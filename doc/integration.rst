Integration notes
=================

Oronsay-BIN is handed to chip integration as one hard block, ``binner``, that
contains eight placements of the hard partition ``binner_partition``. This
page gives what the chip needs to place, feed, clock, reset and test it
beyond the views themselves. The ports and registers are described in the
interface document.

Figures name the run that gave them. Unless another build is named, they
come from the whole ``make signoff`` of commit b4c90c2 from a clean
checkout, which passed sign-off at both levels, and were read from its build
with the scripts named below. The release build of commit 4c75537 repeated
that layout: the DEF and netlists of both levels were equal, and so were the
figures of both sign-off runs. The library set, the Vt mix and the static
drop of each level are in the exit report, which a script wrote from the
release build.

Release 1.1
-----------

Release 1.1 is release 1.0 with the counter clear (``COMMAND.CLEAR``, the
interface document's section Counter clear), added to the routed top by an
ECO with the partitions untouched. Its views come from the changed top
(``build/eco/counter_clear/layout``): ``make handoff-eco`` writes and checks
them with the same rules into ``build/eco/counter_clear/handoff``, and the
stand-alone constraints of release 1.1 are committed in
``eco/counter_clear/handoff``. The release 1.0 hand-off still builds and
checks unchanged with ``make handoff``. The ports, pins, pin order, outline,
keep-out, bump points and every cell of release 1.0 keep their places, so the
abstract differs only in its obstructions and antenna figures.

The change adds two flip-flops to the top, 1,941 in all, 1,863 on ``clk`` and
78 on ``axi_clk``. The ``axi_clk`` toggle joins chain 3 and the ``clk`` copy
joins chain 0, which changes their lengths and the polarity at their
outputs:

.. list-table::
   :header-rows: 1

   * - Chain
     - Release 1.0
     - Release 1.1
     - At ``scan_out`` in release 1.1
   * - 0 (``clk``)
     - 620
     - 621
     - the complement
   * - 3 (``axi_clk``)
     - 77
     - 78
     - the data shifted in

Chains 1, 2 and 4 to 35 are unchanged. No chain mixes the two clocks. The
lengths and inversions were traced by ``checks/scan_chains.py`` in the
changed netlist, and the shift simulation pushed data through all 36 chains.

The toggle and the copy sit on existing clock leaves, so the top's clock
trees keep their buffers. Measured flat with the sign-off parasitics of the
changed top and of the partition, the insertion delay of the top's ``clk``
flip-flops is 448.2 to 533.9 ps (mean 492.4) at the slow corner, 346.0 to
409.2 ps (mean 374.8) at the typical corner and 284.1 to 338.0 ps (mean
307.8) at the fast corner. That of the ``axi_clk`` flip-flops is 458.3 to
529.5 ps (mean 493.3), 335.1 to 386.0 ps (mean 360.2) and 262.7 to 301.3 ps
(mean 281.7). The partitions' sinks are unchanged. Each mean lies within
1 ps of release 1.0's.

.. list-table:: Worst slack between the two clocks in release 1.1 (ps)
   :header-rows: 1

   * - Paths
     - Slow corner
     - Typical corner
     - Fast corner
   * - ``clk`` to ``axi_clk``, setup
     - 421.5
     - 640.5
     - 749.5
   * - ``clk`` to ``axi_clk``, hold
     - 59.7
     - 47.0
     - 38.3
   * - ``axi_clk`` to ``clk``, setup
     - 68.2
     - 409.5
     - 597.2
   * - ``axi_clk`` to ``clk``, hold
     - 170.4
     - 88.5
     - 40.5

The new paths between the clocks (toggle to copy, copy to toggle, the AXI
reset to the copy and the clear into the counters) were held to at least
46 ps of hold at the fast corner when the change was laid out, so the worst
hold between the clocks stays on release 1.0's paths. The phase limits of
release 1.0 therefore hold for release 1.1: the rising edge of ``axi_clk``
may lag that of ``clk`` by at most 38 ps and lead it by at most 39 ps at the
block's pins. These figures were made by ``make clock-insertion`` on the
netlists of the sign-off run of the changed top (layout of commit 75ac0e8)
and of the partition's run of release 1.0.

Release 1.2: 900 MHz grade
--------------------------

Release 1.2 is release 1.1's function with ``clk`` at 900 MHz (1.111 ns)
and ``axi_clk`` at 450 MHz (2.222 ns), for a faster part of the same chip.
It replaces release 1.1 as it stands: the netlist, LEF macro, Liberty cell
and GDS structure keep the names ``binner`` and ``binner_partition``, so
the chip netlist needs no edit. Its views come from the grade's routed top
(``build/grade_900/top``): ``make handoff-900`` writes and checks them with
the rules of ``make handoff`` into ``build/grade_900/handoff``, and the
grade's stand-alone constraints are committed in
``constraints/handoff/grade_900``. Both levels were laid out anew from
synthesis, so every view differs from release 1.1's in its contents.

What does not differ is at the pins. The top's outline (567.000 x
283.500 um), ports, pin shapes and pin order are release 1.1's, which the
sign-off of ``binner_900`` checks against the routed DEF of release 1.1;
the bump points are release 1.1's; the keep-out, layers and supply pins are
drawn by the same scripts. The partition keeps its outline and pins too.
The port budgets of the chip's side are unchanged: 530 ps on the geometry
stream, 470 ps on the raster links and 1,180 ps on AXI against ``axi_clk``,
counted as before from the clock's mean arrival at the block's registers.

What differs:

.. list-table:: Release 1.1 and release 1.2 at the block's pins
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 1.2
   * - ``clk``, ``axi_clk``
     - 1.176 ns, 2.352 ns
     - 1.111 ns, 2.222 ns
   * - ``clk`` insertion at SS / TT / FF, mean over the top's flip-flops
     - 492.4 / 374.8 / 307.8 ps
     - 484.6 / 367.2 / 300.7 ps
   * - ``clk`` insertion at SS / TT / FF, mean over the partitions' flip-flops
     - 518.0 / 383.2 / 307.6 ps
     - 502.3 / 369.2 / 294.5 ps
   * - ``clk`` insertion at SS / TT / FF, mean over the 48 SRAM clock pins
     - 550.4 / 404.7 / 322.5 ps
     - 537.2 / 391.8 / 310.2 ps
   * - ``axi_clk`` insertion at SS / TT / FF, mean over 78 flip-flops
     - 493.3 / 360.2 / 281.7 ps
     - 478.8 / 349.9 / 273.9 ps
   * - clock phase window
     - ``axi_clk`` up to 38 ps late, 39 ps early
     - the same, held by the constraints
   * - power on the workload, TT
     - 280.5 mW, 400.7 mA
     - 296.3 mW, 423.3 mA
   * - static drop, partition / top
     - 0.639% / 1.576%
     - 0.622% / 1.665%

The insertion ranges at the slow corner are 446.4 to 526.0 ps for the top's
1,863 ``clk`` flip-flops, 447.9 to 556.2 ps for the partitions' 36,152,
468.4 to 611.9 ps for the SRAMs and 444.9 to 512.8 ps for the 78 ``axi_clk``
flip-flops.

.. list-table:: Worst slack between the two clocks in release 1.2 (ps)
   :header-rows: 1

   * - Paths
     - Slow corner
     - Typical corner
     - Fast corner
   * - ``clk`` to ``axi_clk``, setup
     - 314.4
     - 550.8
     - 636.5
   * - ``clk`` to ``axi_clk``, hold
     - 118.8
     - 85.0
     - 69.3
   * - ``axi_clk`` to ``clk``, setup
     - 90.0
     - 406.7
     - 580.3
   * - ``axi_clk`` to ``clk``, hold
     - 233.3
     - 139.9
     - 84.3

These slacks carry the 35 ps of setup and 8 ps of hold uncertainty of every
path and nothing more. The grade keeps release 1.1's window, so the rising
edge of ``axi_clk`` may lag that of ``clk`` by at most 38 ps and lead it by
at most 39 ps at the block's pins; the paths would allow 69.3 ps and
84.3 ps, both set by hold at the fast corner. The grade's constraints carry
the window in the uncertainty between the clocks: 73 ps of setup and 47 ps
of hold from ``axi_clk`` to ``clk``, 74 ps and 46 ps from ``clk`` to
``axi_clk``. A chip that times the block with the stand-alone constraints
therefore checks the window already, and should not add the same offset
again as uncertainty of its own. The insertion delays and both tables were
made by ``make clock-insertion-900`` on the netlists and parasitics of the
sign-off runs of ``binner_900`` and ``binner_partition_900`` on the
development build, whose DEF and netlists equal those of the release run.

The top's scan chains keep release 1.1's lengths and polarity (621, 621,
621 and 78 flip-flops, the first three giving the complement and the fourth
the data shifted in), and each partition's four chains keep release 1.0's
(1,129 flip-flops giving the complement, then three of 1,130 giving the
data shifted in), as ``checks/scan_chains.py`` traced them in the grade's
final netlists and the shift simulation pushed data through all 36. The
drop figures are each level's sign-off on the
grade's power, with the SRAM figures for the drop scaled by 900/850 (1.59
and 1.06 mW). In all, on the workload each partition takes 36.3 mW
(51.8 mA) and the top's own logic 6.3 mW (9.0 mA); on average a VDD bump
carries 6.4 mA and a VSS bump 7.7 mA.

Release 1.3: SRAM clock gating
------------------------------

Release 1.3 is release 1.2 with a clock gate in front of every SRAM clock
pin of the partition, so that each SRAM is clocked only in the cycles in
which it is enabled (specification, section Memories). It replaces release
1.2 as release 1.2 replaced release 1.1: the module names, outline, ports,
pin shapes, pin order, bump points, keep-out, port budgets and clock phase
window are release 1.2's, and the sign-off of ``binner_900`` checks the
face against release 1.1's routed DEF as before. Nothing differs at the
pins. Both levels were laid out anew from synthesis, so every view differs
in its contents. ``make handoff-900`` writes and checks release 1.3's views
into ``build/grade_900/handoff``, and its stand-alone constraints are
committed in ``constraints/handoff/grade_900``.

.. list-table:: Release 1.2 and release 1.3 at the block's pins
   :header-rows: 1

   * - Item
     - Release 1.2
     - Release 1.3
   * - ``clk``, ``axi_clk``
     - 1.111 ns, 2.222 ns
     - the same
   * - ``clk`` insertion at SS / TT / FF, mean over the top's flip-flops
     - 484.6 / 367.2 / 300.7 ps
     - 465.8 / 352.7 / 288.7 ps
   * - ``clk`` insertion at SS / TT / FF, mean over the partitions' flip-flops
     - 502.3 / 369.2 / 294.5 ps
     - 495.4 / 366.0 / 293.3 ps
   * - ``clk`` insertion at SS / TT / FF, mean over the 48 SRAM clock pins
     - 537.2 / 391.8 / 310.2 ps
     - 520.9 / 383.6 / 306.1 ps
   * - ``axi_clk`` insertion at SS / TT / FF, mean over 78 flip-flops
     - 478.8 / 349.9 / 273.9 ps
     - 456.4 / 333.7 / 261.5 ps
   * - clock phase window
     - ``axi_clk`` up to 38 ps late, 39 ps early, held by the constraints
     - the same
   * - power on the workload, TT
     - 296.3 mW, 423.3 mA
     - 127.6 mW, 182.3 mA
   * - static drop, partition / top
     - 0.622% / 1.665%
     - 0.369% / 0.698%

The SRAM clock pins are measured after their gates. The insertion ranges at
the slow corner are 428.1 to 499.7 ps for the top's 1,863 ``clk``
flip-flops, 438.8 to 548.4 ps for the partitions' 36,152, 449.3 to 583.4 ps
for the SRAMs and 423.8 to 489.2 ps for the 78 ``axi_clk`` flip-flops.

.. list-table:: Worst slack between the two clocks in release 1.3 (ps)
   :header-rows: 1

   * - Paths
     - Slow corner
     - Typical corner
     - Fast corner
   * - ``clk`` to ``axi_clk``, setup
     - 269.9
     - 522.4
     - 617.6
   * - ``clk`` to ``axi_clk``, hold
     - 150.3
     - 104.3
     - 82.8
   * - ``axi_clk`` to ``clk``, setup
     - 100.9
     - 411.4
     - 583.6
   * - ``axi_clk`` to ``clk``, hold
     - 202.3
     - 120.2
     - 70.7

As in release 1.2, these slacks carry the 35 ps of setup and 8 ps of hold
uncertainty of every path, the paths would allow ``axi_clk`` to lag by
82.8 ps and lead by 70.7 ps (both set by hold at the fast corner), and the
published window stays 38 ps late and 39 ps early, carried by the grade's
constraints as uncertainty between the clocks. The insertion delays and
both tables were made by ``make clock-insertion-900`` on the netlists and
parasitics of the sign-off runs of ``binner_900`` and
``binner_partition_900`` in the release run of commit ebe0e9a.

On the workload each partition takes 15.18 mW (21.7 mA) and the top's own
logic 6.21 mW (8.9 mA), 127.6 mW for the block; on average a VDD bump
carries 2.8 mA and a VSS bump 3.3 mA. The drop figures are each level's
sign-off on that power, with the SRAM figures for the drop scaled by
900/850 (1.59 and 1.06 mW) as in release 1.2. The saving against release
1.2 rests on the kit's SRAM views, which bill every edge of an SRAM clock
pin at 1.345 pJ whatever the enables, so an idle edge costs as much as an
access; the power and its saving are estimates. A chip whose SRAM models
bill idle edges less would see a smaller saving.

The scan chains keep release 1.2's lengths and polarity, as
``checks/scan_chains.py`` traced them in release 1.3's final netlists and
the shift simulation pushed data through all 36. The gates' test enable is
``scan_en``, as every clock gate's: in shift each SRAM is clocked in every
cycle, as in release 1.2.

Release 1.4: hold repair
------------------------

Release 1.4 is release 1.3 with its hold repair planned instead of padded:
the same RTL, function, face, clocks, clock phase window and port budgets at
the block's pins. It replaces release 1.3 as release 1.3 replaced release
1.2, and ``make handoff-900`` writes and checks its views into
``build/grade_900/handoff`` with the stand-alone constraints committed in
``constraints/handoff/grade_900``. Nothing differs at the block's pins
beyond the figures below; every view differs in its contents, since both
levels were laid out anew.

Inside the block, the partition's input budgets changed. A block owner who
places ``binner_partition`` in another top, or times it alone, must deliver
its inputs within these windows, counted from the mean arrival of ``clk``
at the partition's registers (the frame of the partition's timing views and
of ``constraints/binner_partition_900.func.sdc``):

.. list-table:: What the partition expects at its inputs (release 1.4)
   :header-rows: 1

   * - Inputs
     - Earliest
     - Latest
     - Source in ``binner``
   * - ``bcast_valid``, ``bcast_data``
     - 5 ps (0 until release 1.3)
     - 700 ps
     - the spine's source registers, through the buffered spine
   * - ``partition_id``
     - 5 ps (0 until release 1.3)
     - 700 ps
     - tied at the top; timed as a spine input
   * - ``rst_n``
     - 15 ps (0 until release 1.3)
     - 550 ps
     - the reset pipeline's register for the partition
   * - ``rast_ready``
     - 0 ps
     - 650 ps
     - the top's ``rastN_ready`` input port, through one port buffer
   * - ``scan_en``, ``scan_in``
     - 0 ps
     - 585 ps (3,350 ps in shift)
     - the top's scan input ports
   * - ``clk``
     - 
     - 
     - the top's clock tree; the views give the partition's insertion delay

The outputs keep release 1.3's windows: ``credit_return`` 0 to 800 ps,
``idle`` 0 to 700 ps, ``rast_valid`` and ``rast_data`` 0 to 500 ps and
``scan_out`` 0 to 585 ps (3,350 ps in shift), as required times after the
same mean arrival. The new minimums come from flat timing of release 1.3:
the earliest spine bit reached a partition pin 10.5 ps (SS) and 14.3 ps
(FF) after that partition's mean clock arrival and the reset 21.0 and
21.5 ps (specification, section 900 MHz grade, partition input budgets;
run record Release 1.4: hold repair, starting point). In ``binner`` the top repairs its
paths into these pins with a 16 ps margin against the partition's views,
and flat timing across both levels checks them. A top that drives these
pins from a register beside the partition, with less than 5 ps (15 ps for
the reset) of clock-to-output and wire beyond the clock's skew, must add
delay on its side.

.. list-table:: Release 1.3 and release 1.4 at the block's pins
   :header-rows: 1

   * - Item
     - Release 1.3
     - Release 1.4
   * - ``clk`` insertion at SS / TT / FF, mean over the top's flip-flops
     - 465.8 / 352.7 / 288.7 ps
     - 428.7 / 323.1 / 262.8 ps
   * - ``clk`` insertion at SS / TT / FF, mean over the partitions' flip-flops
     - 495.4 / 366.0 / 293.3 ps
     - 453.7 / 337.1 / 271.4 ps
   * - ``clk`` insertion at SS / TT / FF, mean over the 48 SRAM clock pins
     - 520.9 / 383.6 / 306.1 ps
     - 480.6 / 355.6 / 285.0 ps
   * - ``axi_clk`` insertion at SS / TT / FF, mean over 78 flip-flops
     - 456.4 / 333.7 / 261.5 ps
     - 427.6 / 312.7 / 245.0 ps
   * - clock phase window, published; measured late and early (hold at FF)
     - 38 / 39 ps; 82.8 and 70.7 ps
     - 38 / 39 ps; 46.8 and 47.1 ps
   * - power on the workload, TT
     - 127.6 mW, 182.3 mA
     - 126.3 mW, 180.5 mA
   * - static drop, partition / top
     - 0.369% / 0.698%
     - 0.355% / 0.691%

The insertion delays fell by about 30 to 40 ps at SS in the top's own
tree, while the partition's tree keeps release 1.3's 228 ps. The cause
was not traced. The slack between the two clocks
still allows the published window: ``axi_clk`` may lag by 46.8 ps (hold
from ``clk`` to ``axi_clk`` at FF) and lead by 47.1 ps (hold from
``axi_clk`` to ``clk`` at FF), with the 8 ps of hold uncertainty of every
path counted, and setup between the clocks leaves 92.4 ps at SS. The
insertion delays and the window come from ``make clock-insertion-900`` on
the netlists and parasitics of the sign-off runs of the development build
whose layouts equal the release build's (run record Release 1.4, section
Sums). The power and drop are those runs' figures.

Release 1.5: resets of any width
--------------------------------

Release 1.5 takes ``rst_n`` and ``axi_rst_n`` low for any number of cycles
from one (section Resets below, and the interface document, section
Resets). It replaces release 1.1 at 850 MHz and release 1.4 in the grade.
Both levels of both speeds were laid out anew, so every view differs in its
contents, and ``make handoff`` and ``make handoff-900`` write and check them
into ``build/handoff`` and ``build/grade_900/handoff``, with the stand-alone
constraints committed in ``constraints/handoff`` and
``constraints/handoff/grade_900``. At 850 MHz the top is now laid out from
release 1.1's sources, so its views come from ``build/top`` and no longer
from the ECO's folder.

Nothing differs at the block's pins. The outline, all 1,611 pin entries of
both tops (names, shapes, layers, positions and order, supply pins
included) were compared with the routed top of release 1.1 and are
identical. The port budgets, the partition's input budgets of release 1.4
and the clock phase window are unchanged. The reset inputs now also reach
the ready flip-flops of ``geom_ready`` and the AXI readies directly, within
the same input budgets (530 ps for ``rst_n``, 1,180 ps for ``axi_rst_n``).

.. list-table:: Release 1.5 at the block's pins (fast corner)
   :header-rows: 1

   * - Item
     - 850 MHz, release 1.1 / 1.5
     - 900 MHz, release 1.4 / 1.5
   * - ``clk`` insertion at FF, mean over the top's flip-flops
     - 307.8 / 304.2 ps
     - 262.8 / 344.8 ps
   * - ``axi_clk`` insertion at FF, mean over 78 flip-flops
     - 281.7 / 283.6 ps
     - 245.0 / 302.4 ps
   * - clock phase window, measured late and early (hold at FF)
     - 38.3 and 39.9 / 58.6 and 97.8 ps
     - 46.8 and 47.1 / 60.3 and 48.6 ps
   * - power on the workload, TT
     - 280.5 / 280.28 mW
     - 126.3 / 127.4 mW
   * - static drop, partition / top
     - 0.639% + 1.576% / 0.589% + 1.575% (2.164% in all)
     - 0.355% + 0.691% / 0.344% + 0.696%

In the grade the mean insertion at FF rose by 82.0 ps at the top's
flip-flops and by 57.4 ps on ``axi_clk`` against release 1.4, whose own
figures had fallen by some 30 to 40 ps against release 1.3. The cause was
not traced. The views give each level's insertion, against which the chip
balances its tree. The 850 MHz top's hold repair now holds the paths between the two clocks to
the published window with 10 ps to spare in the flow's reading, because
its constraints time the crossings with the common 8 ps of hold uncertainty
alone. The insertion delays and windows come from ``make clock-insertion``
and ``make clock-insertion-900`` at the fast corner on the netlists and
parasitics of the sign-off runs of builds whose layouts equal the release
build's (run record Release 1.5, section Sums).

Views
-----

Chip integration places ``binner`` as one hard block. Its abstract, timing
models, parasitics and stand-alone constraints are written from the routed top
(``build/top/final.odb``) and checked against it before ``make handoff`` copies
them into ``build/handoff/binner/`` and lists them in the manifest. The rules
are in ``flow/handoff.mk``, which the Makefile includes after the top's rules.
Every figure below comes from ``make handoff`` with the hand-off scripts of
this revision on a copy of the release build of commit 4c75537, whose DEF and
netlists are identical to those of commit b4c90c2. From an empty
``build/top/views`` the views, constraints and checks took 120 s, and the
whole target 164 s. A second run from an empty ``build/top/views`` gave the
same manifest.

The hand-off of release 1.0 (manifest in ``runs/release-1.0.rst``) had no
timing model of the shift mode and no antenna figures, held ``final.spef``
beside the three SPEF files, and copied the top's GDS with the dates of its
writing. Since then the shift models and the antenna figures are written and
checked, one set of parasitics is handed off, and the GDS is copied with its
dates cleared, so that equal layouts give equal files. The views that release
1.0 handed off are otherwise unchanged: its models, SPEF files, stand-alone
constraints, DEF and netlists came out with the same sums.

=====================================  =====================================================  =====================================================
File in ``build/handoff/binner/``      Purpose                                                Made by
=====================================  =====================================================  =====================================================
``binner.lef``                         abstract: outline, signal pins with their antenna      ``make views-top``, ``flow/top/views.tcl`` at SS
                                       figures, supply pins, obstructions
``binner_SS.lib``, ``_TT``, ``_FF``    timing model of the functional mode at each corner     ``make views-top``, ``flow/top/views.tcl``, one
                                                                                              session a corner and mode
``binner_shift_SS.lib``, ``_TT``,      timing model of the shift mode at each corner          ``make views-top``, ``flow/top/views.tcl``, one
``_FF``                                                                                       session a corner and mode
``binner_SS.spef``, ``_TT``, ``_FF``   parasitics of the routed top at each corner            ``make views-top``, the functional sessions
``binner.func.SS.sdc`` and the other   stand-alone constraints of each mode (func, shift)     ``make handoff-sdc``,
five                                   at each corner                                         ``constraints/handoff/resolve.tcl``
``checks.txt``                         results of the view checks                             ``make handoff-checks``
``final.gds``                          layout, with its dates cleared                         the top's flow (``make final-top``), copied by
                                                                                              ``flow/handoff/gds_dates.py``
``final.v``, ``final.def``             routed netlist and DEF                                 the top's flow (``make final-top``)
=====================================  =====================================================  =====================================================

The stand-alone constraints are also committed in ``constraints/handoff/``,
because they change with the layout. Each file names its generator in its
first line.

Abstract
~~~~~~~~

The outline is 567.000 x 283.500 um. The abstract is the layout tool's
abstract of the routed top with its supply pins and upper obstructions
redrawn.

=========================  ===========  ======  =========
Pins                       Edge         Layer   Count
=========================  ===========  ======  =========
clocks, resets, geometry   west         M4      313
stream, AXI, scan
raster links 0 to 3        north        M5      648
raster links 4 to 7        south        M5      648
VDD                        over the     M9      198 shapes
                           die
VSS                        over the     M9      165 shapes
                           die
=========================  ===========  ======  =========

``clk`` and ``axi_clk`` are marked as clock pins. A supply pin shape is the
part of an M9 mesh strap (1.6 um wide) under one 16 um bump pad, taken from the
grid's bump points (``build/top/power_sources.toml``, the list that the
sign-off configuration carries). Bumps are 50 um apart on each rail, with VSS
offset by half a pitch. M1 to M8 are obstructed over the whole outline, which
covers the northeast keep-out. On M9 the rest of every mesh strap is an
obstruction, so the chip's bumps land only on the pin shapes.

Every signal pin carries an antenna figure for the chip's antenna check, on
the pin's own layer: an input its gate area (``ANTENNAGATEAREA``) and an
output its diffusion area (``ANTENNADIFFAREA``). The kit's cell LEFs hold no
antenna figures, so ``flow/handoff/cell_antenna.py`` measures every signal
pin of the kit's cells in their layouts. A pin's gate area is the gate poly
over active that its net reaches through the local interconnect, with the
gate cuts taken out, and its diffusion area is the active beside the gates
that its net's local interconnect touches. An input's figure sums the gate
areas of the cell pins that its net reaches in the routed top, and an
output's the diffusion areas of the cell pins that drive it. Every port is
buffered next to its pin, so each figure is that of one cell pin. The 20 AXI
inputs that no register reads reach no gate and carry a gate area of 0.

==============================================  ======  ======  ===================  ============================
Pins                                            Layer   Count   Figure (um2)         Cell pin
==============================================  ======  ======  ===================  ============================
``clk``                                         M4      1       gate 0.012960        ``BUFx16f`` A
``axi_clk``, both resets, 136 other inputs      M4      139     gate 0.004320        ``BUFx4f`` or ``HB4xp67`` A
``rastN_ready``                                 M5      8       gate 0.004320        ``BUFx4f`` A
35 ``geom_data``, 7 ``scan_in``                 M4      42      gate 0.003240        ``HB3xp67`` or ``BUFx3`` A
26 ``scan_in``                                  M4      26      gate 0.002160        ``BUFx2`` A
``scan_in[35]``                                 M4      1       gate 0.006480        ``BUFx6f`` A
6 ``geom_data``                                 M4      6       gate 0.001080        ``HB1xp67`` A
AXI inputs that no register reads               M4      20      gate 0               none
raster link outputs                             M5      1,288   diffusion 0.011016   ``BUFx4f`` Y
``geom_ready``, 40 AXI outputs                  M4      41      diffusion 0.011016   ``BUFx4f`` Y
``s_axi_wready``, 25 ``scan_out``               M4      26      diffusion 0.005508   ``BUFx2`` Y
8 ``scan_out``                                  M4      8       diffusion 0.009558   ``BUFx3`` Y
3 ``scan_out``                                  M4      3       diffusion 0.016524   ``BUFx6f`` Y
==============================================  ======  ======  ===================  ============================

Timing models
~~~~~~~~~~~~~

There is a model for each mode at each corner, and each is written in a
session that loads one corner and one mode only, because with several corners
loaded the model takes the slow delays at every corner and the fast model
would hide hold. The sessions read the sign-off constraints of their mode
without the port drivers, since the clock port's driving cell would otherwise
be counted into every arc. The clocks are propagated, so the arcs carry the
routed tree's insertion delay, and the partitions are timed through their own
models, as in the top's flow. A shift session reads the parasitics that the
functional session of its corner wrote.

The setup and hold arcs of the model hold the 5% derates of the paths inside
the block. Its clock-to-output arcs hold delays without derates, so a
chip-level run must derate them like every other cell, as the checks below do
with the block's own derates.

The shift model's arcs equal the functional model's to within 0.01 ps. The
kit's scan flip-flop gives its D and SI pins setup and hold arcs without a
condition beside those that depend on SE, so holding ``scan_en`` at 1
removes no path from a port. The shift model adds a minimum period of
``axi_clk``, which is a clock of its own in shift mode: 665.2 ps at SS,
455.1 ps at TT and 339.7 ps at FF. A chip-level session must load the models
of one mode only, because the timer compares models of one cell as views of
one corner and warns of that period check.

A shift model at SS was also written from the shift constraints with the port
drivers. It came out identical to the one without them, although the drivers
moved the clock arrivals by 6 to 8 ps, so the layout tool counts no port
driver into the model. The functional models were not written with the
drivers on this layout, and all views are still written without them.

Parasitics
~~~~~~~~~~

The hand-off holds one set of parasitics, a file for each corner, each
written by the session that wrote the functional model of that corner. The
top's flow also writes ``build/top/final.spef`` at the end of routing, which
the hand-off no longer copies. The kit's extraction rules have one corner, so
the three files hold the same parasitics except on one net. On
``scan_en_0_22`` the resistor pair around the SE pin of
``u_axi_regs.g_counter[5].count_bytes[0][4]`` is split at a slightly
different point at each corner (0.413569 and 27.1318 ohm at SS, 0.413487 and
27.1319 at TT, 0.413354 and 27.1320 at FF), with the same sum within
0.00004 ohm. The split repeats exactly when the views are written again, and
``final.spef`` equals the FF file. Why the split follows the corner was not
traced.

Stand-alone constraints
~~~~~~~~~~~~~~~~~~~~~~~

The sign-off constraints measure every port budget from the clock arrival at a
reference register near the tree's mean, through a helper of the sign-off
installation. The generator reads the sign-off constraints of one mode on the
routed top at one corner and writes them with every port delay as a number
against the clock edge at the port. An input delay adds the reference
register's late arrival to a maximum budget and its early arrival to a minimum
one. An output delay subtracts the early arrival from a maximum budget and the
late arrival from a minimum one. Each port delay also carries the clock
reconvergence credit that the timer gives the port's worst path against the
reference register, because a plain number gets no such credit. That credit
differs between the raster links of different partitions, so output delays
come in several groups.

======  =========================================  =============  ============
Corner  Reference register                         clk arrival    axi_clk
                                                   early/late     arrival
                                                   (ps)           early/late
                                                                  (ps)
======  =========================================  =============  ============
SS      ``u_bbox.box_data[53]`` (clk),             454.4 / 520.9  461.4 / 529.8
        ``u_axi_regs.coverage_hi[10]`` (axi_clk)
TT      same                                       343.9 / 393.6  337.4 / 386.1
FF      same                                       281.2 / 321.0  264.6 / 301.2
======  =========================================  =============  ============

The files hold the layout's arrivals, so they must be regenerated
(``make handoff-sdc``) and committed with every new routed top.

Layout
~~~~~~

The top's flow merges the routed DEF with the cells' and the partition's
layouts in ``flow/top/gds.py``, which writes the time of writing twice into
the library's header and into the header of each of its 201 structures, as a
GDS stream does by default. Two builds of equal DEF and netlists therefore
gave top GDS files of equal length with different sums. The release build
(8872bedc21772902) and the build of run C4, the whole ``make signoff`` of
commit b4c90c2 (c482c813647955b1), differ in 1,212 bytes, all of them in
those dates (13:38:17 against 12:15:31). The partition's merge writes no
dates, so its GDS was equal in both builds. ``make handoff`` copies the top's
GDS through ``flow/handoff/gds_dates.py``, which sets both dates of every
such header to zero and leaves every other byte as it is. The copies from the
release build, from the build of run C4 and from a third merge of the release
DEF have one sum (bb0e95403ff00dc4), and the merge script writes the same
bytes when its time stamps are turned off. The top's own
``build/top/final.gds`` keeps its dates, because the top's flow stays as it
was released.

Make targets
~~~~~~~~~~~~

=========================  ======================================================
Target                     Result
=========================  ======================================================
``views-top``              abstract, models and parasitics in ``build/top/views``
``handoff-sdc``            the six stand-alone files in ``constraints/handoff``
``handoff-checks``         ``build/top/views/checks.txt``, fails on any mismatch
``handoff-checks-bad``     fails unless every check fails on its bad input
``handoff-top``            all of the above
``handoff``                the layouts of both levels, ``handoff-top``, the
                           copies and the manifest
=========================  ======================================================

Another routed top
~~~~~~~~~~~~~~~~~~

The same rules build and check the views of another routed top, such as
that of an ECO, when make is given its folders. The source folder must hold
``final.odb``, ``final.def``, ``final.v`` and ``final.gds`` of the routed
top. The partition's views are copied from the base build in either case.

======================  ==============================================  ======================================
Variable                Meaning                                         Default
======================  ==============================================  ======================================
``HANDOFF_SOURCE``      folder of the routed top                        ``build/top``
``HANDOFF_DIR``         folder of the hand-off and its manifest         ``build/handoff``
``HANDOFF_SDC_DIR``     folder of the stand-alone constraints           ``constraints/handoff`` for the base
                                                                        top, else ``HANDOFF_DIR-work/constraints``
``HANDOFF_BUMPS``       bump points of the supply pins                  ``signoff/binner_bumps.toml``
======================  ==============================================  ======================================

The views are written into ``views`` in the source folder, and the check
sessions work in ``HANDOFF_DIR-work`` (``build/handoff-work`` for the base
top). For example, ``make handoff HANDOFF_SOURCE=build/eco/counter_clear/layout
HANDOFF_DIR=build/eco/counter_clear/handoff`` builds and checks the views of
that database without touching those of the base top or the committed
stand-alone constraints.

Checks
~~~~~~

``make handoff-checks`` loads every view once and compares two sets of slacks.
It fails on a missing file, an unparsed line, a port timed in one view only, or
any difference beyond the tolerance.

Loading. The abstract, the three functional models, the three SPEF files and
the six stand-alone constraint files (the last two on the routed netlist) are
read by the open timer. Any warning or error while a view is read fails the
check, and none was given. The shift models are read in their own check
sessions below, under the same rule. The same session finds every signal pin
of the abstract on the outline (313 on M4 at the west edge, 648 on M5 at each
of the north and south edges), the 1,609 signal pins equal to the ports of
the routed netlist, and each of the 594 VDD and 495 VSS bump points on a pin
shape of its net.

Antenna figures. The loading session sums the measured figures of the cell
pins on each port's net in the routed netlist and compares them with the
abstract. Every input must carry a gate area and every output a diffusion
area, on the pin's layer and equal to the sum within 0.000001 um2, and any
other figure that a pin carries must match too. All 1,609 signal pins passed,
with 243 gate and 1,366 diffusion areas. The measurement itself fails when a
signal pin of a cell LEF has no labelled net in the cell's layout, an input
reaches no gate or has diffusion, or an output has no diffusion. All 902
signal pins of each of the 202 RVT and 202 LVT cells passed.
The constraint files are read again in the check sessions below, where any
warning of the reading stops the session (the expected warning that
``axi_clk`` has no path from ``clk`` aside).

Constraints. The routed top with its SPEF is timed once with the sign-off
constraints and once with the stand-alone file, for each mode and corner. The
worst setup and hold slack and the worst setup and hold slack of each of the
1,607 signal ports must agree within 0.05 ps, since the delays are written to
0.01 ps. The largest port difference was 0.006 ps.

=====  ======  =======================  =======================
Mode   Corner  Worst setup (ps),        Worst hold (ps),
               sign-off / stand-alone   sign-off / stand-alone
=====  ======  =======================  =======================
func   SS      16.115 / 16.113          20.425 / 20.425
func   TT      228.428 / 228.427        17.867 / 17.868
func   FF      333.626 / 333.622        9.373 / 9.368
shift  SS      6126.959 / 6126.957      20.425 / 20.425
shift  TT      6394.306 / 6394.306      17.867 / 17.868
shift  FF      6521.495 / 6521.496      9.373 / 9.368
=====  ======  =======================  =======================

Timing models. Each model is timed in a netlist that holds only the block,
with the stand-alone constraints of its mode and corner, and each port's
worst setup and hold slack is compared with the routed top's under the same
constraints. Through the model an input's slack comes from its setup and hold
arcs and an output's from its clock-to-output arcs. The tolerance is 5 ps. The
model merges all paths from one port into one arc per edge and interpolates
between eight characterized slews, so a port that fans out to many registers
can differ by a few ps. 5 ps is below the 8 ps hold uncertainty, so a
difference inside it can't hide a hold fault of the size that uncertainty
covers.

=====  ======  ===========================  ==========================
Mode   Corner  Largest setup difference     Largest hold difference
=====  ======  ===========================  ==========================
func   SS      -1.589 ps (``scan_in[4]``)   +1.275 ps (``scan_in[4]``)
func   TT      -1.504 ps (``scan_in[17]``)  +1.504 ps (``scan_in[0]``)
func   FF      -1.751 ps (``scan_in[0]``)   +1.384 ps (``scan_in[0]``)
shift  SS      -1.590 ps (``scan_in[4]``)   +1.275 ps (``scan_in[4]``)
shift  TT      -1.504 ps (``scan_in[17]``)  +1.504 ps (``scan_in[0]``)
shift  FF      -1.752 ps (``scan_in[0]``)   +1.384 ps (``scan_in[0]``)
=====  ======  ===========================  ==========================

In both modes the scan outputs differ by up to 1.06 ps and every port outside
the scan chains by less than 0.86 ps. 3,172 port checks were timed at each
corner in each mode. 21 ports have no timed path in either mode:
``scan_en``, which is held by case analysis, and the 20 AXI inputs that no
register reads.

Bad inputs. ``make handoff-checks-bad`` runs as part of ``make handoff`` and
must see every check fail once.

==============================================  ===================================================
Bad input                                       Failure
==============================================  ===================================================
abstract without its first VDD pin shape        VDD bump point 528.5 19.667 lies on no pin
SS functional file with the output delay of     ``rast0_data[0]`` setup slack 286.731 ps against
raster links 0, 1 and 4 longer by 1 ps          287.727 ps, and 482 other outputs of those links
slow model timed at the fast corner, as a       ``axi_rst_n`` hold slack -163.841 ps against
session with several corners would write it     9.368 ps, and 3,166 other port checks
slow shift model timed at the fast corner in    ``axi_rst_n`` hold slack -163.841 ps against
shift mode                                      9.368 ps, and 3,166 other port checks
abstract without the gate area of its first     ``axi_clk`` has no gate area, 0.004320 um2 in the
input and with the diffusion area of its        routed netlist, and ``geom_ready`` diff area 0.022032
first output doubled                            um2 against 0.011016 um2
RVT cell LEF with pin Y of ``BUFx4f`` renamed   ``BUFx4f_ASAP7_75t_R Z: no labelled net``
Z, measured in the RVT layouts
==============================================  ===================================================

The functional model in place of the shift one is no bad input for this
check, because in shift mode the two gave the same port slacks within
0.011 ps at SS and FF.

Not checked
~~~~~~~~~~~

The abstract was read but not used by a router or an antenna check at chip
level. Its antenna figures rest on the drawn cell layouts, measured by the
project's own script, as the kit gives none to compare them with. They cover
the gate and diffusion areas only: the wire inside the block between each pin
and its buffer is given no metal area, and the partition's abstract carries
no antenna figures, because the chip places only ``binner``. The constraint
checks time the top with the layout tool's timer, as the top's flow does. The
sign-off command's own timing was not run on the stand-alone files. The
netlist and DEF of the hand-off are copied unchanged, and the GDS with its
dates cleared, and none of them was checked here.

Outline and edges
-----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 567.000 x 283.500 um (2:1), origin at the southwest corner
   * - partitions
     - 101.898 x 131.760 um each; 0 to 3 in the north row in R0, 4 to 7 in the south row mirrored (MX)
   * - channels
     - 10.422 um between partitions in a row, 11.880 um centre channel
   * - signal layers
     - M2 to M7 in the top, M2 to M6 in the partitions; M7 only over the partitions
   * - supply layers
     - M8 and M9 mesh over the whole die, M7 straps to the partitions' M6 supply pins

The keep-out at the northeast corner runs from (453.600, 198.450) to
(567.000, 283.500) um, 113.400 x 85.050 um, which is one fifth of the width
by three tenths of the height rounded outward to the site and row grid. It
is reserved for the die's process monitor and thermal diode. The block has no
cell in it and no wire on M1 to M7, and its M8 and M9 supply mesh crosses it,
so the chip's monitor and diode are placed there and wired on M1 to M7.

Pin order
~~~~~~~~~

Signal pins stand on three edges and none on the east edge. The west pins
are on M4 at a 0.432 um pitch and are listed north to south. Each raster
link is on M5 at a 0.576 um pitch, directly over (north row) or under (south
row) the partition that drives it, and is listed west to east. The table was
read by ``checks/pin_order.py`` from the routed top of the whole
``make signoff`` of commit b4c90c2.

.. list-table::
   :header-rows: 1

   * - Edge
     - Order
     - Pins
     - Span (um)
   * - west
     - ``geom_valid``, ``geom_ready``, ``geom_data[127]`` down to ``geom_data[0]``
     - 130
     - y 143.244 to 87.516
   * - west
     - ``clk``, ``rst_n``, ``axi_clk``, ``axi_rst_n``
     - 4
     - y 87.084 to 85.788
   * - west
     - AXI write address, write data, write response, read address and read data channels in that order, each with valid, ready, then its fields from the most significant bit down
     - 106
     - y 85.356 to 39.996
   * - west
     - ``scan_en``, ``scan_in[0]`` to ``scan_in[35]``, ``scan_out[0]`` to ``scan_out[35]``
     - 73
     - y 39.564 to 8.460
   * - north
     - for N = 0 to 3: ``rastN_data[0]`` to ``rastN_data[79]``, ``rastN_valid``, ``rastN_ready``, ``rastN_data[80]`` to ``rastN_data[159]``
     - 648
     - link 0 at x 8.316 to 102.204, link 1 at 120.636 to 214.524, link 2 at 232.956 to 326.844, link 3 at 345.276 to 439.164
   * - south
     - the same order for N = 4 to 7
     - 648
     - link 4 at x 127.548 to 221.436, link 5 at 239.868 to 333.756, link 6 at 352.188 to 446.076, link 7 at 464.508 to 558.396

Power
-----

The block has one supply, VDD, and ground, VSS, both brought out on the M9
mesh. Its static drop was analysed with the mesh fed at 16 um bumps on a
50 um pitch for each rail, VSS offset from VDD by half a pitch. Each bump
feeds every M9 strap of its rail that it crosses, at the bump's centre line
and a third of the bump above and below it.

.. list-table::
   :header-rows: 1

   * - Rail
     - Bumps
     - Bump centres (um)
     - Source points on M9
   * - VDD
     - 66
     - x = 25, 75, ... 525 and y = 25, 75, ... 275
     - 594
   * - VSS
     - 55
     - x = 50, 100, ... 550 and y = 50, 100, ... 250
     - 495

The chip's bump plan must feed the mesh at least that densely for the
block's share of the drop (2.0% at the top and 1.0% inside a partition) to
hold. The block's power on the workload was measured by the sign-off
command in the whole ``make signoff`` of commit b4c90c2, at 850 MHz at the
typical corner (0.70 V, 25 C). The top's figure counts each partition with
the power of the partition's own sign-off run. The current is the power over
0.70 V, and VSS returns what VDD supplies.

.. list-table::
   :header-rows: 1

   * - Load
     - Power
     - Current on VDD and on VSS
   * - each partition
     - 34.3 mW
     - 49.0 mA
   * - the top's own logic
     - 5.9 mW
     - 8.5 mA
   * - the block
     - 280.5 mW
     - 400.7 mA, on average 6.1 mA a VDD bump and 7.3 mA a VSS bump

In that run the worst drop was 0.639% inside a partition (on VDD, 4.5 mV)
and 1.576% at the top (on VSS, 11.0 mV), 2.22% in all against 3%.

Clocks
------

``clk`` runs at 850 MHz. ``axi_clk`` must come from the chip's divide-by-two
of the same source, with its rising edges aligned to every other rising edge
of ``clk`` at the block's pins, because every path between the two is timed
as synchronous with no offset. An offset of ``axi_clk`` against ``clk`` at
the pins moves the slack of those paths one for one. In shift mode both pins
are driven by the tester at 100 MHz in phase.

The insertion delay runs from the block's clock pin to the clock pins of
the flip-flops and SRAMs. Each range runs from the earliest arrival, with
the early derate of 0.95, to the latest, with the late derate of 1.05, and
the mean is taken over the midpoints.

.. list-table:: Insertion delay (ps)
   :header-rows: 1

   * - Clock and sinks
     - Slow corner
     - Typical corner
     - Fast corner
   * - ``clk``, the top's 1,862 flip-flops
     - 448.2 to 533.8, mean 491.8
     - 346.0 to 409.2, mean 374.4
     - 284.1 to 338.0, mean 307.5
   * - ``clk``, the partitions' 36,152 flip-flops
     - 460.6 to 573.2, mean 518.0
     - 339.3 to 425.3, mean 383.2
     - 271.5 to 344.7, mean 307.6
   * - ``clk``, 48 SRAM clock pins
     - 489.0 to 608.2, mean 550.4
     - 363.1 to 443.4, mean 404.7
     - 291.8 to 354.2, mean 322.5
   * - ``axi_clk``, the top's 77 flip-flops
     - 458.4 to 527.4, mean 492.8
     - 335.2 to 384.6, mean 359.8
     - 262.7 to 300.3, mean 281.5

.. list-table:: Worst slack between the two clocks (ps)
   :header-rows: 1

   * - Paths
     - Slow corner
     - Typical corner
     - Fast corner
     - Limits
   * - ``clk`` to ``axi_clk``, setup
     - 472.0
     - 673.6
     - 749.8
     - ``axi_clk`` early
   * - ``clk`` to ``axi_clk``, hold
     - 59.1
     - 46.5
     - 38.3
     - ``axi_clk`` late
   * - ``axi_clk`` to ``clk``, setup
     - 72.6
     - 412.6
     - 599.4
     - ``axi_clk`` late
   * - ``axi_clk`` to ``clk``, hold
     - 168.8
     - 87.5
     - 39.9
     - ``axi_clk`` early

The rising edge of ``axi_clk`` may therefore lag that of ``clk`` by at most
38 ps and lead it by at most 39 ps at the block's pins, beyond the 35 ps
setup and 8 ps hold uncertainty that the slack already holds. Both limits
are set by hold at the fast corner. Both tables were made by
``checks/clock_insertion.tcl`` on the final netlists of the whole
``make signoff`` of commit b4c90c2, timed flat with the sign-off parasitics
of the top and of the partition at each corner.

Resets
------

``rst_n`` and ``axi_rst_n`` are active low and synchronous to ``clk`` and
``axi_clk``. Each is taken through a pipeline of flip-flops in its own
domain, and the logic leaves reset up to three cycles of its clock after the
pin is released. From the first edge that samples a reset pin low until
then, neither the geometry stream (core reset) nor the AXI port (AXI reset)
accepts a transfer, so none is taken that the reset then drops.

At power-up both resets must be asserted together with both clocks running,
for at least 8 cycles of ``axi_clk``, and released together at a common
rising edge of the two clocks. This is the sequence that the testbench and
the four-state reset check apply, and the configuration registers have no
defined value before the AXI reset. After power-up either reset may be
asserted alone at any time, for any number of cycles from one, and the
interface document (section Resets) gives what each does at the ports.

Port timing
-----------

The port budgets are the specification's and stand in the functional
constraints. Delays count from the clock's mean arrival at the block's
registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (max)
     - Output delay (max)
   * - ``geom_*``
     - ``clk``
     - 530 ps
     - 530 ps
   * - ``rastN_*``
     - ``clk``
     - 470 ps
     - 470 ps
   * - ``s_axi_*``
     - ``axi_clk``
     - 1,180 ps
     - 1,180 ps
   * - ``rst_n``
     - ``clk``
     - 530 ps
     -
   * - ``axi_rst_n``
     - ``axi_clk``
     - 1,180 ps
     -
   * - ``scan_*`` in shift mode
     - both
     - 3,000 ps
     - 3,000 ps

Minimum delays are 0. Every input is modelled as driven by a
``BUFx4_ASAP7_75t_R`` and every output as loaded with 4 fF.

The block's own constraints count port delays from the mean clock arrival
at its registers through the sign-off command's ``at_mean_arrival`` helper.
The stand-alone constraints in ``constraints/handoff`` give the same budgets
for each mode and corner with the delays resolved from the routed tree, so
they count from the clock edge at the port and need no helper.

Scan
----

The block has 36 chains, all on the west edge. Chain k runs from
``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 3 are the top's own, and
chains 4 to 35 are the partitions' chains, chain j of partition p being
chain 4 + 4p + j. A partition's chain is wired straight from the top's pins
to the partition's own scan ports, with no top flip-flop on it. In shift mode
``scan_en`` is held at 1, which selects the scan input of every flip-flop
and opens every clock gate, and both clocks run at 100 MHz in phase. No
chain mixes the two clocks, so there is no lockup latch.

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
     - Clock
     - Flip-flops each
     - At ``scan_out``
   * - 0
     - top
     - ``clk``
     - 620
     - the data shifted in
   * - 1 and 2
     - top
     - ``clk``
     - 621
     - the complement
   * - 3
     - top
     - ``axi_clk``
     - 77
     - the complement
   * - 4 + 4p, for p = 0 to 7
     - partition p
     - ``clk``
     - 1,129
     - the complement
   * - 5 + 4p to 7 + 4p, for p = 0 to 7
     - partition p
     - ``clk``
     - 1,130
     - the data shifted in

ASAP7's scan flip-flops have only an inverted output, so a chain inverts
the data at each stage and at each inverter that repair left on it. The
last column gives what an odd or even count of inversions makes of the data.
The longest chain takes 1,130 shift cycles, 11.30 us at 100 MHz. The lengths
and inversions were traced by ``checks/scan_chains.py`` in the final netlists
of the whole ``make signoff`` of commit b4c90c2, and match those that the
shift simulation of that run pushed through every chain.

Estimates
---------

The SRAMs have typical-only timing views and no drawn layout in the kit.
Their timing carries a 10% derate. Their power is what the typical views give
on the workload together with the stated 1.5 mW for each
``fakeram_256x128`` and 1.0 mW for each ``fakeregfile_128x64``. They stand as
empty cells in the GDS. These figures rest on them and are estimates:

* timing at the SRAM pins, in the partition's timing views as well
* the insertion delay at the SRAM clock pins
* the power and current on the workload
* the static drop at both levels
