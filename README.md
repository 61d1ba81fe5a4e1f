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

![A0 layout after routing, run a2](runs/layout.png)

**Status: not signed off.** The RTL, the reference model, the testbench,
the constraints and the whole flow to GDS are in place. The RTL is frozen
at commit f068e8c and the outline below is fixed. Run `a2`, the second full
pass of A0, meets every layout and timing target in sign-off's own
extraction and timing. Its whole sign-off run (`make signoff`) ended
SIGNOFF OPEN with 27 checks passed, DRC and LVS among them, and every own
check passed. Two items stay open in `signoff/pending`: the
comparison of the final netlist with the RTL, which reports 739 registers
as different or unpaired, among them registers that synthesis merged or
renamed (gatesim, and the comparison of the final netlist with synthesis,
pass), and the mutant score for "all"
(25 of 30 against 26 needed). `runs/second_pass.rst` has the record. The B0
ECO has not started.

## Targets and results

The bench figures come from `signoff run --only bench` at commit f068e8c
and later (CI). The layout figures come from run `a2` (`runs/runs.rst`):
sign-off's own extraction and timing where marked "sign-off", the
project's own checks on the same layout where marked "own check".

| target (the specification's) | limit | measured | state |
|---|---|---|---|
| FFT frame time, `fft_frame_cycles` | at most 3,000 cycles | 2,616 | met (bench workload) |
| excision latency, `excision_latency_cycles` | at most 2,600 cycles | 1,809 | met (bench workload) |
| setup, slow corner, 0.26 ns uncertainty, 5% OCV | slack of 0 or more | +0.300 ns func, +18.755 ns shift (sign-off) | met |
| hold, 40 ps uncertainty (A0), every corner | slack of 0 or more | +0.069 ns slow, +0.042 ns typical, +0.014 ns fast (sign-off) | met |
| port budgets: 3.5 ns samples, 3.9 ns bins in, 4.3 ns bins out, 9 ns APB | as written | sdc and constrained checks pass (sign-off) | met |
| max transition, data nets | 1.2 ns (A0), 0.8 ns (B0) | no pin over its limit, SRAM pins included (sign-off) | met |
| max transition, clock nets | 0.5 ns | 0.230 ns slow, 0.144 ns fast (own check) | met |
| clock insertion delay | at most 3.0 ns | 2.327 ns at the latest clk pin, slow (own check) | met |
| clock skew | at most 0.6 ns | 0.236 ns clk, 0.142 ns pclk, slow (own check) | met |
| hold buffers | under 8% of cell area | 0.79% (651 buffers) | met |
| starting utilization, aspect | 54%, 1.3:1 | 54.02%, 1.303 (2,167.2 x 1,663.2 um core) | met, fixed at RTL freeze |
| static IR drop per rail | at most 3% | 0.08% VDD, 0.12% VSS, supplies at the TopMetal1 pins (sign-off) | met |
| signal layers, grid layers | Metal1 to Metal5; Metal5 and TopMetal1 grid, no TopMetal2 | routing on Metal2 to Metal5; no TopMetal2 shape in the GDS (own check) | met |
| routing, DRC, LVS | no open, no marker, no error | router checker and net trace clean, KLayout DRC deck clean (density not checked), LVS 14 of 14 (sign-off) | met |
| size | about 32,000 cells (estimate) | 62,181 cells synthesized at four slots; 85,705 instances routed | over the estimate (runs/synth_cells.rst) |
| mutants | 85% of 30, 70% of 20 | 25 of 30, 17 of 20 | open for "all" (runs/mutants.rst) |
| B0 ECO | hold 60 ps, 0.8 ns transition, at most 3% of instances | about 127 edits estimated from A0 (0.15%) | not started |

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
| `doc/` | specification, interface, verification plan, design review |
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
| `make handoff` | GDS, abstract LEF, Liberty at the slow, fast and typical corners, netlist, SPEF and SDC in `build/rfi/handoff` |
| `make signoff` | everything to GDS and the hand-off views, `signoff run signoff/rfi.toml --record`, then `make own-checks` |
| `make own-checks` | the project's own checks on the final layout: scan shift simulation, four-state simulation, clock-pin slew at every corner and mode with insertion delay and skew, outline and hold-buffer share, no TopMetal2 |
| `make model` | the model's self-check and the case files again |
| `make picture` | `runs/place.png` and `runs/layout.png` from the placed and final databases |

The test command is `make ci`, which `.ci/run` calls after installing what it
needs.
