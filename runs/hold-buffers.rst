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
