Stepping C0
===========

C0 is B0's final layout with a functional ECO that takes the core reset off
two crossing registers, ``u_apb.table_read_core`` and ``u_apb.status_core``
(*RFI excision stage specification*, section Stepping C0). The frozen RTL
and bench stay in ``rtl/`` and ``tb/``. The change is two patches,
``eco/c0/apb_regs.patch`` and ``eco/c0/rfi_tb.patch``, which ``make
c0-sources`` applies to copies in ``build/rfi_c0/src``, and
``eco/c0/design.json`` names those copies. ``make c0`` then works in
these steps:

1. Synthesis of the patched RTL in ``build/rfi_c0/synth``, with A0's
   synthesis settings. Its netlist is the reference of sign-off's ``equiv``
   check at level ``rfi_c0``.
2. ``scripts/c0_registers.py`` lists the registers whose ``RESET_B`` the
   patched synthesis ties high and B0 still drives from a reset net, and
   fails unless there are exactly 157 (32 of ``table_read_core`` and
   33 + 23 x 4 of ``status_core``).
3. The edit (``eco/c0_edit.tcl``) on a copy of B0's final database. Fill
   comes out, and each register gets a ``sg13g2_tiehi`` at the nearest free
   site that overlaps no cell and keeps 0.5 um from B0's Metal2 clock
   wiring, on a net of its own. A reset buffer left without a load is
   removed, and so is one that then drives nothing. The 196 nets whose
   pins changed are routed with every clock wire held as FIXED, by B0's
   routing procedure in mode ``none`` (``eco/reroute.tcl``). The step
   fails if any of B0's cells was moved or resized.
4. Fill, the final database, DEF, netlist and extraction (B0's finishing
   step), the figures of both modes against B0, and the GDS.

The edit runs at four threads whatever ``NUM_CORES`` is, because the
router's result depends on its thread count.

Before the edit
---------------

A register without a reset is unknown after reset in a four-state run, so
a scan chain that ended on one of the 157 would leave ``scan_out`` unknown.
B0's eight chains were traced from each ``scan_out`` port back through its
buffers. They end on ``u_apb/cfg_quiet_start[25]``,
``u_apb/cfg_quiet_start[41]``, ``u_exc/wgt_write_pipe[11]``,
``u_dfb/stage_valid[5]``, ``u_dfb/amp_re_reg[51]``, ``u_det/det_rd_en``,
``u_fft/det_rd_valid`` and ``u_fft/det_rd_re[13]``, none of them one of
the 157, so nothing was changed for scan.

The patched bench was run on B0's RTL (the frozen ``rtl/`` with the patched
bench) and failed in the crossing run alone, as it must:

- Table read under a core reset: points 9 to 13 of 28 ended normally with
  ``TBL_DATA reads 00000000``, with ``rst_n`` falling 58.0, 50.3, 42.5,
  34.8 and 23.6 ns before the end. These are the five points that the
  frozen bench accepts (*Reset tests*, section A weakness found).
- Status under a core reset: points 0, 1, 5, 7 and 8 of 10 read 0 in
  ``STATUS`` or ``FFT_STAT`` with ``CORE_RESET`` not yet set (for example
  ``STATUS reads 0 with CORE_RESET not yet set, rst_n fell 77255 ps``).

On the patched RTL every bench run passes (``signoff run
signoff/rfi_c0.toml --only bench``, 14 of 14 items).

Run c1: the ECO on run r3's B0
------------------------------

Run ``c1`` is ``make c0`` at commit ccd3db0 on a copy of run r3's B0
(final database SHA-256 b5dd0324...), then ``make c0-signoff``. The
edit's own lines::

    c0: 157 registers lose the core reset
    c0: 157 tie-high cells placed beside their registers
    c0: 6 reset buffers without a load removed: u_apb/place21924 (sg13g2_buf_1), u_apb/place21843 (sg13g2_buf_1),
        u_apb/place21844 (sg13g2_buf_1), u_apb/place21868 (sg13g2_buf_1), u_apb/place21861 (sg13g2_buf_1),
        u_apb/place22018 (sg13g2_buf_1)
    b0: C0 edit: 157 cells added (157 sg13g2_tiehi), 0 resized, 0 moved, 6 removed
    b0: 0 edit cells moved off A0's clock wires, 0 left on them
    b0: 196 changed nets routed, every clock net held, 0 edit cells moved off clock wires and 0 off markers,
        0 router violations, 0 antenna rounds

