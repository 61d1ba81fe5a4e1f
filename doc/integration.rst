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

Two steppings are delivered. A0 is the first layout. B0 is made from A0's
routed database by a hold and transition ECO and keeps A0's outline, pins
and clock tree (section Stepping B0). Figures taken from a layout are those
of run a3 unless another run is named (*Closure of A0 (runs a3 to a6)*).
Run a6, the layout handed over as A0 (byte for byte run a5's), is run a3 with the later repair stage,
which added SRAM-input buffers and changed nothing else that is given
here. Pin and strap positions were read from run a2, whose outline, ports
and grid scripts run a3 shares.

Outline and views
-----------------

The block is 2,187.36 x 1,687.14 um, set by number in the flow. Its core is 2,167.2 x 1,663.2 um, from
(10.08, 11.34) to (2,177.28, 1,674.54) um in block coordinates, and was fixed
at RTL freeze to 54% starting utilization in a 1.3:1 rectangle (54.14% and
1.303 in run a3). The SRAM macros stand in rows along the north and south
edges, and the southwest corner is kept free of macros over 200 um for the
clock entry and the south-edge pins (*RFI excision stage specification*,
section Floorplan). The abstract obstructs Metal1 to TopMetal1 over the
full width from the south edge up to y = 1,675.17 um, the top of the supply
straps, so the chip routes across the block on TopMetal2 only.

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
follows the macro rows, so positions can move between runs of A0, and B0
keeps A0's. The spans below are those of run a2, in um from the block's
southwest corner.

.. list-table::
   :header-rows: 1
   :widths: 8 9 27 7 27 22

   * - edge
     - layer
     - ports
     - pins
     - region
     - run a2
   * - south
     - Metal2
     - ``clk``
     - 1
     - 2.4 um east of the core's west edge
     - x = 12.48
   * - south
     - Metal2
     - ``scan_``, ``test_mode``, ``rst_n``, ``presetn``, ``pclk``, ``apb_``
     - 103
     - 6 um east of the core's west edge to the end of the corner keep-out
       (x = 200.08)
     - x = 16.32 to 199.68
   * - west
     - Metal3
     - ``smp_``
     - 17
     - 10 to 60 um below the overlap buffer
     - y = 1,076.04 to 1,089.48
   * - west
     - Metal3
     - ``bin_in_``
     - 46
     - the west mouth of the excision channel, from 20 um above the symbol
       buffers to 20 um below the weight bank
     - y = 424.20 to 462.00
   * - east
     - Metal3
     - ``bin_out_``
     - 47
     - the east mouth of the excision channel, as for ``bin_in_``
     - y = 223.44 to 462.00

The clock enters at the southwest corner, beside the modem's clock
generator. ``clk`` is the westernmost pin of the south edge, and the block's
clock trunk runs from it north along the west edge and then east through
the middle band to the centre of the die. East of ``clk`` the south edge of
run a2 holds ``scan_out``, ``apb_paddr[1:0]`` and ``scan_in`` from x =
16.32 to 32.64 um, then ``apb_irq``, ``test_mode``, ``scan_en``, ``rst_n``,
``presetn`` and ``pclk`` from 119.04 to 123.84 um, and the other APB pins up
to 199.68 um.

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
chip's clock driver sees one buffer input and a short wire. In run a3 the
``clk`` edge reaches the registers and macro clock pins 2.091 to 2.337 ns
after the pin at the slow corner, with 0.246 ns of skew and at most 0.238 ns
of transition at any clock pin, and ``pclk`` has 0.132 ns of skew.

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
clock edge as it reaches the registers, which at the slow corner of run a3
is 2.091 to 2.337 ns after the edge at ``clk``. The written SDC expresses
this with a reference pin on one register's clock pin in each domain.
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
vertical TopMetal1 straps 2.2 um wide over the full core height. Each net
has a strap every 75.6 um, and VDD and VSS alternate 37.8 um apart. In run
a2 VSS has 29 straps from x = 22.58 to 2,141.58 um and VDD 28 straps from
x = 60.38 to 2,103.78 um, and they run from y = 10.71 to 1,675.17 um. The
chip connects its grid to these straps from TopMetal2. TopMetal2 is left to
the chip, and the block has no shape on it, as the project's own check
found on run a3's GDS.

Inside the block the grid has Metal1 rails along the standard-cell rows,
joined to the TopMetal1 straps. Over each SRAM macro, pairs of Metal5
straps 2.0 um wide, repeated every 40 um, cross the macro's Metal4 supply
pins and join the TopMetal1 straps above. Signals route on Metal2 to
Metal5. The block holds plain fill cells only, without decoupling cells,
because IHP's decap cells break rule M1.b.

The specification's limit of 3% static IR drop per rail is shared between
the chip and the block, because their drops add. The chip's drop up to the
straps and the block's drop inside them must together stay within 3%. With
the supplies applied at its TopMetal1 pins, the block drops at most 0.13%
on either rail in run a3, as sign-off measures it, and sign-off reports
58.2 mW for that run on the bench's workload.

Scan
----

Every flop is a scan flop, 8,497 of them in run a3, in eight chains of 1,062
or 1,063 flops. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``, with a
buffer at each pin. The APB domain's flops come first in the scan order and
the core's after them, so one chain (chain 0 in run a3) passes from
``pclk`` to ``clk``, and it has a lockup latch there (``sg13g2_dllrq_1`` on
``pclk``, open while ``pclk`` is low). ``scan_en`` drives the scan enable of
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

The scan shift simulation passed through all eight chains on run a3's final
netlist (*Closure of A0 (runs a3 to a6)*), and on run a5's and B0's.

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
same in all three views, and only the capacitance is scaled. In run a3 the
flow's worst slack on these views at the slow and fast corners equals
sign-off's. Sign-off's worst slack in the release run r1 for A0 (with 40 ps
of hold uncertainty) and B0 (with 60 ps), in ns:

========= ============ =========== ============ =========== =========== ===========
corner    A0 func      A0 func     A0 shift     A0 shift    B0 func     B0 func
          setup        hold        setup        hold        setup       hold
========= ============ =========== ============ =========== =========== ===========
slow      +0.168       +0.066      +18.595      +0.066      +0.152      +0.184
typical   +2.929       +0.038      +19.043      +0.038      +2.928      +0.103
fast      +3.505       +0.020      +19.292      +0.020      +3.504      +0.029
========= ============ =========== ============ =========== =========== ===========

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

In run b9, and byte for byte in the release run r1, the ECO on A0's final
database added 248 cells (149 buffers, 90 delay cells and 9 antenna
diodes), resized 37 buffers and moved 17, which is 0.31% of A0's 86,029
instances. Every delay cell is at an SRAM input or a sample register, none
on the eight-cycle loop, and setup at the slow corner moved from +0.168 to
+0.152 ns in the flow's timing. The clock tree keeps its cells, connections
and leaf wires, and the ECO routes its 2,260 double-width nets afresh. At
the slow corner the latest clk pin is at 2.339 ns and the skew is 0.237 ns
(2.340 and 0.249 ns in A0), and hold buffers take 0.94% of the cell area
(0.85% in A0). The B0 integrator sees the same pins, the same abstract
outline and obstructions, and timing models that differ from A0's by these
edits.

Open items
----------

Release 1.0 is the clean run r1, in which sign-off passed both A0 and
B0. The design is not signed off while the first item below is open. The
status at the head of the README is kept current, and this list follows it.

- In B0 the earliest clk pin at the slow corner is 12 ps later than in
  A0, because the ECO routes the double-width clock nets afresh, so the
  clock tree's timing is not A0's to within the 10 ps that the project's
  comparison allows. The latest pin and the other corners are within 4 ps.
- A table read that ends normally less than three ``pclk`` cycles after
  ``rst_n`` falls can return 0 in ``TBL_DATA`` (*RFI excision stage
  interface*, section Table access). Software that finds
  ``IRQ_STATUS.CORE_RESET`` set after a read reads the word again.

Sign-off did not run the density rules of the DRC deck on runs a3, a5, a6 and r1, so
density is not checked at the block level.
