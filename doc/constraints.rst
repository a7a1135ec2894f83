..  ==========================================================================
..  constraints.rst
..  Timing constraints of facade_fsd by mode and interface
..  ==========================================================================

==============================
FACADE-FSD Timing Constraints
==============================

1 Design
========

facade_fsd has one clock, clk_core, and is timed in four modes: func for
operation, func_140 for the 140 MHz speed grade of release 1.2, capture for
stuck-at capture from the tester, and shift for scan shift. One SDC entry
file serves all four. It reads the Tcl variable SIGNOFF_MODE, or the
environment variable of that name, then FLOW_MODE, which the make flow
sets to func_140 for synthesis and layout, and falls back to func. A mode
that the file does not list stops it, and so does a mode without a branch
in the case analysis of the test pins. The entry file sources the others
in the order below.

==================================== =========================================
File                                 Contents
==================================== =========================================
constraints/facade_fsd.sdc           Mode selection, drivers, loads, fanout
                                     limit, reference clock edge
constraints/clocks.sdc               clk_core, uncertainty, derates, case
                                     analysis of the test pins
constraints/ports_front_end.sdc      fe\_ input budgets
constraints/ports_equalizer.sdc      eq\_ output budgets
constraints/ports_test.sdc           Tester pin budgets and the reset bound
==================================== =========================================

Every load and driver is set before the first port delay. Once a port delay
has asked the timer for clock arrivals, the timer keeps its reduced net
models, and a later set_load would not reach them.

2 Clock
=======

clk_core runs at 115 MHz in operation (1/115 MHz = 8.696 ns, specified as
8.70 ns) and at 25 MHz from the tester (40 ns). The speed grade func_140
runs it at 7.14 ns and differs from func in the period alone; its limits
stand in ``signoff/facade_fsd_grade.limits.toml``, a target of release 1.2
beside the specification's locked limits. Uncertainty and on-chip
variation are the same in every mode. The values are listed below.

========== ========== ============== ============= =========================
Mode       Period     Setup          Hold          Derate, cells and nets
           (ns)       uncertainty    uncertainty
                      (ns)           (ns)
========== ========== ============== ============= =========================
func       8.70       0.26           0.05          0.95 early, 1.05 late
func_140   7.14       0.26           0.05          0.95 early, 1.05 late
capture    40.0       0.26           0.05          0.95 early, 1.05 late
shift      40.0       0.26           0.05          0.95 early, 1.05 late
========== ========== ============== ============= =========================

The clock is propagated once the clock tree exists (the Tcl variable
clock_tree_built is 1). The kit's SRAM views exist at the slow, typical and
fast corners, so no extra derate applies to the macros.

3 Modes
=======

The test pins are fixed by case analysis as follows.

========== ========== ========== ==============================================
Mode       test_mode  scan_en    Effect
========== ========== ========== ==============================================
func       0          0          Reset synchronizer in circuit, scan muxes on
                                 D, clock gate test enables low, SRAMs enabled
capture    1          free       Reset bypasses the synchronizer. scan_en has a
                                 tester budget, so its tree to every SE pin,
                                 clock gate SCE pin and SRAM A_MEN is timed
shift      1          1          Scan muxes on SCD, clock gates open, SRAM
                                 A_MEN held low
========== ========== ========== ==============================================

Neither pin keeps one value in every mode, so both settings of each are
timed somewhere. The kit's scan flops time D and SCD alike in every mode,
so hold repair in func also covers the paths along the scan chains.

4 Port budgets
==============

4.1 Reference edge
------------------

Every port delay counts from the mean clock arrival at the block's
registers. The sign-off procedure at_mean_arrival returns the clock alone
before the tree is built, and afterwards adds as reference pin the register
clock pin nearest the mean at every corner. Macro clock pins are not
counted, which matters here because the tree places the SRAM clock pins
about 0.9 ns ahead of the registers. The SDC
must therefore be read again after clock tree synthesis, with
clock_tree_built set to 1, before timing repair.

4.2 Front-end link
------------------

The front end sits across a channel on the west edge and takes 3.90 ns of
the functional period outside the block. The share inside is

    8.70 - 3.90 - 0.26 = 4.54 ns

from the pin to the setup of the first register in input_port, before
derates. In the test modes the outside share is kept as a fraction of the
period, 3.90 / 8.70 = 44.83 % (rounded up), which gives 17.932 ns of 40 ns.

