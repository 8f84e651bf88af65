module sbe_ingress
  import sbe_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              port_rst_n,
  input  logic              scan_en,
  input  logic              accept_enable,

  input  logic              fab_wr_valid,
  output logic              fab_wr_ready,
  input  logic [ADDR_W-1:0] fab_wr_addr,
  input  logic [HOST_W-1:0] fab_wr_host,
  input  logic [LINE_W-1:0] fab_wr_data,
  input  logic [BE_W-1:0]   fab_wr_be,

  output logic              head_valid,
  output logic [ADDR_W-1:0] head_addr,
  output logic [HOST_W-1:0] head_host,
  output logic [LINE_W-1:0] head_data,
  output logic [BE_W-1:0]   head_be,
  input  logic              head_pop,
  output logic              second_valid,
  output logic [ADDR_W-1:0] second_addr,

  output logic              accepted,
  output logic              empty
);

  localparam int SLOTS = 2;

  logic             ready_q;
  logic [SLOTS-1:0] slot_valid;
  logic             write_slot;
  logic             read_slot;
  logic             push;
  logic             pop;
  logic [1:0]       count;
  logic [1:0]       count_next;

  // handshake
  assign fab_wr_ready = ready_q & port_rst_n;
  assign push = fab_wr_valid & fab_wr_ready;
  assign pop = head_pop & head_valid;
  assign accepted = push;

  // occupancy
  assign count = 2'(slot_valid[0]) + 2'(slot_valid[1]);
  assign count_next = count + 2'(push) - 2'(pop);
  assign empty = (slot_valid == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      slot_valid <= '0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
    end else begin
      ready_q <= accept_enable & (count_next < 2'd2);
      if (push) begin
        write_slot <= ~write_slot;
      end
      if (pop) begin
        read_slot <= ~read_slot;
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (push && write_slot == 1'(slot)) begin
          slot_valid[slot] <= 1'b1;
        end else if (pop && read_slot == 1'(slot)) begin
          slot_valid[slot] <= 1'b0;
        end
      end
    end
  end

  // slot storage
  logic [LINE_W-1:0] slot_data [SLOTS];
  logic [BE_W-1:0]   slot_be [SLOTS];

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic              slot_clk;
    logic [LINE_W-1:0] data_q;
    logic [BE_W-1:0]   be_q;

    sbe_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_slot == 1'(slot)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data_q <= fab_wr_data;
      be_q <= fab_wr_be;
    end

    assign slot_data[slot] = data_q;
    assign slot_be[slot] = be_q;
  end

  // head is the oldest slot
  // The head's address and host sit in registers of their own, loaded as the head changes, because a select by the
  // read pointer at the start of the match path cost about 150 ps before the comparators of all entries.
  logic              head_valid_q;
  logic [ADDR_W-1:0] head_addr_q;
  logic [HOST_W-1:0] head_host_q;
  logic [ADDR_W-1:0] last_addr_q;
  logic [HOST_W-1:0] last_host_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
    end else begin
      head_valid_q <= (count_next != 2'd0);
    end
  end

  // with both slots full the younger one was the last pushed
  always_ff @(posedge clk) begin
    if (pop || !head_valid_q) begin
      head_addr_q <= (count == 2'd2) ? last_addr_q : fab_wr_addr;
      head_host_q <= (count == 2'd2) ? last_host_q : fab_wr_host;
    end
    if (push) begin
      last_addr_q <= fab_wr_addr;
      last_host_q <= fab_wr_host;
    end
  end

  assign head_valid = head_valid_q;
  assign head_addr = head_addr_q;
  assign head_host = head_host_q;
  assign head_data = slot_data[read_slot];
  assign head_be = slot_be[read_slot];

  // the line behind the head, for the read hold
  assign second_valid = &slot_valid;
  assign second_addr = last_addr_q;

endmodule
