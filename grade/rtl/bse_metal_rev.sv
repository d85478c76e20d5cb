module bse_metal_rev (
  output logic revision_bit
);

  // The tie-high drives nothing. A metal revision moves the bit's load from
  // the tie-low to it, in the lowest metal layers alone.
  TIELOx1_ASAP7_75t_R u_tie_low (
    .L (revision_bit)
  );

  TIEHIx1_ASAP7_75t_R u_tie_high (
    .H ()
  );

endmodule
