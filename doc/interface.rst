RFI excision stage interface
============================

This document gives what is seen at the ports and registers of ``rfi_top``,
fully enough to verify the block from outside. The function behind it is in
the specification (*RFI excision stage specification*). It describes stepping
C0. A0 and B0 behave in the same way except in two cases under a core reset,
which are their errata (section Errata of A0 and B0).

Ports
-----

Input delays, output delays and loads are the specification's. Minimum delays
are 0. Drivers are ``sg13g2_buf_4`` and loads 10 fF.

===================== ==== ===== ======= ===============================================
port                  dir  width clock   meaning
===================== ==== ===== ======= ===============================================
``clk``               in   1             core clock, 115 MHz
``rst_n``             in   1             core reset, asynchronous, active low
``pclk``              in   1             APB clock, 50 MHz, asynchronous to ``clk``
``presetn``           in   1             APB reset, asynchronous, active low
``smp_valid``         in   1     clk     sample strobe
``smp_data``          in   16    clk     time-domain sample, signed
``bin_in_valid``      in   1     clk     FFT bin offered
``bin_in_index``      in   12    clk     tone index 0..2047
``bin_in_re``         in   16    clk     real part, signed Q1.15
``bin_in_im``         in   16    clk     imaginary part, signed Q1.15
``bin_in_ready``      out  1     clk     bin accepted in a cycle with valid and ready high
``bin_out_valid``     out  1     clk     corrected bin offered
``bin_out_index``     out  12    clk     tone index 0..2047
``bin_out_re``        out  16    clk     real part
``bin_out_im``        out  16    clk     imaginary part
``bin_out_erasure``   out  1     clk     the bin lies in an erased window
``bin_out_ready``     in   1     clk     bin taken in a cycle with valid and ready high
``apb_psel``          in   1     pclk    APB3 select
``apb_penable``       in   1     pclk    APB3 enable
``apb_pwrite``        in   1     pclk    APB3 write
``apb_paddr``         in   12    pclk    byte address; bits 1:0 are ignored
``apb_pwdata``        in   32    pclk    write data
``apb_prdata``        out  32    pclk    read data
``apb_pready``        out  1     pclk    transfer ends
``apb_pslverr``       out  1     pclk    transfer failed
``apb_irq``           out  1     pclk    interrupt, active high, level
``scan_en``           in   1     clk     scan shift enable
``test_mode``         in   1     clk     test mode: reset synchronizers bypassed
``scan_in``           in   8     clk     scan chain inputs
``scan_out``          out  8     clk     scan chain outputs
===================== ==== ===== ======= ===============================================

Samples
~~~~~~~

A sample is taken in every cycle with ``smp_valid`` high, and consecutive
strobes are at least six cycles apart. There is no back-pressure. Samples
are lost while the core is in reset. A strobe sampled on the first or second
``clk`` edge after ``rst_n`` rises is lost as well, and so is one on the third
when ``rst_n`` rises just before an edge. The first strobe after them is
sample 0. While ``DET_EN`` is 0 samples are still stored, but frames are not
analysed.

The FFT engine and the detector together keep up with a frame every 3,129
cycles, which is a mean strobe spacing of 6.11 cycles. At the nominal 6.51
cycles no frame is dropped and the frame time is 2,616 cycles. Closer
strobes, down to the six-cycle minimum, make frames wait for the detector and
then drop some with ``OVERRUN``. ``FFT_MAX_CYCLES`` includes that wait and
can then exceed 3,000.

Bins in
~~~~~~~

A bin is accepted in a cycle with ``bin_in_valid`` and ``bin_in_ready`` both
high. The source holds a bin stable until it is accepted. Bins arrive in
ascending index order, 0 to 2,047, and symbols follow each other with no
required gap. ``bin_in_ready`` is low during core reset and while capture
would overwrite bins of the previous symbol that have not yet left. After a
core reset, bins are accepted and discarded until the first bin with index 0,
and the discarded bins raise no ``SEQ_ERR``. The block counts bins itself:
a bin whose index is not the expected one raises ``SEQ_ERR`` and is stored
as the expected bin.

The bins must be equalized: for b bits of loading, the constellation points
lie on the grid of the specification's slicer, within +-0.5 of full scale on
each axis.

Bins out
~~~~~~~~

