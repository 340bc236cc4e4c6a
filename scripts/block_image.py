# Picture of a placed or routed block from its DEF: cells by unit, SRAM macros and port pins, without wires
# (klayout -z -nc -rx -r, with def_file, lef_files, image and resolution in um a pixel given by -rd, and QT_QPA_PLATFORM=offscreen)
import colorsys
import math
import re
from collections import defaultdict

import numpy
import pya

# Standard cells take the colour of their top-level instance. Cells without
# one (hold, port and clock buffers, top-level glue) are grey. Units with
# copies (u_lane[N], u_bank[N]) take shades of one hue, given as hue, spread
# of hue and lightness.
UNITS = [
    ("u_lane", (88, 48, 0.47)),
    ("u_map", "#ff9f1c"),
    ("u_xbar", "#ffe14d"),
    ("u_bank", (208, 22, 0.52)),
    ("u_cmd", "#ff6fb5"),
    ("u_counters", "#b57cff"),
    ("u_ba_asm", "#ff4d4d"),
    ("u_user_list", "#2fd8e0"),
    ("u_reg_port", "#d9a066"),
]
SPARE_COLOURS = ["#a0e060", "#e0a0e0", "#60c0a0", "#c08040"]
OTHER_COLOUR = "#8a8f98"
BACKGROUND = "#15171b"
DIE_FILL = "#0b0c0e"
OUTLINE = "#aab0ba"
TEXT = "#e6e8ec"
DIM_TEXT = "#9aa0aa"
MACRO_FILL = "#2b2f37"
PIN_COLOUR = "#ffffff"
PHYSICAL_ONLY = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")

# Pins are 84 nm long, a quarter of a pixel at README size, so each is drawn
# as a tick outside the die edge.
PIN_TICK = 6
PIN_GROUPS = {
    "lane": "lanes",
    "ba": "block ack",
    "ul": "user list",
    "reg": "registers",
    "scan": "scan",
    "core": "clock, reset",
}

scale = 1.0 / float(resolution)


def colour(value):
    return pya.QColor(value)


def pen(value, width):
    result = pya.QPen(colour(value))
    result.setWidthF(width)
    return result


def shades(hue, spread, lightness, count):
    result = []
    for index in range(count):
        shade = ((hue + spread * index / max(1, count - 1)) % 360) / 360.0
        red, green, blue = colorsys.hls_to_rgb(shade, lightness - 0.15 * (index % 2), 0.8)
        result.append(pya.QColor(int(red * 255), int(green * 255), int(blue * 255)))
    return result


def plain_name(name):
    return name.replace("\\", "")


def top_instance(name):
    return re.split(r"[./]", name, maxsplit=1)[0]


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

# Die, components and pins, up to the nets
die = None
units_per_um = 1000.0
components = []
pins = defaultdict(dict)
with open(def_file) as deffile:
    section = None
    statement = []
    for line in deffile:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                units_per_um = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                die = [number / units_per_um for number in numbers[:4]]
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            if section == "PINS":
                break
            section = None
            continue
        statement += words
        if statement[-1] != ";":
            continue
        if section == "COMPONENTS":
            for keyword in ("PLACED", "FIXED"):
                if keyword in statement:
                    at = statement.index(keyword)
                    components.append((plain_name(statement[1]), statement[2],
                                       float(statement[at + 2]) / units_per_um,
                                       float(statement[at + 3]) / units_per_um, statement[at + 5]))
                    break
        else:
            pin = pins[plain_name(statement[1])]
            for index, word in enumerate(statement):
                if word in ("PLACED", "FIXED"):
                    pin["at"] = (float(statement[index + 2]) / units_per_um, float(statement[index + 3]) / units_per_um)
                elif word == "USE":
                    pin["use"] = statement[index + 1]
        statement = []

# Cells by unit
macros = []
cells = defaultdict(list)
for name, master, x, y, orientation in components:
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    if classes[master].startswith("BLOCK"):
        macros.append((name, x, y, width, height))
    elif not classes[master].startswith(PHYSICAL_ONLY):
        cells[top_instance(name)].append((x, y, width, height))

legend = []
fills = {}
claimed = set()
for prefix, paint in UNITS:
    members = sorted((instance for instance in cells if re.fullmatch(re.escape(prefix) + r"(_[a-z]|\[\d+\])?", instance)),
                     key=lambda instance: [int(number) for number in re.findall(r"\d+", instance)] or [0])
    if not members:
        continue
    indexed = [instance for instance in members if "[" in instance]
    if isinstance(paint, tuple):
        palette = shades(*paint, max(1, len(indexed)))
    else:
        palette = [colour(paint)]
    for instance in members:
        fills[instance] = palette[indexed.index(instance)] if instance in indexed else palette[0]
    label = f"{prefix}[0-{len(indexed) - 1}]" if len(indexed) > 1 else prefix
    count = sum(len(cells[instance]) for instance in members)
    legend.append((label, palette, count))
    claimed.update(members)

