# Reader for the parts of a final DEF that the hand-off tables and pictures use
import pathlib
import re

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK"}
FILL = re.compile(r"^sg13g2_fill_\d+$")

COMPONENT = re.compile(r"^- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
STRIPE = re.compile(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)")


class Failure(Exception):
    pass


class Net:
    __slots__ = ("name", "connections", "clock", "double", "wiring")

    def __init__(self, name, connections, clock, double, wiring):
        self.name = name
        self.connections = connections
        self.clock = clock
        self.double = double
        self.wiring = wiring


class Pin:
    __slots__ = ("name", "net", "direction", "layer", "box")

    def __init__(self, name, net, direction, layer, box):
        self.name = name
        self.net = net
        self.direction = direction
        self.layer = layer
        self.box = box


def oriented(box, orientation):
    """A pin's rectangle turned by its DEF orientation."""
    x0, y0, x1, y1 = box
    turns = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }
    if orientation not in turns:
        raise Failure(f"unknown orientation {orientation}")
    corners = [turns[orientation](x, y) for x, y in ((x0, y0), (x1, y1))]
    xs = sorted(corner[0] for corner in corners)
    ys = sorted(corner[1] for corner in corners)
    return xs[0], ys[0], xs[1], ys[1]


class Layout:
    """Die, components, signal pins, supply stripes and nets of one DEF."""

    def __init__(self, path, keep_wiring=None):
        self.path = pathlib.Path(path)
        if not self.path.is_file():
            raise Failure(f"no DEF {self.path}")
        self.units = None
        self.die = None
        self.design = None
        self.components = {}
        self.pins = {}
        self.stripes = {}
        self.nets = {}
        self.keep_wiring = keep_wiring
        self.read()
        for part, found in (("UNITS DISTANCE", self.units), ("DIEAREA", self.die), ("COMPONENTS", self.components),
                            ("PINS", self.pins), ("SPECIALNETS", self.stripes), ("NETS", self.nets)):
            if not found:
                raise Failure(f"{self.path} has no {part} (or it is empty)")

    def read(self):
        section = None
        record = []
        with open(self.path) as file:
            for line in file:
                stripped = line.strip()
                if section is None:
                    if stripped.startswith("DESIGN "):
                        self.design = stripped.split()[1]
                    elif stripped.startswith("UNITS DISTANCE MICRONS"):
                        self.units = int(stripped.split()[3])
                    elif stripped.startswith("DIEAREA"):
                        numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                        if len(numbers) != 4:
                            raise Failure(f"{self.path}: DIEAREA is not one rectangle: {stripped}")
                        self.die = tuple(numbers)
                    else:
                        for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                            if stripped.startswith(name + " "):
                                section = name
                    continue
                if stripped.startswith("END "):
                    section = None
                    continue
                record.append(stripped)
                if not stripped.endswith(";"):
                    continue
                text = " ".join(record)
                record = []
                if section == "COMPONENTS":
                    self.component(text)
                elif section == "PINS":
                    self.pin(text)
                elif section == "SPECIALNETS":
                    self.special_net(text)
                else:
                    self.net(text)

    def component(self, text):
        found = COMPONENT.match(text)
        if not found:
            if "UNPLACED" in text:
                raise Failure(f"{self.path}: component is not placed: {text[:120]}")
            raise Failure(f"{self.path}: component line does not parse: {text[:120]}")
        name, master, x, y, orientation = found.groups()
        if not FILL.match(master):
            self.components[name] = (master, int(x), int(y), orientation)

    def pin(self, text):
        name = text.split()[1]
        net = re.search(r"\+ NET (\S+)", text)
        direction = re.search(r"\+ DIRECTION (\S+)", text)
        if "+ SPECIAL" in text or "+ USE POWER" in text or "+ USE GROUND" in text:
            return
        layer = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if not (net and direction and place) or len(layer) != 1:
            raise Failure(f"{self.path}: pin {name} does not parse as one placed rectangle: {text[:160]}")
        x0, y0, x1, y1 = oriented(tuple(int(value) for value in layer[0][1:]), place.group(3))
        x, y = int(place.group(1)), int(place.group(2))
        self.pins[name] = Pin(name, net.group(1), direction.group(1), layer[0][0], (x + x0, y + y0, x + x1, y + y1))

    def special_net(self, text):
        name = text.split()[1]
        for layer, width, x0, y0, x1, y1 in STRIPE.findall(text):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            self.stripes.setdefault(name, []).append((layer, int(width), int(x0), int(y0), int(x1), int(y1)))

    def net(self, text):
        head, _, tail = text.partition(" + ")
        name = head.split()[1]
        connections = CONNECTION.findall(head)
        clock = "+ USE CLOCK" in text
        double = "+ NONDEFAULTRULE" in text
        wiring = None
        if self.keep_wiring and self.keep_wiring(name, clock, double):
            wiring = text.partition("+ ROUTED")[2]
        self.nets[name] = Net(name, connections, clock, double, wiring)

    def microns(self, value):
        return value / self.units


def wire_segments(wiring):
    """Straight wire pieces of a net's ROUTED text, as (layer, x0, y0, x1, y1)."""
    segments = []
    for part in re.split(r"\bNEW\b", wiring or ""):
        words = part.split()
        if not words:
            continue
        layer = words[0]
        points = []
        for x, y in POINT.findall(part.split("RECT")[0]):
            if x == "*":
                x = points[-1][0]
            if y == "*":
                y = points[-1][1]
            points.append((int(x), int(y)))
        for start, end in zip(points, points[1:]):
            segments.append((layer, start[0], start[1], end[0], end[1]))
    return segments


def clock_tree(layout, root):
    """Every clock net reached from a root net through buffers, inverters and gates."""
    if root not in layout.nets:
        raise Failure(f"{layout.path} has no net {root}")
    drives = {}
    for net in layout.nets.values():
        if net.clock:
            for instance, pin in net.connections:
                if pin in OUTPUT_PINS:
                    drives.setdefault(instance, []).append(net.name)
    tree = []
    seen = {root}
    pending = [root]
    while pending:
        name = pending.pop()
        tree.append(name)
        for instance, pin in layout.nets[name].connections:
            if pin in OUTPUT_PINS:
                continue
            for child in drives.get(instance, []):
                if child not in seen:
                    seen.add(child)
                    pending.append(child)
    return tree


def lef_sizes(paths):
    """Macro sizes in um from LEF files."""
    sizes = {}
    for path in paths:
        path = pathlib.Path(path)
        if not path.is_file():
            raise Failure(f"no LEF {path}")
        macro = None
        for line in path.read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
    if not sizes:
        raise Failure("no macro sizes in " + " ".join(str(path) for path in paths))
    return sizes


def cell_box(layout, name, sizes):
    """Placed bounding box of a component in database units."""
    master, x, y, orientation = layout.components[name]
    if master not in sizes:
        raise Failure(f"no LEF size for {master} ({name})")
    width, height = (round(size * layout.units) for size in sizes[master])
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height
