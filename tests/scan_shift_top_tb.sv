// ============================================================================
// scan_shift_top_tb.sv : scan shift through the top netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_top_tb;

  logic       clk;
  logic       scan_en;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  scan_shift_check #(.CHAINS(9)) u_check (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Both shift clocks run at 10 ns, so one source serves both.
  l2p_top dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .reg_clk   (clk),
    .reg_rst_n (1'b1),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

endmodule
