#!/usr/bin/env python3
"""Trace the scan chains of a flat netlist from each scan_in through SI and QN to scan_out."""

import argparse
import json
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")


class NetlistError(Exception):
    pass


def read_lef_pins(paths):
    """Pin directions of every macro in the LEF files: {master: {pin: direction}}."""
    pins = defaultdict(dict)
    for path in paths:
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    pins[master][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return pins


def tokens(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.DOTALL)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path, top):
        self.ports = {}
        self.spans = {}
        self.instances = {}
        self.aliases = []
        self.parse(list(tokens(path)), top)

    def parse(self, words, top):
        position = 0

        def expect(word):
            nonlocal position
            if words[position] != word:
                raise NetlistError(f"expected '{word}' at token {position}, found '{words[position]}'")
            position += 1

        def bits():
            nonlocal position
            if words[position] != "[":
                return None
            position += 1
            high = int(words[position])
            position += 1
            low = high
            if words[position] == ":":
                low = int(words[position + 1])
                position += 2
            expect("]")
            return high, low

        def signal():
            """One connection: a list of net names, most significant first."""
            nonlocal position
            word = words[position]
            position += 1
            if word == "{":
                nets = []
                while True:
                    nets.extend(signal())
                    if words[position] == ",":
                        position += 1
                        continue
                    expect("}")
                    return nets
            if "'" in word:
                return [f"const:{word}"]
            if words[position] == "[":
                high, low = bits()
                step = -1 if high >= low else 1
                return [f"{word}[{index}]" for index in range(high, low + step, step)]
            if self.spans.get(word) is not None:
                high, low = self.spans[word]
                step = -1 if high >= low else 1
                return [f"{word}[{index}]" for index in range(high, low + step, step)]
            return [word]

        while position < len(words):
            if words[position] == "module" and words[position + 1] == top:
                break
            position += 1
        else:
            raise NetlistError(f"no module {top}")
        while words[position] != ";":
            position += 1
        position += 1

        while words[position] != "endmodule":
            word = words[position]
            if word in ("input", "output", "inout", "wire"):
                position += 1
                span = bits()
                while True:
                    name = words[position]
                    position += 1
                    self.spans[name] = span
                    if word != "wire":
                        self.ports[name] = (word, span)
                    if words[position] == ",":
                        position += 1
                        continue
                    expect(";")
                    break
            elif word == "assign":
                position += 1
                left = signal()
                expect("=")
                right = signal()
                expect(";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of {left[:1]} joins {len(left)} to {len(right)} bits")
                self.aliases.extend(zip(right, left))
            else:
                master = word
                name = words[position + 1]
                position += 2
                expect("(")
                pins = {}
                while words[position] != ")":
                    expect(".")
                    pin = words[position]
                    position += 1
                    expect("(")
                    pins[pin] = signal() if words[position] != ")" else []
                    expect(")")
                    if words[position] == ",":
                        position += 1
                expect(")")
                expect(";")
                self.instances[name] = (master, pins)


def port_bits(netlist, name):
    direction, span = netlist.ports[name]
    if span is None:
        return [name]
    high, low = span
    return [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]


def connectivity(netlist, lef_pins):
    """Loads of every net as (instance, pin) pairs, with single-input cells marked."""
    loads = defaultdict(list)
    outputs = {}
    for name, (master, pins) in netlist.instances.items():
        directions = lef_pins.get(master)
        if directions is None:
            raise NetlistError(f"no LEF view of {master} ({name})")
        for pin, nets in pins.items():
            if len(nets) == 1:
                members = [(pin, nets[0])]
            else:
                members = [(f"{pin}[{len(nets) - 1 - index}]", net) for index, net in enumerate(nets)]
            for member, net in members:
                direction = directions.get(member)
                if direction is None:
                    raise NetlistError(f"{master} has no pin {member}")
                if direction == "INPUT":
                    loads[net].append((name, member))
                elif direction == "OUTPUT":
                    outputs[(name, member)] = net
    for source, target in netlist.aliases:
        loads[source].append(("assign", target))
    return loads, outputs


