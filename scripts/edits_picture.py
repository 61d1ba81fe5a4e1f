# Picture of an ECO's edits: cells added, resized or moved against the layout it started from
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
    ("antenna diodes", re.compile(r"^sg13g2_antennanp$"), 0xc00060),
    ("other cells", re.compile(r"."), 0x000000),
]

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
    reference_name = os.environ.get("PICTURE_REFERENCE", "A0")

    before, after = reference.components, layout.components
    added = [name for name in after if name not in before]
    changed = [name for name in after if name in before and before[name] != after[name]]

    picture = picture_draw.Picture(layout.units)
    cells = picture.style(0xe4e4e4)
    macros = picture.style(0xa8b4c8)
    die = picture.style(0x808080, filled=False)
    added_layers = {kind: picture.style(colour) for kind, _, colour in KINDS}
    changed_layers = {kind: picture.style(colour, filled=False, width=2) for kind, _, colour in KINDS}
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

    # Legend below the die, with only the kinds that occur
    entries = []
    for kind, _, _ in KINDS:
        if counts.get((True, kind)):
            entries.append((added_layers[kind], f"{kind} added ({counts[(True, kind)]:,})"))
    for kind, _, _ in KINDS:
        if counts.get((False, kind)):
            entries.append((changed_layers[kind], f"{kind} resized or moved ({counts[(False, kind)]:,})"))
    entries.append((macros, f"SRAM macros, with {stepping}'s other standard cells in light grey"))
    picture.legend(entries, layout.die[0], layout.die[1] - round(40 * layout.units), words)

    picture.save(os.environ["PICTURE_PNG"], 1000)
    print(f"edits_picture: {len(added)} cells added and {len(changed)} changed against {reference_name}, "
          f"drawn to {os.environ['PICTURE_PNG']}")
    return 0


sys.exit(main())
