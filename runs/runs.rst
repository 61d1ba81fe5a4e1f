Runs
====

Every run below was made with ``NUM_CORES`` = 8 unless noted, from the
commit given. Slack is at placement with ideal clocks and placement
parasitics, 5% OCV and the specification's uncertainties. Hold misses
before the clock tree are all at SRAM inputs.

========= ========== ========= ======== ======== ============= ============== ========== ===== ==========
run       commit     stage     SLOTS    WNS (ns) TNS (ns)      hold WNS       overflow   DRC   cell area
                                        slow     slow          slow / fast    (GRT)            (mm2)
========= ========== ========= ======== ======== ============= ============== ========== ===== ==========
synth8    ac3983d    synthesis 8        -        -             -              -          -     1.044
place8    ac3983d    placement 8        -0.158   -4.6          -0.688/-0.275  0          -     1.246
synth4    f068e8c    synthesis 4        -        -             -              -          -     0.914
place4    f068e8c    placement 4        +0.490   0.0           -0.696/-0.278  0          -     1.094
grt8      ac3983d    global rt 8        -0.061   -0.1          +0.010/+0.011  0          -     1.442
route8    ac3983d    routed    8        +0.345   0.0           -0.130/-0.064  0          0     1.442
trial     04f2f8b    routed    4        +0.463   0.0           -0.088/-0.049  0          0     1.296
a0-cts    e97dae9    clock tr  4        +0.001   0.0           +0.013/+0.011  -          -     1.356
a0-grt    e97dae9    global rt 4        -0.043   -0.3          +0.010/-0.003  0          -     1.359
a0        e97dae9    GDS       4        +0.158   0.0           -0.014/-0.018  0          0     1.360
a0 (so)   e97dae9    sign-off  4        -0.172   -2.0          +0.027/-0.032  0          941   1.360
a1-cts    fbef212    clock tr  4        +0.004   0.0           +0.014/+0.010  -          -     1.333
a1-grt    fbef212    global rt 4        -0.017   -0.0          -0.055/-0.036  0          -     1.337
a1        fbef212    final db  4        +0.302   0.0           +0.069/+0.010  0          0     1.338
a1 (so)   fbef212    sign-off  4        +0.303   0.0           +0.069/+0.010  0          0     1.338
a2        3c505c2    GDS       4        +0.300   0.0           +0.069/+0.014  0          0     1.338
a2 (so)   3c505c2    sign-off  4        +0.300   0.0           +0.069/+0.014  0          0     1.339
a3-cts    f7fcb5f    clock tr  4        -0.012   -0.0          +0.001/+0.013  -          -     1.336
a3-grt    f7fcb5f    global rt 4        +0.003   0.0           -0.068/-0.007  0          -     1.340
a3        f7fcb5f    GDS       4        +0.164   0.0           +0.066/+0.011  0          0     1.341
a3 (so)   f7fcb5f    sign-off  4        +0.164   0.0           +0.066/+0.011  0          0     1.342
a4        c344377    GDS       4        +0.168   0.0           +0.066/+0.020  0          0     1.341
a5        33b0929    GDS       4        +0.168   0.0           +0.066/+0.020  0          0     1.341
a5 (so)   33b0929    sign-off  4        +0.168   0.0           +0.066/+0.020  0          0     1.342
b1        33b0929    B0 final  4        +0.159   0.0           +0.073/-0.002  -          0     1.343
b1 (so)   33b0929    sign-off  4        +0.159   0.0           +0.073/-0.002  -          -     1.343
b2        79b2508    B0 final  4        +0.158   0.0           +0.168/+0.025  -          0     1.344
b2 (so)   79b2508    sign-off  4        +0.158   0.0           +0.168/+0.025  -          -     1.344
a6        2f0f689    GDS       4        +0.168   0.0           +0.066/+0.020  0          0     1.341
a6 (so)   2f0f689    sign-off  4        +0.168   0.0           +0.066/+0.020  0          0     1.342
b4        503f657    B0 route  4        +0.168   0.0           +0.046/-0.000  -          1     -
b5        7778891    B0 route  4        +0.168   0.0           +0.046/-0.000  -          1     -
b6        73058d1    B0 route  4        +0.168   0.0           +0.046/-0.000  -          1     -
b7        f95bd7e    B0 route  4        +0.168   0.0           +0.046/-0.000  -          4     -
b8        aed0a8b    B0 step 2 4        +0.168   0.0           +0.046/-0.000  -          0     -
b9        564802e    B0 final  4        +0.152   0.0           +0.184/+0.029  -          0     1.345
b9 (so)   564802e    sign-off  4        +0.152   0.0           +0.184/+0.029  -          0     1.346
r1a0      1c4cca0    GDS       4        +0.168   0.0           +0.066/+0.020  0          0     1.341
r1a0 (so) 1c4cca0    sign-off  4        +0.168   0.0           +0.066/+0.020  0          0     1.342
r1b0      1c4cca0    B0 final  4        +0.152   0.0           +0.184/+0.029  -          0     1.345
r1b0 (so) 1c4cca0    sign-off  4        +0.152   0.0           +0.184/+0.029  -          0     1.346
b10       83840d6    B0 route  4        +0.168   0.0           +0.046/-0.000  -          4     -
b11       83840d6    B0 step 2 4        -        -             -              -          0     -
b12       83840d6    B0 final  4        +0.164   0.0           +0.183/+0.037  -          0     1.345
b12 (so)  83840d6    sign-off  4        +0.164   0.0           +0.183/+0.037  -          2     1.346
b13       83840d6    B0 final  4        +0.163   0.0           +0.184/+0.029  -          0     1.345
b13 (so)  83840d6    sign-off  4        +0.163   0.0           +0.184/+0.029  -          0     1.346
b14       83840d6    B0 route  4        -        -             -              -          126   -
b15       a265c65    B0 final  4        +0.163   0.0           +0.184/+0.029  -          0     1.345
r3a0      79a93fb    GDS       4        +0.168   0.0           +0.066/+0.020  0          0     1.341
r3a0 (so) 79a93fb    sign-off  4        +0.168   0.0           +0.066/+0.020  0          0     1.342
r3b0      79a93fb    B0 final  4        +0.163   0.0           +0.184/+0.029  -          0     1.345
r3b0 (so) 79a93fb    sign-off  4        +0.163   0.0           +0.184/+0.029  -          0     1.346
c1        ccd3db0    C0 final  4        +0.163   0.0           +0.184/+0.029  -          0     1.347
c1 (so)   ccd3db0    sign-off  4        +0.163   0.0           +0.184/+0.029  -          0     1.347
c2        6c86969    C0 final  4        +0.163   0.0           +0.184/+0.029  -          0     1.347
r4a0      5dc1808    GDS       4        +0.168   0.0           +0.066/+0.020  0          0     1.341
r4a0 (so) 5dc1808    sign-off  4        +0.168   0.0           +0.066/+0.020  0          0     1.342
r4b0      5dc1808    B0 final  4        +0.163   0.0           +0.184/+0.029  -          0     1.345
r4b0 (so) 5dc1808    sign-off  4        +0.163   0.0           +0.184/+0.029  -          0     1.346
r4c0      5dc1808    C0 final  4        +0.163   0.0           +0.184/+0.029  -          0     1.347
r4c0 (so) 5dc1808    sign-off  4        +0.163   0.0           +0.184/+0.029  -          0     1.347
r5-place  54852ef    placement 4        +0.038   0.0           -0.652/-0.258  -          -     -
r5a0-grt  54852ef    global rt 4        -0.017   -0.0          -0.017/+0.002  0          -     1.336
r5a0      54852ef    GDS       4        +0.169   0.0           +0.061/-0.006  0          0     1.339
ctx1      scratch    placement 4        -0.232   -2.0          -0.647/-0.257  -          -     -
r6-grt    ade99fd    global rt 4        -0.120   -0.3          -0.049/-0.013  0          -     1.343
s2        scratch    placement 4        -0.151   -2.4          -0.650/-0.258  -          -     -
s3        74ac325    placement 4        -0.536   -35.9         -0.652/-0.258  -          -     -
s4        scratch    placement 4        +0.275   0.0           -0.649/-0.257  -          -     -
s5        be4e83b    placement 4        -0.052   -0.1          -0.647/-0.257  -          -     -
s6        a3cc3de    placement 4        +0.101   0.0           -0.647/-0.257  -          -     -
s6-grt    a3cc3de    global rt 4        -0.185   -4.1          +0.010/+0.012  0          -     1.379
r7-place  6088cde    placement 4        +0.242   0.0           -0.651/-0.258  -          -     -
r7-grt    6088cde    global rt 4        +0.024   0.0           +0.016/+0.012  0          -     1.368
r7-route  6088cde    routed    4        +0.042   0.0           -0.074/-0.067  0          0     1.368
r7        6088cde    final db  4        -0.090   -0.2          +0.032/+0.020  0          0     1.370
r7h       41ff869    hold stg  4        +0.108   0.0           +0.032/+0.020  0          0     1.370
r8        3bb09ce    signoff   4        +0.114   0.0           +0.032/+0.020  0          0     1.371
r9        00858de    final db  4        +0.114   0.0           +0.032/+0.020  0          0     1.370
r10       64f08c7    final db  4        +0.114   0.0           +0.032/+0.020  0          0     1.370
r10b0     64f08c7    B0 final  4        +0.082   0.0           +0.161/+0.023  -          0     1.374
r11       e5bb240    final db  4        +0.114   0.0           +0.032/+0.020  0          0     1.370
r12b0     326d69b    signoff   4        +0.082   0.0           +0.161/+0.023  -          0     1.375
========= ========== ========= ======== ======== ============= ============== ========== ===== ==========