def follow(netlist, loads, outputs, net):
    """Scan inputs and scan_out bits that a net reaches through buffers and inverters."""
    found = []
    queue = [(net, 0, [])]
    seen = set()
    while queue:
        net, inversions, path = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("scan_out["):
            found.append(("port", net, inversions, path))
        for instance, pin in loads.get(net, []):
            if instance == "assign":
                queue.append((pin, inversions, path))
                continue
            master, pins = netlist.instances[instance]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", instance, inversions, path))
            elif BUFFER.match(master) or INVERTER.match(master):
                output = outputs.get((instance, "Y"))
                if output is not None:
                    queue.append((output, inversions + (1 if INVERTER.match(master) else 0), path + [instance]))
    return found


def trace(netlist, loads, outputs, index, limit):
    flops = []
    inversions = 0
    net = f"scan_in[{index}]"
    on_chain = set()
    while True:
        found = follow(netlist, loads, outputs, net)
        if len(found) != 1:
            where = flops[-1] if flops else net
            names = [item[1] for item in found][:4]
            raise NetlistError(f"chain {index}: after {where} the chain reaches {len(found)} scan inputs {names}")
        kind, name, stages, path = found[0]
        inversions += stages
        if kind == "port":
            if name != f"scan_out[{index}]":
                raise NetlistError(f"chain {index} ends on {name}")
            return flops, inversions
        if name in on_chain or len(flops) > limit:
            raise NetlistError(f"chain {index} loops back to {name}")
        on_chain.add(name)
        flops.append(name)
        inversions += 1
        net = outputs.get((name, "QN"))
        if net is None:
            raise NetlistError(f"chain {index}: {name} drives nothing")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF with the pins of cells and macros")
    parser.add_argument("--json", required=True, help="chains, written as JSON")
    parser.add_argument("--svh", required=True, help="chain lengths and inversions for the shift testbench")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist, args.top)
        loads, outputs = connectivity(netlist, read_lef_pins(args.lef))
        inputs = port_bits(netlist, "scan_in")
        if port_bits(netlist, "scan_out") != [f"scan_out[{index}]" for index in range(len(inputs))]:
            raise NetlistError("scan_in and scan_out differ in width")
        scan_flops = sorted(name for name, (master, _) in netlist.instances.items() if SCAN_FLOP.match(master))
        chains = []
        for index in range(len(inputs)):
            flops, inversions = trace(netlist, loads, outputs, index, len(scan_flops))
            chains.append({"index": index, "length": len(flops), "inverting": inversions % 2 == 1,
                           "inverting_stages": inversions, "first": flops[:1], "last": flops[-1:], "flops": flops})
    except (NetlistError, OSError, KeyError, IndexError, ValueError) as error:
        print(f"scan_chains: {error}", file=sys.stderr)
        return 1

    stitched = sum(chain["length"] for chain in chains)
    with open(args.json, "w") as handle:
        json.dump({"netlist": args.netlist, "scan_flops": len(scan_flops), "chains": chains}, handle, indent=1)
    count = len(chains)
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inverting = ", ".join("1'b1" if chain["inverting"] else "1'b0" for chain in chains)
    with open(args.svh, "w") as handle:
        handle.write(f"// Generated by scripts/scan_chains.py from {args.netlist}\n")
        handle.write(f"localparam int CHAINS = {count};\n")
        handle.write(f"localparam int CHAIN_LENGTH [{count}] = '{{{lengths}}};\n")
        handle.write(f"localparam bit CHAIN_INVERTING [{count}] = '{{{inverting}}};\n")
    for chain in chains:
        inverters = chain["inverting_stages"] - chain["length"]
        print(f"chain {chain['index']:2d}: {chain['length']:4d} flops and {inverters:3d} inverters, "
              f"{'inverting' if chain['inverting'] else 'not inverting'}, ends on {chain['last'][0] if chain['last'] else '-'}")
    print(f"scan_chains: {count} chains, {stitched} of {len(scan_flops)} scan flops")
    if stitched != len(scan_flops):
        print(f"scan_chains: {len(scan_flops) - stitched} scan flops are on no chain", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
