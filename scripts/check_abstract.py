# Abstract check

import bisect
import os
import re
import sys

import odb

USAGE = """usage: openroad -python -no_splash -exit scripts/check_abstract.py LEF DATABASE

Reads the LEF abstract back and checks it against the routed DATABASE:

  tuner_tracks  every reserved met4 track in a tuner crossing column is open
                from the south to the north edge (no met4 obstruction or pin
                within a minimum wire and its spacing of the track)
  coverage      every metal shape of the database (wires, vias, special wires,
                pins, cells and macros) lies inside the obstructions and pins
                of its layer
  pins          every pin of the database is in the abstract on its own layer
                and rectangle, on an edge of the die, and no other pin is

A tuner crossing column is an x range of the die that no macro footprint
covers, so that a met4 wire can cross the block from edge to edge there.
Cut layers are not judged: every cut lies inside the metal of the layers
above and below it. The exit status is 0 only when every check passes.

To see it fail, check the stock abstract, which obstructs all of met4:

  openroad -no_splash -exit <(echo "read_db build/flow/6_final.odb; write_abstract_lef -bloat_occupied_layers bloated.lef")
  openroad -python -no_splash -exit scripts/check_abstract.py bloated.lef build/flow/6_final.odb
"""

RESERVED_LAYER = "met4"
RESERVED_EVERY = 4
LISTED = 10


def say(text):
    print(text, flush=True)


def finish(code):
    sys.stdout.flush()
    os._exit(code)


# Parse the abstract
# Only the statements that an abstract of this block needs are read; any other line stops the check.
KEPT = re.compile(r"^(VERSION|BUSBITCHARS|DIVIDERCHAR|CLASS|FOREIGN|SYMMETRY|DIRECTION|USE|SHAPE|"
                  r"ANTENNAGATEAREA|ANTENNADIFFAREA|ANTENNAPARTIALMETALAREA|ANTENNAPARTIALCUTAREA|"
                  r"ANTENNAMODEL|DATABASE|PROPERTY)\b")


def read_lef(path):
    macro = None
    size = None
    origin = (0.0, 0.0)
    units = None
    pins = {}
    obstructions = {}
    section = None
    pin = None
    layer = None
    for number, raw in enumerate(open(path), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.replace(";", " ; ").split()
        key = words[0]
        if key == "UNITS":
            section = "units"
        elif key == "END" and len(words) > 1 and words[1] == "UNITS":
            section = None
        elif section == "units" and key == "DATABASE":
            units = float(words[2])
        elif key == "MACRO":
            if macro is not None:
                raise ValueError(f"line {number}: a second macro {words[1]}")
            macro = words[1]
        elif key == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif key == "ORIGIN":
            origin = (float(words[1]), float(words[2]))
        elif key == "PIN":
            pin = words[1]
            pins[pin] = []
            section = "pin"
        elif key == "PORT":
            section = "port"
        elif key == "OBS":
            section = "obs"
        elif key == "LAYER":
            layer = words[1]
            rest = [word for word in words[2:] if word != ";"]
            if rest and not (len(rest) == 2 and rest[0] in ("DESIGNRULEWIDTH", "SPACING")) and rest != ["EXCEPTPGNET"]:
                raise ValueError(f"line {number}: cannot read {line}")
        elif key == "RECT":
            values = [float(word) for word in words[1:5]]
            if len(words) < 6 or words[5] != ";":
                raise ValueError(f"line {number}: cannot read {line}")
            box = (values[0] + origin[0], values[1] + origin[1], values[2] + origin[0], values[3] + origin[1])
            box = (min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3]))
            if section == "port":
                pins[pin].append((layer, box))
            elif section == "obs":
                obstructions.setdefault(layer, []).append(box)
            else:
                raise ValueError(f"line {number}: a rectangle outside a port or the obstructions")
        elif key == "END":
            if section == "port":
                section = "pin"
            elif section == "pin" and len(words) > 1 and words[1] == pin:
                section = None
            elif section == "obs":
                section = None
            elif len(words) > 1 and words[1] in (macro, "LIBRARY"):
                section = None
            else:
                raise ValueError(f"line {number}: unexpected {line}")
        elif KEPT.match(line):
            continue
        else:
            raise ValueError(f"line {number}: cannot read {line}")
    if macro is None or size is None:
        raise ValueError("no macro with a size")
    return macro, size, units, pins, obstructions


