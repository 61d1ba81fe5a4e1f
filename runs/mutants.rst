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
fifth, four slots              26 of 30     17 of 20     the word of a table write cut by a
                                                         core reset judged against the
                                                         interface's limits, with the loop
                                                         idle and running, and the reset
                                                         tests in the reset test record
sixth, r5 (54852ef)            25 of 30     17 of 20     the turn schedule of 54852ef, with
                                                         that commit's bench
seventh, s5 (be4e83b)          24 of 30     16 of 20     the lanes, starts in free cycles and
                                                         the stack cases of the run
                                                         ``test=workload``
eighth, s6 (a3cc3de)           24 of 30     15 of 20     the slot status compared after every
                                                         case; the out-of-band skip decided
                                                         at the check stage
ninth, ci3 (4950c17)           25 of 30     15 of 20     case ``band_low``, an acquisition
                                                         turn outside the band
tenth, s7 (6088cde)            25 of 30     15 of 20     the start pick in pairs and the
                                                         outside test without the adder; the
                                                         same draw under new line numbers
============================== ============ ============ =====================================

The first run's survivors were mostly in the FFT and the detector, whose
state reached the ports only through slot decisions. Reading the tone
histories through the table port, and comparing the slot table after every
frame, caught the window, twiddle, threshold and release mutants.

Fifth run
---------

The fifth run was made on the final bench, with its ten runs, into
``build/bench_h/mut1``. The "all" bar is met, and the command now fails only
its ``pending/all`` item, which says that nothing fails under the pending row
``rfi:mutants:all`` any more and that the row is to be removed.

::

    PASS  all      86.667 % (at least 85), 26 of 30 caught
    PASS  control  85 % (at least 70), 17 of 20 caught
    FAIL  pending/all: nothing fails under the pending row rfi:mutants:all: remove the row

``dfb_unit.sv:187``, ``tbl_pending`` without reset, is caught. A table
write that a core reset cuts while it waits in the unit then lands on the
first edge inside the reset. We swept ``rst_n`` in 1 ns steps over a write,
with the loop idle and running, in a copy of the bench on the original and
on the mutated RTL. C1 below is the first ``clk`` edge after the write's
access edge, 20.0 to 28.7 ns after its setup edge.

=================================== ========================== ==========================
``rst_n`` falls                     original                   mutant
=================================== ========================== ==========================
before C1 + 3 ``clk`` cycles        old word, ``apb_pslverr``  old word, ``apb_pslverr``
C1 + 3 to C1 + 4 ``clk`` cycles     old word, ``apb_pslverr``  new word, ``apb_pslverr``
after C1 + 4 ``clk`` cycles         new word, ``apb_pslverr``  new word, ``apb_pslverr``
after the acknowledge               new word, ``TBL_DONE``     new word, ``TBL_DONE``
=================================== ========================== ==========================

The acknowledge wins for ``rst_n`` falling 98 to 115 ns after the setup
edge or later, depending on the phase between the clocks. With the loop
running the original kept the old word up to 61.7 ns, as the write waited
for a free table cycle. The original's rule is clean, but the
edge on which the core stores the word is not visible at the ports, so the
interface document (*RFI excision stage interface*, Table access) now gives
what is defined: the earliest and, with the loop idle, the latest edge, the
old word before the one and the new word after the other or after a normal
end, and either word in between. The bench checks this in the crossing run,
in its sweeps of a core reset and of both resets over a write and in eight
resets placed 0.4 ns before the earliest edge with the loop idle, and in the
core reset run, where the reset falls 0.4 ns before the earliest edge of a
write while the loop reads the table. The eight resets and the core reset run
fail on the mutant. The sweeps do not, because they place each reset 6.5 ns
after a rising ``clk`` edge. The point that falls in the mutant's cycle is
then before the earliest edge only when C1 comes within 2.2 ns of the access
edge, and otherwise it is judged only as one of the two words. ::

    table write cut by a core reset before its first edge (0): word 100 reads d2c1, not its
    old 2d3e, with rst_n falling 54380 ps after the setup edge
    core reset in case bin_edge, table write cut with the loop running: word 510 reads 5555,
    not its old aaaa, with rst_n falling 54380 ps after the setup edge

Survivors
---------

The four survivors of the "all" draw are equivalent. We proved three of them
with SBY, each against the module it sits in, and the fourth is unproved.
``formal/run.sh`` runs the proofs, about 30 seconds in all. Each proof binds
a checker into the original module that follows the mutated logic beside
it, starts in reset, and asserts that everything that reads the mutated
signal sees the same value. The macros are cut, so their read data are free
in every step. No sum in any proof is wider than 38 bits, so yices is used.

