import collections
import math
import re
import sys

import klayout.db as db
import klayout.lay as lay

cell_data, netlist, picture, summary = sys.argv[1:5]
image_width = int(sys.argv[5]) if len(sys.argv) > 5 else 1200

# UNITS
GROUPS = [
    ("lane0", "lane 0", 0x1f5fbf),
    ("lane1", "lane 1", 0x8cc4f5),
    ("lane2", "lane 2", 0x1e8c3a),
    ("lane3", "lane 3", 0x9be08a),
    ("lane4", "lane 4", 0xe0600e),
    ("lane5", "lane 5", 0xf7b88a),
    ("lane6", "lane 6", 0xa3123a),
    ("lane7", "lane 7", 0xf2a0c8),
    ("solver", "solver", 0x7a3db8),
    ("sequencer", "sequencer", 0x000000),
    ("input", "input u_in", 0x00a6a6),
    ("output", "output, sum tree u_out", 0x7b4a12),
    ("ring", "ring link and FIFOs", 0xe600e6),
    ("registers", "ring registers u_regs", 0xffd400),
    ("bank", "bank control", 0x50606e),
    ("glue", "top and tile glue", 0x9a9a00),
    ("flow", "added by the flow", 0xd4d4d4),
]
BANK_COLORS = [0xd6e4f7, 0xd8f0d8, 0xfbe0cc, 0xf7d6e2]
UNIT_GROUP = {
    "u_solver": "solver",
    "u_seq": "sequencer",
    "u_in": "input",
    "u_out": "output",
    "u_ring": "ring",
    "u_request_fifo": "ring",
    "u_reply_fifo": "ring",
    "u_ring_reset_sync": "ring",
    "u_regs": "registers",
}


def unit_of(path):
    path = path.replace("\\", "")
    match = re.match(r"g_tile\[(\d+)\]\.g_lane\[(\d+)\]\.u_lane\.", path)
    if match:
        return "lane%d" % (2 * int(match.group(1)) + int(match.group(2)))
    match = re.match(r"g_tile\[(\d+)\]\.u_(bank64|bank32)\.", path)
    if match:
        return "%s_%s" % (match.group(2), match.group(1))
    match = re.match(r"(u_\w+)\.", path)
    if match:
        return match.group(1)
    return None


def group_of(unit):
    if unit is None:
        return "glue"
    if unit.startswith("lane"):
        return unit
    if unit.startswith("bank"):
        return "bank"
    return UNIT_GROUP.get(unit, "glue")


# NETLIST
OUTPUT_PINS = {"Y", "X", "Q", "GCLK", "L_HI", "L_LO", "A_DOUT"}
pins = {}
loads = collections.defaultdict(list)
name = None
for line in open(netlist):
    match = re.match(r"^\s*(sg13g2_\w+|RM_\w+)\s+\\?(\S+)\s*\($", line)
    if match:
        name = match.group(2)
        pins[name] = []
        continue
    if name is None:
        continue
    match = re.match(r"^\s*\.(\w+)\((.*)\),?\s*$", line)
    if match:
        pin, value = match.groups()
        for net in value.strip("{} ").split(","):
            net = net.strip().lstrip("\\").strip()
            pins[name].append((net, pin in OUTPUT_PINS))
            loads[net].append(name)
    elif line.strip() == ");":
        name = None

# UNITS OF UNNAMED CELLS
# Synthesis mapped each unit on its own before flattening, so a net with a
# private name never leaves its unit, and a cell with a private name takes
# the unit of the named registers on its private nets. A group of such cells
# without one takes the unit of the public nets it drives, then of those it
# reads. Public nets of the top level and of the tiles name no unit. Nets of
# more than 64 pins (clocks, resets, ties) are left out.
FANOUT = 64
unit = {cell: unit_of(cell) for cell in pins if not cell.startswith("_")}
parent = {cell: cell for cell in pins if cell.startswith("_")}


def root(cell):
    while parent[cell] != cell:
        parent[cell] = parent[parent[cell]]
        cell = parent[cell]
    return cell


for net, cells in loads.items():
    if net.startswith("_") and len(cells) <= FANOUT:
        private = [cell for cell in cells if cell in parent]
        for cell in private[1:]:
            parent[root(cell)] = root(private[0])

votes = collections.defaultdict(collections.Counter)
for cell in parent:
    ballot = votes[root(cell)]
    for net, drives in pins[cell]:
        if len(loads[net]) > FANOUT:
            continue
        if net.startswith("_"):
            for other in loads[net]:
                if other in unit:
                    ballot[unit[other]] += 10
            continue
        owner = unit_of(net)
        if drives:
            ballot[owner] += 10 if owner else 2
        elif owner:
            ballot[owner] += 1
