Partition from placement to sign-off
====================================

``binner_partition`` was taken from placement to a routed and filled GDS by
the flow of commit b8a2bba on the synthesis of commit 388308a (14,496
standard cells), at 4 threads, and the sign-off command was then run whole
at 6 cores.

The first whole sign-off run failed four checks, and each was traced to the
layout or the configuration:

.. list-table::
   :header-rows: 1

   * - Check
     - Seen
     - Cause
     - Fix
   * - electrical, port_buffers
     - 13 inputs drove logic directly (``bcast_data[156]``, ``rast_ready``, ``rst_n``)
     - design repair buffers only ports that need it
     - the clock tree stage buffers every port
   * - clocks
     - port-register skew 65.5 ps against 58.8 ps; clock-pin slew 123 ps on 209 pins at the typical corner
     - the SRAMs' 25 fF clock pins hung straight on leaf nets
     - a clock buffer beside each SRAM, at the level of the leaf buffers
   * - equiv, rtl
     - netlists did not match
     - the synthesis was rewritten during the run
     - the flow rerun from the settled netlist
   * - sdc
     - no budget stated for the partition's ports
     - configuration
     - the budgets of the constraints stated in the sign-off configuration

Two layout faults were met on the way: about 550 router violations piled up
at the mask macros, where an M5 track landed too close to their M4 pins, and
the fill list lacked the LVT fill cells. The mask columns now move outward by
whole sites until the nearest M5 track clears the pins by three quarters of a
pitch, and the fill list has both flavours.

.. list-table:: Stages, by the router's own sign-off forecast at the slow corner
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS
     - Hold WNS
     - Cells (hold buffers)
     - Overflow
     - DRC
   * - placement, ideal clock
     - +68.2 / 0 ps
     - -6.4 ps
     - 15,439
     -
     -
   * - clock tree and repair
     - +5.2 / 0 ps
     - +10.0 ps (fast)
     - 19,860 (3,926)
     -
     -
   * - global route, before repair
     - -77.2 / -89.6 ps
     - +5.1 ps (fast)
     -
     - 0
     -
   * - global route, after repair
     - +39.2 / 0 ps
     - +10.7 ps (fast)
     - 20,362 (4,425)
     - 0
     -
   * - routed and extracted
     - +61.2 / 0 ps
     - +12.2 ps (fast)
     - 20,898 (4,862)
     - 0
     - 0

The second whole run passed every check but ``record``, which needs the
committed row of ``runs/signoff.csv``:

::

   SIGNOFF FAIL binner_partition (not signed off): 27 passed; failed: record

.. list-table:: Sign-off figures of the second run
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS / TT / FF
     - +118.6 / +222.3 / +272.0 ps
   * - hold slack, func, FF / TT / SS
     - +16.9 / +28.3 / +44.1 ps
   * - setup slack, shift, SS
     - +6.32 ns
   * - clock-pin slew at TT
     - 44.8 ps (limit 60)
   * - port-register skew
     - 7.0 ps (limit 58.8)
   * - static IR drop
     - 0.74% (5.2 mV, share 1.0%)
   * - router and DRC violations
     - 0 and 0
   * - die
     - 12,963 um2, utilization 57.0% after routing
   * - power on the workload
     - 34.0 mW, of which 30.7 mW in the SRAMs

The router's forecast reads setup about 60 ps worse than the sign-off
command, so the repairs spend some area that sign-off would not ask for.
The SRAMs have no drawn layout in the kit and stand as empty cells in the
GDS, as in the kit's own blocks.
