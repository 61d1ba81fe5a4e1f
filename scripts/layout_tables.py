#!/usr/bin/env python3
"""Layout tables of the integration notes, written from one stepping's delivered files."""

import argparse
import hashlib
import json
import os
import pathlib
import re
import sys
import textwrap

# No bytecode cache in the source tree
sys.dont_write_bytecode = True
import def_read

# Port groups of the integration notes' pin table, as exact names or prefixes ending in _
PORT_GROUPS = [
    ["clk"],
    ["scan_", "test_mode", "rst_n", "presetn", "pclk", "apb_"],
    ["smp_"],
    ["bin_in_"],
    ["bin_out_"],
]
CORNERS = [("slow", "slow_1p08V_125C"), ("typical", "typ_1p20V_25C"), ("fast", "fast_1p32V_m40C")]
CLOCKS = ["clk", "pclk"]
SUPPLY_LAYER = "TopMetal1"
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
LATCH = re.compile(r"^sg13g2_dl[lh]")
CLOCK_GATE = re.compile(r"^sg13g2_\w*gcp")
SCAN_PATH_CELL = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+)$")
BUFFERS = ("buffers", re.compile(r"^sg13g2_buf_\d+$"))
DELAY_CELLS = ("delay cells", re.compile(r"^sg13g2_dlygate\w+$"))
DIODES = ("antenna diodes", re.compile(r"^sg13g2_antennanp$"))
TIES = ("tie-high cells", re.compile(r"^sg13g2_tiehi$"))

# Each ECO stepping starts from the final layout of the one before it. B0
# adds hold and transition buffers, and C0 adds tie cells and removes the
# reset buffers left without a load.
STEPPINGS = {
    "A0": {"reference": None, "added": [], "removed": []},
    "B0": {"reference": "A0", "added": [BUFFERS, DELAY_CELLS, DIODES], "removed": []},
    "C0": {"reference": "B0", "added": [TIES, DIODES], "removed": [BUFFERS]},
}
HOLD_CELL = re.compile(r"^hold")

CLOCK_FIGURES = re.compile(
    r"^check_clocks: (?:ok|FAIL)\s+func (\w+) (\w+): .*?(\d+) clock pins, "
    r"min ([\d.]+) mean ([\d.]+) max ([\d.]+) skew ([\d.]+) ns")
CLOCK_SLEW = re.compile(r"^check_clocks: (?:ok|FAIL)\s+func (\w+) (\w+): slew (?:worst )?([\d.]+) ns at (\S+)")
CLOCK_VERDICT = re.compile(r"^check_clocks: func (\w+) (PASS|FAIL)")
SHIFT_DONE = re.compile(r"^scan_shift_tb: DONE (\d+) cycles", re.M)
HOLD_LINE = re.compile(r"^hold: (\d+) hold buffers, (\d+) um2 of (\d+) um2 standard cell area \(([\d.]+)%\)", re.M)
IR_FIELDS = {"net": ("Net", re.compile(r"^Net\s*:\s*(\S+)", re.M)),
             "worst": ("Worstcase IR drop", re.compile(r"^Worstcase IR drop\s*:\s*(\S+) V", re.M)),
             "percent": ("Percentage drop", re.compile(r"^Percentage drop\s*:\s*(\S+) %", re.M))}


class Failure(Exception):
    pass


def need_file(path, what):
    path = pathlib.Path(path)
    if not path.is_file():
        raise Failure(f"missing {what}: {path}")
    return path


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Failure(f"{where}: '{text}' is not a number")


def um(value, places=2):
    return f"{value:,.{places}f}"


def code(name):
    return f"``{name}``"


# Pins

def edge_of(layout, pin):
    x0, y0, x1, y1 = pin.box
    die_x0, die_y0, die_x1, die_y1 = layout.die
    edges = [edge for edge, touches in (("south", y0 <= die_y0), ("north", y1 >= die_y1),
                                        ("west", x0 <= die_x0), ("east", x1 >= die_x1)) if touches]
    if len(edges) != 1:
        raise Failure(f"pin {pin.name} at {pin.box} is not on exactly one edge of the die")
    return edges[0]


