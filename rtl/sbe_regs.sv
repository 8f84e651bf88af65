module sbe_regs
  import sbe_pkg::*;
#(
  parameter int WRITE_ENTRIES = 48
) (
  input  logic              clk,
  input  logic              rst_n,

  // request from the bridge
  input  logic              req_valid,
  input  logic              req_write,
  input  logic [11:0]       req_addr,
  input  logic [31:0]       req_wdata,
  output logic              resp_valid,
  output logic              resp_error,
  output logic [31:0]       resp_rdata,

  // control
  output logic              ctrl_enable,
  output logic              par_inject,
  input  logic              par_inject_taken,

  // counters
  output logic              counter_clear,
  output logic [3:0]        counter_index,
  input  logic [31:0]       counter_value,

  // region table window
  output logic              region_write,
  output logic [7:0]        region_offset,
  output logic [31:0]       region_wdata,
  input  logic [31:0]       region_rdata,

  // entry debug window and status
  output logic [TAG_W-1:0]  debug_index,
  input  logic [31:0]       debug_entry,
  input  logic [ADDR_W-1:0] debug_addr,
  input  logic              status_idle,
  input  logic [7:0]        entries_in_use,
  input  logic [4:0]        reads_in_use,
  input  logic              status_aged
);

  localparam logic [7:0] REVISION = 8'h01;

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_PARAMS = 12'h008;
  localparam logic [11:0] ADDR_DBG_SEL = 12'h010;
  localparam logic [11:0] ADDR_DBG_ENTRY = 12'h014;
  localparam logic [11:0] ADDR_DBG_ADDR_LO = 12'h018;
  localparam logic [11:0] ADDR_DBG_ADDR_HI = 12'h01C;

  logic        enable_q;
  logic        inject_q;
  logic [TAG_W-1:0] debug_select_q;
  logic        clear_q;

  logic        region_hit;
  logic        counter_hit;
  logic        mapped;
  logic        ctrl_write;
  logic        debug_write;
  logic [31:0] read_data;
  logic [31:0] status_word;
  logic [31:0] params_word;

  // decode
  assign region_hit = (req_addr[11:8] == 4'h1) && (req_addr[1:0] == 2'b00);
  assign counter_hit = (req_addr[11:6] == 6'h08) && (req_addr[1:0] == 2'b00) && (req_addr[5:2] < 4'(COUNTERS));
  assign ctrl_write = req_valid && req_write && (req_addr == ADDR_CTRL);
  assign debug_write = req_valid && req_write && (req_addr == ADDR_DBG_SEL);

  assign region_write = req_valid && req_write && region_hit;
  assign region_offset = req_addr[7:0];
  assign region_wdata = req_wdata;
  assign counter_index = req_addr[5:2];

  assign status_word = {7'd0, status_aged, 3'd0, reads_in_use, entries_in_use, 7'd0, status_idle};
  assign params_word = {REVISION, 4'd0, 4'(HOSTS), 8'(READ_ENTRIES), 8'(WRITE_ENTRIES)};

  // read mux, writes to read-only registers are ignored
  always_comb begin
    mapped = 1'b1;
    read_data = '0;
    case (req_addr)
      ADDR_CTRL: read_data = {30'd0, inject_q, enable_q};
      ADDR_STATUS: read_data = status_word;
      ADDR_PARAMS: read_data = params_word;
      ADDR_DBG_SEL: read_data = 32'(debug_select_q);
      ADDR_DBG_ENTRY: read_data = debug_entry;
      ADDR_DBG_ADDR_LO: read_data = debug_addr[31:0];
      ADDR_DBG_ADDR_HI: read_data = 32'(debug_addr[ADDR_W-1:32]);
      default: begin
        if (region_hit) begin
          read_data = region_rdata;
        end else if (counter_hit) begin
          read_data = counter_value;
        end else begin
          mapped = 1'b0;
        end
      end
    endcase
  end

  // control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      inject_q <= 1'b0;
      clear_q <= 1'b0;
      debug_select_q <= '0;
    end else begin
      clear_q <= ctrl_write && req_wdata[2];
      if (ctrl_write) begin
        enable_q <= req_wdata[0];
        inject_q <= req_wdata[1];
      end else if (par_inject_taken) begin
        inject_q <= 1'b0;
      end
      if (debug_write) begin
        debug_select_q <= req_wdata[TAG_W-1:0];
      end
    end
  end

  assign ctrl_enable = enable_q;
  assign par_inject = inject_q;
  assign counter_clear = clear_q;
  assign debug_index = debug_select_q;

  // response one cycle after the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resp_valid <= 1'b0;
      resp_error <= 1'b0;
    end else begin
      resp_valid <= req_valid;
      resp_error <= req_valid && !mapped;
    end
  end

  always_ff @(posedge clk) begin
    if (req_valid) begin
      resp_rdata <= read_data;
    end
  end

endmodule
