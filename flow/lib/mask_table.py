#!/usr/bin/env python3
"""Layer by layer comparison of two GDS streams of the chip, written as an RST table of the masks."""

import argparse
import collections
import os
import sys
import textwrap
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# purposes that a bare kit layer name in --allow stands for
PURPOSES = ("drawing", "pin", "filler", "text")
TILE = 250.0


class Failure(Exception):
    pass


def kit_names(path):
    if not os.path.isfile(path):
        raise Failure(f"layer properties {path} are missing")
    try:
        tree = ElementTree.parse(path)
    except ElementTree.ParseError as error:
        raise Failure(f"cannot read {path}: {error}")
    names = {}
    for node in tree.iter("properties"):
        name = node.findtext("name")
        source = node.findtext("source")
        if not name or not source:
            continue
        try:
            layer, datatype = (int(value) for value in source.split("@")[0].strip().split("/"))
        except ValueError:
            continue
        names.setdefault((layer, datatype), name.strip())
    if not names:
        raise Failure(f"no layers in {path}")
    return names


def allowed_layers(entries, names):
    by_name = {name: key for key, name in names.items()}
    allowed = set()
    for entry in entries:
        if "." in entry:
            if entry not in by_name:
                raise Failure(f"no layer {entry} in the kit's layer properties")
            allowed.add(by_name[entry])
        else:
            found = [by_name[entry + "." + purpose] for purpose in PURPOSES if entry + "." + purpose in by_name]
            if not found:
                raise Failure(f"no layer {entry} in the kit's layer properties")
            allowed.update(found)
    return allowed


