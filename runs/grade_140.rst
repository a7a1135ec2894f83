..  ==========================================================================
..  grade_140.rst
..  Run record: the 140 MHz speed grade of the facade_fsd macro
..  ==========================================================================

====================================
Run Record: The 140 MHz Speed Grade
====================================

1 Aim
=====

Release 1.2 closes the block, in its frozen outline and with the RTL of
release 1.1, at a second operating point: the timing mode ``func_140``,
clk_core at 7.14 ns (140 MHz), with every other figure of ``func``. The
mode is built by the same SDC code as ``func`` (``constraints/clocks.sdc``
and the port files), and its clock, port budgets, drivers and loads are
bound in ``signoff/facade_fsd_grade.limits.toml``, which the main
configuration includes beside the specification's locked limits. The
grade is a target of release 1.2, not a limit of the specification.
``func`` stays the first mode at 8.70 ns.

Every figure below is sign-off's timing (``signoff run --only timing``,
its own extraction, one session per mode and corner) unless the router is
named. The class tables come from ``flow/path_classes.tcl`` (``make
path_classes PARASITICS=...``) on sign-off's parasitics of the same run.

2 Baseline: release_1.1 at 7.14 ns
==================================

Release_1.1's final layout, timed unchanged in ``func_140`` (run
``baseline_140``, commit 1d1b34b, configuration with the mode added):
setup -0.584 ns at the slow corner, 249 of 17,630 ends missing by 51.31 ns
in all; hold +0.131 ns at the fast corner; every other timing check passed
in every mode (clocks, electrical, sdc, constrained, exceptions, crossings
and the corners' parasitics). The failing ends by class (the class script
finds 250 ends at or under 0 ns, one more than sign-off's count of misses):

================= ====== ========== ================================================
Class             Ends   Worst (ns) Worst path
================= ====== ========== ================================================
SRAM read         18     -0.437     u_history_4.u_macro/A_DOUT[52] to
                                    u_history_4.read_data[52]
register to SRAM  0      (+1.135)   u_history.write_odd to u_history_0 A_BM[0]
lane loop         79     -0.562     g_lane[8] broadcast_rebuild to
                                    g_lane[8] accumulator_q[21]
broadcast         0      -
port              0      -
clock gate        19     -0.428     u_acquisition.acq_read_index[22] to
                                    clockgate$_80/GATE
scan, reset       0      -
other             134    -0.585     u_pass_control.decision_count[0] to
                                    round_rebuild_q[12]
================= ====== ========== ================================================

Worst SRAM read slack -0.437 ns, worst register-to-SRAM slack +1.135 ns
(data and mask) and +2.087 ns (enables, u_rebuild_store.tail_request to
u_rebuild_1 A_WEN). No port, reset or broadcast end missed.

The worst SRAM read path shows the cause of its class. The capture
register sat away from the macro behind two inverters that repair had put
there at 8.70 ns, so its D pin saw a 0.66 ns slew and a setup time of
0.50 ns:

.. code-block:: text

   1.192    1.192   clock network delay (propagated)
   6.764    7.956 ^ u_history_4.u_macro/A_DOUT[52] (RM_IHPSG13_1P_512x64_c2_bm_bist)
   0.169    8.125 v rebuffer10814/Y (sg13g2_inv_1)
   0.584    8.709 ^ rebuffer10815/Y (sg13g2_inv_1)
   0.024    8.733 ^ u_history_4.read_data[52]$_DFF_P_/D (sg13g2_sdfrbpq_1)
   1.918    9.058   clock network delay (propagated)
  -0.260    8.798   clock uncertainty
  -0.501    8.296   library setup time
                   -0.436   slack (VIOLATED)

The other classes were logic and buffering that repair had left at 8.70
ns: the lane loop's worst path ran through its 22-bit accumulate behind
three rebuffers on broadcast_rebuild, the clock gate path through the
read index arithmetic, and the worst other path through two hold cells
and nine rebuffers besides its logic.

What each class needs at 7.14 ns, from the sums:

- SRAM read: 7.14 - 0.26 (uncertainty) + lead - 6.76 (clock to A_DOUT,
  derated) - setup - wire. With the 0.67 to 0.73 ns by which the capture
  register's clock follows the macro's and a sharp D slew (setup about
  0.32 ns), a capture register on A_DOUT has about +0.45 to +0.5 ns and
  no room for a wire or a gate. A larger lead gives it more, inside the
  routed check's window of 0.75 to 1.05 ns at most 0.15 ns (design review
  S1).
- Register to SRAM: 7.14 - 0.26 - lead - 0.45 (clock to Q) + 0.73
  (negative setup of A_ADDR; A_DIN 0.87) leaves about 6.2 ns for wire and
  logic; the enables, with +0.32 to +0.45 ns of setup and the scan_en
  gating in front, about 5.0 ns (design review S3). Neither binds.
