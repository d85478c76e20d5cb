--- a/rtl/bse_ingress.sv
+++ b/rtl/bse_ingress.sv
@@ -13,6 +13,8 @@
   input  logic [5:0]   cfg_subband_pairs,
   input  logic [15:0]  cfg_n_id,
   input  logic         cfg_n_scid,
+  input  logic         cfg_dmrs_r16,
+  input  logic [15:0]  cfg_n_id_comb1,
   input  logic         restart_pulse,
 
   output logic         fft_in_valid,
@@ -23,11 +25,14 @@
   output logic [9:0]   pilot_slot,
   output logic [15:0]  pilot_n_id,
   output logic         pilot_n_scid,
+  output logic         pilot_dmrs_r16,
+  output logic [15:0]  pilot_n_id_comb1,
 
   output logic         ctl4_valid,
   output logic         ctl4_dmrs,
   output logic         ctl4_send,
   output logic [5:0]   ctl4_subband,
+  output logic         ctl4_comb1,
 
   output logic         ctl5_valid,
   output logic         ctl5_dmrs,
@@ -118,6 +123,8 @@
   logic [5:0]    shadow_pairs;
   logic [15:0]   shadow_n_id;
   logic          shadow_n_scid;
+  logic          shadow_dmrs_r16;
+  logic [15:0]   shadow_n_id_comb1;
   beat_control_t stage1;
   logic          sos_q;
   logic          last_q;
@@ -229,6 +236,17 @@
     end
   end
 
+  // comb 1 shadow copies, taken with N_ID on the first beat of a DMRS symbol
+  always_ff @(posedge core_clk) begin
+    if (core_reset) begin
+      shadow_dmrs_r16 <= 1'b0;
+      shadow_n_id_comb1 <= 16'd0;
+    end else if (dmrs_first) begin
+      shadow_dmrs_r16 <= cfg_dmrs_r16;
+      shadow_n_id_comb1 <= cfg_n_id_comb1;
+    end
+  end
+
   // stage 1, per beat
   logic beat_clk;
 
@@ -287,6 +305,8 @@
   assign pilot_slot = slot_q;
   assign pilot_n_id = shadow_n_id;
   assign pilot_n_scid = shadow_n_scid;
+  assign pilot_dmrs_r16 = shadow_dmrs_r16;
+  assign pilot_n_id_comb1 = shadow_n_id_comb1;
 
   // stages 2 to 4
   logic          valid_stage1;
@@ -351,6 +371,7 @@
   assign ctl4_dmrs = stage4.dmrs;
   assign ctl4_send = stage4.send;
   assign ctl4_subband = stage4.subband;
+  assign ctl4_comb1 = stage4.k[0];
 
   // stage 5, flags qualified by the valid bit
   always_ff @(posedge core_clk) begin
