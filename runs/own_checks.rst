Own checks, seen to fail
========================

``make own-checks`` runs the project's own checks after the sign-off
command. Each was run once on a bad input and failed, as below. The bad
inputs were copies in the build folder and are not kept.

=========================== ============================================= ==========================================================
check                       bad input                                     what it printed
=========================== ============================================= ==========================================================
scan shift simulation       the eight-slot netlist, whose SCD pins float  every chain "never repeats scan_in[i] at any delay
                                                                          (stuck at 0)", exit 1
scan shift simulation       a stitched netlist with one flop bypassed     "the chains hold 8429 flops, the netlist has 8430"
four-state simulation       synthesized netlist with the reset of         "unknown bin_out_erasure = x at 78.264 ns", exit 1
                            ``bin_out_erasure`` tied off
four-state simulation       the stitched placement netlist (a real fault) ``scan_out = x0x0xxxx`` after reset
clock check                 the first trunk buffer swapped to ``buf_1``   slew 0.708 ns over 0.50, insertion delay 4.379 ns
clock check                 a SPEF cut after 1,000 nets                   2,456 clk and 261 pclk drivers without parasitics
clock check                 an SDC that disables the trunk buffer         19,010 of 19,012 pins with no arrival of clk
layout check                6,499 cells renamed as hold buffers           hold buffers 9.38% of cell area
layout check                a core 100 um narrower                        core differs from the floorplan, aspect 1.2450
TopMetal2 check             one 10 um box on TopMetal2                    "1 TopMetal2 shapes"
TopMetal2 check             lines 6 and 2 um wide, 4 um apart, 100 um     TM2.bR flagged (not at 6 um apart, nor for a 45 um run)
floorplan check (CI)        one SCD open, the lockup latch bypassed, one  five failures, among them "1264 scan flops are on no
                            gate's SCE off scan_en                        chain" and "has its scan enable off scan_en"
floorplan check (CI)        a core one row short (the first outline by    "core 2167.200 x 1659.420 um is not the fixed 2167.2 x
                            number, whose bottom margin was not a whole   1663.2 um"
                            number of rows)
floorplan check (CI)        the chains as first stitched                  "ends on u_exc/buf_data[189]$_DFFE_PP_, which has no
                                                                          reset" for six chains
=========================== ============================================= ==========================================================

The four-state failure on the stitched netlist was a fault of the
stitching, not of the check: six of the eight chains ended on flops without
a reset, so ``scan_out`` was unknown in func mode after reset. The stitching
now ends every chain on a flop with a reset.

What the checks leave out. Both simulations run with zero delay, so scan
hold and the lockup latch under real skew are left to the timing of shift
mode. The scan run shifts only, with no capture cycle and no reset in test
mode, and finds each chain's length from the delay rather than from a list
of its flops. The four-state run covers both resets together, once, with
the inputs idle, and sees only an unknown value that reaches a port. The
clock check measures skew as the spread of late arrivals, without the OCV
spread between early and late.
