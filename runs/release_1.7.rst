..  ==========================================================================
..  release_1.7.rst
..  Run record: release 1.7, PN595 look-back over the tap window
..  ==========================================================================

===============================
Run Record: Release 1.7
===============================

1 Reason
========

Release 1.6 still locked PN595 on a post-echo for good when the first
path fell between two sweeps and the sweeps after it held no path. The
look-back then reached ceil(64 / LANES) * LANES candidates ahead of the
chosen one (72 at 12 lanes), and the echo that the sweep grid reached
first could lie up to the tap window behind the first path. Every
descriptor then named the echo's header start: the body was stripped late
by the echo's lag, header samples of the next frame went out as body, and
the tail was subtracted at the wrong place. The inputs below had
SEARCH_THRESHOLD set as FACADE-FSD Interface, section 5 tells a user.

========================== =================================== ==========================
Input (12 lanes)           First path and sweeps               Release 1.6
========================== =================================== ==========================
Echo of gain 1.03 at lag   header 336, between the sweeps at   first descriptor on 450,
114, SEARCH_THRESHOLD      911 and 959; the sweeps at 959 and  114 samples late
2,160                      1,007 hold no path, the one at
                           1,055 chooses the echo at 450
Echo of gain 0.4 at lag    header 390, the sweep at 1,391      first descriptor on 790,
400                        chooses the echo at 790             400 samples late
========================== =================================== ==========================

The compact derivative had not been laid out on the 1.6 RTL, so it still
shipped release 1.5's layout, without the acquisition mends of release
1.6.

2 Change
========

The look-back reaches the whole tap window, and the PN595 lock moves one
frame on, in pass_control, the model and FACADE-FSD Specification,
sections 3.2, 3.4 and 6.

================== ============================================================
Unit               Change
================== ============================================================
pass_control       LOOK_BACK_REACH is L - 1 = 431, so the look-back runs
                   ceil(431 / LANES) sweeps (36 at 12 lanes, 18 at 24) from
                   c - R on, up to the first that finds a candidate at or
                   above SEARCH_THRESHOLD. look_back_offset is 9 bits wide.
                   search_base holds h once the look-back is done, and the
                   block locks at the strobe where sample_index - h = F,
                   with that sample as its header.
================== ============================================================

A look-back of 36 sweeps ends up to 2,381 samples after the chosen
candidate, so a lock at its end would start the passes up to 1,368
samples after h + C. The PN595 bound of specification 6 (passes done
before sample h leaves the history, 5,120 samples after it came) would no
longer hold for two passes at 12 lanes. The lock at h + F starts the
passes of the first header processed at its own h + C, as every PN595
lock did before, so the budgets of section 6 stand unchanged. The cost is
one frame of acquisition (4,375 samples, 0.58 ms): the header found is
not processed. The netlist has 7,793 registers, two more than release
1.6's.

The derivative's settings (``flow/outlines/compact.tcl``) take those of
the closest trial of release 1.6, compact_slots_sink_straps (section 4),
and the flow gains three settings that leave the block's final DEF as it
was: ``route_overflow_limit`` (0 for the block), a second pass of the ECO
stage (``10_2_eco``) and ``eco_setup_margin`` (0.0 for the block).

3 Tests
=======

The pn595 case gains three phases, each written from the specification's
rule by ``model/make_cases.py`` and checked there against its own
expectation: the lock sample and header, at least two descriptors, and
each on the first path's header start.

================ ======================= ========================== =============
Phase            Channel                 Search                     Lock and first
                                                                    descriptors
================ ======================= ========================== =============
strong_echo_595  gain 1.03 at lag 114,   the sweep at 1,055 chooses 4,711; 4,711
                 first path at 336       450, look-back sweep 27 of and 9,086
                                         36 finds 336
far_echo_595     gain 0.4 at lag 400,    the sweep at 1,391 chooses 4,765; 4,765
                 first path at 390       790, sweep 3 of 36 finds   and 9,140
                                         390
early_path_595   gain 0.6 at lag 66,     the sweep at 671 chooses   4,379; 4,379
                 first path at 4         70, sweep 31 (candidates   and 8,754
                                         -2 to 9) finds 4
================ ======================= ========================== =============

For the first two the generator checks that no sweep covers the first
path, and that it lies beyond the old reach of 72 candidates and within
the new one of 432. The other PN595 phases keep their checks, with every
lock one frame after the header found; the cases pn595, estimation and
unlocked were written again.

