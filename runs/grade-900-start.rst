900 MHz grade: starting point
=============================

Release 1.1 (commit eb61b4a) was timed again at the clocks of the 900 MHz
grade, ``clk`` at 1.111 ns and ``axi_clk`` at 2.222 ns, before any change.
``make grade-start START_BUILD=<a build of release 1.1>`` reads the
netlists and the extracted parasitics of the sign-off runs of
``binner_partition`` and ``binner-eco1`` in that build, and times, each in a
session of its own:

- the partition alone, with its constraints at each period;
- the top with the partition's timing views, as the sign-off command times
  the top;
- both levels flat, each partition copy under its own parasitics.

Each run sorts the endpoints with up to 150 ps of slack into classes by start
and end group (a port by its name, a register by its clock and first two
levels of hierarchy; the eight links and partition copies taken together)
with endpoint count, failing endpoints, WNS and TNS
(``flow/scripts/timing_classes.tcl``). The figures below are from the clean
build of release 1.1 (``make signoff`` on eb61b4a), read on commit 975f59b's
constraints.

Worst slack
-----------

.. list-table::
   :header-rows: 1

   * - Timing
     - Setup SS, 850 MHz
     - Setup SS, 900 MHz
     - Hold FF, either
   * - partition alone
     - +118.0 ps
     - +53.0 ps
     - +15.9 ps
   * - top with partition views
     - +18.4 ps
     - -46.6 ps (9 endpoints, TNS -202.3 ps)
     - +9.6 ps
   * - flat
     - +68.2 ps
     - +3.2 ps
     - +9.0 ps

Hold does not depend on the period, and the clock trees are unchanged, so
every hold figure is the same at both periods.

Failing and thin classes at 900 MHz, setup at SS
------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Class (start -> end)
     - Timing
     - Endpoints within 150 ps
     - Failing
     - WNS
     - TNS
   * - ``rastN_ready`` -> partition pin ``rast_ready``
     - top with views
     - 8
     - 8
     - -46.6 ps
     - -199.7 ps
   * - ``clk`` ``u_broadcast`` -> partition pin ``bcast_data``
     - top with views
     - 48
     - 1
     - -2.6 ps
     - -2.6 ps
   * - ``axi_clk`` ``u_axi_regs`` -> ``clk`` ``u_batch_control``
     - all three
     - 171
     - 0
     - +3.2 ps
     - 0
   * - ``axi_clk`` ``u_axi_regs`` -> ``clk`` ``u_coverage``
     - all three
     - 169
     - 0
     - +23.9 ps
     - 0
   * - ``rastN_ready`` -> partition ``u_link``
     - flat
     - 1,280
     - 0
     - +7.6 ps
     - 0
   * - ``u_broadcast`` -> partition ``u_input``
     - flat
     - 31
     - 0
     - +11.6 ps
     - 0
   * - ``bcast_data`` port -> ``u_input``
     - partition alone
     - 7
     - 0
     - +53.0 ps
     - 0
   * - ``u_replay/u_pick`` -> ``u_replay``
     - partition alone
     - 6
     - 0
     - +88.9 ps
     - 0

Every other class of the top keeps at least +43 ps (scan ports into the
partitions), and every internal class of the partition at least +88.9 ps.

Against the starting figures of the architecture's section "Release 1.2:
900 MHz speed grade":

.. list-table::
   :header-rows: 1

   * - Path
     - Expected
     - Measured
   * - partition, worst internal setup
     - +52.4 ps
     - +88.9 ps internal; +53.0 ps on the ``bcast_data`` inputs
   * - ``s_axi_araddr`` through the read decode into ``s_axi_rdata``
     - -112.6 ps
     - +210.5 ps (+340.5 ps at 850 MHz); hold at FF +26.6 ps
   * - ``axi_clk`` to ``clk``, worst setup
     - +2.8 ps
     - +3.2 ps
   * - ``rast7_ready`` into partition 7's link, flat
     - +6.9 ps
     - +7.6 ps flat; -46.6 ps through the partition's view
   * - top, hold at FF
     - +9.6 ps
     - +9.6 ps

The read decode does not bind: at 850 MHz its slack is +340.5 ps, and the
+18.1 ps of the release 1.1 sign-off is the raster ready into partition 7,
timed through the partition's view. The read decode keeps +210.5 ps at the
grade, so no change of the RTL is needed for it.

The top's failing class is that ready. In flat timing it keeps +7.6 ps,
but the partition's setup arc on ``rast_ready`` in its slow view (318 to
390 ps over the table) lies about 50 ps above what the partition's own
timing of the same paths gives, so the top with the views reads -46.6 ps.
Inside the partition the ready runs through the link's free count: an
``OR2``, two inverters, a buffer, an ``AND2`` and a carry chain of three
``FAx1`` cells (about 190 ps at SS) into ``u_link.free``. Its hold is the
short branch into the link's data register enables, and the top pads the
ready with two hold cells on the shared wire (+18.7 ps at FF with them), so
moving that padding does not free the 47 ps.

Clock phase window
------------------

``make clock-insertion`` on the same build with the grade's constraints
(the window taken out of the uncertainty between the clocks):

.. list-table::
   :header-rows: 1

   * - Limit
     - Setup at SS
     - Hold at FF
     - Limit at 900 MHz
     - Release 1.1
   * - ``axi_clk`` lags ``clk``
     - +3.2 ps (``axi_clk`` to ``clk``)
     - +38.3 ps (``clk`` to ``axi_clk``)
     - 3.2 ps
     - 38 ps
   * - ``axi_clk`` leads ``clk``
     - +356.5 ps (``clk`` to ``axi_clk``)
     - +40.5 ps (``axi_clk`` to ``clk``)
     - 40.5 ps
     - 39 ps

The lag limit falls from 38 ps to 3.2 ps on the ``axi_clk`` to ``clk``
paths from ``u_axi_regs.flush_toggle`` into ``u_batch_control.remaining``,
which must gain at least 34.8 ps of setup at SS.
