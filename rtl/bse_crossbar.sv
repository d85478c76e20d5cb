module bse_crossbar (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         scan_en,

  input  logic [479:0] beam_data,
  input  logic         ctl4_valid,
  input  logic         ctl4_dmrs,
  input  logic         ctl4_send,
  input  logic [5:0]   ctl4_subband,
  input  logic         ctl5_valid,
  input  logic         ctl5_send,
  input  logic         ctl5_sos,
  input  logic         ctl5_last,
  input  logic [5:0]   ctl5_subband,

  input  logic         table_we,
  input  logic [5:0]   table_addr,
  input  logic [15:0]  table_data,

  output logic [15:0]  beam_load,

  output logic         m_beam_tvalid,
  output logic [111:0] m_beam_tdata,
  output logic         m_beam_tlast,
  output logic [6:0]   m_beam_tuser
);

  // Subband j starts at beat 4 * SUBBAND_PAIRS * j, at least 64 * j, and a
  // symbol closes by beat 3167, so subband numbers stop at 49.
  localparam int LAST_BEAT = 3167;
  localparam int PAIRS_MIN = 16;
  localparam int SUBBANDS_MAX = LAST_BEAT / (4 * PAIRS_MIN) + 1;

  // index table, one clock gate per entry
  logic [SUBBANDS_MAX-1:0][15:0] table_entry;

  for (genvar i = 0; i < SUBBANDS_MAX; i++) begin : gen_entry
    logic        entry_clk;
    logic [15:0] entry_q;

    bse_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (table_we && table_addr == 6'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= table_data;
    end

    assign table_entry[i] = entry_q;
  end

  // stage 5, lookup
  // The entries are decoded and ORed, so a number past the table reads 0
  // instead of a value that each synthesis may choose differently.
  logic        lookup_clk;
  logic [15:0] entry_read;
  logic [15:0] selection;

  always_comb begin
    entry_read = '0;
    for (int i = 0; i < SUBBANDS_MAX; i++) begin
      entry_read = entry_read | (table_entry[i] & {16{ctl4_subband == 6'(i)}});
    end
  end

  bse_clock_gate u_lookup_gate (
    .clk         (core_clk),
    .enable      (ctl4_valid),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    selection <= entry_read;
  end

  // beams that the beam register loads with this beat
  // The selection register and the beam register load on the same edge
  // from the same table read, so on a data symbol the four beams that
  // stage 6 selects are the ones loaded. A DMRS symbol loads every beam for
  // the despreader.
  always_comb begin
    beam_load = '0;
    if (ctl4_dmrs) begin
      beam_load = '1;
    end else if (ctl4_send) begin
      for (int i = 0; i < 4; i++) begin
        beam_load[entry_read[4*i +: 4]] = 1'b1;
      end
    end
  end

  // stage 6, four 16:1 selections
  logic             word_valid;
  logic             word_sos;
  logic             word_last;
  logic [5:0]       word_subband;
  logic [3:0][29:0] word_beam;
  logic             select_clk;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= ctl5_send;
    end
  end

  bse_clock_gate u_select_gate (
    .clk         (core_clk),
    .enable      (ctl5_send),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    for (int i = 0; i < 4; i++) begin
      word_beam[i] <= beam_data[30*selection[4*i +: 4] +: 30];
    end
    word_sos <= ctl5_sos;
    word_last <= ctl5_last;
    word_subband <= ctl5_subband;
  end

  // stage 7, saturation and output register
  logic [111:0] saturated;
  logic         output_clk;

  for (genvar i = 0; i < 8; i++) begin : gen_saturate
    logic [14:0] value;

    assign value = word_beam[i/2][15*(i%2) +: 15];
    assign saturated[14*i +: 14] = (value[14] == value[13]) ? value[13:0] : {value[14], {13{!value[14]}}};
  end

  bse_clock_gate u_output_gate (
    .clk         (core_clk),
    .enable      (word_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    m_beam_tdata <= saturated;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      m_beam_tvalid <= 1'b0;
      m_beam_tlast <= 1'b0;
      m_beam_tuser <= 7'd0;
    end else begin
      m_beam_tvalid <= word_valid;
      if (word_valid) begin
        m_beam_tlast <= word_last;
        m_beam_tuser <= {word_subband, word_sos};
      end
    end
  end

`ifndef SYNTHESIS
  // checks, held off until the first core reset
  logic reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (core_reset === 1'b1) begin
      reset_seen <= 1'b1;
    end
  end

  // a sent beat is always a valid beat
  a_send_valid: assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0 || !reset_seen) ctl5_send |-> ctl5_valid);

  // table indices
  a_write_entry: assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0 || !reset_seen) table_we |-> table_addr < 6'(SUBBANDS_MAX));
  a_lookup_entry: assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0 || !reset_seen) ctl4_valid |-> ctl4_subband < 6'(SUBBANDS_MAX));
`endif

endmodule
