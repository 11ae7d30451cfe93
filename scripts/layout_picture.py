"""Draws a placed DEF as a small PNG, with cells coloured by the unit they belong to."""
import os
import re
import struct
import sys
import zlib

def_file, png_file = sys.argv[1], sys.argv[2]
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
lef_names = [
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeram7_256x256.lef",
]
width_px = 360

# MASTER SIZES
sizes = {}
for name in lef_names:
    macro = None
    for line in open(os.path.join(lef_dir, name)):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

# UNIT COLOURS
units = [
    (r"^bank\\?\[0\\?\]", (214, 39, 40)),
    (r"^bank\\?\[1\\?\]", (255, 127, 14)),
    (r"^bank\\?\[2\\?\]", (44, 160, 44)),
    (r"^bank\\?\[3\\?\]", (148, 103, 189)),
    (r"^lookup\\?\[0\\?\]", (31, 119, 180)),
    (r"^lookup\\?\[1\\?\]", (23, 190, 207)),
    (r"^u_desc", (140, 86, 75)),
    (r"^u_rule_matrix", (227, 119, 194)),
    (r"^u_walker|^u_fill", (188, 189, 34)),
    (r"^u_ring|^u_tap|^u_bist|^u_test", (60, 60, 60)),
]
other = (170, 170, 170)
macro_colour = (225, 225, 225)


def colour(instance):
    for pattern, rgb in units:
        if re.search(pattern, instance):
            return rgb
    return other


# DEF
text = open(def_file).read()
units_per_um = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / units_per_um for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
scale = width_px / (die[2] - die[0])
height_px = int(round((die[3] - die[1]) * scale))
image = [[(255, 255, 255)] * width_px for _ in range(height_px)]

components = text.split("COMPONENTS", 1)[1].split("END COMPONENTS", 1)[0]
cells = []
for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", components):
    instance, master, x, y, orient = match.groups()
    if master not in sizes or master.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    w, h = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    is_macro = master.startswith("fakeram")
    cells.append((not is_macro, float(x) / units_per_um, float(y) / units_per_um, w, h, macro_colour if is_macro else colour(instance)))

# PAINT
# Macros first, then cells over them, so a cell in a halo would show.
for _, x, y, w, h, rgb in sorted(cells, key=lambda cell: cell[0]):
    left = int((x - die[0]) * scale)
    right = max(left + 1, int((x + w - die[0]) * scale))
    top = height_px - int((y + h - die[1]) * scale)
    bottom = max(top + 1, height_px - int((y - die[1]) * scale))
    for row in range(max(top, 0), min(bottom, height_px)):
        line = image[row]
        for column in range(max(left, 0), min(right, width_px)):
            line[column] = rgb

# PNG
raw = b"".join(b"\x00" + bytes(channel for pixel in line for channel in pixel) for line in image)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(png_file, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width_px, height_px, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))
print(f"{png_file}: {width_px} x {height_px} px, {len(cells)} cells")
