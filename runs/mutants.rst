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
fourth, four slots             25 of 30     17 of 20     a carrier moving to kb+1 and kb-1 of
                                                         its slot, the exact frame time of
                                                         2,616 cycles, a core reset swept
                                                         over a table write
============================== ============ ============ =====================================

The first run's survivors were mostly in the FFT and the detector, whose
state reached the ports only through slot decisions. Reading the tone
histories through the table port, and comparing the slot table after every
frame, caught the window, twiddle, threshold and release mutants.

Survivors of the fourth run, with what we found:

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
- ``dfb_unit.sv:187``, ``tbl_pending`` without reset: a table write cut by a
  core reset then lands on the first edge inside the reset, with no
  acknowledge. The only difference at the ports is whether the word in
  flight takes its new value, which the interface leaves open because a
  core reset can disturb the table. The sweep of a core reset over a table
  write checks every other word and the next accesses, and passes with the
  mutant. It is one of the weaknesses of this bench that the sweep runs
  with the loop idle.
- Control: two FFT pipeline valid bits stuck at 1 (registers loaded when
  nobody samples them) and a weight read on the end operation.

The "all" bar is not met, and the item stands in ``signoff/pending``.
