module rsmp_sram_2p_512x32 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        a_write,
  input  logic        a_read,
  input  logic [8:0]  a_address,
  input  logic [31:0] a_wdata,
  input  logic [31:0] a_mask,
  output logic [31:0] a_rdata,
  input  logic        b_read,
  input  logic [8:0]  b_address,
  output logic [31:0] b_rdata
);

  // keep the macro idle in test mode, so that shifted values never reach the array
  logic a_enable;
  logic b_enable;

  assign a_enable = a_write & ~test_mode;
  assign b_enable = b_read & ~test_mode;

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_enable),
    .A_WEN       (a_write),
    .A_REN       (a_read),
    .A_ADDR      (a_address),
    .A_DIN       (a_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (a_rdata),
    .A_BM        (a_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (b_enable),
    .B_WEN       (1'b0),
    .B_REN       (b_read),
    .B_ADDR      (b_address),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (b_rdata),
    .B_BM        (32'd0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

endmodule
