// ============================================================================
// l2p_unhash.sv : inverse of the segment hash
// ============================================================================

module l2p_unhash (
  input  logic [35:0] hash,
  output logic [35:0] segment
);

  logic [35:0] step2;
  logic [35:0] step1;

  assign step2   = hash ^ (hash << 6) ^ (hash << 12) ^ (hash << 18) ^ (hash << 24) ^ (hash << 30);
  assign step1   = step2 ^ (step2 >> 11) ^ (step2 >> 22) ^ (step2 >> 33);
  assign segment = step1 ^ (step1 << 28);

endmodule
