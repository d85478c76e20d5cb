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
  logic [2:0] outstanding;
  logic       issue;
  logic       request_valid;
  logic       request_last;
  logic       fetch_valid;
  logic       fetch_last;

  logic         write_clock;
  logic [127:0] write_data;
  logic [127:0] bank_rdata [2];
  logic [127:0] fetch_data;

  logic         output_free;
  logic         output_load;
  logic         output_clock;
  logic         word_taken;
  logic         queue_push;
  logic         queue_pop;
  logic [1:0]   queue_count;
  logic [1:0]   queue_head;
  logic [1:0]   queue_tail;
  logic [128:0] queue_word [3];
  logic [128:0] queue_oldest;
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
  // A word is requested only while fewer than four requested words are
  // still to leave at the port, counted in a register, so m_est_tready
  // stays off the bank requests. A requested word passes the request and
  // fetch registers and waits in the output register or the three-word
  // queue ahead of it, which hold every word requested, so none is read
  // twice and a word leaves on every edge with m_est_tready high.
  assign word_taken = m_est_tvalid & m_est_tready;
  assign issue = read_active && read_pointer != read_length && outstanding != 3'd4;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      read_active <= 1'b0;
      read_busy <= 1'b0;
      read_bank <= 1'b0;
      read_pointer <= '0;
      outstanding <= '0;
      request_valid <= 1'b0;
      fetch_valid <= 1'b0;
    end else begin
      request_valid <= issue;
      fetch_valid <= request_valid;
      outstanding <= outstanding + 3'(issue) - 3'(word_taken);
      if (hand_over) begin
        read_active <= 1'b1;
        read_bank <= write_bank;
        read_pointer <= '0;
      end else if (issue) begin
        read_pointer <= read_pointer + 8'd1;
      end
      if (fetch_valid && fetch_last) begin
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
    request_last <= read_pointer == read_length - 8'd1;
    fetch_last <= request_last;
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
    logic [7:0]   addr;
    logic [127:0] rdata;

    assign write_here = report_valid && write_bank == 1'(k);
    assign read_here = issue && read_bank == 1'(k);

    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        ce <= 1'b0;
        we <= 1'b0;
      end else begin
        ce <= write_here | read_here;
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
      .ce      (ce),
      .we      (we),
      .addr    (addr),
      .wdata   (write_data),
      .rdata   (rdata)
    );

    assign bank_rdata[k] = rdata;
  end

  assign fetch_data = bank_rdata[read_bank];

  // queue and stream registers
  // A fetched word goes straight to the output register when that is free
  // and the queue is empty, and into the queue otherwise. The output
  // register takes the queue's oldest word first.
  assign output_free = ~m_est_tvalid | m_est_tready;
  assign queue_pop = output_free & (queue_count != 2'd0);
  assign queue_push = fetch_valid & ~(output_free & (queue_count == 2'd0));
  assign output_load = output_free & ((queue_count != 2'd0) | fetch_valid);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      m_est_tvalid <= 1'b0;
      m_est_tlast <= 1'b0;
      queue_count <= '0;
      queue_head <= '0;
      queue_tail <= '0;
    end else begin
      if (output_free) begin
        m_est_tvalid <= (queue_count != 2'd0) | fetch_valid;
      end
      if (output_load) begin
        m_est_tlast <= (queue_count != 2'd0) ? queue_oldest[128] : fetch_last;
      end
      queue_count <= queue_count + 2'(queue_push) - 2'(queue_pop);
      if (queue_pop) begin
        queue_head <= (queue_head == 2'd2) ? 2'd0 : queue_head + 2'd1;
      end
      if (queue_push) begin
        queue_tail <= (queue_tail == 2'd2) ? 2'd0 : queue_tail + 2'd1;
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
    m_est_tdata <= (queue_count != 2'd0) ? queue_oldest[127:0] : fetch_data;
  end

  for (genvar q = 0; q < 3; q++) begin : gen_queue
    logic         queue_clock;
    logic [128:0] word;

    bse_clock_gate u_queue_gate (
      .clk         (core_clk),
      .enable      (queue_push && queue_tail == 2'(q)),
      .test_enable (scan_en),
      .gated_clk   (queue_clock)
    );

    always_ff @(posedge queue_clock) begin
      word <= {fetch_last, fetch_data};
    end

    assign queue_word[q] = word;
  end

  // the head counts 0, 1, 2 and over
  assign queue_oldest = (queue_head == 2'd2) ? queue_word[2] : (queue_head == 2'd1) ? queue_word[1] : queue_word[0];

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

  // the queue holds every word that is requested and not yet shown
  a_queue_room: assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0 || !reset_seen) queue_push |-> queue_count != 2'd3 || queue_pop);
  a_outstanding: assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0 || !reset_seen) outstanding == 3'(request_valid) + 3'(fetch_valid) + 3'(queue_count) + 3'(m_est_tvalid));
`endif

endmodule