# Index rectangles by x for coverage queries
class Cover:
    def __init__(self, boxes):
        self.boxes = sorted(boxes)
        self.starts = [box[0] for box in self.boxes]
        self.widest = max((box[2] - box[0] for box in self.boxes), default=0)

    def near(self, box):
        first = bisect.bisect_left(self.starts, box[0] - self.widest)
        last = bisect.bisect_right(self.starts, box[2])
        return [other for other in self.boxes[first:last]
                if other[2] > box[0] and other[0] < box[2] and other[3] > box[1] and other[1] < box[3]]

    def uncovered(self, box):
        """The parts of box that no rectangle covers."""
        pieces = [box]
        for other in self.near(box):
            remaining = []
            for piece in pieces:
                remaining.extend(subtract(piece, other))
            pieces = remaining
            if not pieces:
                break
        return pieces


def subtract(box, other):
    if other[0] >= box[2] or other[2] <= box[0] or other[1] >= box[3] or other[3] <= box[1]:
        return [box]
    pieces = []
    x0, y0, x1, y1 = box
    if other[1] > y0:
        pieces.append((x0, y0, x1, other[1]))
    if other[3] < y1:
        pieces.append((x0, other[3], x1, y1))
    low, high = max(y0, other[1]), min(y1, other[3])
    if other[0] > x0:
        pieces.append((x0, low, other[0], high))
    if other[2] < x1:
        pieces.append((other[2], low, x1, high))
    return pieces


# Collect the database's metal shapes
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


ORIENTS = {
    "R0": lambda x, y: (x, y), "MX": lambda x, y: (x, -y), "MY": lambda x, y: (-x, y),
    "R180": lambda x, y: (-x, -y), "R90": lambda x, y: (-y, x), "R270": lambda x, y: (y, -x),
    "MXR90": lambda x, y: (y, x), "MYR90": lambda x, y: (-y, -x),
}


def placed(inst, box):
    turn = ORIENTS[str(inst.getOrient())]
    ox, oy = inst.getOrigin()
    (ax, ay), (bx, by) = turn(box[0], box[1]), turn(box[2], box[3])
    return (ox + min(ax, bx), oy + min(ay, by), ox + max(ax, bx), oy + max(ay, by))


master_shapes = {}


def shapes_of_master(master, metal):
    """Macros keep every shape; a standard cell is judged by the bounding box of its shapes on each layer."""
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
        found = [(layer, box) for layer, box in found if layer in metal]
        if not master.isBlock():
            bounds = {}
            for layer, box in found:
                old = bounds.get(layer, box)
                bounds[layer] = (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))
            found = list(bounds.items())
        master_shapes[name] = found
    return master_shapes[name]


# Read the inputs
arguments = [argument for argument in sys.argv[1:] if argument]
if arguments and arguments[0] in ("-h", "--help"):
    print(USAGE)
    finish(0)
if len(arguments) != 2:
    say("check_abstract: FAIL, give the abstract and the database")
    finish(2)
lef_path, database_path = arguments
for path in (lef_path, database_path):
    if not os.path.isfile(path):
        say(f"check_abstract: FAIL, cannot read {path}")
        finish(2)
say(f"check_abstract: reading {lef_path}")
try:
    macro, size, units, lef_pins, lef_obstructions = read_lef(lef_path)
except (ValueError, IndexError) as error:
    say(f"check_abstract: FAIL, cannot parse {lef_path}: {error}")
    finish(2)
