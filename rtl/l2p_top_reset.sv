// ============================================================================
// l2p_top_reset.sv : reset synchronizers for the core and register port
// ============================================================================

module l2p_top_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       reg_clk,
  input  logic       reg_rst_n,
  output logic       core_reset,
  output logic       port_reset,
  output logic [3:0] slice_rst_n
);

  logic core_rst_n_sync;
  logic port_rst_n_sync;

  // Core domain
  l2p_sync u_core_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (core_rst_n_sync)
  );

  assign core_reset = !core_rst_n_sync;

  // One register beside each slice
  always_ff @(posedge clk) begin
    slice_rst_n <= {4{core_rst_n_sync}};
  end

  // Register port domain
  l2p_sync u_port_sync (
    .clk      (reg_clk),
    .async_in (reg_rst_n),
    .sync_out (port_rst_n_sync)
  );

  assign port_reset = !port_rst_n_sync;

endmodule
