..  ==========================================================================
..  integration.rst
..  Notes for the chip floorplan and integration
..  ==========================================================================

==============================
FACADE-FSD Integration Notes
==============================

1 Macro
=======

facade_fsd is delivered as one hard macro with its own power grid. It sits
between the front end, across a channel on its west side, and the
equalizer, which abuts its east side. The outline is fixed at RTL freeze.

Every figure in these notes is from release_1.2, the release layout
(layout grade_3) built from commit b7b739d on (final DEF sha256
2b74ea75), and its whole sign-off run, unless another run is named.
Release_1.2 has the RTL of releases 1.0 and 1.1. It operates at two
points: 115 MHz (mode func, 8.70 ns), the specification's, and the speed
grade of 140 MHz (mode func_140, 7.14 ns), a target of release 1.2 with
the same port budgets in ns. Synthesis and layout are timed at 7.14 ns,
so the one layout closes both (run record "The 140 MHz Speed Grade").
Figures at 140 MHz come from sign-off's power check run with the grade
as its power mode (``signoff run signoff/facade_fsd_power_140.toml
--only power,ir``) on the same layout. Section 12 names the report behind
each figure.

The physical figures are listed below.

==================================== ==========================================
Item                                 Value
==================================== ==========================================
Outline                              2401.44 x 1500.66 um (8:5, long side
                                     east-west)
Core                                 2381.28 x 1477.98 um, 10.08 um (east and
                                     west) and 11.34 um (north and south)
                                     inside the outline
Memories                             Eight RM_IHPSG13_1P_512x64_c2_bm_bist,
                                     four against each of the west and east
                                     edges
Standard cells                       39,292 placed, fillers left out
Signal routing                       Metal1 to Metal5
Block grid                           Metal5 straps east-west, TopMetal1 straps
                                     north-south
Supply pins                          VDD and VSS, the TopMetal1 straps
Left to the chip                     TopMetal2 over the whole macro, and
                                     metal fill on every layer (section 9)
==================================== ==========================================

2 Pins
======

The LEF abstract (``build/views/facade_fsd.lef``) holds 80 signal pins and
the two supply pins. Signal pins on the west and east edges are Metal3
rectangles of 0.72 x 0.20 um, and those on the south edge Metal2
rectangles of 0.20 x 0.72 um, each touching the outline. No signal pin is
on the north edge. The pins are summarized by edge below, with their
positions along the edge measured from the south-west corner.

======= ================================= ===== ========= ======== =======================
Edge    Pins                              Count Direction Layer    Position (um)
======= ================================= ===== ========= ======== =======================
West    fe_strobe, fe_ctrl                2     in        Metal3   y = 519.54, 523.74
West    fe_i[11:0], fe_q[11:0]            24    in        Metal3   y = 520.38 to 540.54
East    eq_i[15:0], eq_q[15:0]            32    out       Metal3   y = 404.46 to 451.50
East    eq_strobe, eq_ctrl                2     out       Metal3   y = 422.94, 454.02
South   scan_en                           1     in        Metal2   x = 804.96
South   scan_in[7:0]                      8     in        Metal2   x = 805.92 to 812.64
South   scan_out[7:0]                     8     out       Metal2   x = 1197.60 to 1207.20
South   clk_core                          1     in        Metal2   x = 1200.48
South   rst_core_n, test_mode             2     in        Metal2   x = 1225.44, 1228.32
======= ================================= ===== ========= ======== =======================

The fe\_* and eq\_* pins are interleaved, and clk_core lies among the
scan_out pins. The pins are fixed from release 1.2 on: every later layout
places each signal pin with release 1.2's layer, rectangle, edge and order,
from ``views/facade_fsd_pins.def`` (that release's die, rows, SRAMs and
pins, written by ``flow/abstract_pins.py``), and its whole sign-off run
holds pins, pin order and outline to that file with the frozen check. The
TopMetal1 supply pins keep their rectangles too, since the power grid and
outline are unchanged. The chip's nets to the macro therefore need no new
routing from release to release. The regions that the pins were first
placed in are given below.

=================== ============================================================
Pins                Region
=================== ============================================================
fe\_*               West edge, y = 212.76 to 541.35 um (the south-west channel)
eq\_*               East edge, y = 212.76 to 541.35 um (the south-east channel)
clk_core            Middle of the south edge
Test pins, reset    South edge, x = 804.64 to 1596.80 um (the centre column)
=================== ============================================================

3 Keep-outs and Routing over the Macro
======================================

