# GDS of edec: the routed DEF streamed with the platform's layer map, the kit's cell layouts merged in
# Run as: klayout -zz -r flow/merge_gds.py -rd design=DEF -rd lyt=LYT -rd lefs="LEF ..." -rd gds="GDS ..."
#         -rd black_boxes="PATTERN ..." -rd out=GDS
import fnmatch
import sys

import pya

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
# Cells come from the kit's GDS below, so the DEF reader makes empty cells in their place.
config.macro_resolution_mode = 2
options.lefdef_config = config

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

# kit cells, merged by name into the empty cells
for path in gds.split():
    layout.read(path)

# Every placed cell needs a layout, except the SRAMs and the PLL, which are black boxes with no GDS.
allowed = black_boxes.split()
empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or not cell.is_empty():
        continue
    if cell.parent_cells() and not any(fnmatch.fnmatch(cell.name, pattern) for pattern in allowed):
        empty.append(cell.name)
if empty:
    print(f"merge_gds: cells without a layout: {', '.join(sorted(empty)[:20])}")
    sys.exit(1)

# Pin shapes are on datatype 251 only. The kit's KLayout deck reads drawn metal on datatype 0, so each pin
# shape of the top cell is copied there; the flow's GDS otherwise shows gaps where wires end on ports.
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == 251:
        drawn = layout.layer(info.layer, 0)
        top.shapes(drawn).insert(top.shapes(index))

# Only the design's own top cell stays at the top.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.delete()

# No dates in the library and cell headers, so that the same layout gives the same bytes on every build.
save_options = pya.SaveLayoutOptions()
save_options.set_format_from_filename(out)
save_options.gds2_write_timestamps = False
layout.write(out, save_options)
print(f"merge_gds: wrote {out} with top cell {top.name}")
