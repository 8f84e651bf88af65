module sbe_tb;

  import sbe_pkg::*;
  import sbe_bench_pkg::*;

  // clocks
  real         clk_period_ns = 1.0;
  real         hclk_period_ns = 4.0;
  logic        clk = 0;
  logic        hclk = 0;
  logic        rst_n = 0;
  logic        hresetn = 0;
  logic        scan_mode = 0;
  int          cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns * 0.5ns) clk = ~clk;
  end

  // hclk is offset so that its edges never meet those of clk
  initial begin
    #1.23ns;
    forever #(hclk_period_ns * 0.5ns) hclk = ~hclk;
  end

  int          hclk_cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge hclk) hclk_cycle <= hclk_cycle + 1;

  // engine ports
  logic                    fab_wr_valid = 0;
  logic                    fab_wr_ready;
  logic [ADDR_W-1:0]       fab_wr_addr = '0;
  logic [HOST_W-1:0]       fab_wr_host = '0;
  logic [LINE_W-1:0]       fab_wr_data = '0;
  logic [BE_W-1:0]         fab_wr_be = '0;
  logic [HOSTS-1:0]        host_bisnp_valid;
  logic [HOSTS*ADDR_W-1:0] host_bisnp_addr;
  logic [HOSTS*TAG_W-1:0]  host_bisnp_tag;
  logic [HOSTS-1:0]        host_bisnp_credit;
  logic [HOSTS-1:0]        host_birsp_valid;
  logic [HOSTS*TAG_W-1:0]  host_birsp_tag;
  logic                    pool_wr_valid;
  logic [ADDR_W-1:0]       pool_wr_addr;
  logic [HOST_W-1:0]       pool_wr_host;
  logic [TAG_W-1:0]        pool_wr_tag;
  logic [LINE_W-1:0]       pool_wr_data;
  logic [BE_W-1:0]         pool_wr_be;
  logic                    pool_wr_poison;
  logic                    pool_wr_credit;
  logic                    pool_cpl_valid;
  logic [TAG_W-1:0]        pool_cpl_tag;
  logic                    rdp_start_valid = 0;
  logic [RID_W-1:0]        rdp_start_id = '0;
  logic [ADDR_W-1:0]       rdp_start_addr = '0;
  logic                    rdp_done_valid;
  logic [RID_W-1:0]        rdp_done_id;
  logic [READ_ENTRIES-1:0] rdp_hold;
  logic                    ahb_hsel = 0;
  logic [11:0]             ahb_haddr = '0;
  logic [1:0]              ahb_htrans = '0;
  logic                    ahb_hwrite = 0;
  logic [2:0]              ahb_hsize = 3'd2;
  logic [31:0]             ahb_hwdata = '0;
  logic                    ahb_hready;
  logic                    ahb_hreadyout;
  logic                    ahb_hresp;
  logic [31:0]             ahb_hrdata;
  logic [15:0]             scan_out;

  // single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  sbe dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .fab_wr_valid      (fab_wr_valid),
    .fab_wr_ready      (fab_wr_ready),
    .fab_wr_addr       (fab_wr_addr),
    .fab_wr_host       (fab_wr_host),
    .fab_wr_data       (fab_wr_data),
    .fab_wr_be         (fab_wr_be),
    .host_bisnp_valid  (host_bisnp_valid),
    .host_bisnp_addr   (host_bisnp_addr),
    .host_bisnp_tag    (host_bisnp_tag),
    .host_bisnp_credit (host_bisnp_credit),
    .host_birsp_valid  (host_birsp_valid),
    .host_birsp_tag    (host_birsp_tag),
    .pool_wr_valid     (pool_wr_valid),
    .pool_wr_addr      (pool_wr_addr),
    .pool_wr_host      (pool_wr_host),
    .pool_wr_tag       (pool_wr_tag),
    .pool_wr_data      (pool_wr_data),
    .pool_wr_be        (pool_wr_be),
    .pool_wr_poison    (pool_wr_poison),
    .pool_wr_credit    (pool_wr_credit),
    .pool_cpl_valid    (pool_cpl_valid),
    .pool_cpl_tag      (pool_cpl_tag),
    .rdp_start_valid   (rdp_start_valid),
    .rdp_start_id      (rdp_start_id),
    .rdp_start_addr    (rdp_start_addr),
    .rdp_done_valid    (rdp_done_valid),
    .rdp_done_id       (rdp_done_id),
    .rdp_hold          (rdp_hold),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .scan_en           (1'b0),
    .scan_mode         (scan_mode),
    .scan_in           (16'h0000),
    .scan_out          (scan_out)
  );

  // bench settings
  string       test_name = "workload";
  logic [31:0] seed = 1;
  logic [31:0] stimulus_state;
  int          entries = 64;
  logic        check_latency = 0;
  int          host_delay [HOSTS];
  int          host_jitter [HOSTS];
  logic        host_enable [HOSTS];
  int          host_overflows [HOSTS];
  int          cpl_delay = 4;
  int          cpl_jitter = 0;
  logic        cpl_hold = 0;
  logic        cpl_grant = 0;
  logic        credit_hold = 0;
  int          pool_pending;
  int          pool_overflows;
  int          read_done_delay = 4;
  logic        read_done_enable = 1;
  logic [READ_ENTRIES-1:0] read_busy;
  int          reads_delivered;
  int          bench_errors = 0;

  // hosts
  for (genvar h = 0; h < HOSTS; h++) begin : g_host
    sbe_tb_host #(
      .HOST (h)
    ) u_host (
      .clk         (clk),
      .rst_n       (rst_n),
      .cycle       (cycle),
      .seed        (seed),
      .rsp_delay   (host_delay[h]),
      .rsp_jitter  (host_jitter[h]),
      .rsp_enable  (host_enable[h]),
      .bisnp_valid (host_bisnp_valid[h]),
      .bisnp_tag   (host_bisnp_tag[h*TAG_W +: TAG_W]),
      .birsp_valid (host_birsp_valid[h]),
      .birsp_tag   (host_birsp_tag[h*TAG_W +: TAG_W]),
      .credit      (host_bisnp_credit[h]),
      .overflows   (host_overflows[h])
    );
  end

  // pool
  sbe_tb_pool u_pool (
    .clk         (clk),
    .rst_n       (rst_n),
    .cycle       (cycle),
    .seed        (seed),
    .cpl_delay   (cpl_delay),
    .cpl_jitter  (cpl_jitter),
    .cpl_hold    (cpl_hold),
    .cpl_grant   (cpl_grant),
    .credit_hold (credit_hold),
    .wr_valid    (pool_wr_valid),
    .wr_tag      (pool_wr_tag),
    .wr_credit   (pool_wr_credit),
    .cpl_valid   (pool_cpl_valid),
    .cpl_tag     (pool_cpl_tag),
    .pending     (pool_pending),
    .overflows   (pool_overflows)
  );

  // read path
  sbe_tb_read_path u_read_path (
    .clk         (clk),
    .rst_n       (rst_n),
    .cycle       (cycle),
    .done_delay  (read_done_delay),
    .done_enable (read_done_enable),
    .start_valid (rdp_start_valid),
    .start_id    (rdp_start_id),
    .hold        (rdp_hold),
    .done_valid  (rdp_done_valid),
    .done_id     (rdp_done_id),
    .busy        (read_busy),
    .delivered   (reads_delivered)
  );

  // checker
  int sb_errors;
  int sb_accepted;
  int sb_completed;
  int sb_pool_writes;
  int sb_bisnps;
  int sb_birsps;
  int sb_poisoned;
  int sb_live;
  int sb_held_reads;
  int sb_read_stalls;
  int sb_line_stalls;
  int sb_chained;
  int sb_full_stalls;
  int sb_latency_max;
  int sb_latency_count;
  int sb_snoops_to_host [HOSTS];
  logic [31:0] sb_entry_expect [64];
  logic [31:0] sb_entry_expect_mask [64];
  logic [31:0] sb_entry_addr_expect [64];

  sbe_tb_scoreboard u_scoreboard (
    .clk               (clk),
    .rst_n             (rst_n),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .scan_mode         (scan_mode),
    .cycle             (cycle),
    .entries           (entries),
    .check_latency     (check_latency),
    .fab_wr_valid      (fab_wr_valid),
    .fab_wr_ready      (fab_wr_ready),
    .fab_wr_addr       (fab_wr_addr),
    .fab_wr_host       (fab_wr_host),
    .fab_wr_data       (fab_wr_data),
    .fab_wr_be         (fab_wr_be),
    .host_bisnp_valid  (host_bisnp_valid),
    .host_bisnp_addr   (host_bisnp_addr),
    .host_bisnp_tag    (host_bisnp_tag),
    .host_bisnp_credit (host_bisnp_credit),
    .host_birsp_valid  (host_birsp_valid),
    .host_birsp_tag    (host_birsp_tag),
    .pool_wr_valid     (pool_wr_valid),
    .pool_wr_addr      (pool_wr_addr),
    .pool_wr_host      (pool_wr_host),
    .pool_wr_tag       (pool_wr_tag),
    .pool_wr_data      (pool_wr_data),
    .pool_wr_be        (pool_wr_be),
    .pool_wr_poison    (pool_wr_poison),
    .pool_wr_credit    (pool_wr_credit),
    .pool_cpl_valid    (pool_cpl_valid),
    .pool_cpl_tag      (pool_cpl_tag),
    .rdp_start_valid   (rdp_start_valid),
    .rdp_start_id      (rdp_start_id),
    .rdp_start_addr    (rdp_start_addr),
    .rdp_done_valid    (rdp_done_valid),
    .rdp_done_id       (rdp_done_id),
    .rdp_hold          (rdp_hold),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .errors            (sb_errors),
    .accepted          (sb_accepted),
    .completed         (sb_completed),
    .pool_writes       (sb_pool_writes),
    .bisnps            (sb_bisnps),
    .birsps            (sb_birsps),
    .poisoned          (sb_poisoned),
    .live              (sb_live),
    .held_reads        (sb_held_reads),
    .read_stalls       (sb_read_stalls),
    .line_stalls       (sb_line_stalls),
    .chained           (sb_chained),
    .full_stalls       (sb_full_stalls),
    .latency_max       (sb_latency_max),
    .latency_count     (sb_latency_count),
    .snoops_to_host    (sb_snoops_to_host),
    .entry_expect      (sb_entry_expect),
    .entry_expect_mask (sb_entry_expect_mask),
    .entry_addr_expect (sb_entry_addr_expect)
  );

  task automatic fail(input string text);
    bench_errors++;
    $display("error: edge %0d: %s", cycle, text);
    if (bench_errors + sb_errors >= 20) begin
      finish_bench();
    end
  endtask

  function automatic logic [31:0] random_word();
    stimulus_state = next_random(stimulus_state);
    return stimulus_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  // one draw per statement, since the order in which operands are evaluated is free
  function automatic logic [BE_W-1:0] random_be(input bit sparse);
    logic [BE_W-1:0] be;
    be[31:0] = random_word();
    be[63:32] = random_word();
    if (sparse) begin
      be[31:0] &= random_word();
      be[63:32] &= random_word();
    end
    return be;
  endfunction

  function automatic line_t make_line(input logic [ADDR_W-1:0] addr, input int host,
                                      input logic [BE_W-1:0] be);
    line_t line;
    line.addr = addr;
    line.host = HOST_W'(host);
    line.be = be;
    for (int i = 0; i < LINE_W / 32; i++) begin
      line.data[32*i +: 32] = random_word();
    end
    return line;
  endfunction

  // fabric driver: lines are queued after a rising edge and shown at the next falling edge
  line_t       fab_queue[$];
  bit          fab_taken = 0;
  int          stream_left = 0;
  logic [ADDR_W-1:0] stream_addr = '0;
  int          stream_host = 0;
  int          stream_host_count = HOSTS;

  always @(posedge clk) begin
    if (fab_wr_valid && fab_wr_ready) begin
      fab_taken = 1;
    end
  end

  always @(negedge clk) begin
    if (fab_taken) begin
      void'(fab_queue.pop_front());
      fab_taken = 0;
    end
    while (stream_left > 0 && fab_queue.size() < 4) begin
      fab_queue.push_back(make_line(stream_addr, stream_host, '1));
      stream_addr = stream_addr + 1;
      stream_host = (stream_host + 1) % stream_host_count;
      stream_left--;
    end
    if (fab_queue.size() > 0) begin
      fab_wr_valid = 1;
      fab_wr_addr = fab_queue[0].addr;
      fab_wr_host = fab_queue[0].host;
      fab_wr_be = fab_queue[0].be;
      fab_wr_data = fab_queue[0].data;
    end else begin
      fab_wr_valid = 0;
    end
  end

  // port monitors for directed checks
  int          accept_edge [logic [ADDR_W-1:0]];
  int          first_snoop_edge [logic [ADDR_W-1:0]];
  int          pool_edge [logic [ADDR_W-1:0]];
  int          completion_edge [logic [ADDR_W-1:0]];
  int          line_completions [logic [ADDR_W-1:0]][$];
  int          snoop_tag [logic [ADDR_W-1:0]];
  logic [ADDR_W-1:0] tag_line [64];
  bit          tag_full [64];
  int          reused_after_full = 0;
  int          hold_rise_edge [READ_ENTRIES];
  int          hold_fall_edge [READ_ENTRIES];
  int          done_edge [READ_ENTRIES];
  logic [READ_ENTRIES-1:0] hold_seen = '0;
  int          ready_low_edges = 0;
  int          first_ready_edge = -1;
  logic [LINE_W-1:0] pool_image [logic [ADDR_W-1:0]];
  logic [BE_W-1:0]   pool_image_be [logic [ADDR_W-1:0]];

  always @(posedge clk) begin
    if (rst_n) begin
      if (fab_wr_valid && fab_wr_ready) begin
        accept_edge[fab_wr_addr] = cycle;
      end
      if (fab_wr_ready && first_ready_edge < 0) begin
        first_ready_edge = cycle;
      end
      if (fab_wr_valid && !fab_wr_ready) begin
        ready_low_edges++;
      end
      for (int h = 0; h < HOSTS; h++) begin
        if (host_bisnp_valid[h]) begin
          automatic logic [ADDR_W-1:0] addr = host_bisnp_addr[h*ADDR_W +: ADDR_W];
          if (!first_snoop_edge.exists(addr)) begin
            first_snoop_edge[addr] = cycle;
          end
          snoop_tag[addr] = int'(host_bisnp_tag[h*TAG_W +: TAG_W]);
        end
      end
      if (pool_wr_valid) begin
        pool_edge[pool_wr_addr] = cycle;
        tag_line[pool_wr_tag] = pool_wr_addr;
        if (pool_wr_be != '1 && tag_full[pool_wr_tag]) begin
          reused_after_full++;
        end
        tag_full[pool_wr_tag] = (pool_wr_be == '1);
        if (!pool_image.exists(pool_wr_addr)) begin
          pool_image[pool_wr_addr] = '0;
          pool_image_be[pool_wr_addr] = '0;
        end
        for (int i = 0; i < BE_W; i++) begin
          if (pool_wr_be[i]) begin
            pool_image[pool_wr_addr][8*i +: 8] = pool_wr_data[8*i +: 8];
          end
        end
        pool_image_be[pool_wr_addr] |= pool_wr_be;
      end
      if (pool_cpl_valid) begin
        completion_edge[tag_line[pool_cpl_tag]] = cycle;
        line_completions[tag_line[pool_cpl_tag]].push_back(cycle);
      end
      for (int id = 0; id < READ_ENTRIES; id++) begin
        if (rdp_hold[id] && !hold_seen[id]) begin
          hold_rise_edge[id] = cycle;
        end
        if (!rdp_hold[id] && hold_seen[id]) begin
          hold_fall_edge[id] = cycle;
        end
      end
      hold_seen = rdp_hold;
      if (rdp_done_valid) begin
        done_edge[rdp_done_id] = cycle;
      end
    end
  end

  // an event counts once its edge has passed, so that the order of processes at one edge does not matter
  function automatic bit seen(ref int events [logic [ADDR_W-1:0]], input logic [ADDR_W-1:0] addr);
    return events.exists(addr) && events[addr] < cycle;
  endfunction

  task automatic clear_monitors();
    accept_edge.delete();
    first_snoop_edge.delete();
    pool_edge.delete();
    completion_edge.delete();
    line_completions.delete();
    snoop_tag.delete();
  endtask

  // waits
  task automatic wait_edges(input int n);
    repeat (n) @(posedge clk);
  endtask

  // returns at the rising edge with that number, or the next one if it has passed
  task automatic wait_until_edge(input int edge_number);
    do @(posedge clk); while (cycle < edge_number);
  endtask

  task automatic send(input line_t line);
    fab_queue.push_back(line);
  endtask

  task automatic wait_fabric_empty();
    while (fab_queue.size() > 0 || stream_left > 0) @(posedge clk);
  endtask

  // the engine and the bench models are idle
  task automatic drain(input int limit = 20000);
    int start;
    start = cycle;
    wait_fabric_empty();
    while ((sb_live > 0 || pool_pending > 0 || read_busy != 0) && cycle < start + limit) begin
      @(posedge clk);
    end
    if (sb_live > 0) begin
      fail($sformatf("%0d accepted lines never retired", sb_live));
    end
    if (read_busy != 0) begin
      fail($sformatf("reads %h never finished", read_busy));
    end
    wait_edges(8);
  endtask

  // waits until no more than a number of accepted lines are in flight
  task automatic wait_live(input int lines, input int limit, input string what);
    int start;
    start = cycle;
    wait_fabric_empty();
    while (sb_live > lines && cycle < start + limit) @(posedge clk);
    if (sb_live > lines) begin
      fail($sformatf("%s: %0d lines in flight after %0d cycles, expected %0d", what, sb_live, limit, lines));
    end
  endtask

  // AHB-Lite master
  // Master outputs change a quarter period after the rising edge of hclk and never at it, because
  // a simulator may otherwise let the slave sample the next phase. hready is read at the same point,
  // where high means that the phase ends at the next edge.
  realtime     ahb_address_time;

  task automatic ahb_tick();
    @(posedge hclk);
    #(hclk_period_ns * 0.25ns);
  endtask

  task automatic ahb_address(input logic write, input logic [11:0] addr, input logic [2:0] size);
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = write;
    ahb_hsize = size;
    while (!ahb_hready) ahb_tick();
    ahb_address_time = $realtime + hclk_period_ns * 0.75ns;
    ahb_tick();
  endtask

  task automatic ahb_response(output logic [31:0] rdata, output logic error);
    while (!ahb_hready) ahb_tick();
    rdata = ahb_hrdata;
    error = ahb_hresp;
    ahb_tick();
  endtask

  task automatic ahb_transfer(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                              input logic [2:0] size, output logic [31:0] rdata, output logic error);
    ahb_tick();
    ahb_address(write, addr, size);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? wdata : 32'h0;
    ahb_response(rdata, error);
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    logic error;
    ahb_transfer(1, addr, data, 3'd2, rdata, error);
    if (error) begin
      fail($sformatf("AHB write of %h to %h ended with ERROR", data, addr));
    end
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    logic error;
    ahb_transfer(0, addr, 32'h0, 3'd2, data, error);
    if (error) begin
      fail($sformatf("AHB read of %h ended with ERROR", addr));
    end
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("register %h reads %h, expected %h under mask %h", addr, data, value, mask));
    end
  endtask

  task automatic read_counter(input int index, output logic [31:0] value);
    reg_read(REG_COUNTER + 12'(4 * index), value);
  endtask

  task automatic set_region(input int region, input logic [ADDR_W-1:0] base,
                            input logic [ADDR_W-1:0] limit, input logic [HOSTS-1:0] mask,
                            input bit valid);
    reg_write(12'(region_offset(region, 0)), base[31:0]);
    reg_write(12'(region_offset(region, 1)), {18'h0, base[45:32]});
    reg_write(12'(region_offset(region, 2)), limit[31:0]);
    reg_write(12'(region_offset(region, 3)), {18'h0, limit[45:32]});
    reg_write(12'(region_offset(region, 4)), {23'h0, valid, mask});
  endtask

  task automatic share_all();
    set_region(0, '0, '1, 8'hFF, 1);
    reg_write(REG_CTRL, CTRL_EN);
  endtask

  // read path starts, shown at the falling edge and taken at the next rising one
  int read_next_id = 0;

  task automatic read_start(input logic [ADDR_W-1:0] addr, output int id, output int start_edge);
    id = -1;
    while (id < 0) begin
      for (int i = 0; i < READ_ENTRIES; i++) begin
        automatic int candidate = (read_next_id + i) % READ_ENTRIES;
        if (!read_busy[candidate] && id < 0) begin
          id = candidate;
        end
      end
      if (id < 0) @(posedge clk);
    end
    read_next_id = (id + 1) % READ_ENTRIES;
    @(negedge clk);
    rdp_start_valid = 1;
    rdp_start_id = RID_W'(id);
    rdp_start_addr = addr;
    @(posedge clk);
    start_edge = cycle;
    @(negedge clk);
    rdp_start_valid = 0;
  endtask

  task automatic set_hosts(input int delay, input int jitter);
    for (int h = 0; h < HOSTS; h++) begin
      host_delay[h] = delay;
      host_jitter[h] = jitter;
      host_enable[h] = 1;
    end
  endtask

  // resets
  task automatic reset_port_group();
    fab_queue.delete();
    stream_left = 0;
    rdp_start_valid = 0;
    rst_n = 0;
    wait_edges(6);
    #0.37ns;
    rst_n = 1;
  endtask

  task automatic start_bench();
    realtime first;
    set_hosts(2, 0);
    @(posedge clk);
    first = $realtime;
    @(posedge clk);
    if ($realtime - first < clk_period_ns * 0.99ns || $realtime - first > clk_period_ns * 1.01ns) begin
      fail($sformatf("clk runs at %.3f ns, not %.3f ns: the simulator needs a time precision of 1 ps",
                     ($realtime - first) / 1ns, clk_period_ns));
    end
    rst_n = 0;
    hresetn = 0;
    wait_edges(8);
    ahb_tick();
    hresetn = 1;
    @(negedge clk);
    #0.2ns;
    rst_n = 1;
    wait_edges(100);
  endtask

  task automatic read_params();
    logic [31:0] data;
    reg_read(REG_PARAMS, data);
    entries = int'(data[7:0]);
    if (entries < 48 || entries > 64) begin
      fail($sformatf("PARAMS gives %0d write entries, outside 48 to 64", entries));
      entries = 64;
    end
  endtask

  // sustained rate: distinct lines shared by every host
  task automatic test_workload();
    int lines;
    int start_edge;
    int first_edge;
    int last_edge;
    int n1;
    int n2;
    int e1;
    int e2;
    real rate;
    lines = 3000;
    share_all();
    set_hosts(2, 0);
    cpl_delay = 4;
    check_latency = 1;
    stream_addr = 46'h0001_0000;
    stream_host = 0;
    stream_host_count = HOSTS;
    @(posedge clk);
    start_edge = cycle;
    stream_left = lines;
    while (sb_accepted < 500) @(posedge clk);
    e1 = cycle;
    n1 = sb_accepted;
    while (sb_accepted < lines - 500) @(posedge clk);
    e2 = cycle;
    n2 = sb_accepted;
    while (sb_completed < lines && cycle < e2 + 20000) @(posedge clk);
    last_edge = cycle;
    first_edge = accept_edge[46'h0001_0000];
    rate = real'(n2 - n1) / (real'(e2 - e1) * clk_period_ns);
    $display("workload: %0d lines, %0d lines in %0d cycles in the steady state", lines, n2 - n1, e2 - e1);
    $display("FIGURE lines_per_ns %.3f", rate);
    $display("FIGURE cycles %0d", last_edge - first_edge);
    if (rate < 0.9) begin
      fail($sformatf("sustained rate %.3f lines/ns is below 0.9", rate));
    end
    check_latency = 0;
  endtask

  // same-line chains and partial-write stalls
  task automatic test_chain();
    logic [31:0] value;
    logic [31:0] chained_before;
    logic [31:0] line_stall_before;
    logic [ADDR_W-1:0] a;
    int first_done;
    set_region(0, '0, '1, 8'b0010_0110, 1);
    reg_write(REG_CTRL, CTRL_EN);
    set_hosts(10, 0);

    // six full writes to one line, two other lines between
    a = 46'h2000;
    for (int i = 0; i < 6; i++) begin
      send(make_line(a, i, '1));
      if (i == 2) send(make_line(a + 1, 3, '1));
      if (i == 4) send(make_line(a + 2, 7, '1));
    end
    drain();
    read_counter(CNT_CHAINED_WRITES, value);
    if (value != 5) begin
      fail($sformatf("CHAINED_WRITES is %0d after a chain of six full writes, expected 5", value));
    end

    // partial write behind a full write, and the lines queued behind it
    chained_before = value;
    read_counter(CNT_LINE_STALL_CYCLES, line_stall_before);
    set_hosts(20, 0);
    clear_monitors();
    a = 46'h3000;
    send(make_line(a, 1, '1));
    send(make_line(a, 2, 64'h00FF_00FF_0000_FFFF));
    send(make_line(a + 1, 3, '1));
    send(make_line(a, 4, '1));
    while (!seen(completion_edge, a)) @(posedge clk);
    first_done = completion_edge[a];
    drain();
    if (!first_snoop_edge.exists(a + 1) || first_snoop_edge[a + 1] <= first_done) begin
      fail("a line queued behind a stalled partial write was snooped before the stall ended");
    end
    read_counter(CNT_LINE_STALL_CYCLES, value);
    if (value - line_stall_before < 20) begin
      fail($sformatf("LINE_STALL_CYCLES rose by %0d during a stall of about 30 cycles", value - line_stall_before));
    end
    read_counter(CNT_CHAINED_WRITES, value);
    if (value != chained_before + 1) begin
      fail($sformatf("CHAINED_WRITES rose by %0d, expected 1 for the full write behind the partial one",
                     value - chained_before));
    end

    // partial write behind a chain of two
    a = 46'h3100;
    send(make_line(a, 0, '1));
    send(make_line(a, 6, '1));
    send(make_line(a, 5, 64'h8000_0000_0000_0001));
    send(make_line(a, 2, '1));
    drain();

    // mixed traffic on four lines
    set_hosts(3, 6);
    cpl_jitter = 5;
    for (int i = 0; i < 300; i++) begin
      automatic logic [BE_W-1:0] be = '1;
      automatic logic [ADDR_W-1:0] addr;
      automatic int host;
      if (random_below(2) == 0) be = random_be(0);
      if (be == '0) be = 64'h1;
      addr = 46'h3200 + 46'(random_below(4));
      host = random_below(HOSTS);
      send(make_line(addr, host, be));
      if (random_below(8) == 0) wait_edges(random_below(20));
      while (fab_queue.size() > 8) @(posedge clk);
    end
    drain();
    cpl_jitter = 0;

    // Every entry as a successor. The successors are taken in the reverse order of their lines, so
    // they are released from the highest entry down and each picker wraps round to the next one. A
    // read of every id is held on a line of the chain and follows it to the successor.
    set_region(0, 46'h3400, 46'h34FF, 8'hFF, 1);
    set_hosts(3, 0);
    read_done_delay = 4;
    for (int half = 0; half < 2; half++) begin
      automatic logic [ADDR_W-1:0] base = 46'h3400 + 46'(32 * half);
      automatic int lines = entries / 2;
      cpl_hold = 1;

      // in the second half, lines outside every region keep the low entries until the first writes of
      // the chains are in, and those wait for host 7
      if (half == 1) begin
        for (int i = 0; i < lines; i++) send(make_line(46'h3500 + 46'(i), i % HOSTS, '1));
        wait_fabric_empty();
        host_enable[7] = 0;
      end
      for (int i = 0; i < lines; i++) send(make_line(base + 46'(i), i % 7, '1));
      wait_fabric_empty();
      wait_edges(4);
      for (int r = 0; r < READ_ENTRIES; r++) begin
        automatic int id;
        automatic int start;
        read_next_id = r;
        read_start(base + 46'((half == 0) ? READ_ENTRIES - 1 - r : r), id, start);
        if (id != r) fail($sformatf("bench: chain sweep read took id %0d, not %0d", id, r));
      end
      if (half == 1) begin
        wait_edges(20);
        cpl_hold = 0;
        wait_live(lines, 2000, "chain sweep");
      end
      for (int i = lines - 1; i >= 0; i--) send(make_line(base + 46'(i), (i + 3) % 7, '1));
      wait_fabric_empty();
      wait_edges(10);
      if (sb_live != 2 * lines) begin
        fail($sformatf("chain sweep: %0d lines in flight, expected %0d", sb_live, 2 * lines));
      end
      cpl_hold = 0;
      host_enable[7] = 1;
      drain();
    end
    read_counter(CNT_CHAINED_WRITES, value);
    if (value != 32'(sb_chained)) begin
      fail($sformatf("CHAINED_WRITES is %0d after the chain sweep, expected %0d", value, sb_chained));
    end
  endtask

  // the first edge that samples a hold low is the second after the completion that ends it
  task automatic expect_hold_end(input int id, input logic [ADDR_W-1:0] addr, input int position,
                                 input string what);
    if (!line_completions.exists(addr) || line_completions[addr].size() <= position) begin
      fail($sformatf("%s: write %0d of line %h never completed", what, position, addr));
    end else if (hold_fall_edge[id] != line_completions[addr][position] + 2) begin
      fail($sformatf("%s: rdp_hold[%0d] first sampled low at edge %0d, expected %0d (completion of write %0d of line %h at edge %0d)",
                     what, id, hold_fall_edge[id], line_completions[addr][position] + 2, position, addr,
                     line_completions[addr][position]));
    end
  endtask

  // reads: stall, same-cycle start, held reads, the hold along a chain and overlapping reads
  task automatic test_read();
    logic [ADDR_W-1:0] a;
    logic [ADDR_W-1:0] b;
    int id;
    int start;
    int first_id;
    int head_id;
    int second_id;
    int hold_fall;
    logic [31:0] value;
    share_all();
    set_hosts(3, 0);

    // write behind a read in flight
    a = 46'h4000;
    read_done_enable = 0;
    read_start(a, id, start);
    wait_edges(3);
    send(make_line(a, 2, '1));
    wait_edges(40);
    if (first_snoop_edge.exists(a) || pool_edge.exists(a)) begin
      fail("a write left the match stage while a read of its line was in flight");
    end
    @(negedge clk);
    read_done_enable = 1;
    wait_edges(30);
    drain();
    if (first_snoop_edge[a] != done_edge[id] + 5) begin
      fail($sformatf("a write stalled by a read sent its BISnp at edge %0d, expected %0d after the done at edge %0d",
                     first_snoop_edge[a], done_edge[id] + 5, done_edge[id]));
    end
    read_counter(CNT_READ_STALL_CYCLES, value);
    if (value < 30) begin
      fail($sformatf("READ_STALL_CYCLES is %0d after a stall of about 40 cycles", value));
    end

    // read start and write taken at one edge: the write came first, so the read is held on it
    // and the write stalls for its first match cycle only
    a = 46'h4100;
    read_done_delay = 20;
    wait_edges(2);
    send(make_line(a, 1, '1));
    read_start(a, id, start);
    if (!accept_edge.exists(a) || accept_edge[a] != start) begin
      fail("bench: the write and the read start did not meet at one edge");
    end
    wait_until_edge(start + 2);
    if (!rdp_hold[id]) begin
      fail("a read started at the edge its write was taken is not held");
    end
    drain();
    if (first_snoop_edge[a] != start + 5) begin
      fail($sformatf("a write taken at the edge of a same-line read start sent its BISnp at edge %0d, expected %0d (one cycle of stall)",
                     first_snoop_edge[a], start + 5));
    end
    expect_hold_end(id, a, 0, "read started with its write");

    // read start one edge after the write: the read is held on the write
    a = 46'h4200;
    read_done_delay = 4;
    wait_edges(2);
    send(make_line(a, 1, '1));
    @(posedge clk);
    read_start(a, id, start);
    if (accept_edge[a] != start - 1) begin
      fail("bench: the read start did not follow the write by one edge");
    end
    wait_until_edge(start + 2);
    if (!rdp_hold[id]) begin
      fail("a read started one edge after a same-line write is not held at the second edge");
    end
    drain();
    if (first_snoop_edge[a] != accept_edge[a] + 4) begin
      fail($sformatf("a write taken one edge before a read start sent its BISnp at edge %0d, expected %0d",
                     first_snoop_edge[a], accept_edge[a] + 4));
    end
    expect_hold_end(id, a, 0, "read started after its write");

    // read start one edge before the write: the read is not held and the write waits for its done
    a = 46'h4300;
    read_done_delay = 15;
    wait_edges(2);
    read_start(a, id, start);
    send(make_line(a, 1, '1));
    wait_edges(2);
    if (accept_edge[a] != start + 1) begin
      fail("bench: the write did not follow the read start by one edge");
    end
    if (rdp_hold[id]) begin
      fail("a read started one edge before a same-line write is held");
    end
    drain();
    if (first_snoop_edge[a] != done_edge[id] + 5) begin
      fail($sformatf("a write taken one edge after a same-line read start sent its BISnp at edge %0d, expected %0d after the done",
                     first_snoop_edge[a], done_edge[id] + 5));
    end

    // a read that starts after a write is held until the write completes
    set_region(0, '0, '1, 8'b0000_0111, 1);
    host_delay[1] = 1;
    host_delay[2] = 40;
    a = 46'h4400;
    wait_edges(2);
    send(make_line(a, 0, '1));
    while (!seen(accept_edge, a)) @(posedge clk);
    wait_until_edge(accept_edge[a] + 12);
    read_start(a, id, start);
    wait_until_edge(start + 2);
    if (!rdp_hold[id]) begin
      fail("a read started after an accepted write is not held");
    end
    drain();
    expect_hold_end(id, a, 0, "read held on a live write");
    set_hosts(3, 0);
    share_all();

    // the hold follows the chain of full writes, and ends before a partial write of the line
    a = 46'h4600;
    read_done_delay = 4;
    send(make_line(a, 2, '1));
    while (!seen(accept_edge, a)) @(posedge clk);
    wait_edges(3);
    read_start(a, id, start);
    send(make_line(a, 3, '1));
    send(make_line(a, 4, '1));
    send(make_line(a, 5, 64'h0000_FFFF_0000_00FF));
    send(make_line(a, 6, '1));
    wait_until_edge(start + 2);
    if (!rdp_hold[id]) begin
      fail("a read started after a live write is not held");
    end
    drain();
    expect_hold_end(id, a, 2, "hold along a chain of three");

    // a read held on the line behind a stalled head, and one held on the stalled head
    a = 46'h4700;
    b = 46'h4701;
    read_done_enable = 0;
    read_start(a, first_id, start);
    wait_edges(2);
    send(make_line(a, 1, '1));
    send(make_line(b, 2, '1));
    while (!seen(accept_edge, b)) @(posedge clk);
    wait_edges(3);
    read_start(b, second_id, start);
    read_start(a, head_id, start);
    wait_edges(10);
    if (!rdp_hold[second_id] || !rdp_hold[head_id] || rdp_hold[first_id]) begin
      fail($sformatf("holds %b %b %b for reads of the second slot, the stalled head and the read before them",
                     rdp_hold[second_id], rdp_hold[head_id], rdp_hold[first_id]));
    end
    @(negedge clk);
    read_done_enable = 1;
    drain();
    expect_hold_end(second_id, b, 0, "read held on the second slot");
    expect_hold_end(head_id, a, 0, "read held on the stalled head");

    // overlapping reads of one line while a write waits
    a = 46'h4500;
    read_done_delay = 8;
    read_start(a, first_id, start);
    wait_edges(2);
    send(make_line(a, 3, '1));
    send(make_line(a + 1, 4, '1));
    wait_edges(4);
    read_start(a, id, start);
    fork
      begin
        automatic int held_id = id;
        while (cycle < start + 3 || rdp_hold[held_id]) @(posedge clk);
        hold_fall = cycle;
      end
    join_none
    for (int i = 0; i < 40; i++) begin
      automatic int other_id;
      automatic int other_start;
      wait_edges(4);
      read_start(a, other_id, other_start);
    end
    drain();
    if (!completion_edge.exists(a) || !completion_edge.exists(a + 1)) begin
      fail("overlapping reads kept a write from completing");
    end else if (completion_edge[a] > accept_edge[a] + 100) begin
      fail($sformatf("a write waited %0d cycles behind overlapping reads",
                     completion_edge[a] - accept_edge[a]));
    end
    if (hold_fall <= completion_edge[a]) begin
      fail("a read started while the write was stalled was released before the write completed");
    end
    read_done_delay = 4;

    // a read of every id held on the second slot while the head stalls on an earlier read
    for (int r = 0; r < READ_ENTRIES; r++) begin
      automatic logic [ADDR_W-1:0] c = 46'h4900 + 46'(2 * r);
      read_done_enable = 0;
      read_next_id = (r + 1) % READ_ENTRIES;
      read_start(c, first_id, start);
      wait_edges(2);
      send(make_line(c, 1, '1));
      send(make_line(c + 1, 2, '1));
      while (!seen(accept_edge, c + 1)) @(posedge clk);
      read_next_id = r;
      read_start(c + 1, id, start);
      wait_edges(6);
      if (id != r || first_id == r) begin
        fail($sformatf("bench: second slot sweep took ids %0d and %0d for read %0d", first_id, id, r));
      end else if (!rdp_hold[r] || first_snoop_edge.exists(c)) begin
        fail($sformatf("read %0d of the second slot: hold %b, head snooped %b", r, rdp_hold[r],
                       first_snoop_edge.exists(c)));
      end
      @(negedge clk);
      read_done_enable = 1;
      drain();
      expect_hold_end(r, c + 1, 0, $sformatf("read %0d held on the second slot", r));
    end
  endtask

  // picker traffic: released successors beside a stream of new lines
  task automatic test_picker();
    logic [31:0] value;
    share_all();
    set_hosts(1, 1);
    cpl_delay = 2;
    check_latency = 1;

    // sixteen lines written twice by host 0, then a stream
    cpl_hold = 1;
    for (int i = 0; i < 16; i++) send(make_line(46'h5000 + 46'(i), 0, '1));
    for (int i = 0; i < 16; i++) send(make_line(46'h5000 + 46'(i), 0, '1));
    while (pool_pending < 16) @(posedge clk);
    wait_edges(10);
    stream_addr = 46'h5100;
    stream_host = 0;
    stream_host_count = 1;
    @(negedge clk);
    cpl_hold = 0;
    stream_left = 300;
    drain();

    // one sharer: sixteen successors released one a cycle beside new lines
    set_region(0, '0, '1, 8'b0000_1000, 1);
    cpl_hold = 1;
    for (int i = 0; i < 16; i++) send(make_line(46'h5400 + 46'(i), 0, '1));
    while (pool_pending < 16) @(posedge clk);
    for (int i = 0; i < 16; i++) send(make_line(46'h5400 + 46'(i), 0, '1));
    wait_edges(30);
    stream_addr = 46'h5500;
    stream_left = 200;
    while (stream_left > 190) @(posedge clk);
    @(negedge clk);
    cpl_delay = 0;
    cpl_hold = 0;
    drain();
    check_latency = 0;
    read_counter(CNT_AGED_CYCLES, value);
    if (value == 0) begin
      fail("no picker aged while sixteen released successors waited beside a stream of new lines");
    end
    $display("picker: aged for %0d cycles, fabric held off for %0d edges", value, ready_low_edges);
    reg_expect(REG_STATUS, 32'h0100_0001, 32'h0000_0001);

    // each host in turn answers last while every entry fills, so that its bit is the last to clear and
    // its snoop unit holds the later entries pending
    share_all();
    cpl_delay = 2;
    for (int slow = 0; slow < HOSTS; slow++) begin
      set_hosts(2, 0);
      host_delay[slow] = 60;
      for (int i = 0; i < entries + 8; i++) begin
        send(make_line(46'h5800 + 46'(64 * slow + i), (slow + 1 + i % 7) % HOSTS, '1));
      end
      drain();
    end
    stream_host_count = HOSTS;
    cpl_delay = 4;
  endtask

  // completion of a tail and a same-line full write in neighbouring cycles
  task automatic test_retire();
    int offsets_seen [int];
    share_all();
    set_region(0, '0, '1, 8'b0000_0100, 1);
    set_hosts(1, 0);
    cpl_delay = 1;
    for (int offset = -3; offset <= 3; offset++) begin
      automatic logic [ADDR_W-1:0] a = 46'h6000 + 46'(offset + 3);
      automatic int base;
      automatic int take_edge;
      automatic int cpl_seen = -1;
      cpl_hold = 1;
      send(make_line(a, 0, '1));
      while (!seen(pool_edge, a)) @(posedge clk);
      wait_edges(4);
      @(posedge clk);
      base = cycle;
      take_edge = base + 6;
      while (cycle < take_edge + 8) begin
        @(posedge clk);
        if (pool_cpl_valid && tag_line[pool_cpl_tag] == a && cpl_seen < 0) begin
          cpl_seen = cycle;
        end
        if (cycle == take_edge - 1) begin
          send(make_line(a, 1, '1));
        end
        @(negedge clk);
        cpl_grant = (cycle == take_edge + offset - 1);
      end
      cpl_grant = 0;
      cpl_hold = 0;
      if (cpl_seen < 0 || !accept_edge.exists(a) || accept_edge[a] != take_edge) begin
        fail($sformatf("bench: retire race %0d missed its edges", offset));
      end else begin
        $display("retire race: completion at edge %0d, same-line write taken at edge %0d",
                 cpl_seen, accept_edge[a]);
        offsets_seen[cpl_seen - take_edge] = 1;
      end
      send(make_line(a, 2, 64'h0000_0000_FFFF_0000));
      drain(2000);
    end
    for (int offset = -1; offset <= 1; offset++) begin
      if (!offsets_seen.exists(offset)) begin
        fail($sformatf("bench: the retire race never met offset %0d", offset));
      end
    end

    // The race at offset 0 with the tail in every entry. Lines that wait for host 5 take the entries
    // below it. The tail comes from host 2, the only sharer, so it is snooped at allocation and its
    // pool write shows the cycle in which its index is in write staging.
    set_region(1, 46'h6100, 46'h613F, 8'b0010_0000, 1);
    host_enable[5] = 0;
    for (int k = 0; k < entries; k++) begin
      automatic logic [ADDR_W-1:0] a = 46'h6200 + 46'(k);
      automatic int take_edge;
      automatic int cpl_seen = -1;
      cpl_hold = 1;
      send(make_line(a, 2, '1));
      while (!seen(pool_edge, a)) @(posedge clk);
      if (pool_edge[a] != accept_edge[a] + 7) begin
        fail($sformatf("line %h taken at edge %0d with no snoop reached the pool at edge %0d, expected %0d",
                       a, accept_edge[a], pool_edge[a], accept_edge[a] + 7));
      end
      wait_edges(4);
      @(posedge clk);
      take_edge = cycle + 6;
      while (cycle < take_edge + 8) begin
        @(posedge clk);
        if (pool_cpl_valid && tag_line[pool_cpl_tag] == a && cpl_seen < 0) begin
          cpl_seen = cycle;
        end
        if (cycle == take_edge - 1) begin
          send(make_line(a, 1, '1));
        end
        @(negedge clk);
        cpl_grant = (cycle == take_edge - 1);
      end
      cpl_grant = 0;
      cpl_hold = 0;
      if (cpl_seen != take_edge || !accept_edge.exists(a) || accept_edge[a] != take_edge) begin
        fail($sformatf("bench: retire race in entry %0d missed its edges", k));
      end
      wait_live(k, 500, $sformatf("retire race in entry %0d", k));
      if (k < entries - 1) begin
        send(make_line(46'h6100 + 46'(k), 0, '1));
        wait_fabric_empty();
        wait_edges(2);
      end
    end
    host_enable[5] = 1;
    drain();
    cpl_delay = 4;
  endtask

  // pool order with credit withheld, and entry reuse full then partial
  task automatic test_order();
    logic [31:0] status;
    logic [31:0] full_stalls_before;
    logic [31:0] full_stalls;
    int          sb_full_stalls_before;
    logic [ADDR_W-1:0] x;
    set_region(0, '0, '1, 8'b0000_0010, 1);
    reg_write(REG_CTRL, CTRL_EN);
    set_hosts(2, 0);
    cpl_delay = 2;

    // use up the pool credits
    credit_hold = 1;
    for (int i = 0; i < POOL_DEPTH; i++) send(make_line(46'h7000 + 46'(i), 1, '1));
    while (sb_pool_writes < POOL_DEPTH || pool_pending > 0) @(posedge clk);

    // two full writes to one line with empty masks, and others
    x = 46'h7100;
    send(make_line(x, 1, '1));
    send(make_line(x, 1, '1));
    send(make_line(x + 1, 1, '1));
    send(make_line(x, 1, '1));
    send(make_line(x, 3, 64'h0000_FFFF_0000_0000));
    wait_edges(40);
    if (pool_edge.exists(x)) begin
      fail("a pool write left without a pool credit");
    end
    for (int i = 0; i < 12; i++) begin
      @(negedge clk);
      credit_hold = 0;
      @(negedge clk);
      credit_hold = 1;
      wait_edges(15);
    end
    credit_hold = 0;
    drain();

    // fill every entry with full lines, then reuse every one with a partial line
    share_all();
    set_hosts(1, 0);
    read_counter(CNT_FULL_STALL_CYCLES, full_stalls_before);
    sb_full_stalls_before = sb_full_stalls;
    cpl_hold = 1;
    for (int i = 0; i < entries + 2; i++) send(make_line(46'h8000 + 46'(i), i % HOSTS, '1));
    while (sb_live < entries) @(posedge clk);
    wait_edges(60);
    reg_read(REG_STATUS, status);
    if (status[15:8] != 8'(entries) || status[0]) begin
      fail($sformatf("STATUS is %h with every entry in use, expected %0d entries and not idle",
                     status, entries));
    end
    cpl_hold = 0;
    drain();
    read_counter(CNT_FULL_STALL_CYCLES, full_stalls);
    if (full_stalls - full_stalls_before != 32'(sb_full_stalls - sb_full_stalls_before) ||
        full_stalls == full_stalls_before) begin
      fail($sformatf("FULL_STALL_CYCLES rose by %0d while every entry was in use, expected %0d",
                     full_stalls - full_stalls_before, sb_full_stalls - sb_full_stalls_before));
    end
    reused_after_full = 0;
    cpl_hold = 1;
    for (int i = 0; i < entries; i++) begin
      automatic logic [BE_W-1:0] be = random_be(1);
      if (i == 0) be = 64'h0000_0000_0000_00FF;
      if (be == '0 || be == '1) be = 64'h0000_0001_0000_0000;
      send(make_line(46'h9000 + 46'(i), (i + 3) % HOSTS, be));
    end
    while (sb_live < entries) @(posedge clk);
    wait_edges(40);
    cpl_hold = 0;
    drain();
    if (reused_after_full != entries) begin
      fail($sformatf("%0d of %0d partial writes reused an entry that held a full line",
                     reused_after_full, entries));
    end
  endtask

  task automatic expect_error(input logic write, input logic [11:0] addr, input logic [2:0] size);
    logic [31:0] data;
    logic error;
    ahb_transfer(write, addr, 32'hFFFF_FFFF, size, data, error);
    if (!error) begin
      fail($sformatf("AHB %s of %h with size %0d did not end with ERROR", write ? "write" : "read", addr, size));
    end
  endtask

  // write then read of one register in back-to-back transfers
  task automatic ahb_write_then_read(input logic [11:0] addr, input logic [31:0] wdata,
                                     output logic [31:0] rdata);
    logic error;
    ahb_tick();
    ahb_address(1, addr, 3'd2);
    ahb_hwdata = wdata;
    ahb_address(0, addr, 3'd2);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwdata = 32'h0;
    ahb_response(rdata, error);
    if (error) begin
      fail("back-to-back read ended with ERROR");
    end
  endtask

  function automatic logic [31:0] debug_state(input logic [31:0] entry);
    return 32'(entry[3:1]);
  endfunction

  task automatic read_entry(input int index, output logic [31:0] entry, output logic [ADDR_W-1:0] addr);
    logic [31:0] low;
    logic [31:0] high;
    reg_write(REG_DBG_SEL, 32'(index));
    reg_read(REG_DBG_ENTRY, entry);
    reg_read(REG_DBG_ADDR_LO, low);
    reg_read(REG_DBG_ADDR_HI, high);
    addr = {high[13:0], low};
  endtask

  task automatic find_entry(input logic [ADDR_W-1:0] addr, input int state, output int index,
                            output logic [31:0] entry);
    logic [ADDR_W-1:0] entry_addr;
    index = -1;
    for (int i = 0; i < entries; i++) begin
      logic [31:0] value;
      read_entry(i, value, entry_addr);
      if (value[0] && entry_addr == addr && int'(value[3:1]) == state && index < 0) begin
        index = i;
        entry = value;
      end
    end
  endtask

  task automatic count_states(output int counts [8]);
    foreach (counts[s]) counts[s] = 0;
    for (int i = 0; i < entries; i++) begin
      logic [31:0] value;
      reg_write(REG_DBG_SEL, 32'(i));
      reg_read(REG_DBG_ENTRY, value);
      if (value[0]) counts[value[3:1]]++;
      else if (value[3:1] != 3'd0) fail($sformatf("entry %0d is free with state %0d", i, value[3:1]));
    end
  endtask

  // every entry of the debug window against what the ports have shown, with the engine still
  task automatic check_debug_window(input string what, input bit with_address);
    logic [31:0] value;
    logic [31:0] low;
    for (int i = 0; i < entries; i++) begin
      reg_write(REG_DBG_SEL, 32'(i));
      reg_read(REG_DBG_ENTRY, value);
      if ((value & sb_entry_expect_mask[i]) !== (sb_entry_expect[i] & sb_entry_expect_mask[i])) begin
        fail($sformatf("%s: DBG_ENTRY of entry %0d reads %h, expected %h under mask %h", what, i, value,
                       sb_entry_expect[i], sb_entry_expect_mask[i]));
      end
      if (with_address && sb_entry_expect[i][0]) begin
        reg_read(REG_DBG_ADDR_LO, low);
        if (low !== sb_entry_addr_expect[i]) begin
          fail($sformatf("%s: DBG_ADDR_LO of entry %0d reads %h, expected %h", what, i, low,
                         sb_entry_addr_expect[i]));
        end
      end
    end
  endtask

  // The debug window over every entry with the engine still. In the first passes each entry waits for
  // one host whose BISnp has left, a different host in every pass. In the others, lines for a host
  // without credit wait queued between lines whose BISnps leave to every other host. The first lines
  // for that host use up its credits in the entries that the other pass of the pair leaves queued.
  task automatic debug_window_sweep();
    for (int r = 0; r < REGIONS; r++) begin
      set_region(r, 46'hF000 + 46'(64 * r), 46'hF03F + 46'(64 * r), HOSTS'(1) << r, 1);
    end
    for (int pass = 0; pass < HOSTS; pass++) begin
      for (int h = 0; h < HOSTS; h++) host_enable[h] = 0;
      for (int i = 0; i < entries; i++) begin
        automatic int host = (i + pass) % HOSTS;
        send(make_line(46'hF000 + 46'(64 * host + i), (host + 1) % HOSTS, '1));
      end
      wait_fabric_empty();
      wait_edges(30);
      check_debug_window($sformatf("issued entries, pass %0d", pass), 0);
      for (int h = 0; h < HOSTS; h++) host_enable[h] = 1;
      drain();
    end

    for (int r = 2; r < REGIONS; r++) reg_write(12'(region_offset(r, 4)), 32'h0);
    for (int pass = 0; pass < 4; pass++) begin
      automatic int waiting = (pass < 2) ? 7 : 3;
      automatic int fillers = (pass % 2 == 0) ? entries - HOST_DEPTH : HOST_DEPTH;
      set_region(0, 46'hF400, 46'hF4FF, HOSTS'(1) << waiting, 1);
      set_region(1, 46'hF500, 46'hF5FF, ~(HOSTS'(1) << waiting), 1);
      cpl_hold = 1;
      for (int i = 0; i < fillers; i++) send(make_line(46'hF600 + 46'(i), 0, '1));
      wait_fabric_empty();
      wait_edges(4);
      for (int h = 0; h < HOSTS; h++) host_enable[h] = 0;
      for (int i = 0; i < HOST_DEPTH; i++) send(make_line(46'hF400 + 46'(i), (waiting + 1) % HOSTS, '1));
      wait_fabric_empty();
      wait_edges(20);
      cpl_hold = 0;
      wait_live(HOST_DEPTH, 2000, "debug window sweep");
      for (int i = 0; i < entries - HOST_DEPTH; i++) begin
        automatic int source = (waiting + 1 + i % 7) % HOSTS;
        if ((i % 2 == 0) == (pass % 2 == 0)) begin
          send(make_line(46'hF410 + 46'(i), source, '1));
        end else begin
          send(make_line(46'hF500 + 46'(i), source, '1));
        end
      end
      wait_fabric_empty();
      wait_edges(30);
      if (sb_live != entries) begin
        fail($sformatf("debug window sweep: %0d lines in flight, expected %0d", sb_live, entries));
      end
      check_debug_window($sformatf("queued entries, pass %0d", pass), 1);
      for (int h = 0; h < HOSTS; h++) host_enable[h] = 1;
      drain();
    end
  endtask

  // registers, counters, parity inject and the entry debug window
  task automatic test_regs();
    logic [31:0] value;
    logic [31:0] base_counts [COUNTERS];
    int          base_accepted;
    int          base_completed;
    int          base_bisnps;
    int          base_birsps;
    int          base_pool;
    int          base_held;
    int          base_read_stalls;
    int          base_line_stalls;
    int          base_chained;
    int          base_full_stalls;
    int          id;
    int          start;
    int          tag_first;
    int          index;
    logic [31:0] entry;
    logic [ADDR_W-1:0] addr;
    int          counts [8];

    // identity and idle status
    reg_expect(REG_PARAMS, 32'hFF0F_FF00, 32'h0108_1000);
    reg_expect(REG_STATUS, 32'h011F_FF01, 32'h0000_0001);

    // responses to bad accesses
    expect_error(0, 12'h020, 3'd2);
    expect_error(1, 12'h300, 3'd2);
    expect_error(0, 12'hFFC, 3'd2);
    expect_error(0, REG_CTRL, 3'd0);
    expect_error(1, REG_DBG_SEL, 3'd1);
    reg_expect(REG_DBG_SEL, 32'h3F, 32'h0);

    // read and write fields
    reg_write(REG_DBG_SEL, 32'hFFFF_FFEA);
    reg_expect(REG_DBG_SEL, 32'h3F, 32'h2A);

    // IDLE and BUSY transfers with the slave selected end at once with OKAY and write nothing
    for (int kind = 0; kind < 2; kind++) begin
      ahb_tick();
      ahb_hsel = 1;
      ahb_htrans = 2'(kind);
      ahb_haddr = (kind == 0) ? REG_DBG_SEL : 12'h300;
      ahb_hwrite = 1;
      ahb_hsize = 3'd2;
      ahb_tick();
      ahb_hsel = 0;
      ahb_htrans = 2'b00;
      ahb_hwdata = 32'h15;
      repeat (3) begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
          fail($sformatf("an %s transfer did not end at once with OKAY", (kind == 0) ? "IDLE" : "BUSY"));
        end
        ahb_tick();
      end
    end
    reg_expect(REG_DBG_SEL, 32'h3F, 32'h2A);
    for (int r = 0; r < REGIONS; r++) begin
      reg_write(12'(region_offset(r, 0)), 32'h1357_9BDF ^ 32'(r * 32'h0101_0101));
      reg_write(12'(region_offset(r, 1)), 32'hFFFF_0000 | 32'(r * 32'h111));
      reg_write(12'(region_offset(r, 2)), 32'h2468_ACE0 ^ 32'(r * 32'h0202_0202));
      reg_write(12'(region_offset(r, 3)), 32'h0000_2AAA ^ 32'(r));
      reg_write(12'(region_offset(r, 4)), 32'h0000_00FF ^ 32'(r * 32'h11));
    end
    for (int r = 0; r < REGIONS; r++) begin
      reg_expect(12'(region_offset(r, 0)), 32'hFFFF_FFFF, 32'h1357_9BDF ^ 32'(r * 32'h0101_0101));
      reg_expect(12'(region_offset(r, 1)), 32'h0000_3FFF, 32'hFFFF_0000 | 32'(r * 32'h111));
      reg_expect(12'(region_offset(r, 2)), 32'hFFFF_FFFF, 32'h2468_ACE0 ^ 32'(r * 32'h0202_0202));
      reg_expect(12'(region_offset(r, 3)), 32'h0000_3FFF, 32'h0000_2AAA ^ 32'(r));
      reg_expect(12'(region_offset(r, 4)), 32'h0000_01FF, 32'h0000_00FF ^ 32'(r * 32'h11));
    end
    ahb_write_then_read(12'(region_offset(3, 2)), 32'hCAFE_F00D, value);
    if (value != 32'hCAFE_F00D) begin
      fail($sformatf("a read right behind a write returns %h, expected CAFEF00D", value));
    end
    reg_expect(12'(region_offset(3, 2)), 32'hFFFF_FFFF, 32'hCAFE_F00D);
    for (int r = 1; r < REGIONS; r++) reg_write(12'(region_offset(r, 4)), 32'h0);
    share_all();
    reg_expect(REG_CTRL, 32'h7, 32'h1);
    set_hosts(2, 0);

    // counters against the scoreboard
    reg_write(REG_CTRL, CTRL_EN | CTRL_CNT_CLEAR);
    for (int i = 0; i < COUNTERS; i++) begin
      read_counter(i, base_counts[i]);
      if (i != CNT_AGED_CYCLES && base_counts[i] != 0) begin
        fail($sformatf("counter %0d reads %0d after CNT_CLEAR", i, base_counts[i]));
      end
    end
    reg_expect(REG_CTRL, 32'h7, 32'h1);
    base_accepted = sb_accepted;
    base_completed = sb_completed;
    base_bisnps = sb_bisnps;
    base_birsps = sb_birsps;
    base_pool = sb_pool_writes;
    base_held = sb_held_reads;
    base_read_stalls = sb_read_stalls;
    base_line_stalls = sb_line_stalls;
    base_chained = sb_chained;
    base_full_stalls = sb_full_stalls;
    for (int i = 0; i < 40; i++) send(make_line(46'hA000 + 46'(i / 2), i % HOSTS, (i % 5 == 0) ? 64'hFF : '1));
    wait_fabric_empty();
    read_done_enable = 0;
    read_start(46'hA100, id, start);
    send(make_line(46'hA100, 3, '1));
    while (!seen(accept_edge, 46'hA100)) @(posedge clk);
    wait_edges(30);
    read_done_enable = 1;
    send(make_line(46'hA000, 2, '1));
    read_start(46'hA000, id, start);
    drain();
    read_counter(CNT_LINES_ACCEPTED, value);
    if (value != 32'(sb_accepted - base_accepted)) fail($sformatf("LINES_ACCEPTED %0d, expected %0d", value, sb_accepted - base_accepted));
    read_counter(CNT_LINES_RETIRED, value);
    if (value != 32'(sb_completed - base_completed)) fail($sformatf("LINES_RETIRED %0d, expected %0d", value, sb_completed - base_completed));
    read_counter(CNT_BISNP_SENT, value);
    if (value != 32'(sb_bisnps - base_bisnps)) fail($sformatf("BISNP_SENT %0d, expected %0d", value, sb_bisnps - base_bisnps));
    read_counter(CNT_BIRSP_TAKEN, value);
    if (value != 32'(sb_birsps - base_birsps)) fail($sformatf("BIRSP_TAKEN %0d, expected %0d", value, sb_birsps - base_birsps));
    read_counter(CNT_POOL_WRITES, value);
    if (value != 32'(sb_pool_writes - base_pool)) fail($sformatf("POOL_WRITES %0d, expected %0d", value, sb_pool_writes - base_pool));
    read_counter(CNT_PARITY_ERRORS, value);
    if (value != 0) fail($sformatf("PARITY_ERRORS %0d with no parity inject", value));
    read_counter(CNT_READ_STALL_CYCLES, value);
    if (value != 32'(sb_read_stalls - base_read_stalls) || value < 20) fail($sformatf("READ_STALL_CYCLES %0d, expected %0d", value, sb_read_stalls - base_read_stalls));
    read_counter(CNT_LINE_STALL_CYCLES, value);
    if (value != 32'(sb_line_stalls - base_line_stalls) || value == 0) fail($sformatf("LINE_STALL_CYCLES %0d, expected %0d", value, sb_line_stalls - base_line_stalls));
    read_counter(CNT_CHAINED_WRITES, value);
    if (value != 32'(sb_chained - base_chained) || value == 0) fail($sformatf("CHAINED_WRITES %0d, expected %0d", value, sb_chained - base_chained));
    read_counter(CNT_FULL_STALL_CYCLES, value);
    if (value != 32'(sb_full_stalls - base_full_stalls)) fail($sformatf("FULL_STALL_CYCLES %0d, expected %0d", value, sb_full_stalls - base_full_stalls));
    read_counter(CNT_READS_HELD, value);
    if (value != 32'(sb_held_reads - base_held)) fail($sformatf("READS_HELD %0d, expected %0d", value, sb_held_reads - base_held));

    // parity inject poisons exactly the next line
    reg_write(REG_CTRL, CTRL_EN | CTRL_PAR_INJECT);
    reg_expect(REG_CTRL, 32'h3, 32'h3);
    send(make_line(46'hB000, 1, '1));
    drain();
    reg_expect(REG_CTRL, 32'h3, 32'h1);
    send(make_line(46'hB001, 1, '1));
    reg_write(REG_CTRL, CTRL_EN | CTRL_PAR_INJECT);
    send(make_line(46'hB002, 4, 64'h0000_0000_0F00_0000));
    drain();
    read_counter(CNT_PARITY_ERRORS, value);
    if (value != 2) fail($sformatf("PARITY_ERRORS %0d after two injected lines", value));
    if (sb_poisoned != 2) fail($sformatf("%0d poisoned pool writes, expected 2", sb_poisoned));

    // entry states in the debug window
    set_region(0, '0, '1, 8'b0000_0100, 1);
    host_enable[2] = 0;
    addr = 46'h2_1234_5678;
    send(make_line(addr, 0, '1));
    while (!seen(first_snoop_edge, addr)) @(posedge clk);
    tag_first = snoop_tag[addr];
    read_entry(tag_first, entry, addr);
    if (addr != 46'h2_1234_5678 || entry[0] != 1 || entry[3:1] != STATE_ISSUED || entry[4] != 1 ||
        entry[7:5] != 0 || entry[14] != 0 || entry[23:16] != 8'h04) begin
      fail($sformatf("debug window of an issued entry reads %h at line %h", entry, addr));
    end
    addr = 46'h2_1234_5678;
    send(make_line(addr, 5, '1));
    wait_edges(10);
    find_entry(addr, STATE_WAITING, index, entry);
    if (index < 0) begin
      fail("no waiting entry behind the issued one");
    end else begin
      if (entry[4] != 1 || entry[7:5] != 5 || entry[23:16] != 8'h04) begin
        fail($sformatf("debug window of a waiting entry reads %h", entry));
      end
      read_entry(tag_first, entry, addr);
      if (entry[4] != 0 || entry[14] != 1 || int'(entry[13:8]) != index) begin
        fail($sformatf("debug window of a chained entry reads %h, expected successor %0d", entry, index));
      end
    end
    for (int i = 0; i < HOST_DEPTH - 1; i++) send(make_line(46'hC000 + 46'(i), 0, '1));
    send(make_line(46'hC100, 1, '1));
    wait_edges(40);
    find_entry(46'hC100, STATE_QUEUED, index, entry);
    if (index < 0) begin
      fail("a line for a host without credit is not queued");
    end
    reg_read(REG_STATUS, value);
    if (int'(value[15:8]) != sb_live || value[0]) begin
      fail($sformatf("STATUS reads %h with %0d lines in flight", value, sb_live));
    end
    host_enable[2] = 1;
    drain();
    cpl_hold = 1;
    for (int i = 0; i < 20; i++) send(make_line(46'hC200 + 46'(i), 0, '1));
    wait_edges(60);
    count_states(counts);
    if (counts[STATE_SENT] != POOL_DEPTH || counts[STATE_SNOOPED] != 20 - POOL_DEPTH) begin
      fail($sformatf("with completions held, %0d entries are sent and %0d snooped, expected %0d and %0d",
                     counts[STATE_SENT], counts[STATE_SNOOPED], POOL_DEPTH, 20 - POOL_DEPTH));
    end
    reg_read(REG_STATUS, value);
    if (value[15:8] != 8'd20) fail($sformatf("STATUS reads %h with 20 lines held", value));
    cpl_hold = 0;
    drain();
    reg_expect(REG_STATUS, 32'h011F_FF01, 32'h0000_0001);

    // read entries in the status
    read_done_enable = 0;
    for (int i = 0; i < 3; i++) read_start(46'hD000 + 46'(i), id, start);
    wait_edges(4);
    reg_expect(REG_STATUS, 32'h001F_0000, 32'h0003_0000);
    read_done_enable = 1;
    drain();
    reg_expect(REG_STATUS, 32'h001F_0000, 32'h0000_0000);

    debug_window_sweep();
  endtask

  // core reset alone in mid-traffic
  task automatic test_core_reset();
    logic [31:0] data;
    logic        error;
    logic [ADDR_W-1:0] a;
    int          rise_edge;
    realtime     rise_time;
    realtime     ready_time;
    int          id;
    int          start;
    int          n1;
    int          e1;
    real         rate;
    int          write_errors;

    // rst_n falls at one of many points while a write and a read right behind it are in the register
    // bridge; the read ends with ERROR and neither is performed after the reset
    write_errors = 0;
    for (int step = 0; step < 36; step++) begin
      automatic logic write_error;
      automatic logic read_error;
      automatic realtime read_time;
      automatic realtime fall_time;
      fork
        begin
          ahb_tick();
          ahb_address(1, REG_DBG_SEL, 3'd2);
          ahb_hwdata = 32'h15;
          ahb_hsel = 1;
          ahb_htrans = 2'b10;
          ahb_haddr = REG_DBG_SEL;
          ahb_hwrite = 0;
          while (!ahb_hready) ahb_tick();
          write_error = ahb_hresp;
          read_time = $realtime + hclk_period_ns * 0.75ns;
          ahb_tick();
          ahb_hsel = 0;
          ahb_htrans = 2'b00;
          ahb_hwdata = 32'h0;
          ahb_response(data, read_error);
        end
        begin
          @(posedge hclk);
          @(posedge hclk);
          #(step * 1ns + 0.37ns);
          rst_n = 0;
          fall_time = $realtime;
        end
      join
      write_errors += int'(write_error);
      if (!read_error && fall_time < read_time + hclk_period_ns * 1ns) begin
        fail($sformatf("a read waiting behind a write when rst_n fell %.2f ns after the write began did not end with ERROR",
                       step + 0.37));
      end
      wait_edges(6);
      #0.37ns;
      rst_n = 1;
      wait_edges(40);
      repeat (4) ahb_tick();
      reg_expect(REG_DBG_SEL, 32'h3F, 32'h0);
    end
    if (write_errors == 0) begin
      fail("no write cut by a core reset ended with ERROR");
    end

    share_all();
    set_hosts(2, 0);
    cpl_delay = 4;
    stream_addr = 46'h0002_0000;
    stream_host = 0;
    stream_left = 2000;
    for (int i = 0; i < 6; i++) begin
      wait_edges(30);
      read_start(46'h0002_0000 + 46'(sb_accepted + 3), id, start);
    end
    while (sb_accepted < 300) @(posedge clk);

    // reset the port group between two edges
    #0.3ns;
    stream_left = 0;
    fab_queue.delete();
    rst_n = 0;
    fork
      begin
        ahb_transfer(0, REG_CTRL, 32'h0, 3'd2, data, error);
        if (!error) begin
          fail("an AHB read of CTRL during a core reset did not end with ERROR");
        end
        if ($realtime - ahb_address_time > hclk_period_ns * 5.5ns) begin
          fail($sformatf("an AHB read during a core reset took %.1f hclk cycles to end with ERROR",
                         ($realtime - ahb_address_time) / (hclk_period_ns * 1ns)));
        end
      end
      begin
        wait_edges(3);
        repeat (30) begin
          @(posedge clk);
          if (host_bisnp_valid != 0 || pool_wr_valid || rdp_hold != 0 || fab_wr_ready) begin
            fail("a valid, hold or ready output is high during a core reset");
          end
        end
      end
    join
    clear_monitors();
    first_ready_edge = -1;

    // rst_n rises while a write to DBG_SEL is in its address phase, so that the phase is sampled
    // in the first hclk cycle after the rise
    ahb_tick();
    fork
      begin
        ahb_address(1, REG_DBG_SEL, 3'd2);
        ahb_hsel = 0;
        ahb_htrans = 2'b00;
        ahb_hwdata = 32'h15;
        ahb_response(data, error);
        if (!error) begin
          fail("an AHB write sampled in the first hclk cycle after rst_n rose did not end with ERROR");
        end
      end
      begin
        #0.1ns;
        rst_n = 1;
        rise_time = $realtime;

        // a read start at the third edge after rst_n rises is taken
        a = 46'h0003_0000;
        @(posedge clk);
        rise_edge = cycle;
        @(posedge clk);
        read_done_enable = 0;
        read_start(a, id, start);
        if (start != rise_edge + 2) begin
          fail("bench: the read start missed the third edge after rst_n rose");
        end
      end
    join
    if (ahb_address_time - rise_time > hclk_period_ns * 1ns) begin
      fail("bench: the first AHB access was not sampled in the first hclk cycle after rst_n rose");
    end

    // an address phase sampled 35 clk and 3 hclk cycles after the rise is performed; the
    // write above ended with ERROR, so DBG_SEL still holds its reset value
    ready_time = rise_time + (35 * clk_period_ns + 3 * hclk_period_ns) * 1ns;
    while ($realtime + hclk_period_ns * 1.75ns < ready_time) ahb_tick();
    ahb_transfer(0, REG_DBG_SEL, 32'h0, 3'd2, data, error);
    if (ahb_address_time < ready_time || ahb_address_time > ready_time + hclk_period_ns * 1ns) begin
      fail($sformatf("bench: the first access after reset was sampled %.2f ns after rst_n rose",
                     (ahb_address_time - rise_time) / 1ns));
    end
    if (error) begin
      fail($sformatf("an AHB read sampled %.2f ns after rst_n rose ended with ERROR",
                     (ahb_address_time - rise_time) / 1ns));
    end else if (data[5:0] != 6'h0) begin
      fail($sformatf("DBG_SEL reads %h after a write that ended with ERROR", data));
    end
    reg_write(REG_DBG_SEL, 32'h2A);
    reg_expect(REG_DBG_SEL, 32'h3F, 32'h2A);

    // the fabric waits with a same-line write, then a stream
    send(make_line(a, 5, '1));
    stream_addr = 46'h0003_0001;
    stream_host = 0;
    stream_left = 1600;
    share_all();
    while (!seen(accept_edge, a)) @(posedge clk);
    if (accept_edge[a] != first_ready_edge) begin
      fail($sformatf("first line after reset taken at edge %0d, ready first high at edge %0d",
                     accept_edge[a], first_ready_edge));
    end
    wait_edges(60);
    if (first_snoop_edge.exists(a) || pool_edge.exists(a)) begin
      fail("a write passed a read that started at the third edge after reset");
    end
    @(negedge clk);
    read_done_enable = 1;

    // the sustained rate after reset shows that no credit was lost
    n1 = sb_accepted;
    while (sb_accepted < n1 + 300) @(posedge clk);
    n1 = sb_accepted;
    e1 = cycle;
    while (sb_accepted < n1 + 1000) @(posedge clk);
    rate = real'(sb_accepted - n1) / (real'(cycle - e1) * clk_period_ns);
    $display("core reset: %.3f lines/ns after the reset", rate);
    if (rate < 0.9) begin
      fail($sformatf("rate after a core reset is %.3f lines/ns", rate));
    end
  endtask

  // read start shown at the falling edge before the next rising one, and taken down after it
  task automatic start_at_next_edge(input int id, input logic [ADDR_W-1:0] addr, output int start_edge);
    rdp_start_valid = 1;
    rdp_start_id = RID_W'(id);
    rdp_start_addr = addr;
    @(posedge clk);
    start_edge = cycle;
    @(negedge clk);
    rdp_start_valid = 0;
  endtask

  // a write to a line whose read was lost reaches the pool, one to a line whose read was taken waits
  task automatic expect_read_taken(input logic [ADDR_W-1:0] lost, input logic [ADDR_W-1:0] taken,
                                   input string what);
    int start;
    send(make_line(lost, 0, '1));
    start = cycle;
    while (!seen(pool_edge, lost) && cycle < start + 200) @(posedge clk);
    if (!seen(pool_edge, lost)) begin
      fail($sformatf("%s: a write waited for a read start that the core should not have taken", what));
    end
    send(make_line(taken, 0, '1));
    wait_edges(60);
    if (!seen(accept_edge, taken)) begin
      fail($sformatf("%s: the write behind the taken read start was not accepted", what));
    end else if (first_snoop_edge.exists(taken) || pool_edge.exists(taken)) begin
      fail($sformatf("%s: a write passed a read start that the core should have taken", what));
    end
    @(negedge clk);
    read_done_enable = 1;
    drain();
  endtask

  // every register and output that a core reset clears
  task automatic expect_core_cleared(input string what);
    logic [31:0] value;
    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0);
    reg_expect(REG_DBG_SEL, 32'hFFFF_FFFF, 32'h0);
    reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h0001_0001);
    for (int n = 0; n < COUNTERS; n++) begin
      read_counter(n, value);
      if (value != 0) begin
        fail($sformatf("%s: counter %0d reads %0d after the reset", what, n, value));
      end
    end
    for (int r = 0; r < REGIONS; r++) begin
      for (int field = 0; field < 5; field++) begin
        reg_expect(12'(region_offset(r, field)), 32'hFFFF_FFFF, 32'h0);
      end
    end
    for (int i = 0; i < entries; i++) begin
      reg_write(REG_DBG_SEL, 32'(i));
      reg_expect(REG_DBG_ENTRY, 32'h0000_000F, 32'h0);
    end
    reg_write(REG_DBG_SEL, 32'h0);
  endtask

  // The core reset through its synchronizer, and through the scan bypass with scan_mode high. Each
  // release is placed by read starts, whose outcome shows later as a stalled or a free write.
  task automatic test_reset_sync();
    logic [ADDR_W-1:0] base;
    int          rise_edge;
    int          start;
    int          id;
    bit          hold_seen_before;
    bit          snoop_seen_before;
    bit          pool_seen_before;

    // synchronizer: a start at the second edge after the rise is lost, one at the third is taken
    base = 46'h0007_0000;
    read_done_enable = 0;
    @(posedge clk);
    #0.3ns;
    rst_n = 0;
    wait_edges(4);
    @(negedge clk);
    #0.2ns;
    rst_n = 1;
    @(posedge clk);
    rise_edge = cycle;
    @(negedge clk);
    start_at_next_edge(0, base, start);
    if (start != rise_edge + 1) begin
      fail("bench: the first read start missed the second edge after rst_n rose");
    end
    start_at_next_edge(1, base + 1, start);
    if (start != rise_edge + 2) begin
      fail("bench: the second read start missed the third edge after rst_n rose");
    end
    wait_edges(40);
    repeat (4) ahb_tick();
    reg_expect(REG_STATUS, 32'h001F_0000, 32'h0001_0000);
    share_all();
    set_hosts(2, 0);
    expect_read_taken(base, base + 1, "synchronizer");

    // bypass: a stream with a held read, so that every output that the reset clears is active
    base = 46'h0008_0000;
    @(negedge clk);
    scan_mode = 1;
    reg_write(REG_DBG_SEL, 32'h2A);
    set_hosts(4, 0);
    stream_addr = base;
    stream_host = 0;
    stream_host_count = HOSTS;
    stream_left = 2000;
    wait_edges(100);
    read_start(stream_addr - 46'd8, id, start);
    hold_seen_before = 0;
    snoop_seen_before = 0;
    pool_seen_before = 0;
    repeat (4) begin
      @(negedge clk);
      hold_seen_before |= (rdp_hold != 0);
      snoop_seen_before |= (host_bisnp_valid != 0);
      pool_seen_before |= pool_wr_valid;
    end
    if (!hold_seen_before || !snoop_seen_before || !pool_seen_before) begin
      fail("bench: a hold, a BISnp or a pool write was missing just before the bypassed reset");
    end

    // rst_n falls between edges, and the first edge clears the core
    @(posedge clk);
    #0.3ns;
    stream_left = 0;
    fab_queue.delete();
    rst_n = 0;
    @(posedge clk);
    repeat (8) begin
      @(negedge clk);
      if (host_bisnp_valid != 0 || pool_wr_valid || rdp_hold != 0 || fab_wr_ready) begin
        fail("bypass: a valid, hold or ready output is high while rst_n is low");
      end
    end
    clear_monitors();
    read_done_enable = 0;

    // the core leaves reset at the first edge after the rise, so a start there is taken
    @(negedge clk);
    #0.2ns;
    rst_n = 1;
    start_at_next_edge(2, base + 46'h1000, start);
    wait_edges(40);
    repeat (4) ahb_tick();
    expect_core_cleared("bypass");
    share_all();
    set_hosts(2, 0);
    expect_read_taken(base + 46'h1001, base + 46'h1000, "bypass");

    // a stream after the bypassed reset shows that no credit was lost
    stream_addr = base + 46'h2000;
    stream_left = 600;
    drain();
    if (sb_completed == 0) begin
      fail("bypass: no line retired after the reset");
    end
    @(negedge clk);
    scan_mode = 0;
  endtask

  // management reset alone: during a read, in the first cycle after, and cutting writes
  task automatic release_hresetn_with_write(input logic [11:0] addr, input logic [31:0] value);
    logic [31:0] rdata;
    logic        error;
    ahb_tick();
    hresetn = 1;
    ahb_address(1, addr, 3'd2);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwdata = value;
    ahb_response(rdata, error);
    if (error) begin
      fail("the write in the first cycle after hresetn rose ended with ERROR");
    end
  endtask

  task automatic bus_idle();
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
  endtask

  // the slave resets at the first hclk edge, so the response is judged from the second
  task automatic check_reset_response(input int hclk_edges);
    @(posedge hclk);
    repeat (hclk_edges) begin
      @(posedge hclk);
      if (!hresetn && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
        fail("ahb_hreadyout is not high with OKAY during the management reset");
      end
    end
  endtask

  task automatic test_mgmt_reset();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    real         offsets [14] = '{0.5, 2.0, 3.9, 4.1, 4.6, 6.0, 7.9, 8.1, 8.6, 10.0, 12.0, 14.0, 17.0, 21.0};
    share_all();
    set_hosts(2, 0);
    cpl_delay = 4;
    set_region(6, 46'h5555, 46'h6666, 8'h0, 0);
    reg_write(12'(region_offset(6, 4)), 32'h0A5);
    stream_addr = 46'h0004_0000;
    stream_host = 0;
    stream_left = 1000000;

    // reset during a read of a core register
    fork
      begin
        reg_read(REG_STATUS, data);
      end
      begin
        @(posedge hclk);
        @(posedge hclk);
        #1.3ns;
      end
    join_any
    disable fork;
    hresetn = 0;
    bus_idle();
    check_reset_response(3);

    // write in the first cycle after the reset, then read it back
    release_hresetn_with_write(12'(region_offset(7, 0)), 32'h89AB_CDEF);
    reg_expect(12'(region_offset(7, 0)), 32'hFFFF_FFFF, 32'h89AB_CDEF);
    reg_expect(12'(region_offset(0, 4)), 32'h1FF, 32'h1FF);
    reg_expect(12'(region_offset(0, 2)), 32'hFFFF_FFFF, 32'hFFFF_FFFF);
    reg_expect(REG_CTRL, 32'h1, 32'h1);

    // reset cutting a write at many points: it lands whole or not at all
    old_value = 32'h0A5;
    foreach (offsets[i]) begin
      new_value = (i % 2 == 0) ? 32'h05A : 32'h0A5;
      fork
        begin
          reg_write(12'(region_offset(6, 4)), new_value);
        end
        begin
          @(posedge hclk);
          #(offsets[i] * 1ns);
        end
      join_any
      disable fork;
      hresetn = 0;
      bus_idle();
      check_reset_response(2);
      ahb_tick();
      hresetn = 1;
      reg_read(12'(region_offset(6, 4)), data);
      if (data != old_value && data != new_value) begin
        fail($sformatf("a write cut by hresetn %.1f ns after it began left %h, neither %h nor %h",
                       offsets[i], data, old_value, new_value));
      end
      reg_expect(12'(region_offset(6, 0)), 32'hFFFF_FFFF, 32'h5555);
      reg_expect(12'(region_offset(6, 2)), 32'hFFFF_FFFF, 32'h6666);
      reg_expect(12'(region_offset(5, 4)), 32'h1FF, 32'h0);
      reg_expect(12'(region_offset(0, 4)), 32'h1FF, 32'h1FF);
      reg_expect(REG_CTRL, 32'h1, 32'h1);
      reg_write(12'(region_offset(6, 4)), new_value);
      old_value = new_value;
    end
    if (stream_left == 0) begin
      fail("bench: the stream ended before the management resets were done");
    end
    stream_left = 0;
  endtask

  // random mixed traffic over a few lines, regions that overlap and bursts of withheld credit
  task automatic test_random();
    logic [ADDR_W-1:0] lines [64];
    int hold_end;
    int credit_end;
    for (int i = 0; i < 64; i++) begin
      lines[i] = (i < 48) ? 46'hE000 + 46'(i) : 46'h3_0000_0000 + 46'(i - 48);
    end
    set_region(0, 46'hE000, 46'hE01F, 8'(random_word()), 1);
    set_region(1, 46'hE010, 46'hE02B, 8'(random_word()), 1);
    set_region(2, 46'hE005, 46'hE005, 8'(random_word()), 1);
    set_region(3, 46'h3_0000_0000, 46'h3_0000_000F, 8'(random_word()), 1);
    set_region(4, 46'hE020, 46'hE02F, 8'hFF, 0);
    set_region(5, 46'h3_0000_0008, 46'h3_0000_0009, 8'(random_word()), 1);
    reg_write(REG_CTRL, CTRL_EN);
    hold_end = 0;
    credit_end = 0;
    for (int phase = 0; phase < 12; phase++) begin
      for (int h = 0; h < HOSTS; h++) begin
        host_delay[h] = random_below(11);
        host_jitter[h] = random_below(9);
        host_enable[h] = 1;
      end
      cpl_delay = random_below(9);
      cpl_jitter = random_below(7);
      read_done_delay = random_below(21);
      for (int op = 0; op < 400; op++) begin
        automatic int choice = random_below(100);
        if (choice < 75) begin
          automatic logic [BE_W-1:0] be = '1;
          automatic logic [ADDR_W-1:0] addr;
          automatic int host;
          if (random_below(2) == 0) begin
            be = random_be(1);
            if (be == '0) be = 64'h8000_0000_0000_0000;
          end
          addr = lines[random_below(64)];
          host = random_below(HOSTS);
          send(make_line(addr, host, be));
        end else if (choice < 87) begin
          automatic int id;
          automatic int start;
          if (read_busy != '1) read_start(lines[random_below(64)], id, start);
        end else if (choice < 90) begin
          hold_end = cycle + random_below(60);
          cpl_hold = 1;
        end else if (choice < 93) begin
          credit_end = cycle + random_below(40);
          credit_hold = 1;
        end else begin
          wait_edges(random_below(16));
        end
        if (cycle >= hold_end) cpl_hold = 0;
        if (cycle >= credit_end) credit_hold = 0;
        while (fab_queue.size() > 4) begin
          @(posedge clk);
          if (cycle >= hold_end) cpl_hold = 0;
          if (cycle >= credit_end) credit_hold = 0;
        end
        if (random_below(3) == 0) @(posedge clk);
      end
      while (cycle < hold_end || cycle < credit_end) @(posedge clk);
      cpl_hold = 0;
      credit_hold = 0;
      if (phase % 2 == 1) drain();
    end
    cpl_jitter = 0;
  endtask

  // stimulus and expected results from the reference model
  localparam int CASE_RECORDS = 4096;
  localparam int CASE_RESULTS = 1024;
  logic [639:0] case_records [CASE_RECORDS];
  logic [639:0] case_results [CASE_RESULTS];

  task automatic test_model_case();
    int snoops_before [HOSTS];
    int accepted_before;
    int checked_lines;
    bit enabled;
    foreach (case_records[i]) case_records[i] = '0;
    foreach (case_results[i]) case_results[i] = '0;
    $readmemh("tests/cases/model_case.hex", case_records);
    $readmemh("tests/cases/model_case_expect.hex", case_results);
    set_hosts(3, 5);
    cpl_delay = 3;
    cpl_jitter = 4;
    read_done_delay = 6;
    pool_image.delete();
    pool_image_be.delete();
    foreach (snoops_before[h]) snoops_before[h] = sb_snoops_to_host[h];
    accepted_before = sb_accepted;
    enabled = 0;
    for (int i = 0; i < CASE_RECORDS; i++) begin
      automatic logic [639:0] record = case_records[i];
      automatic logic [3:0] kind = record[639:636];
      if (kind === 4'd0 || $isunknown(kind)) break;
      wait_edges(int'(record[635:628]));
      case (kind)
        4'd4: set_region(int'(record[627:625]), record[624:579], record[45:0], record[53:46], record[54]);
        4'd1: begin
          automatic line_t line;
          if (!enabled) begin
            reg_write(REG_CTRL, CTRL_EN);
            enabled = 1;
          end
          line.addr = record[624:579];
          line.host = record[627:625];
          line.be = record[575:512];
          line.data = record[511:0];
          send(line);
          while (fab_queue.size() > 4) @(posedge clk);
        end
        4'd2: begin
          automatic int id;
          automatic int start;
          read_done_delay = int'(record[7:0]);
          read_start(record[624:579], id, start);
        end
        default: fail($sformatf("bench: unknown record kind %0d in the model case", kind));
      endcase
    end
    drain();

    checked_lines = 0;
    for (int i = 0; i < CASE_RESULTS; i++) begin
      automatic logic [639:0] result = case_results[i];
      automatic logic [3:0] kind = result[639:636];
      automatic logic [ADDR_W-1:0] addr = result[624:579];
      if (kind === 4'd0 || $isunknown(kind)) break;
      case (kind)
        4'd5: begin
          checked_lines++;
          if (!pool_image.exists(addr)) begin
            fail($sformatf("model case: line %h never reached the pool", addr));
          end else if (pool_image_be[addr] !== result[575:512] ||
                       !enabled_bytes_equal(pool_image[addr], result[511:0], result[575:512])) begin
            fail($sformatf("model case: pool image of line %h differs from the reference model", addr));
          end
        end
        4'd6: begin
          automatic int h = int'(result[627:625]);
          if (sb_snoops_to_host[h] - snoops_before[h] != int'(result[31:0])) begin
            fail($sformatf("model case: %0d BISnp to host %0d, the reference model expects %0d",
                           sb_snoops_to_host[h] - snoops_before[h], h, result[31:0]));
          end
        end
        4'd7: begin
          if (sb_accepted - accepted_before != int'(result[31:0])) begin
            fail($sformatf("model case: %0d lines accepted, expected %0d",
                           sb_accepted - accepted_before, result[31:0]));
          end
        end
        default: fail($sformatf("bench: unknown result kind %0d", kind));
      endcase
    end
    if (checked_lines == 0) begin
      fail("model case: no expected results were read");
    end
    if (pool_image.num() != checked_lines) begin
      fail($sformatf("model case: %0d lines reached the pool, the model expects %0d",
                     pool_image.num(), checked_lines));
    end
    $display("model case: %0d lines compared with the reference model", checked_lines);
    cpl_jitter = 0;
  endtask


  // watchdog
  int watchdog_edges = 200000;

  initial begin
    wait_edges(1);
    while (cycle < watchdog_edges) @(posedge clk);
    $display("error: watchdog: test %s still running at edge %0d", test_name, cycle);
    $display("BENCH FAIL");
    $error("watchdog expired");
    $finish;
  end

  // Each test runs in a process of its own. The simulator compiles every process as one function with
  // all its tasks inlined, and a single process holding every test took about 18 minutes to compile.
  event start_workload, start_chain, start_read, start_picker, start_order, start_regs, start_core_reset,
        start_reset_sync, start_mgmt_reset, start_random, start_model_case;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    stimulus_state = seed * 32'h2545_f491 + 32'h1;
    $display("test %s seed %0d clk %.3f ns hclk %.3f ns", test_name, seed, clk_period_ns, hclk_period_ns);
    start_bench();
    read_params();
    case (test_name)
      "workload":   -> start_workload;
      "chain":      -> start_chain;
      "read":       -> start_read;
      "picker":     -> start_picker;
      "order":      -> start_order;
      "regs":       -> start_regs;
      "core_reset": -> start_core_reset;
      "reset_sync": -> start_reset_sync;
      "mgmt_reset": -> start_mgmt_reset;
      "random":     -> start_random;
      "model_case": -> start_model_case;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        drain();
        finish_bench();
      end
    endcase
  end

  initial begin
    @(start_workload);
    test_workload();
    drain();
    finish_bench();
  end

  initial begin
    @(start_chain);
    test_chain();
    drain();
    test_retire();
    drain();
    finish_bench();
  end

  initial begin
    @(start_read);
    test_read();
    drain();
    finish_bench();
  end

  initial begin
    @(start_picker);
    test_picker();
    drain();
    finish_bench();
  end

  initial begin
    @(start_order);
    test_order();
    drain();
    finish_bench();
  end

  initial begin
    @(start_regs);
    test_regs();
    drain();
    finish_bench();
  end

  initial begin
    @(start_reset_sync);
    test_reset_sync();
    drain();
    finish_bench();
  end

  // These two tests fork at their top level. Their calls stay inside a condition, because a fork at
  // the top of a process can be split from its join in the compiled bench.
  initial begin
    @(start_core_reset);
    if (test_name == "core_reset") test_core_reset();
    drain();
    finish_bench();
  end

  initial begin
    @(start_mgmt_reset);
    if (test_name == "mgmt_reset") test_mgmt_reset();
    drain();
    finish_bench();
  end

  initial begin
    @(start_random);
    test_random();
    drain();
    finish_bench();
  end

  initial begin
    @(start_model_case);
    test_model_case();
    drain();
    finish_bench();
  end

  task automatic finish_bench();
    int overflows;
    overflows = pool_overflows;
    for (int h = 0; h < HOSTS; h++) overflows += host_overflows[h];
    $display("%0d clk and %0d hclk edges in %.1f ns", cycle, hclk_cycle, $realtime / 1ns);
    if (sb_latency_count > 0) begin
      $display("accept to BISnp: %0d writes measured", sb_latency_count);
      $display("FIGURE accept_to_bisnp_max %0d", sb_latency_max);
    end
    $display("%0d edges; lines accepted %0d, pool writes %0d, completions %0d, BISnp %0d, BIRsp %0d, poisoned %0d, reads held %0d",
             cycle, sb_accepted, sb_pool_writes, sb_completed, sb_bisnps, sb_birsps, sb_poisoned, sb_held_reads);
    if (sb_errors == 0 && bench_errors == 0 && overflows == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d scoreboard errors, %0d test errors, %0d queue overflows", sb_errors, bench_errors, overflows);
      $display("BENCH FAIL");
      $error("bench failed");
    end
    $finish;
  endtask

endmodule
