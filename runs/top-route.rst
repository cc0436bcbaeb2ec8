Top from placement to GDS
=========================

``binner`` was taken from placement to a routed, filled and merged GDS by the
flow of commit bc33f3b on the top's synthesis of commit 388308a, with the
partition's views and GDS from the routed partition of run P2, at 4 threads.

Four faults were met on the way, each with its cause found before the next
run:

.. list-table::
   :header-rows: 1

   * - Seen
     - Cause
     - Fix
   * - placement timing did not match the extracted timing
     - the placer's wire estimate was not the kit's extraction rules
     - estimates read the extraction rules, and routed timing reads the extracted SPEF
   * - hold repair of the port paths needed far too many buffers
     - the 5% derates on a 500 ps tree cost every port path about 50 ps of hold
     - hold repair may use the kit's hold-buffer cells, which the platform bars for other repair
   * - ports wired straight to logic or to a partition (sign-off's ``port_buffers``)
     - design repair buffers only ports that need it
     - every port that switches has a buffer of its own (1,512)
   * - the gate-level workload looped in simulation
     - buffered output ports were written with ``assign`` statements that joined bracketed net names to bus bits
     - an output port keeps its own net name, and no ``assign`` is written

The clock tree balances the partitions' clock pins, with the insertion delay
of their views added, against the top's own registers. The partitions were
set 45 ps behind the top's registers, because the ``rast_ready`` inputs need
that margin and the spine's hold (47 ps left) and the raster outputs can give
it. ``axi_clk``'s 77 registers stand 10 ps ahead of ``clk``'s mean, which
protects the configuration register's path into the batch control (34 ps of
slack).

.. list-table:: Stages, by the flow's timing
   :header-rows: 1

   * - Stage
     - Slow setup
     - Slow hold
     - Fast setup
     - Fast hold
     - Top cells
   * - placement, ideal clocks
     - +24.5 ps
     - -8.0 ps
     -
     -
     - 21,625 with taps
   * - clock tree and repair
     - +0.3 ps
     - +16.0 ps
     - +325.3 ps
     - +6.8 ps
     - 11,875
   * - global route, repaired
     - +23.2 ps
     - +18.2 ps
     - +322.9 ps
     - +8.5 ps
     - 13,323
   * - routed and extracted
     - +16.0 ps
     - +22.3 ps
     - +313.5 ps
     - +7.7 ps
     - 13,323

Global routing ended with no overflow (the fullest tile at 93%), and detailed
routing and the check after fill with no violation. The centre channel has
247 M4 tracks, none under a strap, for at most 94 crossing nets, and 186 M6
tracks, 155 of them free, for at most 61.

.. list-table:: Clock tree, routed
   :header-rows: 1

   * - Sinks
     - Slow
     - Fast
   * - top registers (1,862)
     - 495 to 516 ps, skew 21.6 ps
     - 297 to 327 ps, skew 29.5 ps
   * - partition clock pins, view insertion added
     - mean 555 ps, skew 14.5 ps
     - mean 326 ps, skew 7.4 ps
   * - ``axi_clk`` registers (77)
     - 500 ps
     - 285 ps

The sign-off command's timing and layout groups passed on this layout
(``--only timing,layout``, 14 checks passed, antenna not applicable): setup
slack +19.1 ps, hold slack +7.7 ps at the fast corner, clock skew 28 ps, port
skew 15.8 ps, clock slew 26 ps. In that run the grid was fed at its pins, not
at the bumps, and the partitions' power was not yet counted, so its IR figure
(0.41%) is not the top's. The flow's own drop analysis with the bump points
and each partition charged 35.5 mW (an estimate from the top's power per
cell) read 1.29% on VDD and 1.81% on VSS, against the top's 2.0%.

The fast-corner hold slack of 7.7 ps leaves little for the 4 to 6 ps that
flat timing across the levels adds.
