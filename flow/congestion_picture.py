import collections
import sys

import klayout.db as db
import klayout.lay as lay

grid_data, segments, picture, summary = sys.argv[1:5]
image_width = int(sys.argv[5]) if len(sys.argv) > 5 else 1200

# SCALE
# Ten steps of 10% up to the adjusted limit, then overflow and cells where
# no layer has a free track.
STEPS = [0xffffe0, 0xfff3b0, 0xfee391, 0xfec44f, 0xfe9929, 0xec7014, 0xcc4c02, 0x993404, 0x6b2504, 0x3d1503]
OVERFLOW = 0x1060ff
BLOCKED = 0xb0b0b0

# GRID DATA
dbu = 1000
die = None
srams = []
edges = {}
capacity = {}
blockage = {}
directions = {}
for line in open(grid_data):
    fields = line.rstrip("\n").split("\t")
    if fields[0] == "dbu":
        dbu = int(fields[1])
    elif fields[0] == "die":
        die = db.Box(*(int(value) for value in fields[1:5]))
    elif fields[0] == "grid":
        edges[fields[1]] = [int(value) for value in fields[2:]]
    elif fields[0] == "cells":
        layer, direction, row = fields[1], fields[2], int(fields[3])
        directions[layer] = direction
        for column, cell in enumerate(fields[4:]):
            total, used = cell.split("/")
            capacity[layer, column, row] = float(total)
            blockage[layer, column, row] = float(used)
    elif fields[0] == "sram":
        srams.append(db.Box(*(int(value) for value in fields[2:6])))
columns = len(edges["x"])
rows = len(edges["y"])
layers = list(directions)

