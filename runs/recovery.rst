..  ==========================================================================
..  recovery.rst
..  Run record: power and area recovery for release 1.1
..  ==========================================================================

==========================================
Run Record: Power and Area Recovery at 1.1
==========================================

1 Cause
=======

The baseline of release_1.0 (run record "Power and Cell Baseline of Release
1.0") put 30.8 mW of the 40.08 mW into the clock: 20.2 mW in the clock pins
of the registers and 10.6 mW in the tree. Of the 7,823 registers, 5,789 load
through an enable, but only the 16 gates that the RTL instantiates stopped
their clock, so 5,182 registers that change in under 1% of cycles were
clocked in every cycle. Each enable also cost a multiplexer in front of
every bit, about 11,000 cells of the 41,304 synthesized.

Synthesis can turn an enable into a test clock gate (sg13g2_slgcp_1) and
drop the multiplexer, but it did so for 96 bits only, all in the input
port. A series of synthesis runs on the release 1.0 RTL found the cause.
Synthesis keeps the multiplexer of any enable that lies behind a clear which
is neither timed nor a recognized reset, and the reset bound (a max-delay
exception from rst_core_n, with no input delay) made every register's clear
such a pin. The input port's enables come from ports, which is why they
alone were gated.

============================================ ======= ========= ===========
Synthesis run                                Gates   Bits      Cells
============================================ ======= ========= ===========
Release 1.0 script, no gating                16      (RTL)     41,304
Gating on, the sign-off SDC                  16      96        41,153
Gating on, SDC without the reset exception   16      96        41,153
Gating on, rst_core_n and test_mode timed    1,015   5,653     30,759
The same, gates allowed 64 bits              795     5,669     30,750
============================================ ======= ========= ===========

Removing set_max_fanout, the case analysis, the derates or the clock
uncertainty changed nothing. The gates of the last two rows follow the
enables of the RTL, which cover 5 to 7 bits each on average, so larger
groups saved few gates and were not laid out.

2 Fix
=====

Synthesis now reads rst_core_n and test_mode with a plain input delay of
the period less the reset bound (4.35 ns in func), which gives the reset
the same budget and no exception. Layout and sign-off read the SDC as
before. The gates come out of synthesis with SCE tied low, and the scan
swap after the floorplan joins each one to scan_en, as the RTL's own gates
are. The RTL, its mutants and the bench are those of release 1.0. The
equivalence job of the RTL against the synthesized netlist reads each
inferred gate back as the enable of its registers, and the job of the
placed netlist against the synthesized one pairs registers one to one with
scan_en at 0. Both passed.

Two faults showed on the first layout and were fixed before its figures
were taken.

* The tree builder placed its root buffer in the middle of the die, and
  the clock port drove 720 um of wire (0.161 pF at the pin). The timing
  views lump that wire into the pin, and the view check failed every port
  group by 10 to 25 ps. A buffer now always stands beside the clock pin
  ahead of the tree, and the views agree within 2.6 ps.
* A hold buffer on the scan path out of the synchronizer's first stage
  looked like a second reset root to the reset tree report. Buffers that
  lead only to scan data pins are now skipped.

The floorplan check's utilization item took 53% +-1 as its target. With the
outline frozen, a smaller netlist lowers utilization (51.87% at the
floorplan), so the item now bounds it from above at 54%.

The next runs took the clock tree behind the gates. The tree builder gives
every clock net the main root's cell, so each of the 1,013 gates that drive
a few registers had a buf_16 behind it, which cost 2.6 mW. Gate_roots sized
those roots by their sink count after the tree was built (buf_2 up to 4
sinks, buf_4 up to 8). That took the tree out of balance. The routed skew
was 0.619 ns at the slow corner against the bound of 0.30 ns, the registers
behind both an RTL gate and an inferred gate came latest (peak search and
the status packer), and sign-off's clock slew reached 148 ps of its 150 ps
limit. Gate_roots was therefore dropped. Root_buf8 and root_buf4 give the
builder a buf_8 or a buf_4 as root cell on every net, so that it balances
the smaller roots itself. The buffer beside the clock pin drives the trunk.
Root_buf4 is kept.

3 Results
=========

Each run below is a whole flow run to the final layout, with sign-off's
power on that layout's own workload simulation (``signoff run --only
power,slack,clocks,electrical``). Cells are placed standard cells without
fill, counted from the final DEF, and skew is the routed register skew of
the floorplan check at the slow corner. Release_1.0 is the baseline.

