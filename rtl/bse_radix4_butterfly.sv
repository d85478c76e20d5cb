module bse_radix4_butterfly #(
  parameter int WIDTH = 12
) (
  input  logic [4*WIDTH-1:0]     in_real,
  input  logic [4*WIDTH-1:0]     in_imag,
  output logic [4*(WIDTH+1)-1:0] out_real,
  output logic [4*(WIDTH+1)-1:0] out_imag
);

  localparam int SUM_WIDTH = WIDTH + 2;
  localparam logic [SUM_WIDTH-1:0] ROUNDING = SUM_WIDTH'(1);

  logic [SUM_WIDTH-1:0] term_real [4];
  logic [SUM_WIDTH-1:0] term_imag [4];
  logic [SUM_WIDTH-1:0] sum_real [4];
  logic [SUM_WIDTH-1:0] sum_imag [4];

  for (genvar m = 0; m < 4; m++) begin : gen_input
    assign term_real[m] = {{2{in_real[WIDTH*m+WIDTH-1]}}, in_real[WIDTH*m +: WIDTH]};
    assign term_imag[m] = {{2{in_imag[WIDTH*m+WIDTH-1]}}, in_imag[WIDTH*m +: WIDTH]};
  end

  // 4-point dft, plus one to round half up before the halving
  assign sum_real[0] = term_real[0] + term_real[1] + term_real[2] + term_real[3] + ROUNDING;
  assign sum_imag[0] = term_imag[0] + term_imag[1] + term_imag[2] + term_imag[3] + ROUNDING;

  assign sum_real[1] = term_real[0] + term_imag[1] - term_real[2] - term_imag[3] + ROUNDING;
  assign sum_imag[1] = term_imag[0] - term_real[1] - term_imag[2] + term_real[3] + ROUNDING;

  assign sum_real[2] = term_real[0] - term_real[1] + term_real[2] - term_real[3] + ROUNDING;
  assign sum_imag[2] = term_imag[0] - term_imag[1] + term_imag[2] - term_imag[3] + ROUNDING;

  assign sum_real[3] = term_real[0] - term_imag[1] - term_real[2] + term_imag[3] + ROUNDING;
  assign sum_imag[3] = term_imag[0] + term_real[1] - term_imag[2] - term_real[3] + ROUNDING;

  // halving
  for (genvar k = 0; k < 4; k++) begin : gen_output
    assign out_real[(WIDTH+1)*k +: WIDTH+1] = sum_real[k][SUM_WIDTH-1:1];
    assign out_imag[(WIDTH+1)*k +: WIDTH+1] = sum_imag[k][SUM_WIDTH-1:1];
  end

endmodule
