// ============================================================================
// lmx_sram_tp512x32.sv: two-port 512x32 SRAM macro wrapper
// ============================================================================

module lmx_sram_tp512x32 (
  input  logic        clk,
  input  logic        a_wen,
  input  logic [8:0]  a_addr,
  input  logic [31:0] a_din,
  input  logic        b_ren,
  input  logic [8:0]  b_addr,
  output logic [31:0] b_dout
);

  // Port A only writes and port B only reads
  logic [31:0] a_dout_unused;

  RM_IHPSG13_2P_512x32_c2_bm_bist memory (
    .A_CLK       (clk),
    .A_MEN       (1'b1),
    .A_WEN       (a_wen),
    .A_REN       (1'b0),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout_unused),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (1'b1),
    .B_WEN       (1'b0),
    .B_REN       (b_ren),
    .B_ADDR      (b_addr),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ({32{1'b1}}),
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
