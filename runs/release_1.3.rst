..  ==========================================================================
..  release_1.3.rst
..  Run record: release 1.3 of the facade_fsd macro
..  ==========================================================================

===============================
Run Record: Release 1.3
===============================

1 Release Layout
================

Release_1.3 is the layout of run spares_1, built from commit a951702 on
(final DEF sha256 b8101d0a...). It has the RTL, bench, outline, power grid
and both operating points of release_1.2, with the pins placed from
release 1.2's abstract and 16 clusters of spare cells fixed after the lane
slices (specification 9.7 and 9.12). The commits after a951702 renew the
views and the record and change the documents, and no file that the layout
reads, so a rebuild at a later commit gives the same DEF. The figures of
the two releases are compared below, sign-off's from whole runs.

=================================== ================ ================
Figure                              release_1.2      release_1.3
=================================== ================ ================
Synthesized cells (sign-off)        31,851           31,851
Placed cells                        39,292           40,905
Spare cells, ties included          none             976
Cell area                           822,279 um2      840,211 um2
Hold cells                          1,017            915
Hold cells at scan data pins        215              201
ECO stage cells added and sized     853              796
Setup slack, router, slow           +0.246 ns        +0.286 ns
Hold slack, router, fast            +0.140 ns        +0.088 ns
Global route overflow               0                0
Detailed route markers              0                0
Setup slack, sign-off, func         +1.787 ns        +1.864 ns
Setup slack, sign-off, func_140     +0.227 ns        +0.304 ns
Hold slack, sign-off                +0.111 ns        +0.090 ns
Clock latency, sign-off, slow       2.002 ns         1.997 ns
Clock skew, sign-off                0.183 ns         0.201 ns
Power, workload, 115 MHz            26.83 mW         28.04 mW
Power, workload, 140 MHz            32.70 mW         34.16 mW
Static IR drop, 115 MHz             0.093%           0.094%
Static IR drop, 140 MHz             0.114%           0.114%
=================================== ================ ================

The router's figures are in func_140, which synthesis and layout close.
The spares cost 1.21 mW at 115 MHz: the 80 spare flops are clocked every
cycle, unlike most registers, which sit behind clock gates, and the clock
network grew by 0.58 mW and the register clock pins by 0.60 mW
(sign-off's clock_power_mw 8.99 to 9.57 mW, sequential_power_mw 11.70 to
12.30 mW).

2 Fixed Abstract
================

``flow/abstract_pins.py`` wrote ``views/facade_fsd_pins.def`` from
release_1.2's final DEF (sha256 2b74ea75...), and the floorplan places
every signal pin from it. Sign-off's frozen check was tried on release_1.2
with its own --out and a copy of the configuration naming that DEF. A
start of the die and pins alone stopped the check, and a start with the
SRAMs but no rows read the core as the die:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 25 s
           error run: .../frozen/start.v holds no cell in facade_fsd
   FAIL  frozen       2 of 3 items passed, 36 s
           fail outline: 1 changes: core (was 0.0 0.0 2401.44 1500.66, is 10.08 11.34 2391.36 1489.32)

The smallest start that the check takes holds the die, the 391 rows, the
eight SRAMs and the pins, which is what the committed file holds. On
release_1.2 it passed (pins, pin_order, outline), and the main
configuration now carries it with ``keep = ["pins", "pin_order",
"outline"]``:

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 35 s

The whole runs of release_1.3 pass the same check (section 4 and 7). The
TopMetal1 supply straps are built by the unchanged power grid on the
unchanged outline.

3 Spare Cells
=============

The stage 4_1_spares placed 16 clusters of 46 spares and 15 tie cells,
each 41.3 x 22.7 um, at the grid points of specification 9.12. The spare
report ran on a DEF of every stage's database (``make spare_stages``):

======================= ============ ========= =========================
Stage                   Spare cells  Placed    Report
======================= ============ ========= =========================
4_1_spares              976          1,832     pass
5_1_global_place        976          32,112    pass
5_2_scan_stitch         976          32,112    pass
5_3_global_place        976          38,274    reach over 500 um
5_4_reset_tree          976          38,170    reach over 500 um
6_repair                976          37,611    reach over 500 um
7_detail_place          976          37,611    pass
8_cts                   976          39,499    pass
9_global_route          976          40,288    pass
10_detail_route         976          40,288    pass
10_1_eco                976          40,905    pass
final                   976          40,905    pass
======================= ============ ========= =========================

