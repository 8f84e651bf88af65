module sbe_tb_read_path
  import sbe_pkg::*;
  import sbe_bench_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  int                      cycle,
  input  int                      done_delay,
  input  logic                    done_enable,
  input  logic                    start_valid,
  input  logic [RID_W-1:0]        start_id,
  input  logic [READ_ENTRIES-1:0] hold,
  output logic                    done_valid,
  output logic [RID_W-1:0]        done_id,
  output logic [READ_ENTRIES-1:0] busy,
  output int                      delivered
);

  bit active [READ_ENTRIES];
  bit data_back [READ_ENTRIES];
  int start_edge [READ_ENTRIES];
  int data_edge [READ_ENTRIES];

  initial begin
    done_valid = 0;
    done_id = '0;
    busy = '0;
    delivered = 0;
    foreach (active[i]) active[i] = 0;
  end

  always @(posedge clk) begin
    int pick;
    if (!rst_n) begin
      foreach (active[i]) active[i] = 0;
      busy <= '0;
      done_valid <= 0;
    end else begin
      if (done_valid) begin
        active[done_id] = 0;
      end
      if (start_valid) begin
        active[start_id] = 1;
        data_back[start_id] = 0;
        start_edge[start_id] = cycle;
      end

      // data returns only once the hold is known and low
      foreach (active[i]) begin
        if (active[i] && !data_back[i] && cycle >= start_edge[i] + 2 && !hold[i]) begin
          data_back[i] = 1;
          data_edge[i] = cycle;
          delivered++;
        end
      end

      pick = -1;
      if (done_enable) begin
        foreach (active[i]) begin
          if (active[i] && data_back[i] && cycle >= data_edge[i] + done_delay && pick < 0 &&
              !(done_valid && done_id == RID_W'(i))) begin
            pick = i;
          end
        end
      end
      if (pick >= 0) begin
        done_valid <= 1;
        done_id <= RID_W'(pick);
      end else begin
        done_valid <= 0;
      end
      foreach (active[i]) busy[i] <= active[i];
    end
  end

endmodule
