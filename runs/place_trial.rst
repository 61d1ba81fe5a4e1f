Placed trial netlist
====================

The trial netlist was taken through our own floorplan, grid and placement
stages twice: at eight slots (``place8``, commit ac3983d, six threads) and
at four slots (``place4``, commit f068e8c, ``make ci-flow`` with eight
threads). The floorplan check and the early sign-off run passed on both.

Floorplan
---------

The outline follows 54% starting utilization of the synthesized cells after
scan replacement plus the macros, in a 1.3:1 rectangle::

    check_floorplan: core 2167.20 x 1663.20 um, aspect 1.303, starting utilization 54.02%
    check_floorplan: PASS

At eight slots the same rule gave 2,250.7 x 1,731.2 um. The macros stand in
the plan's rows (picture ``place.png``), with 23 to 62% placement density in
front of their pins against the 70% limit.

The floorplan check was also run once on a scratch copy of the placed
database with ``u_hist_mem`` rotated to R0 and moved into the middle band.
It exited 1, reporting the wrong orientation, the macro off the track grid
and away from the east end of the north tier, and 31 to 34 unconnected
VDD!, VDDARRAY! and VSS! pin shapes.

Timing
------

=================== ============ ============
figure              place8       place4
=================== ============ ============
setup WNS, slow     -0.158 ns    +0.490 ns
setup TNS, slow     -4.6 ns      0.0 ns
hold WNS, slow      -0.688 ns    -0.696 ns
hold WNS, fast      -0.275 ns    -0.278 ns
GRT overflow        0            0
Metal2 / Metal3     42% / 40%    40% / 38%
=================== ============ ============

The tool's lines for ``place4``::

    timing: slow       0.490         0.0    -0.696       -47.7
    timing: fast       3.504         0.0    -0.278       -19.5
    u_exc/cand_kind[2]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    8.05    7.56    0.49 (MET)
    u_win/even_sample[14]$_DFFE_PP_ -> u_win/u_ovl_mem/u_macro   -0.278   slack (VIOLATED)

At eight slots the worst setup paths ran from the loop's probe slot select
(``u_exc/probe_slot_9``) to the held words of the slots, a mux whose width
grows with the slot count. Four slots halve it, and the worst path is now
the excision sequencer's candidate choice with 0.49 ns to spare. Both runs
are inside the 5% bar (-0.43 ns) that the trial netlist had to meet.

Every hold miss is at an SRAM input. The two-port overlap buffer needs
0.92 ns of hold on its inputs even at the slow corner, so hold is repaired at
both corners after the clock tree (design review P8).

Not checked here
----------------

The clock tree, routing, antenna repair, fill, GDS, IR drop and the scan
chains come in the next stage. The early sign-off run judges constraints
with ideal clocks only::

    PASS  exceptions   2 of 2 items passed
    PASS  sdc          23 of 23 items passed
    PASS  constrained  19 of 19 items passed
