// Two-port 512x32 SRAM, port A writes and port B reads, read data registered beside the macro
module rfi_sram_tp (
  input  logic        clk,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic [31:0] dout;

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK(clk), .A_MEN(wr_en), .A_WEN(wr_en), .A_REN(1'b0), .A_ADDR(wr_addr),
    .A_DIN(wr_data), .A_DLY(1'b1), .A_DOUT(), .A_BM({32{1'b1}}),
    .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0), .A_BIST_ADDR('0), .A_BIST_DIN('0), .A_BIST_BM('0),
    .B_CLK(clk), .B_MEN(rd_en), .B_WEN(1'b0), .B_REN(rd_en), .B_ADDR(rd_addr),
    .B_DIN('0), .B_DLY(1'b1), .B_DOUT(dout), .B_BM('0),
    .B_BIST_CLK(1'b0), .B_BIST_EN(1'b0), .B_BIST_MEN(1'b0), .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0), .B_BIST_ADDR('0), .B_BIST_DIN('0), .B_BIST_BM('0)
  );

  // Read data flop, placed on the macro's clock leaf
  always_ff @(posedge clk) begin
    rd_data <= dout;
  end

endmodule