--- a/rtl/bse_pilot_gen.sv
+++ b/rtl/bse_pilot_gen.sv
@@ -1,4 +1,6 @@
-module bse_pilot_gen (
+module bse_pilot_gen #(
+  parameter int PORTS = 2
+) (
   input  logic        core_clk,
   input  logic        core_reset,
   input  logic        start,
@@ -6,6 +8,10 @@
   input  logic [9:0]  slot,
   input  logic [15:0] n_id,
   input  logic        n_scid,
+  input  logic        dmrs_r16,
+  input  logic [15:0] n_id_comb1,
+  input  logic        next_dmrs,
+  input  logic        next_comb1,
   input  logic        step,
   output logic        pilot_a,
   output logic        pilot_b
@@ -146,7 +152,64 @@
     end
   end
 
-  assign pilot_a = x1_q[0] ^ x2_q[0];
-  assign pilot_b = x1_q[1] ^ x2_q[1];
+  // comb 1 under dmrs-Uplink-r16
+  // Comb 1 takes its own identity and the complement of n_SCID. With the
+  // option clear its operands equal comb 0's, so both states stay equal.
+  if (PORTS > 2) begin : gen_comb1
+    logic [15:0] comb1_n_id_q;
+    logic        comb1_n_scid_q;
+    logic [30:0] comb1_x2_loaded;
+    logic [30:0] comb1_x2_q;
+    logic [1:0]  comb0_x2_next;
+    logic [1:0]  comb1_x2_next;
+    logic [1:0]  pilot_x2_q;
+
+    always_ff @(posedge core_clk) begin
+      if (start) begin
+        comb1_n_id_q <= dmrs_r16 ? n_id_comb1 : n_id;
+        comb1_n_scid_q <= n_scid ^ dmrs_r16;
+      end
+    end
+
+    bse_pilot_seed u_comb1_seed (
+      .core_clk     (core_clk),
+      .load         (load_q[0]),
+      .multiplicand (multiplicand_q),
+      .n_id         (comb1_n_id_q),
+      .n_scid       (comb1_n_scid_q),
+      .x2_loaded    (comb1_x2_loaded)
+    );
+
+    always_ff @(posedge core_clk) begin
+      if (core_reset) begin
+        comb1_x2_q <= '0;
+      end else if (load_q[2]) begin
+        comb1_x2_q <= comb1_x2_loaded;
+      end else if (step) begin
+        comb1_x2_q <= {^comb1_x2_q[4:1], ^comb1_x2_q[3:0], comb1_x2_q[30:2]};
+      end
+    end
+
+    // x2 for the beat that enters stage 5 next, odd beats from comb 1
+    // The choice is registered, so the pilot pair that fans out to the
+    // despreader is still one XOR behind the flops. It holds on data
+    // symbols, so that the broadcast stays still there.
+    assign comb0_x2_next = load_q[2] ? x2_loaded[1:0] : step ? x2_q[3:2] : x2_q[1:0];
+    assign comb1_x2_next = load_q[2] ? comb1_x2_loaded[1:0] : step ? comb1_x2_q[3:2] : comb1_x2_q[1:0];
+
+    always_ff @(posedge core_clk) begin
+      if (core_reset) begin
+        pilot_x2_q <= '0;
+      end else if (next_dmrs) begin
+        pilot_x2_q <= next_comb1 ? comb1_x2_next : comb0_x2_next;
+      end
+    end
+
+    assign pilot_a = x1_q[0] ^ pilot_x2_q[0];
+    assign pilot_b = x1_q[1] ^ pilot_x2_q[1];
+  end else begin : gen_comb0_only
+    assign pilot_a = x1_q[0] ^ x2_q[0];
+    assign pilot_b = x1_q[1] ^ x2_q[1];
+  end
 
 endmodule
--- /dev/null
+++ b/rtl/bse_pilot_seed.sv
@@ -0,0 +1,87 @@
+module bse_pilot_seed (
+  input  logic        core_clk,
+  input  logic        load,
+  input  logic [13:0] multiplicand,
+  input  logic [15:0] n_id,
+  input  logic        n_scid,
+  output logic [30:0] x2_loaded
+);
+
+  localparam int GOLD_OFFSET = 1600;
+  localparam int DIGITS = 7;
+
+  // row i selects the c_init bits whose sum is x2(1600 + i)
+  function automatic logic [31*31-1:0] x2_jump();
+    logic [31*31-1:0] window;
+    logic [31*31-1:0] matrix;
+    for (int i = 0; i < 31; i++) begin
+      window[31*i +: 31] = 31'(1) << i;
+    end
+    for (int n = 0; n < GOLD_OFFSET; n++) begin
+      window[31*(n%31) +: 31] = window[31*(n%31) +: 31]
+                              ^ window[31*((n+1)%31) +: 31]
+                              ^ window[31*((n+2)%31) +: 31]
+                              ^ window[31*((n+3)%31) +: 31];
+    end
+    for (int i = 0; i < 31; i++) begin
+      matrix[31*i +: 31] = window[31*((GOLD_OFFSET+i)%31) +: 31];
+    end
+    return matrix;
+  endfunction
+
+  localparam logic [31*31-1:0] X2_JUMP = x2_jump();
+
+  logic [13:0] multiplier;
+  logic [14:0] multiplier_bits;
+  logic [13:0] rows [DIGITS];
+  logic [13:0] negatives;
+  logic [13:0] product;
+  logic [13:0] product_q;
+  logic [30:0] c_init;
+
+  // low 14 bits of 2*N_ID + 1, the recoded operand
+  assign multiplier = {n_id[12:0], 1'b1};
+  assign multiplier_bits = {multiplier, 1'b0};
+
+  // radix-4 partial products, kept modulo 2^14
+  for (genvar i = 0; i < DIGITS; i++) begin : gen_row
+    logic        negative;
+    logic        one;
+    logic        two;
+    logic [13:0] selected;
+
+    bse_booth_recode u_recode (
+      .bits     (multiplier_bits[2*i+2:2*i]),
+      .negative (negative),
+      .one      (one),
+      .two      (two)
+    );
+
+    assign selected = ({14{one}} & multiplicand) | ({14{two}} & {multiplicand[12:0], 1'b0});
+    assign rows[i] = (selected ^ {14{negative}}) << (2 * i);
+    assign negatives[2*i] = negative;
+    assign negatives[2*i+1] = 1'b0;
+  end
+
+  // sum of rows
+  always_comb begin
+    product = negatives;
+    for (int i = 0; i < DIGITS; i++) begin
+      product = product + rows[i];
+    end
+  end
+
+  always_ff @(posedge core_clk) begin
+    if (load) begin
+      product_q <= product;
+    end
+  end
+
+  // c_init and the jump of x2
+  assign c_init = {product_q, n_id, n_scid};
+
+  for (genvar i = 0; i < 31; i++) begin : gen_jump
+    assign x2_loaded[i] = ^(X2_JUMP[31*i +: 31] & c_init);
+  end
+
+endmodule
--- a/rtl/bse_regs.sv
+++ b/rtl/bse_regs.sv
@@ -28,6 +28,8 @@
   output logic [7:0]  cfg_weight,
   output logic        cfg_n_scid,
   output logic [15:0] cfg_n_id,
+  output logic        cfg_dmrs_r16,
+  output logic [15:0] cfg_n_id_comb1,
   output logic        restart_pulse,
   input  logic        table_valid,
   input  logic        event_overflow,
@@ -78,6 +80,8 @@
   logic        flag_stray;
   logic        lite_phase;
   logic [4:0]  status_view;
+  logic [31:0] control_view;
+  logic [31:0] scrambling_view;
 
   bse_axil u_axil (
     .lite_clk         (lite_clk),
@@ -153,6 +157,30 @@
     end
   end
 
+  // comb 1 fields of the three-port derivative
+  // The two-port block has no comb 1 port, so these bits are reserved there.
+  if (PORTS > 2) begin : gen_comb1_fields
+    always_ff @(posedge lite_clk) begin
+      if (lite_reset) begin
+        cfg_dmrs_r16 <= 1'b0;
+        cfg_n_id_comb1 <= 16'd0;
+      end else begin
+        if (write_control && reg_write_strobe[3]) begin
+          cfg_dmrs_r16 <= reg_write_data[25];
+        end
+        if (write_scrambling && reg_write_strobe[2]) begin
+          cfg_n_id_comb1[7:0] <= reg_write_data[23:16];
+        end
+        if (write_scrambling && reg_write_strobe[3]) begin
+          cfg_n_id_comb1[15:8] <= reg_write_data[31:24];
+        end
+      end
+    end
+  end else begin : gen_no_comb1_fields
+    assign cfg_dmrs_r16 = 1'b0;
+    assign cfg_n_id_comb1 = 16'd0;
+  end
+
   // command levels
   // Each level is high for exactly one lite_clk cycle, because no second write
   // can be taken until the write response has been accepted.
@@ -167,11 +195,14 @@
   end
 
   // read data
+  assign control_view = {6'd0, cfg_dmrs_r16, cfg_n_scid, cfg_weight, 10'd0, cfg_subband_pairs};
+  assign scrambling_view = {cfg_n_id_comb1, cfg_n_id};
+
   always_comb begin
     case (read_word)
       WORD_ID: reg_read_data = ID_VALUE;
-      WORD_CONTROL: reg_read_data = {7'd0, cfg_n_scid, cfg_weight, 10'd0, cfg_subband_pairs};
-      WORD_SCRAMBLING: reg_read_data = {16'd0, cfg_n_id};
+      WORD_CONTROL: reg_read_data = control_view;
+      WORD_SCRAMBLING: reg_read_data = scrambling_view;
       WORD_STATUS: reg_read_data = {23'd0, status_view[4], 4'd0, status_view[3:0]};
       default: reg_read_data = 32'd0;
     endcase
--- a/rtl/meerane_bse.sv
+++ b/rtl/meerane_bse.sv
@@ -56,6 +56,8 @@
   logic [7:0]  cfg_weight;
   logic        cfg_n_scid;
   logic [15:0] cfg_n_id;
+  logic        cfg_dmrs_r16;
+  logic [15:0] cfg_n_id_comb1;
   logic        restart_pulse;
   logic        table_valid;
   logic        event_overflow;
@@ -73,12 +75,15 @@
   logic [9:0]  pilot_slot;
   logic [15:0] pilot_n_id;
   logic        pilot_n_scid;
+  logic        pilot_dmrs_r16;
+  logic [15:0] pilot_n_id_comb1;
 
   // stage 4 control
   logic       ctl4_valid;
   logic       ctl4_dmrs;
   logic       ctl4_send;
   logic [5:0] ctl4_subband;
+  logic       ctl4_comb1;
 
   // stage 5 control
   logic        ctl5_valid;
@@ -173,6 +178,8 @@
     .cfg_weight        (cfg_weight),
     .cfg_n_scid        (cfg_n_scid),
     .cfg_n_id          (cfg_n_id),
+    .cfg_dmrs_r16      (cfg_dmrs_r16),
+    .cfg_n_id_comb1    (cfg_n_id_comb1),
     .restart_pulse     (restart_pulse),
     .table_valid       (table_valid),
     .event_overflow    (event_overflow),
@@ -193,6 +200,8 @@
     .s_ant_tuser       (s_ant_tuser),
     .cfg_subband_pairs (cfg_subband_pairs),
     .cfg_n_id          (cfg_n_id),
+    .cfg_dmrs_r16      (cfg_dmrs_r16),
+    .cfg_n_id_comb1    (cfg_n_id_comb1),
     .cfg_n_scid        (cfg_n_scid),
     .restart_pulse     (restart_pulse),
     .fft_in_valid      (fft_in_valid),
@@ -202,10 +211,13 @@
     .pilot_slot        (pilot_slot),
     .pilot_n_id        (pilot_n_id),
     .pilot_n_scid      (pilot_n_scid),
+    .pilot_dmrs_r16    (pilot_dmrs_r16),
+    .pilot_n_id_comb1  (pilot_n_id_comb1),
     .ctl4_valid        (ctl4_valid),
     .ctl4_dmrs         (ctl4_dmrs),
     .ctl4_send         (ctl4_send),
     .ctl4_subband      (ctl4_subband),
+    .ctl4_comb1        (ctl4_comb1),
     .ctl5_valid        (ctl5_valid),
     .ctl5_dmrs         (ctl5_dmrs),
     .ctl5_send         (ctl5_send),
@@ -236,7 +248,9 @@
     .beam_data   (beam_data)
   );
 
-  bse_pilot_gen u_pilot (
+  bse_pilot_gen #(
+    .PORTS (PORTS)
+  ) u_pilot (
     .core_clk     (core_clk),
     .core_reset   (core_reset),
     .start        (pilot_start),
@@ -244,6 +258,10 @@
     .slot         (pilot_slot),
     .n_id         (pilot_n_id),
     .n_scid       (pilot_n_scid),
+    .dmrs_r16     (pilot_dmrs_r16),
+    .n_id_comb1   (pilot_n_id_comb1),
+    .next_dmrs    (ctl4_dmrs),
+    .next_comb1   (ctl4_comb1),
     .step         (ctl5_pilot_step),
     .pilot_a      (pilot_a),
     .pilot_b      (pilot_b)
--- a/tb/bse_model_pkg.sv
+++ b/tb/bse_model_pkg.sv
@@ -45,6 +45,9 @@
   localparam int FIELD_WEIGHT = 1;
   localparam int FIELD_N_SCID = 2;
   localparam int FIELD_N_ID = 3;
+  localparam int FIELD_DMRS_R16 = 4;
+  localparam int FIELD_N_ID_COMB1 = 5;
+  localparam int FIELDS = 6;
 
   localparam int EVENT_CLEAR = 0;
   localparam int EVENT_SET = 1;
@@ -165,6 +168,13 @@
     return value & 64'h7FFF_FFFF;
   endfunction
 
+  // CDM group 1 under dmrs-Uplink-r16 (lambda = 1): the complement of n_SCID
+  // and the identity that it indexes
+  function automatic longint comb1_c_init(int slot, int symbol, int n_id, bit n_scid, bit dmrs_r16, int n_id_comb1);
+    if (!dmrs_r16) return c_init(slot, symbol, n_id, n_scid);
+    return c_init(slot, symbol, n_id_comb1, !n_scid);
+  endfunction
+
   function automatic void gold(input longint init, input int length, output bit c [SYMBOL_BEATS]);
     bit x1 [];
     bit x2 [];
@@ -250,16 +260,21 @@
     int reg_weight;
     bit reg_n_scid;
     int reg_n_id;
-    longint change_low [4];
-    longint change_high [4];
-    longint copy_low [4];
-    longint copy_high [4];
+    bit reg_dmrs_r16;
+    int reg_n_id_comb1;
+    longint change_low [FIELDS];
+    longint change_high [FIELDS];
+    longint copy_low [FIELDS];
+    longint copy_high [FIELDS];
 
     // shadow copies
     int copy_pairs;
     int copy_weight;
     bit copy_n_scid;
     int copy_n_id;
+    bit copy_dmrs_r16;
+    int copy_n_id_comb1;
+    longint symbol_c_init [2];
 
     // framing
     bit in_reset;
@@ -271,6 +286,7 @@
     int slot;
     bit send;
     bit pilot_bits [SYMBOL_BEATS];
+    bit comb1_pilot_bits [SYMBOL_BEATS];
     int subband;
     int subband_first;
 
@@ -316,7 +332,9 @@
       reg_weight = 64;
       reg_n_scid = 0;
       reg_n_id = 0;
-      for (int f = 0; f < 4; f++) begin
+      reg_dmrs_r16 = 0;
+      reg_n_id_comb1 = 0;
+      for (int f = 0; f < FIELDS; f++) begin
         change_low[f] = -1000;
         change_high[f] = -1000;
         copy_low[f] = -1000;
@@ -421,8 +439,21 @@
       reg_n_id = value;
     endfunction
 
+    // both comb 1 fields are reserved below three ports
+    function void set_dmrs_r16(bit value, longint low, longint high);
+      if (ports <= 2) return;
+      if (value != reg_dmrs_r16) field_changed(FIELD_DMRS_R16, low, high);
+      reg_dmrs_r16 = value;
+    endfunction
+
+    function void set_n_id_comb1(int value, longint low, longint high);
+      if (ports <= 2) return;
+      if (value != reg_n_id_comb1) field_changed(FIELD_N_ID_COMB1, low, high);
+      reg_n_id_comb1 = value;
+    endfunction
+
     function logic [31:0] control_value();
-      return {7'd0, reg_n_scid, 8'(reg_weight), 10'd0, 6'(reg_pairs)};
+      return {6'd0, reg_dmrs_r16, reg_n_scid, 8'(reg_weight), 10'd0, 6'(reg_pairs)};
     endfunction
 
     // write taken on edge `cycle`; returns the response
@@ -441,11 +472,14 @@
           end
           if (strobe[2]) set_weight(int'(data[23:16]), cycle, high);
           if (strobe[3]) set_n_scid(data[24], cycle, high);
+          if (strobe[3]) set_dmrs_r16(data[25], cycle, high);
           return RESP_OKAY;
         end
         ADDR_SCRAMBLING: begin
           if (strobe[0]) set_n_id((reg_n_id & 32'hFF00) | int'(data[7:0]), cycle, high);
           if (strobe[1]) set_n_id((reg_n_id & 32'h00FF) | (int'(data[15:8]) << 8), cycle, high);
+          if (strobe[2]) set_n_id_comb1((reg_n_id_comb1 & 32'hFF00) | int'(data[23:16]), cycle, high);
+          if (strobe[3]) set_n_id_comb1((reg_n_id_comb1 & 32'h00FF) | (int'(data[31:24]) << 8), cycle, high);
           return RESP_OKAY;
         end
         ADDR_COMMAND: begin
@@ -463,7 +497,7 @@
       case (address)
         ADDR_ID: data = 32'h4253_0100 + ports;
         ADDR_CONTROL: data = control_value();
-        ADDR_SCRAMBLING: data = {16'd0, 16'(reg_n_id)};
+        ADDR_SCRAMBLING: data = {16'(reg_n_id_comb1), 16'(reg_n_id)};
         ADDR_COMMAND, ADDR_STATUS: data = '0;
         default: return RESP_SLVERR;
       endcase
@@ -517,6 +551,8 @@
       set_weight(64, low, high);
       set_n_scid(0, low, high);
       set_n_id(0, low, high);
+      set_dmrs_r16(0, low, high);
+      set_n_id_comb1(0, low, high);
     endfunction
 
     // core reset
@@ -527,6 +563,8 @@
       copy_weight = 64;
       copy_n_scid = 0;
       copy_n_id = 0;
+      copy_dmrs_r16 = 0;
+      copy_n_id_comb1 = 0;
       for (int j = 0; j < SUBBAND_SLOTS; j++) history[j] = 0;
       history_unknown = 0;
       table_valid = 0;
@@ -597,6 +635,8 @@
         field_copied(FIELD_PAIRS, cycle - 2, cycle + COPY_SPAN);
         field_copied(FIELD_N_SCID, cycle - 2, cycle + COPY_SPAN);
         field_copied(FIELD_N_ID, cycle - 2, cycle + COPY_SPAN);
+        field_copied(FIELD_DMRS_R16, cycle - 2, cycle + COPY_SPAN);
+        field_copied(FIELD_N_ID_COMB1, cycle - 2, cycle + COPY_SPAN);
         if (reg_pairs != copy_pairs) begin
           table_valid = 0;
           table_unknown = 0;
@@ -607,7 +647,13 @@
         copy_pairs = reg_pairs;
         copy_n_scid = reg_n_scid;
         copy_n_id = reg_n_id;
-        gold(c_init(slot, symbol, copy_n_id, copy_n_scid), SYMBOL_BEATS, pilot_bits);
+        copy_dmrs_r16 = reg_dmrs_r16;
+        copy_n_id_comb1 = reg_n_id_comb1;
+        symbol_c_init[0] = c_init(slot, symbol, copy_n_id, copy_n_scid);
+        symbol_c_init[1] = comb1_c_init(slot, symbol, copy_n_id, copy_n_scid, copy_dmrs_r16, copy_n_id_comb1);
+        gold(symbol_c_init[0], SYMBOL_BEATS, pilot_bits);
+        if (symbol_c_init[1] == symbol_c_init[0]) comb1_pilot_bits = pilot_bits;
+        else gold(symbol_c_init[1], SYMBOL_BEATS, comb1_pilot_bits);
         symbol_accepted = 0;
         symbol_dropped = 0;
         symbol_words.delete();
@@ -632,8 +678,13 @@
       fft16(data, beam_i, beam_q);
       comb = beat & 1;
       pilot = beat >> 1;
-      a = pilot_bits[2*pilot] ? -1 : 1;
-      b = pilot_bits[2*pilot+1] ? -1 : 1;
+      if (comb == 1) begin
+        a = comb1_pilot_bits[2*pilot] ? -1 : 1;
+        b = comb1_pilot_bits[2*pilot+1] ? -1 : 1;
+      end else begin
+        a = pilot_bits[2*pilot] ? -1 : 1;
+        b = pilot_bits[2*pilot+1] ? -1 : 1;
+      end
       first = (beat - subband_first) == comb;
       for (int p = 0; p < ports; p++) begin
         if (port_comb(p) != comb) continue;
--- a/tb/meerane_bse_tb.sv
+++ b/tb/meerane_bse_tb.sv
@@ -11,6 +11,10 @@
   // so a write driven from a lite_clk edge is taken four core edges later.
   localparam int WRITE_TAKEN = 4;
 
+  // comb 1 fields, reserved below three ports
+  localparam logic [31:0] DMRS_R16_BIT = (PORTS > 2) ? 32'h0200_0000 : 32'h0;
+  localparam logic [31:0] COMB1_ID_BITS = (PORTS > 2) ? 32'hFFFF_0000 : 32'h0;
+
   logic         core_clk = 1'b0;
   logic         core_rst_n;
   logic         s_ant_tvalid = 1'b0;
@@ -393,11 +397,13 @@
     int last_at;
     int gap_before;
     int gap_percent;
+    int gap_after [int];
     bit user_noise;
     bit completed;
     longint first_edge;
     channel source;
     bit pilot [SYMBOL_BEATS];
+    bit comb1_pilot [SYMBOL_BEATS];
 
     function new(bit dmrs_symbol, int slot_number, int symbol_number, channel chan);
       dmrs = dmrs_symbol;
@@ -601,6 +607,10 @@
   bit history_checked [int];
   int histories_checked = 0;
 
+  // stream signatures, compared between builds of the RTL
+  longint unsigned beam_signature = 64'hCBF2_9CE4_8422_2325;
+  longint unsigned est_signature = 64'hCBF2_9CE4_8422_2325;
+
   // clock
 
   initial begin
@@ -687,6 +697,7 @@
         if (lanes[i] == 8191) beam_saturated_high++;
         if (lanes[i] == -8192) beam_saturated_low++;
       end
+      beam_signature = signature_step(beam_signature, {sample, 72'd0, m_beam_tuser, m_beam_tlast, m_beam_tdata});
       beam_hold_data = m_beam_tdata;
       beam_hold_user = m_beam_tuser;
       beam_hold_last = m_beam_tlast;
@@ -786,6 +797,7 @@
     end
 
     if (m_est_tvalid === 1'b1 && ready) begin
+      est_signature = signature_step(est_signature, {sample, 63'd0, m_est_tlast, m_est_tdata});
       est_word(sample, m_est_tdata, m_est_tlast);
       est_words_since_reset++;
       if (m_est_tlast === 1'b1) est_report_open = 0;
@@ -797,6 +809,12 @@
     est_prev_last = m_est_tlast;
   endfunction
 
+  // 64-bit FNV-1a over the 32-bit words of a beat and its edge
+  function automatic longint unsigned signature_step(longint unsigned value, logic [255:0] beat);
+    for (int i = 0; i < 8; i++) value = (value ^ 64'(beat[32*i +: 32])) * 64'h0000_0100_0000_01B3;
+    return value;
+  endfunction
+
   function void est_word(longint sample, logic [127:0] data, logic last);
     report_word_t word;
     logic [15:0] lane;
@@ -1117,6 +1135,9 @@
     logic last;
     logic valid;
     int closing;
+    int pair;
+    int pilot_a;
+    int pilot_b;
 
     for (int i = 0; i < 12; i++) data[32*i +: 32] = $urandom;
     user = 16'($urandom);
@@ -1142,21 +1163,32 @@
             user[0] = 1'b0;
           end else if (plan_beat == 0) begin
             user = {10'(plan.slot), 4'(plan.symbol), plan.dmrs, 1'b1};
-            if (plan.dmrs) gold(c_init(plan.slot, plan.symbol, model.reg_n_id, model.reg_n_scid), SYMBOL_BEATS, plan.pilot);
+            if (plan.dmrs) begin
+              gold(c_init(plan.slot, plan.symbol, model.reg_n_id, model.reg_n_scid), SYMBOL_BEATS, plan.pilot);
+              gold(comb1_c_init(plan.slot, plan.symbol, model.reg_n_id, model.reg_n_scid, model.reg_dmrs_r16,
+                                model.reg_n_id_comb1), SYMBOL_BEATS, plan.comb1_pilot);
+            end
           end else if (!plan.user_noise) begin
             user = '0;
           end
           last = !plan.stray && (plan_beat == plan.last_at);
           if (!plan.stray && plan.source != null && plan_beat < SYMBOL_BEATS) begin
-            plan.source.sample(plan_beat, plan.dmrs,
-                               plan.pilot[2*(plan_beat/2)] ? -1 : 1,
-                               plan.pilot[2*(plan_beat/2)+1] ? -1 : 1, data);
+            pair = 2 * (plan_beat / 2);
+            if (plan_beat % 2 == 1) begin
+              pilot_a = plan.comb1_pilot[pair] ? -1 : 1;
+              pilot_b = plan.comb1_pilot[pair+1] ? -1 : 1;
+            end else begin
+              pilot_a = plan.pilot[pair] ? -1 : 1;
+              pilot_b = plan.pilot[pair+1] ? -1 : 1;
+            end
+            plan.source.sample(plan_beat, plan.dmrs, pilot_a, pilot_b, data);
           end
           plan_beat++;
           if (plan_beat >= plan.beats) begin
             plan.completed = 1;
             plan = null;
           end
+          else if (plan.gap_after.exists(plan_beat - 1)) plan_gap = plan.gap_after[plan_beat - 1];
           else if (plan.gap_percent > 0 && $urandom_range(99) < plan.gap_percent) plan_gap = $urandom_range(3, 1);
         end
       end
@@ -1278,9 +1310,9 @@
     value = op.rdata;
   endtask
 
-  task automatic configure(int pairs, int weight, int n_id, bit n_scid);
-    reg_write(ADDR_CONTROL, {7'd0, n_scid, 8'(weight), 10'd0, 6'(pairs)});
-    reg_write(ADDR_SCRAMBLING, 32'(n_id));
+  task automatic configure(int pairs, int weight, int n_id, bit n_scid, bit dmrs_r16 = 0, int n_id_comb1 = 0);
+    reg_write(ADDR_CONTROL, {6'd0, dmrs_r16, n_scid, 8'(weight), 10'd0, 6'(pairs)});
+    reg_write(ADDR_SCRAMBLING, {16'(n_id_comb1), 16'(n_id)});
     cycles(2 * REG_SPAN);
   endtask
 
@@ -1369,6 +1401,7 @@
     $display("  %0d subbands accepted, %0d dropped, %0d reports dropped", model.subbands_accepted,
              model.subbands_dropped, model.reports_dropped);
     for (int p = 0; p < PORTS; p++) $display("  port %0d: %0d estimate words", p, port_words[p]);
+    $display("STREAM beam 0x%016h est 0x%016h", beam_signature, est_signature);
     if (require_saturation && (beam_saturated_high == 0 || beam_saturated_low == 0 ||
                                est_saturated_high == 0 || est_saturated_low == 0)) begin
       errors++;
@@ -1435,7 +1468,12 @@
   task automatic run_workload();
     path_channel chan;
     power_on();
-    configure(16, 91, 16'h02A5, 1);
+    // +dmrs_r16 runs the same traffic with the option set, for its power
+    if ($test$plusargs("dmrs_r16")) begin
+      configure(16, 91, 16'h02A5, 1, 1, 16'h3C5A);
+    end else begin
+      configure(16, 91, 16'h02A5, 1);
+    end
     chan = field_channel(6.0);
     est_ready_percent = 60;
     send(dmrs_symbol(19, 2, chan));
@@ -1648,12 +1686,12 @@
     reg_read(ADDR_CONTROL, 32'h0040_0010);
     reg_read(ADDR_SCRAMBLING, 32'h0);
     reg_write(ADDR_CONTROL, 32'hFFC8_FF05);
-    reg_read(ADDR_CONTROL, 32'h01C8_0010);
+    reg_read(ADDR_CONTROL, 32'h01C8_0010 | DMRS_R16_BIT);
     reg_write(ADDR_CONTROL, 32'h0000_0028, 4'b0001);
-    reg_read(ADDR_CONTROL, 32'h01C8_0020);
+    reg_read(ADDR_CONTROL, 32'h01C8_0020 | DMRS_R16_BIT);
     reg_write(ADDR_CONTROL, 32'h0000_0011, 4'b0001);
     reg_write(ADDR_CONTROL, 32'hFF37_FF3F, 4'b0100);
-    reg_read(ADDR_CONTROL, 32'h0137_0011);
+    reg_read(ADDR_CONTROL, 32'h0137_0011 | DMRS_R16_BIT);
     reg_write(ADDR_CONTROL, 32'h0000_0000, 4'b1000);
     reg_read(ADDR_CONTROL, 32'h0037_0011);
     reg_write(ADDR_SCRAMBLING, 32'h1234_ABCD, 4'b0010);
@@ -2327,6 +2365,227 @@
     finish_phase(SYMBOL_BEATS, (2 * 50 + 7) * (PORTS + 1));
   endtask
 
+  // CONTROL by its top byte alone, so that the size and weight stay
+  task automatic comb1_fields(bit n_scid, bit dmrs_r16, int n_id, int n_id_comb1);
+    reg_write(ADDR_CONTROL, {6'd0, dmrs_r16, n_scid, 24'd0}, 4'b1000);
+    reg_write(ADDR_SCRAMBLING, {16'(n_id_comb1), 16'(n_id)});
+    cycles(2 * REG_SPAN);
+  endtask
+
+  function automatic void check_c_init(longint comb0, longint comb1);
+    if (model.symbol_c_init[0] != comb0)
+      fail($sformatf("comb 0 c_init %0d in the model, %0d expected", model.symbol_c_init[0], comb0));
+    if (PORTS > 2 && model.symbol_c_init[1] != comb1)
+      fail($sformatf("comb 1 c_init %0d in the model, %0d expected", model.symbol_c_init[1], comb1));
+  endfunction
+
+  // every port 2 word of the reports since port_words[2] was `words`
+  task automatic check_port2_words(int words, int planned);
+    wait_stream();
+    while (!model.reports_idle()) @(posedge core_clk);
+    if (PORTS > 2 && port_words[2] - words != planned)
+      fail($sformatf("%0d port 2 estimate words checked, %0d planned", port_words[2] - words, planned));
+  endtask
+
+  task automatic queued_read(axi_op op, logic [31:0] expected);
+    while (!op.done && !op.abandoned) @(posedge core_clk);
+    if (!op.done || op.rdata !== expected)
+      fail($sformatf("read of %h after reset returned %h, the test expects %h", op.read_address, op.rdata, expected));
+  endtask
+
+  task automatic run_comb1();
+    path_channel chan;
+    symbol_plan item;
+    symbol_plan next;
+    int words;
+    int first_words [MAX_PORTS];
+    int slot;
+    power_on();
+    chan = field_channel(6.0);
+    est_ready_percent = 80;
+
+    // identities 100 and 200, n_SCID 0, slot 0, symbol 2
+    configure(16, 64, 100, 0, 1, 200);
+    words = port_words[2];
+    send(dmrs_symbol(0, 2, chan));
+    check_port2_words(words, 50);
+    check_c_init(79_036_616, 157_680_017);
+
+    // identity 0 on both combs, so that comb 1 differs by n_SCID alone
+    configure(16, 64, 0, 0, 1, 0);
+    words = port_words[2];
+    send(dmrs_symbol(0, 2, driven_ports_channel(3'b111)));
+    check_port2_words(words, 50);
+    check_c_init(393_216, 393_217);
+
+    // Idle cycles inside DMRS symbols with the option set. The pilot register
+    // takes its comb from the beat in stage 4 on every cycle, idle ones
+    // included, so gaps follow beats of both parities.
+    configure(16, 64, 11111, 0, 1, 54433);
+    words = port_words[2];
+    first_words = port_words;
+    // single gaps after the first beats and before the last, longer ones at a subband edge
+    item = dmrs_symbol(613, 4, chan);
+    item.gap_percent = 10;
+    item.gap_after[0] = 1;
+    item.gap_after[1] = 1;
+    item.gap_after[2] = 1;
+    item.gap_after[5] = 2;
+    item.gap_after[8] = 3;
+    item.gap_after[63] = 4;
+    item.gap_after[64] = 5;
+    item.gap_after[SYMBOL_BEATS - 2] = 1;
+    send(item);
+    check_port2_words(words, 50);
+    check_c_init(583_685_838, 348_367_171);
+
+    // a whole subband with a gap after every beat, 1 to 4 cycles on both parities
+    comb1_fields(1, 1, 3677, 29168);
+    item = dmrs_symbol(614, 11, chan);
+    item.gap_percent = 25;
+    item.gap_after[0] = 3;
+    for (int beat = 128; beat < 192; beat++) item.gap_after[beat] = 1 + (beat / 2) % 4;
+    item.gap_after[SYMBOL_BEATS - 2] = 2;
+    send(item);
+    check_port2_words(words, 100);
+    check_c_init(532_683_963, 1_530_979_296);
+    for (int p = 0; p < 2; p++)
+      if (port_words[p] - first_words[p] != 100)
+        fail($sformatf("%0d port %0d estimate words checked in the gapped symbols, 100 planned",
+                       port_words[p] - first_words[p], p));
+
+    // Every symbol position with random identities and both n_SCID, the last
+    // at slot 1,023. Each symbol's fields are written in mid-symbol before it,
+    // and every fourth symbol has the option clear.
+    item = null;
+    words = port_words[2];
+    for (int symbol = 0; symbol < 14; symbol++) begin
+      slot = (symbol == 13) ? 1023 : $urandom_range(1023);
+      next = dmrs_symbol(slot, symbol, chan);
+      if (item != null) wait_beat(item, $urandom_range(SYMBOL_BEATS - 200, 100));
+      if (symbol == 13) comb1_fields(1, 1, $urandom_range(65535), 65535);
+      else comb1_fields(1'(symbol % 2), symbol % 4 != 3, $urandom_range(65535), $urandom_range(65535));
+      send(next);
+      item = next;
+    end
+    send(data_symbol(slot, 0, chan));
+
+    // written in the last subband of a DMRS symbol, then in a data symbol
+    wait_beat(item, SYMBOL_BEATS - 40);
+    comb1_fields(0, 1, $urandom_range(65535), $urandom_range(65535));
+    send(dmrs_symbol(slot, 1, chan));
+    item = data_symbol(slot, 2, chan);
+    send(item);
+    wait_beat(item, 1000);
+    comb1_fields(1, 1, $urandom_range(65535), $urandom_range(65535));
+    send(dmrs_symbol(slot, 3, chan));
+    check_port2_words(words, 16 * 50);
+    cycles(FLAG_SPAN);
+    check_status(32'h100);
+
+    // DMRS starts one and two cycles apart: the short symbol's subband is
+    // dropped, and the next, with other pilots, is estimated in full
+    for (int beats = 1; beats <= 2; beats++) begin
+      comb1_fields(1'(beats % 2), 1, $urandom_range(65535), $urandom_range(65535));
+      words = port_words[2];
+      item = dmrs_symbol(500, 6, chan);
+      item.gap_before = 20;
+      item.end_at(beats - 1);
+      send(item);
+      send(dmrs_symbol(501, 7 + beats, chan));
+      check_port2_words(words, 50);
+      cycles(REPORT_SPAN + FLAG_SPAN);
+      check_status(32'h106);
+      command(0, 1);
+    end
+    finish_run(2 * SYMBOL_BEATS, 22 * 50 * (PORTS + 1));
+  endtask
+
+  task automatic run_comb1_resets();
+    path_channel chan;
+    symbol_plan item;
+    axi_op op;
+    axi_op second;
+    power_on();
+    chan = field_channel(6.0);
+    est_ready_percent = 90;
+
+    // reset values, then each byte of the comb 1 fields alone
+    axil_ready_percent = 50;
+    reg_read(ADDR_CONTROL, 32'h0040_0010);
+    reg_read(ADDR_SCRAMBLING, 32'h0);
+    reg_write(ADDR_SCRAMBLING, 32'hFFFF_FFFF, 4'b0100);
+    reg_read(ADDR_SCRAMBLING, 32'h00FF_0000 & COMB1_ID_BITS);
+    reg_write(ADDR_SCRAMBLING, 32'hA5C3_0000, 4'b1000);
+    reg_read(ADDR_SCRAMBLING, 32'hA5FF_0000 & COMB1_ID_BITS);
+    reg_write(ADDR_SCRAMBLING, 32'h0000_1234, 4'b0011);
+    reg_read(ADDR_SCRAMBLING, (32'hA5FF_0000 & COMB1_ID_BITS) | 32'h1234);
+    reg_write(ADDR_CONTROL, 32'hFFFF_FFFF, 4'b0111);
+    reg_read(ADDR_CONTROL, 32'h00FF_0020);
+    reg_write(ADDR_CONTROL, 32'h0200_0000, 4'b1000);
+    reg_read(ADDR_CONTROL, 32'h00FF_0020 | DMRS_R16_BIT);
+    reg_write(ADDR_CONTROL, 32'hFDFF_FFFF, 4'b1000);
+    reg_read(ADDR_CONTROL, 32'h01FF_0020);
+    axil_ready_percent = 100;
+
+    // Core reset alone with the option set, first inside the comb 1 load and
+    // then in mid-symbol. The registers keep their values, and a DMRS symbol
+    // and a register read start on the first cycle after each reset.
+    configure(16, 64, 16'h1D3B, 1, 1, 16'hE2C4);
+    send(dmrs_symbol(100, 2, chan));
+    item = dmrs_symbol(100, 11, chan);
+    send(item);
+    wait_beat(item, 2);
+    core_reset_request = 4;
+    abort_symbol();
+    send(dmrs_symbol(100, 12, chan));
+    send(data_symbol(100, 13, chan));
+    op = read_op(ADDR_SCRAMBLING);
+    axi_queue.push_back(op);
+    queued_read(op, (32'hE2C4_1D3B & COMB1_ID_BITS) | 32'h1D3B);
+
+    item = dmrs_symbol(101, 2, chan);
+    send(item);
+    wait_beat(item, 1400);
+    core_reset_request = 4;
+    abort_symbol();
+    send(dmrs_symbol(101, 3, chan));
+    op = read_op(ADDR_CONTROL);
+    axi_queue.push_back(op);
+    queued_read(op, 32'h0140_0010 | DMRS_R16_BIT);
+    wait_stream();
+    cycles(REPORT_SPAN + FLAG_SPAN);
+    check_status(32'h100);
+
+    // AXI4-Lite reset alone inside a DMRS symbol with the option set: the
+    // symbol keeps its copies, the first reads return the reset values, and
+    // the next DMRS symbol takes them
+    item = dmrs_symbol(102, 2, chan);
+    send(item);
+    wait_beat(item, 900);
+    lite_reset_request = 4;
+    cycles(4);
+    op = read_op(ADDR_SCRAMBLING);
+    second = read_op(ADDR_CONTROL);
+    axi_queue.push_back(op);
+    axi_queue.push_back(second);
+    queued_read(op, 32'h0);
+    queued_read(second, 32'h0040_0010);
+    wait_stream();
+    send(dmrs_symbol(102, 3, chan));
+    wait_stream();
+    check_c_init(c_init(102, 3, 0, 0), c_init(102, 3, 0, 0));
+
+    // the option set again after the reset
+    configure(16, 64, 16'h0C35, 0, 1, 16'h7B19);
+    send(dmrs_symbol(102, 4, chan));
+    send(data_symbol(102, 5, chan));
+    wait_stream();
+    cycles(REPORT_SPAN + FLAG_SPAN);
+    check_status(32'h100);
+    finish_run(2 * SYMBOL_BEATS, 5 * 50 * (PORTS + 1));
+  endtask
+
   // run selection
 
   initial begin
@@ -2362,6 +2621,8 @@
       "overflow": run_overflow();
       "resets": run_resets();
       "reset_phases": run_reset_phases();
+      "comb1": run_comb1();
+      "comb1_resets": run_comb1_resets();
       default: begin
         fail($sformatf("no run named %s", test_name));
         conclude();
