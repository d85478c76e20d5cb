module bse_despread #(
  parameter int PORTS = 2
) (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic [479:0] beam_data,
  input  logic         pilot_a,
  input  logic         pilot_b,
  input  logic         ctl5_valid,
  input  logic         ctl5_dmrs,
  input  logic [1:0]   ctl5_k,
  input  logic         ctl5_sb_lead,
  input  logic         ctl5_sb_close,
  input  logic         ctl5_sb_accept,
  input  logic         ctl5_last,
  input  logic [5:0]   ctl5_subband,
  input  logic [3:0]   ctl5_symbol,
  input  logic [9:0]   ctl5_slot,
  output logic [511:0] desp_data,
  output logic         desp_comb0,
  output logic         desp_comb1,
  output logic         desp_first,
  output logic         desp_odd,
  output logic         desp_close,
  output logic         desp_accept,
  output logic         desp_sym_close,
  output logic [5:0]   desp_subband,
  output logic [3:0]   desp_symbol,
  output logic [9:0]   desp_slot
);

  logic pilot_beat;
  logic despread_load;
  logic close_beat;
  logic tag_clk;
  logic pilot_same;

  assign pilot_beat = ctl5_valid & ctl5_dmrs;
  assign close_beat = pilot_beat & ctl5_sb_close;

  // The despread values load only on the beats that an accumulator takes:
  // comb 0 alone for up to two ports, so that the accumulators' adders
  // hold still on the comb 1 beats and on data symbols.
  if (PORTS > 2) begin : gen_both_combs
    assign despread_load = pilot_beat;
  end else begin : gen_comb0_only
    assign despread_load = pilot_beat & ~ctl5_k[0];
  end

  // accumulator controls
  // These leave at stage 5, unregistered. bse_accum registers its own copies
  // of them, which are then aligned with desp_data at stage 6.
  assign desp_comb0 = pilot_beat & ~ctl5_k[0];
  assign desp_comb1 = pilot_beat & ctl5_k[0];
  assign desp_first = ctl5_sb_lead;
  assign desp_odd = ctl5_k[1];

  // despread values, D = B * (a - jb)
  // Each part is +-(B_I + B_Q) or +-(B_I - B_Q), so the sums are formed
  // without the pilot, which then only selects and negates.
  assign pilot_same = pilot_a ~^ pilot_b;

  for (genvar group = 0; group < 4; group++) begin : gen_group
    logic group_clk;

    bse_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (despread_load),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    for (genvar i = 0; i < 4; i++) begin : gen_beam
      localparam int B = 4 * group + i;

      logic [15:0] beam_i;
      logic [15:0] beam_q;
      logic [15:0] beam_sum;
      logic [15:0] beam_difference;
      logic [15:0] select_i;
      logic [15:0] select_q;
      logic [31:0] despread_q;

      assign beam_i = {beam_data[30*B+14], beam_data[30*B +: 15]};
      assign beam_q = {beam_data[30*B+29], beam_data[30*B+15 +: 15]};
      assign beam_sum = beam_i + beam_q;
      assign beam_difference = beam_i - beam_q;

      assign select_i = pilot_same ? beam_sum : beam_difference;
      assign select_q = pilot_same ? beam_difference : beam_sum;

      always_ff @(posedge group_clk) begin
        despread_q[15:0] <= pilot_a ? -select_i : select_i;
        despread_q[31:16] <= pilot_b ? select_q : -select_q;
      end

      assign desp_data[32*B +: 32] = despread_q;
    end
  end

  // subband events
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      desp_close <= 1'b0;
      desp_accept <= 1'b0;
      desp_sym_close <= 1'b0;
    end else begin
      desp_close <= close_beat;
      desp_accept <= pilot_beat & ctl5_sb_accept;
      desp_sym_close <= pilot_beat & ctl5_last;
    end
  end

  bse_clock_gate u_gate_tag (
    .clk         (core_clk),
    .enable      (close_beat),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    desp_subband <= ctl5_subband;
    desp_symbol <= ctl5_symbol;
    desp_slot <= ctl5_slot;
  end

endmodule
