`timescale 1ns/1ps
// Self-checking top-level testbench of the RFI excision stage
module rfi_tb;

  // Register map
  localparam logic [11:0] REG_CTRL       = 12'h000;
  localparam logic [11:0] REG_DET_CFG    = 12'h004;
  localparam logic [11:0] REG_LOOP_CFG   = 12'h008;
  localparam logic [11:0] REG_ERASE_CFG  = 12'h00C;
  localparam logic [11:0] REG_QUIET0     = 12'h010;
  localparam logic [11:0] REG_STATUS     = 12'h020;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h024;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h028;
  localparam logic [11:0] REG_FFT_STAT   = 12'h02C;
  localparam logic [11:0] REG_SLOT0      = 12'h040;
  localparam logic [11:0] REG_TBL_ADDR   = 12'h080;
  localparam logic [11:0] REG_TBL_DATA   = 12'h084;
  localparam logic [11:0] REG_TBL_CMD    = 12'h088;

  localparam logic [31:0] DET_CFG_RESET   = 32'h0443A003;
  localparam logic [31:0] LOOP_CFG_RESET  = 32'h00000800;
  localparam logic [31:0] ERASE_CFG_RESET = 32'h00040010;

  localparam int IRQ_OVERRUN    = 0;
  localparam int IRQ_SLOTS      = 1;
  localparam int IRQ_CORE_RESET = 2;
  localparam int IRQ_SEQ_ERR    = 3;
  localparam int IRQ_TBL_DONE   = 4;

  localparam logic [31:0] STATUS_CORE_READY = 32'h1;
  localparam logic [31:0] STATUS_CFG_BUSY   = 32'h2;

  // Limits of the specification
  localparam int     FFT_FRAME_LIMIT  = 3000;
  localparam int     FFT_FRAME_CYCLES = 2616;
  localparam int     LATENCY_LIMIT    = 2600;
  localparam longint RESET_PS         = 100000;
  localparam int     APPLY_CLK_CYCLES = 40;
  localparam int     APPLY_PCLK       = 4;
  localparam int     STATUS_CLK       = 64;
  localparam int     STATUS_PCLK      = 8;
  localparam int     COMMIT_MIN       = 4500;
  localparam int     COMMIT_MAX       = 5100;
  localparam int     TABLE_FIRST_CLK  = 4;
  localparam int     TABLE_LAST_CLK   = 6;

  // Storage
  localparam int SYMBOL_BINS = 2048;
  localparam int BIN_MAX     = 1 << 19;
  localparam int SAMPLE_MAX  = 1 << 20;
  localparam int SYM_MAX     = 256;
  localparam int CFG_MAX     = 4096;
  localparam int FRAME_MAX   = 256;
  localparam int HIST_WORDS  = 512;

  localparam longint PCLK_PERIOD_PS = 20000;
  localparam longint PCLK_RISE_PS   = 3101;
  localparam int     ERROR_LIMIT    = 64;
  localparam int     MISMATCH_PRINT = 8;

  // Output checking modes
  localparam int CHK_NONE   = 0;
  localparam int CHK_CASE   = 1;
  localparam int CHK_PASS   = 2;
  localparam int CHK_WINDOW = 3;

  // APB master states
  localparam int M_IDLE       = 0;
  localparam int M_SETUP      = 1;
  localparam int M_SETUP_SEEN = 2;
  localparam int M_ACCESS     = 3;
  localparam int M_DONE       = 4;

  // Ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        pclk = 1'b0;
  logic        presetn = 1'b1;
  logic        smp_valid = 1'b0;
  logic [15:0] smp_data = '0;
  logic        bin_in_valid = 1'b0;
  logic [11:0] bin_in_index = '0;
  logic [15:0] bin_in_re = '0;
  logic [15:0] bin_in_im = '0;
  logic        bin_in_ready;
  logic        bin_out_valid;
  logic [11:0] bin_out_index;
  logic [15:0] bin_out_re;
  logic [15:0] bin_out_im;
  logic        bin_out_erasure;
  logic        bin_out_ready = 1'b1;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  rfi_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .bin_in_valid(bin_in_valid),
    .bin_in_index(bin_in_index),
    .bin_in_re(bin_in_re),
    .bin_in_im(bin_in_im),
    .bin_in_ready(bin_in_ready),
    .bin_out_valid(bin_out_valid),
    .bin_out_index(bin_out_index),
    .bin_out_re(bin_out_re),
    .bin_out_im(bin_out_im),
    .bin_out_erasure(bin_out_erasure),
    .bin_out_ready(bin_out_ready),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  longint clk_period_ps = 8695;
  longint clk_high_ps = 4347;
  longint clk_low_ps = 4348;
  bit     clocks_set = 1'b0;

  // clk rises at clk_low_ps + k * period. pclk runs at 20 ns with its own phase, so that the two
  // clocks drift against each other as they would on the chip.
  initial begin
    real period_ns;
    period_ns = 8.695;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_period_ps = longint'(period_ns * 1000.0);
    clk_high_ps = clk_period_ps / 2;
    clk_low_ps = clk_period_ps - clk_high_ps;
    clocks_set = 1'b1;
    forever begin
      #(real'(clk_low_ps) / 1000.0);
      clk = 1'b1;
      #(real'(clk_high_ps) / 1000.0);
      clk = 1'b0;
    end
  end

  initial begin
    #(real'(PCLK_RISE_PS) / 1000.0);
    forever begin
      pclk = 1'b1;
      #10.0;
      pclk = 1'b0;
      #10.0;
    end
  end

  // Verdict
  int    errors = 0;
  int    mismatches = 0;
  string phase = "start";

  function automatic void fail(input string text);
    errors++;
    if (errors <= 40) begin
      $display("ERROR %0.3f ns [%s]: %s", $realtime, phase, text);
    end
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

  // Watchdog
  real watchdog_until = 2.0e6;

  task automatic watchdog(input string name, input longint cycles);
    phase = name;
    watchdog_until = $realtime + real'(cycles) * real'(clk_period_ps) / 1000.0;
  endtask

  initial begin
    forever begin
      #1000.0;
      if ($realtime > watchdog_until) begin
        $display("ERROR %0.3f ns [%s]: watchdog, the step did not finish in time", $realtime, phase);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // Time conversion, in ps. The time goes through a real variable because Verilator evaluates
  // $realtime * 1000.0 in whole ns.
  function automatic longint now_ps();
    real now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  function automatic longint clk_phase(input longint t);
    longint d;
    d = (t - clk_low_ps) % clk_period_ps;
    return d < 0 ? d + clk_period_ps : d;
  endfunction

  function automatic longint pclk_phase(input longint t);
    longint d;
    d = (t - PCLK_RISE_PS) % PCLK_PERIOD_PS;
    return d < 0 ? d + PCLK_PERIOD_PS : d;
  endfunction

  // A reset is released in clk's high phase and clear of every pclk edge. The first edge after it is
  // then never in doubt, and the bench's drives on the next falling clk edge already see it.
  function automatic bit release_is_clear(input longint t);
    longint c;
    longint p;
    c = clk_phase(t);
    p = pclk_phase(t);
    if (c < 300 || c > clk_high_ps - 300) return 1'b0;
    if (p < 300 || p > PCLK_PERIOD_PS - 300) return 1'b0;
    if (p > PCLK_PERIOD_PS / 2 - 300 && p < PCLK_PERIOD_PS / 2 + 300) return 1'b0;
    return 1'b1;
  endfunction

  // Moves a reset start by a few ns until its release is clear, never before earliest
  function automatic longint clear_start(input longint start, input longint length, input longint earliest);
    longint shift;
    for (int step = 0; step < 400; step++) begin
      shift = (step % 2 == 0 ? 1 : -1) * longint'((step + 1) / 2) * 53;
      if (start + shift >= earliest && release_is_clear(start + shift + length)) return start + shift;
    end
    return start < earliest ? earliest : start;
  endfunction

  // Cycle count
  longint cyc = 0;
  longint cyc0 = 0;
  longint core_release_edge = -10;
  bit     bin_monitor_on = 1'b0;
  bit     apb_monitor_on = 1'b0;

  function automatic longint case_cycle();
    return cyc - cyc0;
  endfunction

  // Case files
  logic [32:0] params_mem    [0:8];
  logic [44:0] cfg_mem       [0:CFG_MAX-1];
  logic [16:0] sample_mem    [0:SAMPLE_MAX-1];
  logic [32:0] sym_mem       [0:SYM_MAX-1];
  logic [44:0] bin_mem       [0:BIN_MAX-1];
  logic [48:0] expect_mem    [0:BIN_MAX-1];
  logic [48:0] reference_mem [0:BIN_MAX-1];
  logic [104:0] slots_mem   [0:FRAME_MAX-1];
  logic [32:0]  hist_mem    [0:HIST_WORDS-1];
  logic [32:0]  bound_mem   [0:SYM_MAX-1];
  logic [64:0]  status_mem  [0:7];

  string       case_root = "tests/cases/";
  string       case_name = "";
  int          case_samples = 0;
  int          case_symbols = 0;
  int          case_gap = 1;
  int          case_writes = 0;
  longint      case_first_sample = 0;
  logic [15:0] case_backpressure = '0;
  int          case_expected = 0;
  int          case_frames = 0;
  int          case_slots = 0;
  bit          case_loaded = 1'b0;

  task automatic load_case(input string name);
    string dir;
    int    count;
    int    errors_before;
    dir = {case_root, name, "/"};
    errors_before = errors;
    case_name = name;
    case_loaded = 1'b0;
    for (int i = 0; i < 9; i++) params_mem[i] = {1'b1, 32'h0};
    for (int i = 0; i < CFG_MAX; i++) cfg_mem[i] = {1'b1, 44'h0};
    for (int i = 0; i < SAMPLE_MAX; i++) sample_mem[i] = {1'b1, 16'h0};
    for (int i = 0; i < SYM_MAX; i++) sym_mem[i] = {1'b1, 32'h0};
    for (int i = 0; i < BIN_MAX; i++) bin_mem[i] = {1'b1, 44'h0};
    for (int i = 0; i < BIN_MAX; i++) expect_mem[i] = {1'b1, 48'h0};
    for (int i = 0; i < FRAME_MAX; i++) slots_mem[i] = {1'b1, 104'h0};
    for (int i = 0; i < HIST_WORDS; i++) hist_mem[i] = {1'b1, 32'h0};
    for (int i = 0; i < SYM_MAX; i++) bound_mem[i] = {1'b1, 32'h0};
    for (int i = 0; i < 8; i++) status_mem[i] = {1'b1, 64'h0};
    $readmemh({dir, "params.hex"}, params_mem);
    $readmemh({dir, "cfg.hex"}, cfg_mem);
    $readmemh({dir, "samples.hex"}, sample_mem);
    $readmemh({dir, "sym.hex"}, sym_mem);
    $readmemh({dir, "bins.hex"}, bin_mem);
    $readmemh({dir, "expect.hex"}, expect_mem);
    $readmemh({dir, "slots.hex"}, slots_mem);
    $readmemh({dir, "hist.hex"}, hist_mem);
    $readmemh({dir, "latency.hex"}, bound_mem);
    $readmemh({dir, "status.hex"}, status_mem);

    for (int i = 0; i < 8; i++) begin
      if (params_mem[i][32]) begin
        fail($sformatf("case %s: params.hex has fewer than 8 lines", name));
        return;
      end
    end
    case_samples = int'(params_mem[0][31:0]);
    case_symbols = int'(params_mem[1][31:0]);
    case_gap = int'(params_mem[2][31:0]);
    case_writes = int'(params_mem[3][31:0]);
    case_first_sample = longint'(params_mem[4][31:0]);
    case_backpressure = params_mem[5][15:0];
    case_expected = int'(params_mem[6][31:0]);
    case_frames = int'(params_mem[7][31:0]);
    if (case_samples > SAMPLE_MAX || case_symbols > SYM_MAX || case_symbols * SYMBOL_BINS > BIN_MAX ||
        case_writes > CFG_MAX || case_expected > BIN_MAX || case_gap < 1 || case_frames > FRAME_MAX) begin
      fail($sformatf("case %s: sizes beyond the bench's storage or a bin gap below 1", name));
      return;
    end

    count = 0;
    while (count < CFG_MAX && !cfg_mem[count][44]) count++;
    if (count != case_writes) fail($sformatf("case %s: cfg.hex has %0d writes, params say %0d", name, count, case_writes));
    count = 0;
    while (count < SAMPLE_MAX && !sample_mem[count][16]) count++;
    if (count != case_samples) fail($sformatf("case %s: samples.hex has %0d samples, params say %0d", name, count, case_samples));
    count = 0;
    while (count < SYM_MAX && !sym_mem[count][32]) count++;
    if (count != case_symbols) fail($sformatf("case %s: sym.hex has %0d symbols, params say %0d", name, count, case_symbols));
    count = 0;
    while (count < BIN_MAX && !bin_mem[count][44]) count++;
    if (count != case_symbols * SYMBOL_BINS) begin
      fail($sformatf("case %s: bins.hex has %0d bins, not %0d symbols of 2048", name, count, case_symbols));
    end
    count = 0;
    while (count < BIN_MAX && !expect_mem[count][48]) count++;
    if (count != case_expected) fail($sformatf("case %s: expect.hex has %0d bins, params say %0d", name, count, case_expected));
    count = 0;
    while (count < FRAME_MAX && !slots_mem[count][104]) count++;
    if (count != case_frames) fail($sformatf("case %s: slots.hex has %0d frames, params say %0d", name, count, case_frames));
    count = 0;
    while (count < HIST_WORDS && !hist_mem[count][32]) count++;
    if (count != HIST_WORDS) fail($sformatf("case %s: hist.hex has %0d words, not 512", name, count));
    count = 0;
    while (count < SYM_MAX && !bound_mem[count][32]) count++;
    if (count != case_symbols) fail($sformatf("case %s: latency.hex has %0d symbols, params say %0d", name, count, case_symbols));
    case_slots = 0;
    while (case_slots < 8 && !status_mem[case_slots][64]) case_slots++;
    if (case_slots == 0) fail($sformatf("case %s: status.hex has no slots", name));
    if (errors == errors_before) case_loaded = 1'b1;
    $display({"case %s: %0d samples from cycle %0d, %0d symbols, bin gap %0d, %0d writes, back-pressure seed %04h, ",
              "%0d output bins, %0d frames"},
             name, case_samples, case_first_sample, case_symbols, case_gap, case_writes, case_backpressure, case_expected,
             case_frames);
  endtask

  function automatic longint sample_cycle(input longint first, input int i);
    return first + 13 * longint'(i >> 1) + ((i & 1) != 0 ? 7 : 0);
  endfunction

  // Sample source, from a case or a tone
  bit     smp_on = 1'b0;
  bit     smp_tone = 1'b0;
  int     smp_next = 0;
  int     smp_count = 0;
  longint smp_base = 0;
  int     tone_bin = 100;
  real    tone_level = 8192.0;

  function automatic logic [15:0] sample_value(input int i);
    if (smp_tone) begin
      return 16'(int'(tone_level * $cos(2.0 * 3.14159265358979 * real'(tone_bin) * real'(i % 1024) / 1024.0)));
    end
    return sample_mem[i][15:0];
  endfunction

  // Bin source
  bit     src_on = 1'b0;
  bit     src_drain = 1'b0;
  int     src_ptr = 0;
  int     src_base = 0;
  int     src_end = 0;
  int     src_gap = 1;
  longint src_next = 0;
  longint src_sym_cycle [0:SYM_MAX-1];
  longint src_last_accept [0:SYM_MAX-1];
  int     src_started = 0;
  longint src_stalls = 0;

  task automatic source_plan(input int base, input int symbols, input int gap);
    src_base = base;
    src_ptr = base;
    src_end = base + symbols * SYMBOL_BINS;
    src_gap = gap;
    src_next = src_sym_cycle[0];
    src_started = 0;
    src_drain = 1'b0;
    for (int s = 0; s < SYM_MAX; s++) src_last_accept[s] = -1;
    src_on = symbols > 0;
  endtask

  // Finish the current symbol with no gap and stop at its end, as a source that knows nothing of a reset
  task automatic source_drain();
    if (!src_on || (src_ptr - src_base) % SYMBOL_BINS == 0) begin
      src_on = 1'b0;
    end else begin
      src_drain = 1'b1;
    end
  endtask

  // Output sink
  bit          sink_backpressure = 1'b0;
  longint      sink_pause_until = -1;
  logic [15:0] sink_lfsr = 16'h0001;

  // Output checker
  int     chk_mode = CHK_NONE;
  int     chk_ptr = 0;
  int     chk_base = 0;
  int     chk_end = 0;
  bit     chk_latency = 1'b0;
  longint latency_max = -1;
  longint latency_run_max = -1;
  int     fft_frame_max = -1;
  string  latency_list = "";
  int     bounded_symbols = 0;
  int     win_count = 0;
  int     win_first = -1;
  int     win_last = -1;
  int     win_reference = -1;
  int     win_low = 0;
  int     win_high = 0;
  bit     win_expect [0:SYM_MAX-1];

  task automatic checker_plan(input int mode, input int base, input int count, input bit latency);
    chk_mode = mode;
    chk_base = base;
    chk_ptr = base;
    chk_end = base + count;
    chk_latency = latency;
    win_count = 0;
    win_first = -1;
    win_last = -1;
  endtask

  function automatic string bin_text(input logic erasure, input logic [11:0] index, input logic [15:0] re, input logic [15:0] im);
    return $sformatf("erasure %0d index %0d re %0d im %0d", erasure, index, $signed(re), $signed(im));
  endfunction

  function automatic void mismatch(input string what, input int symbol, input int position, input string wanted, input string got);
    mismatches++;
    if (mismatches <= MISMATCH_PRINT) begin
      $display("MISMATCH %s symbol %0d bin %0d: expected %s, got %s", what, symbol, position, wanted, got);
    end
    fail($sformatf("output bin differs (%s symbol %0d bin %0d)", what, symbol, position));
  endfunction

  // One output bin taken at case cycle taken_at
  function automatic void check_taken(input longint taken_at);
    int          offset;
    int          symbol;
    int          position;
    logic [47:0] wanted;
    logic [47:0] got;
    longint      latency;
    got = {3'b000, bin_out_erasure, bin_out_index, bin_out_re, bin_out_im};
    offset = chk_ptr - chk_base;
    symbol = offset / SYMBOL_BINS;
    position = offset % SYMBOL_BINS;
    if (chk_mode == CHK_NONE) begin
      fail($sformatf("unexpected output bin (%s)", bin_text(bin_out_erasure, bin_out_index, bin_out_re, bin_out_im)));
      return;
    end
    if (chk_ptr >= chk_end) begin
      fail($sformatf("output bin beyond the %0d expected (%s)", chk_end - chk_base,
                     bin_text(bin_out_erasure, bin_out_index, bin_out_re, bin_out_im)));
      return;
    end

    if (chk_mode == CHK_CASE) begin
      wanted = expect_mem[chk_ptr][47:0];
      if (got != wanted) begin
        mismatch({"case ", case_name}, symbol, position, bin_text(wanted[44], wanted[43:32], wanted[31:16], wanted[15:0]),
                 bin_text(bin_out_erasure, bin_out_index, bin_out_re, bin_out_im));
      end
      if (position == SYMBOL_BINS - 1 && symbol < SYM_MAX && src_last_accept[symbol] >= 0) begin
        latency = taken_at - src_last_accept[symbol];
        if (chk_latency) begin
          if (latency > latency_max) latency_max = latency;
          latency_list = {latency_list, $sformatf(" %0d", latency)};
          if (latency > LATENCY_LIMIT) begin
            fail($sformatf("case %s symbol %0d: excision latency %0d cycles, over the limit of %0d",
                           case_name, symbol, latency, LATENCY_LIMIT));
          end
          if (bound_mem[symbol][31:0] != 0 && latency > longint'(bound_mem[symbol][31:0])) begin
            fail($sformatf("case %s symbol %0d: excision latency %0d cycles, over the bound of %0d from the loop's rates",
                           case_name, symbol, latency, bound_mem[symbol][31:0]));
          end
          if (bound_mem[symbol][31:0] != 0) bounded_symbols++;
        end
      end
    end else begin
      wanted = {4'h0, 12'(position), bin_mem[chk_ptr][31:0]};
      if (chk_mode == CHK_WINDOW && bin_out_erasure) begin
        if (win_first < 0) win_first = position;
        if (win_last >= 0 && position != win_last + 1) begin
          fail($sformatf("symbol %0d: erased bins are not one run (bin %0d after %0d)", symbol, position, win_last));
        end
        win_last = position;
        win_count++;
        if (bin_out_index != 12'(position)) begin
          mismatch("window", symbol, position, $sformatf("index %0d", position), $sformatf("index %0d", bin_out_index));
        end
      end else if (got != wanted) begin
        mismatch(chk_mode == CHK_PASS ? "pass-through" : "outside the window", symbol, position,
                 bin_text(wanted[44], wanted[43:32], wanted[31:16], wanted[15:0]),
                 bin_text(bin_out_erasure, bin_out_index, bin_out_re, bin_out_im));
      end
      if (chk_mode == CHK_WINDOW && position == SYMBOL_BINS - 1) begin
        if (win_expect[symbol]) begin
          if (win_count != 64 || win_first < win_low || win_first > win_high) begin
            fail($sformatf("symbol %0d: %0d erased bins from %0d, expected the slot's window of 64 from %0d..%0d",
                           symbol, win_count, win_first, win_low, win_high));
          end else if (win_reference >= 0 && win_first != win_reference) begin
            fail($sformatf("symbol %0d: window moved from %0d to %0d with no new slot", symbol, win_reference, win_first));
          end
          if (win_reference < 0 && win_count == 64) win_reference = win_first;
        end else if (win_count != 0) begin
          fail($sformatf("symbol %0d: %0d erased bins with excision off", symbol, win_count));
        end
        win_count = 0;
        win_first = -1;
        win_last = -1;
      end
    end
    chk_ptr++;
  endfunction

  // Acceptance, port checks and output checks
  logic [44:0] last_taken = '0;
  logic [44:0] stalled_bin = '0;
  bit          out_stalled = 1'b0;

  always @(posedge clk) begin
    longint edge_index;
    longint at;
    int     position;
    int     symbol;
    logic [44:0] offered;
    edge_index = cyc;
    cyc = cyc + 1;
    at = edge_index - cyc0;
    offered = {bin_out_erasure, bin_out_index, bin_out_re, bin_out_im};

    // Bin accepted
    if (bin_in_valid && bin_in_ready) begin
      if (!src_on || src_ptr >= src_end) begin
        fail("bin accepted that the source did not offer");
      end else begin
        position = (src_ptr - src_base) % SYMBOL_BINS;
        symbol = (src_ptr - src_base) / SYMBOL_BINS;
        if (position == 0) src_started = symbol + 1;
        if (position == SYMBOL_BINS - 1) src_last_accept[symbol] = at;
        src_ptr++;
        if (src_ptr >= src_end) begin
          src_on = 1'b0;
          src_drain = 1'b0;
        end else if ((src_ptr - src_base) % SYMBOL_BINS == 0) begin
          if (src_drain) begin
            src_on = 1'b0;
            src_drain = 1'b0;
          end else begin
            src_next = src_sym_cycle[symbol + 1] > at + 1 ? src_sym_cycle[symbol + 1] : at + 1;
          end
        end else begin
          src_next = at + src_gap;
        end
      end
    end
    if (bin_in_valid && !bin_in_ready && rst_n && edge_index > core_release_edge + 1) src_stalls++;

    if (bin_monitor_on) begin
      if (!rst_n) begin
        // Nothing moves in a core reset and the outputs read 0
        if (bin_in_ready) fail("bin_in_ready high during core reset");
        if (bin_out_valid) fail("bin_out_valid high during core reset");
        if (offered != '0) begin
          fail($sformatf("bin outputs not 0 during core reset (%s)",
                         bin_text(offered[44], offered[43:32], offered[31:16], offered[15:0])));
        end
        last_taken = '0;
        out_stalled = 1'b0;
      end else begin
        if ((edge_index == core_release_edge || edge_index == core_release_edge + 1) && bin_in_ready) begin
          fail("bin_in_ready high within two cycles of the core reset's release");
        end
        if (!bin_out_valid) begin
          if (out_stalled) fail("bin_out_valid fell before the bin was taken");
          if (offered != last_taken) begin
            fail($sformatf("bin outputs changed while bin_out_valid is low (%s, last taken %s)",
                           bin_text(offered[44], offered[43:32], offered[31:16], offered[15:0]),
                           bin_text(last_taken[44], last_taken[43:32], last_taken[31:16], last_taken[15:0])));
          end
          out_stalled = 1'b0;
        end else begin
          if (out_stalled && offered != stalled_bin) fail("bin outputs changed while the bin waited for bin_out_ready");
          if (bin_out_ready) begin
            check_taken(at);
            last_taken = offered;
            out_stalled = 1'b0;
          end else begin
            out_stalled = 1'b1;
            stalled_bin = offered;
          end
        end
      end
    end
  end

  // Drives on the falling clk edge for the rising edge that follows
  always @(negedge clk) begin
    longint upcoming;
    longint due;
    upcoming = cyc - cyc0;

    if (src_on && src_ptr < src_end && (src_drain || upcoming >= src_next)) begin
      bin_in_valid = 1'b1;
      bin_in_index = bin_mem[src_ptr][43:32];
      bin_in_re = bin_mem[src_ptr][31:16];
      bin_in_im = bin_mem[src_ptr][15:0];
    end else begin
      bin_in_valid = 1'b0;
    end

    smp_valid = 1'b0;
    if (smp_on && smp_next < smp_count) begin
      due = sample_cycle(smp_base, smp_next);
      if (cyc == due) begin
        smp_valid = 1'b1;
        smp_data = sample_value(smp_next);
        smp_next++;
      end else if (cyc > due) begin
        fail($sformatf("sample %0d missed its cycle %0d", smp_next, due - cyc0));
        smp_next++;
      end
    end

    // Fibonacci LFSR with taps 16, 14, 13 and 11, shifted right and stepped once a cycle
    if (sink_backpressure) begin
      bin_out_ready = sink_lfsr[1:0] != 2'b00;
      sink_lfsr = {sink_lfsr[0] ^ sink_lfsr[2] ^ sink_lfsr[3] ^ sink_lfsr[5], sink_lfsr[15:1]};
    end else begin
      bin_out_ready = 1'b1;
    end
    if (upcoming < sink_pause_until) bin_out_ready = 1'b0;
  end

  // APB operations, judged in the master when they end
  localparam int OP_WRITE      = 0;
  localparam int OP_READ       = 1;
  localparam int OP_EXPECT     = 2;
  localparam int OP_FAIL_READ  = 3;
  localparam int OP_FAIL_WRITE = 4;
  localparam int OP_FREE_WRITE = 5;

  int          req_kind = OP_READ;
  bit          req_fresh = 1'b0;
  logic [31:0] req_value = '0;
  logic [31:0] req_mask = '0;
  string       req_what = "";

  // APB master, driving on the falling pclk edge
  bit          req_pending = 1'b0;
  bit          req_write = 1'b0;
  logic [11:0] req_addr = '0;
  logic [31:0] req_wdata = '0;
  int          master_state = M_IDLE;
  int          master_done = 0;
  logic [31:0] rsp_rdata = '0;
  bit          rsp_error = 1'b0;
  int          rsp_waits = 0;
  bit          rsp_aborted = 1'b0;
  longint      rsp_end_ps = 0;
  int          pclk_edges_out_of_reset = 0;
  bit          apb_lock = 1'b0;
  logic [4:0]  irq_enable_shadow = '0;
  int          irq_enable_age = 0;

  always @(posedge pclk) begin
    if (presetn) pclk_edges_out_of_reset++;
    else pclk_edges_out_of_reset = 0;

    if (apb_monitor_on) begin
      // apb_pready is low in an APB reset and its two cycles of synchronization. Whether the third edge
      // after presetn rises still belongs to them depends on how the cycles are counted, so it may be either.
      if (apb_pready && (!presetn || pclk_edges_out_of_reset <= 2)) begin
        fail("apb_pready high during the APB reset or its synchronization");
      end
      if (apb_prdata != '0 && !(apb_psel && apb_penable && !apb_pwrite)) begin
        fail($sformatf("apb_prdata is %08h outside a read's access phase", apb_prdata));
      end
      if (apb_pslverr && !(apb_psel && apb_penable && apb_pready)) begin
        fail("apb_pslverr high outside the last cycle of a transfer");
      end
      if (!apb_pready && !(apb_psel && apb_penable) && pclk_edges_out_of_reset > 3) begin
        fail("apb_pready low outside a transfer");
      end
      if (irq_enable_shadow == '0 && irq_enable_age > 2 && apb_irq) begin
        fail("apb_irq high with every interrupt disabled");
      end
    end
    irq_enable_age++;

    if (master_state == M_SETUP) begin
      master_state = M_SETUP_SEEN;
    end else if (master_state == M_ACCESS) begin
      if (apb_pready) begin
        rsp_rdata = apb_prdata;
        rsp_error = apb_pslverr;
        rsp_end_ps = now_ps();
        master_state = M_DONE;
        judge_transfer();
        master_done++;
      end else begin
        rsp_waits++;
        if (rsp_waits > 5000) begin
          fail($sformatf("APB transfer to %03h still waiting after 5000 cycles", apb_paddr));
          rsp_aborted = 1'b1;
          master_state = M_DONE;
          req_kind = OP_FREE_WRITE;
          master_done++;
        end
      end
    end
  end

  always @(negedge pclk) begin
    if (master_state == M_SETUP_SEEN) begin
      apb_penable = 1'b1;
      master_state = M_ACCESS;
    end else if (master_state == M_IDLE || master_state == M_DONE) begin
      // A transfer starts after a pclk edge has passed with presetn high
      if (req_pending && presetn && pclk_edges_out_of_reset >= 1) begin
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = req_write;
        apb_paddr = req_addr;
        apb_pwdata = req_write ? req_wdata : 32'h0;
        req_pending = 1'b0;
        req_fresh = pclk_edges_out_of_reset <= 2;
        rsp_waits = 0;
        rsp_error = 1'b0;
        rsp_aborted = 1'b0;
        rsp_rdata = '0;
        master_state = M_SETUP;
      end else if (master_state == M_DONE) begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        master_state = M_IDLE;
      end
    end
  end

  // The master is reset with the slave, drops a transfer in flight and clears its bus, so a write cut
  // by the reset leaves none of its data on the bus
  always @(negedge presetn) begin
    if (master_state == M_SETUP || master_state == M_SETUP_SEEN || master_state == M_ACCESS) begin
      rsp_aborted = 1'b1;
      judge_transfer();
      master_done++;
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    master_state = M_IDLE;
    irq_enable_shadow = '0;
    irq_enable_age = 0;
  end

  function automatic bit is_table_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata);
    return write && (addr[11:2] == REG_TBL_DATA[11:2] || (addr[11:2] == REG_TBL_CMD[11:2] && wdata[0]));
  endfunction

  // A register access ends in its first access cycle, or within two wait states when it starts on the
  // first pclk edge after presetn rises. A table access waits for the core.
  function automatic void judge_transfer();
    string access;
    access = $sformatf("%s of %03h%s", req_write ? "write" : "read", req_addr, req_what == "" ? "" : {" (", req_what, ")"});
    if (req_write && req_addr[11:2] == REG_IRQ_ENABLE[11:2] && !rsp_aborted) begin
      irq_enable_shadow = req_wdata[4:0];
      irq_enable_age = 0;
    end
    if (req_kind == OP_FREE_WRITE) return;
    if (rsp_aborted) begin
      fail({"APB ", access, " was cut short"});
    end else if (req_kind == OP_FAIL_READ || req_kind == OP_FAIL_WRITE) begin
      if (!rsp_error) fail({"APB ", access, " ended without apb_pslverr"});
      if (!req_write && rsp_rdata != 0) fail($sformatf("APB %s returned %08h, not 0", access, rsp_rdata));
    end else if (rsp_error) begin
      fail({"APB ", access, " ended with apb_pslverr"});
    end else begin
      if (is_table_access(req_write, req_addr, req_wdata)) begin
        if (rsp_waits == 0) fail({"APB table ", access, " ended with no wait for the core"});
      end else if (rsp_waits > (req_fresh ? 2 : 0)) begin
        fail($sformatf("APB %s took %0d wait cycles, expected %s", access, rsp_waits,
                       req_fresh ? "at most 2 right after the APB reset" : "none"));
      end
      if (req_kind == OP_EXPECT && (rsp_rdata & req_mask) != (req_value & req_mask)) begin
        fail($sformatf("APB %s returned %08h, expected %08h under mask %08h", access, rsp_rdata, req_value, req_mask));
      end
    end
  endfunction

  task automatic apb_op(input int kind, input logic [11:0] addr, input logic [31:0] data, input logic [31:0] value,
                        input logic [31:0] mask, input string what);
    int done_before;
    while (apb_lock) @(posedge pclk);
    apb_lock = 1'b1;
    done_before = master_done;
    req_kind = kind;
    req_write = kind == OP_WRITE || kind == OP_FAIL_WRITE || kind == OP_FREE_WRITE;
    req_addr = addr;
    req_wdata = data;
    req_value = value;
    req_mask = mask;
    req_what = what;
    req_pending = 1'b1;
    wait (master_done != done_before);
    apb_lock = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    apb_op(OP_WRITE, addr, data, 32'h0, 32'h0, "");
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    apb_op(OP_READ, addr, 32'h0, 32'h0, 32'h0, "");
    data = rsp_rdata;
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] value, input logic [31:0] mask, input string what);
    apb_op(OP_EXPECT, addr, 32'h0, value, mask, what);
  endtask

  task automatic expect_error(input bit write, input logic [11:0] addr, input logic [31:0] wdata, input string what);
    apb_op(write ? OP_FAIL_WRITE : OP_FAIL_READ, addr, wdata, 32'h0, 32'h0, what);
  endtask

  task automatic expect_irq(input bit level, input string what);
    @(posedge pclk);
    @(posedge pclk);
    if (apb_irq !== level) fail($sformatf("%s: apb_irq is %0d, expected %0d", what, apb_irq, level));
  endtask

  // Register access
  function automatic logic [31:0] field_mask(input logic [11:0] addr);
    case (addr[11:2])
      REG_CTRL[11:2]:       return 32'h00000003;
      REG_DET_CFG[11:2]:    return 32'hFFFFFF07;
      REG_LOOP_CFG[11:2]:   return 32'h00007FFF;
      REG_ERASE_CFG[11:2]:  return 32'h00FFFFFF;
      REG_IRQ_ENABLE[11:2]: return 32'h0000001F;
      REG_TBL_ADDR[11:2]:   return 32'h000031FF;
      REG_TBL_DATA[11:2]:   return 32'hFFFFFFFF;
      default:              return addr >= REG_QUIET0 && addr < REG_STATUS ? 32'h8FFF0FFF : 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] reset_value(input logic [11:0] addr);
    case (addr[11:2])
      REG_DET_CFG[11:2]:   return DET_CFG_RESET;
      REG_LOOP_CFG[11:2]:  return LOOP_CFG_RESET;
      REG_ERASE_CFG[11:2]: return ERASE_CFG_RESET;
      default:             return 32'h0;
    endcase
  endfunction

  function automatic bit is_config(input logic [11:0] addr);
    return addr < REG_STATUS;
  endfunction

  localparam int RW_COUNT = 11;
  logic [11:0] rw_regs [0:RW_COUNT-1] = '{REG_CTRL, REG_DET_CFG, REG_LOOP_CFG, REG_ERASE_CFG, 12'h010, 12'h014, 12'h018,
                                         12'h01C, REG_IRQ_ENABLE, REG_TBL_ADDR, REG_TBL_DATA};
  logic [31:0] rw_saved [0:RW_COUNT-1];

  task automatic save_registers();
    for (int i = 0; i < RW_COUNT; i++) apb_read(rw_regs[i], rw_saved[i]);
  endtask

  // RW registers at their reset values
  task automatic expect_defaults(input string what);
    for (int i = 0; i < RW_COUNT; i++) expect_read(rw_regs[i], reset_value(rw_regs[i]), 32'hFFFFFFFF, what);
  endtask

  task automatic poll_status(input logic [31:0] mask, input logic [31:0] value, input int limit_ns, input string what);
    logic [31:0] data;
    real         start;
    start = $realtime;
    forever begin
      apb_read(REG_STATUS, data);
      if ((data & mask) == value) return;
      if ($realtime - start > real'(limit_ns)) begin
        fail($sformatf("%s: STATUS reads %08h after %0d ns, waiting for %08h under mask %08h", what, data, limit_ns, value, mask));
        return;
      end
    end
  endtask

  // Resets
  longint reset_fall_ps = 0;
  longint reset_rise_ps = 0;

  // Holds the chosen resets low for length_ps from about start_ps. Both are released together.
  task automatic pulse_reset(input bit core, input bit apb, input longint start_ps, input longint length_ps);
    longint start;
    start = clear_start(start_ps, length_ps, now_ps() + 10);
    #(real'(start - now_ps()) / 1000.0);
    if (core) rst_n = 1'b0;
    if (apb) presetn = 1'b0;
    reset_fall_ps = now_ps();
    reset_rise_ps = reset_fall_ps + length_ps;
    #(real'(length_ps) / 1000.0);
    if (core) begin
      rst_n = 1'b1;
      cyc0 = cyc;
      core_release_edge = cyc;
      sink_pause_until = -1;
    end
    if (apb) presetn = 1'b1;
  endtask

  // Falls at exactly start_ps and lasts at least length_ps, stretched by a few ns until its release is clear
  task automatic pulse_reset_from(input bit core, input bit apb, input longint start_ps, input longint length_ps);
    longint length;
    length = length_ps;
    while (!release_is_clear(start_ps + length)) length += 53;
    pulse_reset(core, apb, start_ps, length);
  endtask

  // Both resets at the specification's minimum length, a random part of a clk cycle from now
  task automatic reset_both();
    pulse_reset(1'b1, 1'b1, now_ps() + 2000 + longint'($urandom_range(9000, 0)), RESET_PS);
    bin_monitor_on = 1'b1;
    apb_monitor_on = 1'b1;
  endtask

  // Case run
  localparam int RUN_PLAIN = 0;
  localparam int RUN_APB_RESET = 1;
  localparam int RUN_CORE_RESET = 2;

  bit     cfg_running = 1'b0;
  bit     replay_ready = 1'b0;
  longint cfg_done_at = 0;

  task automatic install_case_traffic();
    for (int s = 0; s < case_symbols; s++) src_sym_cycle[s] = longint'(sym_mem[s][31:0]);
    smp_tone = 1'b0;
    smp_base = cyc0 + case_first_sample;
    smp_count = case_samples;
    smp_next = 0;
    smp_on = 1'b1;
    source_plan(0, case_symbols, case_gap);
    sink_lfsr = case_backpressure;
    sink_backpressure = case_backpressure != 0;
    latency_max = -1;
    latency_list = "";
    checker_plan(CHK_CASE, 0, case_expected, case_backpressure == 0);
  endtask

  // Writes cfg.hex in order from cycle 0. With skip_config set it writes only what a core reset loses.
  task automatic write_case_config(input bit skip_config);
    cfg_running = 1'b1;
    for (int i = 0; i < case_writes; i++) begin
      if (!(skip_config && is_config(cfg_mem[i][43:32]))) begin
        apb_write(cfg_mem[i][43:32], cfg_mem[i][31:0]);
      end
    end
    cfg_done_at = case_cycle();
    cfg_running = 1'b0;
  endtask

  function automatic logic [31:0] case_register(input logic [11:0] addr);
    logic [31:0] value;
    value = reset_value(addr);
    for (int i = 0; i < case_writes; i++) begin
      if (cfg_mem[i][43:34] == addr[11:2]) value = cfg_mem[i][31:0] & field_mask(addr);
    end
    return value;
  endfunction

  task automatic wait_case_cycle(input longint target);
    while (case_cycle() < target) @(posedge clk);
  endtask

  task automatic wait_outputs(input string what, input longint limit_cycles);
    longint start;
    start = cyc;
    while (chk_ptr < chk_end) begin
      @(posedge clk);
      if (cyc - start > limit_cycles) begin
        fail($sformatf("%s: %0d of %0d output bins after %0d cycles", what, chk_ptr - chk_base, chk_end - chk_base,
                       limit_cycles));
        return;
      end
    end
    // Room for any bin that should not come
    repeat (600) @(posedge clk);
  endtask

  // Samples come at the real rate, so no stage 2 waits for the detector and every frame takes
  // exactly the engine's own schedule
  task automatic check_frames(input string what);
    logic [31:0] data;
    apb_read(REG_FFT_STAT, data);
    if (data[31:16] != 0) fail($sformatf("%s: %0d frames dropped (FFT_STAT.OVERRUNS)", what, data[31:16]));
    if (int'(data[15:0]) > FFT_FRAME_LIMIT) begin
      fail($sformatf("%s: FFT_MAX_CYCLES %0d over the limit of %0d", what, data[15:0], FFT_FRAME_LIMIT));
    end else if (int'(data[15:0]) != FFT_FRAME_CYCLES) begin
      fail($sformatf("%s: FFT_MAX_CYCLES %0d, not the %0d cycles of a frame whose stage 2 does not wait", what,
                     data[15:0], FFT_FRAME_CYCLES));
    end
  endtask

  bit have_reference = 1'b0;

  // Slot table after each frame
  // The table of frame f is committed 4,500 to 5,100 cycles after the frame completes and the status
  // snapshot follows within 64 clk and 8 pclk cycles (83 clk), so the registers are read from 100
  // cycles after the commit window, and must be read before the next frame's commit. A reset of
  // either side puts the check on hold and a core reset starts it again at frame 0.
  localparam int SLOT_READ_DELAY = COMMIT_MAX + 100;
  localparam int FRAME_CYCLES_MIN = 3328;

  bit slot_hold = 1'b0;
  bit slot_busy = 1'b0;
  int slot_generation = 0;
  int slot_checked = 0;
  int slot_skipped = 0;
  bit slot_finished = 1'b0;

  function automatic longint frame_done(input int f);
    return sample_cycle(case_first_sample, 512 * f + 1023);
  endfunction

  task automatic check_slot_frames(input int generation);
    logic [31:0] status;
    logic [31:0] slot;
    logic [7:0]  mask;
    logic [8:0]  bin;
    longint      deadline;
    for (int f = 0; f < case_frames; f++) begin
      while (case_cycle() < frame_done(f) + SLOT_READ_DELAY && generation == slot_generation) @(posedge clk);
      if (generation != slot_generation) return;
      deadline = frame_done(f) + FRAME_CYCLES_MIN + COMMIT_MIN;
      if (slot_hold || case_cycle() > deadline - 200) begin
        slot_skipped++;
        continue;
      end
      slot_busy = 1'b1;
      mask = slots_mem[f][103:96];
      apb_read(REG_STATUS, status);
      if (status[15:8] != mask) begin
        fail($sformatf("case %s frame %0d: STATUS.SLOT_ACTIVE reads %02h, expected %02h", case_name, f, status[15:8], mask));
      end
      for (int s = 0; s < 8; s++) begin
        apb_read(REG_SLOT0 + 12'(4 * s), slot);
        bin = slots_mem[f][84 - 12 * s +: 9];
        if (slot[12] != mask[s]) begin
          fail($sformatf("case %s frame %0d: SLOT%0d.ACTIVE is %0d, expected %0d", case_name, f, s, slot[12], mask[s]));
        end else if (mask[s] && ((slot[11:0] + 12'd2) >> 2) != 12'(bin)) begin
          fail($sformatf("case %s frame %0d: SLOT%0d.CENTRE is %0d, expected a centre of detector bin %0d",
                         case_name, f, s, slot[11:0], bin));
        end
      end
      if (case_cycle() > deadline) fail($sformatf("case %s frame %0d: slot reads ran into the next commit", case_name, f));
      slot_busy = 1'b0;
      slot_checked++;
    end
    slot_finished = 1'b1;
  endtask

  task automatic start_slot_check();
    slot_generation++;
    slot_hold = 1'b0;
    slot_finished = 1'b0;
    fork
      check_slot_frames(slot_generation);
    join_none
  endtask

  task automatic hold_slot_check();
    slot_hold = 1'b1;
    wait (!slot_busy);
  endtask

  function automatic string slot_difference(input logic [31:0] got, input logic [31:0] wanted, input logic [31:0] mask);
    logic [31:0] differ;
    string       text;
    differ = (got ^ wanted) & mask;
    text = "";
    if (differ[11:0] != 0) text = {text, $sformatf(" CENTRE %0d, expected %0d;", got[11:0], wanted[11:0])};
    if (differ[12]) text = {text, $sformatf(" ACTIVE %0d, expected %0d;", got[12], wanted[12])};
    if (differ[13]) text = {text, $sformatf(" TRAINED %0d, expected %0d;", got[13], wanted[13])};
    if (differ[14]) text = {text, $sformatf(" ERASING %0d, expected %0d;", got[14], wanted[14])};
    if (differ[23:16] != 0) text = {text, $sformatf(" AGE %0d, expected %0d;", got[23:16], wanted[23:16])};
    if ((differ & 32'hFF008000) != 0) text = {text, $sformatf(" unused bits %08h;", got & 32'hFF008000)};
    return text;
  endfunction

  // Slot status after the last symbol
  // Every symbol has left and the last frame's table stands, so one refresh later each SLOTs register
  // shows the state in which the model's loop ended. The mask leaves out the fields of an inactive
  // slot, and AGE, TRAINED and ERASING of a slot that never processed a symbol.
  task automatic check_slot_status();
    logic [31:0] slot;
    logic [31:0] wanted;
    logic [31:0] mask;
    repeat (STATUS_CLK) @(posedge clk);
    repeat (STATUS_PCLK) @(posedge pclk);
    for (int s = 0; s < case_slots; s++) begin
      mask = status_mem[s][63:32];
      wanted = status_mem[s][31:0];
      apb_read(REG_SLOT0 + 12'(4 * s), slot);
      if ((slot & mask) != (wanted & mask)) begin
        fail($sformatf("case %s: SLOT%0d reads %08h after the last symbol, expected %08h under mask %08h:%s", case_name,
                       s, slot, wanted, mask, slot_difference(slot, wanted, mask)));
      end
    end
  endtask

  // History words after the last frame, read through the table port
  task automatic check_history();
    logic [31:0] data;
    int          wrong;
    wrong = 0;
    apb_write(REG_TBL_ADDR, 32'h1000);
    for (int w = 0; w < HIST_WORDS; w++) begin
      apb_write(REG_TBL_CMD, 32'h1);
      apb_read(REG_TBL_DATA, data);
      if (data != hist_mem[w][31:0]) begin
        wrong++;
        if (wrong <= MISMATCH_PRINT) begin
          $display("MISMATCH case %s history word %0d: expected count %0d average %0d, got count %0d average %0d",
                   case_name, w, hist_mem[w][31:24], hist_mem[w][23:0], data[31:24], data[23:0]);
        end
      end
    end
    expect_read(REG_TBL_ADDR, 32'h1000, 32'hFFFFFFFF, "TBL_ADDR wraps within the history table");
    if (wrong != 0) fail($sformatf("case %s: %0d of 512 history words differ", case_name, wrong));
  endtask

  // After a core reset with no configuration write pending, the APB side sends the configuration
  // once. STATUS is read back to back until the core is ready, and CFG_BUSY may rise only once. The
  // read that first shows CORE_READY must show CFG_BUSY clear: the core has applied the one transfer,
  // and no write has started another.
  task automatic poll_resend(input string what);
    logic [31:0] data;
    real         start;
    bit          busy;
    int          rises;
    start = $realtime;
    busy = 1'b0;
    rises = 0;
    apb_read(REG_STATUS, data);
    if (data[0]) fail($sformatf("%s: CORE_READY set in the first read after the core reset", what));
    forever begin
      if (data[1] && !busy) rises++;
      busy = data[1];
      if (data[0]) break;
      if ($realtime - start > 3000.0) begin
        fail($sformatf("%s: STATUS reads %08h 3000 ns after the core reset, the configuration was not sent", what, data));
        return;
      end
      apb_read(REG_STATUS, data);
    end
    if (data[1]) fail($sformatf("%s: STATUS reads %08h, CFG_BUSY still set as CORE_READY rises", what, data));
    if (rises > 1) begin
      fail($sformatf("%s: CFG_BUSY rose %0d times for the one configuration sent after the core reset", what, rises));
    end
    repeat (4) begin
      expect_read(REG_STATUS, STATUS_CORE_READY, STATUS_CORE_READY | STATUS_CFG_BUSY, {what, ", status after the resend"});
    end
  endtask

  task automatic run_case(input string name, input int variant);
    bit          quiet;
    longint      first_sym;
    longint      last_sym;
    longint      last_frame;
    longint      hit;
    longint      late_write;
    longint      first_frame;
    logic [31:0] data;
    logic [31:0] before_stat;
    logic [8:0]  cut_address;
    logic [15:0] cut_old;
    string       what;

    quiet = name == "no_carrier";
    load_case(name);
    if (!case_loaded) return;
    if (case_symbols == 0 && variant != RUN_PLAIN) begin
      fail($sformatf("case %s has no symbols to place a reset in", name));
      return;
    end
    first_sym = case_symbols > 0 ? longint'(sym_mem[0][31:0]) : 0;
    last_sym = case_symbols > 0 ? longint'(sym_mem[case_symbols - 1][31:0]) : 0;

    // Symbols offered back to back start only as the one before has gone in
    if (case_symbols > 1 && last_sym < first_sym + longint'(case_symbols - 1) * SYMBOL_BINS * case_gap) begin
      last_sym = first_sym + longint'(case_symbols - 1) * SYMBOL_BINS * case_gap;
    end
    last_frame = case_frames > 0 ? frame_done(case_frames - 1) + SLOT_READ_DELAY : 0;
    first_frame = sample_cycle(case_first_sample, 1023);
    watchdog({"case ", name}, (last_sym > last_frame ? last_sym : last_frame) + 4 * SYMBOL_BINS * case_gap + 80000);

    chk_mode = CHK_NONE;
    src_on = 1'b0;
    smp_on = 1'b0;
    reset_both();
    install_case_traffic();
    slot_checked = 0;
    slot_skipped = 0;
    bounded_symbols = 0;
    start_slot_check();
    fork
      write_case_config(1'b0);
    join_none
    if (quiet) begin
      fork
        watch_no_slots(name);
      join_none
    end
    wait_case_cycle(first_sym);
    wait (!cfg_running);
    if (case_symbols > 0 && cfg_done_at > first_sym - 100) begin
      fail($sformatf("case %s: the APB writes ended at cycle %0d, too late for symbol 0 at %0d", name, cfg_done_at,
                     first_sym));
    end

    // A reset somewhere in the symbols
    if (variant != RUN_PLAIN) begin
      hit = longint'(sym_mem[case_symbols / 2][31:0]) + longint'($urandom_range(1500, 300));
      wait_case_cycle(hit);
    end

    if (variant == RUN_APB_RESET) begin
      what = {"APB reset in case ", name};
      hold_slot_check();
      apb_read(REG_FFT_STAT, before_stat);
      pulse_reset(1'b0, 1'b1, now_ps() + longint'($urandom_range(20000, 0)), RESET_PS);
      expect_read(REG_DET_CFG, DET_CFG_RESET, 32'hFFFFFFFF, what);
      expect_defaults(what);
      expect_read(REG_IRQ_STATUS, 32'h0, ~(32'h1 << IRQ_SLOTS), what);
      expect_irq(1'b0, what);
      poll_status(STATUS_CFG_BUSY, 32'h0, 2000, what);
      // The status snapshot comes back from the core, which kept running
      #(2.0 * (STATUS_CLK * real'(clk_period_ps) / 1000.0 + STATUS_PCLK * 20.0));
      apb_read(REG_FFT_STAT, data);
      if (data[15:0] < before_stat[15:0] || data[31:16] < before_stat[31:16]) begin
        fail($sformatf("%s: FFT_STAT reads %08h after the APB reset, %08h before it", what, data, before_stat));
      end
      slot_hold = 1'b0;
    end

    if (variant == RUN_CORE_RESET) begin
      what = {"core reset in case ", name};
      hold_slot_check();
      apb_write(REG_IRQ_ENABLE, 32'h1 << IRQ_CORE_RESET);
      apb_write(REG_IRQ_STATUS, 32'h1F);

      // The reset cuts a table write while the loop reads the table, just before the first clk
      // edge on which the core could store it
      cut_address = 9'($urandom_range(511, 0));
      apb_write(REG_TBL_ADDR, 32'(cut_address));
      apb_write(REG_TBL_CMD, 32'h1);
      apb_read(REG_TBL_DATA, data);
      cut_old = data[15:0];
      apb_write(REG_TBL_ADDR, 32'(cut_address));
      save_registers();
      rw_saved[RW_COUNT - 1] = 32'(~cut_old);
      apb_read(REG_FFT_STAT, before_stat);
      if (before_stat[15:0] == 0) fail($sformatf("%s: no frame before the reset", what));
      source_drain();
      write_cut_at(REG_TBL_DATA, 32'(~cut_old), 1'b1, 1'b0, PCLK_PERIOD_PS + TABLE_FIRST_CLK * clk_period_ps - 400);
      if (!rsp_error) fail({what, ": the table write that it cut ended without apb_pslverr"});

      // Replay from the new cycle 0, with the rest of the cut symbol still offered first
      watchdog({"replay of case ", name}, (last_sym > last_frame ? last_sym : last_frame) + 4 * SYMBOL_BINS * case_gap + 80000);
      smp_next = 0;
      smp_base = cyc0 + case_first_sample;
      sink_lfsr = case_backpressure;
      latency_max = -1;
      latency_list = "";
      checker_plan(CHK_CASE, 0, case_expected, case_backpressure == 0);
      replay_ready = 1'b0;
      fork
        begin
          wait (!src_on);
          source_plan(0, case_symbols, case_gap);
          replay_ready = 1'b1;
        end
      join_none
      expect_read(REG_STATUS, 32'h0, STATUS_CORE_READY | 32'hFF00, what);
      poll_resend(what);
      for (int i = 0; i < RW_COUNT; i++) begin
        expect_read(rw_regs[i], rw_regs[i] == REG_CTRL ? rw_saved[i] & ~32'h1 : rw_saved[i], 32'hFFFFFFFF, what);
      end
      expect_read(REG_IRQ_STATUS, 32'h1 << IRQ_CORE_RESET, 32'h1 << IRQ_CORE_RESET, what);
      expect_irq(1'b1, what);
      expect_read(REG_FFT_STAT, 32'h0, 32'hFFFF, what);
      judge_cut_word(cut_address, cut_old, ~cut_old, 1'b0, 1'b0, {what, ", table write cut with the loop running"});
      start_slot_check();
      write_case_config(1'b1);
      wait (replay_ready);
      apb_write(REG_IRQ_STATUS, 32'h1F);
      expect_irq(1'b0, what);

      // CTRL goes last and late, so that the frames before it run on the configuration that the
      // APB side sent by itself when the core left reset
      late_write = longint'(sym_mem[0][31:0]) - 400;
      if (late_write <= first_frame + 200) begin
        fail($sformatf("%s: symbol 0 at %0d leaves no frame before the late CTRL write", what, sym_mem[0][31:0]));
      end
      wait_case_cycle(late_write);
      apb_write(REG_CTRL, case_register(REG_CTRL));
    end

    wait_outputs({"case ", name}, last_sym + 3 * SYMBOL_BINS * case_gap + 20000 - case_cycle());
    apb_read(REG_IRQ_STATUS, data);
    if (data[IRQ_OVERRUN]) fail($sformatf("case %s: IRQ_STATUS.OVERRUN set", name));
    if (data[IRQ_SEQ_ERR]) fail($sformatf("case %s: IRQ_STATUS.SEQ_ERR set", name));
    if (latency_max >= 0) begin
      $display("case %s: %0d output bins checked, largest latency %0d cycles, %0d symbols within their bounds",
               name, chk_ptr - chk_base, latency_max, bounded_symbols);
      $display("case %s: latency of each symbol%s", name, latency_list);
      if (latency_max > latency_run_max) latency_run_max = latency_max;
    end else begin
      $display("case %s: %0d output bins checked", name, chk_ptr - chk_base);
    end

    if (quiet && data[IRQ_SLOTS]) fail($sformatf("case %s: IRQ_STATUS.SLOTS_CHANGED set on a quiet input", name));

    // The last frame's table, the slot status, then the histories
    wait_case_cycle(last_frame);
    wait (slot_finished);
    smp_on = 1'b0;
    check_frames({"case ", name});
    if (slot_skipped > 2) begin
      fail($sformatf("case %s: the slot table was not checked after %0d frames", name, slot_skipped));
    end
    check_slot_status();
    $display("case %s: status of %0d slots checked after the last symbol", name, case_slots);
    check_history();
    $display("case %s: slot table checked after %0d frames (%0d skipped around a reset), 512 history words checked",
             name, slot_checked, slot_skipped);

    // Both pacings of the overlap case must give one output
    if (name == "overlap_gap1") begin
      for (int i = 0; i < case_expected; i++) reference_mem[i] = expect_mem[i];
      have_reference = 1'b1;
    end else if (name.len() > 8 && name.substr(0, 7) == "overlap_" && have_reference) begin
      for (int i = 0; i < case_expected; i++) begin
        if (expect_mem[i] != reference_mem[i]) begin
          fail($sformatf("%s expects other output than overlap_gap1 from bin %0d", name, i));
          break;
        end
      end
    end

    if (name == "workload") begin
      apb_read(REG_FFT_STAT, data);
      if (data[15:0] == 0) fail("workload: FFT_MAX_CYCLES is 0");
      if (latency_max < 0) fail("workload: no symbol latency measured");
      fft_frame_max = int'(data[15:0]);
    end
  endtask

  // No slot may be assigned on a quiet input, even with histories left over from a case with carriers
  task automatic watch_no_slots(input string name);
    logic [31:0] data;
    while (chk_mode == CHK_CASE && chk_ptr < chk_end) begin
      repeat (2000) @(posedge clk);
      apb_read(REG_STATUS, data);
      if (data[15:8] != 0) begin
        fail($sformatf("case %s: slots %02h assigned on a quiet input", name, data[15:8]));
        return;
      end
    end
  endtask

  // Cases of a run, each run once through run_case
  string case_list [0:15];
  int    case_variant [0:15];
  int    case_count = 0;

  task automatic add_cases(input string list, input int variant);
    int start;
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list.getc(i) == ",") begin
        if (i > start && case_count < 16) begin
          case_list[case_count] = list.substr(start, i - 1);
          case_variant[case_count] = variant;
          case_count++;
        end
        start = i + 1;
      end
    end
  endtask

  // Random symbols for runs that check without the model
  task automatic make_symbols(input int base, input int symbols, input int spread);
    for (int i = 0; i < symbols * SYMBOL_BINS; i++) begin
      bin_mem[base + i] = {1'b0, 12'(i % SYMBOL_BINS), 16'($urandom_range(2 * spread, 0) - spread),
                           16'($urandom_range(2 * spread, 0) - spread)};
    end
  endtask

  // Sends symbols from base, the first offered at case cycle first and the rest back to back
  task automatic send_symbols(input int base, input int symbols, input int gap, input longint first, input int mode);
    for (int s = 0; s < symbols; s++) src_sym_cycle[s] = first;
    checker_plan(mode, base, symbols * SYMBOL_BINS, 1'b0);
    source_plan(base, symbols, gap);
  endtask

  task automatic pass_symbols(input int base, input int symbols, input int gap, input string what);
    send_symbols(base, symbols, gap, case_cycle() + 2, CHK_PASS);
    wait_outputs(what, longint'(symbols) * SYMBOL_BINS * (gap + 2) + 8000);
  endtask

  task automatic start_tone(input int bin);
    tone_bin = bin;
    smp_tone = 1'b1;
    smp_base = cyc + 4;
    smp_count = 1 << 30;
    smp_next = 0;
    smp_on = 1'b1;
  endtask

  task automatic check_rw(input logic [11:0] addr);
    logic [31:0] pattern;
    for (int p = 0; p < 4; p++) begin
      pattern = p == 0 ? 32'hFFFFFFFF : p == 1 ? 32'h00000000 : p == 2 ? 32'hA5A5A5A5 : 32'h5A5A5A5A;
      apb_write(addr, pattern);
      if (is_config(addr) && p == 0) begin
        expect_read(REG_STATUS, STATUS_CFG_BUSY, STATUS_CFG_BUSY, $sformatf("CFG_BUSY after a write to %03h", addr));
      end
      expect_read(addr, pattern & field_mask(addr), 32'hFFFFFFFF, "read back");
    end
    apb_write(addr, reset_value(addr));
  endtask

  task automatic test_apb();
    logic [31:0] data;
    logic [11:0] unmapped [0:13];
    int          hit;
    longint      release_ps;
    longint      first_edge_ps;

    watchdog("APB registers", 200000);
    reset_both();

    // First access right after the reset ends
    apb_write(REG_IRQ_ENABLE, 32'h15);
    expect_read(REG_IRQ_ENABLE, 32'h15, 32'hFFFFFFFF, "write on the first pclk edge after presetn");
    apb_write(REG_IRQ_ENABLE, 32'h0);
    poll_status(STATUS_CORE_READY | STATUS_CFG_BUSY, STATUS_CORE_READY, 3000, "core ready after reset");

    // Reset values
    expect_defaults("reset value");
    expect_read(REG_STATUS, STATUS_CORE_READY, 32'hFFFFFFFF, "STATUS after reset");
    expect_read(REG_IRQ_STATUS, 32'h0, ~(32'h1 << IRQ_CORE_RESET), "IRQ_STATUS after reset");
    expect_read(REG_FFT_STAT, 32'h0, 32'hFFFFFFFF, "FFT_STAT after reset");
    for (int s = 0; s < 8; s++) expect_read(REG_SLOT0 + 12'(4 * s), 32'h0, 32'hFFFFFFFF, "SLOT after reset");
    expect_read(REG_TBL_CMD, 32'h0, 32'hFFFFFFFF, "TBL_CMD");
    expect_read(12'h005, DET_CFG_RESET, 32'hFFFFFFFF, "byte address bits ignored");

    // Read and write
    phase = "read and write";
    for (int i = 0; i < RW_COUNT; i++) begin
      if (rw_regs[i] != REG_TBL_DATA) check_rw(rw_regs[i]);
    end
    poll_status(STATUS_CFG_BUSY, 32'h0, 2000, "CFG_BUSY clears");
    apb_write(REG_TBL_ADDR, 32'h0);
    apb_write(REG_IRQ_ENABLE, 32'h0);
    expect_read(REG_STATUS, 32'h0, STATUS_CFG_BUSY, "CFG_BUSY after writes to other registers");

    // Writes to read-only registers change nothing
    apb_op(OP_FREE_WRITE, REG_FFT_STAT, 32'hFFFFFFFF, 32'h0, 32'h0, "");
    apb_op(OP_FREE_WRITE, REG_SLOT0, 32'hFFFFFFFF, 32'h0, 32'h0, "");
    expect_read(REG_FFT_STAT, 32'h0, 32'hFFFFFFFF, "FFT_STAT after a write");
    expect_read(REG_SLOT0, 32'h0, 32'hFFFFFFFF, "SLOT0 after a write");

    // Unmapped addresses
    phase = "unmapped addresses";
    unmapped = '{12'h030, 12'h034, 12'h038, 12'h03C, 12'h060, 12'h064, 12'h07C, 12'h08C, 12'h090, 12'h100, 12'h200,
                 12'h400, 12'h800, 12'hFFC};
    for (int i = 0; i < 14; i++) begin
      expect_error(1'b0, unmapped[i], 32'h0, "unmapped read");
      expect_error(1'b1, unmapped[i], 32'hFFFFFFFF, "unmapped write");
    end
    expect_defaults("after unmapped writes");

    // Bit-loading table
    phase = "table";
    apb_write(REG_IRQ_STATUS, 32'h1F);
    apb_write(REG_TBL_ADDR, 32'h0);
    for (int w = 0; w < 512; w++) apb_write(REG_TBL_DATA, 32'((w * 40503 + 32'h1234) & 32'hFFFF));
    expect_read(REG_TBL_ADDR, 32'h0, 32'hFFFFFFFF, "TBL_ADDR wraps at 512");
    expect_read(REG_TBL_DATA, 32'((511 * 40503 + 32'h1234) & 32'hFFFF), 32'hFFFFFFFF, "TBL_DATA keeps the last write");
    expect_read(REG_IRQ_STATUS, 32'h1 << IRQ_TBL_DONE, 32'h1F, "TBL_DONE after table writes");
    for (int r = 0; r < 3; r++) begin
      hit = r == 0 ? 0 : r == 1 ? 250 : 508;
      apb_write(REG_TBL_ADDR, 32'(hit));
      for (int w = hit; w < hit + 8; w++) begin
        apb_write(REG_IRQ_STATUS, 32'h1 << IRQ_TBL_DONE);
        apb_write(REG_TBL_CMD, 32'h1);
        expect_read(REG_TBL_DATA, 32'(((w % 512) * 40503 + 32'h1234) & 32'hFFFF), 32'hFFFFFFFF,
                    $sformatf("table word %0d", w % 512));
        expect_read(REG_TBL_ADDR, 32'((w + 1) % 512), 32'hFFFFFFFF, "TBL_ADDR after a read");
        expect_read(REG_IRQ_STATUS, 32'h1 << IRQ_TBL_DONE, 32'h1 << IRQ_TBL_DONE, "TBL_DONE after a read");
      end
    end

    // Tone histories, all zero after the reset since DET_EN has stayed 0
    phase = "histories";
    apb_write(REG_TBL_ADDR, 32'h000011FE);
    for (int w = 510; w < 514; w++) begin
      apb_write(REG_TBL_CMD, 32'h1);
      expect_read(REG_TBL_DATA, 32'h0, 32'hFFFFFFFF, $sformatf("history word %0d after reset", w % 512));
      expect_read(REG_TBL_ADDR, 32'h00001000 | 32'((w + 1) % 512), 32'hFFFFFFFF, "TBL_ADDR wraps within the histories");
    end
    apb_write(REG_IRQ_STATUS, 32'h1 << IRQ_TBL_DONE);
    apb_write(REG_TBL_ADDR, 32'h0);
    apb_write(REG_TBL_DATA, 32'h0000BEEF);
    expect_read(REG_IRQ_STATUS, 32'h1 << IRQ_TBL_DONE, 32'h1 << IRQ_TBL_DONE, "TBL_DONE after a bit-loading write");
    apb_write(REG_IRQ_STATUS, 32'h1 << IRQ_TBL_DONE);
    for (int t = 2; t < 4; t++) begin
      apb_write(REG_TBL_ADDR, 32'(t << 12) | 32'h5);
      expect_error(1'b1, REG_TBL_DATA, 32'h00005678, "write with TABLE 2 or 3");
      expect_error(1'b1, REG_TBL_CMD, 32'h1, "read with TABLE 2 or 3");
      expect_read(REG_TBL_ADDR, 32'(t << 12) | 32'h5, 32'hFFFFFFFF, "TBL_ADDR after refused accesses");
    end
    expect_read(REG_IRQ_STATUS, 32'h0, 32'h1 << IRQ_TBL_DONE, "no TBL_DONE for refused accesses");
    apb_write(REG_TBL_ADDR, 32'h00001003);
    expect_error(1'b1, REG_TBL_DATA, 32'h00001234, "history write");
    expect_read(REG_TBL_ADDR, 32'h00001003, 32'hFFFFFFFF, "TBL_ADDR after a refused history write");
    apb_write(REG_TBL_ADDR, 32'h0);
    apb_write(REG_TBL_CMD, 32'h1);
    expect_read(REG_TBL_DATA, 32'h0000BEEF, 32'hFFFFFFFF, "bit-loading word 0 after refused accesses");

    // Interrupts
    phase = "interrupts";
    expect_irq(1'b0, "TBL_DONE pending, disabled");
    apb_write(REG_IRQ_ENABLE, 32'h1 << IRQ_TBL_DONE);
    expect_irq(1'b1, "TBL_DONE enabled");
    apb_write(REG_IRQ_STATUS, 32'h0);
    expect_read(REG_IRQ_STATUS, 32'h1 << IRQ_TBL_DONE, 32'h1 << IRQ_TBL_DONE, "writing 0 clears nothing");
    apb_write(REG_IRQ_STATUS, ~(32'h1 << IRQ_TBL_DONE));
    expect_read(REG_IRQ_STATUS, 32'h1 << IRQ_TBL_DONE, 32'h1 << IRQ_TBL_DONE, "writing other bits clears nothing");
    apb_write(REG_IRQ_STATUS, 32'h1 << IRQ_TBL_DONE);
    expect_read(REG_IRQ_STATUS, 32'h0, 32'h1F, "TBL_DONE cleared");
    expect_irq(1'b0, "TBL_DONE cleared");
    apb_write(REG_IRQ_ENABLE, 32'h0);

    // Bins pass unchanged with excision off
    phase = "pass-through";
    make_symbols(0, 12, 20000);
    pass_symbols(0, 3, 1, "back to back");
    // A long pause fills the symbol buffer, so capture must wait for the output
    sink_lfsr = 16'hBEEF;
    sink_backpressure = 1'b1;
    sink_pause_until = case_cycle() + 600 + SYMBOL_BINS;
    src_stalls = 0;
    pass_symbols(3 * SYMBOL_BINS, 3, 1, "with back-pressure");
    sink_backpressure = 1'b0;
    sink_pause_until = -1;
    if (src_stalls == 0) fail("bin_in_ready never fell while the output was held back");
    pass_symbols(6 * SYMBOL_BINS, 1, 5, "bin gap 5");
    apb_write(REG_CTRL, 32'h1);
    poll_status(STATUS_CFG_BUSY, 32'h0, 2000, "EXC_EN");
    pass_symbols(7 * SYMBOL_BINS, 1, 1, "excision on, no slot");
    apb_write(REG_CTRL, 32'h0);
    poll_status(STATUS_CFG_BUSY, 32'h0, 2000, "EXC_EN off");

    // Unexpected index, counted as the expected bin
    phase = "sequence error";
    apb_write(REG_IRQ_STATUS, 32'h1F);
    apb_write(REG_IRQ_ENABLE, 32'h1 << IRQ_SEQ_ERR);
    bin_mem[8 * SYMBOL_BINS + 100][43:32] = 12'd1234;
    pass_symbols(8 * SYMBOL_BINS, 1, 1, "sequence error");
    expect_read(REG_IRQ_STATUS, 32'h1 << IRQ_SEQ_ERR, 32'h1F, "SEQ_ERR");
    expect_irq(1'b1, "SEQ_ERR enabled");
    apb_write(REG_IRQ_STATUS, 32'h1 << IRQ_SEQ_ERR);
    expect_irq(1'b0, "SEQ_ERR cleared");

    // Core reset in mid-symbol
    phase = "core reset";
    apb_write(REG_DET_CFG, 32'h00512805);
    apb_write(REG_LOOP_CFG, 32'h00000531);
    apb_write(REG_ERASE_CFG, 32'h00071234);
    apb_write(REG_QUIET0 + 12'h4, 32'h80640040);
    apb_write(REG_CTRL, 32'h1);
    apb_write(REG_TBL_ADDR, 32'h55);
    apb_write(REG_IRQ_ENABLE, 32'h1 << IRQ_CORE_RESET);
    poll_status(STATUS_CFG_BUSY, 32'h0, 2000, "configuration before the core reset");
    save_registers();
    send_symbols(9 * SYMBOL_BINS, 2, 1, case_cycle() + 2, CHK_PASS);
    hit = 900 + int'($urandom_range(400, 0));
    wait (src_ptr - src_base > hit);
    source_drain();
    pulse_reset(1'b1, 1'b0, now_ps() + longint'($urandom_range(10000, 0)), RESET_PS);
    chk_mode = CHK_NONE;
    poll_resend("configuration sent again");
    for (int i = 0; i < RW_COUNT; i++) begin
      expect_read(rw_regs[i], rw_regs[i] == REG_CTRL ? rw_saved[i] & ~32'h1 : rw_saved[i], 32'hFFFFFFFF,
                  "kept through a core reset");
    end
    expect_read(REG_IRQ_STATUS, 32'h1 << IRQ_CORE_RESET, 32'h1 << IRQ_CORE_RESET, "CORE_RESET");
    expect_irq(1'b1, "CORE_RESET enabled");
    wait (!src_on);
    repeat (100) @(posedge clk);
    pass_symbols(10 * SYMBOL_BINS, 1, 1, "first symbol after a core reset");
    apb_write(REG_IRQ_STATUS, 32'h1 << IRQ_CORE_RESET);
    expect_irq(1'b0, "CORE_RESET cleared");

    // A bin 0 offered in the first cycle after the core reset ends
    phase = "bin in the first cycle after reset";
    for (int s = 0; s < SYM_MAX; s++) src_sym_cycle[s] = 0;
    src_on = 1'b0;
    pulse_reset(1'b1, 1'b0, now_ps() + longint'($urandom_range(10000, 0)), RESET_PS);
    checker_plan(CHK_PASS, 11 * SYMBOL_BINS, SYMBOL_BINS, 1'b0);
    source_plan(11 * SYMBOL_BINS, 1, 1);
    wait_outputs("first symbol offered at cycle 0", 3 * SYMBOL_BINS + 4000);
    poll_status(STATUS_CORE_READY | STATUS_CFG_BUSY, STATUS_CORE_READY, 3000, "ready after the second core reset");

    // A table access whose setup edge is the first pclk edge after rst_n rises still counts as made
    // in the core reset
    phase = "table access in the first cycle after a core reset";
    apb_write(REG_TBL_ADDR, 32'h3);
    apb_write(REG_IRQ_STATUS, 32'h1F);
    release_ps = now_ps() + 2000 + RESET_PS;
    while (!release_is_clear(release_ps)) release_ps += 53;
    first_edge_ps = release_ps + PCLK_PERIOD_PS - pclk_phase(release_ps);
    fork
      pulse_reset(1'b1, 1'b0, release_ps - RESET_PS, RESET_PS);
      begin
        #(real'(first_edge_ps - PCLK_PERIOD_PS / 2 - 500 - now_ps()) / 1000.0);
        expect_error(1'b1, REG_TBL_CMD, 32'h1, "table read on the first pclk edge after rst_n rises");
      end
    join
    if ((rsp_end_ps - first_edge_ps + PCLK_PERIOD_PS / 2) / PCLK_PERIOD_PS != 1) begin
      fail($sformatf("the table read set up for the first pclk edge after rst_n rose ended at %0d ps, that edge is at %0d ps",
                     rsp_end_ps, first_edge_ps));
    end
    expect_read(REG_TBL_ADDR, 32'h3, 32'hFFFFFFFF, "TBL_ADDR after a read in the first cycle after the core reset");
    expect_read(REG_IRQ_STATUS, 32'h0, 32'h1 << IRQ_TBL_DONE, "no TBL_DONE for a read in the first cycle after the core reset");
    poll_resend("ready after the core reset with a table read on its end");
    apb_write(REG_TBL_CMD, 32'h1);
    expect_read(REG_TBL_ADDR, 32'h4, 32'hFFFFFFFF, "TBL_ADDR after the first table read once the core is ready");

    // Accesses to core resources while the core is in reset fail and do nothing
    phase = "table access in core reset";
    apb_write(REG_TBL_ADDR, 32'h7);
    apb_write(REG_TBL_DATA, 32'h0000C0DE);
    apb_write(REG_IRQ_STATUS, 32'h1F);
    apb_write(REG_IRQ_ENABLE, 32'h0);
    fork
      pulse_reset(1'b1, 1'b0, now_ps() + 1000, 10 * RESET_PS);
      begin
        #300.0;
        expect_error(1'b1, REG_TBL_DATA, 32'h00001234, "table write in core reset");
        expect_error(1'b1, REG_TBL_CMD, 32'h1, "table read in core reset");
        expect_read(REG_TBL_ADDR, 32'h8, 32'hFFFFFFFF, "TBL_ADDR after failed accesses");
        expect_read(REG_TBL_DATA, 32'hC0DE, 32'hFFFFFFFF, "TBL_DATA after failed accesses");
        expect_read(REG_IRQ_STATUS, 32'h0, 32'h1 << IRQ_TBL_DONE, "no TBL_DONE for failed accesses");
        expect_read(REG_STATUS, 32'h0, STATUS_CORE_READY | 32'hFF00, "STATUS in core reset");
        expect_read(REG_FFT_STAT, 32'h0, 32'hFFFFFFFF, "FFT_STAT in core reset");
        expect_read(REG_DET_CFG, rw_saved[1], 32'hFFFFFFFF, "configuration read in core reset");
      end
    join
    poll_resend("ready after the long core reset");

    // APB reset during traffic
    phase = "APB reset in traffic";
    sink_lfsr = 16'h1D0F;
    sink_backpressure = 1'b1;
    send_symbols(0, 2, 1, case_cycle() + 2, CHK_PASS);
    wait (src_ptr - src_base > 1000);
    pulse_reset(1'b0, 1'b1, now_ps() + longint'($urandom_range(10000, 0)), RESET_PS);
    expect_read(REG_DET_CFG, DET_CFG_RESET, 32'hFFFFFFFF, "first read after the APB reset");
    expect_defaults("APB reset in traffic");
    wait_outputs("APB reset in traffic", 4 * SYMBOL_BINS + 8000);
    sink_backpressure = 1'b0;

    // Both resets during traffic
    phase = "both resets in traffic";
    send_symbols(2 * SYMBOL_BINS, 2, 1, case_cycle() + 2, CHK_PASS);
    hit = 700 + int'($urandom_range(600, 0));
    wait (src_ptr - src_base > hit);
    source_drain();
    pulse_reset(1'b1, 1'b1, now_ps() + longint'($urandom_range(10000, 0)), RESET_PS);
    chk_mode = CHK_NONE;
    expect_read(REG_DET_CFG, DET_CFG_RESET, 32'hFFFFFFFF, "first read after both resets");
    expect_defaults("both resets in traffic");
    poll_status(STATUS_CORE_READY | STATUS_CFG_BUSY, STATUS_CORE_READY, 3000, "ready after both resets");
    wait (!src_on);
    repeat (100) @(posedge clk);
    pass_symbols(4 * SYMBOL_BINS, 1, 1, "first symbol after both resets");
  endtask

  // Runs from a random start state. Nothing is judged before a reset has acted, and the domain that
  // has not yet been reset may do anything, so each monitor starts when its reset falls.
  task automatic reset_alone_monitored(input bit core);
    fork
      pulse_reset(core, !core, now_ps() + 2000 + longint'($urandom_range(9000, 0)), RESET_PS);
      begin
        if (core) begin
          wait (!rst_n);
          bin_monitor_on = 1'b1;
        end else begin
          wait (!presetn);
          apb_monitor_on = 1'b1;
        end
      end
    join
  endtask

  task automatic test_power_up(input bit core_first);
    watchdog("power up", 200000);
    make_symbols(0, 2, 20000);
    for (int s = 0; s < SYM_MAX; s++) src_sym_cycle[s] = 0;

    if (core_first) begin
      // Core reset alone, with a bin offered in the first cycle after it. No slot can exist yet, so
      // the symbol passes unchanged whatever configuration the APB side has sent.
      phase = "core reset alone from a random start";
      reset_alone_monitored(1'b1);
      checker_plan(CHK_PASS, 0, SYMBOL_BINS, 1'b0);
      source_plan(0, 1, 1);
      wait_outputs("first symbol after the core reset", 3 * SYMBOL_BINS + 4000);

      // APB reset alone, with an access on the first pclk edge after it
      phase = "APB reset alone after the core reset";
      reset_alone_monitored(1'b0);
      expect_read(REG_DET_CFG, DET_CFG_RESET, 32'hFFFFFFFF, "first read after the APB reset");
      expect_defaults("APB reset after a random start");
      expect_read(REG_IRQ_STATUS, 32'h0, 32'h1F, "IRQ_STATUS after the APB reset");
      apb_write(REG_CTRL, 32'h0);
      poll_status(STATUS_CORE_READY | STATUS_CFG_BUSY, STATUS_CORE_READY, 3000, "defaults sent by a write");
      expect_read(REG_FFT_STAT, 32'h0, 32'hFFFFFFFF, "FFT_STAT with no samples");
      expect_read(REG_SLOT0, 32'h0, 32'hFFFFFFFF, "SLOT0 with no samples");
      pass_symbols(SYMBOL_BINS, 1, 1, "symbol on the defaults");
    end else begin
      // APB reset alone, with an access on the first pclk edge after it. The core still runs on
      // whatever it started with, so status and interrupts are not judged.
      phase = "APB reset alone from a random start";
      reset_alone_monitored(1'b0);
      expect_read(REG_DET_CFG, DET_CFG_RESET, 32'hFFFFFFFF, "first read after the APB reset");
      expect_defaults("APB reset from a random start");

      // Core reset alone, with a bin offered in the first cycle after it. The APB side then sends
      // its defaults once.
      phase = "core reset alone after the APB reset";
      apb_write(REG_IRQ_STATUS, 32'h1F);
      src_on = 1'b0;
      reset_alone_monitored(1'b1);
      checker_plan(CHK_PASS, 0, SYMBOL_BINS, 1'b0);
      source_plan(0, 1, 1);
      poll_resend("defaults sent after the core reset");
      expect_defaults("core reset after the APB reset");
      expect_read(REG_IRQ_STATUS, 32'h1 << IRQ_CORE_RESET, 32'h1F, "IRQ_STATUS after the core reset");
      expect_read(REG_FFT_STAT, 32'h0, 32'hFFFFFFFF, "FFT_STAT after the core reset");
      expect_read(REG_SLOT0, 32'h0, 32'hFFFFFFFF, "SLOT0 after the core reset");
      wait_outputs("first symbol after the core reset", 3 * SYMBOL_BINS + 4000);
      pass_symbols(SYMBOL_BINS, 1, 1, "second symbol after the core reset");
    end
  endtask

  // Resets against the clock-domain crossings. A tone on the samples gives a slot, and its window is
  // checked without the model. Its bins are erased and every other bin leaves unchanged.
  localparam logic [31:0] SWEEP_ERASE = 32'h00FFFFFF;
  localparam int          SWEEP_BIN = 100;
  int sweep_last = 8;

  task automatic sweep_program();
    apb_write(REG_CTRL, 32'h3);
    apb_write(REG_ERASE_CFG, SWEEP_ERASE);
    poll_status(STATUS_CFG_BUSY, 32'h0, 3000, "configuration before a sweep point");
  endtask

  // Writes data to addr and drops the chosen resets in clk cycle offset after the write's access
  // edge.
  // Within the cycle the reset falls where its release lands mid-way through clk's high phase.
  longint cut_setup_ps = 0;

  task automatic write_under_reset(input logic [11:0] addr, input logic [31:0] data, input bit core, input bit apb,
                                   input int offset);
    longint access_ps;
    longint target;
    longint shift;
    @(posedge pclk);
    access_ps = now_ps() + 2 * PCLK_PERIOD_PS;
    cut_setup_ps = access_ps - PCLK_PERIOD_PS;
    target = (clk_high_ps / 2 - RESET_PS) % clk_period_ps;
    if (target < 0) target += clk_period_ps;
    shift = (target - clk_phase(access_ps)) % clk_period_ps;
    if (shift < 0) shift += clk_period_ps;
    fork
      apb_op(OP_FREE_WRITE, addr, data, 32'h0, 32'h0, "");
      pulse_reset(core, apb, access_ps + longint'(offset) * clk_period_ps + shift, RESET_PS);
    join
    if (!rsp_aborted && rsp_error && !(core && is_table_access(1'b1, addr, data))) begin
      fail($sformatf("write of %03h cut by a reset ended with apb_pslverr", addr));
    end
  endtask

  // Writes data to addr with the chosen resets falling exactly offset_ps after the write's setup edge
  task automatic write_cut_at(input logic [11:0] addr, input logic [31:0] data, input bit core, input bit apb,
                              input longint offset_ps);
    @(posedge pclk);
    cut_setup_ps = now_ps() + PCLK_PERIOD_PS;
    fork
      apb_op(OP_FREE_WRITE, addr, data, 32'h0, 32'h0, "");
      pulse_reset_from(core, apb, cut_setup_ps + offset_ps, RESET_PS);
    join
  endtask

  // Bit-loading words as the bench last wrote or read them
  logic [15:0] table_word [0:511];

  task automatic fill_table(input int first, input int count);
    apb_write(REG_TBL_ADDR, 32'(first));
    for (int w = first; w < first + count; w++) begin
      table_word[w] = 16'(w * 16'h3C1 ^ 16'h5A5A);
      apb_write(REG_TBL_DATA, 32'(table_word[w]));
    end
  endtask

  // The word of a table write cut by a core reset. It keeps its old value when rst_n fell before the
  // first clk edge on which the core can store it, and holds the new one when the transfer ended
  // normally or, with the loop idle, when rst_n fell after the last such edge. Otherwise it is
  // either of the two.
  task automatic judge_cut_word(input logic [8:0] address, input logic [15:0] old_word, input logic [15:0] new_word,
                                input bit ended, input bit loop_idle, input string what);
    logic [31:0] data;
    longint      first_ps;
    longint      last_ps;
    first_ps = cut_setup_ps + PCLK_PERIOD_PS + TABLE_FIRST_CLK * clk_period_ps;
    last_ps = cut_setup_ps + PCLK_PERIOD_PS + TABLE_LAST_CLK * clk_period_ps;
    apb_write(REG_TBL_ADDR, 32'(address));
    apb_write(REG_TBL_CMD, 32'h1);
    apb_read(REG_TBL_DATA, data);
    if (ended && data[15:0] != new_word) begin
      fail($sformatf("%s: word %0d reads %04h, not the %04h of a write that ended normally", what, address, data[15:0],
                     new_word));
    end else if (reset_fall_ps < first_ps && data[15:0] != old_word) begin
      fail($sformatf("%s: word %0d reads %04h, not its old %04h, with rst_n falling %0d ps after the setup edge",
                     what, address, data[15:0], old_word, reset_fall_ps - cut_setup_ps));
    end else if (loop_idle && reset_fall_ps > last_ps && data[15:0] != new_word) begin
      fail($sformatf("%s: word %0d reads %04h, not the new %04h, with rst_n falling %0d ps after the setup edge",
                     what, address, data[15:0], new_word, reset_fall_ps - cut_setup_ps));
    end else if (data[15:0] != old_word && data[15:0] != new_word) begin
      fail($sformatf("%s: word %0d reads %04h, neither its old %04h nor the new %04h", what, address, data[15:0],
                     old_word, new_word));
    end
    table_word[address] = data[15:0];
  endtask

  task automatic test_crossing();
    logic [31:0] data;
    logic [31:0] slot;
    logic [31:0] stat;
    logic [31:0] status_before;
    logic [31:0] slot_before;
    logic [31:0] stat_before;
    longint      busy_start;
    longint      busy_ps;
    longint      deadline;
    longint      read_end_ps;
    int          symbols;
    int          sweep_first;
    int          table_last;
    logic [15:0] old_word;
    logic [15:0] new_word;
    logic [8:0]  address;
    string       what;
    bit          refused;

    watchdog("crossing setup", 120000);
    reset_both();
    apb_write(REG_IRQ_STATUS, 32'h1F);
    apb_write(REG_IRQ_ENABLE, 32'h1 << IRQ_SLOTS);
    apb_write(REG_ERASE_CFG, SWEEP_ERASE);
    poll_status(STATUS_CFG_BUSY, 32'h0, 3000, "ERASE_CFG");

    // Length of one configuration transfer, as seen in CFG_BUSY
    @(posedge pclk);
    apb_write(REG_CTRL, 32'h3);
    busy_start = rsp_end_ps;
    expect_read(REG_STATUS, STATUS_CFG_BUSY, STATUS_CFG_BUSY, "CFG_BUSY right after a write");
    poll_status(STATUS_CFG_BUSY, 32'h0, 3000, "CFG_BUSY");
    busy_ps = rsp_end_ps - busy_start;
    sweep_last = int'((busy_ps + clk_period_ps - 1) / clk_period_ps) + 2;
    if (sweep_last < 8) sweep_last = 8;
    $display("configuration transfer: CFG_BUSY for %0d ns, sweeping resets over clk cycles -3..%0d", busy_ps / 1000, sweep_last);

    // A slot on the tone
    start_tone(SWEEP_BIN);
    expect_read(REG_SLOT0, 32'h0, 32'hFFFFFFFF, "SLOT0 before the tone");
    watchdog("slot from the tone", 120000);
    poll_status(32'hFF00, 32'h0100, 600000, "slot from the tone");
    expect_read(REG_SLOT0, 32'h00001000 | 32'(4 * SWEEP_BIN), 32'hFFFFFFFF, "new slot");
    expect_read(REG_IRQ_STATUS, 32'h1 << IRQ_SLOTS, 32'h1F, "SLOTS_CHANGED");
    expect_irq(1'b1, "SLOTS_CHANGED enabled");
    apb_write(REG_IRQ_STATUS, 32'h1 << IRQ_SLOTS);
    apb_write(REG_IRQ_ENABLE, 32'h0);

    // APB reset in each clk cycle of a configuration transfer, each point judged by the next symbol
    sweep_first = -3;
    symbols = sweep_last - sweep_first + 2;
    watchdog("APB reset sweep", longint'(symbols + 4) * 3 * SYMBOL_BINS);
    make_symbols(0, symbols, 16000);
    for (int s = 0; s < symbols; s++) win_expect[s] = 1'b1;
    win_reference = -1;
    win_low = 4 * SWEEP_BIN - 34;
    win_high = 4 * SWEEP_BIN - 31;
    send_symbols(0, symbols, 1, case_cycle() + 2, CHK_WINDOW);
    for (int k = sweep_first; k <= sweep_last; k++) begin
      wait (src_started > k - sweep_first);
      if (k != sweep_first) sweep_program();
      write_under_reset(REG_CTRL, 32'h3, 1'b0, 1'b1, k);
      expect_read(REG_DET_CFG, DET_CFG_RESET, 32'hFFFFFFFF, $sformatf("first read after the APB reset at %0d", k));
      expect_read(REG_CTRL, 32'h0, 32'hFFFFFFFF, "CTRL after the APB reset");
      expect_read(REG_ERASE_CFG, ERASE_CFG_RESET, 32'hFFFFFFFF, "ERASE_CFG after the APB reset");
      poll_status(STATUS_CFG_BUSY, 32'h0, 2000, "CFG_BUSY after the APB reset");
      if (src_started > k - sweep_first + 1) fail($sformatf("sweep point %0d overran its symbol", k));
    end
    wait_outputs("APB reset sweep", 4 * SYMBOL_BINS);
    apb_read(REG_SLOT0, slot);
    if (slot[12] != 1'b1 || slot[13] != 1'b1 || slot[14] != 1'b1 || int'(slot[23:16]) != symbols ||
        int'(slot[11:0]) != win_reference + 32) begin
      fail($sformatf("SLOT0 reads %08h after %0d symbols with the window at %0d", slot, symbols, win_reference));
    end

    // The core applies a write within 40 clk and 4 pclk cycles, so a symbol offered just after sees it
    watchdog("apply deadline", 12 * SYMBOL_BINS);
    sweep_program();
    make_symbols(0, 2, 16000);
    for (int s = 0; s < 2; s++) begin
      apb_write(REG_CTRL, s == 0 ? 32'h2 : 32'h3);
      deadline = rsp_end_ps + APPLY_CLK_CYCLES * clk_period_ps + APPLY_PCLK * PCLK_PERIOD_PS;
      win_expect[0] = s == 1;
      send_symbols(s * SYMBOL_BINS, 1, 1, case_cycle() + (deadline - now_ps()) / clk_period_ps + 2, CHK_WINDOW);
      wait_outputs("apply deadline", 4 * SYMBOL_BINS);
    end

    // APB reset in each clk cycle of about three status transfers. The core keeps running, so every
    // status read after the reset gives 0 until the first snapshot arrives and then exactly what it
    // gave before, within one refresh of presetn rising, and no configuration is sent.
    watchdog("status sweep", 100000);
    apb_read(REG_STATUS, status_before);
    apb_read(REG_SLOT0, slot_before);
    apb_read(REG_FFT_STAT, stat_before);
    if (status_before[15:8] == 0 || slot_before == 0 || stat_before == 0) begin
      fail($sformatf("no status before the status sweep: STATUS %08h, SLOT0 %08h, FFT_STAT %08h", status_before,
                     slot_before, stat_before));
    end
    for (int k = 0; k < 30; k++) begin
      @(posedge pclk);
      pulse_reset(1'b0, 1'b1, now_ps() + longint'(k) * clk_period_ps + 1000, RESET_PS);
      deadline = reset_rise_ps + STATUS_CLK * clk_period_ps + STATUS_PCLK * PCLK_PERIOD_PS;
      what = $sformatf("status after an APB reset at %0d", k);
      forever begin
        apb_read(REG_STATUS, data);
        if (data[15:0] != 0 && data[15:0] != status_before[15:0]) fail($sformatf("%s: STATUS reads %08h", what, data));
        apb_read(REG_SLOT0, slot);
        if (slot != 0 && slot != slot_before) fail($sformatf("%s: SLOT0 reads %08h", what, slot));
        apb_read(REG_FFT_STAT, stat);
        if (stat != 0 && stat != stat_before) fail($sformatf("%s: FFT_STAT reads %08h", what, stat));
        if (data[15:0] == status_before[15:0] && slot == slot_before && stat == stat_before) break;
        if (now_ps() > deadline) begin
          fail($sformatf("%s: STATUS %08h, SLOT0 %08h, FFT_STAT %08h one refresh after presetn rose", what, data, slot,
                         stat));
          break;
        end
      end
    end
    sweep_program();

    // Status reads 0 while the core is held in reset
    watchdog("long core reset", 20000);
    check_frames("tone on the samples");
    apb_read(REG_FFT_STAT, data);
    apb_read(REG_SLOT0, slot);
    if (data[15:0] == 0 || slot[12] == 0) begin
      fail($sformatf("no frame time (%08h) or slot (%08h) before the long core reset", data, slot));
    end
    fork
      pulse_reset(1'b1, 1'b0, now_ps() + 1000, 10 * RESET_PS);
      begin
        #300.0;
        expect_read(REG_STATUS, 32'h0, STATUS_CORE_READY | 32'hFF00, "STATUS in core reset");
        expect_read(REG_FFT_STAT, 32'h0, 32'hFFFFFFFF, "FFT_STAT in core reset");
        expect_read(REG_SLOT0, 32'h0, 32'hFFFFFFFF, "SLOT0 in core reset");
      end
    join
    poll_resend("configuration sent after the long core reset");
    apb_write(REG_IRQ_STATUS, 32'h1F);

    // APB reset during a table write. The word reads back as exactly the old value or the new one,
    // 0xFFFF, which differs in every bit from the cleared bus and registers, and no TBL_DONE follows.
    watchdog("table sweep", 400000);
    fill_table(0, 256);
    table_last = rsp_waits * 20000 / int'(clk_period_ps) + 6;
    if (table_last > 100) table_last = 100;
    $display("table write: %0d wait cycles, sweeping APB resets over clk cycles -3..%0d", rsp_waits, table_last);
    for (int k = -3; k <= table_last; k++) begin
      address = 9'(8 + k + 3);
      old_word = table_word[address];
      new_word = 16'hFFFF;
      if (old_word == 16'h0000 || old_word == 16'hFFFF) fail($sformatf("table word %0d: old value %04h", address, old_word));
      apb_write(REG_TBL_ADDR, 32'(address));
      write_under_reset(REG_TBL_DATA, 32'(new_word), 1'b0, 1'b1, k);
      #1000.0;
      expect_read(REG_TBL_ADDR, 32'h0, 32'hFFFFFFFF, "TBL_ADDR after the APB reset");
      expect_read(REG_IRQ_STATUS, 32'h0, 32'h1 << IRQ_TBL_DONE, $sformatf("no TBL_DONE after a cut table write (%0d)", k));
      apb_write(REG_TBL_CMD, 32'h1);
      expect_read(REG_TBL_DATA, 32'(16'h5A5A), 32'hFFFFFFFF, "table word 0 after a cut write");
      apb_write(REG_TBL_ADDR, 32'(address));
      apb_write(REG_TBL_CMD, 32'h1);
      apb_read(REG_TBL_DATA, data);
      if (data[15:0] != old_word && data[15:0] != new_word) begin
        fail($sformatf("table word %0d reads %04h after a cut write of %04h over %04h", address, data[15:0], new_word, old_word));
      end
      table_word[address] = data[15:0];
      apb_write(REG_IRQ_STATUS, 32'h1F);
    end

    // Core reset in each clk cycle of a table write. A write that ends with apb_pslverr reports
    // nothing, then or later, and a write that ends normally has incremented TBL_ADDR and set
    // TBL_DONE. Word 0 must keep its value and the next access must work.
    watchdog("table core reset sweep", 400000);
    for (int k = -3; k <= table_last; k++) begin
      address = 9'(200 + k);
      apb_write(REG_TBL_ADDR, 32'(address));
      apb_write(REG_IRQ_STATUS, 32'h1F);
      write_under_reset(REG_TBL_DATA, 32'h0000FFFF, 1'b1, 1'b0, k);
      refused = rsp_error;
      what = $sformatf("table write under a core reset at %0d (%s)", k, refused ? "refused" : "done");
      expect_read(REG_TBL_ADDR, 32'(refused ? address : address + 9'd1), 32'hFFFFFFFF, what);
      expect_read(REG_IRQ_STATUS, refused ? 32'h0 : 32'h1 << IRQ_TBL_DONE, 32'h1 << IRQ_TBL_DONE, what);
      apb_write(REG_IRQ_STATUS, 32'h1F);
      poll_status(STATUS_CORE_READY | STATUS_CFG_BUSY, STATUS_CORE_READY, 3000, what);
      expect_read(REG_IRQ_STATUS, 32'h0, 32'h1 << IRQ_TBL_DONE, {what, ", no TBL_DONE after the reset"});
      apb_write(REG_TBL_ADDR, 32'h0);
      apb_write(REG_TBL_CMD, 32'h1);
      expect_read(REG_TBL_DATA, 32'(16'h5A5A), 32'hFFFFFFFF, {what, ", word 0"});
      judge_cut_word(address, table_word[address], 16'hFFFF, !refused, 1'b1, what);
      new_word = 16'(16'h1357 * (k + 4));
      apb_write(REG_TBL_ADDR, 32'h1);
      apb_write(REG_TBL_DATA, 32'(new_word));
      apb_write(REG_TBL_ADDR, 32'h1);
      apb_write(REG_TBL_CMD, 32'h1);
      expect_read(REG_TBL_DATA, 32'(new_word), 32'hFFFFFFFF, {what, ", word 1 written after it"});
      expect_read(REG_IRQ_STATUS, 32'h1 << IRQ_TBL_DONE, 32'h1 << IRQ_TBL_DONE, {what, ", TBL_DONE after the next access"});
      table_word[1] = new_word;
    end
    apb_write(REG_IRQ_STATUS, 32'h1F);

    // Core reset just before the first clk edge on which the core can store a table write. The
    // transfer fails, TBL_DATA keeps the data written, and the word keeps its old value.
    watchdog("table write cut early", 200000);
    for (int shot = 0; shot < 8; shot++) begin
      address = 9'(100 + shot);
      old_word = table_word[address];
      what = $sformatf("table write cut by a core reset before its first edge (%0d)", shot);
      apb_write(REG_TBL_ADDR, 32'(address));
      write_cut_at(REG_TBL_DATA, 32'(~old_word), 1'b1, 1'b0,
                   PCLK_PERIOD_PS + TABLE_FIRST_CLK * clk_period_ps - 400);
      if (!rsp_error) fail({what, " ended without apb_pslverr"});
      expect_read(REG_TBL_ADDR, 32'(address), 32'hFFFFFFFF, what);
      expect_read(REG_TBL_DATA, 32'(~old_word), 32'hFFFFFFFF, what);
      expect_read(REG_IRQ_STATUS, 32'h0, 32'h1 << IRQ_TBL_DONE, what);
      poll_status(STATUS_CORE_READY | STATUS_CFG_BUSY, STATUS_CORE_READY, 3000, what);
      judge_cut_word(address, old_word, ~old_word, 1'b0, 1'b1, what);
      apb_write(REG_IRQ_STATUS, 32'h1F);
    end

    // Both resets in each clk cycle of a table write. The registers return to their reset values,
    // and the word follows the same rule as under a core reset alone.
    watchdog("table both resets sweep", 400000);
    for (int k = -3; k <= table_last; k++) begin
      address = 9'(140 + k + 3);
      old_word = table_word[address];
      what = $sformatf("table write under both resets at %0d", k);
      apb_write(REG_TBL_ADDR, 32'(address));
      write_under_reset(REG_TBL_DATA, 32'(~old_word), 1'b1, 1'b1, k);
      refused = rsp_aborted || rsp_error;
      expect_read(REG_TBL_ADDR, 32'h0, 32'hFFFFFFFF, what);
      expect_read(REG_TBL_DATA, 32'h0, 32'hFFFFFFFF, what);
      expect_read(REG_IRQ_STATUS, 32'h0, 32'h1 << IRQ_TBL_DONE, what);
      poll_status(STATUS_CORE_READY | STATUS_CFG_BUSY, STATUS_CORE_READY, 3000, what);
      judge_cut_word(address, old_word, ~old_word, !refused, 1'b1, what);
      apb_write(REG_IRQ_STATUS, 32'h1F);
    end

    // APB reset in each clk cycle of a table read. Its result is not reported, so TBL_DATA reads 0,
    // and the next read of the word returns it.
    watchdog("table read APB reset sweep", 400000);
    for (int k = -3; k <= table_last; k++) begin
      address = 9'(40 + k + 3);
      what = $sformatf("table read under an APB reset at %0d", k);
      apb_write(REG_TBL_ADDR, 32'(address));
      write_under_reset(REG_TBL_CMD, 32'h1, 1'b0, 1'b1, k);
      #1000.0;
      expect_read(REG_TBL_ADDR, 32'h0, 32'hFFFFFFFF, what);
      expect_read(REG_TBL_DATA, 32'h0, 32'hFFFFFFFF, what);
      expect_read(REG_IRQ_STATUS, 32'h0, 32'h1 << IRQ_TBL_DONE, what);
      apb_write(REG_TBL_ADDR, 32'(address));
      apb_write(REG_TBL_CMD, 32'h1);
      expect_read(REG_TBL_DATA, 32'(table_word[address]), 32'hFFFFFFFF, {what, ", the next read"});
      apb_write(REG_IRQ_STATUS, 32'h1F);
    end

    // Core reset in each clk cycle of a table read. A read that fails leaves TBL_DATA, TBL_ADDR and
    // TBL_DONE alone. One that ends normally has returned the word, or 0 when rst_n fell less than
    // three pclk cycles before it ended.
    watchdog("table read core reset sweep", 400000);
    for (int k = -3; k <= table_last; k++) begin
      address = 9'(70 + k + 3);
      apb_write(REG_TBL_ADDR, 32'h0);
      apb_write(REG_TBL_CMD, 32'h1);
      apb_write(REG_TBL_ADDR, 32'(address));
      apb_write(REG_IRQ_STATUS, 32'h1F);
      write_under_reset(REG_TBL_CMD, 32'h1, 1'b1, 1'b0, k);
      refused = rsp_error;
      what = $sformatf("table read under a core reset at %0d (%s)", k, refused ? "refused" : "done");
      read_end_ps = rsp_end_ps;
      expect_read(REG_TBL_ADDR, 32'(refused ? address : address + 9'd1), 32'hFFFFFFFF, what);
      apb_read(REG_TBL_DATA, data);
      if (refused && data != 32'(table_word[0])) begin
        fail($sformatf("%s: TBL_DATA reads %08h, not the %04h it held", what, data, table_word[0]));
      end else if (!refused && data != 32'(table_word[address]) &&
                   !(data == 0 && read_end_ps - reset_fall_ps < 3 * PCLK_PERIOD_PS)) begin
        fail($sformatf("%s: TBL_DATA reads %08h, not word %0d (%04h), with rst_n falling %0d ps before the end", what,
                       data, address, table_word[address], read_end_ps - reset_fall_ps));
      end
      expect_read(REG_IRQ_STATUS, refused ? 32'h0 : 32'h1 << IRQ_TBL_DONE, 32'h1 << IRQ_TBL_DONE, what);
      apb_write(REG_IRQ_STATUS, 32'h1F);
      poll_status(STATUS_CORE_READY | STATUS_CFG_BUSY, STATUS_CORE_READY, 3000, what);
      expect_read(REG_IRQ_STATUS, 32'h0, 32'h1 << IRQ_TBL_DONE, {what, ", no TBL_DONE after the reset"});
      apb_write(REG_TBL_ADDR, 32'(address));
      apb_write(REG_TBL_CMD, 32'h1);
      expect_read(REG_TBL_DATA, 32'(table_word[address]), 32'hFFFFFFFF, {what, ", the next read"});
    end
    apb_write(REG_IRQ_STATUS, 32'h1F);

    // Both resets in each clk cycle of a table read. The registers return to their reset values and
    // the next read of the word returns it.
    watchdog("table read both resets sweep", 400000);
    for (int k = -3; k <= table_last; k++) begin
      address = 9'(180 + k + 3);
      what = $sformatf("table read under both resets at %0d", k);
      apb_write(REG_TBL_ADDR, 32'(address));
      write_under_reset(REG_TBL_CMD, 32'h1, 1'b1, 1'b1, k);
      expect_read(REG_TBL_ADDR, 32'h0, 32'hFFFFFFFF, what);
      expect_read(REG_TBL_DATA, 32'h0, 32'hFFFFFFFF, what);
      expect_read(REG_IRQ_STATUS, 32'h0, 32'h1 << IRQ_TBL_DONE, what);
      poll_status(STATUS_CORE_READY | STATUS_CFG_BUSY, STATUS_CORE_READY, 3000, what);
      apb_write(REG_TBL_ADDR, 32'(address));
      apb_write(REG_TBL_CMD, 32'h1);
      expect_read(REG_TBL_DATA, 32'(table_word[address]), 32'hFFFFFFFF, {what, ", the next read"});
      apb_write(REG_IRQ_STATUS, 32'h1F);
    end

    // Core reset in each clk cycle of a configuration transfer
    watchdog("core reset sweep", 400000);
    apb_write(REG_ERASE_CFG, SWEEP_ERASE);
    for (int k = sweep_first; k <= sweep_last; k++) begin
      write_under_reset(REG_CTRL, 32'h3, 1'b1, 1'b0, k);
      expect_read(REG_STATUS, 32'h0, STATUS_CORE_READY | 32'hFF00, "STATUS after a core reset");
      expect_read(REG_CTRL, 32'h2, 32'hFFFFFFFF, $sformatf("CTRL after a core reset at %0d", k));
      expect_read(REG_ERASE_CFG, SWEEP_ERASE, 32'hFFFFFFFF, "ERASE_CFG after a core reset");
      expect_read(REG_IRQ_STATUS, 32'h1 << IRQ_CORE_RESET, 32'h1 << IRQ_CORE_RESET, "CORE_RESET");
      poll_status(STATUS_CORE_READY | STATUS_CFG_BUSY, STATUS_CORE_READY, 3000, "configuration sent after a core reset");
      apb_write(REG_IRQ_STATUS, 32'h1F);
    end

    // The configuration sent by the APB side alone brings the slot back, and excision works once enabled
    watchdog("slot after core resets", 120000);
    poll_status(32'hFF00, 32'h0100, 600000, "slot after the core resets");
    apb_write(REG_CTRL, 32'h3);
    poll_status(STATUS_CFG_BUSY, 32'h0, 3000, "EXC_EN after the core resets");
    make_symbols(0, 1, 16000);
    win_expect[0] = 1'b1;
    win_reference = -1;
    send_symbols(0, 1, 1, case_cycle() + 2, CHK_WINDOW);
    wait_outputs("excision after core resets", 4 * SYMBOL_BINS);
    expect_read(REG_SLOT0, 32'h00017000, 32'h00FFF000, "SLOT0 after one processed symbol");

    // Both resets in each clk cycle of a configuration transfer
    watchdog("both resets sweep", 400000);
    for (int k = sweep_first; k <= sweep_last; k++) begin
      write_under_reset(REG_CTRL, 32'h3, 1'b1, 1'b1, k);
      expect_read(REG_DET_CFG, DET_CFG_RESET, 32'hFFFFFFFF, "first read after both resets");
      expect_read(REG_STATUS, 32'h0, STATUS_CORE_READY | 32'hFF00, "STATUS after both resets");
      expect_read(REG_CTRL, 32'h0, 32'hFFFFFFFF, "CTRL after both resets");
      expect_read(REG_ERASE_CFG, ERASE_CFG_RESET, 32'hFFFFFFFF, "ERASE_CFG after both resets");
      poll_status(STATUS_CORE_READY | STATUS_CFG_BUSY, STATUS_CORE_READY, 3000,
                  $sformatf("core ready after both resets at %0d", k));
    end
    smp_on = 1'b0;
  endtask

  // Run selection
  initial begin
    string test;
    string list;
    int    variant;
    wait (clocks_set);
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("cases=%s", list)) list = "";
    if ($value$plusargs("case_root=%s", case_root)) case_root = {case_root, "/"};
    variant = $test$plusargs("apb_reset") ? RUN_APB_RESET : RUN_PLAIN;
    $display("test %s, clk %0d ps, pclk %0d ps", test, clk_period_ps, PCLK_PERIOD_PS);

    if (test == "workload") add_cases("workload,stack_a,stack_b,stack_top,stack_move,stack_drop,stack_renew,band_low", RUN_PLAIN);
    else if (test == "cases") add_cases(list, variant);
    else if (test == "core_reset") add_cases(list, RUN_CORE_RESET);
    else if (test == "overlap") add_cases("overlap_gap1,overlap_gap14", RUN_PLAIN);
    else if (test == "apb") test_apb();
    else if (test == "crossing") test_crossing();
    else if (test == "power_up") test_power_up($test$plusargs("core_first"));
    else fail($sformatf("unknown test %s", test));
    for (int i = 0; i < case_count; i++) run_case(case_list[i], case_variant[i]);

    // Figures go out after every case, also after a failed one. The latency covers the stacked
    // windows as well as the workload.
    if (test == "workload") begin
      if (fft_frame_max < 0) fail("workload: FFT_STAT not read");
      else $display("FIGURE fft_frame_cycles %0d", fft_frame_max);
      if (latency_run_max < 0) fail("workload: no latency measured in the run");
      else $display("FIGURE excision_latency_cycles %0d", latency_run_max);
    end

    if (errors != 0 || mismatches != 0) begin
      $display("BENCH FAIL with %0d errors, %0d mismatched bins", errors, mismatches);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
