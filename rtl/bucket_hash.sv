// =============================================================================
// bucket_hash.sv    Zone key modulo x^9 + x^4 + 1
// =============================================================================

module bucket_hash (
  input  logic [13:0] key,
  output logic [8:0]  bucket,
  output logic [4:0]  tag
);

  // The x^4 term of the divisor never reaches bit 9, so the quotient is the
  // top five key bits and each of them folds back into two remainder bits.
  assign tag = key[13:9];

  // Remainder
  assign bucket[8] = key[8] ^ key[13];
  assign bucket[7] = key[7] ^ key[12];
  assign bucket[6] = key[6] ^ key[11];
  assign bucket[5] = key[5] ^ key[10];
  assign bucket[4] = key[4] ^ key[9] ^ key[13];
  assign bucket[3] = key[3] ^ key[12];
  assign bucket[2] = key[2] ^ key[11];
  assign bucket[1] = key[1] ^ key[10];
  assign bucket[0] = key[0] ^ key[9];

endmodule
