Second full pass of A0 (runs a1 and a2)
=======================================

Run ``a1`` rebuilt A0 from synthesis at commit fbef212 with eight threads,
on the frozen RTL and outline. It carries the fixes that run a0's sign-off
called for:

- The clock stage splits every tree net with more than eight loads among
  buf_8 cells by position. In a0 the builder gave ``clkbuf_0_pclk`` 16
  loads; in a1 that net was split in two.
- The trunk buffers' supply pins are joined before the trunk is marked
  dont_touch (the grid check failed on them in a0).
- The flow's extraction now takes each via layer's resistance from the
  technology LEF and writes a slow view (capacitance times 1.12) and a fast
  one (times 0.88), as sign-off's extraction does. The repair, finishing
  and hand-off stages read the view of each corner. The flow's final slack
  now equals sign-off's to the picosecond (table below).
- The repair stage on the routed wires routes every net that carries the
  clock's double-width rule afresh, with the nets whose pins changed. In
  a0 the router's incremental pass, started from a database that held
  those nets' routes, read 5,200 violations in its first iteration,
  reported none at the end, and left 354 clock nets in two pieces. On a0's
  own routed database the new stage ended with 0 router violations and no
  partly annotated net.
- A second repair_design pass on placement estimates follows the first,
  which sees the routed parasitics but sizes its own new buffers on a
  wire load of zero. In a0 such a buf_1 drove a 1,100 um net at 2.2 ns of
  slew.

Stage by stage, slow corner unless marked. Placement parasitics up to the
clock tree, global-route parasitics at global route, and the per-corner
extraction after routing:

======================== =========== =========== =========== ===========
figure                   clock tree  global rt   routed      final
======================== =========== =========== =========== ===========
setup WNS (ns)           +0.004      -0.017      +0.286      +0.302
hold WNS slow / fast     +0.014      -0.055      -0.051      +0.069
                         / +0.010    / -0.036    / -0.066    / +0.010
clk insertion max (ns)   2.705       2.771                   2.327
clk skew (ns)            0.169       0.389                   0.237
worst clock-pin slew     0.197       0.339                   0.230
hold buffers, of area    0.55%       0.71%                   0.79%
======================== =========== =========== =========== ===========

Global route had no overflow (Metal2 50%, Metal3 47%, Metal4 14%, Metal5
16% of the adjusted capacity). Detailed routing ended with 0 violations
after one round of antenna repair. The repair stage changed 2,709 nets
(2,413 of them the clock nets above the leaves), added 69 hold buffers
(651 in all, 10,623 of 1,338,160 um2 of cell area) and routed to 0
violations after one antenna round. Transition violations on data nets:
63 before the repair stage (worst 1.52 ns), 3 after it (SRAM inputs at up
to 0.650 ns against their 0.595 ns). B0 would need about 145 edits (144 pins
over 0.8 ns and one hold endpoint under 60 ps), 0.17% of 85,694 instances.

Sign-off on run a1
------------------

``make signoff`` ran ``signoff run signoff/rfi.toml --record`` on run a1.
Lines from its output::

    PASS  lock, design, size, bench, placement, structure, antenna, crossings,
          coverage, macros, corners, exceptions, clocks, sdc, constrained,
          equiv, gatesim (16 of 16), power
    FAIL  grid, parasitics, slack, routing, ir: only "nothing fails under the
          pending row ...: remove the row"; every item of the check passed
    OPEN  electrical   slew 3 pins over; worst u_dfb/u_wgt_mem/.../A_DIN[14]
                       0.6503 ns (at most 0.5952); capacitance 4 pins over;
                       worst u_fft/u_fft_bank0/.../A_DOUT[19] 66.87 fF (at most 64)
    OPEN  mutants      25 of 30 caught
    OPEN  rtl          739 of 8442 registers' next states differ from the RTL
    OPEN  lvs          1027119 shapes of the database are missing from the GDS

Slack from sign-off's own timing (``sta.tsv``, worst setup and hold):

====== ================ ============ ============
mode   corner           setup (ns)   hold (ns)
====== ================ ============ ============
func   slow             +0.303       +0.069
func   typical          +2.935       +0.042
func   fast             +3.519       +0.010
shift  slow             +18.759      +0.069
shift  typical          +19.144      +0.042
shift  fast             +19.363      +0.010
====== ================ ============ ============

Static IR drop with the supplies on the TopMetal1 pins: 0.08% on VDD and
0.12% on VSS.

The LVS failure was the flow's, not the layout's. The GDS rule depended on
the DEF, which has no recipe of its own, so make never saw it change, and
the GDS that sign-off read was still run a0's (every cell "not at" its
place). The rule now depends on the final database (commit 67aef68). The
DRC deck had started on the same stale GDS, so the run was stopped there,
without its ``--record`` line. DRC and LVS of run a1 were therefore not
judged.

The electrical misses are SRAM pins. Three ``u_wgt_mem`` inputs are driven
by a buf_2 that placement put 470 um away, on the far side of the macro
from its pins, and four read-data outputs carry up to 66.9 fF. The repair
stage now puts a buf_4 beside each SRAM pin that the routed parasitics
still show over its limit (commit 3c505c2). On a1's routed database the
edits alone buffered 8 pins.

