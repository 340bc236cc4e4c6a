# Picture of an ECO on its routed block: every standard cell as a grey density, the SRAM macros, and the cells that the
# ECO added, resized or removed as enlarged marks
# (klayout -z -nc -rx -r, with def_file, lef_files, start_cells, final_cells, image and resolution in um a pixel
# given by -rd, and QT_QPA_PLATFORM=offscreen)
import csv
import math
import re
import sys
from collections import Counter

import numpy
import pya

# Added cells take the colour that their unit has in the README picture
UNIT_COLOURS = [
    ("u_cmd", "#ff6fb5"),
    ("u_map", "#ff9f1c"),
    ("u_bank", "#4d9fff"),
    ("u_ba_asm", "#ff4d4d"),
    ("u_reg_port", "#d9a066"),
    ("u_lane", "#7bd66f"),
    ("u_xbar", "#ffe14d"),
    ("u_counters", "#b57cff"),
    ("u_user_list", "#2fd8e0"),
]
TOP_COLOUR = "#f2f2f2"
RESIZED_COLOUR = "#ffe14d"
REMOVED_COLOUR = "#8a8f98"
BACKGROUND = "#15171b"
DIE_FILL = "#0b0c0e"
CELL_GREY = "#4a4f58"
OUTLINE = "#aab0ba"
TEXT = "#e6e8ec"
DIM_TEXT = "#9aa0aa"
MACRO_FILL = "#2b2f37"
PHYSICAL_ONLY = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")

# A cell is about one pixel wide here, so each changed cell is drawn as a
# mark a few pixels across, centred on the cell
MARK = 2.6

scale = 1.0 / float(resolution)


# KLayout ends with exit 0 and no message on SystemExit with a text, so a
# failure prints its reason and exits with a number
def fail(message):
    print(f"eco_image: {message}", file=sys.stderr)
    sys.exit(1)


def colour(value):
    return pya.QColor(value)


def pen(value, width):
    result = pya.QPen(colour(value))
    result.setWidthF(width)
    return result


def plain_name(name):
    return name.replace("\\", "")


def unit_of(name):
    parts = plain_name(name).split(".")
    return "top" if len(parts) == 1 else re.sub(r"\[\d+\]", "", parts[0])


def unit_colour(unit):
    for prefix, paint in UNIT_COLOURS:
        if unit == prefix:
            return paint
    return TOP_COLOUR


