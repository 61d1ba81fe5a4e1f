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
it.

![A0 layout after routing, run a3](runs/layout.png)

**Status: not signed off.** The RTL is frozen at commit f068e8c and the
outline is fixed by number. Run `a3` rebuilt A0 from synthesis (commit
f7fcb5f), and its whole sign-off run passed 27 checks, among them the
comparison of the final netlist with the RTL, the mutant score, DRC, LVS,
gatesim and every timing corner. It failed on one electrical item, which
stays open in `signoff/pending`: two SRAM data inputs reach 0.631 and
0.613 ns against their 0.595 ns limit at the slow corner. The repair stage
has since been changed to buffer such inputs with a margin. Run `a4`, a3
rebuilt from its routed database with that stage, reads no transition
violation in the flow's own extraction, and its sign-off has not run yet. `runs/closure_a0.rst` has the record, with
the worst paths. Stepping B0's ECO is in `eco/` and its sign-off
configuration in `signoff/rfi_b0.toml`. It is still in development on run
a2's database: B0 has not been made from a3 or a4 and has no sign-off run.

## Targets and results

The bench figures come from sign-off's bench check in run a3's whole run
(commit f7fcb5f and later in CI). The layout figures come from run `a3`
(`runs/runs.rst`): sign-off's own extraction and timing where marked
"sign-off", the project's own checks on the same layout where marked "own
check". B0's limits are listed with A0's; B0 has no measured figures yet.

| target (the specification's) | limit | A0, run a3 | state |
|---|---|---|---|
| FFT frame time, `fft_frame_cycles` | at most 3,000 cycles | 2,616 | met (bench workload) |
| excision latency, `excision_latency_cycles` | at most 2,600 cycles | 1,809 | met (bench workload) |
| setup, slow corner, 0.26 ns uncertainty, 5% OCV | slack of 0 or more | +0.164 ns func, +18.593 ns shift (sign-off) | met |
| hold, 40 ps uncertainty (A0; B0 60 ps), every corner | slack of 0 or more | +0.066 ns slow, +0.038 ns typical, +0.011 ns fast (sign-off) | met |
| port budgets: 3.5 ns samples, 3.9 ns bins in, 4.3 ns bins out, 9 ns APB | as written | sdc and constrained checks pass (sign-off) | met |
| max transition, data nets | 1.2 ns (A0), 0.8 ns (B0) | no data net over 1.2 ns; 2 SRAM inputs over their own 0.595 ns limit, 0.631 ns worst (sign-off) | open (`signoff/pending`) |
| max transition, clock nets | 0.5 ns | 0.238 ns slow, 0.181 ns typical, 0.152 ns fast (own check) | met |
| clock insertion delay | at most 3.0 ns | 2.337 ns at the latest clk pin, slow (own check) | met |
| clock skew | at most 0.6 ns | 0.246 ns clk, 0.132 ns pclk, slow (own check) | met |
| hold buffers | under 8% of cell area | 0.85% (696 buffers, flow's count) | met |
| starting utilization, aspect | 54%, 1.3:1 | 54.14%, 1.303 (2,167.2 x 1,663.2 um core, 3.69 mm2 die) | met, fixed at RTL freeze |
| static IR drop per rail | at most 3% | 0.13% on the worse rail, supplies at the TopMetal1 pins (sign-off) | met |
| signal layers, grid layers | Metal1 to Metal5; Metal5 and TopMetal1 grid, no TopMetal2 | routing on Metal2 to Metal5; no TopMetal2 shape in the GDS (own check) | met |
| routing, DRC, LVS | no open, no marker, no error | router checker and net trace clean, KLayout DRC deck clean (density not checked), LVS 14 of 14 (sign-off) | met |
| netlist against RTL, and against synthesis | proved | rtl and equiv pass, 13 of 27,537 points on random cycles (sign-off) | met |
| size | about 32,000 cells (estimate) | 65,755 cells synthesized at four slots; 86,006 instances placed | over the estimate (runs/synth_cells.rst) |
| mutants | 85% of 30, 70% of 20 | 26 of 30, 17 of 20 | met (runs/mutants.rst) |
| B0 ECO | hold 60 ps, 0.8 ns transition, at most 3% of instances | in development; its development run b0dev on run a2's database, not on A0's final one: the transition step added 91 cells, resized 20 and moved 14, routed to 0 violations; the hold step added 42 cells (40 delay cells) for +0.021 ns of hold at the fast corner with setup still +0.286 ns; 14 pins were still over 0.8 ns; no B0 GDS or sign-off run | open |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/gen/` generates the constant tables |
| `tb/` | the self-checking testbench |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | directed cases written by the model (generated, committed) |
| `flow/` | ORFS synthesis settings, constraints by mode, and our own floorplan, grid, placement, scan, clock tree, routing, repair, finishing and hand-off stages |
| `scripts/` | the floorplan and scan check, the own sign-off checks (scan shift, four-state, clocks, outline and hold buffers, TopMetal2), cell count, layout picture |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `doc/` | specification, interface, verification plan, design review, integration notes |
| `eco/` | the B0 ECO stage on A0's final database, with its constraints |
| `formal/` | equivalence proofs of surviving mutants |
| `runs/` | run table and run records |

## Tools

The project needs the machine's `signoff` command (the sign-off judge),
OpenROAD-flow-scripts with the IHP SG13G2 platform, OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.
Nothing of the PDK is copied into the repository.

## Commands

| command | does |
|---|---|
| `make ci` | the landing checks: `signoff run signoff/rfi.toml --only lock,design,bench,coverage,mutants`, then the flow through placement, the floorplan and scan check and `signoff run --early` on the placed database |
| `make bench` | the testbench runs alone |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | the flow stages, each from the last one whose inputs changed; `route` includes the repair on the routed wires |
| `make handoff` | GDS, abstract LEF, Liberty at the slow, fast and typical corners, netlist, SPEF of each corner and the SDC of each mode in `build/rfi/handoff` |
| `make signoff` | everything to GDS and the hand-off views, `signoff run signoff/rfi.toml --record`, then `make own-checks` |
| `make own-checks` | the project's own checks on the final layout: scan shift simulation, four-state simulation, clock-pin slew at every corner and mode with insertion delay and skew, outline and hold-buffer share, no TopMetal2 |
| `make model` | the model's self-check and the case files again |
| `make formal` | the SBY proofs that three surviving mutants change no output |
| `make picture` | `runs/place.png` and `runs/layout.png` from the placed and final databases |

The test command is `make ci`, which `.ci/run` calls after installing what it
needs.