Every spare stayed at its place, tied and unloaded at every stage. From
timing-driven global placement to the repair, two buffers stand
unlegalized over the west bank (rebuffer8201 at 28.92, 760.50 um), up to
558 um from the nearest spare; legalization moves them, and the reach
passes from detailed placement on. The final layout's reach is 364 to 398
um for the eleven functions (specification 9.12). The reset tree has 1,849
sinks on 232 leaves; the scan stitch left the 80 spare flops out of the
chains, and 1,393 chain steps change clock domain (4,827 by location).

4 First Whole Sign-off
======================

``signoff run signoff/facade_fsd.toml -j 8`` ran on release_1.3 before its
views and record were renewed. Every check of the layout passed, the
frozen check and the new fault spare_output_loaded among them; rebuilt
failed on the views of release 1.2 and record on the moved figures:

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 261 s
   PASS  electrical   37 of 37 items passed, 297 s
   PASS  slack        78 of 78 items passed, 305 s
   PASS  power        3 of 3 items passed, 671 s
   PASS  drc          3 of 3 items passed, 1429 s
   PASS  lvs          10 of 10 items passed, 1524 s
   PASS  mutants      2 of 2 items passed, 2086 s
   PASS  gatesim      24 of 24 items passed, 2847 s
   PASS  rtl          7 of 7 items passed, 2929 s
   PASS  faults       5 of 5 items passed, 83 s
   FAIL  record       16 of 19 items passed, 0 s
           fail cell_area_um2: 8.4021e+05, recorded as 8.2228e+05 (within 1.64e+04)
           fail excepted_endpoints: 7416, recorded as 7096 (within 0.02)
           fail power_mw: 28.041, recorded as 26.835 (within 0.537)

``make release_views`` renewed the committed LEF and Liberty views (pin
rectangles unchanged), and a run with ``--record`` on the checks behind
the recorded figures (bench, size, placement, power, routing, exceptions,
slack, constrained, sdc, clocks) wrote ``runs/signoff.csv``.

5 Qualifying ECOs
=================

Two ECOs under ``eco/`` qualify the procedure of specification section
11 on the release layout. Neither ships.

search_threshold_zero makes a SEARCH_THRESHOLD of 0 act as 1, as
TAP_THRESHOLD already does, so that a block fed zero samples (a muted
front end) no longer locks on a candidate of magnitude 0. Its patch
changes one line of the configuration registers, the model and the
unlocked case, whose new silent_search phase fails on the release RTL
("expected 00000000, got 00000006"). lock_lost_status adds a sticky
loss-of-lock flag in bit 23 of the PASS_CYCLES status word, set while the
block is unlocked and cleared when a status snapshot takes it; its patch
changes the status packer, the model, the bench's check of that word and
the cases with status requests, seven of which fail on the release RTL.
Both patches point the copy's bench at the copy's cases.

======================== ============================ ==============================
Figure                   search_threshold_zero        lock_lost_status
======================== ============================ ==============================
Changed roots            1 register                   6 registers, 1 new register
Cones, library cells     7 (4 nor4, nand4, nand2b,    4 (a21o, 2 inv, or2)
                         inv)
Spares used              19: 6 nor2, 4 or2, 3 and2,   6: 3 inv, or2, a21oi, flop
                         3 nand2, 3 inv (5 rewrites)
Clusters used            04, 06, 11                   14
Farthest spare           458 um                       263 um
Wire of the ECO's nets   2,252 um                     471 um
Nets rerouted (router)   45                           13
Other wires changed      0                            1
Route markers            0                            0
cells_added, cells_moved 0, 0                         0, 0
nets_rerouted (frozen)   45                           14
Setup, func / func_140   +1.864 / +0.304 ns           +1.864 / +0.304 ns
Hold, both modes         +0.090 ns                    +0.090 ns
Verdict                  SIGNOFF PASS                 SIGNOFF PASS
======================== ============================ ==============================

The first try of search_threshold_zero stopped in the cones step: the
zero test of 16 bits maps onto 9 or2, a cluster holds 2, and the nearest
free or2 was 511 um from the cone (design review R46). The mapping now
rewrites gates of a function that runs short within reach in other
functions, and proves the rewritten network again.

The pre-cursor test's ``>=`` to ``>`` (README, section 4) was measured and
not carried: it changes the five precursor_shift registers, whose cones
hold 650 library cells (123 a221oi, 43 nor3 among them), more than the
whole spare pool (design review R47).

Each ECO's whole run (``signoff run eco/NAME/facade_fsd.toml -j 4 --out
build/eco/NAME/signoff``) ran on its layout of release_1.3, side by side,
in about 96 minutes each; their last lines:

