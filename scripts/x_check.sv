`timescale 1ns/1ps

module x_check_tb;

  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 8;
  localparam int CHECK_CYCLES = 200;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic         fab_wr_ready;
  logic [7:0]   host_bisnp_valid;
  logic         pool_wr_valid;
  logic         pool_wr_poison;
  logic [15:0]  rdp_hold;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [15:0]  scan_out;

  always #0.5 clk = ~clk;
  always #2 hclk = ~hclk;

  sbe dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .fab_wr_valid      (1'b0),
    .fab_wr_ready      (fab_wr_ready),
    .fab_wr_addr       ('0),
    .fab_wr_host       ('0),
    .fab_wr_data       ('0),
    .fab_wr_be         ('0),
    .host_bisnp_valid  (host_bisnp_valid),
    .host_bisnp_addr   (),
    .host_bisnp_tag    (),
    .host_bisnp_credit ('0),
    .host_birsp_valid  ('0),
    .host_birsp_tag    ('0),
    .pool_wr_valid     (pool_wr_valid),
    .pool_wr_addr      (),
    .pool_wr_host      (),
    .pool_wr_tag       (),
    .pool_wr_data      (),
    .pool_wr_be        (),
    .pool_wr_poison    (pool_wr_poison),
    .pool_wr_credit    (1'b0),
    .pool_cpl_valid    (1'b0),
    .pool_cpl_tag      ('0),
    .rdp_start_valid   (1'b0),
    .rdp_start_id      ('0),
    .rdp_start_addr    ('0),
    .rdp_done_valid    (1'b0),
    .rdp_done_id       ('0),
    .rdp_hold          (rdp_hold),
    .ahb_hsel          (1'b0),
    .ahb_haddr         ('0),
    .ahb_htrans        ('0),
    .ahb_hwrite        (1'b0),
    .ahb_hsize         ('0),
    .ahb_hwdata        ('0),
    .ahb_hready        (1'b1),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (),
    .scan_en           (1'b0),
    .scan_mode         (1'b0),
    .scan_in           ('0),
    .scan_out          (scan_out)
  );

  int unknown_count = 0;
  int checks = 0;
  bit [7:0] reported = '0;

  task automatic check(input int slot, input string name, input logic [15:0] value, input string phase);
    if ($isunknown(value)) begin
      unknown_count++;
      if (!reported[slot]) begin
        reported[slot] = 1'b1;
        $display("X %s = %b at %0t ps, %s", name, value, $time, phase);
      end
    end
  endtask

  task automatic check_all(input string phase);
    checks++;
    check(0, "fab_wr_ready", 16'(fab_wr_ready), phase);
    check(1, "host_bisnp_valid", 16'(host_bisnp_valid), phase);
    check(2, "pool_wr_valid", 16'(pool_wr_valid), phase);
    check(3, "pool_wr_poison", 16'(pool_wr_poison), phase);
    check(4, "rdp_hold", rdp_hold, phase);
    check(5, "ahb_hreadyout", 16'(ahb_hreadyout), phase);
    check(6, "ahb_hresp", 16'(ahb_hresp), phase);
    check(7, "scan_out", scan_out, phase);
  endtask

  // Both resets are asserted from time zero. hresetn is released after an hclk edge, as AHB requires, and
  // rst_n after a clk edge. The check starts only once both resets have been seen by several edges.
  initial begin
    repeat (RESET_CYCLES) @(posedge hclk);
    repeat (SETTLE_CYCLES) begin
      @(negedge clk);
      check_all("in reset");
    end
    @(posedge hclk);
    #0.1 hresetn = 1'b1;
    @(posedge clk);
    #0.1 rst_n = 1'b1;
    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      check_all("after release");
    end

    if (unknown_count == 0) begin
      $display("x check: PASS, 8 control outputs known in %0d samples", checks);
    end else begin
      $display("x check: FAIL, %0d unknown samples in %0d", unknown_count, checks);
      $error("unknown control output");
    end
    $finish;
  end

endmodule
