RFI excision stage integration notes
====================================

The RFI excision stage (``rfi_top``) removes narrowband radio interference
from the modem's receive path. Time-domain samples and the main receiver's
FFT bins enter on its west edge, corrected bins leave with an erasure flag on
its east edge, and an APB3 register file is reached from the south edge. The
block is one flat level, ``rfi``, in IHP SG13G2, with a 115 MHz core clock, a
50 MHz APB clock, ten SRAM macros and full scan, and it is built with four
tone slots. Its behaviour at the ports and registers is given in *RFI
excision stage interface*, and its function and physical plan in *RFI
excision stage specification*.

Two steppings are delivered in release 1.1. A0 is the first layout. B0 is
made from A0's routed database by a hold and transition ECO and keeps A0's
outline, pins and clock tree (section Stepping B0). A third, C0, fixes two
errata by a functional ECO on B0's routed database (section Stepping C0).
It is signed off in run c1, and again in run r4, a clean ``make signoff``
in which B0's sign-off failed, so it is not yet in a release. The layouts
handed over are those of
the release run r3, made by ``make signoff`` from a clean checkout
(*Releases*, section Release 1.1 (run r3)). They are byte for byte the
layouts of runs a6 (A0) and b15 (B0). The figures read from
these layouts, such as pin positions, clock arrivals and IR drops, stand in
the tables of section Layout figures, which ``make signoff`` writes from
each stepping's final files, and the text below refers to them.

Outline and views
-----------------

The block is 2,187.36 x 1,687.14 um, set by number in the flow. Its core is 2,167.2 x 1,663.2 um, from
(10.08, 11.34) to (2,177.28, 1,674.54) um in block coordinates, and was fixed
at RTL freeze to 54% starting utilization in a 1.3:1 rectangle (the core's
ratio is 1.303). The SRAM macros stand in rows along the north and south
edges, and the southwest corner is kept free of macros over 200 um for the
clock entry and the south-edge pins (*RFI excision stage specification*,
section Floorplan). The abstract obstructs Metal1 to TopMetal1 over the
full width from the south edge up to the top of the supply straps (the
strap tables of section Layout figures), so the chip routes across the
block on TopMetal2 only.

Each stepping is handed over as the views below. None of them is committed.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - view
     - A0 file
     - corner or mode
   * - layout
     - ``final.gds``
     -
   * - abstract
     - ``rfi_top.lef``
     -
   * - timing model
     - ``rfi_top_slow.lib``, ``rfi_top_typ.lib``, ``rfi_top_fast.lib``
     - slow, typical, fast
   * - netlist
     - ``final.v``
     -
   * - parasitics
     - ``final_slow.spef``, ``final.spef``, ``final_fast.spef``
     - slow, typical, fast
   * - constraints
     - ``rfi_top_func.sdc``
     - func
   * - constraints
     - ``rfi_top_shift.sdc``
     - shift

``make handoff`` builds the A0 views in ``build/rfi/handoff`` and the B0
views in ``build/rfi_b0/handoff``, after any
stage of the flow whose inputs have changed, and ``make signoff`` builds
them too before it runs sign-off. Each timing model is written from the
final layout in a session of its own, with that corner's libraries and
parasitics. The abstract and the func mode's SDC are written in the slow
corner's session, and the shift mode's SDC in a session of its own. The
models count no driver on the inputs (``set_drive 0``), because the chip
gives the ports its own. The SDC is written before that setting, so it
keeps the ``sg13g2_buf_4`` drivers that the flow times with. The B0 views
are the same set, built by the B0 stage (``eco/``).

Pins
----

Every signal pin stands on the block's edge, on Metal2 along the south edge
and on Metal3 along the west and east edges, at least two tracks apart. The
north edge has no pins. The flow places each group inside a region that
follows the macro rows, as below, so a rebuild of A0 from changed scripts
could move a pin inside its region. The positions that the chip must use
are those of the delivered layouts, and B0 keeps A0's. The pin tables of
section Layout figures give each group's count and the span in which its
pins are placed.

.. list-table::
   :header-rows: 1
   :widths: 8 9 35 48

   * - edge
     - layer
     - ports
     - region
   * - south
     - Metal2
     - ``clk``
     - 2.4 um east of the core's west edge
   * - south
     - Metal2
     - ``scan_``, ``test_mode``, ``rst_n``, ``presetn``, ``pclk``, ``apb_``
     - 6 um east of the core's west edge to the end of the corner keep-out
       (x = 200.08)
   * - west
     - Metal3
     - ``smp_``
     - 10 to 60 um below the overlap buffer
   * - west
     - Metal3
     - ``bin_in_``
     - the west mouth of the excision channel, from 20 um above the symbol
       buffers to 20 um below the weight bank
   * - east
     - Metal3
     - ``bin_out_``
     - the east mouth of the excision channel, as for ``bin_in_``

