module sbe_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  // sequential and non-sequential transfers are treated alike
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // register access
  output logic        req,
  output logic        req_write,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        done,
  input  logic        error,
  input  logic [31:0] rdata
);

  localparam logic [2:0] SIZE_WORD = 3'b010;

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_ACCESS,
    PHASE_ERROR
  } phase_t;

  phase_t      phase_q;
  logic        hreadyout_q;
  logic        hresp_q;
  logic [31:0] hrdata_q;
  logic        write_q;
  logic [11:0] addr_q;
  logic        start;

  // address phase, taken whenever the previous data phase ends in this cycle
  assign start = (phase_q == PHASE_IDLE) && ahb_hsel && ahb_hready && ahb_htrans[1];

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      phase_q <= PHASE_IDLE;
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
      hrdata_q <= '0;
    end else begin
      case (phase_q)
        PHASE_IDLE: begin
          if (start && (ahb_hsize == SIZE_WORD)) begin
            phase_q <= PHASE_ACCESS;
            hreadyout_q <= 1'b0;
            hresp_q <= 1'b0;
          end else if (start) begin
            phase_q <= PHASE_ERROR;
            hreadyout_q <= 1'b0;
            hresp_q <= 1'b1;
          end else begin
            hreadyout_q <= 1'b1;
            hresp_q <= 1'b0;
          end
        end
        PHASE_ACCESS: begin
          if (done && error) begin
            phase_q <= PHASE_ERROR;
            hresp_q <= 1'b1;
          end else if (done) begin
            phase_q <= PHASE_IDLE;
            hreadyout_q <= 1'b1;
            if (!write_q) begin
              hrdata_q <= rdata;
            end
          end
        end
        default: begin
          phase_q <= PHASE_IDLE;
          hreadyout_q <= 1'b1;
          hresp_q <= 1'b1;
        end
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    if (start) begin
      write_q <= ahb_hwrite;
      addr_q <= ahb_haddr;
    end
  end

  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp = hresp_q;
  assign ahb_hrdata = hrdata_q;

  // write data is held by the master through the wait states
  assign req = (phase_q == PHASE_ACCESS);
  assign req_write = write_q;
  assign req_addr = addr_q;
  assign req_wdata = ahb_hwdata;

endmodule