say(f"check_abstract: reading {database_path}")
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
if database.getChip() is None or database.getChip().getBlock() is None:
    say(f"check_abstract: FAIL, {database_path} holds no design")
    finish(2)
block = database.getChip().getBlock()
tech = database.getTech()
dbu = tech.getDbUnitsPerMicron()
die = block.getDieArea()
routed = sum(1 for net in block.getNets() if net.getWire() is not None)
say(f"check_abstract: macro {macro}, {len(lef_pins)} pins, obstructions on {' '.join(sorted(lef_obstructions))}; "
    f"database {block.getName()} with {routed} routed nets")


def to_dbu(box):
    return tuple(int(round(value * dbu)) + offset for value, offset in
                 zip(box, (die.xMin(), die.yMin(), die.xMin(), die.yMin())))


def um(value):
    return f"{value / dbu:.3f}"


results = []
if macro != block.getName():
    results.append(("macro", "FAIL", f"the abstract is of {macro}, the database of {block.getName()}"))
if abs(size[0] * dbu - die.dx()) > 1 or abs(size[1] * dbu - die.dy()) > 1:
    results.append(("size", "FAIL", f"SIZE {size[0]} BY {size[1]} against a die of {um(die.dx())} x {um(die.dy())} um"))

layers = {name: [to_dbu(box) for box in boxes] for name, boxes in lef_obstructions.items()}
for name, boxes in lef_pins.items():
    for layer_name, box in boxes:
        layers.setdefault(layer_name, []).append(to_dbu(box))
covers = {name: Cover(boxes) for name, boxes in layers.items()}

# Find the reserved tracks and the tuner crossing columns
layer = tech.findLayer(RESERVED_LAYER)
grid = block.findTrackGrid(layer) if layer is not None else None
core = block.getCoreArea()
tracks = []
if grid is not None:
    inside = [x for x in grid.getGridX() if core.xMin() <= x <= core.xMax()]
    tracks = inside[::RESERVED_EVERY]
half = layer.getWidth() // 2 + layer.getSpacing() if layer is not None else 0
macros = sorted((inst.getBBox().xMin(), inst.getBBox().xMax()) for inst in block.getInsts()
                if inst.getMaster().isBlock() and inst.isPlaced())
columns = []
left = die.xMin()
for low, high in macros:
    if low > left:
        columns.append((left, low))
    left = max(left, high)
if left < die.xMax():
    columns.append((left, die.xMax()))


# Check a: reserved tracks across the columns
def check_tracks():
    if len(tracks) < 2:
        return "FAIL", f"no reserved {RESERVED_LAYER} tracks found in the database"
    if not macros:
        return "FAIL", "no placed macro in the database"
    say(f"tuner_tracks: {len(tracks)} reserved tracks from x = {um(tracks[0])} um, pitch {um(tracks[1] - tracks[0])} um; "
        f"open means no {RESERVED_LAYER} rectangle within {um(half)} um of the track")
    blocked = []
    checked = 0
    cover = covers.get(RESERVED_LAYER, Cover([]))
    for low, high in columns:
        inside = [x for x in tracks if x - half >= low and x + half <= high]
        open_count = 0
        for x in inside:
            corridor = (x - half, die.yMin(), x + half, die.yMax())
            found = cover.near(corridor)
            if found:
                blocked.append((x, found[0]))
            else:
                open_count += 1
        checked += len(inside)
        span = f", x = {um(inside[0])} to {um(inside[-1])} um" if inside else ""
        say(f"  column x = {um(low)} to {um(high)} um: {len(inside)} reserved tracks{span}, {open_count} open")
    for x, box in blocked[:LISTED]:
        say(f"    track x = {um(x)} um blocked by ({um(box[0])} {um(box[1])}) ({um(box[2])} {um(box[3])})")
    if checked == 0:
        return "FAIL", f"no reserved track lies in the {len(columns)} columns"
    return ("PASS" if not blocked else "FAIL"), \
        f"{checked - len(blocked)} of {checked} reserved tracks in {len(columns)} columns open from edge to edge"


