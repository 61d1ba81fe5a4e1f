Verification plan
=================

The block is checked against a bit-exact reference model in ``model/``. The
model follows the specification's arithmetic and writes, for each directed
case, the stimulus and the expected output to ``tests/cases/NAME/``. The
self-checking testbench in ``tb/`` drives ``rfi_top`` from those files and
compares every output bin, its index and its erasure flag with the model's.
It also compares the slot table after every frame and the 512 tone histories
after the last frame, because the detector's state shows at the ports only
through them.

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
``slots.hex``    26      the slot table after a frame: active mask (2), then the
                         detector bin kb of slots 0 to 7 (3 each, 0 when inactive or absent)
``hist.hex``     8       a history word after the last frame, bin 0 first: c[k] in
                         bits 31:24, a[k] in bits 23:0
``latency.hex``  8       a bound on the symbol's ``excision_latency_cycles``, or 0
``status.hex``   16      slots 0 to 3 in turn: a mask (8), then the expected value of
                         ``SLOTs`` after the case's last symbol (8)
================ ======= ==============================================================

In the active mask, bit s is slot s. ``slots.hex`` has a line for every frame
of the samples, ``hist.hex`` always 512 lines and ``latency.hex`` a line for
every symbol. After a case's last bin has left and one status refresh has
passed, the bench reads ``SLOT0`` to ``SLOT3`` and compares the bits under
each mask, which holds every field of an active slot, only ``ACTIVE`` and
the unused bits of an inactive one, and leaves out ``AGE``, ``TRAINED`` and
``ERASING`` of a slot that never processed a symbol. A case may have no symbols, and its ``sym.hex``, ``bins.hex``,
``expect.hex`` and ``latency.hex`` then hold only the comment.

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
7     number of frames, the lines of ``slots.hex``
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

Detector state
--------------

The testbench reads ``STATUS`` and ``SLOT0`` to ``SLOT7`` once for every frame,
5,200 cycles after the frame completes. That is after the commit window and
the status refresh (64 ``clk`` and 8 ``pclk`` cycles), and the reads end well
before the next frame's commit at 7,828 cycles. ``SLOT_ACTIVE`` and each
``ACTIVE`` bit must match the mask. An active slot's ``CENTRE`` must lie in
4kb-2 to 4kb+1, which holds both before and after the centre move. A reset
puts these reads on hold, and a core reset starts them again at frame 0 of
the replay.

Once the last frame's table has been checked, passes A and B of that frame
are over and no frame follows, so the testbench sets ``TBL_ADDR`` to
``0x1000`` and reads all 512 history words with ``TBL_CMD.READ``. Each must
equal its line in ``hist.hex``. Both the averages and the persistence counts
are compared, so a change in the window, the FFT, the split, the power or
the candidate test shows even where it moves no slot.

Latency bounds
--------------

``latency.hex`` gives a bound for every symbol that meets no other one in the
block: the symbol before it has left by the time its bin 0 is offered, the
next is offered only after the bound, and there is no back-pressure. Other
symbols get 0 and only the specification's limit of 2,600 cycles. The model
takes every step at the latest time that the specification allows, counting
from the acceptance of bin 2,047:

- bin x was accepted by (2047 - x) bin gaps before, and its word can be read
  8 cycles after its odd bin is in,
- a slot gets a turn every 8 cycles, in a weight-update symbol as well
  (every 16 there if more than four slots are built), and an operation
  issues by one turn after it is ready and one turn after the slot's
  previous operation,
- a slot uses five probe turns when new, three turns to choose its centre,
  eight acquisition turns, 64 sweep turns and an end turn, and turns on
  tones outside the band count as used,
- an operation waits until every slot with a higher centre that covers its
  tone has written it back, 16 cycles after its own operation there, and
  until a new higher slot whose possible windows cover the tone has chosen
  its centre,
- bins leave one a cycle, in order, 12 cycles after they are captured and
  every slot covering them has finished, and one cycle is added for every
  operation of the symbol, which may take the output's macro.

The bound is therefore loose where many slots run and close where one or
two slots decide the latency. For example, a symbol with one kept slot at
tone 2,020 gets 722 cycles, plain or weight-update, so a weight-update
symbol in which a slot runs at half rate exceeds its bound.

Cases
-----

========================= ================================================================
case                      what it shows
========================= ================================================================
``workload``              sustained traffic at the real sample rate, symbols back to back
                          and spaced, four slots, a slot moved from the top of the band
                          to the bottom between back-to-back symbols (review R7); gives
                          ``fft_frame_cycles`` and the activity for power; its run
                          also runs the six stack cases and ``band_low`` below and prints
                          ``excision_latency_cycles`` as the largest latency of all eight
``phase_step``            a carrier whose phase steps 270 degrees a symbol; the residual
                          on both halves of the window (R1)
``sloped``                a received spectrum 40 dB down at the top, carriers at both ends (R2)
``quiet_band``            a carrier inside a quiet band with b = 0 (R3)
``cluster``               two carriers 21 tones apart (R4)
``band_edges``            centres near 2,046 and 1,982, and near 10 and 74 (R4)
``bin_edge``              a carrier at a detector bin's edge (R5)
``band_low``              a slot at detector bin 1 whose centre moves to tone 2, so that
                          its acquisition turn on tone -1 lies outside the band and is
                          used up without an operation
``no_carrier``            quiet input after reset: no slot is assigned (R10)
``unloaded_centre``       every tone nearest a slot's centre has b = 0 outside any quiet band
``overlap_gap1``          three overlapping windows (centres 400, 412 and 424), the
                          highest centre the strongest and in slot 0, bins back to back
                          with back-pressure
