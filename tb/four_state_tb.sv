`timescale 1ns/1ps
// Four-state run of a gate-level netlist through both resets and an idle stretch
module four_state_tb;

  localparam real CLK_PERIOD_NS  = 8.695;
  localparam real PCLK_PERIOD_NS = 20.0;
  localparam real PCLK_OFFSET_NS = 3.1;
  localparam real RESET_START_NS = 30.0;
  localparam real RESET_NS       = 100.0;
  localparam real SETTLE_NS      = 2 * PCLK_PERIOD_NS;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  wire        bin_in_ready;
  wire        bin_out_valid;
  wire [11:0] bin_out_index;
  wire [15:0] bin_out_re;
  wire [15:0] bin_out_im;
  wire        bin_out_erasure;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire        apb_irq;
  wire [7:0]  scan_out;

  int          cycles;
  int          samples = 0;
  int          unknown_samples = 0;
  logic [15:0] reported = '0;
  logic        check_control = 1'b0;
  logic        check_data = 1'b0;

  // Every input idle and known, functional mode
  rfi_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .smp_valid(1'b0),
    .smp_data(16'h0000),
    .bin_in_valid(1'b0),
    .bin_in_index(12'h000),
    .bin_in_re(16'h0000),
    .bin_in_im(16'h0000),
    .bin_in_ready(bin_in_ready),
    .bin_out_valid(bin_out_valid),
    .bin_out_index(bin_out_index),
    .bin_out_re(bin_out_re),
    .bin_out_im(bin_out_im),
    .bin_out_erasure(bin_out_erasure),
    .bin_out_ready(1'b1),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'h000),
    .apb_pwdata(32'h00000000),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // Clocks, free-running and asynchronous to each other
  always #(CLK_PERIOD_NS / 2) clk = ~clk;

  initial begin
    #(PCLK_OFFSET_NS);
    forever #(PCLK_PERIOD_NS / 2) pclk = ~pclk;
  end

  task automatic check(input int index, input string name, input logic [31:0] value, input int width);
    string bits;
    samples++;
    if ($isunknown(value)) begin
      unknown_samples++;
      if (!reported[index]) begin
        reported[index] = 1'b1;
        bits = "";
        for (int bit_index = width - 1; bit_index >= 0; bit_index--)
          bits = {bits, $sformatf("%b", value[bit_index])};
        $display("four_state_tb: unknown %s = %s at %t", name, bits, $realtime);
      end
    end
  endtask

  // Outputs are sampled at the falling edge of their own clock
  always @(negedge clk) begin
    if (check_control) begin
      check(0, "bin_in_ready", bin_in_ready, 1);
      check(1, "bin_out_valid", bin_out_valid, 1);
      check(2, "bin_out_erasure", bin_out_erasure, 1);
      check(3, "scan_out", scan_out, 8);
    end
    if (check_data) begin
      check(4, "bin_out_index", bin_out_index, 12);
      check(5, "bin_out_re", bin_out_re, 16);
      check(6, "bin_out_im", bin_out_im, 16);
    end
  end

  always @(negedge pclk) begin
    if (check_control) begin
      check(7, "apb_pready", apb_pready, 1);
      check(8, "apb_pslverr", apb_pslverr, 1);
      check(9, "apb_irq", apb_irq, 1);
    end
    if (check_data)
      check(10, "apb_prdata", apb_prdata, 32);
  end

  // Unknown start, both resets for their minimum length, then idle
  initial begin
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("cycles=%d", cycles) || cycles < 1) begin
      $display("four_state_tb: ERROR needs +cycles= with a positive count");
      $finish;
    end

    #(RESET_START_NS);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(SETTLE_NS);
    check_control = 1'b1;
    #(RESET_NS - SETTLE_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    check_data = 1'b1;
    $display("four_state_tb: resets low from %t to %t", RESET_START_NS, $realtime);

    repeat (cycles) @(posedge clk);
    @(negedge pclk);
    @(negedge clk);
    $display("four_state_tb: after %0d clk cycles bin_in_ready=%b bin_out_valid=%b bin_out_erasure=%b scan_out=%b",
             cycles, bin_in_ready, bin_out_valid, bin_out_erasure, scan_out);
    $display("four_state_tb: apb_pready=%b apb_pslverr=%b apb_irq=%b apb_prdata=%h bin_out_index=%h re=%h im=%h",
             apb_pready, apb_pslverr, apb_irq, apb_prdata, bin_out_index, bin_out_re, bin_out_im);
    $display("four_state_tb: %0d samples, %0d unknown", samples, unknown_samples);
    if (samples > 0 && unknown_samples == 0)
      $display("four_state_tb: PASS");
    else
      $display("four_state_tb: FAIL");
    $finish;
  end

endmodule
