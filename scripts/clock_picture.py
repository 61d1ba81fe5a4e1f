# Picture of clk's tree in one layout: trunk, double-width branches and leaf nets over the die and macros
import os
import sys

# No bytecode cache in the source tree
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_read
import picture_draw

# Drawn widths in um, far wider than the wires, so that each kind stays visible at 1,000 px
KINDS = [
    ("branch", 0x2f5597, 2.5),
    ("padding", 0xc060d0, 3.0),
    ("leaf", 0x3fa34d, 2.0),
    ("trunk", 0xd00000, 8.0),
]


def kind_of(net):
    if net.name == "clk" or net.name.startswith("clktrunk_net"):
        return "trunk"
    if net.double and net.name.startswith("clknet_"):
        return "branch"
    if net.double:
        return "padding"
    return "leaf"


def main():
    try:
        layout = def_read.Layout(os.environ["PICTURE_DEF"], keep_wiring=lambda name, clock, double: clock)
        sizes = def_read.lef_sizes(os.environ["PICTURE_LEFS"].split())
        tree = def_read.clock_tree(layout, "clk")
        macros = [name for name, component in layout.components.items() if component[0].startswith("RM_IHPSG13")]
        macro_boxes = [def_read.cell_box(layout, name, sizes) for name in macros]
    except KeyError as missing:
        print(f"clock_picture: FAIL environment variable {missing} is not set")
        return 1
    except def_read.Failure as failure:
        print(f"clock_picture: FAIL {failure}")
        return 1

    picture = picture_draw.Picture(layout.units)
    outline = picture.style(0xb0b0b0, filled=False)
    layers = {kind: picture.style(colour) for kind, colour, _ in KINDS}
    words = picture.style(0x000000)
    picture.frame(outline, layout.die, round(2.0 * layout.units))
    for box in macro_boxes:
        picture.frame(outline, box, round(1.0 * layout.units))

    counts = {kind: 0 for kind, _, _ in KINDS}
    unrouted = []
    for name in tree:
        net = layout.nets[name]
        kind = kind_of(net)
        counts[kind] += 1
        segments = def_read.wire_segments(net.wiring)
        if not segments and len(net.connections) > 1:
            unrouted.append(name)
        half = round(dict((entry[0], entry[2]) for entry in KINDS)[kind] / 2 * layout.units)
        for _, x0, y0, x1, y1 in segments:
            picture.box(layers[kind], x0, y0, x1, y1, grow=half)
    if unrouted:
        print(f"clock_picture: FAIL {len(unrouted)} nets of the tree have no wires, first {unrouted[0]}")
        return 1

    # Legend below the die
    left = layout.die[0]
    top = layout.die[1] - round(40 * layout.units)
    picture.legend([
        (layers["trunk"], f"trunk from the clk pin at the southwest corner ({counts['trunk']} nets)"),
        (layers["branch"], f"branches at double width and spacing, clknet_ nets ({counts['branch']:,})"),
        (layers["padding"], f"padding and split buffers' nets, double width ({counts['padding']:,})"),
        (layers["leaf"], f"leaf nets to register and macro clock pins ({counts['leaf']:,})"),
        (outline, "die and SRAM macros (pclk's tree is not drawn)"),
    ], left, top, words)

    picture.save(os.environ["PICTURE_PNG"], 1000)
    print(f"clock_picture: {len(tree):,} nets of clk's tree drawn to {os.environ['PICTURE_PNG']}")
    return 0


sys.exit(main())
