Stepping B0
===========

B0 is A0's final layout with a hold and transition ECO. Its constraints
differ from A0's in two lines, 60 ps of hold uncertainty instead of 40 ps
and a 0.8 ns transition limit on data nets instead of 1.2 ns. The ECO is
the make target ``b0`` (``eco/``), which copies A0's final database and
parasitics and works in three steps:

1. Repair (``eco/repair.tcl``). ``repair_design`` with only buffers
   (buf_2 to buf_16) and delay cells allowed, aimed 10% under each limit.
   A net that it leaves within 10% of the limit because its driver is a
   gate or a flop, which the ECO may not resize, gets a buf_4 beside the
   driver (in runs b1 and b2 only nets over the limit did). Then a delay
   cell goes in front of each endpoint under 50 ps of hold slack at any
   corner, on that pin's own branch. Where setup through the pin can't
   carry the cell, it moves up the hold path. The new and resized cells
   are legalized with every other cell locked, and only the nets whose
   pins changed are routed, then extracted at each corner.
2. Touch-up (``eco/touch_up.tcl``). On that extraction, transitions are
   repaired again 5% under the limit and hold 20 ps above zero. The step
   routes only if it made an edit.
3. Finishing: fill, the final database, DEF, netlist, the extraction of
   each corner, the figures of both modes and the GDS.

Up to run b6 the transition and hold repairs were two steps, each with
its own routing and extraction. They now share one routing, and the
hold repair sees the transition buffers' nets with no wire yet, which
makes their delays short and errs on the side of hold.

Every clock net's wires are written as FIXED when the repair step starts
(``eco/wire_type.tcl``) and back as ROUTED in the finishing step. The
detailed router neither tears up nor reroutes a FIXED net. Every clock
net is recorded at that point, and after every routing command the step
compares the wires with the record and writes back any that a command
dropped. What happens to the 2,260 nets under the clock's double-width
rule is chosen by ``B0_CLOCK_NETS`` in ``eco/eco.mk``, and each mode is
the method of a run recorded below:

=========== ============================================================== ========
mode        double-width clock nets                                        runs
=========== ============================================================== ========
``none``    none is released, and edit cells move off A0's Metal2 clock    b13, b15
            wiring before routing (the default)
``all``     all are routed afresh with the edits                           b8, b9
``near``    those within 2 um of a cell on a changed net                   b11, b12
``markers`` those within 2 um, then 10 um, of a marker of the first pass   b10
=========== ============================================================== ========

In every mode the router's first pass stops at 30 iterations. In modes
``none`` and ``all``, new and resized cells within 4 um of a marker on a
clock net, and then within 8 um, are then moved to the nearest free site out of that reach and their
nets routed again. What the modes do after that is given in
``eco/reroute.tcl``, and each released clock net is named in the log.

Sign-off compares B0 with A0 in ``signoff/rfi_b0.toml``: ``equiv``
against A0's synthesized netlist in functional mode, a ``[frozen]`` table
that keeps logic (scan chains included), clock tree, pins, pin order and
outline against A0's final layout, and goals on the edit count.
``make b0-compare`` (``scripts/check_b0.py``) checks that every added or
resized cell is a buffer, delay cell or antenna diode, that the registers
are A0's, that every clock net keeps A0's pins and wires, and that each
clock's insertion delay and skew stay within 10 ps of A0's own check. It
counts the clock nets that keep A0's wires, and the nets that the ECO's
log names as released fail like any other. It was seen to fail on run
b0dev's layout against run a4's (40,849 failures), on run b2's against
run a5's (414 clock nets with other wires, clk's earliest pin 11 ps
later), and on release 1.0's B0 (398 clock nets with other wires, 5,651
of 6,049 kept). A name in the log that is not one of A0's clock nets
fails it, as seen with a log that released the data net ``net27630``.

Run b1: the ECO on run a4
-------------------------

Run ``b1`` ran the ECO at commit 33b0929 with four threads on run a4's
final database, which is byte for byte run a5's A0, the clean rebuild
(the synthesized netlist, every database up to the final one, the DEF and
the netlist have the same SHA-256, and the SPEF files differ only in their
date line). The figures are the flow's own, on its extraction
of each corner, with B0's constraints (``b0:`` lines of the logs)::

    b0: A0 under B0's constraints
    b0: slow  setup +0.168 ns (TNS 0.000), hold +0.046 ns (TNS 0.000)
    b0: fast  setup +3.505 ns (TNS 0.000), hold -0.000 ns (TNS -0.000)
    b0: 163 pins over their transition limit, 0 over capacitance
    b0: 20 gate and flop outputs over their limit buffered beside the driver
    b0: transition step: 110 cells added (1 sg13g2_antennanp, 76 sg13g2_buf_2, 20 sg13g2_buf_4, 13 sg13g2_buf_8), 36 resized, 17 moved, 0 removed
    b0: after the transition step
    b0: fast  setup +3.505 ns (TNS 0.000), hold -0.021 ns (TNS -0.036)
    b0: 1 pins over their transition limit, 0 over capacitance
    b0: hold pass 1, 29 endpoints under 20.0 ps
    b0: final, func mode
    b0: slow  setup +0.159 ns (TNS 0.000), hold +0.073 ns (TNS 0.000)
    b0: fast  setup +3.506 ns (TNS 0.000), hold -0.002 ns (TNS -0.002)
    b0: 0 pins over their transition limit, 0 over capacitance
    b0: 165 of A0's 86029 instances added or moved (0.19%, at most 3%)

