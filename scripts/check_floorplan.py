#!/usr/bin/env python3
"""Hold the layout's facts (scripts/floorplan_facts.tcl) and the flow's settings to the floorplan and scan targets."""

import argparse
import json
import re
import sys

# Targets of the specification and of the floorplan plan
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.015
ASPECT_RATIO = 1.25
ASPECT_TOLERANCE = 0.01
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_PIN_LAYERS = {"M9"}
CORE_CHAINS = 15
REG_CHAINS = 1
CHAIN_BALANCE = 0.10
SYNC_FIRST_STAGE = re.compile(r"(^|[./])stage1(\[|$|[$.])")
KEEPOUT_UM = 2.0
MIN_ROW_UM = 14.0
FLUSH_UM = 0.1
CHANNEL_UM = (30.0, 40.0)
MIN_LANE_BAND_UM = 14.0
MANUFACTURING_GRID = 0.001
SITE_WIDTH = 0.054
M4_PITCH = 0.048
ENABLE_PORT_SHARE = 0.01
ORIENTATIONS = {"R0", "MY", "MX", "R180"}
PINS_WEST = {"R0", "MX"}
PINS_EAST = {"MY", "R180"}


class Checker:
    def __init__(self):
        self.failures = 0

    def rule(self, name, ok, detail=""):
        print(f"{'ok  ' if ok else 'FAIL'} {name}{': ' + detail if detail else ''}")
        if not ok:
            self.failures += 1
        return ok


def width(box):
    return box[2] - box[0]


def height(box):
    return box[3] - box[1]


def on_grid(value, origin, step):
    units = (value - origin) / step
    return abs(units - round(units)) < 1e-3


def side(box, die):
    if abs(box[0] - die[0]) < 1e-3:
        return "west"
    if abs(box[2] - die[2]) < 1e-3:
        return "east"
    if abs(box[1] - die[1]) < 1e-3:
        return "south"
    if abs(box[3] - die[3]) < 1e-3:
        return "north"
    return "inside"


def gap(a, b):
    """Distance between two boxes (0 when they touch or overlap)."""
    dx = max(b[0] - a[2], a[0] - b[2], 0.0)
    dy = max(b[1] - a[3], a[1] - b[3], 0.0)
    return max(dx, dy) if dx == 0.0 or dy == 0.0 else (dx * dx + dy * dy) ** 0.5


def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"set (\w+) (\S.*)$", line.strip())
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


def check_settings(check, settings):
    def number(name):
        try:
            return float(settings[name])
        except (KeyError, ValueError):
            return None

    check.rule("settings: utilization", number("target_utilization") == UTILIZATION,
               f"target_utilization {settings.get('target_utilization')}, target {UTILIZATION}")
    check.rule("settings: aspect ratio", number("aspect_ratio") == ASPECT_RATIO,
               f"aspect_ratio {settings.get('aspect_ratio')}, target {ASPECT_RATIO}")
    layers = settings.get("signal_layers", "").split("-")
    check.rule("settings: signal layers", len(layers) == 2 and all(layer in SIGNAL_LAYERS for layer in layers)
               and layers[1] == SIGNAL_LAYERS[-1],
               f"signal_layers {settings.get('signal_layers')}, allowed {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}")
    check.rule("settings: chains", number("scan_chains_core") == CORE_CHAINS and number("scan_chains_reg") == REG_CHAINS,
               f"{settings.get('scan_chains_core')} core and {settings.get('scan_chains_reg')} reg_clk chains")
    halo = number("macro_halo")
    check.rule("settings: macro keep-out", halo is not None and halo >= KEEPOUT_UM,
               f"macro_halo {settings.get('macro_halo')}, at least {KEEPOUT_UM} um")
    channel = number("bank_channel")
    check.rule("settings: bank channel", channel is not None and CHANNEL_UM[0] <= channel <= CHANNEL_UM[1],
               f"bank_channel {settings.get('bank_channel')}, within {CHANNEL_UM} um")


