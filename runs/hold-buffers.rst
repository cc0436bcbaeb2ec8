Hold buffers of the partition
=============================

The routed ``binner_partition`` of the baseline build of commit 3c1637b, whose
RTL equals that of commit fd3c003, holds 4,812 hold buffers. They are 20.9% of
its 22,975 cells without taps, fill and macros, and take 400 um2. Each buffer
was followed to the endpoint of the worst hold path through it, and the
endpoints were sorted into classes, to find what sets the hold requirement of
each class and what area and power a later change could recover. The layout
flow was not changed for the diagnosis, and the last section records the
step that followed from it.

The figures below were read from that build with
``flow/scripts/report_hold_classes.tcl``, run from the repository's root at 2
threads::

    PARTITION_SETTINGS=flow/partition/settings.tcl FLOW_SCRIPTS=flow/scripts \
      PNR_HOOKS=tools/hooks KIT_TCL=build/kit/kit.tcl RESULTS=build/partition \
      VIEWS=build/partition/views SDC_FUNC=constraints/binner_partition.func.sdc \
      $PNR_RUN flow/scripts/report_hold_classes.tcl

``$PNR_RUN`` is the layout tool's command line from ``tools/tools.mk``. The
script loads ``final.odb`` with the slow and fast libraries, the functional
constraints and the extracted SPEF of the partition's views at both corners,
and sets the sign-off aim of the route stage's hook, as the repair had it. A
buffer is counted in the class of the worst hold path through it at either
corner. An endpoint's figures come from its worst hold path at the fast
corner. The slack without buffers is that slack less the delay of the hold
buffers on the path. It leaves out the load that the first buffer takes off
the original driver, so it reads a little low.

Buffers by class
----------------

Slacks are at the fast corner, in ps, as mean and least over the endpoints of
each class. The last two columns count the endpoints whose slack without
buffers is below zero and below the repair's 10 ps margin.

.. list-table::
   :header-rows: 1

   * - Endpoint class
     - Buffers
     - Endpoints
     - Chain delay
     - Slack
     - Slack without buffers
     - Below 0 ps
     - Below 10 ps
   * - SRAM write data
     - 641
     - 140
     - 64.4
     - 42.9 / 33.0
     - -21.5 / -40.1
     - 136
     - 139
   * - SRAM address
     - 159
     - 32
     - 66.8
     - 42.9 / 27.2
     - -23.9 / -35.9
     - 30
     - 31
   * - SRAM enable
     - 43
     - 9
     - 79.5
     - 52.4 / 34.7
     - -27.1 / -40.7
     - 9
     - 9
   * - SRAM write mask
     - 13
     - 2
     - 69.9
     - 40.3 / 39.7
     - -29.6 / -35.9
     - 2
     - 2
   * - flop to flop, scan input
     - 3,211
     - 2,807
     - 17.9
     - 21.8 / 14.6
     - 3.9 / -9.2
     - 373
     - 2,656
   * - flop to flop, data input
     - 157
     - 152
     - 16.5
     - 31.8 / 21.0
     - 15.3 / 4.2
     - 0
     - 24
   * - input port to flop, data input
     - 576
     - 182
     - 44.2
     - 24.6 / 16.3
     - -19.6 / -31.3
     - 164
     - 170
   * - input port to flop, scan input
     - 12
     - 4
     - 43.9
     - 21.7 / 20.1
     - -22.2 / -31.1
     - 4
     - 4
   * - total
     - 4,812
     - 3,328
     -
     -
     -
     - 718
     - 3,035

No hold buffer ends at an output port, at a clock gate enable or on a path
that an SRAM launches. The slow corner binds nowhere, because its least slack
over these endpoints is 46.7 ps.

The requirement at the fast corner is given below in ps after the launching
clock edge, as the sum of the library hold time, the hold uncertainty, the
tree skew, the derate spread and the reconvergence credit (CRPR). The tree
skew is the capturing pin's early clock arrival less the launching flop's
early arrival, and the spread is the late arrival at the capturing pin less
its early one. For an input port the launch is the early clock arrival at the
port's reference register. The data path is the time from the launching clock
edge to the endpoint without the hold buffers.

