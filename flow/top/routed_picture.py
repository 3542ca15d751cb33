import re

import pya

# GROUPS
# Drawn bottom to top, each with fill and frame colour.
styles = {
    "slice": (0xdcdcdc, 0x909090),
    "text": (None, 0x303030),
    "sram": (0x394150, 0x101010),
    "other": (0xbdbdbd, 0xbdbdbd),
    "u_raster_in": (0x1f63d0, 0x1f63d0),
    "u_retire_in": (0x23a023, 0x23a023),
    "u_overlap_queue": (0x8c4fd0, 0x8c4fd0),
    "u_grant_merge": (0x10b0c0, 0x10b0c0),
    "u_prim_map": (0xf08010, 0xf08010),
    "u_tile_alloc": (0x8c5a3c, 0x8c5a3c),
    "u_config_ring": (0xb0b020, 0xb0b020),
    "u_clock_ctrl": (0xe040b0, 0xe040b0),
    "htree": (0xff1010, 0xff1010),
    "tap": (0xff1010, 0x000000),
    "die": (None, 0x000000),
}
names = {"sram": "SRAM", "other": "other cells", "htree": "H-tree", "tap": "H-tree tap"}
spare_colours = [0x707000, 0x007070, 0x700070, 0x2070a0]

# The SRAM wrappers' flops are shown with the unit that owns the SRAM.
owners = {"u_queue_ram": "u_overlap_queue", "u_map_ram": "u_prim_map"}

# BOXES
shapes = {group: [] for group in styles}
labels = []
with open(boxes) as lines:
    for line in lines:
        group, *fields = line.split()
        if group == "units":
            units = int(fields[0])
            continue
        box = pya.Box(*map(int, fields[:4]))
        if group == "cell":
            unit = re.sub(r"\d+$", "", fields[4])
            group = owners.get(unit, fields[4])
            if group not in styles:
                colour = spare_colours.pop(0)
                spare_colours.append(colour)
                styles[group] = (colour, colour)
                shapes[group] = []
        elif group == "slice":
            labels.append((fields[4], box.center()))
        shapes[group].append(box)

# LAYOUT
layout = pya.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("rop_top")
layers = {group: layout.layer(number + 1, 0) for number, group in enumerate(styles)}
micron = units

# H-tree wires and taps are widened so that they read at the picture's scale.
for group, group_boxes in shapes.items():
    for box in group_boxes:
        if group == "htree":
            box = box.enlarged(micron * 0.8, micron * 0.8)
        elif group == "tap":
            box = pya.Box(box.center(), box.center()).enlarged(micron * 2.5, micron * 2.5)
        top.shapes(layers[group]).insert(box)

for name, centre in labels:
    label = pya.Text(name, pya.Trans(pya.Vector(centre)), 9 * micron, -1)
    label.halign = pya.HAlign.HAlignCenter
    label.valign = pya.VAlign.VAlignCenter
    top.shapes(layers["text"]).insert(label)

# LEGEND
# KLayout marks a text's origin with a dot, so each legend text starts at the
# centre of its swatch, which is drawn over it, and is padded with spaces.
die = shapes["die"][0]
entries = [group for group in styles if group not in ("slice", "text", "die") and shapes[group]]
columns = 3
swatch = 7 * micron
for number, group in enumerate(entries):
    x = die.left + (number % columns) * die.width() // columns
    y = die.bottom - 13 * micron - (number // columns) * 11 * micron
    top.shapes(layers[group]).insert(pya.Box(x, y, x + swatch, y + swatch))
    label = pya.Text("  " + names.get(group, group.removeprefix("u_")), pya.Trans(x + swatch // 2, y + swatch // 2), 6 * micron, -1)
    label.valign = pya.VAlign.VAlignCenter
    top.shapes(layers["text"]).insert(label)

# PICTURE
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell_by_name("rop_top"), index)
for group, (fill, frame) in styles.items():
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@%d" % (layout.get_info(layers[group]).layer, index + 1)
    properties.frame_color = frame
    if fill is None:
        properties.dither_pattern = 1
    else:
        properties.fill_color = fill
        properties.dither_pattern = 0
    properties.width = 2 if group in ("die", "tap") else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()

# Lines and text are drawn two pixels wide.
view.save_image_with_options(out, 1000, 1180, 0, 1, 0.5, pya.DBox(), False)
