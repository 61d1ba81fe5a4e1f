// Single-port SRAM with the read data registered beside the macro
module rfi_sram_sp #(
  parameter int WORDS = 256,
  parameter int BITS  = 32,
  localparam int AW   = $clog2(WORDS)
) (
  input  logic            clk,
  input  logic            en,
  input  logic            we,
  input  logic [AW-1:0]   addr,
  input  logic [BITS-1:0] wdata,
  output logic [BITS-1:0] rdata
);

  logic [BITS-1:0] dout;

  // Macro by size. A_DLY is tied high as the datasheet asks, BIST is tied off.
  if (WORDS == 256 && BITS == 32) begin : g_256x32
    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
      .A_CLK(clk), .A_MEN(en), .A_WEN(we), .A_REN(~we), .A_ADDR(addr),
      .A_DIN(wdata), .A_DLY(1'b1), .A_DOUT(dout), .A_BM({BITS{1'b1}}),
      .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0),
      .A_BIST_REN(1'b0), .A_BIST_ADDR('0), .A_BIST_DIN('0), .A_BIST_BM('0)
    );
  end else if (WORDS == 512 && BITS == 64) begin : g_512x64
    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
      .A_CLK(clk), .A_MEN(en), .A_WEN(we), .A_REN(~we), .A_ADDR(addr),
      .A_DIN(wdata), .A_DLY(1'b1), .A_DOUT(dout), .A_BM({BITS{1'b1}}),
      .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0),
      .A_BIST_REN(1'b0), .A_BIST_ADDR('0), .A_BIST_DIN('0), .A_BIST_BM('0)
    );
  end else if (WORDS == 512 && BITS == 32) begin : g_512x32
    RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
      .A_CLK(clk), .A_MEN(en), .A_WEN(we), .A_REN(~we), .A_ADDR(addr),
      .A_DIN(wdata), .A_DLY(1'b1), .A_DOUT(dout), .A_BM({BITS{1'b1}}),
      .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0),
      .A_BIST_REN(1'b0), .A_BIST_ADDR('0), .A_BIST_DIN('0), .A_BIST_BM('0)
    );
  end else if (WORDS == 512 && BITS == 16) begin : g_512x16
    RM_IHPSG13_1P_512x16_c2_bm_bist u_macro (
      .A_CLK(clk), .A_MEN(en), .A_WEN(we), .A_REN(~we), .A_ADDR(addr),
      .A_DIN(wdata), .A_DLY(1'b1), .A_DOUT(dout), .A_BM({BITS{1'b1}}),
      .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0),
      .A_BIST_REN(1'b0), .A_BIST_ADDR('0), .A_BIST_DIN('0), .A_BIST_BM('0)
    );
  end

  // Read data flop, placed on the macro's clock leaf
  always_ff @(posedge clk) begin
    rdata <= dout;
  end

endmodule