The clock enters at the southwest corner, beside the modem's clock
generator. ``clk`` is the westernmost pin of the south edge, and the block's
clock trunk runs from it north along the west edge and then east through
the middle band to the centre of the die. East of ``clk`` the south edge
holds the scan, test, reset and APB pins in the order of the south-edge
tables of section Layout figures. The pin placer does not keep the bits of
a bus in index order, so the chip takes each pin's position from the
abstract.

Clocks and resets
-----------------

================ ============================ ============================= =================================================
mode             ``clk``                      ``pclk``                      held by the chip
================ ============================ ============================= =================================================
``func``         8.695 ns (115 MHz)           20 ns (50 MHz), asynchronous  ``scan_en``, ``test_mode`` and ``scan_in`` at 0
``shift``        40 ns                        40 ns, in phase with ``clk``  ``scan_en`` and ``test_mode`` at 1
================ ============================ ============================= =================================================

Both clocks carry 0.26 ns of setup uncertainty and 40 ps of hold
uncertainty in A0 (60 ps in B0), and clock paths are held to 0.5 ns of
transition. Each clock pin drives one ``sg13g2_buf_16`` beside it, so the
chip's clock driver sees one buffer input and a short wire. The earliest and
latest arrival of each clock at its register and macro clock pins, its skew
and the worst transition in its tree, at every corner, are in the clock
tables of section Layout figures, as the project's own clock check measures
them on the final layout with sign-off's parasitics. The picture shows
``clk``'s tree in A0. B0 keeps its cells and connections.

.. figure:: ../runs/clock_a0.png
   :width: 100%

   The ``clk`` tree of A0, from the pin at the southwest corner, over the
   die and the SRAM macros.

In func mode the clocks are asynchronous. Every crossing ends in a
synchronizer or in a register loaded after a synchronized toggle, and the
SDC bounds the paths between the domains to 8.695 ns in both directions
with no hold check. The chip therefore needs no phase relation between
``clk`` and ``pclk``.

=========== ======== ======================== ============================ ===========
port        domain   asserted                 released                     minimum low
=========== ======== ======================== ============================ ===========
``rst_n``   core     at once, asynchronously  on the second ``clk`` edge   100 ns
``presetn`` APB      at once, asynchronously  on the second ``pclk`` edge  100 ns
=========== ======== ======================== ============================ ===========

Both resets are active low and synchronized in their own domain, and both
clocks must run while either reset is low (*RFI excision stage
specification*, section Minimum reset length). Either reset can be applied
alone, and what each does then is given in *RFI excision stage interface*,
section Resets. The func SDC bounds each reset from its pin to the flops to
one period of its own clock, with no hold check. In test mode both
synchronizers are bypassed and the reset pins drive the flops' resets
directly.

Port budgets
~~~~~~~~~~~~

A budget is counted from the mean arrival of the port's clock at the
block's registers, not from the edge at the clock pin. An input with 3.5 ns
of input delay, for example, must settle at the pin within 3.5 ns of the
clock edge as it reaches the registers. At the slow corner that edge
reaches them between the earliest and the latest ``clk`` arrival of the
clock tables (section Layout figures). The written SDC expresses this with
a reference pin on one register's clock pin in each domain.
Minimum delays are 0 on every port. Every input, the clocks included, is
timed with an ``sg13g2_buf_4`` driver and every output with a 10 fF load.

.. list-table::
   :header-rows: 1
   :widths: 48 10 10 16 16

   * - ports
     - clock
     - mode
     - input delay
     - output delay
   * - ``smp_valid``, ``smp_data``
     - ``clk``
     - func
     - 3.5 ns
     -
   * - ``bin_in_valid``, ``bin_in_index``, ``bin_in_re``, ``bin_in_im``
     - ``clk``
     - func
     - 3.9 ns
     -
   * - ``bin_in_ready``
     - ``clk``
     - func
     -
     - 4.3 ns
   * - ``bin_out_valid``, ``bin_out_index``, ``bin_out_re``,
       ``bin_out_im``, ``bin_out_erasure``
     - ``clk``
     - func
     -
     - 4.3 ns
   * - ``bin_out_ready``
     - ``clk``
     - func
     - 3.9 ns
     -
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata``
     - ``pclk``
     - func
     - 9.0 ns
     -
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``apb_irq``
     - ``pclk``
     - func
     -
     - 9.0 ns
   * - ``scan_in``, ``scan_en``
     - ``clk``
     - shift
     - 10.0 ns
     -
   * - ``scan_out``
     - ``clk``
     - shift
     -
     - 10.0 ns