- Lane loop, clock gates and other logic: 7.14 - 0.26 - 0.45 - 0.35
  (setup) leaves about 6.1 ns between registers whose clocks differ by
  the skew; the baseline's paths took 6.4 to 6.9 ns, of which 0.5 to 1.4
  ns were buffers.

3 Runs
======

Each run below is a whole flow from the RTL to the final layout (about
three minutes at four threads), timed by sign-off in all four modes.

============ ======= ======== ======== ======== ========= ======== ====== =================
Run          Commit  Setup    Setup    Hold     Hold      Placed   Power  Checks
                     func     func_140 (fast)   cells     cells    (mW)
                     (ns)     (ns)     (ns)     scan/all
============ ======= ======== ======== ======== ========= ======== ====== =================
release_1.1  c66312e +0.976   -0.584   +0.131   958/1,725 39,285   26.90  timing fails
                                                                          at 7.14 ns
grade_1      b9b5c57 +1.904   +0.344   +0.111   762/1,375 40,065   27.72  all timing pass
grade_2      dde3ddb +1.777   +0.217   +0.131   198/969   39,639   26.91  electrical fails
grade_3      b7b739d +1.787   +0.227   +0.111   215/1,017 39,292   26.83  all timing pass
============ ======= ======== ======== ======== ========= ======== ====== =================

Power is sign-off's at 115 MHz on the workload run, from ``signoff run
--only power`` on grade_1's and grade_2's layouts and from the whole
sign-off run of run record "Release 1.2" on grade_3's; hold cells are counted by
``flow/hold_cells.tcl`` (``make hold_cells``), by the first pin that each
chain of them ends on. Release_1.1's 958 at scan pins differ from the 908
of its record, which was counted by another rule; by this script's rule
482 of its 1,725 sit at SRAM inputs and 281 at other pins.

Grade_1: synthesis and every layout stage time the block in
``func_140`` (``FLOW_MODE``, given on make's command line at commit
b9b5c57, where its default was still func), nothing else changed. Synthesis mapped 31,859
cells (30,751 at 8.70 ns) and repair closed every class: the SRAM read
paths came out at +0.486 ns with the capture registers on A_DOUT, and the
lane loop, clock gate and other paths lost their buffers.

Grade_2: scan chains kept within clock domains (section 4), the scan swap's
gate count check (design review R40), and two fixes that the new placement
needed: the reset tree's root check passes buffers on the synchronizer's
scan path, and a full global route follows an incremental one that leaves
an edge over the adjusted capacity (one edge by one track at the west
bank's inner corner). Hold cells fell from 1,375 to 969, and at scan pins
from 762 to 198. Sign-off's electrical check failed: 76 unused RESET_B
pins had up to 3.34 ns of slew (limit 2.51) behind a buf_1 that timing-driven
placement had put on a tie-high net, with eight loads up to 1,000 um apart.

Grade_3: the repair stage dissolves every buffer and inverter tree on a
constant net before the tie repair (1,538 cells, 7,363 pins moved to tie
cells beside them), so that each constant pin gets a tie of its own
neighbourhood. The electrical check passes, and every timing check passes
in func, func_140, capture and shift. Grade_3 is the layout of release
1.2.

4 Scan Chains and Hold Cells
============================

The chains were stitched by location, so a step from one flop to the next
often crossed from one clock gate's domain to another's, whose clock
arrives at another time; hold repair then put cells at the scan data pin.
``flow/scan_stitch.tcl`` now keeps a domain's flops together: in each half
strip the chain takes the next flop by height unless a flop of its
current domain lies among the next 48 (``scan_domain_window``). On the
func_140 placement 1,413 chain steps change domain, against 4,797 by
location alone. Hold cells at scan data pins, counted by the same script:

=========== ============ ============ ============ ============
Run         All          SRAM inputs  Scan (SCD)   Other
=========== ============ ============ ============ ============
release_1.1 1,725        482          958          281
grade_1     1,375        490          762          118
grade_2     969          626          198          144
grade_3     1,017        599          215          202
=========== ============ ============ ============ ============

Of grade_3's hold cells, 215 sit at scan pins (762 when stitched by
location on the same netlist, grade_1). The worst hold end of grade_3 is
still a chain step across domains (below). The SRAM inputs take the most:
the macro's A_DIN and A_BM hold of 0.99 ns is paid by a clock lead of
0.83 to 0.89 ns at the slow corner, but only about 0.35 ns at the fast
one.

5 Release Layout grade_3
========================

Class tables of grade_3 in func_140, ends under 0.5 ns:

================= ======= ========= ========= ==========
Class             Setup   Worst     Hold      Worst
                  ends    (ns)      ends      (ns)
