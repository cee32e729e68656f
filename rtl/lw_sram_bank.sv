module lw_sram_bank
  import lw_pkg::*;
(
  input  logic                      clk,
  input  logic                      read_en,
  input  logic [BANK_ADDR_BITS-1:0] read_addr,
  output logic [WORD_BITS-1:0]      read_data,
  input  logic                      write_en,
  input  logic [BANK_ADDR_BITS-1:0] write_addr,
  input  logic [WORD_BITS-1:0]      write_data
);

  // port a reads, port b writes, bist held off
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (read_en),
    .A_WEN       (1'b0),
    .A_REN       (read_en),
    .A_ADDR      (read_addr),
    .A_DIN       ({WORD_BITS{1'b0}}),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({WORD_BITS{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ({BANK_ADDR_BITS{1'b0}}),
    .A_BIST_DIN  ({WORD_BITS{1'b0}}),
    .A_BIST_BM   ({WORD_BITS{1'b0}}),
    .B_CLK       (clk),
    .B_MEN       (write_en),
    .B_WEN       (write_en),
    .B_REN       (1'b0),
    .B_ADDR      (write_addr),
    .B_DIN       (write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        ({WORD_BITS{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR ({BANK_ADDR_BITS{1'b0}}),
    .B_BIST_DIN  ({WORD_BITS{1'b0}}),
    .B_BIST_BM   ({WORD_BITS{1'b0}})
  );

endmodule