In func mode ``scan_out`` shows the last flop of each chain, which nothing
samples, and it is not timed.

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS``. Its supply pins are
vertical TopMetal1 straps over the full core height, and the straps of VDD
and VSS alternate at half the pitch of each net. Their count, the first and
last strap's centre, the pitch, the width and the height they span are in
the strap tables of section Layout figures. The chip connects its grid to
these straps from TopMetal2. TopMetal2 is left to the chip, and the block
has no shape on it, as the project's own check found on the GDS of both
steppings in the release run.

Inside the block the grid has Metal1 rails along the standard-cell rows,
joined to the TopMetal1 straps. Over each SRAM macro, pairs of Metal5
straps 2.0 um wide, repeated every 40 um, cross the macro's Metal4 supply
pins and join the TopMetal1 straps above. Signals route on Metal2 to
Metal5. The block holds plain fill cells only, without decoupling cells,
because IHP's decap cells break rule M1.b.

The specification's limit of 3% static IR drop per rail is shared between
the chip and the block, because their drops add. The chip's drop up to the
straps and the block's drop inside them must together stay within 3%.
Sign-off applies the supplies at the block's TopMetal1 pins, and the drop
that it measures on each rail and the total power on the bench's workload
are in the IR tables of section Layout figures.

Scan
----

Every flop is a scan flop, in eight chains balanced to within one flop.
Chain i runs from ``scan_in[i]`` to ``scan_out[i]``, with a buffer at each
pin. The APB domain's flops come first in the scan order and the core's
after them, so one chain passes from ``pclk`` to ``clk``, and it has a
lockup latch there (``sg13g2_dllrq_1`` on ``pclk``, open while ``pclk`` is
low). ``scan_en`` drives the scan enable of
every flop and of every clock gate. ``test_mode`` bypasses both reset
synchronizers, so that the tester controls reset through ``rst_n`` and
``presetn``. Each chain ends on a flop with a reset, so ``scan_out`` is
known after reset in func mode. More on the chains and the clock gates is
in *RFI excision stage specification*, section Scan and clock gating.

In shift mode ``scan_en`` and ``test_mode`` are held at 1 and both clocks
run at 40 ns (25 MHz) in phase, rising at 0 and falling at 20 ns. The shift
constraints are these:

- ``scan_in`` and ``scan_en`` have 10 ns of input delay and ``scan_out``
  10 ns of output delay, with minimum delays of 0, counted from the mean
  arrival of ``clk`` as in func mode.
- The tester holds the functional inputs and both resets still while the
  chains shift. Paths from them, and paths to the functional outputs, are
  bounded to one period (40 ns), and the inputs and resets have no hold
  check.
- Every flop loads its scan input in shift, so hold is not checked from
  ``pclk`` into the D pins of ``clk`` registers. The lockup latch and every
  scan input keep their checks.
- Drivers, loads, uncertainty, OCV and the transition limits are those of
  func mode.

The scan chain tables of section Layout figures give each chain's length,
its flops on ``pclk`` and its lockup latch, traced in the final DEF. The
scan shift simulation runs through all eight chains on each stepping's
final netlist at sign-off, and it passed on both delivered layouts
(*Releases*, section Release 1.1 (run r3)).

Corners
-------

Timing is signed off at three corners with extracted parasitics and 5% OCV,
taken as derates of 0.95 early and 1.05 late on cell and net delays.

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 18 34

   * - corner
     - standard cells
     - SRAM macros
     - capacitance
     - views
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - x 1.12
     - ``rfi_top_slow.lib``, ``final_slow.spef``
   * - typical
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - nominal
     - ``rfi_top_typ.lib``, ``final.spef``
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - x 0.88
     - ``rfi_top_fast.lib``, ``final_fast.spef``

The kit ships the SRAM macros' fast view only at -55 C, so the fast corner
pairs it with the cells' -40 C view. The parasitics are the flow's own
extraction of the final layout, in the form that sign-off uses. Each via
layer takes its resistance from the kit's technology LEF. Resistance is the
same in all three views, and only the capacitance is scaled. Sign-off's
worst slack in each mode and corner, with 40 ps of hold uncertainty in A0
and 60 ps in B0, is in the slack tables of section Layout figures. In the
delivered A0 the flow's own worst slack on these views at the slow and fast
corners is within 1 ps of sign-off's.

Stepping B0
-----------

B0 is the extended-temperature stepping and carries the aging guard that A0
goes without. It is made by an ECO on A0's routed database and changes two
limits. Hold uncertainty rises from 40 ps to 60 ps, and transitions on data
nets are held to 0.8 ns instead of 1.2 ns. Clock paths keep 0.5 ns, setup
uncertainty stays at 0.26 ns, and the port budgets are A0's. B0's
constraints for each mode are A0's with those two limits changed.

