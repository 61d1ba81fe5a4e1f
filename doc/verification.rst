Verification plan
=================

The block is checked against a bit-exact reference model in ``model/``. The
model follows the specification's arithmetic and writes, for each directed
case, the stimulus and the expected output to ``tests/cases/NAME/``. The
self-checking testbench in ``tb/`` drives ``rfi_top`` from those files and
compares every output bin, its index and its erasure flag with the model's.

Case files
----------

Every file is read with ``$readmemh``, one hexadecimal value a line, and
states its generator on its first line as a ``//`` comment.

================ ======= ==============================================================
file             digits  line
================ ======= ==============================================================
``params.hex``   8       the case parameters below, one a line
``cfg.hex``      11      an APB write: address (3 digits) then data (8 digits)
``samples.hex``  4       a sample
``sym.hex``      8       the cycle at which bin 0 of a symbol is first offered
``bins.hex``     11      an input bin: index (3), real (4), imaginary (4)
``expect.hex``   12      an output bin: erasure (1), index (3), real (4), imaginary (4)
================ ======= ==============================================================

``params.hex`` holds, in this order:

===== ===================================================================
line  meaning
===== ===================================================================
0     number of samples
1     number of symbols
2     bin gap: cycles from one bin's acceptance to the next bin's offer, 1 or more
3     number of APB writes in ``cfg.hex``
4     cycle of the first sample
5     output back-pressure: 0 keeps ``bin_out_ready`` high, any other value
      seeds a 16-bit Fibonacci LFSR (taps 16, 14, 13, 11) whose bit 0 and
      bit 1 both low drop ``bin_out_ready`` for that cycle
6     number of expected output bins
===== ===================================================================

Cycles count ``clk`` rising edges from the first edge after ``rst_n`` rises,
which is cycle 0. The testbench writes ``cfg.hex`` over APB from cycle 0, in
order, and the case leaves enough cycles before its first sample for it.
Sample i is offered at the first-sample cycle plus the sum of the spacings
before it, which alternate 7, 6, 7, 6 cycles (6.5 on average, against
6.51 at the real rate). Bin 0 of symbol n is offered at its ``sym.hex``
cycle, or when the previous bin has been accepted if that is later, and each
later bin of the symbol a bin gap after the previous one's acceptance.

The model computes the slot table after every frame and knows which frames
change it. A case places each symbol's bin 0 at least 200 cycles outside the
specification's commit window, 4,500 to 5,100 cycles after the completion of
a frame that changes the table, so the table that a symbol uses is known.
Frame f completes with sample 512f + 1023.

Cases
-----

========================= ================================================================
case                      what it shows
========================= ================================================================
``workload``              sustained traffic at the real sample rate, symbols back to back
                          and spaced, eight slots, a slot moved from the top of the band
                          to the bottom between back-to-back symbols (review R7); gives
                          ``fft_frame_cycles``, ``excision_latency_cycles`` and the
                          activity for power
``phase_step``            a carrier whose phase steps 270 degrees a symbol; the residual
                          on both halves of the window (R1)
``sloped``                a received spectrum 40 dB down at the top, carriers at both ends (R2)
``quiet_band``            a carrier inside a quiet band with b = 0 (R3)
``cluster``               two carriers 21 tones apart (R4)
``band_edges``            centres near 2,046 and 1,982, and near 10 and 74 (R4)
``bin_edge``              a carrier at a detector bin's edge (R5)
``no_carrier``            quiet input after reset: no slot is assigned (R10)
``unloaded_centre``       every tone nearest a slot's centre has b = 0 outside any quiet band
``overlap_gap1``          two overlapping windows (centres 400 and 408), bins back to back
``overlap_gap3``          the same data with a bin gap of 3; the same expected output
``overlap_gap14``         the same data with a bin gap of 14; the same expected output
========================= ================================================================
