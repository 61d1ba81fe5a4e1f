#!/usr/bin/env python3
# Four-state simulation of a gate-level netlist from reset: no output may be unknown
import argparse
import pathlib
import re
import sys
import time

# No bytecode cache in the source tree
sys.dont_write_bytecode = True
import netlist_sim


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of a gate-level netlist")
    parser.add_argument("netlist", type=pathlib.Path, help="gate-level netlist of rfi_top")
    parser.add_argument("build", type=pathlib.Path, help="folder for models and logs")
    parser.add_argument("--testbench", type=pathlib.Path,
                        default=pathlib.Path(__file__).resolve().parent.parent / "tb" / "four_state_tb.sv")
    parser.add_argument("--cycles", type=int, default=2000, help="idle clk cycles after the resets")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool call")
    arguments = parser.parse_args()
    start = time.monotonic()
    failures = []

    try:
        kit_path = netlist_sim.kit()
        if not arguments.testbench.is_file():
            raise netlist_sim.Failure(f"missing testbench {arguments.testbench}")
        census = netlist_sim.cell_census(netlist_sim.read_netlist(arguments.netlist))
        print(f"netlist: {arguments.netlist}, {sum(census.values())} instances, "
              f"{sum(count for cell, count in census.items() if cell.startswith('RM_IHPSG13'))} SRAMs")

        models = netlist_sim.write_cell_models(kit_path, arguments.build)
        models += netlist_sim.sram_models(kit_path, census)
        log = netlist_sim.compile_and_run(arguments.testbench, "four_state_tb", arguments.netlist, models,
                                          arguments.build, [f"+cycles={arguments.cycles}"], arguments.timeout)
        for line in log.splitlines():
            if line.startswith("four_state_tb:"):
                print(line)
        verdicts = re.findall(r"^four_state_tb: (PASS|FAIL)$", log, re.M)
        if verdicts != ["PASS"]:
            failures.append("an output was unknown after reset" if verdicts == ["FAIL"]
                            else "the testbench gave no verdict, see run.log")
    except netlist_sim.Failure as failure:
        failures.append(str(failure))

    print(f"four_state: {time.monotonic() - start:.0f} s in all")
    netlist_sim.finish("four_state", failures)


if __name__ == "__main__":
    sys.exit(main())
