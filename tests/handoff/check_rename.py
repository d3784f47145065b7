#!/usr/bin/env python3
"""Check that each hand-off view equals the flow's view but for the design's name at its own places."""

import argparse
import os
import re
import sys

CORNERS = ("slow", "fast", "typ")
KINDS = ("gds", "lef", "lib", "spef", "v", "sdc")
SHOWN = 5


class Failure(Exception):
    pass


def expected_files(design, name, corners):
    files = [("gds", "", ".gds"), ("lef", "", ".lef")]
    files += [("lib", "_" + corner, ".lib") for corner in corners]
    files += [("spef", "_" + corner, ".spef") for corner in corners]
    files += [("v", "", ".v"), ("sdc", "", ".sdc")]
    return [(kind, design + middle + suffix, name + middle + suffix, middle[1:]) for kind, middle, suffix in files]


# Each template is a whole line, with the design's name in the group "name". A line that matches
# is expected with the new name in that span, and every other line unchanged.
def templates(kind, design, corner):
    name = rb"(?P<name>" + re.escape(design.encode()) + rb")"
    table = {
        "lef": [
            ("MACRO", rb"MACRO " + name + rb"\s*", 1, 1),
            ("FOREIGN", rb"\s*FOREIGN " + name + rb"(\s.*)?", 0, 1),
            ("END", rb"END " + name + rb"\s*", 1, 1),
        ],
        "lib": [
            ("library", rb'library \(\s*"?' + name + rb"_" + corner.encode() + rb'"?\s*\)\s*\{\s*', 1, 1),
            ("cell", rb'\s*cell \(\s*"?' + name + rb'"?\s*\)\s*\{\s*', 1, 1),
        ],
        "spef": [("*DESIGN", rb'\*DESIGN "' + name + rb'"\s*', 1, 1)],
        "v": [("module", rb"module " + name + rb"\s*\(.*", 1, 1)],
        "sdc": [("current_design", rb"current_design " + name + rb"\s*", 1, 1)],
    }
    return [(label, re.compile(pattern), least, most) for label, pattern, least, most in table[kind]]


def read_bytes(path):
    if not os.path.lexists(path):
        raise Failure(f"{path} is missing")
    try:
        with open(path, "rb") as stream:
            data = stream.read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    if not data:
        raise Failure(f"{path} is empty")
    return data


def check_text(kind, source, copy, design, name, corner):
    original = read_bytes(source).split(b"\n")
    renamed = read_bytes(copy).split(b"\n")
    rules = templates(kind, design, corner)
    token = re.compile(rb"(?<![A-Za-z0-9_$])" + re.escape(design.encode()) + rb"(?![A-Za-z0-9_$])")
    counts = {label: 0 for label, _, _, _ in rules}
    others = []
    expected = list(original)
    for number, line in enumerate(original):
        if design.encode() not in line:
            continue
        for label, pattern, _, _ in rules:
            match = pattern.fullmatch(line)
            if match:
                start, end = match.span("name")
                expected[number] = line[:start] + name.encode() + line[end:]
                counts[label] += 1
                break
        else:
            if token.search(line):
                others.append(number + 1)
    for label, _, least, most in rules:
        if not least <= counts[label] <= most:
            raise Failure(f"{source} has {counts[label]} {label} lines naming {design}, expected {least} to {most}")
    if len(renamed) != len(original):
        raise Failure(f"{len(renamed)} lines against {len(original)} in {os.path.basename(source)}")
    if expected != renamed:
        wrong = [number for number in range(len(expected)) if expected[number] != renamed[number]]
        shown = "; ".join(f"line {number + 1}: {renamed[number][:80].decode(errors='replace')!r}, "
                          f"expected {expected[number][:80].decode(errors='replace')!r}" for number in wrong[:SHOWN])
        raise Failure(f"{len(wrong)} of {len(expected)} lines differ, {shown}")
    note = ", ".join(f"{label} {count}" for label, count in counts.items())
    if others:
        note += f"; {len(others)} other uses of the name left as they are (line {', '.join(map(str, others[:SHOWN]))})"
    return note


def name_record(kind, text):
    if len(text) % 2:
        text += b"\0"
    return (4 + len(text)).to_bytes(2, "big") + bytes([kind, 0x06]) + text


# The byte comparison catches what the layout reader drops (time stamps, element flags); the layout
# comparison names the cell and layer of a difference.
def check_gds_bytes(source, copy, design, name):
    original = read_bytes(source)
    renamed = read_bytes(copy)
    expected = original
    records = 0
    if name != design:
        cells = 0
        for kind in (0x06, 0x12):
            old = name_record(kind, design.encode())
            if kind == 0x06:
                cells = original.count(old)
            records += original.count(old)
            expected = expected.replace(old, name_record(kind, name.encode()))
        if cells != 1:
            raise Failure(f"{cells} cell name records of {design} in {source}")
    if expected != renamed:
        low, high = 0, min(len(expected), len(renamed))
        while low < high:
            middle = (low + high) // 2
            if expected[low:middle + 1] == renamed[low:middle + 1]:
                low = middle + 1
            else:
                high = middle
        raise Failure(f"bytes differ from byte {low} on ({len(renamed)} bytes, expected {len(expected)})")
    return f"bytes equal outside the renamed records ({records})"


