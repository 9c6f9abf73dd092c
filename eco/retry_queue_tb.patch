--- a/tb/dgb_ref_pkg.sv
+++ b/tb/dgb_ref_pkg.sv
@@ -387,6 +387,7 @@
     int waits_seen;
     longint first_burst_cycle;
     longint last_burst_cycle;
+    longint last_check_cycle;
     int bursts_seen;
     int replay_log[$];
     // Newest burst that had left at each decision that started a replay
@@ -448,6 +449,7 @@
       loop_seq = -1;
       last_must_report = -1000;
       last_may_report = -1000;
+      last_check_cycle = -1;
       replay_log.delete();
       decision_newest.delete();
       last_corrupt.delete();
@@ -757,6 +759,7 @@
       if (checks.size() > 0 && checks[0].edc == cycle - 1) begin
         check_t entry = checks.pop_front();
         bit collision = valid_before || valid_now;
+        last_check_cycle = cycle;
         if (entry.seq > oldest_unchecked)
           fail($sformatf("ch%0d: EDC result of slot %0d counted while slot %0d is the oldest unchecked", channel,
                          entry.seq % 64, oldest_unchecked % 64));
--- a/tb/dgb_env_pkg.sv
+++ b/tb/dgb_env_pkg.sv
@@ -26,6 +26,7 @@
     int partial_read = 0;
     dfi_burst_t next_data[$];
     longint scheduled_writes[$];
+    longint scheduled_reads[$];
     longint write_start = 0;
     longint reads_ignore_stall_until = -1;
 
@@ -68,6 +69,7 @@
       partial_read = 0;
       next_data.delete();
       scheduled_writes.delete();
+      scheduled_reads.delete();
     endfunction
 
     // Slot numbering starts again after a datapath reset
@@ -144,7 +146,16 @@
         last_write_cycle = cycle;
       end
 
-      if (cycle == force_read_at) begin
+      while (scheduled_reads.size() > 0 && scheduled_reads[0] < cycle)
+        void'(scheduled_reads.pop_front());
+      if (scheduled_reads.size() > 0 && scheduled_reads[0] == cycle) begin
+        void'(scheduled_reads.pop_front());
+        if (!allowed())
+          fail($sformatf("ch%0d: bench scheduled a read in cycle %0d, which the stall forbids", channel, cycle));
+        read_enable = 4'hF;
+        read_dq_end = 16 * (cycle + read_latency - 1) + read_slip_max + 15;
+        last_read_cycle = cycle;
+      end else if (cycle == force_read_at) begin
         read_enable = 4'hF;
         read_dq_end = 16 * (cycle + read_latency - 1) + read_slip_max + 15;
         last_read_cycle = cycle;
--- a/tb/dgb_tb.sv
+++ b/tb/dgb_tb.sv
@@ -161,6 +161,17 @@
   dfi_burst_t typed_read_data[CHANNELS][$];
   bit check_reset_outputs = 1'b1;
 
