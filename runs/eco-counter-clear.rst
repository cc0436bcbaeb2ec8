Counter clear by ECO
====================

Release 1.1 adds ``COMMAND.CLEAR`` to the routed top of release 1.0 by a
scripted ECO, with the partitions untouched. The change is a patch of the
RTL, the reference model and the testbench (``eco/counter_clear``), applied
by ``make eco-src`` to a copy of the frozen sources, and a layout stage
(``flow/eco``) that edits the routed base database. ``make final-eco`` runs
it from the base top of ``make final-top``.

Method
------

``flow/eco/plan.py`` reads the routed base netlist and the synthesis of the
patched top (``make eco-synth``) and writes the edit as Tcl lists. Every
object is found from the register names of the patched RTL.

- New registers. ``u_axi_regs.clear_toggle`` (``axi_clk``) and
  ``u_axi_regs.clear_copy`` (``clk``) are taken from the patched synthesis
  with their fan-in cones. A cone's leaves are the base's registers (by
  name) and input ports (behind their port buffers). A cone net whose
  structure from named registers and ports matches a net of the base, with
  buffers taken as transparent, is read from the base instead of copied.
  This found the COMMAND decode and write acceptance of ``FLUSH`` in the
  base, so 9 gates were copied and 8 base nets read.
- Clear condition. An XOR and an XNOR of the two registers give clear and
  not clear.
- Counter reset. The 434 cleared registers (the bytes, byte-carry flags and
  step-by-two flag of the eleven counters, and the 48-bit coverage sum) are
  found by name in the base. Their fan-in cones are traced back to the reset
  nets, which are the core reset register's output and every net behind it
  through buffers and inverters, with polarity. The plan stops if a gate with
  a reset pin reaches anything but a cleared register's D pin.

The reset pins found in the routed netlist of release 1.0:

.. list-table::
   :header-rows: 1

   * - Polarity
     - Nets
     - Pins
     - Gate added on each net
   * - active low (the reset itself)
     - 25
     - 338
     - AND with not clear
   * - active high
     - 6
     - 47
     - OR with clear

The pins stand on 343 gates, up to four gates before D. Each of the 31 nets
gets one gate near its moved pins, and only the pins in the counters' cones
move to the gate's output, so the rest of each base reset net is unchanged.

``flow/eco/edit.tcl`` creates the cells on the base database with every base
cell locked. Each new cell goes to the middle of what it connects. Each new
register goes into a chain of its own clock just ahead of the nearest flop of
that chain and takes that flop's clock leaf and scan enable. The toggle went
ahead of ``u_axi_regs.coverage_hi[8]`` on ``clknet_leaf_4_axi_clk`` (chain 3)
and the copy ahead of ``u_axi_regs.coverage_sum[33]`` on
``clknet_leaf_46_clk``. Fillers within 2 um and two rows of a new cell are
removed, the new cells are legalized, and every removed filler that no new
cell covers is put back with its name and place. Every net whose pins changed
loses its wires and is routed in an incremental global routing session.
``route.tcl`` routes in detail, calling the router again while violations are
left, and fills the gaps. ``hold.tcl`` times the routed change at the fast
corner alone and puts delay cells ahead of the new registers' D pins until
their hold slack reaches 46 ps, which keeps the two crossings above the
38.3 ps and 39.9 ps of the release 1.0 phase limits. ``final.tcl`` writes the
views. Each step saves a database.

Results
-------

.. image:: eco-counter-clear.png
   :alt: the change's cells (red, hold cells orange) among the base cells of the register file

The picture (``make eco-picture``, from the changed DEF) shows the region of
the register file at the west edge of the die, 32 x 30 um, with the base
cells grey and fillers left out.


