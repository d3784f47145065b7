#!/usr/bin/env python3
"""Global and windowed density of each filled layer of the chip's GDS."""

import argparse
import sys

import klayout.db as db

# name, GDS layer, drawn and fill datatypes
LAYERS = [("Activ", 1), ("GatPoly", 5), ("Metal1", 8), ("Metal2", 10), ("Metal3", 30),
          ("Metal4", 50), ("Metal5", 67), ("TopMetal1", 126), ("TopMetal2", 134)]
WINDOW = 800.0
STEP = 400.0


def windows(die):
    """Window origins as the kit's density deck steps them, with a last row and column on the far edge."""
    left, bottom, right, top = die

    def starts(low, high):
        count = max(1 + int((high - low - WINDOW) // STEP), 1)
        values = [low + index * STEP for index in range(count)]
        if high > values[-1] + WINDOW:
            values.append(high - WINDOW)
        return values

    return [(x, y) for x in starts(left, right) for y in starts(bottom, top)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"density: {len(tops)} top cells", file=sys.stderr)
        return 1
    top = tops[0]
    unit = layout.dbu
    box = top.bbox()
    die = (box.left * unit, box.bottom * unit, box.right * unit, box.top * unit)
    die_area = (die[2] - die[0]) * (die[3] - die[1])

    print(f"{'layer':10s} {'global':>7s} {'lowest window':>28s} {'highest window':>28s}")
    for name, number in LAYERS:
        region = db.Region()
        for datatype in (0, 22):
            index = layout.find_layer(number, datatype)
            if index is not None:
                region += db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            print(f"density: {name} has no shapes", file=sys.stderr)
            return 1
        region.merge()
        coverage = region.area() * unit * unit / die_area
        results = []
        for x, y in windows(die):
            window = db.Box(round(x / unit), round(y / unit), round((x + WINDOW) / unit), round((y + WINDOW) / unit))
            results.append((region.area(window) * unit * unit / (WINDOW * WINDOW), x, y))
        low, high = min(results), max(results)
        print(f"{name:10s} {100 * coverage:6.1f}% "
              f"{100 * low[0]:6.2f}% at ({low[1]:6.0f}, {low[2]:6.0f})    "
              f"{100 * high[0]:6.2f}% at ({high[1]:6.0f}, {high[2]:6.0f})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