Every transition miss was fixed, but one hold endpoint ended 2 ps short at
the fast corner. The transition buffers had already taken 21 ps off the
worst hold endpoint, and the hold step fixed the 29 endpoints that were
under its 20 ps margin. The bank input ``u_fft_bank2`` ``A_DIN[27]`` was
not among them. Its path, read at the fast corner on both layouts, moved
by 29 ps through the ECO:

================================== ========= ========= ======
item                               A0 (a4)   B0 (b1)   change
================================== ========= ========= ======
capture clock at ``A_CLK`` (ns)    0.886     0.895     +9 ps
macro hold time (ns)               0.238     0.250     +12 ps
data arrival (ns)                  1.156     1.149     -7 ps
slack with 60 ps uncertainty (ns)  +0.027    -0.002    -29 ps
================================== ========= ========= ======

On the clock side the delay through ``clkbuf_8_221__f``, which drives a
double-width net above the bank's leaf, grew by 11 ps, and that net is one
of those the ECO routes afresh. On the data side the load of the pin's
driver fell from 82 to 71 fF in the transition step, so the slew at the
pin fell from 126 to 111 ps, and the macro's hold time rises as its input
slew falls. The hold step now aims at 50 ps instead of 20 ps,
so that such moves leave it above zero (commit 79b2508).

All 29 delay cells sit at SRAM inputs, so none is on a path to the
eight-cycle loop's flops. Setup through them is +3.826 ns at the slow
corner at the least (``u_sym_mem0`` ``A_DIN[0]``).

Run b2: hold aimed at 50 ps
---------------------------

Run ``b2`` repeated the hold step and finishing at commit 79b2508 on run
b1's transition database (the transition step's inputs had not changed).
The hold step put delay cells on 89 endpoints under 50 ps (90 cells), all
at SRAM inputs except two on ``u_win`` sample registers, and its sign-off at the fast corner now reads
+25 ps. Setup is as in A0, because no delay cell is on a path of the
eight-cycle loop::

    b0: hold pass 1, 89 endpoints under 50.0 ps
    b0: hold repair: 96 cells added (5 sg13g2_buf_2, 1 sg13g2_buf_8, 57 sg13g2_dlygate4sd1_1, 32 sg13g2_dlygate4sd2_1, 1 sg13g2_dlygate4sd3_1), 1 resized, 0 moved, 0 removed
    b0: final, func mode
    b0: slow  setup +0.158 ns (TNS 0.000), hold +0.168 ns (TNS 0.000)
    b0: fast  setup +3.505 ns (TNS 0.000), hold +0.025 ns (TNS 0.000)
    b0: 5 pins over their transition limit, 0 over capacitance
    b0: 233 of A0's 86029 instances added or moved (0.27%, at most 3%)

