// ============================================================================
// l2p_secded_decode.sv : SEC-DED check and correction of one entry
// ============================================================================

module l2p_secded_decode (
  input  logic [31:0] codeword,
  output logic [25:0] ppa,
  output logic [1:0]  status
);

  import l2p_pkg::STATUS_CLEAN;
  import l2p_pkg::STATUS_CORRECTED;
  import l2p_pkg::STATUS_FAILED;

  function automatic logic [25:0] check_mask(input logic [2:0] check);
    logic [25:0] mask;
    int          index;
    index = 0;
    mask  = '0;
    for (int position = 3; position < 32; position++) begin
      if ((position & (position - 1)) != 0) begin
        mask[index] = position[{2'b00, check}];
        index++;
      end
    end
    return mask;
  endfunction

  function automatic logic [4:0] data_position(input int bit_index);
    logic [4:0] found;
    int         index;
    index = 0;
    found = '0;
    for (int position = 3; position < 32; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (index == bit_index) begin
          found = position[4:0];
        end
        index++;
      end
    end
    return found;
  endfunction

  logic [25:0] data;
  logic [4:0]  syndrome;
  logic        parity_odd;
  logic [25:0] flip;

  assign data       = codeword[25:0];
  assign parity_odd = ^codeword;

  // Syndrome
  always_comb begin
    for (int i = 0; i < 5; i++) begin
      syndrome[i] = ^(data & check_mask(3'(i))) ^ codeword[26 + i];
    end
  end

  // Data bit named by the syndrome
  always_comb begin
    for (int j = 0; j < 26; j++) begin
      flip[j] = (syndrome == data_position(j));
    end
  end

  // Outcome
  always_comb begin
    if (parity_odd) begin
      ppa    = data ^ flip;
      status = STATUS_CORRECTED;
    end else if (syndrome != 5'd0) begin
      ppa    = data;
      status = STATUS_FAILED;
    end else begin
      ppa    = data;
      status = STATUS_CLEAN;
    end
  end

endmodule
