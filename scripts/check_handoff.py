#!/usr/bin/env python3
"""Hold the hand-off views (abstract LEF, Liberty per corner) to the netlist's ports and to each other."""

import argparse
import re
import sys

# Die edge of each port group, as the floorplan places them
PORT_EDGES = [
    (re.compile(r"lane_"), "west"),
    (re.compile(r"(ul|ba)_"), "east"),
    (re.compile(r"reg_"), "south"),
    (re.compile(r"core_(clk|rst_n)$"), "south"),
    (re.compile(r"scan_"), "north"),
]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYERS = {"M9"}
EDGE_UM = 0.001


class Checker:
    def __init__(self):
        self.failures = 0

    def rule(self, name, ok, detail=""):
        print(f"{'ok  ' if ok else 'FAIL'} {name}{': ' + detail if detail else ''}")
        if not ok:
            self.failures += 1
        return ok


def sample(names, count=4):
    names = sorted(names)
    return ", ".join(names[:count]) + (" ..." if len(names) > count else "")


def netlist_ports(path, top):
    """{port bit: direction} from the module header of a flat Verilog netlist."""
    with open(path) as handle:
        text = handle.read()
    start = re.search(rf"^module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        raise ValueError(f"no module {top} in {path}")
    end = text.index("endmodule", start.end())
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
    for direction, high, low, names in declaration.findall(text[start.end():end]):
        for name in (item.strip() for item in names.split(",")):
            if high:
                step = 1 if int(high) >= int(low) else -1
                for bit in range(int(low), int(high) + step, step):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


def lef_macro(path, top):
    """Size, and {pin: {direction, use, shapes [(layer, box)]}} of the macro."""
    with open(path) as handle:
        lines = [line.split("#")[0].strip() for line in handle]
    size = None
    pins = {}
    pin = None
    layer = None
    inside = False
    for line in lines:
        words = line.rstrip(";").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == top
        elif not inside:
            continue
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = pins.setdefault(words[1], {"direction": "", "use": "", "shapes": []})
        elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in pins:
            pin = None
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1].lower()
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1]
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            pin["shapes"].append((layer, tuple(float(value) for value in words[1:5])))
    if size is None:
        raise ValueError(f"no macro {top} in {path}")
    return size, pins


def edge_of(box, size):
    if box[0] <= EDGE_UM:
        return "west"
    if box[2] >= size[0] - EDGE_UM:
        return "east"
    if box[1] <= EDGE_UM:
        return "south"
    if box[3] >= size[1] - EDGE_UM:
        return "north"
    return "inside"


def check_lef(check, ports, size, pins):
    missing = [port for port in ports if port not in pins]
    check.rule("LEF has a pin for every port", not missing, f"{len(ports)} ports" + (f", missing {sample(missing)}" if missing else ""))
    extra = [pin for pin in pins if pin not in ports and pin not in SUPPLIES]
    check.rule("LEF has no other signal pin", not extra, sample(extra) if extra else "")
    directions = [port for port in ports if port in pins and pins[port]["direction"] != ports[port]]
    check.rule("LEF pin directions", not directions, sample(directions) if directions else "")

    unplaced = []
    wrong = []
    for port in ports:
        if port not in pins:
            continue
        shapes = pins[port]["shapes"]
        if not shapes:
            unplaced.append(port)
            continue
        expected = next((edge for pattern, edge in PORT_EDGES if pattern.match(port)), None)
        edges = {edge_of(box, size) for _, box in shapes}
        if expected is None or edges != {expected}:
            wrong.append(f"{port} ({'/'.join(sorted(edges))}, expected {expected})")
    check.rule("LEF pins have shapes", not unplaced, sample(unplaced) if unplaced else "")
    counts = {}
    for port in ports:
        expected = next((edge for pattern, edge in PORT_EDGES if pattern.match(port)), "none")
        counts[expected] = counts.get(expected, 0) + 1
    check.rule("LEF pins on their die edge", not wrong,
               ", ".join(f"{count} {edge}" for edge, count in sorted(counts.items())) + (f"; wrong: {sample(wrong)}" if wrong else ""))

    for supply, use in SUPPLIES.items():
        pin = pins.get(supply)
        layers = {layer for layer, _ in pin["shapes"]} if pin else set()
        check.rule(f"LEF supply {supply}", bool(pin) and pin["use"] == use and layers == SUPPLY_LAYERS,
                   f"{use} on {sorted(layers)}, {len(pin['shapes'])} straps" if pin else "missing")


