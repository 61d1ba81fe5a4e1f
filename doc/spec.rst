RFI excision stage specification
================================

The RFI excision stage removes narrowband radio interference from the
receive path of a VDSL2-class copper modem. AM broadcast and amateur
transmitters couple into plant cable, and each carrier leaks into dozens of
the main receiver's 2,048 tones. The block watches the raw time-domain
samples with its own coarse FFT, finds the strongest interferers, gives each
one a tone slot, and subtracts each slot's leakage from the 64 main tones
nearest to it. A decision-feedback loop slices the corrected tones and uses
the error to track each slot's amplitude within a symbol and its leakage
weights from symbol to symbol.

The block is one flat level, ``rfi``, with top module ``rfi_top``. It is
built in IHP SG13G2 with a 115 MHz core clock, about 32,000 cells and ten
SRAMs. Stepping A0 is the first layout. Stepping B0 is made from the routed
A0 database by a hold and transition ECO. Stepping C0 is made from the
routed B0 database by a functional ECO that fixes two errata of the
crossings under a core reset (section Stepping C0).

Ports, registers and their behaviour as seen from outside are in the
interface document (*RFI excision stage interface*). This document covers the
function, the arithmetic, the schedules and the physical plan.

.. contents::
   :local:
   :depth: 1

Data flow
---------

Two streams enter on the west edge and one leaves on the east edge.

================== ============= ============================================== ======================
unit               module        function                                       memories
================== ============= ============================================== ======================
window and overlap ``win_ovl``   pairs samples into words, keeps the last 1,024 ``u_ovl_mem``
                                 samples, windows a frame on its way to the FFT
FFT engine         ``fft_eng``   512-point complex radix-2 DIF, one butterfly   ``u_fft_bank0..3``
                                 per cycle
tone detector      ``tone_det``  real-FFT split, bin power, averaged history,   ``u_hist_mem``
                                 candidate search, slot assignment
excision unit      ``exc_unit``  captures a symbol, subtracts each slot's       ``u_sym_mem0..1``
                                 leakage, sends corrected bins in index order
decision feedback  ``dfb_unit``  slices corrected bins, updates slot amplitudes ``u_wgt_mem``,
                                 and weights                                    ``u_bits_mem``
APB register file  ``apb_regs``  configuration, status, interrupts, table       none
                                 access, clock-domain crossings
================== ============= ============================================== ======================

A frame is 1,024 real samples at 50% overlap, so a new frame completes every
512 samples. At 17.664 Msps and 115 MHz a sample arrives every 6.51 cycles,
and a frame every 3,333 cycles (the hop). The frame is packed as 512 complex
points, z[n] = x[2n] + j x[2n+1], which is one overlap-buffer word. The
detector's bin k (17.25 kHz spacing) is centred on main tone 4k and covers
tones 4k-2 to 4k+1.

Symbols normally arrive every 28,750 cycles (4,000 symbols per second), but
the block accepts them back to back, one bin per cycle.

Number formats
--------------

Every sample, bin, weight and amplitude is a signed 16-bit two's-complement
fraction (Q1.15, value = integer / 32768). A complex value is a pair of
these, real part first. Products are formed exactly in full width and then
rounded once. We write

- ``rnd(P, n) = (P + 2^(n-1)) >>> n``, rounding half up, for n >= 1,
- ``sat16(v)``, clamping v to -32768..32767,
- ``cmul(a, b) = (ar*br - ai*bi, ar*bi + ai*br)``, exact integers,
- ``conj(a) = (ar, -ai)``.

The three-multiply form of a complex product gives exactly ``cmul``, so the
RTL may use either form.

Window and overlap
------------------

Samples are numbered from 0 after the core leaves reset. Word j holds
samples 2j (bits 15:0) and 2j+1 (bits 31:16) and is written to overlap-buffer
address j mod 512 when sample 2j+1 arrives. A sample arriving while the core
is in reset is lost. Consecutive ``smp_valid`` strobes are at least six
cycles apart.

Stage 2 of a frame cannot start until the detector releases the previous
result, 1,031 cycles after that result's ``fft_done``, and the frame's own
``fft_done`` then comes at least 2,098 cycles after the release. The engine
and the detector together therefore keep up with a frame every 3,129 cycles,
a mean strobe spacing of 6.11 cycles. Closer strobes, down to the six-cycle
minimum, make each frame wait longer at stage 2 until one completes while
the engine is busy and is dropped (section Schedule). The frame time then
includes the wait and can exceed 3,000 cycles.

Frame f (f >= 0) is words 256f to 256f+511. It completes when word 256f+511
is written, which raises ``frm_done`` for one cycle in that cycle. The first
frame therefore completes after 1,024 samples, and each later one after 512
more.

The window is a Hann window, symmetric about its centre::

    w[i] = round(32767 * sin^2(pi * (i + 0.5) / 1024)),  i = 0..1023

with ``round`` to the nearest integer, half away from zero. Because
w[1023-i] = w[i], the table holds the 512 values w[0..511] as 256 pairs
(w[2m], w[2m+1]). Point n of a frame (word 256f+n) is windowed as::

    zr = sat16(rnd(x[2n]   * w[2n],   15))
    zi = sat16(rnd(x[2n+1] * w[2n+1], 15))

where for n >= 256 the pair is looked up as pair 511-n, swapped, which gives
w[2n] = w[1023-2n] and w[2n+1] = w[1022-2n].

