#!/usr/bin/env python3
# Static IR drop of one rail split by layer, rebuilt from the sign-off IR step's own files
import argparse
import bisect
import heapq
import math
import os
import re
import sys
import time

import numpy


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def read_lines(path):
    if not os.path.isfile(path):
        fail(f"{path}: no such file")
    with open(path, errors="replace") as handle:
        lines = handle.read().splitlines()
    if not lines:
        fail(f"{path}: empty file")
    return lines


def check_header(path, header, expected):
    columns = header.split(",")
    for name in expected:
        if name not in columns:
            fail(f"{path}: no column '{name}' in the header")
    if columns != expected:
        fail(f"{path}: header is '{header}', expected '{','.join(expected)}'")


def to_nm(text, path, number):
    try:
        value = float(text)
    except ValueError:
        fail(f"{path}:{number}: '{text}' is not a number")
    if not math.isfinite(value):
        fail(f"{path}:{number}: '{text}' is not a finite number")
    return int(round(value * 1000))


# Sign-off IR step files

CURRENT_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                   "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


class Network:
    def __init__(self):
        self.index = {}
        self.layer = []
        self.x = []
        self.y = []
        self.node0 = None
        self.node1 = None
        self.current = None

    def node(self, layer, x, y):
        key = (layer, x, y)
        found = self.index.get(key)
        if found is None:
            found = len(self.layer)
            self.index[key] = found
            self.layer.append(layer)
            self.x.append(x)
            self.y.append(y)
        return found


def read_currents(path):
    lines = read_lines(path)
    check_header(path, lines[0], CURRENT_COLUMNS)
    if len(lines) < 2:
        fail(f"{path}: no resistors")
    network = Network()
    node0 = []
    node1 = []
    current = []
    coordinates = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split(",")
        if len(fields) != 7:
            fail(f"{path}:{number}: {len(fields)} fields, expected 7: '{line}'")
        ends = []
        for layer, x_text, y_text in (fields[0:3], fields[3:6]):
            key = (x_text, y_text)
            point = coordinates.get(key)
            if point is None:
                point = (to_nm(x_text, path, number), to_nm(y_text, path, number))
                coordinates[key] = point
            if not layer:
                fail(f"{path}:{number}: empty layer name")
            ends.append(network.node(layer, *point))
        try:
            amps = float(fields[6])
        except ValueError:
            fail(f"{path}:{number}: current '{fields[6]}' is not a number")
        if not (amps >= 0.0 and math.isfinite(amps)):
            fail(f"{path}:{number}: current '{fields[6]}' is not a non-negative number")
        node0.append(ends[0])
        node1.append(ends[1])
        current.append(amps)
    network.node0 = numpy.array(node0, dtype=numpy.int64)
    network.node1 = numpy.array(node1, dtype=numpy.int64)
    network.current = numpy.array(current)
    network.x = numpy.array(network.x, dtype=numpy.int64)
    network.y = numpy.array(network.y, dtype=numpy.int64)
    return network


def read_voltages(path, net):
    lines = read_lines(path)
    check_header(path, lines[0], VOLTAGE_COLUMNS)
    if len(lines) < 2:
        fail(f"{path}: no terminals")
    terminals = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.rsplit(",", 5)
        if len(fields) != 6:
            fail(f"{path}:{number}: {len(fields)} fields, expected 6: '{line}'")
        instance, terminal, layer, x_text, y_text, volts_text = fields
        try:
            volts = float(volts_text)
        except ValueError:
            fail(f"{path}:{number}: voltage '{volts_text}' is not a number")
        if not math.isfinite(volts):
            fail(f"{path}:{number}: voltage '{volts_text}' is not a finite number")
        terminals.append((instance, terminal, layer, to_nm(x_text, path, number),
                          to_nm(y_text, path, number), volts))
    return terminals


def tcl_value(text, name, path):
    match = re.search(r"^set ::so::" + name + r" (.*)$", text, re.M)
    if not match:
        fail(f"{path}: no 'set ::so::{name}'")
    return match.group(1)


def read_script(path):
    text = "\n".join(read_lines(path))
    settings = {}
    settings["net"] = tcl_value(text, "net", path).strip('"')
    try:
        settings["volts"] = float(tcl_value(text, "volts", path).strip('"'))
    except ValueError:
        fail(f"{path}: ::so::volts is not a number")
    ohms = re.findall(r'"([^"]*)"', tcl_value(text, "ohms", path))
    if not ohms or len(ohms) % 2:
        fail(f"{path}: ::so::ohms is not a list of layer and value pairs")
    try:
        settings["ohms"] = {ohms[i]: float(ohms[i + 1]) for i in range(0, len(ohms), 2)}
    except ValueError:
        fail(f"{path}: ::so::ohms holds a value that is not a number")
    sources_text = tcl_value(text, "sources", path)
    sources = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', sources_text)
    if not sources or len(sources) * 2 != sources_text.count("[list ") - 1:
        fail(f"{path}: ::so::sources is not a list of layer and box pairs")
    settings["sources"] = [(layer, tuple(int(value) for value in box)) for layer, *box in sources]
    return settings


def read_log(path):
    text = "\n".join(read_lines(path))
    values = {}
    for key, pattern in (("worst", r"^Worstcase IR drop: *(\S+) V"),
                         ("percent", r"^Percentage drop *: *(\S+) %"),
                         ("supply", r"^Supply voltage *: *(\S+) V"),
                         ("net", r"^Net *: *(\S+)$")):
        match = re.search(pattern, text, re.M)
        if not match:
            fail(f"{path}: no '{pattern.split(':')[0].lstrip('^').rstrip(' *')}' line")
        values[key] = match.group(1)
    try:
        values["worst_text"] = values["worst"]
        values["worst"] = float(values["worst"])
        values["percent"] = float(values["percent"])
        values["supply"] = float(values["supply"])
    except ValueError:
        fail(f"{path}: unparsable IR report figures")
    return values


