Mutant runs
===========

``signoff run signoff/rfi.toml --only mutants`` draws 30 mutants over all
modules and 20 more in control logic. The bars are 85% and 70% caught.

============================== ============ ============ =====================================
run                            all          control      change before it
============================== ============ ============ =====================================
first, eight slots             18 of 30     12 of 20     the bench as first written
second, eight slots            25 of 30     17 of 20     history readback, slot table after
                                                         every frame, ranking and release
                                                         case, latency bounds, sharper reset
                                                         checks
third, four slots (f068e8c)    24 of 30     16 of 20     the slot count changed the draw
============================== ============ ============ =====================================

The first run's survivors were mostly in the FFT and the detector, whose
state reached the ports only through slot decisions. Reading the tone
histories through the table port, and comparing the slot table after every
frame, caught the window, twiddle, threshold and release mutants.

Survivors of the third run, with what we found:

- ``det_square.sv:23``, bit 0 of a partial sum stuck at 0: every term of
  that sum is shifted left by at least four, so the bit is always 0 and the
  mutant is equivalent. The tool's proof did not finish on this design.
- ``tone_det.sv:526``, ``cand_bin[6]`` stuck at 0 on its hold path: the
  register is read only in the cycle after it is loaded, so this is
  equivalent too.
- ``rfi_sram_sp.sv:19``, FFT bank 0 enable stuck at 1: it only adds reads
  that nobody uses. The tool sets such RAM-pin mutants aside when its
  analysis finishes, which it did not here.
- ``exc_unit.sv:773``, a write-queue reservation stuck at 1: it reserves a
  symbol-buffer macro one cycle too often, which moves no output and no
  latency of any case.
- ``dfb_unit.sv:187``, ``tbl_pending`` without reset, and
  ``det_slots.sv:35``, a bit of the kept-slot comparison at kb+1: neither
  is reached by a case yet. Tests for both are being added.
- Control: two FFT pipeline valid bits stuck at 1 (registers loaded when
  nobody samples them), a weight read on the end operation, and a bit of
  the frame-time counter's start value.

The "all" bar is not met, and the item stands in ``signoff/pending``.
