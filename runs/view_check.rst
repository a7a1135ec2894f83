..  ==========================================================================
..  view_check.rst
..  Run record: black-box timing of the hand-off views
..  ==========================================================================

==============================================
Run Record: Black-Box Timing of the Views
==============================================

1 Check
=======

The views of the final layout of commit ea54154 were timed as a black box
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

The script fails when any group differs by more than 5 ps, when a group
has no path through the views, or when either run stops.

2 Results
=========

The worst slack of each port group is listed below. The views before the
change are those committed with ea54154, and the views after it were written
from the same layout by ``flow/views.tcl`` with each gate input timed alone
(section 3).

====== ========= ====== ========= ========= ============ ============
Corner Ports     Check  Block     Views     Views minus  Before
                        (ns)      (ns)      block (ps)   (ps)
====== ========= ====== ========= ========= ============ ============
slow   fe\_*     setup  0.9931    0.9940    +0.9         +0.9
slow   fe\_*     hold   0.5312    0.5295    -1.7         -29.0
slow   scan_in   setup  4.8336    4.8351    +1.5         +1.5
slow   scan_in   hold   0.5360    0.5341    -1.9         -1.9
slow   eq\_*     setup  3.6590    3.6570    -2.0         -2.0
slow   eq\_*     hold   0.7745    0.7761    +1.6         +1.6
slow   scan_out  setup  4.4863    4.4840    -2.2         -2.2
slow   scan_out  hold   0.7345    0.7362    +1.7         +1.7
fast   fe\_*     setup  3.1246    3.1254    +0.8         +0.8
fast   fe\_*     hold   0.1718    0.1707    -1.1         -2.0
fast   scan_in   setup  5.7582    5.7593    +1.1         +1.1
fast   scan_in   hold   0.1745    0.1733    -1.2         -1.2
fast   eq\_*     setup  4.4921    4.4910    -1.1         -1.1
fast   eq\_*     hold   0.2418    0.2427    +0.9         +0.9
fast   scan_out  setup  5.6460    5.6447    -1.3         -1.3
fast   scan_out  hold   0.2373    0.2382    +0.9         +0.9
====== ========= ====== ========= ========= ============ ============

Every group now agrees within 2.2 ps, and the script ends with
``16 passed, 0 failed``. Before the change the slow fe\_* hold failed at
-29.0 ps. The committed views were replaced by the new ones. Their LEF
abstract came out the same.

3 Causes of the Differences
===========================

The router times the inputs of a gate that carry one signal as switching
together, which shortens the early delay of the gate. The timing model is
written by the router, so its hold arcs took in that shorter delay. The
block is timed in OpenROAD, as in sign-off, where each input is timed alone.

The front-end inputs are loaded through a22oi muxes in u_input_port. The
load enable, the AND of fe_strobe and fe_ctrl, reaches B2 and its inverse
reaches A1 of each mux, so the two inputs switch on one edge. The early
delay of the arc B2 to Y of ``_49119_`` at the slow corner is shown below,
from the router and from OpenROAD on the same layout and SDC.

::

    router    B2 v -> Y ^  Table value = 0.13937
                           Inputs that switch together: delay -0.03486
              _49119_/Y    0.0993 (derated)
    OpenROAD  B2 v -> Y ^  Table value = 0.13940
              _49119_/Y    0.1324 (derated)

The router thus read the hold slack of fe_strobe on the block as 0.5029 ns
against 0.5421 ns in OpenROAD, and the model gave the black box 0.5022 ns.
The worst hold slack of each input on the block, by edge, was compared with
the black box. The largest differences are listed below.

============ ====== ========= ============= ============
Input        Edge   Block     Views before  Views after
                    (ns)      (ps)          (ps)
============ ====== ========= ============= ============
fe_ctrl      rise   0.6700    -40.0         -1.1
fe_strobe    fall   0.5421    -39.9         -1.4
fe_strobe    rise   0.5884    -34.7         -1.4
fe_q[4]      rise   0.6109    -10.0         -1.9
fe_i[9]      fall   0.5312    -8.1          -1.7
============ ====== ========= ============= ============