.. code-block:: text

   search_threshold_zero
   PASS  equiv        6 of 6 items passed, 343 s
   PASS  frozen       4 of 4 items passed, 556 s
   PASS  bench        15 of 15 items passed, 621 s
   PASS  slack        78 of 78 items passed, 890 s
   PASS  mutants      2 of 2 items passed, 5072 s
   PASS  rtl          7 of 7 items passed, 5776 s
   SIGNOFF PASS facade_fsd: 31 passed; not applicable: rebuilt, levels, faults

   lock_lost_status
   PASS  frozen       4 of 4 items passed, 491 s
   PASS  bench        15 of 15 items passed, 1464 s
   PASS  slack        78 of 78 items passed, 1850 s
   PASS  gatesim      24 of 24 items passed, 4776 s
   PASS  mutants      2 of 2 items passed, 5105 s
   PASS  rtl          7 of 7 items passed, 5666 s
   SIGNOFF PASS facade_fsd: 31 passed; not applicable: rebuilt, levels, faults

The frozen check of each found 0 changes on base_layers, pins, pin_order
and outline. The ECOs' own nets are far from the worst paths: the worst
path through them is +3.241 ns (search_threshold_zero) and +4.932 ns
(lock_lost_status) of setup in func_140 at the slow corner and +0.281 and
+0.237 ns of hold at the fast corner, on the layout step's extraction.
Sign-off's slacks of both equal the release layout's within a picosecond.
The new register of lock_lost_status is a spare flop outside scan; the
scan shift run of the ECO netlists was not made.

6 Power at 140 MHz
==================

``signoff run signoff/facade_fsd_power_140.toml --only power,ir`` ran on
release_1.3:

.. code-block:: text

   power pass total 34.16 mW on the run test=workload +period_ns=7.14, mode func_140, corner typ_1p20V_25C
   ir pass drop/VDD 0.090417 % (at most 3), 1.09 mV at _37115_ (1773.12, 968.1)
   ir pass drop/VSS 0.11408 % (at most 3), 1.37 mV at clkbuf_2_0__f_clk_core (1580.4, 789.63)

The locked workload runs at 9.34 Msample/s at 7.14 ns, so the figure is an
upper bound (integration notes, section 4).

7 Worst Paths
=============

The worst ends of the release layout, from ``make path_classes`` on the
first whole run's parasitics (the class of each in brackets). The same
path is the worst setup path of both functional modes at the slow corner,
and the same port path the worst hold path of both at the fast corner.

.. code-block:: text

   Setup, func, slow corner: +1.865 ns (other)
   Setup, func_140, slow corner: +0.305 ns (other)
   Startpoint: u_pass_control.u_lane_array.g_lane[0].u_lane.accumulator_i[18]$_DFFE_PP_
   Endpoint: u_rebuild_store.rebuild_0_write_data[52]$_DFFE_PP_
      2.174    2.174   clock network delay (propagated)
      0.648    2.822 ^ ...g_lane[0].u_lane.accumulator_i[18]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
      0.098    7.856 ^ u_rebuild_store.rebuild_0_write_data[52]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
      8.700    8.700   clock clk_core (rise edge)      [7.140 in func_140]
      1.850   10.550   clock network delay (propagated)
     -0.260   10.290   clock uncertainty
      0.047   10.337   clock reconvergence pessimism
     -0.615    9.721   library setup time
               1.865   slack (MET)                     [0.305 in func_140]

   Hold, func and func_140, fast corner: +0.090 ns (port)
   Startpoint: fe_q[4] (input port clocked by clk_core)
   Endpoint: u_input_port.packet_word[4]$_DFFE_PP0P_
      0.800    0.800   clock network delay (propagated)
      0.000    0.800 v input external delay
      0.036    0.903 v u_input_port.packet_word[4]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)
      0.871    0.871   clock network delay (propagated)
      0.050    0.921   clock uncertainty
     -0.108    0.813   library hold time
               0.090   slack (MET)

The worst SRAM read path has +0.529 ns in func_140 (u_rebuild_1's
A_DOUT[51]), against +0.456 ns in release 1.2. The view check agrees with
the block within 2.7 ps (release 1.2: 4.5 ps), by port group and check:

