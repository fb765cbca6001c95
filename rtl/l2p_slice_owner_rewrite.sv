// ============================================================================
// l2p_slice_owner_rewrite.sv : owner rewrite request and completion
// ============================================================================

module l2p_slice_owner_rewrite (
  input  logic        clk,
  input  logic        reset,

  // Rewrite port
  input  logic        adv_valid,
  input  logic [13:0] adv_data,
  output logic        adv_done,

  // Read slot request
  output logic        rewrite_valid,
  output logic [5:0]  rewrite_set,
  output logic [3:0]  rewrite_owner,
  output logic [3:0]  rewrite_bucket,
  input  logic        rewrite_take,
  input  logic        rewrite_resolved,

  // Write-back engine and map-out queue
  input  logic        write_back_active,
  input  logic [5:0]  write_back_set,
  input  logic [3:0]  write_back_bucket,
  input  logic [3:0]  queue_count,
  input  logic        dequeue
);

  logic       pending;
  logic       waiting;
  logic       draining;
  logic [3:0] drain_count;
  logic       write_back_blocks;

  // A write-back of the bucket in progress leaves under its old owner first
  assign write_back_blocks = write_back_active && write_back_set == rewrite_set
                           && write_back_bucket == rewrite_bucket;
  assign rewrite_valid     = pending && !waiting && !write_back_blocks;

  // Request
  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
      waiting <= 1'b0;
    end else if (adv_valid) begin
      pending <= 1'b1;
      waiting <= 1'b0;
    end else if (rewrite_take) begin
      waiting <= 1'b1;
    end else if (rewrite_resolved) begin
      pending <= 1'b0;
      waiting <= 1'b0;
    end
  end

  // Beats queued before the rewrite leave before it is reported done
  logic drained;

  assign drained = drain_count == 4'd0 || (drain_count == 4'd1 && dequeue);

  always_ff @(posedge clk) begin
    if (reset) begin
      draining    <= 1'b0;
      drain_count <= '0;
      adv_done    <= 1'b0;
    end else begin
      adv_done <= draining && drained;
      if (rewrite_resolved) begin
        draining    <= 1'b1;
        drain_count <= queue_count - 4'(dequeue);
      end else if (draining) begin
        draining    <= !drained;
        drain_count <= drain_count - 4'(dequeue && drain_count != 4'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (adv_valid) begin
      rewrite_owner  <= adv_data[13:10];
      rewrite_bucket <= adv_data[9:6];
      rewrite_set    <= adv_data[5:0];
    end
  end

endmodule