def read(path):
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Failure(f"cannot read {path}: {str(error).splitlines()[0]}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Failure(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def layers_with_shapes(layout, cell):
    found = {}
    for index in layout.layer_indexes():
        if not cell.begin_shapes_rec(index).at_end():
            info = layout.get_info(index)
            found[(info.layer, info.datatype)] = index
    return found


def differing_layers(old, old_top, new, new_top):
    """Layers whose shapes or instances differ somewhere in the hierarchy, as cells are matched by name.

    Every other layer has exactly the same shapes in every cell and the same instances, so its flattened
    XOR is empty. A layer that differs in the top cell alone maps to the boxes of the differing shapes and
    instances, outside of which the flattened layers agree, and one that differs deeper maps to None.
    """
    areas = {}
    current = {}
    diff = db.LayoutDiff()

    def mark(key, box):
        if box is None or current["deep"]:
            areas[key] = None
        elif areas.setdefault(key, db.Region()) is not None:
            areas[key].insert(box)

    def begin_cell(old_cell, new_cell):
        current["deep"] = not (old_cell is not None and old_cell.cell_index() == old_top.cell_index())

    def begin_layer(info, old_index, new_index):
        current["layer"] = (info.layer, info.datatype)

    def shape_differs(shape, property_id):
        box = shape.bbox()
        mark(current["layer"], box.enlarged(1, 1))

    def instance_differs(layout):
        layers = {}

        def mark_instance(instance, property_id):
            if instance.cell_index not in layers:
                layers[instance.cell_index] = layers_with_shapes(layout, layout.cell(instance.cell_index))
            box = instance.bbox(layout)
            for key in layers[instance.cell_index]:
                mark(key, box.enlarged(1, 1))
        return mark_instance

    def layer_in_one(info):
        areas[(info.layer, info.datatype)] = None

    diff.on_begin_cell = begin_cell
    diff.on_begin_layer = begin_layer
    for kind in ("polygon", "path", "box", "edge", "text"):
        setattr(diff, f"on_{kind}_in_a_only", shape_differs)
        setattr(diff, f"on_{kind}_in_b_only", shape_differs)
    diff.on_instance_in_a_only = instance_differs(old)
    diff.on_instance_in_b_only = instance_differs(new)
    diff.on_layer_in_a_only = layer_in_one
    diff.on_layer_in_b_only = layer_in_one
    flags = (db.LayoutDiff.Verbose | db.LayoutDiff.NoProperties | db.LayoutDiff.BoxesAsPolygons
             | db.LayoutDiff.PathsAsPolygons | db.LayoutDiff.DontSummarizeMissingLayers)
    diff.compare(old_top, new_top, flags)
    return areas


def local_xor(old, old_top, old_index, new, new_top, new_index, area):
    area.merge()
    parts = []
    for layout, top, index in ((old, old_top, old_index), (new, new_top, new_index)):
        if index is None:
            parts.append(db.Region())
        else:
            parts.append(db.Region(db.RecursiveShapeIterator(layout, top, index, area, True)))
    return ((parts[0] ^ parts[1]) & area).merged()


def flat_xor(old, old_top, old_index, new, new_top, new_index, dbu, threads):
    result = db.Region()
    tiles = db.TilingProcessor()
    tiles.dbu = dbu
    tiles.threads = threads
    tiles.tile_size(TILE, TILE)
    if old_index is not None:
        tiles.input("old", old, old_top.cell_index(), old_index)
    if new_index is not None:
        tiles.input("new", new, new_top.cell_index(), new_index)
    tiles.output("xor", result)
    if old_index is not None and new_index is not None:
        tiles.queue("_output(xor, old ^ new)")
    else:
        tiles.queue("_output(xor, %s)" % ("old" if new_index is None else "new"))
    tiles.execute("xor")
    result.merge()
    return result


def flat_texts(layout, top, index, area):
    if index is None:
        return collections.Counter()
    if area is None:
        shapes = top.begin_shapes_rec(index)
    else:
        shapes = db.RecursiveShapeIterator(layout, top, index, area, True)
    shapes.shape_flags = db.Shapes.STexts
    texts = db.Texts(shapes)
    return collections.Counter((text.string, text.trans.disp.x, text.trans.disp.y) for text in texts.each())


def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="GDS of the released chip")
    parser.add_argument("new", help="GDS of the changed chip")
    parser.add_argument("--old-run", required=True, help="run that made the old GDS")
    parser.add_argument("--new-run", required=True, help="run that made the new GDS")
    parser.add_argument("--allow", default="", help="kit layers that may change, such as Metal2 or Metal2.filler")
    parser.add_argument("--lyp", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                      "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
    parser.add_argument("--rst", help="table to write when no layer outside --allow changed")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    start = time.time()

    try:
        if not args.old_run.strip() or not args.new_run.strip():
            raise Failure("no run named for one of the streams")
        names = kit_names(args.lyp)
        allowed = allowed_layers(args.allow.replace(",", " ").split(), names)
        old, old_top = read(args.old)
        new, new_top = read(args.new)
    except Failure as failure:
        print(f"masks: FAIL {failure}", file=sys.stderr)
        return 1
    if abs(old.dbu - new.dbu) > 1e-9:
        print(f"masks: FAIL {args.old} and {args.new} have other database units", file=sys.stderr)
        return 1
    print(f"masks: read both streams in {time.time() - start:.0f} s")

    old_layers = layers_with_shapes(old, old_top)
    new_layers = layers_with_shapes(new, new_top)
    candidates = differing_layers(old, old_top, new, new_top)
    print(f"masks: {len(candidates)} of {len(set(old_layers) | set(new_layers))} layers differ in the hierarchy "
          f"after {time.time() - start:.0f} s")

    unit = old.dbu
    rows = []
    refused = []
    for key in sorted(set(old_layers) | set(new_layers)):
        name = names.get(key, "unnamed")
        status, area, count = "unchanged", "", ""
        if key in candidates:
            began = time.time()
            old_index, new_index = old_layers.get(key), new_layers.get(key)
            if candidates[key] is None:
                xor = flat_xor(old, old_top, old_index, new, new_top, new_index, unit, args.threads)
            else:
                xor = local_xor(old, old_top, old_index, new, new_top, new_index, candidates[key])
            old_texts = flat_texts(old, old_top, old_index, candidates[key])
            new_texts = flat_texts(new, new_top, new_index, candidates[key])
            texts = sum(((old_texts - new_texts) + (new_texts - old_texts)).values())
            if not xor.is_empty():
                status, area, count = "changed", f"{xor.area() * unit * unit:.3f}", f"{xor.count()} polygons"
            if texts:
                status = "changed"
                count = ", ".join(part for part in (count, f"{texts} texts") if part)
            print(f"masks: {name} ({key[0]}/{key[1]}) {status} {area} {count}, XOR in {time.time() - began:.0f} s")
        if status == "changed" and key not in allowed:
            refused.append(f"{name} ({key[0]}/{key[1]})")
        rows.append([name, f"{key[0]}/{key[1]}", status, area, count])

    changed = sum(row[2] == "changed" for row in rows)
    print(f"masks: {changed} of {len(rows)} layers changed, {time.time() - start:.0f} s")
    if refused:
        for layer in refused:
            print(f"masks: FAIL {layer} changed, and it is not among the layers allowed to change", file=sys.stderr)
        return 1

    if args.rst:
        allowed_names = ", ".join(sorted({names[key].split(".")[0] for key in allowed})) or "none"
        if changed:
            summary = (f"{changed} of the {len(rows)} layers drawn in either stream changed, and every one of them "
                       f"is among the layers allowed to change ({allowed_names}). XOR areas are in um2.")
        else:
            summary = f"None of the {len(rows)} layers drawn in either stream changed."
        text = (f"The final GDS ``{args.new}`` of {args.new_run} is compared with ``{args.old}`` of "
                f"{args.old_run} layer by layer, by the XOR of the flattened shapes. " + summary)
        lines = [f".. generated by flow/lib/mask_table.py from {args.old} and {args.new}; edits are lost", "",
                 "Masks", "=====", ""] + textwrap.wrap(text, 79) + [""]
        lines += rst_table(["layer", "GDS", "status", "XOR area", "XOR shapes"], rows)
        try:
            with open(args.rst, "w") as table:
                table.write("\n".join(lines) + "\n")
        except OSError as error:
            print(f"masks: FAIL cannot write {args.rst}: {error}", file=sys.stderr)
            return 1
        print(f"masks: wrote {args.rst}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
