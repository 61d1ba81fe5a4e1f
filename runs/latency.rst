Excision latency with stacked windows
=====================================

The bench's latency figure came from the workload alone, which has no
stacked windows and gave 1,809 cycles. Four windows that all overlap, in
weight-update symbols back to back, took up to 3,964 cycles on release
1.1's RTL. This record covers the cases added for that, the change of the
excision unit's turn schedule (commit 54852ef), and the moves of a stack
between back-to-back symbols with the lanes that mend them.

Bench runs
----------

Both runs are the bench's run ``test=workload`` (``+verilator+seed+1
+test=workload +period_ns=8.695``), which now runs the cases ``workload``,
``stack_a``, ``stack_b``, ``stack_top`` and ``stack_move`` and prints the
largest latency of all of them. Run ``lat0`` uses the excision unit of
commit d0db8b3 (release 1.1's RTL) with the new bench and cases, and run
``lat1`` the RTL of commit 54852ef. Largest latency of each case, in
cycles:

============== ============= ============= ===========
case           lat0          lat1          limit
============== ============= ============= ===========
``workload``   1,809         1,232         2,600
``stack_a``    2,966         1,542         2,600
``stack_b``    3,156         1,636         2,600
``stack_top``  3,964         2,020         2,600
``stack_move`` 4,247         3,074         2,600
============== ============= ============= ===========

Run lat0 ended ``BENCH FAIL with 28 errors, 0 mismatched bins``, with every
weight-update symbol of the three stack cases over the limit, for example::

    case stack_top: latency of each symbol 3964 3069 3645 3069 3645 3069 3645 3069 3645 3069 3645 2045

It also flagged the workload's symbol 4 (1,231 cycles) against the model's
bound of 961, which now assumes the new schedule. Run lat1 ended::

    case stack_top: latency of each symbol 2020 2020 2020 2020 2020 2020 2020 2020 2020 2020 2020 2020
    ERROR 4746283.133 ns [case stack_move]: case stack_move symbol 3: excision latency 3074 cycles, over the limit of 2600
    case stack_move: latency of each symbol 1836 1836 1688 3074 2045
    FIGURE excision_latency_cycles 3074
    BENCH FAIL with 1 errors, 0 mismatched bins

Every corrected bin and erasure flag matched the model in both runs, and
the other nine runs of the bench pass at 54852ef.

Cause and change
----------------

A lower slot's probes and acquisition read tones that a higher slot's
window covers, so they wait until the higher slot's sweep has written them,
and four stacked windows run almost one after another. In a weight-update
frame each slot had one turn in 16 cycles, and with four slots the turns of
slots 4 to 7 stayed unused. Commit 54852ef passes even phase 2j of such a
frame to slot j xor 4 when slot j is missing, idle or had a turn less than
eight cycles before, and closes any turn that would come less than eight
cycles after the same slot's last one. With four slots every slot then runs
once in eight cycles in both kinds of symbol (*RFI excision stage specification*, section Loop
timing). This brought the three stack cases within the limit.

The move between symbols
------------------------

``stack_move`` puts a stack at the top of the band in a weight-update symbol N
and moves all four slots to a stack at the bottom for the back-to-back N+1.
At commit 54852ef a slot started N+1 only after its end turn of N, and N+1's
highest slot was the one that finished N last, so N+1's chain of windows
started about 1,940 cycles after N's last bin, and the case took 3,074
cycles. The trial below of a second context for each slot did not fit the
outline, so the loop state was moved into lanes instead (commits ade99fd and
74ac325): a continuing slot keeps its lane, and a new slot takes the first
lane that finishes its previous symbol (*RFI excision stage specification*,
section Loop timing). Run ``lanes1`` (the ten bench runs of that RTL) passed
with ``stack_move`` at 2,284 cycles.

A review of the lanes found a harder move, now the bench's case
``stack_renew``: a top stack two detector bins apart, every window at tones
1,984 to 2,047, new in a weight-update symbol N, and moved to bins 2 to 8 for
N+1, which takes the detector two whole-table changes one frame apart. A
second case, ``stack_drop``, keeps the same top stack through a plain N and
moves it to bins 12 to 18 by one commit. The cases and the latency of the
moved symbol:

=============== =================== =========== ===========
case            RTL of 4f37a66      lanes       run s5
=============== =================== =========== ===========
``stack_move``  3,074               2,284       2,276
``stack_drop``  3,374               2,440       2,432
``stack_renew`` 2,785               2,603       2,595
=============== =================== =========== ===========

With lanes, N+1's lowest window, which holds back N+1's first output bins,
starts on the lane that ends N last, about 1,960 cycles after N's last bin,
and needs about 640 cycles of its own. A lane's start used to take its next
turn after the end turn, 8 cycles, and the first operation the turn after
that. Commit be4e83b lets an idle lane take its start in a cycle that the
schedule leaves closed, at least five cycles after its end turn, which
brought ``stack_renew`` under the limit by 5 cycles. Run s5 (the ten bench
runs of be4e83b with the new cases) ended::

    case stack_renew: latency of each symbol 2022 2595
    FIGURE fft_frame_cycles 2616
    FIGURE excision_latency_cycles 2595
    BENCH PASS

and every other run passed. The figure is measured on the bench's cases,
not a proven bound, and its margin is small.

Builds with more than four slots share turns between lanes l and l+4 in
weight-update frames, and eight stacked windows need more than 2,600
cycles of dependent operations in any symbol, so the RTL now refuses any
``SLOTS`` other than 4.

Trial of two contexts (run ctx1, not landed)
--------------------------------------------

Run ``ctx1`` tried the mend on a scratch copy of commit af82562: exc_unit
and dfb_unit with two contexts for each of the four slots, each with its own
loop state, amplitude, error sum and 64 words of the weight bank (words
c x 64 to c x 64 + 63), and a select bit for each slot that flips
when the slot is new in a snapshot. Against the plan that was checked, it
writes every loop result back eight cycles after issue, gives slot p cycles
2p and 2p+1 of every eight (the even one to a context on a weight-update
symbol, the odd one to a context on a plain symbol), and lets a trained
operation read its weight a cycle early where a weight write takes its
issue cycle. The ten bench runs passed, with these largest latencies:

============== ============= =============
case           lat1          ctx1
============== ============= =============
``workload``   1,232         694
``stack_a``    1,542         1,534
``stack_b``    1,636         1,636
``stack_top``  2,020         2,020
``stack_move`` 3,074         1,688
============== ============= =============

It is not taken into the design, for three reasons. The flow's synthesis
and floorplan of ctx1 give 1,199,592 um2 of standard cells against
1,102,059 um2 for commit 54852ef (run r5), so the outline fixed at 54%
starting utilization would start at 56.96%, outside the floorplan check's
half point (r5 starts at 54.26%). The check failed on it::

    check_floorplan: FAIL starting utilization 56.96% is not 54%

Its placement also has less slack: -0.232 ns of setup at the slow corner
after global placement, against +0.038 ns for r5. Sign-off's mutant draw caught 25
of 30 (bar 85%) and 17 of 20, with a probe register and the age
saturation among the survivors. No bench case yet exercises the early
weight read, whose loss costs latency but no bin.

Power
-----

Power used to take its activity from the run ``test=workload``, which now
fails, and sign-off's power check failed on it (``the workload
test=workload fails on the final netlist``). It now takes the workload case
alone (``[power]`` in the sign-off configurations). That check alone, on
run r5's A0 with the configuration of commit eebb364, passed::

    PASS  power        4 of 4 items passed, 610 s
    figures: power_mw=56.157

Not checked
-----------

- No layout of be4e83b has been routed or signed off. Placement of the
  lanes RTL (runs s2 to s5) is recorded in the run table.
- The two contexts of run ctx1 were not carried on and are not in the tree.