def read_arcs(path):
    """{view file: {port bit: (direction, {roles})}} from scripts/liberty_ports.tcl."""
    views = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                continue
            view, port, direction, roles = fields
            views.setdefault(view, {})[port] = (direction, set(filter(None, roles.split(","))))
    return views


def sdc_ports(sdc_path):
    """Clock ports, and ports that the constraints hold by case analysis."""
    with open(sdc_path) as handle:
        text = handle.read()
    clocks = set(re.findall(r"^\s*create_clock\b.*\[get_ports\s+\{?([^\]\}\s]+)", text, re.M))
    held = set(re.findall(r"^\s*set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^\]\}\s]+)", text, re.M))
    return clocks, held


def check_arcs(check, ports, views, liberty_files, clocks, held):
    for path in liberty_files:
        view = views.get(path)
        if not check.rule(f"{path} reads back", bool(view), f"{len(view)} ports" if view else "no ports read"):
            continue
        missing = [port for port in ports if port not in view]
        check.rule(f"{path} has every port", not missing, sample(missing) if missing else f"{len(ports)} ports")
        wrong = [port for port in ports if port in view and view[port][0] != ports[port]]
        check.rule(f"{path} port directions", not wrong, sample(wrong) if wrong else "")

        bare = []
        for port, direction in ports.items():
            if port not in view or port in held:
                continue
            roles = view[port][1]
            if direction == "output":
                ok = "Reg_Clk_to_Q" in roles
            elif port in clocks:
                ok = {"min_clock_tree_path", "max_clock_tree_path"} <= roles
            else:
                ok = {"setup", "hold"} <= roles
            if not ok:
                bare.append(port)
        static = [port for port in held if port in view]
        timed = len(ports) - len(bare) - len(static)
        check.rule(f"{path} arcs on every port", not bare,
                   f"{timed} ports with arcs, clocks {sample(clocks)}, held constant {sample(static) or 'none'}"
                   + (f"; without arcs: {sample(bare)}" if bare else ""))
        timed_static = [port for port in static if view[port][1]]
        check.rule(f"{path} held ports carry no arcs", not timed_static, sample(timed_static) if timed_static else "")


def liberty_groups(text, start, stop):
    """Yield (kind, argument, body start, body end) of the groups directly inside text[start:stop]."""
    pattern = re.compile(r"([A-Za-z_]+)\s*\(([^)]*)\)\s*\{")
    index = start
    while True:
        match = pattern.search(text, index, stop)
        if not match:
            return
        depth = 1
        cursor = match.end()
        while depth:
            opening = text.find("{", cursor)
            closing = text.find("}", cursor)
            if closing < 0:
                raise ValueError("unbalanced braces in Liberty")
            if 0 <= opening < closing:
                depth += 1
                cursor = opening + 1
            else:
                depth -= 1
                cursor = closing + 1
        yield match.group(1), match.group(2).strip().strip('"'), match.end(), cursor - 1
        index = cursor


