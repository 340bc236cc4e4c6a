#!/usr/bin/env python3
"""Differences between two abstract LEF files of one block, failing on any outside the allowed kinds."""

import argparse
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

KINDS = ["header", "comment", "macro", "class", "outline", "size", "property", "pin", "pin shape", "obs"]
ALLOWED = ["comment", "property", "obs"]
TOP_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID"}
MACRO_STATEMENTS = {"CLASS": "class", "FOREIGN": "outline", "ORIGIN": "outline", "SIZE": "size", "SYMMETRY": "outline",
                    "SITE": "outline", "PROPERTY": "property", "SOURCE": "macro", "EEQ": "macro", "LEQ": "macro",
                    "FIXEDMASK": "macro"}
PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "MUSTJOIN", "PROPERTY", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY",
                  "GROUNDSENSITIVITY"}
TOKEN = re.compile(r'"[^"]*"|;|[^\s;]+')


class LefError(Exception):
    pass


def number(text, where):
    try:
        return format(Decimal(text).normalize(), "f")
    except InvalidOperation:
        raise LefError(f"{where}: '{text}' is not a number") from None


class Reader:
    def __init__(self, path):
        self.path = path
        self.tokens = []
        self.comments = []
        with open(path) as handle:
            for line_number, line in enumerate(handle, 1):
                code, hash_mark, comment = line.partition("#")
                if hash_mark:
                    self.comments.append(comment.strip())
                self.tokens += [(token, line_number) for token in TOKEN.findall(code)]
        self.position = 0

    def where(self):
        line = self.tokens[min(self.position, len(self.tokens) - 1)][1] if self.tokens else 0
        return f"{self.path}:{line}"

    def peek(self):
        if self.position >= len(self.tokens):
            raise LefError(f"{self.where()}: the file ends inside a block or statement")
        return self.tokens[self.position][0]

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def statement(self):
        words = []
        while self.peek() != ";":
            words.append(self.take())
        self.take()
        return tuple(words)

    def end(self, name):
        where = self.where()
        if self.take() != "END":
            raise LefError(f"{where}: END expected")
        if name is not None and self.take() != name:
            raise LefError(f"{where}: END {name} expected")


def read_geometry(reader, where):
    """Shapes of a PORT or OBS block as (layer, kind, coordinates), up to its END."""
    shapes = []
    layer = None
    while reader.peek() != "END":
        here = reader.where()
        words = reader.statement()
        if not words:
            raise LefError(f"{here}: empty statement in {where}")
        keyword, values = words[0], list(words[1:])
        if keyword == "LAYER":
            if not values:
                raise LefError(f"{here}: LAYER without a name")
            layer = " ".join(values)
            continue
        if keyword in ("WIDTH", "CLASS"):
            shapes.append((layer, keyword, tuple(values)))
            continue
        if keyword not in ("RECT", "POLYGON", "PATH", "VIA"):
            raise LefError(f"{here}: unknown statement {keyword} in {where}")
        mask = ()
        if values[:1] == ["MASK"]:
            mask, values = tuple(values[:2]), values[2:]
        if keyword == "VIA":
            if len(values) != 3:
                raise LefError(f"{here}: VIA needs a point and a name")
            coordinates = (number(values[0], here), number(values[1], here), values[2])
        else:
            coordinates = tuple(number(value, here) for value in values)
            wanted = {"RECT": lambda count: count == 4, "POLYGON": lambda count: count >= 6 and count % 2 == 0,
                      "PATH": lambda count: count >= 2 and count % 2 == 0}[keyword]
            if not wanted(len(coordinates)):
                raise LefError(f"{here}: {keyword} with {len(coordinates)} coordinates")
        if layer is None and keyword != "VIA":
            raise LefError(f"{here}: {keyword} before any LAYER")
        shapes.append((layer, keyword, mask + coordinates))
    reader.end(None)
    return shapes


