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
R14  medium   PN595: the lock point t+48 falls   The PN595 lock comes at the strobe Bench run pn595 (lock at 5,020 on
              up to 383 samples before h + C,    of its header start, so the passes header 5,020, passes at h + C).
              so the first passes would read     start at h + C (specification
                                                 3.4).
              samples not yet stored.
R15  medium   A header abandoned by a restart    The half and SEQUENCE come from    Bench run packets (restart just
              took a new half, so a quick relock the count of decisions, which an   after a decision, frame still
              overwrote the tail of the frame    abandoned header does not advance  sent in full).
              still being sent.                  (specification 7).
R16  low      TAP_THRESHOLD = 0 kept zero taps,  0 acts as 1 (specification 4.3).   Bench run packets (a frame with
              which the taps packet cannot find                                     TAP_THRESHOLD 0).
              by value, so it came out shorter
              than its header.
R17  medium   With multipath, the acquisition    A cyclic decision whose last pass  Bench run estimation, phases
              peak can land up to 9 samples      finds a lag l in Nc-16 to Nc-1     multipath_420, multipath_420_3,
              after the header start. The main   reads it as a path d = Nc-l ahead: multipath_945, multipath_595 and
              path then appears at a wrapped lag no descriptor, next header at      multipath_595_edge: lock, taps at
              near Nc and its rebuilt tail mis-  h+F-d (specification 3.5). The     lags 0 and d within 5%, every body
              strips the start of the body. The  PN595 search adds look-back        sample from h+N on. The RTL before
              PN595 search locks on a post-echo  sweeps over the 431 candidates     the fix fails the run at the first
              that is the larger candidate of    ahead of the chosen one and locks  of them. Model tests of the shift,
              its sweep, or the only one when    one frame after the earliest above the realigned frame and the look-
              the first path lies just ahead of  SEARCH_THRESHOLD (3.4). Fixed in   back. Layout_5.
              it.                                the model, and in the RTL at
                                                 c02c49d.
R18  low      A lost lock cannot put two modes   None needed: the mode change with  Bench runs packets (restart) and
              in the delay line, since the       frames in the delay line is        mode_change (lost lock).
              earliest relock comes after the    reached through a restart or a
              last body sample of the last kept  mode write.
              frame.
==== ======== ================================== ================================== ==================================


3 Second review of the plan
===========================

A second reading of the plan against the requirements gave the cases below.
Each was run on the design as it stood: R19, R21 and R22 failed and were
fixed at the cause, R20 held. R23 came from the fix of R21.

==== ======== ================================== ================================== ==================================
ID   Severity Failing case                       Fix                                Covered by
==== ======== ================================== ================================== ==================================
R19  high     PN595 passes after the first       The residual subtracts the         Model test of a lag-400 echo (77%
              subtracted only the header         previous pass's tail for positions tap error before, under 15% now).
              rebuild. An echo at lag 400 lies   N to N+L-2, read from the frame's  Bench run estimation, PN595 phases
              in samples 400 to 994, and the 400 own half of u_rebuild_1 after the  at 15 and 60 cycles a sample (124
              samples past the header stayed in  output path's reads (specification residual tail reads held for the
              the residual, so pass 2 added 0.67 4.2, 7).                           output path), bit-exact.
              of the tap again and 1.7 times the
              true tail was taken from the body.
R20  medium   If the working set were loaded     Already handled: while unlocked    Bench run unlocked, ACQ_THRESHOLD
              only at a header's load point, a   the working set follows the        and SEARCH_THRESHOLD phases: no
              threshold lowered while unlocked   shadows at every strobe            lock before the write, lock on the
              would never act, and a block that  (specification 3.2). The rule is   next header after it.
              cannot lock with its settings      now stated there.
              would stay unlocked.
R21  high     The cyclic modes correlated        The window is the last Nc samples  Model tests of echoes at lag 400
              samples Pre to Pre+Nc-1, which     of the header, full up to lag N-Nc (PN945) and 160 (PN420): error 37%
              hold an echo in full only up to    (165 and 434), and C(mode) is N-1. and 24% before, under 2% now after
              lag Pre (82 and 217). A PN945 echo Lags above N-Nc are still seen in  one pass. Bench run estimation,
              at lag 400 was 37% short after one part (specification 4.2).          PN945 and PN420 phases.
              pass, and the rest left a share of
              its tail in the body.
R22  medium   A restart, lost lock or mode       Only passes starting in a half and Bench runs packets (restart after
              change cleared both tap valid      reset clear its valid flag         a decision) and unlocked (mode
              flags, so a frame already queued   (specification 3.5, 7).            change at a decision), and the
              for the output sent a valid                                           testbench's taps packet check on
              descriptor and tail-subtracted                                        every run.
              body with an empty taps packet.
