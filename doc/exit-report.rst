.. Written by checks/exit_report.py from a build folder and its sign-off reports. Do not edit.

Exit report
===========

The tables below come from the build of commit 4c75537
(``4c7553708dc9c90964d3699d43e219b6ac7c0436``), read from the folder ``build``
by ``checks/exit_report.py``. The sign-off run of ``binner_partition`` ended
in SIGNOFF PASS, and that of ``binner`` in SIGNOFF PASS.

Library set
-----------

The technology set-up builds the ASAP7 views in ``build/kit`` without the SLVT
implant, and leaves out the SRAM-Vt flavour and the multi-bit flip-flop
placeholders as well.

.. list-table:: Files written by the technology set-up
   :header-rows: 1

   * - Folder or file
     - Files
     - Contents
   * - ``lib/``
     - 32
     - Liberty, cells per corner and flavour, and the two macros
   * - ``lef/``
     - 5
     - technology LEF, cell LEF per flavour, macro LEF
   * - ``gds/``
     - 2
     - cell layouts per flavour
   * - ``verilog/``
     - 11
     - cell simulation models per flavour, record macro model
   * - ``platform/``
     - 129
     - copy of the layout flow's ASAP7 platform without the removed views
   * - ``kit.mk``
     - 1
     - view lists for make
   * - ``kit.tcl``
     - 1
     - view lists for Tcl
   * - ``kit.txt``
     - 1
     - summary of kept and removed flavours

.. list-table:: Corners
   :header-rows: 1

   * - Corner
     - Used as
     - Supply
     - Temperature
     - Cell Liberty files
   * - SS
     - slow
     - 0.63 V
     - 100 C
     - 10
   * - TT
     - typical
     - 0.7 V
     - 25 C
     - 10
   * - FF
     - fast
     - 0.77 V
     - 0 C
     - 10

The SRAM macros have one typical view each (``fakeram_256x128`` at 0.7 V and
25 C; ``fakeregfile_128x64`` at 0.7 V and 25 C), which every corner uses.

.. list-table:: Cells by flavour
   :header-rows: 1

   * - Flavour
     - Cells in the LEF
     - Cells with timing, each corner
     - In the set
   * - SLVT
     - 212
     - none
     - removed, with its 29 views
   * - SRAM-Vt
     - not counted
     - none
     - removed, with its 17 views
   * - RVT
     - 212
     - 202
     - kept
   * - LVT
     - 212
     - 202
     - kept

The cell LEF of each flavour also holds the tap, fill and decap cells, which
have no timing. The SLVT count is that of the installed kit's SLVT LEF.

.. list-table:: Cells barred from use
   :header-rows: 1

   * - Pattern
     - Barred in
     - Kit cells matched
     - Reason
   * - ``*x1p*``
     - synthesis, partition layout, top layout
     - 4
     - fractional drives of 1.5, barred as in the platform's own list
   * - ``*xp*``
     - synthesis, partition layout, top layout
     - 122
     - drives below one, the weakest cells, kept out to ease routing as in the platform's own list; 4 hold buffers are freed for the top's hold repair alone
   * - ``SDF*``
     - synthesis
     - 16
     - scan flip-flops, which only the layout flow's scan swap places
   * - ``ICG*``
     - synthesis, partition layout, top layout
     - 20
     - clock gates, which only the RTL's clock gate wrapper instantiates
   * - ``DFFHQx4*``
     - synthesis, partition layout, top layout
     - 2
     - a flip-flop without a scan twin, which the scan swap could not replace
   * - ``DFFL*``
     - synthesis
     - 8
     - falling-edge flip-flops, which the design does not use
   * - ``DFFASRHQN*``
     - synthesis
     - 2
     - flip-flops with asynchronous set and reset, which the design does not use
   * - ``DHL*``
     - synthesis
     - 6
     - latches, which the netlist must not hold
   * - ``DLL*``
     - synthesis
     - 6
     - latches, which the netlist must not hold

Vt mix
------

RVT must be at least 30% of the standard cells at each level, and no SLVT cell
may appear. Tap, fill and decap cells, macros and the hardened partitions are
not counted. The final netlist is the one that the sign-off run wrote from the
routed layout.