def read_pin(reader, name):
    pin = {"attributes": Counter(), "ports": []}
    while reader.peek() != "END":
        here = reader.where()
        keyword = reader.peek()
        if keyword == "PORT":
            reader.take()
            pin["ports"].append(read_geometry(reader, f"pin {name}"))
        elif keyword in PIN_STATEMENTS or keyword.startswith("ANTENNA"):
            pin["attributes"][reader.statement()] += 1
        else:
            raise LefError(f"{here}: unknown statement {keyword} in pin {name}")
    reader.end(name)
    return pin


def read_macro(reader, name):
    macro = {"statements": Counter(), "pins": {}, "obs": []}
    while reader.peek() != "END":
        here = reader.where()
        keyword = reader.peek()
        if keyword == "PIN":
            reader.take()
            pin_name = reader.take()
            if pin_name in macro["pins"]:
                raise LefError(f"{here}: pin {pin_name} twice")
            macro["pins"][pin_name] = read_pin(reader, pin_name)
        elif keyword == "OBS":
            reader.take()
            macro["obs"] += read_geometry(reader, "OBS")
        elif keyword in MACRO_STATEMENTS:
            words = reader.statement()
            if keyword == "SIZE" and (len(words) != 4 or words[2] != "BY"):
                raise LefError(f"{here}: SIZE must read SIZE width BY height")
            if keyword == "SIZE":
                words = ("SIZE", number(words[1], here), "BY", number(words[3], here))
            if keyword == "ORIGIN":
                if len(words) != 3:
                    raise LefError(f"{here}: ORIGIN needs a point")
                words = ("ORIGIN", number(words[1], here), number(words[2], here))
            macro["statements"][words] += 1
        else:
            raise LefError(f"{here}: unknown statement {keyword} in macro {name}")
    reader.end(name)
    if not any(words[0] == "SIZE" for words in macro["statements"]):
        raise LefError(f"{reader.where()}: macro {name} has no SIZE")
    return macro


def read_lef(path):
    reader = Reader(path)
    lef = {"header": Counter(), "comments": reader.comments, "macros": {}}
    finished = False
    while reader.position < len(reader.tokens):
        here = reader.where()
        keyword = reader.peek()
        if finished:
            raise LefError(f"{here}: text after END LIBRARY")
        if keyword == "END":
            reader.take()
            if reader.take() != "LIBRARY":
                raise LefError(f"{here}: END LIBRARY expected")
            finished = True
        elif keyword in ("UNITS", "PROPERTYDEFINITIONS"):
            reader.take()
            while reader.peek() != "END":
                lef["header"][(keyword,) + reader.statement()] += 1
            reader.end(keyword)
        elif keyword == "MACRO":
            reader.take()
            name = reader.take()
            if name in lef["macros"]:
                raise LefError(f"{here}: macro {name} twice")
            lef["macros"][name] = read_macro(reader, name)
        elif keyword in TOP_STATEMENTS:
            lef["header"][reader.statement()] += 1
        else:
            raise LefError(f"{here}: unknown statement {keyword}")
    # The writer always closes the library, so a file without END LIBRARY was cut short.
    if not finished:
        raise LefError(f"{path}: no END LIBRARY")
    if not lef["macros"]:
        raise LefError(f"{path}: no MACRO")
    return lef


def shape_text(shape):
    layer, kind, values = shape
    return f"{layer or '-'} {kind} {' '.join(values)}"


def compare_counts(first, second, labels, kind, subject, text, differences):
    """One difference for every item held more often on one side."""
    for item in sorted(set(first) | set(second), key=text):
        extra = first[item] - second[item]
        if extra:
            side = labels[0] if extra > 0 else labels[1]
            count = f" ({abs(extra)} times)" if abs(extra) > 1 else ""
            differences.append((kind, f"{subject}: {text(item)}{count} only in {side}"))


