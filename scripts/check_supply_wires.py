#!/usr/bin/env python3
"""Compare the supply wires and vias of two DEF files, layer by layer.

Every shape of the VDD and VSS special nets on the given metal layers, and
every via between two of them, must be in both files at the same place, with
the same width, shape type and via; a via is defined in the DEF or, as a fixed
via, in the technology LEF. A shape only in the second file is added,
one only in the first is removed, and a removed shape that reappears
elsewhere with the same net, layer, width and type is counted as moved. A
missing section or net, an undefined via or a line that is not understood
fails the check.
"""

import argparse
import collections
import re
import sys

SUPPLY_NETS = ("VDD", "VSS")
WIRE_OPTIONS = {"SHAPE", "STYLE", "MASK"}
NET_OPTIONS = {"USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "VOLTAGE", "PROPERTY", "FIXEDBUMP"}
WIRING = {"ROUTED", "FIXED", "COVER", "SHIELD"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class DefError(ValueError):
    pass


def statements(lines, first, path):
    """Statements of a section, each as its tokens, up to END."""
    text = []
    for number, line in lines:
        stripped = line.strip()
        if stripped.startswith("END "):
            if text:
                raise DefError(f"{path}:{number}: statement cut off by {stripped}")
            return
        if not stripped:
            continue
        if not text and not stripped.startswith("-"):
            raise DefError(f"{path}:{number}: line not understood: {stripped!r}")
        text.append(stripped)
        if stripped.endswith(";"):
            yield number, " ".join(text)[:-1].split()
            text = []
    raise DefError(f"{path}: section {first} has no END")


def read_def(path):
    units = None
    vias = {}
    nets = None
    with open(path) as handle:
        lines = enumerate(handle, 1)
        for number, line in lines:
            fields = line.split()
            if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(fields[3])
            elif fields[:1] == ["VIAS"]:
                for _, tokens in statements(lines, "VIAS", path):
                    vias[tokens[1]] = via_layers(tokens, path)
            elif fields[:1] == ["SPECIALNETS"]:
                nets = {}
                for start, tokens in statements(lines, "SPECIALNETS", path):
                    nets[tokens[1]] = (start, tokens)
    if units is None:
        raise DefError(f"{path}: no UNITS DISTANCE MICRONS line")
    if nets is None:
        raise DefError(f"{path}: no SPECIALNETS section")
    return units, vias, nets


def lef_vias(path):
    """Fixed vias of a technology LEF, by name, as (metals, cut)."""
    vias = {}
    name = None
    layers = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if fields[:1] == ["VIA"] and len(fields) >= 2:
                name, layers = fields[1], []
            elif name and fields[:1] == ["LAYER"]:
                layers.append(fields[1].rstrip(";"))
            elif name and fields == ["END", name]:
                # Only vias between two metals count; VIA9Pad reaches the Pad layer
                if sum(layer.startswith("M") for layer in layers) == 2:
                    vias[name] = via_layers(["-", name, "LAYERS", *layers[:3]], f"{path}:{number}")
                name = None
    if not vias:
        raise DefError(f"{path}: no VIA definitions")
    return vias


def via_layers(tokens, path):
    layers = []
    for index, token in enumerate(tokens):
        if token == "LAYERS":
            layers = tokens[index + 1:index + 4]
        elif token == "RECT" and tokens[index + 1] not in layers:
            layers.append(tokens[index + 1])
    metals = sorted({layer for layer in layers if layer.startswith("M")}, key=layer_order)
    cuts = sorted({layer for layer in layers if layer.startswith("V")})
    if len(metals) != 2 or len(cuts) != 1:
        raise DefError(f"{path}: via {tokens[1]} has layers {layers}")
    return metals, cuts[0]


def layer_order(layer):
    return int(layer[1:]) if layer[1:].isdigit() else 0


def point(tokens, index, last, where):
    """A point ( x y [ext] ), with * for the last value."""
    end = tokens.index(")", index)
    values = tokens[index + 1:end]
    if len(values) not in (2, 3):
        raise DefError(f"{where}: point not understood: {' '.join(tokens[index:end + 1])}")
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    return (x, y), end + 1


def shapes(net, start, tokens, vias, path):
    """Wires as (net, layer, width, type, end, end) and vias as (net, via, x, y)."""
    where = f"{path}: net {net} from line {start}"
    found = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        index = tokens.index(")", index) + 1
    wiring = False
    while index < len(tokens):
        token = tokens[index]
        if token == "+" and tokens[index + 1] in NET_OPTIONS:
            index += 3
            continue
        if token == "+" and tokens[index + 1] in WIRING:
            wiring = True
            index += 3 if tokens[index + 1] == "SHIELD" else 2
            index = path_shapes(net, tokens, index, vias, found, where)
            continue
        if token == "NEW" and wiring:
            index = path_shapes(net, tokens, index + 1, vias, found, where)
            continue
        if token == "+" and tokens[index + 1] == "RECT":
            layer = tokens[index + 2]
            first, index = point(tokens, index + 3, (0, 0), where)
            second, index = point(tokens, index, first, where)
            found.append((net, layer, 0, "RECT") + tuple(sorted((first, second))))
            continue
        raise DefError(f"{where}: token not understood: {' '.join(tokens[index:index + 6])}")
    return found


def path_shapes(net, tokens, index, vias, found, where):
    layer, width = tokens[index], tokens[index + 1]
    if not re.fullmatch(r"M\d+", layer) or not width.isdigit():
        raise DefError(f"{where}: wire not understood: {' '.join(tokens[index:index + 6])}")
    index += 2
    kind = "WIRE"
    while index < len(tokens) and tokens[index] == "+" and tokens[index + 1] in WIRE_OPTIONS:
        if tokens[index + 1] == "SHAPE":
            kind = tokens[index + 2]
        elif tokens[index + 1] == "MASK":
            kind += f"/mask{tokens[index + 2]}"
        index += 3
    last = None
    while index < len(tokens) and tokens[index] not in ("NEW", "+"):
        if tokens[index] == "(":
            here, index = point(tokens, index, last or (0, 0), where)
            if last is not None:
                found.append((net, layer, int(width), kind) + tuple(sorted((last, here))))
            last = here
        elif last is not None:
            name = tokens[index]
            if name not in vias:
                raise DefError(f"{where}: via {name} is not defined in the VIAS section or the technology LEF")
            found.append((net, name) + last)
            index += 1
            if index < len(tokens) and tokens[index] in ORIENTS:
                index += 1
        else:
            raise DefError(f"{where}: token not understood: {' '.join(tokens[index:index + 6])}")
    if last is None:
        raise DefError(f"{where}: wire on {layer} without a point")
    return index


def supply_shapes(path, fixed_vias):
    units, vias, nets = read_def(path)
    vias = {**fixed_vias, **vias}
    found = collections.Counter()
    for net in SUPPLY_NETS:
        if net not in nets:
            raise DefError(f"{path}: no special net {net}")
        start, tokens = nets[net]
        found.update(shapes(net, start, tokens, vias, path))
    return units, vias, found, sorted(set(nets) - set(SUPPLY_NETS))


def group(shape, vias):
    """Layer of a wire, or cut layer of a via, and whether it lies on the compared metals."""
    if len(shape) == 4:
        metals, cut = vias[shape[1]]
        return cut, metals
    return shape[1], [shape[1]]


def kind_of(shape):
    return shape[:4] if len(shape) == 6 else shape[:2]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF the ECO started from")
    parser.add_argument("final", help="DEF of the ECO")
    parser.add_argument("--layers", nargs="+", required=True, help="metal layers compared, such as M1 M2")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF whose fixed vias the DEFs may use")
    parser.add_argument("--show", type=int, default=5)
    args = parser.parse_args()

    try:
        fixed_vias = {}
        for lef in args.lef:
            fixed_vias.update(lef_vias(lef))
        start_units, start_vias, start, start_other = supply_shapes(args.start, fixed_vias)
        final_units, final_vias, final, final_other = supply_shapes(args.final, fixed_vias)
    except (OSError, DefError, ValueError, IndexError) as error:
        print(f"FAIL supply wires readable: {error}")
        print("check_supply_wires: FAIL")
        return 1
    failures = []
    if start_units != final_units:
        failures.append(f"DEF units differ: {start_units} and {final_units}")
    for name in sorted(set(start_vias) & set(final_vias)):
        if start_vias[name] != final_vias[name]:
            failures.append(f"via {name} has layers {start_vias[name]} and {final_vias[name]}")
    if start_other or final_other:
        print(f"note other special nets, not compared: {' '.join(sorted(set(start_other + final_other)))}")

    compared = set(args.layers)
    vias = {**final_vias, **start_vias}
    rows = collections.defaultdict(lambda: collections.Counter())
    left_out = collections.Counter()
    differences = collections.defaultdict(list)
    for shape in set(start) | set(final):
        layer, metals = group(shape, vias)
        if not set(metals) <= compared:
            left_out[layer] += start[shape] + final[shape]
            continue
        rows[layer]["start"] += start[shape]
        rows[layer]["final"] += final[shape]
        if start[shape] != final[shape]:
            differences[layer].append(shape)

    touched = set()
    for shape in start:
        layer, metals = group(shape, vias)
        touched.update(metals)
    for layer in sorted(compared - touched, key=layer_order):
        failures.append(f"the start has no supply wire or via on {layer}")

    print(f"{'layer':<6} {'start':>7} {'final':>7} {'added':>6} {'removed':>8} {'moved':>6}")
    for layer in sorted(set(rows) | compared, key=lambda name: (layer_order(name), name)):
        added = collections.Counter()
        removed = collections.Counter()
        for shape in differences[layer]:
            extra = final[shape] - start[shape]
            (added if extra > 0 else removed)[kind_of(shape)] += abs(extra)
        moved = sum(min(added[kind], removed[kind]) for kind in added)
        total_added = sum(added.values()) - moved
        total_removed = sum(removed.values()) - moved
        row = rows[layer]
        print(f"{layer:<6} {row['start']:>7} {row['final']:>7} {total_added:>6} {total_removed:>8} {moved:>6}")
        if differences[layer]:
            shown = "; ".join(describe(shape, start, final) for shape in sorted(differences[layer])[:args.show])
            failures.append(f"{layer}: {total_added} added, {total_removed} removed, {moved} moved ({shown})")
    if left_out:
        print("note left out, beyond " + " ".join(sorted(compared, key=layer_order)) + ": "
              + ", ".join(f"{layer} {count}" for layer, count in sorted(left_out.items())))

    for failure in failures:
        print(f"FAIL supply wires: {failure}")
    if failures:
        print(f"check_supply_wires: FAIL, {len(failures)} findings")
        return 1
    print(f"check_supply_wires: PASS, {sum(row['start'] for row in rows.values())} shapes of "
          f"{' and '.join(SUPPLY_NETS)} equal on {len(set(rows) | compared)} layers")
    return 0


def describe(shape, start, final):
    side = "only in the final" if final[shape] > start[shape] else "only in the start"
    if len(shape) == 4:
        return f"{shape[0]} via {shape[1]} at ({shape[2]} {shape[3]}) {side}"
    net, layer, width, kind, first, second = shape
    return f"{net} {layer} {kind} width {width} ({first[0]} {first[1]}) ({second[0]} {second[1]}) {side}"


if __name__ == "__main__":
    sys.exit(main())
