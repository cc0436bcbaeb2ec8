SRAM clock gating: starting point
=================================

Release 1.3 puts a clock gate in front of each SRAM clock pin of the
partition, so that each SRAM is clocked only in the cycles in which it is
enabled. Before the change, the power of release 1.2 was split by group and
the duty of each SRAM enable was measured in the runs from which the sign-off
takes each level's power. The figures are from the release run of release 1.2
(commit c307360, build of a clean checkout of b3ed2eb whose stage inputs equal
c307360's), sign-off runs ``binner_partition_900`` and ``binner_900``. The
tables below are taken from the output of the following command, run from the
project root::

   python3 checks/power_account.py <release build>/signoff/binner_partition_900 <release build>/signoff/binner_900

The script reads from each run folder ``report.json``, ``power/instances.tsv``
(internal, switching and leakage power of each instance), ``power/clocks.log``
(the sign-off's clock and sequential groups), ``power/power.tcl`` and the SRAM
views that it reads from ``power/``, ``activity/activity.tcl`` (toggle rate and
time high of each pin) and ``activity/run.log``. The stated SRAM power comes
from ``[power] macro_mw`` of the grade's locked limits. The script fails when
an input or a field is missing or cannot be parsed, or when the groups differ
from the report's ``power_mw`` by more than 0.05 mW.

Where the power goes
--------------------

The partition's power comes from its own run, the workload test of the
top's bench (``test=workload``) with the activity of
``binner_tb.dut.u_partition_0``, 2,614 cycles of ``clk`` at 1.112 ns. The
item ``total`` of the power check in ``report.json`` reads::

   36.25 mW on the run test=workload, mode func, corner TT

.. list-table::
   :header-rows: 1

   * - Group
     - mW
   * - SRAM clock pins (10)
     - 24.191
   * - other SRAM pins
     - 0.030
   * - stated SRAM power (2 x 1.59 mW + 4 x 1.06 mW)
     - 7.420
   * - clock tree cells and clock gates (238 buffers, 17 ICGx1)
     - 0.915
   * - other sequential
     - 2.093
   * - combinational
     - 0.826
   * - leakage of all cells
     - 0.779
   * - total, against ``power_mw`` 36.254
     - 36.254

The residual is below 0.0001 mW. The clock, sequential and combinational
groups are the sign-off's own (``clocks.log``), with their leakage moved to
the last row, and its four group figures recomputed this way agree with
``report.json`` to 0.0001 mW. The SRAM clock part is taken from the SRAM
views as the run read them. Both ``fakeram_256x128`` (``clk``) and
``fakeregfile_128x64`` (``rclk``, ``wclk``) bill 1.345 pJ on each rising and
each falling edge, flat over input slew, so at the run's 1.799e9 edges per
second each pin takes 2.419 mW whether or not the SRAM is enabled.

The top counts each partition copy at this run's figure. Its
``instances.tsv`` lists ``u_partition_0`` to ``u_partition_7`` (cell
``binner_partition``) with zero power, its ``macro_power_mw`` of 290.0314 mW
equals 8 x 36.2539 mW, and its own cells add 6.294 mW. The two parts give the
top's ``power_mw`` of 296.3255 mW within 0.0001 mW, and its power check notes
that each ``binner_partition`` counts with the 36.25 mW of its own run.

Enabled cycles
--------------

.. list-table::
   :header-rows: 1

   * - SRAM clock pin
     - Enable
     - Time high
     - Enabled cycles (of 2,614)
     - Now (mW)
     - Gated (mW)
   * - ``g_record[0].u_record.u_macro.clk``
     - ``ce_in``
     - 22.57%
     - 590
     - 2.419
     - 0.546
   * - ``g_record[1].u_record.u_macro.clk``
     - ``ce_in``
     - 19.24%
     - 503
     - 2.419
     - 0.465
   * - ``g_mask[0..3].u_mask.u_macro.rclk``, each
     - ``ren_in``
     - 15.91%
     - 416
     - 2.419
     - 0.385
   * - ``g_mask[0].u_mask.u_macro.wclk``
     - ``wen_in``
     - 7.00%
     - 183
     - 2.419
     - 0.169
   * - ``g_mask[1].u_mask.u_macro.wclk``
     - ``wen_in``
     - 11.32%
     - 296
     - 2.419
     - 0.274
   * - ``g_mask[2].u_mask.u_macro.wclk``
     - ``wen_in``
     - 5.09%
     - 133
     - 2.419
     - 0.123
   * - ``g_mask[3].u_mask.u_macro.wclk``
     - ``wen_in``
     - 2.60%
     - 68
     - 2.419
     - 0.063
   * - all ten pins
     -
     - 13.1% of the energy
     -
     - 24.191
     - 3.180

The counts agree with the bench. The four mask write ports are enabled in
680 cycles together, and link 0 carried 680 words in this run. The record
chip enables are high in 1,093 cycles, of which ``we_in`` is high in 413, so
the other 680 are the record reads of those words.

Each gate is costed from the typical Liberty of ``ICGx8DC_ASAP7_75t_R`` at the
run's clock slew figure (48.2 ps). Its clock pin takes 2.17 fJ a cycle while
the gate is enabled and 0.56 fJ while it is not, its output takes 2.67 fJ in
each enabled cycle into the 25 fF SRAM pin, and its 5.94 fF clock pin is
charged in every cycle (2.6 uW at 899 MHz). This gives 3.2 to 4.0 uW a gate
and 36 uW for the ten. The same method gives 0.32 uW for the ICGx1 of
``u_input.g_entry[1]``, which is never enabled in this run, where the power
run reports 0.30 uW.

Expected power after gating
---------------------------

The SRAM clock part is scaled by each pin's duty and the ten gates are added.
The block is the top's own 6.294 mW and eight copies of the partition.

.. list-table::
   :header-rows: 1

   * - Level
     - Now (mW)
     - SRAM clock now
     - SRAM clock gated
     - Gates
     - Expected (mW)
     - Release 1.3 goal
   * - partition
     - 36.254
     - 24.191
     - 3.180
     - 0.036
     - 15.280
     - 20
   * - block
     - 296.326
     - 193.525
     - 25.441
     - 0.290
     - 128.531
     - 170

The partition goal holds while the energy-weighted duty of the SRAM clocks in
its run stays below 32.7% (the block's below 34.6%), against 13.1% measured.

These figures are estimates resting on the kit's SRAM views, which bill an
idle clock edge like an access. The power check of the partition's run
carries this note::

   the power of fakeregfile_128x64, fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

A compiled SRAM bills an idle edge at a fraction of an access, so with real
macros both release 1.2's power and the saving would be smaller.

Against the plan
----------------

The plan's figures are those of the architecture's section "Release 1.3: SRAM
clock gating".

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Measured
   * - SRAM clock energy a pin
     - 2.42 mW (1.345 pJ an edge)
     - 2.419 mW (1.345 pJ an edge)
   * - SRAM clock energy a partition
     - 24.2 mW
     - 24.191 mW
   * - logic, clock tree, other SRAM pins and leakage
     - about 4.6 mW
     - 4.643 mW
   * - record enable duty
     - about a quarter
     - 22.6% and 19.2%
   * - mask write enable duty
     - about 7% each
     - 2.6% to 11.3% (6.5% on average)
   * - mask read enable duty
     - about 15%
     - 15.9%
   * - ungated share of the SRAM clock energy
     - about 13%
     - 13.1%
   * - SRAM clock energy after gating
     - about 3.3 mW
     - 3.180 mW, and 0.036 mW of gates
   * - partition after gating
     - about 16 mW
     - 15.280 mW
   * - block after gating
     - about 135 mW
     - 128.531 mW

The energy figures and the duties agree. The plan's mask write duty is an
average, and the four ports differ by more than a factor of four, since
each write goes to the slice that the primitive's index in its batch selects. The results after gating differ mainly
by rounding. The plan's own inputs give 36.25 - 24.2 + 3.3 = 15.35 mW a
partition and 6.3 + 8 x 15.35 = 129.1 mW for the block, so its 16 mW and
135 mW are rounded up, which accounts for 5.9 mW of the 6.5 mW at the block.
The rest is the measured SRAM clock part after gating (3.180 mW against
3.3 mW a partition), less the gates, which the plan does not count.

Left out and unchecked
----------------------

- The SRAM pins' share of the clock nets' switching (0.111 mW a partition,
  on the six buffers ``clkbuf_g_*_u_macro`` that drive those pins) is kept at
  full rate. After gating, the net beyond each gate switches only in enabled
  cycles, so the expected figures lean high by up to that amount.
- The clock tree of release 1.3, which must feed each gate earlier by the
  gate's delay, and any buffer after a gate are not modelled.
- The partition's figure is that of partition 0, whose link carried 680
  words (the eight links carried 649 to 705), and the top counts each copy
  at it.
- No release 1.3 run exists yet. The before-and-after tables of the script
  (``--after`` and ``--after-top``) were run only with release 1.2's
  development build runs in place of release 1.3's, to show that they read a
  run, and give no figure here.
- On a copy of the partition's run whose ``instances.tsv`` was cut in the
  middle of a row, the script stopped with ``FAIL power_account:
  .../power/instances.tsv: the last row is cut off`` and exit status 1. Cut
  at a row boundary, it stopped because 824 instances of ``clocks.log`` were
  missing, and with the combinational rows named ``_1NNNN_`` removed it
  failed on a residual of -0.1475 mW.
