// Tone detector
// Pass A reads the FFT result in bin pairs j and 512-j, splits it into the bins of the real frame
// and folds each bin's power into its history word, four cycles a pair, with one multiplier for
// the split and one squarer for the powers, each busy in every cycle. Pass B reads the new
// averages in ascending order through a 26-word line, judges each bin against its local floor,
// writes the persistence count back and ranks the new candidates. The slot table is committed a
// fixed time after fft_done. History reads from the register file wait for a cycle outside the
// clear and both passes, so they return the words that the last completed frame left.
module tone_det #(
  parameter int SLOTS = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // The engine raises no fft_done while DET_EN is 0, so the detector has no use for it
  input  logic                  cfg_det_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]            cfg_avg_shift,
  input  logic [7:0]            cfg_thresh,
  input  logic [3:0]            cfg_persist,
  input  logic [3:0]            cfg_release,
  input  logic [7:0]            cfg_min_power,
  input  logic                  fft_done,
  output logic                  det_rd_en,
  output logic [8:0]            det_rd_bin,
  input  logic                  det_rd_valid,
  input  logic [15:0]           det_rd_re,
  input  logic [15:0]           det_rd_im,
  output logic                  det_release,
  output logic [SLOTS-1:0]      slot_active,
  output logic [SLOTS-1:0][8:0] slot_bin,
  output logic [SLOTS-1:0]      slot_gen,
  output logic                  ev_slots,
  input  logic                  hist_req,
  input  logic [8:0]            hist_addr,
  output logic                  hist_ack,
  output logic [31:0]           hist_rdata
);

  // Schedule, in cycles of each pass
  localparam logic [10:0] CLEAR_LAST  = 11'd512;
  localparam logic [10:0] PASS_A_LAST = 11'd1043;
  localparam logic [10:0] RELEASE_AT  = 11'd1029;
  localparam logic [10:0] PASS_B_LAST = 11'd1054;

  // The new table appears 2,330 cycles after fft_done. With the engine's frame time of about
  // 2,670 cycles that is 5,000 cycles after frm_done, the middle of the commit window.
  localparam int          COMMIT_DELAY = 2330;
  localparam logic [11:0] COMMIT_WAIT  = 12'(COMMIT_DELAY - 3);

  typedef enum logic [2:0] {
    CLEARING = 3'd0,
    IDLE     = 3'd1,
    PASS_A   = 3'd2,
    PASS_B   = 3'd3,
    HOLDING  = 3'd4,
    COMMIT   = 3'd5
  } state_t;

  state_t      state;
  logic [10:0] pass_cycle;
  logic [11:0] frame_cycle;
  logic        pending;
  logic        start;
  logic        in_pass;
  logic        pass_last;
  logic        in_a;
  logic        in_b;

  assign start     = (state == IDLE) & (fft_done | pending);
  assign in_a      = (state == PASS_A);
  assign in_b      = (state == PASS_B);
  assign in_pass   = (state == CLEARING) | in_a | in_b;
  assign pass_last = ((state == CLEARING) & (pass_cycle == CLEAR_LAST))
                   | (in_a & (pass_cycle == PASS_A_LAST))
                   | (in_b & (pass_cycle == PASS_B_LAST));

  // Sequencer
  // A frame that finishes while the detector is still busy is held in pending and started
  // later, so the engine always gets its release. The engine's pacing never lets this happen.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= CLEARING;
      pass_cycle  <= '0;
      frame_cycle <= '0;
      pending     <= 1'b0;
    end else begin
      case (state)
        CLEARING: if (pass_last) state <= IDLE;
        IDLE:     if (start) state <= PASS_A;
        PASS_A:   if (pass_last) state <= PASS_B;
        PASS_B:   if (pass_last) state <= HOLDING;
        HOLDING:  if (frame_cycle == COMMIT_WAIT) state <= COMMIT;
        default:  state <= IDLE;
      endcase

      if (in_pass & ~pass_last) begin
        pass_cycle <= pass_cycle + 11'd1;
      end else begin
        pass_cycle <= '0;
      end

      if (start) begin
        frame_cycle <= '0;
      end else if ((state != IDLE) & (state != CLEARING)) begin
        frame_cycle <= frame_cycle + 12'd1;
      end

      if (fft_done & (state != IDLE)) begin
        pending <= 1'b1;
      end else if (state == IDLE) begin
        pending <= 1'b0;
      end
    end
  end

  // Detector fields of the frame, taken at fft_done
  logic [2:0] avg_shift;
  logic [7:0] thresh;
  logic [3:0] persist;
  logic [3:0] release_frames;
  logic [7:0] min_power;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      avg_shift      <= 3'd1;
      thresh         <= '0;
      persist        <= 4'd1;
      release_frames <= 4'd1;
      min_power      <= '0;
    end else if (start) begin
      avg_shift      <= (cfg_avg_shift == 3'd0) ? 3'd1 : cfg_avg_shift;
      thresh         <= cfg_thresh;
      persist        <= (cfg_persist == 4'd0) ? 4'd1 : cfg_persist;
      release_frames <= (cfg_release == 4'd0) ? 4'd1 : cfg_release;
      min_power      <= cfg_min_power;
    end
  end

  // Events
  logic changed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_release <= 1'b0;
      ev_slots    <= 1'b0;
    end else begin
      det_release <= in_a & (pass_cycle == RELEASE_AT);
      ev_slots    <= (state == COMMIT) & changed;
    end
  end

  // History reads
  // A read goes to the macro only from IDLE without a frame starting, HOLDING or COMMIT, so it
  // never meets a pass access and never moves the schedule. hist_addr is not captured, because
  // the register file holds it from the request until the next one.
  logic       read_pending;
  logic       read_ok;
  logic       read_go;
  logic [3:1] read_stage;

  assign read_ok = ((state == IDLE) & ~start) | (state == HOLDING) | (state == COMMIT);
  assign read_go = (hist_req | read_pending) & read_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_stage   <= '0;
    end else begin
      read_pending <= (hist_req | read_pending) & ~read_go;
      read_stage   <= {read_stage[2:1], read_go};
    end
  end

  assign hist_ack = read_stage[3];

  // Coarse clock gate
  // A read needs three edges: the command register, the macro and the wrapper's data flop.
  logic gclk;

  rfi_clock_gate u_gate (
    .clk(clk),
    .enable(in_pass | (state == COMMIT) | read_go | read_stage[1] | read_stage[2]),
    .scan_en(scan_en),
    .gclk(gclk)
  );

  // Pass A slot and phase
  // Slot j reads Z[j] and Z[-j] in phases 0 and 1 of cycle group j. Its split runs on the
  // multiplier in groups j+1 and j+2 and its powers on the squarer in groups j+3 and j+4, and
  // its history words are read and written in groups j+3 and j+4. Slots 0 and 256 are their
  // own mirror.
  logic [8:0] group;
  logic [1:0] phase;
  logic [8:0] near_slot;
  logic [8:0] far_slot;
  logic       near_slot_valid;
  logic       far_slot_valid;
  logic       far_self;

  assign group           = pass_cycle[10:2];
  assign phase           = pass_cycle[1:0];
  assign near_slot       = group - 9'd3;
  assign far_slot        = group - 9'd4;
  assign near_slot_valid = (group >= 9'd3) & (group <= 9'd259);
  assign far_slot_valid  = (group >= 9'd4) & (group <= 9'd260);
  assign far_self        = (far_slot == 9'd0) | (far_slot == 9'd256);

  // FFT result reads
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      det_rd_en  <= 1'b0;
      det_rd_bin <= '0;
    end else begin
      det_rd_en  <= in_a & ~phase[1] & (group <= 9'd256);
      det_rd_bin <= phase[0] ? 9'd0 - group : group;
    end
  end

  // Sum and difference of the pair, formed as Z[-j] arrives
  logic signed [15:0] zk_re;
  logic signed [15:0] zk_im;
  logic signed [15:0] zm_re;
  logic signed [15:0] zm_im;
  logic signed [16:0] d_re;
  logic signed [16:0] d_im;
  logic signed [16:0] s_re;
  logic signed [16:0] s_im;
  logic signed [16:0] s_re_held;
  logic signed [16:0] s_im_held;

  assign zm_re = det_rd_re;
  assign zm_im = det_rd_im;

  always_ff @(posedge gclk) begin
    if (det_rd_valid & (phase == 2'd0)) begin
      zk_re <= det_rd_re;
      zk_im <= det_rd_im;
    end
    if (det_rd_valid & (phase == 2'd1)) begin
      d_re      <= 17'(zk_re) - 17'(zm_re);
      d_im      <= 17'(zk_im) + 17'(zm_im);
      s_re      <= 17'(zk_re) + 17'(zm_re);
      s_im      <= 17'(zk_im) - 17'(zm_im);
    end
    if (in_a & (phase == 2'd1)) begin
      s_re_held <= s_re;
      s_im_held <= s_im;
    end
  end

  // Split constants
  // c[j] is the table's entry 256-j, and bin 512-j uses c = -c[j], s = s[j], which the split
  // below folds into a conjugate. The index is registered a cycle ahead of its use.
  logic [8:0]  rom_index;
  logic [14:0] rom_value;

  always_ff @(posedge gclk) begin
    if (in_a) begin
      case (phase)
        2'd2:    rom_index <= group - 9'd1;
        2'd0:    rom_index <= group - 9'd2;
        default: rom_index <= 9'd257 - group;
      endcase
    end
  end

  det_twiddle_rom u_rom (
    .index(rom_index),
    .sin_mag(rom_value)
  );

  // Multiplier operands
  // Pass A, phases 2, 3, 0, 1: c D.r, then s D.i added, then c D.i, then -s D.r added, giving
  // T.r and T.i. Pass B: THRESH times the floor sum's upper bits, then its lower 15 bits with
  // the first product weighted by 2^15.
  logic [28:0]        floor_sum;
  logic signed [16:0] mac_a_next;
  logic signed [15:0] mac_b_next;
  logic signed [16:0] mac_a;
  logic signed [15:0] mac_b;
  logic               mac_accumulate;
  logic               mac_shift;
  logic               mac_bias;

  always_comb begin
    if (in_b) begin
      mac_a_next = pass_cycle[0] ? 17'(floor_sum[28:15]) : 17'(floor_sum[14:0]);
      mac_b_next = 16'(thresh);
    end else begin
      case (phase)
        2'd2:    mac_a_next = d_re;
        2'd1:    mac_a_next = -d_re;
        default: mac_a_next = d_im;
      endcase
      mac_b_next = 16'(rom_value);
    end
  end

  always_ff @(posedge gclk) begin
    if (in_a | in_b) begin
      mac_a          <= mac_a_next;
      mac_b          <= mac_b_next;
      mac_accumulate <= in_b ? ~pass_cycle[0] : phase[0];
      mac_shift      <= in_b;
      mac_bias       <= in_a;
    end
  end

  logic signed [37:0] mac_result;

  det_mac u_mac (
    .clk(gclk),
    .a(mac_a),
    .b(mac_b),
    .accumulate(mac_accumulate),
    .shift(mac_shift),
    .bias(mac_bias),
    .result(mac_result)
  );

  // Split
  // The result already holds T + 2^14, so rnd(T, 15) is its quotient q. For the mirror bin
  // rnd(-T.i, 15) = 1 - q - (remainder != 0), which gives the constant 1 or 2 below.
  logic signed [18:0] tq_re;
  logic signed [18:0] tq_im;
  logic               tq_im_inexact;

  assign tq_im         = mac_result[33:15];
  assign tq_im_inexact = |mac_result[14:0];

  always_ff @(posedge gclk) begin
    if (in_a & (phase == 2'd2)) begin
      tq_re <= mac_result[33:15];
    end
  end

  function automatic logic signed [15:0] sat16(input logic signed [19:0] value);
    if (value[19:15] == {5{value[19]}}) begin
      return value[15:0];
    end else begin
      return value[19] ? 16'sh8000 : 16'sh7fff;
    end
  endfunction

  logic signed [19:0] x_re_half;
  logic signed [19:0] x_im_half;
  logic signed [19:0] xm_re_half;
  logic signed [19:0] xm_im_half;

  assign x_re_half  = 20'((21'(s_re_held) + 21'(tq_im) + 21'sd1) >>> 1);
  assign x_im_half  = 20'((21'(s_im_held) - 21'(tq_re) + 21'sd1) >>> 1);
  assign xm_re_half = 20'((21'(s_re_held) - 21'(tq_im) + (tq_im_inexact ? 21'sd1 : 21'sd2)) >>> 1);
  assign xm_im_half = 20'((21'sd1 - 21'(s_im_held) - 21'(tq_re)) >>> 1);

  logic signed [15:0] x_re;
  logic signed [15:0] x_im;
  logic signed [15:0] xm_re;
  logic signed [15:0] xm_im;

  always_ff @(posedge gclk) begin
    if (in_a & (phase == 2'd0)) begin
      x_re  <= sat16(x_re_half);
      x_im  <= sat16(x_im_half);
      xm_re <= sat16(xm_re_half);
      xm_im <= sat16(xm_im_half);
    end
  end

  // Powers
  // Phases 1, 2, 3, 0 square X.r, X.i, then the mirror's, adding each pair.
  logic signed [15:0] square_pick;
  logic [15:0]        square_magnitude;
  logic               square_accumulate;
  logic [24:0]        power;

  always_comb begin
    case (phase)
      2'd1:    square_pick = x_re;
      2'd2:    square_pick = x_im;
      2'd3:    square_pick = xm_re;
      default: square_pick = xm_im;
    endcase
  end

  always_ff @(posedge gclk) begin
    if (in_a) begin
      square_magnitude  <= square_pick[15] ? 16'(-square_pick) : square_pick;
      square_accumulate <= ~phase[0];
    end
  end

  det_square u_square (
    .clk(gclk),
    .magnitude(square_magnitude),
    .accumulate(square_accumulate),
    .result_high(power)
  );

  // History memory
  logic        mem_en;
  logic        mem_we;
  logic [8:0]  mem_addr;
  logic [31:0] mem_wdata;
  logic [31:0] mem_rdata;

  rfi_sram_sp #(
    .WORDS(512),
    .BITS(32)
  ) u_hist_mem (
    .clk(gclk),
    .en(mem_en),
    .we(mem_we),
    .addr(mem_addr),
    .wdata(mem_wdata),
    .rdata(mem_rdata)
  );

  assign hist_rdata = mem_rdata;

  // Average update, in the cycle in which both the power and the history word arrive
  // a + ((p - a) >>> s) is formed as (p + a 2^s - a) >> s, which is never negative.
  logic [23:0] power24;
  logic [23:0] avg_old;
  logic [31:0] avg_scaled;
  logic [23:0] avg_next;

  assign power24    = power[24] ? 24'hffffff : power[23:0];
  assign avg_old    = mem_rdata[23:0];
  assign avg_scaled = 32'(power24) + (32'(avg_old) << avg_shift) - 32'(avg_old);
  assign avg_next   = 24'(avg_scaled >> avg_shift);

  // Pass B line
  // After the shift of step n, level[i] holds a[n-i] and count[i] holds c[n-i]. Bin k = n-13 is
  // judged in the step after, when it sits at index 14.
  logic [25:0][23:0] line_level;
  logic [14:0][7:0]  line_count;
  logic [9:0]        step;

  assign step = pass_cycle[10:1];

  always_ff @(posedge gclk) begin
    if (in_b & pass_cycle[0]) begin
      line_level <= {line_level[24:0], mem_rdata[23:0]};
      line_count <= {line_count[13:0], mem_rdata[31:24]};
    end
  end

  // Local floor
  // Both side sums slide by one bin a step, and words before bin 0 count as zero. While the
  // multiplier takes the floor of bin k (pass cycles 2k+29 and 2k+30), only the upper side
  // exists below bin 12 and only the lower side above bin 499.
  logic [23:0] high_enter;
  logic [23:0] high_leave;
  logic [23:0] low_enter;
  logic [23:0] low_leave;
  logic [27:0] floor_high;
  logic [27:0] floor_low;
  logic [27:0] floor_side;

  assign high_enter = line_level[0];
  assign high_leave = (step >= 10'd11) ? line_level[9] : 24'd0;
  assign low_enter  = (step >= 10'd18) ? line_level[16] : 24'd0;
  assign low_leave  = (step >= 10'd27) ? line_level[25] : 24'd0;

  always_ff @(posedge gclk) begin
    if (in_b & ~pass_cycle[0]) begin
      if (step < 10'd2) begin
        floor_high <= '0;
        floor_low  <= '0;
      end else begin
        floor_high <= floor_high + 28'(high_enter) - 28'(high_leave);
        floor_low  <= floor_low + 28'(low_enter) - 28'(low_leave);
      end
    end
  end

  always_comb begin
    if (pass_cycle < 11'd53) begin
      floor_side = floor_high;
    end else if (pass_cycle > 11'd1028) begin
      floor_side = floor_low;
    end else begin
      floor_side = (floor_low < floor_high) ? floor_low : floor_high;
    end
  end

  assign floor_sum = {floor_side, 1'b0};

  // Peak, level and persistence of bin k, written back in the same cycle
  logic [23:0] here;
  logic        judge;
  logic        peak;
  logic        level;
  logic        cond;
  logic [7:0]  count_up;
  logic [7:0]  count_new;
  logic [8:0]  bin_k;

  assign here      = line_level[14];
  assign judge     = (step >= 10'd17) & (step <= 10'd526);
  assign peak      = (here > line_level[15]) & (here >= line_level[13]);
  assign level     = ((38'({here, 8'd0}) + 38'({here, 5'd0})) > mac_result) & (here > {12'd0, min_power, 4'd0});
  assign cond      = judge & peak & level;
  assign count_up  = (&line_count[14]) ? 8'hff : line_count[14] + 8'd1;
  assign count_new = cond ? count_up : 8'd0;
  assign bin_k     = 9'(step - 10'd16);

  // Candidate, ranked in the following cycle
  logic       cand;
  logic [8:0] cand_bin;
  logic       rank_step;
  logic       probe_near;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      cand <= 1'b0;
    end else if (in_b & pass_cycle[0]) begin
      cand <= cond & (count_up >= {4'd0, persist});
    end
  end

  always_ff @(posedge gclk) begin
    if (in_b & pass_cycle[0]) begin
      cand_bin <= bin_k;
    end
  end

  assign rank_step = in_b & ~pass_cycle[0] & cand;

  // Memory commands
  logic        mem_en_next;
  logic        mem_we_next;
  logic [8:0]  mem_addr_next;
  logic [31:0] mem_wdata_next;

  always_comb begin
    mem_en_next    = 1'b0;
    mem_we_next    = 1'b0;
    mem_addr_next  = mem_addr;
    mem_wdata_next = 32'd0;
    case (state)
      CLEARING: begin
        if (pass_cycle < CLEAR_LAST) begin
          mem_en_next   = 1'b1;
          mem_we_next   = 1'b1;
          mem_addr_next = pass_cycle[8:0];
        end
      end
      PASS_A: begin
        case (phase)
          2'd2: begin
            mem_en_next   = near_slot_valid;
            mem_addr_next = near_slot;
          end
          2'd0: begin
            mem_en_next   = far_slot_valid;
            mem_addr_next = 9'd0 - far_slot;
          end
          2'd1: begin
            mem_en_next    = far_slot_valid;
            mem_we_next    = 1'b1;
            mem_addr_next  = far_slot;
            mem_wdata_next = {mem_rdata[31:24], avg_next};
          end
          default: begin
            mem_en_next    = far_slot_valid & ~far_self;
            mem_we_next    = 1'b1;
            mem_addr_next  = 9'd0 - far_slot;
            mem_wdata_next = {mem_rdata[31:24], avg_next};
          end
        endcase
      end
      PASS_B: begin
        if (~pass_cycle[0]) begin
          mem_en_next   = (step <= 10'd511);
          mem_addr_next = step[8:0];
        end else begin
          mem_en_next    = judge;
          mem_we_next    = 1'b1;
          mem_addr_next  = bin_k;
          mem_wdata_next = {count_new, here};
        end
      end
      default: begin
        if (read_go) begin
          mem_en_next   = 1'b1;
          mem_addr_next = hist_addr;
        end
      end
    endcase
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      mem_en   <= 1'b0;
      mem_we   <= 1'b0;
      mem_addr <= '0;
    end else begin
      mem_en   <= mem_en_next;
      mem_we   <= mem_we_next;
      mem_addr <= mem_addr_next;
    end
  end

  always_ff @(posedge gclk) begin
    if (mem_en_next & mem_we_next) begin
      mem_wdata <= mem_wdata_next;
    end
  end

  // Rank list and slot table
  logic [SLOTS-1:0]      rank_valid;
  logic [SLOTS-1:0][8:0] rank_bins;

  det_rank #(.SLOTS(SLOTS)) u_rank (
    .clk(gclk),
    .rst_n(rst_n),
    .clear(in_b & (pass_cycle == 11'd0)),
    .insert(rank_step & ~probe_near),
    .cand_level(line_level[15]),
    .cand_bin(cand_bin),
    .entry_valid(rank_valid),
    .entry_bin(rank_bins)
  );

  det_slots #(.SLOTS(SLOTS)) u_slots (
    .clk(gclk),
    .rst_n(rst_n),
    .clear_hits(in_b & (pass_cycle == 11'd0)),
    .probe_bin(cand_bin),
    .mark(rank_step),
    .probe_near(probe_near),
    .commit(state == COMMIT),
    .release_frames(release_frames),
    .rank_valid(rank_valid),
    .rank_bins(rank_bins),
    .changed(changed),
    .slot_active(slot_active),
    .slot_bin(slot_bin),
    .slot_gen(slot_gen)
  );

endmodule
