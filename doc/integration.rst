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

The physical figures are listed below.

==================================== ==========================================
Item                                 Value
==================================== ==========================================
Outline                              2401.44 x 1500.66 um (8:5, long side
                                     east-west)
Core                                 2381.28 x 1477.98 um, 10.08 um and
                                     11.34 um inside the outline
Memories                             Eight RM_IHPSG13_1P_512x64_c2_bm_bist,
                                     four against each of the west and east
                                     edges
Signal routing                       Metal1 to Metal5
Block grid                           Metal5 straps east-west, TopMetal1 straps
                                     north-south
Supply pins                          VDD and VSS, the TopMetal1 straps
Left to the chip                     TopMetal2, over the whole macro
==================================== ==========================================

2 Pins
======

Signal pins are on Metal2 (north and south edges) and Metal3 (east and west
edges). No signal pin is on the north edge. The pin groups are placed as
follows.

============================== ========== =====================================
Pins                           Edge       Position
============================== ========== =====================================
fe_strobe, fe_ctrl, fe_i, fe_q west       The south channel between the lower
                                          west SRAM pair
eq_strobe, eq_ctrl, eq_i, eq_q east       The south channel between the lower
                                          east SRAM pair
clk_core                       south      Middle of the edge
rst_core_n, test_mode,         south      Beside the clock
scan_en, scan_in, scan_out
============================== ========== =====================================

3 Timing
========

The macro is timed with the budgets below, at the slow corner (1.08 V,
125 C) with 5% OCV and at the fast corner (1.32 V, -40 C) for hold. All
port delays count from the mean clock arrival at the macro's registers, so
the chip must deliver ``fe_*`` inputs and take ``eq_*`` outputs against that arrival,
not against the clk_core pin.

=================== ====== ===================================================
Ports               Mode   Budget
=================== ====== ===================================================
``fe_*``            func   Input delay at most 3.9 ns of 8.70 ns
``eq_*``            func   Output delay at most 3.5 ns, 10 fF load
scan_in, scan_en    all    Input delay at most 25% of the period
scan_out            all    Output delay at most 25% of the period, 20 fF
rst_core_n          all    Asynchronous; released inside through a two-flop
                           synchronizer, bypassed when test_mode is 1
=================== ====== ===================================================

The clock tree inside the macro has a mean insertion delay of 1.68 ns at
the slow corner and 0.68 ns at the fast corner from the clk_core pin to the
registers, with a register skew of 0.19 ns and 0.07 ns. The SRAM clock pins
are clocked 0.89 to 0.98 ns ahead of the mean register arrival at the slow
corner, which pays the macros' input hold. These figures are from run
layout_3 (``runs/layout.rst``) and are carried in the Liberty views.

4 Hand-off Views
================

``make views`` writes the views below under ``build/views/`` from the final
database. Each Liberty view is written in a session with one corner loaded,
so the fast view keeps the fast clock-to-output.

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
facade_fsd.sdc           Constraints of the func mode
======================== ===============================================

5 Power
=======

The macro draws about 40 mW at 115 MHz on the workload run of the bench
(typical corner). Static IR drop inside the macro is measured from its
TopMetal1 pins. The specification allows 3% per rail for the macro, and
the chip's own grid drop above the pins adds to it, so the chip budget must
hold the drop down to those pins within its own share.

6 Test
======

Scan uses eight chains of 936 and 937 flops, scan_in[i] to scan_out[i],
shifted with test_mode and scan_en at 1 and a 40 ns clock. Every clock gate
opens while scan_en is 1, and every SRAM is disabled. A chain never ends on
the first stage of the reset synchronizer.
