module bse_power_decode (
  input  logic [15:0] code,
  output logic [32:0] value
);

  logic [4:0]  exponent;
  logic [10:0] fraction;

  assign exponent = code[15:11];
  assign fraction = code[10:0];

  // codes written from 33-bit powers have exponents up to 22
  assign value = (exponent == 5'd0) ? 33'(fraction) : 33'({1'b1, fraction}) << (exponent - 5'd1);

endmodule
