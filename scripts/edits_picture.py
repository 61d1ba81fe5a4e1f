# Picture of an ECO's edits: cells added, resized, moved or removed against the layout it started from
import os
import re
import sys

# No bytecode cache in the source tree
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_read
import picture_draw

KINDS = [
    ("buffers", re.compile(r"^sg13g2_buf_\d+$"), 0x1f6fd0),
    ("delay cells", re.compile(r"^sg13g2_dlygate\w+$"), 0xe07000),
    ("tie-high cells", re.compile(r"^sg13g2_tiehi$"), 0x10a040),
    ("antenna diodes", re.compile(r"^sg13g2_antennanp$"), 0xc00060),
    ("other cells", re.compile(r"."), 0x000000),
]
REFERENCES = {"B0": "A0", "C0": "B0"}

# Removed cells are drawn where the reference had them, crossed out in one colour
REMOVED_COLOUR = 0xd00000

# Edit markers are squares of this size in um, because a buffer is a few um wide
MARKER_UM = 12.0


def main():
    try:
        layout = def_read.Layout(os.environ["PICTURE_DEF"])
        reference = def_read.Layout(os.environ["PICTURE_REFERENCE_DEF"])
        sizes = def_read.lef_sizes(os.environ["PICTURE_LEFS"].split())
        boxes = {name: def_read.cell_box(layout, name, sizes) for name in layout.components}
    except KeyError as missing:
        print(f"edits_picture: FAIL environment variable {missing} is not set")
        return 1
    except def_read.Failure as failure:
        print(f"edits_picture: FAIL {failure}")
        return 1
    stepping = os.environ.get("PICTURE_STEPPING", "B0")
    reference_name = os.environ.get("PICTURE_REFERENCE", REFERENCES.get(stepping, "A0"))

    before, after = reference.components, layout.components
    added = [name for name in after if name not in before]
    changed = [name for name in after if name in before and before[name] != after[name]]
    removed = [name for name in before if name not in after]
    try:
        removed_boxes = {name: def_read.cell_box(reference, name, sizes) for name in removed}
    except def_read.Failure as failure:
        print(f"edits_picture: FAIL {failure}")
        return 1

    picture = picture_draw.Picture(layout.units)
    cells = picture.style(0xe4e4e4)
    macros = picture.style(0xa8b4c8)
    die = picture.style(0x808080, filled=False)
    added_layers = {kind: picture.style(colour) for kind, _, colour in KINDS}
    changed_layers = {kind: picture.style(colour, filled=False, width=2) for kind, _, colour in KINDS}
    removed_layer = picture.style(REMOVED_COLOUR)
    words = picture.style(0x000000)

    picture.frame(die, layout.die, round(2.0 * layout.units))
    for name, box in boxes.items():
        master = after[name][0]
        if master.startswith("RM_IHPSG13"):
            picture.box(macros, *box)
        elif name not in added and name not in changed:
            picture.box(cells, *box)

    half = round(MARKER_UM / 2 * layout.units)
    counts = {}
    for group, layers in ((added, added_layers), (changed, changed_layers)):
        for name in group:
            kind = next(kind for kind, pattern, _ in KINDS if pattern.match(after[name][0]))
            counts[(group is added, kind)] = counts.get((group is added, kind), 0) + 1
            x0, y0, x1, y1 = boxes[name]
            x, y = (x0 + x1) // 2, (y0 + y1) // 2
            picture.box(layers[kind], x - half, y - half, x + half, y + half)

    # A cross of two bars, so that a removed cell never reads as an added or moved one
    arm = 2 * half
    bar = max(1, half // 3)
    removed_counts = {}
    for name in removed:
        kind = next(kind for kind, pattern, _ in KINDS if pattern.match(before[name][0]))
        removed_counts[kind] = removed_counts.get(kind, 0) + 1
        x0, y0, x1, y1 = removed_boxes[name]
        x, y = (x0 + x1) // 2, (y0 + y1) // 2
        picture.box(removed_layer, x - arm, y - bar, x + arm, y + bar)
        picture.box(removed_layer, x - bar, y - arm, x + bar, y + arm)

    # Legend below the die, with only the kinds that occur
    entries = []
    for kind, _, _ in KINDS:
        if counts.get((True, kind)):
            entries.append((added_layers[kind], f"{kind} added ({counts[(True, kind)]:,})"))
    for kind, _, _ in KINDS:
        if counts.get((False, kind)):
            entries.append((changed_layers[kind], f"{kind} resized or moved ({counts[(False, kind)]:,})"))
    for kind, _, _ in KINDS:
        if removed_counts.get(kind):
            entries.append((removed_layer, f"{kind} removed ({removed_counts[kind]:,}), where {reference_name} had them"))
    entries.append((macros, f"SRAM macros, with {stepping}'s other standard cells in light grey"))
    picture.legend(entries, layout.die[0], layout.die[1] - round(40 * layout.units), words)

    picture.save(os.environ["PICTURE_PNG"], 1000)
    print(f"edits_picture: {len(added)} cells added, {len(changed)} changed and {len(removed)} removed against "
          f"{reference_name}, drawn to {os.environ['PICTURE_PNG']}")
    return 0


sys.exit(main())