def check_outline(check, facts):
    core = facts["core"]
    core_area = width(core) * height(core)
    used = facts["cell_area"] + facts["tap_area"] + facts["macro_area"]
    utilization = used / core_area
    check.rule("floorplan utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
               f"{100 * utilization:.1f}% of {core_area:.0f} um2 (cells {facts['cell_area']:.0f}, "
               f"taps {facts['tap_area']:.0f}, macros {facts['macro_area']:.0f}), target {100 * UTILIZATION:.0f}%")
    aspect = height(core) / width(core)
    check.rule("aspect ratio", abs(aspect - ASPECT_RATIO) <= ASPECT_TOLERANCE,
               f"core {width(core):.2f} x {height(core):.2f} um, height/width {aspect:.3f}, target {ASPECT_RATIO}")


def find_macros(check, facts):
    macros = {}
    patterns = {
        "map_a": ("fakeram_256x64", r"(^|[./])u_map_a[./]"),
        "map_b": ("fakeram_256x64", r"(^|[./])u_map_b[./]"),
    }
    for bank in range(4):
        patterns[f"bitmap{bank}"] = ("fakeram7_64x256", rf"(^|[./])u_bank\[{bank}\][./]u_bitmap[./]")
        patterns[f"window{bank}"] = ("fakeram7_64x28", rf"(^|[./])u_bank\[{bank}\][./]u_window[./]")
    for role, (master, pattern) in patterns.items():
        found = [macro for macro in facts["macros"]
                 if macro["master"] == master and re.search(pattern, macro["name"])]
        if check.rule(f"macro {role} found", len(found) == 1, f"{len(found)} of {master} match {pattern}"):
            macros[role] = found[0]
    return macros


def check_macros(check, facts, macros):
    core = facts["core"]
    for macro in facts["macros"]:
        box = macro["box"]
        name = macro["name"]
        check.rule(f"{name} orientation allowed", macro["orient"] in ORIENTATIONS, macro["orient"])
        check.rule(f"{name} fixed", macro["status"] in {"FIRM", "LOCKED", "COVER"}, macro["status"])
        check.rule(f"{name} inside core", box[0] >= core[0] - 1e-6 and box[1] >= core[1] - 1e-6
                   and box[2] <= core[2] + 1e-6 and box[3] <= core[3] + 1e-6, str(box))
        check.rule(f"{name} on grids", on_grid(box[0], 0.0, MANUFACTURING_GRID) and on_grid(box[1], 0.0, MANUFACTURING_GRID)
                   and on_grid(box[0], core[0], SITE_WIDTH) and on_grid(box[1], 0.0, M4_PITCH),
                   f"origin {box[0]} {box[1]}: x on the {SITE_WIDTH} um sites, y on the {M4_PITCH} um M4 tracks")
    others = facts["macros"]
    for index, first in enumerate(others):
        for second in others[index + 1:]:
            if overlap(first["box"], second["box"]):
                check.rule("macros apart", False, f"{first['name']} overlaps {second['name']}")

    if len(macros) != 10:
        check.rule("macro roles", False, "placement rules need all ten macros")
        return
    for role in ("map_a", "map_b"):
        check.rule(f"{role} pins face the lanes (west)", macros[role]["orient"] in PINS_WEST, macros[role]["orient"])
    map_a, map_b = macros["map_a"]["box"], macros["map_b"]["box"]
    check.rule("map_a flush north", core[3] - map_a[3] <= FLUSH_UM, f"{core[3] - map_a[3]:.3f} um under the edge")
    check.rule("map_b flush south", map_b[1] - core[1] <= FLUSH_UM, f"{map_b[1] - core[1]:.3f} um over the edge")
    for row, (west, east), edge in ((0, (0, 1), "north"), (1, (2, 3), "south")):
        west_box = macros[f"bitmap{west}"]["box"]
        east_box = macros[f"bitmap{east}"]["box"]
        check.rule(f"bitmap{west} pins face the channel (east)", macros[f"bitmap{west}"]["orient"] in PINS_EAST,
                   macros[f"bitmap{west}"]["orient"])
        check.rule(f"bitmap{east} pins face the channel (west)", macros[f"bitmap{east}"]["orient"] in PINS_WEST,
                   macros[f"bitmap{east}"]["orient"])
        channel = east_box[0] - west_box[2]
        check.rule(f"bank {west}/{east} channel", CHANNEL_UM[0] <= channel <= CHANNEL_UM[1],
                   f"{channel:.2f} um between the pin edges, target {CHANNEL_UM}")
        check.rule(f"bitmap{east} flush east", core[2] - east_box[2] <= FLUSH_UM, f"{core[2] - east_box[2]:.3f} um")
        for bank, box in ((west, west_box), (east, east_box)):
            flush = core[3] - box[3] if edge == "north" else box[1] - core[1]
            check.rule(f"bitmap{bank} flush {edge}", flush <= FLUSH_UM, f"{flush:.3f} um from the edge")
            window = macros[f"window{bank}"]
            wbox = window["box"]
            pin_edge = box[2] if bank == west else box[0]
            window_edge = wbox[2] if bank == west else wbox[0]
            facing = PINS_EAST if bank == west else PINS_WEST
            check.rule(f"window{bank} pins on the channel", window["orient"] in facing
                       and abs(pin_edge - window_edge) <= FLUSH_UM,
                       f"{window['orient']}, pin edge {window_edge:.3f} against {pin_edge:.3f}")
            against = box[1] - wbox[3] if edge == "north" else wbox[1] - box[3]
            check.rule(f"window{bank} against bitmap{bank} towards the middle", 0.0 <= against <= FLUSH_UM,
                       f"{against:.3f} um")
        check.rule(f"maps west of bank row {row}", max(map_a[2], map_b[2]) <= west_box[0] + FLUSH_UM,
                   f"maps end at {max(map_a[2], map_b[2]):.2f}, bitmap{west} starts at {west_box[0]:.2f}")
    lane_band = min(map_a[0], map_b[0]) - core[0]
    check.rule("lane band", lane_band >= MIN_LANE_BAND_UM, f"{lane_band:.1f} um west of the maps")