.. list-table::
   :header-rows: 1

   * - Endpoint class
     - Library hold
     - Uncertainty
     - Tree skew
     - Spread
     - CRPR
     - Required
     - Data path
   * - SRAM write data
     - 50.0
     - 8.0
     - 11.7
     - 18.1
     - -4.3
     - 83.5
     - 62.0
   * - SRAM address
     - 50.0
     - 8.0
     - 13.2
     - 18.8
     - -7.3
     - 82.7
     - 58.8
   * - SRAM enable
     - 50.0
     - 8.0
     - 12.0
     - 18.8
     - -7.4
     - 81.4
     - 54.3
   * - SRAM write mask
     - 50.0
     - 8.0
     - 24.8
     - 19.5
     - -7.8
     - 94.4
     - 64.8
   * - flop to flop, scan input
     - 10.2
     - 8.0
     - 0.0
     - 21.3
     - -7.4
     - 32.1
     - 36.1
   * - flop to flop, data input
     - 5.7
     - 8.0
     - 1.3
     - 21.5
     - -5.2
     - 31.3
     - 46.6
   * - input port to flop, data input
     - 8.0
     - 8.0
     - -0.1
     - 20.2
     - -0.2
     - 36.0
     - 16.3
   * - input port to flop, scan input
     - 10.1
     - 8.0
     - 1.3
     - 21.1
     - 0.0
     - 40.5
     - 18.3

Scan links
----------

Two thirds of the buffers (3,211) sit on scan links, from one flop's QN to
the next flop's scan input. The tree is balanced for these pairs, with a mean
tree skew of 0.0 ps. The requirement of 32.1 ps is the flop's hold time, the
uncertainty and 13.9 ps of derate spread that the common clock path does not
give back. The link itself takes 36.1 ps, so only 373 of the 2,807 endpoints
miss zero slack without buffers, and 2,283 more miss the 10 ps margin
alone.

The spread stays because chain neighbours rarely share a leaf. The chains are
stitched by location after global placement, before the tree exists, and the
tree builder then clusters the flops into leaves of its own. Two flops on one
leaf net share their clock path down to that net, and their link gets about
20 ps of credit. Two flops on different leaves share it only down to the
branch where their leaves part.

.. list-table:: Flop to flop scan links, fast corner
   :header-rows: 1

   * - Clock nets of the two flops
     - Links
     - With hold buffers
     - Mean CRPR (ps)
     - Mean slack (ps)
   * - one leaf net
     - 1,484
     - 4
     - -19.4
     - 22.7
   * - different leaf nets
     - 3,020
     - 2,803
     - -7.8
     - 21.7

The worst hold path of the routed partition, in the route stage's hold
report, is one such link without a buffer. Its two flops are 21 ps apart in
clock arrival, and the link meets hold only because 15.3 ps of that comes
back as CRPR::

   116.8  116.8   clock network delay (propagated)
    37.1  154.0 v u_link.g_entry[2].entry_word[47]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    -3.8  150.2 v u_link.g_entry[2].entry_word[43]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
   137.8  137.8   clock network delay (propagated)
     8.0  145.8   clock uncertainty
   -15.3  130.5   clock reconvergence pessimism
     7.2  137.7   library hold time
          12.5   slack (MET)

This cause lies plainly in the order of the chains against the clock tree,
and the fix is plain. Each chain is reordered by leaf net once the tree
stands, before the timing repair. A trial of that change is described below.

SRAM inputs
-----------

The SRAM inputs take 856 buffers (18%) on 183 endpoints. Their requirement
is about 83 ps, of which 50 ps is the hold time of the SRAMs' typical-only
view. Every picosecond of their shortfall rests on that value. With a hold
time of zero, none of these endpoints would need a buffer, even at the 10 ps
margin. These endpoints and their buffer counts are therefore estimates, until
the macros have a fast view.

The 10% derate of the SRAM views adds nothing to these checks. The timer
applies a cell delay derate to the macro's delay arcs and not to its hold
check, so the library hold time reads 50.0 ps in every path. The derate
matters for paths that an SRAM launches, and none of these carries a hold
buffer.

The SRAM clock pins are also clocked late, by 12 to 13 ps against the
launching flops and by 25 ps at the mask macros' write mask. Each SRAM's clock
buffer has the master of the nearest leaf buffer and hangs from that leaf's
parent net, but its load of 25 fF clock pins (two of them on a mask macro)
and their wire makes it slower than the leaf buffers. In the second trial
below, a BUFx12f in its place cut this skew by 3 to 9 ps. Part of the
lateness rests on the pin capacitance of the typical view.

The repair also goes well past its target at these pins. The mean slack with
buffers is 43 ps and the least 27 ps, against a target of 10 ps, which puts
about half of each chain's 64 ps beyond the need. In a trial session on the
clock tree database of the same build, the 763 hold buffers that then lay on
SRAM paths were removed and the hold repair was run again. It left the least
SRAM slack at 23.6 ps with the 10 ps margin and at 23.0 ps with none. The
excess therefore does not come from the margin, and its cause was not
found. That trial's script is not in the repository.