R23  medium   With C(mode) = N-1 the decision on The decision is taken at h+F+C-1   Bench run unlocked relocks on the
              a header fell on the metric peak   and the next passes start at h+F+C header right after the decision.
              of the next header. A block        (specification 3.2, 3.5).          With the decision at h+F+C the
              unlocked there could search only                                      model's case check fails (lock at
              from the next sample and locked                                       6,301, not 6,300).
              one sample late.
==== ======== ================================== ================================== ==================================

With C(mode) = N-1 a relock after a decision comes too late for frames of
two modes to share the descriptor queue, so the packets run now shows the
PN420 lock while the PN945 frame is still leaving the delay line (R18).
Echoes at lags above N-Nc in the cyclic modes (166 to 254 for PN420, 435 to
510 for PN945) are still seen in part, and after P passes a share of
((l - N + Nc) / Nc)^P of such a tap is missing. The header length sets that
bound.


4 Review of the R17 change
==========================

The R17 change was worked through in the reference model with concrete
cases before its RTL is written. The cases covered ordinary operation (one
path, a weaker post-echo and echoes near the top of the tap window in each
mode), relock and restart (restarts and mode changes at and after a
realigning decision, realignments in a row and with a kept frame queued,
and the PN595 look-back with restarts, threshold writes and candidates
below sample 0), and the schedule budget at 12, 16, 20 and 24 lanes. The
cases without an entry held, and the faults found are listed below.

==== ======== ================================== ================================== ==================================
ID   Severity Failing case                       Fix                                Covered by
==== ======== ================================== ================================== ==================================
R24  high     A false tap in the pre-cursor      The pre-cursor test reads a_P of   Model test
              range realigns a frame that was    the last pass at every lag, ahead  test_noise_tap_in_precursor_range_ignored
              locked on the first path, and the  of the lane limit, and takes a lag (the PN420 channel above) and
              block then tracks a header start   in Nc-16 to Nc-1 only if its       test_late_lock_realigned on phase
              up to 16 samples early until it    magnitude is at least              multipath_420_3, now at
              loses lock. PN420 with paths at    TAP_THRESHOLD and at least half    TAP_THRESHOLD 1,000. Bench run
              lags 0 and 220 (gain 0.4) and      the largest magnitude of the       estimation, phase multipath_420_3.
              TAP_THRESHOLD 500: lock on 100,    window (specification 3.5). Peak
              frame 4,300 keeps a tap of         search holds the running maximum
              magnitude 540 (3% of the main tap) and the 16 magnitudes of the
              at lag 249, d = 6, and every later range.
              frame is tracked at 8,494 + kF.
              Phase multipath_420_3 with
              TAP_THRESHOLD 1,000 is realigned
              by 13 on a false tap at lag 242
              and tracks 4,290.
R25  medium   Kept lags are taken in increasing  The rule of R24 reads a_P ahead of Model test
              order up to LANES, so lags below   the lane limit, so full lanes      test_precursor_behind_full_lanes.
              Nc-16 can fill the lanes and leave cannot hide the first path.        Bench run estimation, phases
              the first path out, and the late                                      multipath_420 and multipath_945,
              lock of R17 stays uncorrected. At                                     now at the reset TAP_THRESHOLD of
              TAP_THRESHOLD 256 (the reset                                          256, where the realigned frame
              value) phases multipath_420,                                          keeps 12 lags below the range.
              multipath_420_3 and multipath_945
              keep 12 lags below Nc-16 and every
              frame is kept 9, 3 and 6 samples
              late. multipath_420 still fails at
              1,000.
R26  medium   The pre-cursor range counts from h The rule of R24. The echo at lag   Model test
              and not from the first path, so an 240 is below half the first path,  test_early_lock_echo_not_precursor
              early lock moves an echo that      so the frame stays kept on 98 as   (lock 2 early, echo at lag 240).
              section 3.5 calls supported into   before the change.
              it. With an echo the acquisition
              lands early (specification 3.3
              gives how far). PN420 with paths
              at lags 0 and 238 (gain 0.4):
              lock on 98, the echo is kept at
              lag 240, d = 15, and the block
              tracks 17 samples ahead of the
              first path.
