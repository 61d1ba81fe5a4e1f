// Cells and wrappers as the proofs see them

// Clock gate, transparent: one proof step is one edge of the gated clock. Each proof says why
// that is safe for the registers that its property reads.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic CLK,
  input  logic GATE,
  input  logic SCE
);

  assign GCLK = CLK;

endmodule

// Macro wrapper as a black box, so that its read data are free in every step
(* blackbox *)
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
endmodule
