// ============================================================================
// fakeram7_128x64.v : behavioural model of the 128x64 SRAM macro
// ============================================================================

// A read returns the row as it was before a write in the same cycle. The
// output changes only in a cycle with ce_in high, so logic must take it in
// the cycle after the access.

module fakeram7_128x64 (
  output reg  [63:0] rd_out,
  input  wire [6:0]   addr_in,
  input  wire         we_in,
  input  wire [63:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [63:0] mem [0:127];

  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end
  end

endmodule
