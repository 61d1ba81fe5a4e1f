# RFI excision stage

This block removes narrowband radio interference from the receive path of a
VDSL2-class copper modem. It watches the raw 17.664 Msps samples with its
own 1,024-point windowed FFT, finds AM and amateur carriers against a local
noise floor, gives each one a tone slot, and subtracts each slot's leakage
from the 64 main-receiver tones nearest to it. A decision-feedback loop
slices the corrected tones against the bit-loading table and tracks each
slot's amplitude within a symbol and its leakage weights across symbols.
Corrected bins leave in tone order with an erasure flag.

The design is one flat level, `rfi` (top `rfi_top`), in IHP SG13G2 at
115 MHz with ten SRAM macros, an APB3 register file on its own 50 MHz clock,
and full scan. Stepping A0 is the first layout and B0 a hold-hardened ECO of
it. C0 is a functional ECO on B0's layout that fixes two errata of the
crossings under a core reset.

![A0 layout after routing, runs a6, r1 and r3](runs/layout.png)

A0's clk tree (`runs/clock_a0.png`) and B0's edit cells (`runs/edits_b0.png`)
are drawn by `make handoff-notes` from release 1.1's layouts, and C0's
(`runs/edits_c0.png`) from run c1's.

**Status: release 1.1 (A0 and B0 of the RTL of commit f068e8c, run r3 at
commit 79a93fb) is the signed-off release, and C0 is signed off in run c1
(commit ccd3db0). All three miss the excision latency limit of 2,600 cycles
when windows stack (errata below). The present RTL meets that limit on the
bench, at 2,595 cycles at worst, and no layout of it is signed off, so the
mend is not delivered.**

| stepping | RTL | status | run | commit |
|---|---|---|---|---|
| A0 | f068e8c | signed off, release 1.1; misses the latency limit with stacked windows | r3 | 79a93fb |
| B0 | f068e8c | signed off, release 1.1; misses the latency limit with stacked windows | r3 | 79a93fb |
| C0 | f068e8c with the C0 patches | SIGNOFF PASS at `rfi_c0`, not in a release; misses the latency limit with stacked windows | c1 | ccd3db0 |
| A0 | 6088cde | last finished layout; SIGNOFF OPEN: every check passed (setup +0.114 ns, hold +0.020 ns, 0 DRC markers, LVS 14 of 14, rtl 7 of 7) but mutants, 25 of 30 against 26 (pending); not signed off | r10 | 64f08c7 |
| B0 | 6088cde | ECO of 326d69b on r11's A0 (run r12): setup +0.082 ns slow, hold +0.023 ns fast at 60 ps, electrical (0.8 ns data transitions) passes, 0.335% of instances added or moved, every clock net keeps A0's wire shapes (a one-off comparison in run r12's record); sign-off's routing, DRC and LVS pass, and its only open check is mutants (`signoff/pending`); its verdict was FAIL only on the two pending rows that nothing failed under, now removed, and on `record`, which compared with release 1.1's figures (the run had no `--record`); not in a release | r12 | 326d69b |
| C0 | 6088cde with the C0 patches | ECO of 326d69b on r12's B0 (run r12): 157 tie-high cells added, 5 reset buffers removed (0.176% of instances), setup +0.082 ns slow, hold +0.023 ns fast, every clock net keeps B0's wire shapes (one-off comparison); sign-off's routing, DRC and LVS pass, and its only open check is mutants (`signoff/pending`); its verdict was FAIL only on the two pending rows that nothing failed under, now removed, and on `record` (release 1.1's figures, no `--record`); not in a release | r12 | 326d69b |

Run r3 rebuilt A0 and B0 from a clean checkout with an empty build folder,
and sign-off ended in SIGNOFF PASS for `rfi` and `rfi_b0` with the locked
limits compared (`runs/release.rst`). Run c1 is `make c0` and
`make c0-signoff` on a copy of r3's B0 (`runs/c0.rst`). The runs of the
present RTL are listed in `runs/runs.rst` and recorded in
`runs/release.rst`, the latest first.

The present excision unit keeps its loop state in one lane per slot, and a
new slot starts on the first lane that comes free, in a free schedule
cycle. It accepts four slots only. The bench's run `test=workload` runs the
workload and six cases of stacked windows and prints the largest latency of
all (*Verification plan*, section Cases), 2,595 cycles (case
`stack_renew`, run s5, `runs/latency.rst`). On the present RTL sign-off's
bench and coverage pass, and its mutant check catches 25 of 30 against 26
(run s7), which stands in `signoff/pending` with its survivors
(`runs/mutants.rst`).

