diff --git a/tb/sbe_bench_pkg.sv b/tb/sbe_bench_pkg.sv
index 81d3ad1..2f44270 100644
--- a/tb/sbe_bench_pkg.sv
+++ b/tb/sbe_bench_pkg.sv
@@ -24,6 +24,70 @@ package sbe_bench_pkg;
   localparam logic [31:0] CTRL_PAR_INJECT = 32'h2;
   localparam logic [31:0] CTRL_CNT_CLEAR  = 32'h4;
 
+  // revision that the bench expects in PARAMS, 0x02 for the ECO's merge of partial writes
+  localparam int REVISION = 2;
+
+  // merge cases and their neighbours, counted by the scoreboard at the match decision
+  typedef enum int {
+    COVER_MERGE,
+    COVER_MERGE_TAIL_STAGED,
+    COVER_MERGE_AFTER_MERGE,
+    COVER_MERGE_REPEATED,
+    COVER_MERGE_ISSUING,
+    COVER_MERGE_QUEUED,
+    COVER_MERGE_WAITING,
+    COVER_MERGE_RELEASED,
+    COVER_MERGE_RELEASED_EMPTY,
+    COVER_MERGE_NO_ENABLE,
+    COVER_MERGE_HELD_HEAD,
+    COVER_MERGE_START_ON_HEAD,
+    COVER_MERGE_AFTER_START_STALL,
+    COVER_MERGE_HELD_TAIL,
+    COVER_MERGE_NO_FREE_ENTRY,
+    COVER_MERGE_INJECT_PENDING,
+    COVER_MERGE_MASK_CHANGED,
+    COVER_CHAIN_ON_MERGED,
+    COVER_READ_STALL_OVER_MERGE,
+    COVER_STALL_OTHER_HOST,
+    COVER_STALL_OLDER_SAME_HOST,
+    COVER_STALL_JUST_ISSUED,
+    COVER_STALL_ISSUED,
+    COVER_STALL_SNOOPED,
+    COVER_COUNT
+  } cover_t;
+
+  localparam int COVERS = int'(COVER_COUNT);
+
+  function automatic string cover_name(input int index);
+    case (index)
+      0: return "merge";
+      1: return "merge_tail_staged";
+      2: return "merge_after_merge";
+      3: return "merge_repeated";
+      4: return "merge_issuing";
+      5: return "merge_queued";
+      6: return "merge_waiting";
+      7: return "merge_released";
+      8: return "merge_released_empty";
+      9: return "merge_no_enable";
+      10: return "merge_held_head";
+      11: return "merge_start_on_head";
+      12: return "merge_after_start_stall";
+      13: return "merge_held_tail";
+      14: return "merge_no_free_entry";
+      15: return "merge_inject_pending";
+      16: return "merge_mask_changed";
+      17: return "chain_on_merged";
+      18: return "read_stall_over_merge";
+      19: return "stall_other_host";
+      20: return "stall_older_same_host";
+      21: return "stall_just_issued";
+      22: return "stall_issued";
+      23: return "stall_snooped";
+      default: return "unknown";
+    endcase
+  endfunction
+
   // queue depths of the receivers, equal to the engine's credit parameters
   localparam int HOST_DEPTH = 16;
   localparam int POOL_DEPTH = 16;
diff --git a/tb/sbe_tb.sv b/tb/sbe_tb.sv
index da4a9f7..a32495c 100644
--- a/tb/sbe_tb.sv
+++ b/tb/sbe_tb.sv
@@ -220,6 +220,9 @@ module sbe_tb;
   int sb_latency_max;
   int sb_latency_count;
   int sb_snoops_to_host [HOSTS];
+  int sb_merges;
+  int sb_merged_snoops [HOSTS];
+  int sb_covers [COVERS];
   logic [31:0] sb_entry_expect [64];
   logic [31:0] sb_entry_expect_mask [64];
   logic [31:0] sb_entry_addr_expect [64];
@@ -285,6 +288,9 @@ module sbe_tb;
     .latency_max       (sb_latency_max),
     .latency_count     (sb_latency_count),
     .snoops_to_host    (sb_snoops_to_host),
+    .merges            (sb_merges),
+    .merged_snoops     (sb_merged_snoops),
+    .covers            (sb_covers),
     .entry_expect      (sb_entry_expect),
     .entry_expect_mask (sb_entry_expect_mask),
     .entry_addr_expect (sb_entry_addr_expect)
@@ -385,6 +391,11 @@ module sbe_tb;
   int          first_ready_edge = -1;
   logic [LINE_W-1:0] pool_image [logic [ADDR_W-1:0]];
   logic [BE_W-1:0]   pool_image_be [logic [ADDR_W-1:0]];
+  int          line_pool_writes [logic [ADDR_W-1:0]];
+  logic [BE_W-1:0] line_pool_be [logic [ADDR_W-1:0]][$];
+  bit          line_pool_poison [logic [ADDR_W-1:0]][$];
+  int          line_pool_edges [logic [ADDR_W-1:0]][$];
+  int          line_bisnps [logic [HOST_W+ADDR_W-1:0]];
 
   always @(posedge clk) begin
     if (rst_n) begin
@@ -404,10 +415,21 @@ module sbe_tb;
             first_snoop_edge[addr] = cycle;
           end
           snoop_tag[addr] = int'(host_bisnp_tag[h*TAG_W +: TAG_W]);
