module limpet_wdm
  import lw_pkg::*;
(
  // clocks and resets
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       ctrl_clk,
  input  logic                       ctrl_rst_n,

  // despreader
  input  logic                       dsp_valid,
  output logic                       dsp_ready,
  input  logic                       dsp_last,
  input  logic [31:0]                dsp_chip_i,
  input  logic [31:0]                dsp_chip_q,
  input  logic [USER_BITS-1:0]       dsp_user,
  input  logic [FINGER_BITS-1:0]     dsp_finger,
  input  logic                       dsp_parity,

  // soft metrics
  output logic                       sm_valid,
  input  logic                       sm_ready,
  output logic [USER_BITS-1:0]       sm_user,
  output logic [INDEX_BITS-1:0]      sm_index,
  output logic [ENERGY_BITS-1:0]     sm_peak,
  output logic [METRICS*METRIC_BITS-1:0] sm_soft,

  // axi4-lite
  input  logic                       s_axi_awvalid,
  output logic                       s_axi_awready,
  input  logic [ADDR_BITS-1:0]       s_axi_awaddr,
  input  logic                       s_axi_wvalid,
  output logic                       s_axi_wready,
  input  logic [DATA_BITS-1:0]       s_axi_wdata,
  input  logic [3:0]                 s_axi_wstrb,
  output logic                       s_axi_bvalid,
  input  logic                       s_axi_bready,
  output logic [1:0]                 s_axi_bresp,
  input  logic                       s_axi_arvalid,
  output logic                       s_axi_arready,
  input  logic [ADDR_BITS-1:0]       s_axi_araddr,
  output logic                       s_axi_rvalid,
  input  logic                       s_axi_rready,
  output logic [DATA_BITS-1:0]       s_axi_rdata,
  output logic [1:0]                 s_axi_rresp,

  // test
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [15:0]                scan_in,
  output logic [15:0]                scan_out
);

  // reset synchronizers
  logic core_rst_n;
  logic ctrl_sync_rst_n;

  lw_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  lw_reset_sync u_ctrl_reset (
    .clk       (ctrl_clk),
    .rst_in_n  (ctrl_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ctrl_sync_rst_n)
  );

  // chains are stitched in the flow
  assign scan_out = '0;

  // settings and events
  logic                   enable;
  logic [SHIFT_BITS-1:0]  metric_shift;
  logic                   ev_accept;
  logic                   ev_framing;
  logic                   ev_disabled;
  logic                   ev_record;
  logic [USER_BITS-1:0]   ev_user;
  logic [FINGER_BITS-1:0] ev_finger;
  logic [2:0]             records_held;
  logic                   record_pop;

  // lookup
  logic                   adm_valid;
  logic [USER_BITS-1:0]   adm_user;
  logic                   adm_parity;
  logic                   res_valid;
  logic [SCALE_BITS-1:0]  res_scale;
  logic                   res_first;
  logic                   res_last;
  logic                   res_pass;

  // datapath
  logic                        fht_valid;
  logic                        fht_first;
  logic [LANES*CHIP_BITS-1:0]  fht_chip_i;
  logic [LANES*CHIP_BITS-1:0]  fht_chip_q;
  logic                        tag_valid;
  pass_tag_t                   tag;
  logic                        corr_valid;
  logic [SLOT_BITS-1:0]        corr_slot;
  logic [LANES*CORR_BITS-1:0]  corr_i;
  logic [LANES*CORR_BITS-1:0]  corr_q;
  pass_tag_t                   corr_tag;
  logic                        energy_valid;
  logic [SLOT_BITS-1:0]        energy_slot;
  logic [LANES*ENERGY_BITS-1:0] energy;
  pass_tag_t                   energy_tag;

  // banks
  logic [BANKS-1:0]                     bank_valid;
  logic [BANKS-1:0][BANK_ADDR_BITS-1:0] bank_addr;
  logic [BANKS-1:0][WORD_BITS-1:0]      bank_data;
  logic [BANKS-1:0]                     bank_first;
  logic [BANKS-1:0]                     bank_last;
  logic [BANKS-1:0]                     ret_valid;
  logic [BANKS-1:0][WORD_BITS-1:0]      ret_data;
  logic                                 final_valid;
  logic [USER_BITS-1:0]                 final_user;

  // register requests
  logic                   req;
  logic                   req_write;
  logic [ADDR_BITS-1:2]   req_addr;
  logic [DATA_BITS-1:0]   req_wdata;
  logic [3:0]             req_wstrb;
  logic                   ack;
  logic [DATA_BITS-1:0]   ack_rdata;
  logic                   tbl_wr_valid;
  logic [USER_BITS-1:0]   tbl_wr_user;
  logic [DATA_BITS-1:0]   tbl_wr_data;
  logic [3:0]             tbl_wr_strb;
  logic [USER_BITS-1:0]   tbl_rd_user;
  logic [DATA_BITS-1:0]   tbl_rd_data;

  // unit activity
  logic ingress_busy;
  logic table_busy;
  logic fht_busy;
  logic energy_busy;
  logic distrib_busy;
  logic search_busy;
  logic [BANKS-1:0] bank_busy;
  logic busy_any;

  assign busy_any = ingress_busy | table_busy | fht_busy | energy_busy | distrib_busy | search_busy | (|bank_busy);

  lw_ingress u_ingress (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .dsp_valid    (dsp_valid),
    .dsp_ready    (dsp_ready),
    .dsp_last     (dsp_last),
    .dsp_chip_i   (dsp_chip_i),
    .dsp_chip_q   (dsp_chip_q),
    .dsp_user     (dsp_user),
    .dsp_finger   (dsp_finger),
    .dsp_parity   (dsp_parity),
    .enable       (enable),
    .adm_valid    (adm_valid),
    .adm_user     (adm_user),
    .adm_parity   (adm_parity),
    .res_valid    (res_valid),
    .res_scale    (res_scale),
    .res_first    (res_first),
    .res_last     (res_last),
    .res_pass     (res_pass),
    .record_pop   (record_pop),
    .fht_valid    (fht_valid),
    .fht_first    (fht_first),
    .fht_chip_i   (fht_chip_i),
    .fht_chip_q   (fht_chip_q),
    .tag_valid    (tag_valid),
    .tag          (tag),
    .ev_accept    (ev_accept),
    .ev_framing   (ev_framing),
    .ev_disabled  (ev_disabled),
    .ev_user      (ev_user),
    .ev_finger    (ev_finger),
    .busy         (ingress_busy)
  );

  lw_user_table u_user_table (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .adm_valid  (adm_valid),
    .adm_user   (adm_user),
    .adm_parity (adm_parity),
    .res_valid  (res_valid),
    .res_scale  (res_scale),
    .res_first  (res_first),
    .res_last   (res_last),
    .res_pass   (res_pass),
    .wr_valid   (tbl_wr_valid),
    .wr_user    (tbl_wr_user),
    .wr_data    (tbl_wr_data),
    .wr_strb    (tbl_wr_strb),
    .rd_user    (tbl_rd_user),
    .rd_data    (tbl_rd_data),
    .busy       (table_busy)
  );

  lw_fht u_fht (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (fht_valid),
    .in_first  (fht_first),
    .in_i      (fht_chip_i),
    .in_q      (fht_chip_q),
    .tag_valid (tag_valid),
    .tag_in    (tag),
    .out_valid (corr_valid),
    .out_slot  (corr_slot),
    .out_i     (corr_i),
    .out_q     (corr_q),
    .out_tag   (corr_tag),
    .busy      (fht_busy)
  );

  lw_energy u_energy (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .in_valid   (corr_valid),
    .in_slot    (corr_slot),
    .in_i       (corr_i),
    .in_q       (corr_q),
    .in_tag     (corr_tag),
    .out_valid  (energy_valid),
    .out_slot   (energy_slot),
    .out_energy (energy),
    .out_tag    (energy_tag),
    .busy       (energy_busy)
  );

  lw_distrib u_distrib (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .in_valid    (energy_valid),
    .in_slot     (energy_slot),
    .in_energy   (energy),
    .in_tag      (energy_tag),
    .bank_valid  (bank_valid),
    .bank_addr   (bank_addr),
    .bank_data   (bank_data),
    .bank_first  (bank_first),
    .bank_last   (bank_last),
    .final_valid (final_valid),
    .final_user  (final_user),
    .busy        (distrib_busy)
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    lw_bank u_bank (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .in_valid  (bank_valid[b]),
      .in_addr   (bank_addr[b]),
      .in_data   (bank_data[b]),
      .in_first  (bank_first[b]),
      .in_last   (bank_last[b]),
      .ret_valid (ret_valid[b]),
      .ret_data  (ret_data[b]),
      .busy      (bank_busy[b])
    );
  end

  lw_search u_search (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .ret_valid    (ret_valid),
    .ret_data     (ret_data),
    .final_valid  (final_valid),
    .final_user   (final_user),
    .metric_shift (metric_shift),
    .sm_valid     (sm_valid),
    .sm_ready     (sm_ready),
    .sm_user      (sm_user),
    .sm_index     (sm_index),
    .sm_peak      (sm_peak),
    .sm_soft      (sm_soft),
    .record_pop   (record_pop),
    .records_held (records_held),
    .ev_record    (ev_record),
    .busy         (search_busy)
  );

  lw_regs u_regs (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .req          (req),
    .req_write    (req_write),
    .req_addr     (req_addr),
    .req_wdata    (req_wdata),
    .req_wstrb    (req_wstrb),
    .ack          (ack),
    .ack_rdata    (ack_rdata),
    .enable       (enable),
    .metric_shift (metric_shift),
    .tbl_wr_valid (tbl_wr_valid),
    .tbl_wr_user  (tbl_wr_user),
    .tbl_wr_data  (tbl_wr_data),
    .tbl_wr_strb  (tbl_wr_strb),
    .tbl_rd_user  (tbl_rd_user),
    .tbl_rd_data  (tbl_rd_data),
    .ev_accept    (ev_accept),
    .ev_framing   (ev_framing),
    .ev_disabled  (ev_disabled),
    .ev_record    (ev_record),
    .ev_user      (ev_user),
    .ev_finger    (ev_finger),
    .records_held (records_held),
    .busy_any     (busy_any)
  );

  lw_axi_slave u_axi_slave (
    .ctrl_clk       (ctrl_clk),
    .ctrl_rst_n     (ctrl_sync_rst_n),
    .ctrl_rst_pin_n (ctrl_rst_n),
    .scan_en        (scan_en),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .req            (req),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .req_wstrb      (req_wstrb),
    .ack            (ack),
    .ack_rdata      (ack_rdata),
    .core_reset     (~core_rst_n)
  );

endmodule