## Errata

| erratum | A0 | B0 | C0 |
|---|---|---|---|
| a table read that ends normally less than three `pclk` cycles after `rst_n` falls can return 0 in `TBL_DATA` | present | present | fixed |
| a status read in the two `pclk` cycles before `IRQ_STATUS.CORE_RESET` is set can return the cleared or a torn snapshot | present | present | fixed |
| four stacked windows in weight-update symbols take up to 3,964 cycles of excision latency against the limit of 2,600 | present | present | present |
| a stack of four windows at the top of the band whose slots all move to the bottom between back-to-back symbols takes 4,247 cycles | present | present | present |

Software on A0 and B0 that finds `CORE_RESET` set after a read reads
again (*RFI excision stage interface*, section Errata of A0 and B0). Both
latency errata are mended in the RTL since commit be4e83b, which has no
signed-off layout yet. Neither has a software workaround.

## Targets and results

The bench figures come from sign-off's bench check. Layout figures are
sign-off's own extraction and timing where marked "sign-off", and the
project's own checks on the same layout where marked "own check". The A0
and B0 columns are from the release run r3 of commit 79a93fb
(`runs/release.rst`), whose layouts are those of runs a6 and b15, and the
C0 column from run c1 of commit ccd3db0 (`runs/c0.rst`). C0 has B0's
limits.