On the RTL of release 1.6 (pass_control and the package of commit
3a64e10, with these cases) the bench fails in the three cases with PN595
phases:

.. code-block:: text

   FAIL  bench        12 of 15 items passed
   fail run/test=pn595: ERROR cycle 77784: packet word 1 (type 4, payload 0): expected 00000000, got 00000006
   fail run/test=estimation: ERROR cycle 272143: body line 846 (sample event 22447): expected 0d62 0e5d, got 1069 f078
   fail run/test=unlocked: ERROR cycle 268309: body line 295 (sample event 22226): expected f08d 2a4d, got d460 f28e

The pn595 run stops at its tenth error in its first phase, so each new
phase was also run alone on both RTLs, as a case that was not committed.
On the old RTL the first descriptor named the echo, 0a0001c2 (450) for
strong_echo_595 and 0a000316 (790) for far_echo_595, and header 4 in
place of 4,379 for early_path_595; on the new RTL each passed. The bench
passes 15 of 15 on the new RTL, and the model tests pass 33 of 33.

The pass control unit testbench expects the PN595 lock at h + F and
injects its re-lock after a restart one frame later. On the old RTL its
eight PN595 runs fail ("ERROR PN595 lock on 1030 at sample 1871, expected
1030 at 5405"), and on the new RTL all 26 unit runs pass.

The mutant check's first draw on the new RTL left one survivor in the
changed lines: look_back_offset bit 5 stuck at 1 in look_back_skip,
which skips a whole sweep that starts below sample 0 in place of only its
candidates below 0. early_path_595, whose first path lies in such a
sweep, catches it; the draw then catches 28 of 30 and 19 of 20, and the
three survivors left are those listed in tb/README.rst, section 9.
Coverage is 99.50% of lines and 98.39% of branches. The bench's runs take
about 57 s in all, over sign-off's aim of 40 s, which slows gatesim and
the mutant check.

4 Layouts
=========

Both outlines were laid out from synthesis, at 4 threads. The block
(release_1.7, final DEF sha256 8b21df1f...) takes the flow of release
1.6 unchanged and meets func_140 with +0.318 ns of setup slack at the
slow corner in the router's timing.

The derivative (compact_3, final DEF sha256 33695e70...) was laid out
with the settings of compact_slots_sink_straps. The runs are listed
below, with the router's figures in func_140 at the slow corner.

=================================== ================================= ===================
Run                                 Idea                              Result
=================================== ================================= ===================
compact_3_gr (settings of           the closest trial of release 1.6  4 gcell edges over
compact_slots_sink_straps)                                            at the first route
compact_3_eco1 (the same, 4 edges   the router reports free tracks    0 markers; ECO
left to the detailed router)        at every edge                     leaves 2 setup ends,
                                                                      -0.045 ns
compact_3_eco2 (a second ECO pass)  one pass left two ends that one   +0.007 ns, 0 ends
                                    resize fixes
compact_3_aim005 (ECO aim +0.05 ns) the middle band's crossings gain  +0.056 ns, 0 ends,
                                    delay from global to detailed     0 markers; sign-off
                                    route                             +0.011 ns
compact_3 (ECO aim +0.10 ns)        sign-off's extraction puts 45 ps  +0.101 ns, 0 ends,
                                    more on the SRAM read paths than  0 markers; sign-off
                                    the router's                      +0.040 ns
=================================== ================================= ===================

The four edges lie one track over the adjusted capacity (capacity 19 to
25) at the south mouth of the centre column, in the gcell row at y = 468
um: three vertical ones at x = 864, 936 and 1,238 um, under the TopMetal1
straps at 865.6, 941.2 and 1,243.6 um, whose rail via stacks cut the
column's vertical tracks, and one horizontal at x = 1,310 um, y = 446 um.
Their nets are the lanes' accumulators and broadcast bits, where the lane
logic spills out of the tiers. The global router reports "0 edges short
of tracks", so the adjusted capacity alone is exceeded, and the detailed
route ends with 0 markers, 0 wiring faults and 0 antenna violations. The
derivative's settings therefore let global route leave four such edges
(``route_overflow_limit``), where the block allows none.

The two ends that the first ECO pass left run from
u_pass_control.u_peak_search.operand_second, which stands under the south
tier's west column beside the fixed operand, to product_a[32] north of
the middle band; an inv_1 drove 0.126 pF of wire across the band with a
slew of 0.79 ns. The second pass resized one cell and left none. With
the ECO's aim at +0.05 ns (``eco_setup_margin``) the first pass leaves six
ends and the second fixes them with two resizes.

Sign-off's timing of compact_3_aim005 gave +0.011 ns in func_140, on
u_history_1's read data to its capture registers, where the SRAM's data
output drives an inv_8 with 413 fF of wire and pins. Its extraction put
45 ps more on those paths than the router's. Probes of the aim at 0.10
and 0.15 ns gave +0.040 and +0.035 ns in sign-off's timing, the SRAM read
paths limiting both, so the derivative's ECO stages aim at +0.10 ns
(``eco_setup_margin`` in ``flow/outlines/compact.tcl``): compact_3, whose
final DEF is the one shipped.

5 Sign-off
==========

Both layouts had a whole release run of the sign-off command in the
project's tree with the lock applying, side by side, with the project's
seven own steps on each (``make signoff SIGNOFF_PARTS="block compact"
SIGNOFF_ARGS=--release THREADS=4``, from an empty build folder at commit
580445f). It rebuilt both final DEFs from synthesis to the same sha256,
8b21df1f... and 33695e70..., and ended in 5,496 s.

.. code-block:: text

   block    PASS  frozen       3 of 3 items passed, 139 s
   block    PASS  slack        78 of 78 items passed, 931 s
   block    PASS  gatesim      24 of 24 items passed, 4950 s
   block    PASS  mutants      2 of 2 items passed, 5143 s
   block    PASS  goals        12 of 12 items passed, 0 s
   block    PASS  faults       7 of 7 items passed, 102 s
   block    PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS facade_fsd: 33 passed; not applicable: levels
   signoff block: 0 of 7 steps failed in 5352 s
   compact  PASS  frozen       1 of 1 items passed, 122 s
   compact  PASS  slack        78 of 78 items passed, 606 s
   compact  PASS  gatesim      24 of 24 items passed, 4881 s
   compact  PASS  mutants      2 of 2 items passed, 5089 s
   compact  PASS  goals        11 of 11 items passed, 0 s
   compact  PASS  faults       7 of 7 items passed, 125 s
   compact  PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS facade_fsd_compact: 33 passed; not applicable: levels
   signoff compact: 0 of 7 steps failed in 5321 s
   signoff: 0 of 2 parts failed in 5496 s

The own steps passed on both: scan shift 24 of 24 (8 chains, the longest
975 flops), the four-state reset check 8 of 8, the post-route checks with
856 of 856 (block) and 900 of 900 (derivative, broadcast sources
included) scripted registers at their sites, the reset tree report (1,890
sinks each), the view check 16 of 16 (within 2.8 ps on the block and 4.1
ps on the derivative, slow corner, against 5 ps) and the spare report
(976 spare cells, every one tied and unloaded; reach 364 to 398 um on the
block, 294 to 328 um on the derivative). The mutant check leaves the
three survivors of tb/README.rst, section 9, on both. The rtl check rests
30 (block) and 28 (derivative) of 25,754 compare points on random cycles.

The clock check of the derivative passes with a register skew of 0.296
ns at the slow corner against its bound of 0.300 ns (block 0.175 ns), and
sign-off's clock skew is 0.363 ns (block 0.163 ns). Its reset tree's
synchronizer stages stand apart, stage_1 at (1069.20, 51.03) by the
rst_core_n pin and stage_2 at (658.80, 353.43) by the tree's root, where
the block's lie 19 um apart; the reset timing passes (recovery slack
4.069 ns in func_140, slow corner), and the distance is listed in the
README's open items.