def check_rows(check, facts):
    short = [row for row in facts["rows"] if width(row) < MIN_ROW_UM]
    check.rule("no short rows", not short, f"{len(short)} rows under {MIN_ROW_UM} um, such as {short[:2]}")
    close = []
    for macro in facts["macros"]:
        for row in facts["rows"]:
            if gap(row, macro["box"]) < KEEPOUT_UM - 1e-3:
                close.append((macro["name"], row))
    check.rule("macro keep-outs", not close,
               f"{len(close)} rows within {KEEPOUT_UM} um of a macro, such as {close[:2]}")


def lane_of(name):
    match = re.match(r"lane_(\w+)\[(\d+)\]$", name)
    if not match:
        return None
    bits = {"tdata": 32, "tkeep": 4}.get(match.group(1), 1)
    return int(match.group(2)) // bits


def check_ports(check, facts, macros):
    die = facts["die"]
    signals = [port for port in facts["ports"] if port["use"] not in ("POWER", "GROUND")]
    supplies = [port for port in facts["ports"] if port["use"] in ("POWER", "GROUND")]
    check.rule("signal pins on M1 to M7", all(port["layer"] in SIGNAL_LAYERS for port in signals),
               str(sorted({port["layer"] for port in signals})))
    check.rule("supply pins on M9", bool(supplies) and all(port["layer"] in SUPPLY_PIN_LAYERS for port in supplies),
               f"{len(supplies)} shapes on {sorted({port['layer'] for port in supplies})}")
    if len(macros) != 10:
        check.rule("pin places", False, "pin rules need all ten macros")
        return
    middle = (max(macros["window2"]["box"][3], macros["window3"]["box"][3]),
              min(macros["window0"]["box"][1], macros["window1"]["box"][1]))
    lane_band_end = min(macros["map_a"]["box"][0], macros["map_b"]["box"][0])
    channel = (macros["bitmap2"]["box"][2], macros["bitmap3"]["box"][0])

    def centre(port):
        box = port["box"]
        return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2

    groups = [
        ("lane_*", r"lane_", "west", lambda x, y: True, "on the west edge"),
        ("ul_*", r"ul_", "east", lambda x, y: middle[0] <= y <= middle[1], "east, between the bank rows"),
        ("ba_*", r"ba_", "east", lambda x, y: middle[0] <= y <= middle[1], "east, between the bank rows"),
        ("reg_*", r"reg_", "south", lambda x, y: x <= lane_band_end, "south, under the lane band"),
        ("core clock and reset", r"core_(clk|rst_n)$", "south", lambda x, y: channel[0] <= x <= channel[1],
         "south, in the bank 2/3 channel"),
        ("scan_*", r"scan_", "north", lambda x, y: x <= lane_band_end, "north, over the lane band"),
    ]
    for label, pattern, edge, where, text in groups:
        ports = [port for port in signals if re.match(pattern, port["name"])]
        wrong = [port["name"] for port in ports if side(port["box"], die) != edge or not where(*centre(port))]
        check.rule(f"pins {label}", bool(ports) and not wrong,
                   f"{len(ports)} pins {text}" + (f"; misplaced: {wrong[:4]}" if wrong else ""))
    lanes = {}
    for port in signals:
        lane = lane_of(port["name"])
        if lane is not None:
            lanes.setdefault(lane, []).append(centre(port)[1])
    order = sorted(lanes)
    ordered = all(min(lanes[a]) > max(lanes[b]) for a, b in zip(order, order[1:]))
    check.rule("lane pins in lane order from the north", bool(order) and ordered, f"{len(order)} lanes")


