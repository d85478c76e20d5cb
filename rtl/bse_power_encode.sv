module bse_power_encode (
  input  logic [32:0] value,
  output logic [15:0] code
);

  logic [5:0]  leading;
  logic [4:0]  shift;
  logic [10:0] fraction;

  // leading one at 11 or above, else 10
  always_comb begin
    leading = 6'd10;
    for (int n = 11; n <= 32; n++) begin
      if (value[n]) begin
        leading = 6'(n);
      end
    end
  end

  assign shift = (leading == 6'd10) ? 5'd0 : 5'(leading - 6'd11);
  assign fraction = 11'(value >> shift);
  assign code = {5'(leading - 6'd10), fraction};

endmodule
