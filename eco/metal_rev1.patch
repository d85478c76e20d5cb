--- a/grade/rtl/bse_metal_rev.sv
+++ b/grade/rtl/bse_metal_rev.sv
@@ -1,15 +1,22 @@
-module bse_metal_rev (
+module bse_metal_rev #(
+  parameter bit REVISION = 1'b0
+) (
   output logic revision_bit
 );
 
-  // The tie-high drives nothing. A metal revision moves the bit's load from
-  // the tie-low to it, in the lowest metal layers alone.
+  logic low;
+  logic high;
+
+  // Both cells stay in place. The revision selects which of them drives the
+  // bit, and the other drives nothing.
   TIELOx1_ASAP7_75t_R u_tie_low (
-    .L (revision_bit)
+    .L (low)
   );
 
   TIEHIx1_ASAP7_75t_R u_tie_high (
-    .H ()
+    .H (high)
   );
 
+  assign revision_bit = REVISION ? high : low;
+
 endmodule
--- a/grade/rtl/bse_regs.sv
+++ b/grade/rtl/bse_regs.sv
@@ -44,6 +44,8 @@
   localparam logic [9:0] WORD_COMMAND = 10'd3;
   localparam logic [9:0] WORD_STATUS = 10'd4;
 
+  localparam logic [3:0] METAL_REVISION = 4'd1;
+
   localparam logic [5:0] PAIRS_MIN = 6'd16;
   localparam logic [5:0] PAIRS_MAX = 6'd32;
   localparam logic [5:0] PAIRS_RESET = 6'd16;
@@ -64,11 +66,14 @@
   logic        write_control;
   logic        write_scrambling;
   logic        write_command;
+  logic        write_status;
   logic [5:0]  pairs_written;
   logic [5:0]  pairs_clamped;
 
   logic        restart_level;
   logic        clear_level;
+  logic        clear_next;
+  logic [3:0]  clear_mask;
   logic        restart_previous;
   logic        clear_previous;
   logic        clear_pulse;
@@ -113,7 +118,9 @@
 
   // metal revision
   for (genvar i = 0; i < 4; i++) begin : gen_metal_rev
-    bse_metal_rev u_metal_rev (
+    bse_metal_rev #(
+      .REVISION (METAL_REVISION[i])
+    ) u_metal_rev (
       .revision_bit (metal_rev[i])
     );
   end
@@ -130,6 +137,7 @@
   assign write_control = reg_write && (write_word == WORD_CONTROL);
   assign write_scrambling = reg_write && (write_word == WORD_SCRAMBLING);
   assign write_command = reg_write && (write_word == WORD_COMMAND);
+  assign write_status = reg_write && (write_word == WORD_STATUS);
 
   // subband size clamp
   assign pairs_written = reg_write_data[5:0];
@@ -163,14 +171,27 @@
 
   // command levels
   // Each level is high for exactly one lite_clk cycle, because no second write
-  // can be taken until the write response has been accepted.
+  // can be taken until the write response has been accepted. CLEAR_STATUS and
+  // a write to STATUS share the clear level.
+  assign clear_next = reg_write_strobe[0] && ((write_command && reg_write_data[1]) || write_status);
+
   always_ff @(posedge lite_clk) begin
     if (lite_reset) begin
       restart_level <= 1'b0;
       clear_level <= 1'b0;
     end else begin
       restart_level <= write_command && reg_write_strobe[0] && reg_write_data[0];
-      clear_level <= write_command && reg_write_strobe[0] && reg_write_data[1];
+      clear_level <= clear_next;
+    end
+  end
+
+  // clear mask
+  // The mask loads on the edge that raises the clear level and holds until the
+  // next clear command, so it is stable in the core cycle of the clear pulse.
+  // It needs no reset, because no clear pulse comes before its first load.
+  always_ff @(posedge lite_clk) begin
+    if (!lite_reset && clear_next) begin
+      clear_mask <= write_status ? reg_write_data[3:0] : 4'b1111;
     end
   end
 
@@ -232,10 +253,10 @@
       flag_length <= 1'b0;
       flag_stray <= 1'b0;
     end else begin
-      flag_overflow <= event_overflow || (flag_overflow && !clear_pulse);
-      flag_dropped <= event_dropped || (flag_dropped && !clear_pulse);
-      flag_length <= event_length || (flag_length && !clear_pulse);
-      flag_stray <= event_stray || (flag_stray && !clear_pulse);
+      flag_overflow <= event_overflow || (flag_overflow && !(clear_pulse && clear_mask[0]));
+      flag_dropped <= event_dropped || (flag_dropped && !(clear_pulse && clear_mask[1]));
+      flag_length <= event_length || (flag_length && !(clear_pulse && clear_mask[2]));
+      flag_stray <= event_stray || (flag_stray && !(clear_pulse && clear_mask[3]));
     end
   end
 