Run a2
------

Run ``a2`` is run a1 from its routed database on, with the repair stage
of commit 3c505c2 (a buffer beside each SRAM pin still over its limit)
and the GDS made again from the final database (commit 67aef68). The
stage buffered 8 SRAM pins, changed 2,725 nets and routed them to 0
violations after one antenna round. Its own figures after the per-corner
extraction:

======================== =========== ===========
figure                   a1          a2
======================== =========== ===========
setup WNS slow (ns)      +0.302      +0.300
hold WNS slow / fast     +0.069      +0.069
                         / +0.010    / +0.014
transition violations    3           0
capacitance violations   4           0
clk insertion max (ns)   2.327       2.327
clk skew (ns)            0.237       0.236
hold buffers, of area    0.79%       0.79%
B0 edits estimated       145         127
======================== =========== ===========

B0 would need about 127 edits (126 pins over 0.8 ns and one hold endpoint
under 60 ps), 0.15% of 85,705 instances, so A0's margins stand.

``make signoff`` rebuilt nothing before the hand-off views, since every
stage's inputs were unchanged, and ran ``signoff run signoff/rfi.toml
--record`` and then the own checks. Sign-off's timing, worst slack:

====== ================ ============ ============
mode   corner           setup (ns)   hold (ns)
====== ================ ============ ============
func   slow             +0.300       +0.069
func   typical          +2.935       +0.042
func   fast             +3.519       +0.014
shift  slow             +18.755      +0.069
shift  typical          +19.142      +0.042
shift  fast             +19.361      +0.014
====== ================ ============ ============

Static IR drop with the supplies on the TopMetal1 pins: 0.08% on VDD and
0.12% on VSS. Lines from the run's output::

    PASS  lock, design, size, bench, placement, structure, antenna, grid,
          crossings, coverage, parasitics, electrical (19 of 19), slack (39 of 39),
          corners, macros, clocks, exceptions, sdc, constrained, gatesim (16 of 16),
          power, routing, equiv, ir, lvs (14 of 14), drc (3 of 3, 4537 s), goals
          note: density was not checked
    OPEN  mutants      25 of 30 caught
    OPEN  rtl          739 of 8442 registers' next states differ from the RTL
    figures: ... power_mw=58.865 period_ns=8.695 setup_slack_ns=0.29988
             hold_slack_ns=0.014392 timed_endpoints=46089 exceptions=20
    SIGNOFF OPEN rfi (not signed off): 27 passed; open: mutants, rtl

The run wrote ``runs/signoff.csv``. The DRC deck's density rules were not
run by sign-off, so density stays unchecked.

RTL comparison
--------------

Sign-off's ``rtl`` check stays open on both passes (a2: 739 of 8,442
registers, of which 729 unpaired and 10 reported as different, all in
``u_fft``; 185 macro inputs, of which 165 unpaired and 20 FFT bank
addresses). ``equiv`` between the synthesized and final netlists and
gatesim both pass on the same layout. To find out whether synthesis
changed the function, ``fft_eng`` was simulated cycle by cycle against its
own synthesized netlist in Icarus, with the kit's cell and SRAM models,
for about 200,000 cycles from reset (frames every hop, random frames with
overruns, enable toggles and core resets). Every named register, every
output and every bank address, enable and write pin matched in every
cycle. A deliberately wrong mapping of one register was caught at cycle
401.

Reading the netlist shows what the check meets. Synthesis merged
``span[8]`` into ``low_mask[6]``, which has the same reset, load and
clear, so the two differ only from states that reset cannot reach. The
flop of ``twiddle_index[0]`` took the name of the equal wire
``rom_index[0]``, so the check pairs neither it nor the carry into bits 1
to 7. Most of the unpaired registers (``u_exc.out_rd_seq``,
``queue_head`` and the rest) are flops of the same name in the RTL and in
both netlists. Why the check leaves them unpaired is not settled, and the
simulation covers ``fft_eng`` alone, so the item stays in
``signoff/pending``. Keeping ``twiddle_index[0]``'s name in synthesis
would remove one of the causes at the next synthesis.

Own checks on run a2
--------------------

``make own-checks`` on run a2's final layout, with sign-off's extraction
of each corner:

=============================== ======== ==========================================================
check                           result   figures
=============================== ======== ==========================================================
scan shift simulation           pass     8 chains of 1,053 or 1,054 flops, 420 s
four-state simulation           pass     17,520 samples, 0 unknown, 49 s
clock pins at each corner, mode pass     every tree pin extracted; clk slow: insertion 2.091 to
                                         2.327 ns, skew 0.236 ns, slew 0.230 ns; typical slew
                                         0.172 ns; pclk slow skew 0.142 ns
outline and hold buffers        pass     54.02% at the floorplan, aspect 1.303, hold buffers 0.79%
TopMetal2                       pass     no TopMetal2 shape in the GDS
=============================== ======== ==========================================================
