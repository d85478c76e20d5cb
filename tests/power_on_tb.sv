`ifndef BSE_TOP
`define BSE_TOP meerane_bse
`endif

`timescale 1ns / 1ps

module power_on_tb;

  localparam real PERIOD_NS = 0.889;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int LITE_RESET_CYCLES = 4;
  localparam int RUN_CYCLES = 64;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         s_axil_aresetn = 1'b0;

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
  logic [7:0]   scan_out;

  // Payload inputs stay unknown throughout, because a stream or bus that is
  // idle may carry anything. Valid and ready inputs are held low.
  `BSE_TOP dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .s_ant_tvalid   (1'b0),
    .s_ant_tdata    ('x),
    .s_ant_tlast    (1'bx),
    .s_ant_tuser    ('x),
    .m_beam_tvalid  (m_beam_tvalid),
    .m_beam_tdata   (m_beam_tdata),
    .m_beam_tlast   (m_beam_tlast),
    .m_beam_tuser   (m_beam_tuser),
    .m_est_tvalid   (m_est_tvalid),
    .m_est_tready   (1'b0),
    .m_est_tdata    (m_est_tdata),
    .m_est_tlast    (m_est_tlast),
    .s_axil_aclk    (s_axil_aclk),
    .s_axil_aresetn (s_axil_aresetn),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  ('x),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   ('x),
    .s_axil_wstrb   ('x),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b0),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  ('x),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b0),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  always #(PERIOD_NS / 2) core_clk = !core_clk;

  // control outputs by the reset that clears them
  typedef struct {
    string name;
    int width;
    logic [7:0] value;
    bit lite;
  } output_t;

  output_t outputs [$];
  int failures = 0;
  int samples = 0;
  bit core_released = 0;
  bit lite_released = 0;

  function automatic string bits(logic [7:0] value, int width);
    string text = "";
    for (int index = width - 1; index >= 0; index--) begin
      text = {text, $sformatf("%b", value[index])};
    end
    return text;
  endfunction

  function automatic void sample_outputs();
    outputs.delete();
    outputs.push_back('{"m_beam_tvalid", 1, 8'(m_beam_tvalid), 0});
    outputs.push_back('{"m_beam_tlast", 1, 8'(m_beam_tlast), 0});
    outputs.push_back('{"m_beam_tuser", 7, 8'(m_beam_tuser), 0});
    outputs.push_back('{"m_est_tvalid", 1, 8'(m_est_tvalid), 0});
    outputs.push_back('{"m_est_tlast", 1, 8'(m_est_tlast), 0});
    outputs.push_back('{"s_axil_aclk", 1, 8'(s_axil_aclk), 0});
    outputs.push_back('{"scan_out", 8, scan_out, 0});
    outputs.push_back('{"s_axil_awready", 1, 8'(s_axil_awready), 1});
    outputs.push_back('{"s_axil_wready", 1, 8'(s_axil_wready), 1});
    outputs.push_back('{"s_axil_bvalid", 1, 8'(s_axil_bvalid), 1});
    outputs.push_back('{"s_axil_arready", 1, 8'(s_axil_arready), 1});
    outputs.push_back('{"s_axil_rvalid", 1, 8'(s_axil_rvalid), 1});
  endfunction

  // Every control output must be known once its reset has been released, and
  // stays idle because no transfer is started. s_axil_aclk runs, so only its
  // value is checked.
  always @(negedge core_clk) begin
    if (core_released) begin
      sample_outputs();
      samples++;
      foreach (outputs[index]) begin
        automatic output_t item = outputs[index];
        automatic logic [7:0] mask = 8'((1 << item.width) - 1);
        if (item.lite && !lite_released) begin
          continue;
        end
        if ($isunknown(item.value & mask)) begin
          if (failures < 20) begin
            $display("FAIL %s is %s at %0.3f ns, %s reset released", item.name, bits(item.value, item.width), $realtime,
                     item.lite ? "AXI4-Lite" : "core");
          end
          failures++;
        end else if (item.name != "s_axil_aclk" && (item.value & mask) != 0) begin
          if (failures < 20) begin
            $display("FAIL %s is %s at %0.3f ns with no transfer", item.name, bits(item.value, item.width), $realtime);
          end
          failures++;
        end
      end
    end
  end

  int lite_edges = 0;
  always @(posedge s_axil_aclk) begin
    if (core_released) begin
      lite_edges++;
    end
  end

  initial begin
    // core reset at its minimum length, released first
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_released = 1;
    $display("core_rst_n released at %0.3f ns after %0d core_clk cycles", $realtime, CORE_RESET_CYCLES);

    // AXI4-Lite reset held for its minimum after that, counted on the forwarded clock
    repeat (LITE_RESET_CYCLES) @(posedge s_axil_aclk);
    @(negedge s_axil_aclk);
    s_axil_aresetn = 1'b1;
    lite_released = 1;
    $display("s_axil_aresetn released at %0.3f ns after %0d lite_clk cycles", $realtime, LITE_RESET_CYCLES);

    repeat (RUN_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    if (lite_edges < LITE_RESET_CYCLES + RUN_CYCLES / 2 - 1) begin
      $display("FAIL s_axil_aclk gave %0d edges in %0d core_clk cycles", lite_edges, RUN_CYCLES);
      failures++;
    end
    if (failures == 0) begin
      $display("POWER ON PASS: %0d outputs known and idle over %0d samples", outputs.size(), samples);
    end else begin
      $display("POWER ON FAIL: %0d unknown or active output samples", failures);
    end
    $finish;
  end

  initial begin
    #(1000 * PERIOD_NS);
    $display("POWER ON FAIL: watchdog, s_axil_aclk gave %0d edges", lite_edges);
    $finish;
  end

endmodule
