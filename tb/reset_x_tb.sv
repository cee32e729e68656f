`timescale 1ns / 1ps

module reset_x_tb;

  import lw_pkg::*;

  localparam real CLK_PERIOD = 8.478;
  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 600;
  localparam int TIMEOUT = 200;
  localparam int USER = 5;

  localparam bit [ADDR_BITS-1:0] REG_ID = 'h000;
  localparam bit [ADDR_BITS-1:0] REG_CONTROL = 'h010;
  localparam bit [ADDR_BITS-1:0] REG_FINGERS = 'h020;
  localparam bit [ADDR_BITS-1:0] REG_RECORDS = 'h024;
  localparam bit [ADDR_BITS-1:0] REG_USER = 'h200;

  // ports
  logic clk = 0;
  logic ctrl_clk = 0;
  logic rst_n = 0;
  logic ctrl_rst_n = 0;
  logic dsp_valid = 0;
  logic dsp_ready;
  logic dsp_last = 0;
  logic [31:0] dsp_chip_i = '0;
  logic [31:0] dsp_chip_q = '0;
  logic [USER_BITS-1:0] dsp_user = '0;
  logic [FINGER_BITS-1:0] dsp_finger = '0;
  logic dsp_parity = 0;
  logic sm_valid;
  logic sm_ready = 1;
  logic [USER_BITS-1:0] sm_user;
  logic [INDEX_BITS-1:0] sm_index;
  logic [ENERGY_BITS-1:0] sm_peak;
  logic [METRICS*METRIC_BITS-1:0] sm_soft;
  logic s_axi_awvalid = 0;
  logic s_axi_awready;
  logic [ADDR_BITS-1:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 0;
  logic s_axi_wready;
  logic [DATA_BITS-1:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 0;
  logic s_axi_arready;
  logic [ADDR_BITS-1:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 0;
  logic [DATA_BITS-1:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  limpet_wdm dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ctrl_clk      (ctrl_clk),
    .ctrl_rst_n    (ctrl_rst_n),
    .dsp_valid     (dsp_valid),
    .dsp_ready     (dsp_ready),
    .dsp_last      (dsp_last),
    .dsp_chip_i    (dsp_chip_i),
    .dsp_chip_q    (dsp_chip_q),
    .dsp_user      (dsp_user),
    .dsp_finger    (dsp_finger),
    .dsp_parity    (dsp_parity),
    .sm_valid      (sm_valid),
    .sm_ready      (sm_ready),
    .sm_user       (sm_user),
    .sm_index      (sm_index),
    .sm_peak       (sm_peak),
    .sm_soft       (sm_soft),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ctrl_clk at half the rate, rising with every other clk edge
  initial forever begin
    #(CLK_PERIOD / 2);
    clk = 1;
    ctrl_clk = ~ctrl_clk;
    #(CLK_PERIOD / 2);
    clk = 0;
  end

  int failures = 0;
  int checked_cycles = 0;
  int unknown_cycles = 0;
  bit released = 0;
  logic [15:0] scan_unknown = '0;
  string unknown_bits;
  logic [DATA_BITS-1:0] value;
  int count;

  task automatic fail(string message);
    failures++;
    $display("%t  FAIL  %s", $realtime, message);
  endtask

  // control outputs, checked in the middle of every clk cycle after the resets
  always @(negedge clk) begin
    if (released) begin
      checked_cycles++;
      // the xor reduction is x if any bit is x or z. $isunknown gave false hits on this
      // concatenation in icarus 13
      if (^{dsp_ready, sm_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp,
            s_axi_arready, s_axi_rvalid, s_axi_rresp} === 1'bx) begin
        unknown_cycles++;
        if (unknown_cycles <= 5)
          $display("%t  unknown output: dsp_ready %b sm_valid %b awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b",
                   $realtime, dsp_ready, sm_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp,
                   s_axi_arready, s_axi_rvalid, s_axi_rresp);
      end
      for (int bit_index = 0; bit_index < 16; bit_index++)
        if (^scan_out[bit_index] === 1'bx) scan_unknown[bit_index] = 1;
    end
  end

  // axi4-lite master, inputs changed at the clock edge through nonblocking assignments
  task automatic axi_write(input logic [ADDR_BITS-1:0] address, input logic [DATA_BITS-1:0] data);
    @(posedge ctrl_clk);
    s_axi_awaddr <= address;
    s_axi_awvalid <= 1;
    s_axi_wdata <= data;
    s_axi_wstrb <= 4'hF;
    s_axi_wvalid <= 1;
    s_axi_bready <= 1;
    for (count = 0; count < TIMEOUT; count++) begin
      @(posedge ctrl_clk);
      if (s_axi_awready === 1'b1) s_axi_awvalid <= 0;
      if (s_axi_wready === 1'b1) s_axi_wvalid <= 0;
      if (s_axi_bvalid === 1'b1 && !s_axi_awvalid && !s_axi_wvalid) break;
    end
    s_axi_bready <= 0;
    s_axi_awvalid <= 0;
    s_axi_wvalid <= 0;
    if (count == TIMEOUT) fail($sformatf("write to %h got no response", address));
    else if (s_axi_bresp !== 2'b00) fail($sformatf("write to %h answered %b", address, s_axi_bresp));
  endtask

  task automatic axi_read(input logic [ADDR_BITS-1:0] address, output logic [DATA_BITS-1:0] data);
    @(posedge ctrl_clk);
    s_axi_araddr <= address;
    s_axi_arvalid <= 1;
    s_axi_rready <= 1;
    for (count = 0; count < TIMEOUT; count++) begin
      @(posedge ctrl_clk);
      if (s_axi_arready === 1'b1) s_axi_arvalid <= 0;
      if (s_axi_rvalid === 1'b1 && !s_axi_arvalid) break;
    end
    data = s_axi_rdata;
    s_axi_rready <= 0;
    s_axi_arvalid <= 0;
    if (count == TIMEOUT) fail($sformatf("read of %h got no response", address));
    else if (s_axi_rresp !== 2'b00) fail($sformatf("read of %h answered %b", address, s_axi_rresp));
  endtask

  task automatic check_read(input logic [ADDR_BITS-1:0] address, input logic [DATA_BITS-1:0] expected);
    axi_read(address, value);
    if (count == TIMEOUT) return;
    if (value !== expected) fail($sformatf("read of %h gave %h, expected %h", address, value, expected));
    else $display("%t  read  %h = %h", $realtime, address, value);
  endtask

  // despreader beats, each held until dsp_ready takes it
  task automatic send_beat(input logic last, input logic [7:0] chip);
    @(posedge clk);
    dsp_valid <= 1;
    dsp_last <= last;
    dsp_user <= USER;
    dsp_finger <= 0;
    dsp_parity <= 0;
    dsp_chip_i <= {4{chip}};
    dsp_chip_q <= '0;
    for (count = 0; count < TIMEOUT; count++) begin
      @(posedge clk);
      if (dsp_ready === 1'b1) break;
    end
    dsp_valid <= 0;
    dsp_last <= 0;
    if (count == TIMEOUT) fail("beat not taken");
  endtask

  initial begin
    // both resets at their minimum length, 8 clk or 4 ctrl_clk cycles
    #(RESET_CYCLES * CLK_PERIOD);
    rst_n = 1;
    ctrl_rst_n = 1;
    released = 1;
    $display("%t  resets released", $realtime);
    repeat (8) @(posedge ctrl_clk);

    // register write and read back
    check_read(REG_ID, 32'h4C57_0001);
    axi_write(REG_CONTROL, 32'h0000_0301);
    check_read(REG_CONTROL, 32'h0000_0301);

    // one finger for a user taking one finger per symbol
    axi_write(REG_USER + 4 * USER, 32'h0000_0100);
    // the ingress drops beats up to the first dsp_last after a core reset
    send_beat(1, 8'd0);
    for (int beat = 0; beat < 16 && failures == 0; beat++) send_beat(beat == 15, 8'd16);
    if (failures == 0) begin
      for (count = 0; count < TIMEOUT; count++) begin
        @(posedge clk);
        if (sm_valid === 1'b1) break;
      end
      if (count == TIMEOUT) fail("no record for the finger");
      else if (sm_user !== USER || sm_index !== 0) fail($sformatf("record for user %0d index %0d", sm_user, sm_index));
      else $display("%t  record user %0d index %0d peak %0d", $realtime, sm_user, sm_index, sm_peak);
      repeat (4) @(posedge ctrl_clk);
      check_read(REG_FINGERS, 32'd1);
      check_read(REG_RECORDS, 32'd1);
    end

    // idle to the end of the run
    while ($realtime < (RESET_CYCLES + RUN_CYCLES) * CLK_PERIOD) @(posedge clk);
    $display("%0d clk cycles checked after the resets, %0d with an unknown control output", checked_cycles, unknown_cycles);
    if (scan_unknown == 0) begin
      $display("scan_out known in every cycle with scan_en 0");
    end else begin
      unknown_bits = "";
      for (int bit_index = 0; bit_index < 16; bit_index++)
        if (scan_unknown[bit_index]) unknown_bits = $sformatf("%s %0d", unknown_bits, bit_index);
      $display("scan_out unknown with scan_en 0 in bits%s, not counted as a failure", unknown_bits);
    end
    if (unknown_cycles == 0 && failures == 0) begin
      $display("reset x PASS");
      $finish;
    end
    $fatal(1, "reset x FAIL: %0d cycles with an unknown control output, %0d other failures", unknown_cycles, failures);
  end

endmodule

// kit scan flops with 100 ps on q, swapped in by tb/netlist.mk
module sg13g2_sdfrbpq_1_delayed (output Q, input CLK, input D, input RESET_B, input SCD, input SCE);
  wire q;
  sg13g2_sdfrbpq_1 u_cell (.Q(q), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
  assign #0.1 Q = q;
endmodule

module sg13g2_sdfrbpq_2_delayed (output Q, input CLK, input D, input RESET_B, input SCD, input SCE);
  wire q;
  sg13g2_sdfrbpq_2 u_cell (.Q(q), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
  assign #0.1 Q = q;
endmodule
