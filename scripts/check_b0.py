#!/usr/bin/env python3
"""B0's final layout against A0's: the cells that the ECO may change, and the clock tree's figures."""

import argparse
import hashlib
import pathlib
import re
import sys

EDITABLE = re.compile(r"^sg13g2_(buf_\d+|dlygate4sd[123]_1)$")
# Antenna diodes carry no logic; the router's antenna repair adds them to rerouted nets, as in A0
DIODE = "sg13g2_antennanp"
FILL = re.compile(r"^sg13g2_fill_\d+$")
CLOCK_FIGURES = re.compile(
    r"^check_clocks: ok\s+(\w+) (\w+) (\w+): (\d+) clock pins, min ([\d.]+) mean ([\d.]+) max ([\d.]+) skew ([\d.]+) ns")

failures = []


def fail(message):
    failures.append(message)
    print(f"check_b0: FAIL {message}")


def registers(liberty):
    """Cells of the Liberty file that hold state (an ff or latch group)."""
    names = set()
    cell = None
    with open(liberty) as file:
        for line in file:
            found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
            elif cell and re.match(r"\s*(ff|latch|ff_bank|latch_bank)\s*\(", line):
                names.add(cell)
    return names


def read_def(path):
    """Components (master and place, fill left out) and nets (pins, clock use, hash of the wiring)."""
    components = {}
    nets = {}
    section = None
    record = []
    with open(path) as file:
        for line in file:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("COMPONENTS "):
                    section = "components"
                elif stripped.startswith("NETS "):
                    section = "nets"
                continue
            if stripped.startswith("END "):
                section = None
                continue
            record.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(record)
            record = []
            if section == "components":
                found = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if found and not FILL.match(found.group(2)):
                    components[found.group(1)] = (found.group(2), found.group(3), found.group(4), found.group(5))
            else:
                name = text.split()[1]
                head, _, wiring = text.partition("+ ROUTED")
                pins = tuple(sorted(re.findall(r"\( (\S+) (\S+) \)", head)))
                segments = sorted(part.strip(" ;") for part in re.split(r"\bNEW\b", wiring))
                digest = hashlib.sha1("\n".join(segments).encode()).hexdigest()
                nets[name] = (pins, "+ USE CLOCK" in head, digest, "+ NONDEFAULTRULE" in head)
    return components, nets


def compare_layouts(a0_def, b0_def, liberty, released):
    stateful = registers(liberty)
    if not stateful:
        fail(f"no register cells in {liberty}")
    a0_cells, a0_nets = read_def(a0_def)
    b0_cells, b0_nets = read_def(b0_def)
    if not a0_cells or not b0_cells:
        fail(f"no components in {a0_def if not a0_cells else b0_def}")
        return

    removed = sorted(set(a0_cells) - set(b0_cells))
    added = sorted(set(b0_cells) - set(a0_cells))
    kept = set(a0_cells) & set(b0_cells)
    resized = sorted(name for name in kept if a0_cells[name][0] != b0_cells[name][0])
    resized_set = set(resized)
    moved = sorted(name for name in kept if a0_cells[name][1:] != b0_cells[name][1:])
    print(f"check_b0: {len(a0_cells)} cells in A0, {len(added)} added, {len(resized)} resized, "
          f"{len(moved)} moved, {len(removed)} removed (fill left out)")

    if removed:
        fail(f"{len(removed)} of A0's cells are gone, first {removed[0]}")
    for name in added:
        if not EDITABLE.match(b0_cells[name][0]) and b0_cells[name][0] != DIODE:
            fail(f"added cell {name} is a {b0_cells[name][0]}, not a buffer or delay cell")
    for name in resized:
        if not (EDITABLE.match(a0_cells[name][0]) and EDITABLE.match(b0_cells[name][0])):
            fail(f"cell {name} was resized from {a0_cells[name][0]} to {b0_cells[name][0]}")

    a0_registers = {name for name, cell in a0_cells.items() if cell[0] in stateful}
    b0_registers = {name for name, cell in b0_cells.items() if cell[0] in stateful}
    if a0_registers != b0_registers:
        fail(f"registers differ: {len(b0_registers - a0_registers)} added, {len(a0_registers - b0_registers)} removed")
    else:
        print(f"check_b0: ok   the same {len(b0_registers)} registers as A0")

    # Every clock net keeps its pins and its wires. The nets that the ECO's log
    # names as released to the router are counted, and they fail like any other.
    clock_nets = [name for name, net in a0_nets.items() if net[1]]
    missing = [name for name in clock_nets if name not in b0_nets]
    new_pins = [name for name in clock_nets if name in b0_nets and b0_nets[name][0] != a0_nets[name][0]]
    rewired = [name for name in clock_nets if name in b0_nets and b0_nets[name][2] != a0_nets[name][2]]
    new_clock = [name for name, net in b0_nets.items() if net[1] and name not in a0_nets]
    for kind, names in (("is missing", missing), ("has other pins than in A0", new_pins),
                        ("has other wires than in A0", rewired), ("is new", new_clock)):
        for name in names[:5]:
            fail(f"clock net {name} {kind}")
        if len(names) > 5:
            fail(f"{len(names) - 5} more clock nets {kind.replace('is', 'are').replace('has', 'have')}")
    double = {name for name in clock_nets if a0_nets[name][3]}
    kept = len(clock_nets) - len(missing) - len(rewired)
    kept_double = len([name for name in double if name in b0_nets and b0_nets[name][2] == a0_nets[name][2]])
    status = "ok  " if kept == len(clock_nets) else "FAIL"
    print(f"check_b0: {status} {kept} of A0's {len(clock_nets)} clock nets keep their wires, "
          f"{kept_double} of the {len(double)} under the double-width rule")
    strangers = sorted(name for name in released if name not in a0_nets or not a0_nets[name][1])
    for name in strangers[:5]:
        fail(f"the ECO's log releases {name}, which is not one of A0's clock nets")
    if not missing and not new_pins and not new_clock:
        print(f"check_b0: ok   {len(clock_nets)} clock nets with A0's pins")
    print(f"check_b0: note the ECO's log releases {len(released & double)} double-width clock nets to the router"
          f" and {len(released - double)} others")

    added_set = set(added)
    edited = {name for name, net in b0_nets.items() if any(pin[0] in added_set or pin[0] in resized_set for pin in net[0])}
    rerouted = [name for name in b0_nets if name in a0_nets and name not in edited and not a0_nets[name][1]
                and b0_nets[name] != a0_nets[name]]
    print(f"check_b0: {len(edited)} nets on edited cells, {len(rerouted)} other data nets with new wires")


