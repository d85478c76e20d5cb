--- a/tb/bse_model_pkg.sv
+++ b/tb/bse_model_pkg.sv
@@ -21,6 +21,8 @@
   localparam int BIT_STRAY = 3;
   localparam int BIT_TABLE_VALID = 8;
 
+  localparam logic [3:0] METAL_REV = 4'd1;
+
   // The specification fixes the order of events but not the internal delay
   // from a port event to the register that shows it. These spans bound that
   // delay, in core cycles. Register writes and commands must keep clear of
@@ -431,7 +433,11 @@
       int pairs;
       high = cycle + REG_SPAN;
       case (address)
-        ADDR_ID, ADDR_STATUS: return RESP_OKAY;
+        ADDR_ID: return RESP_OKAY;
+        ADDR_STATUS: begin
+          if (strobe[0]) clear_flags(cycle, data[3:0], 0);
+          return RESP_OKAY;
+        end
         ADDR_CONTROL: begin
           if (strobe[0]) begin
             pairs = int'(data[5:0]);
@@ -487,9 +493,13 @@
           flag_event(BIT_TABLE_VALID, cycle, high, EVENT_CLEAR);
         end
       end
-      if (clear) begin
-        for (int b = 0; b < 4; b++) flag_event(b, cycle, high, unsure ? EVENT_UNKNOWN : EVENT_CLEAR);
-      end
+      if (clear) clear_flags(cycle, 4'hF, unsure);
+    endfunction
+
+    // clear of the sticky flags set in the mask
+    function void clear_flags(longint cycle, logic [3:0] mask, bit unsure);
+      for (int b = 0; b < 4; b++)
+        if (mask[b]) flag_event(b, cycle, cycle + REG_SPAN, unsure ? EVENT_UNKNOWN : EVENT_CLEAR);
     endfunction
 
     // A written RESTART clears the table flag and the history flags on its
@@ -871,6 +881,7 @@
         end
         known[bits[b]] = certain;
       end
+      value[31:28] = METAL_REV;
       known[31:9] = '1;
       known[7:4] = '1;
     endfunction
--- a/tb/meerane_bse_tb.sv
+++ b/tb/meerane_bse_tb.sv
@@ -11,6 +11,13 @@
   // so a write driven from a lite_clk edge is taken four core edges later.
   localparam int WRITE_TAKEN = 4;
 
+  // Core edges counted from the lite_clk edge that takes a clearing write:
+  // the flags clear on the second, and a read returns them cleared from the
+  // fourth. A stray beat reaches STRAY_BEAT on the second edge after it.
+  localparam int CLEAR_EDGE = 2;
+  localparam int CLEAR_SEEN = 4;
+  localparam int STRAY_EDGE = 2;
+
   logic         core_clk = 1'b0;
   logic         core_rst_n;
   logic         s_ant_tvalid = 1'b0;
@@ -432,6 +439,7 @@
     logic [31:0] write_data;
     logic [3:0] strobe;
     logic [11:0] read_address;
+    int read_after;
     bit raw;
     bit unsure;
     logic [31:0] required;
@@ -461,6 +469,7 @@
       write_data = '0;
       strobe = 4'hF;
       read_address = '0;
+      read_after = 0;
       raw = 0;
       unsure = 0;
       required = 32'h0000_010F;
@@ -537,6 +546,7 @@
   int trial_kind = 0;
   int trial_offset = 0;
   longint trial_fire = -1;
+  longint trial_beat = -1;
 
   // AXI4-Lite master
   axi_op axi_queue [$];
@@ -1047,7 +1057,7 @@
     s_axil_awaddr = op.write_address;
     s_axil_wdata = op.write_data;
     s_axil_wstrb = op.strobe;
-    s_axil_arvalid = op.read && !op.ar_done;
+    s_axil_arvalid = op.read && !op.ar_done && op.lite_cycles >= op.read_after;
     s_axil_araddr = op.read_address;
     if (op.unsure) s_axil_bready = 1'b1;
     if (s_axil_awvalid && s_axil_wvalid && s_axil_awready === 1'b1 && s_axil_wready === 1'b1)
@@ -1073,8 +1083,15 @@
     if (trial_kind == 0) return;
     if (trial_fire < 0 && trial_op.predicted_edge >= 0) trial_fire = trial_op.predicted_edge - 1 + trial_offset;
     if (trial_fire >= 0 && sample == trial_fire) begin
-      if (trial_kind == 1) core_reset_request = 4;
-      else lite_reset_request = 4;
+      if (trial_kind == 1) begin
+        core_reset_request = 4;
+      end else if (trial_kind == 2) begin
+        lite_reset_request = 4;
+      end else begin
+        if (plan != null || plan_queue.size() > 0) fail("antenna stream busy at a timed stray beat");
+        plan_queue.push_back(stray_beats(1));
+        trial_beat = sample;
+      end
       trial_kind = 0;
     end
   endfunction
@@ -2327,6 +2344,191 @@
     finish_phase(SYMBOL_BEATS, (2 * 50 + 7) * (PORTS + 1));
   endtask
 
+  // Short DMRS symbols: a single full subband, whose report is dropped while
+  // the held report waits, and 16 beats, whose subband is dropped. Either
+  // sets LENGTH_ERROR too.
+  task automatic raise_flags(logic [3:0] flags);
+    path_channel chan;
+    symbol_plan item;
+    chan = field_channel(6.0);
+    if (flags[BIT_OVERFLOW]) begin
+      item = dmrs_symbol(15, 4, chan);
+      item.gap_before = 80;
+      item.end_at(63);
+      send(item);
+    end
+    if (flags[BIT_DROPPED]) begin
+      item = dmrs_symbol(15, 5, chan);
+      item.gap_before = 80;
+      item.end_at(15);
+      send(item);
+    end
+    if (flags[BIT_STRAY]) send(stray_beats(2));
+    wait_stream();
+    cycles(REPORT_SPAN + FLAG_SPAN);
+  endtask
+
+  task automatic run_status_clear();
+    path_channel chan;
+    symbol_plan item;
+    axi_op op;
+    axi_op read;
+    logic [31:0] seen;
+    logic [31:0] expected;
+    bit kept;
+    string name;
+    bit [1:0] beats_tried [2];
+    bit [1:0] reads_tried;
+    power_on();
+    configure(16, 64, 16'h0356, 0);
+    chan = field_channel(6.0);
+    check_status(32'h1000_0000, 32'hF000_010F);
+    reg_read(ADDR_ID, 32'h4253_0100 + PORTS);
+
+    // the table made valid, and the report held to the end
+    est_ready_hold = 1;
+    send(dmrs_symbol(14, 2, chan));
+    wait_stream();
+    cycles(REPORT_SPAN + FLAG_SPAN);
+    check_status(32'h100);
+
+    // every mask, with bits 31:4 all ones or random
+    for (int mask = 0; mask < 16; mask++) begin
+      raise_flags(4'hF);
+      check_status(32'h10F);
+      reg_write(ADDR_STATUS, {(mask % 2 == 1) ? 28'hFFF_FFFF : 28'($urandom), 4'(mask)}, {3'($urandom), 1'b1});
+      cycles(2 * REG_SPAN);
+      check_status(32'h100 | 32'(~mask & 15));
+    end
+
+    // byte strobe 0 off, or bits 3:0 all 0
+    raise_flags(4'hF);
+    for (int strobe = 0; strobe < 16; strobe += 2) begin
+      reg_write(ADDR_STATUS, {28'($urandom), 4'hF}, 4'(strobe));
+      check_status(32'h10F);
+    end
+    reg_write(ADDR_STATUS, 32'hFFFF_FFF0);
+    check_status(32'h10F);
+
+    // CLEAR_STATUS after a partial clear, then partial clears after it
+    reg_write(ADDR_STATUS, 32'h0000_0005);
+    cycles(2 * REG_SPAN);
+    check_status(32'h10A);
+    command(0, 1);
+    check_status(32'h100);
+    raise_flags(4'hF);
+    reg_write(ADDR_STATUS, 32'h0000_0001);
+    cycles(2 * REG_SPAN);
+    check_status(32'h10E);
+    reg_write(ADDR_STATUS, 32'h0000_0002);
+    cycles(2 * REG_SPAN);
+    check_status(32'h10C);
+
+    // a flag set between the read and the write that clears what was read
+    command(0, 1);
+    raise_flags(4'b0001);
+    op = read_op(ADDR_STATUS);
+    access(op);
+    seen = op.rdata;
+    if (seen[3:0] !== 4'b0101) fail($sformatf("STATUS %h before the stray beats, expected flags 0101", seen));
+    send(stray_beats(2));
+    wait_stream();
+    cycles(FLAG_SPAN + 4);
+    reg_write(ADDR_STATUS, {28'd0, seen[3:0]});
+    cycles(2 * REG_SPAN);
+    op = read_op(ADDR_STATUS);
+    access(op);
+    seen = op.rdata;
+    if (seen[3:0] !== 4'b1000) fail($sformatf("STATUS %h after clearing 0101, expected flags 1000", seen));
+    raise_flags(4'b0010);
+    reg_write(ADDR_STATUS, {28'd0, seen[3:0]});
+    cycles(2 * REG_SPAN);
+    check_status(32'h106);
+
+    // a flag set on every cycle around its clear stays set
+    raise_flags(4'hF);
+    item = stray_beats(120);
+    send(item);
+    wait_beat(item, 30);
+    reg_write(ADDR_STATUS, 32'h0000_000F);
+    wait_stream();
+    cycles(40);
+    check_status(32'h108);
+
+    // one stray beat on each edge from one before the write, cleared by
+    // CLEAR_STATUS and by a write to STATUS
+    foreach (beats_tried[kind]) beats_tried[kind] = '0;
+    for (int kind = 0; kind < 2; kind++) begin
+      for (int offset = 0; offset < 4; offset++) begin
+        command(0, 1);
+        cycles(40);
+        if (kind == 0) begin
+          op = write_op(ADDR_COMMAND, 32'h2, 4'hF);
+          name = "CLEAR_STATUS";
+        end else begin
+          op = write_op(ADDR_STATUS, 32'h8, 4'h1);
+          name = "STATUS write";
+        end
+        trial_op = op;
+        trial_offset = offset;
+        trial_fire = -1;
+        trial_beat = -1;
+        trial_kind = 3;
+        access(op);
+        wait_stream();
+        cycles(40);
+        trial_kind = 0;
+        raw_status(seen);
+        if (trial_beat < 0 || op.write_edge < 0) begin
+          fail($sformatf("offset %0d: no stray beat timed against the write", offset));
+          continue;
+        end
+        kept = trial_beat + STRAY_EDGE >= op.write_edge + CLEAR_EDGE;
+        if (trial_beat == op.write_edge - 1) beats_tried[kind][0] = 1;
+        if (trial_beat == op.write_edge) beats_tried[kind][1] = 1;
+        if (seen[BIT_STRAY] !== kept)
+          fail($sformatf("%s taken on edge %0d, stray beat on edge %0d: STRAY_BEAT %b, expected %b",
+                         name, op.write_edge, trial_beat, seen[BIT_STRAY], kept));
+      end
+      if (beats_tried[kind] != 2'b11) fail("stray beats on the write's edge and the one before were not both tried");
+    end
+
+    // reads on the write's edge and on each lite_clk edge after it
+    reads_tried = '0;
+    for (int after = 0; after < 4; after++) begin
+      command(0, 1);
+      raise_flags(4'hF);
+      op = write_op(ADDR_STATUS, 32'h0000_000F, 4'hF);
+      op.read = 1;
+      op.read_address = ADDR_STATUS;
+      op.read_after = after;
+      op.raw = 1;
+      access(op);
+      if (op.read_edge == op.write_edge + CLEAR_EDGE) reads_tried[0] = 1;
+      if (op.read_edge == op.write_edge + CLEAR_SEEN) reads_tried[1] = 1;
+      expected = {METAL_REV, 19'd0, 1'b1, 4'd0, (op.read_edge >= op.write_edge + CLEAR_SEEN) ? 4'h0 : 4'hF};
+      if (op.rdata !== expected)
+        fail($sformatf("STATUS read on edge %0d, write taken on edge %0d: got %h, expected %h",
+                       op.read_edge, op.write_edge, op.rdata, expected));
+      cycles(2 * REG_SPAN);
+      check_status(32'h100);
+    end
+    if (reads_tried != 2'b11) fail("reads two and four edges after the write were not both tried");
+
+    // a read queued behind the write response
+    raise_flags(4'hF);
+    op = write_op(ADDR_STATUS, 32'h0000_000F, 4'hF);
+    read = read_op(ADDR_STATUS);
+    read.raw = 1;
+    axi_queue.push_back(op);
+    access(read);
+    if (read.read_edge <= op.response_edge || read.rdata !== {METAL_REV, 28'h000_0100})
+      fail($sformatf("STATUS read on edge %0d after the response on edge %0d: got %h",
+                     read.read_edge, op.response_edge, read.rdata));
+    command(0, 1);
+    finish_run(0, 50 * (PORTS + 1));
+  endtask
+
   // run selection
 
   initial begin
@@ -2362,6 +2564,7 @@
       "overflow": run_overflow();
       "resets": run_resets();
       "reset_phases": run_reset_phases();
+      "status_clear": run_status_clear();
       default: begin
         fail($sformatf("no run named %s", test_name));
         conclude();
