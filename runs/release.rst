Releases
========

Run r12 (B0 with no router marker, antenna diodes off the clock wiring)
------------------------------------------------------------------------

Run ``r12`` built B0 and C0 with the ECO scripts of commit 326d69b on run
r11's A0 (r11's build folder, whose A0 inputs are the same in 326d69b), B0
with ``make NUM_CORES=8`` (16:38 to 18:12 UTC) and C0 at its fixed four
threads (18:41 to 19:36), each in a clean clone with a build folder of its
own. C0's patched synthesis ran again in that folder.

Two causes were found on r11's databases. The marker between
``clknet_leaf_872`` and ``u_exc/u_sym_mem0/net19098`` in r11's touch-up
database is a via stack of the data net on the clock's Metal2 wire at
986.7 232.1 um. It reaches the pin of ``ANTENNA_192``, a diode that the
repair step's antenna repair had placed under that wire after the edit
cells had moved off the clock wiring. With the clock wires FIXED the router
reached the pin only through the wire and reported nothing::

    probe: clknet_leaf_872_clktrunk_net_424772 ... Metal2   986.680 224.920 987.080 237.800
    probe: u_exc/u_sym_mem0/net19098 ...           via:Via1_YY 986.775 232.115 986.985 232.405

The finishing step had run the router's check and then the reroute in one
session. The router keeps the design that it first reads for the rest of a
session (the reroute's log has no ``Reading design``), so the reroute saw
the clock wires ROUTED, as the check had read them, and rerouted them: the
wire shapes of 3,174 of the 7,273 clock nets in r11's final database
differ from A0's, against none in its touch-up database.

Commit ab80d46 moves every new antenna diode off A0's Metal2 clock wiring
before its net is routed again (326d69b lets it move a FIRM diode), runs
the router's check of the last ECO step in a session of its own, routes
the data nets in its markers in the finishing step as that session's
first router command, and judges the final database with ``make
router-check``. In r12's repair step::

    b0: antenna repair moved 0 cells
    b0: ANTENNA_192 moved from 986400 230580 to 981120 230580, off a clock wire
    b0: 545 changed nets routed, every clock net held, 48 edit cells moved off clock wires and 0 off markers, 0 router violations, 1 antenna rounds

The check of the touch-up database found one marker, the Min Width marker
of ``u_fft/read_odd_word[2]`` that r11 reported. It lies in A0's own wire:
``make router-check`` on r11's A0 ``final.odb`` gives it too, and
sign-off's routing check passed A0 with it in r10. The finishing step
routed that net again, and the check of the final database is clean::

    route: 1 markers in the router's check of .../rfi_b0/2_touch_up.odb, 0 of them between nets
    route: 1 data nets in the markers routed again, 0 router violations
    b0: 0 clock nets without their recorded wires after the finishing route
    route: 0 markers in the router's check of .../rfi_b0/final.odb, 0 of them between nets

B0's edits equal r10's and r11's: 273 cells added (13 of them diodes), 40
resized and 26 moved in the repair step, 11 added and 1 resized in the
touch-up step. A one-off comparison of the wire shapes of every clock net
(a probe script, not a committed check) found all 7,273 as in A0's final
database, in B0's and in C0's. ``net19098`` now reaches the moved diode at
x = 981.5 um, and ``u_dfb/net23230`` runs 2.1 um from ``clknet_leaf_810``.

B0's sign-off (``signoff run signoff/rfi_b0.toml -j 6`` in the run's
clone, without ``--record``, 18:39 to 20:22) passed every check but four.
``routing`` and ``drc`` found nothing under their pending rows of r10's
two places, so those rows are removed; ``mutants`` stays open on its row;
``record`` compared the figures with ``runs/signoff.csv``, which holds
release 1.1's (``make signoff`` runs it with ``--record``). ``rtl`` passed
in the whole run::

    FAIL  routing      6 of 7 items passed, 1460 s
            fail pending/rules/Metal_Spacing/Metal2: nothing fails under the pending row rfi_b0:routing:rules/Metal_Spacing/Metal2: remove the row
    PASS  lvs          14 of 14 items passed, 2422 s
    PASS  rtl          7 of 7 items passed, 3070 s
    FAIL  drc          3 of 4 items passed, 6128 s
            fail pending/rule/M2.b: nothing fails under the pending row rfi_b0:drc:rule/M2.b: remove the row
    SIGNOFF FAIL rfi_b0 (not signed off): 27 passed; failed: routing, drc, record; open: mutants; not applicable: rebuilt, levels, faults

