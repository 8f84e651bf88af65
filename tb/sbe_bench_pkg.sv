package sbe_bench_pkg;

  import sbe_pkg::*;

  typedef struct packed {
    logic [ADDR_W-1:0] addr;
    logic [HOST_W-1:0] host;
    logic [BE_W-1:0]   be;
    logic [LINE_W-1:0] data;
  } line_t;

  // register offsets
  localparam logic [11:0] REG_CTRL        = 12'h000;
  localparam logic [11:0] REG_STATUS      = 12'h004;
  localparam logic [11:0] REG_PARAMS      = 12'h008;
  localparam logic [11:0] REG_DBG_SEL     = 12'h010;
  localparam logic [11:0] REG_DBG_ENTRY   = 12'h014;
  localparam logic [11:0] REG_DBG_ADDR_LO = 12'h018;
  localparam logic [11:0] REG_DBG_ADDR_HI = 12'h01C;
  localparam logic [11:0] REG_REGION      = 12'h100;
  localparam logic [11:0] REG_COUNTER     = 12'h200;

  localparam logic [31:0] CTRL_EN         = 32'h1;
  localparam logic [31:0] CTRL_PAR_INJECT = 32'h2;
  localparam logic [31:0] CTRL_CNT_CLEAR  = 32'h4;

  // queue depths of the receivers, equal to the engine's credit parameters
  localparam int HOST_DEPTH = 16;
  localparam int POOL_DEPTH = 16;

  // xorshift, so that every simulator gives the same stimulus for a seed
  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] x;
    x = (state == 0) ? 32'h1234_5679 : state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic logic [31:0] region_offset(input int region, input int field);
    return 32'(REG_REGION) + 32'(region * 32) + 32'(field * 4);
  endfunction

  function automatic bit enabled_bytes_equal(input logic [LINE_W-1:0] a,
                                             input logic [LINE_W-1:0] b,
                                             input logic [BE_W-1:0]   be);
    for (int i = 0; i < BE_W; i++) begin
      if (be[i] && (a[8*i +: 8] !== b[8*i +: 8])) begin
        return 0;
      end
    end
    return 1;
  endfunction

endpackage