Sign-off of b2 (a trial configuration, ``signoff/rfi_b0.toml`` with the
paths pointed at b2's files) passed ``slack`` at every mode and corner and
``frozen`` with logic, clock tree, pins, pin order and outline kept. It
failed ``electrical``::

    fail slew/func/slow_1p08V_125C: 5 pins over; worst u_exc/u_sym_mem1/place19509/A 0.8415 ns (at most 0.8), u_exc/_15528_/Y 0.8413 ns (at most 0.8)

The five pins are on two nets driven by gates (``u_exc/_15528_`` and
``u_fft/_16215_``), which the ECO may not resize. Both passed at the hold
step on the estimate of its new wires and grew when the edits were routed
and extracted. The first version of the weak-driver buffering acted only on
pins over the limit, so it left them alone. It now finds drivers with the
limit tightened by the same 10% that ``repair_design`` keeps (commit
d115be7). On b1's transition database the new hold step buffered 8 such
drivers before routing. That trial's routed result was not read before
this record was written, and B0 stays open in ``signoff/pending``.

Runs b4 to b6: the clock wires held
-----------------------------------

The leaf nets that b2 rerouted were not changed by its edits. The router
tore them up where it repaired markers around new wires, and nothing kept
it off. A detailed routing pass on run a5's final database, with every
clock net's wires written as FIXED and nothing to route, changed no wire
and ended with no violation. Written back as ROUTED, the database is byte
for byte run a5's.

Run ``b4`` (commit 503f657) ran the ECO on run a5's final database with
all clock wires held that way. In its transition step the router took the
markers from 1,531 to 14 in eight iterations and to 1 by iteration 30,
which stayed to iteration 64::

    violation type: Metal Spacing
        srcs: net:clknet_5_0_0_clktrunk_net_425137 net:net27615
        bbox = (190.4600, 413.0050) - (190.6600, 413.0800) on Layer Metal2

``net27615`` is a scan-enable net that the ECO had not changed (its pins
and cells are A0's). The router tore it up beside the trunk net and found
no legal way back to the pin of ``fanout27615`` under the FIXED wire. The
run was stopped, since each antenna round would have repeated those
iterations. Run ``b5`` (commit 7778891) stopped the first pass at 30
iterations and wrote the trunk net back as ROUTED for a second pass. That
pass held two Metal2 spacing markers from its first iteration, as A0's
double-width wires do when the router reads them back, so b5 was stopped
too.

Run ``b6`` (commit 73058d1) routed the released trunk net afresh from its
guide in the second pass, as b2 did with every double-width net. The
second pass started from 21 markers and ended with the same one as b4,
at the same place. The iteration limit of the first call had stayed set,
so the second pass also stopped at iteration 30, and so did the first
antenna round, which began from 152 markers. The run was stopped there.

The marker does not come from holding the clock wires. The trunk net
routed afresh takes the same track, and two buffers of the transition
repair sit beside ``fanout27615``: ``u_apb/wire28559`` (buf_2) one site
to the right of its output pin in the same row, and ``u_apb/wire28571``
(buf_2) in the row above. Run b2 has the same two buffers in the same
places and ended with no marker, having routed every double-width net
afresh and rerouted five leaf nets, one of them
(``u_apb/_1762__clone_net_23``) in this part of the APB block. The next
change is to move an edit cell that leaves such a marker off that
spot and route its nets again, rather than release the clock net. A
probe that moved the two buffers two rows down and legalized again was
stopped before its routing, because the legalizer put them back into the
free sites beside ``fanout27615``, so the move needs a placement blockage
over the spot. Every later call of the router now gives its own iteration
limit.

Run b7: edit cells moved off the markers
----------------------------------------

Run ``b7`` (commit f95bd7e) was the first run of the ECO with one routing
for both repairs, on run a5's final database with eight threads. Its
repair step added 145 transition buffers and then 89 delay cells on 88
hold endpoints, all at SRAM inputs except one sample register::

    b0: transition repair: 145 cells added (76 sg13g2_buf_2, 56 sg13g2_buf_4, 13 sg13g2_buf_8), 36 resized, 0 moved, 0 removed
    b0: hold pass 1, 88 endpoints under 50.0 ps
    b0: after the edits, on the estimate of the new nets
    b0: slow  setup +0.168 ns (TNS 0.000), hold +0.155 ns (TNS 0.000)
    b0: fast  setup +3.505 ns (TNS 0.000), hold +0.050 ns (TNS 0.000)
    b0: 40 pins over their transition limit, 0 over capacitance

The 40 pins are an artefact of the estimate. A net that the repair split
keeps its name and A0's extracted parasitics, so the timer still sees the
whole old wire behind the driver, now loaded by the new buffer alone
(``u_apb/wire28541`` reads 0.91 ns at its input, as its net did in A0).

The router's first pass went from 1,933 markers to 18 by iteration 6 and
to 4 by iteration 23, which stayed to iteration 30. All four were Metal2
shorts between a double-width clock net, held FIXED, and a data net::

    violation type: Short
        srcs: net:_034_ net:clknet_8_145__leaf_clktrunk_net_425137
        bbox = (1443.7650, 561.4400) - (1443.9400, 561.7300) on Layer Metal2
    violation type: Short
        srcs: net:clknet_5_0_0_clktrunk_net_425137 net:net27630
        bbox = (189.5550, 413.5450) - (189.7550, 414.2650) on Layer Metal2

A0's leaf wire runs on Metal2 along x = 1443.84 um there, and ``_034_``
joins two pins 430 um apart (half-perimeter), and the repair split it with
two buffers beside that wire.
``net27630`` is the input net of ``fanout27615``, at the same spot as the
marker of runs b4 to b6. The ECO moved the four buffers nearest the
markers by 4 to 15 um, and again out of 8 um, and routed their nets
again. Both passes ended on the same four markers at the same places, up
to iteration 60, so the run was stopped there. Moving the edits did not
help, and neither had releasing the trunk net in b6. Every marker of runs
b4 to b7 is on a net under the double-width rule, and the leaf nets held
FIXED gave none. The router reads these nets' wires back wrongly (as
spacing markers when they are ROUTED, run b5), and it routes data wires
into them when they are FIXED. A0's repair stage and run b2 route them
afresh for that reason, and b2 ended with no marker at these spots.

Run b8: the double-width nets routed afresh
-------------------------------------------

Run ``b8`` (commit aed0a8b) routed the 2,260 nets under the double-width
rule afresh with the edits, as b2 did, and kept the 3,789 leaf clock nets
FIXED. Its edits were b7's, and the first pass went from 7,051 markers to
none by iteration 4. One antenna round added 9 diodes, and the step ended
clean in 38 minutes::

    b0: 494 changed nets and 2260 double-width clock nets routed, 0 edit cells moved off clock markers, 0 other clock nets released, 0 router violations, 1 antenna rounds
    b0: repair step: 243 cells added (9 sg13g2_antennanp, 76 sg13g2_buf_2, 56 sg13g2_buf_4, 13 sg13g2_buf_8, 59 sg13g2_dlygate4sd1_1, 29 sg13g2_dlygate4sd2_1, 1 sg13g2_dlygate4sd3_1), 36 resized, 17 moved, 0 removed

The touch-up step then stopped on the extraction::

    Error: touch_up.tcl, 8 b0: 2 loaded drivers without parasitics (first u_dfb/u_clock_gate/u_cell_clone_11/GCLK), 0 with a part of them

Two leaf clock nets, ``u_dfb/u_clock_gate/u_cell_clone_net_11`` (a bank
clock pin and one flop) and ``u_exc/u_clock_gate/u_cell_clone_net_224``
(one flop), had no wire in the repair step's database, and the router had
reported no marker and no open. Every other leaf net had A0's wires
exactly. No cell on those nets was added, resized or moved, and the
inputs of both gates are driven by double-width nets that the step routed
afresh. The step now records every leaf clock wire when it writes it as
FIXED, logs after each routing command how many differ from the record,
and writes the recorded wires back before a last routing pass.

Run b9: the leaf clock wires written back
-----------------------------------------

Run ``b9`` (commit 564802e) repeated b8 with the leaf clock wires checked
after every routing command. The global route and the first detailed
route left them all as recorded. The antenna repair, which found eight
nets over their ratio and added nine diodes, dropped the two wires that
b8 lost, and the router's pass after it did not route those nets again::

    b0: 0 leaf clock nets without their recorded wires after the first detailed route
    b0: 2 leaf clock nets without their recorded wires after antenna repair (first u_dfb/u_clock_gate/u_cell_clone_net_11)
    b0: clock net u_dfb/u_clock_gate/u_cell_clone_net_11 written back with its recorded wires
    b0: clock net u_exc/u_clock_gate/u_cell_clone_net_224 written back with its recorded wires
    b0: 0 leaf clock nets without their recorded wires after their restoring
    b0: 494 changed nets and 2260 double-width clock nets routed, 0 edit cells moved off clock markers, 0 other clock nets released, 0 router violations, 1 antenna rounds

The last pass routed the data nets around the restored wires and ended
with no marker, and the antenna check then found no violation, as on A0's
database with the same wires. Why the repair dropped two nets that it
did not give a diode has not been traced.

On the step's own extraction, five pins were over 0.8 ns and one endpoint
under the touch-up's 20 ps of hold slack::

    b0: after the repair step
    b0: slow  setup +0.156 ns (TNS 0.000), hold +0.184 ns (TNS 0.000)
    b0: fast  setup +3.504 ns (TNS 0.000), hold +0.038 ns (TNS 0.000)
    b0: 5 pins over their transition limit, 0 over capacitance
    b0: touch-up: 5 cells added (2 sg13g2_buf_2, 2 sg13g2_buf_4, 1 sg13g2_dlygate4sd2_1), 1 resized, 0 moved, 0 removed

The worst pin, 0.89 ns at ``u_exc/u_sym_mem1/place19509/A``, is on the
net of b2's miss, driven by the gate ``u_exc/_15528_``. It passed in the
repair step on the estimate, because the timer read that net's A0
parasitics. The touch-up buffered it and routed its edits, again with
the double-width nets afresh.

The touch-up routed its 11 changed nets with no marker, and B0's final
figures with its own constraints are these::

    b0: final, func mode
    b0: slow  setup +0.152 ns (TNS 0.000), hold +0.184 ns (TNS 0.000)
    b0: typ   setup +2.927 ns (TNS 0.000), hold +0.103 ns (TNS 0.000)
    b0: fast  setup +3.504 ns (TNS 0.000), hold +0.029 ns (TNS 0.000)
    b0: 0 pins over their transition limit, 0 over capacitance
    b0: 265 of A0's 86029 instances added or moved (0.31%, at most 3%)

The whole ECO took 83 minutes with eight threads: the repair step 52, the
touch-up with its routing 20, and extraction, finishing, GDS and the
reports of both modes 11.

A trial sign-off of b9 (``signoff/rfi_b0.toml`` with the paths pointed at
b9's files) ran every group but ``drc`` in one run, which took 30 minutes,
and ``drc`` in a run of its own beside it. The first run passed 28
groups: slack at every mode and corner, ``frozen`` with logic, clock
tree, pins, pin order and outline kept, ``equiv`` against A0's
synthesized netlist, ``rtl`` 7 of 7, LVS 14 of 14, routing, antennas,
``ir`` and the goals. ``electrical`` passed every pin and failed only on
the row of b2's slew miss in ``signoff/pending``, which nothing failed
under any more::

    fail pending/slew/*: nothing fails under the pending row rfi_b0:electrical:slew/*: remove the row
    SIGNOFF FAIL rfi_b0 (not signed off): 28 passed; failed: electrical; not run: drc, rebuilt, levels, faults, record

The row is removed. The second run passed the DRC deck in 4,304 s::

    PASS  drc          3 of 3 items passed, 4304 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, ... (the kit's)
            note: density was not checked

With the stale row gone, every check that sign-off makes passed on b9 in
these two runs. B0 is still not signed off, because the project's
comparison with A0 fails (section Figures below) and B0 has not been
built and signed off inside one ``make signoff``.

Runs b10 to b12: the double-width nets near the edits only
----------------------------------------------------------

Run b9's comparison failed because routing all 2,260 double-width nets
afresh changes their delays. clk's earliest pin, ``u_det/d_im[8]``, is 12
ps later in b9 because the level-5 net
``clknet_5_27_0_clktrunk_net_425137`` took a longer path to one of its
loads (4 fF more). We read the two markers of runs b7 and b10 against the
layout. At the first, the new buffer ``wire28538`` sits with its input pin
under A0's Metal2 clock wire at x = 1443.84 um, so every access to that pin
lands on the clock wire. At the second, the changed net ``net27630``
reaches the input pin of the A0 cell ``fanout27615`` beside
``clknet_5_0_0_clktrunk_net_425137``.

Runs b10 to b12 ran with four threads on run a5's final database, beside
the release run r1, with changes to ``route_edits`` that are described here
and are not in ``eco/``. Run ``b10`` held every clock wire in the first
pass, as b7 did, and then released only the double-width nets within 2 um
of each marker (three nets) and routed 64 more iterations. The four shorts
came back at exactly the same places, as in b6, so the run was stopped. A
clock net released after the data nets have their wires does not clear the
marker.

Run ``b11`` released, before the first pass, the double-width nets that
pass within 2 um of any cell with a pin on a changed net, 296 of the 2,260.
The first pass went from 3,452 markers to none by iteration 4. The antenna
repair then dropped the wires of three held double-width nets as well as
b9's two leaf nets. Only the leaf nets were recorded, so three nets reached
the extraction with no wire and the touch-up stopped::

    Error: touch_up.tcl, 8 b0: 3 loaded drivers without parasitics (first clkbuf_leaf_157_clktrunk_net_425137/X), 0 with a part of them

Run ``b12`` recorded every clock net that keeps its wire, and a net that is
released left the record. The five dropped wires were written back and
routed around with no marker::

    b0: 296 double-width clock nets pass within 2 um of a cell on a changed net
    b0: 5 clock nets without their recorded wires after antenna repair (first u_dfb/u_clock_gate/u_cell_clone_net_11)
    b0: clock net clknet_leaf_157_clktrunk_net_425137 written back with its recorded wires
    b0: 494 changed nets and 296 double-width clock nets routed, 0 router violations, 1 antenna rounds

The edits are b9's, since the repairs before the routing are unchanged,
apart from one more antenna diode. The touch-up repaired the same five pins
and one hold endpoint and released 7 double-width nets for them. B0's
figures with its own constraints, on the flow's extraction::

    b0: slow  setup +0.164 ns (TNS 0.000), hold +0.183 ns (TNS 0.000)
    b0: typ   setup +2.929 ns (TNS 0.000), hold +0.103 ns (TNS 0.000)
    b0: fast  setup +3.506 ns (TNS 0.000), hold +0.037 ns (TNS 0.000)
    b0: 0 pins over their transition limit, 0 over capacitance
    b0: 266 of A0's 86029 instances added or moved (0.31%, at most 3%)

The clock check was run on b12 and on A0 with the flow's extraction of each
corner. For A0 it gives the same figures as on sign-off's extraction, and
so does b9. ``check_b0.py`` then passed on b12 against A0::

    check_b0: ok   6049 clock nets with A0's pins, 2260 of them under the double-width rule; all but 296 released to the router with A0's wires
    check_b0: ok   clk at slow as in A0 within 0.01 ns: clock pins 7894 to 7894, min 2.09 to 2.087, mean 2.192 to 2.193, max 2.34 to 2.336, skew 0.249 to 0.249
    check_b0: ok   clk at typical as in A0 within 0.01 ns: clock pins 7894 to 7894, min 1.319 to 1.316, mean 1.382 to 1.382, max 1.485 to 1.487, skew 0.166 to 0.171
    check_b0: PASS

A trial sign-off of b12, with B0's configuration pointed at b12's files and
without ``drc`` and the RTL-level groups, passed slack, ``frozen``,
``equiv``, ``rtl``, LVS, ``electrical`` and the rest. It failed ``routing``
on two spacing markers of sign-off's own router check, both on double-width
nets::

    fail rules/Metal_Spacing/Metal2: 1 in .../routing/violations.txt: clknet_4_6__leaf_pclk and clknet_leaf_7_pclk at 199.490 395.850 um
    fail rules/Metal_Spacing/Metal3: 1 in .../routing/violations.txt: clknet_leaf_157_clktrunk_net_425137 and u_dfb/weight_rdata[5] at 862.773 698.720 um
    note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

The first lies between a net routed afresh (``clknet_leaf_7_pclk``) and one
held with A0's wire, and the second at a wire that the antenna repair
dropped and the step wrote back. The detailed router reported no marker at
either, so it does not space data and clock wires from a held double-width
wire the way sign-off's check does. (``goals`` also failed, only because
the bench figures were not measured in a run without ``bench``.) b12
therefore meets the comparison and fails sign-off, while b9 passes sign-off
and misses the comparison by 2 ps, so ``eco/`` keeps b9's routing. This is
the third attempt at the comparison after b2 and b9. A next attempt would
release the double-width nets that touch a held double-width wire too, and
route the written-back wires' neighbours again.

Runs b13 to b15: every clock wire kept
--------------------------------------

Runs b10 to b12 ran from scripts that were never committed. Their
methods are now the modes ``markers`` (b10) and ``near`` (b12) of
``route_edits`` (commit 83840d6). b10's script was lost, so its mode was
written again from its log and has not been run since. b11 was ``near``
with only the leaf nets recorded, which is why three double-width wires
were lost there, and the record of every clock net now covers that case.

Mode ``none`` releases no clock net. The markers of runs b7 and b10 came
from edit cells with a pin under or beside A0's Metal2 clock wires, so
before any routing every new or resized cell that overlaps a Metal2
shape of a clock net (wire or via pad), grown by 0.5 um, moves to the
nearest free site out of those zones (the double-width rule's Metal2
spacing is 0.42 um). With b9's edits 51 cells moved, 30 of them by less
than 5 um and none by more than 26 um (``u_exc/place22276``, a resized
buffer beside a symbol buffer's clock leaf). ``wire28538``, the buffer
of b7's first marker, moved 5 um east, off the Metal2 wire of
``clknet_8_145__leaf``, and the two buffers beside ``fanout27615``
moved 19 um away. The antenna
repair again dropped the wires of clock nets that it did not repair,
eight this time, and they now go back in before the round's detailed
route rather than after the last round, so that no data wire takes
their place (the cause of b12's second marker at sign-off).

Run ``b13`` ran mode ``none`` with four threads on release 1.0's A0 (run
r1's final database, byte for byte run a6's). The edits before routing
are b9's. The first pass went from 1,983 markers to none by its third
iteration, and the antenna round (9 diodes) from 168 to none::

    b0: double-width clock nets: none
    b0: 51 edit cells moved off A0's clock wires, 0 left on them
    b0: 0 clock nets without their recorded wires after the first detailed route
    b0: 8 clock nets without their recorded wires after antenna repair (first u_dfb/u_clock_gate/u_cell_clone_net_11)
    b0: 0 clock nets without their recorded wires after the antenna round's detailed route
    b0: 494 changed nets routed, every clock net held, 51 edit cells moved off clock wires and 0 off markers, 0 router violations, 1 antenna rounds

The touch-up buffered two weak drivers (four cells) and routed them
with no marker. B0's figures with its own constraints, on the flow's
extraction::

    b0: slow  setup +0.163 ns (TNS 0.000), hold +0.184 ns (TNS 0.000)
    b0: typ   setup +2.929 ns (TNS 0.000), hold +0.100 ns (TNS 0.000)
    b0: fast  setup +3.505 ns (TNS 0.000), hold +0.029 ns (TNS 0.000)
    b0: 0 pins over their transition limit, 0 over capacitance
    b0: 265 of A0's 86029 instances added or moved (0.31%, at most 3%)

A trial sign-off of b13 (``signoff/rfi_b0.toml`` with its paths pointed
at b13's files, every group but ``lock``, ``bench``, ``coverage``,
``mutants``, ``crossings`` and ``drc``) passed every group it ran,
``routing`` 6 of 6 among them, where b12 had failed. Its ``goals``
group stopped on the two bench figures, which only a run with ``bench``
measures; the edit goal passed at 0.298%. The DRC deck, in a run of its
own, passed 3 of 3 in 7,250 s (density not checked). Sign-off's worst
slack is +0.163 ns setup at the slow corner and +0.184, +0.100 and
+0.029 ns hold at the slow, typical and fast corners, as in the flow's
figures. B0's own checks on that run's extraction all passed (scan shift,
four-state, clocks, outline with 785 hold buffers at 0.94%, no TopMetal2),
and ``make b0-compare`` passed for the first time::

    check_b0: ok   6049 of A0's 6049 clock nets keep their wires, 2260 of the 2260 under the double-width rule
    check_b0: ok   clk at slow as in A0 within 0.01 ns: clock pins 7894 to 7894, min 2.09 to 2.09, mean 2.192 to 2.193, max 2.34 to 2.342, skew 0.249 to 0.252
    check_b0: PASS

Run ``b14`` was b13 with ``B0_HOLD_DATA_NETS=1``, which also holds the
21,338 unchanged data nets whose cells lie within 10 um of a changed
net's cells, so that the router cannot tear them up as it did
``net27615`` in b4. The first pass stalled at 126 markers (1,984, 276,
211, 140, 131, 128, 126, 126 over iterations 0 to 7), because the changed
nets could no longer push a neighbour aside, and the run was stopped.
The option stays in ``eco/`` and is off by default.

Mode ``none`` is now the default (commit a265c65). Run ``b15`` is
``make NUM_CORES=8 b0`` in that mode on the same A0, with eight threads
as ``make signoff`` runs it. Its repair database, final database, DEF and
netlist have b13's SHA-256, and its GDS differs only in the dates of
the library and structure headers. The thread count does not change the
ECO's result, so b13's trial sign-off, DRC and comparison hold for b15's
layout. A second trial on b15's files ran the groups that b13's left
out. ``lock``, ``bench`` (14 of 14), ``coverage``, ``crossings`` and
``mutants`` passed, and its ``goals`` met the bench figures (2,616 and
1,809 cycles) but stopped on the layout figures, which only the other
groups measure. Every group of B0's sign-off has therefore passed on
this layout, in three runs. The release run r3 then built the same B0
from a clean checkout, byte for byte, and its sign-off gave SIGNOFF PASS
with ``make b0-compare`` passing (*Releases*, section Release 1.1 (run
r3)).

B0's comparison with the RTL
----------------------------

Run b2's ``rtl`` failure came from the configuration. With A0's final
netlist as ``files.synth`` and the scan listed as inserted at synthesis,
the check left the cloned clock gates without a partner, and with them
the SRAM clock pins and five ``u_det.u_mac.result`` bits. With A0's
synthesized netlist as ``files.synth`` and the scan inserted at layout, as
in A0's own configuration, a trial on b2's netlist passed every item of
``rtl`` in 231 s, failing only on its then stale row in
``signoff/pending``, and ``equiv`` passed 6 of 6 in 50 s. B0's
configuration now reads that way, and ``[frozen]`` still compares the
whole netlist, scan chains included, with A0's final layout.

Figures
-------

A0 is run a5 (the same layout as a4 and a6). B0 is run b9, release
1.0's B0, and run b13 (the same layout as b15), the ECO of mode ``none``.
Transition violations count pins over B0's 0.8 ns in the flow's
extraction with B0's constraints, before and after the ECO. Hold-buffer
share is the delay and buffer cells on hold paths over the standard-cell
area, from the own layout check. Slack is the flow's, on its own
extraction of each corner (``b0:`` lines of ``final.txt``), with B0's
60 ps of hold uncertainty in the B0 columns.

=========================== ================== ================== ==================
figure                      A0 (a5)            B0 (b9)            B0 (b13)
=========================== ================== ================== ==================
hold buffers, share of area 696, 0.85%         786, 0.94%         785, 0.94%
transition, pins over 0.8   163                0                  0
setup slack, slow corner    +0.168 ns          +0.152 ns          +0.163 ns
setup slack, fast corner    +3.505 ns          +3.504 ns          +3.505 ns
hold slack, fast corner     +0.020 ns (40 ps)  +0.029 ns (60 ps)  +0.029 ns (60 ps)
hold slack, slow corner     +0.066 ns (40 ps)  +0.184 ns (60 ps)  +0.184 ns (60 ps)
instances added             -                  248 (9 diodes)     247 (9 diodes)
instances resized           -                  37                 36
instances moved             -                  17                 18
clock nets with A0's wires  6,049              5,651              6,049
=========================== ================== ================== ==================

The ECO's 90 delay cells sit at SRAM inputs and on two ``u_win`` sample
registers, none on a path of the eight-cycle loop. The worst setup
endpoint at the slow corner is the same in both, the enable of the clock
gate ``u_exc/_20298__clone_14``. Its data arrive at about 9.98 ns in
both, and its required time fell by 16 ps, so the change lies on the
gate's clock side, where the double-width nets were routed afresh. The
clock path was not read in full. Its 149
buffers and 37 resized buffers fixed all 163 transition pins. It added or
moved 265 of A0's 86,029 instances (0.31%) and added no register.

B0's own checks (``make b0-own-checks`` with b9's files and the trial
sign-off's extraction) passed: scan shift through all eight chains, the
four-state run (0 unknown of 17,520 samples), clock-pin slews at every
corner and mode (0.238 ns worst at the slow corner), the outline (54.14%,
1.303), the hold-buffer share and no TopMetal2. ``make b0-compare`` found
A0's 8,498 registers, every leaf clock net with A0's wires, and one
figure out of its 10 ps::

    check_b0: 86029 cells in A0, 248 added, 37 resized, 17 moved, 0 removed (fill left out)
    check_b0: ok   the same 8498 registers as A0
    check_b0: note 2260 double-width clock nets released to the router
    check_b0: FAIL clk at slow differs from A0 by more than 0.01 ns: clock pins 7894 to 7894, min 2.09 to 2.102, mean 2.192 to 2.194, max 2.34 to 2.339, skew 0.249 to 0.237

The earliest clk pin at the slow corner is 12 ps later, and the skew 12
ps smaller, because the double-width nets were routed afresh. The latest
pin, the typical and fast corners and ``pclk`` are within 4 ps of A0.
Routing only the double-width nets near an edit afresh keeps more of
A0's tree, but left routing markers at sign-off (runs b10 to b12 above).

Run b2 against A0
-----------------

A0 is run a5 (the same layout as a4), B0 is run b2. Transition violations
count pins over B0's 0.8 ns in the flow's extraction with B0's constraints,
before and after the ECO. Hold-buffer share is the delay and buffer cells on
hold paths over the standard-cell area, from the own layout check.

=========================== ====================== ======================
figure                      A0 (a5)                B0 (b2)
=========================== ====================== ======================
hold buffers, share of area 696, 0.85%             786, 0.94%
transition, pins over 0.8   163                    5 (0.841 ns worst)
setup slack, slow corner    +0.168 ns              +0.158 ns
setup slack, fast corner    +3.505 ns              +3.505 ns
hold slack, fast corner     +0.020 ns (40 ps)      +0.025 ns (60 ps)
instances added             -                      215 (10 antenna diodes)
instances resized           -                      37
instances moved             -                      18
=========================== ====================== ======================

B0's own checks (``make b0-own-checks`` with b2's files and sign-off's
extraction) passed: scan shift through all eight chains, the four-state
run, clock-pin slews at every corner and mode (0.239 ns worst at the slow
corner), the outline and no TopMetal2. ``make b0-compare`` of b2 against
a5 found A0's 8,498 registers and no cell removed, but failed on the clock
tree::

    check_b0: 86029 cells in A0, 215 added, 37 resized, 18 moved, 0 removed (fill left out)
    check_b0: ok   the same 8498 registers as A0
    check_b0: FAIL clock net u_apb/_1762__clone_net_23 has other wires than in A0
    check_b0: FAIL clk at slow differs from A0 by more than 0.01 ns: clock pins 7894 to 7894, min 2.09 to 2.101, mean 2.192 to 2.192, max 2.34 to 2.339, skew 0.249 to 0.238

Five gated-clock leaf nets were rerouted, which the ECO means to leave
alone. Nothing in ``route_edits`` keeps the router off them, and the
likely cause, not yet traced, is that it tore them up where the edits' new
wires crowded them. Together with the double-width nets
routed afresh, that moved the earliest clk pin by 11 ps, so the skew fell
by as much. Sign-off's ``frozen`` check, which compares the tree's cells
and connections, passed. Locking the leaf nets' wires during the ECO's
routing is the next change.

Later checks of b2's sign-off: ``macros``, ``power``, ``gatesim`` (20 of
20), ``ir`` and LVS passed. ``rtl`` failed 4 of 6 items::

    fail registers: 5 of 8535 registers' next states differ from the RTL: u_det.u_mac.result[33], u_det.u_mac.result[34], u_det.u_mac.result[35], u_det.u_mac.result[36], u_det.u_mac.result[37]
    fail macros: 10 of 1900 macro inputs differ from the RTL: u_win.u_ovl_mem.u_macro/A_CLK, u_win.u_ovl_mem.u_macro/B_CLK, ...
    note: 10 registers of the final netlist have no partner: u_det.u_gate.u_cell_clone_95, u_dfb.u_clock_gate.u_cell_clone_11, ...

``points.txt`` lists the five registers and the ten SRAM clock pins as
unmatched rather than as counterexamples. Equiv proves b2 equal to A0's
final netlist, and the same check passes A0's final netlist (run a5, 7 of
7), so the function agrees and the cause lies in how the check pairs B0's
netlist, most likely around the cloned clock gates. It has not been traced.
The DRC deck on b2 had not finished when this record was written.

In b2 the ECO did not fix the five slew pins above or the clock-tree
comparison. It added no flop and removed no cell, and all its hold cells
sat at SRAM inputs and two sample registers.