The run ``place8`` ran with six threads. Run ``r10`` ran its detailed route, route repair, hold and finishing stages with twelve threads, and its figures equal those of r7 to r9 at every stage; so did r11's. Run r11's B0 (mended ECO) was not finished to its figures or sign-off (``release.rst``). Run r12's B0 row gives sign-off's figures of the B0 that r12 made on r11's A0 (``release.rst``). Records: ``synth_cells.rst``
(synth8, synth4 and the slot count), ``place_trial.rst`` (place8, place4),
``mutants.rst`` (the mutant runs), ``cts_first.rst`` (grt8, after the
clock tree, with insertion delay about 4 ns against 3.0), ``clock_tree.rst``
(the trunk, merged and cloned gates, and the four-slot tree experiments),
``full_pass.rst`` (trial and a0), ``second_pass.rst`` (a1 and a2),
``own_checks.rst`` (the own checks seen to fail), ``rtl_pairing.rst``
(the synthesis trials behind a3), ``closure_a0.rst`` (a3, its sign-off
and worst paths, a4 and a5), ``b0.rst`` (the B0 runs b1 to b9),
``release.rst`` (r1, r3, r4, r7, r8 and r9).

Run ``a6`` is ``make signoff`` from a clean checkout and an empty build
folder, and its sign-off of A0 ended in SIGNOFF PASS. Its A0 layout is
byte for byte run a5's. Its own B0 part ran older B0 scripts and was
stopped in its first step. Runs b4 to b6 ran the ECO on run a5's final
database with the clock wires held, and each was stopped in the routing of
its transition step. Their slack and hold columns are A0's under B0's
constraints before the edits, and their DRC column counts the router's
markers at the end of the first pass, the same one in each run
(``b0.rst``).