R27  low      Section 6 leaves out the start at  Section 6 gives each cyclic mode   Budget arithmetic in section 6, no
              the lock point, up to 65 samples   its start at h+C, after a          run. FIGURE pass_cycles of every
              after h + C. PN945 then has 4,110  realignment (15 later) and at the  bench run against the measured
              samples, or 61,650 cycles, and     lock point (65 later), bounds the  table.
              three passes at 16 lanes need      history by the first sample the
              61,885 with the 5% margin, so the  passes read (h+N-Nc), and quotes
              PMAX of 3 at 16 lanes breaks the   F-66 in the decision sentence.
              section's rule. 12, 20 and 24      PMAX stays 2, 3, 3 and 4 at 12,
              lanes fit. The decision sentence   16, 20 and 24 lanes. PN945 has
              quotes F - 16 samples where the    68,160 cycles at the lock point.
              first header after a lock has F -
              66, which still holds.
==== ======== ================================== ================================== ==================================

R24 to R26 have one cause. The pre-cursor test read the kept set after the
lane limit and took any kept lag in the range, whatever its size. The
comparison is made with the largest magnitude of the whole window rather
than a running maximum up to the lag under test. In model runs of 384
single-path locks 1 to 6 samples late (PN420 and PN945, TAP_THRESHOLD 256
to 2,500), a running maximum took a lag up to 15 below the first path for
the pre-cursor in 200 of them, and the whole-window maximum read every one
right.

5 Findings on the signed-off layout
===================================

A reading of the repository at layout_4 gave the findings below. Each was
closed on layout_5, which also carries the R17 change, and holds on the
release layout release_1.0 (run record "Release 1.0").

==== ======== ================================== ================================== ==================================
ID   Severity Failing case                       Fix                                Covered by
==== ======== ================================== ================================== ==================================
R28  medium   The detailed route and clock tree  The router's own commands are      ``make check_tool_layer`` in CI
              scripts called the router's own    called through procedures in       (0 uses in flow/, constraints/
              repair, wiring check and net layer ``tools/pnr_commands.tcl``, which  and tests/; fails on a planted
              commands, so the layout scripts    the flow sources through the tool  call). Run record "Post-Route
              did not run on OpenROAD alone.     layer's make include.              Repair as an ECO Stage": same DEF
                                                                                    before and after.
R29  medium   Post-route repair sat inside       Stage 10_1_eco (``make eco``)      Run record "Post-Route Repair as
              detailed routing, so no ECO script extracts the routed database at    an ECO Stage" (212 hold ends below
              existed and its changes were not   both corners, sizes and buffers    the margin repaired, 0 markers)
              reported.                          the violators, reroutes only the   and its second run on its own
                                                 touched nets and reports each      output (``eco: 0 changes``).
                                                 change.                            Layout_5.
R30  medium   The reset reached its 1,739 pins   Stage 5_4_reset_tree builds a      Run record "Planned Reset Tree";
              through up to 19 buffers built by  four-level tree from the           ``make reset_report`` on layout_5
              repair. The recovery path to the   synchronizer after placement       (recovery, removal and insertion
              packet decoder arrived at 7.19 ns  (specification 9.10).              at both corners).
              of 8.70.
R31  low      Specification section 9 stated the Section 9 derives channels, halos, Specification section 9.
              floorplan without deriving it, and pins, straps, clock and reset
              kept the planned 31,000 cells      trees, and gives the placed count
              against 46,900 placed.             with per-unit counts as the plan.
R32  low      The integration notes mixed        Every figure of the notes comes    Integration notes, last section
              layout_3 and layout_4 figures.     from layout_5, with its report.    (sources of the figures).
==== ======== ================================== ================================== ==================================

6 Release 1.1 power work
========================

Release 1.1 keeps the RTL of release 1.0. Synthesis turns register enables
into 1,015 further sg13g2_slgcp_1 gates (clockgate$_N) in front of 5,651
register bits, and the scan swap stage moves their SCE pins from a tie cell
to scan_en. The change was worked through on the synthesized and final
netlists of layout gate_roots, with four-state simulation of the final
netlist and timing of its DEF and parasitics at both corners. The release
layout release_1.1 has the same synthesized netlist and differs from
gate_roots in its clock tree alone, and the gate timing of R39 was taken
again on it. Rows with severity none are cases that held.

==== ======== ================================== ================================== ==================================
ID   Severity Failing case                       Fix                                Covered by
==== ======== ================================== ================================== ==================================
R33  none     Lane 3 tap registers. tap_i and    None needed.                       Enumeration of every GATE cone of
              tap_q sit behind clockgate$_790 to                                    the synthesized netlist against
              _795, whose GATE is                                                   the RTL condition (16,384 of
              broadcast_load alone. tap_delay                                       16,384 cases equal for
              sits behind _806 and _807, whose                                      clockgate$_806 and _807).
              GATE is broadcast_load or
              broadcast_rebuild and not
              rebuild_done and (tap_delay not 0
              or not rebuild_running), the
              RTL's load condition exactly.
