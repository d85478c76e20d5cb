module bse_regs #(
  parameter int PORTS = 2
) (
  input  logic        lite_clk,
  input  logic        core_clk,
  input  logic        core_reset,

  input  logic        s_axil_aresetn,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [11:0] s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,

  output logic [5:0]  cfg_subband_pairs,
  output logic [7:0]  cfg_weight,
  output logic        cfg_n_scid,
  output logic [15:0] cfg_n_id,
  output logic        restart_pulse,
  input  logic        table_valid,
  input  logic        event_overflow,
  input  logic        event_dropped,
  input  logic        event_length,
  input  logic        event_stray
);

  localparam logic [31:0] ID_VALUE = 32'h4253_0100 + 32'(PORTS);

  localparam logic [9:0] WORD_ID = 10'd0;
  localparam logic [9:0] WORD_CONTROL = 10'd1;
  localparam logic [9:0] WORD_SCRAMBLING = 10'd2;
  localparam logic [9:0] WORD_COMMAND = 10'd3;
  localparam logic [9:0] WORD_STATUS = 10'd4;

  localparam logic [5:0] PAIRS_MIN = 6'd16;
  localparam logic [5:0] PAIRS_MAX = 6'd32;
  localparam logic [5:0] PAIRS_RESET = 6'd16;
  localparam logic [7:0] WEIGHT_RESET = 8'd64;

  logic        lite_reset;
  logic        reg_write;
  logic [11:0] reg_write_addr;
  logic [31:0] reg_write_data;
  logic [3:0]  reg_write_strobe;
  logic        reg_write_error;
  logic [11:0] reg_read_addr;
  logic [31:0] reg_read_data;
  logic        reg_read_error;

  logic [9:0]  write_word;
  logic [9:0]  read_word;
  logic        write_control;
  logic        write_scrambling;
  logic        write_command;
  logic [5:0]  pairs_written;
  logic [5:0]  pairs_clamped;

  logic        restart_level;
  logic        clear_level;
  logic        restart_previous;
  logic        clear_previous;
  logic        clear_pulse;
  logic        flag_overflow;
  logic        flag_dropped;
  logic        flag_length;
  logic        flag_stray;
  logic        lite_phase;
  logic [4:0]  status_view;
  logic [3:0]  metal_rev;

  bse_axil u_axil (
    .lite_clk         (lite_clk),
    .s_axil_aresetn   (s_axil_aresetn),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .lite_reset       (lite_reset),
    .reg_write        (reg_write),
    .reg_write_addr   (reg_write_addr),
    .reg_write_data   (reg_write_data),
    .reg_write_strobe (reg_write_strobe),
    .reg_write_error  (reg_write_error),
    .reg_read_addr    (reg_read_addr),
    .reg_read_data    (reg_read_data),
    .reg_read_error   (reg_read_error)
  );

  // metal revision
  for (genvar i = 0; i < 4; i++) begin : gen_metal_rev
    bse_metal_rev u_metal_rev (
      .revision_bit (metal_rev[i])
    );
  end

  // address decode
  // An unaligned address is mapped to an index past the map, so it is refused
  // like any other unmapped address.
  assign write_word = (reg_write_addr[1:0] == 2'b00) ? reg_write_addr[11:2] : 10'h3ff;
  assign read_word = (reg_read_addr[1:0] == 2'b00) ? reg_read_addr[11:2] : 10'h3ff;

  assign reg_write_error = write_word > WORD_STATUS;
  assign reg_read_error = read_word > WORD_STATUS;

  assign write_control = reg_write && (write_word == WORD_CONTROL);
  assign write_scrambling = reg_write && (write_word == WORD_SCRAMBLING);
  assign write_command = reg_write && (write_word == WORD_COMMAND);

  // subband size clamp
  assign pairs_written = reg_write_data[5:0];
  assign pairs_clamped = (pairs_written < PAIRS_MIN) ? PAIRS_MIN : (pairs_written > PAIRS_MAX) ? PAIRS_MAX : pairs_written;

  // configuration registers
  always_ff @(posedge lite_clk) begin
    if (lite_reset) begin
      cfg_subband_pairs <= PAIRS_RESET;
      cfg_weight <= WEIGHT_RESET;
      cfg_n_scid <= 1'b0;
      cfg_n_id <= 16'd0;
    end else begin
      if (write_control && reg_write_strobe[0]) begin
        cfg_subband_pairs <= pairs_clamped;
      end
      if (write_control && reg_write_strobe[2]) begin
        cfg_weight <= reg_write_data[23:16];
      end
      if (write_control && reg_write_strobe[3]) begin
        cfg_n_scid <= reg_write_data[24];
      end
      if (write_scrambling && reg_write_strobe[0]) begin
        cfg_n_id[7:0] <= reg_write_data[7:0];
      end
      if (write_scrambling && reg_write_strobe[1]) begin
        cfg_n_id[15:8] <= reg_write_data[15:8];
      end
    end
  end

  // command levels
  // Each level is high for exactly one lite_clk cycle, because no second write
  // can be taken until the write response has been accepted.
  always_ff @(posedge lite_clk) begin
    if (lite_reset) begin
      restart_level <= 1'b0;
      clear_level <= 1'b0;
    end else begin
      restart_level <= write_command && reg_write_strobe[0] && reg_write_data[0];
      clear_level <= write_command && reg_write_strobe[0] && reg_write_data[1];
    end
  end

  // read data
  always_comb begin
    case (read_word)
      WORD_ID: reg_read_data = ID_VALUE;
      WORD_CONTROL: reg_read_data = {7'd0, cfg_n_scid, cfg_weight, 10'd0, cfg_subband_pairs};
      WORD_SCRAMBLING: reg_read_data = {16'd0, cfg_n_id};
      WORD_STATUS: reg_read_data = {metal_rev, 19'd0, status_view[4], 4'd0, status_view[3:0]};
      default: reg_read_data = 32'd0;
    endcase
  end

  // command edge detection
  // The previous values reset to 1, so a level that is still high when the
  // core leaves reset gives no command.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      restart_previous <= 1'b1;
      clear_previous <= 1'b1;
      restart_pulse <= 1'b0;
      clear_pulse <= 1'b0;
    end else begin
      restart_previous <= restart_level;
      clear_previous <= clear_level;
      restart_pulse <= restart_level && !restart_previous;
      clear_pulse <= clear_level && !clear_previous;
    end
  end

  // lite clock phase
  // This register follows the divider, so it is high in the core cycles in
  // which lite_clk is high.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      lite_phase <= 1'b0;
    end else begin
      lite_phase <= !lite_phase;
    end
  end

  // status as read from lite_clk
  // The view changes only on the core edges where lite_clk falls, so no
  // lite_clk register samples a core register on the edge that changes it.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      status_view <= '0;
    end else if (lite_phase) begin
      status_view <= {table_valid, flag_stray, flag_length, flag_dropped, flag_overflow};
    end
  end

  // sticky flags
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      flag_overflow <= 1'b0;
      flag_dropped <= 1'b0;
      flag_length <= 1'b0;
      flag_stray <= 1'b0;
    end else begin
      flag_overflow <= event_overflow || (flag_overflow && !clear_pulse);
      flag_dropped <= event_dropped || (flag_dropped && !clear_pulse);
      flag_length <= event_length || (flag_length && !clear_pulse);
      flag_stray <= event_stray || (flag_stray && !clear_pulse);
    end
  end

endmodule
