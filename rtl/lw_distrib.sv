module lw_distrib
  import lw_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  input  logic                                 in_valid,
  input  logic [SLOT_BITS-1:0]                 in_slot,
  input  logic [LANES*ENERGY_BITS-1:0]         in_energy,
  input  pass_tag_t                            in_tag,

  output logic [BANKS-1:0]                     bank_valid,
  output logic [BANKS-1:0][BANK_ADDR_BITS-1:0] bank_addr,
  output logic [BANKS-1:0][WORD_BITS-1:0]      bank_data,
  output logic [BANKS-1:0]                     bank_first,
  output logic [BANKS-1:0]                     bank_last,

  output logic                                 final_valid,
  output logic [USER_BITS-1:0]                 final_user,

  output logic                                 busy
);

  localparam int PAIR_BITS = 5;
  localparam int PAIR_SHIFT = LANE_BITS - 1;
  localparam int SIDE_BANKS = BANKS / 2;

  logic                                  accept;
  logic [PAIR_BITS-1:0]                  pair_base;
  logic [BANKS-1:0]                      hit;

  logic [BANKS-1:0]                      centre_hit;
  logic [BANK_ADDR_BITS-1:0]             centre_addr;
  logic [LANES*ENERGY_BITS-1:0]          centre_data;
  logic                                  centre_first;
  logic                                  centre_last;

  logic [1:0][SIDE_BANKS-1:0]            middle_hit;
  logic [1:0][BANK_ADDR_BITS-1:0]        middle_addr;
  logic [1:0][LANES*ENERGY_BITS-1:0]     middle_data;
  logic [1:0]                            middle_first;
  logic [1:0]                            middle_last;

  logic                                  root_enable;
  logic                                  root_clk;
  logic                                  centre_clk;

  // bank selection
  assign accept = in_valid & in_tag.pass;
  assign pair_base = PAIR_BITS'(in_slot) << PAIR_SHIFT;

  always_comb begin
    hit = '0;
    for (int w = 0; w < WORDS; w++) begin
      hit[3'(pair_base[2:0] + 3'(w))] = accept;
    end
  end

  // clock gates
  assign root_enable = in_valid | (|centre_hit) | (|middle_hit) | (|bank_valid);

  lw_clock_gate u_root_gate (
    .clk_in  (clk),
    .enable  (root_enable),
    .scan_en (scan_en),
    .clk_out (root_clk)
  );

  lw_clock_gate u_centre_gate (
    .clk_in  (root_clk),
    .enable  (accept),
    .scan_en (scan_en),
    .clk_out (centre_clk)
  );

  // centre stage
  always_ff @(posedge root_clk or negedge rst_n) begin
    if (!rst_n) begin
      centre_hit <= '0;
      final_valid <= 1'b0;
    end else begin
      centre_hit <= hit;
      final_valid <= accept & in_tag.last & (in_slot == '0);
    end
  end

  always_ff @(posedge centre_clk) begin
    centre_addr <= {in_tag.user, pair_base[PAIR_BITS-1:3]};
    centre_data <= in_energy;
    centre_first <= in_tag.first;
    centre_last <= in_tag.last;
  end

  assign final_user = centre_addr[BANK_ADDR_BITS-1:2];

  // middle stage, west copy (banks 0, 1, 4, 5) and east copy (2, 3, 6, 7)
  for (genvar s = 0; s < 2; s++) begin : g_side
    logic [SIDE_BANKS-1:0]        side_hit;
    logic                         side_clk;
    logic [SIDE_BANKS-1:0]        hit_q;
    logic [BANK_ADDR_BITS-1:0]    addr_q;
    logic [LANES*ENERGY_BITS-1:0] data_q;
    logic                         first_q;
    logic                         last_q;

    for (genvar j = 0; j < SIDE_BANKS; j++) begin : g_local
      assign side_hit[j] = centre_hit[4 * (j / 2) + 2 * s + (j % 2)];
    end

    lw_clock_gate u_gate (
      .clk_in  (root_clk),
      .enable  (|side_hit),
      .scan_en (scan_en),
      .clk_out (side_clk)
    );

    always_ff @(posedge root_clk or negedge rst_n) begin
      if (!rst_n) begin
        hit_q <= '0;
      end else begin
        hit_q <= side_hit;
      end
    end

    always_ff @(posedge side_clk) begin
      addr_q <= centre_addr;
      data_q <= centre_data;
      first_q <= centre_first;
      last_q <= centre_last;
    end

    assign middle_hit[s] = hit_q;
    assign middle_addr[s] = addr_q;
    assign middle_data[s] = data_q;
    assign middle_first[s] = first_q;
    assign middle_last[s] = last_q;
  end

  // bank end stage
  for (genvar b = 0; b < BANKS; b++) begin : g_end
    localparam int SIDE = (b / 2) % 2;
    localparam int LOCAL = 2 * (b / 4) + (b % 2);
    localparam int WORD = b % WORDS;

    logic                      end_clk;
    logic                      valid_q;
    logic [BANK_ADDR_BITS-1:0] addr_q;
    logic [WORD_BITS-1:0]      data_q;
    logic                      first_q;
    logic                      last_q;

    lw_clock_gate u_gate (
      .clk_in  (root_clk),
      .enable  (middle_hit[SIDE][LOCAL]),
      .scan_en (scan_en),
      .clk_out (end_clk)
    );

    always_ff @(posedge root_clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= middle_hit[SIDE][LOCAL];
      end
    end

    always_ff @(posedge end_clk) begin
      addr_q <= middle_addr[SIDE];
      data_q <= middle_data[SIDE][WORD*WORD_BITS +: WORD_BITS];
      first_q <= middle_first[SIDE];
      last_q <= middle_last[SIDE];
    end

    assign bank_valid[b] = valid_q;
    assign bank_addr[b] = addr_q;
    assign bank_data[b] = data_q;
    assign bank_first[b] = first_q;
    assign bank_last[b] = last_q;
  end

  assign busy = (|centre_hit) | (|middle_hit) | (|bank_valid);

endmodule