FFT engine
----------

The engine computes the 512-point DFT of the windowed frame, scaled by 1/512,
with nine radix-2 decimation-in-frequency stages of 256 butterflies each.
Stage s (s = 1..9) has span L = 512 >> s. For every index i with
(i & L) = 0, with x = a[i], y = a[i+L] and twiddle index
m = (i mod L) << (s-1)::

    a'[i]   = (sat16(rnd(xr + yr, 1)), sat16(rnd(xi + yi, 1)))
    d       = (xr - yr, xi - yi)                       (17-bit)
    p       = cmul(d, W[m])
    a'[i+L] = (sat16(rnd(pr, 16)), sat16(rnd(pi, 16)))

with the twiddles::

    W[m] = (round(32767 * cos(2 pi m / 512)), -round(32767 * sin(2 pi m / 512))),  m = 0..255

Stage 1 reads its inputs a[] straight from the window unit. After stage 9,
bin k of the frame is Z[k] = a9[bitrev9(k)].

Schedule
~~~~~~~~

The engine uses all four banks for one frame. A point at index i lives in
bank pair P at bank ``parity(i)`` (the XOR of its nine bits) and word
``i >> 1``, so the two operands of every butterfly sit in different banks. A
stage reads one pair and writes the other. Stage 1 reads the overlap buffer
through the window unit, one word per cycle (two cycles a butterfly), so it
takes 512 cycles and port A stays free for sample writes. Stages 2 to 9 do one
butterfly per cycle.

Stage 1 of frame f writes pair f mod 2 (counting accepted frames), so the
result of a frame lies in the pair that stage 1 wrote, and the next frame's
stage 1 writes the other one. The next frame's stage 2 overwrites the
result, so stage 2 waits until the detector releases it.

The frame time ``fft_frame_cycles`` counts from the cycle of ``frm_done`` to
the cycle of the last bank write of stage 9. Its budget is::

    512 + 8 x (256 + at most 12 of pipeline drain) + 12 = about 2,670 cycles

against the specification's limit of 3,000. Stage 1 must read word 256f+n
before sample pair 256f+512+n overwrites it. The first overwrite comes at
least 12 cycles after ``frm_done`` and later ones every 12 cycles or more, so
stage 1 starts within 8 cycles of ``frm_done`` and reads point n no later
than cycle 2n+8.

A frame that completes while the engine still holds the previous one (any
stage running, or a stage 2 still waiting for the detector) is dropped. The
event ``OVERRUN`` is raised and the overrun count is incremented. While
``DET_EN`` is 0 frames are ignored, without an overrun.

Tone detector
-------------

Split and power
~~~~~~~~~~~~~~~

The 1,024-sample real frame has bins X[k], k = 0..511, obtained from the
complex result Z by the usual split. For each k, with Zk = Z[k] and
Zm = Z[(512-k) mod 512]::

    S   = (Zk.r + Zm.r, Zk.i - Zm.i)                  (Zk + conj Zm, 17-bit)
    D   = (Zk.r - Zm.r, Zk.i + Zm.i)                  (Zk - conj Zm, 17-bit)
    T   = (c[k]*D.r + s[k]*D.i,  c[k]*D.i - s[k]*D.r)  (W1024^k * D, exact)
    Tq  = (rnd(T.r, 15), rnd(T.i, 15))
    X   = (sat16(rnd(S.r + Tq.i, 1)), sat16(rnd(S.i - Tq.r, 1)))
    p   = X.r^2 + X.i^2                                (32-bit, up to 2^31)
    p24 = min(p >> 7, 2^24 - 1)

with ``c[k] = round(32767 * cos(pi k / 512))`` and
``s[k] = round(32767 * sin(pi k / 512))``. The multiply by -j/2 is folded into
the last line.

History and average
~~~~~~~~~~~~~~~~~~~

Each history word holds the average a[k] in bits 23:0 and the persistence
count c[k] in bits 31:24. After every core reset the detector writes zeros to
all 512 words before it accepts its first frame, because the macro powers up
with random contents. For each frame (pass A)::

    a[k] = a[k] + ((p24 - a[k]) >>> AVG_SHIFT)

computed in 26-bit signed arithmetic. ``AVG_SHIFT`` is 1 to 7, and 0 is taken
as 1.

Software can read any history word through the table port
(``tbl_sel`` = 1). The detector answers such a read in a cycle in which it
is not clearing the macro or running pass A or B, so the word is always one
that a completed frame left.

Candidates
~~~~~~~~~~

After pass A the detector reads the new averages in ascending order (pass B)
and judges each bin k in 1..510. Bins 0 and 511 are never candidates. The
local floor is taken on each side, ``FL(k) = sum over j = 4..12 of a[k-j]``
for k >= 12 and ``FH(k) = sum over j = 4..12 of a[k+j]`` for k <= 499, and
F(k) is twice the smaller of the two, or twice the one that exists near the
band edges::

    peak    = a[k] > a[k-1] and a[k] >= a[k+1]
    level   = 288 * a[k] > THRESH * F(k) and a[k] > 16 * MIN_POWER
    cond    = peak and level
    c[k]    = cond ? min(c[k] + 1, 255) : 0          (written back)
    cand(k) = cond and c[k] >= max(PERSIST, 1)