Input ports and the margin
--------------------------

The input ports take 588 buffers (12%) on 186 endpoints. An input's data
counts from the early clock arrival at its reference register, as the port
budgets of the constraints set it, with a minimum input delay of 0 ps. The
timer gives no reconvergence credit between that register and the capturing
flop, so the whole derate spread of about 20 ps stays in the requirement of
36 to 40 ps. The port buffer and the wire take only 16 to 18 ps, and 168 of
the 186 endpoints miss zero slack without buffers. This class does not rest
on the SRAM view.

The 157 buffers counted at flop data inputs would mostly not be needed by the
estimate, because none of their 152 endpoints misses zero and 24 miss the
margin. They were not traced further.

Across all classes, 718 endpoints miss zero slack without buffers and 3,035
miss the 10 ps margin. The margin is set in the settings for the few
picoseconds that flat timing at the top adds inside the partition. Under the
sign-off aim of the hooks, the layout tool's hold slacks already hold an
allowance for switching neighbours, so the margin is counted on top of it.

The hold buffers are BUFx2 (3,124) and BUFx4 (1,683) cells and five larger
buffers, with a mean delay of 15.6 ps each on the worst fast paths. The
kit's HB1xp67 to HB4xp67 delay cells are excluded by the ``*xp*`` pattern of the don't-use list. By
the fast library, HB4xp67 gives 40.7 ps into 1.44 fF for the area of a BUFx4
(0.102 um2), which gives 17.9 ps. Neither the margin nor the delay cells were
tried in a layout.

Trial with chains in leaf order
-------------------------------

The clock tree and route stages were run again in a scratch folder outside
the build, on the baseline's ``2_place.odb`` at 4 threads. Run unchanged,
they gave the baseline's figures exactly (3,870 hold buffers after the tree,
4,812 routed, the same slacks). In the trial, a scratch script was sourced in
a copy of the clock tree stage after the SRAM clock buffers and before the
repair. It walked each chain from its ``scan_in`` port, grouped the flops by
the clock net at their CLK pin, ordered the groups by the mean position of
their flops in the old chain, kept the old order inside each group, and
reconnected the scan inputs. Each chain kept its ports and its 1,127 flops.
A second trial also gave each SRAM's clock buffer the root buffer's master
(BUFx12f).

.. list-table:: Routed and extracted, by the flow's own summary and the script above
   :header-rows: 1

   * - Figure
     - Baseline
     - Chains in leaf order
     - Also BUFx12f at the SRAM clocks
   * - scan links across leaf nets
     - 3,020
     - 202
     - 202
   * - hold buffers after the clock tree
     - 3,870
     - 1,513
     - 1,405
   * - hold buffers, routed
     - 4,812
     - 1,984
     - 1,840
   * - on flop to flop scan links
     - 3,211
     - 198
     - 186
   * - on SRAM inputs
     - 856
     - 990
     - 854
   * - hold buffer area (um2)
     - 400.2
     - 167.2
     - 156.6
   * - cells without taps, fill and macros
     - 22,975
     - 20,119
     - 19,912
   * - setup WNS, slow corner (ps)
     - +48.4
     - +31.1
     - +43.7
   * - hold WNS, fast corner (ps)
     - +12.5
     - +11.3
     - +11.6
   * - router violations
     - 0
     - 0
     - 0

Reordering the chains removes 2,828 hold buffers, 59% of them, and 2,856
cells. The stronger SRAM clock buffers cut the SRAM tree skew to 3.5 to
8.4 ps (16.8 ps at the write mask), but the SRAM inputs kept about the same
number of buffers (854 against 856). Their mean slack with buffers rose to 44
to 55 ps, so the gain went into the repair's excess at those pins.

Not checked
-----------

The trial layouts were not taken through the scan shift simulation, the
floorplan and scan checks, equivalence or the sign-off command, and their
chain wire length and shift-mode timing were not read. The reorder left two
buffers without a load where they had driven only a scan input. The trial
scripts are not in the repository. The SRAM figures rest on the typical-only
macro view and are estimates.

Chains in leaf order in the flow
--------------------------------

The reorder of the trial is now a step of the partition's clock tree stage,
``flow/scripts/scan_reorder.tcl``. It runs after the tree and the SRAM clock
buffers and before the timing repair. Each chain is walked from its
``scan_in`` port through buffers to its ``scan_out`` port, its flops are
grouped by the clock net at their CLK pins, and only the links that change
are reconnected, from one flop's QN to the next flop's SI as at stitching. A
chain therefore keeps its ports, its flops and its count of inversions. The
step stops the stage when a chain does not walk from port to port, when its
flops hang from more than one clock port, or when the walk after the reorder
differs from the order it built. In a session on the clock tree database
with one scan input cut, it stopped with ``scan: chain 1, after 1050 flops,
_02534_ leads to 0 scan loads``.