Runs b7 to b9 ran the ECO with one routing for both repairs, on run a5's
final database. b7 held every clock wire and stopped on four shorts
between double-width clock nets and data nets, its DRC column again
counting the router's markers. b8 routed the double-width nets afresh and
routed cleanly, but stopped in its second step on two leaf clock nets that
the antenna repair had left without wires. b9 wrote those wires back and
ran through, and its row gives the flow's final figures with B0's
constraints. The row ``b9 (so)`` is its trial sign-off in two runs,
whose DRC column is the KLayout deck's, with no marker.

Run ``a5`` is ``make signoff`` from a clean checkout and an empty build
folder. Its A0 layout is byte for byte run a4's. Its own B0 part ran run
b2's scripts and was stopped in its hold step once b2's sign-off had shown
the miss. The B0 rows
give hold with B0's 60 ps of uncertainty at the slow and fast corners. Run
b1's sign-off was stopped after its timing, electrical and frozen checks,
so it has no DRC figure; b2 reran b1's hold step and finishing at a later
commit. B0's DRC column of the sign-off rows is empty because the KLayout
deck on b2 had not finished when this table was written; the router's
checker found no marker.

The rows ``trial`` and ``a0`` after routing read one nominal extraction for
both corners (the trial's figures are before its repair stage). From run
``a1`` on, the flow reads an extraction of each corner in sign-off's form. The row
``a0 (so)`` is sign-off's own extraction and timing at the slow and fast
corners, and its DRC column counts the router checker's markers (587) and
open nets (354) that sign-off found, not the KLayout deck. In the row
``a1 (so)`` it counts the router checker's markers and open nets (none);
the KLayout deck was not run on a1 (``second_pass.rst``). In the row
``a2 (so)`` the router checker, the net trace and the KLayout deck all
found nothing.

Run ``r1`` is ``make signoff`` from a clean checkout of commit 1c4cca0,
the release run of 1.0. Its rows ``r1a0`` are A0 and ``r1b0`` are B0. A0's
layout is run a6's and B0's is run b9's, byte for byte, and both levels'
sign-off ended in SIGNOFF PASS (``release.rst``).

Run ``r5`` is ``make signoff`` from a clean checkout of commit 54852ef,
the first RTL with the turn schedule that passes idle weight-update turns
to the partner slot. Its A0 closes setup with +0.169 ns at the slow corner
but misses hold at the fast corner by 6 ps on one endpoint in the flow's
own extraction, and its bench is that of 54852ef, without the stacked-window
cases (``latency.rst``). Sign-off of its A0 failed ``slack`` on that
endpoint (``hold/func/fast_1p32V_m40C: -0.005809 ns``, ``u_exc/queue_data[4]``
to ``u_sym_mem0`` ``A_DIN[4]``), ``mutants`` at 25 of 30, and ``rtl`` with
the same 5 registers (``u_det.u_mac.result[33]`` to ``[37]``) and 10 macro
clock pins as r4's B0. The ``rtl`` check alone on r5's files passed 7 of 7
in 436 s, as it did for r4, so it fails only beside the other jobs of
``make signoff``, and the cause is not known. Run ``ctx1`` is the trial of two contexts for each
slot on a scratch copy, taken through placement with four threads. Its
floorplan check failed on a starting utilization of 56.96%, so it is not
in the design (``latency.rst``).

Runs b10 to b12 ran with four threads beside r1, with changes to the
ECO's routing that were committed only later, as the modes ``markers``
(b10) and ``near`` (b11, b12) of commit 83840d6 (``b0.rst``). b10's mode
was written again from its log and has not been run since. b10 was
stopped on the four markers of b7, and b11 stopped at its touch-up. The
DRC column of ``b12 (so)`` counts the two spacing markers of sign-off's
router check; its trial sign-off did not run the DRC deck.

Runs b13 and b14 ran the mode ``none`` of commit 83840d6, which keeps
every clock wire of A0, with four threads on r1's A0. The DRC column of
``b13 (so)`` is sign-off's router check and its KLayout deck, run as a
trial. b14 also held the data nets near the edits and was stopped in its
first pass at 126 markers. Its first start stopped on a Tcl error in that
option, and it ran with the fix of commit a265c65, which changes nothing
outside that option. Run b15 is ``make NUM_CORES=8 b0`` in mode ``none``
with the ECO scripts of commit a265c65 (mode ``none`` given on the command
line, before it became the default). Its final database, DEF and netlist
are b13's byte for byte, so b13's trial sign-off and DRC stand for it.

Run ``r3`` is ``make signoff`` from a clean checkout of commit 79a93fb,
the release run of 1.1. Its rows ``r3a0`` are A0 and ``r3b0`` are B0.
A0's layout is run a6's and B0's is run b15's, byte for byte. Both
levels' sign-off ended in SIGNOFF PASS, and the DRC column of the sign-off
rows is the router checker's and the KLayout deck's (``release.rst``).

Run ``c1`` is ``make c0`` and ``make c0-signoff`` at commit ccd3db0 on a
copy of run r3's B0, with C0's ECO at its fixed four threads and sign-off
at 13. Its rows are stepping C0. The edit added 157 tie-high cells,
removed six reset buffers and moved nothing, and sign-off ended in SIGNOFF
PASS at ``rfi_c0`` (``c0.rst``). It is not a release run. Run ``c2``
built C0 again in another folder from the same B0 and gave c1's final
database, DEF and netlist byte for byte.

Run ``r4`` is ``make signoff`` from a clean checkout of commit 5dc1808,
meant as the release run of 1.2. Its rows ``r4a0``, ``r4b0`` and ``r4c0``
are A0, B0 and C0, whose layouts are r3's A0 and B0 and c1's C0 byte for
byte. Sign-off passed ``rfi`` and ``rfi_c0``, and failed ``rfi_b0`` on its
``rtl`` check alone, which passed when run again alone on the same files,
so release 1.2 was not made (``release.rst``, section Run r4).

Runs r6 and s2 to s5 are of the excision unit with lanes. Run ``r6`` is
``make NUM_CORES=8 signoff`` from a clean checkout of the first lanes RTL
(its commit had the tree of ade99fd). A0 reached global route, where setup
after repair was 0.120 ns short on the path from ``wqa_valid`` through the
output's read grant to ``out_ok``, and the Makefile's rule stopped it
before detailed routing. Runs s2 to s5 are ``make place`` of the changes
that followed, each in a folder of its own. s2 took the read grant off the
output's window compares (starting utilization 54.51%, over the floorplan
check's half point), and s3 took the erasure flags in the read cycle
instead (54.46%). Its worst path was then the probe compare, from
``probe_lane_9`` through the lane's hold registers, an adder and a compare
to the hold enables and the lane centre, which had read -0.151 ns in s2 and
-0.536 ns in s3's placement. s4 compares the probe against a stored margin
(+0.275 ns, 54.50%), and s5 adds the starts in free cycles (54.49%), whose
worst path is the turn preparation into ``cand_kind`` at -0.052 ns, as in
the first lanes placement (-0.041 ns). The latency figures of these RTLs
are in ``latency.rst``.

Run s6 took commit a3cc3de, which decides the out-of-band skip at the check
stage, through global route. Placement met setup by 0.101 ns, but after the
clock tree and global route setup at the slow corner was 1.035 ns short
before repair and 0.185 ns short after it (TNS -4.1 ns), so detailed
routing was not started. The repair added about 36,000 um2 of cells over
r6's global route. The worst endpoint was ``cand_outside``, behind the
turn choice, the lane multiplexers and the carry of the 13-bit tone adder,
and its capture clock came 0.335 ns before the launch clock. Next came 45
clock gate enables of ``slot_ws``, ``slot_known``, ``slot_age`` and
``lane_centre``, up to 0.15 ns short, which waited for the chain of three
9-bit compares that picks a new slot. ::

    Startpoint: u_exc/phase[3]$_DFF_PN0_
    Endpoint: u_exc/cand_outside$_DFF_P_
                                        -0.185   slack (VIOLATED)
    u_exc/_24650__clone_7/GATE (sg13g2_slgcp_1)   10.53   10.69   -0.15 (VIOLATED)
    u_exc/slot_ws[45]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)   10.56   10.66   -0.10 (VIOLATED)

Commit 6088cde compares the slots in pairs and then the pair winners, and
takes the outside test of probe and acquisition turns from the centre or
detector bin and the step, without the adder. Both give the same result as
before for every value, and the cell area grew by 207 um2 (starting
utilization 54.48%).
