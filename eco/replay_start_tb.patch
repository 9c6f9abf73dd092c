--- a/tb/dgb_ref_pkg.sv
+++ b/tb/dgb_ref_pkg.sv
@@ -12,6 +12,8 @@
   // plus WR_SHIFT[5:4]
   localparam int THRESHOLD_FOLLOWERS = 10;
   localparam int RETRY_LOOP = 7;
+  // A replay starts this many bursts before the oldest unchecked one
+  localparam int REPLAY_BACK = 2;
   localparam int READ_TO_PHY = 3;
   localparam int WRITE_LATENCY = 6;
   localparam int READ_LATENCY = 6;
@@ -338,6 +340,7 @@
     int oldest_unchecked;
     int fail_seq;
     int fail_count;
+    int replay_floor;
     int decision_start[longint];
 
     // Sequencer state
@@ -380,11 +383,15 @@
     int loops_measured;
     int max_unchecked;
     int replayed_bursts;
+    int resent_passes;
     int waits_seen;
     longint first_burst_cycle;
     longint last_burst_cycle;
     int bursts_seen;
     int replay_log[$];
+    // Newest burst that had left at each decision that started a replay
+    int decision_newest[$];
+    bit last_corrupt[int];
 
     function new(int channel_number);
       channel = channel_number;
@@ -401,6 +408,7 @@
       collision_seen = 0;
       max_unchecked = 0;
       replayed_bursts = 0;
+      resent_passes = 0;
       waits_seen = 0;
       stale_replays = 0;
     endfunction
@@ -420,6 +428,7 @@
       oldest_unchecked = 0;
       fail_seq = -1;
       fail_count = 0;
+      replay_floor = 0;
       decision_start.delete();
       expected_seq.delete();
       expected_replayed.delete();
@@ -440,6 +449,8 @@
       last_must_report = -1000;
       last_may_report = -1000;
       replay_log.delete();
+      decision_newest.delete();
+      last_corrupt.delete();
     endfunction
 
     function int newest();
@@ -655,6 +666,7 @@
         end
         corrupt = (corrupt_attempts.exists(seq) && attempt <= 31 && corrupt_attempts[seq][attempt - 1])
                || (corrupt_permille > 0 && $urandom_range(999) < corrupt_permille);
+        last_corrupt[seq] = corrupt;
         // Once stale data has gone out, the DRAM keeps it
         unprotected[seq] = (corrupt && !edc_check_en) || stale_sent
                         || (history_held.exists(seq) && unprotected.exists(seq) && unprotected[seq]);
@@ -688,11 +700,15 @@
       end
     endfunction
 
-    // Decision at edge edc + 4 on a counted mismatch of slot seq
+    // Decision at edge edc + 4 on a counted mismatch against the oldest
+    // unchecked burst seq. The replay goes back REPLAY_BACK bursts, but never
+    // before the first burst since reset or to a retired burst.
     function void decide(int seq, longint edc);
       longint decision_edge = edc + 4;
       int newest_before = written - 1;
-      int start = seq;
+      int start = seq - REPLAY_BACK;
+      if (start < replay_floor)
+        start = replay_floor;
       while (newest_before + 1 < data.size() && write_edge(newest_before + 1) < decision_edge)
         newest_before++;
 
@@ -707,9 +723,15 @@
         retirements++;
         retired_slot = seq % 64;
         retired_seq[seq] = 1;
+        // The bursts re-sent before the retired one keep their last write,
+        // checked or not.
+        for (int earlier = start; earlier < seq; earlier++)
+          if (last_corrupt.exists(earlier) && last_corrupt[earlier])
+            unprotected[earlier] = 1;
         pass(seq, edc);
         fail_seq = -1;
         fail_count = 0;
+        replay_floor = seq + 1;
         start = seq + 1;
         if (start > newest_before)
           start = -1;
@@ -719,6 +741,7 @@
         checks.delete();
         no_queue_before = decision_edge + READ_TO_PHY;
         decision_start[decision_edge] = start;
+        decision_newest.push_back(newest_before < sent_max ? newest_before : sent_max);
         replays_started++;
         loop_seq = start;
         loop_edc = edc;
@@ -734,12 +757,23 @@
       if (checks.size() > 0 && checks[0].edc == cycle - 1) begin
         check_t entry = checks.pop_front();
         bit collision = valid_before || valid_now;
-        if (entry.seq != oldest_unchecked)
+        if (entry.seq > oldest_unchecked)
           fail($sformatf("ch%0d: EDC result of slot %0d counted while slot %0d is the oldest unchecked", channel,
                          entry.seq % 64, oldest_unchecked % 64));
         if (collision)
           collision_seen = 1;
