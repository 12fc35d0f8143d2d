# Wires of the named nets set FIXED, shape for shape, so that the detailed router keeps them
#
#   openroad -python -no_init -no_splash -exit clock_wires_fixed.py IN.odb NAMES.txt OUT.odb

import os
import sys

import odb

Decoder = odb.dbWireDecoder

# Wire opcodes as the database stores them
OPCODE_MASK = 0x1F
WIRE_TYPE_MASK = 0xE0
WIRE_TYPE_FIXED = 0x40
PATH_OPCODES = {0, 1, 2, 13}
OPERAND = 11
COLOR = 16
VIA_COLOR = 17


def fail(message):
    print(f"CLOCK WIRES FIXED FAIL: {message}")
    sys.exit(1)


def raw_wire(wire):
    return [(wire.getOpcode(index), wire.getData(index)) for index in range(wire.length())]


def wire_shapes(wire):
    shapes = []
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            box = shape.getBox()
            via = ""
            if shape.isVia():
                via = shape.getTechVia().getName() if shape.getTechVia() else shape.getVia().getName()
            shapes.append((path_shape.layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), via))
    return shapes


# The Python decoder cannot return a rectangle's offsets (getRect has
# reference arguments), so they are read from the stream: the RECT opcode
# holds the first and three OPERAND opcodes follow with the rest.
def rect_offsets(net, index):
    wire = net.getWire()
    if index + 3 >= wire.length() or any(wire.getOpcode(index + step) & OPCODE_MASK != OPERAND for step in (1, 2, 3)):
        fail(f"net {net.getName()}: wire opcode {index} is a rectangle without its offsets")
    return [wire.getData(index + step) for step in range(4)]


def decode(net):
    decoder = Decoder()
    decoder.begin(net.getWire())
    steps = []
    while True:
        opcode = decoder.next()
        if opcode == Decoder.END_DECODE:
            return steps
        if opcode in (Decoder.PATH, Decoder.JUNCTION, Decoder.SHORT, Decoder.VWIRE):
            junction = None if opcode == Decoder.PATH else decoder.getJunctionValue()
            steps.append([opcode, decoder.getLayer(), junction, None])
        elif opcode == Decoder.RULE:
            if not steps or steps[-1][0] not in (Decoder.PATH, Decoder.JUNCTION, Decoder.SHORT, Decoder.VWIRE):
                fail(f"net {net.getName()}: a rule that follows no path")
            steps[-1][3] = decoder.getRule()
        elif opcode == Decoder.POINT:
            steps.append([opcode, *decoder.getPoint()])
        elif opcode == Decoder.POINT_EXT:
            steps.append([opcode, *decoder.getPoint_ext()])
        elif opcode == Decoder.VIA:
            steps.append([opcode, decoder.getVia()])
        elif opcode == Decoder.TECH_VIA:
            steps.append([opcode, decoder.getTechVia()])
        elif opcode == Decoder.RECT:
            steps.append([opcode, *rect_offsets(net, decoder.getJunctionId())])
        elif opcode == Decoder.ITERM:
            steps.append([opcode, decoder.getITerm()])
        elif opcode == Decoder.BTERM:
            steps.append([opcode, decoder.getBTerm()])
        else:
            fail(f"net {net.getName()}: wire opcode {opcode} is not handled")


