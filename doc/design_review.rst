..  ==========================================================================
..  design_review.rst
..  Plan review findings and their coverage
..  ==========================================================================

===========================
FACADE-FSD Design Review
===========================

1 Findings
==========

The plan was reviewed by reading, against its own budgets and with worked
cases at limits, on errors and across mode changes, before any design work.
Each finding below gives the failing case, its severity, the fix now in the
specification and the bench run or layout run that covers it. Bench runs are
named by their plusargs (``+test=NAME``).

==== ======== ================================== ================================== ==================================
ID   Severity Failing case                       Fix                                Covered by
==== ======== ================================== ================================== ==================================
R1   high     PN420: frame h's tail is needed    u_rebuild_0 holds only the header  Bench runs pn420 (consecutive
              at strobes h+5,420 to h+5,674,     rebuild of the frame in process.   frames on different channels,
              but frame h+1's first pass         u_rebuild_1 holds tails in two     long tail) and mode_change
              rewrites a single rebuild store    halves by frame parity. A two-     (PN945 frames in the delay line,
              by about h+4,900, so every body    entry descriptor queue, not        then PN420), bit-exact at the
              starts with the wrong tail. PN945  flushed by lost lock or restart,   start of each body.
              at 24 lanes loses its last tail    feeds the output path.
              samples the same way. A mode
              change in the delay line is
              mis-stripped with one current
              mode.
R2   medium   Passes 2 and 3 correlate the       The feeder reads history and       Bench run pn945_clip (clipped
              header minus the rebuild. A 17-bit u_rebuild_0 in step and            header, first rebuild beyond full
              residual over 595 terms            broadcasts the residual saturated  scale), bit-exact with the model.
              (2,436,525) overflows the 22-bit   to 12 bits; the model does the
              accumulate into a false tap.       same (specification 4.2).
R3   medium   A rebuild with broadcast taps      Each lane loads one kept tap and   FIGURE pass_cycles in every run
              needs ceil((N+L)/LANES) sweeps     starts its own chip generator at   with passes, against the
              (2,640 cycles for PN595), which    the tap's lag; partial sums pass   specification's table (section 6).
              pushes three passes past the       lane to lane. The PN595 tap window
              PN595 and PN945 budgets.           is 432, so three passes fit at 16
                                                 lanes with 5% margin.
R4   low      The strobe rate at 15 cycles was   Corrected: 130.5 ns, 7.663         FIGURE input_msps of the workload
              given as 0.8% above nominal; it    Msample/s.                         run.
              is 1.4% above.
R5   medium   After a reset mid-stream, history  History counts samples since reset Bench run reset (reset mid-stream,
              and the previous-frame taps are    and returns zero for older slots.  a strobe in the first accepted
              not cleared; the PN945 detector    Acquisition and the PN595 search   cycle, bit-exact from release).
              reads pre-reset samples until      ignore unfilled windows. Tap       Four-state reset simulation with
              sample 728 and can lock on a       halves have valid flags in         no unknown control output.
              header from before reset; in a     flip-flops.
              four-state simulation the running
              sum stays X.
R6   medium   A packet that changes the pass     Shadow registers, loaded into the  Bench runs midpass_15 and
              count or threshold near the end    working set at the load point of   midpass_16 (writes mid-pass at
              of PN595 pass 1 lands in pass 1 at each header; restart at the next   both strobe spacings, one outcome).
              15-cycle strobes and in pass 2 at  strobe; end tests "at or above".
              15.2. Lowering the count to 1
              during pass 2 with an equality end
              test overruns into frame h+1.
R7   medium   scan_en was held constant in every In capture, test_mode is 1 by case Sign-off timing in the capture
              mode, and the scan-enable tree was analysis and scan_en is free with  mode.
              never timed.                       an input delay against the 40 ns
                                                 clock.
R8   medium   The SRAM needs about 1.0 ns of     The SRAM clock pins are clocked    Routed hold and setup at both
              input hold at the slow corner; a   about 0.9 ns ahead of the mean     corners, with the SRAM clock
              flop beside it with a balanced     register arrival at the slow       arrival and the hold-cell count in
              tree gives about 0.41 ns, so about corner as a tree target.           the layout run record.
              1,000 delay cells.
R9   medium   Tie cells for 1,144 constant SRAM  Ties shared at up to 8 loads;      Cell counts at synthesis and
              pins, clock leaf buffers and hold  LANES set from the first synthesis placement for each LANES setting,
              cells use all the margin, so a     and placement together.            in the run table.
              count from synthesis alone picks
              too few lanes.
R10  high     Two scan flops side by side per    Two tiers of at most 12 lane       The floorplan check in CI and the
              lane column need 806 um at 24      columns, serpentine chip chain and post-route slice check, at the
              lanes against a 690 um centre      drain, broadcast registers stacked chosen LANES.
              column.                            above the 22 accumulator rows.
R11  low      An output path that reads history  The output path fetches the sample Every bench run prints FIGURE
              at the strobe of k+5,000 meets the one strobe ahead and emits it at a output_lag_cycles; the goal holds
              7-cycle bound with no spare cycle. fixed delay of 4 cycles.           its maximum to 7.
==== ======== ================================== ================================== ==================================

2 Later findings
================

Findings made after the plan review, while the specification, model and
RTL were written, are listed below.

==== ======== ================================== ================================== ==================================
ID   Severity Failing case                       Fix                                Covered by
==== ======== ================================== ================================== ==================================
R12  medium   With a PN595 tap window of 440,    Tap window 432 (27 sweeps at 16    FIGURE pass_cycles of run pn595.
              three passes at 16 lanes take      lanes): 57,171 cycles, 60,030 with
              59,145 cycles, 62,102 with the 5%  margin, against 61,410.
              margin, against 61,290 available.
R13  medium   Decisions taken when the passes    Every decision is taken at a named Bench runs midpass_15 and
              end depend on the cycles between   sample strobe (specification 3.2), midpass_16 give one outcome at two
              strobes, so the model cannot       the header decision at h+F+C,      spacings.
              predict when the search restarts.  after the passes of every mode.
R14  medium   PN595: the lock point t+48 falls   Passes start at h + C or at the    Bench run pn595 (lock at 1,295,
              up to 383 samples before h + C,    lock point, whichever is later     passes at h + C).
              so the first passes would read     (specification 3.4).
              samples not yet stored.
R15  medium   A header abandoned by a restart    The half and SEQUENCE come from    Bench run packets (restart just
              took a new half, so a quick relock the count of decisions, which an   after a decision, frame still
              overwrote the tail of the frame    abandoned header does not advance  sent in full).
              still being sent.                  (specification 7).
R16  low      TAP_THRESHOLD = 0 kept zero taps,  0 acts as 1 (specification 4.3).   Bench run packets (a frame with
              which the taps packet cannot find                                     TAP_THRESHOLD 0).
              by value, so it came out shorter
              than its header.
R17  medium   With multipath, the acquisition    None yet. The cases use channels   Open. Not covered by a run; the
              peak can land up to 9 samples      whose lock lands on the header,    case generator stops on a lock
              after the header start. The main   and the case generator checks it.  away from the transmitted header.
              path then appears at a wrapped lag A fix would back h off by a few
              near Nc and its rebuilt tail       samples and widen the window.
              mis-strips the start of the body.
R18  low      A lost lock cannot put two modes   None needed: the mode change with  Bench runs packets (restart) and
              in the delay line, since the       frames in the delay line is        mode_change (lost lock).
              earliest relock comes after the    reached through a restart or a
              last body sample of the last kept  mode write.
              frame.
==== ======== ================================== ================================== ==================================
