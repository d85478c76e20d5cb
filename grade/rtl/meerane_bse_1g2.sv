module meerane_bse_1g2 (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         s_ant_tvalid,
  input  logic [383:0] s_ant_tdata,
  input  logic         s_ant_tlast,
  input  logic [15:0]  s_ant_tuser,

  output logic         m_beam_tvalid,
  output logic [111:0] m_beam_tdata,
  output logic         m_beam_tlast,
  output logic [6:0]   m_beam_tuser,

  output logic         m_est_tvalid,
  input  logic         m_est_tready,
  output logic [127:0] m_est_tdata,
  output logic         m_est_tlast,

  output logic         s_axil_aclk,
  input  logic         s_axil_aresetn,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [11:0]  s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // the two-port block, built from the speed grade's file list
  // (grade/rtl overrides the units that it changes)
  meerane_bse #(
    .PORTS (2)
  ) u_bse (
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

endmodule
