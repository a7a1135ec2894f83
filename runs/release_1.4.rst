..  ==========================================================================
..  release_1.4.rst
..  Run record: release 1.4 of the facade_fsd macro, the compact derivative
..  ==========================================================================

===============================
Run Record: Release 1.4
===============================

1 Two Outlines
==============

Release 1.4 adds the compact derivative, facade_fsd_compact: the design of
release 1.3 on an 8:5 die of 2116.80 x 1323.00 um (2.80 mm2), against the
locked bar of 3.25 mm2 and the block's 3.60 mm2. The block keeps its
outline, pins, release layout (release_1.3, final DEF sha256 b8101d0a...)
and both ECOs. One flow lays out both: ``OUTLINE_SETTINGS`` names the
derivative's settings (``flow/outlines/compact.tcl``), which
``flow/settings.tcl`` sources last and every Python reader merges, and
the derivative builds into ``build/compact``. The derivative's layout is
compact_1, built from commit b991129 on (final DEF sha256 f5a73546...). The
derivation of the outline and its figures are in the specification,
section 9.14. This record gives the runs.

The commits of the release are listed below.

======== ==================================================================
Commit   Change
======== ==================================================================
1776495  The synthesis log beside the shared netlist (tools)
5125cab  The outline variable, per-outline build folders, the pin map,
         make signoff of both outlines and the ECOs
8b5532b  Trial reports, congestion map, crossing count; needs on every
         fault of the block; per-make stamp files
b991129  The frozen derivative (settings, pins, trials, configuration,
         views); corridors and clock cluster span as derivative settings
9d5094c  The reset tree report past a hold buffer inside the synchronizer
f87eb86  Tools notes
9aae3ed  The derivative's goals and record, its release pins; the release
         commit
======== ==================================================================

2 The Block, Unchanged
======================

No fallback was taken: every setting that the derivative needed is read
from its settings, with the block's value as the default, and the block's
final DEF was rebuilt at each commit that touched a script or setting that
the block's layout reads. Each rebuild ran from synthesis in the build
folder named, with ``make route`` or ``make signoff``.

======== ============================== ======================= ==============
Commit   Touched                        Build folder            Final DEF
                                                                sha256
======== ============================== ======================= ==============
5125cab  Makefile, settings, floorplan, main tree, from         b8101d0a...
         every settings reader          synthesis
8b5532b  Makefile stamps                worktree, new folder    b8101d0a...
b991129  settings, floorplan            main tree               b8101d0a...
         (corridors), clock tree
         (cluster span), floorplan
         check
9aae3ed  Makefile (release pins); the   clean clone             b8101d0a...
         release commit
======== ============================== ======================= ==============

The reset tree report changed at 9d5094c; its text on release_1.3 is the
same as release 1.3's. Both ECO layouts, rebuilt by the new rules on the
block's DEF, have release 1.3's DEFs (71afb38b... and c1c39baf...).

3 Trials
========

Each trial outline was taken through the flow's global route stage, which
stops on any gcell edge over capacity before and after its repair, and
through ``make trial_report``, which routes the placed database after the
clock tree without repair, in func and func_140, reads the worst slack at
the slow corner and the hold slack at the fast corner on global-route
parasitics, and draws a congestion map from the routing guides. Their
settings are under ``flow/outlines/trials`` and their build folders are
``build/trial_NAME``. Slacks in ns; the overflow counts are gcell edges
over capacity at the first route, after the repair, and after routing
every net again where the repair left some.

==================== ======== ======== ============ ============== ============== =========== =========
Trial                Die      Settings Overflow     Setup before   func_140 after Congestion  Floorplan
                     (mm2)             (first,      repair, func / repair         map, over   bounds
                                       repaired,    func_140                      80% (NS /   (derived)
                                       again)                                     EW)
==================== ======== ======== ============ ============== ============== =========== =========
trial_3p25           3.250    block's  0, 1, 0      +1.346 /       +0.280         1.85% /     pass
                                                    +0.163                        0.96%
trial_3p10           3.096    block's  0, 2, 3      +1.213 /       stopped        1.81% /     pass
                                                    -0.146                        0.99%
