Netlist against RTL: register pairing
=====================================

Run a2's whole sign-off failed the ``rtl`` check with 739 of 8,442
registers and 185 macro inputs not proved. The check reported 146 RTL
registers and 37 netlist registers without a partner, and most of the
rest "differ" only because their next state reads one of those. A
cycle-by-cycle simulation of ``fft_eng`` against its synthesized module
had found no difference from reset, so we looked for the stage of the
flow that first shows the failure. Each trial below is ``signoff run
--only rtl`` with its own ``--out``, on a trial configuration that differs
from ``signoff/rfi.toml`` only in ``files.odb`` (and ``files.synth``).

========================= ============================== ====== =========== ============
database                  what it holds                  result no partner   differ
                                                                RTL / netl.
========================= ============================== ====== =========== ============
a2 ``4_cts.odb``          after clock-gate merge, clones FAIL   146 / 37    (as a2)
a2 ``1_synth.odb``        the synthesized netlist        FAIL   146 / 27    770 of 8,437
trial ``syn_a``           synthesis with registers kept  PASS   none        none
a3 ``4_cts.odb``          the same after the clock tree  PASS   none        none
========================= ============================== ====== =========== ============

The failure is present in the synthesized netlist itself, so it starts in
synthesis and not in the clock-gate merge or the scan stitching. (A fourth
trial on a2's floorplan database, after scan replacement and before the
chains are stitched, reported 7,346 registers as different. We did not
analyse it further, because that database is not a stage the check is
meant to read.)

The registers without a partner were, almost all, registers that Yosys's
``opt_merge`` had joined with another register that loads the same value.
In ``exc_unit`` the issue stage and the operation outputs are loaded from
the same candidate (``iss_slot`` and ``op_slot`` both take ``cand_slot``,
``iss_tone`` and ``op_tone`` both take ``cand_tone``), and in ``fft_eng``
``span[8]`` and ``low_mask[6]`` both load 1 at the start of a frame and 0
after the first stage. Such a pair is equal only from reset, so a proof
that starts both designs from the same arbitrary state cannot pair the
survivor with both of its RTL registers, and every register whose next
state reads them (``out_rd_seq``, ``queue_count`` and the rest, which have
the same names in both netlists) then fails to match too.

The fix is in ``flow/synth.tcl``. Right after ``proc`` every register and
latch gets the ``keep`` attribute, which ``opt_merge`` respects, so no two
registers are joined. The attribute is removed again after ``dfflibmap``
so that later clean-up can still drop a register that drives nothing. It
costs 67 flops and 0.3% of cell area (trial ``syn_a``: 62,302 cells,
8,497 flops, 916,541 um2, against 62,181 cells, 8,430 flops and 913,770
um2 before). On the trial's synthesized netlist the check passed::

    PASS  rtl          7 of 7 items passed, 244 s
            note: not a full proof: 12 of 27507 compare points rest on 20000 random cycles (u_dfb.set_im_7[14], u_dfb.set_im_7[15], u_dfb.set_re_7[14] and 9 more)

Run a3 rebuilt A0 from this synthesis (commit f7fcb5f). On its database
after the clock tree, with the gates merged and cloned and the chains
stitched, ``--only rtl,equiv`` passed both, with 15 of 27,537 compare
points resting on random cycles. The whole sign-off run of a3 is in
the closure record.

The flop of ``twiddle_index[0]`` still takes the name of its alias
``rom_index[0]`` (the negation in the octant fold keeps bit 0), because
``rename -wire`` names a flop after the wire it drives and that wire is
the one connected to the twiddle table's port. With no merged register
left, the check pairs it by function and proves it. No register needed a
``[[retimed]]`` entry, because synthesis moves none.

Constant registers are still removed. Low product bits that are always 0
(for example in ``u_dfb.wgt_prod_im_11``) are replaced by a constant in
``opt_dff``, which ``keep`` does not stop, and the check accepted that.