A corrected bin is offered with ``bin_out_valid`` and is held until
``bin_out_ready`` takes it. Bins leave in index order with their index.
The last corrected bin of a symbol leaves at most 2,600 cycles after that
symbol's last bin was accepted, as long as ``bin_out_ready`` stays high. The
worst case measured is 2,595 cycles, for a stack of four windows at the top
of the band whose slots all move to the bottom between back-to-back symbols
(*RFI excision stage specification*, section Latency). This holds for the
RTL since commit be4e83b, which has no signed-off layout yet. The RTL of
the delivered layouts (release 1.1, and C0 of the same RTL) took up to 4,247
cycles in the bench's stacked-window cases of run lat0, and the two cases
added since were not run on it.
With ``EXC_EN`` clear in a symbol's snapshot the symbol leaves unchanged,
with ``bin_out_erasure`` low. ``bin_out_valid`` is low during core reset,
and bins in flight at a core reset are dropped. While ``bin_out_valid`` is
low, ``bin_out_index``, ``bin_out_re``, ``bin_out_im`` and
``bin_out_erasure`` hold the values of the last bin taken, and they are 0
after a core reset.

APB
~~~

The port is APB3 with wait states. Every transfer ends with ``apb_pready``
high. Accesses to configuration and status registers end in the access
phase's first cycle. Table accesses wait until the core has done them.
An access to a core resource (``TBL_DATA`` write, ``TBL_CMD`` write) while the
core is in reset ends with ``apb_pslverr`` high and does nothing. An access to
an address without a register reads 0, ignores the write and ends with
``apb_pslverr`` high. ``apb_prdata`` is 0 except in the access phase of a
read, ``apb_pslverr`` is 0 except in the last cycle of a failing transfer,
and ``apb_pready`` is high outside transfers, except during an APB reset
and its two ``pclk`` cycles of synchronization, when it is low.

Registers
---------

Addresses are byte offsets. Fields not listed read 0 and ignore writes.
RW registers reset to the value given with ``presetn``.

=========== =============== ==== =========== =====================================================
offset      name            type reset       fields
=========== =============== ==== =========== =====================================================
0x000       ``CTRL``        RW   0x00000000  [0] ``EXC_EN``, [1] ``DET_EN``
0x004       ``DET_CFG``     RW   0x0443A003  [2:0] ``AVG_SHIFT``, [15:8] ``THRESH``, [19:16] ``PERSIST``, [23:20] ``RELEASE``, [31:24] ``MIN_POWER``
0x008       ``LOOP_CFG``    RW   0x00000800  [3:0] ``MU_A_SHIFT``, [7:4] ``MU_W_SHIFT``, [14:8] ``K``
0x00C       ``ERASE_CFG``   RW   0x00040010  [15:0] ``ERR_THRESH``, [23:16] ``ERASE_AGE``
0x010+4q    ``QUIETq``      RW   0x00000000  q = 0..3: [11:0] ``START``, [27:16] ``END``, [31] ``EN``
0x020       ``STATUS``      RO   0x00000000  [0] ``CORE_READY``, [1] ``CFG_BUSY``, [2] ``TBL_BUSY``, [15:8] ``SLOT_ACTIVE``
0x024       ``IRQ_STATUS``  W1C  0x00000000  [0] ``OVERRUN``, [1] ``SLOTS_CHANGED``, [2] ``CORE_RESET``, [3] ``SEQ_ERR``, [4] ``TBL_DONE``
0x028       ``IRQ_ENABLE``  RW   0x00000000  same bits as ``IRQ_STATUS``
0x02C       ``FFT_STAT``    RO   0x00000000  [15:0] ``FFT_MAX_CYCLES``, [31:16] ``OVERRUNS``
0x040+4s    ``SLOTs``       RO   0x00000000  s = 0..7: [11:0] ``CENTRE``, [12] ``ACTIVE``, [13] ``TRAINED``, [14] ``ERASING``, [23:16] ``AGE``
0x080       ``TBL_ADDR``    RW   0x00000000  [8:0] word address, [13:12] ``TABLE``: 0 bit loading, 1 tone histories
0x084       ``TBL_DATA``    RW   0x00000000  [31:0] data; a write stores bits 15:0 at ``TBL_ADDR``
0x088       ``TBL_CMD``     WO   -           [0] ``READ``: read the word at ``TBL_ADDR`` into ``TBL_DATA``
=========== =============== ==== =========== =====================================================