====================== ============================== ======================= ===================
mutant                 what the proof shows           how                     result
====================== ============================== ======================= ===================
``exc_unit.sv:955``    the issue decision ``c_go`` is k-induction, depth 20,  PASS, 10 s
                       the same in every reachable    flops on the ungated
                       state                          ``clk`` cut
``tone_det.sv:526``    same bin in every rank step    k-induction, depth 6    PASS, 10 s
                       outside the clear, same valid
                       rank entries
``det_square.sv:23``   same result and registers,     k-induction, depth 2    PASS, 5 s
                       for the mutation at any of
                       the 56 adders
``rfi_sram_sp.sv:19``  (not proved)                   induction failed on     not proved
                                                      unreachable stage
                                                      states of the engine
====================== ============================== ======================= ===================

``exc_unit.sv:955`` (line 927 at commit 4950c17, 822 at 54852ef, 773 before
it), ``~wqa_word[0]``
stuck at 1, reserves macro 0 for every loop write of a weight-update frame,
whichever macro the write goes to. The reservation blocks an issue one cycle
after it, which in a weight-update frame is an odd cycle, and odd cycles
issue nothing. It could only meet an issue in the first cycles of a plain
frame after a weight-update frame. With four slots and the turn schedule of
54852ef the turns there are closed, because they come less than eight
cycles after the same slot's last turn, so the mutant still changes no
issue. The proof needs depth 20 on that schedule, where depth 14 sufficed
before. The same checker with eight slots fails its induction, as does one
whose mutant reserves macro 0 for every plain loop write. Run r5's sign-off drew the sixth row on the RTL of 54852ef. Its new
survivor was ``exc_unit.sv:429``, ``turn_wu`` stuck at 1, beside the four
survivors of the table above. The seventh row is ``signoff run --only
lock,design,bench,coverage,mutants`` on commit be4e83b (run s5), in which
bench and coverage passed. There the same proof runs under the mutant's
new line, 927, in the unit with lanes: ``sym_write_next`` is still read only
by ``c_sym_ok``, and ``formal/run.sh`` passes all three proofs on be4e83b,
and again after the check stage took over the out-of-band skip, with the
mutant's model given the skip as the unit has it.
On the RTL just before the starts in free cycles the least depth that
closed the induction was 15, and the same proof on z3 passed too. Its bad
inputs, a mutant model that reserves macro 0 for every plain loop write and
one without ``c_capture_ok``, fail (induction and base case).

Two survivors of the seventh draw have no proof and no test that can catch
them. ``turn_wu`` stuck at 1 gives every frame the weight-update schedule,
in which every lane still gets one turn in eight cycles. In all ten bench
runs, with a monitor on every port, the bins, indices and erasure flags were
the same, and only the cycles moved: symbol latencies by -8 to +6 cycles,
the edges of ``bin_in_ready``, the number of bins that leave before a core
reset, and status reads taken on the other side of a symbol's end. The
specification leaves all of these free. ``u_fft.u_fft_bank0.en`` stuck at 1
gave port traces identical in time and value in the same runs, since bank
0's read register is used only two cycles after one of its own enabled
reads, so it changes only power. ``exc_unit.sv:1354``, bit 2 of slot 1's
``AGE`` stuck at 0, reaches the status registers, which the bench did not
compare with the model after the stack cases.

The eighth draw (run s6) catches the ``AGE`` mutant with the status check
that now follows every case. Its new survivors are in the skip of a probe or
acquisition turn on a tone outside the band: ``c_skip`` stuck at 0 in
``c_sym_ok`` (``exc_unit.sv:713``), which lets such a turn wait for the
capture of the word that its truncated tone names, and, in control logic,
``cand_kind == K_PROBE`` stuck at 0 in ``c_skip`` (``exc_unit.sv:712``). A
probe lies outside the band only for detector bin 0, which is never a
candidate, so the second changes nothing that any input reaches. The first
needs a slot at detector bin 1 whose centre moves to tone 2, which no case
had.