So a bin qualifies when its average exceeds THRESH/16 times the floor's mean
for PERSIST frames in a row. A global mean is not used, because line
attenuation makes the upper band 30 dB or more quieter than the lower one.
The smaller side is used because a second carrier 4 to 12 bins away (69 to
207 kHz) would otherwise raise the floor and hide the weaker of the two.
``MIN_POWER`` keeps isolated small averages out of quiet stretches, where
the floor rounds to zero. Two candidates are at least two bins apart because
both must be peaks.

Slot manager
~~~~~~~~~~~~

The slot table has ``SLOTS`` entries. The parameter must be 4, and the RTL
stops elaboration for any other value, because with more slots stacked
windows miss the latency limit (section Latency). Each entry holds ``active``, the detector bin ``kb`` (the centre is main tone 4 kb), a
miss count and a generation bit that toggles on every new assignment. At the
end of pass B:

1. Each active slot is kept if some candidate lies in kb-1..kb+1, and its
   miss count is cleared. Otherwise its miss count is incremented, and the
   slot is released once the count reaches ``max(RELEASE, 1)``.
2. A candidate is new when it is at least two bins from the ``kb`` of every
   slot that was active before step 1. New candidates are taken strongest
   first (larger a[k], then lower k) and given to free slots in ascending
   slot order, until the free slots or the new candidates run out.
3. The whole table changes in one cycle. The event ``SLOTS_CHANGED`` is raised
   if any entry changed its active bit or its bin.

Centres of different slots are therefore at least 8 main tones apart before
the excision unit refines them, and at least 5 after.

The table for frame f is committed between 4,500 and 5,100 cycles after that
frame's ``frm_done``, when the frame was not dropped and its stage 2 did not
wait for the detector. The FFT takes 2,616 cycles of it. The detector takes
its fields when the FFT finishes, releases the result 1,031 cycles later,
ends pass A at 1,044 and pass B at 2,099, and commits the table 2,330 cycles
after the FFT finishes, 4,947 cycles after ``frm_done``. Stimulus that needs a
known table for a symbol keeps the symbol's first bin out of that window.

Excision and decision feedback
------------------------------

Symbol capture and output
~~~~~~~~~~~~~~~~~~~~~~~~~

A symbol is 2,048 bins, indices 0 to 2,047 in ascending order, at most one per
cycle. The symbol buffer is the pair ``u_sym_mem0..1``: bin x lives in word
x >> 1 (bits 31:0 for even x, 63:32 for odd x), and word address bit 0
selects the macro. The buffer holds exactly one symbol and is used
circularly, so capture of symbol N+1 overwrites a word of symbol N only after
both of its bins have left. ``bin_in_ready`` is low while capture would reach
such a word.

The block counts bins itself. The expected index starts at 0 and wraps after
2,047. A bin whose index differs from the expected one raises ``SEQ_ERR`` and
is stored as the expected bin. After a core reset, bins are accepted and
discarded until one with index 0 arrives, and that bin starts the first
symbol. The discarded bins raise no ``SEQ_ERR``. A source that carries on
through a core reset therefore never gets a symbol spliced from two.

Corrected bins leave in index order with their index on ``bin_out_index``.
Bin x of symbol N leaves once every slot whose window covers x has finished
symbol N. Bins outside every window pass unchanged. ``bin_out_erasure`` is
set on bin x when any slot that covers x erased its window in that symbol.

Snapshots
~~~~~~~~~

When bin 0 of symbol N is accepted, the unit takes a snapshot of the slot
table and of the loop configuration (``EXC_EN``, ``MU_A_SHIFT``,
``MU_W_SHIFT``, ``K``, the quiet bands, ``ERR_THRESH``, ``ERASE_AGE``) and
keeps it until N's last operation, so back-to-back symbols each have their
own. Configuration written later applies from the next symbol.

A slot is new in symbol N when it is active in the snapshot and was inactive,
or had another generation bit or another bin, in the previous processed
symbol's snapshot. A kept slot never changes its bin, so a slot released and
given to a new tone between the snapshots of two processed symbols is seen
as new, except when it was assigned twice and the second assignment put it
back on its old bin. Its generation bit is then back where it was, so by the
rule above the slot is kept, with its amplitude, weights, age, ``trained``
and centre. A
new slot starts with A = 0, age 0 and ``trained`` clear, and its centre is
moved as described below.

With ``EXC_EN`` = 0 in the snapshot, the symbol passes unchanged with
``bin_out_erasure`` low, and no slot state changes. ``EXC_EN`` is cleared by
every core reset (see the interface document), because the reset may disturb
the bit-loading table.

Weight-update symbols
~~~~~~~~~~~~~~~~~~~~~

A counter of processed symbols (those with ``EXC_EN`` = 1) starts at 0 after
core reset. Symbol N is a weight-update symbol when the counter is 0. After
each processed symbol the counter becomes 0 if counter + 1 >= K, else
counter + 1. K is 2 to 64; smaller values are taken as 2, larger as 64. The
first processed symbol after reset is a weight-update symbol.

Operations of a slot
~~~~~~~~~~~~~~~~~~~~