trial_2p95           2.946    block's  2            +0.945 /       stopped        2.73% /     pass
                                                    -0.061                        1.39%
trial_3p10_adjust    3.096    (a)      0, 1, 1      +1.224 /       stopped        1.02% /     pass
                                                    -0.280                        0.36%
trial_3p10_corridors 3.096    (b)      1            +0.877 /       stopped        1.83% /     pass
                                                    -0.087                        0.62%
trial_3p10_pins      3.096    (a), (c) 0, 0         +1.727 /       +0.466         0.85% /     pass
                                                    +0.330                        0.34%
trial_2p95_pins      2.946    (a), (c) 0, 0         +1.673 /       +0.412         1.25% /     pass
                                                    +0.192                        0.35%
trial_2p80_pins      2.801    (a), (c) 0, 0         +0.404 /       +0.254         2.03% /     pass
                                                    -0.100                        0.42%
trial_2p65_pins      2.643    (a), (c) 9            +1.183 /       stopped        3.69% /     fail
                                                    -0.600                        0.52%
==================== ======== ======== ============ ============== ============== =========== =========

(a) Metal2 and Metal3 adjustment 0.15 for 0.25. (b) A corridor beside the
west middle pair. (c) The fe_* and eq_* groups centred in their channels.
The floorplan bounds are the derivative's rule of specification 9.14
(start and final utilization against row capacity) applied to each
trial's own floorplan and, where it was routed, its final layout; the
script itself was run with those bounds on the frozen outline only.

The trials that routed were taken to the end, with these results from the
router and the floorplan check.

=================== ============ ============ ============ ============
Figure              trial_3p25   trial_3p10   trial_2p95   trial_2p80
                                 _pins        _pins        _pins
=================== ============ ============ ============ ============
Detailed route      0 markers    0 markers    0 markers    0 markers
Setup, router, slow +0.170 ns    +0.329 ns    +0.206 ns    +0.134 ns
(func_140)
Hold, router, fast  +0.124 ns    +0.135 ns    +0.133 ns    +0.134 ns
Starting            57.89%       60.80%       63.94%       67.31%
utilization
Final utilization   64.38%       67.56%       71.09%       74.97%
Busiest tier row    1,484 (69%)  1,195 (57%)  1,216 (63%)  1,360 (78%)
crossings
Tier row, Metal4    79%          71%          78%          99%
Busiest channel     512 (56%)    492 (53%)    509 (59%)    566 (70%)
mouth
East corridor       65 of 68     66 of 72     67 of 72     58 of 72
=================== ============ ============ ============ ============

The crossing counts are ``make crossings`` on each routed DEF, against the
usable tracks of specification 9.4 and 9.5 with each trial's adjustment.
The trial at 2.80 mm2 uses 99% of the tier band's usable Metal4 tracks at
its busiest row, the band's south edge, which is where 2.95 mm2 first
overflowed with the block's settings and where 2.65 mm2 overflowed with
the derivative's.

The congestion maps are in ``doc/images/compact``: the fullest gcells lie
along both banks' inner edges (north-south) and under the middle pairs'
pin edges at the channel mouths (east-west). In trial_3p10 the mapped
fe_* and eq_* pins sat in that band; centred (trial_3p10_pins), the band
is the same but the last overflow is gone.

.. image:: ../doc/images/compact/congestion_trial_3p10.png
   :width: 450
   :alt: Congestion map of trial_3p10

.. image:: ../doc/images/compact/congestion_trial_3p10_pins.png
   :width: 450
   :alt: Congestion map of trial_3p10_pins

4 The Frozen Outline, compact_1
===============================

2.80 mm2 is the smallest trial that routed globally with no overflow, met
func_140 after the global-route repair and passes the floorplan check with
its bounds; 2.65 mm2 failed both. Its settings became
``flow/outlines/compact.tcl``, with one more: the first layout of the
frozen outline failed the project's clock check (register skew 0.318 ns
against 0.30), since the tree builder put clock gates of both west
channels under one leaf across the middle pair; sink clusters of at most
300 um took it to 0.205 ns (compact_1).