================= ======= ========= ========= ==========
SRAM read         78      +0.456    0         -
register to SRAM  0       -         550       +0.195
lane loop         0       -         117       +0.315
broadcast         0       -         248       +0.191
port              1       +0.420    109       +0.132
clock gate        1       +0.432    641       +0.208
scan              0       -         7,748     +0.111
reset             0       -         0         -
other             22      +0.228    6,101     +0.126
================= ======= ========= ========= ==========

SRAM boundary over all ends, func_140: read +0.456 ns, data, address and
mask inputs +1.485 ns, enables +1.617 ns (setup, slow); inputs +0.195 ns
and enables +0.289 ns (hold, fast). The SRAM clock pins lead the mean
register arrival by 0.830 to 0.885 ns (slow, routed check).

Worst setup path, func_140, slow corner (class other); the same path is
the worst in func, at +1.788 ns:

.. code-block:: text

   Startpoint: u_rebuild_store.header_half[2]$_DFF_P_
   Endpoint: u_pass_control.round_rebuild_i[8]$_DFFE_PP_
   2.122    2.122   clock network delay (propagated)
   0.436    2.558 ^ u_rebuild_store.header_half[2]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
   0.668    3.226 v _37104_/Y (sg13g2_nand2b_2)
   ...      (15 more stages)
   0.478    8.099 ^ _42060_/Y (sg13g2_nor3_1)
   0.002    8.101 ^ u_pass_control.round_rebuild_i[8]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
   7.140    7.140   clock clk_core (rise edge)
   1.884    9.024   clock network delay (propagated)
  -0.260    8.764   clock uncertainty
   0.050    8.814   clock reconvergence pessimism
  -0.484    8.329   library setup time
                    0.228   slack (MET)

Worst SRAM read path, func_140, slow corner: the capture register on
A_DOUT with no wire delay, 0.669 ns of lead to its clock.

.. code-block:: text

   1.196    1.196   clock network delay (propagated)
   6.769    7.964 ^ u_rebuild_1.u_macro/A_DOUT[10] (RM_IHPSG13_1P_512x64_c2_bm_bist)
   0.000    7.965 ^ u_rebuild_1.read_data[10]$_DFF_P_/D (sg13g2_sdfrbpq_1)
   1.865    9.005   clock network delay (propagated)
  -0.260    8.745   clock uncertainty
  -0.323    8.421   library setup time
                    0.456   slack (MET)

Worst hold path, both functional modes, fast corner (class scan): a chain
step out of a lane's gated domain into a register clocked 0.124 ns later.

.. code-block:: text

   Startpoint: u_pass_control.u_lane_array.g_lane[8].u_lane.result_q[0]$_DFFE_PP_
   Endpoint: u_pass_control.array_busy_seen$_DFFE_PP0P_
   0.798    0.798   clock network delay (propagated)
   0.148    0.946 v ...g_lane[8].u_lane.result_q[0]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
   0.001    0.946 v u_pass_control.array_busy_seen$_DFFE_PP0P_/SCD (sg13g2_sdfrbpq_1)
   0.922    0.922   clock network delay (propagated)
   0.050    0.972   clock uncertainty
  -0.039    0.933   clock reconvergence pessimism
  -0.097    0.835   library hold time
                    0.111   slack (MET)

6 Levers
========

========================= ======================================== ==========================
Lever                     Gain                                     Run
========================= ======================================== ==========================
Synthesis and repair at   All 249 failing ends closed: setup       grade_1
7.14 ns (FLOW_MODE)       -0.584 to +0.344 ns; SRAM read -0.437 to
                          +0.486 ns with the capture registers on
                          A_DOUT; +1,108 synthesized cells, +780
                          placed cells, +0.82 mW at 115 MHz
Scan chains within clock  Hold cells 1,375 to 969, at scan pins    grade_2
domains                   762 to 198; 426 fewer placed cells,
                          -0.81 mW
Constant trees dissolved  Slew at 76 unused RESET_B pins from      grade_3
before the tie repair     3.34 ns to within the limit; 1,538 tree
                          cells for 808 tie cells, 347 fewer
                          placed cells
========================= ======================================== ==========================

Levers of the plan that no report at 7.14 ns called for, and were not
taken: registers placed by query beside the SRAM pins (the read class
closed at +0.456 ns with the capture registers already on A_DOUT, and
the inputs have over 1.4 ns), a change of the SRAM clock lead (it stays
in the routed window at 0.83 to 0.89 ns; a larger one would give the read
class up to 0.15 ns more and take it from inputs that have 1.485 ns),
trees or registered hops for the broadcast (no broadcast end under 0.5
ns), slice placement or adder structure for the lane loop (no lane end
under 0.5 ns) and any RTL change. The SRAM read class is the one nearest
its ceiling: by the sums above it allows about 6.7 ns at this lead.