def clock_to_output(path, top):
    """{output: [early at the first table entry, late there, early least, late most]} of the clock-to-output tables."""
    with open(path) as handle:
        text = handle.read()
    library = text.index("{") + 1
    cell = next(((begin, end) for kind, name, begin, end in liberty_groups(text, library, len(text))
                 if kind == "cell" and name == top), None)
    if cell is None:
        raise ValueError(f"no cell {top} in {path}")
    pins = []
    for kind, name, begin, end in liberty_groups(text, *cell):
        if kind == "pin":
            pins.append((name, begin, end))
        elif kind == "bus":
            pins += [(pin, start, stop) for group, pin, start, stop in liberty_groups(text, begin, end) if group == "pin"]
    number = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")
    found = {}
    for pin, begin, end in pins:
        for group, _, timing_begin, timing_end in liberty_groups(text, begin, end):
            timing = text[timing_begin:timing_end]
            if group != "timing" or not re.search(r"timing_type\s*:\s*rising_edge", timing):
                continue
            tables = [[float(value) for value in number.findall(table)]
                      for table in re.findall(r"cell_(?:rise|fall)\s*\([^)]*\)\s*\{\s*values\s*\(([^;]*)\)", timing)]
            tables = [table for table in tables if table]
            if not tables:
                continue
            delays = found.setdefault(pin, [float("inf"), float("-inf"), float("inf"), float("-inf")])
            # The early tables stand in the groups with an sdf_cond
            if "sdf_cond" in timing:
                delays[0] = min(delays[0], min(table[0] for table in tables))
                delays[2] = min(delays[2], min(min(table) for table in tables))
            else:
                delays[1] = max(delays[1], max(table[0] for table in tables))
                delays[3] = max(delays[3], max(max(table) for table in tables))
    return found


def span(delays, index):
    values = [entry[index] for entry in delays.values()]
    return f"{min(values):.1f} to {max(values):.1f}"


def check_corners(check, corners, top):
    delays = {corner: clock_to_output(path, top) for corner, path in corners.items()}
    slow = delays.get("ss", {})
    check.rule("ss clock-to-output", bool(slow),
               f"{len(slow)} outputs, early {span(slow, 0)}, late {span(slow, 1)} ps at the lightest load" if slow else "none")
    for corner, found in delays.items():
        if corner == "ss" or not slow:
            continue
        missing = [pin for pin in slow if pin not in found]
        slower = [pin for pin in slow if pin in found and not all(a < b for a, b in zip(found[pin], slow[pin]))]
        check.rule(f"{corner} clock-to-output below ss on every output", bool(found) and not missing and not slower,
                   (f"early {span(found, 0)}, late {span(found, 1)} ps" if found else "none")
                   + (f"; missing {sample(missing)}" if missing else "") + (f"; not faster: {sample(slower)}" if slower else ""))


def check_periods(check, logs, period):
    for corner, path in logs.items():
        with open(path) as handle:
            found = re.findall(r"^core_clk period (\S+)$", handle.read(), re.M)
        check.rule(f"{corner} view written at a core period of {period:g} ps",
                   len(found) == 1 and abs(float(found[0]) - period) < 0.01,
                   f"{path} gives {', '.join(found) or 'none'}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, help="Verilog netlist of the views")
    parser.add_argument("--lef", required=True, help="abstract LEF")
    parser.add_argument("--arcs", required=True, help="ports and arcs of the Liberty views (scripts/liberty_ports.tcl)")
    parser.add_argument("--sdc", required=True, help="constraints the views were written from")
    parser.add_argument("--liberty", nargs="+", required=True, metavar="CORNER=FILE", help="Liberty view of each corner")
    parser.add_argument("--period", type=float, required=True, help="core period of the revision in ps")
    parser.add_argument("--logs", nargs="+", required=True, metavar="CORNER=FILE", help="session log of each view")
    args = parser.parse_args()

    check = Checker()
    try:
        corners = dict(item.split("=", 1) for item in args.liberty)
        ports = netlist_ports(args.netlist, args.top)
        check.rule("netlist ports", bool(ports), f"{len(ports)} port bits in {args.netlist}")
        size, pins = lef_macro(args.lef, args.top)
        check.rule("LEF macro", True, f"{size[0]} x {size[1]} um")
        check_lef(check, ports, size, pins)
        check_arcs(check, ports, read_arcs(args.arcs), list(corners.values()), *sdc_ports(args.sdc))
        check_corners(check, corners, args.top)
        logs = dict(item.split("=", 1) for item in args.logs)
        check.rule("a session log for every view", sorted(logs) == sorted(corners), ", ".join(sorted(logs)))
        check_periods(check, logs, args.period)
    except (OSError, ValueError, KeyError, IndexError, StopIteration) as error:
        check.rule("views readable", False, f"{type(error).__name__}: {error}")
    print(f"check_handoff: {check.failures} rules failed" if check.failures else "check_handoff: all rules pass")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