The ninth draw came from the landing checks on commit 4950c17 (run ci3, a
clean checkout through ``.ci/run``). Case ``band_low`` has a slot at
detector bin 1 whose acquisition turn names tone -1, and it catches
``c_skip`` stuck at 0 in ``c_sym_ok``. The tenth draw (run s7, commit
6088cde) picks the same 30 and 20 mutants at the lines that the timing
change moved, and gives the same result, 25 of 30 and 15 of 20. Its
survivors are ``exc_unit.sv:447`` (``turn_wu``), ``tone_det.sv:526``,
``det_square.sv:23``, ``rfi_sram_sp.sv:19`` and ``exc_unit.sv:955`` in the
"all" draw, so the bar of 26 is still missed by one, and in control logic
``exc_unit.sv:1601`` (``unit_idle``), ``exc_unit.sv:732`` (``cand_kind ==
K_PROBE``), two FFT valid bits and the weight read on the end operation. ::

    OPEN  mutants      1 of 2 items passed, 775 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

``tone_det.sv:526``, the hold path of ``cand_bin[6]`` stuck at 0, was called
"read only in the cycle after it is loaded" in the fourth run's record. That
is not so. ``cand`` keeps the verdict of bin 510 across frames, so a rank
step also comes at the start of every pass B whose previous frame ended on a
candidate, with the bin left from that frame, 13 times in the workload. That
step meets the clear of the rank list and of the slot hits, so the entry it
writes is never valid, and the proof holds a second rank list fed by the
mutant's bin to the detector's own wherever an entry is valid. A checker
that also demands the same bin in that first step fails its induction.

``det_square.sv:23`` sets bit 0 of the running sum ``half_b_next`` to 0 at
one adder, and every term of that sum is shifted left by at least four. The
draw names the line but not the adder, so the proof lets an ``anyconst``
position choose any of the 56. The same proof with bit 4 flipped fails at
step 1.

``rfi_sram_sp.sv:19``, the enable of FFT bank 0 stuck at 1, adds reads while
the bank is idle, because writes keep their enable. We tried to prove that
bank 0's data are used only two cycles after the bank was enabled, with the
gate on between, given that the detector reads only while a result is held.
The induction failed on states that the engine cannot reach, such as a stage
running with its span 0, and closing it needs invariants of the stage
control that we have not written. It stays a survivor that the tool's own
set-aside analysis would take, had it finished.

The control survivors are the same as in the fourth run and the bar is met:
two FFT pipeline valid bits stuck at 1 (registers loaded when nobody samples
them) and a weight read on the end operation.

FFT bank activity
-----------------

We tried to catch ``rfi_sram_sp.sv:19`` with a check in a copy of the bench
that counted, for each FFT bank, the ``clk`` cycles with the wrapper's
``en`` high. By the schedule in the specification (section FFT engine,
Schedule), every bank takes 256 accesses in each of stages 2 to 9. The pair
that stage 1 writes also takes that stage's writes, 256 a bank, and the
detector's reads, at most 512 a bank, because the detector may read both
Z[k] and Z[512-k] for every k. A bank therefore takes at most 2,816 accesses in a
frame and 4,864 in any two, and the copy held each bank's count since the
last core reset to that figure for the frames that the samples had
completed. The RTL reads each pair of bins once, 257 reads a bank.

======================================== ==================
RTL under the copy                       bench runs passed
======================================== ==================
as it is                                 10 of 10
bank 0's ``en`` tied to 1 in ``fft_eng`` 0 of 10
bank 0's ``A_MEN`` alone tied to 1       10 of 10
======================================== ==================

With ``en`` tied to 1 every run failed in the first cycle after a core
reset::

    ERROR 117.383 ns [case workload]: FFT bank 0 enabled in 1 cycles, over the 0 that 0 frames allow

The check cannot stand in the bench, however. Sign-off's design check fails
on its references into ``dut``, and the mutant check builds the bench
against a flattened netlist whose nets are renamed, where it does not
build. Nor would it see the mutant. In that netlist the mutant is an OR of
the wrapper's ``en`` with the mutant's switch at the macro's ``A_MEN`` pin,
so ``en`` itself is unchanged, and the copy with ``A_MEN`` alone tied to 1
passed all ten runs. ::

    FAIL  design       13 of 14 items passed, 3 s
            fail bench/inside: 4 places where the bench reaches inside the design: tb/rfi_tb.sv:642 dut.u_fft, ...
    ERROR mutants      0 of 1 items passed, 33 s
            error run: the bench does not build: %Error: tb/rfi_tb.sv:642:25: Can't find definition of 'u_fft' in dotted scope/variable: 'dut.u_fft'

Nothing at the ports shows the mutant, so it stays a survivor under the
pending row for the "all" draw. The RTL and the bench are as in run s7, so
that run's figures, 25 of 30 and 15 of 20, still stand. The mutant check was
not run again.