spare = iter(SPARE_COLOURS)
for instance in sorted(cells):
    if instance in claimed or not instance.startswith("u_"):
        continue
    fills[instance] = colour(next(spare, OTHER_COLOUR))
    legend.append((instance, [fills[instance]], len(cells[instance])))

others = [instance for instance in cells if instance not in fills]
for instance in others:
    fills[instance] = colour(OTHER_COLOUR)
legend.append(("top level", [colour(OTHER_COLOUR)], sum(len(cells[instance]) for instance in others)))

# Canvas
font_size = 12
margin = 34
legend_width = 230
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


# Cells
# Each pixel takes the cell area that falls in it, unit by unit, so that the
# colours mix where units meet and dim where the cells thin out. Drawing the
# cells one by one instead beats the 0.27 um rows against the pixel grid.
columns = int(math.ceil(die_width))
rows = int(math.ceil(die_height))
coverage = {}


def spread(start, end):
    return [(index, min(end, index + 1) - max(start, index)) for index in range(int(start), int(math.ceil(end)))]


for instance, members in cells.items():
    grid = coverage.setdefault(fills[instance].name(), numpy.zeros((rows + 1, columns + 1)))
    for x, y, w, h in members:
        left = (x - die[0]) * scale
        top = (die[3] - y - h) * scale
        for row, share in spread(top, top + h * scale):
            for column, part in spread(left, left + w * scale):
                grid[row, column] += share * part

weights = numpy.array([1.0, 2.0, 1.0]) / 4.0
total = numpy.zeros((rows, columns))
mixed = numpy.zeros((rows, columns, 3))
for name, grid in coverage.items():
    padded = numpy.pad(grid[:rows, :columns], 1, mode="edge")
    grid = sum(weights[index] * padded[index:index + rows, :] for index in range(3))
    grid = sum(weights[index] * grid[:, index:index + columns] for index in range(3))
    paint = colour(name)
    total += grid
    mixed += grid[:, :, None] * numpy.array([paint.red, paint.green, paint.blue])

# A pixel half covered by cells takes the full colour, since the routed block
# is about 55% full. Strength and colour are rounded to coarse steps, which
# keeps the PNG under 300 kB for the README.
background = colour(DIE_FILL)
strength = numpy.round(numpy.clip(total / 0.5, 0.0, 1.0) * 8.0)[:, :, None] / 8.0
mixed = mixed / numpy.maximum(total, 1e-9)[:, :, None]
pixels = strength * mixed + (1.0 - strength) * numpy.array([background.red, background.green, background.blue])
header = f"P6 {columns} {rows} 255\n".encode()
layer = pya.QImage.fromData(header + (numpy.round(pixels / 8.0) * 8.0).clip(0, 255).astype(numpy.uint8).tobytes(), format="PPM")
painter.drawImage(pya.QPointF(margin, margin), layer)

# Macros
painter.setBrush(pya.QBrush(colour(MACRO_FILL)))
painter.setPen(pen(OUTLINE, 1.0))
for name, x, y, w, h in macros:
    painter.drawRect(box(x, y, w, h))


def macro_labels(name):
    parts = [part[2:] if part.startswith("u_") else part for part in name.split(".")]
    if len(parts) > 1 and parts[-1] == "ram":
        parts = parts[:-1]
    index = re.search(r"\[(\d+)\]", parts[0])
    if index and len(parts) > 1:
        return [f"{parts[-1]} {index.group(1)}", parts[-1]]
    copy = re.fullmatch(r"(\w+)_([a-z])", parts[-1])
    if copy:
        return [f"{copy.group(1)} {copy.group(2).upper()}", copy.group(1)]
    return [parts[-1]]


painter.setPen(colour(TEXT))
for name, x, y, w, h in macros:
    area = box(x, y, w, h)
    fitting = [(size, label) for size in (11, 10, 9) for label in macro_labels(name)
               if pya.QFontMetrics(font(size)).horizontalAdvance(label) + 4 <= area.width
               and pya.QFontMetrics(font(size)).height() <= area.height]
    if fitting:
        painter.setFont(font(fitting[0][0]))
        painter.drawText(area, fitting[0][1], pya.QTextOption(pya.Qt.AlignCenter))

# Die outline
painter.setBrush(pya.QBrush())
painter.setPen(pen(OUTLINE, 1.0))
painter.drawRect(box(die[0], die[1], die[2] - die[0], die[3] - die[1]))

