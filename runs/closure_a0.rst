Closure of A0 (runs a3 to a6)
=============================

Run ``a3`` rebuilt A0 from synthesis at commit f7fcb5f, with eight
threads, on the frozen RTL. It carries two changes that run a2's sign-off
called for. Synthesis keeps every register apart (``runs/rtl_pairing.rst``),
which adds 67 flops, and the floorplan takes its die and core from
committed numbers, the outline of run a2, instead of sizing the core from
the cell area. The flow's stages are otherwise those of run a2.

Classes of miss in run a2 and what was done
-------------------------------------------

================ ======================================= ===================================== ==========================
check            miss in a2                              fix                                   a3
================ ======================================= ===================================== ==========================
``rtl``          739 of 8,442 registers not proved,      registers kept apart through          passes, 13 of 27,537
                 146 RTL registers without a partner     ``opt_merge`` in synthesis            points on random cycles
``mutants``      25 of 30 caught (26 needed)             the bench judges a table write cut    26 of 30, 17 of 20
                                                         by a core reset at the interface's
                                                         store edges (``runs/mutants.rst``)
outline          core sized from each synthesis          die and core by number                2,167.2 x 1,663.2 um,
                                                                                               54.14% starting
================ ======================================= ===================================== ==========================

What a3 missed
--------------

Sign-off's whole run (``signoff run signoff/rfi.toml --record``) failed
one check, ``electrical``::

    FAIL  electrical   17 of 19 items passed, 316 s
            fail slew/func/slow_1p08V_125C: 2 pins over; worst u_fft/u_fft_bank1/g_256x32.u_macro/A_DIN[27] 0.6306 ns (at most 0.5952), u_dfb/u_wgt_mem/g_512x32.u_macro/A_DIN[5] 0.6127 ns (at most 0.5952)

and ``rtl`` reported only that its pending row had nothing left under it.
Both pins passed the repair stage's own SRAM-pin test, which reads the
routed wires after the repair and buffers every macro pin still over its
limit (it buffered 9). The ``u_wgt_mem`` input is driven by a buf_2 about
350 um away and sat just under its limit, and the antenna round that ends
the stage then put a diode on its net. The ``u_fft_bank1`` input is on a
net that the stage itself made: repair_design split a long bank data net
and left a buf_1 270 um from the pin. Such a net has no routed parasitics
when the test runs, so it read as a short wire.

The repair stage now also buffers macro inputs within 10% of the smallest
SRAM input limit (over 0.54 ns on the routed wires), and, after the second
repair_design on placement estimates, every macro input on a net the stage
made whose driver is over 100 um away or whose estimated slew is over
0.45 ns. Run a4 is a3 rerun from its routed database with that stage. It
buffered 11 and 13 pins (``route:`` lines below) and routed to 0
violations after two antenna rounds. After the finishing stage's
extraction in sign-off's form, the flow reads no transition or
capacitance violation, SRAM pins included, with setup +0.168 ns at the
slow corner and hold +0.066 ns slow and +0.020 ns fast. A4's sign-off has
not run yet, so the electrical item stays in ``signoff/pending``::

    route: 11 SRAM pins over their slew or load limit, or within 10% of it, buffered
    route: 13 SRAM inputs on new nets buffered
    route: 2577 nets changed by the repair
    b0: A0 transition violations 0, hold endpoints violated 0
    b0: 163 pins over 0.8 ns, 1 hold endpoints under 60 ps, 86029 instances (0.19% if each takes one edit)

Sign-off of run a4, and run a5 from a clean checkout
----------------------------------------------------

Run a4's whole sign-off ran on a trial configuration (``signoff/rfi.toml``
with the paths pointed at a4's files, its own ``--out``). Every check
passed except ``record``, which only said that ``runs/signoff.csv`` had no
row under the trial's name. The electrical item that a3 missed now reads::

    slew/func/slow_1p08V_125C: 0 pins over; worst u_dfb/u_wgt_mem/g_512x32.u_macro/A_DIN[20] 0.5615 ns (at most 0.5952)

