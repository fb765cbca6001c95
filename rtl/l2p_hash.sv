// ============================================================================
// l2p_hash.sv : segment number to slice, set and tag hash
// ============================================================================

module l2p_hash (
  input  logic [35:0] segment,
  output logic [35:0] hash
);

  logic [35:0] step1;
  logic [35:0] step2;

  assign step1 = segment ^ (segment << 28);
  assign step2 = step1 ^ (step1 >> 11);
  assign hash  = step2 ^ (step2 << 6);

endmodule