for cell in parent:
    ballot = votes[root(cell)]
    unit[cell] = ballot.most_common(1)[0][0] if ballot else None

# PLACEMENT
dbu = 1000
die = None
block_pins = []
placed = collections.defaultdict(list)
macros = []
left_out = collections.Counter()
for line in open(cell_data):
    fields = line.rstrip("\n").split("\t")
    if fields[0] == "dbu":
        dbu = int(fields[1])
    elif fields[0] == "die":
        die = db.Box(*(int(value) for value in fields[1:5]))
    elif fields[0] == "pin":
        block_pins.append((fields[1], db.Box(*(int(value) for value in fields[2:6]))))
    elif fields[0] == "cell":
        name, master, source, kind = fields[1:5]
        box = db.Box(*(int(value) for value in fields[5:9]))
        name = name.replace("\\", "")
        if kind == "BLOCK":
            macros.append((name, master, box))
        elif source == "DIST" or kind.startswith("CORE_SPACER"):
            left_out["fill"] += 1
        elif source == "NONE" and name in unit:
            placed[group_of(unit[name])].append((name, box))
        else:
            placed["flow"].append((name, box))

# SUMMARY
um = 1.0 / dbu
report = open(summary, "w")
report.write("group\tcells\tarea_um2\tx_um\ty_um\tspread_x_um\tspread_y_um\n")
centres = {}
for key, label, color in GROUPS:
    boxes = [box for name, box in placed[key]]
    if not boxes:
        continue
    areas = [box.area() * um * um for box in boxes]
    total = sum(areas)
    x = sum(box.center().x * um * area for box, area in zip(boxes, areas)) / total
    y = sum(box.center().y * um * area for box, area in zip(boxes, areas)) / total
    spread_x = math.sqrt(sum((box.center().x * um - x) ** 2 * area for box, area in zip(boxes, areas)) / total)
    spread_y = math.sqrt(sum((box.center().y * um - y) ** 2 * area for box, area in zip(boxes, areas)) / total)
    centres[key] = (x, y)
    report.write("%s\t%d\t%.0f\t%.1f\t%.1f\t%.1f\t%.1f\n" % (key, len(boxes), total, x, y, spread_x, spread_y))
report.write("fill\t%d\n" % left_out["fill"])
banks = {}
report.write("\nbank\tlanes\tx_um\ty_um\n")
for name, master, box in sorted(macros):
    tile = int(re.search(r"g_tile\[(\d+)\]", name).group(1))
    bank = re.search(r"u_(bank\d+)", name).group(1)
    banks[bank, tile] = box
    centre = box.center()
    report.write("%s_%d\t%d,%d\t%.1f\t%.1f\n" % (bank, tile, 2 * tile, 2 * tile + 1, centre.x * um, centre.y * um))

# Distances run from a lane's centroid to the nearest point of each of its
# tile's banks. Tiles 0 to 3 take the quarters north-west, north-east,
# south-west and south-east of the die's centre.
report.write("\nlane\tto_bank64_um\tto_bank32_um\tin_quarter\n")
middle = die.center()
for lane in range(8):
    tile = lane // 2
    x, y = centres["lane%d" % lane]
    gaps = []
    for bank in ("bank64", "bank32"):
        box = banks[bank, tile]
        dx = max(box.left * um - x, 0, x - box.right * um)
        dy = max(box.bottom * um - y, 0, y - box.top * um)
        gaps.append(math.hypot(dx, dy))
    east = tile % 2 == 1
    south = tile >= 2
    inside = 0.0
    total = 0.0
    for name, box in placed["lane%d" % lane]:
        total += box.area()
        if (box.center().x > middle.x) == east and (box.center().y < middle.y) == south:
            inside += box.area()
    report.write("lane%d\t%.0f\t%.0f\t%.2f\n" % (lane, gaps[0], gaps[1], inside / total))
report.close()

# PICTURE
margin = die.width() // 20
legend_rows = 6
row_height = die.height() // 32
legend_top = die.bottom - margin
frame = db.Box(die.left - margin, legend_top - legend_rows * row_height - margin, die.right + margin, die.top + margin)

layout = db.Layout()
layout.dbu = um
top = layout.create_cell("dijon_wdrc")
outline = layout.layer(100, 0)
text = layout.layer(101, 0)
bank_layers = [layout.layer(110 + tile, 0) for tile in range(4)]

# Each unit is drawn as its cells' area closed over gaps of up to 10 um, so
# that fill between its cells does not show as white noise. The flow's cells
# lie underneath, and show where no unit of the netlist has cells.
closing = int(5 * dbu)
for index, (key, label, color) in enumerate(GROUPS):
    region = db.Region([box for name, box in placed[key]])
    if key != "flow":
        region = region.sized(closing).sized(-closing)
    top.shapes(layout.layer(index + 1, 0)).insert(region)

