# Manifest of the hand-off views

import argparse
import datetime
import hashlib
import os
import re
import sys

import klayout.db

SRAMS = ("sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8")
CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")
MODES = ("func", "shift")


def say(text):
    print(f"views_manifest: {text}", flush=True)


def stop(text):
    say(f"FAIL, {text}")
    sys.exit(1)


parser = argparse.ArgumentParser(description="Lists the hand-off views with their sources, run and commit.")
parser.add_argument("views", help="the views folder")
parser.add_argument("--run", required=True, help="name of the run that built the database")
parser.add_argument("--commit", required=True, help="commit that the run built")
parser.add_argument("--database", required=True, help="the final database")
parser.add_argument("--parasitics", required=True, help="folder of the sign-off extraction")
arguments = parser.parse_args()

# Name every expected file
expected = [
    ("bootstrap_detector.gds", "layout, standard cells and the SRAM layouts merged", "6_final.gds"),
    ("bootstrap_detector.lef", "abstract, reserved met4 tracks left open (flow/abstract.py)", "6_final.odb"),
    ("bootstrap_detector.v", "netlist without supply pins", "6_final.v"),
    ("bootstrap_detector_power.v", "netlist with supply pins", "6_final_power.v"),
]
for corner in CORNERS:
    expected.append((f"bootstrap_detector_{corner}.lib", f"timing model at {corner} (flow/views.tcl)",
                     f"6_final.odb and {corner}.spef"))
for corner in CORNERS:
    expected.append((f"bootstrap_detector_{corner}.spef", f"parasitics at {corner}, sign-off extraction",
                     f"{corner}.spef"))
for mode in MODES:
    expected.append((f"bootstrap_detector_{mode}.sdc", f"boundary constraints of mode {mode} (flow/boundary_sdc.tcl)",
                     f"flow/sdc/bootstrap_detector_{mode}.sdc"))
missing = [name for name, kind, source in expected if not os.path.isfile(os.path.join(arguments.views, name))]
if missing:
    stop(f"missing in {arguments.views}: {' '.join(missing)}")

# Check that the SRAM layouts are in the GDS
layout = klayout.db.Layout()
layout.read(os.path.join(arguments.views, "bootstrap_detector.gds"))
tops = [cell.name for cell in layout.top_cells()]
if tops != ["bootstrap_detector"]:
    stop(f"the GDS has top cells {tops}")
for sram in SRAMS:
    cell = layout.cell(sram)
    if cell is None or cell.bbox().empty() or cell.child_cells() == 0:
        stop(f"the GDS holds no layout of {sram}")
placed = {sram: 0 for sram in SRAMS}
for instance in layout.cell("bootstrap_detector").each_inst():
    name = instance.cell.name
    if name in placed:
        placed[name] += 1
say("GDS holds " + ", ".join(f"{count} x {name}" for name, count in placed.items()))
if placed[SRAMS[0]] != 8 or placed[SRAMS[1]] != 2:
    stop("the GDS does not place the ten SRAMs")

# Check that the SPEF files are of this design
for corner in CORNERS:
    with open(os.path.join(arguments.views, f"bootstrap_detector_{corner}.spef")) as spef:
        head = spef.read(4000)
    if not re.search(r'\*DESIGN\s+"?bootstrap_detector"?', head):
        stop(f"bootstrap_detector_{corner}.spef is not of bootstrap_detector")


# Write the manifest
def digest(path):
    value = hashlib.sha256()
    with open(path, "rb") as source:
        for chunk in iter(lambda: source.read(1 << 20), b""):
            value.update(chunk)
    return value.hexdigest()


built = datetime.datetime.fromtimestamp(os.path.getmtime(arguments.database), datetime.timezone.utc)
lines = [
    "Hand-off views of bootstrap_detector",
    "",
    f"run:          {arguments.run}",
    f"commit:       {arguments.commit}",
    f"database:     {os.path.abspath(arguments.database)}, written {built:%Y-%m-%d %H:%M} UTC",
    f"parasitics:   {os.path.abspath(arguments.parasitics)}",
    "",
    f"{'file':36} {'bytes':>12}  {'sha256':16}  {'from':40} what",
]
for name, kind, source in expected:
    path = os.path.join(arguments.views, name)
    lines.append(f"{name:36} {os.path.getsize(path):12d}  {digest(path)[:16]}  {source:40} {kind}")
with open(os.path.join(arguments.views, "MANIFEST.txt"), "w") as manifest:
    manifest.write("\n".join(lines) + "\n")
say(f"wrote {os.path.join(arguments.views, 'MANIFEST.txt')}, {len(expected)} files of run {arguments.run} at {arguments.commit}")
