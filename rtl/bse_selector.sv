module bse_selector #(
  parameter int PORTS = 2
) (
  input  logic                  core_clk,
  input  logic                  scan_en,
  input  logic                  insert,
  input  logic                  start,
  input  logic                  all_beams,
  input  logic [32:0]           power,
  input  logic [15:0]           code,
  input  logic [PORTS*32-1:0]   estimate,
  input  logic                  track,
  output logic [15:0]           beams,
  output logic [63:0]           codes,
  output logic [PORTS*128-1:0]  estimates
);

  localparam int ENTRIES = 4;

  logic [3:0]         count;
  logic [3:0]         center;
  logic [3:0]         beam;
  logic [3:0]         offset;
  logic               candidate;
  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] live;
  logic [ENTRIES-1:0] above;
  logic [ENTRIES-1:0] take;
  logic [ENTRIES-1:0] valid_next;

  logic [32:0]          entry_power [ENTRIES];
  logic [3:0]           entry_beam [ENTRIES];
  logic [15:0]          entry_code [ENTRIES];
  logic [PORTS*32-1:0]  entry_estimate [ENTRIES];

  // beams arrive in order 0 to 15
  assign beam = start ? 4'd0 : count;

  always_ff @(posedge core_clk) begin
    if (insert) begin
      count <= beam + 4'd1;
    end
  end

  // window of seven around the centre, modulo 16
  assign offset = beam - center + 4'd3;
  assign candidate = all_beams | (offset <= 4'd6);

  always_ff @(posedge core_clk) begin
    if (track) begin
      center <= entry_beam[0];
    end
  end

  // sorted insertion, strongest first
  // A later beam must be strictly stronger to pass an entry, so equal powers
  // keep the lower beam number, across the wrap from 15 to 0 as well.
  assign live = start ? '0 : valid;

  for (genvar i = 0; i < ENTRIES; i++) begin : gen_entry
    localparam int PREVIOUS = (i == 0) ? 0 : i - 1;

    logic                clock;
    logic                from_above;
    logic [32:0]         stored_power;
    logic [3:0]          stored_beam;
    logic [15:0]         stored_code;
    logic [PORTS*32-1:0] stored_estimate;

    assign above[i] = ~live[i] | (power > entry_power[i]);
    assign take[i] = insert & candidate & above[i];

    if (i == 0) begin : gen_first
      assign from_above = 1'b0;
      assign valid_next[i] = take[i] | live[i];
    end else begin : gen_rest
      assign from_above = above[PREVIOUS];
      assign valid_next[i] = take[i] ? (~above[PREVIOUS] | live[PREVIOUS]) : live[i];
    end

    bse_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (take[i]),
      .test_enable (scan_en),
      .gated_clk   (clock)
    );

    always_ff @(posedge clock) begin
      stored_power <= from_above ? entry_power[PREVIOUS] : power;
      stored_beam <= from_above ? entry_beam[PREVIOUS] : beam;
      stored_code <= from_above ? entry_code[PREVIOUS] : code;
      stored_estimate <= from_above ? entry_estimate[PREVIOUS] : estimate;
    end

    assign entry_power[i] = stored_power;
    assign entry_beam[i] = stored_beam;
    assign entry_code[i] = stored_code;
    assign entry_estimate[i] = stored_estimate;

    assign beams[4*i+3:4*i] = entry_beam[i];
    assign codes[16*i+15:16*i] = entry_code[i];

    for (genvar p = 0; p < PORTS; p++) begin : gen_port
      assign estimates[128*p+32*i+31:128*p+32*i] = entry_estimate[i][32*p+31:32*p];
    end
  end

  always_ff @(posedge core_clk) begin
    if (insert) begin
      valid <= valid_next;
    end
  end

endmodule
