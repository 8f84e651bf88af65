diff -ruN a/rtl/sbe.sv b/rtl/sbe.sv
--- a/rtl/sbe.sv
+++ b/rtl/sbe.sv
@@ -137,6 +137,8 @@
   // tracker
   logic                  alloc_valid;
   logic [TAG_W-1:0]      alloc_index;
+  logic                  merge_valid;
+  logic [TAG_W-1:0]      merge_index;
   logic [HOSTS-1:0]      snoop_new_valid;
   logic [TAG_W-1:0]      snoop_new_index;
   logic [HOSTS-1:0]      snoop_release_valid;
@@ -181,6 +183,8 @@
     .second_addr         (second_addr),
     .alloc_valid         (alloc_valid),
     .alloc_index         (alloc_index),
+    .merge_valid         (merge_valid),
+    .merge_index         (merge_index),
     .snoop_new_valid     (snoop_new_valid),
     .snoop_new_index     (snoop_new_index),
     .snoop_release_valid (snoop_release_valid),
@@ -234,6 +238,8 @@
     .head_valid       (head_valid),
     .alloc_valid      (alloc_valid),
     .alloc_index      (alloc_index),
+    .merge_valid      (merge_valid),
+    .merge_index      (merge_index),
     .alloc_data       (head_data),
     .alloc_be         (head_be),
     .par_inject       (par_inject),
diff -ruN a/rtl/sbe_linebuf.sv b/rtl/sbe_linebuf.sv
--- a/rtl/sbe_linebuf.sv
+++ b/rtl/sbe_linebuf.sv
@@ -8,6 +8,8 @@
   input  logic              head_valid,
   input  logic              alloc_valid,
   input  logic [TAG_W-1:0]  alloc_index,
+  input  logic              merge_valid,
+  input  logic [TAG_W-1:0]  merge_index,
   input  logic [LINE_W-1:0] alloc_data,
   input  logic [BE_W-1:0]   alloc_be,
   input  logic              par_inject,
@@ -33,7 +35,7 @@
     if (!rst_n) begin
       stage_valid <= 1'b0;
     end else begin
-      stage_valid <= alloc_valid;
+      stage_valid <= alloc_valid || merge_valid;
     end
   end
 
@@ -42,6 +44,7 @@
   logic [MACRO_BITS-1:0] stage_data [DATA_MACROS];
   logic [BE_W-1:0]       stage_be;
   logic                  stage_inject;
+  logic                  stage_merge;
   logic                  stage_clk;
 
   for (genvar macro = 0; macro < DATA_MACROS; macro++) begin : g_stage
@@ -70,9 +73,10 @@
   );
 
   always_ff @(posedge stage_clk) begin
-    stage_index <= alloc_index;
+    stage_index <= merge_valid ? merge_index : alloc_index;
     stage_be <= alloc_be;
     stage_inject <= par_inject;
+    stage_merge <= merge_valid;
   end
 
   // macro write ports
@@ -86,11 +90,12 @@
       write_data[macro] = stage_data[macro];
       for (int lane = 0; lane < 8; lane++) begin
         write_mask[macro][8*lane +: 8] = {8{stage_be[8*macro + lane]}};
-        stage_parity[8*macro + lane] = (^stage_data[macro][8*lane +: 8]) ^ stage_inject;
+        stage_parity[8*macro + lane] = (^stage_data[macro][8*lane +: 8]) ^ (stage_inject && !stage_merge);
       end
     end
+    // a merge writes ones under its own enables, which ORs them into the word
     write_data[BE_MACRO] = stage_be;
-    write_mask[BE_MACRO] = '1;
+    write_mask[BE_MACRO] = stage_be | {BE_W{!stage_merge}};
     write_data[PARITY_MACRO] = stage_parity;
     write_mask[PARITY_MACRO] = stage_be;
   end
diff -ruN a/rtl/sbe_regs.sv b/rtl/sbe_regs.sv
--- a/rtl/sbe_regs.sv
+++ b/rtl/sbe_regs.sv
@@ -41,7 +41,7 @@
   input  logic              status_aged
 );
 
-  localparam logic [7:0] REVISION = 8'h01;
+  localparam logic [7:0] REVISION = 8'h02;
 
   localparam logic [11:0] ADDR_CTRL = 12'h000;
   localparam logic [11:0] ADDR_STATUS = 12'h004;
diff -ruN a/rtl/sbe_tracker.sv b/rtl/sbe_tracker.sv
--- a/rtl/sbe_tracker.sv
+++ b/rtl/sbe_tracker.sv
@@ -18,6 +18,8 @@
   input  logic [ADDR_W-1:0]         second_addr,
   output logic                      alloc_valid,
   output logic [TAG_W-1:0]          alloc_index,
+  output logic                      merge_valid,
+  output logic [TAG_W-1:0]          merge_index,
 
   // snoop units
   output logic [HOSTS-1:0]          snoop_new_valid,
@@ -131,6 +133,7 @@
   logic [WRITE_ENTRIES-1:0]  entry_retire;
   logic [WRITE_ENTRIES-1:0]  entry_released;
   logic [WRITE_ENTRIES-1:0]  head_match;
+  logic [WRITE_ENTRIES-1:0]  merge_match;
   logic [WRITE_ENTRIES-1:0]  start_match;
 
   // read entry views
@@ -154,10 +157,14 @@
   logic                      read_stall;
   logic                      line_stall;
   logic                      full_stall;
+  logic                      line_clear;
+  logic                      merge_hit;
+  logic                      merge_go;
   logic                      alloc_go;
   logic                      chain;
 
   assign write_hit = |head_match;