The partition flow was run with ``make final-partition check-partition`` at 4
threads on commit c42b31a with this step added, and twice, with the same
summary and the same ``final.v``. The baseline is the flow of the same commit
without the step. The stage log shows the crossings at each chain::

   scan: chain 0 on clk, 1129 flops on 44 leaf nets, 997 links across leaf nets before and 43 after, 0 link buffers removed
   scan: chain 1 on clk, 1130 flops on 71 leaf nets, 909 links across leaf nets before and 70 after, 0 link buffers removed
   scan: chain 2 on clk, 1130 flops on 57 leaf nets, 817 links across leaf nets before and 56 after, 0 link buffers removed
   scan: chain 3 on clk, 1130 flops on 43 leaf nets, 461 links across leaf nets before and 42 after, 0 link buffers removed

No link carried a buffer at that point, so none was removed. The figures
below come from the flow's summaries and from
``flow/scripts/report_hold_classes.tcl`` on both routed databases. The
shift-mode slacks were read in a session that loads the routed database, the
shift constraints and the extracted parasitics of both corners with the
sign-off aim of the route stage's hook. Its func-mode figures equal the
flow's, and that session's script is not in the repository.

.. list-table:: Partition, routed and extracted
   :header-rows: 1

   * - Figure
     - Baseline
     - Chains in leaf order
   * - scan links across leaf nets (of 4,515)
     - 3,184
     - 211
   * - hold buffers after the clock tree
     - 4,054
     - 1,600
   * - hold buffers after the global route repair
     - 4,564
     - 2,061
   * - hold buffers, routed
     - 5,024
     - 2,061
   * - on flop to flop scan links
     - 3,286
     - 198
   * - on SRAM inputs
     - 967
     - 1,052
   * - on input ports
     - 520
     - 514
   * - hold buffer area (um2)
     - 403.1
     - 169.9
   * - cells without taps, fill and macros
     - 23,436
     - 20,569
   * - setup WNS, slow corner (ps)
     - +61.9
     - +53.0
   * - hold WNS, slow corner (ps)
     - +30.3
     - +31.3
   * - setup WNS, fast corner (ps)
     - +250.0
     - +233.2
   * - hold WNS, fast corner (ps)
     - +11.5
     - +10.2
   * - hold WNS in shift mode, fast corner (ps)
     - +11.5
     - +10.2
   * - router violations
     - 0
     - 0
   * - scan shift, four chains
     - pass
     - pass

The step removes 2,963 hold buffers (59%) and 2,867 cells. The route stage
added no hold buffer after the global route repair, where the baseline added
460. The SRAM inputs take 85 more buffers, as in the trial, and one buffer
now sits before the output port ``credit_return``, a class that the baseline
did not have.

The floorplan and scan checks of ``check-partition`` pass, with chain
lengths of 1,129 and 1,130. The scan shift check was run on the routed
netlist of the flow, with ``make check-scan-partition
CHECK_PARTITION_NETLIST=build/partition/final.v``, because the sign-off
netlist that its final stage reads was not made. All four chains shift 256
or 257 bits through with the traced polarity, and the baseline's routed
netlist passes the same check. ``make check-scan-bad`` passes, because the
check still fails on a netlist with one scan enable cut. ``make
equiv-partition EQUIV_NETLIST=build/partition/final.v`` passes in 13 s.

The top was run on the new partition with ``make final-top``, and its route
checks and ``make check-top`` pass. Its own four chains were left in location
order. Although 634 of their 1,935 links cross leaf nets, only 44 of the
top's 686 hold buffers
lie on them (1 of 1,183 in the baseline), so the cause is not plain there.
The worst setup slack of the top at the slow corner fell from +71.9 to
+16.1 ps, on a path from ``s_axi_araddr[9]`` to an ``axi_clk`` read data
register that lies wholly in the top. Its worst hold slack at the fast corner
is +9.4 ps (+9.8 ps in the baseline), and its cells fell from 14,685 to
13,641. The scan shift check of the whole block, ``make check-scan-top`` with
the routed netlists of both levels, passes on all 36 chains.

The sign-off command was not run on either level, so the sign-off netlists,
the rest of the checks of ``checks-final`` and flat timing across the levels
were not run. The routed length of the scan links was not read. The SRAM
figures rest on the typical-only macro view and are estimates.

