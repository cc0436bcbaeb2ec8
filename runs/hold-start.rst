Release 1.4: hold repair, starting point
========================================

Release 1.3 (commit ebe0e9a) routes 2,844 hold cells in each partition and
685 at the top. Before any change to the layout, its databases were read
again for the hold repair: the clock tree
stage's hold repair was run again with the kit's delay cells freed, the
cells were counted by class, by cell and by SRAM pin, the overshoot of the
repair was traced, and the earliest arrival of the top's data at the
partition pins was read from flat timing across both levels.

``make hold-start HOLD_START_BUILD=<build>`` makes every figure of the
first four sections from a build folder that holds release 1.3's grade
build and sign-off runs. The figures below come from the build of release
1.3's release run (``make signoff RELEASE=1.3`` on a clean checkout of
ebe0e9a), read with the scripts of commit 2c41f52. ``make hold-trials``
makes the trials of the last section from the same build.

- ``flow/scripts/report_hold_classes.tcl`` counts the cells that the repair
  names ``hold*`` by the class of the worst hold path through each, at
  either corner, as in the run record Hold buffers of the partition. It
  reads a clock tree database with placement estimates or a routed one
  with the extracted parasitics of the partition's views, with the
  router's timing aim on, as the stages keep it during repair, or off, as
  sign-off reads the timing.
- ``flow/scripts/report_partition_arrivals.tcl`` times both levels flat at
  one corner with the netlists and parasitics of the sign-off runs.

Clock tree stage with the delay cells freed
-------------------------------------------

The clock tree stage was run again on release 1.3's ``2_place.odb`` with
release 1.3's constraints and settings (``as built``), and again with only
HB1xp67 to HB4xp67 freed for its hold repair (``delay cells``: aim on,
margin 10 ps, no split of shared chains). As built, it repeats release
1.3's stage exactly: 2,331 hold cells, as in that stage's summary. Both
were counted on their own clock tree database, with placement estimates and
the aim on, as the repair read them. The counts on SRAM inputs here and
below rest on the typical-only SRAM views' 50 ps hold time and are
estimates.

.. list-table:: Hold cells at the clock tree stage, by class
   :header-rows: 1

   * - Endpoint class
     - As built, cells
     - As built, endpoints
     - Delay cells, cells
     - Delay cells, endpoints
   * - SRAM write data
     - 1,075
     - 263
     - 469
     - 317
   * - SRAM write mask
     - 155
     - 43
     - 76
     - 55
   * - SRAM address
     - 160
     - 29
     - 64
     - 34
   * - SRAM enable
     - 37
     - 7
     - 11
     - 9
   * - flop to flop, scan input
     - 153
     - 149
     - 146
     - 145
   * - flop to flop, data input
     - 12
     - 12
     - 17
     - 17
   * - input port to flop, data input
     - 724
     - 254
     - 415
     - 255
   * - input port to flop, scan input
     - 15
     - 4
     - 6
     - 4
   * - total
     - 2,331
     - 761
     - 1,204
     - 836

By cell: as built 1,564 BUFx2 and 767 BUFx4 (192.3 um2, 13.8 ps a cell on
the worst fast paths); with the delay cells 304 HB1xp67, 265 HB2xp67, 437
HB3xp67, 187 HB4xp67, 8 BUFx2 and 3 BUFx4 (95.3 um2, 27.8 ps a cell). Of
the 1,193 delay cells, 70 drive more than one SRAM pin and 22 more than
10 fF, which the release's rule forbids (design review H1).

.. list-table:: SRAM data inputs with the delay cells freed: hold cells on each pin's worst fast path, worst transition at SS (placement estimates)
   :header-rows: 1

   * - Macro, bus
     - Pins
     - Cells a pin
     - Worst transition (ps)
     - As built (ps)
   * - record, ``addr_in``
     - 16
     - 1.69
     - 102.3
     - 97.5
   * - record, ``wd_in``
     - 256
     - 2.12
     - 178.9
     - 178.8
   * - record, ``ce_in``, ``we_in``
     - 4
     - 1.00
     - 101.2
     - 95.6
   * - mask, ``raddr_in``
     - 28
     - 1.93
     - 230.2
     - 199.0
   * - mask, ``waddr_in``
     - 28
     - 2.68
     - 134.1
     - 203.4
   * - mask, ``wdata_in``
     - 256
     - 1.38
     - 237.8
     - 126.6
   * - mask, ``wmask_in``
     - 256
     - 1.85
     - 231.6
     - 195.0
   * - mask, ``ren_in``, ``wen_in``
     - 8
     - 1.25 to 2.00
     - 104.4
     - 103.0

A pin's cells are those on its worst fast path, so a cell ahead of a shared
net counts at each pin behind it. With the delay cells free, the mask
macros' ``raddr_in``, ``wdata_in`` and ``wmask_in`` exceed the SRAM views'
227 ps, as design review H1 foresaw. The worst setup slack at SS on the
repaired paths rose from -0.4 to +2.1 ps under the aim (input port class),
so the delay cells cost no setup there. The stage's setup repair runs
before the hold repair in both.

