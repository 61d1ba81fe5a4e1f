// Mutant det_square.sv:23, bit 0 of the running sum half_b_next stuck at 0 at the input of one
// adder. The draw names the line, not the adder, so position picks any of the 56 adders of
// half_b_next and the proof covers them all. Every term of half_b_next is shifted left by at
// least four, so the bit is always 0 already.
module det_square_23_mutant (
  input  logic        clk,
  input  logic [5:0]  position,
  input  logic [15:0] magnitude,
  input  logic        accumulate,
  output logic [24:0] result_high
);

  logic [31:0] half_a_next;
  logic [31:0] half_b_next;
  int          term;

  always_comb begin
    half_a_next = '0;
    half_b_next = '0;
    term = 0;
    for (int i = 0; i < 16; i++) begin
      half_a_next = half_a_next + (32'(magnitude[i]) << (2 * i));
      for (int j = 0; j < 16; j++) begin
        if (j > i && i % 2 == 0) begin
          half_a_next = half_a_next + (32'(magnitude[i] & magnitude[j]) << (i + j + 1));
        end
        if (j > i && i % 2 == 1) begin
          half_b_next = (term == int'(position) ? half_b_next & ~32'd1 : half_b_next)
                      + (32'(magnitude[i] & magnitude[j]) << (i + j + 1));
          term = term + 1;
        end
      end
    end
  end

  logic [31:0] half_a;
  logic [31:0] half_b;
  logic        accumulate_1;
  logic [31:0] result;

  always_ff @(posedge clk) begin
    half_a       <= half_a_next;
    half_b       <= half_b_next;
    accumulate_1 <= accumulate;
    result       <= half_a + half_b + (accumulate_1 ? result : 32'd0);
  end

  assign result_high = result[31:7];

endmodule

// Both from the same start, every register equal at every step
module det_square_23 (
  input logic        clk,
  input logic [15:0] magnitude,
  input logic        accumulate
);

  (* anyconst *) logic [5:0] position;
  logic [24:0] result_high;
  logic [24:0] mutant_high;
  logic        first_step = 1'b1;

  det_square u_square (
    .clk(clk),
    .magnitude(magnitude),
    .accumulate(accumulate),
    .result_high(result_high)
  );

  det_square_23_mutant u_mutant (
    .clk(clk),
    .position(position),
    .magnitude(magnitude),
    .accumulate(accumulate),
    .result_high(mutant_high)
  );

  always_ff @(posedge clk) begin
    first_step <= 1'b0;
  end

  always_comb begin
    if (first_step) begin
      assume (u_mutant.half_a == u_square.half_a);
      assume (u_mutant.half_b == u_square.half_b);
      assume (u_mutant.accumulate_1 == u_square.accumulate_1);
      assume (u_mutant.result == u_square.result);
    end
    assert (mutant_high == result_high);
    assert (u_mutant.half_b == u_square.half_b);
    assert (u_mutant.result == u_square.result);
  end

endmodule
