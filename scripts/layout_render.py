import re
import sys

import klayout.db as db
import klayout.lay as lay
import numpy

table_file, png_file = sys.argv[1], sys.argv[2]
height_px = int(sys.argv[3]) if len(sys.argv) > 3 else 640

# UNITS AND MACROS
legend = [
    ("lookup", "lookup ports and hash", "#1f77b4"),
    ("reorder", "dispatch and reorder", "#17becf"),
    ("bank0", "bank 0 logic", "#d62728"),
    ("bank1", "bank 1 logic", "#ff7f0e"),
    ("bank2", "bank 2 logic", "#2ca02c"),
    ("bank3", "bank 3 logic", "#9467bd"),
    ("rule", "lookup matrix logic", "#e377c2"),
    ("walker", "walker", "#bcbd22"),
    ("fill", "fill port", "#7b4173"),
    ("ring", "register ring", "#e6ab02"),
    ("test", "TAP, BIST and test", "#404040"),
    ("descriptor", "descriptor stages", "#8c564b"),
    ("other", "other", "#b0b0b0"),
]
macro_names = [
    (r"^bank\\?\[(\d)\\?\]\.u_bank\.u_mem_lo\.", "bank {} low"),
    (r"^bank\\?\[(\d)\\?\]\.u_bank\.u_mem_hi\.", "bank {} high"),
    (r"^u_rule_matrix\.", "lookup matrix"),
    (r"^u_walker\.", "walker matrix"),
]


def macro_label(instance):
    for pattern, label in macro_names:
        match = re.search(pattern, instance)
        if match:
            return label.format(*match.groups())
    sys.exit(f"layout_render: no name for macro {instance}")


# TABLE
macros = []
cells = {unit: [] for unit, _, _ in legend}
for line in open(table_file):
    kind, name, *box = line.split("\t")
    box = [float(value) for value in box]
    if kind == "die":
        die = box
    elif kind == "macro":
        macros.append((macro_label(name), box))
    else:
        cells[name].append(box)
if not macros or not any(cells.values()):
    sys.exit(f"layout_render: no macros or no cells in {table_file}")

# SCALE
scale = height_px / (die[3] - die[1] + 8.0)
text_size = 12.0 / scale
margin = 4.0 / scale
longest = max(len(name) for _, name, _ in legend)
legend_width = 1.6 * text_size + 0.9 * text_size * longest + 2 * margin
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")


def microns(x0, y0, x1, y1):
    return db.Box(int(x0 / layout.dbu), int(y0 / layout.dbu), int(x1 / layout.dbu), int(y1 / layout.dbu))


def text(string, x, y, rotation=db.Trans.R0, align=db.HAlign.HAlignCenter):
    label = db.Text(string, db.Trans(rotation, db.Vector(int(x / layout.dbu), int(y / layout.dbu))))
    label.size = int(text_size / layout.dbu)
    label.halign = align
    label.valign = db.VAlign.VAlignCenter
    return label


layers = {}


def layer(key, fill, frame=None):
    number = len(layers) + 1
    layers[key] = (number, layout.layer(number, 0), fill, frame or fill)
    return layers[key][1]


# CELLS BY UNIT
# Cells are binned at about two pixels, because single cells are far below a pixel and
# would blend into grey.
bin_size = 2.0 / scale
columns = int((die[2] - die[0]) / bin_size) + 1
rows = int((die[3] - die[1]) / bin_size) + 1
area = numpy.zeros((len(legend), rows, columns))
for number, (unit, _, _) in enumerate(legend):
    if not cells[unit]:
        continue
    boxes = numpy.array(cells[unit])
    column = ((boxes[:, 0] + boxes[:, 2]) / 2 - die[0]) / bin_size
    row = ((boxes[:, 1] + boxes[:, 3]) / 2 - die[1]) / bin_size
    numpy.add.at(area[number], (row.astype(int), column.astype(int)), (boxes[:, 2] - boxes[:, 0]) * (boxes[:, 3] - boxes[:, 1]))
unit_area = area.sum(axis=(1, 2))

# Each bin also counts its eight neighbours at lower weight, to fill the gaps that the row
# pitch leaves at this scale.
padded = numpy.pad(area, ((0, 0), (1, 1), (1, 1)))
area = sum((2 - abs(dy)) * (2 - abs(dx)) * padded[:, 1 + dy:rows + 1 + dy, 1 + dx:columns + 1 + dx] for dy in (-1, 0, 1) for dx in (-1, 0, 1))
density = area / (16 * bin_size * bin_size)

# WINNER PER BIN
# A bin shows the unit with the most cell area, unless a smaller unit fills a fifth of it.
# Smaller units are then drawn over larger ones, so a strip two or three bins wide, such
# as descriptor stage 1 at the west edge, is not taken over by the lookup logic around it.
winner = numpy.where(density.sum(axis=0) > 0.1, area.argmax(axis=0), -1)
for number in numpy.argsort(-unit_area, kind="stable"):
    winner[density[number] >= 0.2] = number

die_layer = layer("die", "#ffffff", "#000000")
for number, (unit, _, colour) in enumerate(legend):
    region = db.Region()
    for row, column in zip(*numpy.nonzero(winner == number)):
        x = die[0] + column * bin_size
        y = die[1] + row * bin_size
        region.insert(microns(x, y, x + bin_size, y + bin_size))
    top.shapes(layer(unit, colour)).insert(region.merged())

# DIE AND MACROS
top.shapes(die_layer).insert(microns(*die))
top.shapes(layer("macro", "#f4f4f4", "#202020")).insert(db.Region([microns(*box) for _, box in macros]))
labels = layer("label", "#000000")
for label, box in macros:
    top.shapes(labels).insert(text(label, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, db.Trans.R90))

# LEGEND
x = die[2] + 3 * margin
y = die[3] - text_size
swatch = text_size
for unit, name, _ in legend + [("macro", "SRAM macro", None)]:
    if unit != "macro" and not cells[unit]:
        continue
    top.shapes(layers[unit][1]).insert(microns(x, y - swatch / 2, x + swatch, y + swatch / 2))
    top.shapes(labels).insert(text(name, x + 1.6 * swatch, y, align=db.HAlign.HAlignLeft))
    y -= 1.9 * text_size

# SCALE BAR
y = die[1] + 3 * text_size
top.shapes(labels).insert(microns(x, y, x + 50.0, y + 2.0 / scale))
top.shapes(labels).insert(text("50 um", x, y + 1.3 * text_size, align=db.HAlign.HAlignLeft))
size = f"die {die[2] - die[0]:.0f} x {die[3] - die[1]:.0f} um"
top.shapes(labels).insert(text(size, x, y - 1.5 * text_size, align=db.HAlign.HAlignLeft))

# RENDER
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-font", "2")
index = view.show_layout(layout, False)
view.max_hier()
for number, _, fill, frame in layers.values():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
picture = microns(die[0] - margin, die[1] - margin, die[2] + legend_width, die[3] + margin)
width_px = int(round(picture.width() * layout.dbu * scale))
view.save_image_with_options(png_file, width_px, height_px, 0, 3, 0, db.DBox(picture.to_dtype(layout.dbu)), False)
print(f"{png_file}: {width_px} x {height_px} px")
