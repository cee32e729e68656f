module lw_user_table
  import lw_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    adm_valid,
  input  logic [USER_BITS-1:0]    adm_user,
  input  logic                    adm_parity,
  output logic                    res_valid,
  output logic [SCALE_BITS-1:0]   res_scale,
  output logic                    res_first,
  output logic                    res_last,
  output logic                    res_pass,

  input  logic                    wr_valid,
  input  logic [USER_BITS-1:0]    wr_user,
  input  logic [DATA_BITS-1:0]    wr_data,
  input  logic [DATA_BITS/8-1:0]  wr_strb,
  input  logic [USER_BITS-1:0]    rd_user,
  output logic [DATA_BITS-1:0]    rd_data,

  output logic                    busy
);

  localparam int LOW_BITS = 3;
  localparam int HIGH_BITS = USER_BITS - LOW_BITS;
  localparam int LOW_WAYS = 2 ** LOW_BITS;
  localparam int HIGH_WAYS = 2 ** HIGH_BITS;

  logic                    table_clk;
  logic                    admission_clk;
  logic                    write_clk;
  logic                    result_clk;
  logic                    table_enable;

  // entries
  logic [SCALE_BITS-1:0]   scale [USERS];
  logic [COUNT_BITS-1:0]   expected [USERS];
  logic [COUNT_BITS-1:0]   arrivals [USERS];
  logic                    parity [USERS];
  logic                    pending [USERS];
  logic [SCALE_BITS-1:0]   programmed_scale [USERS];
  logic [COUNT_BITS-1:0]   programmed_expected [USERS];

  // input registers
  logic                    adm_valid_q;
  logic                    adm_parity_q;
  logic                    write_valid_q;
  logic [USER_BITS-1:0]    write_user_q;
  logic [SCALE_BITS-1:0]   write_scale_q;
  logic [COUNT_BITS-1:0]   write_expected_q;
  logic [1:0]              write_strb_q;
  logic [USER_BITS-1:0]    select_user;
  logic [LOW_WAYS-1:0]     select_low;
  logic [HIGH_WAYS-1:0]    select_high;

  // update stage
  logic                    write_now;
  logic                    update_valid;
  logic [USERS-1:0]        entry_select;

  logic [SCALE_BITS-1:0]   cur_scale;
  logic [COUNT_BITS-1:0]   cur_expected;
  logic [COUNT_BITS-1:0]   cur_arrivals;
  logic                    cur_parity;
  logic                    cur_pending;
  logic [SCALE_BITS-1:0]   cur_programmed_scale;
  logic [COUNT_BITS-1:0]   cur_programmed_expected;

  logic                    first;
  logic                    pass;
  logic                    last;
  logic                    last_if_first;
  logic                    last_if_next;
  logic [COUNT_BITS-1:0]   arrivals_if_next;
  logic [SCALE_BITS-1:0]   scale_used;
  logic [COUNT_BITS-1:0]   expected_used;

  logic [SCALE_BITS-1:0]   new_scale;
  logic [COUNT_BITS-1:0]   new_expected;
  logic                    restart;

  logic [SCALE_BITS-1:0]   next_scale;
  logic [COUNT_BITS-1:0]   next_expected;
  logic [COUNT_BITS-1:0]   next_arrivals;
  logic                    next_parity;
  logic                    next_pending;
  logic [SCALE_BITS-1:0]   next_programmed_scale;
  logic [COUNT_BITS-1:0]   next_programmed_expected;

  // clock gates
  assign table_enable = adm_valid | wr_valid | adm_valid_q | write_valid_q | res_valid;

  lw_clock_gate u_table_gate (
    .clk_in  (clk),
    .enable  (table_enable),
    .scan_en (scan_en),
    .clk_out (table_clk)
  );

  lw_clock_gate u_admission_gate (
    .clk_in  (table_clk),
    .enable  (adm_valid),
    .scan_en (scan_en),
    .clk_out (admission_clk)
  );

  lw_clock_gate u_write_gate (
    .clk_in  (table_clk),
    .enable  (wr_valid),
    .scan_en (scan_en),
    .clk_out (write_clk)
  );

  lw_clock_gate u_result_gate (
    .clk_in  (table_clk),
    .enable  (adm_valid_q),
    .scan_en (scan_en),
    .clk_out (result_clk)
  );

  // input registers
  always_ff @(posedge admission_clk) begin
    adm_parity_q <= adm_parity;
  end

  always_ff @(posedge write_clk) begin
    write_user_q <= wr_user;
    write_scale_q <= wr_data[SCALE_BITS-1:0];
    write_expected_q <= wr_data[8+COUNT_BITS-1:8];
    write_strb_q <= wr_strb[1:0];
  end

  // an admission owns the update stage, so a write that meets one waits a
  // cycle and then lands on top of it, which is the same as the write winning
  assign write_now = write_valid_q & ~adm_valid_q;

  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      adm_valid_q <= 1'b0;
      write_valid_q <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      adm_valid_q <= adm_valid;
      write_valid_q <= wr_valid | (write_valid_q & adm_valid_q);
      res_valid <= adm_valid_q;
    end
  end

  // entry select, predecoded ahead of the update cycle
  // admissions come at most once every two cycles, so the user picked here
  // is the one that owns the update stage in the next cycle
  assign select_user = adm_valid ? adm_user : (wr_valid ? wr_user : write_user_q);

  always_ff @(posedge table_clk) begin
    select_low <= LOW_WAYS'(1) << select_user[LOW_BITS-1:0];
    select_high <= HIGH_WAYS'(1) << select_user[USER_BITS-1:LOW_BITS];
  end

  always_comb begin
    for (int user = 0; user < USERS; user++) begin
      entry_select[user] = select_high[user / LOW_WAYS] & select_low[user % LOW_WAYS];
    end
  end

  // entry read
  always_comb begin
    cur_scale = '0;
    cur_expected = '0;
    cur_arrivals = '0;
    cur_parity = 1'b0;
    cur_pending = 1'b0;
    cur_programmed_scale = '0;
    cur_programmed_expected = '0;
    for (int user = 0; user < USERS; user++) begin
      cur_scale = cur_scale | (scale[user] & {SCALE_BITS{entry_select[user]}});
      cur_expected = cur_expected | (expected[user] & {COUNT_BITS{entry_select[user]}});
      cur_arrivals = cur_arrivals | (arrivals[user] & {COUNT_BITS{entry_select[user]}});
      cur_parity = cur_parity | (parity[user] & entry_select[user]);
      cur_pending = cur_pending | (pending[user] & entry_select[user]);
      cur_programmed_scale = cur_programmed_scale | (programmed_scale[user] & {SCALE_BITS{entry_select[user]}});
      cur_programmed_expected = cur_programmed_expected | (programmed_expected[user] & {COUNT_BITS{entry_select[user]}});
    end
  end

  // admission
  // programmed_* always hold the latest written values, equal to scale and
  // expected while nothing is pending, so a first finger can take them as is
  assign first = (cur_arrivals == '0) | (adm_parity_q != cur_parity);
  assign scale_used = first ? cur_programmed_scale : cur_scale;
  assign expected_used = first ? cur_programmed_expected : cur_expected;
  assign pass = (expected_used != '0);
  assign arrivals_if_next = cur_arrivals + 1'b1;
  assign last_if_first = (cur_programmed_expected <= COUNT_BITS'(1));
  assign last_if_next = ({1'b0, cur_arrivals} + 1'b1 >= {1'b0, cur_expected});
  assign last = first ? last_if_first : last_if_next;

  // write with byte strobes
  assign new_scale = write_strb_q[0] ? write_scale_q : cur_programmed_scale;
  assign new_expected = write_strb_q[1] ? write_expected_q : cur_programmed_expected;
  assign restart = (new_expected == '0) | (cur_expected == '0);

  // entry update
  // a disabled user reads back with arrivals 0, no pending change and
  // programmed_* equal to the current values, so only its parity needs pass
  // to leave the entry as it was
  always_comb begin
    next_scale = cur_scale;
    next_expected = cur_expected;
    next_arrivals = cur_arrivals;
    next_parity = cur_parity;
    next_pending = cur_pending;
    next_programmed_scale = cur_programmed_scale;
    next_programmed_expected = cur_programmed_expected;
    if (adm_valid_q) begin
      next_scale = scale_used;
      next_expected = expected_used;
      next_parity = pass ? adm_parity_q : cur_parity;
      next_pending = cur_pending & ~first;
      if (last) begin
        next_arrivals = '0;
      end else if (first) begin
        next_arrivals = COUNT_BITS'(1);
      end else begin
        next_arrivals = arrivals_if_next;
      end
    end else if (restart) begin
      next_scale = new_scale;
      next_expected = new_expected;
      next_arrivals = '0;
      next_pending = 1'b0;
      next_programmed_scale = new_scale;
      next_programmed_expected = new_expected;
    end else begin
      next_pending = 1'b1;
      next_programmed_scale = new_scale;
      next_programmed_expected = new_expected;
    end
  end

  assign update_valid = adm_valid_q | (write_now & (|write_strb_q));

  generate
    for (genvar user = 0; user < USERS; user++) begin : g_entry
      logic                  entry_clk;
      logic [SCALE_BITS-1:0] entry_scale;
      logic [COUNT_BITS-1:0] entry_expected;
      logic [COUNT_BITS-1:0] entry_arrivals;
      logic                  entry_parity;
      logic                  entry_pending;
      logic [SCALE_BITS-1:0] entry_programmed_scale;
      logic [COUNT_BITS-1:0] entry_programmed_expected;

      lw_clock_gate u_entry_gate (
        .clk_in  (table_clk),
        .enable  (update_valid & entry_select[user]),
        .scan_en (scan_en),
        .clk_out (entry_clk)
      );

      always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          entry_scale <= '0;
          entry_expected <= '0;
          entry_arrivals <= '0;
          entry_parity <= 1'b0;
          entry_pending <= 1'b0;
          entry_programmed_scale <= '0;
          entry_programmed_expected <= '0;
        end else begin
          entry_scale <= next_scale;
          entry_expected <= next_expected;
          entry_arrivals <= next_arrivals;
          entry_parity <= next_parity;
          entry_pending <= next_pending;
          entry_programmed_scale <= next_programmed_scale;
          entry_programmed_expected <= next_programmed_expected;
        end
      end

      assign scale[user] = entry_scale;
      assign expected[user] = entry_expected;
      assign arrivals[user] = entry_arrivals;
      assign parity[user] = entry_parity;
      assign pending[user] = entry_pending;
      assign programmed_scale[user] = entry_programmed_scale;
      assign programmed_expected[user] = entry_programmed_expected;
    end
  endgenerate

  // lookup result
  always_ff @(posedge result_clk) begin
    res_scale <= scale_used;
    res_first <= first;
    res_last <= last;
    res_pass <= pass;
  end

  // read port
  assign rd_data = {3'b0, parity[rd_user], 3'b0, pending[rd_user], 3'b0, arrivals[rd_user], 3'b0, programmed_expected[rd_user], 4'b0, programmed_scale[rd_user]};

  assign busy = adm_valid_q | write_valid_q | res_valid;

endmodule