# Layout

class Tech:
    def __init__(self):
        self.order = []
        self.kind = {}
        self.pitch = {}
        self.cut_classes = {}
        self.macros = {}
        self.vias = {}


BLOCKS_SKIPPED = ("VIARULE", "SITE", "PROPERTYDEFINITIONS", "SPACING", "NONDEFAULTRULE")


def read_lefs(paths, net):
    tech = Tech()
    for path in paths:
        lines = read_lines(path)
        layer = None
        macro = None
        pin = None
        port_layer = None
        skip = None
        via = None
        via_layer = None
        for number, raw in enumerate(lines, start=1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.rstrip(";").split()
            if not words:
                continue
            if skip is not None:
                if words[0] == "END" and words[1:2] == [skip]:
                    skip = None
                continue
            # Fixed vias of the technology, which the grid may place by name
            if via is not None:
                if words[0] == "END" and words[1:2] == [via["name"]]:
                    if not via["rects"]:
                        fail(f"{path}:{number}: via {via['name']} has no rectangles")
                    tech.vias[via["name"]] = via
                    via = None
                elif words[0] == "LAYER" and len(words) >= 2:
                    via_layer = words[1]
                elif words[0] == "RECT":
                    try:
                        box = tuple(int(round(float(value) * 1000)) for value in words[1:5])
                    except ValueError:
                        fail(f"{path}:{number}: unparsable RECT")
                    if via_layer is None or len(box) != 4:
                        fail(f"{path}:{number}: via rectangle without a layer or four values")
                    via["rects"].append((via_layer, box))
                continue
            if macro is None and layer is None and words[0] == "VIA" and len(words) >= 2:
                via = {"name": words[1], "rects": []}
                via_layer = None
                continue
            if macro is None and layer is None and words[0] in BLOCKS_SKIPPED:
                skip = words[1] if words[0] in ("VIA", "VIARULE", "SITE", "NONDEFAULTRULE") and len(words) > 1 else words[0]
                continue
            if macro is None and words[0] == "LAYER" and len(words) >= 2 and layer is None:
                layer = words[1]
                tech.order.append(layer)
                continue
            if layer is not None:
                if words[0] == "END" and len(words) >= 2 and words[1] == layer:
                    layer = None
                elif words[0] == "TYPE":
                    tech.kind[layer] = words[1]
                elif words[0] == "CUTCLASS" and "WIDTH" in words and "CUTS" in words:
                    width = int(round(float(words[words.index("WIDTH") + 1]) * 1000))
                    length = None
                    if "LENGTH" in words:
                        length = int(round(float(words[words.index("LENGTH") + 1]) * 1000))
                    cuts = int(words[words.index("CUTS") + 1])
                    tech.cut_classes.setdefault(layer, []).append((width, length, cuts))
                elif words[0] == "PITCH" and layer not in tech.pitch:
                    # The finer of the x and y pitches is the routing pitch of a layer
                    # with both (M2 of the kit), and matches the solver's node spacing.
                    tech.pitch[layer] = min(int(round(float(value) * 1000)) for value in words[1:])
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                macro = {"name": words[1], "class": "", "size": None, "pins": []}
                continue
            if macro is None:
                continue
            if words[0] == "END" and len(words) >= 2 and words[1] == macro["name"]:
                tech.macros[macro["name"]] = macro
                macro = None
                pin = None
            elif pin is None and words[0] == "CLASS":
                macro["class"] = " ".join(words[1:])
            elif pin is None and words[0] == "SIZE" and len(words) >= 4:
                macro["size"] = (int(round(float(words[1]) * 1000)), int(round(float(words[3]) * 1000)))
            elif words[0] == "PIN" and len(words) >= 2:
                pin = words[1]
            elif pin is not None and words[0] == "END" and len(words) >= 2 and words[1] == pin:
                pin = None
            elif pin == net and words[0] == "LAYER":
                port_layer = words[1]
            elif pin == net and words[0] == "RECT" and macro["class"].startswith("BLOCK"):
                try:
                    box = [int(round(float(value) * 1000)) for value in words[1:5]]
                except ValueError:
                    fail(f"{path}:{number}: unparsable RECT")
                macro["pins"].append((port_layer, box))
    if not tech.pitch:
        fail("no technology LEF among the LEF files (no routing layer pitch)")
    return tech


def transform(box, origin, orient, size):
    x0, y0, x1, y1 = box
    width, height = size
    if orient == "N":
        points = ((x0, y0), (x1, y1))
    elif orient == "FN":
        points = ((width - x0, y0), (width - x1, y1))
    elif orient == "S":
        points = ((width - x0, height - y0), (width - x1, height - y1))
    elif orient == "FS":
        points = ((x0, height - y0), (x1, height - y1))
    else:
        fail(f"SRAM orientation {orient} is not handled")
    xs = sorted(point[0] for point in points)
    ys = sorted(point[1] for point in points)
    return (origin[0] + xs[0], origin[1] + ys[0], origin[0] + xs[1], origin[1] + ys[1])


class Layout:
    def __init__(self):
        self.die = None
        self.vias = {}
        self.wires = []
        self.placed_vias = []
        self.srams = []


def parse_via(text, path):
    name = text.split()[1]
    via = {"name": name, "rects": []}
    rule = re.search(r"\+ CUTSIZE (\d+) (\d+)\s+\+ LAYERS (\S+) (\S+) (\S+)\s+\+ CUTSPACING (\d+) (\d+)"
                     r"\s+\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)(?:\s+\+ ROWCOL (\d+) (\d+))?", text)
    if rule:
        if re.search(r"\+ (ORIGIN|OFFSET|PATTERN)", text):
            fail(f"{path}: via {name} uses ORIGIN, OFFSET or PATTERN, which are not handled")
        cut_x, cut_y, bottom, cut, top, space_x, space_y, bottom_x, bottom_y, top_x, top_y = rule.groups()[:11]
        rows = int(rule.group(12) or 1)
        columns = int(rule.group(13) or 1)
        cut_x, cut_y, space_x, space_y = int(cut_x), int(cut_y), int(space_x), int(space_y)
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        for row in range(rows):
            for column in range(columns):
                x0 = -width // 2 + column * (cut_x + space_x)
                y0 = -height // 2 + row * (cut_y + space_y)
                via["rects"].append((cut, (x0, y0, x0 + cut_x, y0 + cut_y)))
        for layer, ex, ey in ((bottom, int(bottom_x), int(bottom_y)), (top, int(top_x), int(top_y))):
            via["rects"].append((layer, (-width // 2 - ex, -height // 2 - ey, width // 2 + ex, height // 2 + ey)))
        via["layers"] = (bottom, cut, top)
        return via
    for layer, *box in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
        via["rects"].append((layer, tuple(int(value) for value in box)))
    if not via["rects"]:
        fail(f"{path}: via {name} has neither a via rule nor rectangles")
    return via


def read_def(path, net, tech):
    if not os.path.isfile(path):
        fail(f"{path}: no such file")
    layout = Layout()
    layout.vias.update(tech.vias)
    blocks = {name for name, macro in tech.macros.items() if macro["class"].startswith("BLOCK")}
    section = None
    statement = ""
    in_net = False
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, start=1):
            if section is None:
                if line.startswith("DIEAREA"):
                    values = [int(value) for value in re.findall(r"-?\d+", line)]
                    if len(values) != 4:
                        fail(f"{path}:{number}: DIEAREA is not a rectangle")
                    layout.die = tuple(values)
                elif line.startswith("VIAS "):
                    section = "VIAS"
                elif line.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                elif line.startswith("SPECIALNETS "):
                    section = "SPECIALNETS"
                continue
            if line.startswith("END " + section):
                section = None
                continue
            if section == "VIAS":
                statement += line
                if line.rstrip().endswith(";"):
                    if statement.strip().startswith("-"):
                        via = parse_via(statement, path)
                        layout.vias[via["name"]] = via
                    statement = ""
            elif section == "COMPONENTS":
                words = line.split()
                if len(words) > 2 and words[0] == "-" and words[2] in blocks:
                    match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                    if not match:
                        fail(f"{path}:{number}: SRAM {words[1]} is not placed on one line")
                    layout.srams.append((words[1].replace("\\", ""), words[2],
                                         (int(match.group(1)), int(match.group(2))), match.group(3)))
            elif section == "SPECIALNETS":
                words = line.split()
                if words and words[0] == "-":
                    in_net = len(words) > 1 and words[1] == net
                    continue
                if not in_net or not words:
                    continue
                read_special_wire(line, number, path, layout)
    if layout.die is None:
        fail(f"{path}: no DIEAREA")
    if not layout.wires:
        fail(f"{path}: no special wiring for net {net}")
    for name, master, origin, orient in layout.srams:
        for layer, box in tech.macros[master]["pins"]:
            layout.wires.append((layer, transform(box, origin, orient, tech.macros[master]["size"]), "PIN"))
    return layout


def read_special_wire(line, number, path, layout):
    match = re.search(r"(?:ROUTED|NEW) (\S+) (\d+)(.*)", line)
    if not match:
        return
    layer, width, rest = match.group(1), int(match.group(2)), match.group(3)
    kind = re.search(r"\+ SHAPE (\S+)", rest)
    kind = kind.group(1) if kind else ""
    points = []
    for x_text, y_text in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", rest):
        try:
            x = points[-1][0] if x_text == "*" else int(x_text)
            y = points[-1][1] if y_text == "*" else int(y_text)
        except (ValueError, IndexError):
            fail(f"{path}:{number}: unparsable point ( {x_text} {y_text} )")
        points.append((x, y))
    if not points:
        fail(f"{path}:{number}: special wire without points")
    via = re.search(r"\)\s+([A-Za-z_]\S*)\s*;?\s*$", rest)
    if via:
        if via.group(1) not in layout.vias:
            fail(f"{path}:{number}: via {via.group(1)} is neither in the VIAS section nor in the LEF files")
        layout.placed_vias.append((via.group(1), points[-1]))
        return
    half = width // 2
    for (xa, ya), (xb, yb) in zip(points, points[1:]):
        if xa != xb and ya != yb:
            fail(f"{path}:{number}: diagonal special wire")
        layout.wires.append((layer, (min(xa, xb) - (half if xa == xb else 0), min(ya, yb) - (half if ya == yb else 0),
                                     max(xa, xb) + (half if xa == xb else 0), max(ya, yb) + (half if ya == yb else 0)),
                             kind))


# Resistor model
#
# The solver merges the nodes of each shape that lie within half a minimum
# node pitch (ten routing pitches, at most 10 um) of an earlier node of its
# merge pass, which takes the shape's centre lines first and then the rest,
# each in x then y order. A wire piece is sheet resistance times length over
# the width of its shape across the piece, and a via is the resistance per cut
# over the cuts it gathered. Via arrays wider than the node pitch are split
# into cuts before the merge, and a cut class of the technology LEF can count
# one cut as several (the V5 cuts of this grid count eight each). The merge
# treats nodes shared by two shapes of a layer first, which this grid does
# not have, and every mismatch shows up in the checks below.

BUCKET = 5000


class Shapes:
    def __init__(self, wires):
        self.rects = {}
        self.kinds = {}
        self.buckets = {}
        for layer, box, kind in wires:
            rects = self.rects.setdefault(layer, [])
            self.kinds.setdefault(layer, []).append(kind)
            rects.append(box)
            buckets = self.buckets.setdefault(layer, {})
            for bx in range(box[0] // BUCKET, box[2] // BUCKET + 1):
                for by in range(box[1] // BUCKET, box[3] // BUCKET + 1):
                    buckets.setdefault((bx, by), []).append(len(rects) - 1)

    def at(self, layer, x, y):
        found = []
        for index in self.buckets.get(layer, {}).get((x // BUCKET, y // BUCKET), ()):
            box = self.rects[layer][index]
            if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                found.append(index)
        return found


class Model:
    def __init__(self, network, layout, tech, settings):
        self.network = network
        self.layout = layout
        self.tech = tech
        self.ohms = settings["ohms"]
        self.shapes = Shapes(layout.wires)
        self.radius = {}
        for layer, pitch in tech.pitch.items():
            if tech.kind.get(layer) == "ROUTING":
                self.radius[layer] = min(10000, 10 * max(1, pitch)) // 2
        self.cut_layer = {}
        routing = [layer for layer in tech.order if tech.kind.get(layer) == "ROUTING"]
        for lower, upper in zip(routing, routing[1:]):
            between = tech.order[tech.order.index(lower) + 1:tech.order.index(upper)]
            cuts = [layer for layer in between if tech.kind.get(layer) == "CUT"]
            if len(cuts) != 1:
                fail(f"no single cut layer between {lower} and {upper} in the technology LEF")
            self.cut_layer[(lower, upper)] = cuts[0]
            self.cut_layer[(upper, lower)] = cuts[0]
        self.by_layer = {}
        layers = numpy.array(network.layer)
        for layer in set(network.layer):
            ids = numpy.nonzero(layers == layer)[0]
            order = numpy.lexsort((network.y[ids], network.x[ids]))
            ids = ids[order]
            self.by_layer[layer] = (ids, network.x[ids], network.y[ids])
        self.rails = {}
        self.via_shapes = {}
        self.lists = {layer: tuple(array.tolist() for array in arrays) for layer, arrays in self.by_layer.items()}

    def shape(self, layer, x, y):
        found = self.shapes.at(layer, x, y)
        if not found:
            fail(f"model: no {layer} shape of the DEF under the solver node ({x / 1000:.3f}, {y / 1000:.3f})")
        return found[0]

    def keeper(self, layer, x, y):
        # The node that a node of the solver's first pass at (x, y) was merged into
        node = self.network.index.get((layer, x, y))
        if node is not None:
            return node
        if layer not in self.radius:
            fail(f"model: no pitch for {layer} in the technology LEF")
        radius = self.radius[layer]
        box = self.shapes.rects[layer][self.shape(layer, x, y)]
        centre_x = (box[0] + box[2]) // 2
        centre_y = (box[1] + box[3]) // 2
        ids, xs, ys = self.lists.get(layer, ([], [], []))
        start = bisect.bisect_left(xs, x - radius)
        best = None
        for position in range(start, len(xs)):
            other_x = xs[position]
            if other_x > x + radius:
                break
            other_y = ys[position]
            if abs(other_y - y) > radius:
                continue
            if not (box[0] <= other_x <= box[2] and box[1] <= other_y <= box[3]):
                continue
            rank = (0 if other_x == centre_x or other_y == centre_y else 1, other_x, other_y)
            if best is None or rank < best[0]:
                best = (rank, ids[position])
        if best is None:
            fail(f"model: no solver node on {layer} within {radius / 1000:.3f} um of ({x / 1000:.3f}, {y / 1000:.3f})")
        return best[1]

    def rail_keepers(self, layer, xs, y):
        # Vectorized keeper() for a row of cuts on a rail, where every node lies on the
        # rail's centre line and the merge pass runs left to right.
        if layer not in self.rails:
            ids, all_x, all_y = self.by_layer.get(layer, (numpy.array([], dtype=numpy.int64),) * 3)
            order = numpy.lexsort((all_x, all_y))
            self.rails[layer] = (ids[order], all_x[order], all_y[order])
        ids, rail_x, rail_y = self.rails[layer]
        first, last = numpy.searchsorted(rail_y, [y, y + 1])
        ids, rail_x = ids[first:last], rail_x[first:last]
        radius = self.radius[layer]
        position = numpy.searchsorted(rail_x, xs - radius, side="left")
        if len(rail_x) == 0 or position.max() >= len(rail_x) or numpy.any(rail_x[position] > xs + radius):
            fail(f"model: a cut on the {layer} rail at y {y / 1000:.3f} has no solver node within "
                 f"{radius / 1000:.3f} um")
        return ids[position]

    def effective_cuts(self, cut, box):
        width = box[2] - box[0]
        height = box[3] - box[1]
        for class_width, class_length, cuts in self.tech.cut_classes.get(cut, ()):
            if width == class_width and (class_length is None or height == class_length):
                return cuts
            if height == class_width and (class_length is None or width == class_length):
                return cuts
        return 1

    def via_shape(self, name):
        if name in self.via_shapes:
            return self.via_shapes[name]
        via = self.layout.vias[name]
        cut_rects = [(layer, box) for layer, box in via["rects"] if self.tech.kind.get(layer) == "CUT"]
        metal = sorted({layer for layer, box in via["rects"] if self.tech.kind.get(layer) == "ROUTING"},
                       key=self.tech.order.index)
        if not cut_rects or len(metal) != 2:
            fail(f"via {name}: expected cuts between two routing layers")
        bottom, top = metal
        boxes = [box for layer, box in via["rects"]]
        span = max(max(box[2] for box in boxes) - min(box[0] for box in boxes),
                   max(box[3] for box in boxes) - min(box[1] for box in boxes))
        weights = [self.effective_cuts(layer, box) for layer, box in cut_rects]
        centres = numpy.array([((box[0] + box[2]) // 2, (box[1] + box[3]) // 2) for layer, box in cut_rects])
        single = span < min(2 * self.radius[bottom], 2 * self.radius[top])
        self.via_shapes[name] = (bottom, top, single, weights, centres)
        return self.via_shapes[name]

    def via_cuts(self):
        counts = {}
        for name, (x, y) in self.layout.placed_vias:
            bottom, top, single, weights, centres = self.via_shape(name)
            if single:
                pair = (self.keeper(bottom, x, y), self.keeper(top, x, y))
                counts[pair] = counts.get(pair, 0) + sum(weights)
                continue
            if numpy.all(centres[:, 1] == 0) and self.on_rail(bottom, x, y) and self.on_rail(top, x, y):
                pairs = zip(self.rail_keepers(bottom, centres[:, 0] + x, y).tolist(),
                            self.rail_keepers(top, centres[:, 0] + x, y).tolist())
            else:
                pairs = [(self.keeper(bottom, cut_x + x, cut_y + y), self.keeper(top, cut_x + x, cut_y + y))
                         for cut_x, cut_y in centres.tolist()]
            for pair, weight in zip(pairs, weights):
                counts[pair] = counts.get(pair, 0) + weight
        return counts

    def on_rail(self, layer, x, y):
        box = self.shapes.rects[layer][self.shape(layer, x, y)]
        return (box[1] + box[3]) // 2 == y and box[3] - box[1] <= 2 * self.radius[layer]

    def resistances(self):
        network = self.network
        count = len(network.node0)
        resistance = numpy.zeros(count)
        kind = [""] * count
        cuts = self.via_cuts()
        used = set()
        layers = network.layer
        xs = network.x.tolist()
        ys = network.y.tolist()
        held = {}
        for edge, (a, b) in enumerate(zip(network.node0.tolist(), network.node1.tolist())):
            layer_a, layer_b = layers[a], layers[b]
            if layer_a == layer_b:
                dx = abs(xs[a] - xs[b])
                dy = abs(ys[a] - ys[b])
                for node in (a, b):
                    if node not in held:
                        held[node] = self.shapes.at(layer_a, xs[node], ys[node])
                boxes = [index for index in held[a] if index in held[b]]
                if not boxes:
                    fail(f"model: no {layer_a} shape of the DEF holds the piece ({xs[a] / 1000:.3f}, "
                         f"{ys[a] / 1000:.3f}) to ({xs[b] / 1000:.3f}, {ys[b] / 1000:.3f})")
                box = self.shapes.rects[layer_a][boxes[0]]
                width = box[3] - box[1] if dx > dy else box[2] - box[0]
                if layer_a not in self.ohms:
                    fail(f"model: no sheet resistance for {layer_a} in the script")
                resistance[edge] = self.ohms[layer_a] * max(dx, dy) / width
                kind[edge] = self.shapes.kinds[layer_a][boxes[0]]
            else:
                cut = self.cut_layer.get((layer_a, layer_b))
                if cut is None:
                    fail(f"model: resistor between {layer_a} and {layer_b}, which are not adjacent")
                if self.tech.order.index(layer_a) > self.tech.order.index(layer_b):
                    a, b = b, a
                number = cuts.get((a, b), 0)
                if number == 0:
                    fail(f"model: no cut of the DEF lands on the {cut} resistor at ({xs[a] / 1000:.3f}, "
                         f"{ys[a] / 1000:.3f})")
                used.add((a, b))
                if cut not in self.ohms:
                    fail(f"model: no resistance per cut for {cut} in the script")
                resistance[edge] = self.ohms[cut] / number
                kind[edge] = cut
        stray = [pair for pair in cuts if pair not in used]
        if stray:
            a, b = stray[0]
            fail(f"model: {len(stray)} via node pairs of the DEF are not resistors of the solver, e.g. "
                 f"{network.layer[a]} ({network.x[a] / 1000:.3f}, {network.y[a] / 1000:.3f}) to "
                 f"{network.layer[b]} ({network.x[b] / 1000:.3f}, {network.y[b] / 1000:.3f})")
        return resistance, kind


# Node voltages
#
# With sinks only, every node but a source is fed by a neighbour at a higher
# potential, so its drop from the supply is the least over its neighbours of
# their drop plus |I| R: a shortest-path search from the sources gives it.
#
# An SRAM is no sink at each of its pins, though. The solver hangs the
# macro's one terminal from the node of every pin (TERMINAL_OHMS each) and
# draws the macro's current there, so the pins are tied together through the
# terminal, and a pin over a weak part of the grid is fed from the others and
# feeds the grid around it (D1's bitmap SRAMs next to the window SRAMs). These
# ties carry no segment of the current file. The search goes over them as
# extra resistors (links) after the grid's: a first pass ties the pins of a
# macro at one voltage, the current each pin hands to the terminal follows
# from the first pass's currents at the pin's node, and a second pass puts
# the tie's own drop between the pins.

def solve(network, weight, sources, links=()):
    count = len(network.layer)
    link_ends = numpy.array([link[:2] for link in links], dtype=numpy.int64).reshape(-1, 2)
    node0 = numpy.concatenate((network.node0, link_ends[:, 0]))
    node1 = numpy.concatenate((network.node1, link_ends[:, 1]))
    weight = numpy.concatenate((weight, numpy.array([link[2] for link in links], dtype=float)))
    ends = numpy.concatenate((node0, node1))
    others = numpy.concatenate((node1, node0))
    weights = numpy.concatenate((weight, weight))
    order = numpy.argsort(ends, kind="stable")
    starts = numpy.searchsorted(ends[order], numpy.arange(count + 1)).tolist()
    neighbours = others[order].tolist()
    edges = numpy.concatenate((numpy.arange(len(weight)), numpy.arange(len(weight))))[order].tolist()
    steps = weights[order].tolist()
    drop = [math.inf] * count
    heap = [(0.0, node) for node in sources]
    for node in sources:
        drop[node] = 0.0
    heapq.heapify(heap)
    done = [False] * count
    while heap:
        value, node = heapq.heappop(heap)
        if done[node]:
            continue
        done[node] = True
        for position in range(starts[node], starts[node + 1]):
            other = neighbours[position]
            candidate = value + steps[position]
            if candidate < drop[other]:
                drop[other] = candidate
                heapq.heappush(heap, (candidate, other))
    drop = numpy.array(drop)
    return drop, (starts, neighbours, edges)


def sram_pins(model, layout, tech):
    # The solver nodes that each SRAM's terminal hangs from, one a pin shape
    pins = {}
    for name, master, origin, orient in layout.srams:
        nodes = []
        for pin_layer, box in tech.macros[master]["pins"]:
            placed = transform(box, origin, orient, tech.macros[master]["size"])
            node = model.keeper(pin_layer, (placed[0] + placed[2]) // 2, (placed[1] + placed[3]) // 2)
            if node not in nodes:
                nodes.append(node)
        if nodes:
            pins[name] = nodes
    return pins


def node_currents(network, drop):
    # Net current that each node takes from the grid, by the directions of a solution
    into_node1 = numpy.where(drop[network.node1] >= drop[network.node0], network.current, -network.current)
    taken = numpy.zeros(len(network.layer))
    numpy.add.at(taken, network.node1, into_node1)
    numpy.add.at(taken, network.node0, -into_node1)
    return taken


def pin_ties(pins, taken=None):
    # Links from the first pin of each SRAM to the others. Through the terminal
    # a pin's node lies its current times TERMINAL_OHMS below the terminal.
    links = []
    for name, nodes in pins.items():
        for node in nodes[1:]:
            step = 0.0 if taken is None else abs(taken[nodes[0]] - taken[node]) * TERMINAL_OHMS
            links.append((nodes[0], node, step))
    return links


# Validation
#
# The currents carry four significant digits, so a rebuilt drop can be off by
# 0.05 % of itself, and the sign-off's voltages are rounded to 1 uV. A
# terminal must agree within that plus 0.1 uV. Each terminal hangs from its
# nodes through 1 mOhm, which is added back for the SRAMs, whose current is
# large.

RELATIVE = 5e-4
ABSOLUTE = 0.6e-6
TERMINAL_OHMS = 0.001


def read_watts(path):
    text = "\n".join(read_lines(path))
    body = tcl_value(text, "watts", path)
    pairs = re.findall(r'"((?:[^"\\]|\\.)*)" "([^"]*)"', body)
    try:
        return {name.replace("\\", ""): float(value) for name, value in pairs}
    except ValueError:
        fail(f"{path}: ::so::watts holds a value that is not a number")


def check_terminals(model, drop, terminals, pins, settings, watts):
    ground = settings["volts"] if settings["net"] != "VSS" else 0.0
    sign = -1.0 if ground else 1.0
    count = len(terminals)
    node_drop = numpy.zeros(count)
    is_sram = numpy.zeros(count, dtype=bool)
    rows = {}
    keeper_of = numpy.full(count, -1, dtype=numpy.int64)
    for number, (instance, terminal, layer, x, y, volts) in enumerate(terminals):
        name = instance.replace("\\", "")
        if name in pins:
            keepers = pins[name]
            amps = watts.get(name, 0.0) / settings["volts"]
            node_drop[number] = float(numpy.mean([drop[node] for node in keepers])) + amps * TERMINAL_OHMS / len(keepers)
            is_sram[number] = True
        else:
            if layer not in model.radius:
                fail(f"terminal {instance} {terminal} on {layer}, which is not a routing layer")
            rows.setdefault((layer, y), []).append(number)
    xs = numpy.array([terminal[3] for terminal in terminals], dtype=numpy.int64)
    for (layer, y), numbers in rows.items():
        numbers = numpy.array(numbers)
        if model.on_rail(layer, int(xs[numbers[0]]), y):
            keepers = model.rail_keepers(layer, xs[numbers], y)
        else:
            keepers = [model.keeper(layer, int(xs[number]), y) for number in numbers]
        node_drop[numbers] = drop[keepers]
        keeper_of[numbers] = keepers
    volts = numpy.array([terminal[5] for terminal in terminals])
    error = numpy.abs(ground + sign * node_drop - volts)
    bound = RELATIVE * node_drop + ABSOLUTE
    failures = numpy.nonzero(error > bound)[0]
    signoff_drop = numpy.abs(volts - ground)
    worst = int(numpy.argmax(signoff_drop))
    instance, terminal, layer, x, y, value = terminals[worst]
    cell_drop = numpy.where(is_sram, -1.0, signoff_drop)
    worst_cell = int(numpy.argmax(cell_drop))
    return {
        "worst_cell_node": int(keeper_of[worst_cell]),
        "worst_cell": (float(signoff_drop[worst_cell]),) + tuple(terminals[worst_cell][:2])
        + tuple(terminals[worst_cell][3:5]),
        "cells": error[~is_sram],
        "srams": error[is_sram],
        "failures": [(float(error[number]), terminals[number], ground + sign * node_drop[number], float(bound[number]))
                     for number in failures],
        "worst": (float(signoff_drop[worst]), instance, terminal, x, y),
        "ratio": float(numpy.max(error / bound)),
    }


def check_loops(network, drop, weight):
    # Every resistor, not only those the search went through, must carry its current
    difference = numpy.abs(drop[network.node0] - drop[network.node1])
    bound = RELATIVE * (drop[network.node0] + drop[network.node1] + weight) + 1e-9
    excess = numpy.abs(difference - weight) / bound
    return float(numpy.max(numpy.abs(difference - weight))), int(numpy.argmax(excess)), float(numpy.max(excess))


# Split along the steepest path

GROUPS = [
    ("M9", "M9 straps"),
    ("V8", "V8 (M8 to M9)"),
    ("M8", "M8 straps"),
    ("V7", "V7 (M7 to M8)"),
    ("M7", "M7 straps"),
    ("V6", "V6 (M6 to M7)"),
    ("M6", "M6 straps"),
    ("V5", "V5 (M5 to M6)"),
    ("M5", "M5 straps"),
    ("stack", "M2 to M5 via stacks (V2 to V4, M3, M4)"),
    ("sram", "SRAM M4 pins and their V4"),
    ("M2", "M2 rails"),
    ("V1", "V1 (M1 to M2)"),
    ("M1", "M1 rails"),
]


def group_of(network, edge, kind, shapes):
    if edge >= len(kind):
        return "sram"
    a = int(network.node0[edge])
    b = int(network.node1[edge])
    layer_a, layer_b = network.layer[a], network.layer[b]
    if layer_a == layer_b:
        if layer_a == "M4":
            return "sram" if kind[edge] == "PIN" else "stack"
        return "stack" if layer_a == "M3" else layer_a
    cut = kind[edge]
    if cut in ("V2", "V3"):
        return "stack"
    if cut == "V4":
        lower = a if layer_a == "M4" else b
        on_pin = any(shapes.kinds["M4"][index] == "PIN"
                     for index in shapes.at("M4", int(network.x[lower]), int(network.y[lower])))
        return "sram" if on_pin else "stack"
    return cut


def steepest_path(network, drop, adjacency, start, is_source):
    starts, neighbours, edges = adjacency
    path = []
    node = start
    seen = {node}
    while not is_source[node]:
        best = None
        for position in range(starts[node], starts[node + 1]):
            other = neighbours[position]
            if best is None or drop[other] < drop[best[0]]:
                best = (other, edges[position])
        if best is None or best[0] in seen or drop[best[0]] > drop[node]:
            fail(f"the steepest path from {network.layer[start]} ({network.x[start] / 1000:.3f}, "
                 f"{network.y[start] / 1000:.3f}) does not reach a source")
        path.append((node, best[0], best[1]))
        seen.add(best[0])
        node = best[0]
    return path


def split_path(network, drop, kind, shapes, path):
    split = {key: 0.0 for key, label in GROUPS}
    lengths = {}
    vias = {}
    for node, upstream, edge in path:
        split[group_of(network, edge, kind, shapes)] += drop[node] - drop[upstream]
        if edge >= len(kind):
            vias["SRAM tie"] = vias.get("SRAM tie", 0) + 1
        elif network.layer[node] == network.layer[upstream]:
            length = max(abs(int(network.x[node]) - int(network.x[upstream])),
                         abs(int(network.y[node]) - int(network.y[upstream])))
            lengths[network.layer[node]] = lengths.get(network.layer[node], 0) + length
        else:
            vias[kind[edge]] = vias.get(kind[edge], 0) + 1
    return split, lengths, vias


def box_distance(x, y, box):
    dx = max(box[0] - x, 0, x - box[2])
    dy = max(box[1] - y, 0, y - box[3])
    return math.hypot(dx, dy)


# Report

def write_table(path, title, lines, rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    with open(path, "w") as handle:
        handle.write(".. Generated by scripts/ir_layers.py (make ir-layers)\n\n")
        handle.write(title + "\n" + "=" * len(title) + "\n\n")
        for line in lines:
            handle.write(line + "\n\n")
        handle.write(rule + "\n")
        for number, row in enumerate(rows):
            handle.write("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() + "\n")
            if number == 0:
                handle.write(rule + "\n")
        handle.write(rule + "\n")


def main():
    parser = argparse.ArgumentParser(description="Split the static IR drop of a rail by layer.")
    parser.add_argument("--run", required=True, help="ir folder of a sign-off run")
    parser.add_argument("--net", required=True, choices=("VDD", "VSS"))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology and SRAM LEF files")
    parser.add_argument("--out", required=True, help="RST table")
    args = parser.parse_args()
    start_time = time.time()

    stem = os.path.join(args.run, args.net)
    for suffix in (".current.csv", ".voltage.csv", ".tcl", ".log"):
        if not os.path.isfile(stem + suffix):
            fail(f"{stem + suffix}: no such file")
    network = read_currents(stem + ".current.csv")
    terminals = read_voltages(stem + ".voltage.csv", args.net)
    settings = read_script(stem + ".tcl")
    watts = read_watts(stem + ".tcl")
    report = read_log(stem + ".log")
    if settings["net"] != args.net or report["net"] != args.net:
        fail(f"{stem}: the script or log is for net {settings['net']}/{report['net']}, not {args.net}")
    tech = read_lefs(args.lef, args.net)
    layout = read_def(args.def_file, args.net, tech)
    read_time = time.time()

    model = Model(network, layout, tech, settings)
    resistance, kind = model.resistances()
    weight = network.current * resistance
    layers = numpy.array(network.layer)
    is_source = numpy.zeros(len(network.layer), dtype=bool)
    for layer, (x0, y0, x1, y1) in settings["sources"]:
        is_source |= (layers == layer) & (network.x >= x0) & (network.x <= x1) & (network.y >= y0) & (network.y <= y1)
    sources = numpy.nonzero(is_source)[0].tolist()
    if not sources:
        fail("no solver node lies in a source box of the script")
    pins = sram_pins(model, layout, tech)
    drop, adjacency = solve(network, weight, sources, pin_ties(pins))
    unreached = numpy.nonzero(numpy.isinf(drop))[0]
    if len(unreached):
        node = int(unreached[0])
        fail(f"{len(unreached)} nodes are not reached from a source, e.g. {network.layer[node]} "
             f"({network.x[node] / 1000:.3f}, {network.y[node] / 1000:.3f})")
    drop, adjacency = solve(network, weight, sources, pin_ties(pins, node_currents(network, drop)))
    model_time = time.time()

    # Validation against the sign-off's own figures
    taken = node_currents(network, drop)
    for name, nodes in pins.items():
        amps = watts.get(name, 0.0) / settings["volts"]
        drawn = float(taken[nodes].sum())
        if abs(drawn - amps) > RELATIVE * (float(numpy.abs(taken[nodes]).sum()) + amps) + 1e-9:
            fail(f"validation: the pins of SRAM {name} take {drawn * 1e3:.4f} mA from the grid, its power "
                 f"{amps * 1e3:.4f} mA")
    checked = check_terminals(model, drop, terminals, pins, settings, watts)
    if checked["failures"]:
        error, (instance, terminal, layer, x, y, volts), rebuilt, bound = max(checked["failures"])
        fail(f"validation: {len(checked['failures'])} terminals disagree with {args.net}.voltage.csv, worst "
             f"{instance} {terminal}: rebuilt {rebuilt:.7f} V, sign-off {volts:.6f} V, tolerance {bound * 1e6:.2f} uV")
    residual, loop_edge, loop_ratio = check_loops(network, drop, weight)
    if loop_ratio > 1.0:
        a, b = int(network.node0[loop_edge]), int(network.node1[loop_edge])
        fail(f"validation: resistor {network.layer[a]} ({network.x[a] / 1000:.3f}, {network.y[a] / 1000:.3f}) to "
             f"{network.layer[b]} ({network.x[b] / 1000:.3f}, {network.y[b] / 1000:.3f}) carries a current that "
             f"does not fit the rebuilt voltages")
    worst_node = int(numpy.argmax(drop))
    worst = float(drop[worst_node])
    mantissa_digits = len(report["worst_text"].split("e")[0].split(".")[-1])
    exponent = int(report["worst_text"].split("e")[1]) if "e" in report["worst_text"] else 0
    half_step = 0.5 * 10.0 ** (exponent - mantissa_digits)
    if abs(worst - report["worst"]) > half_step + RELATIVE * worst:
        fail(f"validation: rebuilt worst drop {worst * 1e3:.4f} mV, the log's Worstcase IR drop "
             f"{report['worst_text']} V")

    # Worst point and its surroundings
    x, y = int(network.x[worst_node]), int(network.y[worst_node])
    sram_boxes = []
    for name, master, origin, orient in layout.srams:
        size = tech.macros[master]["size"]
        sram_boxes.append((box_distance(x, y, transform((0, 0) + size, origin, orient, size)), name, master))
    sram_boxes.sort()
    source_distance = min(box_distance(x, y, box) for layer, box in settings["sources"])
    splits = [split_path(network, drop, kind, model.shapes, steepest_path(network, drop, adjacency, start, is_source))
              for start in (worst_node, checked["worst_cell_node"])]
    volts = settings["volts"]

    lines = []
    lines.append(f"run {args.run}, net {args.net}")
    lines.append(f"read {read_time - start_time:.1f} s, model and solve {model_time - read_time:.1f} s, "
                 f"{len(network.layer)} nodes, {len(network.node0)} resistors, {len(sources)} source nodes")
    cells, srams = checked["cells"], checked["srams"]
    lines.append(f"validation: {len(cells)} cell terminals within {cells.max(initial=0.0) * 1e6:.2f} uV "
                 f"(mean {cells.mean() * 1e6 if len(cells) else 0.0:.2f} uV), {len(srams)} SRAM terminals within "
                 f"{srams.max(initial=0.0) * 1e6:.2f} uV, at most {checked['ratio']:.2f} of the tolerance "
                 f"({RELATIVE * 100:.2f} % of the drop + {ABSOLUTE * 1e6:.1f} uV), "
                 f"largest loop residual {residual * 1e6:.2f} uV")
    lines.append(f"worst drop rebuilt {worst * 1e3:.4f} mV, log {report['worst_text']} V "
                 f"({report['percent']:.2f} %)")
    lines.append(f"worst node {network.layer[worst_node]} ({x / 1000:.3f}, {y / 1000:.3f}): "
                 f"{worst * 1e3:.3f} mV, {100 * worst / volts:.2f} % of {volts} V")
    drop_terminal, instance, terminal, tx, ty = checked["worst"]
    lines.append(f"worst terminal {instance} {terminal} ({tx / 1000:.3f}, {ty / 1000:.3f}): "
                 f"{drop_terminal * 1e3:.3f} mV, {100 * drop_terminal / volts:.2f} %")
    if checked["worst_cell"][1] != instance:
        drop_terminal, instance, terminal, tx, ty = checked["worst_cell"]
        lines.append(f"worst standard cell terminal {instance} {terminal} ({tx / 1000:.3f}, {ty / 1000:.3f}): "
                     f"{drop_terminal * 1e3:.3f} mV, {100 * drop_terminal / volts:.2f} %")
    if sram_boxes:
        distance, name, master = sram_boxes[0]
        lines.append(f"nearest SRAM {name} ({master}), {distance / 1000:.2f} um from the worst node; "
                     f"nearest source box {source_distance / 1000:.2f} um away")
    for title, (split, lengths, vias) in zip(("worst node", "worst standard cell"), splits):
        lines.append(f"path from the {title}: " + ", ".join(
            f"{layer} {length / 1000:.2f} um" for layer, length in
            sorted(lengths.items(), key=lambda item: tech.order.index(item[0])))
            + ", vias " + ", ".join(f"{cut} {count}" for cut, count in
                                   sorted(vias.items(), key=lambda item: tech.order.index(item[0])
                                          if item[0] in tech.order else len(tech.order))))
    totals = [sum(split.values()) for split, lengths, vias in splits]
    rows = [("Group", "Worst node (mV)", "Share (%)", "Worst cell (mV)", "Share (%)")]
    for key, label in GROUPS:
        row = [label]
        for (split, lengths, vias), total in zip(splits, totals):
            row += [f"{split[key] * 1e3:.3f}", f"{100 * split[key] / total:.1f}" if total else "0.0"]
        rows.append(tuple(row))
    rows.append(("Total", f"{totals[0] * 1e3:.3f}", "100.0", f"{totals[1] * 1e3:.3f}", "100.0"))
    for line in lines:
        print(line)
    for row in rows:
        print(f"  {row[0]:<40}" + "".join(f"{cell:>17}" for cell in row[1:]))
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    write_table(args.out, f"IR drop of {args.net} by layer", lines, rows)


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        print(f"ir_layers: {error}", file=sys.stderr)
        sys.exit(1)
    except OSError as error:
        print(f"ir_layers: {error}", file=sys.stderr)
        sys.exit(1)
