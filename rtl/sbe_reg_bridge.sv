module sbe_reg_bridge (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        clk,
  input  logic        core_rst_n,

  // management side (hclk)
  input  logic        mgmt_req,
  input  logic        mgmt_write,
  input  logic [11:0] mgmt_addr,
  input  logic [31:0] mgmt_wdata,
  output logic        mgmt_done,
  output logic        mgmt_error,
  output logic [31:0] mgmt_rdata,

  // core side (clk)
  output logic        core_req_valid,
  output logic        core_req_write,
  output logic [11:0] core_req_addr,
  output logic [31:0] core_req_wdata,
  input  logic        core_resp_valid,
  input  logic        core_resp_error,
  input  logic [31:0] core_resp_rdata
);

  typedef enum logic [1:0] {
    BRIDGE_IDLE,
    BRIDGE_LOAD,
    BRIDGE_WAIT,
    BRIDGE_DRAIN
  } bridge_state_t;

  // hclk side
  bridge_state_t state_q;
  logic          request_q;
  logic          done_q;
  logic          error_q;
  logic [31:0]   rdata_q;
  logic          held_write_q;
  logic [11:0]   held_addr_q;
  logic [31:0]   held_wdata_q;
  logic          accept;
  logic          load;

  // clk side
  logic [4:0]    settle_count_q;
  logic          core_up_q;
  logic          ack_q;
  logic          busy_q;
  logic          issue_q;
  logic          resp_error_q;
  logic [31:0]   resp_rdata_q;
  logic          capture_write_q;
  logic [11:0]   capture_addr_q;
  logic [31:0]   capture_wdata_q;
  logic          start;
  logic          answer;

  // crossings
  logic          request_sync;
  logic          ack_sync;
  logic          core_up_sync;

  sbe_sync u_request_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (request_q),
    .q     (request_sync)
  );

  sbe_sync u_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (ack_q),
    .q     (ack_sync)
  );

  // kept out of hresetn, so that an access in the first cycle after hresetn
  // rises sees the true core state and not a core in reset
  sbe_sync u_core_up_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_up_q),
    .q     (core_up_sync)
  );

  // hclk side control
  assign accept = mgmt_req && !done_q;
  assign load = (state_q == BRIDGE_IDLE) && accept && core_up_sync;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state_q <= BRIDGE_IDLE;
      request_q <= 1'b0;
      done_q <= 1'b0;
      error_q <= 1'b0;
    end else begin
      done_q <= 1'b0;
      case (state_q)
        BRIDGE_IDLE: begin
          if (accept && !core_up_sync) begin
            done_q <= 1'b1;
            error_q <= 1'b1;
          end else if (load) begin
            state_q <= BRIDGE_LOAD;
          end
        end
        BRIDGE_LOAD: begin
          request_q <= 1'b1;
          state_q <= BRIDGE_WAIT;
        end
        BRIDGE_WAIT: begin
          if (ack_sync) begin
            request_q <= 1'b0;
            done_q <= 1'b1;
            error_q <= resp_error_q;
            state_q <= BRIDGE_DRAIN;
          end else if (!core_up_sync) begin
            request_q <= 1'b0;
            done_q <= 1'b1;
            error_q <= 1'b1;
            state_q <= BRIDGE_DRAIN;
          end
        end
        default: begin
          if (accept && !core_up_sync) begin
            done_q <= 1'b1;
            error_q <= 1'b1;
          end
          if (!ack_sync) begin
            state_q <= BRIDGE_IDLE;
          end
        end
      endcase
    end
  end

  // the request rises one edge after its contents load and the contents have no
  // reset, so an asserted hresetn can cancel a request but never alter it
  always_ff @(posedge hclk) begin
    if (load) begin
      held_write_q <= mgmt_write;
      held_addr_q <= mgmt_addr;
      held_wdata_q <= mgmt_wdata;
    end
  end

  always_ff @(posedge hclk) begin
    if ((state_q == BRIDGE_WAIT) && ack_sync) begin
      rdata_q <= resp_rdata_q;
    end
  end

  assign mgmt_done = done_q;
  assign mgmt_error = error_q;
  assign mgmt_rdata = rdata_q;

  // clk side control
  // core_up_q stays low for 32 cycles after a core reset. hclk sees the reset in
  // that time, ends an access still waiting for an answer with an error and drops
  // its request, so the core never takes a request raised before or during its own reset
  assign start = request_sync && core_up_q && !ack_q && !busy_q;
  assign answer = busy_q && core_resp_valid;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      settle_count_q <= '0;
      core_up_q <= 1'b0;
      ack_q <= 1'b0;
      busy_q <= 1'b0;
      issue_q <= 1'b0;
    end else begin
      if (!core_up_q) begin
        settle_count_q <= settle_count_q + 5'd1;
      end
      if (settle_count_q == 5'd31) begin
        core_up_q <= 1'b1;
      end
      issue_q <= start;
      if (start) begin
        busy_q <= 1'b1;
      end else if (answer) begin
        busy_q <= 1'b0;
      end
      if (answer) begin
        ack_q <= 1'b1;
      end else if (!request_sync) begin
        ack_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      capture_write_q <= held_write_q;
      capture_addr_q <= held_addr_q;
      capture_wdata_q <= held_wdata_q;
    end
  end

  always_ff @(posedge clk) begin
    if (answer) begin
      resp_error_q <= core_resp_error;
      resp_rdata_q <= core_resp_rdata;
    end
  end

  assign core_req_valid = issue_q;
  assign core_req_write = capture_write_q;
  assign core_req_addr = capture_addr_q;
  assign core_req_wdata = capture_wdata_q;

endmodule