Hold cells of the 900 MHz grade
-------------------------------

Release 1.2, the 900 MHz grade, holds 2,694 hold cells in the partition
against the 2,061 of release 1.1, and 1,508 at the top against 686. The
cells of both releases were sorted into classes at each level, to find what
added them and to give release 1.3 a baseline. Every table below has a
column for release 1.3, read with the commands at the end of this record
from the build of release 1.3's release run (clean checkout of commit
ebe0e9a, build folder ``grade_900``).

Release 1.2 was read on the clean release build of commit b3ed2eb (build
folder ``grade_900``), whose routed DEFs are those of the release record's
manifest (partition ``9063834f44c97534``, top ``f4024b4dadf2c663``).
Release 1.1 was read on a development build whose DEFs are the release's
(partition ``fc65e4fffb0a5d32``, top with the counter clear
``c3f5f1f9151a7382``), with its own kit and partition views.

The partition was read with ``flow/scripts/report_hold_classes.tcl``,
unchanged, because both grades name the repair's cells ``hold*``. On
release 1.1's partition it gives again the figures of the section Chains in
leaf order in the flow (198 cells on flop to flop scan links, 1,052 on SRAM
inputs, 514 on input ports). The hold margin of the partition is 10 ps in
both grades.

The top was read with ``flow/scripts/report_top_hold_classes.tcl``. It
loads a routed top's ``final.odb``, the partition views and the top's
extracted ``final.spef`` at one corner, then the constraints, so that the
port budgets count from reference registers picked on the extracted trees.
Its worst hold slack at the fast corner is +15.5 ps on release 1.2's top
and +9.9 ps on release 1.1's, where the summaries of the route stage and of
the ECO reported +15.6 and +9.3 ps. It counts the cells of the repair
(``hold*``) and of an ECO (``*_hold_cell*``), so release 1.1's top has 688,
the 686 of its base layout and the two of the counter clear. Each cell is
counted in the class of the worst hold path through it, and each endpoint's
figures come from its own worst path, as in the partition. The classes are:

- input ports by interface (``geom_``, ``s_axi_``, ``rastN_ready``, the two
  resets and scan), whatever register or partition pin captures them
- crossings between ``clk`` and ``axi_clk``, wherever they start and end,
  because their hold uncertainty carries the clock phase window
- paths into partition pins and out of partitions into top registers,
  named by the partition pin
- paths from a partition pin to an output port
- scan links and other paths between the top's own registers

