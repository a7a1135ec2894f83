..  ==========================================================================
..  release_1.5.rst
..  Run record: release 1.5, zero thresholds on both outlines
..  ==========================================================================

===============================
Run Record: Release 1.5
===============================

1 Reason
========

Releases 1.0 to 1.4 load ACQ_THRESHOLD and SEARCH_THRESHOLD into the
working set as written. A threshold of 0 then passes a metric or candidate
of 0: in auto mode the acquisition starts a PN420 search at sample 419,
the first that can start one, and in forced PN595 every lane search
passes. A block fed zero samples (a muted front end, or registers cleared
at boot) locks on nothing. Release 1.5 makes both thresholds act as 1 at
0, as TAP_THRESHOLD already does, and ships the change as a metal-only
ECO, zero_thresholds, of both released layouts: release_1.3 for the block
and compact_1 for the derivative.

The copy's unlocked case gains two phases, silent_search (forced PN595,
SEARCH_THRESHOLD 0) and silent_acquisition (auto mode, ACQ_THRESHOLD 0),
each fed zero samples and ended by a status request that must report the
block unlocked. ``make eco_reason ECO=zero_thresholds`` runs the copy's
bench and cases on the frozen RTL (``eco/zero_thresholds/reason.toml``,
the copy with the tree's ``rtl/``). Both phases fail there, and the other
eleven runs pass:

.. code-block:: text

   FAIL  bench        14 of 15 items passed, 30 s
   test=unlocked,cases=cases.log:ERROR cycle 281430: packet word 23 (type 4, payload 0): expected 00000000, got 00000006
   test=unlocked,cases=cases.log:ERROR cycle 298524: packet word 28 (type 4, payload 0): expected 00000000, got 00000005
   test=unlocked,cases=cases.log:BENCH FAIL: 2 errors
   eco_reason: the frozen design fails the ECO's cases, as expected

The status word's mode field reads 6 (locked in PN595) and 5 (locked in
PN420) where the case expects 0. On the patched RTL the same bench passes
15 of 15 items. The new unit testbench of the configuration registers
(``tb/unit/config_registers_tb.sv`` in the copy) writes each threshold as
0, 1 and its largest value and checks the working value after a load; it
passes on the patched registers and fails four checks (0 loaded as 0) on
the frozen ones, with the other 20 unit runs passing on both.

2 Change and Procedure
======================

The patch (``eco/zero_thresholds/design.patch``) changes two lines of
``rtl/config_registers.sv``, the model's three compares, two model tests,
the unit testbench and its run line, the bench's ``+cases`` plusarg, the
unlocked case, the interface table and specification sections 3.3 and
3.4, all in the copy. The main tree's RTL, model, bench, cases and layout
scripts are release 1.4's.

The ECO rules took the block's layout by name. They now take a
configuration per outline in the ECO's folder (``facade_fsd.toml``,
``facade_fsd_compact.toml``), and an optional base ECO
(``eco/NAME/base``), and give each layout its own folder
``build/eco/NAME/OUTLINE`` with the base's DEF, database, spare list and
settings. lock_lost_status names zero_thresholds as its base: its patch
applies to zero_thresholds' copy, its cones are taken against that copy's
synthesis and the shipped block layout, and every case of its copy was
regenerated, the silent phases' status words taking its bit 23.
search_threshold_zero is retired, since zero_thresholds contains its
change; its sign-offs stay in run records "Release 1.3" and "Release 1.4".

The commits are listed below.

======== ==================================================================
Commit   Change
======== ==================================================================
b44a20a  Cone mapping with two pins joined; spare report of the spares in
         use
7aea75a  ECO rules per base layout and outline; make signoff in slots;
         make eco_reason
aba726b  zero_thresholds on both outlines, its configurations and views;
         lock_lost_status stacked on it; the release commit
6b83d36  Mask report of an ECO layout (make eco_layers)
b6dac0b  Power at 140 MHz and extra DRC configurations of the shipped
         layouts
2066a2c  Tools notes
735fde2  Specification 11 and 9.14, interface rows, design review
1b5944f  zero_thresholds' interface hunk dropped, since the main tree's
         rows now state the change
======== ==================================================================

