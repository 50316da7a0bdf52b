// ----------------------------------------------------------------------------
// gomera_sram_256x32.v  256 x 32 single-port SRAM with BIST port
// ----------------------------------------------------------------------------

module gomera_sram_256x32 (
  input  wire        clk,
  input  wire        enable,
  input  wire        write,
  input  wire [7:0]  addr,
  input  wire [31:0] wdata,
  output wire [31:0] rdata,
  input  wire        bist_enable,
  input  wire        bist_men,
  input  wire        bist_wen,
  input  wire        bist_ren,
  input  wire [7:0]  bist_addr,
  input  wire [31:0] bist_wdata
);

  // A write does not update A_DOUT, so rdata keeps the last read
  wire read;

  assign read = enable & ~write;

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_wdata),
    .A_BIST_BM   ({32{1'b1}})
  );

endmodule