.. image:: ../doc/images/facade_fsd_compact.png
   :width: 600
   :alt: Layout of the compact derivative, compact_1

The figures of the two layouts are listed below, sign-off's from the
whole runs of section 6 (the same layouts in every run).

=================================== ================ ================
Figure                              release_1.3      compact_1
=================================== ================ ================
Die                                 2401.44 x        2116.80 x
                                    1500.66 um       1323.00 um
Die area                            3,603,745 um2    2,800,526 um2
Core rows and sites                 391 x 4,961      344 x 4,368
Centre column                       792.16 um        507.52 um
Channel height                      348.75 um        259.92 um
Starting utilization                52.14%           67.31%
Final utilization                   57.99%           75.07%
Placed cells                        40,905           40,769
Cell area                           840,211 um2      845,737 um2
Wire length                         3,058,043 um     3,177,327 um
Vias                                328,906          332,271
Clock tree buffers                  1,790            1,954
Hold cells                          915              1,122
Hold cells at SRAM inputs           487              506
Hold cells at scan data pins        201              349
Chain steps that change domain      1,393            1,463
Reset tree sinks and leaves         1,849, 232       1,849, 232
SRAM clock lead, slow (router)      0.946 to 0.981   0.925 to 0.976
Register skew, slow (router)        within 0.30 ns   0.205 ns
Spare reach, largest                364 to 398 um    294 to 328 um
Setup slack, router, slow           +0.286 ns        +0.171 ns
Hold slack, router, fast            +0.088 ns        +0.138 ns
Setup slack, sign-off, func         +1.864 ns        +1.689 ns
Setup slack, sign-off, func_140     +0.304 ns        +0.129 ns
Hold slack, sign-off                +0.090 ns        +0.133 ns
Clock latency, sign-off, slow       1.997 ns         1.879 ns
Clock skew, sign-off                0.201 ns         0.204 ns
Port skew, sign-off                 0.104 ns         0.107 ns
Power, workload, 115 MHz            28.04 mW         28.53 mW
Clock network power                 9.57 mW          9.75 mW
Static IR drop, 115 MHz             0.094% (1.12 mV) 0.106% (1.27 mV)
=================================== ================ ================

On the smaller die the wire is 3.9% longer and the hold cells 23% more,
most of them at scan data pins (349 for 201), where chains that keep a
clock domain together now run between denser rows. The func_140 margin
falls from +0.304 to +0.129 ns (section 5).

5 Worst Paths of the Derivative
===============================

