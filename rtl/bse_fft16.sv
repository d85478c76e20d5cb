module bse_fft16 (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [383:0] in_data,
  input  logic [15:0]  beam_load,
  output logic [479:0] beam_data
);

  logic valid_stage1;
  logic valid_stage2;
  logic valid_stage3;
  logic valid_stage4;

  // y[n][k1], z[n][k1] and x[k1][k2], real and imaginary parts
  logic [3:0][3:0][12:0] y_real;
  logic [3:0][3:0][12:0] y_imag;
  logic [3:0][3:0][13:0] z_real;
  logic [3:0][3:0][13:0] z_imag;
  logic [3:0][3:0][14:0] x_real;
  logic [3:0][3:0][14:0] x_imag;

  // valid pipeline
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      valid_stage1 <= 1'b0;
      valid_stage2 <= 1'b0;
      valid_stage3 <= 1'b0;
      valid_stage4 <= 1'b0;
    end else begin
      valid_stage1 <= in_valid;
      valid_stage2 <= valid_stage1;
      valid_stage3 <= valid_stage2;
      valid_stage4 <= valid_stage3;
    end
  end

  // stage 1, antennas n, n+4, n+8 and n+12
  for (genvar n = 0; n < 4; n++) begin : gen_stage1
    logic [47:0] antenna_real;
    logic [47:0] antenna_imag;
    logic [51:0] sum_real;
    logic [51:0] sum_imag;
    logic [51:0] sum_real_q;
    logic [51:0] sum_imag_q;
    logic        stage_clk;

    for (genvar m = 0; m < 4; m++) begin : gen_antenna
      assign antenna_real[12*m +: 12] = in_data[24*(n+4*m) +: 12];
      assign antenna_imag[12*m +: 12] = in_data[24*(n+4*m)+12 +: 12];
    end

    bse_radix4_butterfly #(
      .WIDTH (12)
    ) u_butterfly (
      .in_real  (antenna_real),
      .in_imag  (antenna_imag),
      .out_real (sum_real),
      .out_imag (sum_imag)
    );

    bse_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (in_valid),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      sum_real_q <= sum_real;
      sum_imag_q <= sum_imag;
    end

    assign y_real[n] = sum_real_q;
    assign y_imag[n] = sum_imag_q;
  end

  // stages 2 and 3, twiddle W16^(n*k1)
  for (genvar n = 0; n < 4; n++) begin : gen_twiddle_row
    for (genvar k1 = 0; k1 < 4; k1++) begin : gen_twiddle
      bse_fft_twiddle #(
        .EXPONENT (n * k1)
      ) u_twiddle (
        .core_clk     (core_clk),
        .scan_en      (scan_en),
        .product_load (valid_stage1),
        .result_load  (valid_stage2),
        .y_real       (y_real[n][k1]),
        .y_imag       (y_imag[n][k1]),
        .z_real       (z_real[n][k1]),
        .z_imag       (z_imag[n][k1])
      );
    end
  end

  // stage 4, over n for each k1
  for (genvar k1 = 0; k1 < 4; k1++) begin : gen_stage2
    logic [55:0] column_real;
    logic [55:0] column_imag;
    logic [59:0] sum_real;
    logic [59:0] sum_imag;
    logic [59:0] sum_real_q;
    logic [59:0] sum_imag_q;
    logic        stage_clk;

    for (genvar n = 0; n < 4; n++) begin : gen_column
      assign column_real[14*n +: 14] = z_real[n][k1];
      assign column_imag[14*n +: 14] = z_imag[n][k1];
    end

    bse_radix4_butterfly #(
      .WIDTH (14)
    ) u_butterfly (
      .in_real  (column_real),
      .in_imag  (column_imag),
      .out_real (sum_real),
      .out_imag (sum_imag)
    );

    bse_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (valid_stage3),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      sum_real_q <= sum_real;
      sum_imag_q <= sum_imag;
    end

    assign x_real[k1] = sum_real_q;
    assign x_imag[k1] = sum_imag_q;
  end

  // stage 5, beam register, beam k1 + 4*k2
  // Each beam has its own gate. beam_load, decoded from the stage-4
  // control registers, names the beams that the despreader or the crossbar
  // reads from this beat: all of them on a DMRS symbol, the four selected
  // beams of the subband on a data symbol that is sent, none otherwise.
  for (genvar k1 = 0; k1 < 4; k1++) begin : gen_beam
    for (genvar k2 = 0; k2 < 4; k2++) begin : gen_part
      localparam int B = k1 + 4 * k2;

      logic [29:0] beam_q;
      logic        beam_clk;

      bse_clock_gate u_gate (
        .clk         (core_clk),
        .enable      (valid_stage4 && beam_load[B]),
        .test_enable (scan_en),
        .gated_clk   (beam_clk)
      );

      always_ff @(posedge beam_clk) begin
        beam_q <= {x_imag[k1][k2], x_real[k1][k2]};
      end

      assign beam_data[30*B +: 30] = beam_q;
    end
  end

endmodule