+          if (!line_bisnps.exists({HOST_W'(h), addr})) begin
+            line_bisnps[{HOST_W'(h), addr}] = 0;
+          end
+          line_bisnps[{HOST_W'(h), addr}]++;
         end
       end
       if (pool_wr_valid) begin
         pool_edge[pool_wr_addr] = cycle;
+        if (!line_pool_writes.exists(pool_wr_addr)) begin
+          line_pool_writes[pool_wr_addr] = 0;
+        end
+        line_pool_writes[pool_wr_addr]++;
+        line_pool_be[pool_wr_addr].push_back(pool_wr_be);
+        line_pool_poison[pool_wr_addr].push_back(pool_wr_poison);
+        line_pool_edges[pool_wr_addr].push_back(cycle);
         tag_line[pool_wr_tag] = pool_wr_addr;
         if (pool_wr_be != '1 && tag_full[pool_wr_tag]) begin
           reused_after_full++;
@@ -443,6 +465,14 @@ module sbe_tb;
     end
   end
 
+  function automatic int bisnps_of(input logic [ADDR_W-1:0] addr, input int host);
+    return line_bisnps.exists({HOST_W'(host), addr}) ? line_bisnps[{HOST_W'(host), addr}] : 0;
+  endfunction
+
+  function automatic int pool_writes_of(input logic [ADDR_W-1:0] addr);
+    return line_pool_writes.exists(addr) ? line_pool_writes[addr] : 0;
+  endfunction
+
   // an event counts once its edge has passed, so that the order of processes at one edge does not matter
   function automatic bit seen(ref int events [logic [ADDR_W-1:0]], input logic [ADDR_W-1:0] addr);
     return events.exists(addr) && events[addr] < cycle;
@@ -455,6 +485,11 @@ module sbe_tb;
     completion_edge.delete();
     line_completions.delete();
     snoop_tag.delete();
+    line_pool_writes.delete();
+    line_pool_be.delete();
+    line_pool_poison.delete();
+    line_pool_edges.delete();
+    line_bisnps.delete();
   endtask
 
   // waits
@@ -655,6 +690,9 @@ module sbe_tb;
     logic [31:0] data;
     reg_read(REG_PARAMS, data);
     entries = int'(data[7:0]);
+    if (int'(data[31:24]) != REVISION) begin
+      fail($sformatf("PARAMS gives revision %0d, the bench checks revision %0d", data[31:24], REVISION));
+    end
     if (entries < 48 || entries > 64) begin
       fail($sformatf("PARAMS gives %0d write entries, outside 48 to 64", entries));
       entries = 64;
@@ -696,10 +734,10 @@ module sbe_tb;
     $display("workload: %0d lines, %0d lines in %0d cycles in the steady state", lines, n2 - n1, e2 - e1);
     $display("FIGURE lines_per_ns %.3f", rate);
     $display("FIGURE cycles %0d", last_edge - first_edge);
-    if (rate < 0.9) begin
-      fail($sformatf("sustained rate %.3f lines/ns is below 0.9", rate));
+    // judged as printed, to three places
+    if ($rtoi(rate * 1000.0 + 0.5) < 1000) begin
+      fail($sformatf("sustained rate %.3f lines/ns is below one line per ns", rate));
     end
-    check_latency = 0;
   endtask
 
   // same-line chains and partial-write stalls
@@ -1455,7 +1493,7 @@ module sbe_tb;
     int          counts [8];
 
     // identity and idle status
-    reg_expect(REG_PARAMS, 32'hFF0F_FF00, 32'h0108_1000);
+    reg_expect(REG_PARAMS, 32'hFF0F_FF00, {8'(REVISION), 24'h08_1000});
     reg_expect(REG_STATUS, 32'h011F_FF01, 32'h0000_0001);
 
     // responses to bad accesses
@@ -2195,7 +2233,7 @@ module sbe_tb;
     read_done_delay = 6;
     pool_image.delete();
     pool_image_be.delete();
-    foreach (snoops_before[h]) snoops_before[h] = sb_snoops_to_host[h];
+    foreach (snoops_before[h]) snoops_before[h] = sb_snoops_to_host[h] + sb_merged_snoops[h];
     accepted_before = sb_accepted;
     enabled = 0;
     for (int i = 0; i < CASE_RECORDS; i++) begin
@@ -2247,9 +2285,10 @@ module sbe_tb;
         end
         4'd6: begin
           automatic int h = int'(result[627:625]);
-          if (sb_snoops_to_host[h] - snoops_before[h] != int'(result[31:0])) begin
-            fail($sformatf("model case: %0d BISnp to host %0d, the reference model expects %0d",
-                           sb_snoops_to_host[h] - snoops_before[h], h, result[31:0]));
+          // the model snoops for every write, and a merged write sends none of its own
+          if (sb_snoops_to_host[h] + sb_merged_snoops[h] - snoops_before[h] != int'(result[31:0])) begin
+            fail($sformatf("model case: %0d BISnp to host %0d with those that merges saved, the reference model expects %0d",
+                           sb_snoops_to_host[h] + sb_merged_snoops[h] - snoops_before[h], h, result[31:0]));
           end
         end
         4'd7: begin
@@ -2273,6 +2312,536 @@ module sbe_tb;
   endtask
 
 
+  // the fabric takes the line at that edge, with the FIFO ready and nothing queued ahead of it
+  task automatic send_at(input line_t line, input int edge_number);
+    wait_until_edge(edge_number - 1);
+    if (cycle != edge_number - 1) begin
+      fail($sformatf("bench: edge %0d had passed before its line was sent", edge_number));
+    end
+    send(line);
+  endtask
+
+  // a held completion, granted so that the engine samples it at that edge
+  task automatic complete_at(input int edge_number);
+    do @(negedge clk); while (cycle < edge_number - 1);
+    if (cycle != edge_number - 1) begin
+      fail($sformatf("bench: edge %0d had passed before its completion was granted", edge_number));
+    end
+    cpl_grant = 1;
+    @(negedge clk);
+    cpl_grant = 0;
+  endtask
+
+  // read starts of one line on consecutive edges
+  task automatic read_start_run(input logic [ADDR_W-1:0] addr, input int count, output int ids [$],
+                                output int first_edge);
+    ids.delete();
+    first_edge = -1;
+    @(negedge clk);
+    for (int k = 0; k < count; k++) begin
+      automatic int id = -1;
+      for (int i = 0; i < READ_ENTRIES; i++) begin
+        automatic int candidate = (read_next_id + i) % READ_ENTRIES;
+        automatic bit taken = read_busy[candidate];
+        foreach (ids[j]) if (ids[j] == candidate) taken = 1;
+        if (!taken && id < 0) id = candidate;
+      end
+      if (id < 0) begin
+        fail("bench: no free read id for a run of starts");
+        break;
+      end
+      ids.push_back(id);
+      read_next_id = (id + 1) % READ_ENTRIES;
+      rdp_start_valid = 1;
+      rdp_start_id = RID_W'(id);
+      rdp_start_addr = addr;
+      @(posedge clk);
+      if (k == 0) first_edge = cycle;
+      @(negedge clk);
+    end
+    rdp_start_valid = 0;
+  endtask
+
+  task automatic expect_pool_writes(input logic [ADDR_W-1:0] addr, input int count, input string what);
+    if (pool_writes_of(addr) != count) begin
+      fail($sformatf("%s: %0d pool writes of line %h, expected %0d", what, pool_writes_of(addr), addr, count));
+    end
+  endtask
+
+  task automatic expect_pool_be(input logic [ADDR_W-1:0] addr, input int position, input logic [BE_W-1:0] be,
+                                input string what);
+    if (!line_pool_be.exists(addr) || line_pool_be[addr].size() <= position) begin
+      fail($sformatf("%s: line %h has no pool write %0d", what, addr, position));
+    end else if (line_pool_be[addr][position] !== be) begin
+      fail($sformatf("%s: pool write %0d of line %h carries byte enables %h, expected %h", what, position,
+                     addr, line_pool_be[addr][position], be));
+    end
+  endtask
+
+  task automatic expect_pool_poison(input logic [ADDR_W-1:0] addr, input int position, input bit poison,
+                                    input string what);
+    if (!line_pool_poison.exists(addr) || line_pool_poison[addr].size() <= position) begin
+      fail($sformatf("%s: line %h has no pool write %0d", what, addr, position));
+    end else if (line_pool_poison[addr][position] !== poison) begin
+      fail($sformatf("%s: pool write %0d of line %h has poison %b, expected %b", what, position, addr,
+                     line_pool_poison[addr][position], poison));
+    end
+  endtask
+
+  // two full writes of one line from one host, the second chained behind the first while the pool
+  // holds the first one's completion
+  task automatic hold_chain(input logic [ADDR_W-1:0] addr, input int host);
+    cpl_hold = 1;
+    send(make_line(addr, host, '1));
+    while (!seen(pool_edge, addr)) @(posedge clk);
+    send(make_line(addr, host, '1));
+    wait_fabric_empty();
+    wait_edges(8);
+  endtask
+
+  // A partial write one to four edges after its tail from the same host, and one from another host.
+  // The tail's BISnps are on the ports in its third cycle, so a write matched in that cycle still
+  // merges and one matched a cycle later stalls.
+  task automatic merge_queued_window();
+    set_region(0, '0, '1, 8'b0010_0100, 1);
+    set_hosts(2, 0);
+    for (int gap = 0; gap <= 4; gap++) begin
+      automatic logic [ADDR_W-1:0] a = 46'h5_0000 + 46'(gap);
+      automatic line_t tail = make_line(a, 2, 64'h0000_00FF_0000_FFFF);
+      automatic line_t late = make_line(a, (gap == 0) ? 3 : 2, 64'h00FF_0000_0000_0F0F);
+      automatic int distance = (gap == 0) ? 1 : gap;
+      automatic bit merges = REVISION >= 2 && gap >= 1 && gap <= 3;
+      automatic string what = $sformatf("partial write %0d edges after its tail%s", distance,
+                                        (gap == 0) ? ", other host" : "");
+      automatic int take;
+      @(posedge clk);
+      take = cycle + 1;
+      send(tail);
+      send_at(late, take + distance);
+      wait_until_edge(take + distance + 1);
+      if (accept_edge[a] != take + distance) begin
+        fail($sformatf("bench: %s taken at edge %0d, not %0d", what, accept_edge[a], take + distance));
+      end
+      drain();
+      if (!first_snoop_edge.exists(a) || first_snoop_edge[a] != take + 4) begin
+        fail($sformatf("bench: %s: the tail's BISnp was not sampled at edge %0d", what, take + 4));
+      end
+      expect_pool_writes(a, merges ? 1 : 2, what);
+      expect_pool_be(a, 0, merges ? tail.be | late.be : tail.be, what);
+      if (bisnps_of(a, 5) != (merges ? 1 : 2)) begin
+        fail($sformatf("%s: %0d BISnp of line %h to host 5, expected %0d", what, bisnps_of(a, 5), a,
+                       merges ? 1 : 2));
+      end
+    end
+  endtask
+
+  // A merge into every entry. Lines that wait for host 5 hold the entries below the tail, which takes
+  // the lowest free one, and the partial write behind it merges while the tail is in write staging.
+  task automatic merge_every_entry();
+    set_region(0, '0, '1, 8'b0100_0100, 1);
+    set_region(1, 46'h5_2000, 46'h5_20FF, 8'b0010_0000, 1);
+    set_hosts(1, 0);
+    host_enable[5] = 0;
+    for (int k = 0; k < entries; k++) begin
+      automatic logic [ADDR_W-1:0] a = 46'h5_1100 + 46'(k);
+      automatic line_t tail = make_line(a, 2, 64'h0000_0000_0000_00FF << (8 * (k % 7)));
+      automatic line_t late = make_line(a, 2, 64'h0000_0000_0000_0F0F << (8 * (k % 7)));
+      automatic int take;
+      @(posedge clk);
+      take = cycle + 1;
+      send(tail);
+      send_at(late, take + 1);
+      wait_live(k, 500, $sformatf("merge into entry %0d", k));
+      expect_pool_writes(a, (REVISION >= 2) ? 1 : 2, $sformatf("merge into entry %0d", k));
+      expect_pool_be(a, 0, (REVISION >= 2) ? tail.be | late.be : tail.be, $sformatf("merge into entry %0d", k));
+      if (k < entries - 1) begin
+        send(make_line(46'h5_2000 + 46'(k), 2, '1));
+        wait_fabric_empty();
+        wait_edges(2);
+      end
+    end
+    host_enable[5] = 1;
+    drain();
+  endtask
+
+  // Partial writes that merge into a waiting tail on consecutive edges, one with no byte enable, a
+  // full write that chains behind the merged tail and takes a merge itself, and a partial write from
+  // the older tail's host, which stalls.
+  task automatic merge_chained();
+    logic [ADDR_W-1:0] a;
+    logic [31:0] status;
+    a = 46'h5_0100;
+    share_all();
+    set_hosts(2, 0);
+    hold_chain(a, 1);
+    send(make_line(a, 4, '1));
+    wait_fabric_empty();
+    wait_edges(8);
+    send(make_line(a, 4, 64'h0000_0000_0000_FF00));
+    send(make_line(a, 4, 64'hF000_0000_0000_0F00));
+    send(make_line(a, 4, 64'h0));
+    send(make_line(a, 6, '1));
+    send(make_line(a, 6, 64'h0000_0FF0_0000_0000));
+    if (REVISION >= 2) begin
+      wait_fabric_empty();
+      wait_edges(8);
+      reg_read(REG_STATUS, status);
+      if (status[15:8] != 8'd4) begin
+        fail($sformatf("STATUS reads %h with four entries of a merged chain in use", status));
+      end
+      check_debug_window("merged chain", 1);
+    end
+    send(make_line(a, 4, 64'h0000_0000_00FF_0000));
+    send(make_line(a + 1, 1, '1));
+    wait_edges(40);
+    cpl_hold = 0;
+    drain();
+    if (REVISION >= 2) begin
+      expect_pool_writes(a, 5, "merges into a waiting tail");
+      expect_pool_be(a, 4, 64'h0000_0000_00FF_0000, "partial write behind a merged chain");
+    end else begin
+      expect_pool_writes(a, 9, "partial writes behind a chain");
+    end
+  endtask
+
+  // The predecessor's completion is sampled one edge before, at, or one edge after the edge that
+  // starts the match cycle of a partial write from the tail's host. A tail with an empty mask becomes
+  // SNOOPED at its release, so the write merges up to the cycle of the completion and stalls after
+  // it, and the memory writer skips the tail while the merge is in write staging. A released tail
+  // with a mask is QUEUED and still merges.
+  task automatic merge_release();
+    set_region(0, '0, '1, 8'b0000_0100, 1);
+    set_region(1, 46'h5_1000, 46'h5_10FF, 8'b1000_0100, 1);
+    set_hosts(2, 0);
+    for (int masked = 0; masked < 2; masked++) begin
+      for (int offset = -1; offset <= 1; offset++) begin
+        automatic logic [ADDR_W-1:0] a = ((masked == 1) ? 46'h5_1000 : 46'h5_0200) + 46'(offset + 1);
+        automatic line_t late = make_line(a, 2, 64'h0F0F_0000_0000_00F0);
+        automatic bit merges = REVISION >= 2 && (offset <= 0 || masked == 1);
+        automatic string what = $sformatf("partial write matched %0d cycles after the completion that releases its tail%s",
+                                          offset, (masked == 1) ? ", tail with a mask" : "");
+        automatic int release_edge;
+        hold_chain(a, 2);
+        @(posedge clk);
+        release_edge = cycle + 6;
+        fork
+          complete_at(release_edge);
+          send_at(late, release_edge + offset);
+        join
+        wait_until_edge(release_edge + 2);
+        if (accept_edge[a] != release_edge + offset || !line_completions.exists(a) ||
+            line_completions[a][0] != release_edge) begin
+          fail($sformatf("bench: %s missed its edges", what));
+        end
+        cpl_hold = 0;
+        drain();
+        expect_pool_writes(a, merges ? 2 : 3, what);
+        if (masked == 0) begin
+          automatic int expected = release_edge + ((merges && offset == 0) ? 7 : 6);
+          if (!line_pool_edges.exists(a) || line_pool_edges[a].size() < 2 || line_pool_edges[a][1] != expected) begin
+            fail($sformatf("%s: the tail's pool write was not sampled at edge %0d", what, expected));
+          end
+        end
+      end
+    end
+  endtask
+
+  // Reads and merges: a start at the edge that brings the write into the match stage, a start in
+  // the cycle in which the head merges, a start held on the tail before a later merge, and a read
+  // held on the second slot whose write merges once the head ahead of it leaves.
+  task automatic merge_reads();
+    logic [ADDR_W-1:0] a;
+    logic [ADDR_W-1:0] b;
+    int ids [$];
+    int first;
+    int id;
+    int start;
+    int blocking_id;
+    int position;
+    share_all();
+    set_hosts(2, 0);
+    read_done_delay = 4;
+    position = (REVISION >= 2) ? 1 : 2;
+
+    a = 46'h5_0300;
+    hold_chain(a, 3);
+    @(posedge clk);
+    send(make_line(a, 3, 64'h0000_FF00_0000_0000));
+    read_start_run(a, 2, ids, first);
+    if (accept_edge[a] != first) begin
+      fail("bench: the partial write and the first read start did not meet at one edge");
+    end
+    wait_until_edge(first + 3);
+    if (!rdp_hold[ids[0]] || !rdp_hold[ids[1]]) begin
+      fail($sformatf("reads started with a partial write and in its next cycle have holds %b %b",
+                     rdp_hold[ids[0]], rdp_hold[ids[1]]));
+    end
+    read_start(a, id, start);
+    wait_edges(2);
+    send(make_line(a, 3, 64'h0000_0000_0000_000F));
+    wait_fabric_empty();
+    wait_edges(10);
+    cpl_hold = 0;
+    drain();
+    expect_hold_end(ids[0], a, position, "read started at the edge of a partial write that merges");
+    expect_hold_end(ids[1], a, position, "read started in the cycle of a merge");
+    expect_hold_end(id, a, position, "read held on a tail that takes a merge");
+    expect_pool_writes(a, (REVISION >= 2) ? 2 : 4, "reads beside merges");
+
+    a = 46'h5_0401;
+    b = 46'h5_0400;
+    hold_chain(a, 5);
+    read_done_enable = 0;
+    read_start(b, blocking_id, start);
+    wait_edges(2);
+    send(make_line(b, 0, '1));
+    send(make_line(a, 5, 64'h00FF_0000_0000_0000));
+    wait_fabric_empty();
+    wait_edges(3);
+    read_start(a, id, start);
+    wait_edges(4);
+    if (!rdp_hold[id] || rdp_hold[blocking_id]) begin
+      fail($sformatf("holds %b %b for a read of the second slot and the read that stalls the head",
+                     rdp_hold[id], rdp_hold[blocking_id]));
+    end
+    @(negedge clk);
+    read_done_enable = 1;
+    wait_edges(20);
+    cpl_hold = 0;
+    drain();
+    expect_hold_end(id, a, position, "read held on the second slot, whose write merges");
+    expect_pool_writes(a, (REVISION >= 2) ? 2 : 3, "read held on the second slot");
+  endtask
+
+  // A merge with every entry in use, and a full write of a new line behind it, which waits for an entry
+  task automatic merge_no_free_entry();
+    logic [ADDR_W-1:0] a;
+    int lines_before;
+    a = 46'h5_0500;
+    share_all();
+    set_hosts(1, 0);
+    hold_chain(a, 5);
+    for (int i = 0; i < entries - 2; i++) send(make_line(46'h5_0600 + 46'(i), i % HOSTS, '1));
+    wait_fabric_empty();
+    while (sb_live < entries) @(posedge clk);
+    wait_edges(10);
+    send(make_line(a, 5, 64'h0000_0000_FFFF_0000));
+    send(make_line(46'h5_0700, 1, '1));
+    send(make_line(46'h5_0701, 1, '1));
+    wait_edges(20);
+    if (first_snoop_edge.exists(46'h5_0700)) begin
+      fail("a full write of a new line was snooped while every entry was in use");
+    end
+    if (fab_queue.size() != ((REVISION >= 2) ? 0 : 1)) begin
+      fail($sformatf("%0d lines wait at the fabric behind a partial write with every entry in use",
+                     fab_queue.size()));
+    end
+    if (REVISION >= 2 && sb_live != entries + 2) begin
+      fail($sformatf("%0d lines in flight after a merge with every entry in use, expected %0d", sb_live, entries + 2));
+    end
+    cpl_hold = 0;
+    drain();
+    expect_pool_writes(a, (REVISION >= 2) ? 2 : 3, "merge with every entry in use");
+  endtask
+
+  // A merge leaves a pending parity injection to the next allocated line, and a merge that rewrites
+  // every byte of an injected tail clears its poison.
+  task automatic merge_parity_inject();
+    logic [ADDR_W-1:0] a;
+    share_all();
+    set_hosts(2, 0);
+    a = 46'h5_0800;
+    hold_chain(a, 6);
+    reg_write(REG_CTRL, CTRL_EN | CTRL_PAR_INJECT);
+    send(make_line(a, 6, 64'h0000_00FF_0000_0000));
+    wait_fabric_empty();
+    wait_edges(6);
+    reg_expect(REG_CTRL, 32'h3, 32'h3);
+    send(make_line(a + 1, 0, '1));
+    wait_fabric_empty();
+    wait_edges(10);
+    cpl_hold = 0;
+    drain();
+    if (REVISION >= 2) begin
+      expect_pool_poison(a, 1, 0, "tail that took a merge while an injection was pending");
+      expect_pool_poison(a + 1, 0, 1, "first line allocated after a merge with an injection pending");
+    end else begin
+      expect_pool_poison(a, 2, 1, "partial write allocated with an injection pending");
+      expect_pool_poison(a + 1, 0, 0, "line behind the injected partial write");
+    end
+
+    for (int covered = 0; covered < 2; covered++) begin
+      automatic logic [ADDR_W-1:0] c = 46'h5_0810 + 46'(covered);
+      automatic line_t tail = make_line(c, 6, 64'h0000_0000_0000_0FF0);
+      automatic line_t late = make_line(c, 6, (covered == 1) ? 64'h0000_0000_0000_FFFF : 64'h0000_0000_0000_00FF);
+      automatic int take;
+      reg_write(REG_CTRL, CTRL_EN | CTRL_PAR_INJECT);
+      @(posedge clk);
+      take = cycle + 1;
+      send(tail);
+      send_at(late, take + 1);
+      drain();
+      if (REVISION >= 2) begin
+        expect_pool_poison(c, 0, covered == 0, $sformatf("injected tail with %s of its bytes rewritten by a merge",
+                                                          (covered == 1) ? "all" : "some"));
+      end else begin
+        expect_pool_poison(c, 0, 1, "injected partial write");
+        expect_pool_poison(c, 1, 0, "partial write behind an injected one");
+      end
+    end
+  endtask
+
+  // a region write between the tail's allocation and a merge into it: the tail keeps its mask
+  task automatic merge_region_change();
+    logic [ADDR_W-1:0] a;
+    a = 46'h5_0900;
+    set_region(0, '0, '1, 8'b0000_0010, 1);
+    set_hosts(2, 0);
+    hold_chain(a, 0);
+    reg_write(12'(region_offset(0, 4)), 32'h0000_0142);
+    send(make_line(a, 0, 64'h0000_0000_0000_F00F));
+    wait_fabric_empty();
+    wait_edges(10);
+    cpl_hold = 0;
+    drain();
+    if (bisnps_of(a, 6) != ((REVISION >= 2) ? 0 : 1)) begin
+      fail($sformatf("%0d BISnp of line %h to host 6, which joined the sharers before a merge", bisnps_of(a, 6), a));
+    end
+  endtask
+
+  // A full write chained behind an entry whose completion the pool holds takes a merge. The merged
+  // write has no BISnp, pool write or completion of its own.
+  task automatic merge_counters();
+    logic [ADDR_W-1:0] a;
+    logic [31:0] value;
+    int counters [4];
+    int expected [4];
+    a = 46'h5_0A00;
+    counters = '{CNT_LINES_ACCEPTED, CNT_LINES_RETIRED, CNT_POOL_WRITES, CNT_BISNP_SENT};
+    if (REVISION >= 2) begin
+      expected = '{3, 2, 2, 3};
+    end else begin
+      expected = '{3, 3, 3, 4};
+    end
+    set_region(0, '0, '1, 8'b0000_0011, 1);
+    set_hosts(2, 0);
+    drain();
+    reg_write(REG_CTRL, CTRL_EN | CTRL_CNT_CLEAR);
+    wait_edges(4);
+    cpl_hold = 1;
+    send(make_line(a, 2, '1));
+    while (!seen(pool_edge, a)) @(posedge clk);
+    send(make_line(a, 0, '1));
+    send(make_line(a, 0, 64'h0000_0000_0000_00F0));
+    wait_fabric_empty();
+    wait_edges(8);
+    cpl_hold = 0;
+    drain();
+    foreach (counters[i]) begin
+      read_counter(counters[i], value);
+      if (value != 32'(expected[i])) begin
+        fail($sformatf("write merged into a chained tail: counter %0d reads %0d, expected %0d", counters[i],
+                       value, expected[i]));
+      end
+    end
+  endtask
+
+  // merges of partial writes into the tail of their line, where they meet other requests
+  task automatic test_merge();
+    logic [31:0] value;
+    int counts_before [COUNTERS];
+    int covers_before [COVERS];
+    int merges_before;
+    int expected;
+    string name;
+    share_all();
+    set_hosts(2, 0);
+    cpl_delay = 2;
+    cpl_jitter = 0;
+    clear_monitors();
+    $display("edge %0d: %s", cycle, "merge_counters");
+    merge_counters();
+    share_all();
+    drain();
+    reg_write(REG_CTRL, CTRL_EN | CTRL_CNT_CLEAR);
+    wait_edges(4);
+    counts_before[CNT_LINES_ACCEPTED] = sb_accepted;
+    counts_before[CNT_LINES_RETIRED] = sb_completed;
+    counts_before[CNT_BISNP_SENT] = sb_bisnps;
+    counts_before[CNT_BIRSP_TAKEN] = sb_birsps;
+    counts_before[CNT_POOL_WRITES] = sb_pool_writes;
+    counts_before[CNT_PARITY_ERRORS] = sb_poisoned;
+    counts_before[CNT_READ_STALL_CYCLES] = sb_read_stalls;
+    counts_before[CNT_LINE_STALL_CYCLES] = sb_line_stalls;
+    counts_before[CNT_CHAINED_WRITES] = sb_chained;
+    counts_before[CNT_FULL_STALL_CYCLES] = sb_full_stalls;
+    counts_before[CNT_READS_HELD] = sb_held_reads;
+    covers_before = sb_covers;
+    merges_before = sb_merges;
+    clear_monitors();
+
+    $display("edge %0d: %s", cycle, "merge_queued_window");
+    merge_queued_window();
+    $display("edge %0d: %s", cycle, "merge_every_entry");
+    merge_every_entry();
+    $display("edge %0d: %s", cycle, "merge_chained");
+    merge_chained();
+    $display("edge %0d: %s", cycle, "merge_release");
+    merge_release();
+    $display("edge %0d: %s", cycle, "merge_reads");
+    merge_reads();
+    $display("edge %0d: %s", cycle, "merge_no_free_entry");
+    merge_no_free_entry();
+    $display("edge %0d: %s", cycle, "merge_parity_inject");
+    merge_parity_inject();
+    $display("edge %0d: %s", cycle, "merge_region_change");
+    merge_region_change();
+    share_all();
+
+    // counters against the scoreboard
+    for (int i = 0; i < COUNTERS; i++) begin
+      if (i == CNT_AGED_CYCLES) continue;
+      read_counter(i, value);
+      case (i)
+        CNT_LINES_ACCEPTED:    expected = sb_accepted;
+        CNT_LINES_RETIRED:     expected = sb_completed;
+        CNT_BISNP_SENT:        expected = sb_bisnps;
+        CNT_BIRSP_TAKEN:       expected = sb_birsps;
+        CNT_POOL_WRITES:       expected = sb_pool_writes;
+        CNT_PARITY_ERRORS:     expected = sb_poisoned;
+        CNT_READ_STALL_CYCLES: expected = sb_read_stalls;
+        CNT_LINE_STALL_CYCLES: expected = sb_line_stalls;
+        CNT_CHAINED_WRITES:    expected = sb_chained;
+        CNT_FULL_STALL_CYCLES: expected = sb_full_stalls;
+        default:               expected = sb_held_reads;
+      endcase
+      if (value != 32'(expected - counts_before[i])) begin
+        fail($sformatf("merge cases: counter %0d reads %0d, expected %0d", i, value, expected - counts_before[i]));
+      end
+    end
+    if ((sb_accepted - counts_before[CNT_LINES_ACCEPTED]) - (sb_completed - counts_before[CNT_LINES_RETIRED]) !=
+        sb_merges - merges_before) begin
+      fail($sformatf("merge cases: %0d lines accepted and %0d retired with %0d merges",
+                     sb_accepted - counts_before[CNT_LINES_ACCEPTED], sb_completed - counts_before[CNT_LINES_RETIRED],
+                     sb_merges - merges_before));
+    end
+
+    // every case met, or in the base revision no merge at all
+    for (int c = 0; c < COVERS; c++) begin
+      automatic int count = sb_covers[c] - covers_before[c];
+      automatic bit merge_point = c < int'(COVER_READ_STALL_OVER_MERGE);
+      name = cover_name(c);
+      $display("cover %s %0d", name, count);
+      if (REVISION >= 2 && count == 0) begin
+        fail($sformatf("merge case %s was never met", name));
+      end else if (REVISION < 2 && merge_point && count != 0) begin
+        fail($sformatf("base revision: merge case %s met %0d times", name, count));
+      end
+    end
+    $display("merge cases: %0d merges", sb_merges - merges_before);
+  endtask
+
+
   // watchdog
   int watchdog_edges = 200000;
 
@@ -2288,7 +2857,7 @@ module sbe_tb;
   // Each test runs in a process of its own. The simulator compiles every process as one function with
   // all its tasks inlined, and a single process holding every test took about 18 minutes to compile.
   event start_workload, start_chain, start_read, start_picker, start_order, start_regs, start_core_reset,
-        start_reset_sync, start_mgmt_reset, start_random, start_model_case;
+        start_reset_sync, start_mgmt_reset, start_random, start_model_case, start_merge;
 
   initial begin
     void'($value$plusargs("test=%s", test_name));
@@ -2300,6 +2869,7 @@ module sbe_tb;
     case (test_name)
       "workload":   -> start_workload;
       "chain":      -> start_chain;
+      "merge":      -> start_merge;
       "read":       -> start_read;
       "picker":     -> start_picker;
       "order":      -> start_order;
@@ -2330,6 +2900,14 @@ module sbe_tb;
     drain();
     test_retire();
     drain();
+    -> start_merge;
+  end
+
+  // the merge cases follow the chain run's own cases, in a process of their own
+  initial begin
+    @(start_merge);
+    test_merge();
+    drain();
     finish_bench();
   end
 
@@ -2407,8 +2985,8 @@ module sbe_tb;
       $display("accept to BISnp: %0d writes measured", sb_latency_count);
       $display("FIGURE accept_to_bisnp_max %0d", sb_latency_max);
     end
-    $display("%0d edges; lines accepted %0d, pool writes %0d, completions %0d, BISnp %0d, BIRsp %0d, poisoned %0d, reads held %0d",
-             cycle, sb_accepted, sb_pool_writes, sb_completed, sb_bisnps, sb_birsps, sb_poisoned, sb_held_reads);
+    $display("%0d edges; lines accepted %0d, pool writes %0d, completions %0d, BISnp %0d, BIRsp %0d, poisoned %0d, reads held %0d, merges %0d",
+             cycle, sb_accepted, sb_pool_writes, sb_completed, sb_bisnps, sb_birsps, sb_poisoned, sb_held_reads, sb_merges);
     if (sb_errors == 0 && bench_errors == 0 && overflows == 0) begin
       $display("BENCH PASS");
     end else begin
diff --git a/tb/sbe_tb_scoreboard.sv b/tb/sbe_tb_scoreboard.sv
index 3b05d84..b318873 100644
--- a/tb/sbe_tb_scoreboard.sv
+++ b/tb/sbe_tb_scoreboard.sv
@@ -68,6 +68,9 @@ module sbe_tb_scoreboard
   output int                      latency_max,
   output int                      latency_count,
   output int                      snoops_to_host [HOSTS],
+  output int                      merges,
+  output int                      merged_snoops [HOSTS],
+  output int                      covers [COVERS],
   output logic [31:0]             entry_expect [64],
   output logic [31:0]             entry_expect_mask [64],
   output logic [31:0]             entry_addr_expect [64]
@@ -89,6 +92,9 @@ module sbe_tb_scoreboard
   int count_latency_max;
   int count_latency;
   int count_snoops [HOSTS];
+  int count_merges;
+  int count_merged_snoops [HOSTS];
+  int count_covers [COVERS];
 
   typedef struct {
     line_t            line;
@@ -100,7 +106,7 @@ module sbe_tb_scoreboard
     int               out_edge;
     int               last_snoop_edge;
     int               pool_edge;
-    bit               poison;
+    logic [BE_W-1:0]  bad_parity;
     bit               latency_check;
     bit               credit_short;
     int               alloc_cycle;
@@ -108,6 +114,10 @@ module sbe_tb_scoreboard
     int               predecessor;
     bit               retired;
     int               snooped_edge;
+    int               issued_edge;
+    int               staged_cycle;
+    int               merged_into;
+    int               merges;
   } write_t;
 
   // a read as the port shows it (active) and as the tracker holds it (entry, held)
@@ -129,6 +139,7 @@ module sbe_tb_scoreboard
   int                ingress[$];
   int                entry_owner[64];
   bit                head_stalled;
+  bit                head_start_stalled;
   bit                edge_start;
   int                edge_start_id;
   logic [ADDR_W-1:0] edge_start_addr;
@@ -217,6 +228,7 @@ module sbe_tb_scoreboard
     foreach (entry_owner[e]) entry_owner[e] = -1;
     ingress.delete();
     head_stalled = 0;
+    head_start_stalled = 0;
     edge_start = 0;
     edge_done = 0;
     edge_retire = -1;
@@ -260,6 +272,9 @@ module sbe_tb_scoreboard
     count_latency_max = 0;
     count_latency = 0;
     foreach (count_snoops[h]) count_snoops[h] = 0;
+    count_merges = 0;
+    foreach (count_merged_snoops[h]) count_merged_snoops[h] = 0;
+    foreach (count_covers[c]) count_covers[c] = 0;
     errors = count_errors;
     accepted = count_accepted;
     completed = count_completed;
@@ -276,6 +291,9 @@ module sbe_tb_scoreboard
     latency_max = count_latency_max;
     latency_count = count_latency;
     snoops_to_host = count_snoops;
+    merges = count_merges;
+    merged_snoops = count_merged_snoops;
+    covers = count_covers;
     foreach (expect_value[e]) begin
       expect_value[e] = '0;
       expect_mask[e] = '0;
@@ -327,6 +345,9 @@ module sbe_tb_scoreboard
                      host, index, addr));
     end
     writes[index].snoop_mask[host] = 1'b1;
+    if (writes[index].issued_edge < 0) begin
+      writes[index].issued_edge = cycle;
+    end
     writes[index].last_snoop_edge = cycle;
     if (writes[index].out_edge < 0) begin
       writes[index].out_edge = cycle;
@@ -362,9 +383,9 @@ module sbe_tb_scoreboard
     end
     if (writes[index].alloc_cycle < 0) begin
       fail($sformatf("pool write of write %0d to line %h before its allocation", index, pool_wr_addr));
-    end else if (cycle < writes[index].alloc_cycle + 7) begin
-      fail($sformatf("pool write of write %0d to line %h %0d edges after its allocation, too early for an entry that was in write staging",
-                     index, pool_wr_addr, cycle - writes[index].alloc_cycle));
+    end else if (cycle < writes[index].staged_cycle + 6) begin
+      fail($sformatf("pool write of write %0d to line %h %0d edges after its last write staging, too early for an entry that was in write staging",
+                     index, pool_wr_addr, cycle - writes[index].staged_cycle));
     end
     if (pool_wr_host !== writes[index].line.host) begin
       fail($sformatf("pool write of line %h carries host %0d, expected %0d",
@@ -378,9 +399,9 @@ module sbe_tb_scoreboard
       fail($sformatf("pool write of line %h (write %0d) carries wrong data in enabled bytes",
                      pool_wr_addr, index));
     end
-    if (pool_wr_poison !== writes[index].poison) begin
+    if (pool_wr_poison !== |(writes[index].bad_parity & writes[index].line.be)) begin
       fail($sformatf("pool write of line %h has poison %b, expected %b",
-                     pool_wr_addr, pool_wr_poison, writes[index].poison));
+                     pool_wr_addr, pool_wr_poison, |(writes[index].bad_parity & writes[index].line.be)));
     end
     writes[index].pool_edge = cycle;
     if (writes[index].out_edge < 0) begin
@@ -413,7 +434,7 @@ module sbe_tb_scoreboard
     eligible = 0;
     foreach (snooped_list[i]) begin
       automatic int index = snooped_list[i];
-      if (writes[index].snooped_edge <= pick_cycle && writes[index].alloc_cycle + 1 != pick_cycle) begin
+      if (writes[index].snooped_edge <= pick_cycle && writes[index].staged_cycle != pick_cycle) begin
         eligible = 1;
       end
     end
@@ -469,14 +490,17 @@ module sbe_tb_scoreboard
     w.out_edge = -1;
     w.last_snoop_edge = -1;
     w.pool_edge = -1;
-    w.poison = inject_pending;
+    w.bad_parity = '0;
     w.credit_short = 0;
     w.alloc_cycle = -1;
     w.successor = -1;
     w.predecessor = -1;
     w.retired = 0;
     w.snooped_edge = -1;
-    inject_pending = 0;
+    w.issued_edge = -1;
+    w.staged_cycle = -1;
+    w.merged_into = -1;
+    w.merges = 0;
     count_accepted++;
     if (!enable_allowed && disable_grace == 0) begin
       fail($sformatf("line %h accepted while CTRL.EN is clear", fab_wr_addr));
@@ -533,6 +557,83 @@ module sbe_tb_scoreboard
     end
   endtask
 
+  // State register of a write's entry in the cycle that ends at this edge. A completion sampled at
+  // the edge before releases the successor only at this edge, so that successor still waits.
+  function automatic logic [2:0] entry_state(input int index);
+    automatic int earlier = writes[index].predecessor;
+    if (earlier >= 0 && (!writes[earlier].retired || earlier == edge_retire)) begin
+      return STATE_WAITING;
+    end else if (writes[index].pool_edge >= 0 && writes[index].pool_edge < cycle) begin
+      return STATE_SENT;
+    end else if (writes[index].snooped_edge >= 0 && writes[index].snooped_edge < cycle) begin
+      return STATE_SNOOPED;
+    end else if (writes[index].issued_edge >= 0 && writes[index].issued_edge < cycle) begin
+      return STATE_ISSUED;
+    end
+    return STATE_QUEUED;
+  endfunction
+
+  task automatic take_cover(input cover_t point);
+    count_covers[point]++;
+  endtask
+
+  // the head joins the tail's entry: bytes of the head win, enables OR, the tail keeps the rest
+  task automatic merge(input int head, input int tail, input bit no_free_entry);
+    automatic logic [2:0] state = entry_state(tail);
+    take_cover(COVER_MERGE);
+    if (writes[tail].alloc_cycle == cycle - 2) take_cover(COVER_MERGE_TAIL_STAGED);
+    if (writes[tail].merges > 0 && writes[tail].staged_cycle == cycle - 1) take_cover(COVER_MERGE_AFTER_MERGE);
+    if (writes[tail].merges > 0) take_cover(COVER_MERGE_REPEATED);
+    if (writes[tail].issued_edge == cycle) take_cover(COVER_MERGE_ISSUING);
+    if (state == STATE_QUEUED) take_cover(COVER_MERGE_QUEUED);
+    if (state == STATE_WAITING) take_cover(COVER_MERGE_WAITING);
+    if (state == STATE_WAITING && writes[tail].predecessor == edge_retire) begin
+      take_cover(COVER_MERGE_RELEASED);
+      if (writes[tail].expect_mask == '0) take_cover(COVER_MERGE_RELEASED_EMPTY);
+    end
+    if (writes[head].line.be == '0) take_cover(COVER_MERGE_NO_ENABLE);
+    if (head_start_stalled) take_cover(COVER_MERGE_AFTER_START_STALL);
+    if (no_free_entry) take_cover(COVER_MERGE_NO_FREE_ENTRY);
+    if (inject_pending) take_cover(COVER_MERGE_INJECT_PENDING);
+    if (writes[head].expect_mask != writes[tail].expect_mask) take_cover(COVER_MERGE_MASK_CHANGED);
+    for (int id = 0; id < READ_ENTRIES; id++) begin
+      if (reads[id].held && reads[id].hold_on == head) take_cover(COVER_MERGE_HELD_HEAD);
+      if (reads[id].held && reads[id].hold_on == tail) take_cover(COVER_MERGE_HELD_TAIL);
+    end
+
+    void'(ingress.pop_front());
+    writes[head].alloc_cycle = cycle - 1;
+    writes[head].tag = writes[tail].tag;
+    writes[head].merged_into = tail;
+    writes[head].latency_check = 0;
+    for (int i = 0; i < BE_W; i++) begin
+      if (writes[head].line.be[i]) begin
+        writes[tail].line.data[8*i +: 8] = writes[head].line.data[8*i +: 8];
+        writes[tail].bad_parity[i] = 1'b0;
+      end
+    end
+    writes[tail].line.be |= writes[head].line.be;
+    writes[tail].staged_cycle = cycle;
+    writes[tail].merges++;
+    foreach (live_list[i]) begin
+      if (live_list[i] == head) begin
+        live_list.delete(i);
+        break;
+      end
+    end
+    count_merges++;
+    for (int h = 0; h < HOSTS; h++) begin
+      count_merged_snoops[h] += int'(writes[head].expect_mask[h]);
+    end
+
+    // reads held on the head, through the second slot too, now wait for the tail
+    for (int id = 0; id < READ_ENTRIES; id++) begin
+      if (reads[id].held && reads[id].hold_on == head) begin
+        reads[id].hold_on = tail;
+      end
+    end
+  endtask
+
   // The match decision of the cycle that ends at this edge, from the state of that cycle: the
   // ingress FIFO, the allocated entries less the one retiring, the read entries and the start
   // registered at the edge that began the cycle.
@@ -541,9 +642,13 @@ module sbe_tb_scoreboard
     int target;
     int tail;
     int free_entry;
+    bit start_stall;
     bit read_stall;
     bit line_stall;
+    bit mergeable;
     bit allocate;
+    bit merged;
+    logic [2:0] tail_state;
     logic [ADDR_W-1:0] line;
 
     // hold target of a start: the youngest write of its line accepted before it
@@ -560,25 +665,61 @@ module sbe_tb_scoreboard
 
     // head decision
     allocate = 0;
+    merged = 0;
+    start_stall = 0;
     head = (ingress.size() > 0) ? ingress[0] : -1;
     if (head >= 0) begin
       line = writes[head].line.addr;
-      read_stall = edge_start && edge_start_addr == line && !head_stalled;
+      start_stall = edge_start && edge_start_addr == line && !head_stalled;
+      read_stall = start_stall;
       for (int id = 0; id < READ_ENTRIES; id++) begin
         if (reads[id].entry && !reads[id].held && reads[id].addr == line) begin
           read_stall = 1;
+          start_stall = 0;
         end
       end
       tail = live_tail(line);
-      line_stall = !read_stall && writes[head].line.be != '1 && tail >= 0;
       free_entry = -1;
       for (int e = entries - 1; e >= 0; e--) begin
         if (entry_owner[e] < 0) free_entry = e;
       end
+
+      // merge rule: a partial head, the live tail of its line from its host, WAITING or QUEUED
+      mergeable = 0;
+      if (writes[head].line.be != '1 && tail >= 0) begin
+        tail_state = entry_state(tail);
+        if (writes[tail].line.host == writes[head].line.host) begin
+          mergeable = (tail_state == STATE_WAITING || tail_state == STATE_QUEUED);
+          if (!read_stall && tail_state == STATE_ISSUED && writes[tail].issued_edge == cycle - 1) begin
+            take_cover(COVER_STALL_JUST_ISSUED);
+          end
+          if (!read_stall && tail_state == STATE_ISSUED) take_cover(COVER_STALL_ISSUED);
+          if (!read_stall && (tail_state == STATE_SNOOPED || tail_state == STATE_SENT)) begin
+            take_cover(COVER_STALL_SNOOPED);
+          end
+        end else if (!read_stall && (tail_state == STATE_WAITING || tail_state == STATE_QUEUED)) begin
+          take_cover(COVER_STALL_OTHER_HOST);
+          foreach (live_list[i]) begin
+            if (live_list[i] != tail && writes[live_list[i]].line.addr == line &&
+                writes[live_list[i]].line.host == writes[head].line.host) begin
+              take_cover(COVER_STALL_OLDER_SAME_HOST);
+              break;
+            end
+          end
+        end
+        if (read_stall && mergeable) take_cover(COVER_READ_STALL_OVER_MERGE);
+        if (REVISION < 2) mergeable = 0;
+      end
+      line_stall = !read_stall && writes[head].line.be != '1 && tail >= 0 && !mergeable;
+
       if (read_stall) begin
         count_read_stalls++;
       end else if (line_stall) begin
         count_line_stalls++;
+      end else if (mergeable) begin
+        merged = 1;
+        if (edge_start && target == head) take_cover(COVER_MERGE_START_ON_HEAD);
+        merge(head, tail, free_entry < 0);
       end else if (free_entry < 0) begin
         count_full_stalls++;
       end else begin
@@ -587,13 +728,17 @@ module sbe_tb_scoreboard
       if (allocate) begin
         void'(ingress.pop_front());
         writes[head].alloc_cycle = cycle - 1;
+        writes[head].staged_cycle = cycle;
         writes[head].tag = free_entry;
+        writes[head].bad_parity = inject_pending ? '1 : '0;
+        inject_pending = 0;
         entry_owner[free_entry] = head;
         tag_owner[free_entry] = head;
         if (tail < 0 && writes[head].expect_mask == '0) begin
           mark_snooped(head, cycle);
         end
         if (tail >= 0) begin
+          if (writes[tail].merges > 0) take_cover(COVER_CHAIN_ON_MERGED);
           writes[tail].successor = head;
           writes[head].predecessor = tail;
           count_chained++;
@@ -603,7 +748,8 @@ module sbe_tb_scoreboard
         end
       end
     end
-    head_stalled = (head >= 0) && !allocate;
+    head_stalled = (head >= 0) && !allocate && !merged;
+    head_start_stalled = head_stalled && start_stall;
 
     // the hold follows the chain of the retiring entry, and ends with its last write
     if (edge_retire >= 0) begin
@@ -626,6 +772,9 @@ module sbe_tb_scoreboard
       reads[edge_done_id].hold_on = -1;
     end
     if (edge_start) begin
+      if (target >= 0 && writes[target].merged_into >= 0) begin
+        target = writes[target].merged_into;
+      end
       reads[edge_start_id].entry = 1;
       reads[edge_start_id].held = target >= 0;
       reads[edge_start_id].hold_on = target;
@@ -812,6 +961,9 @@ module sbe_tb_scoreboard
     latency_max <= count_latency_max;
     latency_count <= count_latency;
     snoops_to_host <= count_snoops;
+    merges <= count_merges;
+    merged_snoops <= count_merged_snoops;
+    covers <= count_covers;
     entry_expect <= expect_value;
     entry_expect_mask <= expect_mask;
     entry_addr_expect <= expect_addr;
@@ -853,9 +1005,7 @@ module sbe_tb_scoreboard
         enable_allowed = 0;
         enable_cleared = 1;
       end
-      if (data[1]) begin
-        inject_pending = 1;
-      end
+      inject_pending = data[1];
     end else if (addr >= REG_REGION && addr < REG_REGION + 12'h100) begin
       r = int'(addr - REG_REGION) / 32;
       case ((addr - REG_REGION) % 32)