# Port pins and their groups
spans = defaultdict(list)
painter.setPen(pen(PIN_COLOUR, 1.0))
for name, pin in pins.items():
    if pin.get("use") in ("POWER", "GROUND") or "at" not in pin:
        continue
    x, y = pin["at"]
    left, top = to_image(x, y)
    distances = {"W": x - die[0], "E": die[2] - x, "S": y - die[1], "N": die[3] - y}
    edge = min(distances, key=distances.get)
    if edge == "W":
        painter.drawLine(pya.QPointF(margin - PIN_TICK, top), pya.QPointF(margin, top))
    elif edge == "E":
        painter.drawLine(pya.QPointF(margin + die_width, top), pya.QPointF(margin + die_width + PIN_TICK, top))
    elif edge == "S":
        painter.drawLine(pya.QPointF(left, margin + die_height), pya.QPointF(left, margin + die_height + PIN_TICK))
    else:
        painter.drawLine(pya.QPointF(left, margin - PIN_TICK), pya.QPointF(left, margin))
    group = name.split("_")[0]
    spans[(PIN_GROUPS.get(group, group), edge)].append(top if edge in "WE" else left)

painter.setPen(colour(DIM_TEXT))
painter.setFont(font(11))
metrics = pya.QFontMetrics(painter.font)
gap = PIN_TICK + 3
for (label, edge), places in spans.items():
    middle = (min(places) + max(places)) / 2
    length = metrics.horizontalAdvance(label)
    painter.save()
    if edge == "W":
        painter.translate(margin - gap - metrics.descent(), middle + length / 2)
        painter.rotate(-90)
    elif edge == "E":
        painter.translate(margin + die_width + gap + metrics.descent(), middle - length / 2)
        painter.rotate(90)
    elif edge == "S":
        painter.translate(middle - length / 2, margin + die_height + gap + metrics.ascent())
    else:
        painter.translate(middle - length / 2, margin - gap - metrics.descent())
    painter.drawText(pya.QPointF(0, 0), label)
    painter.restore()

# Legend
left = margin + die_width + margin + 6
top = margin
swatch = 12
swatch_width = 16
painter.setPen(colour(TEXT))
painter.setFont(font(font_size, True))
painter.drawText(pya.QPointF(left, top + font_size), "Cells by unit")
top += font_size + 12
row = font_size + 9
metrics = pya.QFontMetrics(font(font_size))
for label, palette, count in legend:
    step = swatch_width / len(palette)
    for index, paint in enumerate(palette):
        painter.fillRect(pya.QRectF(left + index * step, top, step + 0.5, swatch), paint)
    painter.setFont(font(font_size))
    painter.setPen(colour(TEXT))
    painter.drawText(pya.QPointF(left + swatch_width + 8, top + swatch - 1), label)
    painter.setPen(colour(DIM_TEXT))
    text = f"{count:,}"
    painter.drawText(pya.QPointF(left + legend_width - 16 - metrics.horizontalAdvance(text), top + swatch - 1), text)
    top += row

top += 8
painter.setBrush(pya.QBrush(colour(MACRO_FILL)))
painter.setPen(pen(OUTLINE, 1.0))
painter.drawRect(pya.QRectF(left + 0.5, top + 0.5, swatch_width - 1, swatch - 1))
painter.setPen(colour(TEXT))
painter.drawText(pya.QPointF(left + swatch_width + 8, top + swatch - 1), f"SRAM macros ({len(macros)})")
top += row
painter.setPen(pen(PIN_COLOUR, 1.0))
for index in range(5):
    painter.drawLine(pya.QPointF(left + 1 + 3.5 * index, top), pya.QPointF(left + 1 + 3.5 * index, top + swatch))
painter.setPen(colour(TEXT))
painter.drawText(pya.QPointF(left + swatch_width + 8, top + swatch - 1), "port pins, drawn enlarged")

# Scale bar and size
bar = 20.0
base = margin + die_height + margin - 6
painter.setPen(pen(TEXT, 2.0))
painter.drawLine(pya.QPointF(left, base), pya.QPointF(left + bar * scale, base))
painter.setPen(colour(TEXT))
painter.setFont(font(11))
painter.drawText(pya.QPointF(left + bar * scale + 8, base + 4), f"{bar:g} um")
painter.setPen(colour(DIM_TEXT))
painter.drawText(pya.QPointF(left, base - 14),
                 f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")
painter.end()

if not picture.save(image, "PNG", 0):
    raise SystemExit(f"cannot write {image}")
print(f"Cells {sum(len(group) for group in cells.values())} in {len(legend)} groups, macros {len(macros)}, "
      f"pins {sum(len(places) for places in spans.values())}")
print(f"Image {width} x {height} in {image}")