def check_scan(check, facts):
    chains = facts["chains"]
    check.rule("chain count", len(chains) == CORE_CHAINS + REG_CHAINS,
               f"{len(chains)} chains, target {CORE_CHAINS} on core_clk and {REG_CHAINS} on reg_clk")
    check.rule("every register scanned", not facts["other_registers"],
               f"{len(facts['other_registers'])} registers without scan, such as {facts['other_registers'][:3]}")
    seen = set()
    lengths = []
    for index, chain in enumerate(chains):
        flops = chain["flops"]
        clock = "reg_clk" if index >= CORE_CHAINS else "core_clk"
        check.rule(f"chain {index} stitched", chain["in"] == f"scan_in[{index}]" and len(flops) > 0,
                   f"{chain['in'] or 'no scan input'} to {chain['out']}, {len(flops)} flops")
        foreign = [flop["name"] for flop in flops if flop["clock"] != clock]
        check.rule(f"chain {index} on {clock}", not foreign, f"others: {foreign[:3]}")
        if flops:
            last = flops[-1]["name"]
            check.rule(f"chain {index} end", not SYNC_FIRST_STAGE.search(last), f"ends on {last}")
        names = [flop["name"] for flop in flops]
        repeated = seen.intersection(names)
        check.rule(f"chain {index} shares no flop", not repeated, f"{sorted(repeated)[:3]}")
        seen.update(names)
        if index < CORE_CHAINS:
            lengths.append(len(flops))
    check.rule("all scan flops on chains", len(seen) == facts["scan_flops"],
               f"{len(seen)} of {facts['scan_flops']} scan flops")
    if lengths and min(lengths) > 0:
        mean = sum(lengths) / len(lengths)
        check.rule("core chains balanced", max(lengths) - min(lengths) <= max(2, CHAIN_BALANCE * mean),
                   f"{min(lengths)} to {max(lengths)} flops")
    synchronizers = [name for name in seen if SYNC_FIRST_STAGE.search(name)]
    check.rule("synchronizer first stages found", bool(synchronizers),
               f"{len(synchronizers)} flops match {SYNC_FIRST_STAGE.pattern}")
    enable = facts["scan_enable"]
    check.rule("scan_en drives every scan pin", set(enable["roots"]) == {"scan_en"}, str(enable["roots"]))
    pins = sum(enable["roots"].values())
    check.rule("scan_en buffer tree", enable["port_loads"] <= ENABLE_PORT_SHARE * pins,
               f"{enable['port_loads']} of {pins} scan pins on the port's own net, widest net {enable['widest_net']} pins")


def check_layers(check, facts):
    low, high = facts["signal_layers"]
    check.rule("signal routing layers", low in SIGNAL_LAYERS and high == SIGNAL_LAYERS[-1],
               f"{low} to {high}, allowed {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--floorplan", required=True, help="facts of the floorplan database")
    parser.add_argument("--placed", required=True, help="facts of the placed database")
    parser.add_argument("--settings", required=True, help="the flow's settings.tcl")
    args = parser.parse_args()

    check = Checker()
    try:
        with open(args.floorplan) as handle:
            floorplan = json.load(handle)
        with open(args.placed) as handle:
            placed = json.load(handle)
        settings = read_settings(args.settings)
        check_settings(check, settings)
        check_outline(check, floorplan)
        macros = find_macros(check, placed)
        check_macros(check, placed, macros)
        check_rows(check, placed)
        check_ports(check, placed, macros)
        check_scan(check, placed)
        check_layers(check, placed)
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        check.rule("facts readable", False, f"{type(error).__name__}: {error}")
    print(f"check_floorplan: {check.failures} rules failed" if check.failures else "check_floorplan: all rules pass")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
