--- a/rtl/dgb_retry_ctrl.sv
+++ b/rtl/dgb_retry_ctrl.sv
@@ -1,8 +1,10 @@
 // Retry controller of the write side.
 // Bursts take consecutive slots of the history as they are written, and the
 // write EDC of every burst sent is checked in order. The first counted mismatch
-// starts a go-back-N replay from its slot. The RAM's read address latch is the
-// decision register, so the read enable and address come from registered state.
+// starts a go-back-N replay two slots before the oldest unchecked one, as far as
+// the history since reset or the last retirement goes. The RAM's read address
+// latch is the decision register, so the read enable and address come from
+// registered state.
 module dgb_retry_ctrl
   import dgb_pkg::*;
 (
@@ -102,10 +104,14 @@
   );
 
   // Outcome of the result
-  // A result counts only with the current generation tag, and a counted result
-  // always belongs to the oldest unchecked slot.
+  // A result counts only with the current generation tag. A counted result
+  // belongs to the oldest unchecked slot, or to one of the slots before it
+  // that the replay sent again, whose mismatch counts against the oldest.
   logic [6:0] unchecked;
   logic [3:0] retries;
+  logic [5:0] oldest_slot;
+  logic [1:0] replay_back;
+  logic       resent;
   logic       counted;
   logic       failed;
   logic       at_limit;
@@ -114,20 +120,21 @@
   logic       newest_retired;
   logic       replay_start;
 
-  assign counted = result_valid & (result_generation == generation);
+  assign resent = result_slot != oldest_slot;
+  assign counted = result_valid & (result_generation == generation) & (~resent | (replay_back != 2'd0));
   assign failed = counted & result_failed;
   assign at_limit = retries == cfg_retry_limit;
   assign retire = failed & at_limit;
-  assign passed = counted & (~result_failed | at_limit);
+  assign passed = retire | (counted & ~resent & ~result_failed);
   assign newest_retired = at_limit & (unchecked == 7'd1);
   assign replay_start = failed & ~newest_retired;
 
   // Replay start slot
-  // The start slot is formed only here, from the registered failing slot, so
-  // that the decision stage keeps its setup slack for a longer start rule.
+  // The start slot is formed only here, from registered state, so that the
+  // decision stage keeps its setup slack. A retirement starts at the next slot.
   logic [5:0] replay_start_slot;
 
-  assign replay_start_slot = result_slot + {5'd0, retire};
+  assign replay_start_slot = retire ? oldest_slot + 6'd1 : oldest_slot - {4'd0, replay_back};
 
   // Decision, sampled by the RAM
   // A replay never reads the slot that is written in the same edge. When it
@@ -180,6 +187,22 @@
     end
   end
 
+  // Oldest unchecked slot and the slots a replay goes back over
+  // A retirement empties the span, so the retired burst is never sent again and
+  // results still due from the bursts re-sent before it are discarded.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      oldest_slot <= 6'd0;
+      replay_back <= 2'd0;
+    end else if (retire) begin
+      oldest_slot <= oldest_slot + 6'd1;
+      replay_back <= 2'd0;
+    end else if (passed) begin
+      oldest_slot <= oldest_slot + 6'd1;
+      replay_back <= replay_back + {1'b0, ~replay_back[1]};
+    end
+  end
+
   // Unchecked count and retry count of the oldest slot
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -218,7 +241,7 @@
     end else begin
       evt_retired <= retire;
       if (retire) begin
-        retired_slot <= result_slot;
+        retired_slot <= oldest_slot;
       end
       evt_edc_fail <= failed;
       evt_replay_start <= replay_start;
