// First stage of a split signed multiply: two byte-wide partial products of a by b
module exc_mul #(
  parameter int WIDTH = 17
) (
  input  logic                    clk,
  input  logic signed [15:0]      a,
  input  logic signed [WIDTH-1:0] b,
  output logic signed [WIDTH+8:0] low,
  output logic signed [WIDTH+7:0] high
);

  // The product is (high << 8) + low, summed by the next stage
  always_ff @(posedge clk) begin
    low  <= $signed({1'b0, a[7:0]}) * b;
    high <= $signed(a[15:8]) * b;
  end

endmodule