def along_edge(layout, pin, edge):
    x0, y0, x1, y1 = pin.box
    centre = (x0 + x1) / 2 if edge in ("south", "north") else (y0 + y1) / 2
    return layout.microns(centre)


def base_name(name):
    return name.split("[")[0]


def in_group(name, group):
    return any(name.startswith(entry) if entry.endswith("_") else name == entry for entry in group)


def bus_label(names):
    bits = sorted(int(re.search(r"\[(\d+)\]$", name).group(1)) for name in names if name.endswith("]"))
    stem = base_name(names[0])
    if not bits:
        return code(stem)
    if bits == list(range(bits[0], bits[-1] + 1)):
        return code(f"{stem}[{bits[-1]}:{bits[0]}]" if len(bits) > 1 else f"{stem}[{bits[0]}]")
    return code(stem) + " bits " + ", ".join(str(bit) for bit in bits)


def pin_tables(layout):
    pins = layout.pins
    grouped = {}
    for name in pins:
        matches = [index for index, group in enumerate(PORT_GROUPS) if in_group(name, group)]
        if len(matches) != 1:
            raise Failure(f"pin {name} falls in {len(matches)} of the notes' port groups, not one")
        grouped.setdefault(matches[0], []).append(name)

    group_rows = []
    for index, group in enumerate(PORT_GROUPS):
        names = grouped.get(index)
        if not names:
            raise Failure(f"no pin of the group {', '.join(group)}")
        edges = {edge_of(layout, pins[name]) for name in names}
        layers = {pins[name].layer for name in names}
        if len(edges) != 1 or len(layers) != 1:
            raise Failure(f"the group {', '.join(group)} lies on {sorted(edges)} in {sorted(layers)}, "
                          f"not on one edge and layer")
        edge = edges.pop()
        positions = sorted(along_edge(layout, pins[name], edge) for name in names)
        axis = "x" if edge in ("south", "north") else "y"
        span = f"{axis} = {um(positions[0])}"
        if len(positions) > 1:
            span += f" to {um(positions[-1])}"
        group_rows.append([", ".join(code(entry) for entry in group), edge, layers.pop(), str(len(names)), span])

    # Runs of one port name along the south edge, west to east
    south = sorted((along_edge(layout, pins[name], "south"), name) for name in pins
                   if edge_of(layout, pins[name]) == "south")
    runs = []
    for position, name in south:
        if runs and base_name(runs[-1][2][-1]) == base_name(name):
            runs[-1][1] = position
            runs[-1][2].append(name)
        else:
            runs.append([position, position, [name]])
    order_rows = []
    for start, end, names in runs:
        place = um(start) if start == end else f"{um(start)} to {um(end)}"
        order_rows.append([bus_label(names), str(len(names)), place])
    return group_rows, order_rows


# Supply straps

def strap_rows(layout):
    rows = []
    for net in sorted(layout.stripes):
        straps = [stripe for stripe in layout.stripes[net] if stripe[0] == SUPPLY_LAYER]
        if not straps:
            raise Failure(f"{layout.path}: no {SUPPLY_LAYER} stripes on {net}")
        if any(x0 != x1 for _, _, x0, _, x1, _ in straps):
            raise Failure(f"{layout.path}: {net} has {SUPPLY_LAYER} stripes that are not vertical")
        xs = sorted({x0 for _, _, x0, _, _, _ in straps})
        widths = sorted({width for _, width, _, _, _, _ in straps})
        bottom = min(min(y0, y1) for _, _, _, y0, _, y1 in straps)
        top = max(max(y0, y1) for _, _, _, y0, _, y1 in straps)
        steps = sorted({b - a for a, b in zip(xs, xs[1:])})
        if not steps:
            pitch = "one strap"
        elif steps[0] == steps[-1]:
            pitch = um(layout.microns(steps[0]))
        else:
            pitch = f"{um(layout.microns(steps[0]))} to {um(layout.microns(steps[-1]))}"
        width = " and ".join(um(layout.microns(value)) for value in widths)
        rows.append([code(net), str(len(xs)), um(layout.microns(xs[0])), um(layout.microns(xs[-1])), pitch, width,
                     f"{um(layout.microns(bottom))} to {um(layout.microns(top))}"])
    return rows


