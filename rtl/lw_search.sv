module lw_search
  import lw_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic [BANKS-1:0]                ret_valid,
  input  logic [BANKS-1:0][WORD_BITS-1:0] ret_data,

  input  logic                            final_valid,
  input  logic [USER_BITS-1:0]            final_user,

  input  logic [SHIFT_BITS-1:0]           metric_shift,

  output logic                            sm_valid,
  input  logic                            sm_ready,
  output logic [USER_BITS-1:0]            sm_user,
  output logic [INDEX_BITS-1:0]           sm_index,
  output logic [ENERGY_BITS-1:0]          sm_peak,
  output logic [METRICS*METRIC_BITS-1:0]  sm_soft,

  output logic                            record_pop,
  output logic [2:0]                      records_held,
  output logic                            ev_record,
  output logic                            busy
);

  localparam int RECORD_BITS = USER_BITS + INDEX_BITS + ENERGY_BITS + METRICS * METRIC_BITS;

  typedef logic [ENERGY_BITS-1:0] energy_t;

  logic                                      root_enable;
  logic                                      root_clk;

  logic [1:0]                                side_valid;
  logic [1:0][WORDS*WORD_BITS-1:0]           side_data;

  logic                                      return_load;
  logic                                      return_valid;
  logic [WORDS*WORD_BITS-1:0]                return_data;
  logic [SLOT_BITS-1:0]                      return_slot;
  logic [SLOT_BITS-1:0]                      slot_count;
  logic [USER_BITS-1:0]                      pending_user;
  logic [USER_BITS-1:0]                      pass_user;
  logic                                      return_clk;
  logic                                      pass_clk;
  logic                                      pending_clk;

  energy_t [LANES-1:0]                       energy;
  energy_t [WORDS-1:0]                       pair_value;
  logic [WORDS-1:0][LANE_BITS-1:0]           pair_lane;
  energy_t                                   best_value;
  logic [LANE_BITS-1:0]                      best_lane;
  energy_t [LANE_BITS-1:0]                   lane_max0;
  energy_t [LANE_BITS-1:0]                   lane_max1;

  logic                                      slot_valid;
  logic [SLOT_BITS-1:0]                      slot_index;
  energy_t                                   slot_peak;
  logic [LANE_BITS-1:0]                      slot_lane;
  energy_t [LANE_BITS-1:0]                   slot_max0;
  energy_t [LANE_BITS-1:0]                   slot_max1;
  logic                                      slot_first;
  logic                                      slot_last;
  logic                                      slot_clk;

  logic                                      take_peak;
  energy_t [METRICS-1:0]                     base0;
  energy_t [METRICS-1:0]                     base1;
  energy_t [METRICS-1:0]                     candidate0;
  energy_t [METRICS-1:0]                     candidate1;
  energy_t [METRICS-1:0]                     max0_next;
  energy_t [METRICS-1:0]                     max1_next;

  logic                                      run_done;
  energy_t                                   run_peak;
  logic [INDEX_BITS-1:0]                     run_index;
  energy_t [METRICS-1:0]                     run_max0;
  energy_t [METRICS-1:0]                     run_max1;
  logic [USER_BITS-1:0]                      run_user;
  logic                                      run_clk;

  logic [METRICS-1:0][METRIC_BITS-1:0]       metric;

  logic                                      record_valid;
  logic [RECORD_BITS-1:0]                    record;
  logic                                      record_clk;

  logic [RECORD_DEPTH-1:0]                   held;
  logic [RECORD_DEPTH-1:0]                   held_after;
  logic [RECORD_DEPTH-1:0]                   target;
  logic [RECORD_DEPTH-1:0]                   entry_enable;
  logic [RECORD_DEPTH-1:0][RECORD_BITS-1:0]  entry;
  logic                                      pop;

  // clock gates
  assign pop = held[0] & sm_ready;
  assign root_enable = (|ret_valid) | (|side_valid) | return_valid | slot_valid | run_done | record_valid | final_valid | pop;

  lw_clock_gate u_root_gate (
    .clk_in  (clk),
    .enable  (root_enable),
    .scan_en (scan_en),
    .clk_out (root_clk)
  );

  // return path, west and east halves
  for (genvar s = 0; s < 2; s++) begin : g_side
    logic                       side_clk;
    logic                       any_next;
    logic [WORDS*WORD_BITS-1:0] word_next;
    logic                       valid_q;
    logic [WORDS*WORD_BITS-1:0] data_q;

    always_comb begin
      any_next = 1'b0;
      word_next = '0;
      for (int b = 0; b < BANKS; b++) begin
        if ((b / 2) % 2 == s) begin
          any_next = any_next | ret_valid[b];
          word_next[(b % WORDS)*WORD_BITS +: WORD_BITS] = word_next[(b % WORDS)*WORD_BITS +: WORD_BITS] | (ret_data[b] & {WORD_BITS{ret_valid[b]}});
        end
      end
    end

    lw_clock_gate u_gate (
      .clk_in  (root_clk),
      .enable  (any_next),
      .scan_en (scan_en),
      .clk_out (side_clk)
    );

    always_ff @(posedge root_clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= any_next;
      end
    end

    always_ff @(posedge side_clk) begin
      data_q <= word_next;
    end

    assign side_valid[s] = valid_q;
    assign side_data[s] = data_q;
  end

  // return register and slot count
  assign return_load = |side_valid;

  lw_clock_gate u_return_gate (
    .clk_in  (root_clk),
    .enable  (return_load),
    .scan_en (scan_en),
    .clk_out (return_clk)
  );

  always_ff @(posedge root_clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
      slot_count <= '0;
    end else begin
      return_valid <= return_load;
      if (return_load) begin
        slot_count <= slot_count + 1'b1;
      end
    end
  end

  always_ff @(posedge return_clk) begin
    return_data <= side_valid[0] ? side_data[0] : side_data[1];
    return_slot <= slot_count;
  end

  // pass user
  // One pending user is enough because a final pass is announced about eight
  // cycles ahead of its first returned word, well inside one pass.
  lw_clock_gate u_pending_gate (
    .clk_in  (root_clk),
    .enable  (final_valid),
    .scan_en (scan_en),
    .clk_out (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_user <= final_user;
  end

  lw_clock_gate u_pass_gate (
    .clk_in  (root_clk),
    .enable  (return_load & (slot_count == '0)),
    .scan_en (scan_en),
    .clk_out (pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    pass_user <= final_valid ? final_user : pending_user;
  end

  // slot peak and lane maxima
  assign energy = return_data;

  always_comb begin
    for (int w = 0; w < WORDS; w++) begin
      pair_value[w] = (energy[2*w+1] > energy[2*w]) ? energy[2*w+1] : energy[2*w];
      pair_lane[w] = LANE_BITS'(2 * w) | LANE_BITS'(energy[2*w+1] > energy[2*w]);
    end
    best_value = pair_value[0];
    best_lane = pair_lane[0];
    for (int w = 1; w < WORDS; w++) begin
      if (pair_value[w] > best_value) begin
        best_value = pair_value[w];
        best_lane = pair_lane[w];
      end
    end
  end

  always_comb begin
    for (int b = 0; b < LANE_BITS; b++) begin
      lane_max0[b] = energy[0];
      lane_max1[b] = energy[1 << b];
      for (int l = 1; l < LANES; l++) begin
        if (l[b] == 1'b0 && energy[l] > lane_max0[b]) begin
          lane_max0[b] = energy[l];
        end
        if (l[b] == 1'b1 && l > (1 << b) && energy[l] > lane_max1[b]) begin
          lane_max1[b] = energy[l];
        end
      end
    end
  end

  lw_clock_gate u_slot_gate (
    .clk_in  (root_clk),
    .enable  (return_valid),
    .scan_en (scan_en),
    .clk_out (slot_clk)
  );

  always_ff @(posedge root_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= return_valid;
    end
  end

  always_ff @(posedge slot_clk) begin
    slot_index <= return_slot;
    slot_peak <= best_value;
    slot_lane <= best_lane;
    slot_max0 <= lane_max0;
    slot_max1 <= lane_max1;
  end

  assign slot_first = (slot_index == '0);
  assign slot_last = (slot_index == SLOT_BITS'(SLOTS - 1));

  // running peak and bit maxima over the final pass
  // A later slot takes the peak only when strictly greater, which keeps the
  // lowest index on ties.
  assign take_peak = slot_first | (slot_peak > run_peak);

  always_comb begin
    for (int b = 0; b < METRICS; b++) begin
      base0[b] = slot_first ? '0 : run_max0[b];
      base1[b] = slot_first ? '0 : run_max1[b];
      if (b < LANE_BITS) begin
        candidate0[b] = slot_max0[b % LANE_BITS];
        candidate1[b] = slot_max1[b % LANE_BITS];
      end else if (slot_index[(b - LANE_BITS) % SLOT_BITS] == 1'b0) begin
        candidate0[b] = slot_peak;
        candidate1[b] = '0;
      end else begin
        candidate0[b] = '0;
        candidate1[b] = slot_peak;
      end
      max0_next[b] = (candidate0[b] > base0[b]) ? candidate0[b] : base0[b];
      max1_next[b] = (candidate1[b] > base1[b]) ? candidate1[b] : base1[b];
    end
  end

  lw_clock_gate u_run_gate (
    .clk_in  (root_clk),
    .enable  (slot_valid),
    .scan_en (scan_en),
    .clk_out (run_clk)
  );

  always_ff @(posedge root_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_done <= 1'b0;
    end else begin
      run_done <= slot_valid & slot_last;
    end
  end

  always_ff @(posedge run_clk) begin
    if (take_peak) begin
      run_peak <= slot_peak;
      run_index <= {slot_index, slot_lane};
    end
    run_max0 <= max0_next;
    run_max1 <= max1_next;
    if (slot_first) begin
      run_user <= pass_user;
    end
  end

  // metrics
  for (genvar b = 0; b < METRICS; b++) begin : g_metric
    logic signed [ENERGY_BITS:0] difference;
    logic signed [ENERGY_BITS:0] shifted;
    logic                        fits;

    assign difference = {1'b0, run_max0[b]} - {1'b0, run_max1[b]};
    assign shifted = difference >>> metric_shift;
    assign fits = (shifted[ENERGY_BITS:METRIC_BITS-1] == '0) | (shifted[ENERGY_BITS:METRIC_BITS-1] == '1);

    assign metric[b] = fits ? shifted[METRIC_BITS-1:0] : {shifted[ENERGY_BITS], {(METRIC_BITS-1){~shifted[ENERGY_BITS]}}};
  end

  // record register
  lw_clock_gate u_record_gate (
    .clk_in  (root_clk),
    .enable  (run_done),
    .scan_en (scan_en),
    .clk_out (record_clk)
  );

  always_ff @(posedge root_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= run_done;
    end
  end

  always_ff @(posedge record_clk) begin
    record <= {run_user, run_index, run_peak, metric};
  end

  // record buffer
  // Entry 0 drives the sm_ ports and the others shift down on a pop, so the
  // outputs come straight from flops and keep their value while sm_valid is low.
  assign held_after = pop ? (held >> 1) : held;

  assign target = {RECORD_DEPTH{record_valid}} & ~held_after & {held_after[RECORD_DEPTH-2:0], 1'b1};
  assign entry_enable = target | ({RECORD_DEPTH{pop}} & (held >> 1));

  always_ff @(posedge root_clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
    end else begin
      held <= held_after | target;
    end
  end

  for (genvar i = 0; i < RECORD_DEPTH; i++) begin : g_entry
    logic                   entry_clk;
    logic [RECORD_BITS-1:0] data_q;

    lw_clock_gate u_gate (
      .clk_in  (root_clk),
      .enable  (entry_enable[i]),
      .scan_en (scan_en),
      .clk_out (entry_clk)
    );

    if (i < RECORD_DEPTH - 1) begin : g_shift
      always_ff @(posedge entry_clk) begin
        data_q <= target[i] ? record : entry[i+1];
      end
    end else begin : g_tail
      always_ff @(posedge entry_clk) begin
        data_q <= record;
      end
    end

    assign entry[i] = data_q;
  end

  // outputs
  assign sm_valid = held[0];
  assign {sm_user, sm_index, sm_peak, sm_soft} = entry[0];
  assign record_pop = pop;
  assign ev_record = pop;

  always_comb begin
    records_held = '0;
    for (int i = 0; i < RECORD_DEPTH; i++) begin
      records_held = records_held + 3'(held[i]);
    end
  end

  assign busy = (|side_valid) | return_valid | slot_valid | run_done | record_valid | (slot_count != '0) | held[0];

endmodule