========================== ================= ===========================
B0 of run r12 (sign-off)    A0 (r10 sign-off) B0
========================== ================= ===========================
setup, slow / fast          +0.114 / +3.150   +0.082 / +3.156 ns
hold, slow / typ / fast     \- (40 ps)        +0.161 / +0.082 / +0.023 ns (60 ps)
data transition, 0.8 ns     187 pins over     electrical passes, 19 of 19
edits (sign-off's goal)     \-                0.335% of instances
routing, DRC, LVS           pass              pass (pending rows removed), LVS 14 of 14
========================== ================= ===========================

C0's ECO on r12's B0 added 157 tie-high cells and removed 5 reset buffers,
routed 194 changed nets with every clock wire held, and its check of the
edit database found no marker, so the finishing step routed nothing.
``make router-check`` on C0's final database found no marker. C0's
sign-off (``signoff run signoff/rfi_c0.toml -j 6``, 19:42 to 21:27, no
``--record``) ended like B0's: ``routing`` and ``drc`` found nothing under
the rows for r10's places, ``mutants`` stays open on its row, and
``record`` compared with release 1.1's figures. Setup is +0.082 ns slow and
+3.156 ns fast, hold +0.161 / +0.082 / +0.023 ns, and sign-off's edit goal
0.176%::

    FAIL  drc          3 of 4 items passed, 6372 s
            fail pending/rule/M2.b: nothing fails under the pending row rfi_c0:drc:rule/M2.b: remove the row
    SIGNOFF FAIL rfi_c0 (not signed off): 27 passed; failed: routing, drc, record; open: mutants; not applicable: rebuilt, levels, faults

With the rows removed, ``signoff run --only routing`` passes on B0 (605 s)
and on C0 (614 s). The DRC deck was not run again without its rows. The
four pending rows for run r10's two places are removed, and ``make
signoff`` of this commit has not been run from a clean checkout; B0's
``make b0-own-checks`` and ``make b0-compare`` and C0's own checks were not
run in r12 beyond ``make router-check``.

Run r11 (B0's two routing markers found by the ECO's own check; the mended ECO leaves clock markers)
----------------------------------------------------------------------------------------------------

Run ``r11`` is a clean clone of commit 2e27aac with an empty build folder,
whose ECO scripts were then changed as commit e5bb240 has them (its
makefiles differ from the run's only in listing ``eco/wire_form.tcl`` and
``eco/reroute.tcl`` among the ECO stages' inputs, and in the target
``router-check`` of the commit after it). A0 was built up to
global routing with ``make NUM_CORES=8`` (09:49 to 10:25 UTC) and to its
GDS with ``NUM_CORES=12`` (10:25 to 12:40). Its figures equal r10's at every
stage::

    timing: slow       0.114         0.0     0.032         0.0
    timing: fast       3.150         0.0     0.020         0.0
    hold: 559 hold buffers, 9121 um2 of 1370008 um2 standard cell area (0.67%)
    b0: 187 pins over 0.8 ns, 0 hold endpoints under 60 ps, 89073 instances (0.21% if each takes one edit)

Two B0 ECOs then ran side by side on that A0 from 12:40: the mended one
(e5bb240's scripts, ``NUM_CORES=8``, in ``build/rfi_b0``) and commit
2e27aac's (``NUM_CORES=6``, in a folder of its own), the latter as a bad
input for the mended check.

2e27aac's B0 ended at 14:38. Its finishing step's check, which read the
clock wires FIXED and the wires as the extraction writes them, reported::

    route: 0 markers in the router's check of 2_touch_up.odb, 475 more of one net alone

``make router-check CHECK_ODB=`` that B0's ``final.odb`` (the mended check
alone, e5bb240's scripts) failed on both of sign-off's places of run r10
and of the field report, and on one more marker of one net::

    route: marker on Metal2 at 883.1350 1509.8350 - 883.3350 1510.0200, nets {u_fft/read_odd_word\[2\]}
    route: marker on Metal2 at 987.0800 232.9550 - 987.2600 233.2450, nets u_exc/u_sym_mem0/net19098 clknet_leaf_872_clktrunk_net_424772
    route: marker on Metal2 at 987.0800 233.0000 - 987.2600 233.2000, nets u_exc/u_sym_mem0/net19098 clknet_leaf_872_clktrunk_net_424772
    route: marker on Metal2 at 1178.1200 444.5150 - 1178.3000 444.5800, nets u_dfb/net23230 clknet_leaf_810_clktrunk_net_424772
    route: 4 markers in the router's check of /var/cache/rfi-old/b0/final.odb, 3 of them between nets

The marker of ``u_fft/read_odd_word[2]`` is a Min Width marker of a data
net, which sign-off's routing check did not report in r10; it was not
looked into.

The mended B0's repair step wrote 2,816 nets in the router's form (clock
and data nets whose wires were not in it already; 7,273 clock nets are held
FIXED), with 18,704 patches for wide segments, and its first detailed
route went from 2,155 violations to none by its fourth iteration. Its edits equal r10's: 273 cells
added, 40 resized and 26 moved in the repair step, 11 added and 1 resized
in the touch-up step. Its finishing step's check of the touch-up
database, with the clock wires ROUTED and every wire in the router's form,
found one of the two places and the Min Width marker::

    route: 3 markers in the router's check of 2_touch_up.odb, 2 of them between nets
    route: marker on Metal2 at 883.1350 1509.8350 - 883.3350 1510.0200, nets {u_fft/read_odd_word\[2\]}
    route: marker on Metal2 at 986.7750 232.1150 - 986.9850 232.4050, nets u_exc/u_sym_mem0/net19098 clknet_leaf_872_clktrunk_net_424772
    route: marker on Metal2 at 986.7800 232.1150 - 986.9800 232.8300, nets u_exc/u_sym_mem0/net19098 clknet_leaf_872_clktrunk_net_424772

So routing in the router's form removed the marker of
``clknet_leaf_810`` but not that of ``clknet_leaf_872`` and
``u_exc/u_sym_mem0/net19098``; why is open. The step then tore up the two
data nets and routed again with the clock wires FIXED. That route started
from 2,431 violations, still had 2,421 after three iterations, and ended
with none. The check after it found no marker between nets, but seven
Metal Spacing markers of single clock nets, and it had to write 3,379 nets
in the router's form again, 563 more than before the route, so wires that
had been in that form changed during the reroute; why is open::

    route: 2 data nets in the markers routed again, 0 router violations
    route: 3379 nets written in the router's form, 27561 patches for wide segments
    route: 7 markers in the router's check after the new route, 0 of them between nets
    route: marker on Metal3 at 257.0000 810.9150 - 257.1350 811.1250, nets clknet_leaf_233_clktrunk_net_424772
    route: 3379 nets given their own wires back, 0 written anew by the router or torn up

Where a net's wire has changed since it was written in the router's form,
``readable_wires`` drops the wire that it kept and keeps the changed one,
so for those nets the last line gives back the router's form of the first
check, not A0's own wire. The finishing step wrote B0's final database at
15:06 UTC and the GDS at 15:08; the run was stopped at 15:22, in the
figures' report, for the landing. ``make b0-own-checks`` would fail on the
seven markers. No sign-off check ran on this B0, and no C0 was made. The four items stay in ``signoff/pending``.

Run r10 (A0 open only on mutants, B0's two routing markers again)
-----------------------------------------------------------------

Run ``r10`` is a clean clone of commit d4f3e15 with an empty build folder.
The stages up to global routing ran with ``make NUM_CORES=8`` (15:23 to
15:57 UTC), the detailed route, route repair, hold and finishing stages
with ``NUM_CORES=12`` (15:57 to 18:18), and the rest with ``make
NUM_CORES=8 HANDOFF_RUN=r10 signoff`` from 18:18, in the same folder, on
commit 64f08c7, which changes only B0's and C0's ECO scripts. A0 was
finished 2 h 55 min after synthesis started, against 4 h 1 min in r9.

Every A0 figure came out as in r7, r8 and r9 at the same stage, so the
router gives the same layout at 12 threads as at 8::

    timing: slow       0.042         0.0    -0.074        -0.1     (detailed route, extracted)
    route: hold round 1, 3490 nets routed again, 0 violations, 0 antenna rounds
    timing: slow       0.114         0.0     0.032         0.0
    timing: fast       3.150         0.0     0.020         0.0
    hold: 559 hold buffers, 9121 um2 of 1370008 um2 standard cell area (0.67%)
    b0: 187 pins over 0.8 ns, 0 hold endpoints under 60 ps, 89073 instances (0.21% if each takes one edit)

A0's sign-off ended OPEN, with every check passed but ``mutants``, whose
pending row stands (25 of 30 against 26). Its ``rtl`` check passed in the
whole run this time, beside B0's ECO, as it had in r3 and in r8's C0::

    PASS  rtl          7 of 7 items passed, 3032 s
    OPEN  mutants      1 of 2 items passed, 4464 s
    PASS  drc          3 of 3 items passed, 7095 s
    SIGNOFF OPEN rfi (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

A0's sign-off figures (``signoff run --record`` in the run's folder; the
committed ``runs/signoff.csv`` keeps release 1.1's)::

    setup_slack_ns 0.114483, hold_slack_ns 0.020359, power_mw 62.8694, cell_area_um2 1.37104e+06,
    synth_cells 68112, wire_length_um 3.87449e+06, bench_excision_latency_cycles 2595

While the check ran, a stack dump of the sign-off process showed its
register-matching search waiting for Python's interpreter lock while the
``lvs`` check compared shapes in another thread of the same process. The
search stops after a fixed 30 minutes of wall time for each of its two
efforts, which ``patience`` does not scale. Alone it ends in about
5 minutes (a run on A0's global-route database under a load of 11 passed in
308 s). So the check's outcome in a whole run depends on how much of the
interpreter the other checks leave it, which explains the failures of r4,
r5, r7 and r8 and this pass. The ``rtl`` row in ``signoff/pending`` keeps
its ``tool:`` reason with this cause.

B0's ECO (commit 64f08c7). The antenna repair now runs with every placed
cell locked, and it moved no cell. It still dropped the recorded wires of
the same 11 clock nets as in r9, which the step wrote back before the
antenna round's detailed route, so moved cells are not the cause of those
drops::

    b0: antenna repair moved 0 cells
    b0: 11 clock nets without their recorded wires after antenna repair (first u_dfb/u_clock_gate/u_cell_clone_net_496)
    b0: 0 clock nets without their recorded wires after the antenna round's detailed route
    b0: 545 changed nets routed, every clock net held, 48 edit cells moved off clock wires and 0 off markers, 0 router violations, 1 antenna rounds

The touch-up step buffered ``u_bits_mem`` ``A_DOUT[0]``, the pin of r8's
load failure, and sign-off's electrical check on B0's final database
(``signoff run signoff/rfi_b0.toml --only routing,electrical``, its own
``--out``) passed::

    b0: u_dfb/u_bits_mem/g_512x16.u_macro/A_DOUT[0] buffered beside the pin
    PASS  electrical   19 of 19 items passed, 560 s

The finishing step now reads the database in a session of its own and
runs the router's check on it. On A0's routed database that check gives
473 markers, 471 of them Metal2 spacing of a clock net against itself,
which sign-off's routing and DRC checks do not report (r8), so only
markers between two nets count. On B0's touch-up database it found none::

    route: 0 markers in the router's check of 2_touch_up.odb, 475 more of one net alone

Sign-off's routing check on B0's final database failed on the same two
Metal2 spacing markers as in r8, at the same places, so neither the locked
antenna repair nor the touch-up changed them::

    FAIL  routing      5 of 6 items passed, 1066 s
            fail rules/Metal_Spacing/Metal2: 2 in .../b0_probe/routing/violations.txt: clknet_leaf_810_clktrunk_net_424772 and u_dfb/net23230 at 1178.210 444.548 um, clknet_leaf_872_clktrunk_net_424772 and u_exc/u_sym_mem0/net19098 at 987.170 233.100 um

The finishing step's check did not see them, so it does not yet see what
sign-off sees. Run on B0's final database in boxes of 16 um around the two
places, the router's check found nothing either, whether the database was
read directly (clock wires ROUTED), with its guides removed, or through
its DEF, and in a box of 300 by 260 um around both it found only markers
of a clock net against itself. Sign-off's routing
check reads the same router checker, but from a database whose wires and
guides it has removed and whose nets it has read back from its own DEF,
on a gcell grid of its own, and that reading finds the markers. Which of
these differences shows them is still open, and so are the cause and mend
of the markers, and a check of the ECO's that fails on them.

========================== ================= =================
B0 of run r10 (own report)  before the ECO    final
========================== ================= =================
data pins over 0.8 ns       187               0
setup, slow / fast          +0.114 / +3.150   +0.082 / +3.156 ns
hold at 60 ps, slow / typ   \-                +0.161 / +0.082 ns
hold at 60 ps, fast         \-                +0.023 ns
hold buffers                559 (0.67%)       648 (0.76%)
edits                       \-                284 added, 41 resized, 27 moved: 311 of 89,073 (0.35%)
========================== ================= =================

A0's own checks (``make own-checks``) had started and not ended when the
run was stopped, and B0's full sign-off, which waits for A0's in ``make
signoff``, and C0's ECO and sign-off had not ended either. r10 gives no
verdict for B0 or C0 beyond the two checks above.

Run r9 (A0 of the lanes RTL rebuilt from a clean clone)
-------------------------------------------------------

Run ``r9`` is ``make NUM_CORES=8 HANDOFF_RUN=r9 signoff`` on a fresh clone
of commit 00858de with an empty build folder, on a machine whose build
folders of runs r7 and r8 were gone. It started at 08:07 UTC. A0 was
synthesized at 08:12, placed at 08:20, its clock tree was built at 08:30,
global routing ended at 08:43, detailed routing at 10:28, the route repair
at 11:27 and the hold stage at 12:02. The final database was written at
12:04 and the GDS at 12:08, 4 h 1 min into the run.

A0 repeats run r8's figures. Each figure of the flow that the records of r7
and r8 give matched at the same stage::

    timing: repaired                       (global route)
    timing: slow       0.024         0.0     0.016         0.0
    route: hold round 1, 3490 nets routed again, 0 violations, 0 antenna rounds
    timing: slow       0.114         0.0     0.032         0.0
    timing: fast       3.150         0.0     0.020         0.0
    clock: clk   slow     7847     2.162     2.276     2.463     0.300      0.275  0 pins over 0.50
    hold: 559 hold buffers, 9121 um2 of 1370008 um2 standard cell area (0.67%)
    b0: 187 pins over 0.8 ns, 0 hold endpoints under 60 ps, 89073 instances (0.21% if each takes one edit)

The hold stage buffered eight SRAM read-data outputs, as r8's did
(``u_bits_mem`` ``A_DOUT[7]``, ``[5]`` and ``[4]``, ``u_wgt_mem``
``A_DOUT[23]``, ``u_fft_bank2`` ``A_DOUT[6]`` and ``[4]``, ``u_fft_bank3``
``A_DOUT[17]`` and ``[12]``).

A0's sign-off and B0's ECO started at 12:08. B0's first step repaired 187
transitions with 177 buffers and 40 resized cells, added 83 hold cells and
moved 48 edit cells off A0's clock wires before routing.

Its first detailed route ended with 0 router violations. The antenna check
then found 9 nets, the repair inserted 13 diodes, and 11 clock nets lost
their recorded wires in the repair, none of them the two leaf nets of r8's
markers::

    b0: 11 clock nets without their recorded wires after antenna repair (first u_dfb/u_clock_gate/u_cell_clone_net_496)

The step wrote them back before the antenna round's detailed route, which
stood at 194 violations in its first iterations when the run was stopped.
The data net of r8's second marker (``u_exc/u_sym_mem0/net19098``) carries
the hold cell ``hold_b0_82`` before ``u_sym_mem0`` ``A_DIN[62]``, which
this step adds again, so the antenna rounds of the first step are the
next place to look for the cause of those markers.

The run was stopped at 13:08, when the session had to end, so neither
A0's nor B0's sign-off has a verdict from r9, and C0 was not built. With
A0 at four hours, its sign-off at about two (r8) and B0 and C0 after it, a
clean ``make signoff`` of this design needs about seven hours.

Run r8 (A0 of the lanes RTL signed off but for rtl)
---------------------------------------------------

Run ``r8`` is ``make NUM_CORES=8 signoff`` in run r7's checkout and build
folder, moved to commit 52aadf2, whose hold stage buffers SRAM pins near
their limits. The stamps of every stage up to the route repair were
unchanged, so the run started at the hold stage at 21:13 UTC on r7's
repaired database. At 21:28, before any sign-off had started, the checkout
was moved to commit 3bb09ce, which changes only ``patience`` in the three
sign-off configurations, and the make went on with it.

The hold stage found the eight read-data outputs over 57.6 fF that the
same search finds on r7h, buffered each beside its pin and ran one round::

    route: u_dfb/u_bits_mem/g_512x16.u_macro/A_DOUT[4] buffered as macro_load_buffer_2
    route: hold round 1, 3490 nets routed again, 0 violations, 0 antenna rounds
    timing: slow       0.114         0.0     0.032         0.0
    timing: fast       3.150         0.0     0.020         0.0

A0's sign-off then passed every check but two. ``mutants`` is open on its
pending row (25 of 30), and ``rtl`` failed as in r5 and r7::

    PASS  electrical   19 of 19 items passed, 552 s
    PASS  slack        39 of 39 items passed, 556 s
    PASS  drc          3 of 3 items passed, 6957 s
    FAIL  rtl          4 of 6 items passed, 3575 s
    SIGNOFF FAIL rfi (not signed off): 26 passed; failed: rtl; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record

=========================================== ====================================
A0 of run r8 (sign-off unless noted)        figure
=========================================== ====================================
setup, slow / typical / fast                +0.114 / +2.420 / +3.150 ns
hold, slow / typical / fast                 +0.032 / +0.022 / +0.020 ns
shift mode, setup at slow                   +18.813 ns
worst SRAM output load                      55.75 fF (at most 64), u_fft_bank0
worst data slew                             0.539 ns at a u_bits_mem input (at most 0.595)
IR drop, worse rail                         0.197% (VSS)
DRC, LVS                                    0 markers (density not checked), 14 of 14
clk at slow (own check)                     2.162 to 2.463 ns, skew 0.300 ns, slew 0.275 ns
hold buffers (own check)                    559, 0.67% of cell area
starting utilization, aspect (own check)    54.48%, 1.303
cells placed                                89,063
=========================================== ====================================

The own checks of A0 (scan shift, four-state, clocks, outline and hold
buffers, TopMetal2) all passed.

The rtl check read the RTL at 21:59, read it again in another way at 22:49
and failed on the same five bits of ``u_det.u_mac.result`` and ten macro
clock pins as before. Doubling ``patience`` did not move it: the second
reading came after 50 minutes instead of 62. ``signoff run signoff/rfi.toml
--only rtl`` on r8's files, run alone at 00:23 while B0's sign-off and
C0's ECO ran, passed::

    PASS  rtl          7 of 7 items passed, 365 s

The check has now failed in four whole runs (r4's B0, r5, r7 and r8) and
passed alone on the same files each time it was tried. Commit b691192
lists it in ``signoff/pending`` with a reason that starts with ``tool:``,
and ``make own-checks`` (and B0's and C0's) runs the check alone as the
stand-in.

B0's ECO ran from A0's final database. Its sign-off failed ``electrical``
on one pin::

    FAIL  electrical   17 of 19 items passed, 732 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_dfb/u_bits_mem/g_512x16.u_macro/A_DOUT[0] 67.33 fF (at most 64)

In A0 that output was within sign-off's worst SRAM load of 55.75 fF. B0's first step routed its edits near it,
and the touch-up step saw the pin over its limit and left it, because
repair_design does not buffer a macro's output. Commit b691192 makes the
touch-up step buffer every SRAM output over 57.6 fF beside its pin. Run
on a copy of r8's repair-step database, it buffered that pin alone (that
trial's routing, on two threads, was stopped before it ended, so its
wires and the pin's final load were not seen)::

    b0: u_dfb/u_bits_mem/g_512x16.u_macro/A_DOUT[0] buffered beside the pin
    b0: 1 SRAM outputs over 57.6 fF buffered

B0's ``routing`` check failed too, on two Metal2 spacing markers that the
ECO's router had not reported (its last pass ended with 0 violations)::

    FAIL  routing      5 of 6 items passed, 2515 s
            fail rules/Metal_Spacing/Metal2: 2 in .../rfi_b0/routing/violations.txt: clknet_leaf_810_clktrunk_net_424772 and u_dfb/net23230 at 1178.210 444.548 um, clknet_leaf_872_clktrunk_net_424772 and u_exc/u_sym_mem0/net19098 at 987.170 233.100 um

Both lie between a held clock leaf wire and a data net. The second data net
carries a hold cell of B0's first step and an antenna diode, and the
first has no edit cell of its own. The cause is not found yet.

B0's rtl check failed as A0's did, on the same five bits and ten clock
pins, 3,903 s into its run, and ``signoff run signoff/rfi_b0.toml --only
rtl`` on B0's files then passed 7 of 7 in 430 s.

C0's ECO removed five core reset buffers that were left without a load
(``u_apb/place21412``, ``place21518``, ``place21519``, ``place21527`` and
``place21617``), and its sign-off's ``frozen`` check failed because
``signoff/rfi_c0.toml`` still excepted the six that release 1.1's layout
had::

    FAIL  frozen       4 of 6 items passed, 766 s
            fail placement: 5 changes: u_apb.place21412 (removed), u_apb.place21518 (removed), u_apb.place21519 (removed), u_apb.place21527 (removed), u_apb.place21617 (removed)

The except list now names r8's five. C0 also carries B0's
``A_DOUT[0]`` load and its two routing markers, on which C0's
``electrical`` and ``routing`` checks failed as B0's did. C0's ``rtl``
check passed in its whole run (7 of 7, 2,825 s).

B0's sign-off ended at 02:05::

    FAIL  drc          3 of 4 items passed, 7367 s
            fail rule/M2.b: 3 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (987.17, 233.10) in rfi_top, (1178.21, 444.55) in rfi_top, (1178.21, 444.55) in rfi_top
    SIGNOFF FAIL rfi_b0 (not signed off): 24 passed; failed: rtl, routing, drc, electrical; open: mutants; not applicable: lock, rebuilt, levels, faults, record

The DRC markers are the two routing markers. Every other check of B0
passed, among them slack, frozen, equiv, LVS, IR and gatesim. C0's
sign-off was stopped at 02:20, before its DRC and mutants had ended, so that
the landing checks run on a quiet machine.

B0 and C0 of that commit are not signed off. C0 starts from B0's final
database, so r8's C0 carries the same pin.

Run r7 (first routed layout of the lanes RTL)
---------------------------------------------

Run ``r7`` is ``make NUM_CORES=8 signoff`` on a fresh clone of commit
6088cde, the excision unit with lanes after the two timing changes that
run s6's global route called for. It started at 14:57 UTC. A0 met setup at
every stage up to detailed routing, which ended with 0 violations after
two antenna rounds:

========================= ========== ========== ===============
stage                     setup slow TNS slow   hold slow/fast
========================= ========== ========== ===============
placement                 +0.242     0.0        -0.651/-0.258
clock tree, repaired      +0.004     0.0        -0.009/+0.000
global route, repaired    +0.024     0.0        +0.016/+0.012
detailed route, extracted +0.042     0.0        -0.074/-0.067
route repair, extracted   -0.087     -0.2       -0.010/-0.042
hold stage (final)        -0.090     -0.2       +0.032/+0.020
========================= ========== ========== ===============

The route repair met setup on its own view of the wires, and the
extraction of its edits found five endpoints short, all ``lane_centre``
registers of ``u_exc``. The path runs from ``probe_lane_9`` through the
centre move decision and a chain of four ``buf_1`` placement buffers and
two fanout buffers that the repair had added, whose nets were routed anew
and longer than it had assumed. Its capture clock came 0.32 ns before the
launch clock. ::

    Startpoint: u_exc/probe_lane_9[1]$_DFF_P_
    Endpoint: u_exc/lane_centre[35]$_DFFE_PN0P_
         7    0.08    0.51    0.51    8.67 ^ u_exc/place18517/X (sg13g2_buf_1)
         4    0.14    0.36    0.36    9.79 v fanout29058/X (sg13g2_buf_2)
                                     -0.09   slack (VIOLATED)

The hold stage repaired hold alone, so A0's final database kept -0.090 ns
at the slow corner. Its clock tree met the targets (clk at the slow corner
from 2.162 to 2.463 ns, skew 0.300 ns, slew 0.275 ns) with 559 hold
buffers at 0.67% of cell area. B0's estimate from it was 187 pins over
0.8 ns and no hold endpoint under 60 ps, 0.21% of 89,065 instances if
each takes one edit.

Commit 41ff869 makes each round of the hold stage repair setup before
hold. Run ``r7h`` ran that stage and the final stage on a copy of r7's
repaired database, each invoked by hand with eight threads and the
Makefile's settings. One upsized cell and one round of routing (3,474 nets
routed again, 0 violations, no antenna round) gave::

    timing: hold round 1
    timing: slow       0.108         0.0     0.032         0.0
    timing: fast       3.151         0.0     0.020         0.0

The final stage on that database (fill, final extraction and the B0
estimate) kept these figures, with clk at the slow corner from 2.163 to
2.463 ns, skew 0.299 ns, 0 clock pins over 0.5 ns and 559 hold buffers
at 0.67% of cell area. ``runs/layout_r7h.png`` is its layout. The GDS,
the views and the sign-off of r7h were not run, so these are the flow's
own figures on the final extraction, not sign-off's.

A0's sign-off in r7 had reported these checks 4 h 50 min into the run,
while B0's ECO was routing. ``slack`` and ``electrical`` failed and
every other passed: design,
size, structure, antenna, placement, grid, crossings, bench, coverage,
parasitics, corners, exceptions, clocks, sdc, constrained, routing, LVS
14 of 14, power, IR, macros, equiv and gatesim 20 of 20. ::

    FAIL  electrical   15 of 19 items passed, 840 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_dfb/u_bits_mem/g_512x16.u_macro/A_DOUT[4] 71.09 fF (at most 64)
    FAIL  slack        38 of 39 items passed, 1093 s
            fail setup/func/slow_1p08V_125C: -0.089908 ns (at least 0), u_exc/probe_lane_9[1]$_DFF_P_/Q to u_exc/lane_centre[35]$_DFFE_PN0P_/D; 5 of 21059 endpoints miss, by 0.2203 ns in all

It then failed ``rtl`` on the same 5 registers of ``u_det.u_mac`` and 10
macro clock pins as r4's B0 and r5's A0, and ``signoff run --only rtl`` on
r7's A0 files alone passed 7 of 7 in 321 s. The run was stopped there,
before DRC, mutants and frozen had reported, so that the landing checks
did not run beside it.

The setup miss is the one that r7h repairs. The capacitance miss is still
in r7h's final database, by the flow's own report at the slow corner
(70 fF against 64). That read-data output of ``u_bits_mem`` drives a
``buf_4`` that the repair placed 263 um away, and its wire alone carries
the load. The route repair gives a buffer of its own only to SRAM pins
that its estimate shows within 10% of their limits, and this pin was not
among them. It is the next fix, at the hold stage, where the extraction
is read.

Run r4 (release 1.2 not made)
-----------------------------

Run ``r4`` is ``make NUM_CORES=8 signoff`` on a fresh clone of commit
5dc1808, with an empty build folder and the locked limits beside the
checkout, meant as the release run of 1.2. It synthesized A0 and, beside
A0's flow, C0's patched RTL, built A0 to GDS and its views, ran A0's
sign-off and own checks beside the B0 ECO, then B0's sign-off beside C0's
ECO, which started once B0's final database existed, and C0's sign-off,
each stepping's own checks and views, ``make b0-compare``,
``make c0-compare`` and ``make handoff-notes``. The whole run took 311 minutes
(``real 310m37.759s``) and the make ended with status 2 (``make rc=2``),
from B0's sign-off alone (``eco/eco.mk:119: b0-signoff] Error 1``).

All three layouts are those of the runs before, byte for byte. A0's final
database has run r3's SHA-256 (a6fffb6c...), B0's final database, DEF and
netlist have r3's (b5dd0324... for the database), and C0's synthesized
netlist, final database, DEF and netlist have run c1's (45204264... for
the database).

Sign-off
~~~~~~~~

A0 and C0 passed, and B0 failed on its ``rtl`` check alone::

    PASS  drc          3 of 3 items passed, 5045 s
    SIGNOFF PASS rfi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    FAIL  rtl          4 of 6 items passed, 3701 s
    PASS  drc          3 of 3 items passed, 4561 s
    SIGNOFF FAIL rfi_b0 (not signed off): 29 passed; failed: rtl; not applicable: rebuilt, levels, faults, record

    PASS  drc          3 of 3 items passed, 4220 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS rfi_c0: 30 passed; not applicable: rebuilt, levels, faults, record

Every figure that sign-off reports for the three levels is the one of
release 1.1 (A0 and B0) and of run c1 (C0): the same slack at every corner
and mode, transitions, IR drop (0.13%), power (58.2 mW) and edit counts.
The DRC deck again did not run its density rules.

B0's ``rtl`` check. Its items read, in this run::

    registers  5 of 8535 registers' next states differ from the RTL: u_det.u_mac.result[33] ... [37]
    macros     10 of 1900 macro inputs differ from the RTL: u_win.u_ovl_mem.u_macro/A_CLK, ...
    note: 53 registers of the RTL have no partner: u_dfb.amp_prod_re_10[13], ...

and the item ``random`` is missing. In run r3 the same check on the same
final netlist read the RTL once (its folder ``read_slang-written``) and
proved 8,531 of 8,547 registers and 1,900 of 1,900 macro inputs. In r4 the
check read the RTL that way 8 minutes into the run, wrote nothing more for
56 minutes, then read it a second time with synthesis passes
(``read_slang-optimised``) that merge and rename registers, and compared
against that reading. The same check alone (``signoff run
signoff/rfi_b0.toml --only rtl -j 2``, in the same checkout on the same
build, its own ``--out``) passed in 202 s, 7 of 7, with the first
reading only::

    PASS  rtl          7 of 7 items passed, 202 s

So the failure most likely follows from the load and not from B0. It
reads as if a step of the check ran out of time and the check then fell
back on a second reading of the RTL whose register names do not match; the
check's files do not say so, and no time-out is reported. The run asked for more cores than the machine
has while this check ran. From B0's final database (04:18) to A0's end
(04:52), A0's sign-off (7 cores), B0's sign-off (6), C0's ECO (4) and B0's
eight-thread report and views ran at once, and after that C0's eight-thread
report beside both sign-offs. B0's checks ended far later than in r3
(``macros`` 3,567 s against 306 s, ``equiv`` 3,681 s against 1,158 s).

What was changed for the next release run, in commit 5528b7a:

- B0's sign-off starts when A0's has ended, beside C0's ECO and then C0's
  sign-off, so the sign-offs ask for 7 + 4 and then 6 + 9 cores. A0's
  failure is written to a file, so B0's sign-off still runs and the target
  still fails.
- C0's report (``final.txt``) is made after C0's sign-off.
- ``patience`` is 8 instead of 4 at all three levels, which doubles every
  tool's time-out.

Neither change touches a layout or a limit, and the schedule was tried on a
small copy of its make rules (B0 waits for A0, A0's failure is reported at
the end, ``make b0-signoff`` alone does not run A0). A whole release run
with them has not been made.

Own checks
~~~~~~~~~~

Every own check of the three steppings passed: scan shift, the four-state
run (0 unknown of 17,520 samples), clocks at every corner and mode, the
outline (54.14%, 1.303) with 696 hold buffers in A0 and 785 in B0 and C0,
and no TopMetal2, with r3's figures for A0 and B0 and c1's for C0 (clk at
the slow corner from 2.090 to 2.340 ns in A0 and to 2.342 ns in B0 and
C0). Both comparisons passed::

    check_b0: 86029 cells in A0, 247 added, 36 resized, 18 moved, 0 removed (fill left out)
    check_b0: ok   6049 of A0's 6049 clock nets keep their wires, 2260 of the 2260 under the double-width rule
    check_b0: PASS
    check_c0: 86276 cells in B0, 157 added (157 tie-high cells, 0 antenna diodes), 0 resized, 0 moved, 6 removed (fill left out)
    check_c0: ok   6049 clock nets with B0's pins and wires (2260 under the double-width rule), none new
    check_c0: ok   clk at slow as in B0 within 0.01 ns: clock pins 7894 to 7894, min 2.090 to 2.090, mean 2.193 to 2.193, max 2.342 to 2.342, skew 0.252 to 0.252
    check_c0: PASS

``make handoff-notes`` wrote the layout tables and the pictures again. The
pictures are byte for byte the committed ones, and the tables differ only in
the run and commit that they name and, for B0, in the verdict (FAIL), so
the committed tables, which name release 1.1's run r3 (A0, B0) and run c1
(C0), were kept. The hand-off views of the three steppings were built.

Release 1.1 stays the signed-off release, since B0 did not pass in the
same run as A0 and C0.

Release 1.1 (run r3)
--------------------

Run ``r3`` is ``make NUM_CORES=8 signoff`` on a fresh clone of commit
79a93fb, with an empty build folder and the locked limits beside the
checkout. It built A0 from synthesis to GDS and its views, ran A0's
sign-off and own checks beside the B0 ECO, then B0's sign-off, own
checks and views, ``make b0-compare`` and last ``make handoff-notes``.
The whole run took 326 minutes and the make ended with status 0
(``real 325m47.177s``, ``make rc=0``).

A0 is again run a6's layout byte for byte (the final database, DEF and
netlist have the SHA-256 of r1's). B0 is run b15's, made by the ECO's
mode ``none``, which releases no clock net to the router. Its repair
database, final database, DEF and netlist have b15's SHA-256.

Sign-off
~~~~~~~~

Both levels passed::

    PASS  drc          3 of 3 items passed, 4583 s
    SIGNOFF PASS rfi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    PASS  frozen       5 of 5 items passed, 603 s
    PASS  equiv        6 of 6 items passed, 1158 s
    PASS  rtl          7 of 7 items passed, 1326 s
    PASS  lvs          14 of 14 items passed, 1571 s
    PASS  drc          3 of 3 items passed, 4018 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS rfi_b0: 30 passed; not applicable: rebuilt, levels, faults, record

The DRC deck did not run its density rules at either level (``note:
density was not checked``), and the SRAM macros are black boxes to DRC
and LVS. Sign-off's worst slack, with 40 ps of hold uncertainty in A0 and
60 ps in B0:

====== ========= ========== ========= ========== =========
mode   corner    A0 setup   A0 hold   B0 setup   B0 hold
====== ========= ========== ========= ========== =========
func   slow      +0.168     +0.066    +0.163     +0.184
func   typical   +2.929     +0.038    +2.929     +0.100
func   fast      +3.505     +0.020    +3.505     +0.029
shift  slow      +18.595    +0.066    +18.594    +0.184
shift  typical   +19.043    +0.038    +19.043    +0.100
shift  fast      +19.292    +0.020    +19.292    +0.029
====== ========= ========== ========= ========== =========

B0's edits, as sign-off counts them: 238 cells added, 36 resized and 18
moved, 0.298% of A0's instances against the 3% goal, and none removed.
The worst data transition is 0.562 ns in A0 and 0.557 ns in B0, both at
an SRAM input with its own limit of 0.595 ns. IR drop is 0.13% on the
worse rail in both, and power 58.2 mW. ``runs/signoff.csv`` holds the
figures that both runs recorded.

Own checks
~~~~~~~~~~

Every own check of A0 passed: scan shift through the eight chains, the
four-state run (0 unknown of 17,520 samples), clocks at every corner and
mode (clk at the slow corner from 2.090 to 2.340 ns, skew 0.249 ns, worst
slew 0.238 ns), the outline (54.14%, 1.303) with 696 hold buffers at
0.85%, and no TopMetal2.

Every own check of B0 passed too: scan shift, four-state (0 unknown of
17,520 samples), clocks at every corner and mode (clk at the slow corner
from 2.090 to 2.342 ns, skew 0.252 ns, worst slew 0.238 ns), the outline
with 785 hold buffers at 0.94%, and no TopMetal2. The hand-off views of
both steppings were built.

``make b0-compare`` passed::

    check_b0: 86029 cells in A0, 247 added, 36 resized, 18 moved, 0 removed (fill left out)
    check_b0: ok   the same 8498 registers as A0
    check_b0: ok   6049 of A0's 6049 clock nets keep their wires, 2260 of the 2260 under the double-width rule
    check_b0: note the ECO's log releases 0 double-width clock nets to the router and 0 others
    check_b0: ok   clk at slow as in A0 within 0.01 ns: clock pins 7894 to 7894, min 2.09 to 2.09, mean 2.192 to 2.193, max 2.34 to 2.342, skew 0.249 to 0.252
    check_b0: PASS

Every clock net of B0, leaf and double-width, keeps A0's wires and vias,
and each clock's insertion delay and skew is within 3 ps of A0's at every
corner. The comparison counts 247 added cells and sign-off 238, and the
difference is the number of antenna diodes (nine). The hand-off tables of
the integration notes and the pictures ``runs/clock_a0.png`` and
``runs/edits_b0.png`` were written by this run from its own layouts, and
written again from the same build with the run's name in their heads.

With this run the design is signed off. Release 1.1 is the commit that
records it. No item is open, so the file ``signoff/pending`` is removed.

Release 1.0 (run r1)
--------------------

Run ``r1`` is ``make NUM_CORES=8 signoff`` on a fresh clone of commit
1c4cca0, with an empty build folder and the locked limits beside the
checkout. It built A0 from synthesis to GDS and its views, ran A0's
sign-off and own checks beside the B0 ECO, then B0's sign-off, own
checks and views, and last ``make b0-compare``. The whole run took
about six hours.

A0 is run a6's layout byte for byte (the same SHA-256 for the final
database and DEF), and B0 is run b9's (the same for its final database
and DEF), so the figures below repeat those runs' from a clean start.

Sign-off
~~~~~~~~

Both levels passed::

    PASS  drc          3 of 3 items passed, 5036 s
    SIGNOFF PASS rfi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    PASS  frozen       5 of 5 items passed, 1215 s
    PASS  equiv        6 of 6 items passed, 1476 s
    PASS  rtl          7 of 7 items passed, 1767 s
    PASS  lvs          14 of 14 items passed, 2117 s
    PASS  drc          3 of 3 items passed, 5899 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS rfi_b0: 30 passed; not applicable: rebuilt, levels, faults, record

The DRC deck did not run its density rules at either level (``note:
density was not checked``), and the SRAM macros are black boxes to DRC
and LVS. Sign-off's worst slack, with 40 ps of hold uncertainty in A0 and
60 ps in B0:

====== ========= ========== ========= ========== =========
mode   corner    A0 setup   A0 hold   B0 setup   B0 hold
====== ========= ========== ========= ========== =========
func   slow      +0.168     +0.066    +0.152     +0.184
func   typical   +2.929     +0.038    +2.928     +0.103
func   fast      +3.505     +0.020    +3.504     +0.029
shift  slow      +18.595    +0.066    +18.597    +0.184
shift  typical   +19.043    +0.038    +19.045    +0.103
shift  fast      +19.292    +0.020    +19.293    +0.029
====== ========= ========== ========= ========== =========

B0's edits, as sign-off counts them: 239 cells added, 37 resized and 17
moved, 0.298% of A0's instances against the 3% goal, and none removed.
IR drop is 0.13% on the worse rail in both, and power 58.2 mW.
``runs/signoff.csv`` holds the figures that both runs recorded.

Own checks
~~~~~~~~~~

Every own check of A0 passed: scan shift through the eight chains, the
four-state run (0 unknown of 17,520 samples), clocks at every corner and
mode (clk at the slow corner from 2.090 to 2.340 ns, skew 0.249 ns, worst
slew 0.238 ns), the outline (54.14%, 1.303) with 696 hold buffers at
0.85%, and no TopMetal2.

Every own check of B0 passed too: scan shift, four-state (0 unknown of
17,520 samples), clocks at every corner and mode (clk at the slow corner
from 2.102 to 2.339 ns, skew 0.237 ns, worst slew 0.238 ns), the outline
with 786 hold buffers at 0.94%, and no TopMetal2. The hand-off views of
both steppings were built.

Misses
~~~~~~

``make b0-compare`` failed on one figure, as it did for run b9::

    check_b0: 86029 cells in A0, 248 added, 37 resized, 17 moved, 0 removed (fill left out)
    check_b0: ok   the same 8498 registers as A0
    check_b0: note 2260 double-width clock nets released to the router
    check_b0: FAIL clk at slow differs from A0 by more than 0.01 ns: clock pins 7894 to 7894, min 2.09 to 2.102, mean 2.192 to 2.194, max 2.34 to 2.339, skew 0.249 to 0.237

clk's earliest pin at the slow corner is 12 ps later than in A0, against
the 10 ps that the comparison allows, because the ECO routes the 2,260
double-width clock nets afresh. The latest pin, the typical and fast
corners and ``pclk`` are within 4 ps, and every leaf clock net keeps A0's
wires. So the whole target exited with status 2 (``real 359m16.741s``),
from this comparison alone.

Because of this miss release 1.0 was not signed off, and the miss stood
as the row ``b0`` in ``signoff/pending`` until release 1.1.
