import collections
import sys

import klayout.db as db
import klayout.lay as lay

tree_data, picture = sys.argv[1:3]
image_width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200

# STYLES
# Per clock: trunk, branch and leaf nets, repeaters and clock gates.
STYLES = {
    "clk": (0x0b2f6b, 0x3f7fd0, 0xc0d8f2, 0x000000, 0x10b010),
    "ring_clk": (0x9a0000, 0xe03020, 0xf6b8a8, 0x400000, 0xff9900),
}
KINDS = ("trunk", "branch", "leaf", "repeater", "gate")

# TREE DATA
dbu = 1000
die = None
srams = []
roots = {}
cells = collections.defaultdict(list)
nets = {}
children = collections.defaultdict(list)
wires = collections.defaultdict(list)
for line in open(tree_data):
    fields = line.rstrip("\n").split("\t")
    if fields[0] == "dbu":
        dbu = int(fields[1])
    elif fields[0] == "die":
        die = db.Box(*(int(value) for value in fields[1:5]))
    elif fields[0] == "sram":
        srams.append(db.Box(*(int(value) for value in fields[2:6])))
    elif fields[0] == "root":
        roots[fields[1]] = (db.Box(*(int(value) for value in fields[2:6])), int(fields[6]), int(fields[7]))
    elif fields[0] == "cell":
        domain, role = fields[1:3]
        cells[domain, role].append(db.Box(*(int(value) for value in fields[5:9])))
    elif fields[0] == "net":
        domain, net, driver, sinks = fields[1:5]
        nets[net] = (domain, int(sinks))
        children[driver].append(net)
    elif fields[0] == "wire":
        x0, y0, x1, y1 = (int(value) for value in fields[3:7])
        wires[fields[1]].append(db.Edge(x0, y0, x1, y1))

# TIERS
# A net's tier follows the sinks behind it: the trunk leads to at least 5%
# of its clock's sinks, a leaf net to fewer than 33, and a branch lies
# between. The walk wrote each net after the net that drives it, so taken
# backwards the nets meet every net's children before the net itself.
behind = {}
for net in reversed(list(nets)):
    behind[net] = nets[net][1] + sum(behind[child] for child in children[net])
tiers = collections.defaultdict(list)
for net, (domain, sinks) in nets.items():
    if behind[net] >= 0.05 * behind[domain]:
        tier = "trunk"
    elif behind[net] < 33:
        tier = "leaf"
    else:
        tier = "branch"
    tiers[domain, tier].append(net)

# PICTURE
um = 1.0 / dbu
margin = die.width() // 20
legend_rows = 6
row_height = die.height() // 32
legend_top = die.bottom - margin
frame = db.Box(die.left - margin, legend_top - legend_rows * row_height - margin, die.right + margin, die.top + margin)

layout = db.Layout()
layout.dbu = um
top = layout.create_cell("dijon_wdrc")
styles = []


def layer(fill, frame_color=None, width=1):
    index = len(styles) + 1
    styles.append(("%d/0" % index, fill, fill if frame_color is None else frame_color, width))
    return layout.layer(index, 0)


# Background
sram_layer = layer(0xf2f2f2, 0xb8b8b8, 1)
for box in srams:
    top.shapes(sram_layer).insert(box)
outline = layer(0x000000, 0x000000, 1)
top.shapes(outline).insert(db.Path([die.p1, db.Point(die.right, die.bottom), die.p2,
                                    db.Point(die.left, die.top), die.p1], die.width() // 600))

# Layers
layers = {}
for kind in ("leaf", "branch", "trunk"):
    for domain, style in STYLES.items():
        layers[domain, kind] = layer(style[KINDS.index(kind)])
for kind in ("repeater", "gate"):
    for domain, style in STYLES.items():
        layers[domain, kind] = layer(style[KINDS.index(kind)], 0x000000 if kind == "gate" else None, 1)

# Wires
# Trunk wires are drawn 8 um wide and branch wires 3 um, over the leaf
# wires' single pixel.
widths = {"trunk": int(8 * dbu), "branch": int(3 * dbu), "leaf": 0}
for (domain, tier), members in tiers.items():
    shapes = top.shapes(layers[domain, tier])
    width = widths[tier]
    for net in members:
        for edge in wires[net]:
            if width:
                shapes.insert(db.Path([edge.p1, edge.p2], width, width // 2, width // 2))
            else:
                shapes.insert(edge)

# Cells
# Clock gates are drawn at least 10 um wide so that each one shows.
smallest = int(10 * dbu)
for (domain, role), boxes in cells.items():
    shapes = top.shapes(layers[domain, role])
    for box in boxes:
        grow = max(0, smallest - min(box.width(), box.height())) // 2 if role == "gate" else 0
        shapes.insert(box.enlarged(grow, grow))

# Roots
text = layer(0x000000, 0x000000, 0)
bar = margin // 3
for domain, (box, flops, macros) in roots.items():
    if box.left <= die.left:
        mark = db.Box(die.left - bar, box.bottom - bar, die.left, box.top + bar)
        entry = db.Text(domain, die.left - margin // 2, mark.top)
        entry.halign = db.HAlign.HAlignCenter
        entry.valign = db.VAlign.VAlignBottom
    else:
        mark = db.Box(box.left - bar, die.top, box.right + bar, die.top + bar)
        entry = db.Text(domain, mark.right + bar, die.top + bar // 2)
        entry.valign = db.VAlign.VAlignCenter
    top.shapes(layers[domain, "trunk"]).insert(mark)
    top.shapes(text).insert(entry)

# Legend
columns = [0, frame.width() // 2]
swatch = row_height * 6 // 10
for column, (domain, style) in enumerate(STYLES.items()):
    box, flops, macros = roots[domain]
    sinks = "%d flops" % flops + (", %d SRAMs" % macros if macros else "")
    entries = [
        ("trunk", "%s: trunk, to 5%% of sinks or more" % domain),
        ("branch", "%s: branches" % domain),
        ("leaf", "%s: leaf nets, to %s" % (domain, sinks)),
        ("repeater", "%s: buffers, delay cells  %d" % (domain, len(cells[domain, "repeater"]))),
        ("gate", "%s: clock gates  %d" % (domain, len(cells[domain, "gate"]))),
    ]
    for row, (kind, label) in enumerate(entries):
        x = frame.left + margin + columns[column]
        y = legend_top - (row + 1) * row_height
        top.shapes(layers[domain, kind]).insert(db.Box(x, y, x + swatch, y + swatch))
        entry = db.Text(label, x + swatch * 3 // 2, y + swatch // 2)
        entry.valign = db.VAlign.VAlignCenter
        top.shapes(text).insert(entry)
x = frame.left + margin
y = legend_top - legend_rows * row_height
top.shapes(sram_layer).insert(db.Box(x, y, x + swatch, y + swatch))
entry = db.Text("SRAM", x + swatch * 3 // 2, y + swatch // 2)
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
for source, fill, frame_color, width in styles:
    properties = lay.LayerProperties()
    properties.source = source
    properties.fill_color = fill
    properties.frame_color = frame_color
    properties.dither_pattern = 0
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
image_height = int(image_width * frame.height() / frame.width())
view.save_image_with_options(picture, image_width, image_height, 0, 2, 1.0 / 3, frame.to_dtype(um), False)
