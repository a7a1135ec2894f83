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
From release 1.4 the same macro also comes in a compact outline of 2.80
mm2, with the same ports in the same order; a chip uses one outline or
the other, and section 14 gives the compact one.

Every figure in these notes is from release_1.7, the block's shipped
layout, built from commit 011687f on (final DEF sha256 8b21df1f...), and
from its whole release run of the sign-off command at commit 97f8072
(run record "Release 1.7", section 5), unless another run is named.
Section 14 gives the compact outline's figures, from its layout
compact_3 and the same run. Release_1.7 keeps the floorplan, clocking,
pins and 16 clusters of spare cells for metal-only ECOs (section 8) of
the earlier releases, laid out from synthesis on the RTL of release 1.7.
It operates at two points: 115 MHz (mode func, 8.70 ns), the
specification's, and the speed grade of 140 MHz (mode func_140, 7.14
ns), added in release 1.2 with the same port budgets in ns. Synthesis and
layout are timed at 7.14 ns, so the one layout closes both (run record
"The 140 MHz Speed Grade"). Figures at 140 MHz come from sign-off's power
check run with the grade as its power mode (``signoff run
signoff/facade_fsd_power_140.toml --only power,ir``) on the same layout.
Section 13 names the report behind each figure, and sections 15 and 16
what the last two releases changed.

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
Standard cells                       40,395 placed, fillers left out
Spare cells                          976 of the placed cells, 736 spares
                                     and 240 ties in 16 clusters (section 8)
Signal routing                       Metal1 to Metal5
Block grid                           Metal5 straps east-west, TopMetal1 straps
                                     north-south
Supply pins                          VDD and VSS, the TopMetal1 straps
Left to the chip                     TopMetal2 over the whole macro, and
                                     metal fill on every layer (section 10)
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
West    fe_strobe, fe_ctrl                2     in        Metal3   y = 531.30, 528.78
West    fe_i[11:0], fe_q[11:0]            24    in        Metal3   y = 517.86 to 540.54
East    eq_i[15:0], eq_q[15:0]            32    out       Metal3   y = 431.34 to 466.62
East    eq_strobe, eq_ctrl                2     out       Metal3   y = 474.18, 482.58
South   scan_in[7:0]                      8     in        Metal2   x = 804.96 to 811.68
South   scan_en                           1     in        Metal2   x = 1067.04
South   scan_out[7:0]                     8     out       Metal2   x = 1196.64 to 1208.16
South   clk_core                          1     in        Metal2   x = 1200.48
South   rst_core_n, test_mode             2     in        Metal2   x = 1215.84, 1217.76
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
Power, bench workload (1)           27.20 mW           33.13 mW
Power with SRAM accesses in full    34.21 mW           41.68 mW
Supply current at 1.2 V             22.7 mA            27.6 mA
Supply current, SRAMs in full       28.5 mA            34.7 mA
Workload input rate                 7.663 Msample/s    9.337 Msample/s
IR budget, each rail                3%, 36.0 mV        3%, 36.0 mV
Drop inside the macro, VSS          0.081%, 0.97 mV    0.099%, 1.19 mV
Drop inside the macro, VDD          0.065%, 0.78 mV    0.079%, 0.94 mV
Left to the chip above the pins     2.919%, 35.03 mV   2.901%, 34.81 mV
=================================== ================== ==================

(1) Sign-off's power on the locked workload at the typical corner
(1.20 V, 25 C). The workload strobes a sample every 15 cycles, so at 7.14
ns it runs at 9.34 Msample/s, 23.5% above the front end's 7.56: the 140
MHz column is an upper bound for the chip at 140 MHz. Scaled to 7.56
Msample/s, by keeping the clock network (11.07 mW) and the register clock
pins (10.13 mW) and leakage at their 140 MHz figures and scaling the rest
(11.93 mW of logic, register data, repair cells and SRAMs) by 7.56 /
9.34 = 0.810, it is about 30.9 mW (25.7 mA), and about 37.8 mW (31.5 mA)
with the SRAM accesses in full. The scaling keeps the gated part of the
clock network at its full figure, so the estimate is high.

