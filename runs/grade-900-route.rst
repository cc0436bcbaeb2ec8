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
       cells; sign-off ``binner_900``: see below
