--- a/rtl/dgb_retry_queue.sv
+++ b/rtl/dgb_retry_queue.sv
@@ -59,6 +59,10 @@
   end
 
   // Ring
+  // An entry's valid bit is cleared as the entry is read, so that a raised EDC_LAT, which moves the read
+  // pointer back over entries already read, finds them empty. The write wins at EDC_LAT 31, where both
+  // pointers name one entry. Each bit keeps an enable, so that synthesis maps it to the same register
+  // as before and a late ECO can patch its cone in place.
   logic [31:0]           ring_valid;
   logic [ENTRY_BITS-1:0] ring [32];
 
@@ -66,7 +70,13 @@
     if (!rst_n) begin
       ring_valid <= 32'd0;
     end else begin
-      ring_valid[write_pointer] <= entry_valid;
+      for (int index = 0; index < 32; index++) begin
+        if (5'(index) == write_pointer) begin
+          ring_valid[index] <= entry_valid;
+        end else if (5'(index) == read_pointer) begin
+          ring_valid[index] <= 1'b0;
+        end
+      end
     end
   end
 
