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

    # Port list of the header
    open_at = header.index("(")
    ports = [name.strip() for name in header[open_at + 1:-2].split(",")]
    for port in args.port:
        if port not in ports:
            sys.exit(f"{args.netlist}: {args.top} has no port {port}")
        ports.remove(port)
    header = header[:open_at + 1] + ",\n    ".join(ports) + ");"

    # Declarations in the body
    for port in args.port:
        body, found = re.subn(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;",
                              r"wire\1" + port + ";", body)
        if not found:
            sys.exit(f"{args.netlist}: {port} is not declared as an output of {args.top}")

    with open(args.output, "w") as out:
        out.write(text[:start.start()] + header + body + text[end:])


if __name__ == "__main__":
    main()