R34  none     Output path entries. entry[0]      None needed.                       The same enumeration (16 of 16
              sits behind clockgate$_54 to _66                                      cases for each of the 26 gates).
              with GATE = pop or
              (descriptor_push and not
              entry_valid[0]), entry[1] behind
              _41 to _53 with GATE =
              descriptor_push.
R35  none     Configuration, restart and mode    None needed.                       Gate-level runs of the final
              change. The cfg_* gates                                               netlist with the testbench, bench
              (clockgate$_29 to _39) take load                                      runs mode_change, packets,
              through a 30-input cone and the                                       midpass_15 and reset: each passes
              shadow gates take shadow_write                                        bit-exact.
              through 62 inputs, too wide to
              enumerate, so the restart, mode
              change and mid-pass write paths
              were run on the final netlist.
R36  none     Reset. 1,365 registers with        None needed.                       Four-state reset check of the
              asynchronous reset sit behind                                         final netlist, 8 of 8. At 0.5 ns
              inferred gates. Their RESET_B                                         all 1,031 gate latches are
              comes from the reset tree and                                         unknown, at 4.3 ns (before the
              passes no gate, so they clear with                                    first rising edge) none. No reset
              the gate open or closed. No GATE                                      register is unknown in the first
              cone reads rst_core_n, test_mode,                                     5 cycles after either release.
              scan_en or the synchronizer.
R37  none     Shift. Every SCE of the 1,031      None needed.                       Netlist trace of every SCE. Scan
              gates reaches scan_en through                                         shift of the final netlist, 24 of
              buffers and an even number of                                         24. With only clockgate$_806's SCE
              inverters, and none is tied low.                                      tied low, chain 3 fails 3 of its
              5,651 of the 7,823 chain flops sit                                    checks, so the run does exercise
              behind inferred gates, and 458                                        the inferred gates.
              chain steps enter an inferred
              domain from another one.
R38  none     Capture. With scan_en 0 the gates  None needed.                       Capture-mode timing of the final
              follow their functional enables,                                      layout: SCE setup slack 25.106 ns
              as the enable multiplexers of                                         (slow), hold slack 0.307 ns
              release 1.0 did, so capture tests                                     (fast).
              the enable logic and a register
              whose enable is 0 holds its value.
R39  none     Gate enable timing. The gates take None needed.                       Timing of layout gate_roots at
              the clock at the leaf level, and a                                    both corners in func, capture and
              register behind two gates is                                          shift. Setup at GATE 1.078 ns slow
              clocked later. The tightest case                                      (clockgate$_192 from
              launches from acq_read_index[18]                                      u_acquisition.acq_read_index[18])
              at 1.969 ns against a gate clock                                      and 3.667 ns fast
              at 1.321 ns (slow corner).                                            (clockgate$_116), hold at GATE
                                                                                    0.528 ns slow (clockgate$_702) and
                                                                                    0.194 ns fast (clockgate$_698).
                                                                                    Shift hold 0.123 ns fast. On
                                                                                    release_1.1 in func: setup 1.078
                                                                                    ns slow and 3.502 ns fast, hold
                                                                                    0.564 ns slow and 0.192 ns fast,
                                                                                    over all 1,031 GATE pins.
R40  low      The scan swap stage joins an SCE   None in this release. The scan     Scan shift of the final netlist
              to scan_en only when a tie-low     shift run fails on a single gate   and its run with one SCE tied low
              cell drives it, and passes over    left low (R37), and the stage      (R37). The stage's log of layout
              any other driver (a buffered tie,  reports 1,015 gates joined, equal  gate_roots.
              a tie-high) without a message. Its to the inferred count.
              count is never compared with the
              number of inferred gates.
R41  low      Both equivalence claims hold with  None needed. The SCE wiring and    R37 and R39.
              scan_en at 0, and the synthesis    the timing that the enable reading
              claim also with test_mode at 0 and rely on are checked apart from
              clock gates read as enables. A     the equivalence runs.
              wrong SCE, or a GATE that misses
              its setup, would pass both.
==== ======== ================================== ================================== ==================================

The plan of the power work was read before any run, and gave the findings
below.

==== ======== ================================== ================================== ==================================
ID   Severity Failing case                       Fix                                Covered by
==== ======== ================================== ================================== ==================================
P1   medium   SRAM access energy sits on the     The power split puts the SRAMs'    Run record power_1, the split of
              macros' clock pin, so a split by   A_CLK internal power in the SRAM   the baseline.
              pin type books about a quarter of  group.
              the power as clock network.
P2   medium   The placement and clock tree       Each lever is judged on the final  Runs gating_1 and gate_roots.
              stages have no clock activity and  layout of a whole flow run, with
              miss the cells of the ECO stage.   sign-off power on that layout's
                                                 own workload simulation.
