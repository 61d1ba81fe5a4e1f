First clock tree (eight slots, not converged)
=============================================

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
Detailed routing was started from this database and had not finished when
this record was written, so its violations, the final timing, antennas,
fill and GDS are not known. The insertion delay of about 4 ns misses the
specification's 3.0 ns, and the skew of 0.56 ns is just inside 0.6 ns.
