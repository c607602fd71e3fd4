import os
import klayout.db as db

# routed design, with its cells as empty placeholders
# The reader takes relative LEF paths from the DEF's folder, and without its
# LEF a flipped cell is placed one row off, so every path is made absolute.
config = db.LEFDEFReaderConfiguration()
config.map_file = os.path.abspath(layer_map)
config.lef_files = [os.path.abspath(path) for path in lefs.split()]
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.produce_cell_outlines = False
config.produce_blockages = False
config.produce_regions = False
options = db.LoadLayoutOptions()
options.lefdef_config = config
options.warn_level = 0
layout = db.Layout()
layout.read(design_def, options)
top = layout.top_cell()

# cell layouts
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
for path in cell_gds.split():
    layout.read(path, merge)

used = set(top.called_cells()) | {top.cell_index()}
for cell in list(layout.top_cells()):
    if cell.cell_index() not in used:
        cell.prune_cell()
placed = [layout.cell(index) for index in top.each_child_cell()]
empty = sorted(cell.name for cell in placed if cell.is_ghost_cell() or cell.bbox().empty())
if empty:
    raise RuntimeError("cells without a layout: " + " ".join(empty[:10]))

write = db.SaveLayoutOptions()
write.format = "GDS2"
write.write_context_info = False
write.gds2_write_timestamps = False
top.write(out, write)
print(f"gds: {top.name}, {len(used) - 1} cells below it, in {out}")