P3   medium   A surviving mutant of new RTL      No RTL change was made. The gates  Mutant figures of the release run.
              gating cannot be answered in a     come from synthesis, so the RTL,
              locked bench of twelve runs.       its mutants and its equivalence
                                                 reference are those of release
                                                 1.0.
P4   low      A bounded goal that is missed      power_mw and placed_cells are      The goal rule in the project's
              would fail the release run on a    goals, bounded once a layout met   configuration.
              job target that is no              them.
              specification limit.
==== ======== ================================== ================================== ==================================

7 Release 1.2 speed grade
=========================

Release 1.2 adds the timing mode func_140 (clk_core at 7.14 ns) and
closes it on the layout that still closes func at 8.70 ns, with the RTL,
bench and outline of release 1.1. The plan of the work was read once for
faults before any run (S1 to S4), and the runs found three more (R42 to
R44). The runs are those of run record "The 140 MHz Speed Grade".

==== ======== ================================== ================================== ==================================
ID   Severity Failing case                       Fix                                Covered by
==== ======== ================================== ================================== ==================================
S1   medium   The SRAM clock lead moves slack    The read class was closed by       Baseline_140: read -0.437 ns,
              between read and register-to-SRAM  synthesis and repair at 7.14 ns,   inputs +1.135 ns. Grade_3: read
              paths almost one for one, and the  which left each capture register   +0.456 ns, inputs +1.485 ns,
              routed window of 0.75 to 1.05 ns   on its A_DOUT pin; the lead stays  enables +1.617 ns, lead 0.830 to
              leaves it about 0.15 ns, so a read in the window.                     0.885 ns.
              path at -0.58 ns can't close by
              lead.
S2   medium   A new mode fails sign-off's        The reset's scheme names func and  Sign-off's crossings and
              crossings check where the reset's  func_140. The SDC stops on a mode  constrained checks in every mode
              scheme lists func alone, and an    it does not list, and its          of the record run. An SDC read in
              SDC case analysis without a        case-analysis switch has a default mode func_200 stops at the mode
              default times an unmapped mode     branch that stops too.             check; with the mode added to that
              with test_mode and scan_en free.                                      check and the period table alone,
                                                                                    it stops at the default branch
                                                                                    ("no test straps for mode
                                                                                    func_200").
S3   low      A_MEN and A_WEN have +0.32 to      The class script gives the         Grade_3: enables +1.617 ns, data
              +0.45 ns of setup and pass the     enables' worst slack apart from    and address +1.485 ns (setup,
              scan_en gating, so a sum on        the data, address and mask pins.   slow, func_140).
              A_ADDR's -0.73 ns overstates their
              margin by about 1 ns.
S4   low      At 7.14 ns the locked workload     The integration notes give the     Integration notes section 5.
              strobes at 9.34 Msample/s, 23.5%   figure as an upper bound, with a
              above the front end's 7.56, so     rate-scaled estimate beside it.
              power, current and IR at 140 MHz
              on it exceed what the chip draws.
