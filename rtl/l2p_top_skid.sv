// ============================================================================
// l2p_top_skid.sv : input buffer behind a registered ready
// ============================================================================

module l2p_top_skid #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             accept,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  input  logic             pop,
  output logic             head_valid,
  output logic             second_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic               push;
  logic [COUNT_W-1:0] count;
  logic [COUNT_W-1:0] count_next;
  logic [WIDTH-1:0]   entry [DEPTH];

  assign push       = in_valid && in_ready;
  assign count_next = count + COUNT_W'(push) - COUNT_W'(pop);
  assign head_valid   = (count != '0);
  assign second_valid = (count > COUNT_W'(1));
  assign head_data  = entry[0];

  // Occupancy and ready
  always_ff @(posedge clk) begin
    if (reset) begin
      count    <= '0;
      in_ready <= 1'b0;
    end else begin
      count    <= count_next;
      in_ready <= accept && (count_next < COUNT_W'(DEPTH));
    end
  end

  // Entries, head in entry 0
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             load;
    logic             gated_clk;
    logic [WIDTH-1:0] fill;
    logic [WIDTH-1:0] stored;

    assign load = pop || (push && (count == COUNT_W'(i)));

    if (i == DEPTH - 1) begin : g_last
      assign fill = in_data;
    end else begin : g_inner
      // The select reads only the count register, so the valid input
      // reaches the clock gate enables and not the data multiplexers.
      assign fill = (count > COUNT_W'(i + 1)) ? entry[i + 1] : in_data;
    end

    l2p_clock_gate u_gate (
      .clk     (clk),
      .enable  (load),
      .scan_en (scan_en),
      .gclk    (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= fill;
    end

    assign entry[i] = stored;
  end

endmodule
