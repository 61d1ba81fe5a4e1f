// RFI excision stage
module rfi_top #(
  parameter int SLOTS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  input  logic        smp_valid,
  input  logic [15:0] smp_data,

  input  logic        bin_in_valid,
  input  logic [11:0] bin_in_index,
  input  logic [15:0] bin_in_re,
  input  logic [15:0] bin_in_im,
  output logic        bin_in_ready,

  output logic        bin_out_valid,
  output logic [11:0] bin_out_index,
  output logic [15:0] bin_out_re,
  output logic [15:0] bin_out_im,
  output logic        bin_out_erasure,
  input  logic        bin_out_ready,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Slot count
  // The latency limit is met with four slots only, so the top refuses any other count.
  if (SLOTS != 4) begin : g_slots_refused
    $fatal(1, "rfi_top: SLOTS is %0d, and only 4 is supported", SLOTS);
  end

  // Resets
  logic core_rst_n;
  logic apb_rst_n;

  rfi_reset_sync u_core_rst (
    .clk(clk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  rfi_reset_sync u_apb_rst (
    .clk(pclk),
    .rst_in_n(presetn),
    .test_mode(test_mode),
    .rst_out_n(apb_rst_n)
  );

  // Configuration
  logic                  cfg_exc_en;
  logic                  cfg_det_en;
  logic [2:0]            cfg_avg_shift;
  logic [7:0]            cfg_thresh;
  logic [3:0]            cfg_persist;
  logic [3:0]            cfg_release;
  logic [7:0]            cfg_min_power;
  logic [3:0]            cfg_mu_a_shift;
  logic [3:0]            cfg_mu_w_shift;
  logic [6:0]            cfg_k;
  logic [15:0]           cfg_err_thresh;
  logic [7:0]            cfg_erase_age;
  logic [3:0]            cfg_quiet_en;
  logic [3:0][11:0]      cfg_quiet_start;
  logic [3:0][11:0]      cfg_quiet_end;

  // Window to FFT
  logic                  frm_done;
  logic                  win_rd_en;
  logic [8:0]            win_rd_point;
  logic                  win_rd_valid;
  logic [15:0]           win_rd_re;
  logic [15:0]           win_rd_im;

  // FFT to detector
  logic                  fft_done;
  logic                  det_rd_en;
  logic [8:0]            det_rd_bin;
  logic                  det_rd_valid;
  logic [15:0]           det_rd_re;
  logic [15:0]           det_rd_im;
  logic                  det_release;

  // Slot table
  logic [SLOTS-1:0]        slot_active;
  logic [SLOTS-1:0][8:0]   slot_bin;
  logic [SLOTS-1:0]        slot_gen;

  // Status and events
  logic                    ev_overrun;
  logic                    ev_slots;
  logic                    ev_seq_err;
  logic [15:0]             fft_max_cycles;
  logic [15:0]             overrun_count;
  logic [SLOTS-1:0][11:0]  slot_centre;
  logic [SLOTS-1:0][7:0]   slot_age;
  logic [SLOTS-1:0]        slot_trained;
  logic [SLOTS-1:0]        slot_erasing;

  // Table access
  logic                  tbl_req;
  logic                  tbl_sel;
  logic                  tbl_we;
  logic [8:0]            tbl_addr;
  logic [15:0]           tbl_wdata;
  logic                  tbl_ack;
  logic [31:0]           tbl_rdata;
  logic                  bits_req;
  logic                  bits_ack;
  logic [15:0]           bits_rdata;
  logic                  hist_req;
  logic                  hist_ack;
  logic [31:0]           hist_rdata;

  // tbl_sel is held from the request until the next one, so the read data are steady at the ack
  assign bits_req  = tbl_req & ~tbl_sel;
  assign hist_req  = tbl_req & tbl_sel;
  assign tbl_ack   = bits_ack | hist_ack;
  assign tbl_rdata = tbl_sel ? hist_rdata : {16'd0, bits_rdata};

  win_ovl u_win (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .frm_done(frm_done),
    .win_rd_en(win_rd_en),
    .win_rd_point(win_rd_point),
    .win_rd_valid(win_rd_valid),
    .win_rd_re(win_rd_re),
    .win_rd_im(win_rd_im)
  );

  fft_eng u_fft (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .cfg_det_en(cfg_det_en),
    .frm_done(frm_done),
    .win_rd_en(win_rd_en),
    .win_rd_point(win_rd_point),
    .win_rd_valid(win_rd_valid),
    .win_rd_re(win_rd_re),
    .win_rd_im(win_rd_im),
    .fft_done(fft_done),
    .det_rd_en(det_rd_en),
    .det_rd_bin(det_rd_bin),
    .det_rd_valid(det_rd_valid),
    .det_rd_re(det_rd_re),
    .det_rd_im(det_rd_im),
    .det_release(det_release),
    .ev_overrun(ev_overrun),
    .fft_max_cycles(fft_max_cycles),
    .overrun_count(overrun_count)
  );

  tone_det #(.SLOTS(SLOTS)) u_det (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .cfg_det_en(cfg_det_en),
    .cfg_avg_shift(cfg_avg_shift),
    .cfg_thresh(cfg_thresh),
    .cfg_persist(cfg_persist),
    .cfg_release(cfg_release),
    .cfg_min_power(cfg_min_power),
    .fft_done(fft_done),
    .det_rd_en(det_rd_en),
    .det_rd_bin(det_rd_bin),
    .det_rd_valid(det_rd_valid),
    .det_rd_re(det_rd_re),
    .det_rd_im(det_rd_im),
    .det_release(det_release),
    .slot_active(slot_active),
    .slot_bin(slot_bin),
    .slot_gen(slot_gen),
    .ev_slots(ev_slots),
    .hist_req(hist_req),
    .hist_addr(tbl_addr),
    .hist_ack(hist_ack),
    .hist_rdata(hist_rdata)
  );

  // Excision loop: exc_unit and dfb_unit
  // LOOP BEGIN
  logic                  op_valid;
  logic                  op_probe;
  logic                  op_end;
  logic                  op_sweep;
  logic [2:0]            op_slot;
  logic [10:0]           op_tone;
  logic                  op_trained;
  logic                  op_weight_update;
  logic [5:0]            op_weight_offset;
  logic [5:0]            op_kernel_index;
  logic                  op_kernel_valid;
  logic [3:0]            op_mu_a_shift;
  logic [3:0]            op_mu_w_shift;
  logic                  op_quiet;
  logic                  amp_clear;
  logic [2:0]            amp_clear_slot;
  logic signed [15:0]    weight_re;
  logic signed [16:0]    weight_sum;
  logic signed [16:0]    weight_diff;
  logic signed [15:0]    amp_re;
  logic signed [15:0]    amp_im;
  logic signed [16:0]    amp_sum;
  logic signed [15:0]    corr_re;
  logic signed [15:0]    corr_im;
  logic signed [15:0]    err_re;
  logic signed [15:0]    err_im;
  logic [17:0]           err_mean;

  exc_unit #(.SLOTS(SLOTS)) u_exc (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .cfg_exc_en(cfg_exc_en),
    .cfg_mu_a_shift(cfg_mu_a_shift),
    .cfg_mu_w_shift(cfg_mu_w_shift),
    .cfg_k(cfg_k),
    .cfg_err_thresh(cfg_err_thresh),
    .cfg_erase_age(cfg_erase_age),
    .cfg_quiet_en(cfg_quiet_en),
    .cfg_quiet_start(cfg_quiet_start),
    .cfg_quiet_end(cfg_quiet_end),
    .slot_active(slot_active),
    .slot_bin(slot_bin),
    .slot_gen(slot_gen),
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
    .ev_seq_err(ev_seq_err),
    .slot_centre(slot_centre),
    .slot_age(slot_age),
    .slot_trained(slot_trained),
    .slot_erasing(slot_erasing),
    .op_valid(op_valid),
    .op_probe(op_probe),
    .op_end(op_end),
    .op_sweep(op_sweep),
    .op_slot(op_slot),
    .op_tone(op_tone),
    .op_trained(op_trained),
    .op_weight_update(op_weight_update),
    .op_weight_offset(op_weight_offset),
    .op_kernel_index(op_kernel_index),
    .op_kernel_valid(op_kernel_valid),
    .op_mu_a_shift(op_mu_a_shift),
    .op_mu_w_shift(op_mu_w_shift),
    .op_quiet(op_quiet),
    .amp_clear(amp_clear),
    .amp_clear_slot(amp_clear_slot),
    .weight_re(weight_re),
    .weight_sum(weight_sum),
    .weight_diff(weight_diff),
    .amp_re(amp_re),
    .amp_im(amp_im),
    .amp_sum(amp_sum),
    .corr_re(corr_re),
    .corr_im(corr_im),
    .err_re(err_re),
    .err_im(err_im),
    .err_mean(err_mean)
  );

  dfb_unit #(.SLOTS(SLOTS)) u_dfb (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .op_valid(op_valid),
    .op_probe(op_probe),
    .op_end(op_end),
    .op_sweep(op_sweep),
    .op_slot(op_slot),
    .op_tone(op_tone),
    .op_trained(op_trained),
    .op_weight_update(op_weight_update),
    .op_weight_offset(op_weight_offset),
    .op_kernel_index(op_kernel_index),
    .op_kernel_valid(op_kernel_valid),
    .op_mu_a_shift(op_mu_a_shift),
    .op_mu_w_shift(op_mu_w_shift),
    .op_quiet(op_quiet),
    .amp_clear(amp_clear),
    .amp_clear_slot(amp_clear_slot),
    .weight_re(weight_re),
    .weight_sum(weight_sum),
    .weight_diff(weight_diff),
    .amp_re(amp_re),
    .amp_im(amp_im),
    .amp_sum(amp_sum),
    .corr_re(corr_re),
    .corr_im(corr_im),
    .err_re(err_re),
    .err_im(err_im),
    .err_mean(err_mean),
    .tbl_req(bits_req),
    .tbl_we(tbl_we),
    .tbl_addr(tbl_addr),
    .tbl_wdata(tbl_wdata),
    .tbl_ack(bits_ack),
    .tbl_rdata(bits_rdata)
  );
  // LOOP END

  apb_regs #(.SLOTS(SLOTS)) u_apb (
    .pclk(pclk),
    .apb_rst_n(apb_rst_n),
    .clk(clk),
    .core_rst_n(core_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq),
    .cfg_exc_en(cfg_exc_en),
    .cfg_det_en(cfg_det_en),
    .cfg_avg_shift(cfg_avg_shift),
    .cfg_thresh(cfg_thresh),
    .cfg_persist(cfg_persist),
    .cfg_release(cfg_release),
    .cfg_min_power(cfg_min_power),
    .cfg_mu_a_shift(cfg_mu_a_shift),
    .cfg_mu_w_shift(cfg_mu_w_shift),
    .cfg_k(cfg_k),
    .cfg_err_thresh(cfg_err_thresh),
    .cfg_erase_age(cfg_erase_age),
    .cfg_quiet_en(cfg_quiet_en),
    .cfg_quiet_start(cfg_quiet_start),
    .cfg_quiet_end(cfg_quiet_end),
    .ev_overrun(ev_overrun),
    .ev_slots(ev_slots),
    .ev_seq_err(ev_seq_err),
    .fft_max_cycles(fft_max_cycles),
    .overrun_count(overrun_count),
    .slot_active(slot_active),
    .slot_centre(slot_centre),
    .slot_age(slot_age),
    .slot_trained(slot_trained),
    .slot_erasing(slot_erasing),
    .tbl_req(tbl_req),
    .tbl_sel(tbl_sel),
    .tbl_we(tbl_we),
    .tbl_addr(tbl_addr),
    .tbl_wdata(tbl_wdata),
    .tbl_ack(tbl_ack),
    .tbl_rdata(tbl_rdata)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
