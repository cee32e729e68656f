module lw_regs
  import lw_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   req,
  input  logic                   req_write,
  input  logic [ADDR_BITS-1:2]   req_addr,
  input  logic [DATA_BITS-1:0]   req_wdata,
  input  logic [3:0]             req_wstrb,
  output logic                   ack,
  output logic [DATA_BITS-1:0]   ack_rdata,

  output logic                   enable,
  output logic [SHIFT_BITS-1:0]  metric_shift,

  output logic                   tbl_wr_valid,
  output logic [USER_BITS-1:0]   tbl_wr_user,
  output logic [DATA_BITS-1:0]   tbl_wr_data,
  output logic [3:0]             tbl_wr_strb,
  output logic [USER_BITS-1:0]   tbl_rd_user,
  input  logic [DATA_BITS-1:0]   tbl_rd_data,

  input  logic                   ev_accept,
  input  logic                   ev_framing,
  input  logic                   ev_disabled,
  input  logic                   ev_record,
  input  logic [USER_BITS-1:0]   ev_user,
  input  logic [FINGER_BITS-1:0] ev_finger,

  input  logic [2:0]             records_held,
  input  logic                   busy_any
);

  localparam int COUNTER_BITS = 16;

  localparam logic [ADDR_BITS-1:0] CONTROL_ADDRESS = 12'h010;
  localparam logic [ADDR_BITS-1:0] STATUS_ADDRESS = 12'h014;
  localparam logic [ADDR_BITS-1:0] FINGERS_ADDRESS = 12'h020;
  localparam logic [ADDR_BITS-1:0] RECORDS_ADDRESS = 12'h024;
  localparam logic [ADDR_BITS-1:0] FRAMING_ADDRESS = 12'h028;
  localparam logic [ADDR_BITS-1:0] DISABLED_ADDRESS = 12'h02C;
  localparam logic [ADDR_BITS-1:0] ERROR_ADDRESS = 12'h030;
  localparam logic [ADDR_BITS-1:0] TABLE_ADDRESS = 12'h200;

  logic                    req_seen;
  logic                    req_before;
  logic                    write_seen;
  logic [ADDR_BITS-1:2]    addr_seen;
  logic [DATA_BITS-1:0]    wdata_seen;
  logic [3:0]              wstrb_seen;

  logic [COUNTER_BITS-1:0] fingers;
  logic [COUNTER_BITS-1:0] records;
  logic [COUNTER_BITS-1:0] framing_errors;
  logic [COUNTER_BITS-1:0] disabled_fingers;
  logic                    error_valid;
  logic                    error_type;
  logic [USER_BITS-1:0]    error_user;
  logic [FINGER_BITS-1:0]  error_finger;

  logic                    perform;
  logic                    write_any;
  logic                    hit_control;
  logic                    hit_status;
  logic                    hit_fingers;
  logic                    hit_records;
  logic                    hit_framing;
  logic                    hit_disabled;
  logic                    hit_error;
  logic                    hit_table;
  logic                    control_write;
  logic                    fingers_clear;
  logic                    records_clear;
  logic                    framing_clear;
  logic                    disabled_clear;
  logic                    error_clear;
  logic                    error_event;
  logic                    error_load;
  logic [DATA_BITS-1:0]    read_data;

  logic                    root_enable;
  logic                    root_clk;
  logic                    control_clk;
  logic                    rdata_clk;
  logic                    fingers_clk;
  logic                    records_clk;
  logic                    framing_clk;
  logic                    disabled_clk;
  logic                    error_clk;

  // request capture
  // the captured req also resets high, so a request held across a core reset
  // shows no rising edge on the first clock after release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_seen <= 1'b1;
      req_before <= 1'b1;
      write_seen <= 1'b0;
      addr_seen <= '0;
      wdata_seen <= '0;
      wstrb_seen <= '0;
    end else begin
      req_seen <= req;
      req_before <= req_seen;
      write_seen <= req_write;
      addr_seen <= req_addr;
      wdata_seen <= req_wdata;
      wstrb_seen <= req_wstrb;
    end
  end

  // decode
  assign perform = req_seen & ~req_before;
  assign write_any = perform & write_seen & (|wstrb_seen);

  assign hit_control = addr_seen == CONTROL_ADDRESS[ADDR_BITS-1:2];
  assign hit_status = addr_seen == STATUS_ADDRESS[ADDR_BITS-1:2];
  assign hit_fingers = addr_seen == FINGERS_ADDRESS[ADDR_BITS-1:2];
  assign hit_records = addr_seen == RECORDS_ADDRESS[ADDR_BITS-1:2];
  assign hit_framing = addr_seen == FRAMING_ADDRESS[ADDR_BITS-1:2];
  assign hit_disabled = addr_seen == DISABLED_ADDRESS[ADDR_BITS-1:2];
  assign hit_error = addr_seen == ERROR_ADDRESS[ADDR_BITS-1:2];
  assign hit_table = addr_seen[ADDR_BITS-1:9] == TABLE_ADDRESS[ADDR_BITS-1:9];

  assign control_write = write_any & hit_control & (wstrb_seen[0] | wstrb_seen[1]);
  assign fingers_clear = write_any & hit_fingers;
  assign records_clear = write_any & hit_records;
  assign framing_clear = write_any & hit_framing;
  assign disabled_clear = write_any & hit_disabled;
  assign error_clear = write_any & hit_error;

  assign error_event = ev_framing | ev_disabled;
  assign error_load = error_clear | (error_event & ~error_valid);

  // user table
  // the write pulse and its payload come straight from the captured request in
  // the perform cycle, so a control reset that drops req right after capture
  // cannot change what the table takes
  assign tbl_wr_valid = write_any & hit_table & (wstrb_seen[0] | wstrb_seen[1]);
  assign tbl_wr_user = addr_seen[USER_BITS+1:2];
  assign tbl_wr_data = wdata_seen;
  assign tbl_wr_strb = wstrb_seen;
  assign tbl_rd_user = addr_seen[USER_BITS+1:2];

  // read data
  always_comb begin
    read_data = '0;
    if (hit_control) begin
      read_data[0] = enable;
      read_data[11:8] = metric_shift;
    end
    if (hit_status) begin
      read_data[2:0] = records_held;
      read_data[8] = busy_any;
    end
    if (hit_fingers) begin
      read_data[COUNTER_BITS-1:0] = fingers;
    end
    if (hit_records) begin
      read_data[COUNTER_BITS-1:0] = records;
    end
    if (hit_framing) begin
      read_data[COUNTER_BITS-1:0] = framing_errors;
    end
    if (hit_disabled) begin
      read_data[COUNTER_BITS-1:0] = disabled_fingers;
    end
    if (hit_error) begin
      read_data[8:0] = error_finger;
      read_data[22:16] = error_user;
      read_data[24] = error_type;
      read_data[31] = error_valid;
    end
    if (hit_table) begin
      read_data = tbl_rd_data;
    end
  end

  // clock gates
  assign root_enable = req_seen | ack | ev_accept | ev_framing | ev_disabled | ev_record;

  lw_clock_gate u_root_gate (
    .clk_in  (clk),
    .enable  (root_enable),
    .scan_en (scan_en),
    .clk_out (root_clk)
  );

  lw_clock_gate u_control_gate (
    .clk_in  (root_clk),
    .enable  (control_write),
    .scan_en (scan_en),
    .clk_out (control_clk)
  );

  lw_clock_gate u_rdata_gate (
    .clk_in  (root_clk),
    .enable  (perform & ~write_seen),
    .scan_en (scan_en),
    .clk_out (rdata_clk)
  );

  lw_clock_gate u_fingers_gate (
    .clk_in  (root_clk),
    .enable  (ev_accept | fingers_clear),
    .scan_en (scan_en),
    .clk_out (fingers_clk)
  );

  lw_clock_gate u_records_gate (
    .clk_in  (root_clk),
    .enable  (ev_record | records_clear),
    .scan_en (scan_en),
    .clk_out (records_clk)
  );

  lw_clock_gate u_framing_gate (
    .clk_in  (root_clk),
    .enable  (ev_framing | framing_clear),
    .scan_en (scan_en),
    .clk_out (framing_clk)
  );

  lw_clock_gate u_disabled_gate (
    .clk_in  (root_clk),
    .enable  (ev_disabled | disabled_clear),
    .scan_en (scan_en),
    .clk_out (disabled_clk)
  );

  lw_clock_gate u_error_gate (
    .clk_in  (root_clk),
    .enable  (error_load),
    .scan_en (scan_en),
    .clk_out (error_clk)
  );

  // acknowledge
  always_ff @(posedge root_clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else begin
      ack <= req_seen & (ack | perform);
    end
  end

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_rdata <= '0;
    end else begin
      ack_rdata <= read_data;
    end
  end

  // control register
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      metric_shift <= '0;
    end else begin
      if (wstrb_seen[0]) begin
        enable <= wdata_seen[0];
      end
      if (wstrb_seen[1]) begin
        metric_shift <= wdata_seen[11:8];
      end
    end
  end

  // event counters
  // a clear and an event in the same cycle leave a count of one
  always_ff @(posedge fingers_clk or negedge rst_n) begin
    if (!rst_n) begin
      fingers <= '0;
    end else begin
      fingers <= (fingers_clear ? '0 : fingers) + COUNTER_BITS'(ev_accept);
    end
  end

  always_ff @(posedge records_clk or negedge rst_n) begin
    if (!rst_n) begin
      records <= '0;
    end else begin
      records <= (records_clear ? '0 : records) + COUNTER_BITS'(ev_record);
    end
  end

  always_ff @(posedge framing_clk or negedge rst_n) begin
    if (!rst_n) begin
      framing_errors <= '0;
    end else begin
      framing_errors <= (framing_clear ? '0 : framing_errors) + COUNTER_BITS'(ev_framing);
    end
  end

  always_ff @(posedge disabled_clk or negedge rst_n) begin
    if (!rst_n) begin
      disabled_fingers <= '0;
    end else begin
      disabled_fingers <= (disabled_clear ? '0 : disabled_fingers) + COUNTER_BITS'(ev_disabled);
    end
  end

  // error capture
  // an error in the clearing cycle is kept, and framing wins over a disabled
  // user when both are reported together
  always_ff @(posedge error_clk or negedge rst_n) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
      error_type <= 1'b0;
      error_user <= '0;
      error_finger <= '0;
    end else begin
      error_valid <= error_event;
      error_type <= ev_disabled & ~ev_framing;
      error_user <= error_event ? ev_user : '0;
      error_finger <= error_event ? ev_finger : '0;
    end
  end

endmodule
