900 MHz grade: route chosen for each level
==========================================

The classes of ``runs/grade-900-start.rst`` decided the route. Three ways
were open for each level: the released layout signed off again at
1.111 ns, a timing ECO on the routed top of release 1.1, and a new
implementation from synthesis.

Partition: new implementation from synthesis
--------------------------------------------

The released partition passes its own timing at 1.111 ns (+53.0 ps on the
``bcast_data`` inputs, +88.9 ps inside). It fails where the top reads it:
the top's sign-off times ``rastN_ready`` through the partition's slow view,
whose setup arc on ``rast_ready`` is 318 to 390 ps over its table, and reads
-46.6 ps on all eight links. That arc is the partition's own logic (the
link's free count, a chain of three ``FAx1`` cells), so the top cannot
shorten it:

- The top's two hold cells on each ready (about 60 ps at SS) are what keep
  hold at the partition pin at +18.7 ps at FF; without them hold fails.
- A later clock at a partition pin gains setup on that path only as far as
  it gives up its hold, so the two move together.
- A timing ECO at the top can size the port buffer and the hold cells and
  nothing inside the partition.

So the partition is built again from synthesis at 1.111 ns, with the ready's
budget derived again from the top: 650 ps outside (the top's 470 ps, about
60 ps of port buffer, hold cells and wire, and 120 ps for the model's excess
over the partition's own timing and for the top's margin), minimum 0. Every
other budget is the released one. The flow then builds the ready's logic
for 426 ps inside, and the slow view's setup arc on ``rast_ready`` fell to
176 to 215 ps. The floorplan, pins and outline come from the same scripts,
and the sign-off's ``[frozen]`` table holds them to the released partition.

Top: new implementation from synthesis
--------------------------------------

With a new partition the views change: its clock insertion (194 to 285 ps
at SS over the view's sinks) and every arc at its pins. The top's clock
balancing against the views and its hold cells at the partition pins would
all have to be redone on the routed release 1.1 top, and the crossings from
``axi_clk`` to ``clk`` must gain 34.8 ps of setup at SS on paths that fan
out to 171 registers of the batch control. So the top is built again from
the synthesis of release 1.1's sources (``make eco-src``, the counter clear
in the RTL rather than by ECO) at the grade's clocks, with the same
floorplan, pin and grid scripts. No timing ECO was made on a routed top, so
the grade has no rerouted neighbours to count.

The constraints of the grade carry the clock phase window of release 1.1 in
the uncertainty between the two clocks (``constraints/binner_900.func.sdc``):
73 ps setup and 47 ps hold from ``axi_clk`` to ``clk``, 74 ps setup and
46 ps hold from ``clk`` to ``axi_clk``. The flow then repairs the crossings
to the window, and the sign-off's slack check holds all four of them to it.
The clock trees were built again; the rule that they change only if all
four crossings keep the window is that slack check.

