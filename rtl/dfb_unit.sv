// Decision-feedback unit
// For every operation that the excision unit issues, we look up the weight (bank or kernel), the bit
// load and the slot's amplitude, hand them to the correcting multiply, then slice the corrected bin
// and feed the error back. The amplitude update closes eight cycles after the amplitude is read, so
// a slot's next operation sees it. In weight-update symbols the two weight multipliers are shared
// over two cycles and the new weight is written back 13 cycles after issue, on an odd cycle.
module dfb_unit #(
  parameter int SLOTS = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               op_valid,
  input  logic               op_probe,
  input  logic               op_end,
  input  logic               op_sweep,
  input  logic [2:0]         op_slot,
  input  logic [10:0]        op_tone,
  input  logic               op_trained,
  input  logic               op_weight_update,
  input  logic [5:0]         op_weight_offset,
  input  logic [5:0]         op_kernel_index,
  input  logic               op_kernel_valid,
  input  logic [3:0]         op_mu_a_shift,
  input  logic [3:0]         op_mu_w_shift,
  input  logic               op_quiet,
  input  logic               amp_clear,
  input  logic [2:0]         amp_clear_slot,

  output logic signed [15:0] weight_re,
  output logic signed [16:0] weight_sum,
  output logic signed [16:0] weight_diff,
  output logic signed [15:0] amp_re,
  output logic signed [15:0] amp_im,
  output logic signed [16:0] amp_sum,

  input  logic signed [15:0] corr_re,
  input  logic signed [15:0] corr_im,

  output logic signed [15:0] err_re,
  output logic signed [15:0] err_im,
  output logic [17:0]        err_mean,

  input  logic               tbl_req,
  input  logic               tbl_we,
  input  logic [8:0]         tbl_addr,
  input  logic [15:0]        tbl_wdata,
  output logic               tbl_ack,
  output logic [15:0]        tbl_rdata
);

  // Scaled update: sat16(base + rnd(product, 15 + shift)), rounding by a shift to one extra bit
  function automatic logic signed [15:0] scaled_step(input logic signed [15:0] base,
                                                     input logic signed [33:0] product,
                                                     input logic [3:0]         shift);
    logic signed [21:0] scaled;
    logic signed [21:0] total;
    scaled = 22'(product >>> (5'd14 + {1'b0, shift}));
    total = (22'(base) <<< 1) + scaled + 22'sd1;
    total = total >>> 1;
    if (total > 22'sd32767) begin
      return 16'sh7fff;
    end else if (total < -22'sd32768) begin
      return 16'sh8000;
    end
    return total[15:0];
  endfunction

  // Slicer masks for n levels bits: D keeps the bits above 14-n of the clamped value and sets bit 14-n
  function automatic logic [15:0] level_keep(input logic [3:0] n);
    if (n == 4'd0) begin
      return 16'h0000;
    end
    return ~((16'h0001 << (5'd15 - {1'b0, n})) - 16'h0001);
  endfunction

  function automatic logic [15:0] level_bit(input logic [3:0] n);
    if (n == 4'd0) begin
      return 16'h0000;
    end
    return 16'h0001 << (5'd14 - {1'b0, n});
  endfunction

  function automatic logic signed [15:0] level(input logic signed [15:0] value,
                                               input logic [15:0]        keep,
                                               input logic [15:0]        set);
    logic [15:0] clamped;
    clamped = value;
    if (value[15] != value[14]) begin
      clamped = value[15] ? 16'hc000 : 16'h3fff;
    end
    return (clamped & keep) | set;
  endfunction

  // Coarse clock gate
  logic        gated_clk;
  logic        unit_enable;
  logic [13:1] stage_valid;
  logic        tbl_pending;
  logic [2:1]  tbl_stage;

  assign unit_enable = op_valid | amp_clear | tbl_req | tbl_pending | (|stage_valid) | (|tbl_stage);

  rfi_clock_gate u_clock_gate (
    .clk(clk),
    .enable(unit_enable),
    .scan_en(scan_en),
    .gclk(gated_clk)
  );

  // Operation pipeline, stage n holds the operation issued n cycles ago
  logic [3:1]             stage_probe;
  logic [10:1]            stage_end;
  logic [9:1]             stage_sweep;
  logic [2:1]             stage_trained;
  logic [12:1]            stage_weight_update;
  logic [12:1][2:0]       stage_slot;
  logic [12:1][5:0]       stage_offset;
  logic [10:1][3:0]       stage_mu_a;
  logic [11:1][3:0]       stage_mu_w;
  logic [2:1][1:0]        stage_nibble;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[12:1], op_valid};
    end
  end

  always_ff @(posedge gated_clk) begin
    stage_probe <= {stage_probe[2:1], op_probe};
    stage_end <= {stage_end[9:1], op_end};
    stage_sweep <= {stage_sweep[8:1], op_sweep};
    stage_trained <= {stage_trained[1], op_trained};
    stage_weight_update <= {stage_weight_update[11:1], op_weight_update & op_sweep};
    stage_slot <= {stage_slot[11:1], op_slot};
    stage_offset <= {stage_offset[11:1], op_weight_offset};
    stage_mu_a <= {stage_mu_a[9:1], op_mu_a_shift};
    stage_mu_w <= {stage_mu_w[10:1], op_mu_w_shift};
    stage_nibble <= {stage_nibble[1], op_tone[1:0]};
  end

  // Weight bank and bit-loading table
  logic        loop_table_read;
  logic        loop_weight_read;
  logic        weight_write;
  logic [8:0]  weight_write_addr;
  logic [31:0] weight_write_data;
  logic        table_access;
  logic [31:0] weight_rdata;
  logic [15:0] bits_rdata;
  logic        bits_en;
  logic        bits_we;
  logic [8:0]  bits_addr;
  logic        pending_we;
  logic [8:0]  pending_addr;
  logic [15:0] pending_wdata;

  assign loop_table_read = op_valid & ~op_end;
  assign loop_weight_read = op_valid & ~op_end & op_trained;
  assign table_access = tbl_pending & ~loop_table_read;
  assign bits_en = loop_table_read | table_access;
  assign bits_we = table_access & pending_we;
  assign bits_addr = loop_table_read ? op_tone[10:2] : pending_addr;

  rfi_sram_sp #(.WORDS(512), .BITS(32)) u_wgt_mem (
    .clk(gated_clk),
    .en(loop_weight_read | weight_write),
    .we(weight_write),
    .addr(weight_write ? weight_write_addr : {op_slot, op_weight_offset}),
    .wdata(weight_write_data),
    .rdata(weight_rdata)
  );

  rfi_sram_sp #(.WORDS(512), .BITS(16)) u_bits_mem (
    .clk(gated_clk),
    .en(bits_en),
    .we(bits_we),
    .addr(bits_addr),
    .wdata(pending_wdata),
    .rdata(bits_rdata)
  );

  // Table access from the register file
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_pending <= 1'b0;
      tbl_stage <= '0;
    end else begin
      tbl_pending <= tbl_req | (tbl_pending & ~table_access);
      tbl_stage <= {tbl_stage[1], table_access};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (tbl_req) begin
      pending_we <= tbl_we;
      pending_addr <= tbl_addr;
      pending_wdata <= tbl_wdata;
    end
  end

  assign tbl_ack = tbl_stage[2];
  assign tbl_rdata = bits_rdata;

  // Kernel lookup
  logic [15:0]        kernel_value;
  logic signed [15:0] kernel_1;
  logic signed [15:0] kernel_2;

  dfb_kernel_rom u_kernel (
    .index(op_kernel_index),
    .value(kernel_value)
  );

  always_ff @(posedge gated_clk) begin
    kernel_1 <= op_kernel_valid ? kernel_value : 16'sd0;
    kernel_2 <= kernel_1;
  end

  // Weight and bit load select
  logic               quiet_2;
  logic signed [15:0] w_re_3;
  logic signed [15:0] w_im_3;
  logic [3:0]         bits_3;
  logic               quiet_3;

  always_ff @(posedge gated_clk) begin
    quiet_2 <= op_quiet;
    quiet_3 <= quiet_2;
    w_re_3 <= stage_trained[2] ? weight_rdata[15:0] : kernel_2;
    w_im_3 <= stage_trained[2] ? weight_rdata[31:16] : 16'sd0;
    case (stage_nibble[2])
      2'd0: bits_3 <= bits_rdata[3:0];
      2'd1: bits_3 <= bits_rdata[7:4];
      2'd2: bits_3 <= bits_rdata[11:8];
      default: bits_3 <= bits_rdata[15:12];
    endcase
  end

  // Amplitude registers
  logic [SLOTS-1:0][15:0] amp_re_reg;
  logic [SLOTS-1:0][15:0] amp_im_reg;
  logic signed [15:0]     amp_re_3;
  logic signed [15:0]     amp_im_3;

  assign amp_re_3 = amp_re_reg[stage_slot[3]];
  assign amp_im_3 = amp_im_reg[stage_slot[3]];

  // Operands of the correcting multiply and the slicer's level counts
  logic [3:0]  bits_re;
  logic [3:0]  bits_im;
  logic [3:0]  bits_re_4;
  logic [3:0]  bits_im_4;

  assign bits_re = 4'((5'(bits_3) + 5'd1) >> 1);
  assign bits_im = bits_3 >> 1;

  logic signed [15:0] weight_im;

  always_ff @(posedge gated_clk) begin
    weight_re <= w_re_3;
    weight_im <= w_im_3;
    weight_sum <= 17'(w_re_3) + 17'(w_im_3);
    weight_diff <= 17'(w_im_3) - 17'(w_re_3);
    amp_re <= amp_re_3;
    amp_im <= amp_im_3;
    amp_sum <= 17'(amp_re_3) + 17'(amp_im_3);
    bits_re_4 <= bits_re;
    bits_im_4 <= bits_im;
  end

  // Acquisition updates on every tone, a sweep only where the tone is loaded or quiet, a probe never
  logic        update_4;
  logic [12:5] stage_update;

  always_ff @(posedge gated_clk) begin
    update_4 <= ~stage_probe[3] & (~stage_sweep[3] | (bits_3 != 4'd0) | quiet_3);
  end

  // Carry the weight and level counts to the slicer, whose masks are decoded a cycle ahead
  logic [6:5][3:0] bits_re_pipe;
  logic [6:5][3:0] bits_im_pipe;
  logic [15:0]     keep_re_7;
  logic [15:0]     keep_im_7;
  logic [15:0]     set_re_7;
  logic [15:0]     set_im_7;
  logic [12:5][15:0] w_re_pipe;
  logic [12:5][15:0] w_im_pipe;
  logic [8:5][16:0] w_sum_pipe;
  logic [8:5][16:0] w_diff_pipe;

  always_ff @(posedge gated_clk) begin
    bits_re_pipe <= {bits_re_pipe[5], bits_re_4};
    bits_im_pipe <= {bits_im_pipe[5], bits_im_4};
    keep_re_7 <= level_keep(bits_re_pipe[6]);
    keep_im_7 <= level_keep(bits_im_pipe[6]);
    set_re_7 <= level_bit(bits_re_pipe[6]);
    set_im_7 <= level_bit(bits_im_pipe[6]);
    w_re_pipe <= {w_re_pipe[11:5], weight_re};
    w_im_pipe <= {w_im_pipe[11:5], weight_im};
    w_sum_pipe <= {w_sum_pipe[7:5], weight_sum};
    w_diff_pipe <= {w_diff_pipe[7:5], weight_diff};
    stage_update <= {stage_update[11:5], update_4};
  end

  // Slice and error
  logic signed [15:0] level_re;
  logic signed [15:0] level_im;
  logic signed [16:0] err_sum_8;
  logic signed [15:0] amp_old_re_8;
  logic signed [15:0] amp_old_im_8;

  assign level_re = level(corr_re, keep_re_7, set_re_7);
  assign level_im = level(corr_im, keep_im_7, set_im_7);

  // E = Z - D is taken without saturation. D is 0, or the grid point nearest Z, which lies within
  // +-16384 of full scale, so the difference always fits in 16 bits.
  always_ff @(posedge gated_clk) begin
    err_re <= corr_re - level_re;
    err_im <= corr_im - level_im;
    err_sum_8 <= 17'(corr_re) - 17'(level_re) + 17'(corr_im) - 17'(level_im);
    amp_old_re_8 <= amp_re_reg[stage_slot[7]];
    amp_old_im_8 <= amp_im_reg[stage_slot[7]];
  end

  // Amplitude product E * conj(w), first stage
  logic signed [25:0] ka_low;
  logic signed [24:0] ka_high;
  logic signed [25:0] kb_low;
  logic signed [24:0] kb_high;
  logic signed [25:0] kc_low;
  logic signed [24:0] kc_high;

  exc_mul #(.WIDTH(17)) u_amp_mul_a (
    .clk(gated_clk),
    .a(w_re_pipe[8]),
    .b(err_sum_8),
    .low(ka_low),
    .high(ka_high)
  );

  exc_mul #(.WIDTH(17)) u_amp_mul_b (
    .clk(gated_clk),
    .a(err_re),
    .b(w_sum_pipe[8]),
    .low(kb_low),
    .high(kb_high)
  );

  exc_mul #(.WIDTH(17)) u_amp_mul_c (
    .clk(gated_clk),
    .a(err_im),
    .b(w_diff_pipe[8]),
    .low(kc_low),
    .high(kc_high)
  );

  // Error power of the tone
  logic signed [8:0]  err_coarse_re;
  logic signed [8:0]  err_coarse_im;
  logic signed [17:0] err_square_re;
  logic signed [17:0] err_square_im;
  logic [18:0]        err_power_9;
  logic signed [15:0] err_re_9;
  logic signed [15:0] err_im_9;
  logic signed [15:0] amp_old_re_9;
  logic signed [15:0] amp_old_im_9;

  assign err_coarse_re = err_re[15:7];
  assign err_coarse_im = err_im[15:7];
  assign err_square_re = err_coarse_re * err_coarse_re;
  assign err_square_im = err_coarse_im * err_coarse_im;

  always_ff @(posedge gated_clk) begin
    err_power_9 <= 19'(err_square_re) + 19'(err_square_im);
    err_re_9 <= err_re;
    err_im_9 <= err_im;
    amp_old_re_9 <= amp_old_re_8;
    amp_old_im_9 <= amp_old_im_8;
  end

  // Amplitude product, second stage
  logic signed [33:0] ka_full;
  logic signed [33:0] kb_full;
  logic signed [33:0] kc_full;
  logic signed [33:0] amp_prod_re_10;
  logic signed [33:0] amp_prod_im_10;

  assign ka_full = (34'(ka_high) <<< 8) + 34'(ka_low);
  assign kb_full = (34'(kb_high) <<< 8) + 34'(kb_low);
  assign kc_full = (34'(kc_high) <<< 8) + 34'(kc_low);

  always_ff @(posedge gated_clk) begin
    amp_prod_re_10 <= ka_full + kc_full;
    amp_prod_im_10 <= ka_full - kb_full;
  end

  // Weight product E * conj(A_old) on two multipliers over two cycles: first er*ar and ei*ai,
  // then ei*ar and er*ai. Weight-update operations are at least two cycles apart.
  logic               weight_first;
  logic signed [15:0] wm_a_first;
  logic signed [15:0] wm_a_second;
  logic signed [15:0] wm_b_first;
  logic signed [15:0] wm_b_second;
  logic signed [24:0] wm_a_low;
  logic signed [23:0] wm_a_high;
  logic signed [24:0] wm_b_low;
  logic signed [23:0] wm_b_high;

  assign weight_first = stage_valid[8] & stage_weight_update[8];
  assign wm_a_first = weight_first ? err_re : err_im_9;
  assign wm_a_second = weight_first ? amp_old_re_8 : amp_old_re_9;
  assign wm_b_first = weight_first ? err_im : err_re_9;
  assign wm_b_second = weight_first ? amp_old_im_8 : amp_old_im_9;

  exc_mul #(.WIDTH(16)) u_wgt_mul_a (
    .clk(gated_clk),
    .a(wm_a_first),
    .b(wm_a_second),
    .low(wm_a_low),
    .high(wm_a_high)
  );

  exc_mul #(.WIDTH(16)) u_wgt_mul_b (
    .clk(gated_clk),
    .a(wm_b_first),
    .b(wm_b_second),
    .low(wm_b_low),
    .high(wm_b_high)
  );

  logic signed [33:0] wm_a_full;
  logic signed [33:0] wm_b_full;
  logic signed [33:0] wgt_prod_re_10;
  logic signed [33:0] wgt_prod_im_11;

  assign wm_a_full = (34'(wm_a_high) <<< 8) + 34'(wm_a_low);
  assign wm_b_full = (34'(wm_b_high) <<< 8) + 34'(wm_b_low);

  always_ff @(posedge gated_clk) begin
    wgt_prod_re_10 <= wm_a_full + wm_b_full;
    wgt_prod_im_11 <= wm_a_full - wm_b_full;
  end

  // Amplitude update
  logic signed [15:0] amp_next_re;
  logic signed [15:0] amp_next_im;
  logic               amp_write;

  assign amp_next_re = scaled_step(amp_re_reg[stage_slot[10]], amp_prod_re_10, stage_mu_a[10]);
  assign amp_next_im = scaled_step(amp_im_reg[stage_slot[10]], amp_prod_im_10, stage_mu_a[10]);
  assign amp_write = stage_valid[10] & ~stage_end[10] & stage_update[10];

  for (genvar s = 0; s < SLOTS; s++) begin : g_amp
    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        amp_re_reg[s] <= '0;
        amp_im_reg[s] <= '0;
      end else if (amp_clear && amp_clear_slot == 3'(s)) begin
        amp_re_reg[s] <= '0;
        amp_im_reg[s] <= '0;
      end else if (amp_write && stage_slot[10] == 3'(s)) begin
        amp_re_reg[s] <= amp_next_re;
        amp_im_reg[s] <= amp_next_im;
      end
    end
  end

  // Error sums, read as esum >> 6 and cleared by the slot's end operation
  logic [SLOTS-1:0][23:0] err_acc;
  logic                   err_add;
  logic                   err_take;
  logic [23:0]            err_taken;

  assign err_add = stage_valid[9] & stage_sweep[9] & stage_update[9];
  assign err_take = stage_valid[2] & stage_end[2];
  assign err_taken = err_acc[stage_slot[2]];

  for (genvar s = 0; s < SLOTS; s++) begin : g_err
    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        err_acc[s] <= '0;
      end else if (err_take && stage_slot[2] == 3'(s)) begin
        err_acc[s] <= '0;
      end else if (err_add && stage_slot[9] == 3'(s)) begin
        err_acc[s] <= err_acc[s] + 24'(err_power_9);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (err_take) begin
      err_mean <= 18'(err_taken >> 6);
    end
  end

  // Weight update and write-back
  logic signed [15:0] wgt_next_re_11;
  logic signed [15:0] wgt_next_re_12;
  logic signed [15:0] wgt_next_im_12;

  always_ff @(posedge gated_clk) begin
    wgt_next_re_11 <= scaled_step(w_re_pipe[10], wgt_prod_re_10, stage_mu_w[10]);
    wgt_next_re_12 <= wgt_next_re_11;
    wgt_next_im_12 <= scaled_step(w_im_pipe[11], wgt_prod_im_11, stage_mu_w[11]);
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_write <= 1'b0;
    end else begin
      weight_write <= stage_valid[12] & stage_weight_update[12];
    end
  end

  always_ff @(posedge gated_clk) begin
    weight_write_addr <= {stage_slot[12], stage_offset[12]};
    if (stage_update[12]) begin
      weight_write_data <= {wgt_next_im_12, wgt_next_re_12};
    end else begin
      weight_write_data <= {w_im_pipe[12], w_re_pipe[12]};
    end
  end

endmodule