# Junction values are indices into the wire's opcode stream. The stream is
# written again index for index, which fixed_wire checks, so the old values
# still point at the same points.
def encode(net, steps):
    encoder = odb.dbWireEncoder()
    encoder.begin(net.getWire())
    index = 0
    while index < len(steps):
        opcode, *values = steps[index]
        if opcode == Decoder.PATH:
            layer, _, rule = values
            if rule:
                encoder.newPath(layer, "FIXED", rule)
            else:
                encoder.newPath(layer, "FIXED")
        elif opcode == Decoder.JUNCTION:
            # newPath writes the junction's own point, which comes next
            _, junction, rule = values
            index += 1
            point, *coords = steps[index]
            extra = [rule] if rule else []
            if point == Decoder.POINT:
                encoder.newPath(junction, "FIXED", *extra)
            elif point == Decoder.POINT_EXT:
                encoder.newPathExt(junction, coords[2], "FIXED", *extra)
            else:
                fail(f"net {net.getName()}: a junction without its point")
        elif opcode == Decoder.SHORT:
            layer, junction, rule = values
            encoder.newPathShort(junction, layer, "FIXED", *([rule] if rule else []))
        elif opcode == Decoder.VWIRE:
            layer, junction, rule = values
            encoder.newPathVirtualWire(junction, layer, "FIXED", *([rule] if rule else []))
        elif opcode in (Decoder.POINT, Decoder.POINT_EXT):
            encoder.addPoint(*values)
        elif opcode == Decoder.VIA:
            encoder.addVia(values[0])
        elif opcode == Decoder.TECH_VIA:
            encoder.addTechVia(values[0])
        elif opcode == Decoder.RECT:
            encoder.addRect(*values)
        elif opcode == Decoder.ITERM:
            encoder.addITerm(values[0])
        elif opcode == Decoder.BTERM:
            encoder.addBTerm(values[0])
        index += 1
    encoder.end()


def fixed_wire(net):
    wire = net.getWire()
    before = raw_wire(wire)
    shapes = wire_shapes(wire)

    # Mask colors are refused, because the decoder cannot return a via's
    # colors. The clearing color opcode after each tech via is written by
    # addTechVia itself.
    for opcode, value in before:
        if opcode & OPCODE_MASK == VIA_COLOR or (opcode & OPCODE_MASK == COLOR and value != 0):
            fail(f"net {net.getName()} has mask colors, which are not carried over")

    encode(net, decode(net))
    net.setWireType("FIXED")

    # Same stream but for the wire type of each path
    after = raw_wire(net.getWire())
    if len(after) != len(before):
        fail(f"net {net.getName()}: {len(before)} wire opcodes before, {len(after)} after")
    for index, ((old_opcode, old_value), (new_opcode, new_value)) in enumerate(zip(before, after)):
        expected = old_opcode
        if old_opcode & OPCODE_MASK in PATH_OPCODES:
            expected = (old_opcode & ~WIRE_TYPE_MASK) | WIRE_TYPE_FIXED
        if new_opcode != expected or new_value != old_value:
            fail(f"net {net.getName()}: wire opcode {index} was {old_opcode}/{old_value}, "
                 f"is {new_opcode}/{new_value}")

    if wire_shapes(net.getWire()) != shapes:
        fail(f"net {net.getName()}: the wire shapes changed")
    return len(shapes)


if len(sys.argv) != 4:
    fail("usage: clock_wires_fixed.py IN.odb NAMES.txt OUT.odb")
in_odb, names_file, out_odb = sys.argv[1:]
for path in (in_odb, names_file):
    if not os.path.isfile(path):
        fail(f"no file {path}")

with open(names_file) as stream:
    names = [line.strip() for line in stream if line.strip()]
if not names:
    fail(f"no net names in {names_file}")

db = odb.dbDatabase.create()
odb.read_db(db, in_odb)
block = db.getChip().getBlock()

fixed = 0
unwired = 0
shapes = 0
for name in names:
    net = block.findNet(name)
    if net is None:
        fail(f"no net {name} in {in_odb}")
    if net.getWire() is None:
        unwired += 1
        continue
    shapes += fixed_wire(net)
    fixed += 1
if fixed == 0:
    fail(f"none of the {len(names)} nets has a wire")

# write_db reports a file it cannot open but does not raise
if os.path.exists(out_odb):
    os.remove(out_odb)
odb.write_db(db, out_odb)
if not os.path.isfile(out_odb) or os.path.getsize(out_odb) == 0:
    fail(f"{out_odb} was not written")
print(f"clock wires fixed: {fixed} nets FIXED with {shapes} shapes unchanged, "
      f"{unwired} nets without a wire, written to {out_odb}")
