package bse_model_pkg;

  localparam int SYMBOL_BEATS = 3168;
  localparam int LATENCY = 8;
  localparam int MIN_SUBBAND_BEATS = 32;
  localparam int SUBBAND_SLOTS = 64;
  localparam int MAX_PORTS = 3;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_SCRAMBLING = 12'h008;
  localparam logic [11:0] ADDR_COMMAND = 12'h00C;
  localparam logic [11:0] ADDR_STATUS = 12'h010;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam int BIT_OVERFLOW = 0;
  localparam int BIT_DROPPED = 1;
  localparam int BIT_LENGTH = 2;
  localparam int BIT_STRAY = 3;
  localparam int BIT_TABLE_VALID = 8;

  // The specification fixes the order of events but not the internal delay
  // from a port event to the register that shows it. These spans bound that
  // delay, in core cycles. Register writes and commands must keep clear of
  // the points where the core reads them, and STATUS reads clear of flag
  // events, or the model reports the bench as ambiguous.
  localparam int REG_SPAN = 8;
  localparam int FLAG_SPAN = 16;
  localparam int COPY_SPAN = 24;
  localparam int REPORT_SPAN = 96;
  localparam int TABLE_HAZARD = 64;

  // Edges that the model places exactly: a COMMAND write taken on edge k
  // acts on edge k + 2, before the beat sampled on that edge. A report whose
  // symbol's last beat is sampled on edge L is handed to the reader on edge
  // L + 34 + PORTS, unless the reader is still busy, and a free reader's
  // first word is sampled four edges later.
  localparam int COMMAND_ACTS = 2;
  localparam int REPORT_HAND_OVER = 34;
  localparam int REPORT_SHOWN = 4;

  localparam int FIELD_PAIRS = 0;
  localparam int FIELD_WEIGHT = 1;
  localparam int FIELD_N_SCID = 2;
  localparam int FIELD_N_ID = 3;

  localparam int EVENT_CLEAR = 0;
  localparam int EVENT_SET = 1;
  localparam int EVENT_UNKNOWN = 2;

  // arithmetic

  function automatic longint rnd(longint value, int shift);
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint sat(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  // multiply by (-j)^e
  function automatic void rotate(input longint re, input longint im, input int e,
                                 output longint out_re, output longint out_im);
    case (e & 3)
      0: begin out_re = re;  out_im = im;  end
      1: begin out_re = im;  out_im = -re; end
      2: begin out_re = -re; out_im = -im; end
      default: begin out_re = -im; out_im = re; end
    endcase
  endfunction

  function automatic void twiddle_constants(input int e, output longint c, output longint s);
    case (e)
      1: begin c = 7568;  s = -3135; end
      2: begin c = 5793;  s = -5793; end
      3: begin c = 3135;  s = -7568; end
      6: begin c = -5793; s = -5793; end
      9: begin c = -7568; s = 3135;  end
      default: begin c = 8192; s = 0; end
    endcase
  endfunction

  function automatic void fft16(input logic [383:0] data, output int beam_i [16], output int beam_q [16]);
    longint x_re [16];
    longint x_im [16];
    longint y_re [4][4];
    longint y_im [4][4];
    longint z_re [4][4];
    longint z_im [4][4];
    longint sum_re;
    longint sum_im;
    longint term_re;
    longint term_im;
    longint c;
    longint s;
    int e;

    for (int a = 0; a < 16; a++) begin
      x_re[a] = longint'($signed(data[24*a +: 12]));
      x_im[a] = longint'($signed(data[24*a+12 +: 12]));
    end

    // stage 1
    for (int n = 0; n < 4; n++) begin
      for (int k1 = 0; k1 < 4; k1++) begin
        sum_re = 0;
        sum_im = 0;
        for (int m = 0; m < 4; m++) begin
          rotate(x_re[n+4*m], x_im[n+4*m], m * k1, term_re, term_im);
          sum_re += term_re;
          sum_im += term_im;
        end
        y_re[n][k1] = rnd(sum_re, 1);
        y_im[n][k1] = rnd(sum_im, 1);
      end
    end

    // twiddles
    for (int n = 0; n < 4; n++) begin
      for (int k1 = 0; k1 < 4; k1++) begin
        e = n * k1;
        if (e == 0) begin
          z_re[n][k1] = y_re[n][k1];
          z_im[n][k1] = y_im[n][k1];
        end else if (e == 4) begin
          rotate(y_re[n][k1], y_im[n][k1], 1, z_re[n][k1], z_im[n][k1]);
        end else begin
          twiddle_constants(e, c, s);
          z_re[n][k1] = rnd(y_re[n][k1] * c - y_im[n][k1] * s, 13);
          z_im[n][k1] = rnd(y_re[n][k1] * s + y_im[n][k1] * c, 13);
        end
      end
    end

    // stage 2
    for (int k1 = 0; k1 < 4; k1++) begin
      for (int k2 = 0; k2 < 4; k2++) begin
        sum_re = 0;
        sum_im = 0;
        for (int n = 0; n < 4; n++) begin
          rotate(z_re[n][k1], z_im[n][k1], n * k2, term_re, term_im);
          sum_re += term_re;
          sum_im += term_im;
        end
        beam_i[k1+4*k2] = int'(rnd(sum_re, 1));
        beam_q[k1+4*k2] = int'(rnd(sum_im, 1));
      end
    end
  endfunction

  // pilots

  function automatic longint c_init(int slot, int symbol, int n_id, bit n_scid);
    longint value;
    value = (longint'(1) <<< 17) * longint'(14 * slot + symbol + 1) * longint'(2 * n_id + 1)
            + longint'(2 * n_id) + longint'(n_scid);
    return value & 64'h7FFF_FFFF;
  endfunction

  function automatic void gold(input longint init, input int length, output bit c [SYMBOL_BEATS]);
    bit x1 [];
    bit x2 [];
    int total;
    total = 1600 + length + 31;
    x1 = new[total];
    x2 = new[total];
    for (int n = 0; n < 31; n++) begin
      x1[n] = (n == 0);
      x2[n] = init[n];
    end
    for (int n = 0; n + 31 < total; n++) begin
      x1[n+31] = x1[n+3] ^ x1[n];
      x2[n+31] = x2[n+3] ^ x2[n+2] ^ x2[n+1] ^ x2[n];
    end
    for (int n = 0; n < length; n++) c[n] = x1[n+1600] ^ x2[n+1600];
  endfunction

  function automatic int port_comb(int port);
    return (port == 2) ? 1 : 0;
  endfunction

  function automatic int occ_sign(int port, int pilot);
    if (port == 1 && (pilot & 1)) return -1;
    return 1;
  endfunction

  // power code

  function automatic logic [15:0] power_encode(longint value);
    int lead;
    longint mantissa;
    if (value < 2048) return 16'(value);
    lead = 0;
    for (int n = 0; n < 63; n++) if ((value >>> n) & 1) lead = n;
    mantissa = (value >>> (lead - 11)) & 2047;
    return {5'(lead - 10), 11'(mantissa)};
  endfunction

  function automatic longint power_decode(logic [15:0] code);
    longint mantissa;
    mantissa = longint'(code[10:0]);
    if (code[15:11] == 0) return mantissa;
    return (2048 + mantissa) <<< (int'(code[15:11]) - 1);
  endfunction

  typedef struct {
    longint cycle;
    logic [111:0] data;
    logic [6:0] user;
    logic last;
  } beam_word_t;

  typedef struct {
    logic [127:0] data;
    logic last;
    int symbol;
    int subband;
    int index;
    longint shown;
  } report_word_t;

  typedef struct {
    longint low;
    longint high;
    int kind;
  } flag_event_t;

  class report_candidate;
    report_word_t words [$];
    longint low;
    longint high;
    longint hand_over;
    int symbol;
    int slot;
  endclass

  class bse_model;
    int ports;

    // register file
    int reg_pairs;
    int reg_weight;
    bit reg_n_scid;
    int reg_n_id;
    longint change_low [4];
    longint change_high [4];
    longint copy_low [4];
    longint copy_high [4];

    // shadow copies
    int copy_pairs;
    int copy_weight;
    bit copy_n_scid;
    int copy_n_id;

    // framing
    bit in_reset;
    longint accept_from;
    bit open;
    int beat;
    bit dmrs;
    int symbol;
    int slot;
    bit send;
    bit pilot_bits [SYMBOL_BEATS];
    int subband;
    int subband_first;

    // accumulation and update
    longint acc [MAX_PORTS][16][2];
    bit symbol_accepted;
    bit symbol_dropped;
    int strongest;
    report_word_t symbol_words [$];
    int est [SUBBAND_SLOTS][MAX_PORTS][16][2];
    bit [15:0] power_code [SUBBAND_SLOTS][16];
    bit history [SUBBAND_SLOTS];
    bit history_unknown;
    bit [3:0] table_index [SUBBAND_SLOTS][4];
    longint table_written [SUBBAND_SLOTS];
    bit table_valid;
    bit table_unknown;

    // a RESTART written but not yet acting, and the window of one that a
    // reset may have let through
    longint restart_at;
    longint restart_low;
    longint restart_high;

    // outputs
    beam_word_t beam_expected [$];
    report_candidate pending [$];
    report_word_t report_expected [$];
    int reports_sent;
    int reports_done;
    longint last_done;
    longint flush_at;
    int reports_dropped;
    int subbands_accepted;
    int subbands_dropped;
    flag_event_t flag_events [5][$];

    string faults [$];

    function new(int ports_count);
      ports = ports_count;
      reg_pairs = 16;
      reg_weight = 64;
      reg_n_scid = 0;
      reg_n_id = 0;
      for (int f = 0; f < 4; f++) begin
        change_low[f] = -1000;
        change_high[f] = -1000;
        copy_low[f] = -1000;
        copy_high[f] = -1000;
      end
      restart_at = -1;
      restart_low = -1000;
      restart_high = -1000;
      for (int j = 0; j < SUBBAND_SLOTS; j++) begin
        table_written[j] = -1000;
        for (int n = 0; n < 16; n++) begin
          power_code[j][n] = '0;
          for (int p = 0; p < MAX_PORTS; p++) begin
            est[j][p][n][0] = 0;
            est[j][p][n][1] = 0;
          end
        end
        for (int i = 0; i < 4; i++) table_index[j][i] = '0;
      end
      for (int p = 0; p < MAX_PORTS; p++) begin
        for (int n = 0; n < 16; n++) begin
          acc[p][n][0] = 0;
          acc[p][n][1] = 0;
        end
      end
      strongest = 0;
      open = 0;
      beat = 0;
      dmrs = 0;
      send = 0;
      subband = 0;
      subband_first = 0;
      symbol_accepted = 0;
      symbol_dropped = 0;
      reports_sent = 0;
      reports_done = 0;
      last_done = -1000;
      flush_at = -1;
      reports_dropped = 0;
      subbands_accepted = 0;
      subbands_dropped = 0;
      in_reset = 1;
      accept_from = 0;
      reset_core_state();
    endfunction

    function void fault(string text);
      faults.push_back(text);
    endfunction

    function bit overlaps(longint a_low, longint a_high, longint b_low, longint b_high);
      return (a_low <= b_high) && (b_low <= a_high);
    endfunction

    // register file

    function int status_index(int bit_number);
      return (bit_number == BIT_TABLE_VALID) ? 4 : bit_number;
    endfunction

    function void flag_event(int bit_number, longint low, longint high, int kind);
      flag_event_t item;
      item.low = low;
      item.high = high;
      item.kind = kind;
      flag_events[status_index(bit_number)].push_back(item);
    endfunction

    function void field_changed(int field, longint low, longint high);
      if (overlaps(low, high, copy_low[field], copy_high[field]))
        fault($sformatf("register field %0d changes at %0d..%0d while the core copies it at %0d..%0d",
                        field, low, high, copy_low[field], copy_high[field]));
      change_low[field] = low;
      change_high[field] = high;
    endfunction

    function void field_copied(int field, longint low, longint high);
      if (overlaps(low, high, change_low[field], change_high[field]))
        fault($sformatf("core copies register field %0d at %0d..%0d while it changes at %0d..%0d",
                        field, low, high, change_low[field], change_high[field]));
      copy_low[field] = low;
      copy_high[field] = high;
    endfunction

    function void set_pairs(int value, longint low, longint high);
      if (value != reg_pairs) field_changed(FIELD_PAIRS, low, high);
      reg_pairs = value;
    endfunction

    function void set_weight(int value, longint low, longint high);
      if (value != reg_weight) field_changed(FIELD_WEIGHT, low, high);
      reg_weight = value;
    endfunction

    function void set_n_scid(bit value, longint low, longint high);
      if (value != reg_n_scid) field_changed(FIELD_N_SCID, low, high);
      reg_n_scid = value;
    endfunction

    function void set_n_id(int value, longint low, longint high);
      if (value != reg_n_id) field_changed(FIELD_N_ID, low, high);
      reg_n_id = value;
    endfunction

    function logic [31:0] control_value();
      return {7'd0, reg_n_scid, 8'(reg_weight), 10'd0, 6'(reg_pairs)};
    endfunction

    // write taken on edge `cycle`; returns the response
    function logic [1:0] reg_write(longint cycle, logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
      longint high;
      int pairs;
      high = cycle + REG_SPAN;
      case (address)
        ADDR_ID, ADDR_STATUS: return RESP_OKAY;
        ADDR_CONTROL: begin
          if (strobe[0]) begin
            pairs = int'(data[5:0]);
            if (pairs < 16) pairs = 16;
            if (pairs > 32) pairs = 32;
            set_pairs(pairs, cycle, high);
          end
          if (strobe[2]) set_weight(int'(data[23:16]), cycle, high);
          if (strobe[3]) set_n_scid(data[24], cycle, high);
          return RESP_OKAY;
        end
        ADDR_SCRAMBLING: begin
          if (strobe[0]) set_n_id((reg_n_id & 32'hFF00) | int'(data[7:0]), cycle, high);
          if (strobe[1]) set_n_id((reg_n_id & 32'h00FF) | (int'(data[15:8]) << 8), cycle, high);
          return RESP_OKAY;
        end
        ADDR_COMMAND: begin
          if (strobe[0] && (data[0] || data[1])) command(cycle, data[0], data[1], 0);
          return RESP_OKAY;
        end
        default: return RESP_SLVERR;
      endcase
    endfunction

    // read taken on edge `cycle`, before any write taken on the same edge;
    // STATUS is filled in later by status_at
    function logic [1:0] reg_read(longint cycle, logic [11:0] address, output logic [31:0] data);
      data = '0;
      case (address)
        ADDR_ID: data = 32'h4253_0100 + ports;
        ADDR_CONTROL: data = control_value();
        ADDR_SCRAMBLING: data = {16'd0, 16'(reg_n_id)};
        ADDR_COMMAND, ADDR_STATUS: data = '0;
        default: return RESP_SLVERR;
      endcase
      return RESP_OKAY;
    endfunction

    // commands, with `unsure` where a reset may or may not have let one through
    function void command(longint cycle, bit restart, bit clear, bit unsure);
      longint high;
      high = cycle + REG_SPAN;
      if (restart) begin
        if (unsure) begin
          table_unknown = 1;
          history_unknown = 1;
          flag_event(BIT_TABLE_VALID, cycle, high, EVENT_UNKNOWN);
          restart_low = cycle;
          restart_high = high;
        end else begin
          restart_act(cycle);
          restart_at = cycle + COMMAND_ACTS;
          flag_event(BIT_TABLE_VALID, cycle, high, EVENT_CLEAR);
        end
      end
      if (clear) begin
        for (int b = 0; b < 4; b++) flag_event(b, cycle, high, unsure ? EVENT_UNKNOWN : EVENT_CLEAR);
      end
    endfunction

    // A written RESTART clears the table flag and the history flags on its
    // edge, in order with the beats: a subband or symbol that closes on an
    // earlier edge is decided with the flags as they were, and every beat
    // from that edge on sees them cleared.
    function void restart_act(longint cycle);
      if (restart_at < 0 || cycle < restart_at) return;
      table_valid = 0;
      table_unknown = 0;
      for (int j = 0; j < SUBBAND_SLOTS; j++) history[j] = 0;
      history_unknown = 0;
      restart_at = -1;
    endfunction

    // core decision that a RESTART cut by a reset must not race
    function void decision_point(longint cycle);
      if (overlaps(restart_low, restart_high, cycle - 2, cycle + COPY_SPAN))
        fault($sformatf("core decision at %0d races RESTART at %0d..%0d", cycle, restart_low, restart_high));
    endfunction

    // AXI4-Lite reset acting over cycles low..high
    function void lite_reset(longint low, longint high);
      set_pairs(16, low, high);
      set_weight(64, low, high);
      set_n_scid(0, low, high);
      set_n_id(0, low, high);
    endfunction

    // core reset

    function void reset_core_state();
      open = 0;
      copy_pairs = 16;
      copy_weight = 64;
      copy_n_scid = 0;
      copy_n_id = 0;
      for (int j = 0; j < SUBBAND_SLOTS; j++) history[j] = 0;
      history_unknown = 0;
      table_valid = 0;
      table_unknown = 0;
      symbol_words.delete();
    endfunction

    // First edge that samples core_rst_n low. The reset acts one edge later,
    // so a word that the output register took on this edge still appears.
    function void core_reset_assert(longint cycle);
      in_reset = 1;
      reset_core_state();
      while (beam_expected.size() > 0 && beam_expected[beam_expected.size()-1].cycle > cycle + 1)
        void'(beam_expected.pop_back());
      for (int b = 0; b < 5; b++) begin
        flag_events[b].delete();
      end
      for (int b = 0; b < 4; b++) flag_event(b, cycle, cycle + 3, EVENT_CLEAR);
      flag_event(BIT_TABLE_VALID, cycle, cycle + 3, EVENT_CLEAR);
      flush_at = cycle + 4;
      restart_at = -1;
      restart_low = -1000;
      restart_high = -1000;
    endfunction

    // first edge that samples core_rst_n high
    function void core_reset_release(longint cycle);
      in_reset = 0;
      accept_from = cycle + 1;
    endfunction

    // antenna beats

    function void beat_in(longint cycle, logic [383:0] data, logic last, logic [15:0] user);
      bit closes;
      bit proper;
      restart_act(cycle);
      if (in_reset || cycle < accept_from) begin
        return;
      end
      if (!open) begin
        if (!user[0]) begin
          flag_event(BIT_STRAY, cycle, cycle + FLAG_SPAN, EVENT_SET);
          return;
        end
        open_symbol(cycle, user);
      end

      closes = last || (beat == SYMBOL_BEATS - 1);
      proper = last && (beat == SYMBOL_BEATS - 1);
      if (dmrs) dmrs_beat(cycle, data);
      else data_beat(cycle, data, closes);

      if (closes || ((beat + 1) % (4 * copy_pairs) == 0)) close_subband(cycle);
      if (closes) close_symbol(cycle, proper);
      beat++;
    endfunction

    function void open_symbol(longint cycle, logic [15:0] user);
      open = 1;
      beat = 0;
      dmrs = user[1];
      symbol = int'(user[5:2]);
      slot = int'(user[15:6]);
      subband = 0;
      subband_first = 0;
      if (dmrs) begin
        field_copied(FIELD_PAIRS, cycle - 2, cycle + COPY_SPAN);
        field_copied(FIELD_N_SCID, cycle - 2, cycle + COPY_SPAN);
        field_copied(FIELD_N_ID, cycle - 2, cycle + COPY_SPAN);
        if (reg_pairs != copy_pairs) begin
          table_valid = 0;
          table_unknown = 0;
          flag_event(BIT_TABLE_VALID, cycle, cycle + FLAG_SPAN, EVENT_CLEAR);
          for (int j = 0; j < SUBBAND_SLOTS; j++) history[j] = 0;
          history_unknown = 0;
        end
        copy_pairs = reg_pairs;
        copy_n_scid = reg_n_scid;
        copy_n_id = reg_n_id;
        gold(c_init(slot, symbol, copy_n_id, copy_n_scid), SYMBOL_BEATS, pilot_bits);
        symbol_accepted = 0;
        symbol_dropped = 0;
        symbol_words.delete();
      end else begin
        decision_point(cycle);
        if (table_unknown) fault($sformatf("data symbol at %0d starts while TABLE_VALID is unknown", cycle));
        send = table_valid;
      end
    endfunction

    function void dmrs_beat(longint cycle, logic [383:0] data);
      int beam_i [16];
      int beam_q [16];
      int comb;
      int pilot;
      longint a;
      longint b;
      longint sign;
      longint despread_i;
      longint despread_q;
      bit first;
      fft16(data, beam_i, beam_q);
      comb = beat & 1;
      pilot = beat >> 1;
      a = pilot_bits[2*pilot] ? -1 : 1;
      b = pilot_bits[2*pilot+1] ? -1 : 1;
      first = (beat - subband_first) == comb;
      for (int p = 0; p < ports; p++) begin
        if (port_comb(p) != comb) continue;
        sign = occ_sign(p, pilot);
        for (int n = 0; n < 16; n++) begin
          despread_i = a * beam_i[n] + b * beam_q[n];
          despread_q = a * beam_q[n] - b * beam_i[n];
          acc[p][n][0] = sat((first ? 0 : acc[p][n][0]) + sign * despread_i, 20);
          acc[p][n][1] = sat((first ? 0 : acc[p][n][1]) + sign * despread_q, 20);
        end
      end
    endfunction

    function void data_beat(longint cycle, logic [383:0] data, bit closes);
      int beam_i [16];
      int beam_q [16];
      int j;
      beam_word_t word;
      if (!send) return;
      fft16(data, beam_i, beam_q);
      j = beat / (4 * copy_pairs);
      if (cycle - table_written[j] < TABLE_HAZARD)
        fault($sformatf("data beat at %0d reads index entry %0d written at %0d", cycle, j, table_written[j]));
      word.cycle = cycle + LATENCY;
      word.data = '0;
      for (int i = 0; i < 4; i++) begin
        word.data[28*i +: 14] = 14'(sat(beam_i[table_index[j][i]], 14));
        word.data[28*i+14 +: 14] = 14'(sat(beam_q[table_index[j][i]], 14));
      end
      word.user = {6'(j), beat == 0};
      word.last = closes;
      beam_expected.push_back(word);
    endfunction

    function void close_subband(longint cycle);
      int beats;
      beats = beat - subband_first + 1;
      if (beats < MIN_SUBBAND_BEATS) begin
        if (dmrs) begin
          symbol_dropped = 1;
          subbands_dropped++;
          flag_event(BIT_DROPPED, cycle, cycle + FLAG_SPAN, EVENT_SET);
        end else begin
          fault($sformatf("data symbol subband of %0d beats at %0d: SUBBAND_DROPPED is not specified for data symbols",
                          beats, cycle));
        end
      end else if (dmrs) begin
        update_subband(cycle, subband);
      end
      subband++;
      subband_first = beat + 1;
    endfunction

    function void close_symbol(longint cycle, bit proper);
      report_candidate report;
      open = 0;
      if (!proper) flag_event(BIT_LENGTH, cycle, cycle + FLAG_SPAN, EVENT_SET);
      if (!dmrs) return;
      if (proper) begin
        decision_point(cycle);
        table_valid = 1;
        table_unknown = 0;
        flag_event(BIT_TABLE_VALID, cycle, cycle + FLAG_SPAN, EVENT_SET);
      end
      if (!symbol_dropped && symbol_words.size() > 0) begin
        report = new();
        report.words = symbol_words;
        report.words[report.words.size()-1].last = 1;
        report.low = cycle;
        report.high = cycle + REPORT_SPAN;
        report.hand_over = cycle + REPORT_HAND_OVER + ports;
        report.symbol = symbol;
        report.slot = slot;
        pending.push_back(report);
      end
      symbol_words.delete();
    endfunction

    // subband update

    function void update_subband(longint cycle, int j);
      bit smoothed;
      longint x;
      longint power [16];
      longint power_old;
      longint power_new [16];
      longint weight;
      int candidates [$];
      int chosen [4];
      int best;
      report_word_t word;

      if (!symbol_accepted) begin
        field_copied(FIELD_WEIGHT, cycle, cycle + COPY_SPAN);
        copy_weight = reg_weight;
      end
      decision_point(cycle);
      if (history_unknown) fault($sformatf("subband %0d at %0d is smoothed while the history flags are unknown", j, cycle));
      smoothed = history[j];
      weight = copy_weight;

      for (int n = 0; n < 16; n++) begin
        power[n] = 0;
        for (int p = 0; p < ports; p++) begin
          for (int part = 0; part < 2; part++) begin
            x = sat(rnd(acc[p][n][part], 4), 16);
            power[n] += x * x;
            if (smoothed) est[j][p][n][part] = int'(est[j][p][n][part] + rnd(weight * (x - est[j][p][n][part]), 8));
            else est[j][p][n][part] = int'(x);
          end
        end
        power_old = power_decode(power_code[j][n]);
        power_new[n] = smoothed ? power_old + rnd(weight * (power[n] - power_old), 8) : power[n];
        power_code[j][n] = power_encode(power_new[n]);
      end

      // selection
      if (!symbol_accepted) begin
        for (int n = 0; n < 16; n++) candidates.push_back(n);
      end else begin
        for (int d = -3; d <= 3; d++) candidates.push_back((strongest + d + 16) % 16);
      end
      for (int i = 0; i < 4; i++) begin
        best = -1;
        foreach (candidates[c]) begin
          if (best < 0) best = c;
          else if (power_new[candidates[c]] > power_new[candidates[best]]) best = c;
          else if (power_new[candidates[c]] == power_new[candidates[best]] && candidates[c] < candidates[best]) best = c;
        end
        chosen[i] = candidates[best];
        candidates.delete(best);
      end
      strongest = chosen[0];
      for (int i = 0; i < 4; i++) table_index[j][i] = 4'(chosen[i]);
      table_written[j] = cycle;
      history[j] = 1;
      symbol_accepted = 1;
      subbands_accepted++;

      // report words
      word.symbol = symbol;
      word.subband = j;
      word.last = 0;
      word.index = 0;
      word.shown = -1;
      word.data = '0;
      for (int i = 0; i < 4; i++) word.data[4*i +: 4] = 4'(chosen[i]);
      word.data[21:16] = 6'(j);
      word.data[25:22] = 4'(symbol);
      word.data[35:26] = 10'(slot);
      word.data[36] = smoothed;
      for (int i = 0; i < 4; i++) word.data[64+16*i +: 16] = power_encode(power_new[chosen[i]]);
      symbol_words.push_back(word);
      for (int p = 0; p < ports; p++) begin
        word.index = p + 1;
        word.data = '0;
        for (int i = 0; i < 4; i++) begin
          word.data[32*i +: 16] = 16'(est[j][p][chosen[i]][0]);
          word.data[32*i+16 +: 16] = 16'(est[j][p][chosen[i]][1]);
        end
        symbol_words.push_back(word);
      end
    endfunction

    // Estimate stream: which complete reports are sent, given the edge on
    // which the reader took the last word of the one before. The bank is
    // read until the edge after that one, so a report handed over on
    // either edge is dropped.
    function void report_decide(longint now);
      report_candidate report;
      if (flush_at >= 0 && now >= flush_at) begin
        pending.delete();
        report_expected.delete();
        reports_sent = reports_done;
        last_done = flush_at;
        flush_at = -1;
      end
      while (pending.size() > 0) begin
        report = pending[0];
        if (reports_done == reports_sent && last_done < report.hand_over - 1) begin
          report.words[0].shown = report.hand_over + REPORT_SHOWN;
          foreach (report.words[i]) report_expected.push_back(report.words[i]);
          reports_sent++;
          void'(pending.pop_front());
        end else if (reports_done == reports_sent || now >= report.hand_over - 1) begin
          drop_report(report);
          void'(pending.pop_front());
        end else begin
          break;
        end
      end
    endfunction

    function void drop_report(report_candidate report);
      reports_dropped++;
      flag_event(BIT_OVERFLOW, report.low, report.high, EVENT_SET);
    endfunction

    // the reader took the last word of a report on edge `cycle`
    function void report_taken(longint cycle);
      reports_done++;
      last_done = cycle;
    endfunction

    function bit reports_idle();
      return pending.size() == 0 && report_expected.size() == 0 && flush_at < 0;
    endfunction

    // STATUS as seen on edge `cycle - 1`; `known` marks the bits that the
    // event windows decide
    function void status_at(longint cycle, output logic [31:0] value, output logic [31:0] known);
      int bits [5] = '{0, 1, 2, 3, 8};
      longint point;
      int last;
      bit certain;
      value = '0;
      known = '0;
      point = cycle - 1;
      for (int b = 0; b < 5; b++) begin
        certain = 1;
        last = -1;
        for (int i = 0; i < flag_events[b].size(); i++) begin
          if (flag_events[b][i].low > point + 1) continue;
          if (flag_events[b][i].high >= point - 2) certain = 0;
          if (last < 0 || flag_events[b][i].low >= flag_events[b][last].low) last = i;
        end
        if (last >= 0) begin
          if (flag_events[b][last].kind == EVENT_UNKNOWN) certain = 0;
          for (int i = 0; i < flag_events[b].size(); i++) begin
            if (i == last || flag_events[b][i].low > point + 1) continue;
            if (flag_events[b][i].high >= flag_events[b][last].low && flag_events[b][i].kind != flag_events[b][last].kind)
              certain = 0;
          end
          value[bits[b]] = flag_events[b][last].kind == EVENT_SET;
        end
        known[bits[b]] = certain;
      end
      known[31:9] = '1;
      known[7:4] = '1;
    endfunction
  endclass

endpackage
