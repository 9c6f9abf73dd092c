--- a/rtl/dgb_retry_queue.sv
+++ b/rtl/dgb_retry_queue.sv
@@ -59,6 +59,9 @@
   end
 
   // Ring
+  // An entry's valid bit is cleared as the entry is read, so that a raised EDC_LAT, which moves the read
+  // pointer back over entries already read, finds them empty. The write comes second and wins at
+  // EDC_LAT 31, where both pointers name one entry.
   logic [31:0]           ring_valid;
   logic [ENTRY_BITS-1:0] ring [32];
 
@@ -66,6 +69,7 @@
     if (!rst_n) begin
       ring_valid <= 32'd0;
     end else begin
+      ring_valid[read_pointer] <= 1'b0;
       ring_valid[write_pointer] <= entry_valid;
     end
   end