R40  low      (Section 6.) The scan swap joined  Fixed: the stage stops on an SCE   The fault clock_gate_count_differs
              an SCE to scan_en only behind a    driver that is neither a tie-low   of the sign-off configuration
              tie-low cell and never compared    cell nor scan_en (through buffers  (count one higher: "FAIL 1015
              the count with synthesis.          and an even number of inverters),  inferred clock gates joined to
                                                 and on a joined count other than   scan_en, synthesis reports
                                                 the one in synthesis's log.        1016"). Grade_3: 16 gates on
                                                                                    scan_en, 1,015 of 1,015 joined.
R42  medium   Timing-driven placement buffers    The repair stage dissolves every   Sign-off's electrical check in
              the synthesized tie nets into      buffer and inverter tree on a      every mode: 76 pins over the
              trees, which hide their loads from constant net first, so that each   slew limit in grade_2, none in
              the tie repair. In grade_2 a buf_1 constant pin gets its own tie.     grade_3.
              drove eight unused RESET_B pins up
              to 1,000 um apart, 3.34 ns of slew
              against 2.51.
R43  low      The reset tree's root check took   Buffers whose output reaches only  Grade_2 and grade_3 build their
              a buffer that placement put on the SCD pins and scan outputs are no   reset tree; the root is the
              synchronizer's way to scan_out[3]  root.                              bypass mux in the reset report.
              for a second root, and stopped.
R44  low      The incremental global route after If it leaves an edge over the      Grade_2 and grade_3: the full
              the repairs left one gcell edge    adjusted capacity, every net is    route ends with no edge over, and
              over the adjusted capacity by one  routed again, with the old         detailed routing with 0 markers.
              track at the west bank's inner     markers cleared first.
              corner.
==== ======== ================================== ================================== ==================================

The scan chains of release 1.2 keep each clock domain's flops together
(run record "The 140 MHz Speed Grade", section 4); the shift behaviour is
unchanged, and the scan shift run of the final netlist passes 24 of 24.

8 Release 1.3 abstract, spares and ECO procedure
================================================

Release 1.3 fixes the pins to release 1.2's, adds spare cells and a
metal-only ECO procedure, with the RTL, bench, outline and both operating
points of release 1.2. The plan of the work was read once for faults
before any run (T1 to T5), and the work found three more (R45 to R47).
The runs are those of run record "Release 1.3".

==== ======== ================================== ================================== ==================================
ID   Severity Failing case                       Fix                                Covered by
==== ======== ================================== ================================== ==================================
T1   high     Spares tied before the repair      The constant-tree dissolving and   The spare report after every
              stage are destroyed by it: the     the tie joining skip the spare     stage of the first layout with
              constant-tree dissolving follows   prefix; spare gates, ties and tie  spares: 976 spare cells at every
              every tie net through inverters    nets are dont_touch, and the tie   stage, each at its place, tied
              and removes them, and the tie      repair keeps fixed ties.           and unloaded.
              repair and joining re-tie and
              merge the rest.
T2   high     Spare scan flops break scan: a     Spare flops stay out of the        Floorplan check: "every scan flop
              chained spare shifts its tied D,   chains, excluded by name in the    but the 80 spares in exactly one
              and an unchained one fails the     stitch and the check, with SCE     chain", "no spare flop in a
              check that every scan flop is in   tied low; their count is printed.  chain". Scan shift run of the
              a chain.                                                              final netlist.
T3   high     Sign-off runs of an ECO with their Each ECO has its own configuration Each ECO's whole run: frozen on
              own --out still judge the release  with [files] on its build and a    base_layers, pins, pin_order and
              layout when [files] names it, and  [frozen] table on base layers,     outline; no own compare.
              an own base-layer compare would    pins, pin order and outline.
              repeat the frozen check.
T4   medium   An ECO register can't join the     Spare flops are sinks of both      Reset tree of the first layout
              clock or reset tree: leaves hold 8 trees from the first layout, so    with spares: 1,849 sinks on 232
              sinks, the fanout limit, and a     their leaves are sized with them.  leaves; ECO lock_lost_status uses
              metal-only ECO may add no buffer.                                     a spare flop with no added load.
T5   medium   A netlist resynthesized from the   Only the changed cones are taken,  ECO cones self-test (29 cells and
              patched RTL shares register names  by function, and mapped onto the   21 rewrite forms against Liberty);
              but not gate or net names with     mix alone with a proved table;     each ECO's cones proved equal to
              the routed one, and draws on cells enables become MUX2 feedback; the  the patched netlist, and sign-off's
              that the spares don't hold.        mix's reset value is 0.            equiv and rtl checks of each ECO.
R45  medium   Synthesis rebuilds much of the     Changed logic is found by function Unchanged RTL gives 0 roots; a
              netlist for any RTL change: one    in a shared AND-inverter graph     one-constant change gives 1 root
              constant changed left 3,263 of     (simulation and SAT), not by the   among 18,991 compare points, none
              7,823 register cones different in  cells' structure.                  undecided.
              structure, so a structural compare
              can't find the changed cones.
R46  medium   A zero test of 16 bits maps onto   Gates whose function runs short    ECO search_threshold_zero: 5
              9 or2, and a cluster holds 2, so   within reach are rewritten in      rewrites, 19 spares, farthest 458
              the nearest free or2 was 511 um    other functions (De Morgan forms,  um; a wrong rewrite form is caught
              from the cone, over the reach.     inverter pairs), proved again.     by the proof.
R47  low      The pre-cursor test's ``>=`` to    Not carried as a metal-only ECO;   Its measured cones: 650 library
              ``>`` changes 16 comparisons of 18 a combinational ECO of the         cells on 5 registers (run record
              bits: 650 library cells of cones,  threshold test qualifies the       "Release 1.3").
              more than the whole pool.          procedure instead.
==== ======== ================================== ================================== ==================================

9 Release 1.4 compact derivative
================================

Release 1.4 adds the compact derivative, facade_fsd_compact: the same
design on a smaller 8:5 outline (specification 9.14), with the block's
release layout, pins and ECOs kept as released. The plan of the work was
read once for faults before any run (U1 to U7), and the work found six
more (R48 to R53). The runs are those of run record "Release 1.4".

==== ======== ================================== ================================== ==================================
ID   Severity Failing case                       Fix                                Covered by
==== ======== ================================== ================================== ==================================
U1   high     At 3.25 mm2 the derivative starts  53% sizes the block alone; the     The floorplan check of both
              at 57.9% against the floorplan     check reads each outline's bounds  outlines: the block at 52.14% and
              check's 54%, and the 65% final     from its settings, and the         57.99% (54%, 65%); compact_1 at
              bound fails at 3.10 mm2 (67.6%),   derivative's are derived from its  67.31% and 75.07% (68.15%,
              so a freeze by routing alone could row capacity. The freeze rule      75.98%). The derived bounds fail
              pick an outline that fails the     includes the check.                at 2.65 mm2.
              project's own check.
