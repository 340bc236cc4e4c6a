#!/usr/bin/env python3
"""Check that a functional ECO's start is the selected layout's.

The start is a stem whose .odb, .def and .v lie in one folder beside that
stage's stamp (inputs.sha256), with the parasitics of the same wires. The
stamp's first line ends with the derivative's name where the layout is a
derivative, and its other lines list the stage's inputs, the stage script
and any settings file that tells apart starts of one stage among them.
"""

import argparse
import os
import re
import sys

HASH_LINE = re.compile(r"^[0-9a-f]{64}  (\S+)$")
DERIVATIVE = re.compile(r" derivative (\S+)$")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True, help="stem of the start's files")
    parser.add_argument("--spef", required=True, help="parasitics of the start")
    parser.add_argument("--stage", required=True, action="append",
                        help="stage script that wrote the start, or a settings file of that stage (repeatable)")
    parser.add_argument("--derivative", default="", help="derivative name, empty for a revision of the 1.x layout")
    parser.add_argument("--label", default="", help="name of the start in the messages")
    args = parser.parse_args()

    files = [args.start + ext for ext in (".odb", ".def", ".v")] + [args.spef]
    stamp = os.path.join(os.path.dirname(args.start), "inputs.sha256")
    files.append(stamp)
    missing = [path for path in files if not os.path.isfile(path) or os.path.getsize(path) == 0]
    if missing:
        fail(f"start files: missing {' '.join(missing)}")

    with open(stamp) as handle:
        lines = handle.read().splitlines()
    if len(lines) < 2:
        fail(f"start stamp {stamp}: no inputs listed")
    inputs = []
    for number, line in enumerate(lines[1:], start=2):
        match = HASH_LINE.match(line)
        if not match:
            fail(f"start stamp {stamp}:{number}: line not understood: {line}")
        inputs.append(match.group(1))

    found = DERIVATIVE.search(lines[0])
    named = found.group(1) if found else ""
    layout = args.label or (f"derivative {args.derivative}" if args.derivative else "the 850 MHz revision")
    if named != args.derivative:
        what = f"names derivative {named}" if named else "names no derivative"
        fail(f"start of {layout}: {stamp} {what}")
    for stage in args.stage:
        if stage not in inputs:
            fail(f"start of {layout}: {stamp} lists no {stage}, so another stage wrote it")

    print(f"PASS start of {layout}: {args.start} (.odb, .def, .v, parasitics {args.spef}), written by {' with '.join(args.stage)}")


if __name__ == "__main__":
    main()
