// Core resets between rounds of fabric writes, for sbe as a whole.
//
// Each round sends a few full-line writes to lines of its own, waits until each has been written to
// the pool once, and ends with a core reset on rst_n. The rounds send 1, 2, 3, 4, 1 and 6 lines, so
// that resets follow both odd and even numbers of lines through the two-line ingress buffer, and the
// last reset falls while lines are still in flight. After each reset every pool write and every BISnp
// must belong to a line sent since that reset, and each pool write must carry that line's data and
// byte enables.
//
// Runs: +test=rounds. The bench prints BENCH PASS when every check held, else BENCH FAIL.
module sbe_reset_tb;

  import sbe_pkg::*;
  import sbe_bench_pkg::*;

  real         clk_period_ns = 1.0;
  real         hclk_period_ns = 4.0;
  logic        clk = 0;
  logic        hclk = 0;
  logic        rst_n = 0;
  logic        hresetn = 0;
  int          cycle = 0;
  int          errors = 0;
  string       test_name = "rounds";

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns * 0.5ns) clk = ~clk;
  end

  // hclk edges never meet those of clk
  initial begin
    #1.23ns;
    forever #(hclk_period_ns * 0.5ns) hclk = ~hclk;
  end

  always @(posedge clk) cycle <= cycle + 1;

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
  logic [READ_ENTRIES-1:0] rdp_hold;
  logic                    ahb_hsel = 0;
  logic [11:0]             ahb_haddr = '0;
  logic [1:0]              ahb_htrans = '0;
  logic                    ahb_hwrite = 0;
  logic [2:0]              ahb_hsize = 3'd2;
  logic [31:0]             ahb_hwdata = '0;
  logic                    ahb_hreadyout;
  logic                    ahb_hresp;
  logic [31:0]             ahb_hrdata;
  logic [15:0]             scan_out;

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
    .rdp_start_valid   (1'b0),
    .rdp_start_id      ('0),
    .rdp_start_addr    ('0),
    .rdp_done_valid    (1'b0),
    .rdp_done_id       ('0),
    .rdp_hold          (rdp_hold),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hreadyout),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .scan_en           (1'b0),
    .scan_mode         (1'b0),
    .scan_in           (16'h0000),
    .scan_out          (scan_out)
  );

  // hosts answer every BISnp after two cycles, and the pool completes every write after four
  int host_overflows [HOSTS];
  int pool_pending;
  int pool_overflows;

  for (genvar h = 0; h < HOSTS; h++) begin : g_host
    sbe_tb_host #(
      .HOST (h)
    ) u_host (
      .clk         (clk),
      .rst_n       (rst_n),
      .cycle       (cycle),
      .seed        (32'd1),
      .rsp_delay   (2),
      .rsp_jitter  (0),
      .rsp_enable  (1'b1),
      .bisnp_valid (host_bisnp_valid[h]),
      .bisnp_tag   (host_bisnp_tag[h*TAG_W +: TAG_W]),
      .birsp_valid (host_birsp_valid[h]),
      .birsp_tag   (host_birsp_tag[h*TAG_W +: TAG_W]),
      .credit      (host_bisnp_credit[h]),
      .overflows   (host_overflows[h])
    );
  end

  sbe_tb_pool u_pool (
    .clk         (clk),
    .rst_n       (rst_n),
    .cycle       (cycle),
    .seed        (32'd1),
    .cpl_delay   (4),
    .cpl_jitter  (0),
    .cpl_hold    (1'b0),
    .cpl_grant   (1'b0),
    .credit_hold (1'b0),
    .wr_valid    (pool_wr_valid),
    .wr_tag      (pool_wr_tag),
    .wr_credit   (pool_wr_credit),
    .cpl_valid   (pool_cpl_valid),
    .cpl_tag     (pool_cpl_tag),
    .pending     (pool_pending),
    .overflows   (pool_overflows)
  );

  task automatic fail(input string text);
    errors++;
    $display("error: edge %0d: %s", cycle, text);
  endtask

  // stimulus
  logic [31:0] random_state = 32'h2545_f492;

  function automatic logic [31:0] random_word();
    random_state = next_random(random_state);
    return random_state;
  endfunction

  function automatic line_t make_line(input logic [ADDR_W-1:0] addr, input int host);
    line_t line;
    line.addr = addr;
    line.host = HOST_W'(host);
    line.be = '1;
    for (int i = 0; i < LINE_W / 32; i++) begin
      line.data[32*i +: 32] = random_word();
    end
    return line;
  endfunction

  // fabric driver: a line is shown at a falling edge and stays until a rising edge takes it
  line_t fab_queue[$];
  bit    fab_taken = 0;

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

  // The lines sent since the last core reset, and how often each was written to the pool. rst_n low
  // forgets them, so that a line from before a reset is a fault wherever it shows after it.
  line_t sent [logic [ADDR_W-1:0]];
  int    written [logic [ADDR_W-1:0]];
  int    accepted = 0;
  int    bisnps = 0;

  always @(negedge rst_n) begin
    sent.delete();
    written.delete();
    accepted = 0;
    bisnps = 0;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (fab_wr_valid && fab_wr_ready) begin
        accepted++;
      end
      if (pool_wr_valid) begin
        if (!sent.exists(pool_wr_addr)) begin
          fail($sformatf("pool write of line %h, which was not sent since the last core reset", pool_wr_addr));
        end else begin
          if (pool_wr_be !== sent[pool_wr_addr].be || pool_wr_data !== sent[pool_wr_addr].data) begin
            fail($sformatf("the pool write of line %h carries other data or byte enables than the line sent",
                           pool_wr_addr));
          end
          if (pool_wr_host !== sent[pool_wr_addr].host) begin
            fail($sformatf("the pool write of line %h names host %0d, the line was sent by host %0d",
                           pool_wr_addr, pool_wr_host, sent[pool_wr_addr].host));
          end
          if (pool_wr_poison !== 1'b0) begin
            fail($sformatf("the pool write of line %h is poisoned", pool_wr_addr));
          end
          written[pool_wr_addr]++;
          if (written[pool_wr_addr] > 1) begin
            fail($sformatf("line %h was written to the pool %0d times", pool_wr_addr, written[pool_wr_addr]));
          end
        end
      end
      bisnps += $countones(host_bisnp_valid);
      for (int h = 0; h < HOSTS; h++) begin
        if (host_bisnp_valid[h] && !sent.exists(host_bisnp_addr[h*ADDR_W +: ADDR_W])) begin
          fail($sformatf("BISnp to host %0d for line %h, which was not sent since the last core reset",
                         h, host_bisnp_addr[h*ADDR_W +: ADDR_W]));
        end
      end
    end
  end

  // AHB-Lite master: outputs change a quarter period after the rising edge of hclk
  task automatic ahb_tick();
    @(posedge hclk);
    #(hclk_period_ns * 0.25ns);
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    ahb_tick();
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = 1;
    ahb_hsize = 3'd2;
    while (!ahb_hreadyout) ahb_tick();
    ahb_tick();
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    while (!ahb_hreadyout) ahb_tick();
    if (ahb_hresp) begin
      fail($sformatf("AHB write of %h to %h ended with ERROR", data, addr));
    end
    ahb_tick();
    ahb_hwdata = 32'h0;
  endtask

  // every host shares every line, and the engine accepts
  task automatic share_all();
    reg_write(12'(region_offset(0, 0)), 32'h0);
    reg_write(12'(region_offset(0, 1)), 32'h0);
    reg_write(12'(region_offset(0, 2)), 32'hFFFF_FFFF);
    reg_write(12'(region_offset(0, 3)), 32'h0000_3FFF);
    reg_write(12'(region_offset(0, 4)), {23'h0, 1'b1, 8'hFF});
    reg_write(REG_CTRL, CTRL_EN);
  endtask

  // rst_n falls between two edges and rises after six; registers answer again 35 clk and 3 hclk cycles
  // after the rise
  task automatic core_reset();
    @(posedge clk);
    #0.3ns;
    fab_queue.delete();
    rst_n = 0;
    repeat (6) @(posedge clk);
    #0.37ns;
    rst_n = 1;
    repeat (40) @(posedge clk);
    repeat (4) ahb_tick();
    share_all();
  endtask

  // sends a round of lines and waits until each has been written to the pool, then a while longer for
  // any write that should not come
  task automatic run_round(input int round, input int lines);
    int start;
    start = cycle;
    for (int i = 0; i < lines; i++) begin
      automatic line_t line = make_line(46'h0001_0000 + 46'(64 * round + i), (round + i) % HOSTS);
      sent[line.addr] = line;
      fab_queue.push_back(line);
    end
    while (written.num() < lines && cycle < start + 2000) @(posedge clk);
    repeat (100) @(posedge clk);
    foreach (sent[addr]) begin
      if (!written.exists(addr)) begin
        fail($sformatf("round %0d: line %h was not written to the pool within %0d cycles", round, addr,
                       cycle - start));
      end
    end
    if (accepted != lines) begin
      fail($sformatf("round %0d: %0d lines accepted, %0d sent", round, accepted, lines));
    end
    // every host but the writer shares each line
    if (bisnps != 7 * lines) begin
      fail($sformatf("round %0d: %0d BISnps for %0d lines shared by 7 hosts each", round, bisnps, lines));
    end
    $display("round %0d: %0d lines sent, %0d written to the pool, %0d BISnps", round, lines, written.num(), bisnps);
  endtask

  initial begin
    int counts [6] = '{1, 2, 3, 4, 1, 6};
    void'($value$plusargs("test=%s", test_name));
    $display("test %s clk %.3f ns hclk %.3f ns", test_name, clk_period_ns, hclk_period_ns);
    if (test_name != "rounds") begin
      fail($sformatf("no test named %s", test_name));
    end else begin
      // power-up: both resets, the management domain first
      repeat (8) @(posedge clk);
      ahb_tick();
      hresetn = 1;
      @(negedge clk);
      #0.2ns;
      rst_n = 1;
      repeat (100) @(posedge clk);
      share_all();
      foreach (counts[round]) begin
        run_round(round, counts[round]);
        core_reset();
      end

      // the last reset falls while a stream is in flight; none of its lines may show after it
      for (int i = 0; i < 40; i++) begin
        automatic line_t line = make_line(46'h0002_0000 + 46'(i), i % HOSTS);
        sent[line.addr] = line;
        fab_queue.push_back(line);
      end
      while (accepted < 12) @(posedge clk);
      $display("stream: core reset with %0d lines accepted and %0d written to the pool", accepted, written.num());
      if (written.num() == accepted) begin
        fail("bench: no accepted line was in flight at the core reset");
      end
      core_reset();
      run_round($size(counts), 3);
    end
    for (int h = 0; h < HOSTS; h++) begin
      if (host_overflows[h] != 0) fail($sformatf("host %0d got a BISnp with its queue full", h));
    end
    if (pool_overflows != 0) fail("the pool got a write with its queue full");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      $error("bench failed");
    end
    $finish;
  end

  // watchdog
  initial begin
    repeat (100000) @(posedge clk);
    $display("error: watchdog: still running at edge %0d", cycle);
    $display("BENCH FAIL");
    $error("watchdog expired");
    $finish;
  end

endmodule
