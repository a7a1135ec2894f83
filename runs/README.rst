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

==================== ======= ============ ======== ======== ======== ========= ===== ========= ===========
Run                  Commit  Stage        WNS (ns) TNS (ns) Hold WNS Overflow  DRC   Cells     Area (um2)
==================== ======= ============ ======== ======== ======== ========= ===== ========= ===========
lanes_16             838abce placement    +0.78    0.00     n/a      n/a       n/a   49,323    740,077
lanes_12             e79d8bc placement    +0.87    0.00     n/a      n/a       n/a   44,165    661,939
==================== ======= ============ ======== ======== ======== ========= ===== ========= ===========

Area is the synthesized cell area that sized the core at 53% utilization.
