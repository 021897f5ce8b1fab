"""Read-back of the hand-off GDS in KLayout: top cell, cells and layers against the database's figures."""

import argparse
import re
import sys

import klayout.db as kdb


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--expected", required=True, help="expected.tsv of the hand-off")
parser.add_argument("--tech", required=True, help="KLayout technology file of the kit, for its layer map")
arguments = parser.parse_args()

expected = {}
with open(arguments.expected) as file:
    for line in file:
        key, _, value = line.rstrip("\n").partition("\t")
        expected[key] = value

# Drawn metal and via layers by the kit's layer map
with open(arguments.tech) as file:
    entries = re.findall(r"'(\w+) : (\d+)/(\d+)'", file.read())
drawn = {name: (int(layer), int(datatype)) for name, layer, datatype in entries if re.fullmatch(r"M[1-9]|V[1-8]", name)}
if len(drawn) != 17:
    fail(f"the layer map of {arguments.tech} gave {len(drawn)} of the layers M1 to M9 and V1 to V8")

layout = kdb.Layout()
try:
    layout.read(arguments.gds)
except RuntimeError as error:
    fail(f"{arguments.gds} can't be read: {error}")

# Top cell
tops = [cell.name for cell in layout.top_cells()]
if tops != ["blanding_atr"]:
    fail(f"top cells {', '.join(tops) or 'none'}, expected blanding_atr")
top = layout.top_cell()

# Every master of the database as a cell below the top
cells = {layout.cell(index).name for index in top.called_cells()}
masters = set(expected["masters"].split())
missing = sorted(masters - cells)
if missing:
    fail(f"{len(missing)} masters of the database are no cells of the GDS: {', '.join(missing[:10])}")
instances = sum(1 for _ in top.each_inst())
if instances < int(expected["instances"]):
    fail(f"{instances} instances in the top cell, the database has {expected['instances']}")

# Layers with shapes
layers = set()
for info in layout.layer_infos():
    index = layout.layer(info)
    if not top.bbox_per_layer(index).empty():
        layers.add((info.layer, info.datatype))
empty = sorted(name for name, pair in drawn.items() if pair not in layers)
if empty:
    fail(f"no shapes on {', '.join(empty)}")

# Outline against the database's die
width = top.dbbox().width()
height = top.dbbox().height()
die_width, die_height = (float(value) for value in expected["die_um"].split())
if abs(width - die_width) > 0.5 or abs(height - die_height) > 0.5:
    fail(f"top cell {width:.3f} by {height:.3f} um, the die is {die_width:.3f} by {die_height:.3f} um")

print(f"{arguments.gds}: top cell blanding_atr, {width:.3f} by {height:.3f} um, {len(cells) + 1} cells"
      f" ({len(masters)} masters of the database), {instances} instances in the top cell, {len(layers)} layers"
      f" with shapes, M1 to M9 and V1 to V8 among them")
print(f"PASS: {arguments.gds}")