def read_cells(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or "master" not in rows[0]:
        fail(f"{path}: no cell rows")
    return {plain_name(row["name"]): row for row in rows}


# Master sizes and classes
sizes = {}
classes = {}
for path in lef_files.split():
    master = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
            elif words[0] == "CLASS" and master and master not in classes:
                classes[master] = " ".join(words[1:-1])
            elif words[0] == "SIZE" and master:
                sizes[master] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and words[1:] == [master]:
                master = None

# Die and components of the final layout
die = None
units_per_um = 1000.0
components = {}
with open(def_file) as deffile:
    in_components = False
    statement = []
    for line in deffile:
        words = line.split()
        if not words:
            continue
        if not in_components:
            if words[0] == "UNITS":
                units_per_um = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                die = [number / units_per_um for number in numbers[:4]]
            elif words[0] == "COMPONENTS":
                in_components = True
            continue
        if words[:2] == ["END", "COMPONENTS"]:
            break
        statement += words
        if statement[-1] != ";":
            continue
        for keyword in ("PLACED", "FIXED"):
            if keyword in statement:
                at = statement.index(keyword)
                components[plain_name(statement[1])] = (statement[2], float(statement[at + 2]) / units_per_um,
                                                        float(statement[at + 3]) / units_per_um, statement[at + 5])
                break
        statement = []
if die is None or not components:
    fail(f"{def_file}: no die area or no placed components")


def footprint(master, orientation):
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return width, height


# Changes: start and final cell lists
start = read_cells(start_cells)
final = read_cells(final_cells)
added = [name for name in final if name not in start]
resized = [name for name in final if name in start and final[name]["master"] != start[name]["master"]]
removed = [name for name in start if name not in final]
missing = [name for name in added + resized if name not in components]
if missing:
    fail(f"{len(missing)} changed cells are not in {def_file}, for example {missing[0]}")

# Canvas
font_size = 12
margin = 34
legend_width = 250
die_width = (die[2] - die[0]) * scale
die_height = (die[3] - die[1]) * scale
width = int(margin + die_width + margin + legend_width)
height = int(margin + die_height + margin + 8)
picture = pya.QImage(width, height, pya.QImage.Format_ARGB32)
picture.fill(colour(BACKGROUND))
painter = pya.QPainter(picture)
painter.setRenderHint(pya.QPainter.Antialiasing, True)
painter.setRenderHint(pya.QPainter.TextAntialiasing, True)


def font(pixels, bold=False):
    result = pya.QFont("DejaVu Sans")
    result.setPixelSize(pixels)
    result.setBold(bold)
    return result


def to_image(x, y):
    return margin + (x - die[0]) * scale, margin + (die[3] - y) * scale


def box(x, y, w, h):
    left, top = to_image(x, y + h)
    return pya.QRectF(left, top, w * scale, h * scale)


# Cell density in grey, from the cell area in each pixel
columns = int(math.ceil(die_width))
rows = int(math.ceil(die_height))
xs, ys, areas = [], [], []
macros = []
for name, (master, x, y, orientation) in components.items():
    w, h = footprint(master, orientation)
    if classes[master].startswith("BLOCK"):
        macros.append((name, x, y, w, h))
    elif not classes[master].startswith(PHYSICAL_ONLY):
        xs.append((x + w / 2 - die[0]) * scale)
        ys.append((die[3] - y - h / 2) * scale)
        areas.append(w * h * scale * scale)
density, _, _ = numpy.histogram2d(ys, xs, bins=[rows, columns], range=[[0, rows], [0, columns]], weights=areas)
kernel = numpy.array([1.0, 2.0, 1.0]) / 4.0
padded = numpy.pad(density, 1, mode="edge")
density = sum(kernel[index] * padded[index:index + rows, 1:columns + 1] for index in range(3))
padded = numpy.pad(density, 1, mode="edge")
density = sum(kernel[index] * padded[1:rows + 1, index:index + columns] for index in range(3))
strength = (numpy.round(numpy.clip(density / 0.5, 0.0, 1.0) * 4.0) / 4.0)[:, :, None]
grey = colour(CELL_GREY)
ground = colour(DIE_FILL)
pixels = strength * numpy.array([grey.red, grey.green, grey.blue]) + \
    (1.0 - strength) * numpy.array([ground.red, ground.green, ground.blue])
header = f"P6 {columns} {rows} 255\n".encode()
layer = pya.QImage.fromData(header + pixels.round().clip(0, 255).astype(numpy.uint8).tobytes(), format="PPM")
painter.drawImage(pya.QPointF(margin, margin), layer)

# Macros with their names
painter.setBrush(pya.QBrush(colour(MACRO_FILL)))
painter.setPen(pen(OUTLINE, 1.0))
for name, x, y, w, h in macros:
    painter.drawRect(box(x, y, w, h))


def macro_label(name):
    parts = [part[2:] if part.startswith("u_") else part for part in name.split(".")]
    if len(parts) > 1 and parts[-1] == "ram":
        parts = parts[:-1]
    index = re.search(r"\[(\d+)\]", parts[0])
    if index and len(parts) > 1:
        return f"{parts[-1]} {index.group(1)}"
    copy = re.fullmatch(r"(\w+)_([a-z])", parts[-1])
    if copy:
        return f"{copy.group(1)} {copy.group(2).upper()}"
    return parts[-1]


painter.setPen(colour(DIM_TEXT))
painter.setFont(font(10))
for name, x, y, w, h in macros:
    area = box(x, y, w, h)
    label = macro_label(name)
    if pya.QFontMetrics(font(10)).horizontalAdvance(label) + 4 <= area.width:
        painter.drawText(area, label, pya.QTextOption(pya.Qt.AlignCenter))

painter.setBrush(pya.QBrush())
painter.setPen(pen(OUTLINE, 1.0))
painter.drawRect(box(die[0], die[1], die[2] - die[0], die[3] - die[1]))


def centre(master, x, y, orientation):
    w, h = footprint(master, orientation)
    return pya.QPointF(*to_image(x + w / 2, y + h / 2))


# Removed cells at their start places, then added and resized cells on top
painter.setPen(pen(REMOVED_COLOUR, 1.0))
for name in removed:
    row = start[name]
    point = centre(row["master"], float(row["x"]) / units_per_um, float(row["y"]) / units_per_um, row["orient"])
    painter.drawLine(pya.QPointF(point.x - MARK, point.y - MARK), pya.QPointF(point.x + MARK, point.y + MARK))
    painter.drawLine(pya.QPointF(point.x - MARK, point.y + MARK), pya.QPointF(point.x + MARK, point.y - MARK))

added_by_unit = Counter(unit_of(name) for name in added)
painter.setPen(pen(BACKGROUND, 0.6))
for name in added:
    painter.setBrush(pya.QBrush(colour(unit_colour(unit_of(name)))))
    painter.drawEllipse(centre(*components[name]), MARK, MARK)

painter.setBrush(pya.QBrush())
painter.setPen(pen(RESIZED_COLOUR, 1.6))
for name in resized:
    painter.drawEllipse(centre(*components[name]), MARK + 2.5, MARK + 2.5)

# Legend
left = margin + die_width + margin + 6
top = margin
row_height = font_size + 9
metrics = pya.QFontMetrics(font(font_size))
painter.setPen(colour(TEXT))
painter.setFont(font(font_size, True))
painter.drawText(pya.QPointF(left, top + font_size), "Cells changed by the ECO")
top += font_size + 14


def legend_row(draw, label, count):
    global top
    draw(pya.QPointF(left + 8, top + 6))
    painter.setFont(font(font_size))
    painter.setPen(colour(TEXT))
    painter.drawText(pya.QPointF(left + 24, top + 11), label)
    painter.setPen(colour(DIM_TEXT))
    text = f"{count:,}"
    painter.drawText(pya.QPointF(left + legend_width - 16 - metrics.horizontalAdvance(text), top + 11), text)
    top += row_height


def added_mark(paint):
    def draw(point):
        painter.setPen(pen(BACKGROUND, 0.6))
        painter.setBrush(pya.QBrush(colour(paint)))
        painter.drawEllipse(point, MARK + 1, MARK + 1)
    return draw


def resized_mark(point):
    painter.setBrush(pya.QBrush())
    painter.setPen(pen(RESIZED_COLOUR, 1.6))
    painter.drawEllipse(point, MARK + 2.5, MARK + 2.5)


def removed_mark(point):
    painter.setPen(pen(REMOVED_COLOUR, 1.0))
    painter.drawLine(pya.QPointF(point.x - MARK, point.y - MARK), pya.QPointF(point.x + MARK, point.y + MARK))
    painter.drawLine(pya.QPointF(point.x - MARK, point.y + MARK), pya.QPointF(point.x + MARK, point.y - MARK))


for unit, count in sorted(added_by_unit.items(), key=lambda item: -item[1]):
    label = "added, top level" if unit == "top" else f"added in {unit}"
    legend_row(added_mark(unit_colour(unit)), label, count)
legend_row(resized_mark, "resized", len(resized))
legend_row(removed_mark, "removed (start place)", len(removed))

top += 8
painter.setBrush(pya.QBrush(colour(MACRO_FILL)))
painter.setPen(pen(OUTLINE, 1.0))
painter.drawRect(pya.QRectF(left + 0.5, top + 0.5, 15, 11))
painter.setPen(colour(TEXT))
painter.setFont(font(font_size))
painter.drawText(pya.QPointF(left + 24, top + 11), f"SRAM macros ({len(macros)})")
top += row_height
painter.fillRect(pya.QRectF(left, top, 16, 12), colour(CELL_GREY))
painter.drawText(pya.QPointF(left + 24, top + 11), "standard cells, by density")

# Scale bar and size
bar = 20.0
base = margin + die_height + margin - 6
painter.setPen(pen(TEXT, 2.0))
painter.drawLine(pya.QPointF(left, base), pya.QPointF(left + bar * scale, base))
painter.setPen(colour(TEXT))
painter.setFont(font(11))
painter.drawText(pya.QPointF(left + bar * scale + 8, base + 4), f"{bar:g} um")
painter.setPen(colour(DIM_TEXT))
painter.drawText(pya.QPointF(left, base - 14), f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")
painter.end()

if not picture.save(image, "PNG", 0):
    fail(f"cannot write {image}")
print(f"Changed cells: {len(added)} added ({', '.join(f'{unit} {count}' for unit, count in added_by_unit.most_common())}), "
      f"{len(resized)} resized, {len(removed)} removed")
print(f"Image {width} x {height} in {image}")
