Reset tests
===========

The testbench holds every reset low for the specification's minimum of
100 ns, with both clocks running, unless a step needs a longer one (the
long core resets in the register and crossing runs). A run is named by its
plusargs, as in the bench's run list. The table gives what each reset
test covers and where.

============================================= ============================================ ===========================
test                                          how                                          run
============================================= ============================================ ===========================
core reset alone, in mid-traffic              in a symbol, with the configuration kept     ``test=apb``,
                                              and sent again, and replayed in a case       ``test=core_reset``
APB reset alone, in mid-traffic               in a case, in traffic with back-pressure     ``test=cases ... apb_reset``,
                                                                                           ``test=apb``
both resets together                          first reset of every run, once in traffic    every run, ``test=apb``
both resets from a random start               first reset of the run                       ``test=overlap``,
                                                                                           ``test=core_reset``,
                                                                                           ``test=crossing``
core reset alone from a random start          the APB side stays random until its own      ``test=power_up``,
                                              reset follows                                ``core_first``
APB reset alone from a random start           the core stays random until its own reset    ``test=power_up``
                                              follows
each ``clk`` cycle of a configuration         APB reset, core reset, both                  ``test=crossing``
transfer
each ``clk`` cycle of a table write           APB reset, core reset, both, with the word   ``test=crossing``
                                              judged against the interface's limits
table write cut with the loop running         core reset 0.4 ns before the earliest edge   ``test=core_reset``
each ``clk`` cycle of a table read            APB reset, core reset, both                  ``test=crossing``
30 ``clk`` cycles of status transfers         APB reset                                    ``test=crossing``
status under a core reset and both resets     ``CORE_READY`` is 0 right after each point   ``test=crossing``
                                              of the configuration sweeps
first access after an APB reset               a read on the first ``pclk`` edge after      ``test=crossing``,
                                              every APB reset of the sweeps                ``test=power_up``
first access after a core reset               bin 0 in the first cycle, and a table read   ``test=apb``,
                                              set up on the first ``pclk`` edge, which     ``test=power_up``
                                              must end with ``apb_pslverr``
first access after both resets                a write on the first ``pclk`` edge, and      ``test=apb``
                                              bins offered straight through the reset
============================================= ============================================ ===========================

The random starts use Verilator's ``+verilator+rand+reset+2`` with seeds 6
to 10, which fills the flops, the macros and the bench's own variables.
Nothing is judged in a domain before its reset has fallen, so a monitor of
the bin ports or of the APB port starts when that domain's reset falls.

Checks seen to fail
-------------------

Each check added here failed once on a bad input, as below. The bad inputs
were copies of the RTL in the build folder, each switched on by a plusarg,
except the first, which is the sign-off command's own mutant. They are not
kept.

================================= ====================================== ===============================================
check                             bad input                              what it printed
================================= ====================================== ===============================================
word of a cut write, reset before ``dfb_unit.sv:187``, ``tbl_pending``   "word 100 reads d2c1, not its old 2d3e, with
the earliest edge                 without reset                          rst_n falling 54380 ps after the setup edge"
word of a cut write, reset after  two more flops in front of             "word 206 reads 5f14, not the new ffff, with
the latest edge                   ``tbl_pending``                        rst_n falling 77360 ps after the setup edge"
both resets over a table write    the same                               "table write under both resets at 6: word 149
                                                                         reads 750f, not the new 8af0"
APB reset over a table read       ``table_busy`` kept through an APB     "read of 080 (table read under an APB reset at
                                  reset while a read is in flight        -2) returned 00000001, expected 00000000"
core reset over a table read      a failed read still loads              "table read under a core reset at -3 (refused):
                                  ``TBL_DATA``                           TBL_DATA reads 00000000, not the 5a5a it held"
both resets over a table read     ``table_busy`` kept, as above          "read of 024 (table read under both resets at
                                                                         -2) returned 00000010, expected 00000000"
status under an APB reset         ``status_valid`` set by the APB reset  "status after an APB reset at 0: STATUS reads
                                                                         00000002"
status after both resets          ``status_valid`` and the snapshot      "read of 020 (STATUS after both resets)
                                  kept through an APB reset              returned 00000101, expected 00000000"
random start, core first and      ``IRQ_ENABLE`` without reset           "read of 028 (APB reset after a random start)
APB first                                                                returned 00000019, expected 00000000"
random start, core first and      ``cap_pos`` of the excision unit       "first symbol after the core reset: 0 of 2048
APB first                         without reset                          output bins after 10144 cycles"
table read on the first ``pclk``  table accesses not refused while the   "the table read set up for the first pclk edge
edge after a core reset           APB side sees the core in reset        after rst_n rose ended at 484683101 ps, that
                                                                         edge is at 484643101 ps"
