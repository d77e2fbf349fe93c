# GDS merge

import re
import sys

import pya

STANDARD_CELL = re.compile(r".*_ASAP7_75t_[A-Z]+")


def fail(message):
    print(f"gds: FAIL: {message}")
    sys.exit(1)


# read the DEF with the technology's layer map
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files.split()
lefdef.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: read {def_file}, top cell {top.name}, {layout.cells()} cells")

# Replace each cell's LEF view with its layout from the kit. Cells are
# matched by name and layers by number, and both files use the same unit.
library = pya.Layout()
for path in cell_gds.split():
    library.read(path)
if abs(library.dbu - layout.dbu) > 1e-12:
    fail(f"cell layouts have a unit of {library.dbu} um, the DEF {layout.dbu} um")
names = {library.cell(index).name: index for index in range(library.cells())}
replaced = 0
boxes = []
missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index():
        continue
    if cell.name in names:
        cell.clear()
        cell.copy_tree(library.cell(names[cell.name]))
        replaced += 1
    elif re.fullmatch(black_boxes, cell.name):
        boxes.append(cell.name)
    elif STANDARD_CELL.fullmatch(cell.name):
        missing.append(cell.name)
if missing:
    fail(f"no layout for {len(missing)} cells, such as {missing[:5]}")
print(f"gds: {replaced} cells replaced by their layouts, {len(boxes)} kept as pin views: {', '.join(sorted(boxes))}")

# Without dates the file is the same for the same layout, so its sum can
# be recorded for a later metal-only change.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(gds_file, options)
print(f"gds: wrote {gds_file}")
