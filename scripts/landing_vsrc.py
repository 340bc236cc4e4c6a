#!/usr/bin/env python3
"""Write the chip's landing points of one supply net as a source file for the
layout tool's static drop analysis: one line a landing square, with its centre
(x, y), its size in microns and the net's voltage.

The points are read from a limits file's power.sources (layer, x, y), which
hold 1.6 um squares on the M9 pins. The script refuses a file without them,
a point that is not on M9, or a net that has none."""
import argparse
import sys
import tomllib


def fail(message):
    print(f"landing_vsrc: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--limits", required=True, help="limits TOML file with power.sources")
    parser.add_argument("--net", required=True, help="supply net, such as VDD")
    parser.add_argument("--volts", required=True, type=float, help="the net's voltage")
    parser.add_argument("--size", type=float, default=1.6, help="side of a landing square in microns")
    parser.add_argument("-o", "--out", required=True, help="source file to write")
    args = parser.parse_args()

    try:
        with open(args.limits, "rb") as handle:
            limits = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"{args.limits}: {error}")
    sources = limits.get("power", {}).get("sources", {})
    points = sources.get(args.net)
    if not points:
        fail(f"{args.limits}: no power.sources.{args.net}")
    lines = []
    for point in points:
        if len(point) != 3 or point[0] != "M9":
            fail(f"{args.limits}: source {point!r} of {args.net} is not a point on M9")
        x, y = float(point[1]), float(point[2])
        lines.append(f"{x:.3f}, {y:.3f}, {args.size:.3f}, {args.volts:.3f}\n")
    with open(args.out, "w") as handle:
        handle.writelines(lines)
    print(f"landing_vsrc: {len(lines)} sources of {args.net} written to {args.out}")


if __name__ == "__main__":
    main()