U2   high     No script places pins by region    flow/map_pins.py maps each pin by  Sign-off's frozen check with
              since release 1.3; the fixed       its rank along its edge into the   keep pin_order against
              file's positions fall off the      derivative's regions, keeping      views/facade_fsd_pins.def in the
              derivative's die or outside its    layer and spacing; the result is   derivative's whole runs, and
              channels, and a region placer      checked for order, spacing and     alone on the first derivative
              would choose its own order.        region.                            layout.
U3   high     A fallback that lets the block's   No fallback: what would change the The block's final DEF rebuilt to
              final DEF change would put both    block goes behind the derivative's sha256 b8101d0a... at every commit
              ECOs' frozen checks on a layout    settings, with the block's value   that touched a script or setting
              that is not release 1.3's.         as the default.                    it reads (run record "Release
                                                                                    1.4", section 2).
U4   medium   A freeze rule of placed func_140   Freeze at func_140 setup slack of  The trials table of specification
              timing within 5% of the period     at least 0 at global route; a      9.14; func_140 in the
              admits -0.357 ns against the       derivative that can't close it     derivative's whole runs.
              grade's margin of +0.304 ns, and a would be offered at 115 MHz alone.
              func_140 miss fails a release run.
U5   medium   One flow folder: with a variable   Per-outline flow, view and check   Both layouts and both sign-offs
              selecting the derivative, the ECO  folders (build/compact), shared    made side by side by make
              rules would map both ECOs onto it, synthesis with its stamp beside    signoff; the ECOs' frozen checks
              the synthesis stamp sits in the    the netlist, ECO rules on the      on the block's DEF.
              flow folder, and the checks and    block's layout by name, fault
              fault scripts name build/flow.     scripts that take the folder.
U6   medium   The outline lives in the           OUTLINE_SETTINGS names the         The derivative's die in its
              Makefile's defaults and the stages derivative's settings, sourced     whole runs (die width and height
              source flow/settings.tcl by path,  last by flow/settings.tcl and      goals) and the block's rebuilt
              so a derivative settings file      merged by every Python reader      DEF.
              would be ignored.                  (--settings given twice).
U7   medium   Past 3 GB a fault's copy gets      needs on every fault of both       The faults check of each
              built files over 1 MB only if the  configurations.                    configuration's whole runs, in a
              run reads them or the fault lists                                     tree that holds both layouts, the
              them, so three faults would crash                                     trials and the ECO builds.
              in a tree with two layouts.
R48  medium   The block's pins mapped at the     The derivative centres the fe_*    Trial trial_3p10_pins: no overflow
              same distance from the channel top and eq_* groups in their channels  where trial_3p10_adjust had one
              put fe_* and eq_* in the band      (pin_channel_anchor), order kept.  edge; the frozen check on pin
              under the middle pairs' pin edges,                                    order.
              where the SRAM escapes turn to the
              column: the last edge over
              capacity at 3.10 mm2.
R49  medium   The tree builder put clock gates   Sink clusters of at most 300 um in Clock check of compact_1: register
              of both west channels under one    the derivative                     skew 0.205 ns, within 0.30 ns
              leaf, 418 um apart across the      (clock_cluster_diameter).          (0.318 ns before).
              middle pair: register skew 0.318
              ns against the bound of 0.30 ns.
R50  medium   The reset tree report stopped on   A buffer that leads only to scan   Reset tree report of compact_1
              the derivative: the hold repair    data pins or to the next stage's   passes; the block's report is the
              put a buffer between the two       data pin is no part of the reset   same text as release 1.3's.
              synchronizer stages, read as a     path.
              second cell behind it.
