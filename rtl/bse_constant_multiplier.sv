module bse_constant_multiplier #(
  parameter int WIDTH = 13,
  parameter logic signed [13:0] CONSTANT = 14'sd0,
  parameter int OFFSET = 0
) (
  input  logic [WIDTH-1:0]  multiplicand,
  output logic [WIDTH+12:0] product
);

  // The constant is recoded at radix 4 as in "A Low-energy Hybrid Radix-4/-8
  // Multiplier for Portable Multimedia Applications" (section II), which gives
  // seven digits for 14 bits. The product width holds for constants within
  // +-8191 and an offset that keeps the result in range.
  localparam int DIGITS = 7;
  localparam int PRODUCT_WIDTH = WIDTH + 13;

  function automatic int booth_digit(int position);
    logic [14:0] bits;
    bits = {CONSTANT, 1'b0};
    return int'(bits[2*position]) + int'(bits[2*position+1]) - 2 * int'(bits[2*position+2]);
  endfunction

  // Each row carries its sign as an inverted top bit, so the constant takes
  // back 2^(WIDTH+2i) per row, adds the +1 of every negated row and the offset.
  function automatic logic [PRODUCT_WIDTH-1:0] row_constant();
    logic [PRODUCT_WIDTH-1:0] value;
    value = PRODUCT_WIDTH'(OFFSET);
    for (int i = 0; i < DIGITS; i++) begin
      if (booth_digit(i) != 0) begin
        value = value - (PRODUCT_WIDTH'(1) << (WIDTH + 2 * i));
      end
      if (booth_digit(i) < 0) begin
        value = value + (PRODUCT_WIDTH'(1) << (2 * i));
      end
    end
    return value;
  endfunction

  localparam logic [PRODUCT_WIDTH-1:0] ROW_CONSTANT = row_constant();

  logic [PRODUCT_WIDTH-1:0] rows [DIGITS];

  // partial products
  for (genvar i = 0; i < DIGITS; i++) begin : gen_row
    localparam int DIGIT = booth_digit(i);

    if (DIGIT == 0) begin : gen_zero
      assign rows[i] = '0;
    end else begin : gen_term
      logic [WIDTH:0] selected;
      logic [WIDTH:0] signed_row;

      if (DIGIT == 2 || DIGIT == -2) begin : gen_double
        assign selected = {multiplicand, 1'b0};
      end else begin : gen_single
        assign selected = {multiplicand[WIDTH-1], multiplicand};
      end

      if (DIGIT < 0) begin : gen_negative
        assign signed_row = ~selected;
      end else begin : gen_positive
        assign signed_row = selected;
      end

      assign rows[i] = PRODUCT_WIDTH'({~signed_row[WIDTH], signed_row[WIDTH-1:0]}) << (2 * i);
    end
  end

  // adder tree
  assign product = ((rows[0] + rows[1]) + (rows[2] + rows[3]))
                 + ((rows[4] + rows[5]) + (rows[6] + ROW_CONSTANT));

endmodule
