Top placement on the first netlist
==================================

The first placement of ``binner`` ran on the top's synthesis of commit
435cb89 with the partition views written from the placed partition, at 4
threads.

Without a setup repair after global placement, the top missed the target:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack
   * - partitions' ``scan_out`` to the top's ``scan_out`` ports (functional budget 235 ps, about 450 um)
     - -174.6 ps
   * - ``u_axi_regs.primitive_count[7][31]`` (32-bit counter, 730 ps of logic)
     - -40.8 ps
   * - ``coverage_sum[47]`` (48-bit sum)
     - -8.4 ps

The scan outputs of the far partitions cross the whole die to the west pins
and had no buffers before repair. The place stage now runs ``repair_timing``
for setup after the design repair, which buffered those wires.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS
     - TNS
     - Hold (ideal clock)
   * - without setup repair
     - -174.6 ps
     - not recorded
     - not recorded
   * - with setup repair
     - 0 ps (worst slack +118.9 ps)
     - 0
     - -7.2 ps (``axi_rst_n`` input, 0 ps minimum delay)

The counters still had the least logic margin, so the RTL of commit 388308a
steps them by bytes with registered carries. Hold is left for the repair
after the clock tree.
