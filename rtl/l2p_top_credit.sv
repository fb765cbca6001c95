// ============================================================================
// l2p_top_credit.sv : credit counter for one slice queue
// ============================================================================

module l2p_top_credit #(
  parameter int DEPTH = 8
) (
  input  logic clk,
  input  logic reset,
  input  logic give,
  input  logic take,
  output logic available
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic               give_seen;
  logic               take_seen;
  logic [COUNT_W-1:0] count;

  // The count takes both changes a cycle late to keep its adder off the
  // spending decision. A credit returning this cycle may be spent at once.
  assign available = (count > COUNT_W'(take_seen)) || give_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      give_seen <= 1'b0;
      take_seen <= 1'b0;
      count     <= COUNT_W'(DEPTH);
    end else begin
      give_seen <= give;
      take_seen <= take;
      count     <= count + COUNT_W'(give_seen) - COUNT_W'(take_seen);
    end
  end

endmodule
