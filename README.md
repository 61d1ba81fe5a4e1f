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

![placed A0 trial netlist](runs/place.png)

**Status: not signed off.** The RTL, the reference model, the testbench,
the constraints and the flow through placement are in place. Clock tree,
routing, GDS and the full sign-off run are the next step. Every open item is
listed in `signoff/pending`.

## Targets and results

The figures come from commit f068e8c: the bench through `signoff run
--only bench`, the layout figures from `make ci-flow` (run `place4` in
`runs/runs.rst`). Nothing below the clock tree has been measured yet.

| target (the specification's) | limit | measured | state |
|---|---|---|---|
| FFT frame time, `fft_frame_cycles` | at most 3,000 cycles | 2,616 | met (bench workload) |
| excision latency, `excision_latency_cycles` | at most 2,600 cycles | 1,809 | met (bench workload) |
| setup at the slow corner, 0.26 ns uncertainty, 5% OCV | slack of 0 or more | +0.490 ns after placement, ideal clocks | open until routed |
| hold, 40 ps uncertainty (A0), slow and fast corners | slack of 0 or more | -0.696 ns slow, -0.278 ns fast, all at SRAM inputs before hold repair | open |
| input delay 3.5 ns samples, 3.9 ns bins; output 4.3 ns; APB 9 ns | constrained | in the SDC, early sign-off run passes | open until routed |
| max transition, data nets | 1.2 ns (A0), 0.8 ns (B0) | not measured | open |
| max transition, clock nets | 0.5 ns | no clock tree yet | open |
| clock insertion delay | at most 3.0 ns | no clock tree yet | open |
| clock skew | at most 0.6 ns | no clock tree yet | open |
| hold buffers | under 8% of cell area | not repaired yet | open |
| starting utilization, aspect | 54%, 1.3:1 | 54.02%, 1.303 (2,167.2 x 1,663.2 um core) | met |
| static IR drop per rail | at most 3% | not measured | open |
| signal layers, grid layers | Metal1 to Metal5; Metal5 and TopMetal1 grid, no TopMetal2 | held by the floorplan check on the placed database | met at placement |
| size | about 32,000 cells (estimate) | 62,181 cells with 3,431 buffers, 0.914 mm2, at four slots | over the estimate (runs/synth_cells.rst) |
| mutants | 85% of 30, 70% of 20 | 25 of 30, 17 of 20 | open for "all" (runs/mutants.rst) |
| B0 ECO | hold 60 ps, 0.8 ns transition, at most 3% of instances | not started | open |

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