Endpoints are counted below 0, 6 and 16 ps of slack without cells. The
top's repair worked to a margin of 6 ps in release 1.1 and of 16 ps in
release 1.2 (run record 900 MHz grade: route chosen for each level, section
Flat hold of the top's inputs).

The slow and typical corners were read with ``TOP_CORNER`` too. Their worst
hold slacks are +42.6 and +25.7 ps on release 1.2's top and +20.8 and +18.5
ps on release 1.1's, so the classes are counted at the fast corner. Only
release 1.1's ready needs its cells more at the slow corner, where 5 of its
8 endpoints lie below 0 ps without them. The partition script times both
corners together, and its slow corner binds nowhere on either release.

Partition by class
------------------

.. list-table:: Partition, hold cells by endpoint class
   :header-rows: 1

   * - Endpoint class
     - Release 1.1 cells
     - Release 1.1 endpoints
     - Release 1.2 cells
     - Release 1.2 endpoints
     - Release 1.3 cells
     - Release 1.3 endpoints
   * - SRAM write data
     - 782
     - 135
     - 1,204
     - 285
     - 1,293
     - 291
   * - SRAM write mask
     - 12
     - 5
     - 173
     - 57
     - 167
     - 46
   * - SRAM address
     - 211
     - 40
     - 202
     - 42
     - 194
     - 33
   * - SRAM enable
     - 47
     - 10
     - 51
     - 10
     - 42
     - 8
   * - flop to flop, scan input
     - 198
     - 179
     - 228
     - 216
     - 185
     - 170
   * - flop to flop, data input
     - 296
     - 268
     - 276
     - 232
     - 171
     - 108
   * - input port to flop, data input
     - 500
     - 173
     - 549
     - 192
     - 776
     - 234
   * - input port to flop, scan input
     - 14
     - 4
     - 11
     - 4
     - 16
     - 4
   * - output port
     - 1
     - 1
     - 0
     - 0
     - 0
     - 0
   * - total
     - 2,061
     - 815
     - 2,694
     - 1,038
     - 2,844
     - 894

The SRAM inputs took 578 cells more (1,630 against 1,052), and the input
ports 46 more. The flop to flop classes moved by 10 cells together. By the
stage logs, the clock tree stage added 1,600 cells in release 1.1 and 2,119
in release 1.2, and the route stage 463 and 577.

.. list-table:: Partition, requirement at the fast corner (ps, means over the endpoints)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
     - Release 1.3
   * - SRAM write data, tree skew
     - 15.5
     - 14.2
     - 13.9
   * - SRAM write data, required
     - 87.7
     - 86.2
     - 88.7
   * - SRAM write data, data path without cells
     - 62.7
     - 63.2
     - 68.2
   * - SRAM write mask, tree skew
     - 12.9
     - 24.4
     - 22.7
   * - SRAM write mask, required
     - 86.0
     - 96.9
     - 100.5
   * - input port to flop, data input, data path without cells
     - 13.0
     - 15.5
     - 25.8
   * - SRAM endpoints below 0 ps without cells
     - 188
     - 365
     - 355

The growth lies at the mask macros, whose clock pins now arrive later
against the registers that write them. The script's SRAM classes mix the
record and the mask macros, so a second session on both builds, whose
script is not in the repository, counted each cell at the macro that ends
the worst path through it and timed every SRAM input pin at the fast
corner. The mask macros (``fakeregfile_128x64``) took 860 cells against
198, and the record macros (``fakeram_256x128``) 770 against 854. At the
256 write data pins of the mask macros the tree skew rose from 14.2 to 21.7
ps and the requirement from 84.2 to 94.5 ps, while the data paths without
cells fell from 75.4 to 69.2 ps, so 239 of the pins miss zero slack without
cells, against 156. At the record macros' write data the tree skew fell
from 14.3 to 6.4 ps and the requirement from 86.4 to 77.8 ps. A cell is
counted in the class of its worst path, and a chain can serve several pins.
Every one of the 768 write data and write mask pins has cells on its worst
path in both releases, but only 140 and 342 of them end the worst path of a
cell, so the split between the two classes moves with small changes of
slack. They are best read together (794 and 1,377 cells).

The ready budget of the grade (650 ps outside, minimum 0) added about 33
cells inside the partition. The ready's logic was built for 426 ps, and in
the same session ``rast_ready`` starts the worst hold path of 21 endpoints
against 14, with a mean data path of 48.2 ps without cells against 57.6 ps.
The cells on paths from ``rast_ready`` rose from 12 to 45, which is most of
the input port classes' 46. The ``bcast_data`` inputs took 487 cells
against 472.

All SRAM figures rest on the typical-only macro view (library hold 50 ps)
and are estimates. Release 1.3 puts a gate in front of every SRAM clock pin
and must keep each pin's skew to its registers at release 1.2's. The write
mask's tree skew and the SRAM cell counts above are the figures to compare.

Top by class
------------

.. list-table:: Top, hold cells by endpoint class, fast corner
   :header-rows: 1

   * - Endpoint class
     - Release 1.1 cells
     - Release 1.1 endpoints
     - Release 1.2 cells
     - Release 1.2 endpoints
     - Release 1.3 cells
     - Release 1.3 endpoints
   * - partitions to output ports, ``rast_data``
     - 334
     - 167
     - 970
     - 488
     - 0
     - 0
   * - ``geom_`` inputs
     - 232
     - 172
     - 203
     - 129
     - 318
     - 187
   * - ``s_axi_`` inputs
     - 25
     - 25
     - 29
     - 25
     - 36
     - 25
   * - ``rastN_ready`` inputs to partitions
     - 9
     - 8
     - 8
     - 8
     - 1
     - 1
   * - reset inputs
     - 4
     - 2
     - 4
     - 2
     - 5
     - 2
   * - scan inputs
     - 8
     - 4
     - 6
     - 3
     - 10
     - 4
   * - ``axi_clk`` to ``clk``
     - 20
     - 11
     - 136
     - 42
     - 114
     - 35
   * - ``clk`` to ``axi_clk``
     - 0
     - 0
     - 46
     - 17
     - 56
     - 25
   * - scan links, ``clk``
     - 44
     - 44
     - 89
     - 87
     - 84
     - 47
   * - register to register, ``clk``
     - 10
     - 6
     - 16
     - 13
     - 61
     - 50
   * - out of partitions, ``credit_return``
     - 2
     - 1
     - 1
     - 1
     - 0
     - 0
   * - total
     - 688
     - 440
     - 1,508
     - 815
     - 685
     - 376

No cell lies on a path from the top's registers into a partition pin in
either release. Release 1.1's two ECO cells are counted in ``axi_clk`` to
``clk`` and in ``s_axi_`` inputs.

.. list-table:: Top, figures at the fast corner (ps)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
     - Release 1.3
   * - early clock arrival, mean of the top's ``clk`` registers
     - 281.5
     - 278.4
     - 266.9
   * - early clock arrival, mean of the top's ``axi_clk`` registers
     - 264.5
     - 257.2
     - 245.3
   * - early clock arrival, mean of the partition clock pins
     - 175.3
     - 169.9
     - 165.1
   * - ``rast_data`` outputs, tree skew from the partition pin
     - 107.5
     - 109.7
     - not read
   * - ``rast_data`` endpoints with cells, slack without cells, mean and least
     - 37.3 / 31.4
     - 34.1 / 22.3
     - no endpoint with cells
   * - ``axi_clk`` to ``clk``, uncertainty and required
     - 8.0 / 70.7
     - 40.5 / 97.5
     - 40.3 / 92.7
   * - ``clk`` to ``axi_clk``, uncertainty and required
     - none
     - 46.0 / 60.3
     - 46.0 / 61.5
   * - scan links, endpoints below 6 and below 16 ps without cells
     - 2 / 44
     - 10 / 86
     - 22 / 47
   * - ``geom_`` inputs, required and data path without cells
     - 52.1 / 31.1
     - 55.1 / 28.6
     - 50.0 / 31.7
   * - ``rastN_ready``, library hold of the view and required
     - 76.4 / 1.6
     - 74.9 / -2.9
     - no cell at a partition pin; 2.9 / 45.2 at the one endpoint with a cell, a top register (``u_axi_regs.primitive_taken[4]``)

Of the 820 cells more, 636 lie on the raster outputs, 162 on the crossings
between the clocks and 45 on scan links. The input ports took 28 fewer.
Release 1.2's top added 412 cells in the clock tree stage and 1,096 in the
global route stage, against 203 and 483 in release 1.1's base layout.

Raster outputs. Each partition launches ``rast_data`` about 108 ps before
the port's reference register, because its clock pin takes the view's
insertion delay, and the output's minimum delay of 0 counts from that
register. The path through the view and the port buffer covers it with 40
to 50 ps to spare on average, and no endpoint of this class misses 16 ps
without cells in either release. All 970 cells of release 1.2 (334 of
release 1.1) were added by the hold repair of the global route stage, which
also pads endpoints that meet the margin only narrowly. In both layouts
every raster output with less than 38.3 ps of slack without cells at the
fast corner took cells, and none with more than 41.9 ps. Over all 1,288
raster outputs the mean slack without cells fell from 49.9 to 42.5 ps. The
requirement after the partition pin's clock grew by 3.4 ps and the path
through the view and the port buffer shortened by 4.0 ps, so 488 outputs
fell inside that band against 167. These figures come from a session on
both builds whose script is not in the repository. The partition clock pins
sit 5.4 ps earlier at the fast corner and the reference register 3.5 ps
earlier. The top balances each partition pin with the midpoint of its
view's earliest and latest sink at the slow corner, and the grade's view
spans 194.3 to 285.1 ps there against 197.6 to 271.5 ps.

Clock phase window. The grade's constraints carry release 1.1's window in
the hold uncertainty between the clocks, 46 ps from ``clk`` to ``axi_clk``
and 47 ps from ``axi_clk`` to ``clk``, against 8 ps. The crossings took 182
cells against 20. The ``clk`` to ``axi_clk`` endpoints keep at least 1.2 ps
without cells, so without the window none of them would need a cell. The
``axi_clk`` registers also sit 21.2 ps before the ``clk`` registers at the
fast corner, against 17.0 ps, which takes hold from the paths from
``axi_clk`` to ``clk``. The uncertainty of that class reads 40.5 ps on
average because some of its endpoints have their worst path inside ``clk``.

Hold margin. The scan links took 89 cells against 44. Of their 87
endpoints, 86 lie below 16 ps without cells and only 10 below 6 ps, so
nearly all of these cells are the 16 ps margin's. The margin also adds to
the crossings and to the padding of the raster outputs. The global route
stage of release 1.2's top was run again in a scratch folder on the build's
``cts.odb``, repaired to 16 ps in the clock tree stage, at 2 threads with
the top's scripts of b3ed2eb. With the 16 ps margin it gave the build's
figures exactly (1,096 cells added, 970 of them on raster outputs, fast
hold +16.1 ps). With a 6 ps margin it added 799 cells, 710 of them on
raster outputs, and left fast hold at +13.2 ps. A trial of both stages from
``place.odb`` was discarded, because at 2 threads the clock tree stage did
not give the build's figures (419 cells against 412, fast hold +6.4 ps
after the stage against +16.0 ps). The trial scripts are not in the
repository.

