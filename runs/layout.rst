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
Hold buffers after the tree        8, both corners
================================== ==================== ====================

Without the early SRAM clocks the review estimated about 1,000 delay cells
at the macro inputs (finding R8).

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

The results of the three layouts are compared below.

=============== =========== =========== ===========
Check           layout_1    layout_2    layout_3
=============== =========== =========== ===========
rtl             12 differ   not run     see 4
electrical      pass        2 pins over see 4
slack           pass        pass        see 4
drc             pass        pass        see 4
lvs             pass        pass        see 4
=============== =========== =========== ===========

4 Final Run
===========

Layout_3 is the design at commit 48142d4. Its sign-off run is given in
the README's table of targets and in ``runs/signoff.csv``.
