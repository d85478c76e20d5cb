module bse_est_out (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         report_valid,
  input  logic [127:0] report_data,
  input  logic         report_done,
  input  logic         report_discard,
  output logic         m_est_tvalid,
  input  logic         m_est_tready,
  output logic [127:0] m_est_tdata,
  output logic         m_est_tlast,
  output logic         event_overflow
);

  logic       write_bank;
  logic [7:0] write_pointer;
  logic       report_end;
  logic       hand_over;

  logic       read_active;
  logic       read_busy;
  logic       read_bank;
  logic [7:0] read_length;
  logic [7:0] read_pointer;
  logic       issue;
  logic       request_valid;
  logic       request_last;
  logic       fetch_valid;
  logic       fetch_last;
  logic       fetch_take;
  logic       read_hold;
  logic       read_stall;

  logic         write_clock;
  logic [127:0] write_data;
  logic [127:0] bank_rdata [2];
  logic [127:0] fetch_data;

  logic         output_free;
  logic         output_load;
  logic         output_clock;
  logic         skid_load;
  logic         skid_clock;
  logic         skid_valid;
  logic         skid_last;
  logic [127:0] skid_data;
  logic         ready_q;
  logic         shown_last_q;
  logic         last_taken;

  // hand-over
  // A report goes to the reader only when the reader has sent the last word
  // of the one before. Otherwise it is dropped whole, so no mixed report is
  // ever sent.
  assign report_end = report_done && write_pointer != 8'd0;
  assign hand_over = report_end & ~read_busy;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      write_bank <= 1'b0;
      write_pointer <= '0;
      event_overflow <= 1'b0;
    end else begin
      event_overflow <= report_end & read_busy;
      if (report_valid) begin
        write_pointer <= write_pointer + 8'd1;
      end else if (report_done || report_discard) begin
        write_pointer <= '0;
      end
      if (hand_over) begin
        write_bank <= ~write_bank;
      end
    end
  end

  // reader
  // A fetched word that meets a full skid buffer stays at the bank's output,
  // whose next read is held back, and a request behind it waits in the
  // bank's registers. Both conditions are registers, which keeps
  // m_est_tready away from the bank requests, and no word is read twice.
  assign fetch_take = fetch_valid & ~skid_valid;
  assign read_hold = fetch_valid & skid_valid;
  assign read_stall = request_valid & read_hold;
  assign issue = read_active && read_pointer != read_length && !read_stall;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      read_active <= 1'b0;
      read_busy <= 1'b0;
      read_bank <= 1'b0;
      read_pointer <= '0;
      request_valid <= 1'b0;
      fetch_valid <= 1'b0;
    end else begin
      request_valid <= issue | read_stall;
      fetch_valid <= request_valid | read_hold;
      if (hand_over) begin
        read_active <= 1'b1;
        read_bank <= write_bank;
        read_pointer <= '0;
      end else if (issue) begin
        read_pointer <= read_pointer + 8'd1;
      end
      if (fetch_take && fetch_last) begin
        read_active <= 1'b0;
      end
      if (hand_over) begin
        read_busy <= 1'b1;
      end else if (last_taken) begin
        read_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (hand_over) begin
      read_length <= write_pointer;
    end
    if (issue) begin
      request_last <= read_pointer == read_length - 8'd1;
    end
    if (request_valid && !read_hold) begin
      fetch_last <= request_last;
    end
  end

  // output buffer banks
  bse_clock_gate u_write_gate (
    .clk         (core_clk),
    .enable      (report_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_data <= report_data;
  end

  for (genvar k = 0; k < 2; k++) begin : gen_bank
    logic         write_here;
    logic         read_here;
    logic         ce;
    logic         we;
    logic         read_held;
    logic [7:0]   addr;
    logic [127:0] rdata;

    assign write_here = report_valid && write_bank == 1'(k);
    assign read_here = issue && read_bank == 1'(k);
    assign read_held = read_stall && read_bank == 1'(k);

    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        ce <= 1'b0;
        we <= 1'b0;
      end else begin
        ce <= write_here | read_here | read_held;
        we <= write_here;
      end
    end

    always_ff @(posedge core_clk) begin
      if (write_here) begin
        addr <= write_pointer;
      end else if (read_here) begin
        addr <= read_pointer;
      end
    end

    bse_sram_256x128 u_out_bank (
      .clk     (core_clk),
      .scan_en (scan_en),
      .ce      (ce & ~(read_hold && read_bank == 1'(k))),
      .we      (we),
      .addr    (addr),
      .wdata   (write_data),
      .rdata   (rdata)
    );

    assign bank_rdata[k] = rdata;
  end

  assign fetch_data = bank_rdata[read_bank];

  // skid buffer and stream registers
  assign output_free = ~m_est_tvalid | m_est_tready;
  assign output_load = output_free & (skid_valid | fetch_take);
  assign skid_load = ~output_free & fetch_take;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      m_est_tvalid <= 1'b0;
      m_est_tlast <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (output_free) begin
        m_est_tvalid <= skid_valid | fetch_take;
        skid_valid <= 1'b0;
      end else if (fetch_take) begin
        skid_valid <= 1'b1;
      end
      if (output_load) begin
        m_est_tlast <= skid_valid ? skid_last : fetch_last;
      end
    end
  end

  bse_clock_gate u_output_gate (
    .clk         (core_clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    m_est_tdata <= skid_valid ? skid_data : fetch_data;
  end

  bse_clock_gate u_skid_gate (
    .clk         (core_clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data <= fetch_data;
    skid_last <= fetch_last;
  end

  // last word taken, seen one cycle late through registers
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      ready_q <= 1'b0;
      shown_last_q <= 1'b0;
    end else begin
      ready_q <= m_est_tready;
      shown_last_q <= m_est_tvalid & m_est_tlast;
    end
  end

  assign last_taken = ready_q & shown_last_q;

`ifndef SYNTHESIS
  // checks, held off until the first core reset
  logic reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (core_reset === 1'b1) begin
      reset_seen <= 1'b1;
    end
  end

  // a report ends after its last word, never with it
  assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0 || !reset_seen) !(report_valid && (report_done || report_discard)));

  // a held word has a word shown ahead of it, and its bank is not written
  a_read_hold: assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0 || !reset_seen) read_hold |-> m_est_tvalid);

  for (genvar k = 0; k < 2; k++) begin : gen_hold_check
    a_hold_bank: assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0 || !reset_seen) read_hold && read_bank == 1'(k) |-> !gen_bank[k].we);
  end
`endif

endmodule