The power figures book the SRAM accesses low (section 12). The power
split (``flow/power_split.py``) gives the accesses in full as 7.01 mW more
at 115 MHz and 8.55 mW more at 140 MHz, and the supply should be sized for
those figures. Spread over the 31 VDD straps, the supply current puts
about 0.73 mA on a TopMetal1 strap at 115 MHz and 1.12 mA at 140 MHz with
the accesses in full, against 33 mA allowed by its width. A chip grid
that feeds the straps only at their north and south ends adds about 1.3
mV along them at 115 MHz and about 2.0 mV at 140 MHz with the accesses in
full, scaled by the current from release 1.1's estimate of 1.3 mV at 22.4
mA. TopMetal2 straps across the macro remove that.

5 Clock
=======

clk_core enters at the middle of the south edge. Inside the macro it drives
one delay buffer beside the pin, a trunk up the centre column and the
register tree behind it, and four buffer chains to the SRAM clock pins. The
register tree holds the 1,025 clock gates and, behind 1,023 of them, a root
buffer of their own (a buffer on the gate's output net). The 80 spare
flops clock from its ungated part (section 8), so the register figures
below count 7,873 clock pins. Because the delay buffer stands beside the
pin, the clk_core pin loads the chip's tree with 0.0465 pF in the slow
Liberty view and 0.0513 pF in the fast one. The tree is the same at both
operating points. The chip's tree sees the insertion delays below, from
the clk_core pin, as measured by the router's clock check on extracted
wires. Arrivals are the midpoint of the early and late arrivals, so the
5% derate cancels.

=================================== ================== ==================
Figure                              Slow, 1.08 V 125 C Fast, 1.32 V -40 C
=================================== ================== ==================
Mean register arrival               1.742 ns           0.710 ns
Register arrival range              1.661 to 1.836 ns  0.669 to 0.745 ns
Register skew                       0.175 ns           0.076 ns
SRAM clock pin arrival              0.773 to 0.835 ns  0.334 to 0.358 ns
SRAM lead on the mean               0.907 to 0.969 ns  0.352 to 0.376 ns
Port registers from the mean        at most 0.065 ns   at most 0.025 ns
=================================== ================== ==================

The register skew is within the clock check's bound of 0.30 ns at both
corners, and the port registers stay within 0.07 ns of the mean. The SRAM
lead stays in the routed check's window of 0.75 to 1.05 ns at the slow
corner. At 140 MHz it gives the SRAM read paths their margin, +0.558 ns
at worst at the slow corner in sign-off's timing (u_history_3's read
data).

Sign-off measures the same tree with the clk_core driver and the derates in
place, and its figures differ from the router's. They are listed below; the
func and func_140 modes give the same arrivals.

=================================== ================== ==================
Sign-off figure                     Slow, 1.08 V 125 C Fast, 1.32 V -40 C
=================================== ================== ==================
Mean register clock arrival         1.772 ns           0.750 ns
Port registers from the mean        at most 0.071 ns   at most 0.028 ns
=================================== ================== ==================

Sign-off also reports a clock skew of 0.163 ns and a port skew of 0.086 ns.
The port skew is that of the capture mode, where every register counts as
a port register.

The chip should balance clk_core so that the mean register arrival inside
the macro lines up with the clock of the front end and equalizer registers
that talk to it. That means driving the clk_core pin 1.742 ns early at the
slow corner and 0.710 ns early at the fast corner, at either operating
point. The difference between the two corners, and any skew left in the
chip's tree, counts against the port budgets of section 6. The Liberty
views carry the tree as minimum and maximum clock tree paths on clk_core.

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
rst_core_n          all           Asynchronous, see section 9
=================== ============= ===================================================

