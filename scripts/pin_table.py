# Pin table for the integration notes

import os
import sys

import odb

USAGE = """usage: openroad -python -no_splash -exit scripts/pin_table.py DATABASE [RST]

Prints the block's pins from DATABASE as reStructuredText tables: every signal
pin with its edge, layer and position, and the supply pins by edge. With RST,
the tables replace the lines between '.. pin table begin' and '.. pin table
end' in that file instead.
"""

BEGIN = ".. pin table begin"
END = ".. pin table end"


def finish(code):
    sys.stdout.flush()
    os._exit(code)


arguments = [argument for argument in sys.argv[1:] if argument]
if not arguments or arguments[0] in ("-h", "--help") or len(arguments) > 2:
    print(USAGE)
    finish(2)
path = arguments[0]
if not os.path.isfile(path):
    print(f"pin_table: cannot read {path}")
    finish(2)
database = odb.dbDatabase.create()
odb.read_db(database, path)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()


def edge_of(box):
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMin() <= die.yMin():
        return "south"
    if box.yMax() >= die.yMax():
        return "north"
    return "inside"


def position(edge, box):
    """Centre of the pin along its edge, x on south and north, y on west and east."""
    if edge in ("south", "north"):
        return "x", (box.xMin() + box.xMax()) / 2 / dbu
    return "y", (box.yMin() + box.yMax()) / 2 / dbu


def along(edge, box):
    """Width of the pin along its edge."""
    return (box.getDX() if edge in ("south", "north") else box.getDY()) / dbu


def pin_order(bterm):
    base, _, index = bterm.getName().partition("[")
    return (base, int(index.rstrip("]")) if index else -1)


# Signal pins
edge_order = {"west": 0, "south": 1, "east": 2, "north": 3, "inside": 4}
rows = []
supplies = []
for bterm in sorted(block.getBTerms(), key=pin_order):
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not boxes:
        print(f"pin_table: {bterm.getName()} is not placed")
        finish(1)
    if bterm.getSigType() in ("POWER", "GROUND"):
        supplies.append((bterm, boxes))
        continue
    box = boxes[0]
    edge = edge_of(box)
    axis, value = position(edge, box)
    width = along(edge, box)
    rows.append((edge_order[edge], value, bterm.getName(), bterm.getIoType().lower(), edge,
                 box.getTechLayer().getName(), f"{axis} = {value:.3f}", f"{width:.2f}"))
rows.sort()
lines = [
    ".. list-table::",
    "   :header-rows: 1",
    "",
    "   * - Pin",
    "     - Dir",
    "     - Edge",
    "     - Layer",
    "     - Centre (um)",
    "     - Width (um)",
]
for row in rows:
    lines.append(f"   * - ``{row[2]}``")
    lines.extend(f"     - {value}" for value in row[3:])

# Supply pins, by edge
lines.extend(["", ".. list-table::", "   :header-rows: 1", "", "   * - Pin", "     - Edge", "     - Layer",
              "     - Pins", "     - Centres (um)", "     - Width (um)"])
for bterm, boxes in supplies:
    by_edge = {}
    for box in boxes:
        by_edge.setdefault((edge_of(box), box.getTechLayer().getName()), []).append(box)
    for (edge, layer), found in sorted(by_edge.items(), key=lambda item: edge_order[item[0][0]]):
        centres = sorted(position(edge, box)[1] for box in found)
        axis = position(edge, found[0])[0]
        steps = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
        if len(steps) == 1:
            where = f"{axis} = {centres[0]:.2f} to {centres[-1]:.2f}, every {steps.pop():.2f}"
        else:
            where = f"{axis} = " + ", ".join(f"{value:.2f}" for value in centres)
        width = along(edge, found[0])
        lines.extend([f"   * - ``{bterm.getName()}``", f"     - {edge}", f"     - {layer}", f"     - {len(found)}",
                      f"     - {where}", f"     - {width:.2f}"])

if len(arguments) == 1:
    print("\n".join(lines))
    finish(0)

# Replace the tables in the document
target = arguments[1]
text = open(target).read().split("\n")
if BEGIN not in text or END not in text:
    print(f"pin_table: {target} has no '{BEGIN}' and '{END}' lines")
    finish(1)
first, last = text.index(BEGIN), text.index(END)
text = text[:first + 1] + [""] + lines + [""] + text[last:]
with open(target, "w") as out:
    out.write("\n".join(text))
print(f"pin_table: {len(rows)} signal pins and {len(supplies)} supply pins written into {target}")
finish(0)
