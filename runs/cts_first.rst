First clock tree and routing (eight slots, not converged)
=========================================================

The clock tree and routing stages (``flow/cts.tcl``, ``flow/global_route.tcl``,
``flow/detail_route.tcl``, ``flow/finish.tcl``) were first run on the
eight-slot placed database (commit ac3983d), eight threads, to learn what
the tree needs before the four-slot run. They have not yet run on the
four-slot database, and nothing here is signed off.

The stock tree builder, with IHP's fanout limit of 8, gave insertion delays
from 1.44 to 3.96 ns at the slow corner, a skew of 2.5 ns. Balancing by
padding the early sinks up to the latest one cut the skew to 0.26 ns, but
left every sink near 4 ns::

    clock: clk   slow     9042     1.442     3.194     3.959     2.517      0.303
    clock: clk   slow     9042     3.827     3.967     4.086     0.259      0.225
    clock: pclk  slow      706     1.665     1.763     1.855     0.190      0.231

The specification's limit is 3.0 ns, so padding to the slowest branch is the
wrong fix. The slow branches are the ones that cross the SRAM rows to the
north tier, which is the risk the requirements name. The next attempt
builds the planned trunk from the southwest corner to the middle of the die
and balances the tree from there, so the far loads are not reached through
the tree builder's own clusters. Clock-pin slew stayed under 0.5 ns at both
corners.

After repair the slow corner stood at -0.062 ns of setup and +0.008 ns of
hold. At global route, with route parasitics, setup fell back to -0.861 ns
and hold to -0.226 ns (slow) and -0.252 ns (fast), and the clock's skew rose
to 0.56 ns. Repair at global route brought both back::

    timing: slow      -0.861       -63.8    -0.226        -5.3
    timing: repaired
    timing: slow      -0.061        -0.1     0.010         0.0
    timing: fast       3.152         0.0     0.011         0.0
    hold: 776 hold buffers, 12672 um2 of 1442063 um2 standard cell area (0.88%)

Global route had no overflow on any layer (Metal2 to Metal5 at 23% in all).
Detailed routing then finished with 0 router violations and 0 antenna
violations after two rounds of antenna repair, signals on Metal2 to Metal5
only, and fill without decap cells, ``final.odb`` and a GDS followed.

=============================== ============= ============= =============
figure (slow unless marked)     after tree    global route  routed
=============================== ============= ============= =============
clk insertion, slow / fast      4.09 / 2.07   4.18 / 1.98   3.69 / 1.63
clk skew, slow / fast           0.259/0.222   0.564/0.352   0.431/0.197
worst clock-pin slew            0.225         0.411         0.192
setup WNS, slow                 -0.062        -0.061        +0.345
hold WNS, slow / fast           +0.008/-0.003 +0.010/+0.011 -0.130/-0.064
hold buffers, share of area     0.76%         0.88%         0.88%
=============================== ============= ============= =============

The routed figures come from one nominal extraction used for both corners,
so they are estimates, and neither ``signoff`` nor the KLayout decks were
run on this layout. On it hold misses by up to 0.130 ns at
``u_exc/u_sym_mem0`` data inputs, and four pins break their slew limits
(an a21oi_1 in ``u_det`` at 1.51 ns against 1.2 ns, and two ``u_wgt_mem``
inputs at 0.64 ns against the macro's 0.60 ns). The flow has no repair step
after routing yet. Insertion delay still misses the specification's 3.0 ns:
the deepest sinks sit behind two clock gates in series in ``u_exc``, about
16 buffers deep. From the same extraction, B0 would need roughly 60 edits
(30 nets over 0.8 ns, 9 and 19 hold endpoints under 20 ps at the slow and
fast corners), well under 2% of the instances.

Run times at eight threads: clock tree 9.5 minutes, global route 27,
detailed route 90, finishing and GDS 4.