The design review expected the delay cells alone to bring a partition to
about 2,200 hold cells after routing (H3). At the clock tree stage they
halve the count (1,204 against 2,331), more than that estimate's 23%,
because the mean delay a cell doubles (27.8 against 13.8 ps) and the class
needs did not change. The routed count was not read in this trial. The
trials below take each change to routing.

Overshoot
---------

Release 1.3's routed partition was read on the parasitics of its views
twice: with the aim on, as the route stage's repair read it, and without
it, as the sign-off command reads it. Without the aim the worst hold slack
at FF is +16.5 ps, against +16.2 ps in release 1.3's sign-off run; with it
+10.5 ps, the route stage's own summary. The reading without the aim is
therefore the sign-off's.

.. list-table:: Release 1.3, routed: endpoints that needed cells and their excess over the 10 ps margin (ps, worst of both corners)
   :header-rows: 1

   * - Endpoint class
     - Needed, aim
     - Excess, aim
     - Needed, without aim
     - Excess, without aim
   * - SRAM write data
     - 289
     - 50.2
     - 84
     - 97.7
   * - SRAM write mask
     - 42
     - 63.2
     - 1
     - 101.7
   * - SRAM address
     - 32
     - 36.0
     - 18
     - 79.8
   * - SRAM enable
     - 7
     - 41.2
     - 4
     - 70.4
   * - flop to flop, scan input
     - 116
     - 12.5
     - 35
     - 19.7
   * - flop to flop, data input
     - 3
     - 14.3
     - 0
     -
   * - input port to flop, data input
     - 170
     - 14.6
     - 164
     - 22.7
   * - input port to flop, scan input
     - 4
     - 15.2
     - 4
     - 34.4

An endpoint needed cells if its slack less the delay of its hold cells lies
under the margin. Two causes show:

- The aim. Under it the repair hastens early edges for switching
  neighbours, which sign-off does not count. Read without it, only 84 of
  the 297 SRAM write data endpoints that have cells needed any (the aim's
  reading sorts 291 endpoints into the class, of which 289 needed cells),
  and 1 of 39 write mask endpoints. Every cell on the others is excess to
  the sign-off. Under the aim the clock tree stage's repair also counted
  268 endpoints that met hold and missed only the margin, so the 10 ps
  margin, set for flat timing, came on top of the aim's own allowance.
- Slack kept in hand. Even under the aim, at the repair's own reading on
  the clock tree database, the SRAM classes ended 26 to 46 ps above the
  margin, above one cell's delay at nearly every endpoint, whether or not
  the last cell of the chain drove several pins (``cts_as_built_aim``).
  By default the repair also keeps slack in hand at endpoints that meet
  the margin. One SRAM address path, at the clock tree stage of the
  ``budgets`` trial below, shows the effect on a shared net: a delay cell (17.8 ps at
  FF) ahead of the buffer that drives one mask address bit to all four
  macros comes on top of a delay cell of the pin's own (45.8 ps), and the
  pin ends 56 ps above the margin, where it would have met the margin
  without its own cell. Keeping the repair to the endpoints that miss the
  margin removes most of the excess (trials below).

The input port and flop classes sit 12 to 23 ps above the margin, about one
cell, and their excess falls with the second cause too.

Earliest arrival at the partition pins
---------------------------------------

Flat timing of release 1.3 across both levels (the sign-off runs' netlists
and parasitics of ``binner_900`` and ``binner_partition_900``, the grade's
top constraints), one corner a session. Each figure is the earliest
arrival at the first cell inside the copy, less the mean clock arrival at
that copy's registers, midway between early and late, the frame of the
partition's port budgets.

.. list-table::
   :header-rows: 1

   * - Pins
     - Corner
     - Earliest (ps)
     - 5th percentile
     - Median
     - Pins under 20 ps
   * - 1,344 spine pins (``bcast_valid``, ``bcast_data``)
     - SS
     - 10.5 (``u_partition_0/bcast_data[85]``)
     - 48.1
     - 247.7
     - 10
   * - 
     - FF
     - 14.3 (the same pin)
     - 32.3
     - 146.9
     - 13
   * - 8 ``rst_n`` pins
     - SS
     - 21.0 (``u_partition_4``)
     - 
     - 41.1
     - 0
   * - 
     - FF
     - 21.5 (``u_partition_3``)
     - 
     - 26.4
     - 0

The 24 ``partition_id`` pins are tied at the top and carry no timed data.
The mean clock arrival at the copies' registers is 486.3 to 499.0 ps at SS
and 286.1 to 300.3 ps at FF.

