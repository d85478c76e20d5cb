`timescale 1ns/1ps

module meerane_bse_tb;
  import bse_model_pkg::*;

  // both come from the bench defines of the design description
  localparam int PORTS = `BSE_PORTS;
  localparam logic [31:0] STATUS_FLAGS = 32'h0000_010F;

  // The slave raises its ready one lite_clk cycle after both write valids,
  // so a write driven from a lite_clk edge is taken four core edges later.
  localparam int WRITE_TAKEN = 4;

  logic         core_clk = 1'b0;
  logic         core_rst_n;
  logic         s_ant_tvalid = 1'b0;
  logic [383:0] s_ant_tdata = '0;
  logic         s_ant_tlast = 1'b0;
  logic [15:0]  s_ant_tuser = '0;
  logic         m_beam_tvalid;
  logic [111:0] m_beam_tdata;
  logic         m_beam_tlast;
  logic [6:0]   m_beam_tuser;
  logic         m_est_tvalid;
  logic         m_est_tready = 1'b0;
  logic [127:0] m_est_tdata;
  logic         m_est_tlast;
  logic         s_axil_aclk;
  logic         s_axil_aresetn;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [11:0]  s_axil_awaddr = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b0;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [11:0]  s_axil_araddr = '0;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b0;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  `BSE_TOP dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .s_ant_tvalid   (s_ant_tvalid),
    .s_ant_tdata    (s_ant_tdata),
    .s_ant_tlast    (s_ant_tlast),
    .s_ant_tuser    (s_ant_tuser),
    .m_beam_tvalid  (m_beam_tvalid),
    .m_beam_tdata   (m_beam_tdata),
    .m_beam_tlast   (m_beam_tlast),
    .m_beam_tuser   (m_beam_tuser),
    .m_est_tvalid   (m_est_tvalid),
    .m_est_tready   (m_est_tready),
    .m_est_tdata    (m_est_tdata),
    .m_est_tlast    (m_est_tlast),
    .s_axil_aclk    (s_axil_aclk),
    .s_axil_aresetn (s_axil_aresetn),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // stimulus sources

  function automatic logic [11:0] to_sample(real value);
    int whole;
    whole = (value >= 0.0) ? int'($floor(value + 0.5)) : -int'($floor(-value + 0.5));
    if (whole > 2047) whole = 2047;
    if (whole < -2048) whole = -2048;
    return 12'(whole);
  endfunction

  function automatic real uniform();
    return (real'($urandom_range(20000)) - 10000.0) / 10000.0;
  endfunction

  class channel;
    virtual function void sample(int beat, bit dmrs, int pilot_a, int pilot_b, output logic [383:0] data);
      for (int i = 0; i < 12; i++) data[32*i +: 32] = $urandom;
    endfunction
  endclass

  class path_channel extends channel;
    int port [$];
    real gain [$];
    real beam_first [$];
    real beam_last [$];
    real phase [$];
    real noise;

    function new(real noise_level);
      noise = noise_level;
    endfunction

    function void add(int port_number, real amplitude, real first, real last, real angle);
      port.push_back(port_number);
      gain.push_back(amplitude);
      beam_first.push_back(first);
      beam_last.push_back(last);
      phase.push_back(angle);
    endfunction

    virtual function void sample(int beat, bit dmrs, int pilot_a, int pilot_b, output logic [383:0] data);
      real re [16];
      real im [16];
      real symbol_re [MAX_PORTS];
      real symbol_im [MAX_PORTS];
      real beam;
      real angle;
      real h_re;
      real h_im;
      int comb;
      int pilot;
      comb = beat & 1;
      pilot = beat >> 1;
      for (int p = 0; p < MAX_PORTS; p++) begin
        if (dmrs && port_comb(p) == comb) begin
          symbol_re[p] = occ_sign(p, pilot) * pilot_a * 0.70710678;
          symbol_im[p] = occ_sign(p, pilot) * pilot_b * 0.70710678;
        end else begin
          symbol_re[p] = ($urandom_range(1) ? 0.70710678 : -0.70710678);
          symbol_im[p] = ($urandom_range(1) ? 0.70710678 : -0.70710678);
        end
      end
      for (int a = 0; a < 16; a++) begin
        re[a] = noise * uniform();
        im[a] = noise * uniform();
      end
      foreach (port[i]) begin
        if (port[i] >= PORTS) continue;
        beam = beam_first[i] + (beam_last[i] - beam_first[i]) * beat / real'(SYMBOL_BEATS - 1);
        for (int a = 0; a < 16; a++) begin
          angle = 6.283185307 * a * beam / 16.0 + phase[i];
          h_re = gain[i] * $cos(angle);
          h_im = gain[i] * $sin(angle);
          re[a] += symbol_re[port[i]] * h_re - symbol_im[port[i]] * h_im;
          im[a] += symbol_re[port[i]] * h_im + symbol_im[port[i]] * h_re;
        end
      end
      for (int a = 0; a < 16; a++) data[24*a +: 24] = {to_sample(im[a]), to_sample(re[a])};
    endfunction
  endclass

  // Only antennas 0, 4, 8 and 12 carry signal, in multiples of 4, so every
  // rounding in the FFT is exact and a pilot rotation passes straight through
  // to the beams. Each pilot then despreads to the same value.
  class exact_channel extends channel;
    int h_re [MAX_PORTS][4];
    int h_im [MAX_PORTS][4];

    function new();
      for (int p = 0; p < MAX_PORTS; p++) begin
        for (int g = 0; g < 4; g++) begin
          h_re[p][g] = 0;
          h_im[p][g] = 0;
        end
      end
    endfunction

    function void set(int port_number, int group, int re, int im);
      h_re[port_number][group] = re;
      h_im[port_number][group] = im;
    endfunction

    virtual function void sample(int beat, bit dmrs, int pilot_a, int pilot_b, output logic [383:0] data);
      int unit_re;
      int unit_im;
      int sign;
      int re;
      int im;
      int choice;
      if (dmrs) begin
        unit_re = (pilot_a + pilot_b) / 2;
        unit_im = (pilot_b - pilot_a) / 2;
      end else begin
        choice = $urandom_range(3);
        unit_re = (choice == 0) ? 1 : (choice == 2) ? -1 : 0;
        unit_im = (choice == 1) ? 1 : (choice == 3) ? -1 : 0;
      end
      data = '0;
      for (int g = 0; g < 4; g++) begin
        re = 0;
        im = 0;
        for (int p = 0; p < PORTS; p++) begin
          // With both combs in use a port is sent on its own comb alone. With
          // comb 0 alone, comb 1 carries ports 0 and 1 too, so that a comb 0
          // accumulator that also loads on comb 1 is seen.
          if (dmrs && PORTS > 2 && port_comb(p) != (beat & 1)) continue;
          sign = dmrs ? occ_sign(p, beat >> 1) : 1;
          re += sign * (unit_re * h_re[p][g] - unit_im * h_im[p][g]);
          im += sign * (unit_re * h_im[p][g] + unit_im * h_re[p][g]);
        end
        data[96*g +: 24] = {12'(im), 12'(re)};
      end
    endfunction
  endclass

  // subband 0 steered at one beam, every later subband an exact tie between
  // beams 0, 3, 4, 7, 8, 11, 12 and 15
  class tie_channel extends exact_channel;
    path_channel lead;
    int lead_beats;

    function new(int pairs, real lead_beam, int amplitude);
      super.new();
      lead_beats = (lead_beam < 0.0) ? 0 : 4 * pairs;
      lead = new(0.0);

      // port 2 repeats port 0 on the other comb, so the powers still tie
      for (int p = 0; p < MAX_PORTS; p += 2) begin
        lead.add(p, 600.0, lead_beam, lead_beam, 0.0);
        set(p, 0, 2 * amplitude, 0);
        set(p, 1, amplitude, -amplitude);
        set(p, 2, 0, 0);
        set(p, 3, amplitude, amplitude);
      end
    endfunction

    virtual function void sample(int beat, bit dmrs, int pilot_a, int pilot_b, output logic [383:0] data);
      if (beat < lead_beats) lead.sample(beat, dmrs, pilot_a, pilot_b, data);
      else super.sample(beat, dmrs, pilot_a, pilot_b, data);
    endfunction
  endclass

  // Every antenna at 2047 or -2048, steered at one beam. With reverse_from
  // set, a DMRS subband turns the pattern round on that beat, so that the
  // sums first reach the accumulator limits and then come back from them.
  class fullscale_channel extends channel;
    int beam;
    bit flat;
    logic [11:0] flat_value;
    int subband_beats;
    int reverse_from;

    function new(int beam_number, bit flat_pattern, logic [11:0] value);
      beam = beam_number;
      flat = flat_pattern;
      flat_value = value;
      subband_beats = 1;
      reverse_from = 0;
    endfunction

    virtual function void sample(int beat, bit dmrs, int pilot_a, int pilot_b, output logic [383:0] data);
      real angle;
      int sign_re;
      int sign_im;
      int unit_re;
      int unit_im;
      int re;
      int im;
      for (int a = 0; a < 16; a++) begin
        if (flat) begin
          data[24*a +: 24] = {flat_value, flat_value};
          continue;
        end
        angle = 6.283185307 * a * beam / 16.0 + ((!dmrs && beat[1]) ? 3.14159265 : 0.0);
        sign_re = ($cos(angle) >= 0.0) ? 1 : -1;
        sign_im = ($sin(angle) >= 0.0) ? 1 : -1;
        unit_re = dmrs ? (pilot_a + pilot_b) / 2 : 1;
        unit_im = dmrs ? (pilot_b - pilot_a) / 2 : 0;
        re = sign_re * unit_re - sign_im * unit_im;
        im = sign_re * unit_im + sign_im * unit_re;
        if (dmrs && reverse_from > 0 && beat % subband_beats >= reverse_from) begin
          re = -re;
          im = -im;
        end
        data[24*a +: 24] = {(im > 0) ? 12'sd2047 : -12'sd2048, (re > 0) ? 12'sd2047 : -12'sd2048};
      end
    endfunction
  endclass

  // Every antenna carries the same value, so beam 0 alone has signal and every
  // FFT rounding is exact: a pilot adds 4*h*(1-j) to the beam 0 sums of its
  // port. In each subband one part of one port of each comb sums to exactly a
  // target, which lies just below the rounding limit of the estimate with one
  // bit of that limit cleared, or on a limit. The other parts stay near zero.
  class limit_channel extends channel;
    int pairs;
    int first_case;

    function new(int subband_pairs, int first);
      pairs = subband_pairs;
      first_case = first;
    endfunction

    function void active(int subband, int comb, output int port, output int part, output int target);
      int special [8] = '{524280, 524272, -524288, -524280, -8, 8, 0, 262136};
      int t;
      t = first_case + subband;
      if (comb == 0 && t < 64) begin
        port = t / 32;
        part = (t / 16) % 2;
        target = 524280 - 8 * (1 << (t % 16));
      end else if (comb == 0) begin
        port = ((t - 64) % 4) / 2;
        part = (t - 64) % 2;
        target = special[(t - 64) % 8];
      end else if (t < 32) begin
        port = 2;
        part = t / 16;
        target = 524280 - 8 * (1 << (t % 16));
      end else begin
        port = 2;
        part = (t - 32) % 2;
        target = special[((t - 32) / 2) % 8];
      end
    endfunction

    // the same step on both pilots of a pair, so ports 0 and 1 stay apart
    function int pilot_step(int target, int count, int pair);
      int base;
      int rest;
      int unit;
      base = 4 * ((target / 2) / (4 * count));
      rest = target / 2 - base * count;
      unit = (rest < 0) ? -4 : 4;
      return base + ((pair < rest / unit) ? unit : 0);
    endfunction

    virtual function void sample(int beat, bit dmrs, int pilot_a, int pilot_b, output logic [383:0] data);
      int comb;
      int subband;
      int count;
      int port;
      int part;
      int target;
      int steps [2];
      int h_re;
      int h_im;
      int sign;
      int unit_re;
      int unit_im;
      int x_re;
      int x_im;
      data = '0;
      if (!dmrs) return;

      // below three ports comb 1 repeats comb 0
      comb = (PORTS > 2) ? (beat & 1) : 0;
      subband = beat / (4 * pairs);
      count = (SYMBOL_BEATS - 4 * pairs * subband) / 4;
      if (count > pairs) count = pairs;
      active(subband, comb, port, part, target);
      steps[part] = pilot_step(target, count, (beat % (4 * pairs)) / 4);
      steps[1 - part] = (steps[part] % 8 != 0) ? 4 : 0;
      h_re = (steps[0] - steps[1]) / 8;
      h_im = (steps[0] + steps[1]) / 8;

      sign = occ_sign(port, beat >> 1);
      unit_re = (pilot_a + pilot_b) / 2;
      unit_im = (pilot_b - pilot_a) / 2;
      x_re = sign * (unit_re * h_re - unit_im * h_im);
      x_im = sign * (unit_re * h_im + unit_im * h_re);
      for (int a = 0; a < 16; a++) data[24*a +: 24] = {12'(x_im), 12'(x_re)};
    endfunction
  endclass

  class symbol_plan;
    bit dmrs;
    bit stray;
    int symbol;
    int slot;
    int beats;
    int last_at;
    int gap_before;
    int gap_percent;
    bit user_noise;
    bit completed;
    longint first_edge;
    channel source;
    bit pilot [SYMBOL_BEATS];

    function new(bit dmrs_symbol, int slot_number, int symbol_number, channel chan);
      dmrs = dmrs_symbol;
      stray = 0;
      slot = slot_number;
      symbol = symbol_number;
      beats = SYMBOL_BEATS;
      last_at = SYMBOL_BEATS - 1;
      gap_before = 0;
      gap_percent = 0;
      user_noise = 1;
      completed = 0;
      first_edge = -1;
      source = chan;
    endfunction

    // the symbol ends with tlast on beat `beat`
    function void end_at(int beat);
      last_at = beat;
      beats = beat + 1;
    endfunction

    function int closing_beat();
      return (last_at >= 0 && last_at < SYMBOL_BEATS) ? last_at : SYMBOL_BEATS - 1;
    endfunction
  endclass

  class axi_op;
    bit write;
    bit read;
    logic [11:0] write_address;
    logic [31:0] write_data;
    logic [3:0] strobe;
    logic [11:0] read_address;
    bit raw;
    bit unsure;
    logic [31:0] required;
    bit aw_done;
    bit w_done;
    bit b_done;
    bit ar_done;
    bit r_done;
    bit done;
    bit abandoned;
    longint predicted_edge;
    longint write_edge;
    longint response_edge;
    longint read_edge;
    logic [1:0] expect_bresp;
    logic [1:0] expect_rresp;
    logic [31:0] expect_rdata;
    logic [1:0] bresp;
    logic [1:0] rresp;
    logic [31:0] rdata;
    int lite_cycles;

    function new();
      write = 0;
      read = 0;
      write_address = '0;
      write_data = '0;
      strobe = 4'hF;
      read_address = '0;
      raw = 0;
      unsure = 0;
      required = 32'h0000_010F;
      aw_done = 0;
      w_done = 0;
      b_done = 0;
      ar_done = 0;
      r_done = 0;
      done = 0;
      abandoned = 0;
      predicted_edge = -1;
      write_edge = -1;
      response_edge = -1;
      read_edge = -1;
      expect_bresp = RESP_OKAY;
      expect_rresp = RESP_OKAY;
      expect_rdata = '0;
      lite_cycles = 0;
    endfunction
  endclass

  // bench state

  bse_model model;
  string test_name;
  real period_ns;
  longint edge_count = 0;
  longint now_edge = 0;
  longint max_cycles = 400000;
  int errors = 0;
  string first_errors [$];
  bit checks_on = 0;
  longint checks_from = 0;
  bit finished = 0;
  bit require_saturation = 0;

  always @(posedge core_clk) edge_count <= edge_count + 1;

  function void fail(string text);
    errors++;
    if (first_errors.size() < 8) first_errors.push_back($sformatf("edge %0d: %s", now_edge, text));
    if (errors <= 20) $display("MISMATCH edge %0d: %s", now_edge, text);
  endfunction

  // antenna stream
  symbol_plan plan_queue [$];
  symbol_plan plan;
  int plan_beat;
  int plan_gap;

  // resets
  int core_reset_request = 0;
  int core_reset_left = 0;
  bit in_core_reset = 0;
  longint core_reset_first = -100;
  longint core_release_edge = -100;
  int lite_reset_request = 0;
  int lite_reset_length = 0;
  bit lite_reset_active = 0;
  int lite_low_count = 0;
  longint lite_first_low = -1;
  bit lite_low_prev = 0;
  bit lite_reset_seen = 0;
  bit lite_was_high = 0;
  bit lite_just_released = 0;
  longint last_lite_edge = -1;

  // a register write timed to be taken on a chosen edge
  axi_op timed_op;
  longint timed_edge = -1;

  // a reset placed relative to a COMMAND write
  axi_op trial_op;
  int trial_kind = 0;
  int trial_offset = 0;
  longint trial_fire = -1;

  // AXI4-Lite master
  axi_op axi_queue [$];
  axi_op axi_current;
  logic obs_awready = 1'b0;
  logic obs_wready = 1'b0;
  logic obs_bvalid = 1'b0;
  logic [1:0] obs_bresp = '0;
  logic obs_arready = 1'b0;
  logic obs_rvalid = 1'b0;
  logic [31:0] obs_rdata = '0;
  logic [1:0] obs_rresp = '0;
  int axil_ready_percent = 100;
  int axi_accesses = 0;
  int command_writes = 0;

  // beam monitor
  beam_word_t beam_late [$];
  logic [111:0] beam_hold_data;
  logic [6:0] beam_hold_user;
  logic beam_hold_last;
  bit beam_data_known = 0;
  bit beam_reset_seen = 1;
  longint beam_symbol_first = -1;
  int beam_words = 0;
  int worst_latency = 0;
  int longest_symbol = 0;
  int beam_saturated_high = 0;
  int beam_saturated_low = 0;

  // estimate monitor
  int est_ready_percent = 100;
  bit est_ready_hold = 0;
  int est_stall_percent = 0;
  int est_stall_left = 0;
  int est_stalls = 0;
  bit [1:0] est_stalled_ends = '0;
  bit est_report_open = 0;
  longint est_last_taken = -1;
  logic est_prev_valid = 0;
  logic est_prev_ready = 0;
  logic [127:0] est_prev_data;
  logic est_prev_last;
  logic [127:0] est_hold_data;
  logic est_hold_last = 1'b0;
  bit est_data_known = 0;
  int est_words_since_reset = 0;
  int report_words = 0;
  int reports_received = 0;
  int est_saturated_high = 0;
  int est_saturated_low = 0;
  bit [MAX_PORTS-1:0] silent_ports [16];
  int port_words [MAX_PORTS];
  int expect_first [16];
  int expect_pick [16][SUBBAND_SLOTS];
  limit_channel limit_source [16];
  int limits_checked = 0;
  int picks_checked = 0;
  int silent_checked = 0;
  int strongest_checked = 0;
  int expect_history [int];
  bit history_checked [int];
  int histories_checked = 0;

  // clock

  initial begin
    real half_high;
    real half_low;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.889;
    half_high = $floor(period_ns * 500.0) / 1000.0;
    half_low = period_ns - half_high;
    forever begin
      #(half_low) core_clk = 1'b1;
      #(half_high) core_clk = 1'b0;
    end
  end

  // everything that touches the pins happens on the falling edge, in this order

  always @(negedge core_clk) if (!finished) step();

  function void step();
    longint sample;
    bit lite_rise;
    sample = edge_count + 1;
    now_edge = sample;
    lite_rise = (s_axil_aclk === 1'b1) && !lite_was_high;
    lite_was_high = (s_axil_aclk === 1'b1);

    model.report_decide(sample);
    if (checks_on && sample >= checks_from) beam_monitor(sample);
    est_monitor(sample);
    if (lite_rise) begin
      last_lite_edge = sample - 1;
      timed_hook(sample - 1);
      axi_step(sample - 1);
    end
    trial_hook(sample);
    reset_control(sample);
    antenna_drive(sample);

    if (sample > max_cycles) begin
      fail($sformatf("watchdog: run exceeded %0d cycles", max_cycles));
      conclude();
    end
  endfunction

  // beam stream

  function void beam_monitor(longint sample);
    beam_word_t word;
    int lanes [8];

    if (!beam_reset_seen && sample >= core_reset_first + 2) begin
      beam_hold_user = '0;
      beam_hold_last = 1'b0;
      beam_data_known = 0;
      beam_reset_seen = 1;
    end

    while (model.beam_expected.size() > 0 && model.beam_expected[0].cycle < sample) begin
      word = model.beam_expected.pop_front();
      fail($sformatf("beam word due on edge %0d (subband %0d) did not appear", word.cycle, word.user[6:1]));
      beam_late.push_back(word);
    end

    if (m_beam_tvalid === 1'b1) begin
      if (model.beam_expected.size() > 0 && model.beam_expected[0].cycle == sample) begin
        word = model.beam_expected.pop_front();
        if (m_beam_tdata !== word.data || m_beam_tuser !== word.user || m_beam_tlast !== word.last)
          fail($sformatf("beam word: got data %h user %h last %b, expected data %h user %h last %b",
                         m_beam_tdata, m_beam_tuser, m_beam_tlast, word.data, word.user, word.last));
        if (worst_latency < LATENCY) worst_latency = LATENCY;
      end else begin
        fail($sformatf("unexpected beam word, user %h last %b", m_beam_tuser, m_beam_tlast));
        if (beam_late.size() > 0) begin
          word = beam_late.pop_front();
          if (sample - word.cycle + LATENCY > worst_latency) worst_latency = int'(sample - word.cycle + LATENCY);
        end
      end
      beam_words++;
      if (m_beam_tuser[0]) beam_symbol_first = sample;
      if (m_beam_tlast && beam_symbol_first >= 0 && sample - beam_symbol_first + 1 > longest_symbol)
        longest_symbol = int'(sample - beam_symbol_first + 1);
      for (int i = 0; i < 8; i++) begin
        lanes[i] = int'($signed(m_beam_tdata[14*i +: 14]));
        if (lanes[i] == 8191) beam_saturated_high++;
        if (lanes[i] == -8192) beam_saturated_low++;
      end
      beam_hold_data = m_beam_tdata;
      beam_hold_user = m_beam_tuser;
      beam_hold_last = m_beam_tlast;
      beam_data_known = 1;
    end else if (m_beam_tvalid === 1'b0) begin
      if (model.beam_expected.size() > 0 && model.beam_expected[0].cycle == sample) begin
        word = model.beam_expected.pop_front();
        fail($sformatf("beam word due on edge %0d (subband %0d) did not appear", word.cycle, word.user[6:1]));
        beam_late.push_back(word);
      end
      if (m_beam_tuser !== beam_hold_user || m_beam_tlast !== beam_hold_last)
        fail($sformatf("m_beam_tuser/tlast changed while m_beam_tvalid was low: %h %b, held %h %b",
                       m_beam_tuser, m_beam_tlast, beam_hold_user, beam_hold_last));
      if (beam_data_known && m_beam_tdata !== beam_hold_data)
        fail("m_beam_tdata changed while m_beam_tvalid was low");
    end else begin
      fail("m_beam_tvalid is unknown");
    end
  endfunction

  // estimate stream

  function void est_monitor(longint sample);
    bit ready;
    bit reset_acting;
    bit shown;

    ready = !est_ready_hold && ($urandom_range(99) < est_ready_percent);

    // Stalls of 1 to 12 edges in turn, each from the edge that first shows
    // a word: the first and last words of every report and some in between.
    if (est_stall_percent > 0) begin
      shown = m_est_tvalid === 1'b1 && (!est_prev_valid || est_prev_ready);
      if (est_stall_left == 0 && shown &&
          (!est_report_open || m_est_tlast === 1'b1 || $urandom_range(99) < est_stall_percent)) begin
        est_stall_left = est_stalls % 12 + 1;
        est_stalls++;
        if (!est_report_open) est_stalled_ends[0] = 1;
        if (m_est_tlast === 1'b1) est_stalled_ends[1] = 1;
      end
      ready = est_stall_left == 0;
      if (est_stall_left > 0) est_stall_left--;
    end

    // the last word of a report held to a chosen edge
    if (est_last_taken >= 0 && m_est_tvalid === 1'b1 && m_est_tlast === 1'b1) begin
      ready = sample >= est_last_taken;
      if (ready) est_last_taken = -1;
    end
    m_est_tready = ready;
    if (!checks_on || sample < checks_from) begin
      est_prev_valid = 0;
      return;
    end
    reset_acting = sample >= core_reset_first + 2 && (in_core_reset || sample <= core_release_edge);
    if (sample == core_reset_first + 2) begin
      est_words_since_reset = 0;
      est_hold_last = 1'b0;
      est_data_known = 0;
    end

    if (m_est_tvalid !== 1'b0 && m_est_tvalid !== 1'b1) fail("m_est_tvalid is unknown");
    if (reset_acting && m_est_tvalid !== 1'b0) fail("m_est_tvalid is high during core reset");
    if (est_prev_valid && !est_prev_ready && !reset_acting && sample != core_reset_first + 2) begin
      if (m_est_tvalid !== 1'b1 || m_est_tdata !== est_prev_data || m_est_tlast !== est_prev_last)
        fail("m_est_tdata/tlast/tvalid changed while waiting for m_est_tready");
    end
    if (sample >= core_reset_first + 2 && est_words_since_reset == 0 && m_est_tvalid !== 1'b1 && m_est_tlast !== 1'b0)
      fail("m_est_tlast is not 0 after core reset");

    // held between words and between reports
    if (m_est_tvalid === 1'b1) begin
      est_hold_data = m_est_tdata;
      est_hold_last = m_est_tlast;
      est_data_known = 1;
    end else if (sample > core_reset_first + 2) begin
      if (m_est_tlast !== est_hold_last)
        fail($sformatf("m_est_tlast changed to %b while m_est_tvalid was low", m_est_tlast));
      if (est_data_known && m_est_tdata !== est_hold_data)
        fail("m_est_tdata changed while m_est_tvalid was low");
    end

    // a word on every edge with m_est_tready high from the first word of a
    // report to its last, and the first word on its edge
    if (reset_acting) begin
      est_report_open = 0;
    end else begin
      if (est_report_open && ready && m_est_tvalid !== 1'b1)
        fail("no estimate word on an edge with m_est_tready high inside a report");
      if (!est_report_open && m_est_tvalid === 1'b1) begin
        est_report_open = 1;
        if (model.report_expected.size() > 0 && model.report_expected[0].shown >= 0 &&
            model.report_expected[0].shown != sample)
          fail($sformatf("first word of the report of symbol %0d shown on edge %0d, expected on edge %0d",
                         model.report_expected[0].symbol, sample, model.report_expected[0].shown));
      end
    end

    if (m_est_tvalid === 1'b1 && ready) begin
      est_word(sample, m_est_tdata, m_est_tlast);
      est_words_since_reset++;
      if (m_est_tlast === 1'b1) est_report_open = 0;
    end

    est_prev_valid = (m_est_tvalid === 1'b1);
    est_prev_ready = ready;
    est_prev_data = m_est_tdata;
    est_prev_last = m_est_tlast;
  endfunction

  function void est_word(longint sample, logic [127:0] data, logic last);
    report_word_t word;
    logic [15:0] lane;
    int key;
    if (model.report_expected.size() == 0) begin
      fail($sformatf("unexpected report word %h last %b", data, last));
      if (last) model.report_taken(sample);
      return;
    end
    word = model.report_expected.pop_front();
    if (data !== word.data || last !== word.last)
      fail($sformatf("report word %0d of subband %0d, symbol %0d: got %h last %b, expected %h last %b",
                     word.index, word.subband, word.symbol, data, last, word.data, word.last));
    report_words++;
    if (last) begin
      reports_received++;
      model.report_taken(sample);
    end

    // explicit properties of chosen runs
    if (limit_source[word.symbol] != null) limit_check(word, data);
    if (word.index == 0) begin
      key = history_key(int'(word.data[35:26]), word.symbol, word.subband);
      if (expect_history.exists(key)) begin
        histories_checked++;
        history_checked[key] = 1;
        if (data[36] !== 1'(expect_history[key]))
          fail($sformatf("slot %0d symbol %0d subband %0d: history bit %b, expected %0d",
                         word.data[35:26], word.symbol, word.subband, data[36], expect_history[key]));
      end
      if (expect_first[word.symbol] >= 0) strongest_checked++;
      if (expect_first[word.symbol] >= 0 && data[3:0] != 4'(expect_first[word.symbol]))
        fail($sformatf("symbol %0d subband %0d: strongest beam %0d, expected %0d",
                       word.symbol, word.subband, data[3:0], expect_first[word.symbol]));
      if (expect_first[word.symbol] >= 0 && data[79:64] == 16'd0)
        fail($sformatf("symbol %0d subband %0d: power code of the strongest beam is 0", word.symbol, word.subband));
      if (expect_pick[word.symbol][word.subband] >= 0) begin
        picks_checked++;
        if (data[15:0] != 16'(expect_pick[word.symbol][word.subband]))
          fail($sformatf("symbol %0d subband %0d: selected %h, expected %h", word.symbol, word.subband,
                         data[15:0], 16'(expect_pick[word.symbol][word.subband])));
      end
    end else begin
      port_words[word.index - 1]++;
      if (silent_ports[word.symbol][word.index - 1]) begin
        silent_checked++;
        if (data != '0)
          fail($sformatf("symbol %0d subband %0d: silent port %0d estimate %h is not zero",
                         word.symbol, word.subband, word.index - 1, data));
      end
      for (int i = 0; i < 8; i++) begin
        lane = data[16*i +: 16];
        if (lane == 16'h7FFF) est_saturated_high++;
        if (lane == 16'h8000) est_saturated_low++;
      end
    end
  endfunction

  function int history_key(int slot, int symbol, int subband);
    return (slot * 16 + symbol) * SUBBAND_SLOTS + subband;
  endfunction

  // beam 0 first, and the estimate of the part that the subband aims at
  function void limit_check(report_word_t word, logic [127:0] data);
    int port;
    int part;
    int target;
    longint expected;
    if (word.index == 0) begin
      if (data[3:0] != 4'd0)
        fail($sformatf("symbol %0d subband %0d: strongest beam %0d, expected 0", word.symbol, word.subband, data[3:0]));
      return;
    end
    limit_source[word.symbol].active(word.subband, port_comb(word.index - 1), port, part, target);
    if (port != word.index - 1) return;
    limits_checked++;
    expected = sat(rnd(target, 4), 16);
    if (longint'($signed(data[16*part +: 16])) != expected)
      fail($sformatf("symbol %0d subband %0d: port %0d part %0d estimate %0d from a sum of %0d, expected %0d",
                     word.symbol, word.subband, port, part, $signed(data[16*part +: 16]), target, expected));
  endfunction

  // AXI4-Lite master, stepped on each rising edge of s_axil_aclk (edge L).
  // Handshakes are judged after the edge, from the values driven and seen
  // before it, so that a stopped clock never fakes one.

  function void axi_step(longint lite_edge);
    bit low_now;
    logic [31:0] status_value;
    logic [31:0] status_known;
    axi_op op;

    low_now = (s_axil_aresetn !== 1'b1);
    op = axi_current;
    if (op != null) begin
      if (op.abandoned) op = null;
    end

    if (checks_on && lite_low_prev &&
        (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_bvalid !== 1'b0 ||
         s_axil_arready !== 1'b0 || s_axil_rvalid !== 1'b0))
      fail("AXI4-Lite ready or valid output high during s_axil_aresetn");

    // handshakes on lite_edge L
    if (op != null) begin
      if (s_axil_arvalid && obs_arready === 1'b1 && !op.ar_done) begin
        op.ar_done = 1;
        op.read_edge = lite_edge;
        op.expect_rresp = model.reg_read(lite_edge, op.read_address, op.expect_rdata);
      end
      if (s_axil_awvalid && obs_awready === 1'b1) op.aw_done = 1;
      if (s_axil_wvalid && obs_wready === 1'b1) op.w_done = 1;
      if (op.aw_done != op.w_done) fail("awready and wready were not high together");
      if (op.write && op.aw_done && op.w_done && op.write_edge < 0) begin
        op.write_edge = lite_edge;
        if (op.write_address == ADDR_COMMAND) command_writes++;
        if (op.unsure) begin
          op.expect_bresp = RESP_OKAY;
          model.command(lite_edge, op.write_data[0], op.write_data[1], 1);
        end else begin
          op.expect_bresp = model.reg_write(lite_edge, op.write_address, op.write_data, op.strobe);
        end
      end
      if (obs_bvalid === 1'b1 && s_axil_bready) begin
        if (op.write_edge < 0 || op.b_done) fail("write response without a write");
        else begin
          op.b_done = 1;
          op.response_edge = lite_edge;
          op.bresp = obs_bresp;
          if (obs_bresp !== op.expect_bresp)
            fail($sformatf("write to %h: bresp %b, expected %b", op.write_address, obs_bresp, op.expect_bresp));
        end
      end
      if (obs_rvalid === 1'b1 && s_axil_rready) begin
        if (!op.ar_done || op.r_done) fail("read data without a read");
        else begin
          op.r_done = 1;
          op.rdata = obs_rdata;
          op.rresp = obs_rresp;
          if (op.read_address == ADDR_STATUS && op.expect_rresp == RESP_OKAY) begin
            model.status_at(op.read_edge, status_value, status_known);
            op.expect_rdata = status_value;
            if (!op.raw && (status_known & op.required) != op.required)
              model.fault($sformatf("STATUS read on lite_edge %0d falls in an event window (known %h)",
                                    op.read_edge, status_known));
            if (!op.raw && ((obs_rdata ^ status_value) & status_known) != 0)
              fail($sformatf("STATUS read on lite_edge %0d: got %h, expected %h", op.read_edge, obs_rdata, status_value));
          end else if (!op.raw && obs_rdata !== op.expect_rdata) begin
            fail($sformatf("read of %h: got %h, expected %h", op.read_address, obs_rdata, op.expect_rdata));
          end
          if (obs_rresp !== op.expect_rresp)
            fail($sformatf("read of %h: rresp %b, expected %b", op.read_address, obs_rresp, op.expect_rresp));
        end
      end
    end else if (checks_on && lite_reset_seen && !lite_low_prev) begin
      if (obs_bvalid === 1'b1 && s_axil_bready) fail("write response without a write");
      if (obs_rvalid === 1'b1 && s_axil_rready) fail("read data without a read");
    end

    // outputs held while waiting
    if (checks_on && lite_reset_seen && !low_now && !lite_low_prev) begin
      if (obs_bvalid === 1'b1 && !s_axil_bready && (s_axil_bvalid !== 1'b1 || s_axil_bresp !== obs_bresp))
        fail("bvalid/bresp changed before bready");
      if (obs_rvalid === 1'b1 && !s_axil_rready &&
          (s_axil_rvalid !== 1'b1 || s_axil_rdata !== obs_rdata || s_axil_rresp !== obs_rresp))
        fail("rvalid/rdata/rresp changed before rready");
      if (s_axil_awready !== s_axil_wready) fail("awready and wready differ");
    end

    // completion
    if (op != null) begin
      op.lite_cycles++;
      if ((!op.write || op.b_done) && (!op.read || op.r_done)) begin
        op.done = 1;
        axi_current = null;
        axi_accesses++;
      end else if (op.lite_cycles > 200) begin
        fail($sformatf("AXI4-Lite access to %h did not complete", op.write ? op.write_address : op.read_address));
        op.abandoned = 1;
        axi_current = null;
      end
    end

    // reset
    if (lite_reset_active && low_now) begin
      lite_low_count++;
      if (lite_first_low < 0) lite_first_low = lite_edge;
      if (lite_low_count >= lite_reset_length) begin
        s_axil_aresetn = 1'b1;
        lite_reset_active = 0;
        lite_just_released = 1;
        model.lite_reset(lite_first_low, lite_edge + 4 + REG_SPAN);
      end
    end

    if (low_now) begin
      if (axi_current != null) begin
        axi_current.abandoned = 1;
        axi_current = null;
      end
      drive_axi_idle();
    end else if (lite_just_released) begin
      lite_just_released = 0;
      drive_axi_idle();
    end else begin
      if (axi_current == null && axi_queue.size() > 0) axi_current = axi_queue.pop_front();
      drive_axi();
    end

    obs_awready = s_axil_awready;
    obs_wready = s_axil_wready;
    obs_bvalid = s_axil_bvalid;
    obs_bresp = s_axil_bresp;
    obs_arready = s_axil_arready;
    obs_rvalid = s_axil_rvalid;
    obs_rdata = s_axil_rdata;
    obs_rresp = s_axil_rresp;
    // the slave's state means nothing until a lite_clk edge has seen its reset
    if (low_now) lite_reset_seen = 1;
    lite_low_prev = low_now;
  endfunction

  function void drive_axi_idle();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    s_axil_awaddr = 12'($urandom);
    s_axil_araddr = 12'($urandom);
    s_axil_wdata = $urandom;
    s_axil_wstrb = 4'($urandom);
  endfunction

  function void drive_axi();
    axi_op op;
    op = axi_current;
    s_axil_bready = ($urandom_range(99) < axil_ready_percent);
    s_axil_rready = ($urandom_range(99) < axil_ready_percent);
    if (op == null) begin
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      s_axil_arvalid = 1'b0;
      return;
    end
    s_axil_awvalid = op.write && !op.aw_done;
    s_axil_wvalid = op.write && !op.w_done;
    s_axil_awaddr = op.write_address;
    s_axil_wdata = op.write_data;
    s_axil_wstrb = op.strobe;
    s_axil_arvalid = op.read && !op.ar_done;
    s_axil_araddr = op.read_address;
    if (op.unsure) s_axil_bready = 1'b1;
    if (s_axil_awvalid && s_axil_wvalid && s_axil_awready === 1'b1 && s_axil_wready === 1'b1)
      op.predicted_edge = now_edge + 1;
  endfunction

  // The write is queued on the lite_clk edge WRITE_TAKEN edges before its
  // own, with the master idle, so its handshake lands exactly there.
  function void timed_hook(longint lite_edge);
    if (timed_op == null || lite_edge < timed_edge - WRITE_TAKEN) return;
    if (lite_edge == timed_edge - WRITE_TAKEN && axi_current == null && axi_queue.size() == 0) begin
      axi_queue.push_back(timed_op);
    end else begin
      fail($sformatf("write to %h for edge %0d could not be timed", timed_op.write_address, timed_edge));
      timed_op.abandoned = 1;
    end
    timed_op = null;
  endfunction

  // resets

  function void trial_hook(longint sample);
    if (trial_kind == 0) return;
    if (trial_fire < 0 && trial_op.predicted_edge >= 0) trial_fire = trial_op.predicted_edge - 1 + trial_offset;
    if (trial_fire >= 0 && sample == trial_fire) begin
      if (trial_kind == 1) core_reset_request = 4;
      else lite_reset_request = 4;
      trial_kind = 0;
    end
  endfunction

  function void reset_control(longint sample);
    if (core_reset_request > 0) begin
      core_rst_n = 1'b0;
      core_reset_left = core_reset_request;
      core_reset_request = 0;
      in_core_reset = 1;
      core_reset_first = sample;
      beam_reset_seen = 0;
      model.core_reset_assert(sample);
      if (!checks_on) checks_from = sample + 2;
      checks_on = 1;
    end else if (in_core_reset) begin
      core_reset_left--;
      if (core_reset_left == 0) begin
        core_rst_n = 1'b1;
        in_core_reset = 0;
        core_release_edge = sample;
        model.core_reset_release(sample);
      end
    end
    if (lite_reset_request > 0) begin
      s_axil_aresetn = 1'b0;
      lite_reset_length = lite_reset_request;
      lite_reset_request = 0;
      lite_reset_active = 1;
      lite_low_count = 0;
      lite_first_low = -1;
    end
  endfunction

  // antenna stream

  function void antenna_drive(longint sample);
    logic [383:0] data;
    logic [15:0] user;
    logic last;
    logic valid;
    int closing;

    for (int i = 0; i < 12; i++) data[32*i +: 32] = $urandom;
    user = 16'($urandom);
    last = 1'($urandom);
    valid = 1'b0;

    if (in_core_reset || sample <= core_release_edge) begin
      valid = (sample < core_release_edge) && ($urandom_range(3) == 0);
    end else begin
      if (plan == null && plan_queue.size() > 0) begin
        plan = plan_queue.pop_front();
        plan_beat = 0;
        plan_gap = plan.gap_before;
      end
      if (plan != null) begin
        if (plan_gap > 0) begin
          plan_gap--;
        end else begin
          valid = 1'b1;
          closing = plan.closing_beat();
          if (plan_beat == 0) plan.first_edge = sample;
          if (plan.stray || plan_beat > closing) begin
            user[0] = 1'b0;
          end else if (plan_beat == 0) begin
            user = {10'(plan.slot), 4'(plan.symbol), plan.dmrs, 1'b1};
            if (plan.dmrs) gold(c_init(plan.slot, plan.symbol, model.reg_n_id, model.reg_n_scid), SYMBOL_BEATS, plan.pilot);
          end else if (!plan.user_noise) begin
            user = '0;
          end
          last = !plan.stray && (plan_beat == plan.last_at);
          if (!plan.stray && plan.source != null && plan_beat < SYMBOL_BEATS) begin
            plan.source.sample(plan_beat, plan.dmrs,
                               plan.pilot[2*(plan_beat/2)] ? -1 : 1,
                               plan.pilot[2*(plan_beat/2)+1] ? -1 : 1, data);
          end
          plan_beat++;
          if (plan_beat >= plan.beats) begin
            plan.completed = 1;
            plan = null;
          end
          else if (plan.gap_percent > 0 && $urandom_range(99) < plan.gap_percent) plan_gap = $urandom_range(3, 1);
        end
      end
    end

    s_ant_tvalid = valid;
    s_ant_tdata = data;
    s_ant_tuser = user;
    s_ant_tlast = last;
    if (valid) model.beat_in(sample, data, last, user);
  endfunction

  // scenario helpers

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_stream();
    while (plan != null || plan_queue.size() > 0) @(posedge core_clk);
  endtask

  task automatic wait_beat(symbol_plan item, int beat);
    while (!item.completed && !(plan == item && plan_beat > beat)) @(posedge core_clk);
  endtask

  function automatic void abort_symbol();
    if (plan != null) plan.completed = 1;
    plan = null;
  endfunction

  task automatic wait_resets();
    while (core_reset_request > 0 || in_core_reset || lite_reset_request > 0 || lite_reset_active) @(posedge core_clk);
  endtask

  task automatic send(symbol_plan item);
    plan_queue.push_back(item);
  endtask

  function automatic symbol_plan dmrs_symbol(int slot, int symbol, channel chan);
    symbol_plan item;
    item = new(1, slot, symbol, chan);
    return item;
  endfunction

  function automatic symbol_plan data_symbol(int slot, int symbol, channel chan);
    symbol_plan item;
    item = new(0, slot, symbol, chan);
    return item;
  endfunction

  function automatic symbol_plan stray_beats(int count);
    symbol_plan item;
    item = new(0, 0, 0, null);
    item.stray = 1;
    item.beats = count;
    return item;
  endfunction

  function automatic axi_op write_op(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    axi_op op;
    op = new();
    op.write = 1;
    op.write_address = address;
    op.write_data = data;
    op.strobe = strobe;
    return op;
  endfunction

  function automatic axi_op read_op(logic [11:0] address);
    axi_op op;
    op = new();
    op.read = 1;
    op.read_address = address;
    return op;
  endfunction

  task automatic access(axi_op op);
    axi_queue.push_back(op);
    while (!op.done && !op.abandoned) @(posedge core_clk);
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    access(write_op(address, data, strobe));
  endtask

  function automatic bit lite_edge_at(longint target);
    return last_lite_edge >= 0 && (target - last_lite_edge) % 2 == 0;
  endfunction

  // a write taken on edge `target`, which must be a lite_clk edge
  task automatic timed_write(logic [11:0] address, logic [31:0] data, longint target);
    axi_op op;
    op = write_op(address, data, 4'hF);
    if (!lite_edge_at(target) || target - WRITE_TAKEN <= now_edge) begin
      fail($sformatf("write to %h cannot be taken on edge %0d", address, target));
      return;
    end
    timed_op = op;
    timed_edge = target;
    while (!op.done && !op.abandoned) @(posedge core_clk);
    if (op.write_edge != target)
      fail($sformatf("write to %h taken on edge %0d, planned for edge %0d", address, op.write_edge, target));
  endtask

  task automatic reg_read(logic [11:0] address, logic [31:0] expected = 32'hx);
    axi_op op;
    op = read_op(address);
    access(op);
    if (expected !== 32'hx && op.rdata !== expected)
      fail($sformatf("read of %h returned %h, the test expects %h", address, op.rdata, expected));
  endtask

  task automatic raw_status(output logic [31:0] value);
    axi_op op;
    op = read_op(ADDR_STATUS);
    op.raw = 1;
    access(op);
    value = op.rdata;
  endtask

  task automatic configure(int pairs, int weight, int n_id, bit n_scid);
    reg_write(ADDR_CONTROL, {7'd0, n_scid, 8'(weight), 10'd0, 6'(pairs)});
    reg_write(ADDR_SCRAMBLING, 32'(n_id));
    cycles(2 * REG_SPAN);
  endtask

  task automatic command(bit restart, bit clear);
    reg_write(ADDR_COMMAND, {30'd0, clear, restart});
    cycles(2 * REG_SPAN);
  endtask

  // STATUS, checked against the model and against what the test means to show
  task automatic check_status(logic [31:0] expected, logic [31:0] mask = STATUS_FLAGS,
                              logic [31:0] required = STATUS_FLAGS);
    axi_op op;
    op = read_op(ADDR_STATUS);
    op.required = required;
    access(op);
    if (((op.rdata ^ expected) & mask) != 0)
      fail($sformatf("STATUS %h, the test expects %h under mask %h", op.rdata, expected, mask));
  endtask

  task automatic power_on();
    core_reset_request = 8;
    lite_reset_request = 6;
    cycles(2);
    wait_resets();
    cycles(8);
  endtask

  task automatic finish_run(int min_beam_words, int min_report_words);
    finish_phase(min_beam_words, min_report_words);
    conclude();
  endtask

  // A phase ends as a run does, with its own counts, and the next phase
  // starts from power-on with the counts and the bench's settings cleared.
  task automatic finish_phase(int min_beam_words, int min_report_words);
    int waited;
    wait_stream();
    cycles(24);
    est_ready_hold = 0;
    est_ready_percent = 100;
    waited = 0;
    while ((!model.reports_idle() || model.beam_expected.size() > 0 || axi_current != null || axi_queue.size() > 0)
           && waited < 2 * REPORT_SPAN + 2000) begin
      @(posedge core_clk);
      waited++;
    end
    if (model.beam_expected.size() > 0) fail($sformatf("%0d beam words never arrived", model.beam_expected.size()));
    if (!model.reports_idle())
      fail($sformatf("%0d report words and %0d reports never arrived", model.report_expected.size(), model.pending.size()));
    cycles(REPORT_SPAN + FLAG_SPAN);
    check_status(32'h0, 32'h0);
    if (beam_words < min_beam_words) fail($sformatf("only %0d beam words checked, at least %0d planned", beam_words, min_beam_words));
    if (report_words < min_report_words)
      fail($sformatf("only %0d report words checked, at least %0d planned", report_words, min_report_words));
    for (int p = 0; p < PORTS; p++)
      if (min_report_words > 0 && port_words[p] == 0) fail($sformatf("no estimate of port %0d was checked", p));
  endtask

  function void next_phase();
    $display("%s, phase ending at cycle %0d: %0d beam words, %0d report words in %0d reports", test_name, now_edge,
             beam_words, report_words, reports_received);
    beam_words = 0;
    report_words = 0;
    reports_received = 0;
    foreach (port_words[p]) port_words[p] = 0;
    histories_checked = 0;
    history_checked.delete();
    expect_history.delete();
    est_stalls = 0;
    est_stalled_ends = '0;
    model.reports_dropped = 0;
    axil_ready_percent = 100;
    est_ready_percent = 100;
    est_ready_hold = 0;
    est_stall_percent = 0;
  endfunction

  function void conclude();
    finished = 1;
    foreach (model.faults[i]) begin
      errors++;
      if (first_errors.size() < 8) first_errors.push_back({"bench timing: ", model.faults[i]});
    end
    $display("%s: %0d beam words, %0d report words in %0d reports, %0d register accesses, %0d selections pinned, %0d cycles",
             test_name, beam_words, report_words, reports_received, axi_accesses, picks_checked, now_edge);
    $display("  %0d subbands accepted, %0d dropped, %0d reports dropped", model.subbands_accepted,
             model.subbands_dropped, model.reports_dropped);
    for (int p = 0; p < PORTS; p++) $display("  port %0d: %0d estimate words", p, port_words[p]);
    if (require_saturation && (beam_saturated_high == 0 || beam_saturated_low == 0 ||
                               est_saturated_high == 0 || est_saturated_low == 0)) begin
      errors++;
      first_errors.push_back($sformatf("saturation not reached at both ends: beam %0d/%0d, estimates %0d/%0d",
                                       beam_saturated_high, beam_saturated_low, est_saturated_high, est_saturated_low));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d failed checks, the first:", errors);
      foreach (first_errors[i]) $display("  %s", first_errors[i]);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // channels used by several runs

  function automatic path_channel field_channel(real noise);
    path_channel chan;
    chan = new(noise);
    chan.add(0, 260.0, 3.2, 5.6, 0.3);
    chan.add(0, 110.0, 10.0, 10.4, 1.9);
    chan.add(1, 220.0, 12.5, 14.8, -0.7);
    chan.add(1, 70.0, 7.0, 7.3, 2.6);
    chan.add(2, 240.0, 7.8, 9.9, 1.1);
    chan.add(2, 90.0, 0.6, 0.9, -2.2);
    return chan;
  endfunction

  // the ports set in `driven`, each with a channel of its own comb
  function automatic exact_channel driven_ports_channel(bit [MAX_PORTS-1:0] driven);
    exact_channel chan;
    chan = new();
    for (int p = 0; p < 2; p++) begin
      if (!driven[p]) continue;
      chan.set(p, 0, 804, -400);
      chan.set(p, 1, -512, 696);
      chan.set(p, 2, 300, 1000);
      chan.set(p, 3, -900, -128);
    end
    if (driven[2]) begin
      chan.set(2, 0, -640, 212);
      chan.set(2, 1, 1020, 96);
      chan.set(2, 2, -328, -760);
      chan.set(2, 3, 540, 880);
    end
    return chan;
  endfunction

  // only antenna 0, so every beam is exactly a quarter of it
  function automatic exact_channel antenna_zero_channel(int port0_re, int port0_im, int port1_re, int port1_im,
                                                        int port2_re, int port2_im);
    exact_channel chan;
    chan = new();
    chan.set(0, 0, port0_re, port0_im);
    chan.set(1, 0, port1_re, port1_im);
    chan.set(2, 0, port2_re, port2_im);
    return chan;
  endfunction

  // runs

  task automatic run_workload();
    path_channel chan;
    power_on();
    configure(16, 91, 16'h02A5, 1);
    chan = field_channel(6.0);
    est_ready_percent = 60;
    send(dmrs_symbol(19, 2, chan));
    send(data_symbol(19, 3, chan));
    send(data_symbol(19, 4, chan));
    send(dmrs_symbol(19, 11, chan));
    send(data_symbol(19, 12, chan));
    send(data_symbol(19, 13, chan));
    wait_stream();
    cycles(REPORT_SPAN + FLAG_SPAN);
    check_status(32'h100);
    $display("FIGURE cycles_per_symbol %0d", longest_symbol);
    $display("FIGURE latency_cycles %0d", worst_latency);
    if (longest_symbol != SYMBOL_BEATS) fail($sformatf("a data symbol took %0d cycles on the beam stream", longest_symbol));
    finish_run(4 * SYMBOL_BEATS, 2 * 50 * (PORTS + 1));
  endtask

  task automatic run_gaps();
    path_channel chan;
    symbol_plan item;
    power_on();
    configure(20, 97, 16'h0133, 0);
    chan = field_channel(10.0);
    est_ready_percent = 80;

    // no complete DMRS symbol yet, so nothing is sent
    item = data_symbol(40, 1, chan);
    item.gap_percent = 10;
    send(item);
    item = dmrs_symbol(40, 2, chan);
    item.gap_before = 37;
    item.gap_percent = 8;
    send(item);
    item = data_symbol(40, 3, chan);
    item.gap_before = 1;
    item.gap_percent = 20;
    send(item);
    item = data_symbol(40, 4, chan);
    item.gap_before = 2;
    send(item);
    item = data_symbol(40, 5, chan);
    item.gap_before = 11;
    item.gap_percent = 3;
    send(item);
    wait_stream();
    cycles(40);
    check_status(32'h100);
    finish_run(3 * SYMBOL_BEATS, 40 * (PORTS + 1));
  endtask

  task automatic run_subbands();
    int sizes [3] = '{16, 24, 32};
    path_channel chan;
    power_on();
    est_ready_percent = 70;

    // port 0 alone, then every other port with port 0 silent
    silent_ports[2] = 3'b110;
    silent_ports[11] = 3'b001;
    foreach (sizes[i]) begin
      configure(sizes[i], 64, 16'h0F0F + i, i & 1);
      send(dmrs_symbol(60 + i, 2, driven_ports_channel(3'b001)));
      wait_stream();
      cycles(60);
      command(1, 0);
      send(dmrs_symbol(60 + i, 11, driven_ports_channel(3'b110)));
      if (sizes[i] == 16) send(data_symbol(60 + i, 12, field_channel(4.0)));
      wait_stream();
      cycles(60);
    end
    while (!model.reports_idle()) @(posedge core_clk);
    if (silent_checked != PORTS * (50 + 33 + 25))
      fail($sformatf("%0d silent-port words checked, %0d planned", silent_checked, PORTS * (50 + 33 + 25)));
    silent_ports[2] = '0;
    silent_ports[11] = '0;

    // 56 pilots: 28 full subbands and a 16-pilot last one
    chan = field_channel(8.0);
    configure(28, 3, 16'hBEEF, 1);
    send(dmrs_symbol(70, 2, chan));
    send(data_symbol(70, 3, chan));
    send(dmrs_symbol(70, 11, chan));
    send(data_symbol(70, 12, chan));
    wait_stream();
    cycles(40);
    check_status(32'h100);
    finish_run(3 * SYMBOL_BEATS, (50 + 33 + 25) * (PORTS + 1));
  endtask

  task automatic run_early_tlast();
    path_channel chan;
    path_channel moved;
    symbol_plan item;
    power_on();
    configure(16, 255, 16'h03FF, 1);
    chan = field_channel(6.0);
    est_ready_percent = 70;
    send(dmrs_symbol(5, 2, chan));

    // a subband that closes 16 or 31 beats after the one before: dropped,
    // and the report discarded
    item = dmrs_symbol(5, 11, chan);
    item.end_at(64 * 5 + 16 - 1);
    send(item);
    item = dmrs_symbol(5, 12, chan);
    item.gap_before = 80;
    item.end_at(64 * 2 + 31 - 1);
    send(item);
    wait_stream();
    cycles(REPORT_SPAN + FLAG_SPAN);
    check_status(32'h106);
    send(data_symbol(5, 13, chan));
    wait_stream();
    cycles(40);
    command(0, 1);
    cycles(40);
    check_status(32'h100);

    // a 40-beat last subband is accepted, and its report goes out
    item = dmrs_symbol(6, 2, chan);
    item.end_at(64 * 3 + 40 - 1);
    send(item);
    item = dmrs_symbol(6, 3, chan);
    item.gap_before = 80;
    item.end_at(0);
    send(item);

    // a 20-beat subband stretched by idle cycles past the update time is
    // still dropped
    item = dmrs_symbol(6, 4, chan);
    item.gap_before = 40;
    item.gap_percent = 60;
    item.end_at(64 * 2 + 20 - 1);
    send(item);

    // drops at every point of the update unit's time
    for (int length = 17; length < 31; length += 3) begin
      item = dmrs_symbol(6, 5, chan);
      item.gap_before = 80;
      item.end_at(64 + length - 1);
      send(item);
    end
    wait_stream();
    cycles(REPORT_SPAN + FLAG_SPAN);
    check_status(32'h106);
    command(0, 1);
    cycles(20);
    command(1, 0);
    cycles(20);

    // 3,168 beats without tlast, then beats that belong to no symbol
    item = dmrs_symbol(6, 11, chan);
    item.last_at = -1;
    item.beats = SYMBOL_BEATS + 6;
    item.user_noise = 0;
    send(item);
    send(data_symbol(6, 12, chan));
    wait_stream();
    cycles(REPORT_SPAN + FLAG_SPAN);
    check_status(32'h00C);

    // start-of-symbol bits inside a symbol are not read
    command(0, 1);
    send(dmrs_symbol(7, 2, chan));
    item = data_symbol(7, 3, chan);
    item.end_at(64 * 7 + 40 - 1);
    send(item);
    item = stray_beats(5);
    item.gap_before = 3;
    send(item);
    wait_stream();
    cycles(REPORT_SPAN + FLAG_SPAN);
    check_status(32'h10C);

    // A 2-beat last subband is dropped while the subband before it is still
    // in the update unit. The two have different history, and the next full
    // symbol shows what the update stored and where.
    command(0, 1);
    configure(16, 64, 16'h03FF, 1);
    command(1, 0);
    moved = new(6.0);
    moved.add(0, 420.0, 8.0, 8.0, 0.5);
    moved.add(1, 300.0, 1.0, 1.0, -0.4);
    moved.add(2, 350.0, 12.0, 12.0, 2.3);
    item = dmrs_symbol(8, 2, chan);
    item.end_at(64 * 2 + 40 - 1);
    send(item);
    item = dmrs_symbol(8, 3, moved);
    item.gap_before = 80;
    item.end_at(64 * 3 + 2 - 1);
    send(item);
    item = dmrs_symbol(8, 4, chan);
    item.gap_before = 80;
    send(item);
    wait_stream();
    cycles(REPORT_SPAN + FLAG_SPAN);
    check_status(32'h106);
    finish_run(SYMBOL_BEATS + 64 * 7 + 40, (50 + 4 + 50 + 3 + 50) * (PORTS + 1));
  endtask

  task automatic run_config();
    path_channel chan;
    symbol_plan item;
    axi_op op;
    power_on();

    // register file
    axil_ready_percent = 40;
    reg_read(ADDR_ID, 32'h4253_0100 + PORTS);
    reg_read(ADDR_CONTROL, 32'h0040_0010);
    reg_read(ADDR_SCRAMBLING, 32'h0);
    reg_write(ADDR_CONTROL, 32'hFFC8_FF05);
    reg_read(ADDR_CONTROL, 32'h01C8_0010);
    reg_write(ADDR_CONTROL, 32'h0000_0028, 4'b0001);
    reg_read(ADDR_CONTROL, 32'h01C8_0020);
    reg_write(ADDR_CONTROL, 32'h0000_0011, 4'b0001);
    reg_write(ADDR_CONTROL, 32'hFF37_FF3F, 4'b0100);
    reg_read(ADDR_CONTROL, 32'h0137_0011);
    reg_write(ADDR_CONTROL, 32'h0000_0000, 4'b1000);
    reg_read(ADDR_CONTROL, 32'h0037_0011);
    reg_write(ADDR_SCRAMBLING, 32'h1234_ABCD, 4'b0010);
    reg_read(ADDR_SCRAMBLING, 32'h0000_AB00);
    reg_write(ADDR_SCRAMBLING, 32'h1234_ABCD, 4'b0001);
    reg_read(ADDR_SCRAMBLING, 32'h0000_ABCD);
    reg_write(ADDR_ID, 32'hFFFF_FFFF);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_read(ADDR_ID, 32'h4253_0100 + PORTS);
    reg_read(ADDR_COMMAND, 32'h0);
    reg_read(12'h014, 32'h0);
    reg_read(12'hFFC, 32'h0);
    reg_read(12'h006, 32'h0);
    reg_write(12'h014, 32'hFFFF_FFFF);
    reg_write(12'h005, 32'h0000_0020);
    reg_read(ADDR_CONTROL, 32'h0037_0011);
    op = write_op(ADDR_CONTROL, 32'h0040_0014, 4'hF);
    op.read = 1;
    op.read_address = ADDR_CONTROL;
    access(op);
    if (op.read_edge == op.write_edge && op.rdata !== 32'h0037_0011)
      fail("a read taken with a write on the same edge did not return the old value");
    reg_read(ADDR_CONTROL, 32'h0040_0014);

    // symbols on both parities; the weight is written near the end of a DMRS
    // symbol and must not reach its last subband
    chan = field_channel(8.0);
    est_ready_percent = 75;
    configure(20, 64, 16'h1A2B, 1);
    send(dmrs_symbol(7, 2, chan));
    item = data_symbol(7, 3, chan);
    item.gap_before = 1;
    send(item);
    item = dmrs_symbol(8, 2, chan);
    item.gap_before = 2;
    send(item);
    wait_beat(item, SYMBOL_BEATS - 60);
    reg_write(ADDR_CONTROL, {7'd0, 1'b1, 8'd0, 10'd0, 6'd20});
    send(dmrs_symbol(8, 11, chan));

    // a new size is taken by the next DMRS symbol, not by the data symbols
    item = data_symbol(8, 12, chan);
    send(item);
    wait_beat(item, 200);
    configure(24, 173, 16'h0777, 0);
    item = data_symbol(8, 13, chan);
    item.gap_before = 3;
    send(item);
    send(dmrs_symbol(9, 2, chan));
    send(data_symbol(9, 3, chan));
    wait_stream();
    cycles(REPORT_SPAN + FLAG_SPAN);
    check_status(32'h100);

    // commands against data symbols that start on either parity
    for (int parity = 0; parity < 2; parity++) begin
      send(stray_beats(3));
      wait_stream();
      cycles(40);
      check_status(32'h108);
      item = data_symbol(9, 4 + parity, chan);
      item.gap_before = 2 + parity;
      send(item);
      wait_beat(item, 300);
      command(0, 1);
      wait_stream();
      cycles(40);
      check_status(32'h100);

      item = data_symbol(9, 6 + parity, chan);
      item.gap_before = 1 + parity;
      send(item);
      wait_beat(item, 500 + parity);
      command(1, 0);
      wait_stream();
      send(data_symbol(9, 8, chan));
      wait_stream();
      cycles(40);
      check_status(32'h000);
      item = dmrs_symbol(10 + parity, 2, chan);
      item.gap_before = parity;
      send(item);
      wait_stream();
      cycles(40);
      check_status(32'h100);
    end
    send(data_symbol(12, 3, chan));

    // a flag set on every cycle around a clear stays set
    wait_stream();
    item = stray_beats(120);
    send(item);
    wait_beat(item, 30);
    command(0, 1);
    wait_stream();
    cycles(40);
    check_status(32'h108);
    finish_phase(7 * SYMBOL_BEATS, (3 * 40 + 3 * 33) * (PORTS + 1));

    // the history clear in order with the subbands
    next_phase();
    phase_history_size();
    next_phase();
    phase_history_restart();
    next_phase();
    phase_history_busy();
    conclude();
  endtask

  task automatic run_tracking();
    tie_channel ties;
    tie_channel all_ties;
    path_channel squint;
    path_channel weak_beam;
    power_on();
    configure(16, 129, 16'h0077, 0);
    est_ready_percent = 85;

    // equal powers go to the lower beam, also across the wrap at 15 and 0
    ties = new(16, 15.0, 400);
    expect_pick[2][1] = 16'h1FC0;
    for (int j = 2; j < 50; j++) expect_pick[2][j] = 16'h1F30;
    send(dmrs_symbol(30, 2, ties));
    wait_stream();
    cycles(60);
    command(1, 0);
    all_ties = new(16, -1.0, 320);
    expect_pick[11][0] = 16'h7430;
    for (int j = 1; j < 50; j++) expect_pick[11][j] = 16'h1F30;
    send(dmrs_symbol(30, 11, all_ties));
    send(data_symbol(30, 12, field_channel(5.0)));

    // a beam that drifts across the carrier, with a second one outside the window
    squint = new(4.0);
    squint.add(0, 330.0, 2.0, 9.5, 0.4);
    squint.add(0, 260.0, 13.0, 13.0, 1.1);
    squint.add(1, 150.0, 2.5, 10.0, -1.2);
    squint.add(2, 190.0, 1.5, 9.0, 0.8);
    send(dmrs_symbol(31, 7, squint));
    send(data_symbol(31, 8, squint));
    wait_stream();
    cycles(60);
    command(1, 0);

    // a weak clean beam must still win, with and without history
    weak_beam = new(0.0);
    weak_beam.add(0, 16.0, 9.0, 9.0, 0.2);
    weak_beam.add(1, 16.0, 9.0, 9.0, 1.4);
    weak_beam.add(2, 16.0, 9.0, 9.0, -2.5);
    expect_first[4] = 9;
    expect_first[5] = 9;
    send(dmrs_symbol(32, 4, weak_beam));
    send(dmrs_symbol(32, 5, weak_beam));
    send(data_symbol(32, 6, weak_beam));

    // Smoothing that lands exactly on the rounding half: every estimate
    // moves from 0 by 128 and then the power by 128 modulo 256, with a
    // weight of 255.
    wait_stream();
    cycles(60);
    while (!model.reports_idle()) @(posedge core_clk);
    if (picks_checked != 1 + 48 + 50 || strongest_checked != 2 * 50)
      fail($sformatf("%0d selections and %0d strongest beams checked, 99 and 100 planned",
                     picks_checked, strongest_checked));
    command(1, 0);
    configure(16, 255, 16'h0077, 0);
    send(dmrs_symbol(33, 9, antenna_zero_channel(0, 0, 0, 0, 0, 0)));
    send(dmrs_symbol(33, 10, antenna_zero_channel(0, 256, 0, 256, 0, 256)));
    send(dmrs_symbol(33, 13, antenna_zero_channel(16, 0, 0, 0, 0, 16)));
    finish_run(3 * SYMBOL_BEATS, 8 * 50 * (PORTS + 1));
  endtask

  task automatic run_saturation();
    fullscale_channel steered;
    fullscale_channel returning;
    fullscale_channel other;
    fullscale_channel low;
    fullscale_channel high;
    power_on();
    require_saturation = 1;
    configure(32, 64, 16'h5555, 1);
    est_ready_percent = 90;
    steered = new(5, 0, 12'h0);
    returning = new(5, 0, 12'h0);
    returning.subband_beats = 128;
    returning.reverse_from = 116;
    other = new(12, 0, 12'h0);
    low = new(0, 1, 12'h800);
    high = new(0, 1, 12'h7FF);
    send(dmrs_symbol(50, 2, steered));
    send(data_symbol(50, 3, steered));
    send(data_symbol(50, 4, low));
    send(data_symbol(50, 5, high));
    send(dmrs_symbol(50, 11, returning));
    send(data_symbol(50, 12, other));

    // sums one step below the rounding limit, each symbol without history
    for (int i = 0; i < 3; i++) begin
      wait_stream();
      cycles(60);
      command(1, 0);
      limit_source[6 + i] = new(32, 25 * i);
      send(dmrs_symbol(51, 6 + i, limit_source[6 + i]));
    end
    wait_stream();
    while (!model.reports_idle()) @(posedge core_clk);
    if (limits_checked != 3 * 25 * ((PORTS > 2) ? 2 : 1))
      fail($sformatf("%0d estimates near the limit checked, %0d planned", limits_checked, 3 * 25 * ((PORTS > 2) ? 2 : 1)));
    finish_run(4 * SYMBOL_BEATS, 5 * 25 * (PORTS + 1));
  endtask

  task automatic run_overflow();
    path_channel chan;
    int taken;
    power_on();
    configure(16, 190, 16'h0101, 0);
    chan = field_channel(6.0);

    // the first report is never read while two more complete
    est_ready_hold = 1;
    send(dmrs_symbol(3, 2, chan));
    send(dmrs_symbol(3, 11, chan));
    send(dmrs_symbol(4, 2, chan));
    wait_stream();
    cycles(REPORT_SPAN + FLAG_SPAN + 20);
    check_status(32'h101);
    est_ready_percent = 50;
    est_ready_hold = 0;
    while (reports_received < 1) @(posedge core_clk);
    cycles(40);
    command(0, 1);
    cycles(20);
    check_status(32'h100);

    // a report read halfway and then held
    send(dmrs_symbol(4, 11, chan));
    wait_stream();
    taken = report_words;
    while (report_words < taken + 40) @(posedge core_clk);
    est_ready_hold = 1;
    send(dmrs_symbol(5, 2, chan));
    wait_stream();
    cycles(REPORT_SPAN + FLAG_SPAN + 20);
    est_ready_hold = 0;
    while (reports_received < 2) @(posedge core_clk);
    cycles(40);
    check_status(32'h101);
    command(0, 1);
    send(dmrs_symbol(5, 11, chan));
    finish_phase(0, 3 * 50 * (PORTS + 1));

    // a reader that stalls at single words
    next_phase();
    phase_est_stall();
    conclude();
  endtask

  task automatic run_resets();
    path_channel chan;
    symbol_plan item;
    axi_op op;
    chan = field_channel(6.0);

    // power-on with no reset, then both resets at their minimum lengths,
    // each port used on the first cycle after its reset
    axil_ready_percent = 60;
    cycles($urandom_range(60, 5));
    core_reset_request = 4;
    lite_reset_request = 4;
    send(data_symbol(1, 1, chan));
    cycles(2);
    axi_queue.push_back(read_op(ADDR_ID));
    configure(20, 33, 16'h4321, 0);
    send(dmrs_symbol(1, 2, chan));
    send(data_symbol(1, 3, chan));
    wait_stream();
    reg_read(ADDR_ID, 32'h4253_0100 + PORTS);

    // core reset alone inside a DMRS symbol, while a report and a register
    // read are in flight; the rest of the symbol arrives as stray beats
    est_ready_percent = 20;
    item = dmrs_symbol(1, 11, chan);
    item.user_noise = 0;
    send(item);
    wait_beat(item, 400);
    op = read_op(ADDR_CONTROL);
    axi_queue.push_back(op);
    cycles(3);
    core_reset_request = 4;
    cycles(6);
    item.beats = plan_beat + 40;
    wait_stream();
    while (!op.done && !op.abandoned) @(posedge core_clk);
    if (!op.done) fail("a register read cut by core reset did not resume");
    est_ready_percent = 100;
    cycles(40);
    check_status(32'h008);

    // core reset alone inside a data symbol, a new symbol on the first cycle after it
    command(0, 1);
    send(dmrs_symbol(2, 2, chan));
    item = data_symbol(2, 3, chan);
    send(item);
    wait_beat(item, 1500);
    core_reset_request = 4;
    abort_symbol();
    send(dmrs_symbol(2, 11, chan));
    item = data_symbol(2, 12, chan);
    send(item);
    wait_beat(item, 700);

    // AXI4-Lite reset alone: the core keeps its copies until the next DMRS
    // symbol takes the reset values
    axi_queue.push_back(write_op(ADDR_SCRAMBLING, 32'h0000_5A5A, 4'hF));
    cycles(2);
    lite_reset_request = 4;
    cycles(4);
    axi_queue.push_back(read_op(ADDR_CONTROL));
    wait_resets();
    wait_stream();
    cycles(40);
    check_status(32'h100);
    reg_read(ADDR_CONTROL, 32'h0040_0010);
    send(dmrs_symbol(3, 2, chan));
    item = data_symbol(3, 3, chan);
    send(item);

    // both resets together inside a data symbol
    wait_beat(item, 900);
    core_reset_request = 4;
    lite_reset_request = 4;
    abort_symbol();
    send(data_symbol(3, 4, chan));
    axi_queue.push_back(read_op(ADDR_CONTROL));
    wait_resets();
    configure(20, 64, 16'h4321, 0);
    send(dmrs_symbol(3, 11, chan));
    send(data_symbol(3, 12, chan));
    wait_stream();
    cycles(40);
    check_status(32'h100);
    finish_run(3 * SYMBOL_BEATS + 2000, 3 * 40 * (PORTS + 1));
  endtask

  task automatic run_reset_phases();
    path_channel chan;
    axi_op op;
    logic [31:0] status;
    bit cleared;
    bit restarted;
    bit must;
    bit may;
    power_on();
    chan = field_channel(6.0);
    est_ready_percent = 100;

    // AXI4-Lite reset at each core-cycle offset of a COMMAND write
    for (int offset = 0; offset < 8; offset++) begin
      configure(16 + (offset & 1), 64, 16'h0AA0 + offset, 0);
      send(dmrs_symbol(20 + offset, 2, chan));
      wait_stream();
      send(stray_beats(2));
      wait_stream();
      cycles(REPORT_SPAN);
      check_status(32'h108);
      op = write_op(ADDR_COMMAND, 32'h3, 4'hF);
      op.unsure = 1;
      trial_op = op;
      trial_offset = offset;
      trial_fire = -1;
      trial_kind = 2;
      access(op);
      wait_resets();
      cycles(40);
      raw_status(status);
      cleared = !status[BIT_STRAY];
      restarted = !status[BIT_TABLE_VALID];
      must = op.response_edge >= 0 && op.response_edge < lite_first_low;
      may = op.write_edge >= 0;
      if ((cleared || restarted) && !may) fail($sformatf("offset %0d: a command issued without a write", offset));
      if (must && !(cleared && restarted)) fail($sformatf("offset %0d: a completed command was lost", offset));
      send(stray_beats(1));
      wait_stream();
      cycles(40);
      raw_status(status);
      if (!status[BIT_STRAY]) fail($sformatf("offset %0d: STRAY_BEAT cleared after the reset", offset));
      command(0, 1);
      cycles(20);
    end

    // core reset at each core-cycle offset; the write resumes afterwards
    for (int offset = 0; offset < 8; offset++) begin
      send(stray_beats(1));
      wait_stream();
      cycles(30);
      op = write_op(ADDR_COMMAND, 32'h2, 4'hF);
      op.unsure = 1;
      trial_op = op;
      trial_offset = offset;
      trial_fire = -1;
      trial_kind = 1;
      access(op);
      if (!op.done) fail($sformatf("offset %0d: the COMMAND write did not complete after core reset", offset));
      wait_resets();
      cycles(30);
      send(stray_beats(1));
      wait_stream();
      cycles(40);
      check_status(32'h008, 32'h008, 32'h008);
      command(0, 1);
      cycles(20);
      check_status(32'h000, 32'h00F);
    end

    // after an odd number of commands, neither reset alone issues one
    if ((command_writes & 1) == 0) command(0, 1);
    configure(20, 190, 16'h0F00, 1);
    send(dmrs_symbol(29, 2, chan));
    send(stray_beats(1));
    wait_stream();
    cycles(REPORT_SPAN);
    check_status(32'h108);
    lite_reset_request = 4;
    wait_resets();
    cycles(40);
    check_status(32'h108);
    core_reset_request = 4;
    wait_resets();
    cycles(30);
    send(stray_beats(1));
    wait_stream();
    cycles(40);
    check_status(32'h008);
    finish_run(0, 9 * 40 * (PORTS + 1));
  endtask

  // every pinned history bit that the run must have compared
  function automatic void require_histories(int keys [$]);
    foreach (keys[i])
      if (!history_checked.exists(keys[i]))
        fail($sformatf("history bit of slot %0d symbol %0d subband %0d was never compared", keys[i] / (16 * SUBBAND_SLOTS),
                       (keys[i] / SUBBAND_SLOTS) % 16, keys[i] % SUBBAND_SLOTS));
  endfunction

  task automatic phase_history_size();
    path_channel chan;
    symbol_plan item;
    int keys [$];
    power_on();
    configure(24, 150, 16'h0A5A, 0);
    command(1, 0);
    chan = field_channel(6.0);

    // 33 subbands, the last of 96 beats. A size written in the second symbol
    // is taken by the third, which starts on the beat after the second's
    // last, while the second's last subband is still on its way to the
    // update unit. That subband keeps its history, and the clear takes the
    // flag that it sets.
    send(dmrs_symbol(36, 2, chan));
    item = dmrs_symbol(36, 3, chan);
    send(item);
    send(dmrs_symbol(36, 4, chan));
    for (int j = 0; j < 33; j++) expect_history[history_key(36, 3, j)] = 1;
    for (int j = 0; j < 50; j++) expect_history[history_key(36, 4, j)] = 0;
    keys = '{history_key(36, 3, 32), history_key(36, 4, 32)};
    wait_beat(item, 1600);
    reg_write(ADDR_CONTROL, {7'd0, 1'b0, 8'd150, 10'd0, 6'd16});
    wait_stream();
    cycles(REPORT_SPAN + FLAG_SPAN);
    check_status(32'h100);
    while (!model.reports_idle()) @(posedge core_clk);
    require_histories(keys);
    if (histories_checked != 33 + 50)
      fail($sformatf("%0d history bits compared, %0d planned", histories_checked, 33 + 50));
    finish_phase(0, (33 + 33 + 50) * (PORTS + 1));
  endtask

  task automatic phase_history_restart();
    path_channel chan;
    symbol_plan item;
    symbol_plan check;
    int offsets [$];
    int keys [$];
    int pick;
    int offset;
    int same;
    int other;
    longint last_edge;
    power_on();
    configure(22, 77, 16'h1357, 1);
    chan = field_channel(6.0);

    // 36 subbands of 88 beats; the first symbol sets every flag
    send(dmrs_symbol(41, 1, chan));
    item = dmrs_symbol(41, 2, chan);
    send(item);

    // RESTART taken 0, 1 or 4 edges after the edge that samples the last
    // beat of a symbol, which closes subband 35. That subband is smoothed
    // with the flags as they were, and its own flag is cleared with the
    // rest, so subband 35 of the next symbol, 200 cycles on, has no history.
    // The next symbol after that, smoothed in every subband, takes the next
    // RESTART, and starts on the core-cycle parity that the offsets left
    // still need.
    offsets = '{0, 1, 4};
    for (int round = 0; round < 3; round++) begin
      for (int j = 0; j < 36; j++) begin
        expect_history[history_key(41, 2 + 2 * round, j)] = 1;
        expect_history[history_key(41, 3 + 2 * round, j)] = 0;
      end
      keys.push_back(history_key(41, 2 + 2 * round, 35));
      keys.push_back(history_key(41, 3 + 2 * round, 35));
      wait_beat(item, 0);
      last_edge = item.first_edge + SYMBOL_BEATS - 1;
      pick = -1;
      foreach (offsets[i]) if (pick < 0 && lite_edge_at(last_edge + offsets[i])) pick = i;
      if (pick < 0) begin
        fail($sformatf("no RESTART offset left for the symbol that ends on edge %0d", last_edge));
        break;
      end
      offset = offsets[pick];
      offsets.delete(pick);
      same = 0;
      other = 0;
      foreach (offsets[i]) if (offsets[i] % 2 == offset % 2) same++; else other++;
      check = dmrs_symbol(41, 3 + 2 * round, chan);
      check.gap_before = (other > 0 && other >= same) ? 199 : 200;
      send(check);
      if (round < 2) begin
        item = dmrs_symbol(41, 4 + 2 * round, chan);
        send(item);
      end
      timed_write(ADDR_COMMAND, 32'h1, last_edge + offset);
    end
    if (offsets.size() != 0) fail($sformatf("%0d RESTART offsets not tried", offsets.size()));
    wait_stream();
    cycles(REPORT_SPAN + FLAG_SPAN);
    check_status(32'h100);
    while (!model.reports_idle()) @(posedge core_clk);
    require_histories(keys);
    if (histories_checked != 6 * 36)
      fail($sformatf("%0d history bits compared, %0d planned", histories_checked, 6 * 36));
    finish_phase(0, 7 * 36 * (PORTS + 1));
  endtask

  task automatic phase_history_busy();
    exact_channel full;
    exact_channel zero;
    symbol_plan item;
    symbol_plan short_symbol;
    int keys [$];
    longint last_edge;
    longint first_restart;
    longint second_restart;
    bit on_close;
    power_on();
    configure(16, 1, 16'h2468, 0);
    full = driven_ports_channel(3'b111);
    zero = antenna_zero_channel(0, 0, 0, 0, 0, 0);

    // Two full symbols set every flag. A new size, written in the second,
    // is taken by twelve 32-beat symbols that follow on the next beat, each
    // of whose subbands the update unit accepts on the last step of the one
    // before, so it is never idle. The short symbols carry no signal, and at
    // a weight of 1 an estimate smoothed with the full symbols' history
    // stays far from zero.
    send(dmrs_symbol(60, 0, full));
    item = dmrs_symbol(60, 1, full);
    send(item);
    for (int k = 1; k <= 12; k++) begin
      short_symbol = dmrs_symbol(60 + k, 2, zero);
      short_symbol.end_at(31);
      send(short_symbol);
    end

    // four more after an idle gap on the other core-cycle parity
    for (int k = 1; k <= 4; k++) begin
      short_symbol = dmrs_symbol(80 + k, 2, zero);
      short_symbol.end_at(31);
      if (k == 1) short_symbol.gap_before = 99;
      send(short_symbol);
    end
    silent_ports[2] = '1;
    for (int j = 0; j < 50; j++) begin
      expect_history[history_key(60, 0, j)] = 0;
      expect_history[history_key(60, 1, j)] = 1;
    end

    // A RESTART in each run of short symbols, acting on the edge that samples
    // the last beat of short symbol 9 (or of 2 after the gap), whose subband
    // then has no history, or on the edge after it, which leaves that
    // subband its history and clears it for the next one.
    wait_beat(item, 0);
    last_edge = item.first_edge + SYMBOL_BEATS - 1;
    on_close = lite_edge_at(last_edge + 9 * 32 - COMMAND_ACTS);
    first_restart = last_edge + 9 * 32 - COMMAND_ACTS + (on_close ? 0 : 1);
    second_restart = last_edge + 12 * 32 + 99 + 2 * 32 - COMMAND_ACTS + (on_close ? 1 : 0);
    for (int k = 1; k <= 12; k++)
      expect_history[history_key(60 + k, 2, 0)] = !(k == 1 || k == (on_close ? 9 : 10));
    for (int k = 1; k <= 4; k++) expect_history[history_key(80 + k, 2, 0)] = k != (on_close ? 3 : 2);
    keys = '{history_key(69, 2, 0), history_key(70, 2, 0), history_key(81, 2, 0), history_key(82, 2, 0),
             history_key(83, 2, 0), history_key(84, 2, 0)};
    wait_beat(item, 1000);
    reg_write(ADDR_CONTROL, {7'd0, 1'b0, 8'd1, 10'd0, 6'd20});
    timed_write(ADDR_COMMAND, 32'h1, first_restart);
    timed_write(ADDR_COMMAND, 32'h1, second_restart);
    wait_stream();
    cycles(REPORT_SPAN + FLAG_SPAN);
    check_status(32'h005);
    while (!model.reports_idle()) @(posedge core_clk);
    require_histories(keys);
    if (silent_checked < 10 * PORTS)
      fail($sformatf("%0d estimates of short symbols checked, at least %0d planned", silent_checked, 10 * PORTS));
    silent_ports[2] = '0;
    finish_phase(0, (2 * 50 + 10) * (PORTS + 1));
  endtask

  task automatic phase_est_stall();
    path_channel chan;
    symbol_plan item;
    symbol_plan next;
    longint hand_over;
    power_on();
    configure(16, 200, 16'h0C0C, 0);
    chan = field_channel(6.0);
    est_stall_percent = 30;
    send(dmrs_symbol(12, 2, chan));
    send(data_symbol(12, 3, chan));
    send(dmrs_symbol(12, 11, chan));

    // reports of one subband, the first after the long report is read
    for (int i = 0; i < 4; i++) begin
      item = dmrs_symbol(13, 2 + i, chan);
      item.gap_before = (i == 0) ? 1500 : 40;
      item.end_at(63);
      send(item);
    end
    wait_stream();
    cycles(REPORT_SPAN + FLAG_SPAN);
    check_status(32'h104);
    while (!model.reports_idle()) @(posedge core_clk);
    if (est_stalled_ends != 2'b11 || est_stalls < 12 + 8)
      fail($sformatf("%0d stalls and first and last words stalled %b, at least 20 and 11 planned", est_stalls,
                     est_stalled_ends));
    if (reports_received != 6) fail($sformatf("%0d reports received, 6 planned", reports_received));
    est_stall_percent = 0;

    // The last word of a report taken two edges and then one edge before
    // the next report is handed over. The bank is read until the edge after
    // its last word, so the first next report is sent and the second dropped.
    for (int late = 0; late < 2; late++) begin
      item = dmrs_symbol(14, 2 * late, chan);
      item.gap_before = 100;
      item.end_at(63);
      send(item);
      next = dmrs_symbol(14, 2 * late + 1, chan);
      next.end_at(63);
      send(next);
      wait_beat(item, 0);
      hand_over = item.first_edge + 2 * 64 - 1 + REPORT_HAND_OVER + PORTS;
      est_last_taken = hand_over - 2 + late;
      wait_stream();
      while (!model.reports_idle()) @(posedge core_clk);
      if (model.last_done != ((late == 0) ? hand_over + REPORT_SHOWN + PORTS : hand_over - 1))
        fail($sformatf("last report word taken on edge %0d", model.last_done));
    end
    if (reports_received != 9 || model.reports_dropped != 1)
      fail($sformatf("%0d reports received and %0d dropped, 9 and 1 planned", reports_received, model.reports_dropped));
    cycles(REPORT_SPAN + FLAG_SPAN);
    check_status(32'h105);
    finish_phase(SYMBOL_BEATS, (2 * 50 + 7) * (PORTS + 1));
  endtask

  // run selection

  initial begin
    int seed;
    model = new(PORTS);
    foreach (silent_ports[i]) silent_ports[i] = '0;
    foreach (port_words[p]) port_words[p] = 0;
    foreach (expect_first[i]) expect_first[i] = -1;
    foreach (expect_pick[i, j]) expect_pick[i][j] = -1;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";

    core_rst_n = 1'b0;
    s_axil_aresetn = (test_name == "resets") ? 1'b1 : 1'b0;

    // A four-state simulator starts the design unknown, and the RTL
    // assertions are held off only while the core reset is not 0, so there
    // the core reset level stays unknown until the first reset. A two-state
    // simulator keeps it high.
    if (test_name == "resets") begin
      core_rst_n = 1'bx;
      if (core_rst_n !== 1'bx) core_rst_n = 1'b1;
    end

    case (test_name)
      "workload": run_workload();
      "gaps": run_gaps();
      "subbands": run_subbands();
      "early_tlast": run_early_tlast();
      "config": run_config();
      "tracking": run_tracking();
      "saturation": run_saturation();
      "overflow": run_overflow();
      "resets": run_resets();
      "reset_phases": run_reset_phases();
      default: begin
        fail($sformatf("no run named %s", test_name));
        conclude();
      end
    endcase
  end

endmodule