.. list-table:: ``binner_partition``
   :header-rows: 1

   * - Stage
     - Standard cells
     - RVT
     - LVT
     - SLVT
     - Other
     - RVT share
     - 30% floor
     - Tap, fill, decap
   * - synthesis
     - 16,648
     - 16,373
     - 275
     - 0
     - 0
     - 98.3%
     - met
     - 0
   * - placement
     - 17,781
     - 16,935
     - 846
     - 0
     - 0
     - 95.2%
     - met
     - 1,785
   * - final
     - 20,569
     - 19,129
     - 1,440
     - 0
     - 0
     - 93.0%
     - met
     - 0

.. list-table:: ``binner``
   :header-rows: 1

   * - Stage
     - Standard cells
     - RVT
     - LVT
     - SLVT
     - Other
     - RVT share
     - 30% floor
     - Tap, fill, decap
   * - synthesis
     - 7,710
     - 7,691
     - 19
     - 0
     - 0
     - 99.8%
     - met
     - 0
   * - placement
     - 9,415
     - 8,496
     - 919
     - 0
     - 0
     - 90.2%
     - met
     - 12,090
   * - final
     - 13,641
     - 10,047
     - 3,594
     - 0
     - 0
     - 73.7%
     - met
     - 0

Static IR drop
--------------

The static drop of 3% on each rail is shared between the levels, because their
drops add. Each figure is the sign-off run's worst drop on the rail at the
power of the workload. The SRAM power comes from their typical-only Liberty
views on the workload together with the stated 1.5 mW for each fakeram_256x128
and 1.0 mW for each fakeregfile_128x64, so every drop here is an estimate.

.. list-table:: Drop at each level
   :header-rows: 1

   * - Level
     - Rail
     - Drop
     - Drop (mV)
     - Share
     - Result
     - Worst point (um)
   * - ``binner_partition``
     - VDD
     - 0.639%
     - 4.48
     - 1.0%
     - met
     - clkbuf_g_mask_2__u_mask_u_macro (62.9, 64.5)
   * - ``binner_partition``
     - VSS
     - 0.564%
     - 3.94
     - 1.0%
     - met
     - clkbuf_g_mask_2__u_mask_u_macro (62.9, 64.3)
   * - ``binner``
     - VDD
     - 1.476%
     - 10.30
     - 2.0%
     - met
     - u_partition_6 (399.1, 71.7)
   * - ``binner``
     - VSS
     - 1.576%
     - 11.00
     - 2.0%
     - met
     - u_partition_1 (167.6, 211.4)

.. list-table:: Drop of both levels together
   :header-rows: 1

   * - Rail
     - Partition + top
     - Sum
     - Limit
     - Result
   * - VDD
     - 0.639% + 1.476%
     - 2.116%
     - 3.0%
     - met
   * - VSS
     - 0.564% + 1.576%
     - 2.140%
     - 3.0%
     - met
   * - worst rail of each level
     - 0.639% + 1.576%
     - 2.216%
     - 3.0%
     - met

The workload power that the drops rest on is 34.3 mW at ``binner_partition``
(30.7 mW in macros) and 280.5 mW at ``binner`` (274.6 mW in macros). At the
top the eight partitions count as macros, each with the 34.3 mW of its own
run. The sign-off runs noted this on power and drop:

* ``binner_partition``: activity comes from a run without cell delays, so
  glitch power is left out
* ``binner_partition``: the power of fakeregfile_128x64, fakeram_256x128 is
  only what Liberty and power.macro_mw state, if anything, so power and IR
  drop are estimates
* ``binner_partition``: static, with ideal supplies: VDD over its 24 pin
  shapes on M6; VSS over its 24 pin shapes on M6
* ``binner``: activity comes from a run without cell delays, so glitch power
  is left out
* ``binner``: each binner_partition counts with the 34.32 mW of its own run
* ``binner``: static, with ideal supplies: VDD at the 594 points of
  power.sources; VSS at the 495 points of power.sources

.. The 900 MHz grade's section, from the grade's own build folder, follows.

Release 1.4: 900 MHz grade with SRAM clock gating and planned hold repair
-------------------------------------------------------------------------