The change on the release 1.0 database, as ``make final-eco`` made it and
the sign-off command measured it (runs of the layout of commit 75ac0e8:
``--only lock,frozen,equiv,structure,crossings`` and
``--only timing,layout,decks``, in ``build/signoff-eco``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 top
     - Release 1.1 top
   * - placed cells (taps and fillers aside)
     - 13,641
     - 13,687
   * - cell area
     - 1,811.3 um2
     - 1,816.1 um2
   * - setup slack, SS / TT / FF
     - +18.6 / +229.3 / +333.7 ps
     - +18.1 / +229.0 / +333.5 ps
   * - hold slack, SS / TT / FF
     - +19.0 / +17.2 / +9.0 ps
     - +19.5 / +18.2 / +9.6 ps
   * - wire length
     - 175,744 um
     - 177,881 um
   * - power on the workload
     - 280.50 mW
     - 280.51 mW
   * - static drop at the top
     - 1.576%
     - 1.576%
   * - DRC, LVS, router violations
     - 0, clean, 0
     - 0, clean, 0

The ``[frozen]`` figures against the base DEF: 46 cells added, 0 removed, 0
resized, 0 moved, 1,953 nets rerouted. Ports, pins, pin order, outline and
placement are kept. The 46 cells against the plan's budget of about 9 cells
of command logic, 2 flip-flops and the reset change with its buffers:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
   * - command logic copied from the patched synthesis
     - 9
   * - clear and not clear (XOR, XNOR)
     - 2
   * - flip-flops (toggle and copy), scan flops in chains 3 and 0
     - 2
   * - reset gates, one on each of 31 reset nets
     - 31
   * - delay cells for hold of the new flip-flops
     - 2

The reset change takes 31 gates where two nets by polarity would have
needed a buffer tree for 338 and 47 pins, and it leaves the base reset
trees and their balance as they were. The equivalence check proved the
changed netlist equal to the patched synthesis, register by register. The
hold of the new paths between the clocks at the fast corner in the flow's
own timing: 50.8 ps into the copy (from ``axi_reset_n``), 59.1 ps into the
toggle, and 54.6 ps from the toggle into the counters.

The release 1.0 testbench, unchanged, passed all twelve of its runs on the
changed netlists at gate level (``make check-eco-release-bench``, from a
random start), and failed on a copy with bit 0 of ``TRIANGLE_COUNT`` tied
low (``make check-eco-release-bench-bad``).

What failed on the way
----------------------

- The first plan copied 18 gates for the toggle, since the COMMAND decode and
  the write acceptance of the base could not be found by gate or net name.
  Matching nets by structure from named registers and ports cut this to 9.
- A filler window of 3 um removed 1,358 fillers and one of 2 um still 559.
  Putting back every filler that no new cell covers left 66 removed.
- The first detailed routing call left 1,147 violations and stopped when the
  count no longer fell. Three more calls, each going on from the last one's
  wires, ended clean. The router moved neighbouring wires to make room, so
  sign-off counts 1,953 nets rerouted against the 97 whose wires the script
  removed.
- The new toggle and copy first held only 15.3 ps and 6.8 ps of hold at the
  fast corner (the toggle from ``s_axi_wdata[8]``, the copy from
  ``u_reset_pipe.axi_reset_n``), which one delay cell each mended.
- The sign-off netlist reader refused the first ECO netlist, because the
  clear gate and its net were both named ``eco_clear_clear``. Instances and
  nets now have names apart.
- ``[frozen]`` listed the removed fillers under ``except``, and the check
  failed because placement does not count fillers. The entry was removed.
- The patched bench first ran every test from the one ``initial`` block of
  release 1.0. The simulator inlines each task into the process that calls
  it, so that block became a routine of about 102,000 lines of C++ (44,000
  at release 1.0), which took 14 minutes to compile, three times over in the
  function checks. CI took 46 minutes (2,781 s measured by step on a fresh
  clone of commit eb61b4a: 2,257 s in the change's function checks, 524 s in
  all the others). From commit c4f0015 each run executes in a process of
  its own. The largest routine is then 12,000 lines and the bench compiles
  in 98 s at four jobs. All twelve sign-off runs print the same lines as
  before, cycle counts and figures included. On the development build the
  sign-off command's lock, design, bench, coverage, gate-level and mutant
  checks passed with it (mutants 27 of 30 with the same survivors 7, 15 and
  27, control 20 of 20), and so did ``clear_carry_long`` on the changed
  netlists. The steps of ``make ci`` on a fresh clone of commit c4f0015
  then took 1,222 s in all, 768 s of it in the change's function checks,
  with the release run's own checks beside them on the same machine, and
  ``.ci/run`` on commit 084f2a1, with an empty home folder and nothing
  beside it, passed all ten steps in 1,084 s.
