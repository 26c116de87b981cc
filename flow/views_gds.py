import sys

import klayout.db as db

source, target = sys.argv[1], sys.argv[2]
macro_gds = sys.argv[3:]

layout = db.Layout()
layout.read(source)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"{source}: {len(tops)} top cells")


def empty(cell):
    if cell.child_cells() > 0:
        return False
    return all(cell.shapes(layer).is_empty() for layer in layout.layer_indexes())


# macros
# A layout written before the merge holds each macro as an empty cell of its name. The kit's GDS
# is then read over it, which fills the cells of the same names.
for path in macro_gds:
    name = path.rsplit("/", 1)[-1].removesuffix(".gds")
    cell = layout.cell(name)
    if cell is None:
        sys.exit(f"{source}: no cell {name}")
    if empty(cell):
        layout.read(path)
        if empty(layout.cell(name)):
            sys.exit(f"{path}: {name} stays empty")
        print(f"{name}: merged from {path}")
    else:
        print(f"{name}: already merged")

layout.write(target)
