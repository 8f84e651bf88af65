module sbe_tracker
  import sbe_pkg::*;
#(
  parameter int WRITE_ENTRIES = 48
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // head of the ingress queue
  input  logic                      head_valid,
  input  logic [ADDR_W-1:0]         head_addr,
  input  logic [HOST_W-1:0]         head_host,
  input  logic                      head_full,
  input  logic [HOSTS-1:0]          head_sharers,
  output logic                      head_pop,
  input  logic                      second_valid,
  input  logic [ADDR_W-1:0]         second_addr,
  output logic                      alloc_valid,
  output logic [TAG_W-1:0]          alloc_index,

  // snoop units
  output logic [HOSTS-1:0]          snoop_new_valid,
  output logic [TAG_W-1:0]          snoop_new_index,
  output logic [HOSTS-1:0]          snoop_release_valid,
  output logic [TAG_W-1:0]          snoop_release_index,
  input  logic [HOSTS-1:0]          snoop_sent_valid,
  input  logic [TAG_W-1:0]          snoop_sent_index [HOSTS],
  input  logic [HOSTS-1:0]          snoop_rsp_valid,
  input  logic [TAG_W-1:0]          snoop_rsp_index [HOSTS],
  input  logic [TAG_W-1:0]          snoop_pick_index [HOSTS],
  output logic [ADDR_W-1:0]         snoop_pick_addr [HOSTS],

  // memory writer
  output logic [BUFFER_WORDS-1:0]   snooped_entries,
  input  logic                      send_valid,
  input  logic [TAG_W-1:0]          send_index,
  output logic [ADDR_W-1:0]         send_addr,
  output logic [HOST_W-1:0]         send_host,
  input  logic                      complete_valid,
  input  logic [TAG_W-1:0]          complete_index,

  // read path
  input  logic                      rdp_start_valid,
  input  logic [RID_W-1:0]          rdp_start_id,
  input  logic [ADDR_W-1:0]         rdp_start_addr,
  input  logic                      rdp_done_valid,
  input  logic [RID_W-1:0]          rdp_done_id,
  output logic [READ_ENTRIES-1:0]   rdp_hold,

  // debug and status
  input  logic [TAG_W-1:0]          debug_index,
  output logic [31:0]               debug_entry,
  output logic [ADDR_W-1:0]         debug_addr,
  output logic [7:0]                entries_in_use,
  output logic [4:0]                reads_in_use,

  // event pulses, one cycle after the decision
  output logic                      event_read_stall,
  output logic                      event_line_stall,
  output logic                      event_chained,
  output logic                      event_full_stall,
  output logic                      event_read_held
);

  // lowest set bit as {found, index}, in two levels of eight
  function automatic logic [TAG_W:0] lowest_set(input logic [BUFFER_WORDS-1:0] vector);
    logic [7:0] group_any;
    logic [7:0] group_first;
    logic [2:0] group_low [8];
    logic [TAG_W:0] result;
    for (int group = 0; group < 8; group++) begin
      group_any[group] = |vector[8*group +: 8];
      group_low[group] = '0;
      for (int position = 7; position >= 0; position--) begin
        if (vector[8*group + position]) begin
          group_low[group] = 3'(position);
        end
      end
    end
    for (int group = 0; group < 8; group++) begin
      group_first[group] = group_any[group];
      for (int lower = 0; lower < group; lower++) begin
        if (group_any[lower]) begin
          group_first[group] = 1'b0;
        end
      end
    end
    result = '0;
    result[TAG_W] = |group_any;
    for (int group = 0; group < 8; group++) begin
      if (group_first[group]) begin
        result[TAG_W-1:0] = result[TAG_W-1:0] | {3'(group), group_low[group]};
      end
    end
    return result;
  endfunction

  // read path port registers
  logic                      start_valid_q;
  logic [RID_W-1:0]          start_id_q;
  logic [ADDR_W-1:0]         start_addr_q;
  logic                      done_valid_q;
  logic [RID_W-1:0]          done_id_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_valid_q <= 1'b0;
      done_valid_q <= 1'b0;
    end else begin
      start_valid_q <= rdp_start_valid;
      done_valid_q <= rdp_done_valid;
    end
  end

  always_ff @(posedge clk) begin
    start_id_q <= rdp_start_id;
    start_addr_q <= rdp_start_addr;
    done_id_q <= rdp_done_id;
  end

  // write entry views
  logic [2:0]                entry_state [WRITE_ENTRIES];
  logic [ADDR_W-1:0]         entry_addr [WRITE_ENTRIES];
  logic [HOST_W-1:0]         entry_host [WRITE_ENTRIES];
  logic [TAG_W-1:0]          entry_successor [WRITE_ENTRIES];
  logic [HOSTS-1:0]          entry_outstanding [WRITE_ENTRIES];
  logic [WRITE_ENTRIES-1:0]  entry_valid;
  logic [WRITE_ENTRIES-1:0]  entry_tail;
  logic [WRITE_ENTRIES-1:0]  entry_has_successor;
  logic [WRITE_ENTRIES-1:0]  entry_retire;
  logic [WRITE_ENTRIES-1:0]  entry_released;
  logic [WRITE_ENTRIES-1:0]  head_match;
  logic [WRITE_ENTRIES-1:0]  start_match;

  // read entry views
  logic [READ_ENTRIES-1:0]   read_valid;
  logic [READ_ENTRIES-1:0]   read_match;

  // free entry, precomputed one cycle ahead
  logic                      free_valid_q;
  logic [TAG_W-1:0]          free_index_q;

  // match decision
  logic                      head_stalled_q;
  logic                      write_hit;
  logic                      start_head_match;
  logic                      start_second_match;
  logic                      start_on_second;
  logic                      start_live_hit;
  logic                      start_on_head;
  logic                      start_ahead;
  logic                      start_held;
  logic                      read_stall;
  logic                      line_stall;
  logic                      full_stall;
  logic                      alloc_go;
  logic                      chain;

  assign write_hit = |head_match;
  assign start_head_match = start_valid_q && head_valid && start_addr_q == head_addr;
  assign start_second_match = start_valid_q && second_valid && start_addr_q == second_addr;
  assign start_live_hit = start_valid_q && |start_match;

  // A start is held on the youngest write of its line that was accepted before it: the line behind the
  // head, then the head, then the live tail. Holding it on an older write would let the younger write's
  // snoops overtake its data. The head still stalls for the start of its first cycle, which keeps the
  // bank of start compares out of the match loop.
  assign start_on_second = start_second_match;
  assign start_on_head = start_head_match && !start_second_match;
  assign start_ahead = start_head_match && !head_stalled_q;
  assign start_held = start_live_hit || start_on_head || start_on_second;

  assign read_stall = head_valid && (|read_match || start_ahead);
  assign line_stall = head_valid && !read_stall && !head_full && write_hit;
  assign full_stall = head_valid && !read_stall && !line_stall && !free_valid_q;
  assign alloc_go = head_valid && !read_stall && !line_stall && free_valid_q;
  assign chain = alloc_go && write_hit;

  assign head_pop = alloc_go;
  assign alloc_valid = alloc_go;
  assign alloc_index = free_index_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_stalled_q <= 1'b0;
    end else begin
      head_stalled_q <= head_valid && !alloc_go;
    end
  end

  // new entry fields
  logic [HOSTS-1:0]          new_outstanding;
  logic [2:0]                new_state;

  always_comb begin
    for (int host = 0; host < HOSTS; host++) begin
      new_outstanding[host] = head_sharers[host] && head_host != HOST_W'(host);
    end
  end

  always_comb begin
    if (write_hit) begin
      new_state = STATE_WAITING;
    end else if (|new_outstanding) begin
      new_state = STATE_QUEUED;
    end else begin
      new_state = STATE_SNOOPED;
    end
  end

  // retire and release
  logic                      retire_valid;
  logic                      release_valid;
  logic [TAG_W-1:0]          release_index;
  logic [HOSTS-1:0]          release_outstanding;

  always_comb begin
    retire_valid = |entry_retire;
    release_valid = 1'b0;
    release_index = '0;
    for (int entry = 0; entry < WRITE_ENTRIES; entry++) begin
      if (entry_retire[entry]) begin
        release_valid = release_valid | entry_has_successor[entry];
        release_index = release_index | entry_successor[entry];
      end
    end
  end

  always_comb begin
    release_outstanding = '0;
    for (int entry = 0; entry < WRITE_ENTRIES; entry++) begin
      if (entry_released[entry]) begin
        release_outstanding = release_outstanding | entry_outstanding[entry];
      end
    end
  end

  // write entries
  for (genvar entry = 0; entry < WRITE_ENTRIES; entry++) begin : g_write
    logic                gated_clk;
    logic [ADDR_W-1:0]   addr_q;
    logic [HOST_W-1:0]   host_q;
    logic [2:0]          state_q;
    logic [2:0]          state_next;
    logic                tail_q;
    logic                has_successor_q;
    logic [TAG_W-1:0]    successor_q;
    logic [HOSTS-1:0]    outstanding_q;
    logic [HOSTS-1:0]    outstanding_next;
    logic                allocate;
    logic                load;
    logic                linked;
    logic                live;
    logic                issued;
    logic [HOSTS-1:0]    responded;

    assign allocate = alloc_go && free_index_q == TAG_W'(entry);
    assign load = head_valid && free_valid_q && free_index_q == TAG_W'(entry);
    assign linked = chain && head_match[entry] && tail_q;
    assign entry_retire[entry] = complete_valid && complete_index == TAG_W'(entry) && state_q == STATE_SENT;
    assign entry_released[entry] = release_valid && release_index == TAG_W'(entry);
    assign live = state_q != STATE_FREE && !entry_retire[entry];
    assign head_match[entry] = live && addr_q == head_addr;
    assign start_match[entry] = live && addr_q == start_addr_q;

    // the free entry takes the head's address whether or not the head is allocated, to keep the match decision off the gate enable
    sbe_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      addr_q <= head_addr;
      host_q <= head_host;
    end

    // snoop events for this entry
    always_comb begin
      issued = 1'b0;
      responded = '0;
      for (int host = 0; host < HOSTS; host++) begin
        if (snoop_sent_valid[host] && snoop_sent_index[host] == TAG_W'(entry)) begin
          issued = 1'b1;
        end
        if (snoop_rsp_valid[host] && snoop_rsp_index[host] == TAG_W'(entry)) begin
          responded[host] = 1'b1;
        end
      end
    end

    always_comb begin
      outstanding_next = outstanding_q & ~responded;
      state_next = state_q;
      if (allocate) begin
        outstanding_next = new_outstanding;
        state_next = new_state;
      end else begin
        case (state_q)
          STATE_WAITING: begin
            if (entry_released[entry]) begin
              state_next = (|outstanding_q) ? STATE_QUEUED : STATE_SNOOPED;
            end
          end
          STATE_QUEUED, STATE_ISSUED: begin
            if (outstanding_next == '0) begin
              state_next = STATE_SNOOPED;
            end else if (state_q == STATE_QUEUED && issued) begin
              state_next = STATE_ISSUED;
            end
          end
          STATE_SNOOPED: begin
            if (send_valid && send_index == TAG_W'(entry)) begin
              state_next = STATE_SENT;
            end
          end
          STATE_SENT: begin
            if (entry_retire[entry]) begin
              state_next = STATE_FREE;
            end
          end
          default: begin
            state_next = state_q;
          end
        endcase
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state_q <= STATE_FREE;
        outstanding_q <= '0;
        tail_q <= 1'b0;
        has_successor_q <= 1'b0;
      end else begin
        state_q <= state_next;
        outstanding_q <= outstanding_next;
        if (allocate) begin
          tail_q <= 1'b1;
          has_successor_q <= 1'b0;
        end else if (linked) begin
          tail_q <= 1'b0;
          has_successor_q <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (linked) begin
        successor_q <= free_index_q;
      end
    end

    assign entry_state[entry] = state_q;
    assign entry_addr[entry] = addr_q;
    assign entry_host[entry] = host_q;
    assign entry_successor[entry] = successor_q;
    assign entry_outstanding[entry] = outstanding_q;
    assign entry_valid[entry] = state_q != STATE_FREE;
    assign entry_tail[entry] = tail_q;
    assign entry_has_successor[entry] = has_successor_q;
  end

  // free list
  // The entry for the next cycle is the lowest one that is free now or retires now, less the entry
  // taken now. Both candidates come from registers, so the decision only selects between them.
  logic [BUFFER_WORDS-1:0]   free_candidates;
  logic [BUFFER_WORDS-1:0]   free_taken;
  logic [TAG_W:0]            first_free;
  logic [TAG_W:0]            second_free;

  always_comb begin
    free_candidates = '0;
    free_taken = '0;
    for (int entry = 0; entry < WRITE_ENTRIES; entry++) begin
      free_candidates[entry] = !entry_valid[entry] || entry_retire[entry];
      free_taken[entry] = free_index_q == TAG_W'(entry);
    end
    first_free = lowest_set(free_candidates);
    second_free = lowest_set(free_candidates & ~free_taken);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid_q <= 1'b1;
      free_index_q <= '0;
    end else if (alloc_go) begin
      {free_valid_q, free_index_q} <= second_free;
    end else begin
      {free_valid_q, free_index_q} <= first_free;
    end
  end

  // snoop unit notices
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snoop_new_valid <= '0;
      snoop_release_valid <= '0;
    end else begin
      snoop_new_valid <= (alloc_go && !write_hit) ? new_outstanding : '0;
      snoop_release_valid <= release_outstanding;
    end
  end

  always_ff @(posedge clk) begin
    snoop_new_index <= free_index_q;
    snoop_release_index <= release_index;
  end

  // hold target of a new read
  logic [TAG_W-1:0]          start_tail_index;
  logic [TAG_W-1:0]          start_hold_index;

  always_comb begin
    start_tail_index = '0;
    for (int entry = 0; entry < WRITE_ENTRIES; entry++) begin
      if (start_match[entry] && entry_tail[entry]) begin
        start_tail_index = start_tail_index | TAG_W'(entry);
      end
    end
  end

  assign start_hold_index = start_on_head ? free_index_q : start_tail_index;

  // read entries
  for (genvar read = 0; read < READ_ENTRIES; read++) begin : g_read
    logic                gated_clk;
    logic [ADDR_W-1:0]   addr_q;
    logic                valid_q;
    logic                held_q;
    logic                on_head_q;
    logic                on_second_q;
    logic [TAG_W-1:0]    hold_index_q;
    logic                start_here;
    logic                done_here;
    logic                head_taken;
    logic                hold_retired;

    assign start_here = start_valid_q && start_id_q == RID_W'(read);
    assign done_here = done_valid_q && done_id_q == RID_W'(read);
    assign head_taken = on_head_q && alloc_go;
    assign hold_retired = held_q && !on_head_q && !on_second_q && retire_valid && complete_index == hold_index_q;

    sbe_clock_gate u_gate (
      .clk         (clk),
      .enable      (start_here),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      addr_q <= start_addr_q;
    end

    // a start and a done of one id in one cycle: the start is the newer read
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
        held_q <= 1'b0;
        on_head_q <= 1'b0;
        on_second_q <= 1'b0;
      end else if (start_here) begin
        valid_q <= 1'b1;
        held_q <= start_held;
        on_head_q <= (start_on_head && !alloc_go) || (start_on_second && alloc_go);
        on_second_q <= start_on_second && !alloc_go;
      end else if (done_here) begin
        valid_q <= 1'b0;
        held_q <= 1'b0;
        on_head_q <= 1'b0;
        on_second_q <= 1'b0;
      end else if (head_taken) begin
        on_head_q <= 1'b0;
      end else if (on_second_q && alloc_go) begin
        on_head_q <= 1'b1;
        on_second_q <= 1'b0;
      // the hold follows the chain, so that a later write's snoop cannot overtake the read's data
      end else if (hold_retired && !release_valid) begin
        held_q <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (start_here) begin
        hold_index_q <= start_hold_index;
      end else if (head_taken) begin
        hold_index_q <= free_index_q;
      end else if (hold_retired) begin
        hold_index_q <= release_index;
      end
    end

    assign read_valid[read] = valid_q;
    assign read_match[read] = valid_q && !held_q && addr_q == head_addr;
    assign rdp_hold[read] = held_q;
  end

  // address reads
  always_comb begin
    for (int host = 0; host < HOSTS; host++) begin
      snoop_pick_addr[host] = '0;
      for (int entry = 0; entry < WRITE_ENTRIES; entry++) begin
        if (snoop_pick_index[host] == TAG_W'(entry)) begin
          snoop_pick_addr[host] = snoop_pick_addr[host] | entry_addr[entry];
        end
      end
    end
  end

  always_comb begin
    send_addr = '0;
    send_host = '0;
    for (int entry = 0; entry < WRITE_ENTRIES; entry++) begin
      if (send_index == TAG_W'(entry)) begin
        send_addr = send_addr | entry_addr[entry];
        send_host = send_host | entry_host[entry];
      end
    end
  end

  always_comb begin
    snooped_entries = '0;
    for (int entry = 0; entry < WRITE_ENTRIES; entry++) begin
      snooped_entries[entry] = entry_state[entry] == STATE_SNOOPED;
    end
  end

  // debug window
  always_comb begin
    debug_entry = '0;
    debug_addr = '0;
    for (int entry = 0; entry < WRITE_ENTRIES; entry++) begin
      if (debug_index == TAG_W'(entry)) begin
        debug_entry[0] = entry_valid[entry];
        debug_entry[3:1] = entry_state[entry];
        debug_entry[4] = entry_tail[entry];
        debug_entry[7:5] = entry_host[entry];
        debug_entry[13:8] = entry_successor[entry];
        debug_entry[14] = entry_has_successor[entry];
        debug_entry[23:16] = entry_outstanding[entry];
        debug_addr = entry_addr[entry];
      end
    end
  end

  // occupancy
  always_comb begin
    entries_in_use = '0;
    for (int entry = 0; entry < WRITE_ENTRIES; entry++) begin
      entries_in_use = entries_in_use + 8'(entry_valid[entry]);
    end
  end

  always_comb begin
    reads_in_use = '0;
    for (int read = 0; read < READ_ENTRIES; read++) begin
      reads_in_use = reads_in_use + 5'(read_valid[read]);
    end
  end

  // events
  // They are registered because the counters sit in the south band, far from the match logic.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_read_stall <= 1'b0;
      event_line_stall <= 1'b0;
      event_chained <= 1'b0;
      event_full_stall <= 1'b0;
      event_read_held <= 1'b0;
    end else begin
      event_read_stall <= read_stall;
      event_line_stall <= line_stall;
      event_chained <= chain;
      event_full_stall <= full_stall;
      event_read_held <= start_held;
    end
  end

  // invariants
  logic [BUFFER_WORDS-1:0]   free_now;

  always_comb begin
    free_now = '0;
    for (int entry = 0; entry < WRITE_ENTRIES; entry++) begin
      free_now[entry] = !entry_valid[entry];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ({free_valid_q, free_index_q} == lowest_set(free_now))
        else $error("free entry register is not the lowest free entry");
      assert (!chain || $onehot(head_match & entry_tail))
        else $error("chained write does not meet exactly one tail");
      assert (!start_live_hit || $onehot(start_match & entry_tail))
        else $error("read start does not meet exactly one tail");
    end
  end

endmodule