The ECO may only insert or resize buffers and delay cells. It adds no flop,
and it adds or moves at most 3% of the instances. The RTL, the netlist's
function, the clock tree, the macros and the pins are frozen, so B0 has A0's
outline, pin positions, supply straps, scan chains and port budgets, and
takes A0's place on the chip without a change to the floorplan.

The cells that the ECO on A0's final database added, resized and moved
are counted in B0's table of cells against A0 (section Layout figures), and
the picture marks where they stand. Every delay cell is at an SRAM input or
a sample register, none on the eight-cycle loop. In the delivered B0 the
clock tree keeps A0's cells, connections, wires and vias, on the leaf and
the double-width nets alike. The ECO routes no clock net, and it moves
each edit cell off A0's Metal2 clock wiring before it routes the edits,
so clk's insertion delay and skew stay within a few picoseconds of A0's.
B0's clock figures, hold-buffer
share and slack stand in its own tables beside A0's. The B0 integrator sees
the same pins, the same abstract outline and obstructions, and timing
models that differ from A0's by these edits.

.. figure:: ../runs/edits_b0.png
   :width: 100%

   The ECO's edits in B0, over the die, the SRAM macros and the standard
   cells. Added cells are filled, and resized or moved ones are outlined.

Stepping C0
-----------

C0 is B0 with two errata fixed (*RFI excision stage interface*, section
Errata of A0 and B0). It has B0's limits and constraints, and it is made by
a functional ECO on B0's routed database. The core reset no longer clears
``u_apb.table_read_core`` or ``u_apb.status_core``, so the 157 registers
keep their cells and places and take ``RESET_B`` from a tie-high cell
beside each one, and the six reset buffers that drove only them are
removed. Everything else of B0 stays: the clock tree's cells and wires, the
macros, the pins and their order, the outline, the supply straps, the scan
chains and every other cell in its place. The C0 integrator sees B0's pins,
abstract outline and obstructions, and timing models that differ from B0's
by these edits. The registers without a reset are unknown after power-up
until the core loads them, and no port shows them before then.

.. figure:: ../runs/edits_c0.png
   :width: 100%

   The ECO's edits in C0 against B0: the tie-high cells and the removed
   reset buffers.

Layout figures
--------------

The tables below are read from each stepping's final DEF and database, its
own checks and its sign-off outputs. ``make signoff`` writes them at its
end, and ``make handoff-notes`` writes them again from any kept build. The
head of each table set names the run, the commit and the build folder
within the checkout that it was read from, and it says that sign-off's
report was made from the same database. A0's and B0's tables are from the
release run r3, and C0's from run c1, which started from a copy of r3's B0.

.. include:: layout_a0.rst

.. include:: layout_b0.rst

.. include:: layout_c0.rst

Open items
----------

Release 1.1 is the clean run r3, in which sign-off passed both A0 and
B0 and every own check of both steppings passed, the comparison of B0
with A0 among them, so A0 and B0 are signed off. C0 passed sign-off, its
own checks and its comparison with B0 in run c1, which started from a copy
of r3's B0. Release 1.2 needs one clean ``make signoff`` that builds and
signs off all three steppings. Its first run, r4, rebuilt the three layouts
byte for byte and passed ``rfi`` and ``rfi_c0``, but ``rfi_b0`` failed its
``rtl`` check while the machine was overloaded, and the same check alone on
the same files passed (*Releases*, section Run r4). So release 1.1 is still
the release. The status at the head of the README is kept current, and this
section follows it.

The excision latency limit of 2,600 cycles is missed by the delivered
layouts when windows stack: their RTL took up to 4,247 cycles in the
bench's stacked-window cases (run lat0). The RTL since commit be4e83b keeps
every bench case within the limit, the worst at 2,595 cycles when a stack of
four windows at the top of the band moves to the bottom between
back-to-back symbols, and is built with four slots only (*RFI excision stage
specification*, section Latency). It has no signed-off layout yet, so the
demapper's schedule must allow for the longer latency until a mended
release is delivered.

A0 and B0 leave two cases under a core reset to software, and both are
their errata (*RFI excision stage interface*, section Errata of A0 and B0).
A table read that ends normally just after ``rst_n`` falls can return 0 in
``TBL_DATA``, and the status registers can show a cleared or torn snapshot
in the cycles before ``IRQ_STATUS.CORE_RESET`` is set. Software that finds
``CORE_RESET`` set after a read reads again. Stepping C0, a functional ECO
on B0's routed database, fixes both, because the core reset no longer
clears the core's copy of the read word or its status snapshot.

Sign-off did not run the density rules of the DRC deck on the delivered
layouts, so density is not checked at the block level.