Input ports and the ready. The ``geom_`` inputs took 203 cells against 232,
and every one of their endpoints misses zero without cells in both
releases, so neither the margin nor the window adds to them. The ready into
each partition keeps its eight endpoints and took 8 cells against 9. The
ready budget of the grade added no cell at the top, and its effect lies
inside the partition.

Release 1.3
-----------

Release 1.3 gates every SRAM clock pin (release record SRAM clock gating:
route to release 1.3). In the partition the SRAM inputs hold 1,696 cells
against release 1.2's 1,630, so the plan's bar that they must not grow is
missed by 66 cells (4%). The write data and mask pins read about as before
at the fast corner (tree skew 13.9 and 22.7 ps against 14.2 and 24.4 ps,
data paths without cells a little longer), and 355 SRAM endpoints lie below
0 ps without cells against 365; the extra cells come from the repair's
choice of chains on paths that need about as much hold as before, which was
not traced further. The partition's total grew by 150 cells (2,844 against
2,694): the flop to flop classes fell by 148, and the input port classes
took 232 more (792 against 560) on 234 data endpoints against 192. Their
data paths without cells read 25.8 ps against 15.5 ps, so the growth is not
plain from the means; its cause was not traced.

At the top, the raster outputs take no cell (970 in release 1.2). The views
of release 1.3 are written without the router's timing aim, so the top
reads the partitions' clock-to-output as the partition's own timing does,
and none of those endpoints comes within the margin. The top's hold margin
is 16 ps on input ports alone and 6 ps elsewhere. The scan links keep 84
cells (89), of which 22 endpoints lie below 6 ps without cells; the
crossings take 170 (182), carrying the phase window as before; the
``geom_`` inputs take 318 (203) on 187 endpoints (129) that all miss zero
without cells, under the same 16 ps margin as in release 1.2; their
required time fell from 55.1 to 50.0 ps, and why more of them miss zero was
not traced. The top holds 685 cells in all against 1,508.