The reset values give ``AVG_SHIFT`` 3, ``THRESH`` 160 (10 times the local
floor), ``PERSIST`` 3, ``RELEASE`` 4, ``MIN_POWER`` 4, ``MU_A_SHIFT`` 0,
``MU_W_SHIFT`` 0, ``K`` 8, ``ERR_THRESH`` 16 and ``ERASE_AGE`` 4. An
``ERR_THRESH`` of 16 erases a window whose mean error exceeds about a
quarter of the grid spacing at 10 bits.

Configuration
~~~~~~~~~~~~~

``CTRL``, ``DET_CFG``, ``LOOP_CFG``, ``ERASE_CFG`` and ``QUIET0..3`` are the
configuration. A write to any of them sends the whole configuration to the
core. The core applies it at most 40 ``clk`` cycles plus 4 ``pclk`` cycles
after the write ends, all fields in the same cycle. ``STATUS.CFG_BUSY`` is
high from the write until the core has acknowledged the last transfer.
Writes made while a transfer is in flight are sent in one more transfer
after it, so the last value written always reaches the core.

The excision unit uses the loop fields as they were when a symbol's bin 0
was accepted, and the detector uses its fields as they were when a frame's
FFT finished, about 2,600 cycles after the frame completed. A write during a symbol therefore applies from the next symbol.

Resets
~~~~~~

Each reset must be held low for at least 100 ns with both clocks running.

- Core reset alone: the core restarts, bins in flight are dropped,
  ``bin_in_ready`` and ``bin_out_valid`` are low while it lasts, and the slot
  table, histories and amplitudes are cleared. In the APB registers,
  ``CTRL.EXC_EN`` is cleared and ``IRQ_STATUS.CORE_RESET`` is set. ``EXC_EN``
  is held at 0 while the APB side sees the core in reset, so a write of 1 in
  that time is lost, although the write ends normally and its other fields are
  taken. Every other register keeps its value. When the core leaves reset the
  APB side sends the configuration again, so the core runs with the programmed
  detector and loop fields but with excision off. A core reset changes no word
  of the bit-loading table except the word of a write that it cuts (see Table
  access). ``rst_n`` is asynchronous to ``clk``, though, so a table access on
  the ``clk`` edge next to its fall is not safe in silicon, and software
  reloads the table before it sets ``EXC_EN`` again. ``STATUS.CORE_READY`` is
  0 from the ``pclk`` edge that sets ``CORE_RESET`` until that configuration
  is applied (see Status).
- APB reset alone: every register returns to its reset value and pending
  interrupts are cleared. The core keeps running on the configuration it last
  applied. The defaults are not sent to the core until the next write to a
  configuration register. A table access in flight is completed in the core
  or not started, never done in part, and its result is not reported.
- Both together: as a core reset, with the registers at their reset values.
  ``IRQ_STATUS.CORE_RESET`` is then set or clear depending on which reset
  ends first. It is set when the APB side leaves its reset while it still
  sees the core in reset, so software clears it after power-up.

The first APB access after ``presetn`` rises may start on the next ``pclk``
edge. The APB reset synchronizer is still holding its reset then, so that
access is extended by one or two wait states and is then carried out
normally.

The APB side sees a core reset through a synchronizer, up to three ``pclk``
cycles after ``rst_n`` falls, and sees it end two to three ``clk`` cycles
plus up to three ``pclk`` cycles after ``rst_n`` rises. A table access inside
that window is treated as made during the core reset and ends with
``apb_pslverr``. A bin may be offered in the first cycle after ``rst_n`` rises but is not
accepted until ``bin_in_ready`` rises, which takes at least two ``clk``
cycles.

Table access
~~~~~~~~~~~~

Two tables are reached through ``TBL_ADDR``, ``TBL_DATA`` and ``TBL_CMD``,
chosen by ``TBL_ADDR.TABLE``.

The bit-loading table (``TABLE`` = 0) has 512 words of four tones, tone x in
word x >> 2 at bits 4(x mod 4)+3 to 4(x mod 4). A write to ``TBL_DATA``
stores bits 15:0 at ``TBL_ADDR``. A write of 1 to ``TBL_CMD.READ`` reads the
word at ``TBL_ADDR`` into ``TBL_DATA`` bits 15:0, with bits 31:16 zero. The
table macro powers up with random contents and is not cleared by either
reset.

