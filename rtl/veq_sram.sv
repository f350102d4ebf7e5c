// Kernel bank SRAM wrapper
module veq_sram (
  input  logic        clk,
  input  logic        mem_enable,
  input  logic        write,
  input  logic        read,
  input  logic [5:0]  address,
  input  logic [63:0] wdata,
  input  logic [63:0] mask,
  output logic [63:0] rdata,
  input  logic        bist_enable,
  input  logic        bist_mem_enable,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [5:0]  bist_address,
  input  logic [63:0] bist_wdata,
  input  logic [63:0] bist_mask
);

  // Tie A_DLY high and clock the BIST port from clk, as the datasheet recommends
  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (mem_enable),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (address),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        (mask),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_mem_enable),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  (bist_wdata),
    .A_BIST_BM   (bist_mask)
  );

endmodule