The routing lines keep the ``b0:`` prefix of the procedures that B0's ECO
shares with C0. Five of the six buffers drove only registers of the 157,
and ``u_apb/place21844`` drove one of those buffers and six of the
registers. Each tie lies within 20.5 um of its register (cell origin to
cell origin, median 6.2 um). The edit took 24 minutes, most of it the two
full passes of the detailed router, and finishing, figures and GDS 9 more.

The flow's figures on its own extraction, with B0's constraints, did not
move:

====================================== ========================== ==========================
figure                                 B0 (r3)                    C0 (c1)
====================================== ========================== ==========================
setup, slow / fast (ns)                +0.163 / +3.505            +0.163 / +3.505
hold, slow / typical / fast (ns)       +0.184 / +0.100 / +0.029   +0.184 / +0.100 / +0.029
shift setup, slow (ns)                 +18.594                    +18.594
pins over their transition limit       0                          0
clk at slow, min to max (skew) (ns)    2.090 to 2.342 (0.252)     2.090 to 2.342 (0.252)
pclk at slow, min to max (skew) (ns)   1.022 to 1.155 (0.132)     1.022 to 1.155 (0.132)
hold buffers                           785, 0.94%                 785, 0.94%
instances added or moved               -                          157 of 86,276 (0.18%)
====================================== ========================== ==========================

The registers that lose their reset also lose their recovery and removal
checks, so sign-off times 314 endpoints fewer than in B0 (45,970).

Run c2: the same ECO again
--------------------------

Run ``c2`` is ``make C0_BUILD=build/rfi_c0_repeat c0`` at commit 6c86969,
whose ECO scripts are those of ccd3db0, on the same copy of r3's B0, from
new patched copies of the sources. Its synthesized netlist and register
list equal run c1's, and so do the edit database, the final database, the
DEF and the netlist, byte for byte (final database SHA-256
452042648dd83fdf). The ECO at its fixed four threads therefore gives the
same layout from the same B0, which the release run relies on.

B0's finishing step reads its start database from a variable now, so that
C0 shares it. Run again on r3's B0 touch-up database with that change, it
gave r3's B0 final database, DEF and netlist byte for byte (final
database SHA-256 b5dd0324...).

Sign-off
--------

``signoff run signoff/rfi_c0.toml --record -j 13`` on run c1's layout, with
nothing else running, took 78 minutes with C0's own checks and hand-off
views (DRC alone 3,866 s), and used at most 19.7 GB of the machine's
memory::

    PASS  frozen       6 of 6 items passed, 382 s
    PASS  equiv        6 of 6 items passed, 1013 s
    PASS  mutants      2 of 2 items passed, 1025 s
    PASS  rtl          7 of 7 items passed, 1154 s
    PASS  lvs          14 of 14 items passed, 1400 s
    PASS  drc          3 of 3 items passed, 3866 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS rfi_c0: 30 passed; not applicable: rebuilt, levels, faults, record

Its figures are B0's wherever the edit could not move them:

