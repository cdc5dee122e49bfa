// ============================================================================
// lmx_sram_sp512x64.sv: single-port 512x64 SRAM macro wrapper
// ============================================================================

module lmx_sram_sp512x64 (
  input  logic        clk,
  input  logic        ren,
  input  logic        wen,
  input  logic [8:0]  addr,
  input  logic [63:0] din,
  output logic [63:0] dout
);

  RM_IHPSG13_1P_512x64_c2_bm_bist memory (
    .A_CLK       (clk),
    .A_MEN       (1'b1),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
