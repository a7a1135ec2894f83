..  ==========================================================================
..  eco_1.rst
..  Run record: post-route repair as its own ECO stage
..  ==========================================================================

=================================================
Run Record: Post-Route Repair as an ECO Stage
=================================================

1 Change
========

Detailed routing used to end with the router's own repair on extracted
wires, which sized and buffered inside the stage and routed its changes
itself. That repair is now a scripted stage, 10_1_eco (``flow/eco.tcl``,
``make eco``), between 10_detail_route and 11_final. It reads the routed
database, extracts it with the kit's nominal rules scaled for each corner
(as the final stage does), lists the violators and repairs them with
OpenROAD's repair_design and repair_timing. New cells are legalized with
every other cell LOCKED, the wires of the touched nets are destroyed, and
the nets are routed again by an incremental global route and a detailed
route. Every change is written to ``build/flow/reports/eco.txt``.

A violator is an end with setup slack under the setup margin (0 ns) or
hold slack under the hold margin (0.10 ns), or a pin whose slew or load is
over 90% of its limit, since these are the targets of the repairs. Setup
repair is limited to sizing and buffering, and no repair moves a cell.

Before the stage was added, the router's own commands were moved behind
the tool layer. The flow then gave main's layout bit for bit at 4 threads,
as listed below.

==================================== ================== ==================
Figure                               main               tool layer
==================================== ================== ==================
Slow setup / hold WNS (router)       0.649 / 0.364 ns   0.649 / 0.364 ns
Fast setup / hold WNS (router)       3.147 / 0.127 ns   3.147 / 0.127 ns
Placed cells without fill            46,900             46,900
Route markers                        0                  0
SHA-256 of the final DEF             d8192acd93c9d3b8   d8192acd93c9d3b8
SHA-256 of 10_detail_route.odb       8f7694e04bb08252   8f7694e04bb08252
==================================== ================== ==================

``make check_tool_layer`` found 653 of the router's 3,299 commands missing
from OpenROAD. Before the change four of them were called in three layout
scripts. One was a proc of the repair script that had the name of a
router command and replaced it, so it was only renamed. Afterwards no file
of ``flow/``, ``constraints/`` or ``tests/`` names any of them. A copy of
the tree with one such call appended to ``flow/final.tcl`` made the check
fail with exit 1 and the file and line of the call.

2 Run
=====

``make gds THREADS=4`` ran the whole flow from the floorplan in 2 minutes
20 seconds. Detailed routing ended clean (0 markers, 0 wiring faults,
0 antenna violations), and the ECO stage took 20 to 28 s in two runs, of
which each extraction took 2 s and the incremental detailed route 2 s. Its
log ends as follows.

.. code-block:: text

   eco: 212 violators on 10_detail_route.odb
   eco: 675 changes
   eco: 95 sized, 580 added, 0 removed, 1197 nets rerouted, 128 other wires changed
   eco: 0 markers, 0 wiring faults, 0 antenna violations, 0 violators left

All 212 violators were fast-corner hold ends under the 0.10 ns margin. None
failed outright, the worst being u_rebuild_0.u_macro/A_BM[23] at
+0.033 ns. 207 were SRAM inputs (125 A_BM and 82 A_DIN pins, 108 of them
on u_taps, 98 on u_rebuild_0 and one on u_history_3) and 5 were SCD pins of
the scan chains. No end missed setup, and no pin came within 10% of its
slew or load limit, so repair_design did not run.

Hold repair added 580 cells (480 sg13g2_buf_1 and 100 delay cells) and
sized 95 existing buffers and delay cells, 91 of them from buffers to
delay cells. The
legalizer moved 57 of the sized cells. No cell was removed, and no FIRM or
FIXED cell moved. The figures of the stage are compared below, as written
in ``eco.txt``.

====== ======= ============ ============ ========== ========== ========== ==========
Corner Check   WNS before   WNS after    TNS before TNS after  Violators  Violators
                                                               before     after
====== ======= ============ ============ ========== ========== ========== ==========
slow   setup   0.650 ns     0.649 ns     0          0          0          0
slow   hold    0.195 ns     0.364 ns     0          0          0          0
fast   setup   3.147 ns     3.147 ns     0          0          0          0
fast   hold    0.033 ns     0.129 ns     0          0          212        0
====== ======= ============ ============ ========== ========== ========== ==========

The 1,197 rerouted nets are those whose pins changed and every net of a
resized cell. The router also gave local jogs to the wires of 128 other
nets, 10 of them clock leaf nets, to make room for the new cells. Setting
dont_touch on every other net did not change that count. With every other
wire set FIXED, or only the clock wires, the router found no access point
for 116 (or 10) pins of the new buffers and stopped, so the jogs are left
to the router and listed in the report.

A second run of the stage on its own output found no violator and printed
``eco: 0 changes`` in 15 s.

3 Results
=========

The final figures of the new flow are compared with those of main, whose
detailed routing still made the repair. Slack is the router's own on
extracted wires, and sign-off's figures come from the run of section 4.

=================================== ================== ==================
Figure                              main               ECO stage
=================================== ================== ==================
Slow setup WNS                      0.649 ns           0.649 ns
Slow hold WNS                       0.364 ns           0.364 ns
Fast setup WNS                      3.147 ns           3.147 ns
Fast hold WNS                       0.127 ns           0.129 ns
Route markers                       0                  0
Placed cells without fill           46,900             46,844
Hold buffers added after routing    636                580
Design area with macros             2,039,128 um2      2,039,399 um2
Sign-off setup slack                0.751 ns           0.751 ns
Sign-off hold slack                 0.136 ns           0.135 ns
=================================== ================== ==================

The ECO adds 56 fewer buffers than the router's repair did, and sizes more
of the existing hold buffers up to delay cells, which costs 271 um2 more
area.

4 Checks
========

``make check_route`` passed on the final layout, with every slice and
broadcast source register at its site (0 of 856 moved), the eight scan
chains stitched as listed and the clock checks as before (register skew
0.126 ns slow and 0.065 ns fast, SRAM clock lead 0.863 to 0.947 ns).

``signoff run signoff/facade_fsd.toml --only slack,electrical --out
build/signoff_eco -j 4`` passed in 3 minutes 49 seconds:

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 227 s
   PASS  slack        57 of 57 items passed, 228 s
   figures: period_ns=8.7 setup_slack_ns=0.75124 hold_slack_ns=0.13506

The other sign-off checks (routing, antenna, DRC, LVS, IR and the rest)
were not run on this layout, nor were the equivalence check, the scan
shift simulation and the reset check. The hold slack differs from the
0.136367 ns in ``runs/signoff.csv``, which was not rewritten.