====================================== ========================== ==========================
figure (sign-off)                      B0 (r3)                    C0 (c1)
====================================== ========================== ==========================
setup func, slow / fast (ns)           +0.163 / +3.505            +0.163 / +3.505
hold func, slow / typical / fast (ns)  +0.184 / +0.100 / +0.029   +0.184 / +0.100 / +0.029
setup shift, slow (ns)                 +18.594                    +18.594
worst data transition (ns)             0.557, an SRAM input       0.557, an SRAM input
static IR drop, worse rail             0.13%                      0.13%
power, workload (mW)                   58.2                       58.2
mutants, all / control                 26 of 30, 17 of 20         26 of 30, 17 of 20
edits (sign-off's frozen figures)      -                          157 added, 6 removed, 0 moved, 0 resized (0.182%)
====================================== ========================== ==========================

The ``[frozen]`` table of ``rfi_c0`` keeps clock tree, placement, pins, pin
order and outline against B0's final database. Its first full run failed
on placement with exactly the six removed buffers
(``u_apb.place21843 (removed)`` and five more), which the table now lists
under ``except`` with the reason. The edit goals hold the counts: at most
157 cells added, 6 removed, none moved or resized, and at most 3% of B0's
instances added or moved.

Own checks and the comparison with B0
-------------------------------------

``make c0-own-checks`` passed on run c1's layout: scan shift through the
eight chains, four-state (0 unknown of 17,520 samples), clocks at every
corner and mode (clk 2.090 to 2.342 ns at slow, skew 0.252 ns, worst clock
slew 0.238 ns), outline (54.14%, 1.303), hold buffers (785, 0.94%) and no
TopMetal2. ``make c0-compare`` (``scripts/check_c0.py``) passed::

    check_c0: 86276 cells in B0, 157 added (157 tie-high cells, 0 antenna diodes), 0 resized, 0 moved, 6 removed (fill left out)
    check_c0: ok   157 listed registers have RESET_B alone on a net with one added tie's L_HI
    check_c0: ok   every other pin of the kept cells and every port is on its B0 net
    check_c0: ok   the 45 nets that lost a pin are reset nets (6 of them removed)
    check_c0: ok   6049 clock nets with B0's pins and wires (2260 under the double-width rule), none new
    check_c0: ok   clk at slow as in B0 within 0.01 ns: clock pins 7894 to 7894, min 2.090 to 2.090, mean 2.193 to 2.193, max 2.342 to 2.342, skew 0.252 to 0.252
    check_c0: PASS

It was seen to fail on B0 against itself (no tie added, 157 ``RESET_B``
pins still on reset nets), on A0's layout given as C0, on a copy of C0's
DEF with one cell moved or one tie taken out, and on clock logs changed by
20 ps or by one clock pin. ``scripts/c0_registers.py`` was seen to fail
when given A0's synthesized netlist in place of the patched one (``c0: 0
registers lose their reset, not 157``).

Sign-off at five cores
----------------------

``make c0-after-b0``, the part of ``make signoff`` that runs C0, was run
on run c1's layout with sign-off at five cores, the share first planned
for each of the three sign-offs. Sign-off runs as many checks at once as
it has cores. Its DRC check started 26 minutes into the run and the
KLayout deck 42 minutes in, after the bench, coverage, simulation and
proofs had taken the workers, and the sign-off took 104 minutes (SIGNOFF
PASS again, DRC 4,702 s) against about 69 at 13 cores. C0's sign-off ends
``make signoff``, so it now gets nine cores, B0's six and A0's seven, each
beside an ECO's fixed threads. First running B0's finishing step again
with the edited script, this run gave r3's B0 byte for byte, as above.

What this run leaves open
-------------------------

Run c1 started from a copy of release 1.1's B0, not from a B0 that the
same ``make signoff`` built, so it is not a release. Release 1.2 needs one
clean ``make signoff`` that builds and signs off all three steppings, and
release 1.1 stays the signed-off release until then. In run r4, such a
run, C0 was built from the B0 of the same run and gave c1's layout byte
for byte and SIGNOFF PASS at ``rfi_c0`` again, but B0's sign-off failed its
``rtl`` check (*Releases*, section Run r4). C0 adds no antenna
diode in this run, so the diode path of ``check_c0`` has only been run
with a count of zero. A snapshot load that ``rst_n`` cuts at a ``clk``
edge could still be torn, but the APB side copies it only when the
reset's own request toggle passes its synchronizer a cycle ahead of the
reset flag, which needs both synchronizers to resolve late, and
simulation cannot show it.
