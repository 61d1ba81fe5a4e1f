#!/usr/bin/env python3
# Scan shift simulation of a gate-level netlist through all eight chains
import argparse
import pathlib
import random
import sys
import time

# No bytecode cache in the source tree
sys.dont_write_bytecode = True
import netlist_sim

CHAINS = 8
MARGIN = 64


def measured_length(stimulus, observed):
    """Smallest delay at which the chain output repeats its input exactly.

    The delay must leave at least MARGIN random bits in the comparison, so a
    match cannot come from the periodic flush alone.
    """
    cycles = len(observed)
    for delay in range(1, cycles - MARGIN + 1):
        if observed[delay:] == stimulus[:cycles - delay]:
            return delay
    return None


def describe(observed):
    unknown = [cycle for cycle, bit in enumerate(observed) if bit not in "01"]
    if len(unknown) == len(observed):
        return "unknown in every cycle"
    parts = []
    if unknown:
        parts.append(f"{len(unknown)} unknown cycles, the last at cycle {unknown[-1]}")
    settled = observed[unknown[-1] + 1:] if unknown else observed
    if not settled:
        parts.append("unknown at the end")
    elif settled.count(settled[0]) == len(settled):
        parts.append(f"stuck at {settled[0]}" + (" after it" if unknown else ""))
    else:
        parts.append(f"{settled.count('1')} ones in the last {len(settled)} cycles")
    return ", ".join(parts)


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain")
    parser.add_argument("netlist", type=pathlib.Path, help="gate-level netlist of rfi_top with stitched chains")
    parser.add_argument("build", type=pathlib.Path, help="folder for models, logs and traces")
    parser.add_argument("--testbench", type=pathlib.Path,
                        default=pathlib.Path(__file__).resolve().parent.parent / "tb" / "scan_shift_tb.sv")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each tool call")
    arguments = parser.parse_args()
    start = time.monotonic()
    failures = []

    try:
        kit_path = netlist_sim.kit()
        if not arguments.testbench.is_file():
            raise netlist_sim.Failure(f"missing testbench {arguments.testbench}")
        census = netlist_sim.cell_census(netlist_sim.read_netlist(arguments.netlist))

        # Expected lengths from the netlist's own scan flops
        scan_flops = sum(count for cell, count in census.items() if cell.startswith("sg13g2_sdf"))
        plain_flops = sum(count for cell, count in census.items() if cell.startswith("sg13g2_df"))
        latches = sum(count for cell, count in census.items() if cell.startswith(("sg13g2_dlh", "sg13g2_dll")))
        gates = sum(count for cell, count in census.items() if "gcp" in cell)
        shortest = scan_flops // CHAINS
        longest = -(-scan_flops // CHAINS)
        print(f"netlist: {arguments.netlist}, {sum(census.values())} instances")
        print(f"netlist: {scan_flops} scan flops, {plain_flops} flops without scan, "
              f"{latches} latches, {gates} clock gates")
        print(f"netlist: each chain must hold {shortest} to {longest} flops, {scan_flops} in all")
        if scan_flops == 0:
            raise netlist_sim.Failure("the netlist has no scan flops")
        if plain_flops:
            failures.append(f"{plain_flops} flops have no scan input, so they are in no chain")

        # Random bits through the whole chain, then the 0011 flush
        generator = random.Random(arguments.seed)
        random_cycles = longest + MARGIN
        flush_cycles = longest + MARGIN
        pattern = [generator.randrange(256) for _ in range(random_cycles)]
        pattern += [0xFF if cycle % 4 >= 2 else 0x00 for cycle in range(flush_cycles)]
        cycles = len(pattern)
        arguments.build.mkdir(parents=True, exist_ok=True)
        pattern_path = arguments.build / "scan_pattern.hex"
        trace_path = arguments.build / "scan_trace.txt"
        pattern_path.write_text("".join(f"{byte:02x}\n" for byte in pattern))
        if trace_path.exists():
            trace_path.unlink()
        print(f"pattern: seed {arguments.seed}, {random_cycles} random cycles, "
              f"then {flush_cycles} cycles of 0011, {pattern_path}")

        # Simulation
        models = netlist_sim.write_cell_models(kit_path, arguments.build)
        models += netlist_sim.sram_models(kit_path, census)
        log = netlist_sim.compile_and_run(arguments.testbench, "scan_shift_tb", arguments.netlist, models,
                                          arguments.build,
                                          [f"+pattern={pattern_path}", f"+trace={trace_path}", f"+cycles={cycles}"],
                                          arguments.timeout)
        if f"scan_shift_tb: DONE {cycles} cycles" not in log:
            raise netlist_sim.Failure("the testbench did not finish, see run.log")
        lines = trace_path.read_text().split()
        if len(lines) != cycles or any(len(line) != CHAINS for line in lines):
            raise netlist_sim.Failure(f"the trace {trace_path} has {len(lines)} lines, not {cycles}")

        # One verdict a chain
        lengths = []
        for chain in range(CHAINS):
            stimulus = "".join(str(byte >> chain & 1) for byte in pattern)
            observed = "".join(line[CHAINS - 1 - chain] for line in lines)
            length = measured_length(stimulus, observed)
            if length is None:
                failures.append(f"chain {chain} never repeats scan_in[{chain}]")
                print(f"chain {chain}: FAIL, scan_out[{chain}] never repeats scan_in[{chain}] "
                      f"at any delay ({describe(observed)})")
                continue
            lengths.append(length)
            compared_random = min(random_cycles, cycles - length)
            compared_flush = cycles - length - compared_random
            verdict = "PASS" if shortest <= length <= longest else "FAIL"
            if verdict == "FAIL":
                failures.append(f"chain {chain} holds {length} flops, not {shortest} to {longest}")
            print(f"chain {chain}: {verdict}, length {length}, output equals input delayed by {length} "
                  f"cycles with no X for {cycles - length} cycles ({compared_random} random, {compared_flush} of 0011)")
        if len(lengths) == CHAINS and sum(lengths) != scan_flops:
            failures.append(f"the chains hold {sum(lengths)} flops, the netlist has {scan_flops} scan flops")
    except netlist_sim.Failure as failure:
        failures.append(str(failure))

    print(f"scan_shift: {time.monotonic() - start:.0f} s in all")
    netlist_sim.finish("scan_shift", failures)


if __name__ == "__main__":
    sys.exit(main())
