Excision latency with stacked windows
=====================================

The bench's latency figure came from the workload alone, which has no
stacked windows and gave 1,809 cycles. Four windows that all overlap, in
weight-update symbols back to back, took up to 3,964 cycles on release
1.1's RTL. This record covers the cases added for that, the change of the
excision unit's turn schedule (commit 54852ef) and the case that still
misses the limit.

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

What still misses
-----------------

``stack_move`` puts the ``stack_top`` stack in a weight-update symbol N and
moves all four slots to a stack at the bottom of the band for the
back-to-back N+1. A slot starts N+1 only after its end turn of N, and N+1's
highest slot is the one that finished N last, so N+1's chain of windows
starts about 1,940 cycles after N's last bin, and N+1's output waits behind
its bin 0. No turn schedule can shorten this, because every slot already
runs once in eight cycles. The mend is a second context for each slot, so
that a new slot's first symbol runs while the slot's old tone finishes the
symbol before, with its own amplitude and its own half of the weight bank.
It changes the architecture, and its check (*Design review*, T1) found
that it would cost about 6,200 cells, which the fixed outline does not hold
at 54% starting utilization, so it is not built. The
miss stands in ``signoff/pending`` under the goal, together with the bench,
coverage, mutant and gate-level rows that the failing run takes with it.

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

- Builds with more than four slots were not run in the project's bench.
  By reasoning, and in a harness outside the repository, eight stacked
  windows exceed the limit at eight slots whatever the schedule
  (*Design review*, T2).
- While the run ``test=workload`` fails, sign-off measures no coverage,
  judges no mutant and runs no gate-level simulation, so those checks have
  not been made on the RTL of 54852ef with the present bench. Run r5's
  sign-off of A0, with the bench of 54852ef, drew mutants on that RTL and
  caught 25 of 30, under the bar of 85%. Two survivors are in the turn
  schedule: ``turn_wu`` stuck at 1, which with four slots still leaves every
  slot one turn in eight cycles, and ``~wqa_word[0]`` stuck at 1, whose
  proof passes. Better tests for them are still to be written.
