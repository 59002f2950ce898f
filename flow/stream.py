# GDS of a routed level

import os
import re
import sys

import klayout.db as db

level = os.environ["LEVEL"]
build_dir = os.environ.get("BUILD_DIR", f"build/{level}")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_dir = os.path.join(platform, "lef")

# Take the layer map from the platform's technology, with the views named
# by absolute path, since the technology's own LEF paths count from the
# folder of the DEF and vias go missing otherwise.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
lef_files += [os.path.abspath(path) for path in os.environ.get("EXTRA_LEFS", "").split()]
lefdef.lef_files = lef_files

# Read the routed DEF
# Each cell's LEF names its layout (FOREIGN), so the cells stay empty here
# but are placed with their true size in every orientation.
layout = db.Layout()
print(f"stream: reading {build_dir}/final.def")
layout.read(f"{build_dir}/final.def", options)
top = layout.top_cell()

# Fill the cells from the kit's layouts and the blocks' own
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]
cell_gds += [path for path in os.environ.get("EXTRA_GDS", "").split() if path]
# A block's GDS holds the kit cells again, so a cell that is already filled
# keeps its first layout rather than taking a second copy of every shape.
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for path in cell_gds:
    print(f"stream: merging {path}")
    layout.read(path, merge)

# Drop the library cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

# Stop on any cell that no layout filled
allowed = os.environ.get("ALLOW_EMPTY", "fakeram.*")
missing = [layout.cell(index).name for index in top.called_cells()
           if layout.cell(index).is_ghost_cell() and not re.fullmatch(allowed, layout.cell(index).name)]
if missing:
    print(f"stream: no layout for {len(missing)} cells, such as {missing[:5]}")
    sys.exit(1)

# Write no date into the library and cell headers, so that two builds of
# one layout give the same GDS
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(f"{build_dir}/final.gds", save)
print(f"stream: wrote {build_dir}/final.gds with {len(top.called_cells())} cells below {top.name}")
