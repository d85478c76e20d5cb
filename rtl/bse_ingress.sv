module bse_ingress #(
  parameter int PORTS = 2
) (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         scan_en,

  input  logic         s_ant_tvalid,
  input  logic [383:0] s_ant_tdata,
  input  logic         s_ant_tlast,
  input  logic [15:0]  s_ant_tuser,

  input  logic [5:0]   cfg_subband_pairs,
  input  logic [15:0]  cfg_n_id,
  input  logic         cfg_n_scid,
  input  logic         restart_pulse,

  output logic         fft_in_valid,
  output logic [383:0] fft_in_data,

  output logic         pilot_start,
  output logic [3:0]   pilot_symbol,
  output logic [9:0]   pilot_slot,
  output logic [15:0]  pilot_n_id,
  output logic         pilot_n_scid,

  output logic         ctl4_valid,
  output logic         ctl4_dmrs,
  output logic         ctl4_send,
  output logic [5:0]   ctl4_subband,

  output logic         ctl5_valid,
  output logic         ctl5_dmrs,
  output logic         ctl5_send,
  output logic         ctl5_sos,
  output logic         ctl5_last,
  output logic [11:0]  ctl5_k,
  output logic [5:0]   ctl5_subband,
  output logic         ctl5_sb_lead,
  output logic         ctl5_sb_close,
  output logic         ctl5_sb_accept,
  output logic [3:0]   ctl5_symbol,
  output logic [9:0]   ctl5_slot,
  output logic         ctl5_pilot_step,

  output logic         history_clear,
  output logic         table_valid,
  output logic         event_length,
  output logic         event_stray,
  output logic         event_dropped
);

  localparam logic [11:0] LAST_BEAT = 12'd3167;
  localparam logic [7:0]  SHORTEST_SUBBAND = 8'd31;

  typedef struct packed {
    logic        sos;
    logic        last;
    logic        sb_lead;
    logic        sb_close;
    logic        sb_accept;
    logic        dmrs;
    logic        send;
    logic [11:0] k;
    logic [5:0]  subband;
    logic [3:0]  symbol;
    logic [9:0]  slot;
  } beat_control_t;

  // stage 0, input register
  logic         beat_valid;
  logic         beat_last;
  logic [15:0]  beat_user;
  logic [383:0] beat_data;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= s_ant_tvalid;
    end
  end

  // one bank per stage-1 butterfly group, antennas n, n+4, n+8, n+12
  for (genvar n = 0; n < 4; n++) begin : gen_input
    logic        input_clk;
    logic [95:0] group_q;

    bse_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (s_ant_tvalid),
      .test_enable (scan_en),
      .gated_clk   (input_clk)
    );

    always_ff @(posedge input_clk) begin
      for (int m = 0; m < 4; m++) begin
        group_q[24*m +: 24] <= s_ant_tdata[24*(n+4*m) +: 24];
      end
    end

    for (genvar m = 0; m < 4; m++) begin : gen_antenna
      assign beat_data[24*(n+4*m) +: 24] = group_q[24*m +: 24];
    end

    if (n == 0) begin : gen_side
      always_ff @(posedge input_clk) begin
        beat_last <= s_ant_tlast;
        beat_user <= s_ant_tuser;
      end
    end
  end

  assign fft_in_data = beat_data;

  // framing state and stage-1 registers
  logic          symbol_open;
  logic [5:0]    shadow_pairs;
  logic [15:0]   shadow_n_id;
  logic          shadow_n_scid;
  beat_control_t stage1;
  logic          sos_q;
  logic          last_q;
  logic          lead_q;
  logic          close_q;
  logic          accept_q;
  logic [11:0]   k_q;
  logic [5:0]    subband_q;
  logic [7:0]    position_q;
  logic          subband_end_q;
  logic          dmrs_q;
  logic          send_q;
  logic [3:0]    symbol_q;
  logic [9:0]    slot_q;

  // framing of the beat in stage 0
  logic        symbol_beat;
  logic        first_beat;
  logic        stray_beat;
  logic        dmrs_first;
  logic [11:0] beat_k;
  logic        final_beat;
  logic        symbol_close;
  logic        full_length;
  logic        beat_dmrs;
  logic        beat_send;
  logic [7:0]  position;
  logic [5:0]  subband;
  logic [7:0]  subband_last_position;
  logic        subband_end;
  logic        subband_close;
  logic        subband_accept;
  logic        size_change;
  logic        table_set;
  logic        clear_stage1;

  assign first_beat = beat_valid && !symbol_open && beat_user[0];
  assign stray_beat = beat_valid && !symbol_open && !beat_user[0];
  assign symbol_beat = beat_valid && (symbol_open || beat_user[0]);
  assign dmrs_first = first_beat && beat_user[1];

  assign beat_k = symbol_open ? k_q + 12'd1 : 12'd0;
  assign final_beat = beat_k == LAST_BEAT;
  assign symbol_close = beat_last || final_beat;
  assign full_length = beat_last && final_beat;
  assign beat_dmrs = symbol_open ? dmrs_q : beat_user[1];

  // A subband holds 4*S beats. Counting beats within the subband and the
  // subbands themselves avoids a divider on the beat index.
  assign position = (symbol_open && !subband_end_q) ? position_q + 8'd1 : 8'd0;
  assign subband = !symbol_open ? 6'd0 : subband_end_q ? subband_q + 6'd1 : subband_q;
  assign subband_last_position = {shadow_pairs - 6'd1, 2'b11};
  assign subband_end = position == subband_last_position;
  assign subband_close = subband_end || symbol_close;
  assign subband_accept = subband_close && position >= SHORTEST_SUBBAND;

  assign size_change = dmrs_first && cfg_subband_pairs != shadow_pairs;

  // The FFT loads only the beats whose beams something reads: the beats of
  // a data symbol that is sent, and the beats of a DMRS symbol on a comb
  // that a port uses. Up to two ports use comb 0 alone. The send decision
  // is the one that the symbol's first beat takes into send_q.
  assign beat_send = symbol_open ? send_q : !beat_user[1] && table_valid;

  if (PORTS > 2) begin : gen_both_combs
    assign fft_in_valid = symbol_beat && (beat_dmrs || beat_send);
  end else begin : gen_comb0_only
    assign fft_in_valid = symbol_beat && (beat_dmrs ? !beat_k[0] : beat_send);
  end

  assign table_set = symbol_beat && beat_dmrs && full_length;

  // symbol state, shadow copies, table valid flag and events
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      symbol_open <= 1'b0;
      shadow_pairs <= 6'd16;
      shadow_n_id <= 16'd0;
      shadow_n_scid <= 1'b0;
      table_valid <= 1'b0;
      clear_stage1 <= 1'b0;
      pilot_start <= 1'b0;
      event_length <= 1'b0;
      event_stray <= 1'b0;
      event_dropped <= 1'b0;
    end else begin
      if (symbol_beat) begin
        symbol_open <= !symbol_close;
      end

      if (dmrs_first) begin
        shadow_pairs <= cfg_subband_pairs;
        shadow_n_id <= cfg_n_id;
        shadow_n_scid <= cfg_n_scid;
      end

      // a clear in the same cycle as a set wins
      if (restart_pulse || size_change) begin
        table_valid <= 1'b0;
      end else if (table_set) begin
        table_valid <= 1'b1;
      end

      clear_stage1 <= restart_pulse || size_change;
      pilot_start <= dmrs_first;
      event_length <= symbol_beat && symbol_close && !full_length;
      event_stray <= stray_beat;
      event_dropped <= symbol_beat && beat_dmrs && subband_close && !subband_accept;
    end
  end

  // stage 1, per beat
  logic beat_clk;

  bse_clock_gate u_beat_gate (
    .clk         (core_clk),
    .enable      (symbol_beat),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    sos_q <= !symbol_open;
    last_q <= symbol_close;
    lead_q <= position < 8'd2;
    close_q <= subband_close;
    accept_q <= subband_accept;
    k_q <= beat_k;
    subband_q <= subband;
    position_q <= position;
    subband_end_q <= subband_end;
  end

  // stage 1, per symbol
  logic header_clk;

  bse_clock_gate u_header_gate (
    .clk         (core_clk),
    .enable      (first_beat),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  // the send decision takes the table flag as it stands before this beat
  always_ff @(posedge header_clk) begin
    dmrs_q <= beat_user[1];
    send_q <= !beat_user[1] && table_valid;
    symbol_q <= beat_user[5:2];
    slot_q <= beat_user[15:6];
  end

  assign stage1 = '{
    sos:       sos_q,
    last:      last_q,
    sb_lead:   lead_q,
    sb_close:  close_q,
    sb_accept: accept_q,
    dmrs:      dmrs_q,
    send:      send_q,
    k:         k_q,
    subband:   subband_q,
    symbol:    symbol_q,
    slot:      slot_q
  };

  assign pilot_symbol = symbol_q;
  assign pilot_slot = slot_q;
  assign pilot_n_id = shadow_n_id;
  assign pilot_n_scid = shadow_n_scid;

  // stages 2 to 4
  logic          valid_stage1;
  logic          valid_stage2;
  logic          valid_stage3;
  logic          valid_stage4;
  beat_control_t stage2;
  beat_control_t stage3;
  beat_control_t stage4;
  logic          stage2_clk;
  logic          stage3_clk;
  logic          stage4_clk;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      valid_stage1 <= 1'b0;
      valid_stage2 <= 1'b0;
      valid_stage3 <= 1'b0;
      valid_stage4 <= 1'b0;
    end else begin
      valid_stage1 <= symbol_beat;
      valid_stage2 <= valid_stage1;
      valid_stage3 <= valid_stage2;
      valid_stage4 <= valid_stage3;
    end
  end

  bse_clock_gate u_stage2_gate (
    .clk         (core_clk),
    .enable      (valid_stage1),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  bse_clock_gate u_stage3_gate (
    .clk         (core_clk),
    .enable      (valid_stage2),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  bse_clock_gate u_stage4_gate (
    .clk         (core_clk),
    .enable      (valid_stage3),
    .test_enable (scan_en),
    .gated_clk   (stage4_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2 <= stage1;
  end

  always_ff @(posedge stage3_clk) begin
    stage3 <= stage2;
  end

  always_ff @(posedge stage4_clk) begin
    stage4 <= stage3;
  end

  assign ctl4_valid = valid_stage4;
  assign ctl4_dmrs = stage4.dmrs;
  assign ctl4_send = stage4.send;
  assign ctl4_subband = stage4.subband;

  // stage 5, flags qualified by the valid bit
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      ctl5_valid <= 1'b0;
      ctl5_dmrs <= 1'b0;
      ctl5_send <= 1'b0;
      ctl5_sos <= 1'b0;
      ctl5_last <= 1'b0;
      ctl5_sb_lead <= 1'b0;
      ctl5_sb_close <= 1'b0;
      ctl5_sb_accept <= 1'b0;
      ctl5_pilot_step <= 1'b0;
    end else begin
      ctl5_valid <= valid_stage4;
      ctl5_dmrs <= valid_stage4 && stage4.dmrs;
      ctl5_send <= valid_stage4 && stage4.send;
      ctl5_sos <= valid_stage4 && stage4.sos;
      ctl5_last <= valid_stage4 && stage4.last;
      ctl5_sb_lead <= valid_stage4 && stage4.sb_lead;
      ctl5_sb_close <= valid_stage4 && stage4.sb_close;
      ctl5_sb_accept <= valid_stage4 && stage4.sb_accept;
      ctl5_pilot_step <= valid_stage4 && stage4.dmrs && stage4.k[0];
    end
  end

  // History clear, kept in order with the subbands. A RESTART that acts on
  // edge R, or the first beat of a DMRS symbol that changes the size, sampled
  // on edge R - 1, sets clear_stage1 on edge R. A subband whose last beat is
  // sampled on edge S is accepted by the update unit on edge S + 8, so the
  // clear is delayed to reach the unit on edge R + 8: after every subband
  // that closes with a beat sampled before R, and no later than any subband
  // that closes after it.
  logic [6:0] clear_delay;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      clear_delay <= '0;
    end else begin
      clear_delay <= {clear_delay[5:0], clear_stage1};
    end
  end

  assign history_clear = clear_delay[6];

  // stage 5, fields
  logic stage5_clk;

  bse_clock_gate u_stage5_gate (
    .clk         (core_clk),
    .enable      (valid_stage4),
    .test_enable (scan_en),
    .gated_clk   (stage5_clk)
  );

  always_ff @(posedge stage5_clk) begin
    ctl5_k <= stage4.k;
    ctl5_subband <= stage4.subband;
    ctl5_symbol <= stage4.symbol;
    ctl5_slot <= stage4.slot;
  end

endmodule
