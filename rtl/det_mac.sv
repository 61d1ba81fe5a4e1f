// 17x16 multiply-accumulate in two pipeline stages
module det_mac (
  input  logic               clk,
  input  logic signed [16:0] a,
  input  logic signed [15:0] b,
  input  logic               accumulate,
  input  logic               shift,
  input  logic               bias,
  output logic signed [37:0] result
);

  // Stage 1: b split at bit 8
  logic signed [25:0] low;
  logic signed [25:0] high;
  logic               accumulate_1;
  logic               shift_1;
  logic               bias_1;

  always_ff @(posedge clk) begin
    low          <= a * $signed({1'b0, b[7:0]});
    high         <= a * $signed(b[15:8]);
    accumulate_1 <= accumulate;
    shift_1      <= shift;
    bias_1       <= bias;
  end

  // Stage 2: sum with the previous result, which may be weighted by 2^15, or with 2^14 for a
  // later rounding shift by 15
  logic signed [37:0] addend;

  always_comb begin
    if (accumulate_1) begin
      addend = shift_1 ? (result <<< 15) : result;
    end else begin
      addend = bias_1 ? 38'sd16384 : 38'sd0;
    end
  end

  always_ff @(posedge clk) begin
    result <= 38'(low) + (38'(high) <<< 8) + addend;
  end

endmodule