The LEF obstructs Metal1 to TopMetal1 over the whole outline, so the chip
can route over the macro on TopMetal2 only. Its TopMetal2 supply straps can
drop onto the macro's TopMetal1 straps with TopVia2 anywhere along them.
The macro's own cells keep 10.08 um (east and west) and 11.34 um (north and
south) inside the outline, so the chip can abut the macro on every side.

4 Power
=======

The supply pins are the TopMetal1 straps listed below. They run over the
full height of the macro (y = 0 to 1500.66 um).

====== ======== ========== ================================== =================
Pin    Straps   Width      Centres (um)                       Pitch, each net
====== ======== ========== ================================== =================
VSS    32       2.20 um    x = 23.68 + 75.60 k, k = 0 to 31   75.60 um
VDD    31       2.20 um    x = 61.48 + 75.60 k, k = 0 to 30   75.60 um
====== ======== ========== ================================== =================

The IR budget of 3% of the supply covers the drop from the chip's supply to
the macro's cells, and it is split as below at each operating point. The
macro's figure is sign-off's static drop from the TopMetal1 pins with ideal
supplies on them, at the power of the same column; VSS drops more than VDD
at both.

=================================== ================== ==================
Figure                              115 MHz (func)     140 MHz (func_140)
=================================== ================== ==================
Power, bench workload (1)           26.83 mW           32.70 mW
Power with SRAM accesses in full    33.85 mW           41.24 mW
Supply current at 1.2 V             22.4 mA            27.2 mA
Supply current, SRAMs in full       28.2 mA            34.4 mA
Workload input rate                 7.663 Msample/s    9.337 Msample/s
IR budget, each rail                3%, 36.0 mV        3%, 36.0 mV
Drop inside the macro, VSS          0.093%, 1.12 mV    0.114%, 1.36 mV
Drop inside the macro, VDD          0.083%, 1.00 mV    0.102%, 1.22 mV
Left to the chip above the pins     2.907%, 34.88 mV   2.886%, 34.64 mV
=================================== ================== ==================

(1) Sign-off's power on the locked workload at the typical corner
(1.20 V, 25 C). The workload strobes a sample every 15 cycles, so at 7.14
ns it runs at 9.34 Msample/s, 23.5% above the front end's 7.56: the 140
MHz column is an upper bound for the chip at 140 MHz. Scaled to 7.56
Msample/s, by keeping the clock network (10.96 mW) and the register clock
pins (9.57 mW) and leakage at their 140 MHz figures and scaling the rest
(12.16 mW of logic, register data, repair cells and SRAMs) by 7.56 /
9.34 = 0.810, it is about 30.4 mW (25.3 mA), and about 37.3 mW (31.1 mA)
with the SRAM accesses in full. The scaling keeps the gated part of the
clock network at its full figure, so the estimate is high.

The power figures book the SRAM accesses low (section 11): the power
split (``flow/power_split.py``) gives the accesses in full as 7.01 mW more
at 115 MHz and 8.55 mW more at 140 MHz, and the supply should be sized for
those figures. Spread over the 31 VDD straps, the supply current puts
about 0.72 mA on a TopMetal1 strap at 115 MHz and 1.11 mA at 140 MHz with
the accesses in full, against 33 mA allowed by its width. A chip grid
that feeds the straps only at their north and south ends adds about 1.3
mV along them at 115 MHz (the estimate of release 1.1 for the same
current), and about 2.0 mV at 140 MHz with the accesses in full, scaled by
the current. TopMetal2 straps across the macro remove that.

5 Clock
=======

