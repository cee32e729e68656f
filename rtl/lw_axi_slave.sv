module lw_axi_slave
  import lw_pkg::*;
(
  input  logic                 ctrl_clk,
  input  logic                 ctrl_rst_n,
  input  logic                 ctrl_rst_pin_n,
  input  logic                 scan_en,

  input  logic                 s_axi_awvalid,
  output logic                 s_axi_awready,
  input  logic [ADDR_BITS-1:0] s_axi_awaddr,
  input  logic                 s_axi_wvalid,
  output logic                 s_axi_wready,
  input  logic [DATA_BITS-1:0] s_axi_wdata,
  input  logic [3:0]           s_axi_wstrb,
  output logic                 s_axi_bvalid,
  input  logic                 s_axi_bready,
  output logic [1:0]           s_axi_bresp,
  input  logic                 s_axi_arvalid,
  output logic                 s_axi_arready,
  input  logic [ADDR_BITS-1:0] s_axi_araddr,
  output logic                 s_axi_rvalid,
  input  logic                 s_axi_rready,
  output logic [DATA_BITS-1:0] s_axi_rdata,
  output logic [1:0]           s_axi_rresp,

  output logic                 req,
  output logic                 req_write,
  output logic [ADDR_BITS-1:2] req_addr,
  output logic [DATA_BITS-1:0] req_wdata,
  output logic [3:0]           req_wstrb,
  input  logic                 ack,
  input  logic [DATA_BITS-1:0] ack_rdata,
  input  logic                 core_reset
);

  localparam logic [DATA_BITS-1:0] ID_VALUE = 32'h4C57_0001;

  typedef enum logic [1:0] {
    IDLE,
    WAIT_CLEAR,
    WAIT_ACK
  } state_t;

  logic                 running;
  logic                 aw_ready;
  logic                 w_ready;
  logic                 ar_ready;
  logic                 b_valid;
  logic                 r_valid;
  logic                 ack_seen;
  logic [DATA_BITS-1:0] ack_data_seen;
  logic                 core_reset_seen;

  logic                 aw_held;
  logic                 w_held;
  logic                 ar_held;
  logic [ADDR_BITS-1:2] aw_addr;
  logic [DATA_BITS-1:0] w_data;
  logic [3:0]           w_strb;
  logic [ADDR_BITS-1:2] ar_addr;

  state_t               state;
  logic                 b_error;
  logic                 r_error;

  logic                 root_clk;
  logic                 aw_clk;
  logic                 w_clk;
  logic                 ar_clk;
  logic                 request_clk;
  logic                 rdata_clk;

  logic                 aw_take;
  logic                 w_take;
  logic                 ar_take;
  logic                 free;
  logic                 start_write;
  logic                 start_read;
  logic                 start;
  logic [ADDR_BITS-1:2] start_addr;
  logic                 start_local;
  logic                 load;
  logic                 raise;
  logic                 local_done;
  logic                 reset_done;
  logic                 core_done;
  logic                 done;
  logic                 done_write;
  logic [DATA_BITS-1:0] local_data;
  logic [DATA_BITS-1:0] read_data;
  logic                 root_enable;

  // capture of core signals
  // running keeps the readies low until the first edge after the synchronized
  // reset releases
  always_ff @(posedge ctrl_clk or negedge ctrl_rst_n) begin
    if (!ctrl_rst_n) begin
      running <= 1'b0;
      ack_seen <= 1'b0;
      ack_data_seen <= '0;
      core_reset_seen <= 1'b0;
    end else begin
      running <= 1'b1;
      ack_seen <= ack;
      ack_data_seen <= ack_rdata;
      core_reset_seen <= core_reset;
    end
  end

  // channel handshakes
  assign aw_ready = running & ~aw_held;
  assign w_ready = running & ~w_held;
  assign ar_ready = running & ~ar_held;

  assign aw_take = s_axi_awvalid & aw_ready;
  assign w_take = s_axi_wvalid & w_ready;
  assign ar_take = s_axi_arvalid & ar_ready;

  // ready and valid outputs
  // the reset pin clears them at once, two edges before the synchronized reset clears the
  // logic behind them. takes and responses read the internal signals, so the pin reaches no
  // flop or clock gate, and whatever they do in those two edges the reset clears before the
  // core samples a request
  assign s_axi_awready = aw_ready & ctrl_rst_pin_n;
  assign s_axi_wready = w_ready & ctrl_rst_pin_n;
  assign s_axi_arready = ar_ready & ctrl_rst_pin_n;
  assign s_axi_bvalid = b_valid & ctrl_rst_pin_n;
  assign s_axi_rvalid = r_valid & ctrl_rst_pin_n;

  // access selection
  assign free = (state == IDLE) & ~b_valid & ~r_valid;
  assign start_write = free & aw_held & w_held;
  assign start_read = free & ar_held & ~(aw_held & w_held);
  assign start = start_write | start_read;
  assign start_addr = start_write ? aw_addr : ar_addr;
  assign start_local = start_addr[ADDR_BITS-1:4] == '0;

  // core request
  // a new request waits in WAIT_CLEAR until the previous acknowledgement has
  // fallen, otherwise the stale ack would end it at once
  assign load = start & ~start_local & ~core_reset_seen;
  assign raise = ~core_reset_seen & ~ack_seen & (load | (state == WAIT_CLEAR));

  // completion
  assign local_done = start & start_local;
  assign reset_done = core_reset_seen & ((start & ~start_local) | (state != IDLE));
  assign core_done = ~core_reset_seen & ack_seen & (state == WAIT_ACK);
  assign done = local_done | reset_done | core_done;
  assign done_write = (state == IDLE) ? start_write : req_write;

  // read data
  always_comb begin
    local_data = '0;
    if (start_addr[3:2] == 2'd0) begin
      local_data = ID_VALUE;
    end
    if (start_addr[3:2] == 2'd1) begin
      local_data[0] = core_reset_seen;
    end
  end

  always_comb begin
    read_data = '0;
    if (local_done) begin
      read_data = local_data;
    end
    if (core_done) begin
      read_data = ack_data_seen;
    end
  end

  // clock gates
  assign root_enable = s_axi_awvalid | s_axi_wvalid | s_axi_arvalid
                     | aw_held | w_held | ar_held
                     | (state != IDLE) | b_valid | r_valid;

  lw_clock_gate u_root_gate (
    .clk_in  (ctrl_clk),
    .enable  (root_enable),
    .scan_en (scan_en),
    .clk_out (root_clk)
  );

  lw_clock_gate u_aw_gate (
    .clk_in  (root_clk),
    .enable  (aw_take),
    .scan_en (scan_en),
    .clk_out (aw_clk)
  );

  lw_clock_gate u_w_gate (
    .clk_in  (root_clk),
    .enable  (w_take),
    .scan_en (scan_en),
    .clk_out (w_clk)
  );

  lw_clock_gate u_ar_gate (
    .clk_in  (root_clk),
    .enable  (ar_take),
    .scan_en (scan_en),
    .clk_out (ar_clk)
  );

  lw_clock_gate u_request_gate (
    .clk_in  (root_clk),
    .enable  (load),
    .scan_en (scan_en),
    .clk_out (request_clk)
  );

  lw_clock_gate u_rdata_gate (
    .clk_in  (root_clk),
    .enable  (done & ~done_write),
    .scan_en (scan_en),
    .clk_out (rdata_clk)
  );

  // holding registers
  always_ff @(posedge aw_clk or negedge ctrl_rst_n) begin
    if (!ctrl_rst_n) begin
      aw_addr <= '0;
    end else begin
      aw_addr <= s_axi_awaddr[ADDR_BITS-1:2];
    end
  end

  always_ff @(posedge w_clk or negedge ctrl_rst_n) begin
    if (!ctrl_rst_n) begin
      w_data <= '0;
      w_strb <= '0;
    end else begin
      w_data <= s_axi_wdata;
      w_strb <= s_axi_wstrb;
    end
  end

  always_ff @(posedge ar_clk or negedge ctrl_rst_n) begin
    if (!ctrl_rst_n) begin
      ar_addr <= '0;
    end else begin
      ar_addr <= s_axi_araddr[ADDR_BITS-1:2];
    end
  end

  // request payload
  always_ff @(posedge request_clk or negedge ctrl_rst_n) begin
    if (!ctrl_rst_n) begin
      req_write <= 1'b0;
      req_addr <= '0;
      req_wdata <= '0;
      req_wstrb <= '0;
    end else begin
      req_write <= start_write;
      req_addr <= start_addr;
      req_wdata <= w_data;
      req_wstrb <= w_strb;
    end
  end

  // access control
  always_ff @(posedge root_clk or negedge ctrl_rst_n) begin
    if (!ctrl_rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
      state <= IDLE;
      req <= 1'b0;
    end else begin
      if (aw_take) begin
        aw_held <= 1'b1;
      end
      if (w_take) begin
        w_held <= 1'b1;
      end
      if (ar_take) begin
        ar_held <= 1'b1;
      end
      if (done & done_write) begin
        aw_held <= 1'b0;
        w_held <= 1'b0;
      end
      if (done & ~done_write) begin
        ar_held <= 1'b0;
      end

      if (load) begin
        state <= WAIT_CLEAR;
      end
      if (raise) begin
        state <= WAIT_ACK;
        req <= 1'b1;
      end
      if (done) begin
        state <= IDLE;
        req <= 1'b0;
      end
    end
  end

  // responses
  always_ff @(posedge root_clk or negedge ctrl_rst_n) begin
    if (!ctrl_rst_n) begin
      b_valid <= 1'b0;
      b_error <= 1'b0;
      r_valid <= 1'b0;
      r_error <= 1'b0;
    end else begin
      if (s_axi_bready) begin
        b_valid <= 1'b0;
      end
      if (s_axi_rready) begin
        r_valid <= 1'b0;
      end
      if (done & done_write) begin
        b_valid <= 1'b1;
        b_error <= reset_done;
      end
      if (done & ~done_write) begin
        r_valid <= 1'b1;
        r_error <= reset_done;
      end
    end
  end

  always_ff @(posedge rdata_clk or negedge ctrl_rst_n) begin
    if (!ctrl_rst_n) begin
      s_axi_rdata <= '0;
    end else begin
      s_axi_rdata <= read_data;
    end
  end

  assign s_axi_bresp = {b_error, 1'b0};
  assign s_axi_rresp = {r_error, 1'b0};

endmodule
