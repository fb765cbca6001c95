// ============================================================================
// l2p_slice_map_out.sv : map-out queue, beat builder and credits
// ============================================================================

module l2p_slice_map_out (
  input  logic                           clk,
  input  logic                           reset,
  input  logic [1:0]                     slice_id,

  // Descriptors
  input  logic                           enqueue,
  input  l2p_slice_pkg::descriptor_t     enqueue_descriptor,
  input  logic                           refetch_valid,
  input  logic [2:0]                     refetch_slot,
  output logic                           refetch_queued,
  output logic [3:0]                     write_through_count,
  output logic [3:0]                     queue_count,
  output logic                           dequeue,

  // Miss slots
  input  logic [7:0][5:0]                slot_set,
  input  logic [7:0][27:0]               slot_tag,
  input  logic [7:0][3:0]                slot_owner,
  input  logic [7:0]                     slot_seq,
  output logic                           fetch_sent,
  output logic [2:0]                     fetch_sent_slot,

  // Write-back engine
  input  logic                           write_back_ready,
  input  logic [5:0]                     write_back_set,
  input  logic [27:0]                    write_back_tag,
  input  logic [3:0]                     write_back_owner,
  input  logic [3:0][127:0]              write_back_rows,
  output logic                           write_back_sent,

  // Map-out port
  output logic                           mo_valid,
  output logic [143:0]                   mo_data,
  output logic                           mo_last,
  input  logic                           mo_credit
);

  import l2p_pkg::BEAT_FETCH;
  import l2p_pkg::BEAT_WB_ADDR;
  import l2p_pkg::BEAT_WB_DATA;
  import l2p_pkg::BEAT_WRITE_THROUGH;
  import l2p_pkg::MO_CREDITS;
  import l2p_slice_pkg::*;

  // Eight fetches, one flush write-back and three write-throughs
  localparam int DEPTH = 12;

  // ==========================================================================
  // Descriptor queue
  // ==========================================================================

  descriptor_t [DEPTH-1:0] queue;
  logic [3:0]              read_pointer;
  logic [3:0]              write_pointer;
  logic                    push;
  descriptor_t             push_descriptor;
  descriptor_t             head;

  assign refetch_queued  = refetch_valid && !enqueue;
  assign push            = enqueue || refetch_queued;
  assign push_descriptor = enqueue ? enqueue_descriptor
                                   : '{kind:    DESC_FETCH,
                                       with_wb: 1'b0,
                                       slot:    refetch_slot,
                                       dest:    '0,
                                       payload: '0};

  always_comb begin
    head = queue[0];
    for (int i = 1; i < DEPTH; i++) begin
      if (read_pointer == 4'(i)) begin
        head = queue[i];
      end
    end
  end

  function automatic logic [3:0] advance(input logic [3:0] pointer);
    return pointer == 4'(DEPTH - 1) ? 4'd0 : pointer + 4'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer        <= '0;
      write_pointer       <= '0;
      queue_count         <= '0;
      write_through_count <= '0;
    end else begin
      if (push) begin
        write_pointer <= advance(write_pointer);
      end
      if (dequeue) begin
        read_pointer <= advance(read_pointer);
      end
      queue_count         <= queue_count + 4'(push) - 4'(dequeue);
      write_through_count <= write_through_count
                           + 4'(push && push_descriptor.kind == DESC_WRITE_THROUGH)
                           - 4'(dequeue && head.kind == DESC_WRITE_THROUGH);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue[write_pointer] <= push_descriptor;
    end
  end

  // ==========================================================================
  // Beat sequence
  // ==========================================================================

  // Phase 0 is the address beat, 1 to 4 the data rows, 5 the fetch
  logic [3:0] credits;
  logic [2:0] phase;
  logic       has_head;
  logic       in_group;
  logic       send;
  logic       send_fetch;
  logic       send_through;
  logic       send_group;
  logic       settled;

  // The segment number of a fetch or write-back address beat is registered
  // from the head, so such a beat waits a cycle after the head changes.
  assign has_head     = queue_count != 4'd0;
  assign in_group     = phase != 3'd0 && phase != 3'd5;
  assign send_fetch   = has_head && head.kind == DESC_FETCH && (!head.with_wb || phase == 3'd5)
                      && credits != 4'd0 && settled;
  assign send_through = has_head && head.kind == DESC_WRITE_THROUGH && credits != 4'd0;
  assign send_group   = has_head && head.with_wb && (in_group
                      || (phase == 3'd0 && write_back_ready && credits >= 4'd5 && settled));
  assign send         = send_fetch || send_through || send_group;

  assign write_back_sent = send_group && phase == 3'd4;
  assign dequeue         = send_fetch || send_through || (write_back_sent && head.kind == DESC_FLUSH_WB);
  assign fetch_sent      = send_fetch;
  assign fetch_sent_slot = head.slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase   <= '0;
      credits <= 4'(MO_CREDITS);
      settled <= 1'b0;
    end else begin
      settled <= has_head && !dequeue && !write_back_sent;
      if (send_group) begin
        phase <= phase + 3'd1;
      end else if (send_fetch) begin
        phase <= 3'd0;
      end
      if (write_back_sent && head.kind == DESC_FLUSH_WB) begin
        phase <= 3'd0;
      end
      credits <= credits + 4'(mo_credit) - 4'(send);
    end
  end

  // ==========================================================================
  // Beat contents
  // ==========================================================================

  logic         fetch_segment;
  logic [5:0]   segment_set;
  logic [27:0]  segment_tag;
  logic [35:0]  next_segment;
  logic [35:0]  segment;
  logic [143:0] beat;

  assign fetch_segment = head.kind == DESC_FETCH && (!head.with_wb || phase == 3'd5);
  assign segment_set   = fetch_segment ? slot_set[head.slot] : write_back_set;
  assign segment_tag   = fetch_segment ? slot_tag[head.slot] : write_back_tag;

  l2p_unhash u_unhash (
    .hash    ({slice_id, segment_set, segment_tag}),
    .segment (next_segment)
  );

  always_ff @(posedge clk) begin
    segment <= next_segment;
  end

  always_comb begin
    beat = '0;
    if (send_group && phase == 3'd0) begin
      beat[143:140] = BEAT_WB_ADDR;
      beat[139:136] = write_back_owner;
      beat[35:0]    = segment;
    end else if (send_group) begin
      beat[143:140] = BEAT_WB_DATA;
      beat[139:136] = write_back_owner;
      beat[129:128] = 2'(phase - 3'd1);
      beat[127:0]   = write_back_rows[2'(phase - 3'd1)];
    end else if (send_fetch) begin
      beat[143:140] = BEAT_FETCH;
      beat[139:136] = slot_owner[head.slot];
      beat[135:134] = slice_id;
      beat[133:131] = head.slot;
      beat[130]     = ~slot_seq[head.slot];
      beat[35:0]    = segment;
    end else begin
      beat[143:140] = BEAT_WRITE_THROUGH;
      beat[139:136] = head.dest;
      beat[65:0]    = head.payload;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      mo_valid <= 1'b0;
      mo_last  <= 1'b0;
    end else begin
      mo_valid <= send;
      mo_last  <= send_fetch || send_through || write_back_sent;
    end
  end

  always_ff @(posedge clk) begin
    mo_data <= beat;
  end

endmodule
