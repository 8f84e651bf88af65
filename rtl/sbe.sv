module sbe
  import sbe_pkg::*;
#(
  parameter int WRITE_ENTRIES = 48,
  parameter int HOST_CREDITS = 16,
  parameter int POOL_CREDITS = 16
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       hclk,
  input  logic                       hresetn,

  // west: fabric ingress
  input  logic                       fab_wr_valid,
  output logic                       fab_wr_ready,
  input  logic [ADDR_W-1:0]          fab_wr_addr,
  input  logic [HOST_W-1:0]          fab_wr_host,
  input  logic [LINE_W-1:0]          fab_wr_data,
  input  logic [BE_W-1:0]            fab_wr_be,

  // north: host snoop and response channels
  output logic [HOSTS-1:0]           host_bisnp_valid,
  output logic [HOSTS*ADDR_W-1:0]    host_bisnp_addr,
  output logic [HOSTS*TAG_W-1:0]     host_bisnp_tag,
  input  logic [HOSTS-1:0]           host_bisnp_credit,
  input  logic [HOSTS-1:0]           host_birsp_valid,
  input  logic [HOSTS*TAG_W-1:0]     host_birsp_tag,

  // east: pool port
  output logic                       pool_wr_valid,
  output logic [ADDR_W-1:0]          pool_wr_addr,
  output logic [HOST_W-1:0]          pool_wr_host,
  output logic [TAG_W-1:0]           pool_wr_tag,
  output logic [LINE_W-1:0]          pool_wr_data,
  output logic [BE_W-1:0]            pool_wr_be,
  output logic                       pool_wr_poison,
  input  logic                       pool_wr_credit,
  input  logic                       pool_cpl_valid,
  input  logic [TAG_W-1:0]           pool_cpl_tag,

  // south: read-path notify
  input  logic                       rdp_start_valid,
  input  logic [RID_W-1:0]           rdp_start_id,
  input  logic [ADDR_W-1:0]          rdp_start_addr,
  input  logic                       rdp_done_valid,
  input  logic [RID_W-1:0]           rdp_done_id,
  output logic [READ_ENTRIES-1:0]    rdp_hold,

  // south: AHB-Lite
  input  logic                       ahb_hsel,
  input  logic [11:0]                ahb_haddr,
  input  logic [1:0]                 ahb_htrans,
  input  logic                       ahb_hwrite,
  input  logic [2:0]                 ahb_hsize,
  input  logic [31:0]                ahb_hwdata,
  input  logic                       ahb_hready,
  output logic                       ahb_hreadyout,
  output logic                       ahb_hresp,
  output logic [31:0]                ahb_hrdata,

  // south: scan
  input  logic                       scan_en,
  input  logic                       scan_mode,
  input  logic [15:0]                scan_in,
  output logic [15:0]                scan_out
);

  // core reset
  logic core_rst_n;

  sbe_reset_sync u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (core_rst_n)
  );

  // chains are stitched in the layout
  assign scan_out = '0;

  // ingress
  logic                  ctrl_enable;
  logic [HOSTS-1:0]      picker_aged;
  logic                  head_valid;
  logic [ADDR_W-1:0]     head_addr;
  logic [HOST_W-1:0]     head_host;
  logic [LINE_W-1:0]     head_data;
  logic [BE_W-1:0]       head_be;
  logic                  head_pop;
  logic                  second_valid;
  logic [ADDR_W-1:0]     second_addr;
  logic                  line_accepted;
  logic                  fifo_empty;

  sbe_ingress u_ingress (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .port_rst_n     (rst_n),
    .scan_en        (scan_en),
    .accept_enable  (ctrl_enable & ~(|picker_aged)),
    .fab_wr_valid   (fab_wr_valid),
    .fab_wr_ready   (fab_wr_ready),
    .fab_wr_addr    (fab_wr_addr),
    .fab_wr_host    (fab_wr_host),
    .fab_wr_data    (fab_wr_data),
    .fab_wr_be      (fab_wr_be),
    .head_valid     (head_valid),
    .head_addr      (head_addr),
    .head_host      (head_host),
    .head_data      (head_data),
    .head_be        (head_be),
    .head_pop       (head_pop),
    .second_valid   (second_valid),
    .second_addr    (second_addr),
    .accepted       (line_accepted),
    .empty          (fifo_empty)
  );

  // region table
  logic [HOSTS-1:0]      head_sharers;
  logic                  region_write;
  logic [7:0]            region_offset;
  logic [31:0]           region_wdata;
  logic [31:0]           region_rdata;

  sbe_region_table u_region_table (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .reg_write     (region_write),
    .reg_offset    (region_offset),
    .reg_wdata     (region_wdata),
    .reg_rdata     (region_rdata),
    .lookup_addr   (head_addr),
    .lookup_mask   (head_sharers)
  );

  // tracker
  logic                  alloc_valid;
  logic [TAG_W-1:0]      alloc_index;
  logic [HOSTS-1:0]      snoop_new_valid;
  logic [TAG_W-1:0]      snoop_new_index;
  logic [HOSTS-1:0]      snoop_release_valid;
  logic [TAG_W-1:0]      snoop_release_index;
  logic [HOSTS-1:0]      snoop_sent_valid;
  logic [TAG_W-1:0]      snoop_sent_index [HOSTS];
  logic [HOSTS-1:0]      snoop_rsp_valid;
  logic [TAG_W-1:0]      snoop_rsp_index [HOSTS];
  logic [TAG_W-1:0]      snoop_pick_index [HOSTS];
  logic [ADDR_W-1:0]     snoop_pick_addr [HOSTS];
  logic [63:0]           snooped_entries;
  logic                  send_valid;
  logic [TAG_W-1:0]      send_index;
  logic [ADDR_W-1:0]     send_addr;
  logic [HOST_W-1:0]     send_host;
  logic                  complete_valid;
  logic [TAG_W-1:0]      complete_index;
  logic [TAG_W-1:0]      debug_index;
  logic [31:0]           debug_entry;
  logic [ADDR_W-1:0]     debug_addr;
  logic [7:0]            entries_in_use;
  logic [4:0]            reads_in_use;
  logic                  event_read_stall;
  logic                  event_line_stall;
  logic                  event_chained;
  logic                  event_full_stall;
  logic                  event_read_held;

  sbe_tracker #(
    .WRITE_ENTRIES (WRITE_ENTRIES)
  ) u_tracker (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .head_valid          (head_valid),
    .head_addr           (head_addr),
    .head_host           (head_host),
    .head_full           (&head_be),
    .head_sharers        (head_sharers),
    .head_pop            (head_pop),
    .second_valid        (second_valid),
    .second_addr         (second_addr),
    .alloc_valid         (alloc_valid),
    .alloc_index         (alloc_index),
    .snoop_new_valid     (snoop_new_valid),
    .snoop_new_index     (snoop_new_index),
    .snoop_release_valid (snoop_release_valid),
    .snoop_release_index (snoop_release_index),
    .snoop_sent_valid    (snoop_sent_valid),
    .snoop_sent_index    (snoop_sent_index),
    .snoop_rsp_valid     (snoop_rsp_valid),
    .snoop_rsp_index     (snoop_rsp_index),
    .snoop_pick_index    (snoop_pick_index),
    .snoop_pick_addr     (snoop_pick_addr),
    .snooped_entries     (snooped_entries),
    .send_valid          (send_valid),
    .send_index          (send_index),
    .send_addr           (send_addr),
    .send_host           (send_host),
    .complete_valid      (complete_valid),
    .complete_index      (complete_index),
    .rdp_start_valid     (rdp_start_valid),
    .rdp_start_id        (rdp_start_id),
    .rdp_start_addr      (rdp_start_addr),
    .rdp_done_valid      (rdp_done_valid),
    .rdp_done_id         (rdp_done_id),
    .rdp_hold            (rdp_hold),
    .debug_index         (debug_index),
    .debug_entry         (debug_entry),
    .debug_addr          (debug_addr),
    .entries_in_use      (entries_in_use),
    .reads_in_use        (reads_in_use),
    .event_read_stall    (event_read_stall),
    .event_line_stall    (event_line_stall),
    .event_chained       (event_chained),
    .event_full_stall    (event_full_stall),
    .event_read_held     (event_read_held)
  );

  // line buffer
  logic                  par_inject;
  logic                  par_inject_taken;
  logic                  stage_valid;
  logic [TAG_W-1:0]      stage_index;
  logic                  read_valid;
  logic [TAG_W-1:0]      read_index;
  logic [LINE_W-1:0]     read_data;
  logic [BE_W-1:0]       read_be;
  logic [BE_W-1:0]       read_parity;

  sbe_linebuf u_linebuf (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .head_valid       (head_valid),
    .alloc_valid      (alloc_valid),
    .alloc_index      (alloc_index),
    .alloc_data       (head_data),
    .alloc_be         (head_be),
    .par_inject       (par_inject),
    .par_inject_taken (par_inject_taken),
    .stage_valid      (stage_valid),
    .stage_index      (stage_index),
    .read_valid       (read_valid),
    .read_index       (read_index),
    .read_data        (read_data),
    .read_be          (read_be),
    .read_parity      (read_parity)
  );

  // host snoop units, host 0 in the lowest bits
  logic [3:0] bisnp_count;
  logic [3:0] birsp_count;

  for (genvar host = 0; host < HOSTS; host++) begin : g_snoop
    sbe_snoop_unit #(
      .HOST_CREDITS (HOST_CREDITS)
    ) u_snoop (
      .clk               (clk),
      .rst_n             (core_rst_n),
      .new_valid         (snoop_new_valid[host]),
      .new_index         (snoop_new_index),
      .release_valid     (snoop_release_valid[host]),
      .release_index     (snoop_release_index),
      .pick_index        (snoop_pick_index[host]),
      .pick_addr         (snoop_pick_addr[host]),
      .sent_valid        (snoop_sent_valid[host]),
      .sent_index        (snoop_sent_index[host]),
      .rsp_valid         (snoop_rsp_valid[host]),
      .rsp_index         (snoop_rsp_index[host]),
      .aged              (picker_aged[host]),
      .bisnp_valid       (host_bisnp_valid[host]),
      .bisnp_addr        (host_bisnp_addr[host*ADDR_W +: ADDR_W]),
      .bisnp_tag         (host_bisnp_tag[host*TAG_W +: TAG_W]),
      .bisnp_credit      (host_bisnp_credit[host]),
      .birsp_valid       (host_birsp_valid[host]),
      .birsp_tag         (host_birsp_tag[host*TAG_W +: TAG_W])
    );
  end

  always_comb begin
    bisnp_count = '0;
    birsp_count = '0;
    for (int host = 0; host < HOSTS; host++) begin
      bisnp_count = bisnp_count + 4'(snoop_sent_valid[host]);
      birsp_count = birsp_count + 4'(snoop_rsp_valid[host]);
    end
  end

  // memory writer
  logic event_pool_write;
  logic event_parity_error;

  sbe_mem_writer #(
    .POOL_CREDITS (POOL_CREDITS)
  ) u_mem_writer (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .snooped_entries   (snooped_entries),
    .stage_valid       (stage_valid),
    .stage_index       (stage_index),
    .send_valid        (send_valid),
    .send_index        (send_index),
    .send_addr         (send_addr),
    .send_host         (send_host),
    .read_valid        (read_valid),
    .read_index        (read_index),
    .read_data         (read_data),
    .read_be           (read_be),
    .read_parity       (read_parity),
    .complete_valid    (complete_valid),
    .complete_index    (complete_index),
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
    .event_pool_write  (event_pool_write),
    .event_parity_error(event_parity_error)
  );

  // management side
  logic        mgmt_req;
  logic        mgmt_write;
  logic [11:0] mgmt_addr;
  logic [31:0] mgmt_wdata;
  logic        mgmt_done;
  logic        mgmt_error;
  logic [31:0] mgmt_rdata;

  sbe_ahb_slave u_ahb_slave (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .req           (mgmt_req),
    .req_write     (mgmt_write),
    .req_addr      (mgmt_addr),
    .req_wdata     (mgmt_wdata),
    .done          (mgmt_done),
    .error         (mgmt_error),
    .rdata         (mgmt_rdata)
  );

  // register bridge
  logic        core_req_valid;
  logic        core_req_write;
  logic [11:0] core_req_addr;
  logic [31:0] core_req_wdata;
  logic        core_resp_valid;
  logic        core_resp_error;
  logic [31:0] core_resp_rdata;

  sbe_reg_bridge u_reg_bridge (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .mgmt_req        (mgmt_req),
    .mgmt_write      (mgmt_write),
    .mgmt_addr       (mgmt_addr),
    .mgmt_wdata      (mgmt_wdata),
    .mgmt_done       (mgmt_done),
    .mgmt_error      (mgmt_error),
    .mgmt_rdata      (mgmt_rdata),
    .core_req_valid  (core_req_valid),
    .core_req_write  (core_req_write),
    .core_req_addr   (core_req_addr),
    .core_req_wdata  (core_req_wdata),
    .core_resp_valid (core_resp_valid),
    .core_resp_error (core_resp_error),
    .core_resp_rdata (core_resp_rdata)
  );

  // control, status and counters
  logic                counter_clear;
  logic [3:0]          counter_index;
  logic [31:0]         counter_value;
  logic [3:0]          counter_increment [COUNTERS];

  sbe_regs #(
    .WRITE_ENTRIES (WRITE_ENTRIES)
  ) u_regs (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .req_valid        (core_req_valid),
    .req_write        (core_req_write),
    .req_addr         (core_req_addr),
    .req_wdata        (core_req_wdata),
    .resp_valid       (core_resp_valid),
    .resp_error       (core_resp_error),
    .resp_rdata       (core_resp_rdata),
    .ctrl_enable      (ctrl_enable),
    .par_inject       (par_inject),
    .par_inject_taken (par_inject_taken),
    .counter_clear    (counter_clear),
    .counter_index    (counter_index),
    .counter_value    (counter_value),
    .region_write     (region_write),
    .region_offset    (region_offset),
    .region_wdata     (region_wdata),
    .region_rdata     (region_rdata),
    .debug_index      (debug_index),
    .debug_entry      (debug_entry),
    .debug_addr       (debug_addr),
    .status_idle      (fifo_empty & (entries_in_use == 8'd0)),
    .entries_in_use   (entries_in_use),
    .reads_in_use     (reads_in_use),
    .status_aged      (|picker_aged)
  );

  assign counter_increment[CNT_LINES_ACCEPTED]    = 4'(line_accepted);
  assign counter_increment[CNT_LINES_RETIRED]     = 4'(complete_valid);
  assign counter_increment[CNT_BISNP_SENT]        = bisnp_count;
  assign counter_increment[CNT_BIRSP_TAKEN]       = birsp_count;
  assign counter_increment[CNT_POOL_WRITES]       = 4'(event_pool_write);
  assign counter_increment[CNT_PARITY_ERRORS]     = 4'(event_parity_error);
  assign counter_increment[CNT_READ_STALL_CYCLES] = 4'(event_read_stall);
  assign counter_increment[CNT_LINE_STALL_CYCLES] = 4'(event_line_stall);
  assign counter_increment[CNT_CHAINED_WRITES]    = 4'(event_chained);
  assign counter_increment[CNT_FULL_STALL_CYCLES] = 4'(event_full_stall);
  assign counter_increment[CNT_READS_HELD]        = 4'(event_read_held);
  assign counter_increment[CNT_AGED_CYCLES]       = 4'(|picker_aged);

  sbe_counters u_counters (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .clear      (counter_clear),
    .increment  (counter_increment),
    .read_index (counter_index),
    .read_value (counter_value)
  );

endmodule
