// Window and overlap unit
// Samples are paired into words and written to the overlap buffer, which keeps the last 1,024
// samples in a circle. Every 512 samples after the first 1,024 a frame completes, and the FFT
// engine reads its points back through port B. Each point is windowed on the way by two
// multipliers, one per sample, with the coefficient pair taken from the half-window table.
module win_ovl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        smp_valid,
  input  logic [15:0] smp_data,
  output logic        frm_done,
  input  logic        win_rd_en,
  input  logic [8:0]  win_rd_point,
  output logic        win_rd_valid,
  output logic [15:0] win_rd_re,
  output logic [15:0] win_rd_im
);

  // Sample port
  logic        sample_valid;
  logic [15:0] sample_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= smp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (smp_valid) begin
      sample_data <= smp_data;
    end
  end

  // Coarse clock gate
  logic       gated_clk;
  logic [3:0] read_valid;
  logic       unit_enable;

  assign unit_enable = sample_valid | win_rd_en | (|read_valid);

  rfi_clock_gate u_clock_gate (
    .clk(clk),
    .enable(unit_enable),
    .scan_en(scan_en),
    .gclk(gated_clk)
  );

  // Sample pairing and frame count
  logic        odd_sample;
  logic [15:0] even_sample;
  logic [8:0]  word_address;
  logic        buffer_full;
  logic        frame_base;
  logic        word_write;

  assign word_write = sample_valid & odd_sample;
  assign frm_done = word_write & (&word_address[7:0]) & (word_address[8] | buffer_full);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_sample   <= 1'b0;
      word_address <= '0;
      buffer_full  <= 1'b0;
      frame_base   <= 1'b0;
    end else begin
      if (sample_valid) begin
        odd_sample <= ~odd_sample;
      end
      if (word_write) begin
        word_address <= word_address + 9'd1;
      end
      if (frm_done) begin
        buffer_full <= 1'b1;
        frame_base  <= ~word_address[8];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (sample_valid & ~odd_sample) begin
      even_sample <= sample_data;
    end
  end

  // Overlap buffer
  logic [31:0] read_word;

  rfi_sram_tp u_ovl_mem (
    .clk(gated_clk),
    .wr_en(word_write),
    .wr_addr(word_address),
    .wr_data({sample_data, even_sample}),
    .rd_en(win_rd_en),
    .rd_addr({win_rd_point[8] ^ frame_base, win_rd_point[7:0]}),
    .rd_data(read_word)
  );

  // Read pipeline control
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= '0;
    end else begin
      read_valid <= {read_valid[2:0], win_rd_en};
    end
  end

  assign win_rd_valid = read_valid[3];

  // Table index. Points 256..511 use pair 511-n with its two values swapped.
  logic [7:0] pair_index_1;
  logic [7:0] pair_index_2;
  logic       swap_1;
  logic       swap_2;

  always_ff @(posedge gated_clk) begin
    if (win_rd_en) begin
      pair_index_1 <= win_rd_point[7:0] ^ {8{win_rd_point[8]}};
      swap_1       <= win_rd_point[8];
    end
    if (read_valid[0]) begin
      pair_index_2 <= pair_index_1;
      swap_2       <= swap_1;
    end
  end

  logic [14:0] coef_even;
  logic [6:0]  coef_step;
  logic [14:0] coef_odd;

  win_rom u_rom (
    .pair_index(pair_index_2),
    .coef_even(coef_even),
    .coef_step(coef_step)
  );

  assign coef_odd = coef_even + 15'(coef_step);

  // Operands
  logic signed [15:0] sample_re;
  logic signed [15:0] sample_im;
  logic [14:0]        weight_re;
  logic [14:0]        weight_im;

  always_ff @(posedge gated_clk) begin
    if (read_valid[1]) begin
      sample_re <= read_word[15:0];
      sample_im <= read_word[31:16];
      weight_re <= swap_2 ? coef_odd : coef_even;
      weight_im <= swap_2 ? coef_even : coef_odd;
    end
  end

  // Multiply, first stage: partial products on the two halves of the weight
  logic signed [22:0] product_re_high;
  logic signed [23:0] product_re_low;
  logic signed [22:0] product_im_high;
  logic signed [23:0] product_im_low;

  always_ff @(posedge gated_clk) begin
    if (read_valid[2]) begin
      product_re_high <= sample_re * $signed({1'b0, weight_re[14:8]});
      product_re_low  <= sample_re * $signed({1'b0, weight_re[7:0]});
      product_im_high <= sample_im * $signed({1'b0, weight_im[14:8]});
      product_im_low  <= sample_im * $signed({1'b0, weight_im[7:0]});
    end
  end

  // Multiply, second stage: sum and round. The sum is left unregistered, and the engine's input
  // register ends this stage, so that a point arrives 4 cycles after its request even with a
  // plain register behind the buffer's read flop. No saturation is needed, because the weights
  // stay below 32768.
  logic [30:0] rounded_re;
  logic [30:0] rounded_im;

  assign rounded_re = {product_re_high, 8'd0} + {{7{product_re_low[23]}}, product_re_low} + 31'd16384;
  assign rounded_im = {product_im_high, 8'd0} + {{7{product_im_low[23]}}, product_im_low} + 31'd16384;

  assign win_rd_re = 16'(rounded_re >> 15);
  assign win_rd_im = 16'(rounded_im >> 15);

endmodule
