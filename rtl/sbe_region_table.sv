module sbe_region_table
  import sbe_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              reg_write,
  // the byte lane bits are checked by the register decoder
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]        reg_offset,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]       reg_wdata,
  output logic [31:0]       reg_rdata,
  input  logic [ADDR_W-1:0] lookup_addr,
  output logic [HOSTS-1:0]  lookup_mask
);

  localparam int HIGH_W = ADDR_W - 32;

  localparam logic [2:0] FIELD_BASE_LO = 3'd0;
  localparam logic [2:0] FIELD_BASE_HI = 3'd1;
  localparam logic [2:0] FIELD_LIMIT_LO = 3'd2;
  localparam logic [2:0] FIELD_LIMIT_HI = 3'd3;
  localparam logic [2:0] FIELD_MASK = 3'd4;

  logic [ADDR_W-1:0] base_q [REGIONS];
  logic [ADDR_W-1:0] limit_q [REGIONS];
  logic [HOSTS-1:0]  mask_q [REGIONS];
  logic [REGIONS-1:0] valid_q;

  logic [2:0] region;
  logic [2:0] field;

  assign region = reg_offset[7:5];
  assign field = reg_offset[4:2];

  // register writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int r = 0; r < REGIONS; r++) begin
        base_q[r] <= '0;
        limit_q[r] <= '0;
        mask_q[r] <= '0;
      end
      valid_q <= '0;
    end else if (reg_write) begin
      case (field)
        FIELD_BASE_LO: base_q[region][31:0] <= reg_wdata;
        FIELD_BASE_HI: base_q[region][ADDR_W-1:32] <= reg_wdata[HIGH_W-1:0];
        FIELD_LIMIT_LO: limit_q[region][31:0] <= reg_wdata;
        FIELD_LIMIT_HI: limit_q[region][ADDR_W-1:32] <= reg_wdata[HIGH_W-1:0];
        FIELD_MASK: begin
          mask_q[region] <= reg_wdata[HOSTS-1:0];
          valid_q[region] <= reg_wdata[HOSTS];
        end
        default: ;
      endcase
    end
  end

  // register reads
  always_comb begin
    case (field)
      FIELD_BASE_LO: reg_rdata = base_q[region][31:0];
      FIELD_BASE_HI: reg_rdata = 32'(base_q[region][ADDR_W-1:32]);
      FIELD_LIMIT_LO: reg_rdata = limit_q[region][31:0];
      FIELD_LIMIT_HI: reg_rdata = 32'(limit_q[region][ADDR_W-1:32]);
      FIELD_MASK: reg_rdata = 32'({valid_q[region], mask_q[region]});
      default: reg_rdata = '0;
    endcase
  end

  // lookup, overlapping regions add their sharers
  always_comb begin
    lookup_mask = '0;
    for (int r = 0; r < REGIONS; r++) begin
      if (valid_q[r] && (lookup_addr >= base_q[r]) && (lookup_addr <= limit_q[r])) begin
        lookup_mask = lookup_mask | mask_q[r];
      end
    end
  end

endmodule