For slot s with centre c, the window start is ws = clamp(c - 32, 0, 1984) and
the window covers tones ws..ws+63. Weights live in ``u_wgt_mem`` at
l * 64 + (x - ws), where l is the lane that serves the slot (section Loop
timing). A slot that is not ``trained`` uses the leakage kernel in place of
the weight bank::

    KERNEL(x) = (round(32767 * sinc(x - c - 0.5)), 0)    if 0 <= x - c + 32 <= 63
              = (0, 0)                                    otherwise

with sinc(t) = sin(pi t)/(pi t). The unit holds the 64 values as a constant
table. The kernel is the leakage of a carrier halfway between tones c and
c+1 into a receive FFT whose phase reference is the middle of the block,
which gives the alternating signs of its tails. The centre move below puts
every carrier between c and c+1, so the signs are right for any carrier in
that span.

The slicer maps Z to the nearest point of the b-bit grid, with bx = ceil(b/2)
bits on the real axis and by = floor(b/2) bits on the imaginary axis::

    lev(v, 0) = 0
    lev(v, n) = -16384 + (2i + 1) * 2^(14-n),  i = clamp((v + 16384) >>> (15-n), 0, 2^n - 1)
    slice(Z, b) = (lev(Z.r, bx), lev(Z.i, by))

Bins arrive equalized, so every tone with b bits uses this grid, whose points
span -0.5 to +0.5 of full scale on each axis. b comes from the bit-loading
table, four bits a tone, tone x in word x >> 2 at bits 4(x mod 4)+3..4(x mod 4).

In each symbol, an active slot runs, in this order:

1. Centre move, new slots only: for each tone x of 4kb-2..4kb+2 (within
   0..2047) the unit measures m(x) = ``|E.r| + |E.i|``, with E = Y - slice(Y, b)
   where b > 0 and E = Y where b = 0. c is set to the x of 4kb-2..4kb+1 with
   the largest m(x) + m(x+1), the lowest on a tie, so the carrier lies
   between c and c+1. The data on loaded tones count only by their distance
   from the grid, and the window follows the new centre. A new slot has
   A = 0, so these five probes run through the loop as operations with Z = Y
   that update nothing.
2. Acquisition: the tones c, c+1, c-1, c+2, c-2, c+3, c-3, c+4, those inside
   the window, in that order. Each computes Z, D and E as below with
   D = 0 wherever b = 0, and updates A. It writes nothing back, updates no
   weight and adds nothing to the error sum. The carrier's phase moves by a
   large and unknown angle from symbol to symbol, and these operations pull A
   onto it before the sweep.
3. Sweep: the tones ws to ws+63 in ascending order. Each computes Z, D and E
   and writes Z back to the symbol buffer.
4. End: the erasure decision and the state updates below.

One operation on tone x with weight w (bank or kernel) and bit load b::

    Z = (sat16(Y.r - rnd(cmul(w, A).r, 15)), sat16(Y.i - rnd(cmul(w, A).i, 15)))
    if b > 0:                  D = slice(Z, b), update
    elif x in a quiet band:    D = 0, update
    elif acquisition:          D = 0, update
    else:                      no update
    E = (sat16(Z.r - D.r), sat16(Z.i - D.i))

and, where it updates::

    A_old = A
    A     = sat16(A + rnd(cmul(E, conj(w)), 15 + MU_A_SHIFT))        (each part)
    esum  = esum + (E.r >>> 7)^2 + (E.i >>> 7)^2                    (sweep only)
    w'    = sat16(w + rnd(cmul(E, conj(A_old)), 15 + MU_W_SHIFT))    (sweep, weight-update symbol)

In a weight-update symbol every sweep operation writes a weight back: w'
where it updated, and w unchanged where it did not, so a new slot's bank is
filled from the kernel. A quiet band is an enabled register pair START..END,
inclusive.

At the end of the symbol the slot's window is erased when::

    age < ERASE_AGE  or  not trained  or  (esum >> 6) > ERR_THRESH

with age and ``trained`` as they were at the start of the symbol. Then age
becomes min(age + 1, 255), and in a weight-update symbol ``trained`` is set.
A and the weights carry over to the next symbol. esum starts at 0 in every
symbol.

Order of slots
~~~~~~~~~~~~~~

Windows of different slots may overlap. The result is defined as if the
slots of a symbol ran one after another in descending order of centre, each
reading the values that the slots before it wrote. For the order, a new slot
counts with its centre 4kb before the move, which cannot change the order
because centres are at least 5 tones apart.

The hardware interleaves the slots' lanes (section Loop timing) and enforces
the order with an interlock: an operation of slot s on tone x waits
until x has been captured and until every slot with a higher centre whose
window covers x has written x back. A slot reads the word of two bins for its
first bin, keeps it, and writes it back after its second, and no other slot
reads that word in between. The result is therefore independent of the
input's pacing and of ``bin_out_ready``.

Loop timing
~~~~~~~~~~~

The loop from A through the correction, the slicer and the amplitude update
closes in eight stages, with each complex multiply in two, so one loop
context gets at most one operation every eight cycles. The unit has a
context for each slot, called a lane, which holds the slot's amplitude, error
sum, hold registers, centre and progress. A lane works through one symbol at
a time and starts the next one only when it has finished.

