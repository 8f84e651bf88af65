module sbe_tb_host
  import sbe_pkg::*;
  import sbe_bench_pkg::*;
#(
  parameter int HOST = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  int               cycle,
  input  logic [31:0]      seed,
  input  int               rsp_delay,
  input  int               rsp_jitter,
  input  logic             rsp_enable,
  input  logic             bisnp_valid,
  input  logic [TAG_W-1:0] bisnp_tag,
  output logic             birsp_valid,
  output logic [TAG_W-1:0] birsp_tag,
  output logic             credit,
  output int               overflows
);

  bit               slot_busy [HOST_DEPTH];
  logic [TAG_W-1:0] slot_tag [HOST_DEPTH];
  int               slot_due [HOST_DEPTH];
  logic [31:0]      random_state;

  initial begin
    birsp_valid = 0;
    birsp_tag = '0;
    credit = 0;
    overflows = 0;
    random_state = 32'h9e37_79b9 * (HOST + 1);
    foreach (slot_busy[i]) slot_busy[i] = 0;
  end

  always @(posedge clk) begin
    int pick;
    int free_slot;
    if (!rst_n) begin
      foreach (slot_busy[i]) slot_busy[i] = 0;
      random_state = seed ^ (32'h9e37_79b9 * (HOST + 1));
      birsp_valid <= 0;
      credit <= 0;
    end else begin
      // queue the snoop
      if (bisnp_valid) begin
        free_slot = -1;
        foreach (slot_busy[i]) begin
          if (!slot_busy[i] && free_slot < 0) begin
            free_slot = i;
          end
        end
        if (free_slot < 0) begin
          overflows++;
          $display("error: edge %0d: host %0d got a BISnp with its queue full", cycle, HOST);
        end else begin
          random_state = next_random(random_state);
          slot_busy[free_slot] = 1;
          slot_tag[free_slot] = bisnp_tag;
          slot_due[free_slot] = cycle + rsp_delay +
                                ((rsp_jitter > 0) ? int'(random_state % 32'(rsp_jitter + 1)) : 0);
        end
      end

      // answer the oldest due snoop and free its slot
      pick = -1;
      if (rsp_enable) begin
        foreach (slot_busy[i]) begin
          if (slot_busy[i] && slot_due[i] <= cycle &&
              (pick < 0 || slot_due[i] < slot_due[pick])) begin
            pick = i;
          end
        end
      end
      if (pick >= 0) begin
        slot_busy[pick] = 0;
        birsp_valid <= 1;
        birsp_tag <= slot_tag[pick];
        credit <= 1;
      end else begin
        birsp_valid <= 0;
        credit <= 0;
      end
    end
  end

endmodule
