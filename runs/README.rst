..  ==========================================================================
..  README.rst
..  Run table of the facade_fsd implementation
..  ==========================================================================

==================
FACADE-FSD Runs
==================

1 Run Table
===========

Each run of the flow that decided something is listed below, with the stage
it reached and its figures at the slow corner (1.08 V, 125 C). Setup figures
before the clock tree use ideal clocks. Cell counts are standard cells
without fill. A run's record, where it has one, is the file of the same
name.

========================= ======= ============ ======== ======== ======== ========= ===== ========= ===========
Run                       Commit  Stage        WNS (ns) TNS (ns) Hold WNS Overflow  DRC   Cells     Area (um2)
========================= ======= ============ ======== ======== ======== ========= ===== ========= ===========
lanes_16                  838abce placement    +0.78    0.00     n/a      n/a       n/a   49,323    740,077
lanes_12                  e79d8bc placement    +0.87    0.00     n/a      n/a       n/a   44,165    661,939
layout_1                  0920112 sign-off     +1.03    0.00     +0.117   0         0     n/a       829,080
layout_2                  c097df1 sign-off     +0.78    0.00     +0.132   0         0     46,504    833,427
layout_3                  48142d4 sign-off     +0.87    0.00     +0.132   0         0     46,493    833,425
layout_4                  84590b2 sign-off     +0.65    0.00     +0.127   0         0     46,900    838,310
eco_1                     95e99bd final        +0.65    0.00     +0.129   0         0     46,844    838,580
reset_tree                47dfd3f final        +0.85    0.00     +0.124   0         0     46,383    841,488
layout_5                  ca9bf74 sign-off     +0.95    0.00     +0.138   0         0     48,872    877,709
release_1.0               07e4f67 sign-off     +0.92    0.00     +0.137   0         0     48,229    873,343
power_1                   07e4f67 sign-off     +0.92    0.00     +0.137   0         0     48,229    873,343
gating_1                  b937ba6 final        +0.98    0.00     +0.133   0         0     38,985    851,451
gate_roots                7959681 final        +0.95    0.00     +0.123   0         0     39,608    825,485
root_buf8                 c66312e final        +1.02    0.00     +0.136   0         0     38,342    824,580
root_buf4                 c66312e final        +0.93    0.00     +0.134   0         0     39,285    823,128
release_1.1               c66312e sign-off     +0.93    0.00     +0.134   0         0     39,285    823,128
baseline_140              1d1b34b sign-off     -0.58    -51.31   +0.131   0         0     39,285    823,128
grade_1                   b9b5c57 final        +0.30    0.00     +0.116   0         0     40,065    830,335
grade_2                   dde3ddb final        +0.22    0.00     +0.138   0         0     39,639    825,741
grade_3                   b7b739d final        +0.25    0.00     +0.140   0         0     39,292    822,279
release_1.2               b7b739d sign-off     +0.25    0.00     +0.140   0         0     39,292    822,279
spares_1                  a951702 final        +0.29    0.00     +0.088   0         0     40,905    840,211
release_1.3               a951702 sign-off     +0.29    0.00     +0.088   0         0     40,905    840,211
eco_threshold_zero        a951702 ECO sign-off +0.30    0.00     +0.090   n/a       0     40,905    840,211
eco_lock_lost             a951702 ECO sign-off +0.30    0.00     +0.090   n/a       0     40,905    840,211
trial_3p25                8b5532b final        +0.17    0.00     +0.124   0         0     40,853    833,232
trial_3p10                8b5532b global route n/a      n/a      n/a      3         n/a   n/a       n/a
trial_2p95                8b5532b global route n/a      n/a      n/a      2         n/a   n/a       n/a
trial_3p10_adjust         b991129 global route n/a      n/a      n/a      1         n/a   n/a       n/a
trial_3p10_corridors      b991129 global route n/a      n/a      n/a      1         n/a   n/a       n/a
trial_3p10_pins           b991129 final        +0.33    0.00     +0.135   0         0     40,477    830,024
trial_2p95_pins           b991129 final        +0.21    0.00     +0.133   0         0     40,406    831,964
trial_2p80_pins           b991129 final        +0.13    0.00     +0.134   0         0     40,650    835,669
trial_2p65_pins           b991129 global route n/a      n/a      n/a      9         n/a   n/a       n/a
compact_1                 b991129 sign-off     +0.17    0.00     +0.138   0         0     40,769    845,737
release_1.5               aba726b ECO sign-off +0.30    0.00     +0.090   n/a       0     40,905    840,211
compact_2                 aba726b ECO sign-off +0.13    0.00     +0.133   n/a       0     40,769    845,737
eco_lock_lost_2           aba726b ECO sign-off +0.30    0.00     +0.090   n/a       0     40,905    840,211
compact_range64           n/a     global route n/a      n/a      n/a      2         n/a   n/a       n/a
compact_slots             e38c08c global route n/a      n/a      n/a      12        n/a   n/a       n/a
compact_mouths            n/a     global route n/a      n/a      n/a      305       n/a   n/a       n/a
compact_feeder            n/a     global route n/a      n/a      n/a      426       n/a   n/a       n/a
compact_reserve           n/a     global route n/a      n/a      n/a      9         n/a   n/a       n/a
compact_corridor          n/a     global route n/a      n/a      n/a      3         n/a   n/a       n/a
compact_reserve_m2        n/a     global route n/a      n/a      n/a      4         n/a   n/a       n/a
compact_results           n/a     global route n/a      n/a      n/a      518       n/a   n/a       n/a
compact_sink              n/a     global route n/a      n/a      n/a      10        n/a   n/a       n/a
compact_sink_south        n/a     global route n/a      n/a      n/a      7         n/a   n/a       n/a
compact_south             n/a     global route n/a      n/a      n/a      3         n/a   n/a       n/a
compact_region            n/a     global route n/a      n/a      n/a      2         n/a   n/a       n/a
compact_slots_sink        1a21ed1 global route -0.49    -6.20    -0.112   2         n/a   n/a       n/a
compact_slots_sink_adjust 1a21ed1 global route -0.36    -3.48    -0.108   1         n/a   n/a       n/a
compact_north             n/a     global route n/a      n/a      n/a      1         n/a   n/a       n/a
compact_region_half       n/a     global route n/a      n/a      n/a      4         n/a   n/a       n/a
compact_region_free       n/a     global route n/a      n/a      n/a      1         n/a   n/a       n/a
compact_slots_sink_straps aaac984 global route -1.50    -57.70   -0.284   0 / 2     n/a   n/a       n/a
compact_straps_m3         n/a     global route n/a      n/a      n/a      1         n/a   n/a       n/a
compact_half_straps       n/a     global route n/a      n/a      n/a      2 to 3    n/a   n/a       n/a
compact_acq_region        n/a     global route n/a      n/a      n/a      497, 897  n/a   n/a       n/a
compact_margin            n/a     global route n/a      n/a      n/a      6 to 7    n/a   n/a       n/a
release_1.6               e38c08c sign-off     +0.38    0.00     +0.121   0         0     40,190    834,914
compact_3_gr              n/a     global route n/a      n/a      n/a      4         n/a   n/a       n/a
compact_3_eco1            n/a     final        -0.05    n/a      n/a      4         0     n/a       n/a
compact_3_eco2            307d06e final        +0.01    0.00     n/a      4         0     n/a       n/a
compact_3_aim005          8124222 final        +0.06    0.00     n/a      4         0     n/a       n/a
compact_3                 011687f sign-off     +0.04    0.00     +0.117   4         0     40,811    840,907
release_1.7               011687f sign-off     +0.39    0.00     +0.128   0         0     40,395    835,631
========================= ======= ============ ======== ======== ======== ========= ===== ========= ===========

