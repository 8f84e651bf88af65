module sbe_linebuf
  import sbe_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              head_valid,
  input  logic              alloc_valid,
  input  logic [TAG_W-1:0]  alloc_index,
  input  logic [LINE_W-1:0] alloc_data,
  input  logic [BE_W-1:0]   alloc_be,
  input  logic              par_inject,
  output logic              par_inject_taken,
  output logic              stage_valid,
  output logic [TAG_W-1:0]  stage_index,

  input  logic              read_valid,
  input  logic [TAG_W-1:0]  read_index,
  output logic [LINE_W-1:0] read_data,
  output logic [BE_W-1:0]   read_be,
  output logic [BE_W-1:0]   read_parity
);

  localparam int MACROS = DATA_MACROS + 2;
  localparam int BE_MACRO = DATA_MACROS;
  localparam int PARITY_MACRO = DATA_MACROS + 1;

  assign par_inject_taken = alloc_valid & par_inject;

  // write staging control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= alloc_valid;
    end
  end

  // write staging data, one clock gate per data macro and one for the rest
  // the gates open on any valid head, not on the allocation, to keep the match decision off their enables
  logic [MACRO_BITS-1:0] stage_data [DATA_MACROS];
  logic [BE_W-1:0]       stage_be;
  logic                  stage_inject;
  logic                  stage_clk;

  for (genvar macro = 0; macro < DATA_MACROS; macro++) begin : g_stage
    logic                  data_clk;
    logic [MACRO_BITS-1:0] data_q;

    sbe_clock_gate u_gate (
      .clk         (clk),
      .enable      (head_valid),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_q <= alloc_data[MACRO_BITS*macro +: MACRO_BITS];
    end

    assign stage_data[macro] = data_q;
  end

  sbe_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (head_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_index <= alloc_index;
    stage_be <= alloc_be;
    stage_inject <= par_inject;
  end

  // macro write ports
  logic [MACRO_BITS-1:0] write_data [MACROS];
  logic [MACRO_BITS-1:0] write_mask [MACROS];
  logic [MACRO_BITS-1:0] ram_data [MACROS];
  logic [BE_W-1:0]       stage_parity;

  always_comb begin
    for (int macro = 0; macro < DATA_MACROS; macro++) begin
      write_data[macro] = stage_data[macro];
      for (int lane = 0; lane < 8; lane++) begin
        write_mask[macro][8*lane +: 8] = {8{stage_be[8*macro + lane]}};
        stage_parity[8*macro + lane] = (^stage_data[macro][8*lane +: 8]) ^ stage_inject;
      end
    end
    write_data[BE_MACRO] = stage_be;
    write_mask[BE_MACRO] = '1;
    write_data[PARITY_MACRO] = stage_parity;
    write_mask[PARITY_MACRO] = stage_be;
  end

  // macros
  sbe_linebuf_ram u_data0 (
    .clk          (clk),
    .write_enable (stage_valid),
    .write_index  (stage_index),
    .write_data   (write_data[0]),
    .write_mask   (write_mask[0]),
    .read_enable  (read_valid),
    .read_index   (read_index),
    .read_data    (ram_data[0])
  );

  sbe_linebuf_ram u_data1 (
    .clk          (clk),
    .write_enable (stage_valid),
    .write_index  (stage_index),
    .write_data   (write_data[1]),
    .write_mask   (write_mask[1]),
    .read_enable  (read_valid),
    .read_index   (read_index),
    .read_data    (ram_data[1])
  );

  sbe_linebuf_ram u_data2 (
    .clk          (clk),
    .write_enable (stage_valid),
    .write_index  (stage_index),
    .write_data   (write_data[2]),
    .write_mask   (write_mask[2]),
    .read_enable  (read_valid),
    .read_index   (read_index),
    .read_data    (ram_data[2])
  );

  sbe_linebuf_ram u_data3 (
    .clk          (clk),
    .write_enable (stage_valid),
    .write_index  (stage_index),
    .write_data   (write_data[3]),
    .write_mask   (write_mask[3]),
    .read_enable  (read_valid),
    .read_index   (read_index),
    .read_data    (ram_data[3])
  );

  sbe_linebuf_ram u_data4 (
    .clk          (clk),
    .write_enable (stage_valid),
    .write_index  (stage_index),
    .write_data   (write_data[4]),
    .write_mask   (write_mask[4]),
    .read_enable  (read_valid),
    .read_index   (read_index),
    .read_data    (ram_data[4])
  );

  sbe_linebuf_ram u_data5 (
    .clk          (clk),
    .write_enable (stage_valid),
    .write_index  (stage_index),
    .write_data   (write_data[5]),
    .write_mask   (write_mask[5]),
    .read_enable  (read_valid),
    .read_index   (read_index),
    .read_data    (ram_data[5])
  );

  sbe_linebuf_ram u_data6 (
    .clk          (clk),
    .write_enable (stage_valid),
    .write_index  (stage_index),
    .write_data   (write_data[6]),
    .write_mask   (write_mask[6]),
    .read_enable  (read_valid),
    .read_index   (read_index),
    .read_data    (ram_data[6])
  );

  sbe_linebuf_ram u_data7 (
    .clk          (clk),
    .write_enable (stage_valid),
    .write_index  (stage_index),
    .write_data   (write_data[7]),
    .write_mask   (write_mask[7]),
    .read_enable  (read_valid),
    .read_index   (read_index),
    .read_data    (ram_data[7])
  );

  sbe_linebuf_ram u_be (
    .clk          (clk),
    .write_enable (stage_valid),
    .write_index  (stage_index),
    .write_data   (write_data[BE_MACRO]),
    .write_mask   (write_mask[BE_MACRO]),
    .read_enable  (read_valid),
    .read_index   (read_index),
    .read_data    (ram_data[BE_MACRO])
  );

  sbe_linebuf_ram u_parity (
    .clk          (clk),
    .write_enable (stage_valid),
    .write_index  (stage_index),
    .write_data   (write_data[PARITY_MACRO]),
    .write_mask   (write_mask[PARITY_MACRO]),
    .read_enable  (read_valid),
    .read_index   (read_index),
    .read_data    (ram_data[PARITY_MACRO])
  );

  // read capture beside each macro
  logic capture_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_enable <= 1'b0;
    end else begin
      capture_enable <= read_valid;
    end
  end

  logic [MACRO_BITS-1:0] capture [MACROS];

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_capture
    logic                  capture_clk;
    logic [MACRO_BITS-1:0] capture_q;

    sbe_clock_gate u_gate (
      .clk         (clk),
      .enable      (capture_enable),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      capture_q <= ram_data[macro];
    end

    assign capture[macro] = capture_q;
  end

  always_comb begin
    for (int macro = 0; macro < DATA_MACROS; macro++) begin
      read_data[MACRO_BITS*macro +: MACRO_BITS] = capture[macro];
    end
  end

  assign read_be = capture[BE_MACRO];
  assign read_parity = capture[PARITY_MACRO];

endmodule