Apart from the release run, the kit's extra DRC rules ran on each GDS
(``signoff run signoff/facade_fsd_drc_extra.toml --only drc`` and
``signoff/facade_fsd_compact_drc_extra.toml``), and power and IR at 140
MHz with the grade as the power mode (``signoff/facade_fsd_power_140.toml``
and ``signoff/facade_fsd_compact_power_140.toml``, ``--only power,ir``).

.. code-block:: text

   drc, extra rules, block:        PASS  drc  3 of 3 items passed, 3655 s
   drc, extra rules, derivative:   PASS  drc  3 of 3 items passed, 2992 s
   power 140 MHz, block:           33.13 mW on the run test=workload +period_ns=7.14, mode func_140
   ir 140 MHz, block:              0.0787 % VDD, 0.0988 % VSS (1.19 mV)
   power 140 MHz, derivative:      34.54 mW on the same run
   ir 140 MHz, derivative:         0.1062 % VDD, 0.1156 % VSS (1.39 mV)

The same release run was made again at commit 97f8072, after the
documents of release 1.7 were written, from an empty build folder on a
new checkout. It rebuilt both final DEFs from synthesis to the same
sha256 and passed as before, and the integration notes take their
figures from it.

.. code-block:: text

   SIGNOFF PASS facade_fsd: 33 passed; not applicable: levels
   signoff block: 0 of 7 steps failed in 5570 s
   SIGNOFF PASS facade_fsd_compact: 33 passed; not applicable: levels
   signoff compact: 0 of 7 steps failed in 5546 s
   signoff: 0 of 2 parts failed in 5584 s

