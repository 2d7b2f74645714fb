import sys

import klayout.db as db

layout = db.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    print(f"gds: {gds} has top cells {tops}, not {design}")
    sys.exit(1)

# every hard macro must be merged with its own layout, not left as an empty reference
for name in macros.split():
    cell = layout.cell(name)
    shapes = 0 if cell is None else sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    if cell is None or shapes + cell.child_cells() == 0:
        print(f"gds: {name} is missing or empty in {gds}")
        sys.exit(1)
    print(f"gds: {name}, {shapes} shapes and {cell.child_cells()} child cells")
print("gds: done")
