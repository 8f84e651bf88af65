module sbe_mem_writer
  import sbe_pkg::*;
#(
  parameter int POOL_CREDITS = 16
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [63:0]       snooped_entries,
  input  logic              stage_valid,
  input  logic [TAG_W-1:0]  stage_index,
  output logic              send_valid,
  output logic [TAG_W-1:0]  send_index,
  input  logic [ADDR_W-1:0] send_addr,
  input  logic [HOST_W-1:0] send_host,

  output logic              read_valid,
  output logic [TAG_W-1:0]  read_index,
  input  logic [LINE_W-1:0] read_data,
  input  logic [BE_W-1:0]   read_be,
  input  logic [BE_W-1:0]   read_parity,

  output logic              complete_valid,
  output logic [TAG_W-1:0]  complete_index,

  output logic              pool_wr_valid,
  output logic [ADDR_W-1:0] pool_wr_addr,
  output logic [HOST_W-1:0] pool_wr_host,
  output logic [TAG_W-1:0]  pool_wr_tag,
  output logic [LINE_W-1:0] pool_wr_data,
  output logic [BE_W-1:0]   pool_wr_be,
  output logic              pool_wr_poison,
  input  logic              pool_wr_credit,
  input  logic              pool_cpl_valid,
  input  logic [TAG_W-1:0]  pool_cpl_tag,

  output logic              event_pool_write,
  output logic              event_parity_error
);

  localparam int ENTRIES = 1 << TAG_W;
  localparam int CREDIT_W = $clog2(POOL_CREDITS + 1);

  // lowest set bit, as eight groups of eight to keep the encoder shallow
  function automatic logic [2:0] lowest_of_eight(input logic [7:0] bits);
    lowest_of_eight = 3'd0;
    for (int position = 7; position >= 0; position--) begin
      if (bits[position]) begin
        lowest_of_eight = 3'(position);
      end
    end
  endfunction

  function automatic logic [TAG_W-1:0] lowest_set(input logic [ENTRIES-1:0] bits);
    logic [7:0] group_any;
    logic [2:0] group_low [8];
    logic [2:0] group;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |bits[8*g +: 8];
      group_low[g] = lowest_of_eight(bits[8*g +: 8]);
    end
    group = lowest_of_eight(group_any);
    lowest_set = {group, group_low[group]};
  endfunction

  logic                pick_valid;
  logic [TAG_W-1:0]    pick_index;
  logic [TAG_W-1:0]    last_index;
  logic [CREDIT_W-1:0] credits;
  logic                credit_q;

  // candidates
  // the tracker still shows the entry in the pick register as snooped for one cycle, so it is masked like the
  // entry in write staging
  logic [ENTRIES-1:0] candidates;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      candidates[entry] = snooped_entries[entry];
      candidates[entry] = candidates[entry] & ~(stage_valid & stage_index == TAG_W'(entry));
      candidates[entry] = candidates[entry] & ~(pick_valid & pick_index == TAG_W'(entry));
    end
  end

  // round robin, starting after the last entry taken
  logic [ENTRIES-1:0] above_last;
  logic [ENTRIES-1:0] candidates_above;
  logic [TAG_W-1:0]   next_index;
  logic               pick_fire;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      above_last[entry] = TAG_W'(entry) > last_index;
    end
  end

  assign candidates_above = candidates & above_last;
  assign next_index = (candidates_above != '0) ? lowest_set(candidates_above) : lowest_set(candidates);
  assign pick_fire = (credits != '0) & (candidates != '0);

  // pick register, which also drives the macro read port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      last_index <= '1;
      credits <= CREDIT_W'(POOL_CREDITS);
      credit_q <= 1'b0;
    end else begin
      pick_valid <= pick_fire;
      if (pick_fire) begin
        last_index <= next_index;
      end
      credits <= credits + CREDIT_W'(credit_q) - CREDIT_W'(pick_fire);
      credit_q <= pool_wr_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_fire) begin
      pick_index <= next_index;
    end
  end

  assign send_valid = pick_valid;
  assign send_index = pick_index;
  assign read_valid = pick_valid;
  assign read_index = pick_index;

  // header beside the macro read and the capture
  logic              header_valid;
  logic [ADDR_W-1:0] header_addr;
  logic [HOST_W-1:0] header_host;
  logic [TAG_W-1:0]  header_tag;
  logic              line_valid;
  logic [ADDR_W-1:0] line_addr;
  logic [HOST_W-1:0] line_host;
  logic [TAG_W-1:0]  line_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_valid <= 1'b0;
      line_valid <= 1'b0;
    end else begin
      header_valid <= pick_valid;
      line_valid <= header_valid;
    end
  end

  always_ff @(posedge clk) begin
    header_addr <= send_addr;
    header_host <= send_host;
    header_tag <= pick_index;
    line_addr <= header_addr;
    line_host <= header_host;
    line_tag <= header_tag;
  end

  // parity of the enabled bytes
  logic [BE_W-1:0] byte_error;
  logic            parity_error;

  always_comb begin
    for (int byte_index = 0; byte_index < BE_W; byte_index++) begin
      byte_error[byte_index] = read_be[byte_index] & ((^read_data[8*byte_index +: 8]) ^ read_parity[byte_index]);
    end
  end

  assign parity_error = (byte_error != '0);

  // pool output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool_wr_valid <= 1'b0;
      pool_wr_poison <= 1'b0;
    end else begin
      pool_wr_valid <= line_valid;
      if (line_valid) begin
        pool_wr_poison <= parity_error;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (line_valid) begin
      pool_wr_addr <= line_addr;
      pool_wr_host <= line_host;
      pool_wr_tag <= line_tag;
    end
  end

  // the capture registers change only when a line is captured, so data and enables load every cycle
  always_ff @(posedge clk) begin
    pool_wr_data <= read_data;
    pool_wr_be <= read_be;
  end

  assign event_pool_write = pool_wr_valid;
  assign event_parity_error = pool_wr_valid & pool_wr_poison;

  // completion input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete_valid <= 1'b0;
    end else begin
      complete_valid <= pool_cpl_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pool_cpl_valid) begin
      complete_index <= pool_cpl_tag;
    end
  end

endmodule
