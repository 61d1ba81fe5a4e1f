// FFT engine
// Runs the nine radix-2 DIF stages of each accepted frame in four single-port banks. Stage 1
// takes the windowed points from the window unit, two cycles a butterfly, and writes the bank
// pair of the frame's parity. Stages 2 to 9 do a butterfly a cycle, reading one pair and
// writing the other, and drain the pipeline between stages. The result stays in the stage 1
// pair until the detector releases it, and the detector reads it in natural order.
module fft_eng (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cfg_det_en,
  input  logic        frm_done,
  output logic        win_rd_en,
  output logic [8:0]  win_rd_point,
  input  logic        win_rd_valid,
  input  logic [15:0] win_rd_re,
  input  logic [15:0] win_rd_im,
  output logic        fft_done,
  input  logic        det_rd_en,
  input  logic [8:0]  det_rd_bin,
  output logic        det_rd_valid,
  output logic [15:0] det_rd_re,
  output logic [15:0] det_rd_im,
  input  logic        det_release,
  output logic        ev_overrun,
  output logic [15:0] fft_max_cycles,
  output logic [15:0] overrun_count
);

  // Frame and stage control
  logic       running;
  logic       first_reading;
  logic       stage_reading;
  logic       wait_release;
  logic       result_held;
  logic       result_pair;
  logic       write_pair;
  logic [8:0] span;
  logic [6:0] low_mask;
  logic [8:0] read_count;
  logic [7:0] write_count;
  logic       valid_3;

  logic accept;
  logic dropped;
  logic last_write;
  logic next_stage;

  assign accept = frm_done & cfg_det_en & ~running;
  assign dropped = frm_done & cfg_det_en & running;
  assign last_write = valid_3 & (&write_count);
  assign next_stage = (last_write & ~span[0] & ~(span[8] & result_held)) | (wait_release & ~result_held);

  // Counters wrap to zero at the end of every stage, so a stage never clears them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running       <= 1'b0;
      first_reading <= 1'b0;
      stage_reading <= 1'b0;
      wait_release  <= 1'b0;
      result_held   <= 1'b0;
      result_pair   <= 1'b1;
      write_pair    <= 1'b0;
      span          <= '0;
      low_mask      <= '0;
      read_count    <= '0;
      write_count   <= '0;
      fft_done      <= 1'b0;
    end else begin
      if (accept) begin
        running <= 1'b1;
      end else if (last_write & span[0]) begin
        running <= 1'b0;
      end

      if (accept) begin
        first_reading <= 1'b1;
      end else if (&read_count) begin
        first_reading <= 1'b0;
      end

      if (next_stage) begin
        stage_reading <= 1'b1;
      end else if (&read_count[7:0]) begin
        stage_reading <= 1'b0;
      end

      if (first_reading | stage_reading) begin
        read_count <= read_count + 9'd1;
      end

      if (valid_3) begin
        write_count <= write_count + 8'd1;
      end

      if (last_write & span[8] & result_held) begin
        wait_release <= 1'b1;
      end else if (~result_held) begin
        wait_release <= 1'b0;
      end

      if (last_write & span[0]) begin
        result_held <= 1'b1;
        result_pair <= write_pair;
      end else if (det_release) begin
        result_held <= 1'b0;
      end

      if (accept) begin
        write_pair <= ~result_pair;
        span       <= 9'h100;
        low_mask   <= 7'h7f;
      end else if (last_write & ~span[0]) begin
        write_pair <= ~write_pair;
        span       <= span >> 1;
        low_mask   <= low_mask >> 1;
      end

      fft_done <= last_write & span[0];
    end
  end

  assign win_rd_en = first_reading;
  assign win_rd_point = {read_count[0], read_count[8:1]};

  // Frame time and overruns
  logic [15:0] frame_cycles;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_cycles   <= '0;
      fft_max_cycles <= '0;
      overrun_count  <= '0;
      ev_overrun     <= 1'b0;
    end else begin
      if (accept) begin
        frame_cycles <= 16'd1;
      end else if (running & ~(&frame_cycles)) begin
        frame_cycles <= frame_cycles + 16'd1;
      end

      if (last_write & span[0] & (frame_cycles > fft_max_cycles)) begin
        fft_max_cycles <= frame_cycles;
      end

      if (dropped & ~(&overrun_count)) begin
        overrun_count <= overrun_count + 16'd1;
      end

      ev_overrun <= dropped;
    end
  end

  // Butterfly pipeline control
  logic       win_phase;
  logic       bank_read_1;
  logic       bank_read_2;
  logic       read_parity_1;
  logic       read_parity_2;
  logic       valid_0;
  logic       valid_1;
  logic       valid_2;
  logic [7:0] twiddle_index;
  logic [7:0] twiddle_step;
  logic       lower_read_parity;

  // m advances by 2^(s-1) a butterfly, which is span reversed
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      twiddle_step[k] = span[8-k];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_phase     <= 1'b0;
      bank_read_1   <= 1'b0;
      bank_read_2   <= 1'b0;
      read_parity_1 <= 1'b0;
      read_parity_2 <= 1'b0;
      valid_0       <= 1'b0;
      valid_1       <= 1'b0;
      valid_2       <= 1'b0;
      valid_3       <= 1'b0;
      twiddle_index <= '0;
    end else begin
      if (win_rd_valid) begin
        win_phase <= ~win_phase;
      end
      bank_read_1   <= stage_reading;
      bank_read_2   <= bank_read_1;
      read_parity_1 <= lower_read_parity;
      read_parity_2 <= read_parity_1;
      valid_0       <= bank_read_2 | (win_rd_valid & win_phase);
      valid_1       <= valid_0;
      valid_2       <= valid_1;
      valid_3       <= valid_2;
      if (valid_0) begin
        twiddle_index <= twiddle_index + twiddle_step;
      end
    end
  end

  // Detector read control
  logic det_valid_1;
  logic det_valid_2;
  logic det_parity_1;
  logic det_parity_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_valid_1  <= 1'b0;
      det_valid_2  <= 1'b0;
      det_rd_valid <= 1'b0;
      det_parity_1 <= 1'b0;
      det_parity_2 <= 1'b0;
    end else begin
      det_valid_1  <= det_rd_en;
      det_valid_2  <= det_valid_1;
      det_rd_valid <= det_valid_2;
      det_parity_1 <= ^det_rd_bin;
      det_parity_2 <= det_parity_1;
    end
  end

  // Coarse clock gate
  logic gated_clk;
  logic unit_enable;

  assign unit_enable = running | result_held | det_valid_1 | det_valid_2;

  rfi_clock_gate u_clock_gate (
    .clk(clk),
    .enable(unit_enable),
    .scan_en(scan_en),
    .gclk(gated_clk)
  );

  // Bank addresses
  logic [7:0] read_even_word;
  logic [7:0] read_odd_word;
  logic       lower_write_parity;
  logic [7:0] write_even_word;
  logic [7:0] write_odd_word;
  logic [7:0] det_word;

  fft_bank_address u_read_address (
    .butterfly(read_count[7:0]),
    .span_word(span[8:1]),
    .low_mask_word(low_mask),
    .lower_parity(lower_read_parity),
    .even_word(read_even_word),
    .odd_word(read_odd_word)
  );

  fft_bank_address u_write_address (
    .butterfly(write_count),
    .span_word(span[8:1]),
    .low_mask_word(low_mask),
    .lower_parity(lower_write_parity),
    .even_word(write_even_word),
    .odd_word(write_odd_word)
  );

  // Z[k] is point bitrev9(k), which has the parity of k and word bitrev8(k[7:0])
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      det_word[k] = det_rd_bin[7-k];
    end
  end

  // Bank ports. The engine's own accesses take precedence over the detector's.
  logic [31:0] lower_out;
  logic [31:0] upper_out;
  logic [3:0]  bank_read;
  logic [3:0]  bank_write;
  logic [3:0]  bank_det;
  logic [3:0]  bank_en;
  logic [7:0]  bank_addr [4];
  logic [31:0] bank_wdata [4];
  logic [31:0] bank_rdata [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_read[b]  = stage_reading & (write_pair == (b < 2));
      bank_write[b] = valid_3 & (write_pair == (b >= 2));
      bank_det[b]   = det_rd_en & (result_pair == (b >= 2)) & ((^det_rd_bin) == b[0]);
      bank_en[b]    = bank_read[b] | bank_write[b] | bank_det[b];
      if (bank_write[b]) begin
        bank_addr[b] = b[0] ? write_odd_word : write_even_word;
      end else if (bank_read[b]) begin
        bank_addr[b] = b[0] ? read_odd_word : read_even_word;
      end else begin
        bank_addr[b] = det_word;
      end
      bank_wdata[b] = (lower_write_parity == b[0]) ? lower_out : upper_out;
    end
  end

  rfi_sram_sp #(.WORDS(256), .BITS(32)) u_fft_bank0 (
    .clk(gated_clk),
    .en(bank_en[0]),
    .we(bank_write[0]),
    .addr(bank_addr[0]),
    .wdata(bank_wdata[0]),
    .rdata(bank_rdata[0])
  );

  rfi_sram_sp #(.WORDS(256), .BITS(32)) u_fft_bank1 (
    .clk(gated_clk),
    .en(bank_en[1]),
    .we(bank_write[1]),
    .addr(bank_addr[1]),
    .wdata(bank_wdata[1]),
    .rdata(bank_rdata[1])
  );

  rfi_sram_sp #(.WORDS(256), .BITS(32)) u_fft_bank2 (
    .clk(gated_clk),
    .en(bank_en[2]),
    .we(bank_write[2]),
    .addr(bank_addr[2]),
    .wdata(bank_wdata[2]),
    .rdata(bank_rdata[2])
  );

  rfi_sram_sp #(.WORDS(256), .BITS(32)) u_fft_bank3 (
    .clk(gated_clk),
    .en(bank_en[3]),
    .we(bank_write[3]),
    .addr(bank_addr[3]),
    .wdata(bank_wdata[3]),
    .rdata(bank_rdata[3])
  );

  // Detector read data
  logic [31:0] det_word_data;

  assign det_word_data = bank_rdata[{result_pair, det_parity_2}];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      det_rd_re <= '0;
      det_rd_im <= '0;
    end else if (det_valid_2) begin
      det_rd_re <= det_word_data[15:0];
      det_rd_im <= det_word_data[31:16];
    end
  end

  // Butterfly inputs: both points from the read pair, or one point at a time from the window unit
  logic [31:0]        lower_read;
  logic [31:0]        upper_read;
  logic signed [15:0] x_re;
  logic signed [15:0] x_im;
  logic signed [15:0] y_re;
  logic signed [15:0] y_im;

  assign lower_read = bank_rdata[{~write_pair, read_parity_2}];
  assign upper_read = bank_rdata[{~write_pair, ~read_parity_2}];

  always_ff @(posedge gated_clk) begin
    if (win_rd_valid & ~win_phase) begin
      x_re <= win_rd_re;
      x_im <= win_rd_im;
    end else if (bank_read_2) begin
      x_re <= lower_read[15:0];
      x_im <= lower_read[31:16];
    end
    if (win_rd_valid & win_phase) begin
      y_re <= win_rd_re;
      y_im <= win_rd_im;
    end else if (bank_read_2) begin
      y_re <= upper_read[15:0];
      y_im <= upper_read[31:16];
    end
  end

  // Sum and differences. rnd(x + y, 1) always fits 16 bits, so it needs no saturation.
  logic signed [15:0] half_re_1;
  logic signed [15:0] half_im_1;
  logic signed [16:0] diff_re;
  logic signed [17:0] diff_im_minus_re;
  logic signed [17:0] diff_im_plus_re;

  always_ff @(posedge gated_clk) begin
    if (valid_0) begin
      half_re_1        <= 16'((17'(x_re) + 17'(y_re) + 17'sd1) >>> 1);
      half_im_1        <= 16'((17'(x_im) + 17'(y_im) + 17'sd1) >>> 1);
      diff_re          <= 17'(x_re) - 17'(y_re);
      diff_im_minus_re <= 18'(x_im) - 18'(y_im) - 18'(x_re) + 18'(y_re);
      diff_im_plus_re  <= 18'(x_im) - 18'(y_im) + 18'(x_re) - 18'(y_re);
    end
  end

  // Twiddle from the first-octant table. Above 45 degrees the table is read at 128 - q with
  // cosine and sine swapped.
  logic        octant_fold;
  logic [6:0]  rom_index;
  logic [14:0] rom_cos;
  logic [14:0] rom_sin;
  logic [15:0] rom_cos_plus_sin;

  assign octant_fold = twiddle_index[6] & (|twiddle_index[5:0]);
  assign rom_index = octant_fold ? 7'd0 - twiddle_index[6:0] : twiddle_index[6:0];
  logic [14:0] cos_mag;
  logic [14:0] sin_mag;
  logic [15:0] cos_plus_sin;
  logic        quadrant_1;
  logic        quadrant_2;

  fft_twiddle_rom u_twiddle_rom (
    .index(rom_index),
    .cos_mag(rom_cos),
    .sin_mag(rom_sin),
    .cos_plus_sin(rom_cos_plus_sin)
  );

  always_ff @(posedge gated_clk) begin
    if (valid_0) begin
      cos_mag      <= octant_fold ? rom_sin : rom_cos;
      sin_mag      <= octant_fold ? rom_cos : rom_sin;
      cos_plus_sin <= rom_cos_plus_sin;
      quadrant_1   <= twiddle_index[7];
    end
  end

  // Complex multiply, first stage.
  // With d = a + jb and W = C - jS, the products are k1 = a(C+S), k2 = S(b-a) and k3 = C(a+b).
  // Each is formed as two partial products on the halves of its twiddle operand.
  logic signed [24:0] k1_high;
  logic signed [24:0] k1_low;
  logic signed [24:0] k2_high;
  logic signed [25:0] k2_low;
  logic signed [24:0] k3_high;
  logic signed [25:0] k3_low;
  logic signed [15:0] half_re_2;
  logic signed [15:0] half_im_2;

  always_ff @(posedge gated_clk) begin
    if (valid_1) begin
      k1_high    <= diff_re * $signed({1'b0, cos_plus_sin[15:8]});
      k1_low     <= diff_re * $signed({1'b0, cos_plus_sin[7:0]});
      k2_high    <= diff_im_minus_re * $signed({1'b0, sin_mag[14:8]});
      k2_low     <= diff_im_minus_re * $signed({1'b0, sin_mag[7:0]});
      k3_high    <= diff_im_plus_re * $signed({1'b0, cos_mag[14:8]});
      k3_low     <= diff_im_plus_re * $signed({1'b0, cos_mag[7:0]});
      half_re_2  <= half_re_1;
      half_im_2  <= half_im_1;
      quadrant_2 <= quadrant_1;
    end
  end

  // Complex multiply, second stage, with the rounding constant.
  // Quadrant 0 gives p = (k1 + k2, k3 - k1). In quadrant 1, W = -S - jC and p = (k3 - k1, -k1 - k2).
  // Negated terms are inverted here, and their +1 goes into the constant.
  logic [33:0] k1_high_term;
  logic [33:0] k1_low_term;
  logic [33:0] k2_high_term;
  logic [33:0] k2_low_term;
  logic [33:0] k3_high_term;
  logic [33:0] k3_low_term;
  logic [33:0] quadrant_mask;
  logic [33:0] product_re;
  logic [33:0] product_im;

  assign k1_high_term = {{1{k1_high[24]}}, k1_high, 8'd0};
  assign k1_low_term = {{9{k1_low[24]}}, k1_low};
  assign k2_high_term = {{1{k2_high[24]}}, k2_high, 8'd0};
  assign k2_low_term = {{8{k2_low[25]}}, k2_low};
  assign k3_high_term = {{1{k3_high[24]}}, k3_high, 8'd0};
  assign k3_low_term = {{8{k3_low[25]}}, k3_low};
  assign quadrant_mask = {34{quadrant_2}};

  assign product_re = (k1_high_term ^ quadrant_mask)
                    + (k1_low_term ^ quadrant_mask)
                    + (quadrant_2 ? k3_high_term : k2_high_term)
                    + (quadrant_2 ? k3_low_term : k2_low_term)
                    + {18'd0, 1'b1, 13'd0, quadrant_2, 1'b0};
  assign product_im = ~k1_high_term
                    + ~k1_low_term
                    + (quadrant_2 ? ~k2_high_term : k3_high_term)
                    + (quadrant_2 ? ~k2_low_term : k3_low_term)
                    + {18'd0, 1'b1, 12'd0, quadrant_2, ~quadrant_2, 1'b0};

  // Saturate and register the outputs
  logic [17:0] scaled_re;
  logic [17:0] scaled_im;
  logic [15:0] upper_re;
  logic [15:0] upper_im;

  assign scaled_re = 18'(product_re >> 16);
  assign scaled_im = 18'(product_im >> 16);

  always_comb begin
    upper_re = scaled_re[15:0];
    if (scaled_re[17:15] != {3{scaled_re[17]}}) begin
      upper_re = {scaled_re[17], {15{~scaled_re[17]}}};
    end
    upper_im = scaled_im[15:0];
    if (scaled_im[17:15] != {3{scaled_im[17]}}) begin
      upper_im = {scaled_im[17], {15{~scaled_im[17]}}};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (valid_2) begin
      lower_out <= {half_im_2, half_re_2};
      upper_out <= {upper_im, upper_re};
    end
  end

endmodule
