// ============================================================================
// l2p_secded_encode.sv : SEC-DED encoder for one map entry
// ============================================================================

module l2p_secded_encode (
  input  logic [25:0] ppa,
  output logic [31:0] codeword
);

  // Hamming position of each data bit, skipping powers of two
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

  logic [4:0] check;

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      check[i] = ^(ppa & check_mask(3'(i)));
    end
  end

  assign codeword[25:0]  = ppa;
  assign codeword[30:26] = check;
  assign codeword[31]    = ^{check, ppa};

endmodule
