#!/usr/bin/env python3
"""C0's final layout against B0's: the tie cells, the removed reset buffers and the clock trees' figures."""

import argparse
import pathlib
import re
import sys

# No bytecode cache in the source tree
sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from check_b0 import CLOCK_FIGURES, DIODE, read_def, registers

TIE = "sg13g2_tiehi"
TIE_PIN = "L_HI"
RESET_PIN = "RESET_B"
BUFFER = re.compile(r"^sg13g2_buf_\d+$")
REMOVED_LINE = re.compile(r"^c0: (\d+) reset buffers without a load removed(?:: (.*))?$", re.M)
REMOVED_ENTRY = re.compile(r"^(\S+) \((\S+)\)$")
CORNERS = ["slow", "typical", "fast"]
CLOCKS = ["clk", "pclk"]
SHOWN = 5

failures = []


def fail(message):
    failures.append(message)
    print(f"check_c0: FAIL {message}")


def ok(message):
    print(f"check_c0: ok   {message}")


def verdict(problems, message):
    """One ok line, or a FAIL line for each of the first few problems."""
    for problem in problems[:SHOWN]:
        fail(problem)
    if len(problems) > SHOWN:
        fail(f"{len(problems) - SHOWN} more like the above")
    if not problems:
        ok(message)


def plain(name):
    """A DEF name without its escapes, as the edit's log and the register list write it."""
    return re.sub(r"\\(.)", r"\1", name)


def read_layout(path):
    components, nets = read_def(path)
    for section, found in (("COMPONENTS", components), ("NETS", nets)):
        if not found:
            fail(f"{path} has no {section} section, or it is empty")
    cells = {plain(name): cell for name, cell in components.items()}
    pins = {plain(name): {(plain(instance), pin) for instance, pin in net[0]} for name, net in nets.items()}
    return cells, pins, nets


def pin_nets(net_pins):
    where = {}
    for name, pins in net_pins.items():
        for pin in pins:
            where[pin] = name
    return where


def read_removed(log):
    lines = REMOVED_LINE.findall(log.read_text())
    if len(lines) != 1:
        fail(f"{log} has {len(lines)} lines 'c0: N reset buffers without a load removed', not one")
        return None
    count, listing = lines[0]
    removed = {}
    for entry in listing.split(", ") if listing else []:
        found = REMOVED_ENTRY.match(entry.strip())
        if not found:
            fail(f"{log}: removed buffer '{entry}' is not written as NAME (MASTER)")
            return None
        removed[plain(found.group(1))] = found.group(2)
    if len(removed) != int(count):
        fail(f"{log} counts {count} removed buffers and names {len(removed)}")
        return None
    return removed