A lane is not tied to one slot. When a lane starts a symbol, it serves the
slot that it served in the symbol before if that slot continues (active and
not new). Otherwise it takes the new slot with the highest centre that no
other lane has taken in that symbol, or idles through the symbol if none is
left. A continuing slot therefore keeps its lane, amplitude and weights, and
a new slot starts on the first lane that comes free. The weights follow the
lane, which is why they are addressed by lane. There are as many lanes as
slots, and each continuing slot holds only the lane that served it before,
so every new slot finds a lane. A symbol taken with ``EXC_EN`` = 0 leaves
every lane with its slot, so that a slot kept across it finds its state.

For example, a slot that ends symbol N at the top of the band and is moved
to the bottom for N+1 is new in N+1. It does not wait for its own lane to
finish N, because whichever lane finishes N first takes it.

A lane that is idle with its next symbol waiting takes its start in a cycle
that the turn schedule below leaves closed, at least five cycles after its
own last turn, so that the end of its previous symbol has updated the slot
first. Its first operation then goes in its next turn of the schedule. If
the start falls in the cycle just before that turn, or no such cycle comes
in time, that turn goes unused or takes the start, and the first operation
goes in the turn after. A start sends nothing round the loop, so it does not
count as a turn for the eight-cycle spacing. A probe or acquisition turn on
a tone outside the band is used up without an operation.

Turns are handed out in frames of 16 cycles. In a plain frame lane l has
phases l and l+8. A weight-update frame runs operations on even cycles only,
so that the weight bank can be read on even cycles and written on odd ones.
Its even phase 2j belongs to lane j and passes to lane j xor 4 when lane j
does not exist, has nothing to do, or had a turn less than eight cycles
before. A turn that would come less than eight cycles after the same lane's
previous one stays closed, which happens only in the first frame after the
kind of frame changes. A frame is a weight-update frame when any lane works
on a weight-update symbol, or is idle and waiting for one in which a slot is
active.

With four lanes every lane therefore gets a turn every eight cycles in both
kinds of symbol. In a plain frame phases 4 to 7 and 12 to 15 are free, and in
a weight-update frame the odd phases, and these carry the starts.

Traffic on the symbol buffer is at most 0.5 capture writes, 0.5 loop reads,
0.5 loop writes and 0.5 output reads per cycle, spread over the two macros by
word address bit 0. The loop has priority, then capture, then output.

Latency
~~~~~~~

``excision_latency_cycles`` counts from the cycle in which a symbol's last
bin is accepted to the cycle in which its last corrected bin leaves with
``bin_out_ready`` high. The specification's limit is 2,600. A slot's work
in a symbol is at most 78 operations (five probes, eight acquisition turns,
64 sweep operations and the end turn), and with four lanes each takes eight
cycles in both kinds of symbol, about 620 cycles in all.

A single window is fast. A slot that ends symbol N near tone 2,019 finishes
about 600 cycles after N's last bin, and if it moves to tones 0 to 63 for
the back-to-back N+1, another lane serves it there, while N+1's bins are
still arriving. The bench's workload measures 1,216.

Stacked windows serialize, because a lower slot's probes and acquisition
wait for the higher slot's sweep to pass its centre. Four windows whose
centres are 8 to 12 tones apart give 1,556 to 1,642 cycles in every symbol
of a back-to-back run. At the top of the band all four windows clamp to
tones 1,984 to 2,047, each lower slot waits for about 48 sweep operations of
the slot above, and the latency is 2,022.

The worst cases move such a stack at the top of the band to a stack at the
bottom between two back-to-back symbols N and N+1. The lanes come free from
N one after another, and each takes the highest slot of N+1's stack that is
left, which is the order in which N+1's stack must run anyway. The lowest
window of N+1 covers its first output bins, so it decides the latency. It
starts on the last lane to come free, about 1,960 cycles after N's last bin
when N's four windows all clamp to tones 1,984 to 2,047, and needs about
640 cycles for its start, probes, acquisition, sweep and end. The rest of
N+1 then leaves at one bin a cycle. The measured latencies of N+1 are:

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - case
     - cycles
   * - top stack two detector bins apart, new in a weight-update N, moved to
       bins 2 to 8 (``stack_renew``)
     - 2,595
   * - the same stack kept through a plain N, moved to bins 12 to 18
       (``stack_drop``)
     - 2,432
   * - stack at bins 501 to 510 in a weight-update N, moved to bins 12 to 21
       (``stack_move``)
     - 2,276

The first case has 5 cycles to spare, because the lane's start takes a free
cycle (section Loop timing). A symbol that follows a delayed one also waits
for the single-symbol buffer, since capture holds back until the earlier
symbol's words have left, so a delay carries over into the next symbol.

The figures in this section are the largest latencies of the bench's cases
in its run ``test=workload``. They are measured, not a proven bound. With
more than four slots, lanes l and l+4 would share turns in weight-update
frames, and eight stacked windows need more than 2,600 cycles of dependent
operations even in a plain symbol, which is why ``SLOTS`` is fixed at 4.

Known limits of the method
~~~~~~~~~~~~~~~~~~~~~~~~~~

The fixed kernel takes every carrier halfway between two tones. The model
shows at least 7 dB of improvement on both halves of a window for carriers
between a quarter and three quarters of a tone above the centre, with the
loading of the cases, in which a tone gets bits only where its decision
distance covers twice the leakage, so the tones next to the carrier carry
none. The figure does not hold when every tone carries bits, those next to
the carrier included, because the slicer then takes part of the leakage for
data. The improvement then falls to a few dB, and a single symbol can come
out worse than with no excision. A carrier within about a quarter tone of a
main tone can be made worse, by up
to 18 dB in the first symbols, because the kernel then injects about 3,000
LSB of false correction that the weight update, limited by the slicer's
half spacing, cannot learn away. The two tones beside the carrier carry the
largest weights and usually have no bits, so the sweep does not update A
from them, and a matched carrier gains only 10 to 16 dB. Tones 2,046 and
2,047 lie beyond detector bin 511, so a carrier above about tone 2,043 gets
no slot and the highest centre is 2,041.

