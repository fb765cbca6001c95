// ============================================================================
// l2p_slice_request_out.sv : request queue, credits and output register
// ============================================================================

module l2p_slice_request_out (
  input  logic                    clk,
  input  logic                    reset,

  // Request stage register
  input  logic                    request_valid,
  input  l2p_slice_pkg::request_t request,
  input  logic                    request_phase,
  output logic [2:0]              queue_count,

  // Request port
  output logic                    rq_valid,
  output logic [95:0]             rq_data,
  output logic                    rq_phase,
  input  logic                    rq_credit
);

  import l2p_pkg::RQ_CREDITS;
  import l2p_slice_pkg::*;

  localparam int DEPTH = 4;

  request_t [DEPTH-1:0] queue;
  logic [DEPTH-1:0]     queue_phase;
  logic [1:0]           read_pointer;
  logic [1:0]           write_pointer;
  logic [2:0]           credits;
  logic                 send_head;
  logic                 send_direct;
  logic                 push;

  // Queued requests leave first, so order is kept
  assign send_head   = queue_count != 3'd0 && credits != 3'd0;
  assign send_direct = queue_count == 3'd0 && credits != 3'd0 && request_valid;
  assign push        = request_valid && !send_direct;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      queue_count   <= '0;
      credits       <= 3'(RQ_CREDITS);
      rq_valid      <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (send_head) begin
        read_pointer <= read_pointer + 2'd1;
      end
      queue_count <= queue_count + 3'(push) - 3'(send_head);
      credits     <= credits + 3'(rq_credit) - 3'(send_head || send_direct);
      rq_valid    <= send_head || send_direct;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue[write_pointer]       <= request;
      queue_phase[write_pointer] <= request_phase;
    end
    if (send_head) begin
      rq_data  <= queue[read_pointer];
      rq_phase <= queue_phase[read_pointer];
    end else begin
      rq_data  <= request;
      rq_phase <= request_phase;
    end
  end

endmodule