Run ``a5`` is ``make signoff`` from a clean checkout with an empty build
folder, started at commit 33b0929. Its synthesis, placement, clock tree,
global route and final database, DEF and netlist have the same SHA-256 as
run a4's, and its SPEF files differ only in their date line, so a4's
figures are a5's. The sign-off row for A0 in ``runs/runs.rst`` and the
README's figures are a5's.

A5's whole sign-off ended::

    SIGNOFF FAIL rfi (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record
    fail pending/slew/*: nothing fails under the pending row rfi:electrical:slew/*: remove the row

Every item of every check passed, electrical's 19 slew, capacitance and
fanout items among them, and DRC took 6,682 s. The one failure is the row
in ``signoff/pending`` that still listed a3's SRAM-input slews, which a5's
layout meets. The row is now removed. ``signoff run signoff/rfi.toml
--only electrical`` on a5's files with the new ``signoff/pending`` passed
19 of 19. A whole run with the row removed has not been made, so A0 is not
yet signed off by one clean run. The lock check found no locked copy of
the limits beside that checkout and compared nothing. In run a4's trial,
run from the working checkout, it passed.

Run a6: SIGNOFF PASS from a clean checkout
------------------------------------------

Run ``a6`` is ``make signoff`` from a clean checkout with an empty build
folder, started at commit 2f0f689, the first with the stale row removed.
The checkout stood where sign-off finds the locked limits beside it, so
``lock`` compared them this time (2 of 2). Its synthesized netlist, the
clock tree database, the repair database, the final database, the DEF and
the netlist have the same SHA-256 as run a5's, so the layout is a5's and
a4's, and the figures of ``runs/signoff.csv`` that it recorded equal a5's.
The A0 part ended::

    PASS  drc          3 of 3 items passed, 5954 s
    SIGNOFF PASS rfi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Sign-off's worst slack, from ``sta.tsv`` of each mode and corner:

====== ================ ============ ============
mode   corner           setup (ns)   hold (ns)
====== ================ ============ ============
func   slow             +0.168       +0.066
func   typical          +2.929       +0.038
func   fast             +3.505       +0.020
shift  slow             +18.595      +0.066
shift  typical          +19.043      +0.038
shift  fast             +19.292      +0.020
====== ================ ============ ============

The other checks read as in a5: mutants 26 of 30 and 17 of 20, rtl 7 of
7 (13 of 27,537 compare points on random runs), equiv 6 of 6, gatesim 20
of 20, LVS 14 of 14, routing 6 of 6, IR 0.13% on the worse rail and
58.2 mW. The DRC deck did not run its density rules (``note: density was
not checked``), and the SRAM macros are black boxes to DRC and LVS. A6's
own B0 part ran the B0 scripts of commit 2f0f689, which the later B0 runs
had replaced, so it was stopped in its first step; its sign-off and the
comparison with A0 therefore failed, and ``runs/b0.rst`` has B0.

Sign-off figures of run a3
--------------------------

Slack from sign-off's timing (``sta.tsv`` of each mode and corner):

====== ================ ============ ============
mode   corner           setup (ns)   hold (ns)
====== ================ ============ ============
func   slow             +0.164       +0.066
func   typical          +2.929       +0.038
func   fast             +3.505       +0.011
shift  slow             +18.593      +0.066
shift  typical          +19.042      +0.038
shift  fast             +19.291      +0.011
====== ================ ============ ============

The whole run ended ``SIGNOFF FAIL rfi (not signed off): 27 passed;
failed: rtl, electrical``. Besides timing, lines and figures from it
(``runs/signoff.csv``):

- ``rtl`` passed all 7 of its own items (``not a full proof: 13 of 27537
  compare points rest on 20000 random cycles``). Its eighth item failed
  only because ``signoff/pending`` still held the row for the old miss,
  which is now removed.
- ``mutants``: 26 of 30 and 17 of 20 (86.7% and 85%).
- ``drc`` 3 of 3 in 4,784 s, ``lvs`` 14 of 14, ``routing`` 6 of 6,
  ``gatesim`` 20 of 20, ``equiv`` 6 of 6, ``ir`` 0.13% on the worse rail,
  power 58.2 mW.
- Clock: latency 2.089 ns and skew 0.234 ns at the slow corner.
- 65,755 cells synthesized, 86,006 placed, 1.342 mm2 of cell area in a
  3.604 mm2 core.

Own checks of run a3 (``make own-checks``), all passed:

- Scan shift through the eight chains (1,062 or 1,063 flops each, 8,497
  in all) and the four-state run with no unknown control output.
- Clock pins at every corner and mode: clk insertion 2.091 to 2.337 ns,
  skew 0.246 ns and worst slew 0.238 ns at the slow corner (0.152 ns
  fast); pclk skew 0.132 ns.
- Outline as at the floorplan, 54.14% starting utilization, aspect 1.303,
  696 hold buffers at 0.85% of cell area.
- No TopMetal2 shape in the GDS.

Worst paths
-----------

These lines come from OpenROAD's ``report_checks -format end`` on the
final database of a3 with the slow and fast extractions and the func
mode's constraints, and from sign-off's ``setup.rpt``. Slack is in ns.

Setup at the slow corner. The worst endpoint is the enable of a merged
clock gate in the excision unit, whose 14 clones share one AND of the
coarse and fine enables::

    Startpoint: u_exc/probe_slot_9[1]$_DFF_P_
    Endpoint: u_exc/_20298__clone_14 (rising clock gating-check end-point clocked by clk)
       9.4729 ^ u_exc/_20298__enable/X (sg13g2_and2_2)
       9.6959 ^ fanout26329/X (sg13g2_buf_8)
       9.9611 ^ fanout26328/X (sg13g2_buf_4)
       9.9799 ^ u_exc/_20298__clone_14/GATE (sg13g2_slgcp_1)
       0.1643   slack (MET)

The path runs 37 cells from the probe stage's slot register through the
slot comparisons to the enable, then two fanout buffers to the clones. The
worst flops behind it are the slot table's centre and hold registers, and
then the eight-cycle loop's multiplier and amplitude registers::

    u_exc/centre[44]$_DFFE_PN0P_/D          10.17    9.85    0.31 (MET)
    u_exc/slot_hold_z[99]$_DFFE_PP_/D       10.12    9.80    0.32 (MET)
    u_exc/cand_kind[2]$_DFF_PN0_/D          10.19    9.86    0.33 (MET)
    u_dfb/u_wgt_mul_a/low[21]$_DFF_P_/D     10.11    9.67    0.44 (MET)
    u_dfb/amp_re_reg[39]$_DFFE_PN0P_/D      10.24    9.78    0.46 (MET)

SRAM reads end at their wrapper flops with about 1 ns to spare, as the
specification's budget gave (the slow 512x64 macro takes about 6.9 ns from
clock to data)::

    u_exc/u_sym_mem0/rdata[42]$_DFF_P_/D    10.17    9.20    0.97 (MET)
    u_exc/u_sym_mem1/rdata[59]$_DFF_P_/D    10.26    9.24    1.02 (MET)

Hold at the fast corner is closest at SRAM inputs. The repair aims at
20 ps of slack beyond the 40 ps uncertainty, and the final extraction
leaves 10 to 30 ps::

    u_fft/u_fft_bank1/g_256x32.u_macro/A_DIN[21]    1.23    1.24    0.01 (MET)
    u_det/u_hist_mem/g_512x32.u_macro/A_DIN[20]     1.20    1.22    0.02 (MET)
    u_win/u_ovl_mem/u_macro/A_MEN                   1.09    1.11    0.02 (MET)

What limits each, and what we would try next. The gate-enable path is
the logic depth of the slot comparison plus the fanout to the clones. A
copy of the AND for each group of clones, placed among them, would take
the 0.29 ns of the two fanout buffers off it without touching the RTL.
The slot table's registers sit behind the same comparisons. The loop's
multiplier stages have 0.44 ns, which is the margin B0's delay cells must
leave alone. Hold at SRAM inputs is set by the macros' hold time of about
1.2 ns at the fast corner against a clock that reaches the macro and the
driving flop at nearly the same time, so every such input carries a delay
chain, and B0's 60 ps will need more of them (``runs/b0.rst``).
