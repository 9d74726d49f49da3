# LEF abstract for the chip top

import bisect
import os
import sys

import odb

USAGE = """usage: openroad -python -no_splash -exit flow/abstract.py DATABASE LEF

Writes the abstract of the block in DATABASE to LEF: the pins as placed, with
the antenna areas of their nets, and obstructions over every layer that the
block uses. On met4 the obstruction leaves each reserved track open wherever
no shape of the block lies on it, so that the chip top can route its tuner
wiring across the block.
"""

RESERVED_LAYER = "met4"
RESERVED_EVERY = 4


def say(text):
    print(f"abstract: {text}", flush=True)


def stop(text):
    say(text)
    sys.stdout.flush()
    os._exit(1)


arguments = [argument for argument in sys.argv[1:] if argument]
if len(arguments) != 2 or arguments[0] in ("-h", "--help"):
    print(USAGE)
    os._exit(2)
database_path, lef_path = arguments
if not os.path.isfile(database_path):
    stop(f"cannot read {database_path}")

# Read the database
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
if database.getChip() is None or database.getChip().getBlock() is None:
    stop(f"{database_path} holds no design")
block = database.getChip().getBlock()
tech = database.getTech()
dbu = tech.getDbUnitsPerMicron()
die = block.getDieArea()
say(f"read {database_path}, design {block.getName()}, die {die.dx() / dbu:.2f} x {die.dy() / dbu:.2f} um")


def microns(value):
    return f"{value / dbu:.3f}".rstrip("0").rstrip(".")


# Transform master coordinates into block coordinates
def placed(inst, box):
    x0, y0, x1, y1 = box
    ox, oy = inst.getOrigin()
    orient = str(inst.getOrient())
    corners = []
    for x, y in ((x0, y0), (x1, y1)):
        if orient == "R0":
            corners.append((x, y))
        elif orient == "MX":
            corners.append((x, -y))
        elif orient == "MY":
            corners.append((-x, y))
        elif orient == "R180":
            corners.append((-x, -y))
        elif orient == "R90":
            corners.append((-y, x))
        elif orient == "R270":
            corners.append((y, -x))
        elif orient == "MXR90":
            corners.append((y, x))
        elif orient == "MYR90":
            corners.append((-y, -x))
        else:
            stop(f"{inst.getName()} has orientation {orient}")
    (ax, ay), (bx, by) = corners
    return (ox + min(ax, bx), oy + min(ay, by), ox + max(ax, bx), oy + max(ay, by))


# Collect master shapes by layer
master_shapes = {}


