diff -ruN a/model/fsd_model.py b/model/fsd_model.py
--- a/model/fsd_model.py
+++ b/model/fsd_model.py
@@ -477,6 +477,7 @@
         self.completed = []
         self.locked = False
         self.lock_mode = 0
+        self.lock_lost = True
         self.frame = None
         self.search = None
         self.eligible_from = 0
@@ -605,6 +606,7 @@
             self.frame.outcome = "abandoned"
         self.locked = False
         self.lock_mode = 0
+        self.lock_lost = True
         self.frame = None
         self.search = None
         self.eligible_from = k + 1
@@ -629,6 +631,7 @@
         frame.outcome = "lost lock"
         self.locked = False
         self.lock_mode = 0
+        self.lock_lost = True
         self.frame = None
         self.eligible_from = k + 1
         return None
@@ -817,11 +820,16 @@
 
     def _status_packet(self, k, cycle):
         locked = 1 if self.locked else 0
+        lost = 1 if self.lock_lost else 0
+        self.lock_lost = not self.locked
+
+        # The pass length is left to the bench, which checks it against its
+        # budget, and bit 23 carries the lock loss
         words = [packet_header(EQ_STATUS, 4, 0),
                  (locked << 2) | self.lock_mode,
                  (self.truncated << 16) | (self.unknown << 8) | self.corrupt,
                  (k + 1) & 0xFFFFFF,
-                 0]
+                 lost << 23]
         self._send(k, cycle, words, "status")
 
     def _body_output(self, k, cycle, event_index):
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -1090,6 +1090,21 @@
                       "kept with taps at lags 0 and 5, frame %d lose lock, and the block "
                       "must lock on %d and keep it."
                       % (first, change, shift, change + mode.frame - shift, missing, relock))
+
+    # Status around the lost lock
+    lock = lock_point(part_i, part_q, PN420, acq_threshold)
+    lost = missing + mode.frame + mode.decision
+    kept = relock + mode.frame + mode.decision
+    stimulus.words(status_packet(), stimulus.after(lock))
+    stimulus.words(status_packet(), stimulus.after(lost - 2))
+    stimulus.words(status_packet(), stimulus.after(kept + 1))
+    case.notes.append("Status requests take effect at samples %d, %d and %d. All "
+                      "three find the block locked. The first and the last report "
+                      "the lock lost since the packet before, from reset and from "
+                      "the decision at sample %d, and the second reports it held."
+                      % (lock + 1, lost - 1, kept + 2, lost))
+    case.expect_lost = [(1, 1), (1, 0), (1, 1)]
+    case.checks.append("lock_lost")
     case.expect_locks = [(PN420, first), (PN420, relock)]
     case.expect_outcomes = [(change, "realigned"), (change + mode.frame - shift, "kept"),
                             (missing, "lost lock"), (relock, "kept")]
@@ -1293,6 +1308,11 @@
                                                      case.expect_lock_sample)]
         if [state for _, state in states] != [0, 1]:
             problems.append("status around the lock point %s" % states)
+    if "lock_lost" in case.checks:
+        states = [((words[1] >> 2) & 1, (words[4] >> 23) & 1)
+                  for _, name, words in result.packet_log if name == "status"]
+        if states != case.expect_lost:
+            problems.append("status lock and loss %s, expected %s" % (states, case.expect_lost))
     if "zero_threshold" in case.checks:
         zero = [frame for frame in frames if frame.outcome == "kept" and frame.threshold == 1]
         if not zero:
@@ -1462,9 +1482,9 @@
     lines = []
     for sample, name, words in result.packet_log:
         if name == "status":
