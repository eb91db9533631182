--- a/rtl/lane/ssa_link_layer.sv
+++ b/rtl/lane/ssa_link_layer.sv
@@ -163,6 +163,8 @@
   logic drop_frame;
   logic frame_dropped;
   logic frame_write;
+  logic last_owed;
+  logic last_owed_write;
 
   // Decode received primitives
   assign got_rrdy = primitive_valid && primitive_code == PRIM_RRDY;
@@ -639,11 +641,14 @@
 
   // Receive FIFO writes: frame words first, and a dropped word drops the rest
   // of its frame. Frames on credit that a core reset voided are dropped and
-  // answered NAK.
+  // answered NAK. A frame that the full FIFO cuts after its first words owes
+  // a last word marked bad, which goes ahead of every later word once there
+  // is room. A core reset clears the FIFO and the debt with it.
   assign any_event = event_link_reset || event_refusal || event_opened || event_answer || event_closed;
-  assign frame_dropped = drop_frame || (frame_word_valid && (!rxq_write_ready || core_void || connection_void));
+  assign frame_dropped = drop_frame || last_owed || (frame_word_valid && (!rxq_write_ready || core_void || connection_void));
   assign frame_write = frame_word_valid && !frame_dropped;
-  assign event_write = !frame_word_valid && !stream_open && any_event && rxq_write_ready;
+  assign last_owed_write = last_owed && rxq_write_ready && !core_void;
+  assign event_write = !frame_word_valid && !stream_open && any_event && rxq_write_ready && !last_owed;
 
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -660,8 +665,17 @@
     end
   end
 
+  // Debt of a last word for a frame cut by the full FIFO
+  always_ff @(posedge clk) begin
+    if (reset || core_void || last_owed_write) begin
+      last_owed <= 1'b0;
+    end else if (frame_word_valid && stream_open && !drop_frame && !rxq_write_ready && !connection_void) begin
+      last_owed <= 1'b1;
+    end
+  end
+
   always_comb begin
-    rxq_write_valid = frame_write || event_write;
+    rxq_write_valid = frame_write || event_write || last_owed_write;
     rxq_write_word = frame_word;
     if (!frame_word_valid) begin
       rxq_write_word[63:0] = 64'd0;
@@ -680,6 +694,9 @@
         rxq_write_word[71:64] = {KIND_EVENT, EVENT_CLOSED};
       end
     end
+    if (last_owed) begin
+      rxq_write_word[71:64] = {KIND_LAST, 6'd0};
+    end
   end
 
   // Link rules