Inside the macro this leaves 4.54 ns from an ``fe_*`` pin to its first
register and 4.94 ns from an ``eq_*`` register to its pin at 115 MHz, and
2.98 ns and 3.38 ns at 140 MHz. The budgets outside are the neighbours'
figures in ns at both points, so the chip's links keep their timing at
140 MHz. At 140 MHz the worst input path has +0.912 ns (fe_ctrl to a
clock gate's enable) and the worst output path +1.723 ns (eq_q[2]), at
the slow corner. The worst slacks of sign-off over every mode and corner
are listed below.

=================================== ================== ==================
Slack                               func, 8.70 ns      func_140, 7.14 ns
=================================== ================== ==================
Setup, slow corner                  +1.953 ns          +0.393 ns
Setup, fast corner                  +3.758 ns          +2.198 ns
Hold, slow corner                   +0.349 ns          +0.349 ns
Hold, fast corner                   +0.128 ns          +0.128 ns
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

Scan uses eight chains from scan_in[i] to scan_out[i] through all 7,793
registers. Chain 0 holds 975 flops and chains 1 to 7 hold 974 each, so a
full load takes 975 shift clocks. The 80 spare flops are left out of the
chains (section 8). All 1,025 clock gates, the 16 of the RTL and the
1,009 that synthesis infers, open while scan_en is 1. A chain never ends
on the first stage of the reset synchronizer. Each chain keeps the flops
of one clock domain together where they lie near one another, so 1,388
chain steps change domain against 4,760 by location alone. The SRAMs are not in the chains
and their BIST ports are tied inside the macro, so the chip has no test
access to the memories.

8 Spare Cells and Metal-only ECOs
=================================

From release 1.3 on, the macro carries spare cells, so that a logic fix
found after the base layers are fixed can be made in metal alone
(FACADE-FSD Specification, sections 9.12 and 11). The spares stand in 16
clusters, each six rows high and 41.3 um wide, placed and fixed right
after the lane slices. The clusters are listed below by their lower left
corner.

======== ================ ================= ======== ================ =================
Cluster  Region           Place (um)        Cluster  Region           Place (um)
======== ================ ================= ======== ================ =================
00       centre           982.08, 185.22    08       west, south      185.76, 366.66
01       centre           1378.08, 185.22   09       west, south      577.92, 366.66
02       centre           982.08, 555.66    10       west, north      185.76, 1111.32
03       centre           1378.08, 555.66   11       west, north      577.92, 1111.32
04       centre           982.08, 922.32    12       east, south      1782.24, 366.66
05       centre           1378.08, 922.32   13       east, south      2174.40, 366.66
06       centre           982.08, 1292.76   14       east, north      1782.24, 1111.32
07       centre           1378.08, 1292.76  15       east, north      2174.40, 1111.32
======== ================ ================= ======== ================ =================

Every cluster holds the same mix of 46 spares and 15 tie cells, given
below with the count in the macro. Every spare is at drive 1. Every placed
standard cell has a spare of each function within 500 um, and the largest
such distance is 398 um (or2).

======== ================== ======== ========
Function Cell               Cluster  Macro
======== ================== ======== ========
flop     sg13g2_sdfrbpq_1   5        80
mux2     sg13g2_mux2_1      5        80
xnor2    sg13g2_xnor2_1     4        64
xor2     sg13g2_xor2_1      3        48
a21oi    sg13g2_a21oi_1     4        64
o21ai    sg13g2_o21ai_1     4        64
and2     sg13g2_and2_1      3        48
or2      sg13g2_or2_1       2        32
nand2    sg13g2_nand2_1     6        96
nor2     sg13g2_nor2_1      4        64
inv      sg13g2_inv_1       6        96
tie      sg13g2_tielo       15       240
======== ================== ======== ========

The spares are ordinary cells of the layout. They are in the GDS, under
the LEF's obstruction like the rest of the macro, and in the netlist as
cells named spare_* (spare_14_flop_0 is flop 0 of cluster 14). Their
inputs are tied low through the cluster's own tie cells and their outputs
are unloaded, so they take no part in operation. The spare flops reset
to 0 and clock from the ungated clock net. They are sinks of the clock
and reset trees, so an ECO that takes a spare flop adds no load to
either tree. They are outside the scan chains with SCE tied low, so they
hold 0 in shift.

The spare flops are clocked every cycle, unlike most registers of the
macro, which sit behind clock gates, so the spares cost power. Sign-off's
figures of release_1.2, without spares, and release_1.3, the first layout
with them, are compared below. The clock network and the registers take
nearly all of the rise. On release_1.7 the power split books 0.75 mW at
115 MHz on the spare cells, nearly all at the flops' clock pins and on
the clock leaves that drive them.

=================================== ============ ============ ============
Figure                              release_1.2  release_1.3  Difference
=================================== ============ ============ ============
Clock network, 115 MHz              8.99 mW      9.57 mW      +0.58 mW
Registers, 115 MHz                  11.70 mW     12.30 mW     +0.60 mW
Total, 115 MHz                      26.83 mW     28.04 mW     +1.21 mW
Clock network, 140 MHz              10.95 mW     11.66 mW     +0.71 mW
Registers, 140 MHz                  14.26 mW     14.98 mW     +0.73 mW
Total, 140 MHz                      32.70 mW     34.16 mW     +1.47 mW
=================================== ============ ============ ============

A metal-only ECO changes the released RTL on the released layout. The
chip team asks for one with the change of behaviour, the release that it
applies to and, where one can be written, a case that shows it. The ECO
is then made and handed over in the steps below.

=========== ================================================================
Step        What is done
=========== ================================================================
Patch       The change is written as a patch of the release's RTL, model
            and bench, with a sign-off configuration of the ECO's own.
Mapping     The patched design is synthesized with the release's settings.
            The changed logic is found by function and mapped onto free
            spares within 500 um, or the step stops.
Layout      The spares and the changed pins are rewired on the released
            database, and only the nets whose pins changed are routed, on
            Metal2 to Metal5. No cell is added, removed, moved or resized.
Sign-off    A whole sign-off run of the ECO. Its frozen check holds the
            base layers (the same cells in the same places), pins, pin
            order and outline to the released final DEF, and its goals hold
            the cells added and moved at 0.
Hand-off    The views of the ECO's layout, as listed below.
=========== ================================================================

Only the masks of Metal1 to Metal5 and of Via1 to Via4 change. The base
layers, the TopMetal1 grid and the pins stay as released, so the chip's
floorplan, its routing to the pins and its supply connection need no
change. The views change as below.

======================== ===================================================
File                     After a metal-only ECO
======================== ===================================================
facade_fsd.gds           New, in the metal and via layers only
facade_fsd.v             New, with the spares that the ECO uses wired in
                         under their spare_* names
facade_fsd_slow.spef,    New
facade_fsd_fast.spef
facade_fsd_slow.lib,     Written again, and their arcs can move slightly
facade_fsd_fast.lib
facade_fsd.lef           Unchanged, with the same outline, pins and
                         obstructions
SDC views                Written again from the release's constraints
======================== ===================================================

The procedure can't carry a change of a reset, of an SRAM input or of the
port list, a register that moves to another clock gate, a register that
resets to 1, or a cone larger than the spares within reach. Such a change
takes a new layout. A register that an ECO puts on a spare flop is
outside scan, and is listed with that ECO.

Two qualifying ECOs were taken through the procedure on release_1.3 in
releases 1.3 and 1.4, and neither shipped: search_threshold_zero (a
SEARCH_THRESHOLD of 0 acts as 1; 19 gates, 2,252 um of new wire, 45 nets
changed) and lock_lost_status (a sticky loss-of-lock flag in bit 23 of
PASS_CYCLES; 5 gates and 1 flop, 472 um, 14 nets). Release 1.5 shipped
the first ECO of the macro, zero_thresholds, which contains the change of
search_threshold_zero, on both outlines. From release 1.6 the RTL holds
that change, and release_1.7 and compact_3 are new layouts, so their 736
spare gates and flops are all free.

9 Reset
=======

rst_core_n is asynchronous and active low. Its assertion resets the whole
block at once, and its release passes through a two-flop synchronizer. The
block leaves reset at the second rising edge of clk_core at which
rst_core_n is high, and accepts a word in the next cycle. Reset clears the
control state (FACADE-FSD Interface, section 7) but not the SRAMs, and
reads of history older than the reset return zero. The chip can drive
rst_core_n from any clock domain. Inside the macro its assertion reaches
the flops within 4.35 ns in func, 3.57 ns in func_140 and 20.0 ns in
capture and shift (set_max_delay from the pin). With test_mode at 1 the
synchronizer is bypassed, and rst_core_n reaches every register directly.

Where the macro can be reset while the equalizer runs, the chip must reset
the equalizer's link receiver with rst_core_n, or have it ignore the link
while rst_core_n is low and discard the packet that the reset cuts off. An
assertion clears the ``eq_*`` outputs without waiting for a clock edge, and
the rest of a packet in progress is never sent (FACADE-FSD Interface,
section 7).

10 Metal Fill
=============

Metal fill is left to the chip. The flow fills the empty sites of the rows
with filler cells (sg13g2_fill_1 to sg13g2_fill_8) and inserts no metal
fill on any layer. The chip must insert it on the merged layout, over the
macro as well, because the LEF obstructs every layer up to TopMetal1. The
density rules were not checked on the macro.

11 Hand-off Views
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
the block timing of the view check measured them. The reference register
is the one nearest the mean arrival, a register of the Walsh correlator
at the slow corner and one of the acquisition at the fast corner. The Liberty views time the ports against the clock and hold for
either period, and the arrivals are the same at both operating points.
Input delays add the late arrival for setup and the early one for hold,
and output delays subtract them.

======== ============= ============
Corner   Early (ns)    Late (ns)
======== ============= ============
Slow     1.6549        1.8291
Fast     0.6743        0.7453
======== ============= ============

Timed this way, the views give the block's port slack within 2.8 ps
at the slow corner (scan_out setup) and 1.2 ps at the fast corner for
every port group, against a tolerance of 5 ps (tests/view_check/run.sh, 16 of
16 comparisons passed, in func).

12 Known Weaknesses
===================

The points below are open, or covered only in part, in this release.

=================================== ==========================================
Point                               State
=================================== ==========================================
Early cyclic locks                  Not corrected. A lock ahead of the first
                                    path's header start is kept, because a
                                    smallest kept lag above 0 can also be an
                                    echo behind a weak first path. How far
                                    ahead it comes depends on the data's
                                    level (FACADE-FSD Specification,
                                    section 3.3).
Echoes at lags Nc - 64 to Nc - 1    Lags 191 to 254 in PN420 and 447 to 510
in PN420 and PN945                  in PN945. Kept as echoes while their
                                    estimate is below half the largest. A
                                    larger one at lag l is read as a
                                    pre-cursor, the frame is realigned and
                                    the bodies start Nc - l samples early.
                                    Such echoes are not supported (FACADE-FSD
                                    Specification, section 3.5).
Strong and far post-echoes in       Keep the lock late above the gain bound
PN420 and PN945                     of FACADE-FSD Specification, section
                                    3.5, or at a lag above 64. The bodies
                                    are then stripped late by the echo's
                                    lag.
Echoes above lag N - Nc in PN420    Seen in part. After P passes a share
and PN945                           ((l - N + Nc) / Nc)^P of such a tap is
                                    missing.
Extra DRC rules                     Not part of the release run. Run apart
                                    on release_1.7 and compact_3 with no
                                    marker, by the configurations
                                    facade_fsd_drc_extra.toml and
                                    facade_fsd_compact_drc_extra.toml in
                                    signoff/ (run record "Release 1.7",
                                    section 5).
Density                             Not checked by the DRC runs.
Static IR drop                      Measured from the TopMetal1 pins with
                                    ideal supplies. The chip's share above
                                    the pins is not included.
SRAM access power                   Booked low by sign-off, which takes
                                    A_MEN, A_WEN and A_REN as independent
                                    when it weights each access energy. The
                                    power figure is 7.0 mW under the access
                                    energy at 115 MHz, 34.21 mW in full
                                    against 27.20 mW, and 8.5 mW at 140 MHz,
                                    41.68 mW against 33.13 mW (run record
                                    "Power and Cell Baseline of Release
                                    1.0", section 2.1, for the method).
Power at 140 MHz                    On the locked workload, whose input rate
                                    at 7.14 ns (9.34 Msample/s) is 23.5%
                                    above the front end's: an upper bound.
                                    The estimate at 7.56 Msample/s is scaled
                                    by hand (section 4), not simulated.
RTL to netlist check                30 of 25,754 compare points (the
                                    acquisition's multiplier products) rest
                                    on 20,000 random cycles, not on a proof
                                    (28 on compact_3).
Equivalence                         Proved in two steps, RTL to synthesis and
                                    synthesis to the final netlist, not in
                                    one.
Timing model                        Clock-to-output arcs are at nominal
                                    delay, so the chip's timing must apply
                                    the 5% derate to them (section 11).
Tap half valid flag                 Never low when a taps packet reads it, so
                                    its mutant survives.
Metal-only ECOs                     Limited to changes that fit the spares
                                    within reach, and a register placed on a
                                    spare flop is outside scan (section 8).
Unit testbenches                    Run in CI, not in sign-off.
=================================== ==========================================

13 Sources of the Figures
=========================

The figures of these notes come from the release_1.7 build (built from
commit 011687f on, final DEF sha256 8b21df1f...) and its whole release
run at commit 97f8072, and section 14's from the compact_3 build in
build/compact and the same run, as listed below, unless a row names
another run. A later layout replaces them from the same sources.

=================================== ==================================================
Figures                             Source
=================================== ==================================================
Outline, core, margins              build/flow/logs/1_floorplan.log
Pins, positions, layers,            build/views/facade_fsd.lef,
obstructions, supply straps         views/facade_fsd_pins.def
Pin regions                         flow/floorplan.tcl of release 1.2
Placed cell count                   build/flow/final/facade_fsd.v,
                                    report.json (placed_cells)
Clock gates with a root buffer      build/flow/final/facade_fsd.v (a buffer on
                                    the gate's output net)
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
Setup and hold slack by corner      Sign-off's timing of each mode and
                                    corner (timing/MODE/CORNER/sta.tsv)
Power                               report.json (power_mw)
Power, IR at 140 MHz                report.json (power_mw, ir_drop_pct,
                                    ir_drop_mv, ir items) of ``signoff run
                                    signoff/facade_fsd_power_140.toml
                                    --only power,ir``
SRAM access power in full, power    flow/power_split.py on sign-off's power
by group, power of the spare flops  and activity folders of each of the two
                                    runs
Power cost of the spares            report.json (clock_power_mw,
                                    sequential_power_mw, power_mw) of the
                                    whole and 140 MHz runs of release_1.2
                                    and release_1.3
Static IR drop                      report.json (ir_drop_pct, ir_drop_mv) and the
                                    ir check's items
Scan chains, chain steps that       build/flow/scan_chains.txt,
change domain, spare flops outside  build/flow/logs/5_2_scan_stitch.log
the chains
Spare clusters, mix, reach          build/flow/spares.txt,
                                    build/flow/reports/spares.txt (``make
                                    spare_report``), build/flow/logs/
                                    4_1_spares.log
ECOs (NAME/OUTLINE of a folder      build/eco/NAME/OUTLINE/flow/cones.txt,
of eco/)                            flow/reports/eco_metal.txt,
                                    eco_layers.txt, spares.txt, and
                                    report.json of the ECO layout's
                                    sign-off run in
                                    build/eco/NAME/OUTLINE/signoff (frozen
                                    check, cells_added, cells_moved,
                                    nets_rerouted, slack)
Filler cells, no metal fill         flow/final.tcl, notes of the drc check
Compare points, extra DRC rules,    report.json, notes of the rtl and drc checks
density
Port budgets, modes, reset bounds   signoff/facade_fsd.limits.toml,
                                    signoff/facade_fsd_grade.limits.toml,
                                    constraints/
Worst input and output paths at     Sign-off's timing of func_140 at the slow
140 MHz                             corner (timing/func_140/slow_1p08V_125C/
                                    sta.tsv)
SRAM read margin at 140 MHz         Sign-off's timing of func_140 at the slow
                                    corner, paths from the SRAMs' A_DOUT
Derivative (section 14)             The same sources in build/compact and
                                    build/signoff/facade_fsd_compact, and
                                    signoff/facade_fsd_compact_power_140.toml
                                    for 140 MHz
=================================== ==================================================

14 Compact Derivative
=====================

From release 1.4 the macro also comes in a compact outline,
facade_fsd_compact: the same design, ports, port budgets, clocking, test
scheme, supply pins and layers on a die of 2116.80 x 1323.00 um (2.80
mm2, 77.7% of the block's), 8:5 with the long side east-west. The macro
keeps the RTL's name, facade_fsd, in both outlines, so a chip uses one
outline or the other, never both. Sections 1 to 13 describe the block;
this section gives what differs for the derivative, from its shipped
layout compact_3, laid out from synthesis on the RTL of release 1.7
(built from commit 011687f on, final DEF sha256 33695e70...), and from
its whole release run at commit 97f8072 (run record "Release 1.7"). The
derivation of the outline is in the specification, section 9.14.

.. image:: images/facade_fsd_compact.png
   :width: 600
   :alt: Layout of the compact derivative, compact_3

==================================== ==========================================
Item                                 Compact derivative
==================================== ==========================================
Outline                              2116.80 x 1323.00 um
Core                                 2096.64 x 1300.32 um, the same margins
                                     as the block's
Memories                             The same eight SRAMs in the same two
                                     banks, flush with the core's west and
                                     east edges
Standard cells                       40,811 placed, 976 of them spares and
                                     ties in 16 clusters
Signal routing, block grid, supply   As the block's (section 1): Metal1 to
pins                                 Metal5, Metal5 and TopMetal1 straps at
                                     the same pitches, VDD and VSS on the
                                     TopMetal1 straps; the TopMetal1
                                     straps start at an offset of 23.92
                                     um, off the middle SRAM pairs' inner
                                     corners, as the LEF gives them
==================================== ==========================================

Pins. The derivative has the block's 80 signal pins with the same layers,
rectangles, edges and order; only their positions differ, mapped by rank
along each edge into the derivative's regions (``flow/map_pins.py``).
Sign-off's frozen check holds the order to the block's pin file. The
groups are listed below; ``views/compact/facade_fsd_pins.def`` and the
LEF give every pin.

================== ========== ======== ======================================
Pins               Edge       Layer    Positions (um)
================== ========== ======== ======================================
fe_* (26)          west       Metal3   y = 321.30 to 343.98, the middle of the
                                       south-west channel
eq_* (34)          east       Metal3   y = 307.02 to 358.26, the middle of the
                                       south-east channel
clk_core           south      Metal2   x = 1058.40, the middle of the edge
scan_in (8),       south      Metal2   x = 804.96 to 1075.68, under the
scan_out (8),                          centre column
scan_en,
rst_core_n,
test_mode
================== ========== ======== ======================================

Operating points, power and IR. Both operating points of the block are
met, each with every timing check of its mode passing at every corner in
sign-off; the figures below are from the derivative's whole run and its
140 MHz power run.

=================================== ==================================
Figure                              Derivative (compact_3)
=================================== ==================================
Setup slack, func (8.70 ns)         +1.600 ns
Setup slack, func_140 (7.14 ns)     +0.040 ns
Hold slack, every mode              +0.117 ns
Power, workload, 115 MHz            28.35 mW
Power, workload, 140 MHz            34.54 mW
Static IR drop, 115 MHz             0.095% (1.14 mV)
Static IR drop, 140 MHz             0.116% (1.39 mV)
Clock latency, slow (sign-off)      1.966 ns
Clock skew (sign-off)               0.363 ns
Register skew, slow (clock check)   0.296 ns
SRAM clock lead, slow               0.905 to 0.957 ns
clk_core pin load, slow, fast view  0.0503, 0.0543 pF
=================================== ==================================

The block's figures are in sections 4 to 6. The 140 MHz grade keeps less
margin on the derivative than on the block, on the read data of
u_history_1 from its SRAM to the capture register. The 140 MHz power is
an upper bound, as the block's (section 4). The register skew is within
the clock check's bound of 0.30 ns with 4 ps to spare.

Clock and port timing. The port budgets of section 6 hold as they stand,
counted from the derivative's own clock arrival at its reference
register, whose arrivals from the clk_core driver's input are below (view
check of compact_3).

======== ============= ============
Corner   Early (ns)    Late (ns)
======== ============= ============
Slow     1.8297        2.0223
Fast     0.7353        0.8127
======== ============= ============

The derivative's views agree with its block timing within 4.1 ps at
the slow corner (fe setup) and 1.7 ps at the fast corner, against the
tolerance of 5 ps, 16 of 16 comparisons.

Views. ``make views OUTLINE_SETTINGS=flow/outlines/compact.tcl`` writes
the views of section 11 for the derivative under ``build/compact/views``,
and its committed LEF and Liberty are in ``views/compact``. The reset,
test and fill notes of sections 7, 9 and 10 hold unchanged; the spare
clusters stand on the same 2 x 4 and channel grid, each cell within 328
um of a spare of each function (or2).

15 Release 1.6
==============

Release 1.6 changes the acquisition so that the block keeps the first
path's header start after a lock that a post-echo within the gain bound
moved up to 64 samples late, after a threshold crossing early on the
metric's ramp, and after a PN595 lane search that reached a post-echo
first (FACADE-FSD Specification, sections 3.3 to 3.5), and holds in its
RTL the zero thresholds that release 1.5 carried as a metal-only ECO.
Releases 1.0 to 1.4 load a zero ACQ_THRESHOLD or SEARCH_THRESHOLD as
written, so a block of those releases fed zero samples locks on them.
Lock points move: a cyclic lock comes 65 samples after the largest
metric of its search, however long the search ran, and a PN595 lock up
to S + 1 search periods after the sweep that chose its candidate (S =
ceil(64 / LANES), six at 12 lanes). The rules for setting ACQ_THRESHOLD
and SEARCH_THRESHOLD are in FACADE-FSD Interface, section 5. The ports,
registers, packets and the output lag are unchanged.

The block shipped release_1.6, a new layout from synthesis (final DEF
sha256 af958a66...), so every mask changed. Its pins kept release 1.2's
layer, rectangle, edge and order, and its outline was the frozen one
(sign-off's frozen check), so the chip's floorplan and pin access
stayed; the LEF abstract differed from release 1.5's only in the pins'
antenna figures. The figures that moved are listed below, from sign-off's
whole runs of release_1.5 and release_1.6.

=================================== ================== ==================
Figure                              release_1.5        release_1.6
=================================== ================== ==================
Setup slack, func (8.70 ns)         +1.864 ns          +1.942 ns
Setup slack, func_140 (7.14 ns)     +0.304 ns          +0.382 ns
Hold slack, every mode              +0.090 ns          +0.121 ns
Power, workload, 115 MHz            28.04 mW           27.27 mW
Power, workload, 140 MHz            34.17 mW           33.23 mW
Static IR drop, 115 MHz             0.094%             0.095%
Static IR drop, 140 MHz             0.114%             0.116%
Clock latency, slow (sign-off)      1.997 ns           1.913 ns
Clock skew (sign-off)               0.201 ns           0.165 ns
clk_core pin load, slow, fast view  0.0474, 0.0520 pF  0.0468, 0.0515 pF
Placed standard cells               40,905             40,190
Hold cells                          915                769
Scan chain lengths                  978 (0 to 6), 977  974 (0 to 6), 973
Spares free (gates and flops)       687 of 736         736 of 736
=================================== ================== ==================

The reference register arrivals of the port budgets moved with the new
clock tree, by up to 0.094 ns at the slow corner.

Release 1.7 lays out both outlines again (section 16).

16 Release 1.7
==============

Release 1.7 makes the PN595 look-back reach the whole tap window, so the
block keeps the first path's header start for every PN595 channel whose
paths lie within it, with SEARCH_THRESHOLD set as FACADE-FSD Interface,
section 5 tells. A PN595 lock now comes at the strobe of h + F, one frame
(4,375 samples, 0.58 ms) after the header start found (FACADE-FSD
Specification, section 3.4). The ports, registers, packets and the
output lag are unchanged.

Both outlines ship new layouts from synthesis, built from commit 011687f
on, so every mask changes: release_1.7 (final DEF sha256 8b21df1f...)
and compact_3 (final DEF sha256 33695e70...). Pins, pin order and
outlines are those of the earlier releases (sign-off's frozen check). On
the derivative the TopMetal1 straps move off the middle pairs' inner
corners (offset 23.92 um), so its LEF's supply straps differ from
compact_1's. The block's figures that move are listed below, sign-off's
from the whole release runs of release_1.6 and release_1.7 (run records
"Release 1.6" and "Release 1.7"). Compact_3 replaces compact_2, the
layout of compact_1 with the metal-only ECO of release 1.5; section 14
gives its figures, and run record "Release 1.7", section 6 compares them
with compact_2's.

=================================== ============ ============
Figure                              release_1.6  release_1.7
=================================== ============ ============
Setup slack, func (8.70 ns)         +1.942 ns    +1.953 ns
Setup slack, func_140 (7.14 ns)     +0.382 ns    +0.393 ns
Hold slack, every mode              +0.121 ns    +0.128 ns
Power, workload, 115 MHz            27.27 mW     27.20 mW
Power, workload, 140 MHz            33.23 mW     33.13 mW
Static IR drop, 115 MHz             0.095%       0.081%
Static IR drop, 140 MHz             0.116%       0.099%
Clock latency, slow (sign-off)      1.913 ns     1.772 ns
Clock skew (sign-off)               0.165 ns     0.163 ns
clk_core pin load, slow, fast view  0.0468,      0.0465,
                                    0.0515 pF    0.0513 pF
Placed standard cells               40,190       40,395
Hold cells                          769          774
Scan chain lengths                  974 (0 to    975 (0),
                                    6), 973      974 (1 to 7)
=================================== ============ ============

The reference register arrivals of the port budgets move with the new
clock trees; section 11 gives release_1.7's and section 14 compact_3's.