# Cells and scan chains

def connections_by_instance(layout):
    pins = {}
    for net in layout.nets.values():
        for instance, pin in net.connections:
            pins.setdefault(instance, {})[pin] = net.name
    return pins


def scan_chains(layout, instance_pins, pclk_nets):
    """Each chain from its scan_in pin, through buffers and lockup latches, to a scan_out pin."""
    components = layout.components
    chains = []
    for index in range(8):
        port = f"scan_in[{index}]"
        if port not in layout.pins:
            raise Failure(f"{layout.path} has no pin {port}")
        net = layout.pins[port].net
        flops, latches, pclk_flops, end = 0, 0, 0, None
        seen = set()
        while end is None:
            reached = []
            pending = [net]
            visited = set()
            while pending:
                name = pending.pop()
                if name in visited:
                    continue
                visited.add(name)
                for instance, pin in layout.nets[name].connections:
                    if instance == "PIN":
                        if pin.startswith("scan_out["):
                            reached.append(("port", pin))
                        continue
                    master = components.get(instance, ("",))[0]
                    if SCAN_FLOP.match(master) and pin == "SCD":
                        reached.append(("flop", instance))
                    elif LATCH.match(master) and pin == "D":
                        reached.append(("latch", instance))
                    elif SCAN_PATH_CELL.match(master) and pin == "A":
                        if "X" not in instance_pins[instance]:
                            raise Failure(f"chain {index}: buffer {instance} on the scan path has no net on X")
                        pending.append(instance_pins[instance]["X"])
            if len(reached) != 1:
                raise Failure(f"chain {index}: net {net} leads to {len(reached)} scan cells or ports, not one "
                              f"({', '.join(f'{kind} {name}' for kind, name in reached[:4])})")
            kind, name = reached[0]
            if kind == "port":
                end = name
                continue
            if name in seen:
                raise Failure(f"chain {index} passes {name} twice")
            seen.add(name)
            if kind == "flop":
                flops += 1
                if instance_pins[name].get("CLK") in pclk_nets:
                    pclk_flops += 1
            else:
                latches += 1
            net = instance_pins[name].get("Q")
            if net is None:
                raise Failure(f"chain {index}: {name} has no net on Q")
        chains.append([str(index), code(port), code(end), f"{flops:,}", f"{pclk_flops:,}", str(latches)])
    return chains


def hold_figures(build):
    text = need_file(build / "final.txt", "key lines of the final stage").read_text()
    found = HOLD_LINE.findall(text)
    if not found:
        raise Failure(f"{build / 'final.txt'} has no line 'hold: N hold buffers, ...'")
    count, area, total, share = found[-1]
    return int(count), int(area), int(total), float(share)


def hold_cells(layout):
    return {name for name in layout.components if HOLD_CELL.match(name.split("/")[-1])}


def kind_rows(names, cells, kinds, verb):
    rows = []
    for kind, pattern in kinds:
        rows.append([f"{kind} {verb}", f"{sum(1 for name in names if pattern.match(cells[name][0])):,}"])
    others = [name for name in names if not any(pattern.match(cells[name][0]) for _, pattern in kinds)]
    if others:
        rows.append([f"other cells {verb}", f"{len(others):,} (first {code(others[0])})"])
    return rows


def edit_rows(layout, reference, reference_name, stepping):
    """Cells added, resized, moved or removed against the reference stepping."""
    before, after = reference.components, layout.components
    removed = [name for name in before if name not in after]
    added = [name for name in after if name not in before]
    kept = [name for name in after if name in before]
    resized = [name for name in kept if before[name][0] != after[name][0]]
    moved = [name for name in kept if before[name][1:] != after[name][1:]]
    rows = kind_rows(added, after, STEPPINGS[stepping]["added"], "added")
    rows.append(["cells added in all", f"{len(added):,}"])
    rows.append(["cells resized", f"{len(resized):,}"])
    rows.append(["cells moved", f"{len(moved):,}"])
    if STEPPINGS[stepping]["removed"]:
        rows += kind_rows(removed, before, STEPPINGS[stepping]["removed"], "removed")
        rows.append(["cells removed in all", f"{len(removed):,}"])
    else:
        rows.append(["cells removed", f"{len(removed):,}"])
    share = 100.0 * (len(added) + len(moved)) / len(before)
    rows.append([f"added or moved, of {reference_name}'s instances", f"{share:.2f}% of {len(before):,}"])
    return rows


