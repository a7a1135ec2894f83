..  ==========================================================================
..  lanes.rst
..  Run record: choice of the lane count
..  ==========================================================================

========================================
Run Record: Lane Count from Cell Counts
========================================

1 Runs
======

The lane count LANES sets the number of passes and most of the area that
can move. The plan sets it to the value that brings the placed cell count
nearest 31,000. Runs lanes_16 and lanes_12 synthesized the full design and
placed it through detailed placement, with scan flops and the scripted lane
slices, at 8.70 ns.

The counts of the two runs are given below.

========= ============ ============== ============ =========== ==========
LANES     Synthesized  Registers      Placed       Die (um)    WNS (ns)
========= ============ ============== ============ =========== ==========
16        43,977       8,353          49,323       2449.9 x    +0.78
                                                   1530.9
12        39,210       7,490          44,165       2401.4 x    +0.87
                                                   1500.7
========= ============ ============== ============ =========== ==========

Each lane costs about 1,190 synthesized cells and about 1,290 placed cells,
against the plan's estimate of 500. The other units are also above the
plan's estimates (acquisition about 4,600 cells against 3,500, history about
3,200 against 2,500, Walsh correlator and status packer about 2,500 each
against 3,000 and 1,000).

2 Decision
==========

Both counts lie above 31,000, and 12 lanes is the nearest, so LANES is set
to 12. Every mode then runs two passes (specification section 6). The
placed count of 44,165 is 42% above the planned size and within the
specification's ceiling of 62,000 cells. Repair added about 2,800 buffers
and 2,400 inverters, and 171 shared tie cells replaced 1,306 single-load
ties.

3 Not Tried
===========

Counts at 20 and 24 lanes were not run, since they can only be larger.
