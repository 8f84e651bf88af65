module sbe_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic scan_mode,
  output logic sync_rst_n
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // scan bypass as one kit cell: a multiplexer from synthesis can keep async_rst_n in a redundant
  // term that case analysis on scan_mode does not cut, and the raw reset would then reach every flop.
  // while async_rst_n is low both flops are cleared, so the OR form equals the multiplexer.
  AO21x1_ASAP7_75t_L u_bypass (
    .A1 (scan_mode),
    .A2 (async_rst_n),
    .B  (stage2_q),
    .Y  (sync_rst_n)
  );

endmodule
