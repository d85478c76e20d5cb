`ifndef BSE_TOP
`define BSE_TOP meerane_bse
`endif

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 10.0;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  logic         m_beam_tvalid;
  logic [111:0] m_beam_tdata;
  logic         m_beam_tlast;
  logic [6:0]   m_beam_tuser;
  logic         m_est_tvalid;
  logic [127:0] m_est_tdata;
  logic         m_est_tlast;
  logic         s_axil_aclk;
  logic         s_axil_awready;
  logic         s_axil_wready;
  logic         s_axil_bvalid;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arready;
  logic         s_axil_rvalid;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;

  `BSE_TOP dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .s_ant_tvalid   (1'b0),
    .s_ant_tdata    (384'd0),
    .s_ant_tlast    (1'b0),
    .s_ant_tuser    (16'd0),
    .m_beam_tvalid  (m_beam_tvalid),
    .m_beam_tdata   (m_beam_tdata),
    .m_beam_tlast   (m_beam_tlast),
    .m_beam_tuser   (m_beam_tuser),
    .m_est_tvalid   (m_est_tvalid),
    .m_est_tready   (1'b0),
    .m_est_tdata    (m_est_tdata),
    .m_est_tlast    (m_est_tlast),
    .s_axil_aclk    (s_axil_aclk),
    .s_axil_aresetn (1'b0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (12'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b0),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (12'd0),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b0),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(PERIOD_NS / 2) core_clk = !core_clk;

  // expected chains, from the netlist trace
  int expected_length [CHAINS];
  int expected_parity [CHAINS];
  int flush;
  int seed;

  // stimulus and response, one bit per shift step
  logic stream_in [CHAINS][$];
  logic stream_out [CHAINS][$];

  int failures;

  // The pattern is a flush of zeros, a walking one in zeros, then random bits,
  // then zeros until the random bits have left the longest chain. Each chain
  // gets its own random bits, so a link between chains shows as a mismatch.
  function automatic void make_patterns(int steps);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int step = 0; step < steps; step++) begin
        logic bit_value;
        if (step == flush) begin
          bit_value = 1'b1;
        end else if (step >= 2 * flush && step < 3 * flush) begin
          bit_value = 1'($urandom());
        end else begin
          bit_value = 1'b0;
        end
        stream_in[chain].push_back(bit_value);
      end
    end
  endfunction

  // where the walking one came out, for the report
  function automatic string walking_report(int chain);
    logic idle;
    idle = stream_out[chain][flush - 1];
    if ($isunknown(idle)) begin
      return $sformatf("output %b after the flush", idle);
    end
    for (int step = flush; step < 2 * flush; step++) begin
      if (stream_out[chain][step] !== idle) begin
        return $sformatf("walking one out after %0d steps", step - flush);
      end
    end
    return "walking one never out";
  endfunction

  task automatic check_chain(int chain);
    int length;
    logic parity;
    int compared;
    int mismatches;
    int unknown;
    int first_bad;

    length = expected_length[chain];
    parity = 1'(expected_parity[chain]);
    if (length <= 0 || length >= flush) begin
      $display("FAIL chain %0d: no length from the netlist (%s)", chain, walking_report(chain));
      failures++;
      return;
    end

    // every bit once the chain is full, at exactly its length
    compared = 0;
    mismatches = 0;
    unknown = 0;
    first_bad = -1;
    for (int step = length; step < stream_out[chain].size(); step++) begin
      logic expected;
      expected = stream_in[chain][step - length] ^ parity;
      compared++;
      if ($isunknown(stream_out[chain][step])) begin
        unknown++;
      end else if (stream_out[chain][step] !== expected) begin
        mismatches++;
      end
      if (stream_out[chain][step] !== expected && first_bad < 0) begin
        first_bad = step;
      end
    end

    if (mismatches == 0 && unknown == 0) begin
      $display("PASS chain %0d: %0d flops, %s, %0d bits compared", chain, length,
               parity ? "inverting" : "not inverting", compared);
    end else begin
      $display("FAIL chain %0d: %0d flops, %s, %0d of %0d bits wrong and %0d unknown from step %0d (%s)",
               chain, length, parity ? "inverting" : "not inverting", mismatches, compared, unknown, first_bad,
               walking_report(chain));
      failures++;
    end
  endtask

  initial begin
    int steps;
    int longest;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected_length[chain])) begin
        expected_length[chain] = 0;
      end
      if (!$value$plusargs($sformatf("parity%0d=%%d", chain), expected_parity[chain])) begin
        expected_parity[chain] = 0;
      end
      longest = expected_length[chain] > longest ? expected_length[chain] : longest;
    end
    if (!$value$plusargs("flush=%d", flush)) begin
      flush = longest + 64;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    steps = 4 * flush;
    make_patterns(steps);

    // drive on the falling edge, sample the previous shift first
    failures = 0;
    for (int step = 0; step < steps; step++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        stream_out[chain].push_back(scan_out[chain]);
        scan_in[chain] = stream_in[chain][step];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      check_chain(chain);
    end
    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d shift cycles", CHAINS, steps);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