+  assign merge_hit = |merge_match;
   assign start_head_match = start_valid_q && head_valid && start_addr_q == head_addr;
   assign start_second_match = start_valid_q && second_valid && start_addr_q == second_addr;
   assign start_live_hit = start_valid_q && |start_match;
@@ -171,13 +178,16 @@
   assign start_ahead = start_head_match && !head_stalled_q;
   assign start_held = start_live_hit || start_on_head || start_on_second;
 
+  // a partial write that hits its line merges into the tail or stalls, and never allocates
   assign read_stall = head_valid && (|read_match || start_ahead);
-  assign line_stall = head_valid && !read_stall && !head_full && write_hit;
-  assign full_stall = head_valid && !read_stall && !line_stall && !free_valid_q;
-  assign alloc_go = head_valid && !read_stall && !line_stall && free_valid_q;
+  assign line_clear = head_full || !write_hit;
+  assign line_stall = head_valid && !read_stall && !line_clear && !merge_hit;
+  assign merge_go = head_valid && !read_stall && !head_full && merge_hit;
+  assign full_stall = head_valid && !read_stall && line_clear && !free_valid_q;
+  assign alloc_go = head_valid && !read_stall && line_clear && free_valid_q;
   assign chain = alloc_go && write_hit;
 
-  assign head_pop = alloc_go;
+  assign head_pop = alloc_go || merge_go;
   assign alloc_valid = alloc_go;
   assign alloc_index = free_index_q;
 
@@ -185,10 +195,27 @@
     if (!rst_n) begin
       head_stalled_q <= 1'b0;
     end else begin
-      head_stalled_q <= head_valid && !alloc_go;
+      head_stalled_q <= head_valid && !head_pop;
     end
   end
 
+  // merge target
+  logic [TAG_W-1:0]          merge_target;
+  logic [TAG_W-1:0]          head_entry;
+
+  always_comb begin
+    merge_target = '0;
+    for (int entry = 0; entry < WRITE_ENTRIES; entry++) begin
+      if (merge_match[entry]) begin
+        merge_target = merge_target | TAG_W'(entry);
+      end
+    end
+  end
+
+  assign merge_valid = merge_go;
+  assign merge_index = merge_target;
+  assign head_entry = merge_go ? merge_target : free_index_q;
+
   // new entry fields
   logic [HOSTS-1:0]          new_outstanding;
   logic [2:0]                new_state;
@@ -252,6 +279,7 @@
     logic                load;
     logic                linked;
     logic                live;
+    logic                mergeable;
     logic                issued;
     logic [HOSTS-1:0]    responded;
 
@@ -262,6 +290,8 @@
     assign entry_released[entry] = release_valid && release_index == TAG_W'(entry);
     assign live = state_q != STATE_FREE && !entry_retire[entry];
     assign head_match[entry] = live && addr_q == head_addr;
+    assign mergeable = tail_q && host_q == head_host && (state_q == STATE_WAITING || state_q == STATE_QUEUED);
+    assign merge_match[entry] = head_match[entry] && mergeable;
     assign start_match[entry] = live && addr_q == start_addr_q;
 
     // the free entry takes the head's address whether or not the head is allocated, to keep the match decision off the gate enable
@@ -422,7 +452,7 @@
     end
   end
 
-  assign start_hold_index = start_on_head ? free_index_q : start_tail_index;
+  assign start_hold_index = start_on_head ? head_entry : start_tail_index;
 
   // read entries
   for (genvar read = 0; read < READ_ENTRIES; read++) begin : g_read
@@ -440,7 +470,7 @@
 
     assign start_here = start_valid_q && start_id_q == RID_W'(read);
     assign done_here = done_valid_q && done_id_q == RID_W'(read);
-    assign head_taken = on_head_q && alloc_go;
+    assign head_taken = on_head_q && head_pop;
     assign hold_retired = held_q && !on_head_q && !on_second_q && retire_valid && complete_index == hold_index_q;
 
     sbe_clock_gate u_gate (
@@ -464,8 +494,8 @@
       end else if (start_here) begin
         valid_q <= 1'b1;
         held_q <= start_held;
-        on_head_q <= (start_on_head && !alloc_go) || (start_on_second && alloc_go);
-        on_second_q <= start_on_second && !alloc_go;
+        on_head_q <= (start_on_head && !head_pop) || (start_on_second && head_pop);
+        on_second_q <= start_on_second && !head_pop;
       end else if (done_here) begin
         valid_q <= 1'b0;
         held_q <= 1'b0;
@@ -473,7 +503,7 @@
         on_second_q <= 1'b0;
       end else if (head_taken) begin
         on_head_q <= 1'b0;
-      end else if (on_second_q && alloc_go) begin
+      end else if (on_second_q && head_pop) begin
         on_head_q <= 1'b1;
         on_second_q <= 1'b0;
       // the hold follows the chain, so that a later write's snoop cannot overtake the read's data
@@ -486,7 +516,7 @@
       if (start_here) begin
         hold_index_q <= start_hold_index;
       end else if (head_taken) begin
-        hold_index_q <= free_index_q;
+        hold_index_q <= head_entry;
       end else if (hold_retired) begin
         hold_index_q <= release_index;
       end
@@ -594,6 +624,8 @@
         else $error("free entry register is not the lowest free entry");
       assert (!chain || $onehot(head_match & entry_tail))
         else $error("chained write does not meet exactly one tail");
+      assert (!merge_go || $onehot(merge_match))
+        else $error("merging write does not meet exactly one tail");
       assert (!start_live_hit || $onehot(start_match & entry_tail))
         else $error("read start does not meet exactly one tail");
     end
