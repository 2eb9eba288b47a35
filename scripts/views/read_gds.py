import re
import sys

import pya


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


header = open(pins).readline()
match = re.search(r"die ([0-9.]+) x ([0-9.]+) um", header)
if not match:
    fail(f"{pins}: no die size in '{header.strip()}'")
width, height = float(match.group(1)), float(match.group(2))

layout = pya.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    fail(f"{gds} cannot be read: {error}")

tops = [cell.name for cell in layout.top_cells()]
if tops != ["bisha_dpd"]:
    fail(f"top cells {tops}, expected bisha_dpd alone")
top = layout.top_cell()

# shapes within the outline
box = top.dbbox()
if box.left < -0.001 or box.bottom < -0.001 or box.right > width + 0.001 or box.top > height + 0.001:
    fail(f"layout {box} reaches outside the die {width} x {height} um")

counts = {}
for instance in top.each_inst():
    name = instance.cell.name
    kind = "filler" if name.startswith("FILLER") else "register file" if name.startswith("fakeregfile") else "other"
    counts[kind] = counts.get(kind, 0) + 1
empty = sorted({instance.cell.name for instance in top.each_inst() if instance.cell.bbox().empty()})
if counts.get("filler", 0) == 0:
    fail("no filler cells in the layout")
if [name for name in empty if not name.startswith("fakeregfile")]:
    fail(f"empty cells other than the register files: {empty}")

print(f"{gds.split('/')[-1]}: top cell bisha_dpd, {box.width():.3f} x {box.height():.3f} um of shapes, "
      f"{top.child_instances()} cell references, {counts.get('filler', 0)} fillers, empty cells {', '.join(empty)}")
print("PASS layout read back")
