"""Write the clock nets' wires of a database again as FIXED or as ROUTED."""
import sys

import odb

TYPE_BITS = {"FIXED": 0x40, "ROUTED": 0x60}
OPCODE_MASK = 0x1F
RECT = 14

# Operations that open a path and carry its wire type
PATH_OPCODES = (0, 1, 2, 13)


def raw_wire(wire):
    return [(wire.getOpcode(index), wire.getData(index)) for index in range(wire.length())]


def decode(net, decoder):
    operations = []
    while True:
        op = decoder.next()
        if op == decoder.END_DECODE:
            return operations
        if op == decoder.PATH:
            operations.append(("path", decoder.getLayer()))
        elif op == decoder.JUNCTION:
            operations.append(("path", decoder.getJunctionValue()))
        elif op == decoder.SHORT:
            operations.append(("short", decoder.getJunctionValue(), decoder.getLayer()))
        elif op == decoder.VWIRE:
            operations.append(("vwire", decoder.getJunctionValue(), decoder.getLayer()))
        elif op == decoder.RULE:
            operations.append(("rule", decoder.getRule()))
        elif op == decoder.POINT:
            operations.append(("point", tuple(decoder.getPoint()), decoder.getProperty()))
        elif op == decoder.POINT_EXT:
            operations.append(("point", tuple(decoder.getPoint_ext()), decoder.getProperty()))
        elif op == decoder.VIA:
            operations.append(("via", decoder.getVia()))
        elif op == decoder.TECH_VIA:
            operations.append(("techvia", decoder.getTechVia()))
        elif op == decoder.RECT:
            operations.append(("rect",))
        elif op == decoder.ITERM:
            operations.append(("iterm", decoder.getITerm()))
        elif op == decoder.BTERM:
            operations.append(("bterm", decoder.getBTerm()))
        else:
            sys.exit(f"wire_type: the wire of {net.getName()} holds operation {op}, which is not handled")


def set_wire_type(net, wire_type):
    """Encode the net's wire again, point for point, with every path of wire_type."""
    wire = net.getWire()
    before = raw_wire(wire)

    # The decoder gives no patch offsets, so they are read from the raw operations
    rects = [tuple(data for _, data in before[index:index + 4])
             for index, (opcode, _) in enumerate(before) if opcode & OPCODE_MASK == RECT]
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    operations = decode(net, decoder)

    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    rect_index = 0
    for index, item in enumerate(operations):
        kind = item[0]
        rule = []
        if index + 1 < len(operations) and operations[index + 1][0] == "rule":
            rule = [operations[index + 1][1]]
        if kind == "path":
            encoder.newPath(item[1], wire_type, *rule)
        elif kind == "short":
            encoder.newPathShort(item[1], item[2], wire_type, *rule)
        elif kind == "vwire":
            encoder.newPathVirtualWire(item[1], item[2], wire_type, *rule)
        elif kind == "point":
            point, prop = item[1], item[2]
            if len(point) == 3 or prop:
                encoder.addPoint(*point, prop)
            else:
                encoder.addPoint(*point)
        elif kind == "via":
            encoder.addVia(item[1])
        elif kind == "techvia":
            encoder.addTechVia(item[1])
        elif kind == "rect":
            encoder.addRect(*rects[rect_index])
            rect_index += 1
        elif kind == "iterm":
            encoder.addITerm(item[1])
        elif kind == "bterm":
            encoder.addBTerm(item[1])
    encoder.end()

    # The new encoding may differ from the old one in the type bits alone
    expected = [((opcode & ~0xE0) | TYPE_BITS[wire_type] if opcode & OPCODE_MASK in PATH_OPCODES else opcode, data)
                for opcode, data in before]
    if raw_wire(net.getWire()) != expected:
        sys.exit(f"wire_type: the wire of {net.getName()} changed when it was written as {wire_type}")
    return sum(1 for old, new in zip(before, expected) if old != new)


def main():
    if len(sys.argv) != 4 or sys.argv[3] not in TYPE_BITS:
        sys.exit("usage: wire_type.py IN.odb OUT.odb FIXED|ROUTED")
    source, target, wire_type = sys.argv[1:]
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    nets = 0
    changed = 0
    for net in block.getNets():
        if net.getSigType() == "CLOCK" and net.getWire() is not None:
            changed += set_wire_type(net, wire_type)
            nets += 1
    if nets == 0:
        sys.exit(f"wire_type: {source} has no routed clock net")
    odb.write_db(db, target)
    print(f"b0: wires of {nets} clock nets written as {wire_type}, {changed} paths changed type")


main()
