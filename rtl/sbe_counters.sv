module sbe_counters
  import sbe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [3:0]  increment [COUNTERS],
  input  logic [3:0]  read_index,
  output logic [31:0] read_value
);

  logic [3:0]  increment_q [COUNTERS];
  logic [31:0] count_q [COUNTERS];

  // events are registered first, because they come from every edge of the block
  // a clear wins over the events of its own cycle
  always_ff @(posedge clk) begin
    for (int n = 0; n < COUNTERS; n++) begin
      if (!rst_n || clear) begin
        increment_q[n] <= '0;
        count_q[n] <= '0;
      end else begin
        increment_q[n] <= increment[n];
        count_q[n] <= count_q[n] + 32'(increment_q[n]);
      end
    end
  end

  always_comb begin
    read_value = '0;
    for (int n = 0; n < COUNTERS; n++) begin
      if (read_index == 4'(n)) begin
        read_value = count_q[n];
      end
    end
  end

endmodule