Clocks, resets and modes
------------------------

================ ======== ====================== =============================
mode             ``clk``  ``pclk``               held
================ ======== ====================== =============================
``func``         8.695 ns 20 ns, asynchronous    ``scan_en`` = 0, ``test_mode`` = 0
``shift``        40 ns    40 ns, in phase        ``scan_en`` = 1, ``test_mode`` = 1
================ ======== ====================== =============================

Each domain has a reset synchronizer (``rfi_reset_sync``) that asserts at
once and releases on the second edge of its own clock, and is bypassed from
the port in test mode.

- A core reset (``rst_n``) alone clears the core and drops bins in flight.
  The APB registers keep their values, except that ``CTRL.EXC_EN`` is cleared
  and ``IRQ_STATUS.CORE_RESET`` is set. The APB side sends the whole
  configuration again when the core leaves reset.
- An APB reset (``presetn``) alone restores the registers to their defaults.
  The core keeps running on the configuration it last applied.
- Each reset is synchronized into the other domain and used there only as a
  synchronous clear of the crossing's handshake flops, never as an
  asynchronous one, so a reset on one side cannot cut a load in flight on the
  other. New transfers start once both sides have left their clear.
- While the core is in reset ``bin_in_ready`` is low, samples are lost and
  APB accesses to core resources end with ``apb_pslverr``.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Each reset must be held low for at least 100 ns, with both clocks running.
The longest chain it must clear is the synchronized copy in the other domain:
two ``pclk`` stages to see it and one edge to act, 60 ns at 20 ns, and
likewise two ``clk`` stages and one edge, 26 ns. The internal pipelines are
cleared asynchronously at once. 100 ns covers both with margin and is five
``pclk`` periods.

Crossings
~~~~~~~~~

Configuration crosses to the core through a toggle handshake. The APB side
copies its configuration registers into a holding register that ``presetn``
does not clear, and toggles the request. The core side sees the synchronized
toggle, loads all its configuration registers from the holding register in
one cycle, and toggles the acknowledge. The holding register does not change
between the request and the acknowledge, so an APB reset during a transfer
cannot change the data the core loads. A write to any configuration register
starts a transfer, or marks one to follow when a transfer is in flight.

Status (slot table, frame time, overrun count) comes back the same way as a
snapshot that the core side refreshes continuously. Events (``OVERRUN``,
``SLOTS_CHANGED``, ``SEQ_ERR``) cross as toggles through two-flop
synchronizers. Table accesses use a request and acknowledge pair of toggles
with the address and data held stable across the transfer.

The data that go from the core to the APB side, the read word of a table
access (``table_read_core``) and the status snapshot (``status_core``), are
held in ``clk`` registers that the core reset does not clear in C0. Each is
stable from its toggle until the APB side has copied it, so the APB side
takes a whole word, and after a core reset at most the last word that was
sent. In A0 and B0 the core reset clears both, which gives the two errata
of the interface document (*RFI excision stage interface*, section Errata
of A0 and B0).

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

Every flop is a scan flop, in eight chains balanced to within one flop. The
chains are stitched after global placement. The APB domain's flops come
first and the core's after them, each domain in a serpentine over bands of
rows 20 um high, and the whole order is cut into eight equal pieces. The one
chain that passes from ``pclk`` to ``clk`` has a lockup latch
(``sg13g2_dllrq_1`` on ``pclk``, open while ``pclk`` is low) at that step. A
chain that would end on the first stage of a synchronizer swaps that flop
with the one before it. ``scan_in`` and ``scan_out`` stand in the RTL, with
``scan_out`` tied low until stitching, and each gets a port buffer.

Clock gates are ``sg13g2_slgcp_1`` behind ``rfi_clock_gate``, with ``SCE``
on ``scan_en``. Each unit has its own coarse gate, off while the unit is
idle. Synthesis maps enables of register groups of eight bits or more to
fine gates of the same cell, and a script right after synthesis ties their
``SCE`` to ``scan_en``.

Ahead of the clock tree each fine gate is merged into its unit's coarse
gate. It moves onto the coarse gate's clock and its enable becomes the AND
of both enables. The gated clock is the same at every edge, because both
gates latch their enable while the clock is low and both see ``SCE``, so
(C | SE) & (F | SE) = (C & F) | SE. Every gate is then cloned, so that each
copy drives at most six loads within 40 um, and the copies are leaves of
the clock tree. A register is therefore one gate stage from the tree, and a
copy's output slew stays near 0.1 ns at the typical corner.

Memories
--------

All macros are IHP single-port ``RM_IHPSG13_1P_*_c2_bm_bist`` parts except
the two-port overlap buffer. Read data is registered in the wrapper
(``rfi_sram_sp``, ``rfi_sram_tp``) next to the macro, with no logic between
``A_DOUT`` and the flop, because the macros take 5.1 to 6.9 ns from clock to
data at the slow corner. A leaf drives at most six loads, so the 32 to 128
read flops of a macro cannot share its leaf. They are clocked from the same
gate as the macro, within 0.15 ns of its clock pin. A read issued at the
macro's pins in cycle t is therefore available from the wrapper in cycle
t+2. ``A_DLY`` is tied high and the BIST inputs are tied off.