The read decode from ``s_axi_araddr`` into the ``s_axi_rdata`` flops does
not bind (+210.5 ps at SS in the released layout), so the RTL is unchanged
and the grade has no patch of its own.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - G1
     - ``make grade-start`` on the clean build of release 1.1
     - classes above; top with views -46.6 ps, flat +3.2 ps
   * - P9
     - partition from synthesis at 1.111 ns, ready 650 ps and minimum
       -30 ps (the partition to own the ready's hold)
     - rejected: hold after the tree -31.1 ps at SS and -35.2 ps at FF by
       the flow, 3,124 hold cells after routing (+1,063 against release
       1.1), fast hold +0.1 ps; the view's hold arc on ``rast_ready`` fell
       only from 75 to 67 ps at FF
   * - P10
     - partition, ready 650 ps and minimum 0
     - routed by the flow at +27.0 ps SS and +10.5 ps FF hold, 2,694 hold
       cells, RVT 90.2%; sign-off ``binner_partition_900``: every check
       passed but ``record`` (no row yet), then SIGNOFF PASS with
       ``--record`` (29 checks): setup +71.0 ps SS, hold +15.8 ps FF,
       36.25 mW, drop 0.622%
   * - T11
     - top from the synthesis of release 1.1's sources, phase window in
       the constraints
     - routed by the flow at +55.3 ps SS and +7.1 ps FF hold, 14,681
       cells; sign-off ``binner_900``: FAIL on ``levels`` and ``record``
       alone (setup +74.2 ps, hold +6.9 ps), because the top's entry of the
       partition did not name the grade's partition run, so the top also
       counted the partitions with their views' power; with the report
       named, SIGNOFF PASS with ``--record`` (30 checks, 296.4 mW, drop
       1.665%). The project's flat timing then failed fast hold by 2.1 ps
       on seven geometry inputs (below)
   * - T13
     - top as T11 with a hold margin of 16 ps
     - routed by the flow at +39.9 ps SS and +15.6 ps FF hold, 14,870
       cells; sign-off slack +52.1 ps and +14.4 ps, flat timing +52.0 ps
       and +6.4 ps; then with ``--record`` SIGNOFF PASS (30 checks), setup
       +52.0 ps SS, hold +14.4 ps FF, 296.3 mW, drop 1.665%

Flat hold of the top's inputs
-----------------------------

The top's own timing and the sign-off count the top's port budgets from the
mean clock arrival over the top's registers; flat timing counts them from
the mean over both levels, which the partitions' 36,152 flip-flops set. In
release 1.1 the two means agreed within 0.2 ps at the fast corner. In T11
the partitions' flip-flops sat at 296.6 ps and the top's at 304.5 ps, so
flat timing read the hold of the top's ``clk`` inputs 9.1 ps shorter:
``geom_data`` into ``u_geom_input.skid_data`` held +7.0 ps at the top and
-2.1 ps flat (seven endpoints). The ``axi_clk`` inputs reach no partition
and kept their figures. The grade's top therefore repairs hold to a margin
of 16 ps, the 6 ps of release 1.1 and 10 ps for the two references
(``flow/top/settings.tcl``); 189 cells more, and the setup slack of the
top fell from +74.2 to +52.1 ps at sign-off, on the crossings from
``axi_clk`` to ``clk``, which keep the window.

The ready's arc in the partition's view
---------------------------------------

The top times ``rastN_ready`` into each partition through the setup and
hold arcs on ``rast_ready`` in the partition's view. These arcs were traced
on the release build (clean checkout of b3ed2eb, ``build/grade_900``). One
layout-tool session a corner loaded ``build/grade_900/partition`` as
``flow/partition/views.tcl`` loads it (``final.odb``, the grade's
functional constraints without port drivers, propagated clocks), with the
views' SPEF in place of a new extraction. ``rast_ready`` and ``clk`` were
given ideal edges at the table's slew points (0, 20 and 40 ps) and the
ready was timed to its worst endpoints. The session's own timing model has
``rast_ready`` tables equal to those of the released SS, TT and FF views,
so it is the session that wrote them. The same paths were then timed in
OpenROAD on the database and parasitics of the release sign-off of
``binner_partition_900``, which reproduced its +71.0 ps at SS, and the
top's reading was repeated on the release sign-off database of
``binner_900`` and in flat timing.

At a pair of slews the setup arc is the late data delay from ``rast_ready``
to the D pin of the worst register, plus that register's setup time, less
the early propagated clock latency from ``clk`` to its clock pin. The worst
endpoints are ``u_link.free[1]``, ``u_link.count[1]`` and
``u_link.free[2]``, behind the three ``FAx1`` cells of the free count. The
hold arc is the late clock latency plus the hold time less the early data
delay, worst into the enables of ``u_link.rast_data``. The 5% derates are
in both arcs. The clock uncertainty, the 650 ps input budget and the
driving cells of ``constraints/drivers.sdc`` (the clock port's among them)
are not, so the top adds its own uncertainty once and nothing is counted
twice. The latency is the routed tree's. With an ideal clock the arc of
the table below would be 308.7 ps at SS in place of 122.0 ps.

.. list-table:: Setup arc at SS, ideal edges, falling ready, into ``u_link.free[1]`` (ps)
   :header-rows: 1

   * - Term
     - Sign-off timing
     - Layout tool, forecast ended
     - Layout tool as the views are written
   * - data delay, ``rast_ready`` to D, late
     - 293.0
     - 295.4
     - 317.6
   * - setup time
     - 13.9
     - 13.3
     - 25.4
   * - clock latency, ``clk`` to the clock pin, early, subtracted
     - 184.2
     - 186.7
     - 186.7
   * - arc of the path
     - 122.8
     - 122.0
     - 156.3
   * - arc in the timing model at the same slews
     -
     - 122.0
     - 156.1

The sign-off column uses the sign-off's own extraction and the other two
the views' SPEF. At 0, 20 and 40 ps the model and the path agree within
0.7 ps in both layout-tool columns, for setup and for hold.

The difference does not come from the clock. The capture latency and the
view's clock tree paths (184.3 and 275.0 ps at SS) are the same in both
layout-tool columns. It is the layout tool's sign-off forecast, which the
hooks of the placement, clock tree and routing stages set for the flow's
own repairs (``tools/README.rst``, Hooks) and which the routed database
keeps. ``views.tcl`` reads that database and leaves the forecast on, so the
timing model carries its factors on top of the derates: 22.3 ps more data
delay and 12.1 ps more setup time on this path at SS. The partition's
sign-off and flat timing never apply these factors, but the top's sign-off
reads them from every arc of the view. OpenROAD's own
``write_timing_model`` is no way out either, because it sets the derates
aside while it writes and gives a single value of 98.1 ps, 24 ps below
the partition's timing.

.. list-table:: Arcs on ``rast_ready``, falling ready, ideal edges unless stated (ps)
   :header-rows: 1

   * - Arc
     - Released view
     - Forecast ended
     - Difference
   * - SS setup
     - 156.1
     - 122.0
     - +34.1
   * - SS setup at the top's slews (``clk`` 29.0 ps, ready 46.4 ps)
     - 161.7
     - 126.1
     - +35.6
   * - SS hold
     - 137.8
     - 104.9
     - +32.9
   * - TT setup
     - 101.6
     - 80.0
     - +21.6
   * - FF setup
     - 80.9
     - 63.8
     - +17.1
   * - FF hold
     - 76.8
     - 54.3
     - +22.5

The same term is in every arc of the SS view. At the first entry of each
table, setup arcs on ``bcast_data``
are 9 to 46 ps higher, hold arcs 7 to 54 ps, late clock-to-output arcs on
``rast_data`` 28 to 109 ps later and their early arcs 25 to 80 ps earlier,
and the minimum period is 1068.1 ps against 967.2 ps.

The right arc for the top is the one with the forecast ended and the
derates kept, because it is what the partition's sign-off and flat timing
read on the same paths. Views written that way give the top's ready within
6 ps of flat timing, with the input budget counted in both from the top's
mean clock arrival (flat timing counts it from the mean over both levels,
21.1 ps later at SS and 8.0 ps earlier at FF). The corrected view reads
setup 3.6 ps better than flat timing, mostly from the two extractions and
the clock pin's load in the view, and hold 5.7 ps worse, so the flat check
stays the last word on the ready.

.. list-table:: Ready into the partition, worst link (ps)
   :header-rows: 1

   * - Reading
     - Setup at SS
     - Hold at FF
   * - top through the released views (release sign-off of ``binner_900``)
     - +117.4 (link 6)
     - +26.7 (link 7)
   * - top through views with the forecast ended
     - +153.0
     - +47.4
   * - flat, budget from the top's mean arrival
     - +149.4
     - +53.1
   * - flat, as the flat check counts it
     - +128.3
     - +45.2

The fix is to end the forecast in the views session after the constraints
are read, before anything is timed. The command that ends it is the layout
tool's own, so it belongs in a hook beside the stage hooks, sourced by
``views.tcl`` and named in the stamp of the views. The views, and the top
timed against them, must then be made again. The SPEF of the views does
not change.

With views written that way the ready's budget can go back to 600 ps
outside. The released partition meets 650 ps with +71.0 ps at SS, so it
would keep +121.0 ps at 600 ps. A partition rebuilt at 600 ps that only
just meets it may have ready paths up to 121 ps longer than today's, and
the top would then read +32 ps through corrected views, +28 ps flat from
the top's mean arrival and +7 ps as the flat check counts it. Through views
like the released ones the same partition would read -3.6 ps at the top, so
the budget must stay at 650 ps while the views carry the forecast. The
corrected hold arc also gives the top 20.7 ps more hold at FF on the ready,
which may let it drop the ``HB1xp67`` hold cell on the ready (52 ps at SS
on link 6, 22 ps at FF on link 7). That was not laid out or timed.

The 850 MHz partition of the same build (``build/partition``) carries the
same term, 75.8 ps at SS on its longer ready paths (331.5 against 255.7 ps
at ideal edges). The start record read its gap of about 50 ps against flat
timing, whose input budgets count from another mean arrival, and that
reading was not traced again. No flow script, hook or constraint was
changed. The corrected views exist only as scratch files of the sessions
below, the top was not laid out again with them, and TT was not read at the
top.

The layout-tool sessions ran one corner at a time with two threads. The
released view was written again as below, and once more with the forecast
ended (and with the derates at 1.0 for the derate figure)::

   source flow/scripts/read_kit.tcl
   read_db build/grade_900/partition/final.odb
   set no_port_drivers 1
   set ::clock_tree_built 1
   set sdc_file constraints/binner_partition_900.func.sdc
   source flow/scripts/read_constraints.tcl
   set_propagated_clock [all_clocks]
   source $KIT_PLATFORM_DIR/setRC.tcl
   read_spef build/grade_900/partition/views/binner_partition_SS.spef
   write_timing_model -library_name binner_partition_SS -cell_name binner_partition model_SS.lib
   foreach slew {0 20 40} {
     set_input_transition $slew [get_ports {rast_ready clk}]
     report_checks -from [get_ports rast_ready] -path_delay max -group_path_count 6 \
       -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap}
     report_checks -from [get_ports rast_ready] -path_delay min -group_path_count 6 \
       -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap}
   }

OpenROAD read the kit's SS libraries and the sign-off's
``layout/final.odb`` and ``parasitics/SS.spef`` of ``binner_partition_900``,
then ``constraints/binner_partition_900.func.sdc`` (with the port drivers
for the sign-off figure, without them and with ideal edges for the terms),
``set_propagated_clock [all_clocks]``, the SPEF again and the same
``report_checks``. The top was read the same way from the sign-off of
``binner_900`` with each partition view in turn and timed with
``report_checks -to [get_pins u_partition_*/rast_ready]``. Flat timing
loaded both levels as ``checks/flat_timing.tcl`` does, from
``build/grade_900/checks/flat``, and ran ``report_checks -through [get_pins
u_partition_*/rast_ready]`` at SS and FF.

Release 1.3 made the fix: the grade's views session sources
``tools/hooks/partition_views.tcl``, which ends the aim, and the 850 MHz
views stay as released. On release 1.3's own partition the ready's setup
arc at SS fell from 153.4 to 119.9 ps at the first slew point and its hold
arc from 130.1 to 89.7 ps, and the top built against those views holds 685
hold cells against release 1.2's 1,508 (``sram-gating-route.rst``). The
budget was kept at 650 ps.
