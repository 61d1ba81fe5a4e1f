// Bank words of the two points of one butterfly
module fft_bank_address (
  input  logic [7:0] butterfly,
  input  logic [7:0] span_word,
  input  logic [6:0] low_mask_word,
  output logic       lower_parity,
  output logic [7:0] even_word,
  output logic [7:0] odd_word
);

  // Lower index: a zero inserted into the butterfly count at the span bit, bit 0 dropped
  logic [7:0] lower_word;
  logic [7:0] upper_word;

  always_comb begin
    lower_word[0] = low_mask_word[0] ? butterfly[1] : (~span_word[0] & butterfly[0]);
    for (int k = 1; k < 7; k++) begin
      lower_word[k] = low_mask_word[k] ? butterfly[k+1] : (~span_word[k] & butterfly[k]);
    end
    lower_word[7] = ~span_word[7] & butterfly[7];
  end

  assign upper_word = lower_word | span_word;

  // The inserted bit is zero, so the lower point's bank is the count's parity
  assign lower_parity = ^butterfly;
  assign even_word = lower_parity ? upper_word : lower_word;
  assign odd_word = lower_parity ? lower_word : upper_word;

endmodule
