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
