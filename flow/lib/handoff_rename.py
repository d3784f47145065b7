#!/usr/bin/env python3
"""Copies of the hand-off views under a chip's own name, with the top cell renamed to it."""

import argparse
import os
import re
import struct
import sys

CORNERS = ("slow", "fast", "typ")

# GDS record types
ENDLIB = 0x04
STRNAME = 0x06
SNAME = 0x12
HEADER = struct.Struct(">HB")


class Failure(Exception):
    pass


def views(design, name, corners):
    """Pairs of view file names, the flow's and the hand-off's, with the kind of each."""
    pairs = [("gds", design + ".gds", name + ".gds"), ("lef", design + ".lef", name + ".lef")]
    for corner in corners:
        pairs.append(("lib", f"{design}_{corner}.lib", f"{name}_{corner}.lib"))
    for corner in corners:
        pairs.append(("spef", f"{design}_{corner}.spef", f"{name}_{corner}.spef"))
    pairs += [("v", design + ".v", name + ".v"), ("sdc", design + ".sdc", name + ".sdc")]
    return pairs


def places(kind, design, corner):
    """Patterns of the lines where the design's name stands as the name of the design, with how
    often each must match: the name is group 2, between the kept groups 1 and 3."""
    old = re.escape(design.encode())
    if kind == "lef":
        return [
            ("MACRO", rb"^(MACRO )(" + old + rb")([ \t]*)$", 1, 1),
            ("FOREIGN", rb"^([ \t]*FOREIGN )(" + old + rb")([ \t;])", 0, 1),
            ("END", rb"^(END )(" + old + rb")([ \t]*)$", 1, 1),
        ]
    if kind == "lib":
        return [
            ("library", rb'^(library \([ \t]*"?)(' + old + rb")(_" + corner.encode() + rb'"?[ \t]*\))', 1, 1),
            ("cell", rb'^([ \t]*cell \([ \t]*"?)(' + old + rb')("?[ \t]*\))', 1, 1),
        ]
    if kind == "v":
        return [("module", rb"^(module )(" + old + rb")([ \t]*\()", 1, 1)]
    if kind == "spef":
        return [("*DESIGN", rb'^(\*DESIGN ")(' + old + rb')(")', 1, 1)]
    if kind == "sdc":
        return [("current_design", rb"^(current_design )(" + old + rb")([ \t]*)$", 1, 1)]
    raise Failure(f"no rename places for views of kind {kind}")


def read(path):
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    try:
        with open(path, "rb") as stream:
            return stream.read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")


def rename_text(data, kind, design, name, corner):
    counts = []
    for label, pattern, least, most in places(kind, design, corner):
        data, count = re.subn(pattern, lambda match: match[1] + name.encode() + match[3], data, flags=re.M)
        if not least <= count <= most:
            raise Failure(f"{label} line with {design} found {count} times, expected {least} to {most}")
        counts.append(f"{label} {count}")
    return data, ", ".join(counts)


def name_record(kind, text):
    if len(text) % 2:
        text += b"\0"
    if 4 + len(text) > 0xFFFF:
        raise Failure("cell name too long for a GDS record")
    return struct.pack(">HBB", 4 + len(text), kind, 0x06) + text


# The records are walked one by one, and only the cell name records that equal the design's name are
# replaced. A byte search for the name could also hit coordinates that happen to spell it.
def rename_gds(data, design, name):
    old = design.encode()
    new = name.encode()
    pieces = []
    last = 0
    position = 0
    structures = 0
    references = 0
    size = len(data)
    header = HEADER.unpack_from
    while True:
        if position + 4 > size:
            raise Failure(f"stream ends at byte {position} without ENDLIB")
        length, kind = header(data, position)
        if length < 4 or position + length > size:
            raise Failure(f"record of length {length} at byte {position}")
        if kind == STRNAME or kind == SNAME:
            text = data[position + 4:position + length].rstrip(b"\0")
            if text == new and new != old:
                raise Failure(f"a cell named {name} is already in the stream")
            if text == old:
                pieces.append(data[last:position])
                pieces.append(name_record(kind, new))
                last = position + length
                if kind == STRNAME:
                    structures += 1
                else:
                    references += 1
        elif kind == ENDLIB:
            break
        position += length
    pieces.append(data[last:])
    if structures != 1:
        raise Failure(f"{structures} cells named {design} in the stream")
    return b"".join(pieces), f"cell 1, references {references}"


def write(path, data):
    temporary = path + ".tmp"
    with open(temporary, "wb") as stream:
        stream.write(data)
    os.replace(temporary, path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the flow's views")
    parser.add_argument("--design", required=True, help="top cell of the views")
    parser.add_argument("--name", required=True, help="name of the chip, given to the copies and their top cell")
    parser.add_argument("--out", required=True, help="hand-off folder of the chip")
    parser.add_argument("--corners", default=" ".join(CORNERS))
    args = parser.parse_args()

    if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", args.name):
        print(f"FAIL {args.name} is not a plain identifier")
        return 1
    os.makedirs(args.out, exist_ok=True)
    failed = 0
    for kind, source, target in views(args.design, args.name, args.corners.split()):
        corner = source[len(args.design) + 1:].rsplit(".", 1)[0] if kind in ("lib", "spef") else ""
        try:
            data = read(os.path.join(args.views, source))
            if kind == "gds":
                data, note = rename_gds(data, args.design, args.name)
            else:
                data, note = rename_text(data, kind, args.design, args.name, corner)
            write(os.path.join(args.out, target), data)
            print(f"{target}: from {source}, {note}")
        except Failure as error:
            print(f"FAIL {target}: {error}")
            if os.path.exists(os.path.join(args.out, target)):
                os.remove(os.path.join(args.out, target))
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