def clock_figures(folder, newer_than):
    """Figures of the clock check's func sessions, by corner and clock."""
    figures = {}
    for log in sorted(pathlib.Path(folder).glob("clocks_func_*.log")):
        if log.stat().st_mtime < newer_than.stat().st_mtime:
            fail(f"{log} is older than {newer_than}")
        for line in log.read_text().splitlines():
            found = CLOCK_FIGURES.match(line)
            if found:
                mode, corner, clock = found.group(1, 2, 3)
                figures[(corner, clock)] = [int(found.group(4))] + [float(value) for value in found.group(5, 6, 7, 8)]
    return figures


def compare_clocks(a0_folder, b0_folder, a0_def, b0_def, tolerance):
    a0 = clock_figures(a0_folder, a0_def)
    b0 = clock_figures(b0_folder, b0_def)
    if not a0:
        fail(f"no clock figures in {a0_folder} (A0's own checks)")
    for key in sorted(a0):
        corner, clock = key
        if key not in b0:
            fail(f"{clock} at {corner}: no figures in {b0_folder}")
            continue
        names = ["clock pins", "min", "mean", "max", "skew"]
        text = ", ".join(f"{name} {old} to {new}" for name, old, new in zip(names, a0[key], b0[key]))
        if a0[key][0] != b0[key][0] or any(abs(new - old) > tolerance for old, new in zip(a0[key][1:], b0[key][1:])):
            fail(f"{clock} at {corner} differs from A0 by more than {tolerance} ns: {text}")
        else:
            print(f"check_b0: ok   {clock} at {corner} as in A0 within {tolerance} ns: {text}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--a0-def", type=pathlib.Path, required=True)
    parser.add_argument("--b0-def", type=pathlib.Path, required=True)
    parser.add_argument("--a0-clocks", type=pathlib.Path, required=True, help="A0's clock check logs")
    parser.add_argument("--b0-clocks", type=pathlib.Path, required=True, help="B0's clock check logs")
    parser.add_argument("--liberty", type=pathlib.Path, required=True, help="standard cells, for the register cells")
    parser.add_argument("--b0-log", type=pathlib.Path, required=True, help="key lines of the ECO's steps (final.txt)")
    # New wires beside a clock net add to its capacitance, which moves arrivals by a few picoseconds
    parser.add_argument("--tolerance", type=float, default=0.010, help="ns on insertion delay and skew")
    arguments = parser.parse_args()

    for path in (arguments.a0_def, arguments.b0_def, arguments.liberty, arguments.b0_log):
        if not path.is_file():
            fail(f"no file {path}")
    if failures:
        sys.exit(1)
    released = set(re.findall(r"^b0: clock net (\S+) released to the router", arguments.b0_log.read_text(), re.M))
    compare_layouts(arguments.a0_def, arguments.b0_def, arguments.liberty, released)
    compare_clocks(arguments.a0_clocks, arguments.b0_clocks, arguments.a0_def, arguments.b0_def, arguments.tolerance)

    if failures:
        print(f"check_b0: FAIL, {len(failures)} failures")
        sys.exit(1)
    print("check_b0: PASS")


if __name__ == "__main__":
    main()
