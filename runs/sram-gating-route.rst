SRAM clock gating: route to release 1.3
=======================================

Release 1.3 gates each SRAM clock pin of the grade's partition by the
access enable that the macro already sees, ten gates a partition, so that
each SRAM is clocked only in its enabled cycles. The change is the patch
``grade/sram_clock_gating/rtl.patch``, applied after the counter clear
patches in the grade's copy of the sources. Its wrappers use the project's
``clock_gate`` (ICGx1), which the layout sizes and places. This record
follows the runs on the development build (``build/grade_900``) that decided
the layout. The release run from a clean checkout is recorded in
``release-1.3.rst``. The power account that set the goals is
``power-start.rst``.

Gate and feed
-------------

ICGx1 cannot drive a 25 fF SRAM clock pin (about 385 ps of slew at SS).
ICGx8DC_ASAP7_75t_R gives 47 ps of delay and 53 ps of slew into 27 fF at SS
and 33 ps of slew at TT, within the sign-off's 60 ps and in about the delay
of the buffer it replaces, so the clock tree stage swaps every SRAM gate to
it and places it beside its pin. The gates are taken off the clock before
the tree is built, as the SRAM pins were, and hung on the register tree
afterwards.

The first trial (P11) fed every gate from the net above the nearest leaf
buffer, where release 1.2's SRAM buffers stood. Each mask pin then had a
driver of its own where release 1.2 had one BUFx4 or BUFx8 for both pins of
a mask macro, and after the tree the mask pins lagged their registers by -7
to +23 ps at SS against release 1.2's +33 to +64 ps. The hold cells ending at
SRAM inputs fell from 1,140 to 811, but those ending at flip-flops and logic
rose from 979 to 1,555, because the mask read data now reached the working
mask earlier, and the stage ended with 2,369 hold cells against release
1.2's 2,119. It kept neither release 1.2's skew nor its count, and was
dropped at the tree.

P12 puts a mask macro's two gates behind a shared buffer of the leaf's kind
on that net, as its pins were in release 1.2, and feeds a record macro's
gate directly. The tree stage ended with 2,331 hold cells, 1,136 of them at
SRAM inputs. The pins' arrival against the registers they exchange data
with, from ``flow/scripts/report_sram_clocks.tcl`` on the routed partitions
of release 1.2 (release build) and of P12, each session reading its
database as stored, with its views' SPEF (ps; lag is the pin's arrival less
the mean over the launching and over the capturing registers):

.. list-table::
   :header-rows: 1

   * - Pin
     - 1.2 slew SS
     - 1.2 lag SS
     - 1.3 slew SS
     - 1.3 lag SS
     - 1.2 lag FF
     - 1.3 lag FF
   * - mask 0, 1 (four pins)
     - 103
     - +44 to +47
     - 40 to 42
     - +39 to +42
     - +19 to +22
     - +15 to +24
   * - mask 2 (two pins)
     - 152
     - +64 to +68
     - 41
     - +32 to +34
     - +24 to +25
     - +11 to +12
   * - mask 3 (two pins)
     - 83
     - +28 to +33
     - 40 to 42
     - +26 to +30
     - +15
     - +14 to +16
   * - record 0, 1
     - 45
     - +3 to +8
     - 40 to 41
     - -1 to +5
     - +2 to +6
     - 0 to +8

Every pin's lag stays within release 1.2's range at both corners except
mask 2, which lost the 152 ps slew of its release 1.2 buffer and with it
about 30 ps of lag at SS and 12 ps at FF.

Partition
---------

P12 routed with setup +39.5 ps at SS and hold +10.5 ps at FF in the flow's
own timing (release 1.2: +27.0 and +10.5 ps), 21,422 cells (21,100) of which
2,844 are hold cells (2,694), RVT 87.4% (90.2%), and no router violation.
The sign-off run with ``--record`` gave SIGNOFF PASS binner_partition_900
(29 passed; record written, not compared): setup +75.6 ps, hold +16.2 ps,
15.18 mW against the goal of 20 mW (36.25 mW in release 1.2), drop 0.369%,
mutants 28 of 30 and 20 of 20.

By the hold classes of ``hold-buffers.rst`` the SRAM inputs (address,
enable, write data and write mask) hold 1,696 cells against release 1.2's
1,630, and the other classes 1,148 against 1,064. The SRAM endpoints short
of zero without cells are fewer (355 against 365), and the tree skew at the
write data pins is release 1.2's (13.9 against 14.2 ps at FF), so the 66
extra cells at the SRAM inputs come from the repair's choice of cells on
paths that need about as much hold as before. The plan's bar, no growth of
the hold cells on SRAM inputs, is missed by those 66 cells (4%).

One mutant survived the sign-off's bench that earlier releases could not
have: ``scan_en`` inverted at the SE pin of a mask macro's read gate, which
clocks the read port in every cycle and changes nothing at the ports. It
is answered by ``make check-sram-clock-900``, which runs every sign-off
bench run of the grade on its RTL with a checker at each gated SRAM clock
pin and fails on a copy of the RTL with that gate's test enable tied high.

Views and top
-------------

The top built against P12's first views (T14) routed with 13,938 cells and
1,582 hold cells, 774 of them padding the ``rast_data`` outputs, and its
register tree had 29 ps of skew at SS against 16 ps in release 1.2. The
views were then traced against the partition's own timing (``grade-900-route.rst``,
section The ready's arc in the partition's view): the routed database kept
the router's timing aim, whose factors the timing model folded into every
arc, 34 ps on the ready's setup at SS. The grade's views are now written
without it. At the first slew point the ready's setup arc fell from 153.4
to 119.9 ps at SS and its hold arc from 130.1 to 89.7 ps (71.8 to 45.8 ps at
FF).

The top built against those views (T15) routed with 13,158 cells and 685
hold cells (release 1.2: 14,870 and 1,508), setup +47.0 ps at SS and hold
+10.8 ps at FF in the flow, and 12 ps of register skew at SS. Its grade
hold margin is now 16 ps on the input ports alone and 6 ps elsewhere. Flat
timing of both levels from the sign-off runs' netlists and parasitics gave
+62.9 ps setup at SS and +10.7 ps hold at FF in the functional mode
(release 1.2: +52.0 and +6.4 ps), with no port path failing.

The ready's budget stays at 650 ps outside the partition. With views that
carry no aim the top reads the ready within about 6 ps of flat timing, and
the budget could return to 600 ps. It was kept, because the partition meets
650 ps with margin and a change would move the partition's port budget,
which the release's frozen face does not need. (Withdrawn in release 1.4:
the budget could not return to 600 ps, since the ready's hold is repaired
at the top, and two HB1xp67 delay cells on a ready at 600 ps would leave
the flat setup check short, by about 45 ps by estimate; design review
H2.)

Not done
--------

The count of hold cells in the partition grew by 150 against release 1.2,
66 of them at SRAM inputs, without a cause traced beyond its classes. The register skew of T14's tree
was not traced, since T15 replaced it.
