module bse_subband_update #(
  parameter int PORTS = 2
) (
  input  logic                     core_clk,
  input  logic                     core_reset,
  input  logic                     scan_en,
  input  logic [PORTS*16*2*20-1:0] acc_data,
  input  logic                     snap_close,
  input  logic                     snap_accept,
  input  logic                     snap_sym_close,
  input  logic [5:0]               snap_subband,
  input  logic [3:0]               snap_symbol,
  input  logic [9:0]               snap_slot,
  input  logic [7:0]               cfg_weight,
  input  logic                     history_clear,
  output logic                     table_we,
  output logic [5:0]               table_addr,
  output logic [15:0]              table_data,
  output logic                     report_valid,
  output logic [127:0]             report_data,
  output logic                     report_done,
  output logic                     report_discard
);

  localparam int PARTS = PORTS * 2;
  localparam int BEAM_BITS = PARTS * 17;
  localparam int POWER_BITS = 34;
  localparam int ESTIMATE_SUM_BITS = 24;
  localparam int POWER_SUM_BITS = 41;

  // Subband j starts at beat 4 * SUBBAND_PAIRS * j, at least 64 * j, and a
  // symbol closes by beat 3167, so subband numbers stop at 49.
  localparam int LAST_BEAT = 3167;
  localparam int PAIRS_MIN = 16;
  localparam int SUBBANDS_MAX = LAST_BEAT / (4 * PAIRS_MIN) + 1;

  // Schedule in steps after the accepting edge. A register that loads in
  // step n holds its result from step n + 1. Beam b is read from the
  // snapshot in step 1 + b, its estimates enter the channel slots in step
  // 4 + b, and its power enters the selector and the power slots in step
  // 8 + b. The stores are written back in steps 20 and 25.
  localparam logic [4:0] STEP_CAPTURE = 5'd1;
  localparam logic [4:0] STEP_READ_FIRST = 5'd1;
  localparam logic [4:0] STEP_READ_LAST = 5'd16;
  localparam logic [4:0] STEP_CHANNEL_SHIFT_FIRST = 5'd2;
  localparam logic [4:0] STEP_POWER_SHIFT_FIRST = 5'd4;
  localparam logic [4:0] STEP_SHIFT_LAST = 5'd23;
  localparam logic [4:0] STEP_CHANNEL_WRITE = 5'd19;
  localparam logic [4:0] STEP_POWER_WRITE = 5'd24;
  localparam logic [4:0] STEP_SELECT_FIRST = 5'd8;
  localparam logic [4:0] STEP_SELECT_LAST = 5'd23;
  localparam logic [4:0] STEP_HEADER = 5'd23;
  localparam logic [4:0] STEP_TRACK = 5'd24;
  localparam logic [4:0] STEP_LAST_WORD = 5'd23 + 5'(PORTS);
  localparam logic [4:0] STEP_END = 5'd24 + 5'(PORTS);
  localparam logic [4:0] STEP_FINAL = 5'd31;

  // weight 64 as radix-4 digits: +1 in digit 3
  localparam logic [3:0] WEIGHT_NEGATIVE_RESET = 4'b0000;
  localparam logic [4:0] WEIGHT_ONE_RESET = 5'b01000;
  localparam logic [3:0] WEIGHT_TWO_RESET = 4'b0000;

  logic        accept;
  logic        drop;
  logic        running;
  logic [4:0]  step;
  logic        clear_pending;
  logic        clear_now;

  logic [SUBBANDS_MAX-1:0] history;
  logic [SUBBANDS_MAX-1:0] history_mark;
  logic                    history_read;

  logic [5:0]  subband_q;
  logic [3:0]  symbol_q;
  logic [9:0]  slot_q;
  logic        history_q;
  logic        all_beams_q;
  logic        symbol_end_q;
  logic        first_pending;
  logic        discard_pending;
  logic        discard_issue;

  logic [8:0]  weight_bits;
  logic [3:0]  weight_negative_next;
  logic [4:0]  weight_one_next;
  logic [3:0]  weight_two_next;
  logic [3:0]  weight_negative_q;
  logic [4:0]  weight_one;
  logic [3:0]  weight_two_q;
  logic [4:0]  weight_negative;
  logic [4:0]  weight_two;

  logic        channel_ce;
  logic        channel_we;
  logic        power_ce;
  logic        power_we;
  logic        capture;
  logic        channel_shift;
  logic        power_shift;
  logic        stage0_load;
  logic        stage1_load;
  logic        stage2_load;
  logic        stage3_load;
  logic        stage4_load;
  logic        stage5_load;
  logic        stage6_load;
  logic        select_insert;
  logic        select_start;
  logic        track;

  logic                 clock0;
  logic [15:0]          read_select;
  logic [BEAM_BITS-1:0] snapshot [16];
  logic [BEAM_BITS-1:0] beam_read;
  logic [BEAM_BITS-1:0] beam_sums;

  logic [PORTS*32-1:0]         channel_head;
  logic [PORTS*32-1:0]         channel_tap;
  logic [PARTS*16-1:0]         estimate_new;
  logic [2*PARTS*POWER_BITS-1:0] square_terms;

  logic                      clock3;
  logic                      clock4;
  logic                      clock5;
  logic                      clock6;
  logic                      clock_power;
  logic [POWER_BITS-1:0]     power_sum;
  logic [POWER_BITS-1:0]     power_carry;
  logic [POWER_BITS-1:0]     power_sum_q;
  logic [POWER_BITS-1:0]     power_carry_q;
  logic [32:0]               power_old;
  logic [32:0]               power_old_q;
  logic [32:0]               power_total;
  logic [POWER_BITS-1:0]     power_change;
  logic [32:0]               power_base_q;
  logic [POWER_BITS-1:0]     power_difference_q;
  logic [POWER_SUM_BITS-1:0] power_smooth_sum;
  logic [POWER_SUM_BITS-1:0] power_smooth_carry;
  logic [POWER_SUM_BITS-1:0] power_smooth_sum_q;
  logic [POWER_SUM_BITS-1:0] power_smooth_carry_q;
  logic [32:0]               power_smoothed;
  logic [32:0]               power_new_q;
  logic [15:0]               power_code;
  logic [15:0]               power_slot [16];
  logic [255:0]              power_read;
  logic [255:0]              power_write;

  logic [15:0]          selected_beams;
  logic [63:0]          selected_codes;
  logic [PORTS*128-1:0] selected_estimates;

  logic [1:0]   report_word;
  logic [127:0] header;

  assign accept = snap_close & snap_accept;
  assign drop = snap_close & ~snap_accept;

  // busy for exactly 32 cycles after accepting
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      running <= 1'b0;
      step <= '0;
    end else if (accept) begin
      running <= 1'b1;
      step <= '0;
    end else if (running) begin
      running <= step != STEP_FINAL;
      step <= step + 5'd1;
    end
  end

  assign capture = running && step == STEP_CAPTURE;
  assign channel_shift = running && step >= STEP_CHANNEL_SHIFT_FIRST && step <= STEP_SHIFT_LAST;
  assign power_shift = running && step >= STEP_POWER_SHIFT_FIRST && step <= STEP_SHIFT_LAST;
  assign stage0_load = running && step >= STEP_READ_FIRST && step <= STEP_READ_LAST;
  assign stage1_load = running && step >= STEP_READ_FIRST + 5'd1 && step <= STEP_READ_LAST + 5'd1;
  assign stage2_load = running && step >= STEP_READ_FIRST + 5'd2 && step <= STEP_READ_LAST + 5'd2;
  assign stage3_load = running && step >= STEP_READ_FIRST + 5'd3 && step <= STEP_READ_LAST + 5'd3;
  assign stage4_load = running && step >= STEP_READ_FIRST + 5'd4 && step <= STEP_READ_LAST + 5'd4;
  assign stage5_load = running && step >= STEP_READ_FIRST + 5'd5 && step <= STEP_READ_LAST + 5'd5;
  assign stage6_load = running && step >= STEP_READ_FIRST + 5'd6 && step <= STEP_READ_LAST + 5'd6;
  assign select_insert = running && step >= STEP_SELECT_FIRST && step <= STEP_SELECT_LAST;
  assign select_start = running && step == STEP_SELECT_FIRST;
  assign track = running && step == STEP_TRACK;

  // subband fields, taken at accept
  always_ff @(posedge core_clk) begin
    if (accept) begin
      subband_q <= snap_subband;
      symbol_q <= snap_symbol;
      slot_q <= snap_slot;
      history_q <= history_read & ~clear_now;
      all_beams_q <= first_pending;
      symbol_end_q <= snap_sym_close;
    end
  end

  // weight copy, kept as radix-4 digits
  assign weight_bits = {cfg_weight, 1'b0};

  for (genvar i = 0; i < 4; i++) begin : gen_weight_digit
    bse_booth_recode u_recode (
      .bits     (weight_bits[2*i+2:2*i]),
      .negative (weight_negative_next[i]),
      .one      (weight_one_next[i]),
      .two      (weight_two_next[i])
    );
  end

  // the top digit of an unsigned weight is 0 or +1
  assign weight_one_next[4] = cfg_weight[7];

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      weight_negative_q <= WEIGHT_NEGATIVE_RESET;
      weight_one <= WEIGHT_ONE_RESET;
      weight_two_q <= WEIGHT_TWO_RESET;
    end else if (accept && first_pending) begin
      weight_negative_q <= weight_negative_next;
      weight_one <= weight_one_next;
      weight_two_q <= weight_two_next;
    end
  end

  assign weight_negative = {1'b0, weight_negative_q};
  assign weight_two = {1'b0, weight_two_q};

  // symbol bookkeeping
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      first_pending <= 1'b1;
      discard_pending <= 1'b0;
    end else begin
      if (accept) begin
        first_pending <= snap_sym_close;
      end else if (drop && snap_sym_close) begin
        first_pending <= 1'b1;
      end
      if (drop && snap_sym_close) begin
        discard_pending <= 1'b1;
      end else if (discard_issue) begin
        discard_pending <= 1'b0;
      end
    end
  end

  // history flags
  // The clear comes in order with the subbands (bse_ingress). A subband
  // that is being processed when it comes closed before it, so the clear
  // waits for that subband's last step, after the subband has set its flag,
  // and the flag is cleared with the rest. The next subband is accepted on
  // that step at the earliest, and one accepted on the clear's edge reads
  // no history.
  assign clear_now = (history_clear | clear_pending) & (~running | step == STEP_FINAL);

  // The flags are decoded, so a number past them reads 0 and sets none
  // instead of a bit that each synthesis may choose differently.
  always_comb begin
    history_read = 1'b0;
    for (int i = 0; i < SUBBANDS_MAX; i++) begin
      history_read = history_read | (history[i] & (snap_subband == 6'(i)));
    end
  end

  always_comb begin
    for (int i = 0; i < SUBBANDS_MAX; i++) begin
      history_mark[i] = subband_q == 6'(i);
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      clear_pending <= 1'b0;
      history <= '0;
    end else begin
      clear_pending <= (history_clear | clear_pending) & ~clear_now;
      if (clear_now) begin
        history <= '0;
      end else if (running && step == STEP_POWER_WRITE) begin
        history <= history | history_mark;
      end
    end
  end

  // store requests
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      channel_ce <= 1'b0;
      channel_we <= 1'b0;
      power_ce <= 1'b0;
      power_we <= 1'b0;
    end else begin
      channel_ce <= accept | (running && step == STEP_CHANNEL_WRITE);
      channel_we <= running && step == STEP_CHANNEL_WRITE;
      power_ce <= accept | (running && step == STEP_POWER_WRITE);
      power_we <= running && step == STEP_POWER_WRITE;
    end
  end

  // snapshot
  for (genvar b = 0; b < 16; b++) begin : gen_snapshot
    logic                 clock;
    logic [BEAM_BITS-1:0] sums;

    bse_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (accept),
      .test_enable (scan_en),
      .gated_clk   (clock)
    );

    always_ff @(posedge clock) begin
      for (int k = 0; k < PARTS; k++) begin
        sums[17*k+:17] <= acc_data[20*(2*(16*(k/2)+b)+k%2)+3+:17];
      end
    end

    assign snapshot[b] = sums;
  end

  // one beam per step, by a one-hot select
  always_ff @(posedge core_clk) begin
    if (accept) begin
      read_select <= 16'd1;
    end else if (stage0_load) begin
      read_select <= {read_select[14:0], read_select[15]};
    end
  end

  always_comb begin
    beam_read = '0;
    for (int b = 0; b < 16; b++) begin
      beam_read = beam_read | (snapshot[b] & {BEAM_BITS{read_select[b]}});
    end
  end

  bse_clock_gate u_gate0 (
    .clk         (core_clk),
    .enable      (stage0_load),
    .test_enable (scan_en),
    .gated_clk   (clock0)
  );

  always_ff @(posedge clock0) begin
    beam_sums <= beam_read;
  end

  // channel store, one pair of macros per port
  // Each slot holds beam s of the subband as {Q, I}. The slots shift toward
  // slot 0, so the old estimate leaves at slot 0 as the new one enters at
  // slot 15, and slot 12 holds the new estimate of the beam being selected.
  for (genvar p = 0; p < PORTS; p++) begin : gen_channel_store
    logic         clock_lo;
    logic         clock_hi;
    logic [31:0]  slot_lo [8];
    logic [31:0]  slot_hi [8];
    logic [255:0] read_lo;
    logic [255:0] read_hi;
    logic [255:0] write_lo;
    logic [255:0] write_hi;

    bse_clock_gate u_gate_lo (
      .clk         (core_clk),
      .enable      (capture | channel_shift),
      .test_enable (scan_en),
      .gated_clk   (clock_lo)
    );

    bse_clock_gate u_gate_hi (
      .clk         (core_clk),
      .enable      (capture | channel_shift),
      .test_enable (scan_en),
      .gated_clk   (clock_hi)
    );

    always_ff @(posedge clock_lo) begin
      for (int s = 0; s < 8; s++) begin
        slot_lo[s] <= capture ? read_lo[32*s+:32] : ((s == 7) ? slot_hi[0] : slot_lo[(s+1)%8]);
      end
    end

    always_ff @(posedge clock_hi) begin
      for (int s = 0; s < 8; s++) begin
        slot_hi[s] <= capture ? read_hi[32*s+:32] : ((s == 7) ? estimate_new[32*p+:32] : slot_hi[(s+1)%8]);
      end
    end

    for (genvar s = 0; s < 8; s++) begin : gen_word
      assign write_lo[32*s+:32] = slot_lo[s];
      assign write_hi[32*s+:32] = slot_hi[s];
    end

    assign channel_head[32*p+:32] = slot_lo[0];
    assign channel_tap[32*p+:32] = slot_hi[4];

    bse_sram_64x256 u_chan_store_lo (
      .clk     (core_clk),
      .scan_en (scan_en),
      .ce      (channel_ce),
      .we      (channel_we),
      .addr    (subband_q),
      .wdata   (write_lo),
      .rdata   (read_lo)
    );

    bse_sram_64x256 u_chan_store_hi (
      .clk     (core_clk),
      .scan_en (scan_en),
      .ce      (channel_ce),
      .we      (channel_we),
      .addr    (subband_q),
      .wdata   (write_hi),
      .rdata   (read_hi)
    );
  end

  // estimates and squares, one lane per port and part (I, Q)
  for (genvar k = 0; k < PARTS; k++) begin : gen_part
    logic [16:0]                  sum;
    logic [16:0]                  rounded;
    logic                         saturate;
    logic [15:0]                  sample;
    logic [15:0]                  stored;
    logic [16:0]                  difference;
    logic                         clock1;
    logic                         clock2;
    logic [16:0]                  sample_bits;
    logic [7:0]                   digit_one;
    logic [7:0]                   digit_two;
    logic [15:0]                  sample_q;
    logic [7:0]                   digit_one_q;
    logic [7:0]                   digit_two_q;
    logic [15:0]                  base_q;
    logic [16:0]                  difference_q;
    logic [ESTIMATE_SUM_BITS-1:0] smooth_sum;
    logic [ESTIMATE_SUM_BITS-1:0] smooth_carry;
    logic [ESTIMATE_SUM_BITS-1:0] smooth_sum_q;
    logic [ESTIMATE_SUM_BITS-1:0] smooth_carry_q;
    logic [POWER_BITS-1:0]        square_sum;
    logic [POWER_BITS-1:0]        square_carry;
    logic [POWER_BITS-1:0]        square_sum_q;
    logic [POWER_BITS-1:0]        square_carry_q;

    assign sum = beam_sums[17*k+:17];
    assign stored = channel_head[16*k+:16];

    // X = sat16(rnd(acc, 4)), which can only overflow to +32768. The
    // snapshot keeps acc[19:3], the bits that the rounding reads.
    assign rounded = 17'($signed(sum[16:1])) + 17'(sum[0]);
    assign saturate = ~sum[16] & (&sum[15:0]);
    assign sample = saturate ? 16'h7fff : rounded[15:0];
    assign difference = rounded - 17'(saturate) - 17'($signed(stored));

    // radix-4 digits of X for the squarer, recoded a stage early
    assign sample_bits = {sample, 1'b0};

    for (genvar i = 0; i < 8; i++) begin : gen_digit
      assign digit_one[i] = sample_bits[2*i+1] ^ sample_bits[2*i];
      assign digit_two[i] = (sample_bits[2*i+2] & ~sample_bits[2*i+1] & ~sample_bits[2*i]) | (~sample_bits[2*i+2] & sample_bits[2*i+1] & sample_bits[2*i]);
    end

    bse_clock_gate u_gate1 (
      .clk         (core_clk),
      .enable      (stage1_load),
      .test_enable (scan_en),
      .gated_clk   (clock1)
    );

    // without history the base is X and the difference 0, so E_new = X
    always_ff @(posedge clock1) begin
      sample_q <= sample;
      digit_one_q <= digit_one;
      digit_two_q <= digit_two;
      base_q <= history_q ? stored : sample;
      difference_q <= history_q ? difference : 17'd0;
    end

    bse_booth_smooth #(
      .WIDTH    (17),
      .SUM_BITS (ESTIMATE_SUM_BITS)
    ) u_smooth (
      .base            ({base_q[15], base_q}),
      .difference      (difference_q),
      .weight_negative (weight_negative),
      .weight_one      (weight_one),
      .weight_two      (weight_two),
      .sum             (smooth_sum),
      .carry           (smooth_carry)
    );

    bse_booth_square #(
      .SUM_BITS (POWER_BITS)
    ) u_square (
      .value    (sample_q),
      .one      (digit_one_q),
      .two      (digit_two_q),
      .sum      (square_sum),
      .carry    (square_carry)
    );

    bse_clock_gate u_gate2 (
      .clk         (core_clk),
      .enable      (stage2_load),
      .test_enable (scan_en),
      .gated_clk   (clock2)
    );

    always_ff @(posedge clock2) begin
      smooth_sum_q <= smooth_sum;
      smooth_carry_q <= smooth_carry;
      square_sum_q <= square_sum;
      square_carry_q <= square_carry;
    end

    // E_new = floor(total / 256), which lies between base and X
    assign estimate_new[16*k+:16] = 16'((smooth_sum_q + smooth_carry_q) >> 8);

    assign square_terms[POWER_BITS*2*k+:POWER_BITS] = square_sum_q;
    assign square_terms[POWER_BITS*(2*k+1)+:POWER_BITS] = square_carry_q;
  end

  // instantaneous power, carry-save over all parts
  bse_carry_save #(
    .WIDTH (POWER_BITS),
    .COUNT (2 * PARTS)
  ) u_power_tree (
    .operands (square_terms),
    .sum      (power_sum),
    .carry    (power_carry)
  );

  bse_power_decode u_decode (
    .code  (power_slot[0]),
    .value (power_old)
  );

  bse_clock_gate u_gate3 (
    .clk         (core_clk),
    .enable      (stage3_load),
    .test_enable (scan_en),
    .gated_clk   (clock3)
  );

  always_ff @(posedge clock3) begin
    power_sum_q <= power_sum;
    power_carry_q <= power_carry;
    power_old_q <= power_old;
  end

  // p and p - P_old, exact in 34 bits
  assign power_total = 33'(power_sum_q + power_carry_q);
  assign power_change = power_sum_q + power_carry_q - {1'b0, power_old_q};

  bse_clock_gate u_gate4 (
    .clk         (core_clk),
    .enable      (stage4_load),
    .test_enable (scan_en),
    .gated_clk   (clock4)
  );

  always_ff @(posedge clock4) begin
    power_base_q <= history_q ? power_old_q : power_total;
    power_difference_q <= history_q ? power_change : '0;
  end

  // smoothed power
  bse_booth_smooth #(
    .WIDTH    (POWER_BITS),
    .SUM_BITS (POWER_SUM_BITS)
  ) u_power_smooth (
    .base            ({1'b0, power_base_q}),
    .difference      (power_difference_q),
    .weight_negative (weight_negative),
    .weight_one      (weight_one),
    .weight_two      (weight_two),
    .sum             (power_smooth_sum),
    .carry           (power_smooth_carry)
  );

  bse_clock_gate u_gate5 (
    .clk         (core_clk),
    .enable      (stage5_load),
    .test_enable (scan_en),
    .gated_clk   (clock5)
  );

  always_ff @(posedge clock5) begin
    power_smooth_sum_q <= power_smooth_sum;
    power_smooth_carry_q <= power_smooth_carry;
  end

  assign power_smoothed = 33'((power_smooth_sum_q + power_smooth_carry_q) >> 8);

  bse_clock_gate u_gate6 (
    .clk         (core_clk),
    .enable      (stage6_load),
    .test_enable (scan_en),
    .gated_clk   (clock6)
  );

  always_ff @(posedge clock6) begin
    power_new_q <= power_smoothed;
  end

  bse_power_encode u_encode (
    .value (power_new_q),
    .code  (power_code)
  );

  // beam-power store
  bse_clock_gate u_gate_power (
    .clk         (core_clk),
    .enable      (capture | power_shift),
    .test_enable (scan_en),
    .gated_clk   (clock_power)
  );

  always_ff @(posedge clock_power) begin
    for (int s = 0; s < 16; s++) begin
      power_slot[s] <= capture ? power_read[16*s+:16] : ((s == 15) ? power_code : power_slot[(s+1)%16]);
    end
  end

  for (genvar s = 0; s < 16; s++) begin : gen_power_word
    assign power_write[16*s+:16] = power_slot[s];
  end

  bse_sram_64x256 u_power_store (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (power_ce),
    .we      (power_we),
    .addr    (subband_q),
    .wdata   (power_write),
    .rdata   (power_read)
  );

  // selection
  bse_selector #(
    .PORTS (PORTS)
  ) u_selector (
    .core_clk  (core_clk),
    .scan_en   (scan_en),
    .insert    (select_insert),
    .start     (select_start),
    .all_beams (all_beams_q),
    .power     (power_new_q),
    .code      (power_code),
    .estimate  (channel_tap),
    .track     (track),
    .beams     (selected_beams),
    .codes     (selected_codes),
    .estimates (selected_estimates)
  );

  // index table entry and report words
  assign discard_issue = discard_pending & (~running | step > STEP_END);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      table_we <= 1'b0;
      report_valid <= 1'b0;
      report_done <= 1'b0;
      report_discard <= 1'b0;
    end else begin
      table_we <= running && step == STEP_HEADER;
      report_valid <= running && step >= STEP_HEADER && step <= STEP_LAST_WORD;
      report_done <= running && step == STEP_END && symbol_end_q;
      report_discard <= discard_issue;
    end
  end

  always_ff @(posedge core_clk) begin
    report_word <= 2'(step - STEP_HEADER);
  end

  assign table_addr = subband_q;
  assign table_data = selected_beams;

  assign header = {selected_codes, 27'd0, history_q, slot_q, symbol_q, subband_q, selected_beams};

  always_comb begin
    report_data = header;
    for (int p = 0; p < PORTS; p++) begin
      if (report_word == 2'(p + 1)) begin
        report_data = selected_estimates[128*p+:128];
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

  // accepted subbands close at least 32 cycles apart
  assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0 || !reset_seen) accept |-> !running || step == STEP_FINAL);

  // flag indices
  a_read_history: assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0 || !reset_seen) accept |-> snap_subband < 6'(SUBBANDS_MAX));
  a_write_history: assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0 || !reset_seen) running && step == STEP_POWER_WRITE |-> subband_q < 6'(SUBBANDS_MAX));
`endif

endmodule