| target (the specification's) | limit | A0, run r3 | B0, run r3 | C0, run c1 | state |
|---|---|---|---|---|---|
| FFT frame time, `fft_frame_cycles` | at most 3,000 cycles | 2,616 | 2,616 (same RTL) | 2,616 (patched RTL) | met (bench workload) |
| excision latency, `excision_latency_cycles` | at most 2,600 cycles | 4,247 over the stack cases (run lat0, release 1.1's RTL with the bench of 54852ef); 1,809 in the workload alone (sign-off, r3) | same RTL as A0 | same excision unit as A0 | missed in the delivered steppings; 2,595 on the RTL of 6088cde (sign-off bench goal, run s7; case `stack_renew`), whose layout is not signed off |
| setup, slow corner, 0.26 ns uncertainty, 5% OCV | slack of 0 or more | +0.168 ns func, +18.595 ns shift (sign-off) | +0.163 ns func, +18.594 ns shift (sign-off) | +0.163 ns func, +18.594 ns shift (sign-off) | met |
| setup, fast corner (B0 and C0) | slack of 0 or more | +3.505 ns (sign-off) | +3.505 ns (sign-off) | +3.505 ns (sign-off) | met |
| hold, 40 ps uncertainty in A0, 60 ps in B0 and C0, every corner | slack of 0 or more | +0.066 ns slow, +0.038 ns typical, +0.020 ns fast (sign-off) | +0.184 ns slow, +0.100 ns typical, +0.029 ns fast (sign-off) | +0.184 ns slow, +0.100 ns typical, +0.029 ns fast (sign-off) | met |
| port budgets: 3.5 ns samples, 3.9 ns bins in, 4.3 ns bins out, 9 ns APB | as written | sdc and constrained checks pass (sign-off) | sdc and constrained checks pass (sign-off) | sdc and constrained checks pass (sign-off) | met |
| max transition, data nets | 1.2 ns in A0, 0.8 ns in B0 and C0 | 0 pins over; SRAM inputs within their own 0.595 ns limit, 0.562 ns worst (sign-off) | 0 pins over; SRAM inputs within their own 0.595 ns limit, 0.557 ns worst (sign-off) | 0 pins over; 0.557 ns worst, the same SRAM input (sign-off) | met |
| max transition, clock nets | 0.5 ns | 0.238 ns slow, 0.181 ns typical, 0.152 ns fast (own check) | 0.238 ns slow, 0.181 ns typical, 0.152 ns fast (own check) | 0.238 ns slow, 0.181 ns typical, 0.152 ns fast (own check) | met |
| clock insertion delay | at most 3.0 ns | 2.340 ns at the latest clk pin, slow (own check) | 2.342 ns at the latest clk pin, slow (own check) | 2.342 ns at the latest clk pin, slow (own check) | met |
| clock skew | at most 0.6 ns | 0.249 ns clk, 0.132 ns pclk, slow (own check) | 0.252 ns clk, 0.132 ns pclk, slow (own check) | 0.252 ns clk, 0.132 ns pclk, slow (own check) | met |
| hold buffers | under 8% of cell area | 0.85% (696 buffers, own check) | 0.94% (785 buffers, own check) | 0.94% (B0's 785 buffers, own check) | met |
| starting utilization, aspect | 54%, 1.3:1 | 54.14%, 1.303 (2,167.2 x 1,663.2 um core, 3.69 mm2 die) | A0's outline (sign-off's frozen check) | B0's outline (sign-off's frozen check); 54.14%, 1.303 (own check) | met, fixed at RTL freeze |
| static IR drop per rail | at most 3% | 0.13% on the worse rail, supplies at the TopMetal1 pins (sign-off) | 0.13% on the worse rail (sign-off) | 0.13% on the worse rail (sign-off) | met |
| signal layers, grid layers | Metal1 to Metal5; Metal5 and TopMetal1 grid, no TopMetal2 | routing on Metal2 to Metal5; no TopMetal2 shape in the GDS (own check) | no TopMetal2 shape in the GDS (own check) | no TopMetal2 shape in the GDS (own check) | met |
| routing, DRC, LVS | no open, no marker, no error | router checker and net trace clean, KLayout DRC deck clean (density not checked), LVS 14 of 14 (sign-off) | routing 6 of 6, KLayout DRC deck clean (density not checked), LVS 14 of 14 (sign-off) | routing 6 of 6, KLayout DRC deck clean (density not checked), LVS 14 of 14 (sign-off) | met |
| netlist against RTL, and against synthesis | proved | rtl and equiv pass (sign-off) | rtl 7 of 7 and equiv 6 of 6 pass, equiv against A0's synthesized netlist (sign-off) | rtl 7 of 7 against the patched RTL and equiv 6 of 6 against its synthesized netlist (sign-off) | met |
| ECO edits, frozen parts | B0: buffers and delay cells only, no flop, at most 3% of instances added or moved, clock tree frozen; C0: the reset change alone, with B0's clock tree, cells and places | - | 247 cells added (149 buffers, 89 delay cells, 9 antenna diodes), 36 resized, 18 moved: 0.31% of 86,029 (own comparison; sign-off's edit goal 0.298%); A0's 8,498 registers; logic, clock tree, pins, pin order and outline kept (sign-off frozen check); all 6,049 clock nets keep A0's wires, and clk's insertion delay and skew are within 3 ps of A0's at every corner (own comparison, 10 ps allowed) | C0's edits against B0: 157 tie-high cells added, 6 reset buffers removed, 0 moved or resized, 0.18% of 86,276 (own comparison; sign-off's edit goal 0.182%); B0's registers; clock tree, placement (the six buffers excepted), pins, pin order and outline kept (sign-off frozen check); all 6,049 clock nets keep B0's wires, and both clocks' insertion delay and skew equal B0's at every corner (own comparison, 10 ps allowed) | met |
| size | about 32,000 cells (estimate) | 65,755 cells synthesized at four slots; 86,019 instances placed (sign-off) | 86,266 instances placed (sign-off) | 86,417 instances placed; 65,823 cells in the patched synthesis (sign-off) | over the estimate (runs/synth_cells.rst) |
| mutants | 85% of 30, 70% of 20 | 26 of 30, 17 of 20 | same RTL and bench | 26 of 30, 17 of 20 on the patched RTL and bench (sign-off) | met for the delivered steppings; 25 of 30 and 15 of 20 on the RTL of 6088cde (run s7), pending (runs/mutants.rst) |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/gen/` generates the constant tables |
| `tb/` | the self-checking testbench |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | directed cases written by the model (generated, committed) |
| `flow/` | ORFS synthesis settings, constraints by mode, and our own floorplan, grid, placement, scan, clock tree, routing, repair, finishing and hand-off stages |
| `scripts/` | the floorplan and scan check, the own sign-off checks (scan shift, four-state, clocks, outline and hold buffers, TopMetal2), the B0 and C0 comparisons, C0's register list, cell count, the layout tables and pictures |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, verification plan, design review, integration notes |
| `eco/` | the B0 ECO stage on A0's final database, with its constraints for each mode, and the C0 ECO on B0's final database with its RTL and bench patches in `eco/c0/` |
| `formal/` | equivalence proofs of surviving mutants |
| `runs/` | run table and run records |

## Tools

The project needs the machine's `signoff` command (the sign-off judge),
OpenROAD-flow-scripts with the IHP SG13G2 platform, OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, GNU patch and Python 3 with
NumPy.
Nothing of the PDK is copied into the repository.

## Commands

| command | does |
|---|---|
| `make ci` | the landing checks: `signoff run signoff/rfi.toml --only lock,design,bench,coverage,mutants`, C0's bench on its patched copies (`make c0-bench`), then the flow through placement, the floorplan and scan check and `signoff run --early` of `rfi`, `rfi_b0` and `rfi_c0` on the placed database |
| `make bench` | the testbench runs alone |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | the flow stages, each from the last one whose inputs changed; `route` includes the repair on the routed wires |
| `make handoff` | for each stepping, GDS, abstract LEF, Liberty at the slow, fast and typical corners, netlist, SPEF of each corner and the SDC of each mode, in `build/rfi/handoff` (A0), `build/rfi_b0/handoff` (B0) and `build/rfi_c0/handoff` (C0) |
| `make b0` | the B0 ECO on A0's final database: repair step (transitions and hold, one routing), touch-up step, the router's check of the touch-up database in a session of its own, read with every clock wire ROUTED and every wire in the form that the router reads correctly (`eco/wire_form.tcl`), finishing (data nets in the check's markers routed again once with every clock wire held, fill, extraction), figures of both modes and GDS, in `build/rfi_b0`; `B0_CLOCK_NETS` chooses which double-width clock nets its routing may route afresh (`none` by default) |
| `make signoff` | A0 to GDS and its views beside the synthesis of C0's patched RTL, then A0's sign-off (`signoff run signoff/rfi.toml --record`) and own checks beside the B0 ECO, B0's sign-off (`signoff/rfi_b0.toml`) beside the C0 ECO, which starts once B0's final database exists, and C0's sign-off (`signoff/rfi_c0.toml`), each with its own checks and views, then `make b0-compare`, `make c0-compare` and `make handoff-notes` |
| `make own-checks`, `make b0-own-checks`, `make c0-own-checks` | the project's own checks on a stepping's final layout: sign-off's `rtl` check run alone (it stands in for the same check of the whole run, which fails there on files that it passes alone; `signoff/pending`), scan shift simulation, four-state simulation, clock-pin slew at every corner and mode with insertion delay and skew, outline and hold-buffer share, no TopMetal2, and for B0 and C0 no marker in the router's check of the final database (`make router-check`) |
| `make router-check CHECK_ODB=...` | the router's check of a routed database (B0's final database by default) in a session of its own: every clock wire ROUTED, every wire in the form that the router reads correctly; fails on any marker, and writes the router's report beside the database |
| `make b0-compare` | B0 against A0: only buffers, delay cells and antenna diodes added or resized, A0's registers, every clock net with A0's pins and wires, and each clock's insertion delay and skew within 10 ps of A0's |
| `make c0-sources` | copies of `rtl/` and `tb/` with the patches of `eco/c0/` applied, in `build/rfi_c0/src` |
| `make c0-bench` | C0's bench on those copies (`signoff run signoff/rfi_c0.toml --only lock,design,bench`) |
| `make c0` | the C0 ECO on B0's final database: synthesis of the patched RTL, the list of registers that lose the core reset, the edit (tie-high cells, removed reset buffers, routing of the changed nets with every clock wire held), finishing, figures of both modes and GDS, in `build/rfi_c0` |
| `make c0-compare` | C0 against B0: one tie-high cell for each listed register and only the reset buffers that the edit names removed, every other pin on its B0 net, B0's registers, every clock net with B0's pins and wires, and each clock's insertion delay and skew within 10 ps of B0's |
| `make handoff-notes` | the layout tables of the integration notes (`doc/layout_a0.rst`, `doc/layout_b0.rst`, `doc/layout_c0.rst`) and the pictures `runs/clock_a0.png`, `runs/edits_b0.png` and `runs/edits_c0.png`, from the steppings' final layouts, own checks and sign-off outputs; `make signoff` ends with it |
| `make model` | the model's self-check and the case files again |
| `make formal` | the SBY proofs that three surviving mutants change no output |
| `make picture` | `runs/place.png` and `runs/layout.png` from the placed and final databases |

The test command is `make ci`, which `.ci/run` calls after installing what it
needs.