The commits after the release commit change no file that the layouts,
synthesis or sign-off read. The last one drops the patch's hunk on
``doc/interface.rst``, so the copy's interface is the main tree's; the
copy's RTL, model, bench and cases are unchanged. A worktree with a new
build folder rebuilt both bases at 735fde2 and then all three ECO
layouts at 1b5944f, to the DEFs of section 3.

3 Cones and Spares
==================

The first cone mapping stopped on the block: the zero tests of a 24-bit
and a 17-bit threshold take 17 library cells (ten NOR4 among them), which
decompose onto 42 spare gates with 22 OR2, and the two clusters within
reach of the configuration registers hold 4 OR2. The nearest free OR2 was
524 um from its gate. The mapper's rewrite forms then gained four
single-gate forms with two pins joined (NOR2 as A21OI, NAND2 as O21AI, OR2
and AND2 as MUX2), each proved by the self-test against Liberty and the
whole network proved again against the patched netlist. With them both
outlines fit at the first try. The figures of each ECO stage are below,
with search_threshold_zero's on release_1.3 beside them.

========================== ================ ================ ================ ======================
Figure                     zero_thresholds  zero_thresholds  lock_lost_status search_threshold_zero
                           on release_1.3   on compact_1     on release_1.5   on release_1.3
========================== ================ ================ ================ ======================
Changed roots              2 registers      2 registers      6 registers, 1   1 register
                                                             new
Cones, library cells       17               17               4                7
Rewrites                   22               20               0                5
Spares used                49: 11 nor2, 10  52: 12 inv, 10   6: 3 inv, or2,   19
                           mux2, 9 nand2, 8 mux2, 10 nand2,  a21oi, flop
                           and2, 6 inv, 4   8 nor2, 6 and2,
                           or2, 1 a21oi     4 or2, 2 a21oi
Clusters used (spares)     06 (18), 10 (6), 10 (26), 11 (26) 14 (6)           04, 06, 11
                           11 (25)
Farthest spare             489 um           370 um           263 um           458 um
Spares left (gates and     687              684              681              717
flops)
Wire of the ECO's nets     4,973 um         2,893 um         472 um           2,252 um
Nets rerouted (router)     113              111              13               45
Other wires changed        0                1                1                0
Route markers, antenna     0, 0             0, 0             0, 0             0, 0
========================== ================ ================ ================ ======================

The shipped layouts are release_1.5 (final DEF sha256 649e9753...) and
compact_2 (94d7a008...), and lock_lost_status's layout is 1ec72afb....
Every layout was rebuilt to the same DEF by the clean clone of section 6.
On the derivative the cone took every INV, NOR2, AND2, OR2 and MUX2 spare
of clusters 10 and 11, five of their six NAND2 and one A21OI each. The
spare report of each shipped layout holds every other spare tied and
unloaded and every spare in use driven and loaded; the reach of the whole pool stays within 500 um,
but the spares left no longer reach every cell within 500 um in MUX2,
AND2, OR2 and NOR2 on the block (up to 1,027 um) and in those and INV on
the derivative (up to 975 um), which a later ECO must allow for.

The masks that each ECO changed were counted by ``make eco_layers``
(``flow/eco_layers.py``), which compares each net's wires, vias and
patches with the base DEF's; a via counts on its cut layer and on both
metals, so Metal1 changes at every Via1 landing. Special nets are
unchanged on both.

========== ======================== ========================
Layer      release_1.5, added /     compact_2, added /
           removed shapes (nets)    removed shapes (nets)
========== ======================== ========================
Cont       0 / 0                    0 / 0
Metal1     163 / 121 (113)          166 / 122 (111)
Via1       163 / 121 (113)          166 / 122 (111)
Metal2     751 / 448 (113)          679 / 434 (112)
Via2       250 / 106 (105)          229 / 98 (106)
Metal3     602 / 198 (105)          646 / 217 (106)
Via3       102 / 4 (46)             123 / 14 (47)
Metal4     245 / 6 (46)             371 / 23 (47)
Via4       56 / 0 (26)              108 / 0 (34)
Metal5     106 / 0 (26)             240 / 0 (34)
TopVia1,   0 / 0                    0 / 0
TopMetal1,
TopVia2,
TopMetal2
========== ======================== ========================

The counts include the router's local changes to the one other net on
compact_2. A copy of lock_lost_status's DEF with one power strap moved
made the report fail ("special nets CHANGED", exit 1).

4 Sign-off of the Shipped Layouts
=================================

