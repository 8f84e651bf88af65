module sbe_snoop_unit
  import sbe_pkg::*;
#(
  parameter int HOST_CREDITS = 16
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              new_valid,
  input  logic [TAG_W-1:0]  new_index,
  input  logic              release_valid,
  input  logic [TAG_W-1:0]  release_index,
  output logic [TAG_W-1:0]  pick_index,
  input  logic [ADDR_W-1:0] pick_addr,
  output logic              sent_valid,
  output logic [TAG_W-1:0]  sent_index,
  output logic              rsp_valid,
  output logic [TAG_W-1:0]  rsp_index,
  output logic              aged,

  output logic              bisnp_valid,
  output logic [ADDR_W-1:0] bisnp_addr,
  output logic [TAG_W-1:0]  bisnp_tag,
  input  logic              bisnp_credit,
  input  logic              birsp_valid,
  input  logic [TAG_W-1:0]  birsp_tag
);

  localparam int ENTRIES = 1 << TAG_W;
  localparam int CREDIT_W = $clog2(HOST_CREDITS + 1);
  localparam int AGE_LIMIT = 16;
  localparam int AGE_W = $clog2(AGE_LIMIT + 1);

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

  logic [ENTRIES-1:0]  pending;
  logic [TAG_W-1:0]    last_index;
  logic [CREDIT_W-1:0] credits;
  logic                credit_q;
  logic                pick_valid;
  logic [AGE_W-1:0]    passed_over;

  // round robin over the waiting entries, starting after the last one taken
  logic [ENTRIES-1:0] above_last;
  logic [ENTRIES-1:0] pending_above;
  logic [TAG_W-1:0]   round_robin_index;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      above_last[entry] = TAG_W'(entry) > last_index;
    end
  end

  assign pending_above = pending & above_last;
  assign round_robin_index = (pending_above != '0) ? lowest_set(pending_above) : lowest_set(pending);

  // the entry allocated in the previous cycle goes first
  logic credit_available;
  logic take_new;
  logic take_pending;
  logic pick_fire;

  assign credit_available = (credits != '0);
  assign take_new = credit_available & new_valid;
  assign take_pending = credit_available & ~new_valid & (pending != '0);
  assign pick_fire = take_new | take_pending;

  // pending bits
  logic [ENTRIES-1:0] pending_next;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      pending_next[entry] = pending[entry] & ~(take_pending & round_robin_index == TAG_W'(entry));
      pending_next[entry] = pending_next[entry] | (release_valid & release_index == TAG_W'(entry));
      pending_next[entry] = pending_next[entry] | (new_valid & ~take_new & new_index == TAG_W'(entry));
    end
  end

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      last_index <= '1;
      credits <= CREDIT_W'(HOST_CREDITS);
      credit_q <= 1'b0;
      pick_valid <= 1'b0;
      bisnp_valid <= 1'b0;
      rsp_valid <= 1'b0;
      passed_over <= '0;
    end else begin
      pending <= pending_next;
      if (take_pending) begin
        last_index <= round_robin_index;
      end
      credits <= credits + CREDIT_W'(credit_q) - CREDIT_W'(pick_fire);
      credit_q <= bisnp_credit;
      pick_valid <= pick_fire;
      bisnp_valid <= pick_valid;
      rsp_valid <= birsp_valid;
      if (take_pending || pending == '0) begin
        passed_over <= '0;
      end else if (take_new && passed_over != AGE_W'(AGE_LIMIT)) begin
        passed_over <= passed_over + 1'b1;
      end
    end
  end

  assign aged = (passed_over == AGE_W'(AGE_LIMIT));

  // pick and BISnp output registers
  always_ff @(posedge clk) begin
    if (pick_fire) begin
      pick_index <= new_valid ? new_index : round_robin_index;
    end
    if (pick_valid) begin
      bisnp_addr <= pick_addr;
      bisnp_tag <= pick_index;
    end
  end

  assign sent_valid = bisnp_valid;
  assign sent_index = bisnp_tag;

  // response capture
  always_ff @(posedge clk) begin
    if (birsp_valid) begin
      rsp_index <= birsp_tag;
    end
  end

endmodule
