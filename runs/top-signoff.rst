Top sign-off
============

The sign-off command was run whole on ``binner`` three times, at 12 to 14
cores, after the partition's own run had passed.

The first run (T4, layout of commit bc33f3b) passed timing, layout, LVS and
the function checks, and failed two:

::

   FAIL  structure    5 of 6 items passed
         fail unread_input: 20 unread inputs not listed under [[allow]] ...: s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1], s_axi_wdata[17] and 15 more
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 2.8356 % (at most 2), 19.8 mV at u_partition_7 (503.82, 69.303)
         fail drop/VSS: 2.8129 % (at most 2), 19.7 mV at u_partition_3 (386.316, 208.953)

The unread inputs are the AXI address bits 1:0, write data bits 31:17 and the
strobe of byte 3, which select nothing in 32-bit registers whose writable
fields end at bit 16; they are listed under ``[[allow]]`` with that reason.

The drop was worst inside the far partitions, 19.8 mV, where the flow's own
analysis had read 9 mV. Sign-off takes the kit's layer resistances whatever
the flow sets, which may account for the difference; it was not traced
further, and the flow's figure is now read only as a preview. With a strap of each rail every
10.8 um on M8 and M9 and one source point on each M9 strap under a bump, the
mesh carried the partitions' 34 mW each too far. The mesh now has a strap of
each rail every 5.4 um, and a 16 um pad feeds each strap it crosses at three
points along its length.

The second run (T5, commit 3c784b3) could not judge VDD: the bumps of the top
row overhang the die's north edge by 4 um, and the points a third of a pad
above them lay on no wire. VSS, with the new mesh, read 1.51%. The points are
now kept where the pad lies over its strap (commit 861f91e).

The third run (T6) passed:

::

   SIGNOFF PASS binner: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - T4
     - T6
   * - static drop, VDD / VSS
     - 2.84% / 2.81%
     - 1.56% / 1.51%
   * - setup slack, func, SS / TT / FF
     - passed
     - +18.9 / +209.1 / +312.1 ps
   * - hold slack, func, FF / TT / SS
     - passed
     - +6.5 / +12.3 / +21.3 ps
   * - setup slack, shift, SS
     - passed
     - +6.14 ns
   * - clock latency, skew, slew
     - passed
     - 518 ps, 27.2 ps, 26.0 ps
   * - port-register skew
     - passed
     - 17.9 ps
   * - power on the workload
     -
     - 278 mW, 272 mW of it in the partitions
   * - DRC
     - not reached
     - passed (2,855 s)

The checks took 48 minutes, of which DRC was most. The top's hold slack at
the fast corner, 6.5 ps, leaves little for the 4 to 6 ps that timing across
both levels at once adds; the project's flat timing check gives that figure.

A whole ``make signoff`` was also started from a clean checkout of commit
3c784b3 (C1). It rebuilt both levels from synthesis, and the partition's run
ended in SIGNOFF PASS with its record check matching ``runs/signoff.csv``
(18 of 18 figures). Its top carried the bump points of T5 and met the same
error.
