module lw_bank
  import lw_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      in_valid,
  input  logic [BANK_ADDR_BITS-1:0] in_addr,
  input  logic [WORD_BITS-1:0]      in_data,
  input  logic                      in_first,
  input  logic                      in_last,

  output logic                      ret_valid,
  output logic [WORD_BITS-1:0]      ret_data,

  output logic                      busy
);

  logic                      req_valid;
  logic                      req_read;
  logic [BANK_ADDR_BITS-1:0] req_addr;
  logic [WORD_BITS-1:0]      req_data;
  logic                      req_first;
  logic                      req_last;

  logic                      wait_valid;
  logic                      wait_read;
  logic [WORD_BITS-1:0]      sram_data;

  logic                      acc_valid;
  logic [WORD_BITS-1:0]      read_word;
  logic [WORD_BITS-1:0]      combined;

  logic                      write_pending;
  logic [WORD_BITS-1:0]      sum_word;

  logic                      root_enable;
  logic                      root_clk;
  logic                      request_clk;
  logic                      read_clk;
  logic                      sum_clk;

  // clock gates
  assign root_enable = in_valid | req_valid | wait_valid | acc_valid | write_pending | ret_valid;

  lw_clock_gate u_root_gate (
    .clk_in  (clk),
    .enable  (root_enable),
    .scan_en (scan_en),
    .clk_out (root_clk)
  );

  lw_clock_gate u_request_gate (
    .clk_in  (root_clk),
    .enable  (in_valid),
    .scan_en (scan_en),
    .clk_out (request_clk)
  );

  lw_clock_gate u_read_gate (
    .clk_in  (root_clk),
    .enable  (wait_read),
    .scan_en (scan_en),
    .clk_out (read_clk)
  );

  lw_clock_gate u_sum_gate (
    .clk_in  (root_clk),
    .enable  (acc_valid),
    .scan_en (scan_en),
    .clk_out (sum_clk)
  );

  // access sequence
  always_ff @(posedge root_clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      req_read <= 1'b0;
      wait_valid <= 1'b0;
      wait_read <= 1'b0;
      acc_valid <= 1'b0;
      write_pending <= 1'b0;
      ret_valid <= 1'b0;
    end else begin
      req_valid <= in_valid;
      req_read <= in_valid & ~in_first;
      wait_valid <= req_valid;
      wait_read <= req_read;
      acc_valid <= wait_valid;
      write_pending <= acc_valid & ~req_last;
      ret_valid <= acc_valid & req_last;
    end
  end

  // request register
  // The request register also holds the energies for the add and the address
  // for the write four cycles later. This is safe because a bank is addressed
  // at most once every four cycles, so it is never reloaded before the write.
  always_ff @(posedge request_clk) begin
    req_addr <= in_addr;
    req_data <= in_data;
    req_first <= in_first;
    req_last <= in_last;
  end

  // sram
  lw_sram_bank u_sram (
    .clk        (clk),
    .read_en    (req_read),
    .read_addr  (req_addr),
    .read_data  (sram_data),
    .write_en   (write_pending),
    .write_addr (req_addr),
    .write_data (sum_word)
  );

  // read register, nothing else on the macro output
  always_ff @(posedge read_clk) begin
    read_word <= sram_data;
  end

  // saturating add per half
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic [ENERGY_BITS:0] total;

    assign total = {1'b0, read_word[h*ENERGY_BITS +: ENERGY_BITS]} + {1'b0, req_data[h*ENERGY_BITS +: ENERGY_BITS]};
    assign combined[h*ENERGY_BITS +: ENERGY_BITS] = total[ENERGY_BITS] ? {ENERGY_BITS{1'b1}} : total[ENERGY_BITS-1:0];
  end

  // sum register
  always_ff @(posedge sum_clk) begin
    sum_word <= req_first ? req_data : combined;
  end

  assign ret_data = sum_word;

  assign busy = req_valid | wait_valid | acc_valid | write_pending | ret_valid;

endmodule