For the placement runs, area is the synthesized cell area that sized the
core at 53% utilization; for the layout runs it is the placed cell area
without fill. Layout_1's figures are sign-off's (its cell count was not
kept); layout_2's to layout_4's are the router's own at the slow corner
for setup and the worst of both corners for hold, and their cell counts
include tie cells and antenna diodes. Overflow is the global router's count
of gcell edges short of tracks, and DRC the detailed router's markers.

Eco_1 and reset_tree are the first runs of the ECO stage and of the
planned reset tree, each on layout_4's RTL with the flow of its own commit.
Layout_5 carries both and the RTL change for design review finding R17,
and its sign-off figures were the record of release 1.0. Release_1.0
is layout_5 with the reset tree joined to the supplies where it is made.
Power_1 is release_1.0 again, with its sign-off power split by group,
unit and SRAM requester. Gating_1 takes clock gates from synthesis for the
enables of the RTL. Gate_roots sized the tree root behind each gate after
the tree was built and failed the routed skew bound. Root_buf8 and
root_buf4 give the tree builder a smaller root cell instead. Each was
judged by sign-off's power on its final layout. Release_1.1 is root_buf4
taken through the whole sign-off, and its figures are kept in
``runs/signoff.csv``.

Baseline_140 is release_1.1's layout timed by sign-off at the 140 MHz
speed grade (mode func_140, 7.14 ns); its figures are sign-off's at 7.14
ns. The grade runs time synthesis and layout in func_140, and their
figures are the router's in that mode: grade_1 with nothing else changed,
grade_2 with scan chains kept within clock domains, grade_3 with constant
nets' buffer trees dissolved before the tie repair. Each was judged by
sign-off's timing in all four modes on its final layout. Release_1.2 is
grade_3 taken through the whole sign-off, and its figures are kept in
``runs/signoff.csv``.

Spares_1 is the first layout with the pins fixed to release 1.2's and 16
clusters of spare cells, and its figures are the router's in func_140.
Release_1.3 is spares_1 taken through the whole sign-off, and its figures
are kept in ``runs/signoff.csv``. The two ECO runs are the metal-only
ECOs search_threshold_zero and lock_lost_status on release_1.3, with
their figures from their own whole sign-off runs (func_140 setup, hold at
the fast corner); their cells are the release's, which they keep.