The tone histories (``TABLE`` = 1) are read only. ``TBL_CMD.READ`` reads the
detector's history word for bin ``TBL_ADDR`` into ``TBL_DATA``: the average
power a[k] in bits 23:0 and the persistence count c[k] in bits 31:24. The
detector serves the read between frames, so it can wait up to about 2,100
cycles while passes A and B run, and it returns the word as the last
completed frame left it. A ``TBL_DATA`` write with ``TABLE`` = 1, and any
access with ``TABLE`` = 2 or 3, ends with ``apb_pslverr`` and does nothing.
Software uses the histories to see the interference spectrum that the
detector has averaged, for example to choose ``THRESH`` and ``MIN_POWER``.

Every table access holds ``apb_pready`` low until the core has done it, then
``TBL_ADDR`` increments by one (wrapping at 512 within the same table) and
``IRQ_STATUS.TBL_DONE`` is set. ``STATUS.TBL_BUSY`` is high in the cycles in
which a table access holds ``apb_pready`` low, so a read of ``STATUS`` on the
bus always finds it 0. A write of 0 to ``TBL_CMD`` starts no access and
changes nothing. It ends with ``apb_pslverr`` only where a write of 1 would,
while the core is in reset or with ``TABLE`` = 2 or 3.

The excision loop reads the table during symbols. A table write waits for a
cycle in which the loop does not read the table, at the latest until the
loop next goes idle between symbols. Whether an operation in the same symbol
sees the old or the new value of a changed word is not defined, so software
changes the loading of tones inside active windows only with ``EXC_EN``
clear, or accepts either outcome for that symbol.

A bit-loading write is stored on a ``clk`` edge at least one ``pclk`` cycle
plus four ``clk`` cycles after the setup edge of its transfer (the rising
``pclk`` edge at which ``apb_psel`` is first sampled high). It is later when
the loop reads the table in those cycles, and with the loop idle it is
stored at most one ``pclk`` cycle plus six ``clk`` cycles after the setup
edge. These two limits decide what a core reset leaves when ``rst_n`` falls
during a write:

- If the transfer ends normally, the word has been stored, ``TBL_ADDR`` has
  incremented and ``TBL_DONE`` is set, even though the reset follows.
- Otherwise the transfer ends with ``apb_pslverr``, and ``TBL_ADDR`` and
  ``TBL_DONE`` are left as they were. ``TBL_DATA`` holds the data written
  when ``rst_n`` fell after the setup edge. The word keeps its old value when
  ``rst_n`` fell before the earliest edge, and holds the new value when the
  loop was idle and ``rst_n`` fell after the latest. Between the two it holds
  either value, and which one is not defined.

A read during which ``rst_n`` falls ends in one of two ways. If the core's
acknowledge reaches the APB side before the reset does, the read ends
normally with the word in ``TBL_DATA``, ``TBL_ADDR`` incremented and
``TBL_DONE`` set, however soon after ``rst_n`` fell it ends. Otherwise it
ends with ``apb_pslverr`` when the APB side sees the reset, and leaves
``TBL_DATA``, ``TBL_ADDR`` and ``TBL_DONE`` as they were. The acknowledge
passes one synchronizer stage more than the reset, so an acknowledge sent as
``rst_n`` falls always gives the second outcome. The core holds the word it
read in a register that the core reset does not clear, so a read that ends
normally always returns the word. With both resets together the registers
return to their reset values, no result is reported, and a word being
written follows the rules of a core reset alone.

Interrupts
~~~~~~~~~~

``apb_irq`` is a register. On every ``pclk`` edge it goes high if some bit
is set in both ``IRQ_STATUS`` and ``IRQ_ENABLE``, and low otherwise, so it
shows them as they stood one ``pclk`` cycle earlier. Like every register
write, a write to either register takes effect on the setup edge of its
transfer (section Table access), so a write that clears the last enabled bit
takes ``apb_irq`` low on the edge that ends the transfer. A bit of
``IRQ_STATUS`` is set by its event and cleared by writing 1 to it. An event
that arrives in the cycle of the clearing write sets the bit again.

================= =========================================================
bit               event
================= =========================================================
``OVERRUN``       a frame was dropped because the FFT engine was busy
``SLOTS_CHANGED`` the slot table changed after a frame
``CORE_RESET``    the core was reset
``SEQ_ERR``       a bin arrived with an unexpected index
``TBL_DONE``      a table access finished
================= =========================================================

Status
~~~~~~