def compare_cells(b0_cells, c0_cells, listed, removed_log, stateful):
    added = sorted(set(c0_cells) - set(b0_cells))
    removed = sorted(set(b0_cells) - set(c0_cells))
    kept = set(b0_cells) & set(c0_cells)
    resized = sorted(name for name in kept if b0_cells[name][0] != c0_cells[name][0])
    moved = sorted(name for name in kept if b0_cells[name][1:] != c0_cells[name][1:])
    ties = sorted(name for name in added if c0_cells[name][0] == TIE)
    diodes = sorted(name for name in added if c0_cells[name][0] == DIODE)
    print(f"check_c0: {len(b0_cells)} cells in B0, {len(added)} added ({len(ties)} tie-high cells, "
          f"{len(diodes)} antenna diodes), {len(resized)} resized, {len(moved)} moved, {len(removed)} removed "
          f"(fill left out)")

    problems = [f"added cell {name} is a {c0_cells[name][0]}, not a {TIE} or {DIODE}"
                for name in added if name not in ties and name not in diodes]
    if len(ties) != len(listed):
        problems.append(f"{len(ties)} tie-high cells added for {len(listed)} listed registers")
    verdict(problems, f"cells added: {len(ties)} tie-high cells for {len(listed)} listed registers, "
                      f"and {len(diodes)} antenna diodes")

    problems = []
    if removed_log is None:
        problems.append("the removed buffers are unknown, because the edit's log line is missing")
    else:
        for name in removed:
            if name not in removed_log:
                problems.append(f"B0 cell {name} ({b0_cells[name][0]}) is gone, and the edit's log does not name it")
            elif not BUFFER.match(b0_cells[name][0]):
                problems.append(f"removed cell {name} is a {b0_cells[name][0]}, not a buffer")
            elif removed_log[name] != b0_cells[name][0]:
                problems.append(f"removed cell {name} is a {b0_cells[name][0]} in B0, "
                                f"and the edit's log calls it a {removed_log[name]}")
        for name in sorted(set(removed_log) - set(removed)):
            state = "is still in C0" if name in c0_cells else "is not a B0 cell"
            problems.append(f"the edit's log names {name} as removed, and it {state}")
    verdict(problems, f"cells removed: the {len(removed)} reset buffers that the edit's log names")

    problems = [f"cell {name} was resized from {b0_cells[name][0]} to {c0_cells[name][0]}" for name in resized]
    problems += [f"cell {name} was moved from {' '.join(b0_cells[name][1:])} to {' '.join(c0_cells[name][1:])}"
                 for name in moved]
    verdict(problems, f"{len(kept)} kept B0 cells, none resized or moved")

    b0_registers = {name: cell[0] for name, cell in b0_cells.items() if cell[0] in stateful}
    c0_registers = {name: cell[0] for name, cell in c0_cells.items() if cell[0] in stateful}
    problems = [f"register {name} is not in C0" for name in sorted(set(b0_registers) - set(c0_registers))]
    problems += [f"register {name} is new in C0" for name in sorted(set(c0_registers) - set(b0_registers))]
    problems += [f"register {name} is a {b0_registers[name]} in B0 and a {c0_registers[name]} in C0"
                 for name in sorted(set(b0_registers) & set(c0_registers)) if b0_registers[name] != c0_registers[name]]
    verdict(problems, f"the same {len(b0_registers)} registers as B0, names and masters")
    return set(ties), set(removed)


def compare_pins(b0_cells, c0_cells, b0_pins, c0_pins, listed, ties, removed):
    b0_where = pin_nets(b0_pins)
    c0_where = pin_nets(c0_pins)

    # Listed registers: RESET_B alone with one tie
    problems = []
    tie_nets = {}
    for name in sorted(listed):
        pin = (name, RESET_PIN)
        if name not in b0_cells:
            problems.append(f"listed register {name} is not in B0")
            continue
        if pin not in b0_where:
            problems.append(f"listed register {name} has no net on {RESET_PIN} in B0")
            continue
        net = c0_where.get(pin)
        if net is None:
            problems.append(f"listed register {name} has no net on {RESET_PIN} in C0")
            continue
        others = c0_pins[net] - {pin}
        tie = next(iter(others))[0] if len(others) == 1 else None
        if tie is None or next(iter(others))[1] != TIE_PIN or tie not in ties:
            shown = ", ".join(f"{instance}/{port}" for instance, port in sorted(others)[:3]) or "nothing"
            problems.append(f"{name}/{RESET_PIN} is on {net} with {shown}, not alone with one added tie's {TIE_PIN}")
            continue
        if tie in tie_nets.values():
            problems.append(f"tie {tie} drives more than one listed register")
        tie_nets[net] = tie
    verdict(problems, f"{len(tie_nets)} listed registers have {RESET_PIN} alone on a net with one added tie's {TIE_PIN}")

    # Every other pin of a kept cell, and every port
    problems = []
    for pin, net in sorted(b0_where.items()):
        instance = pin[0]
        if instance in removed or (pin[1] == RESET_PIN and instance in listed):
            continue
        if instance != "PIN" and instance not in c0_cells:
            continue
        if c0_where.get(pin) != net:
            problems.append(f"{instance}/{pin[1]} is on {net} in B0 and on {c0_where.get(pin, 'no net')} in C0")
    for pin, net in sorted(c0_where.items()):
        if pin not in b0_where and (pin[0] == "PIN" or pin[0] in b0_cells):
            problems.append(f"{pin[0]}/{pin[1]} is unconnected in B0 and on {net} in C0")
    verdict(problems, "every other pin of the kept cells and every port is on its B0 net")

    # Reset nets of B0: those that drove a RESET_B pin or a removed buffer
    reset_nets = {name for name, pins in b0_pins.items()
                  if any(port == RESET_PIN or (instance in removed and port == "A") for instance, port in pins)}
    losing = sorted(name for name, pins in b0_pins.items() if pins - c0_pins.get(name, set()))
    problems = [f"net {name} lost {len(b0_pins[name] - c0_pins.get(name, set()))} pins and is not a reset net"
                for name in losing if name not in reset_nets]
    gone = [name for name in losing if name not in c0_pins]
    verdict(problems, f"the {len(losing)} nets that lost a pin are reset nets ({len(gone)} of them removed)")

    unlisted = sorted(pin for pin in b0_where if pin[1] == RESET_PIN and pin[0] not in listed and pin[0] in b0_cells)
    problems = [f"{instance}/{port} moved from {b0_where[(instance, port)]} to {c0_where.get((instance, port), 'no net')}"
                for instance, port in unlisted if c0_where.get((instance, port)) != b0_where[(instance, port)]]
    verdict(problems, f"{len(unlisted)} {RESET_PIN} pins of unlisted cells keep their B0 nets")

    new_nets = sorted(set(c0_pins) - set(b0_pins))
    problems = [f"net {name} is new in C0 and is not a listed register's tie net" for name in new_nets
                if name not in tie_nets]
    verdict(problems, f"the {len(new_nets)} nets new in C0 are tie nets")
    return tie_nets