================================= ====================================== ===============================================

The status sweep caught its bad input through ``CFG_BUSY``: a snapshot taken
as valid before the core sent one reads as a core without configuration, so
the APB side sent its defaults. Two bad inputs that we tried first are
harmless and passed: the core clearing its snapshot while the APB side is in
reset (the core loads a fresh one before the APB side copies it), and the
core keeping its table acknowledge through a core reset (the handshake
recovers after the reset, and no run saw a difference).

A weakness found
----------------

The core reset sweep over a table read found reads that end normally and
return 0. When ``rst_n`` falls less than three ``pclk`` cycles before the end
of a read, the core's copy of the result (``table_read_core``) is cleared by
the reset after the acknowledge has left, and the APB side takes the cleared
value. In the sweep this happened for ``rst_n`` falling 24 to 58 ns before
the end, five points of the 28. The register file's comment says that the
acknowledge always loses to the abort, which holds for an acknowledge that
toggles as the reset falls but not for one that toggled up to two ``pclk``
cycles before. The RTL is frozen, so the interface document
(*RFI excision stage interface*, section Errata of A0 and B0) states the
behaviour and how software copes with it, and the frozen bench accepts 0
only in that window. The status snapshot (``status_core``) has the same
race. Stepping C0 holds both in registers that the core reset does not
clear, as the configuration's holding register is held, and its bench
requires the word at every point.

C0's bench
----------

C0's patch to the bench (``eco/c0/rfi_tb.patch``) changes the crossing run
in two places:

- The core reset sweep over a table read no longer accepts 0. A read that
  ends normally must return the word at every point.
- A new sweep puts a core reset in each ``clk`` cycle of a status transfer.
  The status handshake restarts when each reset is released, so each
  release is placed a whole number of common periods of the two clocks
  (34.78 us) after the one before, and reset k is k ``clk`` cycles shorter
  than the first, which moves its fall k cycles later in the same
  transfer. Points 0 to 9 cover the nine cycles of a transfer. Before each
  point a slot is active and ``FFT_STAT`` is not 0. ``STATUS``, ``SLOT0``
  and ``FFT_STAT`` are then read back to back from 80 ns before ``rst_n``
  falls until ``apb_irq`` shows ``CORE_RESET``, and each read must give the
  snapshot from before the reset or 0, and 0 only once ``CORE_RESET`` is
  set. ``apb_irq`` is watched because a read of ``IRQ_STATUS`` after a read
  of 0 always finds the bit already set.

On B0's RTL the table read sweep fails at points 9 to 13, the five points
that the frozen bench accepts, and the status sweep at points 0, 1, 5, 7
and 8, where ``STATUS`` or ``FFT_STAT`` reads 0 before ``CORE_RESET`` is
set (*Stepping C0*, the run record). Point 6 also takes the cleared
snapshot, but the APB master's reads, which sample every second ``pclk``
edge, miss the one edge on which it shows. The check has no margin, since
it rests on the read data being sampled at the setup edge and on
``apb_irq`` being registered one cycle after ``IRQ_STATUS``. A snapshot
torn by a clear in the copy's setup window cannot occur in zero-delay
simulation, and ``SLOT1`` to ``SLOT3`` are not read, because with one tone
they read 0 either way. The sweep adds about 1 ms of simulated time, and
the ten bench runs take about 40 s in all.

What the tests leave out
------------------------

- Every sweep places its reset at one point of the ``clk`` cycle, 6.5 ns
  after a rising edge, so that the release falls clear of both clocks'
  edges. Races closer to an edge, and metastability, are not simulated.
- The status sweeps under a core reset or both resets see only
  ``CORE_READY`` set before each point. ``FFT_STAT`` and the slot registers
  hold data only before the long core reset, because a frame takes about
  80 us to come back after each reset.
- The status transfer cannot be seen at the ports, so its sweep covers each
  of its cycles by spreading 30 resets over about three transfers rather than
  by aligning to one.
- A table write is cut with the loop running once a run, in the core reset
  run, because every core reset clears the slot and the detector takes
  several frames to assign it again.
- Between the earliest and the latest edge a cut write's word is accepted as
  either value, and with the loop running the latest edge is not judged.
- Samples strobed in the first cycles after ``rst_n`` rises are not checked.
- The runs are on RTL only here. Gate-level runs of the same bench are the
  sign-off command's gatesim check, which was not run for this record.

Run time
--------

The two random-start runs take 47 us of simulated time each, and the crossing
run grew from 939 us to 1.1 ms. The sign-off command summed 38.1 s over the
ten runs with the machine at a load of about 12.5, where the eight runs
before these changes had taken 27.4 s at a lighter load. Compared run by run
with the unchanged case runs, the new bench takes about 28 s at that lighter
load.
