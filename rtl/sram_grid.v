// Grid-table memory wrapper

module sram_grid (
  input             clk,
  input             men,
  input             wen,
  input             ren,
  input      [9:0]  addr,
  input      [63:0] din,
  input             bist_en,
  input             bist_men,
  input             bist_wen,
  input             bist_ren,
  input      [9:0]  bist_addr,
  input      [63:0] bist_din,
  output reg [63:0] dout_q
);

  wire [63:0] macro_dout;

  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({64{1'b1}})
  );

  // Register the read word
  // The output register has no reset and nothing in front of it, because the
  // macro clock-to-output leaves no room for logic in this cycle.
  always @(posedge clk)
    dout_q <= macro_dout;

endmodule
