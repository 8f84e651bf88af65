`timescale 1ns/1ps

module scan_shift_tb;

  localparam int DEPTH = 1 << 16;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic [15:0] scan_in;
  wire  [15:0] scan_out;
  logic [15:0] stimulus [DEPTH];

  sbe dut (
    .clk               (clk),
    .rst_n             (1'b1),
    .hclk              (hclk),
    .hresetn           (1'b1),
    .fab_wr_valid      (1'b0),
    .fab_wr_ready      (),
    .fab_wr_addr       ('0),
    .fab_wr_host       ('0),
    .fab_wr_data       ('0),
    .fab_wr_be         ('0),
    .host_bisnp_valid  (),
    .host_bisnp_addr   (),
    .host_bisnp_tag    (),
    .host_bisnp_credit ('0),
    .host_birsp_valid  ('0),
    .host_birsp_tag    ('0),
    .pool_wr_valid     (),
    .pool_wr_addr      (),
    .pool_wr_host      (),
    .pool_wr_tag       (),
    .pool_wr_data      (),
    .pool_wr_be        (),
    .pool_wr_poison    (),
    .pool_wr_credit    (1'b0),
    .pool_cpl_valid    (1'b0),
    .pool_cpl_tag      ('0),
    .rdp_start_valid   (1'b0),
    .rdp_start_id      ('0),
    .rdp_start_addr    ('0),
    .rdp_done_valid    (1'b0),
    .rdp_done_id       ('0),
    .rdp_hold          (),
    .ahb_hsel          (1'b0),
    .ahb_haddr         ('0),
    .ahb_htrans        ('0),
    .ahb_hwrite        (1'b0),
    .ahb_hsize         ('0),
    .ahb_hwdata        ('0),
    .ahb_hready        (1'b1),
    .ahb_hreadyout     (),
    .ahb_hresp         (),
    .ahb_hrdata        (),
    .scan_en           (1'b1),
    .scan_mode         (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // Both clocks share one shift waveform, so every chain moves by one bit per edge. scan_in changes and
  // scan_out is sampled while the clocks are high, away from the rising edge.
  initial begin
    string stimulus_file;
    string response_file;
    int edges;
    int response;

    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)
        || !$value$plusargs("edges=%d", edges) || edges >= DEPTH) begin
      $display("scan_shift_tb: needs +stimulus=FILE +response=FILE +edges=N (N < %0d)", DEPTH);
      $fatal(1);
    end
    $readmemh(stimulus_file, stimulus, 0, edges - 1);
    response = $fopen(response_file, "w");

    scan_in = stimulus[0];
    #5;
    for (int edge_index = 1; edge_index <= edges; edge_index++) begin
      clk = 1'b1;
      hclk = 1'b1;
      #3;
      $fwrite(response, "%h\n", scan_out);
      if (edge_index < edges) scan_in = stimulus[edge_index];
      #2;
      clk = 1'b0;
      hclk = 1'b0;
      #5;
    end

    $fclose(response);
    $finish;
  end

endmodule
