module bse_accum #(
  parameter int PORTS = 2
) (
  input  logic                     core_clk,
  input  logic                     core_reset,
  input  logic                     scan_en,
  input  logic [511:0]             desp_data,
  input  logic                     desp_comb0,
  input  logic                     desp_comb1,
  input  logic                     desp_first,
  input  logic                     desp_odd,
  input  logic                     desp_close,
  input  logic                     desp_accept,
  input  logic                     desp_sym_close,
  input  logic [5:0]               desp_subband,
  input  logic [3:0]               desp_symbol,
  input  logic [9:0]               desp_slot,
  output logic [PORTS*16*2*20-1:0] acc_data,
  output logic                     snap_close,
  output logic                     snap_accept,
  output logic                     snap_sym_close,
  output logic [5:0]               snap_subband,
  output logic [3:0]               snap_symbol,
  output logic [9:0]               snap_slot
);

  localparam logic [19:0] ACC_MAX = 20'h7FFFF;
  localparam logic [19:0] ACC_MIN = 20'h80000;

  localparam int COMBS = (PORTS > 2) ? 2 : 1;

  logic [1:0]       comb_valid;
  logic [COMBS-1:0] control_clk;
  logic             tag_clk;

  assign comb_valid = {desp_comb1, desp_comb0};

  // The reload and sign copies load only with a beat of their comb, the
  // beat that the accumulators add on the next edge. In other cycles they
  // hold, and so do the adders' inputs.
  for (genvar c = 0; c < COMBS; c++) begin : gen_control
    bse_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (comb_valid[c]),
      .test_enable (scan_en),
      .gated_clk   (control_clk[c])
    );
  end

  for (genvar b = 0; b < 16; b++) begin : gen_beam
    logic [COMBS-1:0] comb_q;
    logic [COMBS-1:0] comb_clk;

    // comb valid copies for this beam
    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        comb_q <= '0;
      end else begin
        comb_q <= comb_valid[COMBS-1:0];
      end
    end

    // one bank per comb
    for (genvar c = 0; c < COMBS; c++) begin : gen_comb
      bse_clock_gate u_gate (
        .clk         (core_clk),
        .enable      (comb_q[c]),
        .test_enable (scan_en),
        .gated_clk   (comb_clk[c])
      );
    end

    // accumulators
    for (genvar p = 0; p < PORTS; p++) begin : gen_port
      for (genvar part = 0; part < 2; part++) begin : gen_part
        logic        first_q;
        logic        negate_q;
        logic [15:0] despread;
        logic [20:0] base;
        logic [20:0] addend;
        logic [20:0] sum;
        logic [19:0] acc_d;
        logic [19:0] acc_q;

        // The reload and the sign enter the adder, so each accumulator has
        // its own copy. A shared copy would put a buffer tree into the loop.
        // The despreader sends both one stage early for this.
        always_ff @(posedge control_clk[p/2]) begin
          first_q <= desp_first;
        end

        // OCC [+1, -1] on port 1
        if (p == 1) begin : gen_occ
          always_ff @(posedge control_clk[p/2]) begin
            negate_q <= desp_odd;
          end
        end else begin : gen_no_occ
          assign negate_q = 1'b0;
        end

        assign despread = desp_data[32*b+16*part +: 16];

        // a reload adds to zero, which cannot overflow
        assign base = first_q ? 21'd0 : {acc_q[19], acc_q};
        assign addend = {{5{despread[15]}}, despread} ^ {21{negate_q}};
        assign sum = base + addend + 21'(negate_q);

        always_comb begin
          if (sum[20] != sum[19]) begin
            acc_d = sum[20] ? ACC_MIN : ACC_MAX;
          end else begin
            acc_d = sum[19:0];
          end
        end

        // ports 0 and 1 on comb 0, port 2 on comb 1
        always_ff @(posedge comb_clk[p/2]) begin
          acc_q <= acc_d;
        end

        assign acc_data[((p*16+b)*2+part)*20 +: 20] = acc_q;
      end
    end
  end

  // subband close at stage 7
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      snap_close <= 1'b0;
      snap_accept <= 1'b0;
      snap_sym_close <= 1'b0;
    end else begin
      snap_close <= desp_close;
      snap_accept <= desp_accept;
      snap_sym_close <= desp_sym_close;
    end
  end

  bse_clock_gate u_gate_tag (
    .clk         (core_clk),
    .enable      (desp_close),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    snap_subband <= desp_subband;
    snap_symbol <= desp_symbol;
    snap_slot <= desp_slot;
  end

endmodule
