import os
import re
import sys

import klayout.db as db

layout_def, stream = sys.argv[1:3]
cell_streams = sys.argv[3:]
design = "dijon_wdrc"
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
cells = os.path.join(kit, "libs.ref", "sg13g2_stdcell", "lef")
srams = os.path.join(kit, "libs.ref", "sg13g2_sram", "lef")
lef_files = [
    os.path.join(cells, "sg13g2_tech.lef"),
    os.path.join(cells, "sg13g2_stdcell.lef"),
    os.path.join(srams, "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"),
    os.path.join(srams, "RM_IHPSG13_1P_512x32_c2_bm_bist.lef"),
]

# TECHNOLOGY
# The kit's reader settings count relative LEF and map paths from the DEF's
# folder, and a via whose LEF is not found is dropped with only a warning.
# Every path is therefore given in full, and no LEF beside the DEF is read.
technology = db.Technology()
technology.load(os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.map_file = os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.map")
options.lefdef_config.read_lef_with_def = False

# DEF
layout = db.Layout()
layout.read(layout_def, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"{layout_def} has no cell {design}")
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# CELL LAYOUTS
# The SRAMs' layouts hold a few empty placeholder cells of their own. Only
# cells that are empty in the kit's file may stay empty in the stream.
placeholders = set()
for path in cell_streams:
    library = db.Layout()
    library.read(path)
    placeholders.update(cell.name for cell in library.each_cell() if cell.is_empty())
    layout.read(path)

for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# UNRESOLVED CELLS
errors = []
children = {instance.cell.name for instance in top.each_inst()}
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and (cell.name in children or cell.name not in placeholders):
        errors.append(f"cell {cell.name} has no layout")

# VIAS
# Every via placed in the DEF's routing must become an instance of its via
# cell. A via that KLayout cannot resolve is dropped with only a warning.
with open(layout_def) as text:
    definition = text.read()
placed = {}
for section in ("SPECIALNETS", "NETS"):
    routing = definition.partition(f"\n{section} ")[2].partition(f"\nEND {section}")[0]
    for name, columns, rows in re.findall(r"\)\s+([^\s()+;]+)(?:\s+DO\s+(\d+)\s+BY\s+(\d+))?", routing):
        if name not in ("NEW", "MASK", "RECT", "VIRTUAL"):
            placed[name] = placed.get(name, 0) + int(columns or 1) * int(rows or 1)
streamed = {}
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_"):
        streamed[name[4:]] = streamed.get(name[4:], 0) + instance.size()
for name in sorted(placed):
    if streamed.get(name, 0) != placed[name]:
        errors.append(f"via {name} placed {placed[name]} times in the DEF, {streamed.get(name, 0)} in the stream")
    elif layout.cell(f"VIA_{name}").is_empty():
        errors.append(f"via {name} has no layout")

# STREAM
if errors:
    print("\n".join(errors), file=sys.stderr)
    sys.exit(f"{len(errors)} errors, {stream} not written")
layout.write(stream)
print(f"{stream}: top {design}, {len(top.called_cells())} cells, {sum(placed.values())} vias")
