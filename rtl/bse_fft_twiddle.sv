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

    logic [25:0] real_cos;
    logic [25:0] imag_sin;
    logic [25:0] real_sin;
    logic [25:0] imag_cos;
    logic [25:0] real_cos_q;
    logic [25:0] imag_sin_q;
    logic [25:0] real_sin_q;
    logic [25:0] imag_cos_q;
    logic [13:0] rounded_real;
    logic [13:0] rounded_imag;

    // Yr*C - Yi*S takes -S as its constant. The rounding half (2^12) is added
    // in the tree of the first product of each part, so the second cycle is a
    // plain add.
    bse_constant_multiplier #(
      .WIDTH    (13),
      .CONSTANT (COS),
      .OFFSET   (4096)
    ) u_real_cos (
      .multiplicand (y_real),
      .product      (real_cos)
    );

    bse_constant_multiplier #(
      .WIDTH    (13),
      .CONSTANT (-SIN),
      .OFFSET   (0)
    ) u_imag_sin (
      .multiplicand (y_imag),
      .product      (imag_sin)
    );

    bse_constant_multiplier #(
      .WIDTH    (13),
      .CONSTANT (SIN),
      .OFFSET   (4096)
    ) u_real_sin (
      .multiplicand (y_real),
      .product      (real_sin)
    );

    bse_constant_multiplier #(
      .WIDTH    (13),
      .CONSTANT (COS),
      .OFFSET   (0)
    ) u_imag_cos (
      .multiplicand (y_imag),
      .product      (imag_cos)
    );

    always_ff @(posedge product_clk) begin
      real_cos_q <= real_cos;
      imag_sin_q <= imag_sin;
      real_sin_q <= real_sin;
      imag_cos_q <= imag_cos;
    end

    // rounded sums, one shift by 13
    assign rounded_real = 14'(({real_cos_q[25], real_cos_q} + {imag_sin_q[25], imag_sin_q}) >> 13);
    assign rounded_imag = 14'(({real_sin_q[25], real_sin_q} + {imag_cos_q[25], imag_cos_q}) >> 13);

    always_ff @(posedge result_clk) begin
      z_real <= rounded_real;
      z_imag <= rounded_imag;
    end
  end

endmodule