The worst paths of compact_1 in each functional mode, from its whole
sign-off run (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt`` of the
run's folder), are listed below.

================ ======== ========= ============================================= ==========================================
Mode, check      Corner   Slack     Start                                         End
================ ======== ========= ============================================= ==========================================
func_140 setup   slow     +0.129 ns u_pass_control.u_lane_array.g_lane[0].        u_rebuild_store.rebuild_0_write_data[34]
(7.14 ns)                           u_lane.accumulator_q[18]
func setup       slow     +1.689 ns the same path                                 the same register
(8.70 ns)
Hold, both modes fast     +0.133 ns fe_i[5] (input port)                          u_input_port.packet_word[17]
================ ======== ========= ============================================= ==========================================

The setup path runs from a lane register of the south tier's west column
(846.7, 567.0 um) down to an and4 and a nand3 at (886.6, 419.6 um) in the
south-west channel, east across the south band to an a21oi at (1439.5,
427.1 um) at the south-east channel's mouth, and back up through a
rebuffer at (1287.8, 544.3 um) to the header rebuild's write register at
(1720.3, 892.1 um) in the north-east channel, beside u_rebuild_0. Its
data arrival is 7.997 ns, 5.962 ns after the launch clock; 4.87 ns of it
are four drive-1 and drive-2 stages driving 92 to 176 fF of wire (the
nand3 1.37 ns, the a21oi 1.05 ns, the rebuffer 1.11 ns). The capture
clock comes 0.89 ns later than the launch clock, through a clock gate of
the rebuild store. The block's worst func_140 path is of the same kind,
from lane 0's accumulator_i[18] to rebuild_0_write_data[52], at +0.304 ns
(release_1.3's whole run): the lane array's results go to the header
rebuild, whose SRAM stands in the east bank, and lane 0 is the farthest
lane from it on both outlines.

The worst hold path is a port path, as on the block (fe_q[4] there), at
the input port's capture register in the south-west channel.

6 Sign-off Runs
===============

The whole sign-off runs of the release are listed below. The layouts are
the same in every run (block final DEF b8101d0a..., derivative
f5a73546...).

========================== ========= ===================================== ==============================
Run                        Commit    Where                                 Verdict
========================== ========= ===================================== ==============================
Block, --release           8b5532b   A worktree of the project beside the  SIGNOFF PASS, 33 passed (lock,
                                     main tree, new build folder, the lock rebuilt 3/3, frozen 3/3,
                                     applying (make signoff_outline)       faults 7/7, record 19/19), own
                                                                           checks 0 of 7 failed, 3,561 s
Derivative, --record       b991129   Main tree                             31 passed; goals failed on die
                                                                           width and height, which named
                                                                           the 3.25 mm2 trial (fixed in
                                                                           9aae3ed); record written
Derivative, --release      9aae3ed   Main tree, the lock applying (make    SIGNOFF PASS, 33 passed (lock,
                                     signoff)                              rebuilt 3/3, frozen 1/1,
                                                                           faults 7/7, record 19/19,
                                                                           goals 11/11), own checks 0 of
                                                                           7 failed, 6,156 s
Block, --release           9aae3ed   Main tree (make signoff)              killed by the kernel for
                                                                           memory at 1,291 s, with eight
                                                                           sign-off runs on the machine
Block, --release           9aae3ed   Main tree (make signoff_outline,      stopped by a memory watchdog
                                     -j 6)                                 at 45 GB, with six runs
Block, --release           9aae3ed   Main tree, the lock applying (make    SIGNOFF PASS, 33 passed (lock,
                                     signoff_outline, -j 3)                rebuilt 3/3, frozen 3/3,
                                                                           faults 7/7, record 19/19,
                                                                           goals 12/12), own checks 0 of
                                                                           7 failed, 7,422 s
Clean clone, make signoff  9aae3ed   A clone without the lock, new build   block and derivative SIGNOFF
--release                            folder                                PASS (32 passed each), own
                                                                           checks 0 of 7 failed each;
                                                                           the ECO part stopped (below)
Clean clone, make          9aae3ed   The same clone                        26 checks of each ECO passed,
signoff_ecos                                                               none failed; the run ended
ECO_THREADS=3                                                              before gatesim and mutants
                                                                           did, with no verdict
Second clean clone, make   9aae3ed   A new clone on an empty build folder  0 of 3 parts failed in 8,504
signoff --release                    (four DEFs rebuilt as above)          s: block and derivative
THREADS=4 ECO_THREADS=3                                                    SIGNOFF PASS (32 passed
                                                                           each), own checks 0 of 7
                                                                           failed each; both ECOs
                                                                           SIGNOFF PASS (30 passed each)
========================== ========= ===================================== ==============================

In the clean clone, ``make signoff_inputs ecos`` and then ``make
signoff_inputs OUTLINE_SETTINGS=flow/outlines/compact.tcl`` made the
layouts from synthesis (block 252 s of stages, the ECOs 71 s, the
derivative 287 s, with views and netlists about 9 minutes in all): the
block's final DEF b8101d0a..., the derivative's f5a73546... and the ECOs'
71afb38b... and c1c39baf..., the same as the main tree's. ``make signoff
SIGNOFF_ARGS=--release THREADS=4 ECO_THREADS=1`` then found the layouts
up to date and ran the three parts side by side: the block in 6,369 s and
the derivative in 6,398 s, each SIGNOFF PASS with its seven own steps
passing, the whole target in 6,405 s. With ECO_THREADS=1 each ECO run
takes its checks one at a time; after 3,801 s with 10 of its checks
done it would have ended hours after the others, so it was stopped (the
target then reports its ECO part as failed, 1 of 3 parts), and ``make
signoff_ecos ECO_THREADS=3`` ran both ECO sign-offs again in the same
clone; it passed 26 checks of each ECO, none failing, and ended before
its gatesim and mutants checks did, so it gave no verdict.

The whole target was then run in a second clean clone of the release
commit, on an empty build folder: ``make signoff SIGNOFF_ARGS=--release
THREADS=4 ECO_THREADS=3``. It made the layouts from synthesis in 332 s
(block final DEF b8101d0a..., derivative f5a73546..., ECOs 71afb38b...
and c1c39baf..., as before) and ran the three parts side by side. The
block gave SIGNOFF PASS (32 passed: rebuilt, frozen, faults 7/7, record
19/19, goals 12/12; the lock and levels not applicable) with its seven
own steps passing in 7,580 s; the derivative SIGNOFF PASS (32 passed,
goals 11/11) with its own steps passing in 7,244 s; and each ECO SIGNOFF
PASS (30 passed: frozen 4/4 with 0 cells added or moved and 14
(lock_lost_status) and 45 (search_threshold_zero) nets rerouted, slack 78/78, gatesim 24/24, goals 14/14, record 19/19;
lock, rebuilt, levels and faults not applicable, as in release 1.3), the
ECO part in 8,168 s. The target reported 0 of 3 parts failed in 8,504
s. The two ECOs' DEFs, netlists and sign-off configurations are those
that signed off in release 1.3 (run record "Release 1.3", section 5).

The target's summary, from its log (the block's and the derivative's own
steps in their part logs: scan shift 24 passed, reset check 8 passed,
view check 16 passed, 0 failed each, and spare report PASS, for both):

.. code-block:: text

   signoff: layouts made in 332 s
   == block (build/signoff_block.log)
   SIGNOFF PASS facade_fsd: 32 passed; not applicable: lock, levels
   signoff block: 0 of 7 steps failed in 7580 s
   == compact (build/signoff_compact.log)
   SIGNOFF PASS facade_fsd_compact: 32 passed; not applicable: lock, levels
   signoff compact: 0 of 7 steps failed in 7244 s
   == ecos (build/signoff_ecos.log)
   SIGNOFF PASS facade_fsd: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS facade_fsd: 30 passed; not applicable: lock, rebuilt, levels, faults
   signoff ecos: 0 of 2 ECOs failed in 8168 s
   signoff: 0 of 3 parts failed in 8504 s

Memory. A sign-off run's main process holds 5.1 to 6.4 GB. With the main
tree's ``make signoff`` and the clean clone's side by side (eight runs),
the kernel killed the block's run in the main tree; with six, a watchdog
stopped the main tree's next block run when the machine reached 45 GB of
its 47 GB, before the kernel would pick a run of the clone. ``make
signoff`` alone runs four (design review R53); in the second clean
clone's run, five readings of the machine's used memory, taken
between 20 and 130 minutes in, gave 12 to 28 GB.

7 Weaknesses
============

The points below were found in this work and stay open; README section
4 lists them with the rest.

- The derivative's func_140 margin is +0.129 ns (the block's +0.304 ns).
  Its worst paths are of the same kinds as the block's (section 5).
- The tier band of compact_1 uses 99% of its usable Metal4 tracks at the
  band's south edge; the router kept no overflow and no marker, but a
  later change that adds north-south nets in the centre column has
  little room there.
- The derivative carries 1,122 hold cells (the block 915), 349 of them at
  scan data pins.
- The derivative's views agree with its block timing within 4.6 ps
  against the view check's tolerance of 5 ps.
- Power and IR at 140 MHz, the kit's extra DRC rules and any ECO were not
  run on the derivative.
- The floorplan check ran with the derived bounds on the frozen outline;
  for the other trials the bounds were applied by hand from the same
  formula. The congestion maps are estimates from the routing guides.
- The west corridor of trial_3p10_corridors cost placed timing through a
  buffer chain on scan_en along the blockage; the cause was not followed
  further, since the attempt was dropped.
