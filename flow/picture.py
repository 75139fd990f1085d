import sys

import klayout.db as db
import klayout.lay as lay

shapes_path, picture_path = sys.argv[1:3]
state = sys.argv[3] if len(sys.argv) > 3 else "placed"

# STYLE
# Kind of shape: GDS layer, fill, frame, dither pattern (0 solid, 1 hollow).
STYLE = {
    "region": (1, "#fff4c2", "#c8a200", 0),
    "partition": (2, "#eef1f6", "#30405a", 0),
    "macro": (3, "#8a94a6", "#3a4250", 0),
    "tap": (4, "#d6d6d6", "#d6d6d6", 0),
    "logic": (5, "#5b8fd9", "#5b8fd9", 0),
    "buffer": (6, "#3aa655", "#3aa655", 0),
    "tie": (6, "#3aa655", "#3aa655", 0),
    "flop": (7, "#d9463b", "#d9463b", 0),
    "gate": (8, "#b03fc0", "#b03fc0", 0),
    "inner_tap": (13, "#ececec", "#ececec", 0),
    "inner_logic": (14, "#c3d5ef", "#c3d5ef", 0),
    "inner_buffer": (14, "#c3d5ef", "#c3d5ef", 0),
    "inner_tie": (14, "#c3d5ef", "#c3d5ef", 0),
    "inner_gate": (14, "#c3d5ef", "#c3d5ef", 0),
    "inner_flop": (15, "#efc2be", "#efc2be", 0),
    "partition_pin": (9, "#e08a00", "#e08a00", 0),
    "pin": (10, "#111111", "#111111", 0),
    "outline": (11, "#000000", "#000000", 1),
    "label": (12, "#000000", "#000000", 0),
}
LEGEND = [
    ("flop", "scan flops"),
    ("logic", "logic"),
    ("buffer", "buffers"),
    ("gate", "clock gates"),
    ("macro", "SRAMs"),
    ("partition_pin", "partition pins"),
    ("pin", "ports"),
]

# SHAPES
records = []
with open(shapes_path) as shapes:
    for line in shapes:
        fields = line.split()
        if fields:
            records.append(fields)

die = next(record for record in records if record[0] == "die")
level = die[1]
die_box = db.DBox(*map(float, die[2:6]))
size = max(die_box.width(), die_box.height())
pin_reach = size / 150.0
text_size = size / 45.0

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell(level)
layers = {kind: layout.layer(style[0], 0) for kind, style in STYLE.items()}


def add_box(kind, box):
    top.shapes(layers[kind]).insert(box)


def add_label(text, x, y, scale=1.0):
    label = db.DText(text, db.DTrans(x, y))
    label.size = text_size * scale
    label.halign = db.HAlign.HAlignCenter
    label.valign = db.VAlign.VAlignCenter
    top.shapes(layers["label"]).insert(label)


def edge_marker(box):
    # Pins are far below a pixel, so each is drawn as a tick across the edge.
    centre = box.center()
    if min(abs(box.left - die_box.left), abs(box.right - die_box.right)) < 0.5:
        if abs(box.left - die_box.left) < 0.5:
            return db.DBox(box.left - pin_reach, centre.y - 0.05, box.left + pin_reach, centre.y + 0.05)
        return db.DBox(box.right - pin_reach, centre.y - 0.05, box.right + pin_reach, centre.y + 0.05)
    if abs(box.bottom - die_box.bottom) < 0.5:
        return db.DBox(centre.x - 0.05, box.bottom - pin_reach, centre.x + 0.05, box.bottom + pin_reach)
    return db.DBox(centre.x - 0.05, box.top - pin_reach, centre.x + 0.05, box.top + pin_reach)


def partition_marker(box, outline):
    # A partition pin sits on one edge of its outline: a short tick outwards.
    centre = box.center()
    reach = pin_reach * 0.6
    if abs(box.right - outline.right) < 0.5:
        return db.DBox(box.right - reach, centre.y - 0.04, box.right + reach * 0.3, centre.y + 0.04)
    if abs(box.left - outline.left) < 0.5:
        return db.DBox(box.left - reach * 0.3, centre.y - 0.04, box.left + reach, centre.y + 0.04)
    if abs(box.bottom - outline.bottom) < 0.5:
        return db.DBox(centre.x - 0.04, box.bottom - reach * 0.3, centre.x + 0.04, box.bottom + reach)
    return db.DBox(centre.x - 0.04, box.top - reach, centre.x + 0.04, box.top + reach * 0.3)


add_box("outline", die_box)
outlines = []
for record in records:
    kind = record[0]
    if kind == "region":
        box = db.DBox(*map(float, record[2:6]))
        add_box("region", box)
        # lane names sit low in the lane, clear of the dispatch's name
        label_y = box.bottom + 0.2 * box.height() if "lane" in record[1] else box.center().y
        add_label(record[1].replace("_", " "), box.center().x, label_y, 0.45)
    elif kind == "partition":
        box = db.DBox(*map(float, record[2:6]))
        outlines.append(box)
        add_box("partition", box)
        add_label(f"{record[1]} {record[6]}", box.center().x, box.center().y)
    elif kind == "partition_pin":
        box = db.DBox(*map(float, record[1:5]))
        outline = next(outline for outline in outlines if outline.enlarged(0.5, 0.5).contains(box.center()))
        add_box(kind, partition_marker(box, outline))
    elif kind == "pin":
        add_box(kind, edge_marker(db.DBox(*map(float, record[1:5]))))
    elif kind in STYLE:
        box = db.DBox(*map(float, record[2:6]))
        add_box(kind, box)
        if kind == "macro" and level != "mdu_top":
            add_label(record[1].split(".")[0], box.center().x, box.center().y, 0.5)

# LEGEND
# Swatches under the die for the kinds drawn, in rows as wide as the die.
present = {record[0] for record in records}
x = die_box.left
y = die_box.bottom - 4 * pin_reach - text_size
for kind, text in LEGEND:
    if kind not in present:
        continue
    step = text_size * (1.9 + 0.6 * len(text))
    if x + step > die_box.right + text_size and x > die_box.left:
        x = die_box.left
        y -= 1.5 * text_size
    add_box(kind, db.DBox(x, y - text_size * 0.4, x + text_size * 0.8, y + text_size * 0.4))
    label = db.DText(text, db.DTrans(x + text_size, y))
    label.size = text_size * 0.7
    label.valign = db.VAlign.VAlignCenter
    top.shapes(layers["label"]).insert(label)
    x += step
title = f"{level} {state}, {die_box.width():.3f} x {die_box.height():.3f} um"
add_label(title, die_box.center().x, die_box.top + 3 * pin_reach + text_size * 0.6, 0.8)

# RENDER
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "3")
view.set_config("apply-text-trans", "true")
view.set_config("text-color", "#000000")
view.show_layout(layout, False)
view.clear_layers()
order = ["region", "partition", "inner_tap", "inner_logic", "inner_flop", "tap", "logic", "buffer",
         "flop", "gate", "macro", "partition_pin", "pin", "outline", "label"]
for kind in order:
    number, fill, frame, dither = STYLE[kind]
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = dither
    properties.width = 2 if kind in ("partition", "outline", "macro") else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

frame_box = top.dbbox().enlarged(size / 60.0, size / 60.0)
width = 1000 if level == "mdu_top" else 820
height = int(width * frame_box.height() / frame_box.width())
view.zoom_box(frame_box)
view.save_image(picture_path, width, height)
