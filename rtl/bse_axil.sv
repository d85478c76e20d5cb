module bse_axil (
  input  logic        lite_clk,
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

  output logic        lite_reset,
  output logic        reg_write,
  output logic [11:0] reg_write_addr,
  output logic [31:0] reg_write_data,
  output logic [3:0]  reg_write_strobe,
  input  logic        reg_write_error,
  output logic [11:0] reg_read_addr,
  input  logic [31:0] reg_read_data,
  input  logic        reg_read_error
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic write_ready;
  logic read_ready;
  logic reg_read;

  // port reset register
  always_ff @(posedge lite_clk) begin
    lite_reset <= !s_axil_aresetn;
  end

  // register bus
  // Ready is raised for one cycle after both valids are seen, so the transfer
  // completes on the edge that ends that cycle. Valid is checked again there
  // in case the master was reset in between.
  assign reg_write = write_ready && s_axil_awvalid && s_axil_wvalid;
  assign reg_write_addr = s_axil_awaddr;
  assign reg_write_data = s_axil_wdata;
  assign reg_write_strobe = s_axil_wstrb;

  assign reg_read = read_ready && s_axil_arvalid;
  assign reg_read_addr = s_axil_araddr;

  // write channels
  always_ff @(posedge lite_clk) begin
    if (lite_reset) begin
      write_ready <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_bresp <= RESP_OKAY;
    end else begin
      write_ready <= s_axil_awvalid && s_axil_wvalid && !write_ready && !s_axil_bvalid;
      if (reg_write) begin
        s_axil_bvalid <= 1'b1;
        s_axil_bresp <= reg_write_error ? RESP_SLVERR : RESP_OKAY;
      end else if (s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end
    end
  end

  assign s_axil_awready = write_ready;
  assign s_axil_wready = write_ready;

  // read channels
  always_ff @(posedge lite_clk) begin
    if (lite_reset) begin
      read_ready <= 1'b0;
      s_axil_rvalid <= 1'b0;
      s_axil_rresp <= RESP_OKAY;
    end else begin
      read_ready <= s_axil_arvalid && !read_ready && !s_axil_rvalid;
      if (reg_read) begin
        s_axil_rvalid <= 1'b1;
        s_axil_rresp <= reg_read_error ? RESP_SLVERR : RESP_OKAY;
      end else if (s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
      end
    end
  end

  assign s_axil_arready = read_ready;

  always_ff @(posedge lite_clk) begin
    if (reg_read) begin
      s_axil_rdata <= reg_read_data;
    end
  end

endmodule