Counting release 1.3
--------------------

Release 1.3 builds under the grade's configurations, in the build folder
``build/grade_900``. From the repository's root, with ``$PNR_RUN`` the
layout tool's command line from ``tools/tools.mk``, the partition::

    PARTITION_SETTINGS=flow/partition/settings.tcl FLOW_SCRIPTS=flow/scripts \
      PNR_HOOKS=tools/hooks KIT_TCL=build/grade_900/kit/kit.tcl \
      RESULTS=build/grade_900/partition VIEWS=build/grade_900/partition/views \
      SDC_FUNC=constraints/binner_partition_900.func.sdc \
      $PNR_RUN flow/scripts/report_hold_classes.tcl

and the top::

    KIT_TCL=build/grade_900/kit/kit.tcl TOP_RESULTS=build/grade_900/top \
      PARTITION_VIEWS=build/grade_900/partition/views \
      TOP_SDC=constraints/binner_900.func.sdc \
      $PNR_RUN flow/scripts/report_top_hold_classes.tcl

Release 1.2's builds are read with the same lines. Release 1.1's top was
read with its own kit, layout, views and constraints::

    KIT_TCL=build/kit/kit.tcl TOP_RESULTS=build/eco/counter_clear/layout \
      PARTITION_VIEWS=build/partition/views TOP_SDC=constraints/binner.func.sdc \
      $PNR_RUN flow/scripts/report_top_hold_classes.tcl

``TOP_CORNER=slow`` or ``typical`` reads another corner.
``HOLD_CELLS=FILE`` writes each cell's name and class to a file, and the
hold cells named in the top's ``cts.def`` then split the classes by stage,
as above. Each run takes under 10 s, and neither script writes into the
build. The top's flow now repairs the input ports to 16 ps and every other
path to 6 ps, so release 1.3's counts below 6 and 16 ps compare with both
releases above. The stage logs give the cells added in each stage.

What the grade's counts leave out
---------------------------------

The slack without cells leaves out the load that a chain's first cell takes
off its driver, and reads a little low. The figures by SRAM macro, by
raster output and of the ready's paths inside the partition come from
sessions whose scripts are not in the repository. Flat timing across both
levels was not read for the classes, so a top cell's class rests on the
partition views. The margin trial covers the global route stage alone.
Release 1.3's figures by SRAM macro and by raster output were not read.

