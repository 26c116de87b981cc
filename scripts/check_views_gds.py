import re
import sys

import klayout.db as db

gds, def_file = sys.argv[1], sys.argv[2]
passed = failed = 0


def result(name, ok, detail):
    global passed, failed
    if ok:
        passed += 1
    else:
        failed += 1
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")


def finish():
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


# die and macros of the final database, from its DEF
die = None
units = None
macros = {}
design = None
with open(def_file) as handle:
    components = False
    for line in handle:
        if units is None and (match := re.match(r"UNITS DISTANCE MICRONS (\d+)", line)):
            units = int(match.group(1))
        elif design is None and (match := re.match(r"DESIGN (\S+)", line)):
            design = match.group(1)
        elif die is None and (match := re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)):
            die = [int(value) / units for value in match.groups()]
        elif line.startswith("COMPONENTS"):
            components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif components and (match := re.match(r"\s*- \S+ (RM_\S+)", line)):
            macros[match.group(1)] = macros.get(match.group(1), 0) + 1
if die is None or design is None or not macros:
    result("inputs", False, f"{def_file}: no die, design name or macros")
    finish()

layout = db.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
result("gds_top", tops == [design], f"top cells {tops}")
top = layout.cell(design)
if top is None:
    finish()

box = top.dbbox()
found = [box.left, box.bottom, box.right, box.top]
result("gds_box", all(abs(a - b) < 0.001 for a, b in zip(found, die)), f"bounding box {found}, die {die} um")

# macros, each with its own content and placed as often as in the database
for name, count in sorted(macros.items()):
    cell = layout.cell(name)
    if cell is None:
        result(f"gds_{name}", False, "no cell")
        continue
    shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    placed = sum(1 for inst in top.each_inst() if inst.cell_index == cell.cell_index())
    result(f"gds_{name}", (shapes > 0 or cell.child_cells() > 0) and placed == count,
           f"{shapes} shapes and {cell.child_cells()} subcells, placed {placed} times, {count} in the database")

finish()