def compare(first, second, labels):
    differences = []
    compare_counts(first["header"], second["header"], labels, "header", "library", " ".join, differences)
    compare_counts(Counter(first["comments"]), Counter(second["comments"]), labels, "comment", "comment", str,
                   differences)
    for name in sorted(set(first["macros"]) | set(second["macros"])):
        if name not in first["macros"] or name not in second["macros"]:
            side = labels[0] if name in first["macros"] else labels[1]
            differences.append(("macro", f"macro {name} only in {side}"))
            continue
        one, other = first["macros"][name], second["macros"][name]
        for keyword, kind in MACRO_STATEMENTS.items():
            compare_counts(Counter({words: count for words, count in one["statements"].items() if words[0] == keyword}),
                           Counter({words: count for words, count in other["statements"].items() if words[0] == keyword}),
                           labels, kind, f"macro {name}", " ".join, differences)
        for pin in sorted(set(one["pins"]) | set(other["pins"])):
            if pin not in one["pins"] or pin not in other["pins"]:
                side = labels[0] if pin in one["pins"] else labels[1]
                differences.append(("pin", f"pin {pin} only in {side}"))
                continue
            compare_counts(one["pins"][pin]["attributes"], other["pins"][pin]["attributes"], labels, "pin", f"pin {pin}",
                           " ".join, differences)
            ports = [len(one["pins"][pin]["ports"]), len(other["pins"][pin]["ports"])]
            if ports[0] != ports[1]:
                differences.append(("pin", f"pin {pin}: {ports[0]} ports in {labels[0]}, {ports[1]} in {labels[1]}"))
            compare_counts(Counter(shape for port in one["pins"][pin]["ports"] for shape in port),
                           Counter(shape for port in other["pins"][pin]["ports"] for shape in port),
                           labels, "pin shape", f"pin {pin}", shape_text, differences)
        compare_counts(Counter(one["obs"]), Counter(other["obs"]), labels, "obs", f"OBS of {name}", shape_text,
                       differences)
    return differences


def plural(count):
    return f"{count} difference" + ("" if count == 1 else "s")


def summary(lef, label, path):
    lines = [f"{label}: {path}"]
    for name, macro in sorted(lef["macros"].items()):
        size = next(words for words in macro["statements"] if words[0] == "SIZE")
        layers = Counter(shape[0] for shape in macro["obs"])
        shapes = sum(len(port) for pin in macro["pins"].values() for port in pin["ports"])
        lines.append(f"  macro {name}: size {size[1]} x {size[3]}, {len(macro['pins'])} pins with {shapes} shapes, "
                     f"{len(macro['obs'])} obstruction shapes on {len(layers)} layers")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="LEF of the revision compared against")
    parser.add_argument("second", help="LEF of the new revision")
    parser.add_argument("--labels", nargs=2, default=["first", "second"])
    parser.add_argument("--allow", default=",".join(ALLOWED),
                        help=f"kinds of difference that pass, from {', '.join(KINDS)}")
    parser.add_argument("-o", "--out", help="file for the list")
    args = parser.parse_args()
    allowed = [kind.strip() for kind in args.allow.split(",") if kind.strip()]
    unknown = [kind for kind in allowed if kind not in KINDS]
    if unknown:
        parser.error(f"unknown kinds {', '.join(unknown)}")

    try:
        lefs = [read_lef(args.first), read_lef(args.second)]
    except (OSError, UnicodeDecodeError, LefError) as error:
        print(f"compare_lef: FAIL {error}", file=sys.stderr)
        return 2

    differences = compare(*lefs, args.labels)
    lines = summary(lefs[0], args.labels[0], args.first) + summary(lefs[1], args.labels[1], args.second)
    lines += [f"{kind}: {text}" for kind, text in differences]
    counts = Counter(kind for kind, _ in differences)
    for kind in KINDS:
        verdict = "allowed" if kind in allowed else "must match"
        lines.append(f"{kind}: {plural(counts[kind])} ({verdict})")
    refused = [kind for kind in KINDS if counts[kind] and kind not in allowed]
    if refused:
        lines.append(f"FAIL differences in {', '.join(refused)}")
    elif differences:
        lines.append(f"PASS {plural(len(differences))}, all in {', '.join(sorted(counts))}")
    else:
        lines.append("PASS no differences")
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    return 1 if refused else 0


if __name__ == "__main__":
    sys.exit(main())
