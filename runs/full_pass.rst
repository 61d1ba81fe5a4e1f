First full pass of A0 (four slots)
==================================

Run ``a0`` took the four-slot netlist through scan stitching, the clock tree,
global and detailed routing, the repair stage on the routed wires,
finishing and GDS, with eight threads, from commit e97dae9 for every stage
except that the func and shift SDC were those before commit 8cfb378 (the
flow reads the func SDC with the test controls free, which that commit does
not change). A trial run before it, ``trial``, used six-load gate copies
without the capacitance limit and chains that could end on a flop without
reset; it routed cleanly and showed the faults that the review and the
four-state simulation then found (``clock_tree.rst``, ``own_checks.rst``).

Stage by stage, slow corner unless marked, from the flow's own reports
(placement parasitics up to the clock tree, global-route parasitics at
global route, one nominal extraction after routing):

======================== =========== =========== =========== ===========
figure                   clock tree  global rt   routed      repaired
======================== =========== =========== =========== ===========
setup WNS (ns)           +0.001      -0.043      +0.212      +0.158
hold WNS slow / fast     +0.013      +0.010      -0.106      -0.014
                         / +0.011    / -0.003    / -0.049    / -0.018
clk insertion max (ns)   2.799       2.877                   2.148
clk skew (ns)            0.174       0.387                   0.395
worst clock-pin slew     0.298       0.477                   0.200
hold buffers, of area    0.51%       0.71%                   0.78%
======================== =========== =========== =========== ===========

Global route had no overflow on any layer (Metal2 50%, Metal3 47%,
Metal4 14%, Metal5 16% of the adjusted capacity). Detailed routing ended
with 0 violations after one round of antenna repair.

Transition violations on data nets, on the routed extraction: 17 before
the repair stage (worst 1.36 ns on a fanout buffer against 1.2 ns, and two
macro inputs at 0.67 and 0.64 ns against their 0.60 ns), 15 after it
(the same buffered net at 2.0 ns, and five macro inputs at up to 0.70 ns).

The flow's own routed figures come from one nominal extraction for both
corners, so they are estimates. The repair stage added 53 hold buffers
(647 in all, 10,565 of 1,360,239 um2 of cell area) and changed 231 nets.
From the same extraction, B0 would need about 136 edits (110 pins over
0.8 ns and 26 hold endpoints under 60 ps), 0.16% of 87,323 instances, so
A0's margins stand.

Sign-off
--------

``signoff run`` ran on this database in five groups, each with its own
output folder, because the whole run would not have finished in the time
left. No whole run with ``--record`` was made. Lines from the reports::

    PASS  size, equiv, macros, antenna, placement, crossings, design, lock
    OPEN  rtl          769 of 8442 registers' next states differ from the RTL;
                       197 of 1900 macro inputs differ; 146 registers of the
                       RTL have no partner; 37 of the netlist (gate copies) none
    OPEN  structure    bin_out_index[11] constant, apb_paddr[0..1] unread
    OPEN  grid         10 supply pins are on no net: clktrunk_424346/VDD ...
    OPEN  routing      354 of 86919 signal nets open: clknet_leaf_310_clktrunk_net_424346
                       (clkpad_79125142/A ... does not reach clkload367/A) ...
                       Min_Area 569, Metal_Spacing 18 markers, all on clock nets
    OPEN  parasitics   354 of 86917 loaded nets have no or partial parasitics
    OPEN  slack        setup/func/slow -0.172 ns, u_exc/probe_slot_9[0] to
                       u_exc/_20145__clone_8/GATE, 24 endpoints
                       hold/func/fast -0.032 ns, u_exc/queue_data[239] to
                       u_sym_mem0 A_DIN[47], 14 endpoints
    OPEN  electrical   slew 16 pins over, worst fanout24343/A 2.222 ns;
                       u_sym_mem0 A_DOUT[47] 71.03 fF (at most 64);
                       clkbuf_0_pclk/X fanout 16
    PASS  corners, clocks, sdc, constrained, exceptions, power
    OPEN  ir           trunk buffers' supply pins on no net
    OPEN  lvs          13 of 14 items; 354 opens: clknet_leaf_14_pclk is in 2
                       pieces, the smallest with u_apb/clkpad_313327484/A ...
    figures: setup_slack_ns=-0.172 hold_slack_ns=-0.032 clock_latency_ns=1.917
             clock_skew_ns=0.407 port_skew_ns=0.155 clock_slew_ps=102.2

Causes and fixes:

- The structure items are port bits that the interface fixes and the
  function never uses. They are now listed under ``[[allow]]`` with their
  reasons.
- The trunk buffers are dont_touch, and global_connect passes over such
  cells, so their supply pins were never joined. The clock stage now runs
  global_connect before it marks the trunk. IR drop could not be judged
  until then.
- The open clock nets and the markers on them all appeared in the repair
  stage's incremental routing. LVS on the GDS finds the same 354 nets in
  two pieces, the smaller one holding the input of a clock padding buffer. Detailed routing before it had ended with 0
  violations, and the trial run's extraction before the repair stage had
  every pin. The same stage had dropped the pin segment of clk and pclk in
  the trial run. The nets all carry the double-width rule, so the next step
  is to route the repair's changes without disturbing them, or to repair
  before detailed routing with more margin. This is open.
- The RTL comparison fails while the comparison of the synthesized and
  final netlists passes, so the differences arise between the RTL and
  synthesis, or in how the check pairs registers that synthesis merged or
  recoded. We have not found which. The gate copies, which the RTL does
  not have, are among the unpaired registers.
- The setup misses are gating checks on the enables of gate copies, which
  were already the narrowest paths at global route (+0.01 ns). Sign-off's
  slow corner takes the extraction's capacitance times 1.12, which the flow
  does not. The hold misses are inputs of ``u_sym_mem0`` at the fast
  corner, which takes it times 0.88. The repair stage should read
  sign-off's own parasitics of each corner.

Own checks on this database (``make own-checks`` pieces, run by hand
against the group folders):

=============================== ======== ==========================================================
check                           result   figures
=============================== ======== ==========================================================
scan shift simulation           pass     8 chains, 1,053 or 1,054 flops, 382 s
four-state simulation           pass     17,520 samples, 0 unknown, 64 s
outline and hold buffers        pass     54.02% at the floorplan, aspect 1.303, hold buffers 0.78%
TopMetal2                       pass     no TopMetal2 shape
clock pins at each corner, mode fail     1,070 clk and 89 pclk tree pins without parasitics in
                                         sign-off's extraction (the open nets); where annotated,
                                         slow: insertion 1.779 to 2.207 ns, skew 0.428 ns, slew
                                         0.210 ns; typical slew 0.131 ns
=============================== ======== ==========================================================

The hand-off views (``make handoff``: abstract LEF, Liberty at the slow,
fast and typical corners, SDC, netlist, SPEF and GDS) were written from
run a0. Not judged: gatesim and the DRC deck, whose runs were stopped
unfinished. Each is
listed in ``signoff/pending``.
