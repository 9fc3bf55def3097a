"""Compare the wires of every net that an ECO left alone, opcode for opcode, between two databases.

Usage: openroad -python -exit kept_wires.py BEFORE.odb AFTER.odb TOUCHED.txt

BEFORE is the database that the ECO started from, AFTER the ECO's routed database and TOUCHED the list of nets whose
pins the ECO changed (session 1's eco_touched.txt). Every other regular net of BEFORE must be in AFTER with the same
wire: the same opcodes with the same layers, points, extensions, vias and rules, and the same shapes
(layer, box and via of each, patches included). Prints one line per
difference (up to 20) and a summary; exits 1 on any difference or if a net is missing, and 2 if it can't read its
inputs.
"""

import sys

import odb


def load(path):
    db = odb.dbDatabase.create()
    db = odb.read_db(db, path)
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        print(f"kept wires: can't read {path}")
        sys.exit(2)
    return db.getChip().getBlock()


def name_of(obj):
    return None if obj is None else obj.getName()


def opcodes(wire):
    """The wire's decoded opcodes, with every operand, as a list of tuples."""
    if wire is None:
        return None
    items = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return items
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE,
                      odb.dbWireDecoder.JUNCTION):
            items.append((opcode, name_of(decoder.getLayer()), str(decoder.getWireType())))
        elif opcode == odb.dbWireDecoder.POINT:
            items.append((opcode, tuple(decoder.getPoint())))
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            items.append((opcode, tuple(decoder.getPoint_ext())))
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            items.append((opcode, name_of(decoder.getTechVia())))
        elif opcode == odb.dbWireDecoder.VIA:
            items.append((opcode, name_of(decoder.getVia())))
        elif opcode == odb.dbWireDecoder.RECT:
            items.append((opcode,))  # its offsets are compared among the shapes below
        elif opcode == odb.dbWireDecoder.ITERM:
            term = decoder.getITerm()
            items.append((opcode, term.getInst().getName() + "/" + term.getMTerm().getName()))
        elif opcode == odb.dbWireDecoder.BTERM:
            items.append((opcode, decoder.getBTerm().getName()))
        elif opcode == odb.dbWireDecoder.RULE:
            items.append((opcode, name_of(decoder.getRule().getNonDefaultRule())))
        else:
            items.append((opcode,))


def shapes_of(wire):
    """The wire's shapes as odb reads them (dbWirePathItr): layer, box and via of each, patches included."""
    if wire is None:
        return None
    items = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            via = shape.getTechVia() or shape.getVia() if shape.isVia() else None
            items.append((name_of(shape.getTechLayer()), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(),
                          name_of(via)))
    return items


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        sys.exit(2)
    before = load(sys.argv[1])
    after = load(sys.argv[2])
    try:
        with open(sys.argv[3]) as stream:
            touched = set(stream.read().split())
    except OSError as error:
        print(f"kept wires: can't read {sys.argv[3]}: {error}")
        sys.exit(2)
    if not touched:
        print(f"kept wires: {sys.argv[3]} lists no net")
        sys.exit(2)
    compared = 0
    shapes = 0
    differ = []
    for net in before.getNets():
        if net.isSpecial() or net.getName() in touched:
            continue
        other = after.findNet(net.getName())
        if other is None:
            differ.append(f"{net.getName()}: not in {sys.argv[2]}")
            continue
        mine = opcodes(net.getWire())
        theirs = opcodes(other.getWire())
        if mine is not None:
            mine += shapes_of(net.getWire())
        if theirs is not None:
            theirs += shapes_of(other.getWire())
        compared += 1
        shapes += len(mine or [])
        if mine != theirs:
            first = next((index for index, (a, b) in enumerate(zip(mine or [], theirs or [])) if a != b),
                         min(len(mine or []), len(theirs or [])))
            differ.append(f"{net.getName()}: {len(mine or [])} opcodes before, {len(theirs or [])} after, "
                          f"first difference at {first}")
    for line in differ[:20]:
        print(f"kept wires: DIFFERS {line}")
    print(f"kept wires: {compared} nets that the ECO left alone compared ({shapes} opcodes and shapes), "
          f"{len(differ)} differ; {len(touched)} touched nets not compared")
    sys.exit(1 if differ or compared == 0 else 0)


main()
