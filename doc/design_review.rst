Design review
=============

The plan was checked against the requirements before any design work. The
check worked concrete cases through the plan (area and pin counts against
the floorplan, timing budgets across corners and boundaries, the clock and
power plans, and the design's own hazards), recomputed its budgets and kept
only faults that could be shown with a failing case. Each finding below
gives the failing case, its severity, the fix taken into the specification,
and the test or run that covers it. Findings R1 to R12 come from that first
check. S1 to S6 come from a second pass over the specification's special
cases (acquisition, input scaling, core reset, slot order and the two
resets). C1 to C4 come from the same kind of check, made later on the C0
change against the design as built, which found no fault in the table read
fix itself. T1 to T4 come from a check of the turn schedule of the
excision unit (*RFI excision stage specification*, section Loop timing), in which a
weight-update frame passes a slot's idle turn to its partner slot, against
requirement 3's latency limit. That check ran a randomized harness of the
excision and decision-feedback units outside the repository (320 runs at 4 to
8 slots with random pacing, frame kind changes and clock gate stops) and
found no slot issuing twice within eight cycles, no port collision and no
output that differs from the model. L1 to L5 come from a check of the
lanes that replaced the per-slot loop state (section Loop timing), made on
the plan with a schedule model and on the RTL with the project's bench. F1
onward come from a check of the starts in free cycles on the RTL. Cases
named in the last column are the verification plan's (*Verification plan*,
section Cases).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A carrier at 999 kHz (tone 231.65) turns 270 degrees between symbols.
       Sweeping upward with the previous symbol's amplitude leaves tones 200
       to 231 23 dB above the signal.
     - high
     - Up to eight acquisition operations on the tones nearest the centre
       update A before the sweep and write nothing back.
     - case ``phase_step``; the model's residual check on both halves
   * - R2
     - A spectrum flat to detector bin 127 and 40 dB down at bin 511 puts the
       global mean at -4.8 dB, so a 7.1 MHz carrier must stand 25 to 31 dB
       above its local signal.
     - high
     - Candidates are judged against the local floor of bins k-12 to k-4 and
       k+4 to k+12.
     - case ``sloped``
   * - R3
     - A 40 m carrier at tone 1,646.4 sits in a notch with b = 0 on tones
       1,624 to 1,669. The loaded tones left are 36 to 39 dB below its peak,
       so A never converges.
     - high
     - Up to four quiet bands, inside which b = 0 tones slice to D = 0 and
       update A.
     - case ``quiet_band``
   * - R4
     - Stations 20.9 tones apart got one slot between them. Centres 64 apart
       at the band edges still share 22 to 30 clamped bins.
     - high
     - Centres at least 8 tones apart, overlapping windows corrected in
       descending order of centre, a held word not read by another slot.
     - cases ``cluster`` and ``band_edges``
   * - R5
     - Detector bin k was mapped to tones 4k to 4k+3 instead of 4k-2 to
       4k+1, so a kernel centred two tones off removed almost nothing.
     - medium
     - Mapping corrected, and a new slot's centre moves in its first symbol
       to the strongest tone of the span.
     - case ``bin_edge``
   * - R6
     - The plan's 26 real multipliers came to about 22,000 cells alone,
       for 38,000 to 42,000 in all.
     - high
     - Fifteen multipliers, three-multiply complex products, shared detector
       multipliers, weight update at half rate.
     - cell count by unit at the first synthesis, in the run records
   * - R7
     - Slot 7 ends a weight-update symbol at tone 2,046 and moves to tone 32
       for the next, back-to-back symbol. Latency reached about 2,000 cycles
       and back-pressure let capture overwrite unsent bins.
     - medium
     - A slot snapshot per symbol, K of at least 2, ``bin_in_ready`` low
       while capture would reach unsent bins, a budget of 1,800 cycles.
     - case ``workload``; back-pressure run
   * - R8
     - Yosys's ``clockgate`` ties the gate's scan enable low, so gated
       registers lose their data in shift.
     - medium
     - Fine gates get ``SCE`` tied to ``scan_en`` by a script right after
       synthesis.
     - scan shift simulation through every chain
   * - R9
     - A core reset alone left the core on defaults. An APB reset inside the
       core's load window gave a mix of old and default bits.
     - medium
     - A holding register that ``presetn`` does not clear, and the whole
       configuration sent again when the core leaves reset.
     - reset runs: APB reset in each cycle of a transfer, core reset alone
   * - R10
     - The history macro powers up random, so slots go to noise for about
       70 frames and X reaches ``bin_out_erasure``.
     - medium
     - The detector clears all 512 history words after every core reset.
     - case ``no_carrier``; gate-level runs from random starts; four-state
       simulation
   * - R11
     - A net repaired to 1.0 ns passes A0 and fails B0's 0.8 ns, and about
       560 near-zero hold endpoints could push B0 past 3% of instances.
     - medium
     - A0 repairs to 0.9 ns with 10 ps of hold margin, and B0's edit count is
       estimated from the A0 database at the first full pass.
     - the estimate in the first full pass's run record
   * - R12
     - The two-port macro takes 6.56 to 6.86 ns at the slow corner, not at
       most 6.6 ns.
     - low
     - Figure corrected, and each read-data flop sits on its macro's clock
       leaf.
     - placed timing report of every macro read path
   * - S1
     - The tones nearest an AM carrier at 1,026 kHz have b = 0 outside any
       quiet band. Every acquisition operation skips the update, A keeps the
       last symbol's phase, 180 degrees off, and the correction doubles the
       leakage.
     - high
     - Acquisition slices every b = 0 tone to D = 0 and updates A.
     - case ``unloaded_centre``
   * - S2
     - The slicer has no gain or phase per tone, so raw bins at a 30 dB
       weaker tone give large errors, while equalized bins make a fixed
       kernel wrong for a new slot.
     - medium
     - Bins arrive equalized on the slicer's grid, and a new slot's window
       stays erased until its weights have been trained.
     - every case (equalized stimulus); erasure of untrained slots in
       ``phase_step``
   * - S3
     - A core reset in mid-symbol followed by bin 1,000 of the next symbol
       splices two symbols together, and every later symbol the same way.
     - medium
     - After a core reset, bins are discarded until index 0 arrives.
     - core reset run with a source that carries on through the reset
   * - S4
     - With centres 400 and 408, which slot corrects a shared bin first
       depended on the input's pacing, so outputs differed for the same data.
     - medium
     - Overlapping slots run in descending order of centre, enforced by the
       interlock, independent of pacing.
     - cases ``overlap_gap1`` and ``overlap_gap14`` (three overlapping
       windows), with one expected output that differs from the ascending
       order
   * - S5
     - A core reset during a loop read can disturb the bit-loading table, and
       the resent configuration restarted excision on it.
     - medium
     - A core reset clears ``CTRL.EXC_EN``, so software reloads the table and
       enables excision again.
     - core reset run: ``EXC_EN`` reads 0 and the symbol passes unchanged
   * - S6
     - An APB reset cleared the core-side handshake flops asynchronously,
       so a load in flight reached only some register groups.
     - medium
     - Each reset is synchronized into the other domain and used there only
       as a synchronous clear of the handshake.
     - APB reset in each cycle of a transfer; crossing check
   * - P1
     - The reference model showed the quarter-tone kernel making carriers
       below the centre tone 1 to 3 dB worse than no excision (the R1 carrier
       at 999 kHz among them).
     - high
     - Half-tone kernel, and a centre move that puts the carrier between c
       and c+1.
     - model self-check sweep of carrier position; cases ``sloped`` and
       ``band_edges``
   * - P2
     - The centre move by largest ``|Y|`` picked loaded data tones unless the
       carrier was near full scale.
     - medium
     - The move measures the slicer error and chooses the strongest pair.
     - model self-check of the move on b = 0 and b = 4 tones
   * - P3
     - With a second carrier 4 to 12 bins away the two-sided floor hid the
       weaker one (999 and 1,089 kHz).
     - medium
     - The smaller side of the floor is used.
     - case ``cluster``
   * - P4
     - In quiet stretches the floor rounds to zero, so any isolated average
       of 1 passed, and a 40 dB slope gave four spurious slots.
     - medium
     - ``MIN_POWER`` on the average.
     - case ``no_carrier`` with the reset value
   * - P5
     - Candidates were limited to bins 12 to 499, so the window clamp never
       acted and R4's band-edge case could not occur.
     - low
     - Bins 1 to 510 are judged, with a one-sided floor near the edges.
     - case ``band_edges`` (centres 10, 74, 1,982, 2,041)
   * - P6
     - A commit window of 2,000 cycles plus margins is longer than a symbol,
       so R7's move could not be placed between back-to-back symbols.
     - low
     - The window is 4,500 to 5,100 cycles, from the measured schedule.
     - case ``workload``
   * - P7
     - The first synthesis came to 75,006 cells at eight slots against the
       plan's 29,400. A 16x16 multiply is about 2,000 cells here, not 900.
     - high
     - ``SLOTS`` set to 4 (62,106 cells). The outline follows the measured
       area at 54%.
     - first synthesis, in the run records
   * - P8
     - The two-port macro needs 0.92 ns of hold on its inputs at the slow
       corner too, so hold repair at the fast corner alone leaves misses.
     - medium
     - Hold is repaired at both corners after the clock tree.
     - placed timing report; clock tree stage
   * - P9
     - With a tree built below every clock gate, a register behind a coarse
       and a fine gate passed three trees and two gate stages, and insertion
       delay reached 4.01 ns against 3.0 ns.
     - high
     - A trunk to the centre of the die, fine gates merged into their
       coarse gate, and every gate cloned into leaves of at most six loads
       below one tree.
     - clock tree stage (2.92 ns after padding, placement parasitics); the
       scan shift simulation and equivalence on the final netlist
   * - P10
     - In shift mode ``clk`` reaches its registers about 1.4 ns after
       ``pclk``, and IHP's Liberty gives the D pin's hold check no SCE
       condition, so 199 paths from ``pclk`` into ``clk`` D pins read as
       hold misses of up to 1.21 ns.
     - high
     - The shift SDC drops hold on those paths, through D pins only, with
       its reason. The lockup latch and every SCD pin keep their checks.
     - sign-off timing in shift mode
   * - P11
     - Copies of six loads spread over 40 um gave 29 register and macro
       clock pins over sign-off's 150 ps at the typical corner (0.185 ns at
       ``u_wgt_mem``).
     - medium
     - A copy also holds at most 24 fF of pins and estimated wire.
     - sign-off clock check at the typical corner
   * - P12
     - A leaf cannot hold 32 to 128 read flops, so the plan's "read flops on
       the macro's leaf" does not hold.
     - low
     - The read flops share the macro's gate and stay within 0.15 ns of its
       clock pin.
     - the clock stage's macro leaf report
   * - C1
     - C0 can only start from B0's final database (B0's ECO took 83
       minutes in run b9), and then needs its own routed edit, extraction,
       fill, GDS and a full sign-off, whose DRC took 4,018 s for B0. Added
       to run r3's 326 minutes with two sign-off slots, a clean
       ``make signoff`` ends near 375 minutes, and past 400 at run r1's
       pace.
     - medium
     - ``make signoff`` runs the synthesis of the patched RTL beside A0's
       flow and starts C0's ECO as soon as B0's final database exists, and
       one clean run is timed.
     - the time of the release run of 1.2, to be recorded in *Releases*.
       Run r4 of ``make signoff`` took 311 minutes, against the 326 of run r3 for A0 and B0 alone, but ``rfi_b0`` failed its
       ``rtl`` check under the run's load, so it is not a release (*Releases*,
       section Run r4), and this finding is still open
   * - C2
     - A0 and B0 are the delivered steppings, but the design counts as
       signed off only when one run passes every level. One routing marker
       left by C0's edit, like the one run b12 left at
       ``clknet_4_6__leaf_pclk`` in the corner where these registers stand,
       would fail ``make signoff`` with A0 and B0 unchanged.
     - medium
     - Each level keeps its own verdict and its own status in the README.
       A C0 miss is a pending row of ``rfi_c0`` alone, and release 1.1
       stays the signed-off release until a clean run passes all three.
     - the status of each stepping at the head of the README; the pending
       list, whose C0 rows are keyed ``rfi_c0`` only
   * - C3
     - The specification's C0 section had the copy loaded on reads only,
       while the RTL loads ``table_read_core`` on every table acknowledge
       (``table_wait & tbl_ack``). A patch that added ``~tbl_we`` to that
       enable would make the reference netlist hold the register on a write
       acknowledge, while the edit, which moves only ``RESET_B``, keeps B0's
       load, and equivalence fails on all 32 bits.
     - low
     - The patch changes only the reset, and the specification says that
       both load enables stay as they are.
     - sign-off's ``equiv`` and ``rtl`` checks at level ``rfi_c0``
   * - C4
     - ``status_core`` is cleared by the core reset as ``table_read_core``
       was. A reset that falls less than two ``pclk`` cycles before the
       copy of a snapshot in flight lets ``status_reg`` take the cleared
       word up to two ``pclk`` cycles before ``CORE_RESET`` is set, and a
       clear inside the copy's setup window tears the snapshot, which can
       show a slot active at a centre that never existed.
     - low
     - The same patch takes the core reset off ``status_core``.
     - the C0 testbench's core reset sweep over status transfers in
       ``test=crossing``, and its table read sweep, which requires the word
       at every point; both fail on B0's RTL (*Stepping C0*, the run record)
   * - T1
     - Four stacked windows at the top of the band in a weight-update symbol
       N, whose four slots all move to a stack at the bottom for the
       back-to-back N+1. A slot starts N+1 only after its END of N, and N+1's
       highest slot is the one that finished N last, so N+1's chain starts
       about 1,940 cycles after N's last bin and its output about 3,500.
       The latency of N+1 is 3,074 cycles. Every slot already runs once in
       eight cycles, so no turn schedule mends it.
     - high
     - The loop state moved into lanes, one per slot, and a new slot starts
       on the first lane that comes free (section Loop timing), so N+1's
       stack no longer waits for its own slots' ends of N. Before that, the
       mend planned was a second context for each slot, in
       which a new slot's first symbol runs while the slot's old tone
       finishes the symbol before, with its own amplitude and its own half
       of the weight bank. A check of that plan, by a cycle model of the
       turns and a synthesis of the two units with eight slots in place of
       four, found that it mends this case but adds about 6,200 cells,
       which would move the starting utilization of the fixed outline from
       54.1% to about 56.9%. It also needs a one-entry write buffer at the
       weight bank, because weight writes of one symbol would block the
       other symbol's reads for a whole sweep (2,510 to 2,909 cycles), and
       an idle context must take its turns by the next symbol in which it
       is active. A trial on a scratch copy with these changes (run ctx1 of
       the latency record) passed the bench with 1,688 cycles in this case,
       but its cells raise the starting utilization of the fixed outline
       to 56.96%, so it is not taken into the design.
     - ``stack_move`` in the run ``test=workload``: 3,074 cycles before the
       lanes, 2,276 now
   * - T2
     - With eight slots, eight windows 8 tones apart overlap in a chain.
       Each lower slot waits for about 35 operations of the slot above, so
       even a plain symbol needs about 2,700 cycles of dependent operations,
       and the harness gave 2,640 (middle of the band) to 3,016 cycles (top)
       for one symbol, and more in weight-update symbols.
     - high for a build with more slots; none as built
     - The RTL refuses any ``SLOTS`` other than 4 at elaboration, and the
       specification says why (section Latency).
     - synthesis and the bench build, which stop on another value
   * - T3
     - With five to eight slots, a slot held by the interlock still has
       work, so it keeps the phase that it shares with slot s xor 4 and
       wastes it. Two overlapping windows took 1,464 cycles on slots 0 and 4
       against 834 on slots 0 and 1 in the harness.
     - medium for a build with more slots; none as built
     - None, because such a build is refused (T2).
     - synthesis and the bench build, which stop on another value
   * - T4
     - The equivalence proof of the surviving mutant ``~wqa_word[0]`` stuck
       at 1 failed its induction at depth 14 on the new schedule, and its
       line reference was stale.
     - low
     - The proof runs at depth 20 under the mutant's present line (955).
     - ``formal/run.sh``, which passes
   * - L1
     - A symbol taken with ``EXC_EN`` = 0, then one with it set again. In
       the plan a lane gave up its slot at the start of the disabled
       symbol, so a continuing slot found no lane that held its state and
       was served by none, and the unit stopped.
     - high
     - A symbol taken with the excision off changes no lane's slot, so a
       slot kept across it finds its lane, amplitude and weights.
     - the bench's run ``test=crossing``, which stopped on a literal model
       of the plan and passes on the RTL
   * - L2
     - A top stack two detector bins apart, every window at tones 1,984 to
       2,047, new in a weight-update symbol N and moved to bins 2 to 8 for
       the back-to-back N+1. N+1's lowest window starts only when the lane
       that ends N last comes free, and N+1 took 2,603 cycles on the RTL.
     - high
     - An idle lane takes its start in a cycle that the schedule leaves
       closed, which brings the first operation of its next symbol 8 cycles
       sooner (2,595 cycles), and ``SLOTS`` is fixed at 4. The margin is
       small and the figure is measured, not proven.
     - ``stack_renew`` and ``stack_drop`` in the run ``test=workload``
   * - L3
     - The lanes' registers add about 9,900 um2 of cells, against a fixed
       outline that then starts near the floorplan check's limit of half a
       point above 54%.
     - medium
     - Registers that the lanes made redundant were removed (the capture
       queue's address and the output buffer's word numbers), and the
       output and probe paths were restructured without new registers.
       Run s5 starts at 54.49%.
     - the floorplan check in CI
   * - L4
     - The window start and detector bin of a turn must be looked up through
       the lane's slot, which adds a multiplexer to the turn preparation,
       the unit's tightest path.
     - medium
     - The lookups go through ``lane_slot``. Placement of the RTL with them
       was judged in runs s2 to s5.
     - the bench's cases, and placement timing in the run table
   * - L5
     - A slot moved to another lane before its old symbol ends. The old
       symbol's end did not update the status, so ``ERASING`` did not tell
       the decision of the symbol that ended last.
     - low
     - That end sets ``ERASING`` alone, and only while the newer symbol
       runs (*RFI excision stage interface*, section Status).
     - none: the bench does not read ``ERASING`` in this case
   * - F1
     - A lane's start takes slot s as new in the same cycle in which another
       lane's end of s's earlier symbol reaches the status update. The start
       took precedence and the end's erasure decision was dropped, so
       ``ERASING`` kept an older symbol's decision for about 2,600 cycles.
       A unit bench outside the repository hit it at 3 of 20 such meetings
       before the starts in free cycles, and more often with them.
     - low
     - ``ERASING`` is updated apart from ``AGE`` and ``TRAINED``, so the end
       sets it whatever the start does in that cycle.
     - none in the bench: it reads the status only after each case
   * - F2
     - A start in a free cycle just before the lane's own turn leaves that
       turn unused, so the first operation comes 8 cycles later, as without
       the change (10 of 223 free starts in the workload run).
     - low
     - None. The specification says so (section Loop timing).
     - none
