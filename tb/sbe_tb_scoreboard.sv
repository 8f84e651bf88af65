module sbe_tb_scoreboard
  import sbe_pkg::*;
  import sbe_bench_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    hclk,
  input  logic                    hresetn,
  input  logic                    scan_mode,
  input  int                      cycle,
  input  int                      entries,
  input  logic                    check_latency,

  input  logic                    fab_wr_valid,
  input  logic                    fab_wr_ready,
  input  logic [ADDR_W-1:0]       fab_wr_addr,
  input  logic [HOST_W-1:0]       fab_wr_host,
  input  logic [LINE_W-1:0]       fab_wr_data,
  input  logic [BE_W-1:0]         fab_wr_be,

  input  logic [HOSTS-1:0]        host_bisnp_valid,
  input  logic [HOSTS*ADDR_W-1:0] host_bisnp_addr,
  input  logic [HOSTS*TAG_W-1:0]  host_bisnp_tag,
  input  logic [HOSTS-1:0]        host_bisnp_credit,
  input  logic [HOSTS-1:0]        host_birsp_valid,
  input  logic [HOSTS*TAG_W-1:0]  host_birsp_tag,

  input  logic                    pool_wr_valid,
  input  logic [ADDR_W-1:0]       pool_wr_addr,
  input  logic [HOST_W-1:0]       pool_wr_host,
  input  logic [TAG_W-1:0]        pool_wr_tag,
  input  logic [LINE_W-1:0]       pool_wr_data,
  input  logic [BE_W-1:0]         pool_wr_be,
  input  logic                    pool_wr_poison,
  input  logic                    pool_wr_credit,
  input  logic                    pool_cpl_valid,
  input  logic [TAG_W-1:0]        pool_cpl_tag,

  input  logic                    rdp_start_valid,
  input  logic [RID_W-1:0]        rdp_start_id,
  input  logic [ADDR_W-1:0]       rdp_start_addr,
  input  logic                    rdp_done_valid,
  input  logic [RID_W-1:0]        rdp_done_id,
  input  logic [READ_ENTRIES-1:0] rdp_hold,

  input  logic                    ahb_hsel,
  input  logic [11:0]             ahb_haddr,
  input  logic [1:0]              ahb_htrans,
  input  logic                    ahb_hwrite,
  input  logic [31:0]             ahb_hwdata,
  input  logic                    ahb_hready,
  input  logic                    ahb_hreadyout,
  input  logic                    ahb_hresp,

  output int                      errors,
  output int                      accepted,
  output int                      completed,
  output int                      pool_writes,
  output int                      bisnps,
  output int                      birsps,
  output int                      poisoned,
  output int                      live,
  output int                      held_reads,
  output int                      read_stalls,
  output int                      line_stalls,
  output int                      chained,
  output int                      full_stalls,
  output int                      latency_max,
  output int                      latency_count,
  output int                      snoops_to_host [HOSTS],
  output logic [31:0]             entry_expect [64],
  output logic [31:0]             entry_expect_mask [64],
  output logic [31:0]             entry_addr_expect [64]
);

  int count_errors;
  int count_accepted;
  int count_completed;
  int count_pool_writes;
  int count_bisnps;
  int count_birsps;
  int count_poisoned;
  int count_live;
  int count_held_reads;
  int count_read_stalls;
  int count_line_stalls;
  int count_chained;
  int count_full_stalls;
  int count_latency_max;
  int count_latency;
  int count_snoops [HOSTS];

  typedef struct {
    line_t            line;
    logic [HOSTS-1:0] expect_mask;
    logic [HOSTS-1:0] snoop_mask;
    logic [HOSTS-1:0] rsp_mask;
    int               tag;
    int               accept_edge;
    int               out_edge;
    int               last_snoop_edge;
    int               pool_edge;
    bit               poison;
    bit               latency_check;
    bit               credit_short;
    int               alloc_cycle;
    int               successor;
    int               predecessor;
    bit               retired;
    int               snooped_edge;
  } write_t;

  // a read as the port shows it (active) and as the tracker holds it (entry, held)
  typedef struct {
    bit                active;
    bit                entry;
    bit                held;
    int                hold_on;
    logic [ADDR_W-1:0] addr;
    int                start_edge;
  } read_t;

  write_t  writes[$];
  int      live_list[$];
  int      tag_owner[64];
  read_t   reads[READ_ENTRIES];

  // match stage model: ingress FIFO, entry owners and the events registered at the last edge
  int                ingress[$];
  int                entry_owner[64];
  bit                head_stalled;
  bit                edge_start;
  int                edge_start_id;
  logic [ADDR_W-1:0] edge_start_addr;
  bit                edge_done;
  int                edge_done_id;
  int                edge_retire;
  int      host_credits[HOSTS];
  int      pool_credits;

  // memory writer: lines snooped and not yet at the pool, and pool credits counted at each edge
  int      snooped_list[$];
  int      credit_history[$];
  int      credits_since_reset;
  int      pool_writes_since_reset;
  bit      judging;
  int      reset_edges;
  int      release_edges;

  // shadow of the region table and control, from the AHB port
  logic [ADDR_W-1:0] region_base [REGIONS];
  logic [ADDR_W-1:0] region_limit [REGIONS];
  logic [HOSTS-1:0]  region_mask [REGIONS];
  bit                region_valid [REGIONS];
  bit                enable_allowed;
  bit                enable_cleared;
  int                disable_grace;
  bit                inject_pending;

  bit                ahb_pending;
  logic [11:0]       ahb_addr_q;
  bit                ahb_write_q;

  task automatic fail(input string text);
    count_errors++;
    $display("error: scoreboard edge %0d: %s", cycle, text);
  endtask

  function automatic logic [HOSTS-1:0] lookup(input logic [ADDR_W-1:0] addr);
    logic [HOSTS-1:0] mask;
    mask = '0;
    for (int r = 0; r < REGIONS; r++) begin
      if (region_valid[r] && region_base[r] <= addr && addr <= region_limit[r]) begin
        mask |= region_mask[r];
      end
    end
    return mask;
  endfunction

  function automatic int oldest_live(input logic [ADDR_W-1:0] addr);
    foreach (live_list[i]) begin
      if (writes[live_list[i]].line.addr == addr) begin
        return live_list[i];
      end
    end
    return -1;
  endfunction

  // youngest allocated write of a line that is not retiring in this cycle
  function automatic int live_tail(input logic [ADDR_W-1:0] addr);
    int tail;
    tail = -1;
    for (int e = 0; e < 64; e++) begin
      if (entry_owner[e] >= 0 && entry_owner[e] != edge_retire && writes[entry_owner[e]].line.addr == addr &&
          (tail < 0 || entry_owner[e] > tail)) begin
        tail = entry_owner[e];
      end
    end
    return tail;
  endfunction

  function automatic int count_live_for(input logic [ADDR_W-1:0] addr);
    int n;
    n = 0;
    foreach (live_list[i]) begin
      if (writes[live_list[i]].line.addr == addr) begin
        n++;
      end
    end
    return n;
  endfunction

  task automatic clear_core_state();
    writes.delete();
    live_list.delete();
    foreach (tag_owner[t]) tag_owner[t] = -1;
    foreach (entry_owner[e]) entry_owner[e] = -1;
    ingress.delete();
    head_stalled = 0;
    edge_start = 0;
    edge_done = 0;
    edge_retire = -1;
    foreach (reads[i]) begin
      reads[i].active = 0;
      reads[i].entry = 0;
      reads[i].held = 0;
      reads[i].hold_on = -1;
    end
    foreach (host_credits[h]) host_credits[h] = HOST_DEPTH;
    pool_credits = POOL_DEPTH;
    snooped_list.delete();
    credit_history.delete();
    credits_since_reset = 0;
    pool_writes_since_reset = 0;
    for (int r = 0; r < REGIONS; r++) begin
      region_valid[r] = 0;
      region_base[r] = '0;
      region_limit[r] = '0;
      region_mask[r] = '0;
    end
    enable_allowed = 0;
    inject_pending = 0;
    disable_grace = 0;
  endtask

  initial begin
    count_errors = 0;
    count_accepted = 0;
    count_completed = 0;
    count_pool_writes = 0;
    count_bisnps = 0;
    count_birsps = 0;
    count_poisoned = 0;
    count_live = 0;
    count_held_reads = 0;
    count_read_stalls = 0;
    count_line_stalls = 0;
    count_chained = 0;
    count_full_stalls = 0;
    count_latency_max = 0;
    count_latency = 0;
    foreach (count_snoops[h]) count_snoops[h] = 0;
    errors = count_errors;
    accepted = count_accepted;
    completed = count_completed;
    pool_writes = count_pool_writes;
    bisnps = count_bisnps;
    birsps = count_birsps;
    poisoned = count_poisoned;
    live = count_live;
    held_reads = count_held_reads;
    read_stalls = count_read_stalls;
    line_stalls = count_line_stalls;
    chained = count_chained;
    full_stalls = count_full_stalls;
    latency_max = count_latency_max;
    latency_count = count_latency;
    snoops_to_host = count_snoops;
    foreach (expect_value[e]) begin
      expect_value[e] = '0;
      expect_mask[e] = '0;
      expect_addr[e] = '0;
    end
    judging = 0;
    reset_edges = 0;
    release_edges = 2;
    ahb_pending = 0;
    enable_cleared = 0;
    clear_core_state();
  end

  // tag binding
  // the tag is the entry index, which the match stage model predicts at allocation
  task automatic bind_tag(input int index, input int tag, input string what);
    if (writes[index].tag < 0) begin
      fail($sformatf("%s tag %0d for line %h before the write was allocated", what, tag,
                     writes[index].line.addr));
    end else if (writes[index].tag != tag) begin
      fail($sformatf("%s tag %0d for line %h, expected entry %0d", what, tag,
                     writes[index].line.addr, writes[index].tag));
    end
  endtask

  task automatic take_bisnp(input int host, input logic [ADDR_W-1:0] addr, input int tag);
    int index;
    count_bisnps++;
    count_snoops[host]++;
    if (host_credits[host] <= 0) begin
      fail($sformatf("BISnp to host %0d for line %h without a credit", host, addr));
    end
    host_credits[host]--;
    index = oldest_live(addr);
    if (index < 0) begin
      fail($sformatf("BISnp to host %0d for line %h, which has no write in flight", host, addr));
      return;
    end
    bind_tag(index, tag, $sformatf("BISnp to host %0d", host));
    if (!writes[index].expect_mask[host]) begin
      fail($sformatf("BISnp to host %0d for line %h (write %0d), outside the sharers %b less the source",
                     host, addr, index, writes[index].expect_mask));
    end
    if (writes[index].snoop_mask[host]) begin
      fail($sformatf("second BISnp to host %0d for write %0d to line %h", host, index, addr));
    end
    if (writes[index].alloc_cycle < 0 || cycle < writes[index].alloc_cycle + 4) begin
      fail($sformatf("BISnp to host %0d for write %0d to line %h less than 4 edges after its allocation",
                     host, index, addr));
    end
    writes[index].snoop_mask[host] = 1'b1;
    writes[index].last_snoop_edge = cycle;
    if (writes[index].out_edge < 0) begin
      writes[index].out_edge = cycle;
    end
  endtask

  task automatic take_pool_write();
    int index;
    count_pool_writes++;
    if (pool_wr_poison) begin
      count_poisoned++;
    end
    if (pool_credits <= 0) begin
      fail($sformatf("pool write for line %h without a credit", pool_wr_addr));
    end
    pool_credits--;
    index = oldest_live(pool_wr_addr);
    if (index < 0) begin
      fail($sformatf("pool write for line %h, which has no write in flight", pool_wr_addr));
      return;
    end
    bind_tag(index, int'(pool_wr_tag), "pool write");
    if (writes[index].pool_edge >= 0) begin
      fail($sformatf("line %h reached the pool again before write %0d completed (write order or duplicate)",
                     pool_wr_addr, index));
      return;
    end
    if (writes[index].snoop_mask != writes[index].expect_mask ||
        writes[index].rsp_mask != writes[index].expect_mask) begin
      fail($sformatf("pool write of write %0d to line %h before its snoops ended: expected %b, sent %b, answered %b",
                     index, pool_wr_addr, writes[index].expect_mask, writes[index].snoop_mask,
                     writes[index].rsp_mask));
    end
    if (writes[index].alloc_cycle < 0) begin
      fail($sformatf("pool write of write %0d to line %h before its allocation", index, pool_wr_addr));
    end else if (cycle < writes[index].alloc_cycle + 7) begin
      fail($sformatf("pool write of write %0d to line %h %0d edges after its allocation, too early for an entry that was in write staging",
                     index, pool_wr_addr, cycle - writes[index].alloc_cycle));
    end
    if (pool_wr_host !== writes[index].line.host) begin
      fail($sformatf("pool write of line %h carries host %0d, expected %0d",
                     pool_wr_addr, pool_wr_host, writes[index].line.host));
    end
    if (pool_wr_be !== writes[index].line.be) begin
      fail($sformatf("pool write of line %h carries byte enables %h, expected %h",
                     pool_wr_addr, pool_wr_be, writes[index].line.be));
    end
    if (!enabled_bytes_equal(pool_wr_data, writes[index].line.data, writes[index].line.be)) begin
      fail($sformatf("pool write of line %h (write %0d) carries wrong data in enabled bytes",
                     pool_wr_addr, index));
    end
    if (pool_wr_poison !== writes[index].poison) begin
      fail($sformatf("pool write of line %h has poison %b, expected %b",
                     pool_wr_addr, pool_wr_poison, writes[index].poison));
    end
    writes[index].pool_edge = cycle;
    if (writes[index].out_edge < 0) begin
      writes[index].out_edge = cycle;
    end
    foreach (snooped_list[i]) begin
      if (snooped_list[i] == index) begin
        snooped_list.delete(i);
        break;
      end
    end
  endtask

  task automatic mark_snooped(input int index, input int edge_number);
    writes[index].snooped_edge = edge_number;
    snooped_list.push_back(index);
  endtask

  // The memory writer picks one snooped entry in every cycle in which it holds a pool credit, skipping
  // only the entry in write staging, so a pool write is due five edges after every such cycle.
  task automatic check_pool_pick();
    int pick_cycle;
    int credits;
    bit eligible;
    if (credit_history.size() < 6) begin
      return;
    end
    pick_cycle = cycle - 5;
    credits = POOL_DEPTH + credit_history[credit_history.size() - 6] - pool_writes_since_reset;
    eligible = 0;
    foreach (snooped_list[i]) begin
      automatic int index = snooped_list[i];
      if (writes[index].snooped_edge <= pick_cycle && writes[index].alloc_cycle + 1 != pick_cycle) begin
        eligible = 1;
      end
    end
    if (eligible && credits > 0 && !pool_wr_valid) begin
      fail("no pool write, though a snooped line and a pool credit were there five edges before");
    end
  endtask

  task automatic take_birsp(input int host, input int tag);
    int index;
    count_birsps++;
    index = tag_owner[tag];
    if (index < 0 || !writes[index].snoop_mask[host] || writes[index].rsp_mask[host]) begin
      fail($sformatf("BIRsp from host %0d with tag %0d has no BISnp waiting", host, tag));
      return;
    end
    writes[index].rsp_mask[host] = 1'b1;
    if (writes[index].rsp_mask == writes[index].expect_mask && writes[index].snooped_edge < 0) begin
      mark_snooped(index, cycle + 1);
    end
  endtask

  task automatic take_completion(input int tag);
    int index;
    count_completed++;
    index = tag_owner[tag];
    if (index < 0 || writes[index].pool_edge < 0) begin
      fail($sformatf("completion with tag %0d has no pool write", tag));
      return;
    end
    tag_owner[tag] = -1;
    writes[index].retired = 1;
    edge_retire = index;
    foreach (live_list[i]) begin
      if (live_list[i] == index) begin
        live_list.delete(i);
        break;
      end
    end
  endtask

  task automatic take_accept();
    write_t w;
    w.line.addr = fab_wr_addr;
    w.line.host = fab_wr_host;
    w.line.be = fab_wr_be;
    w.line.data = fab_wr_data;
    w.expect_mask = lookup(fab_wr_addr) & ~(HOSTS'(1) << fab_wr_host);
    w.snoop_mask = '0;
    w.rsp_mask = '0;
    w.tag = -1;
    w.accept_edge = cycle;
    w.out_edge = -1;
    w.last_snoop_edge = -1;
    w.pool_edge = -1;
    w.poison = inject_pending;
    w.credit_short = 0;
    w.alloc_cycle = -1;
    w.successor = -1;
    w.predecessor = -1;
    w.retired = 0;
    w.snooped_edge = -1;
    inject_pending = 0;
    count_accepted++;
    if (!enable_allowed && disable_grace == 0) begin
      fail($sformatf("line %h accepted while CTRL.EN is clear", fab_wr_addr));
    end
    w.latency_check = check_latency && (w.expect_mask != 0) &&
                      (count_live_for(fab_wr_addr) == 0) &&
                      (live_list.size() + 1 <= entries - 2);
    writes.push_back(w);
    live_list.push_back(writes.size() - 1);
    ingress.push_back(writes.size() - 1);
    if (ingress.size() > 2) begin
      fail($sformatf("line %h accepted with both ingress slots in use", fab_wr_addr));
    end
  endtask

  // read path rules
  task automatic take_read_start(input int id, input logic [ADDR_W-1:0] addr);
    if (reads[id].active) begin
      fail($sformatf("read %0d started again before its done", id));
    end
    reads[id].active = 1;
    reads[id].addr = addr;
    reads[id].start_edge = cycle;
    edge_start = 1;
    edge_start_id = id;
    edge_start_addr = addr;
  endtask

  task automatic take_read_done(input int id);
    if (!reads[id].active) begin
      fail($sformatf("done for read %0d, which is not in flight", id));
    end else if (reads[id].held || cycle < reads[id].start_edge + 2) begin
      fail($sformatf("done for read %0d while it is held", id));
    end
    reads[id].active = 0;
    edge_done = 1;
    edge_done_id = id;
  endtask

  // rdp_hold sampled at this edge against the model's hold for the cycle before it
  task automatic check_holds();
    for (int id = 0; id < READ_ENTRIES; id++) begin
      if (rdp_hold[id] !== reads[id].held) begin
        if (reads[id].held && reads[id].hold_on >= 0) begin
          fail($sformatf("rdp_hold[%0d] is %b for read of line %h started at edge %0d, expected high until write %0d (line %h, accepted at edge %0d) retires",
                         id, rdp_hold[id], reads[id].addr, reads[id].start_edge, reads[id].hold_on,
                         writes[reads[id].hold_on].line.addr, writes[reads[id].hold_on].accept_edge));
        end else begin
          fail($sformatf("rdp_hold[%0d] is %b for read of line %h started at edge %0d, expected low",
                         id, rdp_hold[id], reads[id].addr, reads[id].start_edge));
        end
        reads[id].held = rdp_hold[id];
      end
    end
  endtask

  // The match decision of the cycle that ends at this edge, from the state of that cycle: the
  // ingress FIFO, the allocated entries less the one retiring, the read entries and the start
  // registered at the edge that began the cycle.
  task automatic decide();
    int head;
    int target;
    int tail;
    int free_entry;
    bit read_stall;
    bit line_stall;
    bit allocate;
    logic [ADDR_W-1:0] line;

    // hold target of a start: the youngest write of its line accepted before it
    target = -1;
    if (edge_start) begin
      if (ingress.size() > 1 && writes[ingress[1]].line.addr == edge_start_addr) begin
        target = ingress[1];
      end else if (ingress.size() > 0 && writes[ingress[0]].line.addr == edge_start_addr) begin
        target = ingress[0];
      end else begin
        target = live_tail(edge_start_addr);
      end
    end

    // head decision
    allocate = 0;
    head = (ingress.size() > 0) ? ingress[0] : -1;
    if (head >= 0) begin
      line = writes[head].line.addr;
      read_stall = edge_start && edge_start_addr == line && !head_stalled;
      for (int id = 0; id < READ_ENTRIES; id++) begin
        if (reads[id].entry && !reads[id].held && reads[id].addr == line) begin
          read_stall = 1;
        end
      end
      tail = live_tail(line);
      line_stall = !read_stall && writes[head].line.be != '1 && tail >= 0;
      free_entry = -1;
      for (int e = entries - 1; e >= 0; e--) begin
        if (entry_owner[e] < 0) free_entry = e;
      end
      if (read_stall) begin
        count_read_stalls++;
      end else if (line_stall) begin
        count_line_stalls++;
      end else if (free_entry < 0) begin
        count_full_stalls++;
      end else begin
        allocate = 1;
      end
      if (allocate) begin
        void'(ingress.pop_front());
        writes[head].alloc_cycle = cycle - 1;
        writes[head].tag = free_entry;
        entry_owner[free_entry] = head;
        tag_owner[free_entry] = head;
        if (tail < 0 && writes[head].expect_mask == '0) begin
          mark_snooped(head, cycle);
        end
        if (tail >= 0) begin
          writes[tail].successor = head;
          writes[head].predecessor = tail;
          count_chained++;
        end
        if (writes[head].accept_edge != cycle - 1) begin
          writes[head].latency_check = 0;
        end
      end
    end
    head_stalled = (head >= 0) && !allocate;

    // the hold follows the chain of the retiring entry, and ends with its last write
    if (edge_retire >= 0) begin
      if (writes[edge_retire].successor >= 0 && writes[writes[edge_retire].successor].expect_mask == '0) begin
        mark_snooped(writes[edge_retire].successor, cycle);
      end
      for (int id = 0; id < READ_ENTRIES; id++) begin
        if (reads[id].held && reads[id].hold_on == edge_retire) begin
          reads[id].hold_on = writes[edge_retire].successor;
          reads[id].held = writes[edge_retire].successor >= 0;
        end
      end
      entry_owner[writes[edge_retire].tag] = -1;
    end

    // read entries written at this edge; a start and a done of one id: the start wins
    if (edge_done) begin
      reads[edge_done_id].entry = 0;
      reads[edge_done_id].held = 0;
      reads[edge_done_id].hold_on = -1;
    end
    if (edge_start) begin
      reads[edge_start_id].entry = 1;
      reads[edge_start_id].held = target >= 0;
      reads[edge_start_id].hold_on = target;
      if (target >= 0) begin
        count_held_reads++;
      end
    end
  endtask

  // latency bound from accept to BISnp
  // a BISnp sampled at edge e was on the port in cycle e - 1, which is counted from the accept edge
  task automatic check_latencies();
    foreach (live_list[i]) begin
      automatic int index = live_list[i];
      if (writes[index].latency_check && !writes[index].credit_short) begin
        for (int h = 0; h < HOSTS; h++) begin
          if (writes[index].expect_mask[h] && host_credits[h] <= 0) begin
            writes[index].credit_short = 1;
          end
        end
        if (!writes[index].credit_short && writes[index].snoop_mask == writes[index].expect_mask) begin
          automatic int latency = writes[index].last_snoop_edge - 1 - writes[index].accept_edge;
          count_latency++;
          if (latency > count_latency_max) begin
            count_latency_max = latency;
          end
          writes[index].latency_check = 0;
        end else if (cycle >= writes[index].accept_edge + 6 && !writes[index].credit_short) begin
          if (writes[index].snoop_mask != writes[index].expect_mask) begin
            fail($sformatf("write %0d to line %h accepted at edge %0d: BISnp to hosts %b not sent within 5 cycles",
                           index, writes[index].line.addr, writes[index].accept_edge,
                           writes[index].expect_mask & ~writes[index].snoop_mask));
          end
          writes[index].latency_check = 0;
        end
      end
    end
  endtask

  // debug window contents that the ports imply, for an engine that has been still for a while
  logic [31:0] expect_value [64];
  logic [31:0] expect_mask [64];
  logic [31:0] expect_addr [64];

  task automatic expect_entries();
    for (int e = 0; e < 64; e++) begin
      automatic int w = entry_owner[e];
      automatic logic [2:0] state;
      automatic logic [HOSTS-1:0] outstanding;
      expect_value[e] = '0;
      expect_mask[e] = 32'hFF00_800F;
      expect_addr[e] = '0;
      if (w >= 0) begin
        outstanding = writes[w].expect_mask & ~writes[w].rsp_mask;
        if (writes[w].predecessor >= 0 && !writes[writes[w].predecessor].retired) begin
          state = STATE_WAITING;
        end else if (writes[w].pool_edge >= 0) begin
          state = STATE_SENT;
        end else if (outstanding == '0) begin
          state = STATE_SNOOPED;
        end else if (writes[w].snoop_mask != '0) begin
          state = STATE_ISSUED;
        end else begin
          state = STATE_QUEUED;
        end
        expect_value[e][0] = 1'b1;
        expect_value[e][3:1] = state;
        expect_value[e][4] = writes[w].successor < 0;
        expect_value[e][7:5] = writes[w].line.host;
        expect_value[e][23:16] = outstanding;
        expect_mask[e] = 32'hFFFF_FFFF;
        if (writes[w].successor >= 0) begin
          expect_value[e][13:8] = TAG_W'(writes[writes[w].successor].tag);
          expect_value[e][14] = 1'b1;
        end else begin
          expect_mask[e][13:8] = '0;
        end
        expect_addr[e] = writes[w].line.addr[31:0];
      end
    end
  endtask

  // core clock
  // Without scan_mode the core leaves reset at the third edge after rst_n rises, so inputs sampled at
  // the first two are not taken. The read path still counts a start there as its own.
  always @(posedge clk) begin
    if (!rst_n) begin
      if (fab_wr_ready) begin
        fail("fab_wr_ready is high while rst_n is low");
      end
      reset_edges++;
      if (reset_edges >= 2) begin
        judging = 1;
      end
      release_edges = 0;
      clear_core_state();
    end else if (judging && !scan_mode && release_edges < 2) begin
      release_edges++;
      if (fab_wr_valid && fab_wr_ready) begin
        fail("a line was accepted while the core is still in reset");
      end
      clear_core_state();
      if (rdp_start_valid) begin
        reads[rdp_start_id].active = 1;
        reads[rdp_start_id].start_edge = cycle;
      end
    end else if (judging) begin
      release_edges = 2;
      if ($isunknown({fab_wr_ready, host_bisnp_valid, pool_wr_valid, rdp_hold})) begin
        fail("a control output is unknown after reset");
      end
      for (int h = 0; h < HOSTS; h++) begin
        if (host_bisnp_valid[h]) begin
          take_bisnp(h, host_bisnp_addr[h*ADDR_W +: ADDR_W], int'(host_bisnp_tag[h*TAG_W +: TAG_W]));
        end
      end
      check_pool_pick();
      if (pool_wr_valid) begin
        take_pool_write();
        pool_writes_since_reset++;
      end
      for (int h = 0; h < HOSTS; h++) begin
        if (host_birsp_valid[h]) begin
          take_birsp(h, int'(host_birsp_tag[h*TAG_W +: TAG_W]));
        end
      end
      check_holds();
      decide();
      edge_retire = -1;
      edge_start = 0;
      edge_done = 0;
      if (pool_cpl_valid) begin
        take_completion(int'(pool_cpl_tag));
      end
      for (int h = 0; h < HOSTS; h++) begin
        host_credits[h] += int'(host_bisnp_credit[h]);
        if (host_credits[h] > HOST_DEPTH) begin
          fail($sformatf("host %0d returned more credits than its queue depth", h));
        end
      end
      pool_credits += int'(pool_wr_credit);
      credits_since_reset += int'(pool_wr_credit);
      credit_history.push_back(credits_since_reset);
      if (credit_history.size() > 8) begin
        void'(credit_history.pop_front());
      end
      if (pool_credits > POOL_DEPTH) begin
        fail("the pool returned more credits than its queue depth");
      end
      if (enable_cleared) begin
        enable_cleared = 0;
        disable_grace = 4;
      end else if (disable_grace > 0) begin
        disable_grace--;
      end
      if (fab_wr_valid && fab_wr_ready) begin
        take_accept();
      end
      if (rdp_done_valid) begin
        take_read_done(int'(rdp_done_id));
      end
      if (rdp_start_valid) begin
        take_read_start(int'(rdp_start_id), rdp_start_addr);
      end
      check_latencies();
      count_live = live_list.size();
      expect_entries();
    end

    // readers at an edge see the counts from before it
    errors <= count_errors;
    accepted <= count_accepted;
    completed <= count_completed;
    pool_writes <= count_pool_writes;
    bisnps <= count_bisnps;
    birsps <= count_birsps;
    poisoned <= count_poisoned;
    live <= count_live;
    held_reads <= count_held_reads;
    read_stalls <= count_read_stalls;
    line_stalls <= count_line_stalls;
    chained <= count_chained;
    full_stalls <= count_full_stalls;
    latency_max <= count_latency_max;
    latency_count <= count_latency;
    snoops_to_host <= count_snoops;
    entry_expect <= expect_value;
    entry_expect_mask <= expect_mask;
    entry_addr_expect <= expect_addr;
  end

  always @(negedge rst_n) begin
    #1ps;
    if (fab_wr_ready === 1'b1) begin
      fail("fab_wr_ready is still high after rst_n fell");
    end
  end

  // management clock: region table and control as software wrote them
  always @(posedge hclk) begin
    if (!hresetn) begin
      ahb_pending = 0;
    end else begin
      if (ahb_pending && ahb_hreadyout) begin
        if (ahb_write_q && !ahb_hresp && rst_n) begin
          apply_write(ahb_addr_q, ahb_hwdata);
        end
        ahb_pending = 0;
      end
      if (ahb_hsel && ahb_htrans[1] && ahb_hready) begin
        ahb_pending = 1;
        ahb_addr_q = ahb_haddr;
        ahb_write_q = ahb_hwrite;
        if (ahb_hwrite && ahb_haddr == REG_CTRL) begin
          enable_allowed = 1;
        end
      end
    end
  end

  task automatic apply_write(input logic [11:0] addr, input logic [31:0] data);
    int r;
    if (addr == REG_CTRL) begin
      if (!data[0]) begin
        enable_allowed = 0;
        enable_cleared = 1;
      end
      if (data[1]) begin
        inject_pending = 1;
      end
    end else if (addr >= REG_REGION && addr < REG_REGION + 12'h100) begin
      r = int'(addr - REG_REGION) / 32;
      case ((addr - REG_REGION) % 32)
        12'h00: region_base[r][31:0] = data;
        12'h04: region_base[r][45:32] = data[13:0];
        12'h08: region_limit[r][31:0] = data;
        12'h0C: region_limit[r][45:32] = data[13:0];
        12'h10: begin
          region_mask[r] = data[7:0];
          region_valid[r] = data[8];
        end
        default: ;
      endcase
    end
  endtask

endmodule
