--- a/rtl/nma_ring.v
+++ b/rtl/nma_ring.v
@@ -169,6 +169,7 @@
 
   wire take = request_sync && !acknowledge && !busy && !rst;
   wire write_strobe = busy && held_write && !rst;
+  wire read_strobe = busy && !held_write && !rst;
 
   always @(posedge clk) begin
     if (take) begin
@@ -224,11 +225,14 @@
   end
 
   // error counters, a write wins over an event
+  // a read clears the count at the edge that captures it, and keeps an event of that edge
   always @(posedge clk) begin
     if (rst)
       corrected_count <= 16'd0;
     else if (write_strobe && held_address == 2'd2)
       corrected_count <= held_data;
+    else if (read_strobe && held_address == 2'd2)
+      corrected_count <= {15'd0, corrected_event};
     else if (corrected_event && corrected_count != 16'hffff)
       corrected_count <= corrected_count + 16'd1;
   end
@@ -238,6 +242,8 @@
       uncorrectable_count <= 16'd0;
     else if (write_strobe && held_address == 2'd3)
       uncorrectable_count <= held_data;
+    else if (read_strobe && held_address == 2'd3)
+      uncorrectable_count <= {15'd0, uncorrectable_event};
     else if (uncorrectable_event && uncorrectable_count != 16'hffff)
       uncorrectable_count <= uncorrectable_count + 16'd1;
   end