The data inputs pass the same muxes on B1 and were 2 to 10 ps pessimistic
for the same reason. This was the unexplained part of the fe\_* hold on
earlier layouts. ``flow/views.tcl`` now has the router time each input alone
before the timing model is written. With that setting the router reads the
block's fe_strobe hold as 0.5413 ns, within 1 ps of OpenROAD. Only hold arcs
changed, on 23 fe\_* pins at the slow corner (by 4.7 to 39.0 ps) and 24 at
the fast corner (by 1.2 to 16.1 ps). Setup arcs and clock-to-output stayed
the same.

The remaining 1 to 2 ps come from the clock pin. The top's sg13g2_buf_8
drives the pin's lumped capacitance of the timing model, while the block's
driver sees the routed port net and its smaller effective capacitance. The
clock pin's arrival differs by 0.4 ps and its slew by 2 ps at the slow
corner.

With every group within 2.2 ps, the tolerance was lowered from 15 ps to
5 ps.

4 Wrong Views
=============

A fast view replaced by the slow one, the planted fault of the check in
``signoff/facade_fsd.toml``, failed every fast group as listed below. The
slow groups still passed.

====== ========= ====== ========= ========= ============
Corner Ports     Check  Block     Views     Views minus
                        (ns)      (ns)      block (ps)
====== ========= ====== ========= ========= ============
fast   fe\_*     setup  3.1246    2.0310    -1093.6
fast   fe\_*     hold   0.1718    -0.3982   -570.0
fast   scan_in   setup  5.7582    5.8688    +110.6
fast   scan_in   hold   0.1745    -0.3925   -567.0
fast   eq\_*     setup  4.4921    2.6420    -1850.1
fast   eq\_*     hold   0.2418    1.6944    +1452.6
fast   scan_out  setup  5.6460    3.4691    -2177.0
fast   scan_out  hold   0.2373    1.6545    +1417.2
====== ========= ====== ========= ========= ============

The script ended with ``8 passed, 8 failed`` and exit 1.

5 Release Layout
================

The release layout (commit 07e4f67, with the reset tree joined to the
supplies where it is made) was checked again with the views written from it
and the tolerance of 5 ps. The script ended with ``16 passed, 0 failed``:

====== ========= ====== ========= ========= ============
Corner Ports     Check  Block     Views     Views minus
                        (ns)      (ns)      block (ps)
====== ========= ====== ========= ========= ============
slow   fe\_*     setup  1.0216    1.0223    +0.7
slow   fe\_*     hold   0.5113    0.5096    -1.7
slow   scan_in   setup  4.8403    4.8417    +1.4
slow   scan_in   hold   0.5194    0.5174    -1.9
slow   eq\_*     setup  3.6536    3.6517    -1.9
slow   eq\_*     hold   0.7867    0.7882    +1.5
slow   scan_out  setup  4.6194    4.6173    -2.1
slow   scan_out  hold   0.6775    0.6791    +1.6
fast   fe\_*     setup  3.1327    3.1333    +0.6
fast   fe\_*     hold   0.1710    0.1700    -1.0
fast   scan_in   setup  5.7613    5.7624    +1.1
fast   scan_in   hold   0.1729    0.1718    -1.1
fast   eq\_*     setup  4.4851    4.4839    -1.1
fast   eq\_*     hold   0.2517    0.2526    +0.9
fast   scan_out  setup  5.6883    5.6872    -1.1
fast   scan_out  hold   0.2207    0.2216    +0.9
====== ========= ====== ========= ========= ============

The reference arrival that the budgets count from was 1.6184 ns early and
1.7888 ns late at the slow corner, and 0.6637 and 0.7336 ns at the fast
corner, at u_pass_control.u_peak_search.range_magnitude registers near the
mean.

6 Not Checked
=============

The Liberty views are of the func mode, in which scan_en and test_mode are
held at 0 and have no arcs. scan_en's budget in capture and shift, and the
bound on rst_core_n, which is a set_max_delay and has no place in a timing
model, are timed by sign-off on the block only. The reference arrival that
the top needs for the budgets is not part of the views (section 5 gives
it for the release layout), measured from the clock edge ahead of the
clk_core driver.

Sign-off times an output's budget against the late arrival at the reference
register for setup, with no reconvergence credit. The router's own timer
uses the early arrival with the credit, which read the same outputs about
115 ps worse on commit 37e8839 (eq\_* setup 3.5316 ns at the slow corner on
the flow's SPEF, against 3.6463 ns). The view check follows sign-off.
Sign-off's own port slack was not taken on the layout of commit ea54154.
