#!/usr/bin/env python3
"""Tie instance pins of a flat netlist to constants, as a bad case lists them."""

import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", help="JSON with a list 'ties' of {instance, pin, value}")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.case) as handle:
        ties = json.load(handle)["ties"]
    with open(args.netlist) as handle:
        text = handle.read()

    for tie in ties:
        name = re.escape(tie["instance"])
        starts = [match.end() for match in re.finditer(rf"(?:^|\s)\\?{name}\s*\(", text)]
        if len(starts) != 1:
            print(f"tie_pins: {len(starts)} instances named {tie['instance']}", file=sys.stderr)
            return 1
        end = text.index(");", starts[0])
        body = text[starts[0]:end]
        pin = re.compile(rf"\.{re.escape(tie['pin'])}\((?:[^()]*)\)")
        if len(pin.findall(body)) != 1:
            print(f"tie_pins: {tie['instance']} has no pin {tie['pin']}", file=sys.stderr)
            return 1
        body = pin.sub(f".{tie['pin']}({tie['value']})", body)
        text = text[:starts[0]] + body + text[end:]
        print(f"tie_pins: {tie['instance']}/{tie['pin']} tied to {tie['value']}")

    with open(args.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
