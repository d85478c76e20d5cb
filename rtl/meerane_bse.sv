module meerane_bse #(
  parameter int PORTS = 2
) (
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

  localparam int ACC_BITS = PORTS * 16 * 2 * 20;

  // clocks and resets
  logic lite_clk;
  logic core_reset;

  // configuration and status
  logic [5:0]  cfg_subband_pairs;
  logic [7:0]  cfg_weight;
  logic        cfg_n_scid;
  logic [15:0] cfg_n_id;
  logic        restart_pulse;
  logic        table_valid;
  logic        event_overflow;
  logic        event_dropped;
  logic        event_length;
  logic        event_stray;

  // stage 0 samples
  logic         fft_in_valid;
  logic [383:0] fft_in_data;

  // stage 1 pilot header
  logic        pilot_start;
  logic [3:0]  pilot_symbol;
  logic [9:0]  pilot_slot;
  logic [15:0] pilot_n_id;
  logic        pilot_n_scid;

  // stage 4 control
  logic       ctl4_valid;
  logic       ctl4_dmrs;
  logic       ctl4_send;
  logic [5:0] ctl4_subband;

  // stage 5 control
  logic        ctl5_valid;
  logic        ctl5_dmrs;
  logic        ctl5_send;
  logic        ctl5_sos;
  logic        ctl5_last;
  logic [11:0] ctl5_k;
  logic [5:0]  ctl5_subband;
  logic        ctl5_sb_lead;
  logic        ctl5_sb_close;
  logic        ctl5_sb_accept;
  logic [3:0]  ctl5_symbol;
  logic [9:0]  ctl5_slot;
  logic        ctl5_pilot_step;
  logic        history_clear;

  // stage 5 beams and pilots
  logic [479:0] beam_data;
  logic [15:0]  beam_load;
  logic         pilot_a;
  logic         pilot_b;

  // stage 6 despread values
  logic [511:0] desp_data;
  logic         desp_comb0;
  logic         desp_comb1;
  logic         desp_first;
  logic         desp_odd;
  logic         desp_close;
  logic         desp_accept;
  logic         desp_sym_close;
  logic [5:0]   desp_subband;
  logic [3:0]   desp_symbol;
  logic [9:0]   desp_slot;

  // stage 7 sums
  logic [ACC_BITS-1:0] acc_data;
  logic                snap_close;
  logic                snap_accept;
  logic                snap_sym_close;
  logic [5:0]          snap_subband;
  logic [3:0]          snap_symbol;
  logic [9:0]          snap_slot;

  // index table writes
  logic       table_we;
  logic [5:0] table_addr;
  logic [15:0] table_data;

  // report words
  logic         report_valid;
  logic [127:0] report_data;
  logic         report_done;
  logic         report_discard;

  bse_clkdiv u_clkdiv (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .test_mode  (test_mode),
    .core_reset (core_reset),
    .lite_clk   (lite_clk)
  );

  assign s_axil_aclk = lite_clk;

  bse_regs #(
    .PORTS (PORTS)
  ) u_regs (
    .lite_clk          (lite_clk),
    .core_clk          (core_clk),
    .core_reset        (core_reset),
    .s_axil_aresetn    (s_axil_aresetn),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .cfg_subband_pairs (cfg_subband_pairs),
    .cfg_weight        (cfg_weight),
    .cfg_n_scid        (cfg_n_scid),
    .cfg_n_id          (cfg_n_id),
    .restart_pulse     (restart_pulse),
    .table_valid       (table_valid),
    .event_overflow    (event_overflow),
    .event_dropped     (event_dropped),
    .event_length      (event_length),
    .event_stray       (event_stray)
  );

  bse_ingress #(
    .PORTS (PORTS)
  ) u_ingress (
    .core_clk          (core_clk),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
    .s_ant_tvalid      (s_ant_tvalid),
    .s_ant_tdata       (s_ant_tdata),
    .s_ant_tlast       (s_ant_tlast),
    .s_ant_tuser       (s_ant_tuser),
    .cfg_subband_pairs (cfg_subband_pairs),
    .cfg_n_id          (cfg_n_id),
    .cfg_n_scid        (cfg_n_scid),
    .restart_pulse     (restart_pulse),
    .fft_in_valid      (fft_in_valid),
    .fft_in_data       (fft_in_data),
    .pilot_start       (pilot_start),
    .pilot_symbol      (pilot_symbol),
    .pilot_slot        (pilot_slot),
    .pilot_n_id        (pilot_n_id),
    .pilot_n_scid      (pilot_n_scid),
    .ctl4_valid        (ctl4_valid),
    .ctl4_dmrs         (ctl4_dmrs),
    .ctl4_send         (ctl4_send),
    .ctl4_subband      (ctl4_subband),
    .ctl5_valid        (ctl5_valid),
    .ctl5_dmrs         (ctl5_dmrs),
    .ctl5_send         (ctl5_send),
    .ctl5_sos          (ctl5_sos),
    .ctl5_last         (ctl5_last),
    .ctl5_k            (ctl5_k),
    .ctl5_subband      (ctl5_subband),
    .ctl5_sb_lead      (ctl5_sb_lead),
    .ctl5_sb_close     (ctl5_sb_close),
    .ctl5_sb_accept    (ctl5_sb_accept),
    .ctl5_symbol       (ctl5_symbol),
    .ctl5_slot         (ctl5_slot),
    .ctl5_pilot_step   (ctl5_pilot_step),
    .history_clear     (history_clear),
    .table_valid       (table_valid),
    .event_length      (event_length),
    .event_stray       (event_stray),
    .event_dropped     (event_dropped)
  );

  bse_fft16 u_fft (
    .core_clk    (core_clk),
    .core_reset  (core_reset),
    .scan_en     (scan_en),
    .in_valid    (fft_in_valid),
    .in_data     (fft_in_data),
    .beam_load   (beam_load),
    .beam_data   (beam_data)
  );

  bse_pilot_gen u_pilot (
    .core_clk     (core_clk),
    .core_reset   (core_reset),
    .start        (pilot_start),
    .symbol       (pilot_symbol),
    .slot         (pilot_slot),
    .n_id         (pilot_n_id),
    .n_scid       (pilot_n_scid),
    .step         (ctl5_pilot_step),
    .pilot_a      (pilot_a),
    .pilot_b      (pilot_b)
  );

  bse_despread #(
    .PORTS (PORTS)
  ) u_despread (
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .beam_data      (beam_data),
    .pilot_a        (pilot_a),
    .pilot_b        (pilot_b),
    .ctl5_valid     (ctl5_valid),
    .ctl5_dmrs      (ctl5_dmrs),
    .ctl5_k         (ctl5_k[1:0]),
    .ctl5_sb_lead   (ctl5_sb_lead),
    .ctl5_sb_close  (ctl5_sb_close),
    .ctl5_sb_accept (ctl5_sb_accept),
    .ctl5_last      (ctl5_last),
    .ctl5_subband   (ctl5_subband),
    .ctl5_symbol    (ctl5_symbol),
    .ctl5_slot      (ctl5_slot),
    .desp_data      (desp_data),
    .desp_comb0     (desp_comb0),
    .desp_comb1     (desp_comb1),
    .desp_first     (desp_first),
    .desp_odd       (desp_odd),
    .desp_close     (desp_close),
    .desp_accept    (desp_accept),
    .desp_sym_close (desp_sym_close),
    .desp_subband   (desp_subband),
    .desp_symbol    (desp_symbol),
    .desp_slot      (desp_slot)
  );

  bse_accum #(
    .PORTS (PORTS)
  ) u_accum (
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .desp_data      (desp_data),
    .desp_comb0     (desp_comb0),
    .desp_comb1     (desp_comb1),
    .desp_first     (desp_first),
    .desp_odd       (desp_odd),
    .desp_close     (desp_close),
    .desp_accept    (desp_accept),
    .desp_sym_close (desp_sym_close),
    .desp_subband   (desp_subband),
    .desp_symbol    (desp_symbol),
    .desp_slot      (desp_slot),
    .acc_data       (acc_data),
    .snap_close     (snap_close),
    .snap_accept    (snap_accept),
    .snap_sym_close (snap_sym_close),
    .snap_subband   (snap_subband),
    .snap_symbol    (snap_symbol),
    .snap_slot      (snap_slot)
  );

  bse_subband_update #(
    .PORTS (PORTS)
  ) u_update (
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .acc_data       (acc_data),
    .snap_close     (snap_close),
    .snap_accept    (snap_accept),
    .snap_sym_close (snap_sym_close),
    .snap_subband   (snap_subband),
    .snap_symbol    (snap_symbol),
    .snap_slot      (snap_slot),
    .cfg_weight     (cfg_weight),
    .history_clear  (history_clear),
    .table_we       (table_we),
    .table_addr     (table_addr),
    .table_data     (table_data),
    .report_valid   (report_valid),
    .report_data    (report_data),
    .report_done    (report_done),
    .report_discard (report_discard)
  );

  bse_crossbar u_crossbar (
    .core_clk      (core_clk),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .beam_data     (beam_data),
    .ctl4_valid    (ctl4_valid),
    .ctl4_dmrs     (ctl4_dmrs),
    .ctl4_send     (ctl4_send),
    .ctl4_subband  (ctl4_subband),
    .ctl5_valid    (ctl5_valid),
    .ctl5_send     (ctl5_send),
    .ctl5_sos      (ctl5_sos),
    .ctl5_last     (ctl5_last),
    .ctl5_subband  (ctl5_subband),
    .table_we      (table_we),
    .table_addr    (table_addr),
    .table_data    (table_data),
    .beam_load     (beam_load),
    .m_beam_tvalid (m_beam_tvalid),
    .m_beam_tdata  (m_beam_tdata),
    .m_beam_tlast  (m_beam_tlast),
    .m_beam_tuser  (m_beam_tuser)
  );

  bse_est_out u_est_out (
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .report_valid   (report_valid),
    .report_data    (report_data),
    .report_done    (report_done),
    .report_discard (report_discard),
    .m_est_tvalid   (m_est_tvalid),
    .m_est_tready   (m_est_tready),
    .m_est_tdata    (m_est_tdata),
    .m_est_tlast    (m_est_tlast),
    .event_overflow (event_overflow)
  );

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
