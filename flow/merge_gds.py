# ------------------------------------------------------------------
# merge_gds.py  final DEF streamed out with the cells' GDS
# ------------------------------------------------------------------
import os
import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
# Paths of the technology count from the DEF's folder, so every file is
# named in full here to keep the vias of the signal routes.
lefdef.map_file = os.path.join(os.path.dirname(os.path.abspath(tech)), "sg13g2.map")
lefdef.lef_files = [os.path.abspath(path) for path in lefs.split()]
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cells from LEF are replaced by their drawn layout
placeholders = {cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index()}
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in gds.split():
    layout.read(path, merge)

missing = [name for name in placeholders
           if layout.cell(name) is not None and layout.cell(name).is_empty() and not name.startswith("VIA")]
for name in sorted(missing):
    print(f"merge: no layout for {name}")

# Only the block's own top cell stays a top
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

layout.write(out)
print(f"merge: wrote {out}, {len(missing)} cells without layout")
