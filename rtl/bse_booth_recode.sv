module bse_booth_recode (
  input  logic [2:0] bits,
  output logic       negative,
  output logic       one,
  output logic       two
);

  // radix-4 recoding as in "A Low-energy Hybrid Radix-4/-8 Multiplier for
  // Portable Multimedia Applications", section II
  assign negative = bits[2];
  assign one = bits[1] ^ bits[0];
  assign two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);

endmodule