-        if (!entry.corrupt && !collision)
+        // A burst re-sent from before the oldest unchecked one counts only
+        // while it lies in the replay's span, and then only its mismatch,
+        // against the oldest.
+        if (entry.seq < oldest_unchecked) begin
+          if (entry.seq < replay_floor || entry.seq < oldest_unchecked - REPLAY_BACK) begin
+            if (entry.corrupt)
+              discarded_mismatches++;
+          end else if (entry.corrupt || collision)
+            decide(oldest_unchecked, cycle - 1);
+          else
+            resent_passes++;
+        end else if (!entry.corrupt && !collision)
           pass(entry.seq, cycle - 1);
         else
           decide(entry.seq, cycle - 1);
--- a/tb/dgb_tb.sv
+++ b/tb/dgb_tb.sv
@@ -1032,15 +1032,16 @@
     n[0] += 8;
     wm[0].corrupt_attempt(n[0], 1);
 
-    // Catch-up: the replay reaches slot n + 1 in its write edge x + 1 and waits
-    schedule_writes(1, base, '{0, 8, 9, 10, 11, 12});
-    cm[1].write_start = base + 13;
+    // Catch-up: the replay, which reads n - 2 and n - 1 first, reaches slot
+    // n + 1 in its write edge x + 3 and waits
+    schedule_writes(1, base, '{0, 10, 11, 12, 13, 14});
+    cm[1].write_start = base + 15;
     cm[1].writes_to_send = 8;
     wm[1].corrupt_attempt(n[1], 1);
 
-    // Catch-up twice, writes at x + 1, x + 2 and x + 4, the end of the replay
-    // at x + 6, and a new burst at x + 7
-    schedule_writes(2, base, '{-2, -1, 0, 15, 16, 18, 21, 23});
+    // Catch-up twice, writes at x + 3 and x + 5, where the replay from n - 2
+    // reaches them, the end of the replay at x + 7, and a new burst at x + 8
+    schedule_writes(2, base, '{-2, -1, 0, 17, 19, 22, 24});
     n[2] += 2;
     wm[2].corrupt_attempt(n[2], 1);
 
@@ -1165,7 +1166,8 @@
 
   // With test_mode at 1 the history writes are held off, so a replay of a
   // burst accepted meanwhile sends what its slot held before. Every slot
-  // already holds a burst of its own, so that content is known.
+  // already holds a burst of its own, so that content is known. The replay
+  // goes back two bursts, and only those accepted with test_mode at 1 are stale.
   task automatic held_history();
     int n[CHANNELS];
     for (int c = 0; c < CHANNELS; c++) begin
@@ -1183,30 +1185,189 @@
     wait_quiet();
     test_mode = 1'b0;
     for (int c = 0; c < CHANNELS; c++) begin
-      if (wm[c].replays_started != 1 || wm[c].stale_replays != 8 - c % 4)
+      int stale = (c % 4 > REPLAY_BACK) ? 8 + REPLAY_BACK - c % 4 : 8;
+      if (wm[c].replays_started != 1 || wm[c].stale_replays != stale)
         fail($sformatf("ch%0d: test_mode case ran %0d replays with %0d stale bursts, meant 1 and %0d", c,
-                       wm[c].replays_started, wm[c].stale_replays, 8 - c % 4));
+                       wm[c].replays_started, wm[c].stale_replays, stale));
       check_channel_status(c, model_status(c), 8'hFF);
       check_retry_registers(c);
       clear_model_flags(c);
     end
 
-    // Once test_mode is 0 again a replay sends the bursts themselves
+    // Once test_mode is 0 again a replay sends the new bursts themselves, and
+    // the two before them, accepted with test_mode at 1, from their stale slots
     for (int c = 0; c < CHANNELS; c++) begin
       wm[c].corrupt_attempt(wm[c].newest() + 1, 1);
       cm[c].writes_to_send = 4;
     end
     wait_quiet();
     for (int c = 0; c < CHANNELS; c++) begin
-      if (wm[c].replays_started != 1 || wm[c].stale_replays != 0)
-        fail($sformatf("ch%0d: after test_mode fell, %0d replays with %0d stale bursts, meant 1 and 0", c,
-                       wm[c].replays_started, wm[c].stale_replays));
+      if (wm[c].replays_started != 1 || wm[c].stale_replays != REPLAY_BACK)
+        fail($sformatf("ch%0d: after test_mode fell, %0d replays with %0d stale bursts, meant 1 and %0d", c,
+                       wm[c].replays_started, wm[c].stale_replays, REPLAY_BACK));
       check_channel_status(c, model_status(c), 8'hFF);
       check_retry_registers(c);
       clear_model_flags(c);
     end
   endtask
 
+  // Runs of bursts sent again, from entry first of the replay log on. A run
+  // is a stretch of consecutive bursts, so a replay that restarts begins a new one.
+  function automatic void replay_runs(int c, int first, ref int starts[$], ref int ends[$]);
+    starts.delete();
+    ends.delete();
+    for (int i = first; i < wm[c].replay_log.size(); i++) begin
+      int seq = wm[c].replay_log[i];
+      if (ends.size() > 0 && seq == ends[ends.size() - 1] + 1)
+        ends[ends.size() - 1] = seq;
+      else begin
+        starts.push_back(seq);
+        ends.push_back(seq);
+      end
+    end
+  endfunction
+
+  // Every replay of a case starts at the burst that the specification gives and
+  // reaches at least the failing burst n, and the last one sends again every
+  // burst that had left before its decision.
+  function automatic void check_replays(int c, string name, int first_entry, int first_decision,
+                                        int expected[$], int n);
+    int starts[$];
+    int ends[$];
+    int last_newest;
+    replay_runs(c, first_entry, starts, ends);
+    if (starts.size() != expected.size()) begin
+      fail($sformatf("ch%0d: %s case replayed %0d times, expected %0d (first replayed burst %0d)", c, name,
+                     starts.size(), expected.size(), starts.size() > 0 ? starts[0] : -1));
+      return;
+    end
+    foreach (expected[i]) begin
+      if (starts[i] != expected[i])
+        fail($sformatf("ch%0d: %s case, replay %0d starts at slot %0d (burst %0d), expected slot %0d (burst %0d)",
+                       c, name, i + 1, starts[i] % 64, starts[i], expected[i] % 64, expected[i]));
+      if (ends[i] < n)
+        fail($sformatf("ch%0d: %s case, replay %0d ends at slot %0d before the failing slot %0d", c, name, i + 1,
+                       ends[i] % 64, n % 64));
+    end
+    last_newest = wm[c].decision_newest[wm[c].decision_newest.size() - 1];
+    if (wm[c].decision_newest.size() != first_decision + expected.size())
+      fail($sformatf("ch%0d: %s case, the reference decided %0d replays", c, name,
+                     wm[c].decision_newest.size() - first_decision));
+    else if (ends[ends.size() - 1] < last_newest)
+      fail($sformatf("ch%0d: %s case, the last replay ends at slot %0d, and slot %0d had left before it", c, name,
+                     ends[ends.size() - 1] % 64, last_newest % 64));
+  endfunction
+
+  // Replay start two bursts back, one case per channel, all from rst_n:
+  // ch0 burst 0 fails, ch1 burst 1, ch2 the slot wrap, ch3 a retirement and a
+  // mismatch after it, ch4 a burst in mid-traffic twice, ch5 a re-sent earlier
+  // burst, ch6 the oldest burst with the history at its limit, and ch7 a
+  // retirement caused by a re-sent earlier burst.
+  task automatic test_eco();
+    string names[CHANNELS] = '{"first-burst", "second-burst", "slot-wrap", "retirement", "mid-traffic",
+                                "re-sent-mismatch", "history-limit", "re-sent-retirement"};
+    int shifts[CHANNELS] = '{0, 0, 0, 5, 63, 16, 63, 0};
+    int edc_lat[CHANNELS] = '{4, 4, 4, 4, 16, 8, 31, 4};
+    int limit[CHANNELS] = '{3, 3, 3, 1, 3, 3, 15, 1};
+    int writes[CHANNELS] = '{4, 4, 70, 10, 60, 20, 10, 11};
+    int mark[CHANNELS];
+    int decided[CHANNELS];
+    int worst = 0;
+    bring_up();
+    for (int c = 0; c < CHANNELS; c++) begin
+      set_channel(c, 8'h02, shifts[c]);
+      set_channel(c, 8'h03, edc_lat[c]);
+      set_channel(c, 8'h05, limit[c]);
+      cm[c].write_permille = 1000;
+      mark[c] = 0;
+      decided[c] = 0;
+    end
+
+    wm[0].corrupt_attempt(0, 1);
+    wm[1].corrupt_attempt(1, 1);
+    wm[2].corrupt_attempt(64, 1);
+    // The newest burst fails twice and is retired without a replay
+    wm[3].corrupt_attempt(9, 1);
+    wm[3].corrupt_attempt(9, 2);
+    // The bursts re-sent before n pass, and n fails again
+    wm[4].corrupt_attempt(30, 1);
+    wm[4].corrupt_attempt(30, 2);
+    // The re-send of n - 2 fails, so the replay restarts from n - 2
+    wm[5].corrupt_attempt(10, 1);
+    wm[5].corrupt_attempt(8, 2);
+    // The re-send of n - 1 fails and retires n, the newest, while the failing
+    // re-send of n is still due
+    wm[7].corrupt_attempt(10, 1);
+    wm[7].corrupt_attempt(9, 2);
+    wm[7].corrupt_attempt(10, 2);
+    for (int c = 0; c < CHANNELS; c++)
+      cm[c].writes_to_send = writes[c];
+    wait_quiet();
+
+    check_replays(0, names[0], 0, 0, '{0}, 0);
+    check_replays(1, names[1], 0, 0, '{0}, 1);
+    check_replays(2, names[2], 0, 0, '{62}, 64);
+    check_replays(3, names[3], 0, 0, '{7}, 9);
+    check_replays(4, names[4], 0, 0, '{28, 28}, 30);
+    check_replays(5, names[5], 0, 0, '{8, 8}, 10);
+    check_replays(7, names[7], 0, 0, '{8}, 10);
+    if (wm[3].retirements != 1 || wm[3].retired_slot != 9)
+      fail($sformatf("ch3: %s case retired %0d bursts, the last slot %0d, expected slot 9 once", names[3],
+                     wm[3].retirements, wm[3].retired_slot));
+    if (wm[5].retirements != 0 || wm[5].edc_mismatches != 2)
+      fail($sformatf("ch5: %s case counted %0d mismatches and %0d retirements, expected 2 and 0", names[5],
+                     wm[5].edc_mismatches, wm[5].retirements));
+    if (wm[7].retirements != 1 || wm[7].retired_slot != 10 || wm[7].edc_mismatches != 2
+        || wm[7].discarded_mismatches < 1)
+      fail($sformatf("ch7: %s case: %0d retirements of slot %0d, %0d mismatches counted, %0d discarded", names[7],
+                     wm[7].retirements, wm[7].retired_slot, wm[7].edc_mismatches, wm[7].discarded_mismatches));
+
+    // Second phase: across the wrap again, a mismatch two bursts after the
+    // retired one, the history filled behind a failing burst, and traffic
+    // after the retirement by a re-sent burst
+    for (int c = 0; c < CHANNELS; c++) begin
+      mark[c] = wm[c].replay_log.size();
+      decided[c] = wm[c].decision_newest.size();
+    end
+    wm[2].corrupt_attempt(129, 1);
+    cm[2].writes_to_send = 70;
+    wm[3].corrupt_attempt(11, 1);
+    cm[3].writes_to_send = 10;
+    for (int a = 1; a <= 3; a++)
+      wm[6].corrupt_attempt(10, a);
+    cm[6].writes_to_send = 160;
+    cm[7].writes_to_send = 6;
+    wait_quiet(8000);
+
+    check_replays(2, names[2], mark[2], decided[2], '{127}, 129);
+    check_replays(3, names[3], mark[3], decided[3], '{10}, 11);
+    check_replays(6, names[6], mark[6], decided[6], '{8, 8, 8}, 10);
+    if (wm[7].replay_log.size() != mark[7] || wm[7].decision_newest.size() != decided[7])
+      fail($sformatf("ch7: %s case replayed again after the retirement", names[7]));
+    if (wm[6].max_unchecked < FULL_UNCHECKED)
+      fail($sformatf("ch6: %s case reached %0d unchecked bursts, not the threshold of %0d", names[6],
+                     wm[6].max_unchecked, FULL_UNCHECKED));
+
+    for (int c = 0; c < CHANNELS; c++) begin
+      if (wm[c].loops_measured == 0 || wm[c].worst_loop != RETRY_LOOP)
+        fail($sformatf("ch%0d: %s case, retry loop %0d cycles over %0d replays, expected %0d", c, names[c],
+                       wm[c].worst_loop, wm[c].loops_measured, RETRY_LOOP));
+      if (wm[c].worst_loop > worst)
+        worst = wm[c].worst_loop;
+    end
+    $display("eco: replays %0d %0d %0d %0d %0d %0d %0d %0d, re-sent passes discarded %0d %0d %0d %0d %0d %0d %0d %0d",
+             wm[0].replays_started, wm[1].replays_started, wm[2].replays_started, wm[3].replays_started,
+             wm[4].replays_started, wm[5].replays_started, wm[6].replays_started, wm[7].replays_started,
+             wm[0].resent_passes, wm[1].resent_passes, wm[2].resent_passes, wm[3].resent_passes,
+             wm[4].resent_passes, wm[5].resent_passes, wm[6].resent_passes, wm[7].resent_passes);
+    $display("eco: at most %0d bursts unchecked on ch6", wm[6].max_unchecked);
+    for (int c = 0; c < CHANNELS; c++) begin
+      check_channel_status(c, model_status(c), 8'hFF);
+      check_retry_registers(c);
+    end
+    $display("FIGURE retry_loop_cycles %0d", worst);
+  endtask
+
   // Read alignment at skews up to D, then D + 1
   task automatic test_align();
     int slip[20];
@@ -2168,6 +2329,7 @@
     case (test_name)
       "workload": test_workload();
       "retry": test_retry();
+      "eco": test_eco();
       "align": test_align();
       "resets": test_resets();
       "config": test_config();
