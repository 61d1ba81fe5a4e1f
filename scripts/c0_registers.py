#!/usr/bin/env python3
"""Registers whose reset C0 takes away: tied high in the patched synthesis, on a reset net in B0."""
import argparse
import collections
import pathlib
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
OUTPUTS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read(path):
    text = pathlib.Path(path).read_text()
    flops = {}
    drivers = {}
    for cell, name, body in INSTANCE.findall(text):
        pins = {pin: plain(net) for pin, net in PIN.findall(body)}
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = cell
        # Yosys names a register after its RTL signal and appends its cell type
        if "RESET_B" in pins and "Q" in pins:
            flops[plain(name).split("$")[0]] = (plain(name), pins["RESET_B"])
    if not flops:
        raise SystemExit(f"c0: no register with a reset pin in {path}")
    return flops, drivers


def tied(net, drivers):
    return net in ("1'b1", "1'h1") or drivers.get(net, "").startswith("sg13g2_tiehi")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--b0", required=True, help="B0's final netlist")
    parser.add_argument("--expect", type=int, required=True, help="number of registers the change names")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    patched, patched_drivers = read(arguments.synth)
    b0, b0_drivers = read(arguments.b0)
    found = []
    for register, (name, reset) in sorted(patched.items()):
        if not tied(reset, patched_drivers):
            continue
        if register not in b0:
            raise SystemExit(f"c0: the patched synthesis has register {name}, which B0 lacks")
        b0_name, b0_reset = b0[register]
        if not tied(b0_reset, b0_drivers):
            found.append((b0_name, b0_reset))

    # The reverse case would need a new reset connection, which the change does not make
    for register, (name, reset) in sorted(b0.items()):
        if tied(reset, b0_drivers) and register in patched and not tied(patched[register][1], patched_drivers):
            raise SystemExit(f"c0: {name} has its reset tied in B0 but not in the patched synthesis")

    groups = collections.Counter(re.sub(r"\[\d+\].*", "", name) for name, _ in found)
    for group, count in sorted(groups.items()):
        print(f"c0: {count} registers of {group} lose the core reset")
    if len(found) != arguments.expect:
        raise SystemExit(f"c0: {len(found)} registers lose their reset, not {arguments.expect}")
    pathlib.Path(arguments.output).write_text("".join(f"{name}\n" for name, _ in found))
    print(f"c0: {len(found)} registers written to {arguments.output}")


if __name__ == "__main__":
    sys.exit(main())