Release 1.4 is the function of release 1.1 at 900 MHz, built in a folder of
its own and signed off as binner_partition_900 and binner_900, with a clock
gate in front of every SRAM clock pin (since release 1.3) and a hold repair
with the kit's delay cells on the timing as sign-off reads it, kept to the
endpoints that miss its margin. It replaces release 1.3, whose tables are in
this report at commit ebe0e9a, as release 1.2's are at commit c307360. The
power and the drops rest on the kit's SRAM views, which bill an idle clock
edge like an access, so the saving that the gates give is an estimate. Its
tables follow.

The tables below come from the build of commit 805d19b
(``805d19bbed204c3de2a4fd39224b7904dc1b989b``), read from the folder
``build/grade_900`` by ``checks/exit_report.py``. The sign-off run of
``binner_partition_900`` ended in SIGNOFF PASS, and that of ``binner_900`` in
SIGNOFF PASS.

Library set
~~~~~~~~~~~

The technology set-up builds the ASAP7 views in ``build/grade_900/kit``
without the SLVT implant, and leaves out the SRAM-Vt flavour and the multi-bit
flip-flop placeholders as well.

.. list-table:: Files written by the technology set-up
   :header-rows: 1

   * - Folder or file
     - Files
     - Contents
   * - ``lib/``
     - 32
     - Liberty, cells per corner and flavour, and the two macros
   * - ``lef/``
     - 5
     - technology LEF, cell LEF per flavour, macro LEF
   * - ``gds/``
     - 2
     - cell layouts per flavour
   * - ``verilog/``
     - 11
     - cell simulation models per flavour, record macro model
   * - ``platform/``
     - 129
     - copy of the layout flow's ASAP7 platform without the removed views
   * - ``kit.mk``
     - 1
     - view lists for make
   * - ``kit.tcl``
     - 1
     - view lists for Tcl
   * - ``kit.txt``
     - 1
     - summary of kept and removed flavours

.. list-table:: Corners
   :header-rows: 1

   * - Corner
     - Used as
     - Supply
     - Temperature
     - Cell Liberty files
   * - SS
     - slow
     - 0.63 V
     - 100 C
     - 10
   * - TT
     - typical
     - 0.7 V
     - 25 C
     - 10
   * - FF
     - fast
     - 0.77 V
     - 0 C
     - 10

The SRAM macros have one typical view each (``fakeram_256x128`` at 0.7 V and
25 C; ``fakeregfile_128x64`` at 0.7 V and 25 C), which every corner uses.

.. list-table:: Cells by flavour
   :header-rows: 1

   * - Flavour
     - Cells in the LEF
     - Cells with timing, each corner
     - In the set
   * - SLVT
     - 212
     - none
     - removed, with its 29 views
   * - SRAM-Vt
     - not counted
     - none
     - removed, with its 17 views
   * - RVT
     - 212
     - 202
     - kept
   * - LVT
     - 212
     - 202
     - kept

The cell LEF of each flavour also holds the tap, fill and decap cells, which
have no timing. The SLVT count is that of the installed kit's SLVT LEF.

.. list-table:: Cells barred from use
   :header-rows: 1

   * - Pattern
     - Barred in
     - Kit cells matched
     - Reason
   * - ``*x1p*``
     - synthesis, partition layout, top layout
     - 4
     - fractional drives of 1.5, barred as in the platform's own list
   * - ``*xp*``
     - synthesis, partition layout, top layout
     - 122
     - drives below one, the weakest cells, kept out to ease routing as in the platform's own list; 4 hold buffers are freed for the top's hold repair alone
   * - ``SDF*``
     - synthesis
     - 16
     - scan flip-flops, which only the layout flow's scan swap places
   * - ``ICG*``
     - synthesis, partition layout, top layout
     - 20
     - clock gates, which only the RTL's clock gate wrapper instantiates
   * - ``DFFHQx4*``
     - synthesis, partition layout, top layout
     - 2
     - a flip-flop without a scan twin, which the scan swap could not replace
   * - ``DFFL*``
     - synthesis
     - 8
     - falling-edge flip-flops, which the design does not use
   * - ``DFFASRHQN*``
     - synthesis
     - 2
     - flip-flops with asynchronous set and reset, which the design does not use
   * - ``DHL*``
     - synthesis
     - 6
     - latches, which the netlist must not hold
   * - ``DLL*``
     - synthesis
     - 6
     - latches, which the netlist must not hold

