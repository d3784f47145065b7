import os
import sys
import time

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from fill_rules import CLEARANCE, FILLED, ChipFill, fail

# run by klayout -zz -rd input=... -rd seal=... -rd base=... -rd out=... -rd top=... [-rd layers=...] [-rd threads=N]
start = time.time()
tool = "eco fill"
touched = globals().get("layers", "Metal1 Metal2 Metal3").replace(",", " ").split()
unknown = sorted(set(touched) - set(FILLED))
if unknown:
    fail(tool, "no fill rule for " + " ".join(unknown))
kept = [name for name in FILLED if name not in touched]

layout = pya.Layout()
layout.read(input)
chip = layout.cell(top)
if chip is None:
    fail(tool, "no cell " + top + " in " + input)

# fill of the other layers comes from the released GDS, where it lies flat in the top cell
base_layout = pya.Layout()
base_layout.read(base)
base_chip = base_layout.cell(top)
if base_chip is None:
    fail(tool, "no cell " + top + " in " + base)
if abs(base_layout.dbu - layout.dbu) > 1e-9:
    fail(tool, base + " is drawn at another database unit")
if base_chip.bbox() != chip.bbox():
    fail(tool, "%s spans %s, the stream %s" % (base, base_chip.bbox(), chip.bbox()))

kept_fill = []
for name in kept:
    for layer, datatype in FILLED[name]:
        index = base_layout.find_layer(layer, datatype)
        if index is None or base_chip.shapes(index).is_empty():
            fail(tool, "%s has no %s fill on %d/%d" % (base, name, layer, datatype))
        own = layout.find_layer(layer, datatype)
        if own is not None and not chip.shapes(own).is_empty():
            fail(tool, "%s already has shapes on %d/%d" % (input, layer, datatype))
        kept_fill.append((layer, datatype, base_chip.shapes(index)))
print("%s: read %s and %s in %.0f s" % (tool, input, base, time.time() - start))


# kept fill is checked against the wiring of the stream, because a changed layer left off the list would
# keep fill over its new wires, and the mask table lets such a layer change
def clearance_faults(name, shapes):
    drawn, distance = CLEARANCE[name]
    fill_layout = pya.Layout()
    fill_layout.dbu = layout.dbu
    fill_cell = fill_layout.create_cell("FILL")
    fill_index = fill_layout.layer(0, 0)
    fill_cell.shapes(fill_index).insert(shapes)
    tiles = pya.TilingProcessor()
    tiles.dbu = layout.dbu
    tiles.threads = int(globals().get("threads", 8))
    tiles.tile_size(200, 200)
    tiles.tile_border(distance + 1, distance + 1)
    tiles.input("fill", fill_layout, fill_cell.cell_index(), fill_index)
    terms = []
    for number, (layer, datatype) in enumerate(drawn):
        index = layout.find_layer(layer, datatype)
        if index is not None:
            tiles.input("drawn%d" % number, layout, chip.cell_index(), index)
            terms.append("drawn%d" % number)
    if not terms:
        return 0
    faults = pya.Region()
    tiles.output("faults", faults)
    tiles.var("distance", int(round(distance / layout.dbu)) - 1)
    tiles.queue("_output(faults, fill & (%s).sized(distance))" % " + ".join(terms))
    tiles.execute("clearance " + name)
    return faults.merged().count()


for name in kept:
    if name in CLEARANCE:
        began = time.time()
        layer, datatype, shapes = next(entry for entry in kept_fill if (entry[0], entry[1]) == FILLED[name][0])
        faults = clearance_faults(name, shapes)
        if faults:
            fail(tool, "%d places where the %s fill of %s comes within %.2f um of the wiring of %s; list %s among the "
                 "layers to fill again" % (faults, name, base, CLEARANCE[name][1], input, name))
        print("%s: %s fill of %s clears the wiring, %.0f s" % (tool, name, base, time.time() - began))

chip_fill = ChipFill(layout, chip, seal, int(globals().get("threads", 8)), tool)
chip_fill.draw(touched)
chip_fill.finish()

for layer, datatype, shapes in kept_fill:
    chip.shapes(layout.layer(layer, datatype)).insert(shapes)
    print("%s: %d/%d %d shapes copied" % (tool, layer, datatype, shapes.size()))

if [cell.name for cell in layout.top_cells()] != [top]:
    fail(tool, "top cells " + " ".join(cell.name for cell in layout.top_cells()))
layout.write(out)
print("%s: wrote %s in %.0f s" % (tool, out, time.time() - start))
