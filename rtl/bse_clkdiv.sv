module bse_clkdiv (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic test_mode,
  output logic core_reset,
  output logic lite_clk
);

  logic divider_d;
  logic divider_qn;
  logic test_mode_n;

  // core reset register
  always_ff @(posedge core_clk) begin
    core_reset <= !core_rst_n;
  end

  // divide by two
  // The kit flop has only QN, so QN itself is the divided clock and is fed back
  // as D to toggle. Reset forces D high, which holds QN and lite_clk low.
  assign divider_d = divider_qn | core_reset;

  DFFHQNx1_ASAP7_75t_R u_divider (
    .CLK (core_clk),
    .D   (divider_d),
    .QN  (divider_qn)
  );

  // test bypass
  // ASAP7 has no two-input multiplexer, so the bypass is an AO22 with its own
  // inverter. The generated clock lite_clk is defined on u_bypass/Y.
  INVx1_ASAP7_75t_R u_bypass_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x2_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (core_clk),
    .B1 (test_mode_n),
    .B2 (divider_qn),
    .Y  (lite_clk)
  );

endmodule