Beside it, on the same layouts: the 140 MHz power and IR runs again
(33.134 and 34.539 mW, the figures above), ``flow/power_split.py`` on
the block's power folders of both operating points (SRAM accesses in
full 7.013 mW more at 115 MHz and 8.546 mW more at 140 MHz), the clock
check (``flow/clock_check.tcl``), ``make hold_cells`` (block 774, 204 at
scan data pins; derivative 986, 265), ``make crossings`` and ``make
spare_stages`` on both outlines. The spare report passed after every
stage on both. At the derivative's busiest tier row, y = 491.40 um,
``make crossings`` counts 988 Metal4 crossings against the 942 usable
tracks of specification 9.4 (105%), where compact_1 used 99%; the
detailed route has 0 markers there. Extra DRC was not run again.

6 Before and After
==================

Sign-off's figures are compared below, release_1.6 and compact_2 from
run records "Release 1.6" and "Release 1.5", release_1.7 and compact_3
from section 5.

=============================== ============ ============ ============ ============
Figure                          release_1.6  release_1.7  compact_2    compact_3
=============================== ============ ============ ============ ============
Setup slack, func (8.70 ns)     +1.942 ns    +1.953 ns    +1.689 ns    +1.600 ns
Setup slack, func_140 (7.14 ns) +0.382 ns    +0.393 ns    +0.129 ns    +0.040 ns
Hold slack, every mode          +0.121 ns    +0.128 ns    +0.133 ns    +0.117 ns
Power, workload, 115 MHz        27.27 mW     27.20 mW     28.54 mW     28.35 mW
Power, workload, 140 MHz        33.23 mW     33.13 mW     34.77 mW     34.54 mW
Static IR drop, 115 MHz         0.095%       0.081%       0.106%       0.095%
Registers (synthesis)           7,791        7,793        n/a          7,793
Placed standard cells           40,190       40,395       40,769       40,811
Cell area                       834,914 um2  835,631 um2  845,737 um2  840,907 um2
Wire length                     2,866,292 um 2,882,423 um n/a          3,309,371 um
Hold cells                      769          774          1,122        986
Clock skew (sign-off)           0.165 ns     0.163 ns     0.204 ns     0.363 ns
=============================== ============ ============ ============ ============

Compact_2's hold cells and clock skew are compact_1's, whose cells and
clock tree its metal-only ECO kept; its register count and wire length
were not recorded in run record "Release 1.5". The worst
paths of the new layouts in sign-off's timing are listed below.

============== ======================================================== ==========
Check          Path                                                     Slack
============== ======================================================== ==========
block, setup,  u_walsh_correlator.index[1] to                           +1.953 ns,
func and       u_walsh_correlator.accumulator[3][7][21]                 +0.393 ns
func_140, slow
block, hold,   g_lane[5] u_generator.state[1] to g_lane[6] rebuild_done +0.128 ns
fast
compact,       u_history_1.u_macro read data to                         +1.600 ns,
setup, func    u_history_1.read_data[7] (SRAM read)                     +0.040 ns
and func_140,
slow
compact, hold, u_status_packer.status_samples[2][22] to                 +0.117 ns
fast           u_status_packer.status_write[2]
============== ======================================================== ==========

7 Not Checked
=============

The four gcell edges that the derivative's global route leaves one
track over the adjusted capacity are accepted by the flow's overflow
limit of 4; they are judged by the detailed router's 0 markers and
sign-off's routing, drc and lvs checks alone, not by a global route with
no overflow. The derivative's func_140 margin (+0.040 ns) and its
register skew (0.296 of 0.300 ns) are thin. Density was not checked by
any DRC run, and power was taken at the typical corner alone, on a
simulation without cell delays. The bench's runs take about 57 s, over
sign-off's aim of 40 s. The pass control unit testbench runs at 16 and 24
lanes and the bench at 12, so the look-back at 20 lanes is covered by the
model tests alone. No metal-only ECO was run on release_1.7 or
compact_3.
