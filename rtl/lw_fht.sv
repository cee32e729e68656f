module lw_fht
  import lw_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       in_valid,
  input  logic                       in_first,
  input  logic [LANES*CHIP_BITS-1:0] in_i,
  input  logic [LANES*CHIP_BITS-1:0] in_q,

  input  logic                       tag_valid,
  input  pass_tag_t                  tag_in,

  output logic                       out_valid,
  output logic [SLOT_BITS-1:0]       out_slot,
  output logic [LANES*CORR_BITS-1:0] out_i,
  output logic [LANES*CORR_BITS-1:0] out_q,
  output pass_tag_t                  out_tag,

  output logic                       busy
);

  // channels 0..LANES-1 carry I, the rest Q
  localparam int CHANNELS = 2 * LANES;
  localparam int TAG_DEPTH = 4;
  localparam int TAG_BITS = $clog2(TAG_DEPTH);

  logic                        unit_clk;
  logic                        root_enable;
  logic                        moving;
  logic [LANE_BITS-1:0]        lane_moving;
  logic [SLOT_BITS-1:0]        delay_moving;
  logic [SLOT_BITS-1:0]        delay_held;

  logic                        lane_valid [LANE_BITS+1];
  logic                        lane_first [LANE_BITS+1];
  logic signed [CORR_BITS-1:0] lane_data  [LANE_BITS+1][CHANNELS];

  logic                        delay_valid [SLOT_BITS+1];
  logic signed [CORR_BITS-1:0] delay_data  [SLOT_BITS+1][CHANNELS];

  logic [SLOT_BITS-1:0]        slot_q;
  logic [TAG_BITS:0]           tag_write_q;
  logic [TAG_BITS:0]           tag_read_q;
  logic                        tag_pop;
  pass_tag_t                   tag_q [TAG_DEPTH];

  // root gate
  assign moving = (|lane_moving) | (|delay_moving);
  assign root_enable = in_valid | tag_valid | moving;

  lw_clock_gate u_root_gate (
    .clk_in  (clk),
    .enable  (root_enable),
    .scan_en (scan_en),
    .clk_out (unit_clk)
  );

  // chips in
  assign lane_valid[0] = in_valid;
  assign lane_first[0] = in_first;

  for (genvar c = 0; c < CHANNELS; c++) begin : chip
    logic signed [CHIP_BITS-1:0] value;

    if (c < LANES) begin : rail_i
      assign value = in_i[CHIP_BITS*c +: CHIP_BITS];
    end else begin : rail_q
      assign value = in_q[CHIP_BITS*(c-LANES) +: CHIP_BITS];
    end

    assign lane_data[0][c] = CORR_BITS'(value);
  end

  // butterflies across lanes
  for (genvar s = 0; s < LANE_BITS; s++) begin : lane_stage
    localparam int WIDTH = CHIP_BITS + s + 1;
    localparam int SPAN = 1 << s;

    logic stage_clk;
    logic valid_q;
    logic first_q;

    lw_clock_gate u_gate (
      .clk_in  (unit_clk),
      .enable  (lane_valid[s]),
      .scan_en (scan_en),
      .clk_out (stage_clk)
    );

    always_ff @(posedge unit_clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
        first_q <= 1'b0;
      end else begin
        valid_q <= lane_valid[s];
        first_q <= lane_first[s];
      end
    end

    for (genvar c = 0; c < CHANNELS; c++) begin : channel
      logic signed [WIDTH-1:0] data_q;

      if ((c & SPAN) == 0) begin : sum
        always_ff @(posedge stage_clk) begin
          data_q <= WIDTH'(lane_data[s][c] + lane_data[s][c+SPAN]);
        end
      end else begin : difference
        always_ff @(posedge stage_clk) begin
          data_q <= WIDTH'(lane_data[s][c-SPAN] - lane_data[s][c]);
        end
      end

      assign lane_data[s+1][c] = CORR_BITS'(data_q);
    end

    assign lane_valid[s+1] = valid_q;
    assign lane_first[s+1] = first_q;
    assign lane_moving[s] = valid_q;
  end

  // delay-feedback stages across slots
  assign delay_valid[0] = lane_valid[LANE_BITS];

  for (genvar c = 0; c < CHANNELS; c++) begin : delay_in
    assign delay_data[0][c] = lane_data[LANE_BITS][c];
  end

  for (genvar g = 0; g < SLOT_BITS; g++) begin : delay_stage
    localparam int DEPTH = SLOTS >> (g + 1);
    localparam int COUNT = SLOT_BITS - g;
    localparam int INDEX = (DEPTH > 1) ? $clog2(DEPTH) : 1;
    localparam int WIDTH = CHIP_BITS + LANE_BITS + g + 1;
    localparam logic [INDEX-1:0] INDEX_LAST = INDEX'(DEPTH - 1);
    localparam logic [COUNT-1:0] BLOCK_LAST = COUNT'(2 * DEPTH - 1);

    logic                        out_clk;
    logic                        out_enable;
    logic                        valid_q;
    logic [COUNT-1:0]            position_q;
    logic [COUNT-1:0]            position;
    logic                        second_half;
    logic                        block_end;
    logic [INDEX-1:0]            write_index;
    logic [INDEX-1:0]            read_index;
    logic                        draining_q;
    logic [INDEX-1:0]            drain_q;
    logic                        drain_more;
    logic signed [WIDTH-1:0]     stored [DEPTH][CHANNELS];
    logic signed [CORR_BITS-1:0] read_data [CHANNELS];

    // slot 0 realigns the block count
    if (g == 0) begin : restart
      assign position = lane_first[LANE_BITS] ? '0 : position_q;
    end else begin : follow
      assign position = position_q;
    end

    assign second_half = position[COUNT-1];
    assign block_end = delay_valid[g] & (position == BLOCK_LAST);
    assign write_index = INDEX'(position & COUNT'(DEPTH - 1));
    assign drain_more = draining_q & (drain_q != INDEX_LAST);

    // differences drain in the DEPTH cycles after a block's last input, and
    // the next block refills only entries already read and sends no sum
    // before DEPTH more inputs, so drain and sums never meet at the output
    assign read_index = draining_q ? drain_q : write_index;
    assign out_enable = draining_q | (delay_valid[g] & second_half);

    always_ff @(posedge unit_clk or negedge rst_n) begin
      if (!rst_n) begin
        position_q <= '0;
        draining_q <= 1'b0;
        drain_q <= '0;
        valid_q <= 1'b0;
      end else begin
        if (delay_valid[g]) begin
          position_q <= position + 1'b1;
        end
        draining_q <= block_end | drain_more;
        drain_q <= drain_more ? drain_q + 1'b1 : '0;
        valid_q <= out_enable;
      end
    end

    lw_clock_gate u_out_gate (
      .clk_in  (unit_clk),
      .enable  (out_enable),
      .scan_en (scan_en),
      .clk_out (out_clk)
    );

    // buffer entries
    for (genvar e = 0; e < DEPTH; e++) begin : entry
      logic entry_clk;

      lw_clock_gate u_gate (
        .clk_in  (unit_clk),
        .enable  (delay_valid[g] & (write_index == INDEX'(e))),
        .scan_en (scan_en),
        .clk_out (entry_clk)
      );

      for (genvar c = 0; c < CHANNELS; c++) begin : channel
        logic signed [WIDTH-1:0] value_q;

        always_ff @(posedge entry_clk) begin
          value_q <= WIDTH'(second_half ? read_data[c] - delay_data[g][c] : delay_data[g][c]);
        end

        assign stored[e][c] = value_q;
      end
    end

    // output register
    for (genvar c = 0; c < CHANNELS; c++) begin : channel
      logic signed [WIDTH-1:0] data_q;

      assign read_data[c] = CORR_BITS'(stored[read_index][c]);

      always_ff @(posedge out_clk) begin
        data_q <= WIDTH'(draining_q ? read_data[c] : read_data[c] + delay_data[g][c]);
      end

      assign delay_data[g+1][c] = CORR_BITS'(data_q);
    end

    assign delay_valid[g+1] = valid_q;
    assign delay_moving[g] = valid_q | draining_q;
    assign delay_held[g] = position_q != '0;
  end

  // correlations out
  assign out_valid = delay_valid[SLOT_BITS];
  assign out_slot = slot_q;

  for (genvar l = 0; l < LANES; l++) begin : lane_out
    assign out_i[CORR_BITS*l +: CORR_BITS] = delay_data[SLOT_BITS][l];
    assign out_q[CORR_BITS*l +: CORR_BITS] = delay_data[SLOT_BITS][LANES+l];
  end

  // slot count and tag fifo
  assign tag_pop = out_valid & (slot_q == SLOT_BITS'(SLOTS - 1));

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_q <= '0;
      tag_write_q <= '0;
      tag_read_q <= '0;
    end else begin
      if (out_valid) begin
        slot_q <= slot_q + 1'b1;
      end
      if (tag_valid) begin
        tag_write_q <= tag_write_q + 1'b1;
      end
      if (tag_pop) begin
        tag_read_q <= tag_read_q + 1'b1;
      end
    end
  end

  for (genvar e = 0; e < TAG_DEPTH; e++) begin : tag_entry
    logic      entry_clk;
    pass_tag_t value_q;

    lw_clock_gate u_gate (
      .clk_in  (unit_clk),
      .enable  (tag_valid & (tag_write_q[TAG_BITS-1:0] == TAG_BITS'(e))),
      .scan_en (scan_en),
      .clk_out (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value_q <= tag_in;
    end

    assign tag_q[e] = value_q;
  end

  assign out_tag = tag_q[tag_read_q[TAG_BITS-1:0]];

  assign busy = moving | (|delay_held) | (tag_write_q != tag_read_q);

endmodule