The trials are outlines of the compact derivative at 3.25 to 2.65 mm2,
each with its settings under ``flow/outlines/trials``, judged at global
route (run record "Release 1.4", section 3). A trial that stopped there
gives the gcell edges over capacity of the flow's global route stage; one
that routed was taken to the end, with the router's figures in func_140
and its placed cell area from the cells' LEF sizes (about 1% below
sign-off's figure). Compact_1 is the frozen outline, 2.80 mm2, taken
through the whole sign-off; its figures are kept in ``runs/signoff.csv``
under facade_fsd_compact, and the table gives the router's. The trials
``compact_slots_sink`` and ``compact_slots_sink_adjust`` in the same
folder are placements of the release 1.6 netlist in the frozen outline,
judged by ``make trial_report`` alone (run record "Release 1.6", section
4); they are not in the table.

Release_1.5 and compact_2 are the shipped layouts of release 1.5, the
metal-only ECO zero_thresholds on release_1.3 and compact_1, and
eco_lock_lost_2 is the qualifying ECO lock_lost_status on release_1.5.
Their figures are sign-off's in func_140, with the same cells and area
as their bases.

Release_1.6 is the block laid out from synthesis on the RTL of release
1.6 and taken through the whole sign-off; its figures are sign-off's in
func_140 and are kept in ``runs/signoff.csv``. The compact runs are the
derivative on that RTL, each stopped at global route with the gcell edges
over capacity of the flow's stage: compact_range64 on the first version
of the pre-cursor test, which held all 64 magnitudes and was not
committed, compact_slots on the committed RTL, and compact_mouths,
compact_feeder, compact_reserve, compact_corridor and compact_reserve_m2
on it with placement guides, route adjustments and a corridor tried by
hand and not committed (run record "Release 1.6", section 4). The runs
from compact_results on are trials of that RTL by ``make trial_report``
in func_140 (global route without repair, all nets, overflow accepted):
compact_slots_sink and compact_slots_sink_adjust with the committed
settings of that name in ``flow/outlines/trials``, whose figures before
repair are given, and the others by hand with fixed lane result
registers, a fixed operand, tiers moved south or north and placement
regions for the pre-cursor slots, not committed. Compact_slots_sink_straps
(committed) gives its trial's figures before repair and, after the
slash, the 2 edges left by the flow's global route stage after its
timing repair; compact_straps_m3 and compact_half_straps are that
stage's first route with less Metal3 held back and with half the
TopMetal1 straps, compact_acq_region the trial with the acquisition's
registers in a region, and compact_margin that stage's first route with
the SRAM banks 4.32 um further from the die edges, all by hand and not
committed.

Release_1.7 is the block laid out from synthesis on the RTL of release
1.7, with the flow of release 1.6, and compact_3 the derivative on the
same RTL with the settings of compact_slots_sink_straps in
``flow/outlines/compact.tcl`` (run record "Release 1.7", section 4). Both
were taken through the whole sign-off, and their figures, sign-off's in
func_140, are kept in ``runs/signoff.csv``. The compact_3 runs before it
give the router's figures in func_140: compact_3_gr the flow's global
route stage, whose 4 edges one track over the adjusted capacity the
detailed router routes with no marker, compact_3_eco1 one ECO pass,
compact_3_eco2 a second pass, and compact_3_aim005 both passes aimed 50
ps above zero slack; compact_3 aims at 100 ps. The first two were laid
out by hand before their settings were committed.

2 Records
=========

Each record below is the file of the run's name, or of its subject.

=================== ===========================================================
File                Run
=================== ===========================================================
lanes.rst           Lane count from cell counts (lanes_16, lanes_12)
layout.rst          First layouts (layout_1 to layout_3)
layout_4.rst        Review findings after freeze (layout_4)
eco_1.rst           Post-route repair as an ECO stage (eco_1)
reset_tree.rst      Planned reset tree (reset_tree)
layout_5.rst        Multipath timing, ECO stage and reset tree (layout_5)
release_1.0.rst     Release 1.0 (release_1.0)
power_1.rst         Power and cell baseline of release 1.0 (power_1)
recovery.rst        Power and area recovery (gating_1 to root_buf4)
release_1.1.rst     Release 1.1 (release_1.1)
view_check.rst      Black-box timing of the hand-off views
grade_140.rst       The 140 MHz speed grade (baseline_140 to grade_3)
release_1.2.rst     Release 1.2 (release_1.2)
release_1.3.rst     Release 1.3 (spares_1, release_1.3 and the two ECO runs)
release_1.4.rst     Release 1.4, the compact derivative (the trials and
                    compact_1)
release_1.5.rst     Release 1.5, zero thresholds on both outlines
                    (release_1.5, compact_2 and eco_lock_lost_2)
release_1.6.rst     Release 1.6, first-path timing in every acquisition case
                    (release_1.6 and the compact attempts)
post_echo_bound.rst Post-echo gain bound of the cyclic modes (echo_probe.py)
release_1.7.rst     Release 1.7, PN595 look-back over the tap window
                    (release_1.7 and the compact_3 runs)
early_lock.rst      How far ahead of the first path a cyclic lock comes
                    (early_probe.py)
=================== ===========================================================
