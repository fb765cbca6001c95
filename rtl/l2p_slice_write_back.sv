// ============================================================================
// l2p_slice_write_back.sv : write-back row buffer and flush scan
// ============================================================================

module l2p_slice_write_back #(
  parameter int WAYS = 8
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // Claim from the resolve stage
  input  logic                  claim,
  input  logic                  claim_flush,
  input  logic [5:0]            claim_set,
  input  logic [2:0]            claim_way,
  input  logic [27:0]           claim_tag,
  input  logic [3:0]            claim_owner,
  output logic                  idle,

  // Row reads
  output logic                  read_valid,
  output logic [5:0]            read_set,
  output logic [2:0]            read_way,
  output logic [1:0]            read_row,
  input  logic                  read_take,
  input  logic                  store,
  input  logic [1:0]            store_row,
  input  logic [127:0]          store_data,

  // Map-out view
  output logic                  ready,
  output logic [27:0]           victim_tag,
  output logic [3:0]            victim_owner,
  output logic [3:0][127:0]     rows,
  input  logic                  sent,

  // Flush scan
  input  logic                  flush_start,
  output logic                  flush_busy,
  output logic [5:0]            scan_set,
  input  logic [WAYS-1:0]       scan_dirty,
  output logic                  flush_valid,
  output logic [2:0]            flush_way,
  input  logic                  flush_take,
  input  logic                  flush_resolved,
  input  logic                  flush_advance
);

  // ==========================================================================
  // Write-back engine
  // ==========================================================================

  logic       active;
  logic       for_flush;
  logic [2:0] issued_rows;
  logic [3:0] stored_rows;

  assign idle       = !active;
  assign read_valid = active && !issued_rows[2];
  assign read_row   = issued_rows[1:0];
  assign ready      = active && &stored_rows;

  always_ff @(posedge clk) begin
    if (reset) begin
      active      <= 1'b0;
      for_flush   <= 1'b0;
      issued_rows <= '0;
      stored_rows <= '0;
    end else begin
      if (claim) begin
        active      <= 1'b1;
        for_flush   <= claim_flush;
        issued_rows <= '0;
        stored_rows <= '0;
      end else begin
        if (sent) begin
          active <= 1'b0;
        end
        if (read_take) begin
          issued_rows <= issued_rows + 3'd1;
        end
        if (store) begin
          stored_rows[store_row] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (claim) begin
      read_set     <= claim_set;
      read_way     <= claim_way;
      victim_tag   <= claim_tag;
      victim_owner <= claim_owner;
    end
  end

  // Row buffer
  for (genvar r = 0; r < 4; r++) begin : g_row
    logic row_clock;

    logic [127:0] stored;

    l2p_clock_gate u_row_gate (
      .clk     (clk),
      .enable  (store && store_row == 2'(r)),
      .scan_en (scan_en),
      .gclk    (row_clock)
    );

    always_ff @(posedge row_clock) begin
      stored <= store_data;
    end

    assign rows[r] = stored;
  end

  // ==========================================================================
  // Flush scan
  // ==========================================================================

  logic            scanning;
  logic            probing;
  logic [3:0]      scan_way;
  logic [2:0]      probe_way;
  logic [WAYS-1:0] remaining;
  logic [2:0]      first_way;
  logic            last_set;
  logic            candidate;
  logic            candidate_fresh;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      remaining[w] = scan_dirty[w] && 4'(w) >= scan_way;
    end
    first_way = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (remaining[w]) begin
        first_way = 3'(w);
      end
    end
  end

  // The candidate is registered to keep the set decode away from the SRAM
  // address, and counts only while the scan has not moved since.
  always_ff @(posedge clk) begin
    if (reset) begin
      candidate       <= 1'b0;
      candidate_fresh <= 1'b0;
    end else begin
      candidate       <= remaining != '0;
      candidate_fresh <= !flush_start && !flush_take && !flush_resolved
                      && !(scanning && !probing && remaining == '0);
    end
  end

  always_ff @(posedge clk) begin
    flush_way <= first_way;
  end

  assign last_set    = scan_set == 6'd63;
  assign flush_valid = scanning && !probing && candidate && candidate_fresh;
  assign flush_busy  = scanning || (active && for_flush);

  // A restart covers every dirty segment, so a pulse during a flush rescans
  always_ff @(posedge clk) begin
    if (reset) begin
      scanning <= 1'b0;
      probing  <= 1'b0;
      scan_set <= '0;
      scan_way <= '0;
    end else if (flush_start) begin
      scanning <= 1'b1;
      probing  <= 1'b0;
      scan_set <= '0;
      scan_way <= '0;
    end else if (scanning) begin
      if (flush_take) begin
        probing <= 1'b1;
      end else if (probing) begin
        if (flush_resolved) begin
          probing <= 1'b0;
          if (flush_advance) begin
            scan_way <= 4'(probe_way) + 4'd1;
          end
        end
      end else if (remaining == '0) begin
        scan_way <= '0;
        scan_set <= scan_set + 6'd1;
        if (last_set) begin
          scanning <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flush_take) begin
      probe_way <= flush_way;
    end
  end

endmodule