def read_layout(db, path):
    if not os.path.lexists(path):
        raise Failure(f"{path} is missing")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Failure(f"cannot read {path}: {str(error).splitlines()[0]}")
    return layout


def check_gds_layout(source, copy, design, name):
    import klayout.db as db

    original = read_layout(db, source)
    renamed = read_layout(db, copy)
    tops = [cell.name for cell in original.top_cells()]
    if tops != [design]:
        raise Failure(f"top cells of {os.path.basename(source)} are {tops}, expected {design}")
    tops = [cell.name for cell in renamed.top_cells()]
    if tops != [name]:
        raise Failure(f"top cells are {tops}, expected {name}")
    if name != design:
        if original.has_cell(name):
            raise Failure(f"{os.path.basename(source)} already has a cell named {name}")
        original.rename_cell(original.cell(design).cell_index(), name)
    if original.dbu != renamed.dbu:
        raise Failure(f"database unit {renamed.dbu}, expected {original.dbu}")
    cells = sorted(cell.name for cell in original.each_cell())
    cells_copy = sorted(cell.name for cell in renamed.each_cell())
    if cells != cells_copy:
        only = sorted(set(cells) ^ set(cells_copy))[:SHOWN]
        raise Failure(f"{len(cells_copy)} cells against {len(cells)}, not in both: {only}")
    layers = sorted(str(original.get_info(index)) for index in original.layer_indexes())
    layers_copy = sorted(str(renamed.get_info(index)) for index in renamed.layer_indexes())
    if layers != layers_copy:
        raise Failure(f"layers not in both: {sorted(set(layers) ^ set(layers_copy))[:SHOWN]}")

    diff = db.LayoutDiff()
    where = {"cell": "", "layer": ""}
    found = []

    # KLayout passes an event's arguments only to a handler that names them, so each handler takes both
    def report(what):
        def handler(first, second):
            if len(found) < SHOWN:
                found.append(f"cell {where['cell']} layer {where['layer']}: {what} {str(first)[:80]}")
        return handler

    def begin_cell(cell_a, cell_b):
        where["cell"] = (cell_a or cell_b).name

    def begin_layer(layer, index_a, index_b):
        where["layer"] = str(layer)

    diff.on_begin_cell = begin_cell
    diff.on_begin_layer = begin_layer
    for shape in ("polygon", "path", "box", "edge", "edge_pair", "text", "instance"):
        setattr(diff, f"on_{shape}_in_a_only", report(f"{shape} only in the flow's view"))
        setattr(diff, f"on_{shape}_in_b_only", report(f"{shape} only in the copy"))
    for event in ("cell_name_differs", "bbox_differs", "per_layer_bbox_differs", "layer_name_differs"):
        setattr(diff, f"on_{event}", report(event.replace("_", " ")))
    if not diff.compare(original, renamed, db.LayoutDiff.Verbose):
        raise Failure("layout differs, " + ("; ".join(found) or "no difference named"))
    meta = {info.name: info.value for info in original.each_meta_info()}
    meta_copy = {info.name: info.value for info in renamed.each_meta_info()}
    if meta != meta_copy:
        raise Failure(f"library header {meta_copy}, expected {meta}")
    return f"{len(cells)} cells and {len(layers)} layers identical"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the flow's views")
    parser.add_argument("--design", required=True, help="top cell of the views")
    parser.add_argument("--handoff", required=True, help="hand-off folder of the chip")
    parser.add_argument("--name", required=True, help="name of the chip")
    parser.add_argument("--corners", default=" ".join(CORNERS))
    parser.add_argument("--only", default=" ".join(KINDS), help="kinds of view to compare")
    args = parser.parse_args()

    kinds = args.only.split()
    unknown = [kind for kind in kinds if kind not in KINDS]
    if unknown or not kinds:
        print(f"FAIL unknown kinds of view {unknown or kinds}")
        return 1
    files = expected_files(args.design, args.name, args.corners.split())
    passed = failed = 0

    # the folder holds the chip's views alone
    try:
        present = set(os.listdir(args.handoff))
    except OSError as error:
        present = set()
        print(f"FAIL {args.handoff}: cannot list ({error.strerror})")
        failed += 1
    extra = sorted(present - {copy for _, _, copy, _ in files})
    if extra:
        print(f"FAIL {args.handoff}: files that are no view of {args.name}: {', '.join(extra[:SHOWN])}")
        failed += 1

    for kind, source_name, copy_name, corner in files:
        if kind not in kinds:
            continue
        source = os.path.join(args.views, source_name)
        copy = os.path.join(args.handoff, copy_name)
        try:
            if kind == "gds":
                note = check_gds_layout(source, copy, args.design, args.name)
                note += ", " + check_gds_bytes(source, copy, args.design, args.name)
            else:
                note = check_text(kind, source, copy, args.design, args.name, corner)
            renamed = f" with {args.design} named {args.name}" if args.name != args.design else ""
            print(f"PASS {copy_name}: equals {source_name}{renamed} ({note})")
            passed += 1
        except Failure as error:
            print(f"FAIL {copy_name}: {error}")
            failed += 1
    print(f"check_rename: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