# Check b: every metal shape inside the obstructions and pins
def check_coverage():
    metal = {item.getName() for item in tech.getLayers() if item.getType() == "ROUTING"}
    counts = {}
    missed = []

    def judge(kind, owner, layer_name, box):
        if layer_name not in metal:
            return
        counts[layer_name] = counts.get(layer_name, 0) + 1
        cover = covers.get(layer_name)
        pieces = cover.uncovered(box) if cover is not None else [box]
        if pieces:
            missed.append((kind, owner, layer_name, pieces[0]))

    for net in block.getNets():
        for layer_name, box in wire_shapes(net):
            judge("wire", net.getName(), layer_name, box)
        for layer_name, box in special_shapes(net):
            judge("special wire", net.getName(), layer_name, box)
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                judge("pin", bterm.getName(), box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for inst in block.getInsts():
        if not inst.isPlaced():
            judge("unplaced cell", inst.getName(), "met1", (die.xMax(), die.yMax(), die.xMax() + 1, die.yMax() + 1))
            continue
        for layer_name, box in shapes_of_master(inst.getMaster(), metal):
            judge("cell", inst.getName(), layer_name, placed(inst, box))
    for fill in block.getFills():
        rect = fill.getRect()
        judge("fill", "fill", fill.getTechLayer().getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
    say("coverage: shapes judged by layer: " + ", ".join(f"{name} {count}" for name, count in sorted(counts.items())))
    for kind, owner, layer_name, box in missed[:LISTED]:
        say(f"    {kind} {owner} on {layer_name}: ({um(box[0])} {um(box[1])}) ({um(box[2])} {um(box[3])}) uncovered")
    if not counts:
        return "FAIL", "no metal shape found in the database"
    return ("PASS" if not missed else "FAIL"), f"{len(missed)} of {sum(counts.values())} shapes outside the obstructions and pins"


# Check c: pins on their own layers and edges
def check_pins():
    bad = []
    names = set()
    for bterm in block.getBTerms():
        name = bterm.getName()
        names.add(name)
        wanted = sorted((box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                        for bpin in bterm.getBPins() for box in bpin.getBoxes())
        if name not in lef_pins:
            bad.append(f"{name} missing")
            continue
        found = sorted((layer_name, to_dbu(box)) for layer_name, box in lef_pins[name])
        if len(found) != len(wanted) or any(a[0] != b[0] or max(abs(p - q) for p, q in zip(a[1], b[1])) > 1
                                            for a, b in zip(found, wanted)):
            bad.append(f"{name} differs from the database")
            continue
        for layer_name, box in found:
            if not (box[0] <= die.xMin() or box[1] <= die.yMin() or box[2] >= die.xMax() or box[3] >= die.yMax()):
                bad.append(f"{name} on {layer_name} away from the die edges")
    extra = sorted(set(lef_pins) - names)
    bad.extend(f"{name} not in the database" for name in extra)
    for line in bad[:LISTED]:
        say(f"    {line}")
    return ("PASS" if not bad else "FAIL"), f"{len(bad)} faults in {len(names)} pins"


for name, check in (("tuner_tracks", check_tracks), ("coverage", check_coverage), ("pins", check_pins)):
    try:
        verdict, detail = check()
    except Exception as error:
        verdict, detail = "FAIL", f"the check stopped: {error!r}"
    results.append((name, verdict, detail))

say("")
for name, verdict, detail in results:
    say(f"CHECK {name}: {detail}: {verdict}")
passed = all(verdict == "PASS" for name, verdict, detail in results)
say(f"check_abstract: {'PASS' if passed else 'FAIL'}")
finish(0 if passed else 1)