4.3 Equalizer link
------------------

The equalizer abuts the east edge and takes 3.50 ns outside the block. The
eq\_ output registers therefore have

    8.70 - 3.50 - 0.26 = 4.94 ns

for clock to output and the wire to the pin. The test modes keep
3.50 / 8.70 = 40.23 % (rounded up), which is 16.092 ns of 40 ns.

4.4 Tester pins
---------------

scan_in, scan_out and scan_en have 25 % of the period outside the block in
every mode. That is 2.175 ns in func and 10.000 ns in capture and shift.
Inside, a scan input keeps 8.70 - 2.175 - 0.26 = 6.265 ns in func and
29.74 ns in the test modes.

4.5 Summary
-----------

The port delays of each mode are collected below. Every minimum delay is
0 ns, so the hold margin at the port registers comes from the block alone.

=============== ========= ============ ============ ============ ============
Ports           Direction func (ns)    func_140     capture (ns) shift (ns)
                                       (ns)
=============== ========= ============ ============ ============ ============
fe\_*           in        3.900        3.900        17.932       17.932
eq\_*           out       3.500        3.500        16.092       16.092
scan_in*        in        2.175        1.785        10.000       10.000
scan_en         in        2.175        1.785        10.000       10.000
scan_out*       out       2.175        1.785        10.000       10.000
=============== ========= ============ ============ ============ ============

The front-end and equalizer budgets of func_140 are the neighbours'
figures in ns, unchanged from func; the tester's share stays 25% of the
period and the reset bound half of it (3.57 ns).

5 Drivers and loads
===================

The outside of each port is modelled as follows.

=============== =============================== ==========
Ports           Driver or load                  Value
=============== =============================== ==========
clk_core        Driving cell                    sg13g2_buf_8
Other inputs    Driving cell                    sg13g2_buf_4
eq\_*           Load                            10 fF
scan_out*       Load                            20 fF
=============== =============================== ==========

The maximum fanout is 8 on every net, clock nets included, which is also
the Liberty default of the kit. Transition and capacitance limits are
Liberty's.

6 Reset
=======

rst_core_n is asynchronous and has no input delay. In func it reaches only
the two flops of reset_sync, and in capture and shift it reaches every
register through the test_mode bypass. Its assertion is bounded by
set_max_delay with -ignore_clock_latency at half the period of the mode
(4.35 ns in func, 3.57 ns in func_140, 20.0 ns in capture and shift),
and its hold and removal checks are cut. The synchronized reset out of reset_sync is an ordinary
clk_core path in func, with its recovery and removal checks in place.

Synthesis builds no reset net and reads the SDC with ``::synthesis_run``
set. rst_core_n and test_mode then take an input delay of the period less
the bound (4.35 ns in func) in place of the two exceptions, which gives the
reset the same budget. Synthesis keeps the enable multiplexer of any
register behind a clear that lies under an exception, so with the bound in
place it made almost no clock gates. Layout and sign-off read the SDC
without the variable.

7 Exceptions
============

The SDC holds only the exceptions below. There is no false path or
multicycle path between registers of clk_core, and no clock group.

=============================== ================ ==================================
Exception                       Modes            Reason
=============================== ================ ==================================
set_case_analysis 0 test_mode   func, func_140   Synchronizer in circuit
set_case_analysis 0 scan_en     func, func_140   Scan muxes and test enables off
set_case_analysis 1 test_mode   capture, shift   Reset bypass for the tester
set_case_analysis 1 scan_en     shift            Scan muxes on their scan inputs
set_max_delay from rst_core_n   all              Bound on an asynchronous input
set_false_path -hold rst_core_n all              Removal has no meaning for an
                                                 unclocked reset
=============================== ================ ==================================

8 Sign-off
==========

The sign-off configuration lists the four modes, func first, each with the
entry file alone, and the tool sets SIGNOFF_MODE for each session. Scan is declared as
inserted at layout, with scan_en and test_mode held at 0 when the final
netlist is compared with synthesis and the RTL. The reset crossing is of the
reset scheme in func and func_140, and of the scheme other in capture and shift, because
test_mode bypasses the synchronizer there. The sign-off checks sdc,
constrained and exceptions judge these files on every layout, and the early
run judges them on the placed database before routing.
