module bse_booth_smooth #(
  parameter int WIDTH = 17,
  parameter int SUM_BITS = WIDTH + 7
) (
  input  logic [WIDTH-1:0]    base,
  input  logic [WIDTH-1:0]    difference,
  input  logic [4:0]          weight_negative,
  input  logic [4:0]          weight_one,
  input  logic [4:0]          weight_two,
  output logic [SUM_BITS-1:0] sum,
  output logic [SUM_BITS-1:0] carry
);

  localparam int DIGITS = 5;

  // Rows carry their sign as an inverted top bit. The constant takes back
  // 2^(WIDTH+2i) for every row and adds the rounding half at bit 7, so it
  // shares an operand with the negation bits at 2i.
  function automatic logic [SUM_BITS-1:0] row_constant();
    logic [SUM_BITS-1:0] constant;
    constant = SUM_BITS'(128);
    for (int i = 0; i < DIGITS; i++) begin
      constant = constant - (SUM_BITS'(1) << (WIDTH + 2 * i));
    end
    return constant;
  endfunction

  localparam logic [SUM_BITS-1:0] ROW_CONSTANT = row_constant();

  logic [WIDTH:0]                 single;
  logic [WIDTH:0]                 double;
  logic [SUM_BITS-1:0]            negations;
  logic [(DIGITS+2)*SUM_BITS-1:0] operands;

  assign single = {difference[WIDTH-1], difference};
  assign double = {difference, 1'b0};

  // radix-4 partial products of the weight digits
  for (genvar i = 0; i < DIGITS; i++) begin : gen_row
    logic [WIDTH:0] selected;
    logic [WIDTH:0] signed_row;

    assign selected = ({(WIDTH+1){weight_one[i]}} & single) | ({(WIDTH+1){weight_two[i]}} & double);
    assign signed_row = selected ^ {(WIDTH+1){weight_negative[i]}};
    assign operands[SUM_BITS*i+:SUM_BITS] = SUM_BITS'({~signed_row[WIDTH], signed_row[WIDTH-1:0]}) << (2 * i);
  end

  always_comb begin
    negations = '0;
    for (int i = 0; i < DIGITS; i++) begin
      negations[2*i] = weight_negative[i];
    end
  end

  // base * 256 + weight * difference + 128
  assign operands[SUM_BITS*DIGITS+:SUM_BITS] = SUM_BITS'($signed({base, 8'd0}));
  assign operands[SUM_BITS*(DIGITS+1)+:SUM_BITS] = ROW_CONSTANT | negations;

  bse_carry_save #(
    .WIDTH (SUM_BITS),
    .COUNT (DIGITS + 2)
  ) u_tree (
    .operands (operands),
    .sum      (sum),
    .carry    (carry)
  );

endmodule
