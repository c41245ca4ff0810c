--- a/rtl/spine/kelvin_spine_walker.sv
+++ b/rtl/spine/kelvin_spine_walker.sv
@@ -6,7 +6,9 @@
 // header word in flight per slice), and a round robin grants one write and
 // one read a cycle into a grant register, from which the next cycle loads the
 // port's queues. The walker owns the header bookkeeping and writes it back in
-// header words that carry every change since the last one.
+// header words that carry every change since the last one. After an error
+// response it writes a copy-lost mark over header word 5, which fails every
+// later header check, and holds other writes until the mark is answered.
 module kelvin_spine_walker #(
   parameter int RECORD_DEPTH = 1,
   parameter int FREE_DEPTH   = 3
@@ -393,6 +395,16 @@
   logic        epoch_busy;
   logic        header_hold;
 
+  // Copy-lost mark
+  // The sticky error bit doubles as copy_lost, since both are set by any
+  // error response and cleared only by the core reset.
+  logic        copy_lost;
+  logic        lost_due;
+  logic        lost_out;
+  logic        lost_ready;
+  logic        lost_pick;
+  logic        lost_word_read;
+
   // Response queues of IDs 4, 5 and 7, and of the pops
   logic [15:0][1:0] record_queue;
   logic [3:0]       record_queue_head;
@@ -484,13 +496,15 @@
   assign b_entry_head = entries_retired[3:0];
 
   // stack queue entry: {control, channel, beats - 1}
-  // header queue entry: {kind, index}, kind 0 slice word, 1 bump word, 2 control
+  // header queue entry: {kind, index}, kind 0 slice word, 1 bump word, 2 control,
+  // 3 copy-lost mark
   logic       b_push_control;
   logic [1:0] b_push_channel;
   logic [2:0] b_push_beats;
   logic       b_slice_word;
   logic       b_bump_word;
   logic       b_control_word;
+  logic       b_lost_mark;
   logic [1:0] b_word_index;
   logic       b_control_entry;
 
@@ -500,6 +514,7 @@
   assign b_slice_word = b_header & (b_header_info[3:2] == 2'd0);
   assign b_bump_word = b_header & (b_header_info[3:2] == 2'd1);
   assign b_control_word = b_header & (b_header_info[3:2] == 2'd2);
+  assign b_lost_mark = b_header & (b_header_info[3:2] == 2'd3);
   assign b_word_index = b_header_info[1:0];
   assign b_control_entry = b_entry & entry_control[b_entry_head];
 
@@ -711,7 +726,15 @@
   assign write_beats[W_CONTROL] = 3'd1;
 
   assign read_ready[R_FETCH] = compare_valid & compare_ready & ~compare_match;
-  assign read_ready[R_CONTROL] = control_issue & ~control_write;
+  assign read_ready[R_CONTROL] = control_issue & ~control_write & ~(lost_out & lost_word_read);
+
+  // Copy-lost mark
+  // A mark and a read of header word 5 are never outstanding together (D1).
+  // One mark at a time keeps the header queue within its eight entries.
+  assign copy_lost = axi_error;
+  assign lost_word_read = (control_state == C_LOAD) & (control_word == 4'd5);
+  assign lost_ready = lost_due & ~lost_out & ~lost_word_read;
+  assign lost_pick = lost_due & write_pick[W_BUMP];
 
   // ---------------------------------------------------------------------
   // Round robin
@@ -723,11 +746,16 @@
 
   always_comb begin
     write_request = '0;
-    if (write_slot && write_open && aw_space != 2'd0) begin
+    if (write_slot && write_open && aw_space != 2'd0 && !lost_due && !lost_out) begin
       for (int s = 0; s < WRITES; s++) begin
         write_request[s] = write_ready[s] & ~write_grant[s];
       end
     end
+    // The copy-lost mark borrows channel 0's bump-word slot, which already
+    // addresses header word 5 with ID 7, and holds back every other write.
+    if (write_slot && write_open && aw_space != 2'd0 && lost_ready) begin
+      write_request[W_BUMP] = 1'b1;
+    end
     read_request = '0;
     if (read_slot) begin
       read_request = read_ready & ~read_grant;
@@ -921,6 +949,16 @@
       end
     endcase
 
+    // Once the copy is lost, every write of header word 0 or 5 goes out as a
+    // copy-lost mark. Setting address bits 3 and 5 turns word 0 into word 5.
+    if (copy_lost && (write_grant[W_BUMP]
+                      || (write_grant[W_CONTROL] && control_id == ID_HEADER
+                          && (control_address[6:3] == 4'd0 || control_address[6:3] == 4'd5)))) begin
+      aw_address[3] = 1'b1;
+      aw_address[5] = 1'b1;
+      w_data = '1;
+    end
+
     // later beats of a burst
     if (burst_active) begin
       w_load = burst_step;
@@ -1201,6 +1239,8 @@
       bump_busy <= '0;
       epoch_busy <= 1'b0;
       header_hold <= 1'b0;
+      lost_due <= 1'b0;
+      lost_out <= 1'b0;
 
       record_queue_head <= '0;
       record_queue_tail <= '0;
@@ -1241,8 +1281,18 @@
       end
 
 
+      // copy-lost mark
+      // The error comes last, so an error in the cycle of a mark's grant
+      // keeps lost_due set and another mark follows.
+      if (lost_pick) begin
+        lost_due <= 1'b0;
+        lost_out <= 1'b1;
+      end else if (b_lost_mark) begin
+        lost_out <= 1'b0;
+      end
       if ((b_valid & b_error) | (r_valid & r_error)) begin
         axi_error <= 1'b1;
+        lost_due <= 1'b1;
       end
 
       // transactions in flight
@@ -1264,7 +1314,8 @@
         if (write_pick[W_HEADER + c]) begin
           word_busy[c] <= 1'b1;
         end
-        if (write_pick[W_BUMP + c]) begin
+        // a copy-lost mark leaves channel 0's bump word free
+        if (write_pick[W_BUMP + c] && (c != 0 || !lost_due)) begin
           bump_busy[c] <= 1'b1;
         end
         if (read_pick[R_POP + c]) begin
@@ -1658,7 +1709,7 @@
           if (r_control) begin
             control_busy <= 1'b0;
             control_word <= control_word + 4'd1;
-            if (!load_clean) begin
+            if (!load_clean || r_error || copy_lost) begin
               header_bad <= 1'b1;
             end
             if (control_word == 4'd8) begin
@@ -1865,7 +1916,7 @@
   assign header_queue_write = (write_pick[W_HEADER +: 4] != '0) | (write_pick[W_BUMP +: 4] != '0)
                             | (write_pick[W_CONTROL] & (control_id == ID_HEADER));
   assign header_queue_value = write_pick[W_CONTROL] ? 4'b1000
-                            : (write_pick[W_BUMP +: 4] != '0) ? {2'd1, pick_index} : {2'd0, pick_index};
+                            : (write_pick[W_BUMP +: 4] != '0) ? {lost_due, 1'b1, pick_index} : {2'd0, pick_index};
 
   always_ff @(posedge clk) begin
     if (record_queue_write) begin
