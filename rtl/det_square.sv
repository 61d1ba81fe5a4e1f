// Square of a 16-bit magnitude with accumulation, in two pipeline stages
module det_square (
  input  logic        clk,
  input  logic [15:0] magnitude,
  input  logic        accumulate,
  output logic [24:0] result_high
);

  // Stage 1: the 136 partial products of the square, in two halves of about equal column height
  logic [31:0] half_a_next;
  logic [31:0] half_b_next;

  always_comb begin
    half_a_next = '0;
    half_b_next = '0;
    for (int i = 0; i < 16; i++) begin
      half_a_next = half_a_next + (32'(magnitude[i]) << (2 * i));
      for (int j = 0; j < 16; j++) begin
        if (j > i && i % 2 == 0) begin
          half_a_next = half_a_next + (32'(magnitude[i] & magnitude[j]) << (i + j + 1));
        end
        if (j > i && i % 2 == 1) begin
          half_b_next = half_b_next + (32'(magnitude[i] & magnitude[j]) << (i + j + 1));
        end
      end
    end
  end

  logic [31:0] half_a;
  logic [31:0] half_b;
  logic        accumulate_1;

  always_ff @(posedge clk) begin
    half_a       <= half_a_next;
    half_b       <= half_b_next;
    accumulate_1 <= accumulate;
  end

  // Stage 2
  // Only bits 31:7 leave, as the detector uses the power shifted right by 7.
  logic [31:0] result;

  always_ff @(posedge clk) begin
    result <= half_a + half_b + (accumulate_1 ? result : 32'd0);
  end

  assign result_high = result[31:7];

endmodule
