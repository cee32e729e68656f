module lw_energy
  import lw_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic                         in_valid,
  input  logic [SLOT_BITS-1:0]         in_slot,
  input  logic [LANES*CORR_BITS-1:0]   in_i,
  input  logic [LANES*CORR_BITS-1:0]   in_q,
  input  pass_tag_t                    in_tag,

  output logic                         out_valid,
  output logic [SLOT_BITS-1:0]         out_slot,
  output logic [LANES*ENERGY_BITS-1:0] out_energy,
  output pass_tag_t                    out_tag,

  output logic                         busy
);

  // a square reaches 2^26 and a sum 2^27
  localparam int SQUARE_BITS = 2 * CORR_BITS - 1;
  localparam int SUM_BITS = 2 * CORR_BITS;

  logic                 unit_clk;
  logic                 accept;
  logic                 square_clk;
  logic                 scaled_clk;
  logic                 result_clk;
  logic                 square_valid_q;
  logic                 scaled_valid_q;
  logic                 result_valid_q;
  logic [SLOT_BITS-1:0] square_slot_q;
  logic [SLOT_BITS-1:0] scaled_slot_q;
  logic [SLOT_BITS-1:0] result_slot_q;
  pass_tag_t            square_tag_q;
  pass_tag_t            scaled_tag_q;
  pass_tag_t            result_tag_q;

  // disabled users stop here
  assign accept = in_valid & in_tag.pass;

  // gates
  lw_clock_gate u_root_gate (
    .clk_in  (clk),
    .enable  (accept | busy),
    .scan_en (scan_en),
    .clk_out (unit_clk)
  );

  lw_clock_gate u_square_gate (
    .clk_in  (unit_clk),
    .enable  (accept),
    .scan_en (scan_en),
    .clk_out (square_clk)
  );

  lw_clock_gate u_scaled_gate (
    .clk_in  (unit_clk),
    .enable  (square_valid_q),
    .scan_en (scan_en),
    .clk_out (scaled_clk)
  );

  lw_clock_gate u_result_gate (
    .clk_in  (unit_clk),
    .enable  (scaled_valid_q),
    .scan_en (scan_en),
    .clk_out (result_clk)
  );

  // valids
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid_q <= 1'b0;
      scaled_valid_q <= 1'b0;
      result_valid_q <= 1'b0;
    end else begin
      square_valid_q <= accept;
      scaled_valid_q <= square_valid_q;
      result_valid_q <= scaled_valid_q;
    end
  end

  // slot and tag
  always_ff @(posedge square_clk) begin
    square_slot_q <= in_slot;
    square_tag_q <= in_tag;
  end

  always_ff @(posedge scaled_clk) begin
    scaled_slot_q <= square_slot_q;
    scaled_tag_q <= square_tag_q;
  end

  always_ff @(posedge result_clk) begin
    result_slot_q <= scaled_slot_q;
    result_tag_q <= scaled_tag_q;
  end

  for (genvar l = 0; l < LANES; l++) begin : lane
    logic signed [CORR_BITS-1:0]   corr_i;
    logic signed [CORR_BITS-1:0]   corr_q;
    logic [SQUARE_BITS-1:0]        square_i;
    logic [SQUARE_BITS-1:0]        square_q;
    logic [SQUARE_BITS-1:0]        square_i_q;
    logic [SQUARE_BITS-1:0]        square_q_q;
    logic [SUM_BITS-1:0]           sum;
    logic [SUM_BITS:0]             scaled;
    logic [SUM_BITS:0]             scaled_q;
    logic [SUM_BITS-1:0]           rounded;
    logic [ENERGY_BITS-1:0]        saturated;
    logic [ENERGY_BITS-1:0]        energy_q;

    // squares
    assign corr_i = in_i[CORR_BITS*l +: CORR_BITS];
    assign corr_q = in_q[CORR_BITS*l +: CORR_BITS];
    assign square_i = corr_i * corr_i;
    assign square_q = corr_q * corr_q;

    always_ff @(posedge square_clk) begin
      square_i_q <= square_i;
      square_q_q <= square_q;
    end

    // sum and shift
    assign sum = square_i_q + square_q_q;

    // adding 2^(s-1) before the shift equals adding bit s-1 of the sum after
    // it, so the shift keeps that bit in bit 0 (zero at scale 0) and the
    // rounding increment moves to the next stage, off the adder path
    assign scaled = {sum, 1'b0} >> square_tag_q.scale;

    always_ff @(posedge scaled_clk) begin
      scaled_q <= scaled;
    end

    // round and saturate, malformed fingers give zero
    assign rounded = scaled_q[SUM_BITS:1] + SUM_BITS'(scaled_q[0]);
    assign saturated = (|rounded[SUM_BITS-1:ENERGY_BITS]) ? '1 : rounded[ENERGY_BITS-1:0];

    always_ff @(posedge result_clk) begin
      energy_q <= scaled_tag_q.malformed ? '0 : saturated;
    end

    assign out_energy[ENERGY_BITS*l +: ENERGY_BITS] = energy_q;
  end

  assign out_valid = result_valid_q;
  assign out_slot = result_slot_q;
  assign out_tag = result_tag_q;

  assign busy = square_valid_q | scaled_valid_q | result_valid_q;

endmodule