.. code-block:: text

   corner ports     check    block_ns   views_ns    diff_ps
   slow   fe        setup      2.2707     2.2730        2.3
   slow   fe        hold       0.2673     0.2656       -1.7
   slow   scan_in   setup      4.8426     4.8446        2.0
   slow   scan_in   hold       0.4343     0.4322       -2.0
   slow   eq        setup      3.1119     3.1091       -2.7
   slow   eq        hold       0.7258     0.7274        1.7
   slow   scan_out  setup      4.3889     4.3868       -2.1
   slow   scan_out  hold       0.7398     0.7418        2.0
   fast   fe        setup      3.6545     3.6556        1.1
   fast   fe        hold       0.0819     0.0812       -0.7
   fast   scan_in   setup      5.7649     5.7661        1.2
   fast   scan_in   hold       0.1464     0.1453       -1.1
   fast   eq        setup      4.2980     4.2966       -1.4
   fast   eq        hold       0.2375     0.2386        1.0
   fast   scan_out  setup      5.6148     5.6136       -1.2
   fast   scan_out  hold       0.2425     0.2434        1.0

8 Release Sign-off in a Clean Clone
===================================

A clean clone of the release commit 583a261, with an empty HOME and a new
build folder, ran ``make signoff THREADS=8 ECO_THREADS=4
SIGNOFF_ARGS=--release``. It rebuilt the layout from the RTL to the same
final DEF (sha256 b8101d0a...), the views, the netlists and both ECOs
(the same ECO DEFs as in the main tree), and ran the release run of the
sign-off command, the project's scripts and the two ECOs' whole runs
beside it. The release run planted every fault of the configuration, the
new spare_output_loaded among them, compared the figures with
``runs/signoff.csv`` and gave SIGNOFF PASS:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  bench        15 of 15 items passed, 59 s
   PASS  equiv        6 of 6 items passed, 285 s
   PASS  frozen       3 of 3 items passed, 391 s
   PASS  slack        78 of 78 items passed, 475 s
   PASS  power        3 of 3 items passed, 1728 s
   PASS  lvs          10 of 10 items passed, 2184 s
   PASS  drc          3 of 3 items passed, 2227 s
   PASS  ir           2 of 2 items passed, 2374 s
   PASS  mutants      2 of 2 items passed, 2752 s
   PASS  gatesim      24 of 24 items passed, 3381 s
   PASS  rtl          7 of 7 items passed, 3598 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  faults       7 of 7 items passed, 179 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS facade_fsd: 32 passed; not applicable: lock, levels
   24 passed, 0 failed        (scan shift)
   8 passed, 0 failed         (reset check)
   0 failed                   (post-route checks)
   16 passed, 0 failed        (view check)
   spare_report: PASS
   == ECO lock_lost_status
   SIGNOFF PASS facade_fsd: 30 passed; not applicable: lock, rebuilt, levels, faults
   == ECO search_threshold_zero
   SIGNOFF PASS facade_fsd: 30 passed; not applicable: lock, rebuilt, levels, faults
   signoff: 0 of 9 steps failed

The whole target took 110 minutes (6,597 s), most of it the two ECO runs
at four cores each beside the release run at eight: the release run ended
after 60 minutes and the ECOs' runs after about 105 (rtl at 6,317 and
6,251 s). Both ECO runs again found 0 changes in the frozen check, 0
cells added or moved, 14 and 45 nets rerouted, and the slacks of the main
tree's runs.

Its figures equal those of the first whole run (setup slack 0.30420 ns,
hold slack 0.09036 ns, 28.041 mW, 31,851 synthesized cells, 40,905 placed
cells), and so the README. The lock check had nothing to compare in the
clone, which has no locked copy beside it; ``signoff lock`` in the main
tree passes (62 locked files equal). No separate release run was made in
the main tree, since the clone's holds the same checks on the same layout.

9 Extra DRC Rules
=================

The kit's extra DRC rules are left out of the release run, as a release
run of over 10,000 cells leaves them out. They were run apart on the GDS
of release_1.3 with ``signoff run --only drc`` and a copy of the
configuration with ``extra_rules = true``, kept outside the repository,
beside the clean clone:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 9837 s

The deck ran 862 rules and left no marker. Density was not checked.

10 Releases 1.0 to 1.2
======================

Worktrees of the release commits fb9f79d (release 1.2), 05caa05 (release
1.1) and 21f727f (release 1.0), each with an empty build folder, ran
``make gds THREADS=4`` and gave their final DEFs again (sha256
2b74ea75..., 71eb3139... and b7b5f066...). Release 1.3 changes no file that any of
them reads at its own commit.

11 Not Checked
==============

Density was not checked by any run. Power
was taken at the typical corner alone; sign-off's SRAM figure books the
access energy low, as in release 1.2. The reach of the spares is judged
on cell centres, not on the pins that an ECO would join. The ECO patches
change RTL, model, cases and bench, and not the interface or the
specification, since they do not ship.