``STATUS.CORE_READY``, ``STATUS.SLOT_ACTIVE``, ``FFT_STAT`` and ``SLOTs``
are a snapshot that the core refreshes at least every 64 ``clk`` cycles plus
8 ``pclk`` cycles. Each read gives the fields of one whole snapshot, and two
reads in a row can come from successive snapshots. ``FFT_MAX_CYCLES`` is the
largest frame time since the core reset, from a frame's completion to its
last butterfly write. ``SLOTs.CENTRE`` is the tone after the excision unit's
centre move, or 4kb before it. ``TRAINED`` and ``AGE`` are the slot's state
after the last symbol that it processed with ``EXC_EN`` set, and ``ERASING``
tells whether the last of its symbols to end erased its window. A slot
assigned since then shows these values until its first processed symbol
starts, which clears ``AGE`` and ``TRAINED``. A symbol of the slot's earlier
assignment that ends after that start changes only ``ERASING``, and only
while the new symbol runs. The
fields other than ``ACTIVE`` of an inactive slot are undefined. The block is
built with four slots, so
``SLOT4`` to ``SLOT7`` read 0.

A core reset reaches the status registers on the ``pclk`` edge at which the
APB side sets ``IRQ_STATUS.CORE_RESET``, up to three ``pclk`` cycles after
``rst_n`` falls. A read set up on that edge still gets a snapshot, and a read
of ``IRQ_STATUS`` set up on the same edge still shows ``CORE_RESET`` as it
was before. The core holds its snapshot in a register that the core reset
does not clear, so a transfer in flight when ``rst_n`` falls brings a whole
snapshot taken before the reset.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - phase
     - ``CORE_READY``, ``SLOT_ACTIVE``, ``FFT_STAT`` and ``SLOTs`` read
   * - from the fall of ``rst_n`` to the edge that sets ``CORE_RESET``
     - a whole snapshot taken before ``rst_n`` fell, either the one the APB
       side already held or the one in flight
   * - from that edge to the first snapshot after the core leaves reset
     - 0, their reset values
   * - after the core leaves reset
     - the restarted core's snapshots, the first within 64 ``clk`` cycles
       plus 8 ``pclk`` cycles after ``rst_n`` rises, with no slot active,
       ``FFT_STAT`` at 0 and ``CORE_READY`` at 0 until the configuration
       sent again has been applied

After an APB reset alone they read 0 until the first snapshot arrives within
the same bound after ``presetn`` rises. They then read what the running core
holds, and no configuration is sent.

Scan
~~~~

In ``shift`` mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at
25 MHz in phase. Data shifts from ``scan_in[i]`` to ``scan_out[i]`` through
chain i. ``test_mode`` bypasses both reset synchronizers, so the reset ports
drive the flops' resets directly.

Errata of A0 and B0
-------------------

In A0 and B0 the core reset clears the core's copy of a table read's word
(``table_read_core``) and its status snapshot (``status_core``). The toggle
that tells the APB side to take either one can already be on its way when
the reset lands, so that side can take the cleared register in the cycles
before it sees the reset. Neither erratum affects the bins or the core's
function. C0 keeps both registers through a core reset and fixes both
errata, with no other change in behaviour.

.. list-table::
   :header-rows: 1
   :widths: 14 26 32 28

   * - erratum
     - case
     - what is seen
     - workaround
   * - table read
     - A ``TBL_CMD.READ`` ends normally less than three ``pclk`` cycles
       after ``rst_n`` falls.
     - ``TBL_DATA`` holds 0 in place of the word, while ``TBL_ADDR`` has
       incremented and ``TBL_DONE`` is set.
     - Software that finds ``CORE_RESET`` set after a read reads the word
       again once the core is back. Bit-loading words survive the reset,
       but the histories are cleared, so a history word read again comes
       from the restarted detector.
   * - status snapshot
     - ``rst_n`` falls while a snapshot is on its way to the APB side, less
       than two ``pclk`` cycles before that side copies it.
     - From the copy until ``CORE_RESET`` is set, up to two ``pclk``
       cycles, ``CORE_READY``, ``SLOT_ACTIVE``, ``FFT_STAT`` and ``SLOTs``
       read 0, the cleared snapshot, as if the reset had already been seen.
       When the clear lands in the copy's setup window the snapshot is
       torn, each bit either old or 0, and a slot can be shown active at a
       centre that was never assigned.
     - Software that finds ``CORE_RESET`` set after reading the status
       registers discards what it read and reads them again.
