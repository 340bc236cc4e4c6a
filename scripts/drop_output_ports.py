#!/usr/bin/env python3
"""Copy a structural Verilog netlist with some output ports of its top module turned into wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    start = re.search(r"^\s*module\s+" + re.escape(args.top) + r"\b", text, re.M)
    if not start:
        sys.exit(f"{args.netlist}: no module {args.top}")
    end = text.index("endmodule", start.end())
    head_end = text.index(");", start.end()) + 2
    header, body = text[start.start():head_end], text[head_end:end]

    for port in args.port:
        # Port list of the header, as a plain name
        header, found = re.subn(r"(\(|,)\s*" + re.escape(port) + r"\s*(?=,|\))", r"\1", header)
        if not found:
            sys.exit(f"{args.netlist}: {args.top} has no port {port}")
        header = re.sub(r"\(\s*,", "(", header)
        header = re.sub(r",\s*\)", ")", header)

        # Declaration in the body
        body, found = re.subn(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;",
                              r"wire\1" + port + ";", body)
        if not found:
            sys.exit(f"{args.netlist}: {port} is not declared as an output of {args.top}")

    with open(args.output, "w") as out:
        out.write(text[:start.start()] + header + body + text[end:])


if __name__ == "__main__":
    main()