+  // A setting change whose data word moves on cfg_req in a planned cycle, and
+  // the cycles around it in which its channel must show no activity
+  int change_address[CHANNELS];
+  logic [31:0] change_value[CHANNELS];
+  longint change_data_at[CHANNELS];
+  int change_id[CHANNELS];
+  string change_text[CHANNELS];
+  longint quiet_from[CHANNELS];
+  longint quiet_to[CHANNELS];
+  bit quiet_broken[CHANNELS];
+
   // Bursts with their lanes and codes written out by hand
   localparam logic [255:0] PATTERN_ZEROS = 256'h0;
   localparam logic [255:0] PATTERN_ONES = {256{1'b1}};
@@ -235,6 +246,24 @@
       $display("trace %0d ch%0d: stall %0b wr_en %04h replay %0b slot %0d rd_valid %0b dfi_valid %04b unchecked %0d",
                cycle, c, stall, enable, marked, slot, dm[c].valid_now, dfi_rddata_valid[4*c +: 4], wm[c].unchecked());
 
+    // Idle channel around a setting change
+    if (cycle >= quiet_from[c] && cycle <= quiet_to[c] && !quiet_broken[c]) begin
+      string seen = "";
+      if (stall)
+        seen = "dfi_retry_stall";
+      else if (marked)
+        seen = $sformatf("dfi_wrdata_sent of slot %0d", slot);
+      else if (enable !== 16'h0)
+        seen = $sformatf("phy_wrdata_en %04h", enable);
+      else if (dfi_rddata_valid[4*c +: 4] !== 4'h0)
+        seen = "dfi_rddata_valid";
+      if (seen != "") begin
+        quiet_broken[c] = 1;
+        fail($sformatf("ch%0d: %s in cycle %0d on the idle channel, %0d cycles after the data word of %s", c, seen,
+                       cycle, cycle - change_data_at[c], change_text[c]));
+      end
+    end
+
     // Write side, one cycle behind so that a shifted burst has both words
     if (observe_on[c]) begin
       rd_lanes_t lanes = extract_write(word_before[c], word, s);
@@ -412,6 +441,22 @@
           break;
         end
 
+    // Planned setting changes, whose models follow once the data word has moved
+    for (int c = 0; c < CHANNELS; c++) begin
+      if (cycle == change_data_at[c] - 1)
+        change_id[c] = cfg.push(1, c, change_address[c], change_value[c], 32'h0, '1);
+      if (cycle == change_data_at[c] + 1) begin
+        if (!cfg.data_accepted.exists(change_id[c]) || cfg.data_accepted[change_id[c]] != change_data_at[c])
+          fail($sformatf("ch%0d: bench meant to move the data word of %s in cycle %0d", c, change_text[c],
+                         change_data_at[c]));
+        apply_setting(c, change_address[c], change_value[c]);
+        if (change_address[c] == 8'h04) begin
+          dm[c].read_latency = int'(change_value[c]) - 2;
+          cm[c].read_latency = int'(change_value[c]) - 2;
+        end
+      end
+    end
+
     // The link's outputs hold from the cycle after rst_n is first sampled low, so a netlist that starts
     // from random or all-ones state may show a handshake in cycle 1. The link check above skips it too.
     cfg.step(cycle, cycle > 1 && cfg_req_ready === 1'b1, cycle > 1 && cfg_rsp_valid === 1'b1, cfg_rsp_data,
@@ -1368,6 +1413,192 @@
     $display("FIGURE retry_loop_cycles %0d", worst);
   endtask
 
+  // Settings changed on idle channels. Every channel sends five bursts, timed
+  // so that its last event comes a chosen number of cycles before the data
+  // word that changes the setting: the second EDC word of the last write at
+  // phy_rddata, or the last read burst at dfi_rddata. The data words follow
+  // each other CHANGE_SPACING cycles apart. From its last event until
+  // CHANGE_WATCH cycles after the last data word, a channel must show no stall,
+  // mark, write enable or read burst, and the next bursts run at the new value.
+  localparam int CHANGE_BURSTS = 5;
+  localparam int CHANGE_SPACING = 16;
+  localparam int CHANGE_WATCH = 48;
+  int changes_made;
+  int changes_broken;
+
+  function automatic int traffic_span(int c, bit reads);
+    if (reads)
+      return CHANGE_BURSTS - 1 + rm[c].rd_lat + READ_LATENCY;
+    return CHANGE_BURSTS - 1 + WRITE_LATENCY + wm[c].cycle_delay() + wm[c].edc_lat + 1;
+  endfunction
+
+  function automatic string setting_text(int address, logic [31:0] value);
+    if (address >= 8'h08)
+      return $sformatf("%0h", value);
+    return $sformatf("%0d", value);
+  endfunction
+
+  function automatic string broken_text(string broken);
+    if (broken == "")
+      return " none";
+    return broken;
+  endfunction
+
+  task automatic change_round(int address, string name, logic [31:0] value[CHANNELS], int offset[CHANNELS],
+                              bit reads, ref string broken);
+    longint base;
+    longint last_event[CHANNELS];
+    string last_name = "write EDC check";
+    if (reads)
+      last_name = "read burst at dfi_rddata";
+    `WAIT_UNTIL(!cfg.busy(), 400, "an idle configuration link")
+    base = cycle + 2;
+    for (int c = 0; c < CHANNELS; c++)
+      if (cycle + 2 + offset[c] + traffic_span(c, reads) - CHANGE_SPACING * c > base)
+        base = cycle + 2 + offset[c] + traffic_span(c, reads) - CHANGE_SPACING * c;
+    for (int c = 0; c < CHANNELS; c++) begin
+      longint data_at = base + CHANGE_SPACING * c;
+      longint start = data_at - offset[c] - traffic_span(c, reads);
+      for (int k = 0; k < CHANGE_BURSTS; k++)
+        if (reads)
+          cm[c].scheduled_reads.push_back(start + k);
+        else
+          cm[c].scheduled_writes.push_back(start + k);
+      last_event[c] = start + traffic_span(c, reads);
+      change_address[c] = address;
+      change_value[c] = value[c];
+      change_data_at[c] = data_at;
+      change_text[c] = $sformatf("%s from %s to %s at RETRY_LIMIT %0d, %0d cycles after the last %s in cycle %0d",
+                                 name, setting_text(address, shadow[c][address]), setting_text(address, value[c]),
+                                 wm[c].retry_limit, offset[c], last_name, last_event[c]);
+      quiet_from[c] = last_event[c] + 1;
+      quiet_to[c] = base + CHANGE_SPACING * (CHANNELS - 1) + CHANGE_WATCH;
+      quiet_broken[c] = 0;
+    end
+    run(int'(quiet_to[0] - cycle) + 1);
+    for (int c = 0; c < CHANNELS; c++) begin
+      longint seen = reads ? rm[c].last_valid_cycle : wm[c].last_check_cycle;
+      if (!quiet_broken[c] && seen != last_event[c])
+        fail($sformatf("ch%0d: bench meant the last event before %s for cycle %0d, the model saw it in cycle %0d", c,
+                       name, last_event[c], seen));
+      changes_made++;
+      if (quiet_broken[c]) begin
+        changes_broken++;
+        broken = {broken, $sformatf(" ch%0d+%0d", c, offset[c])};
+      end
+      change_data_at[c] = -1;
+      quiet_to[c] = -1;
+    end
+  endtask
+
+  // EDC_LAT raised from 1 to 31 and lowered again at every offset from 0 to
+  // 35, at RETRY_LIMIT 3 on channels 0 to 3 and 0 on channels 4 to 7. The
+  // first raise follows the first five bursts after rst_n. After every raise
+  // a burst fails on channels 0 to 3, so a replay shows the new EDC_LAT at work.
+  task automatic edc_latency_changes();
+    int offset[CHANNELS];
+    logic [31:0] value[CHANNELS];
+    string broken_raise = "";
+    string broken_lower = "";
+    for (int c = 0; c < CHANNELS; c++) begin
+      set_channel(c, 8'h03, 1);
+      set_channel(c, 8'h05, (c < 4) ? 3 : 0);
+    end
+
+    for (int round = 0; round < 9; round++) begin
+      for (int c = 0; c < CHANNELS; c++) begin
+        offset[c] = (4 * round + c % 4 + 10) % 36;
+        value[c] = 31;
+      end
+      change_round(8'h03, "EDC_LAT", value, offset, 0, broken_raise);
+      for (int c = 0; c < CHANNELS; c++) begin
+        if (c < 4)
+          wm[c].corrupt_attempt(wm[c].newest() + 3, 1);
+        cm[c].writes_to_send = CHANGE_BURSTS;
+      end
+      wait_quiet();
+      for (int c = 0; c < CHANNELS; c++) begin
+        offset[c] = (4 * round + c % 4) % 36;
+        value[c] = 1;
+      end
+      change_round(8'h03, "EDC_LAT", value, offset, 0, broken_lower);
+    end
+    $display("settings: EDC_LAT from 1 to 31, idle channels disturbed (channel+offset):%s", broken_text(broken_raise));
+    $display("settings: EDC_LAT from 31 to 1, idle channels disturbed (channel+offset):%s", broken_text(broken_lower));
+
+    for (int c = 0; c < CHANNELS; c++) begin
+      int replays = (c < 4) ? 9 : 0;
+      if (wm[c].replays_started != replays || wm[c].retirements != 0)
+        fail($sformatf("ch%0d: EDC_LAT changes at RETRY_LIMIT %0d, %0d replays and %0d retirements, expected %0d and 0",
+                       c, wm[c].retry_limit, wm[c].replays_started, wm[c].retirements, replays));
+      check_channel_status(c, model_status(c), 8'hFF);
+      cfg_check(c, 8'h11, 32'h0);
+      check_retry_registers(c);
+      set_channel(c, 8'h05, 3);
+    end
+  endtask
+
+  // One setting moved between two values and back on every channel, at
+  // every offset from 0 to 39 in each direction. Writes end with a failing
+  // burst, whose replay shows that no check was lost on the way.
+  task automatic setting_changes(int address, string name, logic [31:0] first, logic [31:0] second, bit reads);
+    int offset[CHANNELS];
+    logic [31:0] value[CHANNELS];
+    string broken_raise = "";
+    string broken_lower = "";
+    for (int c = 0; c < CHANNELS; c++)
+      if (address == 8'h04)
+        set_read_timing(c, first, 0);
+      else
+        set_channel(c, address, first);
+
+    for (int round = 0; round < 10; round++) begin
+      for (int c = 0; c < CHANNELS; c++) begin
+        offset[c] = CHANNELS * (round / 2) + c;
+        value[c] = (round % 2) ? first : second;
+      end
+      if (round % 2)
+        change_round(address, name, value, offset, reads, broken_lower);
+      else
+        change_round(address, name, value, offset, reads, broken_raise);
+    end
+    $display("settings: %s from %s to %s, idle channels disturbed (channel+offset):%s", name,
+             setting_text(address, first), setting_text(address, second), broken_text(broken_raise));
+    $display("settings: %s from %s to %s, idle channels disturbed (channel+offset):%s", name,
+             setting_text(address, second), setting_text(address, first), broken_text(broken_lower));
+
+    for (int c = 0; c < CHANNELS; c++) begin
+      if (reads)
+        cm[c].reads_to_send = CHANGE_BURSTS;
+      else begin
+        wm[c].corrupt_attempt(wm[c].newest() + 3, 1);
+        cm[c].writes_to_send = CHANGE_BURSTS;
+      end
+    end
+    wait_quiet();
+    for (int c = 0; c < CHANNELS; c++) begin
+      if (wm[c].replays_started != !reads)
+        fail($sformatf("ch%0d: %0d replays after the changes of %s, expected %0d", c, wm[c].replays_started, name,
+                       !reads));
+      check_channel_status(c, model_status(c), 8'hFF);
+      check_retry_registers(c);
+      if (reads)
+        check_read_registers(c);
+    end
+  endtask
+
+  task automatic test_settings();
+    changes_made = 0;
+    changes_broken = 0;
+    bring_up();
+    edc_latency_changes();
+    setting_changes(8'h02, "WR_SHIFT", 0, 63, 0);
+    setting_changes(8'h0A, "SLIP2", 32'h0000, 32'hFFFF, 0);
+    setting_changes(8'h04, "RD_LAT", 12, 40, 1);
+    setting_changes(8'h08, "SLIP0", 32'h0000_0000, 32'hFFFF_FFFF, 1);
+    $display("settings: %0d changes on idle channels, %0d of them disturbed the channel", changes_made, changes_broken);
+  endtask
+
   // Read alignment at skews up to D, then D + 1
   task automatic test_align();
     int slip[20];
@@ -2322,6 +2553,10 @@
       dp_corrupt_first[c] = 0;
       dp_done_at[c] = -1;
       stall_fall_after_reset[c] = -1;
+      change_data_at[c] = -1;
+      quiet_from[c] = 0;
+      quiet_to[c] = -1;
+      quiet_broken[c] = 0;
     end
     void'($urandom(seed));
     @(step_done);
@@ -2330,6 +2565,7 @@
       "workload": test_workload();
       "retry": test_retry();
       "eco": test_eco();
+      "settings": test_settings();
       "align": test_align();
       "resets": test_resets();
       "config": test_config();