# Own checks and sign-off

def clock_rows(clocks_folder):
    rows = {clock: [] for clock in CLOCKS}
    for corner, _ in CORNERS:
        log = need_file(clocks_folder / f"clocks_func_{corner}.log", "clock check log")
        figures, slews, verdict = {}, {}, None
        for line in log.read_text().splitlines():
            if line.startswith("check_clocks:") and "clock pins" in line and not CLOCK_FIGURES.match(line):
                raise Failure(f"{log}: line does not parse: {line}")
            found = CLOCK_FIGURES.match(line)
            if found:
                figures[found.group(2)] = found.groups()[2:]
            found = CLOCK_SLEW.match(line)
            if found:
                slew = number(found.group(3), log)
                if found.group(2) not in slews or slew > slews[found.group(2)][0]:
                    slews[found.group(2)] = (slew, found.group(4))
            found = CLOCK_VERDICT.match(line)
            if found:
                verdict = found.group(2)
        if verdict is None:
            raise Failure(f"{log} has no verdict line 'check_clocks: func {corner} PASS' (or FAIL)")
        for clock in CLOCKS:
            if clock not in figures:
                raise Failure(f"{log} has no line '... func {corner} {clock}: N clock pins, min ... skew ... ns'")
            if clock not in slews:
                raise Failure(f"{log} has no line '... func {corner} {clock}: slew worst ... ns at ...'")
            pins, low, mean, high, skew = figures[clock]
            for value in (low, mean, high, skew):
                number(value, log)
            slew, where = slews[clock]
            rows[clock].append([code(clock), corner, f"{int(pins):,}", low, high, skew,
                                f"{slew:.3f} ({code(where)})", verdict])
    return [row for clock in CLOCKS for row in rows[clock]]


def shift_cycles(scan_folder):
    log = need_file(scan_folder / "run.log", "scan shift run log")
    found = SHIFT_DONE.search(log.read_text())
    if not found:
        raise Failure(f"{log} has no line 'scan_shift_tb: DONE N cycles', so the simulation did not finish")
    return int(found.group(1))


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_report(signoff, build):
    """Sign-off's report, which must name this build's GDS and database as the layout it checked."""
    path = need_file(signoff / "report.json", "sign-off report")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Failure(f"{path} does not parse: {error}")
    for key in ("verdict", "figures", "inputs"):
        if key not in report:
            raise Failure(f"{path} has no '{key}'")

    # An ECO's report also names the database it started from, so the GDS picks the layout
    inputs = report["inputs"]
    layouts = [key for key in inputs if key.endswith("/final.gds")]
    if len(layouts) != 1:
        raise Failure(f"{path} names {len(layouts)} final GDS files among its inputs, not one")
    folder = layouts[0][:-len("final.gds")]
    digests = {}
    for name in ("final.gds", "final.odb"):
        digests[name] = sha256(need_file(build / name, f"final {name.split('.')[1].upper()}"))
        if inputs.get(folder + name) != digests[name]:
            raise Failure(f"{path} checked {folder}{name} with another SHA-256 than {build / name}, "
                          f"so it belongs to another layout")
    return report, digests["final.odb"]


def figure(report, key, path):
    value = report["figures"].get(key)
    if not isinstance(value, (int, float)):
        raise Failure(f"{path}: no figure {key}")
    return value


def timing_rows(report, path):
    rows = []
    for mode in ("func", "shift"):
        for corner, suffix in CORNERS:
            setup = figure(report, f"setup_slack_{mode}_{suffix}_ns", path)
            hold = figure(report, f"hold_slack_{mode}_{suffix}_ns", path)
            rows.append([mode, corner, f"{setup:+.3f}", f"{hold:+.3f}"])
    return rows