The spine and the reset come from registers hundreds of micrometres away,
and were expected to arrive well after the edge. Most spine bits do,
but the earliest arrive 10.5 ps after it: the top balances its own
registers to the partitions' mean arrival, so a bit with a short path from
its source register arrives little more than a clock-to-output after the
edge. The budgets therefore rise by little:
the lesser of both corners less 5 ps, rounded down to 5 ps, gives 5 ps for
the spine and ``partition_id`` and 15 ps for the reset (specification,
section 900 MHz grade, partition input budgets). They do not remove most
cells on those inputs, as was expected: those inputs need about 20 to
30 ps each, and 5 ps of budget takes off a few cells a class.

Trials towards release 1.4
--------------------------

``make hold-trials`` takes release 1.3's placement (``2_place.odb``, the
same in every trial) through the clock tree, route and view stages of the
partition flow in a folder of its own, one change after another, and counts
the routed result with the class script without the aim, with the
extracted parasitics of its views:

- ``plain_cells``: the delay cells freed for hold alone, a delay cell on a
  shared or heavy net made a BUFx4 after each repair and the repair run
  again (design review H1), and hold repaired with the aim turned off for
  the repair's span; release 1.3's constraints;
- ``budgets``: the same with release 1.4's constraints, that is the raised
  spine and reset budgets and the 227 ps transition limit;
- ``missed_only``: the same, with the repair kept to the endpoints that
  miss the margin. This was release 1.4's partition flow until the paths
  from input ports were given a margin of 20 ps, after the first build's
  sign-off (release 1.4's record, section Development builds).

.. list-table:: Routed trials, hold cells by class (without the aim)
   :header-rows: 1

   * - Endpoint class
     - Release 1.3
     - ``plain_cells``
     - ``budgets``
     - ``missed_only``
   * - SRAM write data
     - 1,293
     - 264
     - 207
     - 77
   * - SRAM write mask
     - 167
     - 41
     - 6
     - 3
   * - SRAM address
     - 194
     - 50
     - 52
     - 20
   * - SRAM enable
     - 42
     - 7
     - 7
     - 4
   * - flop to flop, scan input
     - 185
     - 98
     - 94
     - 20
   * - flop to flop, data input
     - 171
     - 4
     - 8
     - 3
   * - input port to flop, data input
     - 776
     - 340
     - 254
     - 166
   * - input port to flop, scan input
     - 16
     - 10
     - 8
     - 6
   * - total
     - 2,844
     - 814
     - 636
     - 299
   * - cell area (um2)
     - 3,265.6
     - 3,070.0
     - 3,129.9
     - 3,104.6
   * - hold cell area (um2)
     - 233.7
     - 57.3
     - 47.7
     - 25.9
   * - worst hold, FF (ps)
     - +16.5
     - +13.3
     - +13.5
     - +10.2
   * - worst setup, SS (ps)
     - +73.8
     - +59.1
     - +69.6
     - +68.5
   * - worst SRAM input transition, SS (ps)
     - 227.7
     - 232.9
     - 128.7
     - 112.7

.. list-table:: Excess over the margin at the endpoints that needed cells (ps, mean, without the aim)
   :header-rows: 1

   * - Endpoint class
     - Release 1.3
     - ``plain_cells``
     - ``budgets``
     - ``missed_only``
   * - SRAM write data
     - 97.7
     - 36.1
     - 33.5
     - 27.6
   * - SRAM address
     - 79.8
     - 39.6
     - 35.3
     - 18.9
   * - SRAM enable
     - 70.4
     - 29.7
     - 31.0
     - 24.3
   * - flop to flop, scan input
     - 19.7
     - 17.7
     - 17.8
     - 10.9
   * - input port to flop, data input
     - 22.7
     - 18.5
     - 18.1
     - 9.9
   * - input port to flop, scan input
     - 34.4
     - 24.0
     - 21.4
     - 13.2

Release 1.3's column is its routed partition on the same reading (its
SRAM transition from the aim's reading, 227.7 ps). Delay cells, repaired
without the aim, remove 71% of the hold cells; no delay cell is left on a net with
more than one SRAM pin or more than 10 fF in any trial. The raised budgets
take 86 cells off the input ports (340 to 254). The transition limit
makes the mask write mask and data nets faster, and these then need fewer
cells. Keeping the repair to missed endpoints halves the rest and brings
every class's excess to about one cell or less, except the SRAM write data
endpoints whose last cell drives several pins (4 of 22, 60.6 ps). The worst
transition at an SRAM input in the ``plain_cells`` trial, 232.9 ps at the
mask write mask, is an OR2x2 of the mask logic with no hold cell, which
the timer held to no limit; the constraints' 227 ps limit of the other two
trials mends it (the grade's functional constraints).

About 1,000 to 1,400 hold cells a partition were expected once the
overshoot was removed and the budgets raised. The ``missed_only`` trial
holds 299, because repair without the aim removes most of the need at the
SRAM inputs, where release 1.3's needs rested on the aim's reading.

Not checked
-----------

The trials were not signed off, and their scan chains, equivalence and
power were not read, nor was a top built against them. The start record's
counts by SRAM pin are by the worst fast path, so a cell ahead of a shared
net counts once for each pin behind it. The SRAM figures rest on the
typical-only views and are estimates.