-            lines.append("    sample %6d  status  locked %d mode %d  truncated %d "
+            lines.append("    sample %6d  status  locked %d mode %d lost %d  truncated %d "
                          "unknown %d corrupt %d  samples %d"
-                         % (sample, (words[1] >> 2) & 1, words[1] & 3,
+                         % (sample, (words[1] >> 2) & 1, words[1] & 3, (words[4] >> 23) & 1,
                             (words[2] >> 16) & 0xFF, (words[2] >> 8) & 0xFF,
                             words[2] & 0xFF, words[3]))
         elif name.startswith("taps"):
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -344,7 +344,7 @@
         cycle += 1
     events.append((cycle, "sample", (0, 0)))
     result = FsdModel().run(events)
-    assert result.packets == [0xA5404000, 0, (1 << 16) | (1 << 8) | 2, 1, 0]
+    assert result.packets == [0xA5404000, 0, (1 << 16) | (1 << 8) | 2, 1, 1 << 23]
 
 
 def test_late_word_within_limit_accepted():
diff -ruN a/rtl/status_packer.sv b/rtl/status_packer.sv
--- a/rtl/status_packer.sv
+++ b/rtl/status_packer.sv
@@ -97,13 +97,32 @@
   );
 
   // ==========================================================================
+  // Lock loss
+  // ==========================================================================
+
+  // Set in every cycle that the block is unlocked and cleared when a status
+  // snapshot takes it. It runs on the ungated clock, because lock can drop
+  // while the packer is idle.
+
+  logic lock_lost;
+
+  always_ff @(posedge clock or negedge reset_n) begin
+    if (!reset_n)
+      lock_lost <= 1'b0;
+    else
+      lock_lost <= !locked || (lock_lost && !status_stage_2);
+  end
+
+  // ==========================================================================
   // Status snapshots
   // ==========================================================================
 
   // A snapshot holds the values after every event of its strobe. The count
   // is taken with the strobe and the error counters one cycle later, before
   // a word that follows the sample can reach them. The lock state is taken
-  // two cycles later, after a mode change at that strobe has unlocked.
+  // two cycles later, after a mode change at that strobe has unlocked. No
+  // pass reaches 2^23 cycles, so bit 23 of the pass length carries the lock
+  // loss, which also counts an unlock at this strobe.
 
   logic [23:0] status_samples   [STATUS_DEPTH];
   logic [23:0] status_errors    [STATUS_DEPTH];
@@ -154,7 +173,7 @@
 
     if (status_stage_2) begin
       status_lock[status_write] <= {locked, lock_mode};
-      status_pass[status_write] <= last_pass_cycles;
+      status_pass[status_write] <= {lock_lost || !locked, last_pass_cycles[22:0]};
     end
   end
 
diff -ruN a/tb/facade_fsd_tb.sv b/tb/facade_fsd_tb.sv
--- a/tb/facade_fsd_tb.sv
+++ b/tb/facade_fsd_tb.sv
@@ -437,20 +437,21 @@
     body_index = body_index + 1;
   endtask
 
-  task automatic check_pass_cycles(input logic [31:0] word);
+  // Bit 23 of the word is the lock loss flag, which the case gives
+  task automatic check_pass_cycles(input logic [31:0] word, input logic [31:0] expected);
     int value;
     int upper;
     int lower;
 
-    value = int'(word[23:0]);
+    value = int'(word[22:0]);
     status_seen = 1'b1;
     if (value > max_pass_cycles) begin
       max_pass_cycles = value;
     end
 
-    if (word[31:24] !== 8'h00) begin
-      report_error($sformatf("packet word %0d: PASS_CYCLES word %08h has upper bits set",
-                             packet_index, word));
+    if (word[31:23] !== expected[31:23]) begin
+      report_error($sformatf("packet word %0d: PASS_CYCLES word %08h, expected %03h in bits 31:23",
+                             packet_index, word, expected[31:23]));
     end
 
     // Zero means no pass has ended, which a descriptor since reset rules out
@@ -511,7 +512,7 @@
     packet_remaining = packet_remaining - 1;
 
     if (packet_type == PACKET_STATUS && position == 3) begin
-      check_pass_cycles(got);
+      check_pass_cycles(got, expected);
     end else if (got !== expected) begin
       report_error($sformatf("packet word %0d (type %0d, payload %0d): expected %08h, got %08h",
                              packet_index, packet_type, position, expected, got));
diff -ruN a/tb/unit/status_packer_tb.sv b/tb/unit/status_packer_tb.sv
--- a/tb/unit/status_packer_tb.sv
+++ b/tb/unit/status_packer_tb.sv
@@ -177,6 +177,7 @@
   bit         body_slot [int];
   logic [23:0] captured_samples [int];
   logic [23:0] captured_errors [int];
+  logic       lock_lost = 1'b0;
   bit         done = 0;
 
   always @(negedge clock) begin
@@ -235,13 +236,22 @@
       if (status_stage.exists(cycle - 1)) begin
         captured_errors[cycle] = {error_truncated, error_unknown, error_corrupt};
       end
+
+      // Lock loss flag, taken from the unit at the first cycle, since the
+      // edge that leaves reset may come before it
+      if (cycle == 1) begin
+        lock_lost = u_dut.lock_lost;
+      end
       if (status_stage.exists(cycle - 2)) begin
         expected.push_back(header_word(4, 4, 12'd0));
         expected.push_back({29'b0, locked, lock_mode});
         expected.push_back({8'b0, captured_errors[cycle - 1]});
         expected.push_back({8'b0, captured_samples[cycle - 2]});
-        expected.push_back({8'b0, last_pass_cycles});
+        expected.push_back({8'b0, lock_lost || !locked, last_pass_cycles[22:0]});
         packets_status++;
+        lock_lost = !locked;
+      end else begin
+        lock_lost = lock_lost || !locked;
       end
 
       // Sample strobes
diff -ruN a/tests/cases/estimation/counts.hex b/tests/cases/estimation/counts.hex
--- a/tests/cases/estimation/counts.hex
+++ b/tests/cases/estimation/counts.hex
@@ -1,4 +1,4 @@
 // generated by model/make_cases.py
-0002789d
+000278a3
 00006642
-000000fc
+0000010b
diff -ruN a/tests/cases/estimation/info.txt b/tests/cases/estimation/info.txt
--- a/tests/cases/estimation/info.txt
+++ b/tests/cases/estimation/info.txt
@@ -84,17 +84,19 @@
 
 The block locks on 104. Frame 8504 must be realigned by 4, frame 12700 kept with taps at lags 0 and 5, frame 16900 lose lock, and the block must lock on 21100 and keep it.
 
+Status requests take effect at samples 565, 21517 and 25720. All three find the block locked. The first and the last report the lock lost since the packet before, from reset and from the decision at sample 21518, and the second reports it held.
+
 Phase 17 (realign_to_595): Forced PN420 with a post-echo that moves the lock 9 samples late, and CONTROL.mode_select written to PN595 to take effect at the realigning decision. The block unlocks there, and the lane search then locks on the PN595 frames that follow, whose frame must be kept as a PN595 frame with no shift left from the PN420 passes.
 
 The block locks on 109 and realigns it at sample 4727, where the mode write unlocks it. The lane search must lock on PN595 header 8520 at sample 9215 and keep its frame.
 
 Lanes                   12
-Stimulus lines          161949
+Stimulus lines          161955
 Sample events           161807
 Accepted samples        161807
 Cycles                  2908721
 Body samples expected   26178
-Packet words expected   252
+Packet words expected   267
 Saturated body samples  0
 
 Register writes (CONTROL, PASSES, TAP_THRESHOLD, ACQ_THRESHOLD, SEARCH_THRESHOLD):
@@ -490,12 +492,15 @@
     sample  10770  taps 1         5 words
     sample   6235  descriptor 0   a5103000 0a000280 00030008 0000654b
     sample   6235  taps 0         7 words
+    sample    565  status  locked 1 mode 1 lost 1  truncated 0 unknown 0 corrupt 0  samples 566
     sample   5524  descriptor 0   a5103000 09000068 00010001 0000400e
     sample   5524  taps 0         3 words
     sample   9724  descriptor 1   a5103001 090010d0 00010001 00044004
     sample   9724  taps 1         3 words
     sample  18120  descriptor 3   a5103003 0900319c 00020005 0004199f
     sample  18120  taps 3         5 words
+    sample  21517  status  locked 1 mode 1 lost 0  truncated 0 unknown 0 corrupt 0  samples 21518
+    sample  25720  status  locked 1 mode 1 lost 1  truncated 0 unknown 0 corrupt 0  samples 25721
     sample  26520  descriptor 5   a5103005 0900526c 00010000 0004139c
     sample  26520  taps 5         3 words
     sample  30720  descriptor 6   a5103006 090062d4 00010000 0000139c
diff -ruN a/tests/cases/estimation/packets.hex b/tests/cases/estimation/packets.hex
--- a/tests/cases/estimation/packets.hex
+++ b/tests/cases/estimation/packets.hex
@@ -205,6 +205,11 @@
 27bb27e7
 00000008
 327032db
+a5404000
+00000005
+00000000
+00000236
+00800000
 a5103000
 09000068
 00010001
@@ -228,6 +233,16 @@
 019e120d
 00000005
 0cd30ccc
+a5404000
+00000005
+00000000
+0000540e
+00000000
+a5404000
+00000005
+00000000
+00006479
+00800000
 a5103005
 0900526c
 00010000
diff -ruN a/tests/cases/estimation/stim.hex b/tests/cases/estimation/stim.hex
--- a/tests/cases/estimation/stim.hex
+++ b/tests/cases/estimation/stim.hex
@@ -116896,7 +116896,9 @@
 000e010000d40f1e
 000e0100000ddd52
 000e0100000e32b1
-000e010000d5ed51
+0000020000c52000
+0000020000c52000
+000c010000d5ed51
 000e010000f2cf1d
 000e0100000e7d47
 000e010000f1bd67
@@ -137851,7 +137853,9 @@
 000e010000fe2eda
 000e01000001b11a
 000e010000fe2ee6
-000e010000011121
+0000020000c52000
+0000020000c52000
+000c010000011121
 000e01000002711a
 000e010000014110
 000e010000097feb
@@ -142054,7 +142058,9 @@
 000e010000012123
 000e010000014128
 000e01000000d11c
-000e010000188fe2
+0000020000c52000
+0000020000c52000
+000c010000188fe2
 000e010000eebf9b
 000e010000f1409a
 000e01000008f0ed
diff -ruN a/tests/cases/mode_change/info.txt b/tests/cases/mode_change/info.txt
--- a/tests/cases/mode_change/info.txt
+++ b/tests/cases/mode_change/info.txt
@@ -49,6 +49,6 @@
 Equalizer packets:
     sample   6045  descriptor 0   a5103000 0b000064 00020000 00003ff5
     sample   6045  taps 0         5 words
-    sample  10496  status  locked 0 mode 0  truncated 0 unknown 0 corrupt 0  samples 10497
+    sample  10496  status  locked 0 mode 0 lost 1  truncated 0 unknown 0 corrupt 0  samples 10497
     sample  15745  descriptor 2   a5103002 09002855 00030000 000067a4
     sample  15745  taps 2         7 words
diff -ruN a/tests/cases/mode_change/packets.hex b/tests/cases/mode_change/packets.hex
--- a/tests/cases/mode_change/packets.hex
+++ b/tests/cases/mode_change/packets.hex
@@ -12,7 +12,7 @@
 00000000
 00000000
 00002901
-00000000
+00800000
 a5103002
 09002855
 00030000
diff -ruN a/tests/cases/packets/info.txt b/tests/cases/packets/info.txt
--- a/tests/cases/packets/info.txt
+++ b/tests/cases/packets/info.txt
@@ -65,11 +65,11 @@
         lag  60  I  -8642  Q  -8642
 
 Equalizer packets:
-    sample    127  status  locked 0 mode 0  truncated 1 unknown 0 corrupt 2  samples 128
-    sample    601  status  locked 0 mode 0  truncated 1 unknown 1 corrupt 2  samples 602
-    sample   5820  status  locked 0 mode 0  truncated 1 unknown 1 corrupt 2  samples 5821
+    sample    127  status  locked 0 mode 0 lost 1  truncated 1 unknown 0 corrupt 2  samples 128
+    sample    601  status  locked 0 mode 0 lost 1  truncated 1 unknown 1 corrupt 2  samples 602
+    sample   5820  status  locked 0 mode 0 lost 1  truncated 1 unknown 1 corrupt 2  samples 5821
     sample   6095  descriptor 0   a5103000 0b000096 00030000 00004001
     sample   6095  taps 0         7 words
     sample  10995  descriptor 1   a5103001 090015c7 00030000 00047080
     sample  10995  taps 1         7 words
-    sample  11231  status  locked 1 mode 1  truncated 1 unknown 1 corrupt 2  samples 11232
+    sample  11231  status  locked 1 mode 1 lost 1  truncated 1 unknown 1 corrupt 2  samples 11232
diff -ruN a/tests/cases/packets/packets.hex b/tests/cases/packets/packets.hex
--- a/tests/cases/packets/packets.hex
+++ b/tests/cases/packets/packets.hex
@@ -3,17 +3,17 @@
 00000000
 00010002
 00000080
-00000000
+00800000
 a5404000
 00000000
 00010102
 0000025a
-00000000
+00800000
 a5404000
 00000000
 00010102
 000016bd
-00000000
+00800000
 a5103000
 0b000096
 00030000
@@ -40,4 +40,4 @@
 00000005
 00010102
 00002be0
-00000000
+00800000
diff -ruN a/tests/cases/pn420/info.txt b/tests/cases/pn420/info.txt
--- a/tests/cases/pn420/info.txt
+++ b/tests/cases/pn420/info.txt
@@ -44,6 +44,6 @@
 Equalizer packets:
     sample   5520  descriptor 0   a5103000 09000064 00030000 0000577e
     sample   5520  taps 0         7 words
-    sample   5521  status  locked 1 mode 1  truncated 0 unknown 0 corrupt 0  samples 5522
+    sample   5521  status  locked 1 mode 1 lost 1  truncated 0 unknown 0 corrupt 0  samples 5522
     sample   9720  descriptor 1   a5103001 090010cc 00040000 0004531d
     sample   9720  taps 1         9 words
diff -ruN a/tests/cases/pn420/packets.hex b/tests/cases/pn420/packets.hex
--- a/tests/cases/pn420/packets.hex
+++ b/tests/cases/pn420/packets.hex
@@ -14,7 +14,7 @@
 00000005
 00000000
 00001592
-00000000
+00800000
 a5103001
 090010cc
 00040000
diff -ruN a/tests/cases/pn595/info.txt b/tests/cases/pn595/info.txt
--- a/tests/cases/pn595/info.txt
+++ b/tests/cases/pn595/info.txt
@@ -34,8 +34,8 @@
         lag   9  I     37  Q   5811
 
 Equalizer packets:
-    sample   1342  status  locked 0 mode 0  truncated 0 unknown 0 corrupt 0  samples 1343
-    sample   1343  status  locked 1 mode 2  truncated 0 unknown 0 corrupt 0  samples 1344
+    sample   1342  status  locked 0 mode 0 lost 1  truncated 0 unknown 0 corrupt 0  samples 1343
+    sample   1343  status  locked 1 mode 2 lost 1  truncated 0 unknown 0 corrupt 0  samples 1344
     sample   6240  descriptor 0   a5103000 0a000285 00020000 00004019
     sample   6240  taps 0         5 words
-    sample   6653  status  locked 1 mode 2  truncated 0 unknown 0 corrupt 0  samples 6654
+    sample   6653  status  locked 1 mode 2 lost 0  truncated 0 unknown 0 corrupt 0  samples 6654
diff -ruN a/tests/cases/pn595/packets.hex b/tests/cases/pn595/packets.hex
--- a/tests/cases/pn595/packets.hex
+++ b/tests/cases/pn595/packets.hex
@@ -3,12 +3,12 @@
 00000000
 00000000
 0000053f
-00000000
+00800000
 a5404000
 00000006
 00000000
 00000540
-00000000
+00800000
 a5103000
 0a000285
 00020000
diff -ruN a/tests/cases/reset/info.txt b/tests/cases/reset/info.txt
--- a/tests/cases/reset/info.txt
+++ b/tests/cases/reset/info.txt
@@ -49,7 +49,7 @@
         lag 120  I   4302  Q   2015
 
 Equalizer packets:
-    sample   5131  status  locked 1 mode 1  truncated 0 unknown 0 corrupt 0  samples 5132
+    sample   5131  status  locked 1 mode 1 lost 1  truncated 0 unknown 0 corrupt 0  samples 5132
     sample   5570  descriptor 0   a5103000 09000096 00030000 00005764
     sample   5570  taps 0         7 words
-    sample   5806  status  locked 1 mode 1  truncated 0 unknown 0 corrupt 0  samples 5807
+    sample   5806  status  locked 1 mode 1 lost 1  truncated 0 unknown 0 corrupt 0  samples 5807
diff -ruN a/tests/cases/reset/packets.hex b/tests/cases/reset/packets.hex
--- a/tests/cases/reset/packets.hex
+++ b/tests/cases/reset/packets.hex
@@ -3,7 +3,7 @@
 00000005
 00000000
 0000140c
-00000000
+00800000
 a5103000
 09000096
 00030000
@@ -19,4 +19,4 @@
 00000005
 00000000
 000016af
-00000000
+00800000
diff -ruN a/tests/cases/unlocked/info.txt b/tests/cases/unlocked/info.txt
--- a/tests/cases/unlocked/info.txt
+++ b/tests/cases/unlocked/info.txt
@@ -82,5 +82,5 @@
     sample   7520  taps 0         7 words
     sample  10036  descriptor 0   a5103000 0a001159 00030000 00003fd8
     sample  10036  taps 0         7 words
-    sample    740  status  locked 0 mode 0  truncated 0 unknown 0 corrupt 0  samples 741
-    sample   1046  status  locked 0 mode 0  truncated 0 unknown 0 corrupt 0  samples 1047
+    sample    740  status  locked 0 mode 0 lost 1  truncated 0 unknown 0 corrupt 0  samples 741
+    sample   1046  status  locked 0 mode 0 lost 1  truncated 0 unknown 0 corrupt 0  samples 1047
diff -ruN a/tests/cases/unlocked/packets.hex b/tests/cases/unlocked/packets.hex
--- a/tests/cases/unlocked/packets.hex
+++ b/tests/cases/unlocked/packets.hex
@@ -25,9 +25,9 @@
 00000000
 00000000
 000002e5
-00000000
+00800000
 a5404000
 00000000
 00000000
 00000417
-00000000
+00800000
diff -ruN a/tests/cases/workload/info.txt b/tests/cases/workload/info.txt
--- a/tests/cases/workload/info.txt
+++ b/tests/cases/workload/info.txt
@@ -56,4 +56,4 @@
     sample   6005  taps 0         15 words
     sample  10730  descriptor 1   a5103001 0b0012b1 00070000 00043fde
     sample  10730  taps 1         15 words
-    sample  14459  status  locked 1 mode 3  truncated 0 unknown 0 corrupt 0  samples 14460
+    sample  14459  status  locked 1 mode 3 lost 1  truncated 0 unknown 0 corrupt 0  samples 14460
diff -ruN a/tests/cases/workload/packets.hex b/tests/cases/workload/packets.hex
--- a/tests/cases/workload/packets.hex
+++ b/tests/cases/workload/packets.hex
@@ -41,4 +41,4 @@
 00000007
 00000000
 0000387c
-00000000
+00800000