R51  medium   The views folder stayed            Each outline's views go to its own The derivative's committed LEF
              build/views for every outline, so  build folder (build/compact/       (2116.8 x 1323 um) and Liberty
              the derivative's views overwrote   views); found before any view was  held by [[rebuilt]] in its whole
              the block's and would have been    committed.                         runs, and the block's by its own.
              committed as its own.
R52  low      Two makes stamping the shared      Each make writes its own temporary Trials run side by side after the
              synthesis side by side raced on    stamp file.                        change.
              one temporary file and stopped.
R53  low      make signoff runs four sign-off    The README gives the memory that   The clean clone's make signoff
              runs side by side, each holding    make signoff needs; a second one   ran alone beside one more run;
              5 to 6.4 GB; beside a second one   waits for the first.               a second clean clone's ran
              the kernel killed a run of the                                        alone, its four runs to SIGNOFF
              main tree.                                                            PASS, at 12 to 28 GB in five
                                                                                    readings (run record "Release
                                                                                    1.4", section 6).
==== ======== ================================== ================================== ==================================

10 Release 1.5 zero thresholds on both outlines
===============================================

Release 1.5 ships one functional change, a zero ACQ_THRESHOLD or
SEARCH_THRESHOLD acting as 1, as the metal-only ECO zero_thresholds of
both released layouts. The plan of the work was read once for faults
before any run (V1 to V5), and the work found three more (R54 to R56).
The runs are those of run record "Release 1.5".

==== ======== ================================== ================================== ==================================
ID   Severity Failing case                       Fix                                Covered by
==== ======== ================================== ================================== ==================================
V1   high     The bench has twelve runs at most  The two cases are phases of the    make eco_reason: the copy's
              (the design check) and all twelve  copy's unlocked case,              unlocked run fails in both silent
              case folders are locked, so new    silent_search and                  phases on the frozen RTL and
              cases can't be runs or folders of  silent_acquisition, as in release  passes on the patched RTL, the
              their own.                         1.3.                               other eleven runs unchanged.
V2   high     A fix in the main tree's RTL       The change is a patch in           Both bases rebuilt to b8101d0a...
              breaks the rule for an ECO and     eco/zero_thresholds on a copy;     and f5a73546... in the main tree
              moves both bases off their DEFs,   the main tree's RTL, model, bench, and in the release's clean clone.
              since both layouts, the cones'     cases and flow scripts stay as
              base and CI read the one shared    released.
              synthesis.
V3   high     The ECO rules took the block's     Each ECO has a configuration per   zero_thresholds on compact_1:
              layout, spares, settings and build outline and an optional base ECO;  cones on compact_1's spares with
              folder by name, so the             each layout takes its base's DEF,  the derivative's settings, its
              derivative's ECO would be mapped   database, spares and settings and  own folder, and the frozen check
              onto release_1.3 with the block's  has its own build folder.          from compact_1's DEF.
              route adjustments and overwrite
              the block's build.
V4   high     lock_lost_status on release_1.3    Its patch is stacked on            lock_lost_status on the block's
              would lack the threshold change or zero_thresholds' copy, every case  shipped layout: cones against the
              map it again, and its status flag  regenerated, its cones taken       fixed copy, 44 more spares busy,
              changes the silent phases' status  against the fixed synthesis and    the frozen check from the shipped
              words.                             the shipped layout.                DEF, its bench with the silent
                                                                                    phases' bit 23.
V5   medium   An outline that kept release       A fallback of pending rows and the Not needed: both outlines took the
              1.4's layout could not sign off    behaviour stated per outline.      change (R54).
              under a configuration of the fixed
              RTL, and one macro name with two
              register behaviours misleads a
              chip.
R54  high     The two zero tests need 22 OR2     Single-gate forms with two pins    The cones step of both outlines:
              where the two clusters in reach    joined: NOR2 as A21OI, NAND2 as    49 spares on the block (farthest
              hold 4; the first mapping stopped  O21AI, OR2 and AND2 as MUX2, each  489 um) and 52 on the derivative
              with the nearest free OR2 524 um   proved by the self-test and the    (370 um), each network proved
              from its gate on the block.        network proof.                     equal to the patched netlist.
R55  medium   After the ECO the free spares of   Listed for the next ECO; the spare The spare report of each shipped
              four functions (MUX2, AND2, OR2,   report gives the reach of the      layout: free reach up to 1,027 um
              NOR2) no longer reach every cell   spares left beside that of the     on the block and 975 um on the
              within 500 um, and INV too on the  whole pool, which stays the        derivative.
              derivative, where the cone took    layout's check.
              every inverter of two clusters.
R56  low      Ties whose loads the ECO moved off A spare's output counts as busy    The cones step of lock_lost_status
              count as free spares in the next   only on a net with other pins; a   reads 692 free cells, 687 gates
              ECO's pool.                        tie is never a gate of the mix, so and flops and 5 ties, and maps
                                                 no cone takes one.                 onto gates and a flop alone.
==== ======== ================================== ================================== ==================================
