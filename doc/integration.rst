Integration notes
=================

Oronsay-BIN is handed to chip integration as one hard block, ``binner``, that
contains eight placements of the hard partition ``binner_partition``. This
page gives what the chip needs to place, feed, clock and time it. The ports
and registers are described in the interface document.

Hand-off views
--------------

``make handoff`` gathers the views into ``build/handoff`` with a checksum
manifest.

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - layout
     - ``binner/final.gds`` (the top with the eight partitions merged), ``binner/final.def``
   * - netlists
     - ``binner/final.v`` (the top, partitions as instances), ``binner_partition/final.v``
   * - parasitics
     - ``binner/final.spef``, ``binner_partition/binner_partition_SS.spef``, ``_TT.spef``, ``_FF.spef``
   * - partition abstract and timing views
     - ``binner_partition/binner_partition.lef``, ``binner_partition_SS.lib``, ``_TT.lib``, ``_FF.lib``
   * - constraints
     - ``constraints/binner.func.sdc`` and ``binner.shift.sdc`` with the files they source

The constraints count port delays from the mean clock arrival at the block's
registers through the sign-off command's ``at_mean_arrival`` helper. Before
the clock tree is built it gives ``-clock clk``, and after it a reference pin
at the mean arrival, so a chip-level run must source the same helper or
replace it with the block's measured insertion delay (below).

Outline and edges
-----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 567.000 x 283.500 um (2:1), origin at the southwest corner
   * - partitions
     - 101.898 x 131.760 um each; 0 to 3 in the north row in R0, 4 to 7 in the south row mirrored (MX)
   * - channels
     - 10.422 um between partitions in a row, 11.880 um centre channel
   * - keep-out
     - (453.600, 198.450) to (567.000, 283.500) um, for the die's process monitor and thermal diode
   * - west edge
     - ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``, the geometry stream, the AXI port and the scan port, 313 pins at a 0.432 um pitch
   * - north edge
     - raster links 0 to 3, each above its partition, 648 pins
   * - south edge
     - raster links 4 to 7, each below its partition, 648 pins
   * - signal layers
     - M2 to M7 in the top, M2 to M6 in the partitions; M7 only over the partitions
   * - supply layers
     - M8 and M9 mesh over the whole die, M7 straps to the partitions' M6 supply pins

The keep-out holds no cell and no wire on M1 to M7. The chip may route over
it on M8 and above.

Power
-----

The block has one supply, VDD, and ground, VSS, both on the M9 mesh. The
static drop was analysed with the mesh fed at bumps of 16 um on a 50 um pitch
for each rail, with VSS offset by half a pitch: 66 VDD and 55 VSS bumps,
which feed the M9 straps under them at 594 and 495 points. The chip's bump
plan must feed the mesh at least that densely for the
block's share of the drop (2.0% at the top, 1.0% inside a partition) to hold.
Each ``fakeram_256x128`` is counted at 1.5 mW and each ``fakeregfile_128x64``
at 1.0 mW.

Clocks and resets
-----------------

``clk`` runs at 850 MHz. ``axi_clk`` must come from the chip's divide-by-two
of the same source, with its rising edges aligned to ``clk``'s at the block's
pins, because every path between the two is timed as synchronous. In shift
mode both pins are driven by the tester at 100 MHz in phase.

.. list-table:: Clock insertion
   :header-rows: 1

   * - Clock
     - Slow corner, routed
     - Fast corner, after the tree
   * - ``clk`` at the top's registers
     - 499 to 509 ps
     - 308 to 318 ps
   * - ``clk`` at the partitions' registers (top tree and the partitions' own)
     - 547 to 561 ps, mean 554 ps
     - 319 to 330 ps, mean 324 ps
   * - ``axi_clk``
     - 508 ps
     - 287 ps

``rst_n`` and ``axi_rst_n`` are active low and synchronous to their clocks.
Each may be asserted alone. The block's logic leaves reset up to three clock
cycles after the pin is released, and no port accepts a transfer before.

Port timing
-----------

The port budgets are the specification's and stand in the functional
constraints. Delays count from the clock's mean arrival at the block's
registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (max)
     - Output delay (max)
   * - ``geom_*``
     - ``clk``
     - 530 ps
     - 530 ps
   * - ``rastN_*``
     - ``clk``
     - 470 ps
     - 470 ps
   * - ``s_axi_*``
     - ``axi_clk``
     - 1,180 ps
     - 1,180 ps
   * - ``rst_n``
     - ``clk``
     - 530 ps
     -
   * - ``axi_rst_n``
     - ``axi_clk``
     - 1,180 ps
     -
   * - ``scan_*`` in shift mode
     - both
     - 3,000 ps
     - 3,000 ps

Minimum delays are 0. Every input is modelled as driven by a
``BUFx4_ASAP7_75t_R`` and every output as loaded with 4 fF.

Scan
----

The block has 36 chains. Chains 0 to 2 hold about 620 of the top's ``clk``
registers each and chain 3 its 77 ``axi_clk`` registers; chains 4 to 35 are
the partitions' four chains each, of 1,079 or 1,080 registers. ASAP7's scan
flip-flops have only an inverted output, so a chain inverts the data at each
stage; a chain of odd length, or with a hold inverter on it, returns the
complement. Shift at 100 MHz with ``scan_en`` at 1, which also opens every
clock gate.

Estimates
---------

The SRAMs have typical-only timing views and no drawn layout in the kit. Their
timing carries a 10% derate, their power is the stated per-macro figure, and
they stand as empty cells in the GDS. Every figure that rests on them
(timing at the SRAM pins, power and IR drop) is an estimate.