# DEMAND
# Each wire segment of the router counts once on every GCell edge it
# crosses, which is the usage the router keeps; the edge from a GCell to its
# east or north neighbour belongs to that GCell.
tile = edges["x"][1] - edges["x"][0]
demand = collections.Counter()
for line in open(segments):
    fields = line.split()
    if len(fields) != 6 or fields[2] != fields[5] or fields[2] not in directions:
        continue
    x0, x1 = sorted(min((int(fields[index]) - edges["x"][0]) // tile, columns - 1) for index in (0, 3))
    y0, y1 = sorted(min((int(fields[index]) - edges["y"][0]) // tile, rows - 1) for index in (1, 4))
    for column in range(x0, x1):
        demand[fields[2], column, y0] += 1
    for row in range(y0, y1):
        demand[fields[2], x0, row] += 1

# RATIOS
# A layer's free tracks are the GCell's tracks less those that blockages and
# the layer adjustments take, so a ratio of 1 is the limit that the router
# had to respect. The picture sums demand and free tracks over the layers.
summed = collections.defaultdict(lambda: [0, 0.0])
report = open(summary, "w")
report.write("layer\tdirection\tdemand\tfree_tracks\tusage\tmean_cell\tmax_cell\tcells_over\n")
statistics = []
overflows = []
for layer in layers:
    ratios = []
    used = 0
    free = 0
    for row in range(rows):
        for column in range(columns):
            key = (layer, column, row)
            room = capacity[key] - blockage[key]
            if room <= 0:
                continue
            ratios.append(demand[key] / room)
            if demand[key] > room:
                overflows.append((layer, column, row, demand[key], room))
            used += demand[key]
            free += room
            summed[column, row][0] += demand[key]
            summed[column, row][1] += room
    over = sum(1 for ratio in ratios if ratio > 1)
    mean = sum(ratios) / len(ratios)
    statistics.append((layer, max(ratios), mean, used / free, over))
    report.write("%s\t%s\t%d\t%d\t%.3f\t%.3f\t%.3f\t%d\n" % (
        layer, directions[layer], used, free, used / free, mean, max(ratios), over))
ratios = [used / free for used, free in summed.values()]
used = sum(used for used, free in summed.values())
free = sum(free for used, free in summed.values())
report.write("all\t\t%d\t%d\t%.3f\t%.3f\t%.3f\t%d\n" % (
    used, free, used / free, sum(ratios) / len(ratios), max(ratios), sum(1 for ratio in ratios if ratio > 1)))
for layer, column, row, used, free in overflows:
    report.write("over\t%s\t%.1f\t%.1f\t%d\t%d\n" % (
        layer, (edges["x"][column] + tile / 2) / dbu, (edges["y"][row] + tile / 2) / dbu, used, free))
report.close()

# PICTURE
um = 1.0 / dbu
margin = die.width() // 40
row_height = die.height() // 32
legend_rows = 1 + len(layers) + 1
legend_top = die.bottom - margin
frame = db.Box(die.left - margin, legend_top - legend_rows * row_height - margin, die.right + margin, die.top + margin)

layout = db.Layout()
layout.dbu = um
top = layout.create_cell("dijon_wdrc")
colors = STEPS + [OVERFLOW, BLOCKED]
shades = [layout.layer(index + 1, 0) for index in range(len(colors))]
outline = layout.layer(100, 0)
text = layout.layer(101, 0)

# GCells
cells = [[] for color in colors]
for row in range(rows):
    for column in range(columns):
        right = edges["x"][column + 1] if column + 1 < columns else die.right
        upper = edges["y"][row + 1] if row + 1 < rows else die.top
        box = db.Box(edges["x"][column], edges["y"][row], right, upper)
        used, free = summed.get((column, row), (0, 0.0))
        if free <= 0:
            cells[-1].append(box)
        elif used > free:
            cells[-2].append(box)
        else:
            cells[min(int(used / free * 10), 9)].append(box)
for shade, boxes in zip(shades, cells):
    top.shapes(shade).insert(db.Region(boxes))

# Outlines
top.shapes(outline).insert(db.Path([die.p1, db.Point(die.right, die.bottom), die.p2,
                                    db.Point(die.left, die.top), die.p1], die.width() // 600))
for box in srams:
    top.shapes(outline).insert(db.Path([box.p1, db.Point(box.right, box.bottom), box.p2,
                                        db.Point(box.left, box.top), box.p1], die.width() // 1000))

# A single GCell over its limit on one layer is too small to see, so each
# one is ringed.
rings = layout.layer(102, 0)
for layer, column, row, used, free in overflows:
    centre = db.Point(edges["x"][column] + tile // 2, edges["y"][row] + tile // 2)
    box = db.Box(centre, centre).enlarged(6 * tile, 6 * tile)
    top.shapes(rings).insert(db.Path([box.p1, db.Point(box.right, box.bottom), box.p2,
                                      db.Point(box.left, box.top), box.p1], tile))

# Legend
swatch = row_height * 6 // 10
x = frame.left + margin
y = legend_top - row_height
step = die.width() // 26
for index in range(10):
    top.shapes(shades[index]).insert(db.Box(x + index * step, y, x + (index + 1) * step, y + swatch))
for index in range(0, 11, 2):
    mark = db.Text("%d%%" % (index * 10), x + index * step, y + swatch + row_height // 10)
    mark.halign = db.HAlign.HAlignCenter
    mark.valign = db.VAlign.VAlignBottom
    top.shapes(text).insert(mark)
notes_x = x + die.width() * 56 // 100
marks = [(shades[-2], notes_x, "over 100%, ringed if on one layer")]
if cells[-1]:
    marks.append((shades[-1], x + 11 * step, "no free track"))
for shade, left, label in marks:
    top.shapes(shade).insert(db.Box(left, y, left + swatch, y + swatch))
    entry = db.Text(label, left + swatch * 3 // 2, y + swatch // 2)
    entry.valign = db.VAlign.VAlignCenter
    top.shapes(text).insert(entry)
notes = [
    "Per %.1f um GCell: global-route demand" % (tile * um),
    "over free tracks, summed over Metal2 to",
    "TopMetal1. Free tracks exclude blockages",
    "and the flow's layer adjustments.",
]
for index, note in enumerate(notes):
    entry = db.Text(note, notes_x, y - (index + 1.5) * row_height)
    entry.valign = db.VAlign.VAlignCenter
    top.shapes(text).insert(entry)
for index, (layer, highest, mean, usage, over) in enumerate(statistics):
    entry = db.Text("%-9s max %3.0f%%  mean %2.0f%%  over 100%%: %d" % (layer, highest * 100, mean * 100, over),
                    x, y - (index + 1.5) * row_height)
    entry.valign = db.VAlign.VAlignCenter
    top.shapes(text).insert(entry)

# View
view = lay.LayoutView()
for option, value in [("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "true"),
                      ("text-font", "0"), ("apply-text-trans", "false"), ("default-text-size", "0.1"),
                      ("text-color", "#000000")]:
    view.set_config(option, value)
view.show_layout(layout, False)
view.clear_layers()
styles = [("%d/0" % (index + 1), color, color) for index, color in enumerate(colors)]
styles += [("100/0", 0x000000, 0x000000), ("102/0", OVERFLOW, OVERFLOW), ("101/0", 0x000000, 0x000000)]
for source, fill, frame_color in styles:
    properties = lay.LayerProperties()
    properties.source = source
    properties.fill_color = fill
    properties.frame_color = frame_color
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
image_height = int(image_width * frame.height() / frame.width())
view.save_image_with_options(picture, image_width, image_height, 0, 2, 1.0 / 3, frame.to_dtype(um), False)
