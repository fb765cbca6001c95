// ============================================================================
// scan_shift_slice_tb.sv : scan shift through the slice netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_slice_tb;

  logic       clk;
  logic       scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  scan_shift_check #(.CHAINS(8)) u_check (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  l2p_slice dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