Vt mix
~~~~~~

RVT must be at least 30% of the standard cells at each level, and no SLVT cell
may appear. Tap, fill and decap cells, macros and the hardened partitions are
not counted. The final netlist is the one that the sign-off run wrote from the
routed layout.

.. list-table:: ``binner_partition``
   :header-rows: 1

   * - Stage
     - Standard cells
     - RVT
     - LVT
     - SLVT
     - Other
     - RVT share
     - 30% floor
     - Tap, fill, decap
   * - synthesis
     - 16,704
     - 16,377
     - 327
     - 0
     - 0
     - 98.0%
     - met
     - 0
   * - placement
     - 18,346
     - 16,466
     - 1,880
     - 0
     - 0
     - 89.8%
     - met
     - 1,785
   * - final
     - 19,617
     - 18,076
     - 1,541
     - 0
     - 0
     - 92.1%
     - met
     - 0

.. list-table:: ``binner``
   :header-rows: 1

   * - Stage
     - Standard cells
     - RVT
     - LVT
     - SLVT
     - Other
     - RVT share
     - 30% floor
     - Tap, fill, decap
   * - synthesis
     - 7,638
     - 7,593
     - 45
     - 0
     - 0
     - 99.4%
     - met
     - 0
   * - placement
     - 9,796
     - 7,878
     - 1,918
     - 0
     - 0
     - 80.4%
     - met
     - 12,090
   * - final
     - 12,779
     - 9,029
     - 3,750
     - 0
     - 0
     - 70.7%
     - met
     - 0

Static IR drop
~~~~~~~~~~~~~~

The static drop of 3% on each rail is shared between the levels, because their
drops add. Each figure is the sign-off run's worst drop on the rail at the
power of the workload. The SRAM power comes from their typical-only Liberty
views on the workload together with the stated 1.59 mW for each
fakeram_256x128 and 1.06 mW for each fakeregfile_128x64, so every drop here is
an estimate.

.. list-table:: Drop at each level
   :header-rows: 1

   * - Level
     - Rail
     - Drop
     - Drop (mV)
     - Share
     - Result
     - Worst point (um)
   * - ``binner_partition``
     - VDD
     - 0.355%
     - 2.48
     - 1.0%
     - met
     - clkbuf_g_mask_2__u_mask_u_macro (62.9, 64.5)
   * - ``binner_partition``
     - VSS
     - 0.308%
     - 2.16
     - 1.0%
     - met
     - clkbuf_g_mask_2__u_mask_u_macro (62.9, 64.8)
   * - ``binner``
     - VDD
     - 0.647%
     - 4.53
     - 2.0%
     - met
     - u_partition_6 (399.1, 71.7)
   * - ``binner``
     - VSS
     - 0.691%
     - 4.83
     - 2.0%
     - met
     - u_partition_1 (167.6, 211.4)

.. list-table:: Drop of both levels together
   :header-rows: 1

   * - Rail
     - Partition + top
     - Sum
     - Limit
     - Result
   * - VDD
     - 0.355% + 0.647%
     - 1.002%
     - 3.0%
     - met
   * - VSS
     - 0.308% + 0.691%
     - 0.999%
     - 3.0%
     - met
   * - worst rail of each level
     - 0.355% + 0.691%
     - 1.046%
     - 3.0%
     - met

The workload power that the drops rest on is 15.0 mW at ``binner_partition``
(11.4 mW in macros) and 126.3 mW at ``binner`` (120.2 mW in macros). At the
top the eight partitions count as macros, each with the 15.0 mW of its own
run. The sign-off runs noted this on power and drop:

* ``binner_partition``: activity comes from a run without cell delays, so
  glitch power is left out
* ``binner_partition``: the power of fakeregfile_128x64, fakeram_256x128 is
  only what Liberty and power.macro_mw state, if anything, so power and IR
  drop are estimates
* ``binner_partition``: static, with ideal supplies: VDD over its 24 pin
  shapes on M6; VSS over its 24 pin shapes on M6
* ``binner``: activity comes from a run without cell delays, so glitch power
  is left out
* ``binner``: each binner_partition counts with the 15.02 mW of its own run
* ``binner``: static, with ideal supplies: VDD at the 594 points of
  power.sources; VSS at the 495 points of power.sources
