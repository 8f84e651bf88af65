module sbe_tb_pool
  import sbe_pkg::*;
  import sbe_bench_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  int               cycle,
  input  logic [31:0]      seed,
  input  int               cpl_delay,
  input  int               cpl_jitter,
  input  logic             cpl_hold,
  input  logic             cpl_grant,
  input  logic             credit_hold,
  input  logic             wr_valid,
  input  logic [TAG_W-1:0] wr_tag,
  output logic             wr_credit,
  output logic             cpl_valid,
  output logic [TAG_W-1:0] cpl_tag,
  output int               pending,
  output int               overflows
);

  bit               slot_busy [POOL_DEPTH];
  logic [TAG_W-1:0] slot_tag [POOL_DEPTH];
  int               slot_due [POOL_DEPTH];
  int               credits_owed;
  int               lines_held;
  logic [31:0]      random_state;

  initial begin
    wr_credit = 0;
    cpl_valid = 0;
    cpl_tag = '0;
    credits_owed = 0;
    lines_held = 0;
    pending = 0;
    overflows = 0;
    random_state = 32'h85eb_ca6b;
    foreach (slot_busy[i]) slot_busy[i] = 0;
  end

  always @(posedge clk) begin
    int pick;
    int free_slot;
    if (!rst_n) begin
      foreach (slot_busy[i]) slot_busy[i] = 0;
      random_state = seed ^ 32'h85eb_ca6b;
      credits_owed = 0;
      lines_held = 0;
      pending <= 0;
      wr_credit <= 0;
      cpl_valid <= 0;
    end else begin
      // take the line into a free slot
      if (wr_valid) begin
        free_slot = -1;
        foreach (slot_busy[i]) begin
          if (!slot_busy[i] && free_slot < 0) begin
            free_slot = i;
          end
        end
        if (free_slot < 0) begin
          overflows++;
          $display("error: edge %0d: the pool got a write with its queue full", cycle);
        end else begin
          random_state = next_random(random_state);
          slot_busy[free_slot] = 1;
          slot_tag[free_slot] = wr_tag;
          slot_due[free_slot] = cycle + cpl_delay +
                                ((cpl_jitter > 0) ? int'(random_state % 32'(cpl_jitter + 1)) : 0);
          lines_held++;
        end
      end

      // complete the oldest due line; its slot frees a credit
      pick = -1;
      if (!cpl_hold || cpl_grant) begin
        foreach (slot_busy[i]) begin
          if (slot_busy[i] && slot_due[i] <= cycle &&
              (pick < 0 || slot_due[i] < slot_due[pick])) begin
            pick = i;
          end
        end
      end
      if (pick >= 0) begin
        slot_busy[pick] = 0;
        lines_held--;
        credits_owed++;
        cpl_valid <= 1;
        cpl_tag <= slot_tag[pick];
      end else begin
        cpl_valid <= 0;
      end

      pending <= lines_held;

      if (!credit_hold && credits_owed > 0) begin
        credits_owed--;
        wr_credit <= 1;
      end else begin
        wr_credit <= 0;
      end
    end
  end

endmodule
