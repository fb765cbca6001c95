// ============================================================================
// l2p_top_port.sv : register port handshake in the reg_clk domain
// ============================================================================

module l2p_top_port (
  input  logic        reg_clk,
  input  logic        port_reset,

  // Register port pins
  input  logic        reg_req,
  input  logic        reg_wr,
  input  logic [15:0] reg_addr,
  // No register field lies above bit 12
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Crossing to the core
  output logic        port_request,
  output logic        port_write,
  output logic [15:0] port_address,
  output logic [12:0] port_wdata,
  input  logic        core_ack,
  input  logic        core_idle,
  input  logic        core_up,
  input  logic [31:0] core_rdata
);

  // Cycles of low request before the core's idle level can be trusted
  localparam logic [1:0] QUIET_CYCLES = 2'd2;

  logic       request_seen;
  logic       armed;
  logic       start;
  logic [1:0] quiet;
  logic       ack_sync;
  logic       ack_held;
  logic       idle_sync;
  logic       up_sync;

  // Core levels
  l2p_sync u_ack_sync (
    .clk      (reg_clk),
    .async_in (core_ack),
    .sync_out (ack_sync)
  );

  l2p_sync u_idle_sync (
    .clk      (reg_clk),
    .async_in (core_idle),
    .sync_out (idle_sync)
  );

  l2p_sync u_up_sync (
    .clk      (reg_clk),
    .async_in (core_up),
    .sync_out (up_sync)
  );

  // Request input register
  // It samples through a port reset, so a request held across the reset
  // is recognised and is not taken again.
  always_ff @(posedge reg_clk) begin
    request_seen <= reg_req;
  end

  // A new request starts only after the core has finished the last one
  assign start = request_seen
              && armed
              && !port_request
              && !reg_ack
              && !ack_sync
              && idle_sync
              && (quiet == QUIET_CYCLES);

  always_ff @(posedge reg_clk) begin
    if (port_reset) begin
      armed        <= !request_seen;
      port_request <= 1'b0;
      quiet        <= '0;
      ack_held     <= 1'b0;
      reg_ack      <= 1'b0;
      reg_rdata    <= '0;
    end else begin
      ack_held <= ack_sync;

      if (start) begin
        armed <= 1'b0;
      end else if (!request_seen) begin
        armed <= 1'b1;
      end

      if (start) begin
        port_request <= 1'b1;
      end else if (!request_seen) begin
        port_request <= 1'b0;
      end

      if (port_request) begin
        quiet <= '0;
      end else if (quiet != QUIET_CYCLES) begin
        quiet <= quiet + 1'b1;
      end

      // The acknowledge must be seen twice while the core is out of reset,
      // so one raised just before a core reset does not leak into it.
      if (!reg_ack && port_request && ack_sync && ack_held && up_sync) begin
        reg_ack   <= 1'b1;
        reg_rdata <= core_rdata;
      end else if (reg_ack && !port_request && !ack_sync) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // Qualified command, stable while the request is high
  always_ff @(posedge reg_clk) begin
    if (start) begin
      port_write   <= reg_wr;
      port_address <= reg_addr;
      port_wdata   <= reg_wdata[12:0];
    end
  end

endmodule
