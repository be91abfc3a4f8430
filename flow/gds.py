import os
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1], sys.argv[2]
platform = os.environ["PLATFORM_DIR"]
macros = ["fakeram_256x128", "fakeram_256x64", "fakeram7_256x256"]
vts = ["R", "L", "SL"]

# the kit's reader settings and layer map, with every LEF named by its full
# path, since the technology file's own paths count from the DEF's folder
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = (
    [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    + [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in vts]
    + [os.path.join(platform, "lef", f"{macro}.lef") for macro in macros]
)

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# cells from the kit's GDS in place of their LEF views
# The fakeram macros have no layout in the kit and stay empty, as in the
# stock flow.
kit_cells = set()
for vt in vts:
    library = db.Layout()
    library.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))
    for cell in library.each_cell():
        kit_cells.add(cell.name)

used = [layout.cell(index) for index in top.called_cells()]
missing = []
for cell in used:
    if cell.name in kit_cells or cell.name in macros:
        cell.clear()
for vt in vts:
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))
for cell in used:
    if cell.is_empty() and cell.name not in macros:
        missing.append(cell.name)
if missing:
    sys.exit(f"no layout for {len(missing)} cells, such as {missing[0]}")

# library cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

layout.write(gds_file)
print(f"wrote {gds_file}: top {top.name}, {len(used)} cells used")
