# Streams a DEF to GDS with KLayout and merges the cells' layouts into it.
# Variables (klayout -rd): tech (the platform's .lyt), lefs, gds (lists split
# by spaces), source (the DEF), out, empty (names of cells that may stay empty).
import fnmatch
import os
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
# The .lyt names its LEF relative to the DEF's folder, which drops every via
# without an error when the DEF lies elsewhere, so the LEF paths are given in
# full here.
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config = config

layout = pya.Layout()
layout.read(source, options)
top = layout.top_cell()

# cell layouts replace the outlines that the LEF gave
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in gds.split():
    layout.read(path, merge)

allowed = empty.split() if "empty" in globals() else []
missing = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and not any(fnmatch.fnmatch(cell.name, pattern) for pattern in allowed):
        missing.append(cell.name)
if missing:
    print("cells without a layout: " + " ".join(sorted(missing)))
    sys.exit(1)

vias = sum(1 for index in top.each_child_cell() if layout.cell(index).name.startswith("VIA"))
print(f"{top.name}: {len(list(top.each_child_cell()))} cells used, {vias} via cells")

save = pya.SaveLayoutOptions()
save.select_cell(top.cell_index())
layout.write(out, save)