================== ========================= ========== ====================================
instance           macro                     words x b  accesses
================== ========================= ========== ====================================
``u_ovl_mem``      2P 512x32                 512 x 32   A: a write per sample pair; B: stage 1 reads
``u_fft_bank0..3`` 1P 256x32                 256 x 32   one access a bank per cycle in a stage
``u_sym_mem0..1``  1P 512x64                 512 x 64   capture, loop read and write, output
``u_wgt_mem``      1P 512x32                 512 x 32   loop reads, writes in weight-update symbols
``u_hist_mem``     1P 512x32                 512 x 32   two reads and a write a bin a frame, clear
``u_bits_mem``     1P 512x16                 512 x 16   loop reads, APB access through the crossing
================== ========================= ========== ====================================

The SRAM read path binds timing. At the slow corner the 2P macro takes 6.56
to 6.86 ns from clock to data, leaving about 1.2 ns of the 8.695 ns period
after uncertainty, OCV and the flop's setup.

Corners and timing targets
--------------------------

Timing is signed off at three corners, with extracted parasitics and 5% OCV
at each. The slow corner carries the setup targets, and hold is met at all
three.

======= ================== ===================== ==============================
corner  standard cells     SRAM macros           parasitics
======= ================== ===================== ==============================
slow    1.08 V, 125 C      1.08 V, 125 C         capacitance x 1.12
typical 1.20 V, 25 C       1.20 V, 25 C          nominal
fast    1.32 V, -40 C      1.32 V, -55 C         capacitance x 0.88
======= ================== ===================== ==============================

The kit ships the SRAM macros' fast view only at -55 C, so the fast corner
pairs it with the cells' -40 C view. The macros are then slightly faster
than at -40 C, which makes the hold check at their pins a little harder
than the true corner.

Both steppings share the setup uncertainty of 0.26 ns and the port budgets
of the interface. A0 has 40 ps of hold uncertainty and a 1.2 ns limit on
data transitions. B0 and C0 have 60 ps and 0.8 ns. Clock nets are held to
0.5 ns in all three.

Unit interfaces
---------------

The units meet in ``rfi_top``. Every signal below is on ``clk`` and reset by
the synchronized core reset unless noted.

=================== ============ ========================= =========================================
signal              width        from -> to                meaning
=================== ============ ========================= =========================================
``frm_done``        1            win_ovl -> fft_eng        frame complete, one cycle
``win_rd_en``       1            fft_eng -> win_ovl        read point ``win_rd_point`` of the frame
``win_rd_point``    9            fft_eng -> win_ovl        point n, 0..511
``win_rd_valid``    1            win_ovl -> fft_eng        windowed point, exactly 4 cycles later
``win_rd_re/im``    16, 16       win_ovl -> fft_eng        windowed zr, zi
``fft_done``        1            fft_eng -> tone_det       a frame's result is readable, one cycle
``det_rd_en``       1            tone_det -> fft_eng       read bin ``det_rd_bin`` (natural order)
``det_rd_bin``      9            tone_det -> fft_eng       k, 0..511
``det_rd_valid``    1            fft_eng -> tone_det       Z[k], exactly 3 cycles later
``det_rd_re/im``    16, 16       fft_eng -> tone_det       Z[k]
``det_release``     1            tone_det -> fft_eng       result no longer needed, one cycle
``ev_overrun``      1            fft_eng -> apb_regs       frame dropped, one cycle
``fft_max_cycles``  16           fft_eng -> apb_regs       largest ``fft_frame_cycles`` since reset
``overrun_count``   16           fft_eng -> apb_regs       dropped frames since reset, saturating
``slot_active``     SLOTS        tone_det -> exc_unit      slot table
``slot_bin``        9 x SLOTS    tone_det -> exc_unit      detector bin kb of each slot
``slot_gen``        SLOTS        tone_det -> exc_unit      generation bits
``ev_slots``        1            tone_det -> apb_regs      ``SLOTS_CHANGED``, one cycle
``ev_seq_err``      1            exc_unit -> apb_regs      ``SEQ_ERR``, one cycle
``slot_centre``     12 x SLOTS   exc_unit -> apb_regs      centre after the move (4kb before)
``slot_age``        8 x SLOTS    exc_unit -> apb_regs      age
``slot_trained``    SLOTS        exc_unit -> apb_regs      trained
``slot_erasing``    SLOTS        exc_unit -> apb_regs      erased its window in the last symbol
``tbl_req``         1            apb_regs -> core          table access, one cycle
``tbl_sel``         1            apb_regs -> core          0 bit loading (dfb_unit), 1 histories (tone_det)
``tbl_we``          1            apb_regs -> dfb_unit      write (else read); bit loading only
``tbl_addr``        9            apb_regs -> core          word address
``tbl_wdata``       16           apb_regs -> dfb_unit      write data
``tbl_ack``         1            core -> apb_regs          access done, one cycle
``tbl_rdata``       32           core -> apb_regs          read data, valid with ``tbl_ack``
``hist_req``        1            top -> tone_det           history read, one cycle
``hist_addr``       9            top -> tone_det           detector bin
``hist_ack``        1            tone_det -> top           read done, one cycle
``hist_rdata``      32           tone_det -> top           history word, valid with ``hist_ack``
``cfg_*``           see below    apb_regs -> units         configuration applied in the core
=================== ============ ========================= =========================================

