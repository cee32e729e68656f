`timescale 1ns / 1ps

module scan_shift_tb;

  import lw_pkg::*;

  localparam int CHAINS = 16;
  localparam real PERIOD = 50.0;
  localparam int MARGIN = 96;
  localparam int MAX_CYCLES = 4096;

  // ports
  logic clk = 0;
  logic ctrl_clk = 0;
  logic rst_n = 0;
  logic ctrl_rst_n = 0;
  logic scan_en = 1;
  logic test_mode = 1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  limpet_wdm dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ctrl_clk      (ctrl_clk),
    .ctrl_rst_n    (ctrl_rst_n),
    .dsp_valid     (1'b0),
    .dsp_ready     (),
    .dsp_last      (1'b0),
    .dsp_chip_i    (32'd0),
    .dsp_chip_q    (32'd0),
    .dsp_user      ({USER_BITS{1'b0}}),
    .dsp_finger    ({FINGER_BITS{1'b0}}),
    .dsp_parity    (1'b0),
    .sm_valid      (),
    .sm_ready      (1'b0),
    .sm_user       (),
    .sm_index      (),
    .sm_peak       (),
    .sm_soft       (),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_awaddr  ({ADDR_BITS{1'b0}}),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_wdata   ({DATA_BITS{1'b0}}),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_araddr  ({ADDR_BITS{1'b0}}),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // both clocks at the shift rate, rising edges aligned
  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) ctrl_clk = ~ctrl_clk;

  int length [CHAINS];
  int found [CHAINS];
  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];
  int cycles;
  int value;
  int seed = 32'h5CA4;
  int failures = 0;

  // first delay at which a chain returns every bit sent into it
  function automatic int delay_of(int chain);
    int k;
    for (int delay = 1; delay <= cycles - MARGIN / 2; delay++) begin
      for (k = 0; k + delay <= cycles; k++)
        if (seen[k + delay][chain] !== sent[k][chain]) break;
      if (k + delay > cycles) return delay;
    end
    return 0;
  endfunction

  initial begin
    // chain lengths
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value))
        $fatal(1, "scan shift FAIL: no +length%0d given", chain);
      length[chain] = value;
      if (value > cycles) cycles = value;
    end
    cycles += MARGIN;
    if (cycles >= MAX_CYCLES) $fatal(1, "scan shift FAIL: chains longer than %0d", MAX_CYCLES - MARGIN);
    for (int k = 0; k < cycles; k++) sent[k] = $random(seed);

    // reset through the test-mode bypass, then release for the shift
    repeat (4) @(negedge clk);
    rst_n = 1;
    ctrl_rst_n = 1;
    repeat (2) @(negedge clk);

    // shift, sampling scan_out before each new bit goes in
    for (int k = 0; k <= cycles; k++) begin
      @(negedge clk);
      seen[k] = scan_out;
      if (k < cycles) scan_in = sent[k];
    end

    // compare
    for (int chain = 0; chain < CHAINS; chain++) begin
      found[chain] = delay_of(chain);
      if (found[chain] == length[chain]) begin
        $display("chain %2d  length %4d  found %4d  pass", chain, length[chain], found[chain]);
      end else begin
        failures++;
        if (found[chain] == 0)
          $display("chain %2d  length %4d  found none  FAIL", chain, length[chain]);
        else
          $display("chain %2d  length %4d  found %4d  FAIL", chain, length[chain], found[chain]);
      end
    end

    $display("%0d shift cycles of %0.0f ns", cycles, PERIOD);
    if (failures == 0) begin
      $display("scan shift PASS");
      $finish;
    end
    $fatal(1, "scan shift FAIL: %0d of %0d chains", failures, CHAINS);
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
