module bse_pilot_gen (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        start,
  input  logic [3:0]  symbol,
  input  logic [9:0]  slot,
  input  logic [15:0] n_id,
  input  logic        n_scid,
  input  logic        step,
  output logic        pilot_a,
  output logic        pilot_b
);

  localparam int GOLD_OFFSET = 1600;
  localparam int DIGITS = 7;

  // x1 after the offset, from x1(0) = 1
  function automatic logic [30:0] x1_advanced();
    logic [30:0] state;
    state = 31'd1;
    for (int n = 0; n < GOLD_OFFSET; n++) begin
      state = {state[3] ^ state[0], state[30:1]};
    end
    return state;
  endfunction

  // Row i selects the c_init bits whose sum is x2(1600 + i). The window is
  // circular: slot n mod 31 holds the terms of x2(n).
  function automatic logic [31*31-1:0] x2_jump();
    logic [31*31-1:0] window;
    logic [31*31-1:0] matrix;
    for (int i = 0; i < 31; i++) begin
      window[31*i +: 31] = 31'(1) << i;
    end
    for (int n = 0; n < GOLD_OFFSET; n++) begin
      window[31*(n%31) +: 31] = window[31*(n%31) +: 31]
                              ^ window[31*((n+1)%31) +: 31]
                              ^ window[31*((n+2)%31) +: 31]
                              ^ window[31*((n+3)%31) +: 31];
    end
    for (int i = 0; i < 31; i++) begin
      matrix[31*i +: 31] = window[31*((GOLD_OFFSET+i)%31) +: 31];
    end
    return matrix;
  endfunction

  localparam logic [30:0] X1_START = x1_advanced();
  localparam logic [31*31-1:0] X2_JUMP = x2_jump();

  logic [2:0]  load_q;
  logic [13:0] multiplicand_q;
  logic [15:0] n_id_q;
  logic        n_scid_q;
  logic [13:0] multiplier;
  logic [14:0] multiplier_bits;
  logic [6:0]  digit_one;
  logic [6:0]  digit_two;
  logic [6:0]  digit_one_q;
  logic [6:0]  digit_two_q;
  logic [13:0] rows [DIGITS];
  logic [13:0] negatives;
  logic [13:0] product;
  logic [13:0] product_q;
  logic [30:0] c_init;
  logic [30:0] x2_loaded;
  logic [30:0] x1_q;
  logic [30:0] x2_q;

  // load pipeline, stages 2 to 4
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      load_q <= '0;
    end else begin
      load_q <= {load_q[1:0], start};
    end
  end

  // stage 2 operands
  // A start less than three cycles after another overwrites these before the
  // earlier load. Only a DMRS symbol of one or two beats allows that, and its
  // subband is dropped.
  // The multiplier is recoded ahead of these registers, so that the
  // product cycle starts from the digit selects.
  always_ff @(posedge core_clk) begin
    if (start) begin
      multiplicand_q <= 14'({slot, 4'd0}) - 14'({slot, 1'd0}) + 14'(symbol) + 14'd1;
      n_id_q <= n_id;
      n_scid_q <= n_scid;
      digit_one_q <= digit_one;
      digit_two_q <= digit_two;
    end
  end

  // low 14 bits of 2*N_ID + 1, the recoded operand
  assign multiplier = {n_id[12:0], 1'b1};
  assign multiplier_bits = {multiplier, 1'b0};

  // radix-4 partial products
  // The product is kept modulo 2^14, so the rows wrap instead of extending
  // their sign.
  for (genvar i = 0; i < DIGITS; i++) begin : gen_row
    logic        negative;
    logic [13:0] selected;

    bse_booth_recode u_recode (
      .bits     (multiplier_bits[2*i+2:2*i]),
      .negative (),
      .one      (digit_one[i]),
      .two      (digit_two[i])
    );

    // the digit's sign bit is bit 2i of N_ID
    assign negative = n_id_q[2*i];
    assign selected = ({14{digit_one_q[i]}} & multiplicand_q) | ({14{digit_two_q[i]}} & {multiplicand_q[12:0], 1'b0});
    assign rows[i] = (selected ^ {14{negative}}) << (2 * i);
    assign negatives[2*i] = negative;
    assign negatives[2*i+1] = 1'b0;
  end

  // sum of rows
  // The ones that complete each negated row enter as one extra operand.
  always_comb begin
    product = negatives;
    for (int i = 0; i < DIGITS; i++) begin
      product = product + rows[i];
    end
  end

  // stage 3 product
  always_ff @(posedge core_clk) begin
    if (load_q[0]) begin
      product_q <= product;
    end
  end

  // c_init and the jump of x2
  assign c_init = {product_q, n_id_q, n_scid_q};

  for (genvar i = 0; i < 31; i++) begin : gen_jump
    assign x2_loaded[i] = ^(X2_JUMP[31*i +: 31] & c_init);
  end

  // Gold state, loaded at stage 5 and advanced two steps per pilot
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      x1_q <= '0;
      x2_q <= '0;
    end else if (load_q[2]) begin
      x1_q <= X1_START;
      x2_q <= x2_loaded;
    end else if (step) begin
      x1_q <= {x1_q[4] ^ x1_q[1], x1_q[3] ^ x1_q[0], x1_q[30:2]};
      x2_q <= {^x2_q[4:1], ^x2_q[3:0], x2_q[30:2]};
    end
  end

  assign pilot_a = x1_q[0] ^ x2_q[0];
  assign pilot_b = x1_q[1] ^ x2_q[1];

endmodule
