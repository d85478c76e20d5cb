module bse_fft_twiddle #(
  parameter int EXPONENT = 0
) (
  input  logic        core_clk,
  input  logic        scan_en,
  input  logic        product_load,
  input  logic        result_load,
  input  logic [12:0] y_real,
  input  logic [12:0] y_imag,
  output logic [13:0] z_real,
  output logic [13:0] z_imag
);

  // W16^e = C + jS, both scaled by 8192
  function automatic logic signed [13:0] twiddle_cos(int exponent);
    case (exponent)
      1:       return 14'sd7568;
      2:       return 14'sd5793;
      3:       return 14'sd3135;
      6:       return -14'sd5793;
      9:       return -14'sd7568;
      default: return 14'sd0;
    endcase
  endfunction

  function automatic logic signed [13:0] twiddle_sin(int exponent);
    case (exponent)
      1:       return -14'sd3135;
      2:       return -14'sd5793;
      3:       return -14'sd7568;
      6:       return -14'sd5793;
      9:       return 14'sd3135;
      default: return 14'sd0;
    endcase
  endfunction

  // radix-4 digit i of a 14-bit constant, as in "A Low-energy Hybrid
  // Radix-4/-8 Multiplier for Portable Multimedia Applications" (section II)
  function automatic int booth_digit(logic signed [13:0] constant, int position);
    logic [14:0] bits;
    bits = {constant, 1'b0};
    return int'(bits[2*position]) + int'(bits[2*position+1]) - 2 * int'(bits[2*position+2]);
  endfunction

  function automatic int digit_count(logic signed [13:0] constant);
    int count;
    count = 0;
    for (int i = 0; i < 7; i++) begin
      if (booth_digit(constant, i) != 0) begin
        count++;
      end
    end
    return count;
  endfunction

  // place of digit i among the nonzero digits
  function automatic int row_index(logic signed [13:0] constant, int position);
    int count;
    count = 0;
    for (int i = 0; i < position; i++) begin
      if (booth_digit(constant, i) != 0) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic logic [26:0] booth_row(logic [12:0] multiplicand, logic signed [13:0] constant, int position);
    logic [13:0] selected;
    int digit;
    digit = booth_digit(constant, position);
    if (digit == 2 || digit == -2) begin
      selected = {multiplicand, 1'b0};
    end else begin
      selected = {multiplicand[12], multiplicand};
    end
    if (digit < 0) begin
      selected = ~selected;
    end
    return 27'({~selected[13], selected[12:0]}) << (2 * position);
  endfunction

  function automatic logic [26:0] row_constant(logic signed [13:0] first, logic signed [13:0] second);
    logic [26:0] value;
    value = 27'(4096);
    for (int i = 0; i < 7; i++) begin
      if (booth_digit(first, i) != 0) begin
        value = value - (27'(1) << (13 + 2 * i));
      end
      if (booth_digit(first, i) < 0) begin
        value = value + (27'(1) << (2 * i));
      end
      if (booth_digit(second, i) != 0) begin
        value = value - (27'(1) << (13 + 2 * i));
      end
      if (booth_digit(second, i) < 0) begin
        value = value + (27'(1) << (2 * i));
      end
    end
    return value;
  endfunction

  logic product_clk;
  logic result_clk;

  bse_clock_gate u_product_gate (
    .clk         (core_clk),
    .enable      (product_load),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  bse_clock_gate u_result_gate (
    .clk         (core_clk),
    .enable      (result_load),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  if (EXPONENT == 0 || EXPONENT == 4) begin : gen_exact
    logic [12:0] held_real;
    logic [12:0] held_imag;

    always_ff @(posedge product_clk) begin
      held_real <= y_real;
      held_imag <= y_imag;
    end

    if (EXPONENT == 0) begin : gen_unity
      always_ff @(posedge result_clk) begin
        z_real <= {held_real[12], held_real};
        z_imag <= {held_imag[12], held_imag};
      end
    end else begin : gen_minus_j
      always_ff @(posedge result_clk) begin
        z_real <= {held_imag[12], held_imag};
        z_imag <= 14'd0 - {held_real[12], held_real};
      end
    end
  end else begin : gen_rotate
    localparam logic signed [13:0] COS = twiddle_cos(EXPONENT);
    localparam logic signed [13:0] SIN = twiddle_sin(EXPONENT);

    localparam int TOTAL_WIDTH = 27;
    localparam int LOW_WIDTH = 6;
    localparam int HIGH_WIDTH = TOTAL_WIDTH - LOW_WIDTH;
    localparam int REAL_ROWS = digit_count(COS) + digit_count(-SIN) + 1;
    localparam int IMAG_ROWS = digit_count(SIN) + digit_count(COS) + 1;

    logic [REAL_ROWS*TOTAL_WIDTH-1:0] real_rows;
    logic [IMAG_ROWS*TOTAL_WIDTH-1:0] imag_rows;
    logic [TOTAL_WIDTH-1:0] real_sum;
    logic [TOTAL_WIDTH-1:0] real_carry;
    logic [TOTAL_WIDTH-1:0] imag_sum;
    logic [TOTAL_WIDTH-1:0] imag_carry;
    logic [LOW_WIDTH:0]     real_low;
    logic [LOW_WIDTH:0]     imag_low;
    logic [HIGH_WIDTH-1:0]  real_sum_q;
    logic [HIGH_WIDTH-1:0]  real_carry_q;
    logic                   real_low_q;
    logic [HIGH_WIDTH-1:0]  imag_sum_q;
    logic [HIGH_WIDTH-1:0]  imag_carry_q;
    logic                   imag_low_q;
    logic [13:0]            rounded_real;
    logic [13:0]            rounded_imag;

    // radix-4 rows of Yr*C - Yi*S + 2^12 and of Yr*S + Yi*C + 2^12
    // Both products of a part go into one carry-save sum. Each row carries
    // its sign as an inverted top bit, and the last row is the constant that
    // takes those back, adds the +1 of every negated row and the rounding half.
    for (genvar i = 0; i < 7; i++) begin : gen_digit
      if (booth_digit(COS, i) != 0) begin : gen_real_cos
        assign real_rows[TOTAL_WIDTH*row_index(COS, i) +: TOTAL_WIDTH] = booth_row(y_real, COS, i);
        assign imag_rows[TOTAL_WIDTH*(digit_count(SIN)+row_index(COS, i)) +: TOTAL_WIDTH] = booth_row(y_imag, COS, i);
      end

      if (booth_digit(-SIN, i) != 0) begin : gen_real_sin
        assign real_rows[TOTAL_WIDTH*(digit_count(COS)+row_index(-SIN, i)) +: TOTAL_WIDTH] = booth_row(y_imag, -SIN, i);
      end

      if (booth_digit(SIN, i) != 0) begin : gen_imag_sin
        assign imag_rows[TOTAL_WIDTH*row_index(SIN, i) +: TOTAL_WIDTH] = booth_row(y_real, SIN, i);
      end
    end

    assign real_rows[TOTAL_WIDTH*(REAL_ROWS-1) +: TOTAL_WIDTH] = row_constant(COS, -SIN);
    assign imag_rows[TOTAL_WIDTH*(IMAG_ROWS-1) +: TOTAL_WIDTH] = row_constant(SIN, COS);

    bse_carry_save #(
      .WIDTH (TOTAL_WIDTH),
      .COUNT (REAL_ROWS)
    ) u_real_tree (
      .operands (real_rows),
      .sum      (real_sum),
      .carry    (real_carry)
    );

    bse_carry_save #(
      .WIDTH (TOTAL_WIDTH),
      .COUNT (IMAG_ROWS)
    ) u_imag_tree (
      .operands (imag_rows),
      .sum      (imag_sum),
      .carry    (imag_carry)
    );

    // Only the carry out of the lowest 6 bits is registered, and the rows
    // above them stay in carry-save form, so neither product is added up
    // before its register. The carry covers fewer bits than the shift by 13
    // because its columns are the shallow ones of the tree.
    assign real_low = {1'b0, real_sum[LOW_WIDTH-1:0]} + {1'b0, real_carry[LOW_WIDTH-1:0]};
    assign imag_low = {1'b0, imag_sum[LOW_WIDTH-1:0]} + {1'b0, imag_carry[LOW_WIDTH-1:0]};

    always_ff @(posedge product_clk) begin
      real_sum_q <= real_sum[TOTAL_WIDTH-1:LOW_WIDTH];
      real_carry_q <= real_carry[TOTAL_WIDTH-1:LOW_WIDTH];
      real_low_q <= real_low[LOW_WIDTH];
      imag_sum_q <= imag_sum[TOTAL_WIDTH-1:LOW_WIDTH];
      imag_carry_q <= imag_carry[TOTAL_WIDTH-1:LOW_WIDTH];
      imag_low_q <= imag_low[LOW_WIDTH];
    end

    // rounded sums, the rest of the shift by 13
    assign rounded_real = 14'((real_sum_q + real_carry_q + HIGH_WIDTH'(real_low_q)) >> (13 - LOW_WIDTH));
    assign rounded_imag = 14'((imag_sum_q + imag_carry_q + HIGH_WIDTH'(imag_low_q)) >> (13 - LOW_WIDTH));

    always_ff @(posedge result_clk) begin
      z_real <= rounded_real;
      z_imag <= rounded_imag;
    end
  end

endmodule