def shapes_of_master(master):
    name = master.getName()
    if name not in master_shapes:
        found = []
        for box in master.getObstructions():
            if box.getTechLayer() is not None:
                found.append((box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                for box in mpin.getGeometry():
                    if box.getTechLayer() is not None:
                        found.append((box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
        master_shapes[name] = found
    return master_shapes[name]


def via_boxes(via, x, y):
    return [(box.getTechLayer().getName(), (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
            for box in via.getBoxes() if box.getTechLayer() is not None]


def wire_shapes(net):
    found = []
    wire = net.getWire()
    if wire is None:
        return found
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        step = odb.dbWirePathShape()
        while paths.getNextShape(step):
            shape = step.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                found.extend(via_boxes(via, x, y))
            else:
                found.append((step.layer.getName(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))
    return found


def special_shapes(net):
    found = []
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                via = sbox.getTechVia() or sbox.getBlockVia()
                x, y = sbox.getViaXY()
                found.extend(via_boxes(via, x, y))
            else:
                found.append((sbox.getTechLayer().getName(), (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())))
    return found


# Find the layers in use and the shapes on the reserved layer
routing_layers = [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"]
used = set()
reserved_shapes = []


def take(layer, box):
    used.add(layer)
    if layer == RESERVED_LAYER:
        reserved_shapes.append(box)


wired = 0
for net in block.getNets():
    for layer, box in special_shapes(net) + wire_shapes(net):
        take(layer, box)
    if net.getWire() is not None:
        wired += 1
for inst in block.getInsts():
    for layer, box in shapes_of_master(inst.getMaster()):
        if layer == RESERVED_LAYER:
            take(layer, placed(inst, box))
        else:
            used.add(layer)
for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            take(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
for fill in block.getFills():
    rect = fill.getRect()
    take(fill.getTechLayer().getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
say(f"{wired} routed nets, {len(reserved_shapes)} shapes on {RESERVED_LAYER}, "
    f"layers in use: {' '.join(name for name in routing_layers if name in used)}")

# Find the reserved tracks
layer = tech.findLayer(RESERVED_LAYER)
grid = block.findTrackGrid(layer)
if layer is None or grid is None or layer.getDirection() != "VERTICAL":
    stop(f"no vertical {RESERVED_LAYER} track grid")
core = block.getCoreArea()
inside = [x for x in grid.getGridX() if core.xMin() <= x <= core.xMax()]
tracks = inside[::RESERVED_EVERY]
if len(tracks) < 2:
    stop(f"no reserved tracks in the core")

# Open a corridor round each track
# A corridor is as wide as a minimum wire with its spacing on each side; the block's own obstruction on every
# reserved track keeps its other shapes at least that far away, so the corridor holds only shapes placed on the track.
half = layer.getWidth() // 2 + layer.getSpacing()
say(f"{len(tracks)} reserved tracks from x = {microns(tracks[0])} um, pitch {microns(tracks[1] - tracks[0])} um, "
    f"corridors {microns(2 * half)} um wide")
reserved_shapes.sort(key=lambda box: box[0])
starts = [box[0] for box in reserved_shapes]
widest = max((box[2] - box[0] for box in reserved_shapes), default=0)


def closed_spans(x):
    low, high = x - half, x + half
    spans = []
    # Shapes are sorted by left edge, so only those that start within the widest shape's reach can meet the corridor.
    first = bisect.bisect_left(starts, low - widest)
    last = bisect.bisect_left(starts, high)
    for box in reserved_shapes[first:last]:
        if box[2] > low and box[0] < high:
            spans.append((max(box[1], die.yMin()), min(box[3], die.yMax())))
    spans.sort()
    merged = []
    for start, end in spans:
        if merged and start <= merged[-1][1]:
            merged[-1] = (merged[-1][0], max(merged[-1][1], end))
        else:
            merged.append((start, end))
    return merged


# Build the obstruction on the reserved layer
# Strips between corridors run the full height; inside a corridor only its closed spans are obstructed.
reserved_rects = []
left = die.xMin()
open_tracks = 0
for x in tracks:
    if x - half > left:
        reserved_rects.append((left, die.yMin(), x - half, die.yMax()))
    spans = closed_spans(x)
    if not spans:
        open_tracks += 1
    for start, end in spans:
        reserved_rects.append((x - half, start, x + half, end))
    left = x + half
if left < die.xMax():
    reserved_rects.append((left, die.yMin(), die.xMax(), die.yMax()))
say(f"{open_tracks} reserved tracks open from the south to the north edge, "
    f"{len(tracks) - open_tracks} closed in part, {len(reserved_rects)} {RESERVED_LAYER} obstruction rectangles")


# Sum the antenna areas on each pin's net
def antenna_areas(net):
    gate = 0.0
    diffusion = 0.0
    if net is None:
        return gate, diffusion
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        if mterm.hasDefaultAntennaModel():
            model = mterm.getDefaultAntennaModel()
            gate += sum(area for area, layer_name in model.getGateArea())
        diffusion += sum(area for area, layer_name in mterm.getDiffArea())
    return gate, diffusion


# Write the abstract
def rect_text(box):
    return f"RECT {microns(box[0] - die.xMin())} {microns(box[1] - die.yMin())} " \
           f"{microns(box[2] - die.xMin())} {microns(box[3] - die.yMin())} ;"


def pin_order(bterm):
    name = bterm.getName()
    base, _, index = name.partition("[")
    return (base, int(index.rstrip("]")) if index.rstrip("]").isdigit() else -1)


lines = [
    f"# Abstract of {block.getName()}, written by flow/abstract.py from {os.path.basename(database_path)}",
    "VERSION 5.8 ;",
    'BUSBITCHARS "[]" ;',
    'DIVIDERCHAR "/" ;',
    "UNITS",
    f"  DATABASE MICRONS {dbu} ;",
    "END UNITS",
    "",
    f"MACRO {block.getName()}",
    "  CLASS BLOCK ;",
    f"  FOREIGN {block.getName()} 0 0 ;",
    "  ORIGIN 0 0 ;",
    f"  SIZE {microns(die.dx())} BY {microns(die.dy())} ;",
    "  SYMMETRY X Y ;",
]
directions = {"INPUT": "INPUT", "OUTPUT": "OUTPUT", "INOUT": "INOUT", "FEEDTHRU": "FEEDTHRU"}
uses = {"SIGNAL": "SIGNAL", "POWER": "POWER", "GROUND": "GROUND", "CLOCK": "CLOCK", "ANALOG": "ANALOG"}
pin_count = 0
for bterm in sorted(block.getBTerms(), key=pin_order):
    lines.append(f"  PIN {bterm.getName()}")
    lines.append(f"    DIRECTION {directions[bterm.getIoType()]} ;")
    lines.append(f"    USE {uses[bterm.getSigType()]} ;")
    if bterm.getSigType() == "SIGNAL":
        gate, diffusion = antenna_areas(bterm.getNet())
        if gate > 0:
            lines.append(f"    ANTENNAGATEAREA {gate:.4f} ;")
        if diffusion > 0:
            lines.append(f"    ANTENNADIFFAREA {diffusion:.4f} ;")
    for bpin in bterm.getBPins():
        lines.append("    PORT")
        for box in bpin.getBoxes():
            lines.append(f"      LAYER {box.getTechLayer().getName()} ;")
            lines.append(f"        {rect_text((box.xMin(), box.yMin(), box.xMax(), box.yMax()))}")
        lines.append("    END")
    lines.append(f"  END {bterm.getName()}")
    pin_count += 1
lines.append("  OBS")
whole = (die.xMin(), die.yMin(), die.xMax(), die.yMax())
for name in routing_layers:
    if name not in used:
        continue
    if name == RESERVED_LAYER:
        # Treat the strips as minimum-width metal for spacing, because a strip stands for narrow wires and straps,
        # and a tuner wire on the track keeps the minimum spacing to them.
        lines.append(f"    LAYER {name} DESIGNRULEWIDTH {microns(layer.getWidth())} ;")
        for box in reserved_rects:
            lines.append(f"      {rect_text(box)}")
    else:
        lines.append(f"    LAYER {name} ;")
        lines.append(f"      {rect_text(whole)}")
lines.append("  END")
lines.append(f"END {block.getName()}")
lines.append("")
lines.append("END LIBRARY")

os.makedirs(os.path.dirname(os.path.abspath(lef_path)), exist_ok=True)
with open(lef_path, "w") as out:
    out.write("\n".join(lines) + "\n")
say(f"wrote {lef_path}: {pin_count} pins, obstructions on {len([n for n in routing_layers if n in used])} layers")
sys.stdout.flush()
os._exit(0)