============= ======= ======== ======== ======= ======= ======= ======= ===========
Run           Commit  Power    Clock    Setup   Hold    Skew    Placed  Cell area
                      (mW)     tree     (ns)    (ns)    (ns)    cells   (um2)
                               (mW)
============= ======= ======== ======== ======= ======= ======= ======= ===========
release_1.0   07e4f67 40.08    10.60    +1.007  +0.126  0.182   48,229  873,343
gating_1      b937ba6 28.31    10.63    +1.017  +0.112  0.192   38,985  851,451
gate_roots    7959681 26.63    8.96     +1.041  +0.118  0.619   39,608  825,485
root_buf8     c66312e 27.18    9.56     +1.094  +0.120  0.186   38,342  824,580
root_buf4     c66312e 26.90    9.28     +0.976  +0.131  0.199   39,285  823,128
============= ======= ======== ======== ======= ======= ======= ======= ===========

Root_buf8 ran on commit c66312e with the root cell set to buf_8. The
register clock pins fell from 20.18 mW to 7.85 mW. The tree kept its cost
in gating_1, because 1,015 gates each took a leaf buffer's place and a
buf_16 behind it. Root_buf4 takes 1.35 mW of that back and keeps the
skew of release_1.0.

Root_buf4 has 1,725 hold cells against 770 in release_1.0. Counted by the
pin that each chain ends on, 482 sit at SRAM data, mask and address pins
(422 in release_1.0), 908 at scan data pins (310) and 331 at other pins
(38), and 4 reach no pin. Scan chains are stitched by location without
regard to the gates, and 458 chain steps go from one clock domain into an
inferred gate's domain, where the capturing flop is clocked later than the
launching one. The SRAM pins hold 0.395 ns at the fast corner behind a
clock that leads the mean register arrival. The path below, from
gate_roots before the ECO stage (fast corner), shows such a pin whose
driver is an ungated register.

.. code-block:: text

   0.001    0.800 ^ u_tap_store.taps_write_mask[30]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
   0.158    0.957 ^ u_tap_store.taps_write_mask[30]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
   0.052    1.009 ^ hold12347/X (sg13g2_buf_1)
   0.042    1.052 ^ hold12369/X (sg13g2_buf_1)
   0.003    0.461 ^ u_taps.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
   0.395    0.906   library hold time
            0.146   slack (MET)

The hold cells cost under 0.1 mW and stay well inside the cell goal.

4 Levers Not Taken
==================

The levers below were judged against the baseline and left for a later
release. Each is an RTL change after the freeze, which needs a review of
its own cases first.

* SRAM read capture. The 432 capture registers of the eight SRAM wrappers
  load every cycle and cost about 1.2 mW. A gate whose enable
  is the read issued a cycle before would stop them.
* Repeated SRAM reads. Reads of a word already read (the rebuild word once
  for each position, acquisition words read at the strobe before) cost 0.8
  mW in sign-off's figure and 2.8 mW of access energy.
* Hold margin. The repair's hold margin of 0.10 ns was kept, since the cell
  goal is met with room and a smaller margin needs its correlation at both
  corners.
* Repair. The repair stages add 5,920 cells (5,537 of them rebuffer cells)
  and remove 1,429 on release_1.1, for 0.86 mW. The router's log does not
  say which limit each rebuffer cell was for, so a plan of sizing before
  buffering was not drawn up. The cell goal is met without it.
* Slack. Setup slack stays at +0.976 ns, against the +0.10 ns that the
  release may go down to. Spending it by downsizing would save part of the
  3.6 mW of synthesized, repair and port logic at most.
* Scan order. Chains that stay inside one gate's domain where they can
  would meet most shift hold by wire and save part of the 908 hold cells at
  scan data pins.

Sign-off books 7.0 mW less on the SRAMs than their accesses cost (run record
"Power and Cell Baseline of Release 1.0", section 2.1). Counted in full,
root_buf4 would be about 33.9 mW against 47.08 mW for release_1.0.

5 Changed Checks on Bad Inputs
==============================

Both changed checks were run once on a planted fault in a copy of
gating_1's build.

* Floorplan check with core_utilization set to 0.45 in a copy of the
  settings: ``FAIL  core utilization at floorplan 51.87 % (at most 46)``,
  exit 1.
* Reset tree report with the D pin of u_pass_control.capture_seen moved
  onto the hold buffer chain out of the synchronizer's first stage, so that
  the chain reaches a functional pin: ``reset_report: 2 cells behind the
  synchronizer, expected the bypass mux``, exit 1.

6 Not Checked
=============

Power at the slow and fast corners was not taken. Glitch power is left out,
since the workload simulation has no cell delays.
