// ============================================================================
// l2p_top_output_buffer.sv : two-entry port buffer off the ready path
// ============================================================================

module l2p_top_output_buffer #(
  parameter int WIDTH = 97
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  // Source side
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             space,

  // Port side
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             port_load;
  logic             spare_load;
  logic             port_clk;
  logic             spare_clk;

  // A push is offered only while the spare entry is empty, so the source
  // decides from registered state and never sees the port ready. The ready
  // reaches just the two valid flops and the port entry's clock gate.
  assign space = !spare_valid;

  // Occupancy
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      out_valid   <= push || spare_valid || (out_valid && !out_ready);
      spare_valid <= (spare_valid || (push && out_valid)) && !out_ready;
    end
  end

  // Port entry
  assign port_load = (push && !out_valid) || (out_ready && (spare_valid || push));

  l2p_clock_gate u_port_gate (
    .clk     (clk),
    .enable  (port_load),
    .scan_en (scan_en),
    .gclk    (port_clk)
  );

  always_ff @(posedge port_clk) begin
    out_data <= spare_valid ? spare_data : push_data;
  end

  // Spare entry
  // It also loads when the push goes straight to the port entry, because
  // its valid stays low then and the select above stays free of the ready.
  assign spare_load = push && out_valid;

  l2p_clock_gate u_spare_gate (
    .clk     (clk),
    .enable  (spare_load),
    .scan_en (scan_en),
    .gclk    (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= push_data;
  end

endmodule
