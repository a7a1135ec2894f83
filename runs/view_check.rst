..  ==========================================================================
..  view_check.rst
..  Run record: black-box timing of the hand-off views
..  ==========================================================================

==============================================
Run Record: Black-Box Timing of the Views
==============================================

1 Check
=======

The views of the final layout of commit 37e8839 (layout_4 with the locked
limits) were timed as a black box and compared with the block's own port
slack. ``tests/view_check/run.sh`` runs the steps below at the slow and the
fast corner, in OpenROAD, in the func mode:

- the block from the final DEF and the flow's SPEF of the corner, with
  ``constraints/facade_fsd.sdc`` read after the parasitics as in sign-off,
- a top (``view_check_top.v``) holding facade_fsd by its LEF and the
  Liberty view of the corner, with the port budgets of the specification
  in ``view_check.sdc``.

The block's budgets count from the clock arrival at a reference register
near the mean. The top takes that arrival from the block run, late for
setup and early for hold, and adds it to the input delays and takes it off
the output delays. The timing model gives clock-to-output at nominal delay
(2.7635 ns for eq_q[9] at the slow corner, against 2.9016 ns derated in the
block), so the top applies the block's 5% derates. Its setup and hold arcs
come already derated, and ``-cell_delay`` does not reach them.

The script fails when any group differs by more than 15 ps, when a group
has no path through the views, or when either run stops.

2 Results
=========

The worst slack of each port group is listed below, with sign-off's figure
from ``signoff run --only slack`` on the same layout.

====== ========= ====== ============ ========= ========= ============
Corner Ports     Check  Sign-off     Block     Views     Views minus
                        (ns)         (ns)      (ns)      block (ps)
====== ========= ====== ============ ========= ========= ============
slow   fe\_*     setup  1.0451       1.0215    1.0272    +5.7
slow   fe\_*     hold   0.5062       0.5160    0.5045    -11.6
slow   scan_in   setup  4.9048       4.8821    4.8876    +5.6
slow   scan_in   hold   0.4785       0.4883    0.4825    -5.8
slow   eq\_*     setup  3.6312       3.6463    3.6395    -6.8
slow   eq\_*     hold   0.6975       0.6881    0.6939    +5.8
slow   scan_out  setup  4.7590       4.7605    4.7532    -7.3
slow   scan_out  hold   0.7126       0.7116    0.7169    +5.3
fast   fe\_*     setup  3.1333       3.1390    3.1436    +4.7
fast   fe\_*     hold   0.1586       0.1706    0.1632    -7.3
fast   scan_in   setup  5.7789       5.7697    5.7746    +4.9
fast   scan_in   hold   0.1536       0.1662    0.1607    -5.5
fast   eq\_*     setup  4.4666       4.4822    4.4768    -5.4
fast   eq\_*     hold   0.2298       0.2176    0.2223    +4.7
fast   scan_out  setup  5.7192       5.7273    5.7218    -5.5
fast   scan_out  hold   0.2391       0.2322    0.2371    +4.9
====== ========= ====== ============ ========= ========= ============

Every group agrees within 12 ps, and all but the slow fe\_* hold within
7.3 ps. About 5 ps of each difference has one sign for a given check and
direction, and comes from the clock pin, which the top sees as one lumped
capacitance (100 fF) behind its sg13g2_buf_8 while the block sees the
routed port net. The block run and sign-off differ by up to 24 ps, because
sign-off extracts its own parasitics and picks its reference register on
them (g_lane[0] broadcast_q[8] against request_remaining[6] here).

3 Wrong Views
=============

A fast view written with the slow libraries loaded and the fast SPEF read
failed every fast group, as listed below. The slow groups still passed.

====== ========= ====== ========= ========= ============
Corner Ports     Check  Block     Views     Views minus
                        (ns)      (ns)      block (ps)
====== ========= ====== ========= ========= ============
fast   fe\_*     setup  3.1390    2.0519    -1087.1
fast   fe\_*     hold   0.1706    -0.2955   -466.1
fast   scan_in   setup  5.7697    5.9039    +134.2
fast   scan_in   hold   0.1662    -0.3003   -466.5
fast   eq\_*     setup  4.4822    2.9575    -1524.8
fast   eq\_*     hold   0.2176    1.3861    +1168.5
fast   scan_out  setup  5.7273    4.0847    -1642.6
fast   scan_out  hold   0.2322    1.4278    +1195.6
====== ========= ====== ========= ========= ============

The script ended with ``8 passed, 8 failed`` and exit 1. The slow view put
in place of the fast one is the planted fault of the check in
``signoff/facade_fsd.toml``.

4 Not Checked
=============

The Liberty views are of the func mode, in which scan_en and test_mode are
held at 0 and have no arcs. scan_en's budget in capture and shift, and the
bound on rst_core_n, which is a set_max_delay and has no place in a timing
model, are timed by sign-off on the block only. The reference arrival that
the top needs for the budgets is not part of the views. It was 1.5600 ns
early and 1.7242 ns late at the slow corner, and 0.6364 and 0.7034 ns at
the fast corner, against the mean insertion delay of 1.68 and 0.68 ns given
in the integration notes.

Sign-off times an output's budget against the late arrival at the reference
register for setup, with no reconvergence credit. The router's own timer
uses the early arrival with the credit, which reads the same outputs about
115 ps worse (eq\_* setup 3.5316 ns at the slow corner on the flow's SPEF,
against 3.6463 ns).
The view check follows sign-off.