Each shipped layout had one whole release run in the project's tree with
the lock applying, ``make ECO_LAYOUT=zero_thresholds/OUTLINE
SIGNOFF_ARGS=--release THREADS=4 signoff_outline``: the sign-off run of
``eco/zero_thresholds/facade_fsd.toml`` or ``facade_fsd_compact.toml``
into ``build/eco/zero_thresholds/OUTLINE/signoff`` and the project's seven
own steps on the ECO layout. The configuration of each includes its
outline's locked limits and the grade's, so the lock check compares them
with the locked copies. Both ran beside the clean clone of section 6.

=========================== =========================== ===========================
Item                        release_1.5 (block)         compact_2 (derivative)
=========================== =========================== ===========================
Verdict                     SIGNOFF PASS, 33 passed,    SIGNOFF PASS, 33 passed,
                            levels N/A                  levels N/A
Lock, rebuilt, faults,      3/3, 3/3, 7/7, 19/19        3/3, 3/3, 7/7, 19/19
record
Frozen (base layers, pins,  0 changes each; 0 cells     0 changes each; 0 cells
pin order, outline)         added or moved, 113 nets    added or moved, 112 nets
                            rerouted                    rerouted
Slack                       78/78                       78/78
Bench, coverage, mutants,   15/15, 3/3, 2/2, 24/24      15/15, 3/3, 2/2, 24/24
gate simulation
Own steps                   0 of 7 failed in 8,196 s    0 of 7 failed in 6,473 s
Scan shift, reset check     24/24, 8/8                  24/24, 8/8
Registers at their sites    856 of 856                  856 of 856
View check                  16/16                       16/16
Spare report                PASS, 49 in use, 687 left   PASS, 52 in use, 684 left
=========================== =========================== ===========================

The block's run ended as follows.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 292 s
   PASS  slack        78 of 78 items passed, 2057 s
   PASS  gatesim      24 of 24 items passed, 6881 s
   PASS  mutants      2 of 2 items passed, 7232 s
   PASS  rtl          7 of 7 items passed, 7873 s
   PASS  goals        14 of 14 items passed, 0 s
   PASS  faults       7 of 7 items passed, 180 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS facade_fsd: 33 passed; not applicable: levels
   spare_report: 49 spares in use (a21oi 1, and2 8, inv 6, mux2 10, nand2 9, nor2 11, or2 4), 687 left
   signoff zero_thresholds/block: 0 of 7 steps failed in 8196 s

The derivative's run ended as follows.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 462 s
   PASS  slack        78 of 78 items passed, 1178 s
   PASS  gatesim      24 of 24 items passed, 4957 s
   PASS  mutants      2 of 2 items passed, 5330 s
   PASS  rtl          7 of 7 items passed, 6210 s
   PASS  goals        13 of 13 items passed, 0 s
   PASS  faults       7 of 7 items passed, 155 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS facade_fsd_compact: 33 passed; not applicable: levels
   spare_report: 52 spares in use (a21oi 2, and2 6, inv 12, mux2 10, nand2 10, nor2 8, or2 4), 684 left
   signoff zero_thresholds/compact: 0 of 7 steps failed in 6473 s

The faults of each configuration are the block's, planted in the ECO
layout's build, and one new one: a spare listed in use whose output is
unloaded, which the spare report must fail. The reset check runs on the
patched copy's RTL. The scan swap's count of clock gates is not planted,
since the ECO does not run the flow that it checks. The mutants check
leaves the same five survivors as release 1.4 (tb/README.rst, section 9
of the main tree); none is in the configuration registers. The rtl check
of the copy rests 35 of 25,867 compare points on random cycles, as the
main tree's 29 of 25,844.

5 Before and After
==================