The configuration outputs of ``apb_regs`` are ``cfg_exc_en``, ``cfg_det_en``,
``cfg_avg_shift`` (3), ``cfg_thresh`` (8), ``cfg_persist`` (4),
``cfg_release`` (4), ``cfg_min_power`` (8), ``cfg_mu_a_shift`` (4), ``cfg_mu_w_shift`` (4),
``cfg_k`` (7), ``cfg_err_thresh`` (16), ``cfg_erase_age`` (8),
``cfg_quiet_en`` (4), ``cfg_quiet_start`` (12 x 4) and ``cfg_quiet_end``
(12 x 4). They change only in the cycle in which a transfer is loaded, all
together.

The split between ``exc_unit`` and ``dfb_unit`` is internal to the loop. The
excision unit holds capture, the correcting multiply, the interlock and the
output. The decision-feedback unit holds the slicer, the amplitude registers,
the amplitude and weight updates, the kernel table, the weight bank and the
bit-loading table.

Floorplan
---------

The outline is fixed at RTL freeze at 54% starting utilization in a 1.3:1
rectangle. The first synthesis at four slots gives 1.095 mm2 of standard
cells after scan replacement, and the macros take 0.854 mm2, so the core is
(1.095 + 0.854) / 0.54 = 3.61 mm2. Rounded to whole sites and rows, the
core is 2,167.2 x 1,663.2 um (4,515 sites by 440 rows) and the die
2,187.36 x 1,687.14 um, or 3.69 mm2, and these numbers now stand in the
flow's settings. The plan's estimate
of 0.63 mm2 of cells and a core of 1,890 x 1,455 um did not hold, because a
16x16 multiply costs about 2,000 cells in this library. Macros stand in
rows along the north and south edges with their pins, which all lie on one
long edge, facing a logic channel. Second-tier macros face the edge row
across the channel.

================== =============================================== =====================================
place              macros (orientation)                            channel
================== =============================================== =====================================
north edge         ``u_fft_bank0..3`` (R0, pins south)             FFT channel, about 200 um
north second tier  ``u_ovl_mem`` west, ``u_hist_mem`` east (MX)
middle band        none                                            detector, slot table, APB, clock trunk
south second tier  ``u_wgt_mem``, ``u_bits_mem`` near the centre   excision channel, about 280 um
south edge         ``u_sym_mem0..1`` from x = 200 um (MX)
================== =============================================== =====================================

The southwest corner, about 200 um wide, is kept free of macros for the
clock entry, the resets, the APB and scan pins on the south edge, and the
clock trunk. Samples enter on the west edge below the overlap buffer, FFT
bins on the west edge at the mouth of the excision channel, and corrected
bins leave on the east edge at its other mouth.

The clock has a trunk from the corner to the middle of the die and a
balanced tree from there. The trunk is five ``sg13g2_buf_16``, one at the
pin and then one every 480 um north along the west edge and east through
the middle band, 1,913 um in all. The tree builder grows the tree from the
trunk's end to the gate copies and the ungated registers, with a buffer at
most every 500 um and at most eight loads on a net, and a padding pass then
delays the early branches towards the latest one. Insertion delay was
budgeted as trunk 1.0 ns, tree 1.2 ns and leaf buffers and gates 0.6 ns,
against the specification's 3.0 ns. Skew over every register and macro
clock pin is held to 0.6 ns. Clock nets above the leaves route at double
width and spacing.

Signals route on Metal1 to Metal5. The grid has Metal1 rails, Metal5 straps
that also cross the macros' Metal4 supply pins, and TopMetal1 straps, which
are the block's supply pins. The block has no TopMetal2.

Stepping C0
-----------

C0 fixes two errata of A0 and B0 without a new layout. In both, the core
reset clears a ``clk`` register whose word the APB side may still be about
to copy. A table read that ends normally just after ``rst_n`` falls then
returns 0, and a status read just before ``IRQ_STATUS.CORE_RESET`` is set
can show the cleared snapshot, or a torn one when the clear lands in the
copy's setup window. C0 takes the core reset off both registers,
``u_apb.table_read_core`` (32 bits) and ``u_apb.status_core`` (33 + 23 bits
a slot, 125 at four slots). Each keeps its load enable: the read word loads
on every table acknowledge, writes included, and ``TBL_DATA`` takes it only
after a read. Nothing else in the function changes.

The frozen RTL and bench stay as they are, and the change is a pair of
patches that make applies to copies of them, so A0 and B0 still build from
the frozen sources. The ECO runs on B0's final database. IHP flops all have
a reset pin, so the 157 registers keep their cells and places, and each
``RESET_B`` moves from the core reset net to a tie-high cell placed beside
it. A reset buffer left without a load is removed. The clock tree keeps
B0's cells and every wire, and the macros, pins, pin order and outline are
B0's. No register is added or renamed and no other cell moves. C0 is
signed off at level ``rfi_c0`` with B0's limits and constraints, against
the synthesized netlist of the patched RTL.