clk_core enters at the middle of the south edge. Inside the macro it drives
one delay buffer beside the pin, a trunk up the centre column and the
register tree behind it, and four buffer chains to the SRAM clock pins. The
register tree holds the 1,031 clock gates and, behind 1,025 of them, a root
buffer of their own (a buffer on the gate's output net). Because the delay
buffer stands beside the pin, the clk_core pin loads the chip's tree with
0.0488 pF in the slow Liberty view and 0.0531 pF in the fast one. The tree
is the same at both operating points. The chip's tree sees the insertion delays
below, from the clk_core pin, as measured by the router's clock check on
extracted wires. Arrivals are the midpoint of the early and late arrivals,
so the 5% derate cancels.

=================================== ================== ==================
Figure                              Slow, 1.08 V 125 C Fast, 1.32 V -40 C
=================================== ================== ==================
Mean register arrival               1.946 ns           0.788 ns
Register arrival range              1.856 to 2.041 ns  0.741 to 0.823 ns
Register skew                       0.185 ns           0.082 ns
SRAM clock pin arrival              1.061 to 1.116 ns  0.458 to 0.480 ns
SRAM lead on the mean               0.830 to 0.885 ns  0.308 to 0.330 ns
Port registers from the mean        at most 0.065 ns   at most 0.029 ns
=================================== ================== ==================

The register skew is within the clock check's bound of 0.30 ns at both
corners, and the port registers stay within 0.07 ns of the mean. The SRAM
lead stays in the routed check's window of 0.75 to 1.05 ns at the slow
corner, as at 115 MHz in release 1.1; at 140 MHz it gives the SRAM read
paths their margin (+0.456 ns at worst, run record "The 140 MHz Speed
Grade", section 5).

Sign-off measures the same tree with the clk_core driver and the derates in
place, and its figures differ from the router's. They are listed below; the
func and func_140 modes give the same arrivals.

=================================== ================== ==================
Sign-off figure                     Slow, 1.08 V 125 C Fast, 1.32 V -40 C
=================================== ================== ==================
Mean register clock arrival         2.002 ns           0.852 ns
Port registers from the mean        at most 0.051 ns   at most 0.039 ns
=================================== ================== ==================

Sign-off also reports a clock skew of 0.183 ns and a port skew of 0.093 ns.
The port skew is that of the capture mode, where every register counts as
a port register.

The chip should balance clk_core so that the mean register arrival inside
the macro lines up with the clock of the front end and equalizer registers
that talk to it. That means driving the clk_core pin 1.946 ns early at the
slow corner and 0.788 ns early at the fast corner, at either operating
point. The difference between
the two corners, and any skew left in the chip's tree, counts against the
port budgets of section 6. The Liberty views carry the tree as minimum and
maximum clock tree paths on clk_core.

6 Port Timing
=============

Every port delay counts from the mean clock arrival at the macro's
registers, not from the clk_core pin. The chip must deliver ``fe_*`` inputs
and take ``eq_*`` outputs against that arrival. Setup is checked at the slow
corner (1.08 V, 125 C) and hold at both corners, with 5% on-chip variation
and uncertainties of 0.26 ns (setup) and 0.05 ns (hold). The budgets outside
the macro are listed below.

=================== ============= ===================================================
Ports               Mode          Budget outside the macro
=================== ============= ===================================================
``fe_*``            func,         Input delay at most 3.9 ns, of 8.70 ns or 7.14 ns,
                    func_140      at least 0
``eq_*``            func,         Output delay at most 3.5 ns, at least 0, 10 fF load
                    func_140
``fe_*``, ``eq_*``  capture,      44.83% and 40.23% of the 40 ns period
                    shift
scan_in, scan_en    all           Input delay at most 25% of the period
scan_out            all           Output delay at most 25% of the period, 20 fF
clk_core            all           Modelled as driven by an sg13g2_buf_8
Other inputs        all           Modelled as driven by an sg13g2_buf_4
rst_core_n          all           Asynchronous, see section 8
=================== ============= ===================================================

Inside the macro this leaves 4.54 ns from an ``fe_*`` pin to its first
register and 4.94 ns from an ``eq_*`` register to its pin at 115 MHz, and
2.98 ns and 3.38 ns at 140 MHz. The budgets outside are the neighbours'
figures in ns at both points, so the chip's links keep their timing at
140 MHz. At 140 MHz the worst input path has +0.420 ns (fe_strobe to a
clock gate's enable) and the worst output path +1.770 ns (eq_strobe), at
the slow corner. The worst slacks of sign-off over every mode and corner
are listed below.

=================================== ================== ==================
Slack                               func, 8.70 ns      func_140, 7.14 ns
=================================== ================== ==================
Setup, slow corner                  +1.787 ns          +0.227 ns
Setup, fast corner                  +3.567 ns          +2.007 ns
Hold, slow corner                   +0.413 ns          +0.413 ns
Hold, fast corner                   +0.111 ns          +0.111 ns
=================================== ================== ==================

7 Test
======

The macro has full scan and is timed in four modes, set by test_mode and
scan_en as below. The tester clock is 40 ns.

========== ========== ========== ==================================================
Mode       test_mode  scan_en    Behaviour
========== ========== ========== ==================================================
func       0          0          Operation at 8.70 ns
func_140   0          0          Operation at 7.14 ns, the speed grade
capture    1          free       Reset synchronizer bypassed, scan_en timed to
                                 every scan enable, clock gate and SRAM enable
shift      1          1          Scan flops on their scan inputs, clock gates
                                 open, every SRAM disabled
========== ========== ========== ==================================================

Scan uses eight chains from scan_in[i] to scan_out[i] through all 7,823
registers. Chains 0 to 6 hold 978 flops each and chain 7 holds 977, so a
full load takes 978 shift clocks. All 1,031 clock gates, the 16 of the RTL
and the 1,015 that synthesis infers, open while scan_en is 1. A chain never
ends on the first stage of the reset synchronizer. Each chain keeps the
flops of one clock domain together where they lie near one another, so
1,413 chain steps change domain against 4,797 by location alone. The
SRAMs are not in the
chains and their BIST ports are tied inside the macro, so the chip has no
test access to the memories.

8 Reset
=======

rst_core_n is asynchronous and active low. Its assertion resets the whole
block at once, and its release passes through a two-flop synchronizer. The
block leaves reset at the second rising edge of clk_core at which
rst_core_n is high, and accepts a word in the next cycle. Reset clears the
control state (FACADE-FSD Interface, section 7) but not the SRAMs, and
reads of history older than the reset return zero. The chip can drive
rst_core_n from any clock domain. Inside the macro its assertion reaches
the flops within 4.35 ns in func, 3.57 ns in func_140 and 20.0 ns in
capture and shift
(set_max_delay from the pin). With test_mode at 1 the synchronizer is
bypassed, and rst_core_n reaches every register directly.

9 Metal Fill
============

Metal fill is left to the chip. The flow fills the empty sites of the rows
with filler cells (sg13g2_fill_1 to sg13g2_fill_8) and inserts no metal
fill on any layer. The chip must insert it on the merged layout, over the
macro as well, because the LEF obstructs every layer up to TopMetal1. The
density rules were not checked on the macro.

10 Hand-off Views
=================

``make views`` writes the views below under ``build/views/`` from the final
database. Each Liberty view is written in a session with one corner loaded,
so the fast view keeps the fast clock-to-output. Its hold arcs are timed
with each gate input switching alone, as sign-off times the block.

======================== ===============================================
File                     Contents
======================== ===============================================
facade_fsd.gds           Layout, cells and SRAMs merged (build/flow/final)
facade_fsd.lef           Abstract: outline, pins, obstructions
facade_fsd_slow.lib      Timing model at 1.08 V, 125 C
facade_fsd_fast.lib      Timing model at 1.32 V, -40 C
facade_fsd.v             Scan-inserted netlist
facade_fsd_slow.spef     Parasitics, maximum RC
facade_fsd_fast.spef     Parasitics, minimum RC
facade_fsd_func.sdc      Constraints of the func mode
facade_fsd_func_140.sdc  Constraints of the func_140 mode (140 MHz)
facade_fsd_capture.sdc   Constraints of the capture mode
facade_fsd_shift.sdc     Constraints of the shift mode
======================== ===============================================

The setup and hold arcs of the Liberty views carry the 5% derates of
section 6. The clock-to-output arcs are at nominal delay, so the chip's
timing must apply 5% cell and net derates to them. The port budgets of
section 6 count from the clock arrival at a reference register inside the
macro, which is not part of the views. Its arrivals are given below from
the clock edge at the input of the sg13g2_buf_8 that drives clk_core, as
the block timing of the view check measured them on release_1.2. The
reference register is the one nearest the mean arrival, a register of the
rebuild store at the slow corner and one of pass control at the fast
corner. The Liberty views time the ports against the clock and hold for
either period; the arrivals are the same at both operating points. Input delays add the late arrival for setup and the early one for
hold, and output delays subtract them.

======== ============= ============
Corner   Early (ns)    Late (ns)
======== ============= ============
Slow     1.8483        2.0428
Fast     0.7481        0.8268
======== ============= ============

Timed this way, the views of release_1.2 give the block's port slack
within 4.5 ps at the slow corner and 3.1 ps at the fast corner for every
port group, against a tolerance of 5 ps (tests/view_check/run.sh, 16 of
16 comparisons passed, in func).

11 Known Weaknesses
===================

The points below are open, or covered only in part, in this release.

=================================== ==========================================
Point                               State
=================================== ==========================================
Early cyclic locks                  Not corrected. A lock ahead of the first
                                    path's header start is kept, because a
                                    smallest kept lag above 0 can also be an
                                    echo behind a weak first path.
Echoes at lags Nc - 16 to Nc - 1    Kept as echoes while their estimate is
in PN420 and PN945                  below half the largest. A larger one is
                                    read as a pre-cursor, the frame is
                                    realigned and the bodies start Nc - l
                                    samples early. Such echoes are not
                                    supported (FACADE-FSD Specification,
                                    section 3.5).
Echoes above lag N - Nc in PN420    Seen in part. After P passes a share
and PN945                           ((l - N + Nc) / Nc)^P of such a tap is
                                    missing.
Extra DRC rules                     Not part of the release run. Run apart
                                    on release_1.2 (862 rules, no marker) in
                                    a copy of the configuration with
                                    extra_rules = true.
Density                             Not checked by either DRC run.
Static IR drop                      Measured from the TopMetal1 pins with
                                    ideal supplies. The chip's share above
                                    the pins is not included.
SRAM access power                   Booked low by sign-off, which takes
                                    A_MEN, A_WEN and A_REN as independent
                                    when it weights each access energy. The
                                    power figure is 7.0 mW under the access
                                    energy at 115 MHz, 33.85 mW in full
                                    against 26.83 mW, and 8.5 mW at 140 MHz,
                                    41.24 mW against 32.70 mW (run record
                                    "Power and Cell Baseline of Release
                                    1.0", section 2.1, for the method).
Power at 140 MHz                    On the locked workload, whose input rate
                                    at 7.14 ns (9.34 Msample/s) is 23.5%
                                    above the front end's: an upper bound.
                                    The estimate at 7.56 Msample/s is scaled
                                    by hand (section 4), not simulated.
RTL to netlist check                On release_1.0, 27 of 25,844 compare
                                    points (acquisition multipliers) rest on
                                    64 random runs of 20,000 cycles, not on a
                                    proof.
Equivalence                         Proved in two steps, RTL to synthesis and
                                    synthesis to the final netlist, not in
                                    one.
Timing model                        Clock-to-output arcs are at nominal
                                    delay, so the chip's timing must apply
                                    the 5% derate to them (section 10).
Tap half valid flag                 Never low when a taps packet reads it, so
                                    its mutant survives.
Unit testbenches                    Run in CI, not in sign-off.
=================================== ==========================================

12 Sources of the Figures
=========================

The figures of these notes come from the release_1.2 build (layout
grade_3, built from commit b7b739d on, final DEF sha256 2b74ea75) and its
whole sign-off run, as listed below, unless a row names another run. A
later layout replaces them from the same sources.

=================================== ==================================================
Figures                             Source
=================================== ==================================================
Outline, core, margins              build/flow/logs/1_floorplan.log
Pins, positions, layers, regions,   build/views/facade_fsd.lef, build/flow/logs/
obstructions, supply straps         1_floorplan.log
Placed cell count                   build/flow/final/facade_fsd.v,
                                    report.json (placed_cells)
Clock arrivals, register skew, SRAM build/flow/reports/clock_check.txt,
lead, port registers                written again from the final database
Clock pin load                      views/facade_fsd_slow.lib,
                                    views/facade_fsd_fast.lib (pin
                                    clk_core)
Sign-off clock arrival, clock skew, build/signoff/facade_fsd/report.json
port skew                           (clock_latency_ns, clock_skew_ns,
                                    port_skew_ns, clocks check)
Reference arrival for the port      tests/view_check/block.tcl on the final
budgets                             DEF and SPEF of each corner
View agreement                      tests/view_check/run.sh on the final
                                    DEF, SPEF and the committed views
Setup and hold slack                report.json (setup_slack_ns, hold_slack_ns)
Power                               report.json (power_mw)
Power, IR at 140 MHz                report.json (power_mw, ir_drop_pct,
                                    ir_drop_mv, ir items) of ``signoff run
                                    signoff/facade_fsd_power_140.toml
                                    --only power,ir``
SRAM access power in full, power    flow/power_split.py on sign-off's power
by group                            and activity folders of each of the two
                                    runs
Static IR drop                      report.json (ir_drop_pct, ir_drop_mv) and the
                                    ir check's items
Scan chains                         build/flow/scan_chains.txt
Filler cells, no metal fill         flow/final.tcl, notes of the drc check
Compare points, extra DRC rules,    report.json, notes of the rtl and drc checks
density
Port budgets, modes, reset bounds   signoff/facade_fsd.limits.toml,
                                    signoff/facade_fsd_grade.limits.toml,
                                    constraints/
Worst input and output paths at     flow/path_classes.tcl on sign-off's
140 MHz, SRAM read margin           parasitics (run record "The 140 MHz
                                    Speed Grade")
=================================== ==================================================
