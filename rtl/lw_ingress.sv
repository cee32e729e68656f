module lw_ingress
  import lw_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic                                dsp_valid,
  output logic                                dsp_ready,
  input  logic                                dsp_last,
  input  logic [CHIPS_PER_BEAT*CHIP_BITS-1:0] dsp_chip_i,
  input  logic [CHIPS_PER_BEAT*CHIP_BITS-1:0] dsp_chip_q,
  input  logic [USER_BITS-1:0]                dsp_user,
  input  logic [FINGER_BITS-1:0]              dsp_finger,
  input  logic                                dsp_parity,
  input  logic                                enable,

  output logic                                adm_valid,
  output logic [USER_BITS-1:0]                adm_user,
  output logic                                adm_parity,
  input  logic                                res_valid,
  input  logic [SCALE_BITS-1:0]               res_scale,
  input  logic                                res_first,
  input  logic                                res_last,
  input  logic                                res_pass,

  input  logic                                record_pop,

  output logic                                fht_valid,
  output logic                                fht_first,
  output logic [LANES*CHIP_BITS-1:0]          fht_chip_i,
  output logic [LANES*CHIP_BITS-1:0]          fht_chip_q,

  output logic                                tag_valid,
  output pass_tag_t                           tag,

  output logic                                ev_accept,
  output logic                                ev_framing,
  output logic                                ev_disabled,
  output logic [USER_BITS-1:0]                ev_user,
  output logic [FINGER_BITS-1:0]              ev_finger,

  output logic                                busy
);

  localparam int BEAT_WIDTH = CHIPS_PER_BEAT * CHIP_BITS;
  localparam int SLOT_WIDTH = LANES * CHIP_BITS;
  localparam logic [BEAT_BITS-1:0] LAST_BEAT = BEAT_BITS'(BEATS - 1);
  localparam logic [2:0] CREDIT_LIMIT = 3'(RECORD_DEPTH);

  logic                   unit_clk;
  logic                   chip_clk;
  logic                   capture_clk;
  logic                   result_clk;
  logic                   unit_enable;
  logic                   chip_enable;

  logic [BEAT_BITS-1:0]   beat;
  logic                   discard;
  logic                   padding;
  logic                   half;
  logic                   enable_q;
  logic                   pop_q;
  logic [2:0]             credits;

  logic                   accept;
  logic                   take;
  logic                   start;
  logic                   final_beat;
  logic                   short_end;
  logic                   long_end;
  logic                   pad_step;
  logic                   advance;
  logic                   finger_end;
  logic                   release_entry;
  logic                   room;
  logic [BEAT_BITS-1:0]   beat_next;
  logic                   discard_next;
  logic                   padding_next;
  logic                   half_next;
  logic [2:0]             credits_next;
  logic                   ready_next;
  logic                   malformed_next;

  logic [SLOT_WIDTH-1:0]  slot_i;
  logic [SLOT_WIDTH-1:0]  slot_q;
  logic [USER_BITS-1:0]   user_q;
  logic [FINGER_BITS-1:0] finger_q;
  logic                   parity_q;
  logic                   malformed_q;
  logic                   res_valid_q;
  logic [SCALE_BITS-1:0]  res_scale_q;
  logic                   res_first_q;
  logic                   res_last_q;
  logic                   res_pass_q;

  // beat decode
  assign accept = dsp_valid & dsp_ready;
  assign take = accept & ~discard;
  assign final_beat = (beat == LAST_BEAT);
  assign start = take & (beat == '0);
  assign short_end = take & dsp_last & ~final_beat;
  assign long_end = take & ~dsp_last & final_beat;
  assign pad_step = padding & ~half;
  assign advance = take | pad_step;
  assign finger_end = advance & final_beat;

  // framing state
  assign beat_next = advance ? beat + 1'b1 : beat;
  assign padding_next = short_end | (padding & ~finger_end);
  assign discard_next = long_end | (discard & ~(accept & dsp_last));

  generate
    if (LANES == CHIPS_PER_BEAT) begin : g_beat_slot
      assign half = 1'b0;
      assign half_next = 1'b0;
    end else begin : g_split_slot
      // the second slot of a beat, taken while dsp_ready is low
      assign half_next = advance;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          half <= 1'b0;
        end else begin
          half <= half_next;
        end
      end
    end
  endgenerate

  // record buffer credits
  assign release_entry = res_valid_q & (~res_last_q | ~res_pass_q);
  assign credits_next = credits + {2'b0, start} - {2'b0, release_entry} - {2'b0, pop_q};
  assign room = enable_q & (credits_next < CREDIT_LIMIT);

  // ready for the next cycle
  // dsp_valid and dsp_last reach this flop through a few gates and the lookup
  // never does, so the port is driven by a plain register
  always_comb begin
    if (half_next) begin
      ready_next = 1'b0;
    end else if (discard_next) begin
      ready_next = 1'b1;
    end else if (padding_next) begin
      ready_next = 1'b0;
    end else if (beat_next != '0) begin
      ready_next = 1'b1;
    end else begin
      ready_next = room;
    end
  end

  // free-running front
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat <= '0;
      discard <= 1'b1;
      padding <= 1'b0;
      dsp_ready <= 1'b0;
      credits <= '0;
    end else begin
      beat <= beat_next;
      discard <= discard_next;
      padding <= padding_next;
      dsp_ready <= ready_next;
      credits <= credits_next;
    end
  end

  // enable and record_pop come from the far ends of the block, so both are
  // registered here before they reach dsp_ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      pop_q <= 1'b0;
    end else begin
      enable_q <= enable;
      pop_q <= record_pop;
    end
  end

  // clock gates
  // adm_valid and tag_valid are always set together with fht_valid, which
  // keeps the gate open for the cycle that clears them
  assign unit_enable = take | padding | half | fht_valid | res_valid | res_valid_q | ev_accept;
  assign chip_enable = take | padding | half;

  lw_clock_gate u_unit_gate (
    .clk_in  (clk),
    .enable  (unit_enable),
    .scan_en (scan_en),
    .clk_out (unit_clk)
  );

  lw_clock_gate u_chip_gate (
    .clk_in  (unit_clk),
    .enable  (chip_enable),
    .scan_en (scan_en),
    .clk_out (chip_clk)
  );

  lw_clock_gate u_capture_gate (
    .clk_in  (unit_clk),
    .enable  (start),
    .scan_en (scan_en),
    .clk_out (capture_clk)
  );

  lw_clock_gate u_result_gate (
    .clk_in  (unit_clk),
    .enable  (res_valid),
    .scan_en (scan_en),
    .clk_out (result_clk)
  );

  // chip register
  generate
    if (LANES == CHIPS_PER_BEAT) begin : g_beat_chips
      always_ff @(posedge chip_clk) begin
        slot_i <= padding ? '0 : dsp_chip_i;
        slot_q <= padding ? '0 : dsp_chip_q;
      end
    end else begin : g_split_chips
      logic [BEAT_WIDTH-SLOT_WIDTH-1:0] upper_i;
      logic [BEAT_WIDTH-SLOT_WIDTH-1:0] upper_q;

      always_ff @(posedge chip_clk) begin
        if (half) begin
          slot_i <= upper_i;
          slot_q <= upper_q;
        end else if (padding) begin
          slot_i <= '0;
          slot_q <= '0;
        end else begin
          slot_i <= dsp_chip_i[SLOT_WIDTH-1:0];
          slot_q <= dsp_chip_q[SLOT_WIDTH-1:0];
        end
        upper_i <= padding ? '0 : dsp_chip_i[BEAT_WIDTH-1:SLOT_WIDTH];
        upper_q <= padding ? '0 : dsp_chip_q[BEAT_WIDTH-1:SLOT_WIDTH];
      end
    end
  endgenerate

  assign fht_chip_i = slot_i;
  assign fht_chip_q = slot_q;

  // tag capture at beat 0
  always_ff @(posedge capture_clk) begin
    user_q <= dsp_user;
    finger_q <= dsp_finger;
    parity_q <= dsp_parity;
  end

  // lookup result
  always_ff @(posedge result_clk) begin
    res_scale_q <= res_scale;
    res_first_q <= res_first;
    res_last_q <= res_last;
    res_pass_q <= res_pass;
  end

  // pulses and framing flag
  assign malformed_next = short_end | long_end | (malformed_q & ~start);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      fht_valid <= 1'b0;
      fht_first <= 1'b0;
      adm_valid <= 1'b0;
      res_valid_q <= 1'b0;
      malformed_q <= 1'b0;
      tag_valid <= 1'b0;
      ev_accept <= 1'b0;
      ev_disabled <= 1'b0;
      ev_framing <= 1'b0;
    end else begin
      fht_valid <= advance | half;
      fht_first <= start;
      adm_valid <= start;
      res_valid_q <= res_valid;
      malformed_q <= malformed_next;
      tag_valid <= finger_end;
      ev_accept <= res_valid_q;
      ev_disabled <= res_valid_q & ~res_pass_q;
      ev_framing <= finger_end & malformed_next;
    end
  end

  // lookup request
  assign adm_user = user_q;
  assign adm_parity = parity_q;

  // tag push
  assign tag.user = user_q;
  assign tag.scale = res_scale_q;
  assign tag.first = res_first_q;
  assign tag.last = res_last_q;
  assign tag.pass = res_pass_q;
  assign tag.malformed = malformed_q;

  // event tags
  assign ev_user = user_q;
  assign ev_finger = finger_q;

  assign busy = (beat != '0) | padding | half | fht_valid | res_valid_q | ev_accept;

endmodule