def def_units(path):
    with open(path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                return int(line.split()[3])
            if line.startswith("COMPONENTS"):
                break
    fail(f"{path} has no UNITS DISTANCE MICRONS line")
    return None


def tie_distances(b0_cells, c0_cells, tie_nets, c0_pins, units):
    """Farthest tie from its register, as a note."""
    farthest = (0, None)
    for net, tie in sorted(tie_nets.items()):
        register = next(instance for instance, port in c0_pins[net] if port == RESET_PIN)
        _, x0, y0, _ = b0_cells[register]
        _, x1, y1, _ = c0_cells[tie]
        distance = max(abs(int(x0) - int(x1)), abs(int(y0) - int(y1)))
        if distance > farthest[0]:
            farthest = (distance, tie)
    if farthest[1] and units:
        print(f"check_c0: note the farthest tie, {farthest[1]}, lies {farthest[0] / units:.2f} um "
              f"in x or y from its register (cell origins)")


def compare_clock_nets(b0_nets, c0_nets):
    clock_nets = [name for name, net in b0_nets.items() if net[1]]
    missing = [name for name in clock_nets if name not in c0_nets]
    new_pins = [name for name in clock_nets if name in c0_nets and c0_nets[name][0] != b0_nets[name][0]]
    rewired = [name for name in clock_nets if name in c0_nets and c0_nets[name][2] != b0_nets[name][2]]
    new_clock = [name for name, net in c0_nets.items() if net[1] and name not in b0_nets]
    problems = [f"clock net {name} is missing" for name in missing]
    problems += [f"clock net {name} has other pins than in B0" for name in new_pins]
    problems += [f"clock net {name} has other wires than in B0" for name in rewired]
    problems += [f"clock net {name} is new" for name in new_clock]
    if not clock_nets:
        problems.append("B0 has no clock net")
    double = len([name for name in clock_nets if b0_nets[name][3]])
    verdict(problems, f"{len(clock_nets)} clock nets with B0's pins and wires ({double} under the double-width rule), "
                      f"none new")


def clock_figures(folder, layout):
    """Figures of the clock check's func sessions, by corner and clock."""
    figures = {}
    for corner in CORNERS:
        log = folder / f"clocks_func_{corner}.log"
        if not log.is_file():
            fail(f"no clock check log {log}")
            continue
        if log.stat().st_mtime < layout.stat().st_mtime:
            fail(f"{log} is older than {layout}")
        for line in log.read_text().splitlines():
            found = CLOCK_FIGURES.match(line)
            if found and found.group(1) == "func" and found.group(2) == corner:
                figures[(corner, found.group(3))] = [int(found.group(4))] + [float(value) for value in found.group(5, 6, 7, 8)]
        for clock in CLOCKS:
            if (corner, clock) not in figures:
                fail(f"{log} has no line 'check_clocks: ok   func {corner} {clock}: N clock pins, min ... skew ... ns'")
    return figures


def compare_clocks(b0_folder, c0_folder, b0_def, c0_def, tolerance):
    b0 = clock_figures(b0_folder, b0_def)
    c0 = clock_figures(c0_folder, c0_def)
    names = ["clock pins", "min", "mean", "max", "skew"]
    for corner in CORNERS:
        for clock in CLOCKS:
            key = (corner, clock)
            if key not in b0 or key not in c0:
                continue
            text = ", ".join(f"{name} {old:.3f} to {new:.3f}" if index else f"{name} {old} to {new}"
                             for index, (name, old, new) in enumerate(zip(names, b0[key], c0[key])))
            if b0[key][0] != c0[key][0] or any(abs(new - old) > tolerance for old, new in zip(b0[key][1:], c0[key][1:])):
                fail(f"{clock} at {corner} differs from B0 in its clock pins or by more than {tolerance} ns: {text}")
            else:
                ok(f"{clock} at {corner} as in B0 within {tolerance} ns: {text}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--b0-def", type=pathlib.Path, required=True)
    parser.add_argument("--c0-def", type=pathlib.Path, required=True)
    parser.add_argument("--b0-clocks", type=pathlib.Path, required=True, help="B0's clock check logs")
    parser.add_argument("--c0-clocks", type=pathlib.Path, required=True, help="C0's clock check logs")
    parser.add_argument("--registers", type=pathlib.Path, required=True, help="registers that lose the core reset")
    parser.add_argument("--c0-log", type=pathlib.Path, required=True, help="key lines of the ECO's steps (final.txt)")
    parser.add_argument("--liberty", type=pathlib.Path, required=True, help="standard cells, for the register cells")
    # New wires beside a clock net add to its capacitance, which moves arrivals by a few picoseconds
    parser.add_argument("--tolerance", type=float, default=0.010, help="ns on insertion delay and skew")
    arguments = parser.parse_args()

    for path in (arguments.b0_def, arguments.c0_def, arguments.registers, arguments.c0_log, arguments.liberty):
        if not path.is_file():
            fail(f"no file {path}")
    if failures:
        print(f"check_c0: FAIL, {len(failures)} failures")
        sys.exit(1)

    listed = arguments.registers.read_text().split()
    if not listed:
        fail(f"{arguments.registers} names no register")
    if len(set(listed)) != len(listed):
        fail(f"{arguments.registers} names {len(listed) - len(set(listed))} registers twice")
    listed = set(listed)
    removed_log = read_removed(arguments.c0_log)
    stateful = registers(arguments.liberty)
    if not stateful:
        fail(f"no register cells in {arguments.liberty}")

    b0_cells, b0_pins, b0_nets = read_layout(arguments.b0_def)
    c0_cells, c0_pins, c0_nets = read_layout(arguments.c0_def)
    if b0_cells and c0_cells and b0_pins and c0_pins:
        ties, removed = compare_cells(b0_cells, c0_cells, listed, removed_log, stateful)
        tie_nets = compare_pins(b0_cells, c0_cells, b0_pins, c0_pins, listed, ties, removed)
        tie_distances(b0_cells, c0_cells, tie_nets, c0_pins, def_units(arguments.c0_def))
        compare_clock_nets(b0_nets, c0_nets)
    compare_clocks(arguments.b0_clocks, arguments.c0_clocks, arguments.b0_def, arguments.c0_def, arguments.tolerance)

    if failures:
        print(f"check_c0: FAIL, {len(failures)} failures")
        sys.exit(1)
    print("check_c0: PASS")


if __name__ == "__main__":
    main()