``overlap_gap14``         the same data with a bin gap of 14, so the lowest slot reaches
                          the shared tones before slot 0 has its first bins; the same
                          expected output, which differs from the result in ascending
                          order of centre
``stack_a``               four new slots with centres about 12 tones apart, so that every
                          window overlaps every other, in a weight-update symbol and then
                          eleven more symbols back to back; every symbol within 2,600 cycles
``stack_b``               the same with centres about 8 tones apart
``stack_top``             the same at the top of the band, where every window clamps to
                          tones 1,984 to 2,047
``stack_move``            the ``stack_top`` stack in a weight-update symbol whose four slots
                          all move to a stack at the bottom of the band for the
                          back-to-back next symbol
``stack_drop``            a top stack two detector bins apart (504 to 510) kept through a
                          plain symbol, whose four slots one commit moves to bins 18, 16,
                          14 and 12 for the back-to-back weight-update symbol
``stack_renew``           the same top stack new in a weight-update symbol and moved to
                          bins 2 to 8 for the back-to-back next symbol, from two table
                          changes one frame apart; the worst latency known, 5 cycles
                          within the limit
``ranking``               detector only: five new carriers for four free slots, with
                          a tie between the third and the fifth, slots released three
                          frames after their carriers stop and given to the strongest
                          of more new candidates than free slots, slots kept by a
                          candidate one bin below or above, and bins on the THRESH and
                          MIN_POWER edges
========================= ================================================================

In ``ranking`` every tone sits on an even detector bin in the frames that
set exact powers, so the samples repeat every 512 and the frames between two
changes of the stimulus are equal. The generator uses this to set those
powers. The carriers at bins 320 and 380
have equal averages when they are ranked, and the carrier at 360, the weakest,
arrives between them in bin order, so that the last slot goes to 380 only
if the ranking compares against the true fourth average. In the settled
frames bin 100 lies just below THRESH (T-1 < 288a/F <= T) and bin 150 just
above it (T < 288a/F <= T+1), both with floors F above 2^15, so that the
whole product THRESH x F counts. Bin 470 sits exactly on 16 ``MIN_POWER``
while bin 490 lies less than 16 above it. THRESH (48) and ``MIN_POWER``
(202) are chosen from the settled averages, and the generator asserts each
of these conditions with the model. Every slot is released at least once,
three frames after its carrier has stopped being a candidate.

Two of the late carriers start on odd bins and step by one bin once they hold
a slot, 439 up to 440 in slot 0 and 401 down to 400 in slot 2. From then on
only the candidate beside the slot's bin keeps it, for more frames than
``RELEASE``, so a slot manager that misses the neighbour rule releases the
slot and gives it to the new bin. Bin 440 has bit 5 set, as bins 32 to 63 and every 64 after them do.
Both carriers end on even bins before the settled frames, which the case
runs for 23 frames to reach.

Register and reset runs
-----------------------

Runs without case files check the register map, the table port and the
resets against the interface document. Two of their rules are stricter than
a plain read-back:

- After a core reset with no configuration write, ``STATUS`` is read back to
  back until ``CORE_READY`` is set. ``CORE_READY`` must be clear in the first
  read, ``CFG_BUSY`` may rise only once, for the one configuration that the
  APB side sends again, and it must stay clear afterwards.
- An APB reset is placed in each ``clk`` cycle of a table write of 0xFFFF
  over a word that holds neither 0x0000 nor 0xFFFF. The APB master clears its
  bus when the reset falls, as the registers do, so the word must read back
  as exactly the old value or 0xFFFF.

A core reset is placed in each ``clk`` cycle of a table write, from three
cycles before its access phase to six cycles after the write would have
ended. A write that ends with ``apb_pslverr`` must leave ``TBL_ADDR`` where it
was and raise no ``TBL_DONE``, then or after the core is ready again. A write
that ends normally must have incremented ``TBL_ADDR`` and set ``TBL_DONE``.
The word written is judged against the store edges that the interface
gives: it must keep its old value when the reset falls before the earliest
edge, and hold the new value when the reset falls after the latest, with
either value allowed in between. Word 0, written long before, must keep its
value, and a write and read of word 1 must work. This sweep runs with the
excision loop idle, because each core reset clears the slot and ``EXC_EN``.
The core reset run also cuts one write while the loop is running. The reset
tests as a whole, and what they leave out, are listed in the run record of
the reset tests.

C0's bench is this bench with a patch (``eco/c0/rfi_tb.patch``) that
changes the crossing run in two places. A table read that ends normally
under a core reset must return the word at every point, where the frozen
bench accepts 0 when ``rst_n`` fell less than three ``pclk`` cycles before
the end. A core reset is also placed in each ``clk`` cycle of a status
transfer, and ``STATUS``, ``SLOT0`` and ``FFT_STAT`` are read back to back
until ``IRQ_STATUS.CORE_RESET`` is set. Each read must give the last
snapshot from before the reset, or 0 once ``CORE_RESET`` is set, and never a
mix. Both checks fail on the frozen RTL of A0 and B0.

Every case run reads ``FFT_STAT`` after its last frame, and so does the
crossing run before its long core reset. Samples arrive at the real rate, so
no stage 2 waits for the detector, ``OVERRUNS`` must be 0 and
``FFT_MAX_CYCLES`` must be exactly 2,616 cycles, the specification's frame
time.
