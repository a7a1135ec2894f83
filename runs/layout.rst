..  ==========================================================================
..  layout.rst
..  Run record: first layouts to GDS and sign-off
..  ==========================================================================

======================================
Run Record: First Layouts to Sign-off
======================================

1 Runs
======

Three layouts of the full design at 12 lanes were taken from RTL to GDS
with ``make gds views`` and run through the whole sign-off. The flow takes
under two minutes from synthesis to GDS (layout_3: clock tree 26 s, global
route 5 s, detailed route 12 s, final stage and GDS 14 s).

2 Clock Tree
============

The clock enters at the middle of the south edge. The tree was built for
the registers alone, and the eight SRAM clock pins were then hung on an
earlier point of it, so that the macros' input hold (about 1.0 ns at the
slow corner) is paid by clock lead and not by delay cells. The figures of
layout_3 (flow report ``clock_check.txt``) are listed below.

================================== ==================== ====================
Figure                             Slow corner          Fast corner
================================== ==================== ====================
Mean register arrival              1.679 ns             0.682 ns
Register skew                      0.189 ns             0.071 ns
SRAM clock lead on the mean        0.886 to 0.983 ns    not a target
Port registers from the mean       at most 0.107 ns     at most 0.046 ns
Hold cells, all stages             787, both corners
================================== ==================== ====================

The 787 hold cells came 8 from the clock tree stage, 2 from global route and
773 from the repair on routed wires. 320 of them feed scan data pins, 220
feed SRAM A_DIN and A_BM pins and 7 feed flop D pins. The fast corner binds
at the SRAMs: the 0.9 ns lead at the slow corner is only about 0.35 ns at
the fast corner, against the macro's fast input hold of about 0.37 ns.
Without the early SRAM clocks the review estimated about 1,000 delay cells
at the macro inputs alone (finding R8). A larger lead (1.25 ns) halved the
hold cells in a trial but cost about 0.3 ns of slow-corner setup.

3 Findings and Fixes
====================

Layout_1 passed every check of the sign-off run except ``rtl`` (with the
kit's extra DRC rules, which took 3,573 s). The check reported:

.. code-block:: text

   fail registers: 12 of 7515 registers' next states differ from the RTL:
   u_pass_control.consume_position[0], u_pass_control.consume_position[1],
   u_pass_control.consume_position[3], u_pass_control.consume_start[0],
   u_pass_control.consume_start[1] and 7 more

The twelve registers are the feeder's start and position registers. Their
first value came from a modulo by the sequence length of the mode, which is
zero for mode code 0. That code is never used while the feeder runs, but
synthesis and the check read the division by zero differently, so the
next-state functions differed in that unreachable state. The fix (commit
c097df1) returns zero for mode code 0 before the modulo.

Layout_2, with that fix, failed ``electrical`` at the slow corner:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 2 pins over; worst rebuffer5533/A
   2.542 ns (at most 2.507), _53947_/Y 2.537 ns (at most 2.507)

A nand3_1 drove a buffer over a net that the router had detoured, and the
repair on extracted wires ran without a slew margin. Repairing slew on the
global routes instead left one gcell edge over capacity, which the flow
refuses before detailed routing, so that change was dropped. The fix
(commit 48142d4) gives the repair on extracted wires the same 10% slew and
capacitance margins as the placement repair.

The results of the first two layouts are compared below.

=============== =========== ===========
Check           layout_1    layout_2
=============== =========== ===========
rtl             12 differ   not run
electrical      pass        2 pins over
slack           pass        pass
drc             pass        pass
lvs             pass        pass
=============== =========== ===========

4 Final Run
===========

Layout_3 is the design at commit 48142d4. Its whole sign-off run (``signoff
run signoff/facade_fsd.toml -j 10 --record``, 38 minutes) ended as below;
the figures are in ``runs/signoff.csv`` and the README's table of targets.

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 352 s
   PASS  slack        57 of 57 items passed, 369 s
   PASS  clocks       15 of 15 items passed, 612 s
   PASS  gatesim      20 of 20 items passed, 889 s
   PASS  routing      6 of 6 items passed, 920 s
   PASS  ir           2 of 2 items passed, 1178 s
   PASS  lvs          10 of 10 items passed, 1404 s
   PASS  drc          3 of 3 items passed, 1428 s
   PASS  rtl          7 of 7 items passed, 2281 s
   SIGNOFF PASS facade_fsd: 29 passed; not applicable: frozen, rebuilt,
   levels, faults, record

The DRC note of that run reads "the kit's extra rules were not run:
decks.extra_rules is false in a design of over 10,000 cells". A separate
``--only drc,lvs`` run with the extra rules, on a rebuild whose DEF is
identical to layout_3's, ran 862 KLayout rules in 3,988 s and found no
marker (``drc_violations`` 0); they had passed on layout_1 as well. The results of the three layouts are compared
below, with layout_3 now filled in.

=============== =========== =========== ===========
Check           layout_1    layout_2    layout_3
=============== =========== =========== ===========
rtl             12 differ   not run     pass
electrical      pass        2 pins over pass
slack           pass        pass        pass
drc             pass        pass        pass
lvs             pass        pass        pass
=============== =========== =========== ===========

The project's own scripts passed on the same layout: the scan shift
simulation through all eight chains of the final netlist (24 passed, 0
failed), the four-state reset check (8 passed, 0 failed) and the post-route
checks (every one of 828 lane registers at its site, clock figures of
section 2). A rebuild of the layout from a clean checkout at commit 66b977a,
with the outline given as frozen constants, gave a DEF identical byte for
byte; the GDS differed in its bytes and was not compared further.