Sign-off's figures of each base layout (run record "Release 1.4") and of
its shipped layout are compared below. The ECO's own paths are far from
the worst: through its nets the worst setup slack in func_140 at the slow
corner is +2.759 ns on the block and +3.521 ns on the derivative, and the
worst hold slack at the fast corner +0.277 and +0.314 ns (the layout
step's extraction).

=============================== ============ ============ ============ ============
Figure                          release_1.3  release_1.5  compact_1    compact_2
=============================== ============ ============ ============ ============
Setup slack, func (8.70 ns)     +1.864 ns    +1.864 ns    +1.689 ns    +1.689 ns
Setup slack, func_140 (7.14 ns) +0.304 ns    +0.304 ns    +0.129 ns    +0.129 ns
Hold slack, every mode          +0.0904 ns   +0.0903 ns   +0.1326 ns   +0.1327 ns
Power, workload, 115 MHz        28.041 mW    28.043 mW    28.534 mW    28.541 mW
Power, workload, 140 MHz        34.16 mW     34.17 mW     not run      34.77 mW
Static IR drop, 115 MHz         0.094%       0.094%       0.106%       0.106%
Static IR drop, 140 MHz         0.114%       0.114%       not run      0.129%
Placed standard cells           40,905       40,905       40,769       40,769
Spares free (gates and flops)   736          687          736          684
=============================== ============ ============ ============ ============

The worst paths of each shipped layout in sign-off's timing are listed
below; they are the bases' paths.

=========== ============== ======================================================= ==========
Layout      Check          Path                                                    Slack
=========== ============== ======================================================= ==========
release_1.5 setup, func,   u_pass_control.u_lane_array.g_lane[0].u_lane.           +1.864 ns
            slow           accumulator_i[18] to
                           u_rebuild_store.rebuild_0_write_data[52]
release_1.5 setup,         the same path                                           +0.304 ns
            func_140, slow
release_1.5 hold, every    fe_q[4] to u_input_port.packet_word[4]/D                +0.090 ns
            mode, fast
compact_2   setup, func,   u_pass_control.u_lane_array.g_lane[0].u_lane.           +1.689 ns
            slow           accumulator_q[18] to
                           u_rebuild_store.rebuild_0_write_data[34]
compact_2   setup,         the same path                                           +0.129 ns
            func_140, slow
compact_2   hold, every    fe_i[5] to u_input_port.packet_word[17]/D               +0.133 ns
            mode, fast
=========== ============== ======================================================= ==========

6 make signoff in a Clean Clone
===============================

A clean clone of the release commit aba726b, with an empty build folder
under ``/var/cache``, ran ``make signoff SIGNOFF_ARGS=--release THREADS=4
SIGNOFF_SLOTS=3``: the two bases' layouts side by side from synthesis, the
three ECO layouts on them with their views, then the five sign-offs with
their own steps, three at a time. It rebuilt every DEF of the main tree
bit for bit (block b8101d0a..., derivative f5a73546..., release_1.5
649e9753..., compact_2 94d7a008..., lock_lost_status 1ec72afb...). The
lock check has no locked copy beside a clone, so it is N/A there. Its
parts ended as follows.

=========================== =============== ============ ===========================
Part                        Verdict         Passed       Own steps
=========================== =============== ============ ===========================
block (release_1.3)         SIGNOFF PASS    32           0 of 7 failed, 8,084 s
compact (compact_1)         SIGNOFF PASS    32           0 of 7 failed, 7,352 s
lock_lost_status/block      SIGNOFF PASS    30           0 of 7 failed, 7,361 s
zero_thresholds/block       SIGNOFF PASS    32           0 of 7 failed, 5,744 s
(release_1.5)
zero_thresholds/compact     SIGNOFF PASS    32           0 of 7 failed, 6,482 s
(compact_2)
=========================== =============== ============ ===========================

lock_lost_status has no committed views or faults, so its run has
neither rebuilt nor faults (N/A, as in release 1.4) and ran without
``--release``. It took 6 spares that zero_thresholds left free, all in
cluster 14, and its spare report counts 55 in use and 681 left. Its
frozen check from release_1.5's DEF found 0 changes with 14 nets
rerouted, and its worst slacks are +0.304 ns (func_140) and +0.090 ns
(hold).

.. code-block:: text

   signoff: layouts made in 526 s
   signoff: zero_thresholds/block started at 7883 s
   signoff: zero_thresholds/compact started at 7888 s
   SIGNOFF PASS facade_fsd: 32 passed; not applicable: lock, levels
   signoff zero_thresholds/block: 0 of 7 steps failed in 5744 s
   SIGNOFF PASS facade_fsd_compact: 32 passed; not applicable: lock, levels
   signoff zero_thresholds/compact: 0 of 7 steps failed in 6482 s
   signoff: 0 of 5 parts failed in 14371 s

Three slots were taken, and not the default four, so that the two
shipped layouts' runs in the project's tree (section 4) could run beside
it within the memory that release 1.4 found safe, four sign-off runs at
a time. The machine's memory in use was read every 30 s from the start
of the target: at most 43.4 GB of 47.2 GB, at 13:29, when the
machine also held the block's release run of section 4, the first try of
the extra DRC rules, the derivative's 140 MHz power run and the worktree
rebuilds of section 8; with the sign-off runs alone it stayed between 25
and 37 GB. The first 16 minutes (layouts and the start of the runs) were
not read. A sign-off run holds about 5.5 to 6.4 GB in
its main process and up to about 3.8 GB more in its router or DRC
process at a time.

7 Power at 140 MHz and Extra DRC
================================

Power and IR at 140 MHz ran on both shipped layouts with the grade as
the power mode (``signoff run eco/zero_thresholds/power_140*.toml --only
power,ir``): 34.17 mW and 0.114% (1.37 mV, VSS) on release_1.5, as on
release_1.3, and 34.77 mW and 0.129% (1.54 mV, VSS) on compact_2, whose
140 MHz figures had not been run before. Both are upper bounds, since the
locked workload's input rate at 7.14 ns is 23.5% above the front end's.

.. code-block:: text

   power 34.77 mW on the run test=workload,cases=cases +period_ns=7.14, mode func_140, corner typ_1p20V_25C
   ir 0.099917 % (at most 3), 1.2 mV at _35843_ (1225.92, 740.386)
   ir 0.12858 % (at most 3), 1.54 mV at _44975_ (813.2, 698.966)

The kit's extra DRC rules ran apart on compact_2, whose layout had never
met them, with ``signoff run eco/zero_thresholds/drc_extra_compact.toml
--only drc``: 862 rules, no marker, in 9,261 s beside the sign-off runs.
The same run on release_1.5 was stopped twice beside the sign-off runs,
at 25 minutes, when the machine's available memory fell to 4.4 GB beside
four sign-off runs, and at 77 minutes, to leave room for the derivative's
run of section 4. It ran to the end later, with ``signoff run
eco/zero_thresholds/drc_extra.toml --only drc -j 2`` on release_1.5 built
again in the tree of commit 35c9c63, whose layout inputs are the release
commit's (final DEF sha256 649e9753..., the shipped one), beside other
runs: 862 rules, no marker.

.. code-block:: text

   compact_2:    PASS  drc          3 of 3 items passed, 9261 s
   release_1.5:  PASS  drc          3 of 3 items passed, 3613 s
                         note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
                         note: density was not checked

8 Bases and Releases
====================

The bases were rebuilt bit for bit at the start of the work, in the main
tree from synthesis (block b8101d0a..., derivative f5a73546...), and in
the clean clone of the release commit. No commit of the release touches
a script, setting or constraint that their layouts read; the Makefile's
changes are in the ECO rules, the sign-off targets and new targets.

Worktrees of the earlier release commits, each with a new build folder,
ran ``make gds THREADS=4`` (and the derivative's for 1.4) and gave their
final DEFs again, as listed below.

======== ======== ======================== ============
Release  Commit   Layout                   Final DEF
                                           sha256
======== ======== ======================== ============
1.4      9aae3ed  release_1.3, compact_1   b8101d0a...,
                                           f5a73546...
1.3      583a261  release_1.3              b8101d0a...
1.2      fb9f79d  release_1.2              2b74ea75...
1.1      05caa05  release_1.1              71eb3139...
1.0      21f727f  release_1.0              b7b5f066...
======== ======== ======================== ============

9 Not Checked
=============

The kit's extra DRC rules ran on both shipped layouts, the block's after
the release's sign-off runs (section 7). Density was not checked by any
run.

``runs/signoff.csv`` was not written again. The shipped layouts' figures
lie within its tolerance of the bases' recorded ones, as the record check
of each whole run found, and a ``--record`` run would replace the bases'
rows, which share the configurations' names.

lock_lost_status was signed off in the clean clone only, without the
lock and without ``--release``, since it ships no views. Its patch
documents bit 23 in the model and bench but not in the interface.

The mask report counts the wires, vias and patches of the DEF, not the
mask polygons, and takes a via's metal shapes as changed wherever the via
is new. Power was taken at the typical corner alone, on a simulation
without cell delays. The copy's unit testbenches ran on the copy, outside
CI and sign-off.
