import re
import sys

import klayout.db as db

# settings come as -rd NAME=VALUE, lists separated by spaces
settings = {name: globals()[name] for name in ("tech", "def_file", "lefs", "gds_files", "allow_empty", "top", "out")}
lefs = settings["lefs"].split()
gds_files = settings["gds_files"].split()

# The platform's technology gives the layer map. Its LEF paths count from the
# DEF's folder, so the LEFs are given here with their full paths instead.
technology = db.Technology()
technology.load(settings["tech"])
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lefs
lefdef.read_lef_with_def = False
# cells stay instances with empty bodies here, and take their layout from the GDS files below
lefdef.macro_resolution_mode = 2
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(settings["def_file"], options)

# a cell that is already drawn keeps its layout, since a partition's GDS holds the kit's cells again
merge_options = db.LoadLayoutOptions()
merge_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for path in gds_files:
    layout.read(path, merge_options)

top = layout.cell(settings["top"])
if top is None:
    sys.exit(f"stream: no cell {settings['top']} in {settings['def_file']}")

# every cell below the top needs a layout, but the register files, which have none in the kit
allowed = re.compile(settings["allow_empty"])
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not allowed.fullmatch(cell.name):
        empty.append(cell.name)
if empty:
    sys.exit(f"stream: {len(empty)} cells without layout, such as {', '.join(sorted(empty)[:5])}")

# only the top and what it uses, without dates, so that the same layout gives the same file
save_options = db.SaveLayoutOptions()
save_options.add_cell(top.cell_index())
save_options.gds2_write_timestamps = False
layout.write(settings["out"], save_options)
print(f"stream: {settings['out']}, top {top.name}, {len(top.called_cells())} cells below it")