top.shapes(outline).insert(db.Path([die.p1, db.Point(die.right, die.bottom), die.p2,
                                    db.Point(die.left, die.top), die.p1], die.width() // 600))

# Banks
for name, master, box in macros:
    tile = int(re.search(r"g_tile\[(\d+)\]", name).group(1))
    bank = re.search(r"u_(bank\d+)", name).group(1)
    top.shapes(bank_layers[tile]).insert(box)
    for line, offset in [("%s_%d" % (bank, tile), 1), ("lanes %d, %d" % (2 * tile, 2 * tile + 1), -1)]:
        label = db.Text(line, box.center().x, box.center().y + offset * box.height() // 7)
        label.halign = db.HAlign.HAlignCenter
        label.valign = db.VAlign.VAlignCenter
        top.shapes(text).insert(label)

# Pins
pin_groups = collections.defaultdict(list)
for name, box in block_pins:
    for prefix, label in [("s_axis", "in"), ("m_axis", "out"), ("ring", "ring"), ("scan", "scan")]:
        if name.startswith(prefix):
            pin_groups[label].append(box)
bar = margin // 3
for label, boxes in pin_groups.items():
    group = db.Box()
    for box in boxes:
        group += box
    if group.left <= die.left:
        mark = db.Box(die.left - bar, group.bottom - bar, die.left, group.top + bar)
        spot, halign, valign = db.Point(die.left - margin // 2, mark.top), db.HAlign.HAlignCenter, db.VAlign.VAlignBottom
    elif group.right >= die.right:
        mark = db.Box(die.right, group.bottom - bar, die.right + bar, group.top + bar)
        spot, halign, valign = db.Point(die.right + margin // 2, mark.top), db.HAlign.HAlignCenter, db.VAlign.VAlignBottom
    elif group.top >= die.top:
        mark = db.Box(group.left - bar, die.top, group.right + bar, die.top + bar)
        spot, halign, valign = db.Point(mark.right + bar, die.top + bar // 2), db.HAlign.HAlignLeft, db.VAlign.VAlignCenter
    else:
        mark = db.Box(group.left - bar, die.bottom - bar, group.right + bar, die.bottom)
        spot, halign, valign = db.Point(mark.right + bar, die.bottom - bar // 2), db.HAlign.HAlignLeft, db.VAlign.VAlignCenter
    top.shapes(outline).insert(mark)
    entry = db.Text(label, spot.x, spot.y)
    entry.halign = halign
    entry.valign = valign
    top.shapes(text).insert(entry)

# Legend
columns = [0, frame.width() * 27 // 100, frame.width() * 63 // 100]
swatch = row_height * 6 // 10
for index, (key, label, color) in enumerate(GROUPS):
    column, row = divmod(index, legend_rows)
    x = frame.left + margin + columns[column]
    y = legend_top - (row + 1) * row_height
    top.shapes(layout.layer(index + 1, 0)).insert(db.Box(x, y, x + swatch, y + swatch))
    entry = db.Text("%s  %d" % (label, len(placed[key])), x + swatch * 3 // 2, y + swatch // 2)
    entry.valign = db.VAlign.VAlignCenter
    top.shapes(text).insert(entry)
note = db.Text("fill, %d cells, not drawn" % left_out["fill"], frame.left + margin + columns[2],
               legend_top - legend_rows * row_height + swatch // 2)
note.valign = db.VAlign.VAlignCenter
top.shapes(text).insert(note)

# View
view = lay.LayoutView()
for option, value in [("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "true"),
                      ("text-font", "0"), ("apply-text-trans", "false"), ("default-text-size", "0.1"),
                      ("text-color", "#000000")]:
    view.set_config(option, value)
view.show_layout(layout, False)
view.clear_layers()
styles = [("%d/0" % (index + 1), color, color, 0) for index, (key, label, color) in enumerate(GROUPS)]
styles.insert(0, styles.pop())
styles += [("%d/0" % (110 + tile), color, 0x404040, 1) for tile, color in enumerate(BANK_COLORS)]
styles += [("100/0", 0x000000, 0x000000, 1), ("101/0", 0x000000, 0x000000, 0)]
for source, fill, frame_color, width in styles:
    layer = lay.LayerProperties()
    layer.source = source
    layer.fill_color = fill
    layer.frame_color = frame_color
    layer.dither_pattern = 0
    layer.width = width
    view.insert_layer(view.end_layers(), layer)
view.max_hier()
image_height = int(image_width * frame.height() / frame.width())
view.save_image_with_options(picture, image_width, image_height, 0, 3, 1.0 / 4.5, frame.to_dtype(um), False)
