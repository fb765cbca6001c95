// ============================================================================
// l2p_slice_hold_lists.sv : linked hold lists and replay buffer
// ============================================================================

module l2p_slice_hold_lists (
  input  logic                      clk,
  input  logic                      reset,

  // Append from the resolve stage
  input  logic                      append,
  input  logic [2:0]                append_slot,
  input  l2p_slice_pkg::hold_entry_t append_entry,
  output logic [7:0]                free_count,
  output logic [7:0]                list_empty,

  // Pop towards replay
  input  logic [7:0]                replay_ready,
  output logic                      pop,
  output logic [2:0]                pop_slot,
  output logic                      pop_blocked,

  // Replay buffer head
  output logic                      replay_valid,
  output logic [2:0]                replay_slot,
  output l2p_slice_pkg::hold_entry_t replay_entry,
  input  logic                      replay_take
);

  import l2p_slice_pkg::*;

  logic [127:0]      free_map;
  logic [127:0][6:0] next_index;
  logic [7:0][6:0]   head;
  logic [7:0][6:0]   tail;
  logic [7:0]        occupied;
  logic [7:0]        pop_last;

  // ==========================================================================
  // Entry allocation
  // ==========================================================================

  // Lowest free entry, found by group of eight then within the group
  logic [15:0] group_free;
  logic [3:0]  group;
  logic [7:0]  group_map;
  logic [2:0]  member;
  logic [6:0]  new_index;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_free[g] = |free_map[8*g +: 8];
    end
    group = '0;
    for (int g = 15; g >= 0; g--) begin
      if (group_free[g]) begin
        group = 4'(g);
      end
    end
    group_map = free_map[8*group +: 8];
    member    = '0;
    for (int i = 7; i >= 0; i--) begin
      if (group_map[i]) begin
        member = 3'(i);
      end
    end
    new_index = {group, member};
  end

  // Entry write, one cycle after the append
  logic        write_valid;
  logic [6:0]  write_index;
  hold_entry_t write_entry;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= append;
    end
  end

  always_ff @(posedge clk) begin
    if (append) begin
      write_index <= new_index;
      write_entry <= append_entry;
    end
  end

  // ==========================================================================
  // Pop choice
  // ==========================================================================

  logic [7:0] candidates;
  logic [2:0] rotate;
  logic [1:0] buffer_count;
  logic       read_pending;
  logic [2:0] read_slot;
  logic [6:0] pop_index;
  logic       pop_room;

  assign candidates = replay_ready & occupied;
  assign pop_room = (2'(buffer_count) + 2'(read_pending)) < 2'd2;

  always_comb begin
    pop      = 1'b0;
    pop_slot = '0;
    if (!write_valid && pop_room) begin
      for (int i = 7; i >= 0; i--) begin
        if (candidates[3'(rotate + 3'(i))]) begin
          pop      = 1'b1;
          pop_slot = rotate + 3'(i);
        end
      end
    end
  end

  assign pop_index = head[pop_slot];

  // Appends take the SRAM port first, so a run of them is reported to the
  // arbiter, which then holds new lookups back for a cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      rotate       <= '0;
      read_pending <= 1'b0;
      pop_blocked  <= 1'b0;
    end else begin
      read_pending <= pop;
      pop_blocked  <= write_valid && pop_room && candidates != '0;
      if (pop) begin
        rotate <= pop_slot + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_slot <= pop_slot;
  end

  // ==========================================================================
  // Hold SRAM
  // ==========================================================================

  // Spare bits of each word are written as zero and never read
  hold_word_t  sram_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  hold_word_t  sram_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  assign sram_wdata = '{spare: '0, entry: write_entry};

  l2p_ram_128x64 u_hold_ram (
    .clk   (clk),
    .ce    (write_valid || pop),
    .we    (write_valid),
    .addr  (write_valid ? write_index : pop_index),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  // ==========================================================================
  // List links
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      free_map   <= '1;
      free_count <= 8'd128;
      occupied   <= '0;
    end else begin
      if (pop) begin
        free_map[pop_index] <= 1'b1;
      end
      if (append) begin
        free_map[new_index] <= 1'b0;
      end
      free_count <= free_count + (pop ? 8'd1 : 8'd0) - (append ? 8'd1 : 8'd0);

      for (int k = 0; k < 8; k++) begin
        if (append && append_slot == 3'(k)) begin
          occupied[k] <= 1'b1;
        end else if (pop_last[k]) begin
          occupied[k] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      pop_last[k] = pop && pop_slot == 3'(k) && head[k] == tail[k];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (append && append_slot == 3'(k)) begin
        tail[k] <= new_index;
        if (!occupied[k] || pop_last[k]) begin
          head[k] <= new_index;
        end else if (pop && pop_slot == 3'(k)) begin
          head[k] <= next_index[head[k]];
        end
      end else if (pop && pop_slot == 3'(k)) begin
        head[k] <= next_index[head[k]];
      end
    end
    if (append && occupied[append_slot]) begin
      next_index[tail[append_slot]] <= new_index;
    end
  end

  assign list_empty = ~occupied;

  // ==========================================================================
  // Replay buffer
  // ==========================================================================

  logic [1:0][2:0]   buffer_slot;
  hold_entry_t [1:0] buffer_entry;
  logic              buffer_push;

  assign buffer_push  = read_pending;
  assign replay_valid = buffer_count != 2'd0;
  assign replay_slot  = buffer_slot[0];
  assign replay_entry = buffer_entry[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_count <= '0;
    end else begin
      buffer_count <= buffer_count + (buffer_push ? 2'd1 : 2'd0) - (replay_take ? 2'd1 : 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (replay_take) begin
      buffer_slot[0]  <= buffer_slot[1];
      buffer_entry[0] <= buffer_entry[1];
    end
    if (buffer_push) begin
      if (replay_take ? buffer_count == 2'd1 : buffer_count == 2'd0) begin
        buffer_slot[0]  <= read_slot;
        buffer_entry[0] <= sram_rdata.entry;
      end else begin
        buffer_slot[1]  <= read_slot;
        buffer_entry[1] <= sram_rdata.entry;
      end
    end
  end

endmodule
