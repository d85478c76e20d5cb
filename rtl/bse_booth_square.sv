module bse_booth_square #(
  parameter int SUM_BITS = 34
) (
  input  logic [15:0]         value,
  input  logic [7:0]          one,
  input  logic [7:0]          two,
  output logic [SUM_BITS-1:0] sum,
  output logic [SUM_BITS-1:0] carry
);

  localparam int DIGITS = 8;

  // Each row carries its sign as an inverted top bit, and one constant takes
  // back 2^(16+2i) for every row. The constant has no bit below 16, so it
  // shares an operand with the negation bits at 2i.
  function automatic logic [SUM_BITS-1:0] row_constant();
    logic [SUM_BITS-1:0] constant;
    constant = '0;
    for (int i = 0; i < DIGITS; i++) begin
      constant = constant - (SUM_BITS'(1) << (16 + 2 * i));
    end
    return constant;
  endfunction

  localparam logic [SUM_BITS-1:0] ROW_CONSTANT = row_constant();

  logic [16:0]                    single;
  logic [16:0]                    double;
  logic [DIGITS-1:0]              negative;
  logic [SUM_BITS-1:0]            negations;
  logic [(DIGITS+1)*SUM_BITS-1:0] operands;

  assign single = {value[15], value};
  assign double = {value, 1'b0};

  // radix-4 partial products of the value by its own digits, whose sign is
  // bit 2i+1 of the value
  for (genvar i = 0; i < DIGITS; i++) begin : gen_row
    logic [16:0] selected;
    logic [16:0] signed_row;

    assign negative[i] = value[2*i+1];

    assign selected = ({17{one[i]}} & single) | ({17{two[i]}} & double);
    assign signed_row = selected ^ {17{negative[i]}};
    assign operands[SUM_BITS*i+:SUM_BITS] = SUM_BITS'({~signed_row[16], signed_row[15:0]}) << (2 * i);
  end

  always_comb begin
    negations = '0;
    for (int i = 0; i < DIGITS; i++) begin
      negations[2*i] = negative[i];
    end
  end

  assign operands[SUM_BITS*DIGITS+:SUM_BITS] = ROW_CONSTANT | negations;

  bse_carry_save #(
    .WIDTH (SUM_BITS),
    .COUNT (DIGITS + 1)
  ) u_tree (
    .operands (operands),
    .sum      (sum),
    .carry    (carry)
  );

endmodule
