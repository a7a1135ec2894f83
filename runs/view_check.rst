..  ==========================================================================
..  view_check.rst
..  Run record: black-box timing of the hand-off views
..  ==========================================================================

==============================================
Run Record: Black-Box Timing of the Views
==============================================

1 Check
=======

The views of the final layout of commit 0336f43 were timed as a black box
and compared with the block's own port slack. ``tests/view_check/run.sh``
runs the steps below at the slow and the fast corner, in OpenROAD, in the
func mode:

- the block from the final DEF and the flow's SPEF of the corner, with
  ``constraints/facade_fsd.sdc`` read after the parasitics as in sign-off,
- a top (``view_check_top.v``) holding facade_fsd by its LEF and the
  Liberty view of the corner, with the port budgets of the specification
  in ``view_check.sdc``.

The block's budgets count from the clock arrival at a reference register
near the mean. The top takes that arrival from the block run, late for
setup and early for hold, and adds it to the input delays and takes it off
the output delays. The timing model gives clock-to-output at nominal delay,
so the top applies the block's 5% derates. Its setup and hold arcs come
already derated, and ``-cell_delay`` does not reach them.

The script fails when any group differs by more than 15 ps, when a group
has no path through the views, or when either run stops.

2 Results
=========

The worst slack of each port group on the layout of commit 0336f43 is
listed below, next to the difference recorded on commit 37e8839.

====== ========= ====== ========= ========= ============ ============
Corner Ports     Check  Block     Views     Views minus  Before,
                        (ns)      (ns)      block (ps)   37e8839 (ps)
====== ========= ====== ========= ========= ============ ============
slow   fe\_*     setup  1.7981    1.7972    -1.0         +5.7
slow   fe\_*     hold   0.5383    0.5266    -11.7        -11.6
slow   scan_in   setup  4.8293    4.8346    +5.3         +5.6
slow   scan_in   hold   0.4941    0.4890    -5.1         -5.8
slow   eq\_*     setup  3.6989    3.6933    -5.6         -6.8
slow   eq\_*     hold   0.7818    0.7867    +4.8         +5.8
slow   scan_out  setup  4.6638    4.6580    -5.8         -7.3
slow   scan_out  hold   0.6939    0.6986    +4.7         +5.3
fast   fe\_*     setup  3.4081    3.4097    +1.6         +4.7
fast   fe\_*     hold   0.1695    0.1627    -6.8         -7.3
fast   scan_in   setup  5.7350    5.7396    +4.6         +4.9
fast   scan_in   hold   0.1573    0.1521    -5.2         -5.5
fast   eq\_*     setup  4.5170    4.5120    -4.9         -5.4
fast   eq\_*     hold   0.2421    0.2465    +4.4         +4.7
fast   scan_out  setup  5.7066    5.7016    -5.0         -5.5
fast   scan_out  hold   0.2216    0.2262    +4.6         +4.9
====== ========= ====== ========= ========= ============ ============

Every group agrees within 11.7 ps, and all but the slow fe\_* hold within
6.8 ps. The committed views were written again from this layout with
``make release_views``, and sign-off's ``rebuilt`` check passed on them.

3 Causes of the Differences
===========================

The clock pin gives about 2.5 ps of each difference. The top's
sg13g2_buf_8 drives the pin's lumped capacitance of the timing model
(98.5 fF at the slow corner), while the block's driver sees the routed
port net and its smaller effective capacitance. The lines below are from
the hold paths of fe_i[4] at the slow corner, late clock.

::

    block  0.0985    0.0936    0.0602    0.0602 ^ clk_core (in)
    top    0.0985    0.0949    0.0628    0.0628 ^ clk_core (in)

The remaining 2 to 3 ps of the systematic part, and the further 6.6 ps of
the slow fe\_* hold, lie in the model's setup and hold arcs. These arcs are
tables over the clock and data transitions at the pins. Setting the
transitions of the specification's drivers (set_input_transition from a
session with the full SDC) before write_timing_model left every figure of
the table above unchanged to 0.1 ps, so the session's port transitions are
not their cause. The lookup of the fe\_* hold arc gives 0.9113 ns where the
block's own margin from the pins is 0.9022 ns. The cause of that 9 ps was
not found, and the change was not kept.

The tolerance stays at 15 ps. A tighter bound of 5 ps would fail the slow
fe\_* hold and most of the groups through the clock offset above.

4 Wrong Views
=============

A fast view replaced by the slow one, the planted fault of the check in
``signoff/facade_fsd.toml``, failed every fast group as listed below. The
slow groups still passed.

====== ========= ====== ========= ========= ============
Corner Ports     Check  Block     Views     Views minus
                        (ns)      (ns)      block (ps)
====== ========= ====== ========= ========= ============
fast   fe\_*     setup  3.4081    2.7647    -643.4
fast   fe\_*     hold   0.1695    -0.3314   -500.9
fast   scan_in   setup  5.7350    5.8000    +65.0
fast   scan_in   hold   0.1573    -0.3688   -526.1
fast   eq\_*     setup  4.5170    2.7506    -1766.4
fast   eq\_*     hold   0.2421    1.6396    +1397.5
fast   scan_out  setup  5.7066    3.7153    -1991.4
fast   scan_out  hold   0.2216    1.5516    +1330.0
====== ========= ====== ========= ========= ============

The script ended with ``8 passed, 8 failed`` and exit 1.

5 Not Checked
=============

The Liberty views are of the func mode, in which scan_en and test_mode are
held at 0 and have no arcs. scan_en's budget in capture and shift, and the
bound on rst_core_n, which is a set_max_delay and has no place in a timing
model, are timed by sign-off on the block only. The reference arrival that
the top needs for the budgets is not part of the views. It was 1.5455 ns
early and 1.7082 ns late at the slow corner, and 0.6289 and 0.6951 ns at
the fast corner, measured from the clock edge ahead of the clk_core driver.

Sign-off times an output's budget against the late arrival at the reference
register for setup, with no reconvergence credit. The router's own timer
uses the early arrival with the credit, which read the same outputs about
115 ps worse on commit 37e8839 (eq\_* setup 3.5316 ns at the slow corner on
the flow's SPEF, against 3.6463 ns). The view check follows sign-off.
Sign-off's own port slack was not taken on the layout of commit 0336f43.
