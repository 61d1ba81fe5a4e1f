Clock tree on the four-slot database
====================================

The first four-slot clock tree came from the same script as the eight-slot
run (``cts_first.rst``): the stock tree builder on every clock net, then
padding of the early branches. Its insertion delay reached 4.01 ns at the
slow corner, against the specification's 3.0 ns. The latest register was
reached like this (placement parasitics, slow corner)::

    clkroot_clk         buf_16    12.5    0.4   0.168
    clkbuf_0_clk        buf_16   681.3  748.4   0.809
    clkbuf_4_7__f_clk   buf_16   599.4  490.1   1.567
    u_exc/u_clock_gate  slgcp_1 1179.1  521.9   1.893
    clkbuf_0_..gated    buf_16  1192.1  524.4   2.064
    ...                                          (five levels back west)
    u_exc/_20170_       slgcp_1  383.0  569.1   3.261
    ...                                          (three levels)
    clkbuf_5_25__f_..   buf_16   444.0  846.0   4.010

Every clock gate output got a tree of its own, built from wherever the gate
stood. A register behind a unit's coarse gate and a fine gate therefore
passed three trees and two weak gate stages, and the clock crossed the die
about three times. We changed three things in ``flow/cts.tcl`` and
``flow/clock_gates.tcl``:

1. A trunk of five ``sg13g2_buf_16`` from the pin at the southwest corner,
   north along the west edge and east through the middle band to the centre
   of the core, 1,913 um with a buffer every 480 um.
2. Every fine gate is merged into its unit's coarse gate: it moves onto the
   coarse gate's clock and its enable becomes the AND of both. The gated
   clock is the same at every edge, because both gates latch their enable
   while the clock is low and both see ``SCE``, and
   (C | SE) & (F | SE) = (C & F) | SE. This removes one gate stage.
3. Every gate is cloned so that each copy drives at most six loads within
   40 um. The copies are the sinks of one tree built from the trunk's end,
   so no gate output gets a tree of its own.

The tree builder skips a net that a buffer from its own list already drives
(CTS-0105), so the first try built no tree at all from the trunk and the
worst clock pin reached 1.31 ns of slew. The trunk's ``buf_16`` is now kept
off the builder's list. A cluster limit of six loads alone, with no limit on
span, gave copies whose loads lay 900 um apart, so clusters are also cut at
any gap wider than 40 um.

Figures after the tree was built, before padding, from placement parasitics
at the slow corner (sinks are the 7,827 register and macro clock pins of
``clk``):

======================================================= ======= ======= ======= ======
tree                                                    min     mean    max     skew
                                                        (ns)    (ns)    (ns)    (ns)
======================================================= ======= ======= ======= ======
stock tree on every gate output (base)                  1.496   3.194   4.011   2.515
trunk, gates cloned, 40 um span, buffers every 300 um   2.399   2.820   3.252   0.853
same, three levels of sink clustering                   2.355   2.805   3.182   0.827
trunk, gates merged and cloned, buffers every 300 um    2.405   2.675   2.851   0.446
same, buffers every 500 um                              2.308   2.576   2.731   0.423
same, buffers every 700 um                              2.252   2.554   2.757   0.505
======================================================= ======= ======= ======= ======

Buffers every 700 um raised the worst clock-pin slew from 0.28 to 0.41 ns,
so the flow keeps 500 um. The 128 gates of the netlist become 2,516 copies,
and 95 fine gates were merged. After the padding pass the tree stands at
2.655 to 2.920 ns, a skew of 0.265 ns, with clock-pin slew at most 0.279 ns
at the slow corner.

These figures are estimates from placement parasitics. The routed figures
are in the run record of the full pass.
