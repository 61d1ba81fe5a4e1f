`timescale 1ns/1ps
// Scan shift through the eight chains of a gate-level netlist
module scan_shift_tb;

  localparam int MAX_CYCLES = 65536;

  logic       clk = 1'b0;
  logic       pclk = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  logic [7:0] pattern [0:MAX_CYCLES-1];
  string      pattern_path;
  string      trace_path;
  int         cycles;
  int         trace;

  // Functional inputs idle, resets held inactive
  rfi_top dut (
    .clk(clk),
    .rst_n(1'b1),
    .pclk(pclk),
    .presetn(1'b1),
    .smp_valid(1'b0),
    .smp_data(16'h0000),
    .bin_in_valid(1'b0),
    .bin_in_index(12'h000),
    .bin_in_re(16'h0000),
    .bin_in_im(16'h0000),
    .bin_in_ready(),
    .bin_out_valid(),
    .bin_out_index(),
    .bin_out_re(),
    .bin_out_im(),
    .bin_out_erasure(),
    .bin_out_ready(1'b1),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'h000),
    .apb_pwdata(32'h00000000),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr(),
    .apb_irq(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Both clocks at 25 MHz in phase. In cycle k, scan_out is sampled and
  // scan_in[k] applied, and the rising edge follows 5 ns later.
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_path) || !$value$plusargs("trace=%s", trace_path)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $display("scan_shift_tb: ERROR needs +pattern=, +trace= and +cycles=");
      $finish;
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $display("scan_shift_tb: ERROR %0d cycles is out of range", cycles);
      $finish;
    end
    $readmemh(pattern_path, pattern, 0, cycles - 1);
    trace = $fopen(trace_path, "w");
    if (trace == 0) begin
      $display("scan_shift_tb: ERROR cannot write %s", trace_path);
      $finish;
    end

    #5;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      $fdisplay(trace, "%b", scan_out);
      scan_in = pattern[cycle];
      #5;
      clk = 1'b1;
      pclk = 1'b1;
      #20;
      clk = 1'b0;
      pclk = 1'b0;
      #15;
    end

    $fclose(trace);
    $display("scan_shift_tb: DONE %0d cycles", cycles);
    $finish;
  end

endmodule
