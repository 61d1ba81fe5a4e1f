First synthesis: cell count by unit and the slot count
======================================================

The first synthesis of the whole RTL ran on 24 December 2026 through the
flow's synthesis stage (``make synth``: ORFS Yosys with the ABC area script,
hierarchical, fine clock gates on enables of eight bits or more, IHP slow
corner). The counts below come from ``scripts/cell_count.tcl`` on
``1_synth.odb``. Buffers are counted separately because the floorplan stage
removes ABC's buffers before sizing.

=========== ======== ======== ======== ======== =====================
unit        SLOTS 8  SLOTS 8  SLOTS 4  plan     note
            plain    booth    plain    (cells)
=========== ======== ======== ======== ======== =====================
``u_win``   4,902    4,400    4,504    3,500    two window multiplies
``u_fft``   10,466   9,605    9,918    5,100    butterfly, twiddles
``u_det``   13,346   12,577   10,942   6,800    split, power, floor
``u_exc``   24,061   22,588   17,835   4,700    capture, interlock
``u_dfb``   19,964   19,027   17,200   7,300    slicer, updates
``u_apb``   2,244    2,110    1,692    2,000    crossings
total       75,006   70,322   62,106   29,400
std area    1.094    1.036    0.912    0.63     mm2
=========== ======== ======== ======== ======== =====================

The plan's estimate does not hold. A registered 16x16 signed multiply comes
to about 2,000 cells in this library (the plan assumed 900), because IHP
SG13G2 has no full-adder cell and ABC builds the partial-product tree from
simple gates. Yosys's Booth mapping saved about 6% over the block, little
because the loop's multipliers are written as split partial products. The
rest of the excess is flops that the specification needs: the held word of
every slot, a snapshot per symbol in flight, the capture queues and the
detector's sliding floor, about 9,700 flops against the plan's 4,900.

The specification lets the slot count be set at the first synthesis to come
nearest the 32,000-cell estimate. Four slots give 62,106 cells against
75,006 for eight, so ``SLOTS`` is set to 4. Even so the block is about
twice the estimate, which is recorded as a finding of the design review.
The specification's sign-off size (64,000 cells, with up to 1.5 times that
allowed in the synthesized netlist) still holds.