def ir_rows(ir_folder):
    logs = sorted(path for path in ir_folder.glob("*.log") if path.is_file())
    if not logs:
        raise Failure(f"no rail logs (*.log) in {ir_folder}")
    rows = []
    for log in logs:
        text = log.read_text()
        values = {}
        for field, (label, pattern) in IR_FIELDS.items():
            found = pattern.findall(text)
            if not found:
                raise Failure(f"{log} has no line '{label} : ...'")
            values[field] = found[-1]
        worst = number(values["worst"], log)
        percent = number(values["percent"], log)
        rows.append([code(values["net"]), f"{worst * 1000:.2f}", f"{percent:.2f}"])
    return rows


# Output

def table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for column, cell in enumerate(row):
            lines.append(("   * - " if column == 0 else "     - ") + cell)
    return "\n".join(lines) + "\n"


CHECKOUT = pathlib.Path(__file__).resolve().parent.parent


def in_checkout(path):
    """A folder's path within the checkout, without following links, so that a build reads as build/NAME."""
    absolute = pathlib.Path(os.path.abspath(path))
    try:
        return str(absolute.relative_to(CHECKOUT))
    except ValueError:
        pass

    # A folder reached through a link of the checkout, such as build
    target = absolute.resolve()
    for entry in sorted(CHECKOUT.iterdir()):
        if entry.is_symlink() and entry.is_dir():
            try:
                return str(entry.name / target.relative_to(entry.resolve()))
            except ValueError:
                continue

    # A kept copy of another checkout's build folder
    parts = absolute.parts
    if "build" in parts:
        index = len(parts) - 1 - parts[::-1].index("build")
        return str(pathlib.Path(*parts[index:]))
    raise Failure(f"{path} is not inside the checkout {CHECKOUT} nor in a folder named build, "
                  f"so the tables could not name it")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stepping", required=True, help="name of the stepping, such as A0")
    parser.add_argument("--build", type=pathlib.Path, required=True, help="the stepping's build folder")
    parser.add_argument("--signoff", type=pathlib.Path, required=True, help="the stepping's sign-off output folder")
    parser.add_argument("--reference-def", type=pathlib.Path, help="final DEF of the stepping that an ECO started from")
    parser.add_argument("--reference", help="name of that stepping, by default the one that the stepping starts from")
    parser.add_argument("--commit", required=True, help="commit that built the layout")
    parser.add_argument("--run", default="", help="name of the run that built the layout, if it has one")
    parser.add_argument("--output", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    try:
        if not arguments.commit.strip():
            raise Failure("no commit given (--commit), so the tables could not name what built the layout")
        if arguments.stepping not in STEPPINGS:
            raise Failure(f"unknown stepping {arguments.stepping}, not one of {', '.join(STEPPINGS)}")
        reference_name = arguments.reference or STEPPINGS[arguments.stepping]["reference"]
        if arguments.reference_def and not reference_name:
            raise Failure(f"{arguments.stepping} starts from no other stepping, so it takes no --reference-def")
        if STEPPINGS[arguments.stepping]["reference"] and not arguments.reference_def:
            raise Failure(f"{arguments.stepping} is an ECO on {reference_name}, so it needs {reference_name}'s "
                          f"final DEF (--reference-def)")
        build = arguments.build
        build_name = in_checkout(build)
        signoff_name = in_checkout(arguments.signoff)
        layout = def_read.Layout(need_file(build / "final.def", "final DEF"))
        if layout.design != "rfi_top":
            raise Failure(f"{layout.path} holds design {layout.design}, not rfi_top")
        report, digest = read_report(arguments.signoff, build)
        report_path = arguments.signoff / "report.json"

        group_rows, order_rows = pin_tables(layout)
        straps = strap_rows(layout)
        clk_nets = set(def_read.clock_tree(layout, "clk"))
        pclk_nets = set(def_read.clock_tree(layout, "pclk"))
        instance_pins = connections_by_instance(layout)
        chains = scan_chains(layout, instance_pins, pclk_nets)
        masters = [component[0] for component in layout.components.values()]
        scan_flops = sum(1 for master in masters if SCAN_FLOP.match(master))
        chained = sum(int(row[3].replace(",", "")) for row in chains)
        hold_count, hold_area, cell_area, hold_share = hold_figures(build)
        cycles = shift_cycles(build / "own" / "scan_shift")
        clocks = clock_rows(build / "own" / "clocks")
        rails = ir_rows(arguments.signoff / "ir")
        power = figure(report, "power_mw", report_path)
        timing = timing_rows(report, report_path)
        edits = None
        hold_label = "hold buffers, from the flow's final report"
        if arguments.reference_def:
            reference = def_read.Layout(need_file(arguments.reference_def, f"{reference_name}'s final DEF"))
            edits = edit_rows(layout, reference, reference_name, arguments.stepping)
            if hold_cells(layout) <= hold_cells(reference):
                hold_label = f"hold buffers, all of them {reference_name}'s, from the final report"
    except (Failure, def_read.Failure) as failure:
        print(f"layout_tables: FAIL {failure}")
        return 1

    stepping = arguments.stepping
    run = f"run {arguments.run}, " if arguments.run else ""
    head = f"Run {arguments.run}, commit" if arguments.run else "Commit"
    text = [
        ".. Generated by scripts/layout_tables.py through make handoff-notes. Do not edit it by hand,",
        "   because the next make signoff writes it again.",
        f"   {head} {arguments.commit}, build {build_name}, sign-off {signoff_name}.",
        "",
        f"{stepping} as delivered",
        "~" * len(f"{stepping} as delivered"),
        "",
        textwrap.fill(
            f"These tables are read from {stepping}'s final layout ({run}commit {arguments.commit}, "
            f"build folder ``{build_name}``). Its final database has the SHA-256 ``{digest[:16]}``, "
            f"which sign-off's report names as its input, and sign-off gave {report['verdict']} on it. "
            f"Positions are in um from the block's southwest corner, at the centre of each pin or strap.",
            width=78, break_on_hyphens=False),
        "",
        table(f"{stepping} pins, by port group", ["ports", "edge", "layer", "pins", "placed"], group_rows,
              [40, 10, 12, 8, 30]),
        table(f"{stepping} south edge, west to east", ["ports", "pins", "x"], order_rows, [50, 10, 40]),
        table(f"{stepping} supply straps on {SUPPLY_LAYER}",
              ["net", "straps", "first x", "last x", "pitch", "width", "y"], straps, [10, 10, 14, 14, 12, 10, 30]),
        table(f"{stepping} clock trees in func mode, from the own clock check (ns)",
              ["clock", "corner", "clock pins", "earliest", "latest", "skew", "worst slew in the tree", "check"],
              clocks, [8, 10, 10, 10, 10, 8, 34, 10]),
        table(f"{stepping} scan chains, traced in the final DEF",
              ["chain", "in", "out", "flops", "on pclk", "lockup latches"], chains, [10, 20, 20, 15, 15, 20]),
        table(f"{stepping} cells",
              ["item", "count"],
              [["instances, fill left out", f"{len(masters):,}"],
               ["SRAM macros", str(sum(1 for master in masters if master.startswith("RM_IHPSG13")))],
               ["scan flops", f"{scan_flops:,} ({chained:,} in the eight chains)"],
               ["clock gates", f"{sum(1 for master in masters if CLOCK_GATE.match(master)):,}"],
               ["clock nets of both trees, of them at double width",
                f"{len(clk_nets) + len(pclk_nets):,}, "
                f"{sum(1 for name in clk_nets | pclk_nets if layout.nets[name].double):,}"],
               [hold_label,
                f"{hold_count:,}, {hold_area:,} of {cell_area:,} um2 of cell area ({hold_share:.2f}%)"],
               ["scan shift simulation of the final netlist", f"ran to its end, {cycles:,} cycles"]],
              [60, 40]),
        table(f"{stepping} static IR drop and power, from sign-off",
              ["rail", "worst drop (mV)", "drop (%)"], rails, [30, 35, 35]),
        f"Sign-off reports {power:.1f} mW of total power for the bench's workload.",
        "",
        table(f"{stepping} worst slack from sign-off (ns)", ["mode", "corner", "setup", "hold"], timing,
              [25, 25, 25, 25]),
    ]
    if edits:
        text.append(table(f"{stepping} cells against {reference_name}, fill left out", ["edit", "cells"], edits,
                          [60, 40]))
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text("\n".join(text).rstrip() + "\n")
    print(f"layout_tables: {stepping} written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
