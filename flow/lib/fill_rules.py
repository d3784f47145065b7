import sys
import time

import pya


def fail(tool, message):
    sys.stderr.write(tool + ": " + message + "\n")
    sys.exit(1)


class Pattern:
    def __init__(self, name, shapes, footprint, step_x, step_y):
        self.name = name
        self.shapes = shapes
        self.footprint = footprint
        self.step_x = step_x
        self.step_y = step_y


class TileFill(pya.TileOutputReceiver):
    def __init__(self, fill_top, levels):
        self.fill_top = fill_top
        self.levels = levels

    def put(self, ix, iy, tile, region, dbu, clip):
        # the first level sits on a grid fixed to the die corner, so tiles meet without seams; later
        # levels take what is left, each polygon on its own grid. Polygons that took no fill at all come
        # back apart from the remains of the others.
        for level, (pattern, cell_index) in enumerate(self.levels):
            remains = pya.Region()
            untouched = pya.Region()
            origin = pya.Point(0, 0) if level == 0 else None
            self.fill_top.fill_region(region, cell_index, pattern.footprint, pya.Vector(pattern.step_x, 0),
                                      pya.Vector(0, pattern.step_y), origin, remains, pya.Vector(0, 0), untouched)
            region = remains + untouched


# filled layers by name: GDS layer, routing direction, gap of the large squares, gap of the others
METALS = [("Metal1", 8, "x", 0.45, 0.45), ("Metal2", 10, "y", 0.42, 0.42), ("Metal3", 30, "x", 0.45, 0.45),
          ("Metal4", 50, "y", 0.45, 0.45), ("Metal5", 67, "x", 1.5, 0.45)]
TOP_METALS = [("TopMetal1", 126), ("TopMetal2", 134)]
FILLED = {"Activ": [(1, 22), (5, 22)]}
FILLED.update((name, [(layer, 22)]) for name, layer, *rest in METALS)
FILLED.update((name, [(layer, 22)]) for name, layer in TOP_METALS)

# distance from fill to the drawn metal and pins of its layer
CLEARANCE = {name: ([(layer, 0), (layer, 2)], gap) for name, layer, direction, large_gap, gap in METALS}
CLEARANCE.update((name, ([(layer, 0), (layer, 2)], 3.5)) for name, layer in TOP_METALS)


class ChipFill:
    def __init__(self, layout, chip, seal, threads, tool="fill"):
        self.layout = layout
        self.chip = chip
        self.threads = threads
        self.tool = tool
        self.dbu = layout.dbu
        self.start = time.time()

        # seal ring, which joins the top cell once the fill is made
        self.seal_layout = pya.Layout()
        self.seal_layout.read(seal)
        if abs(self.seal_layout.dbu - self.dbu) > 1e-9:
            fail(tool, "the seal ring is drawn at another database unit")
        self.seal_top = self.seal_layout.top_cell()
        if self.seal_top.bbox() != chip.bbox():
            fail(tool, "the seal ring spans %s, the chip %s" % (self.seal_top.bbox(), chip.bbox()))
        seal_ring = pya.Region()
        for index in self.seal_layout.layer_indexes():
            if self.seal_layout.get_info(index).datatype == 0:
                seal_ring += pya.Region(self.seal_top.begin_shapes_rec(index))
        # the merged ring has a hole between each pair of its concentric rings, and the innermost hole,
        # the smallest, is the chip inside the seal ring
        holes = sorted(seal_ring.merged().holes().each(), key=lambda polygon: polygon.area())
        if not holes:
            fail(tool, "the seal ring encloses nothing")
        inside_seal = pya.Region(holes[0])

        # fill stays clear of the seal ring by more than the 4.9 um that Seal.b asks of Activ
        self.fill_area = inside_seal.sized(-self.um(6.0)) - seal_ring.sized(self.um(6.0))

        self.io_cells = self.outlines(lambda name: name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler",
                                                                     "bondpad_")))
        self.banks = self.outlines(lambda name: name.startswith("RM_IHPSG13_"))
        print("%s: %d io outlines, %d bank outlines, %.0f s" % (tool, self.io_cells.count(), self.banks.count(),
                                                                time.time() - self.start))
        layout.update()

        self.fill_layout = pya.Layout()
        self.fill_layout.dbu = self.dbu
        self.fill_top = self.fill_layout.create_cell("FILL")

    def um(self, value):
        return int(round(value / self.dbu))

    # outlines of the cells placed in the top cell, by kind
    def outlines(self, name_test):
        region = pya.Region()
        for cell in self.layout.each_cell():
            if name_test(cell.name):
                for parent in cell.each_parent_inst():
                    if parent.parent_cell_index() == self.chip.cell_index():
                        region.insert(parent.child_inst().bbox())
        return region

    def all_cells(self):
        boundary = self.layout.find_layer(189, 4)
        if boundary is None:
            fail(self.tool, "no cell boundaries (189/4) in the stream")
        cell_iter = self.chip.begin_shapes_rec(boundary)
        cell_iter.min_depth = 1
        return (pya.Region(cell_iter) + self.io_cells + self.banks).merged()

    def rectangle(self, name, layer, width, height, gap):
        um = self.um
        shapes = [(layer, pya.Box(0, 0, um(width), um(height)))]
        half = um(gap / 2)
        return Pattern(name, shapes, pya.Box(-half, -half, um(width) + half, um(height) + half),
                       um(width + gap), um(height + gap))

    def pattern_cell(self, pattern):
        cell = self.fill_layout.create_cell(pattern.name)
        for (layer, datatype), box in pattern.shapes:
            cell.shapes(self.fill_layout.layer(layer, datatype)).insert(box)
        return cell.cell_index()

    def fill_layer(self, name, drawn, keep_off, blocked, levels):
        began = time.time()
        dbu = self.dbu
        pitch_x = levels[0].step_x
        pitch_y = levels[0].step_y
        tiles = pya.TilingProcessor()
        tiles.dbu = dbu
        tiles.threads = self.threads
        tiles.tile_size(pitch_x * dbu * max(1, int(100 / (pitch_x * dbu))),
                        pitch_y * dbu * max(1, int(100 / (pitch_y * dbu))))
        tiles.tile_origin(0, 0)
        tiles.tile_border(keep_off + 1, keep_off + 1)
        terms = []
        for number, (layer, datatype) in enumerate(drawn):
            index = self.layout.find_layer(layer, datatype)
            if index is not None:
                tiles.input("drawn%d" % number, self.layout, self.chip.cell_index(), index)
                terms.append("drawn%d" % number)
        # a region given to the tiles directly is sorted by several threads at once and crashes, so it goes
        # through a layout of its own
        area_layout = pya.Layout()
        area_layout.dbu = dbu
        area_cell = area_layout.create_cell("AREA")
        area_layer = area_layout.layer(0, 0)
        area_cell.shapes(area_layer).insert(self.fill_area - blocked)
        area_layout.update()
        tiles.input("area", area_layout, area_cell.cell_index(), area_layer)
        tiles.var("keep_off", self.um(keep_off))
        tiles.output("fill", TileFill(self.fill_top, [(pattern, self.pattern_cell(pattern)) for pattern in levels]))
        if terms:
            tiles.queue("_output(fill, (area & _tile) - (%s).sized(keep_off))" % " + ".join(terms))
        else:
            tiles.queue("_output(fill, area & _tile)")
        tiles.execute("fill " + name)
        print("%s: %s in %.0f s" % (self.tool, name, time.time() - began))

    def draw(self, names):
        um = self.um
        unknown = sorted(set(names) - set(FILLED))
        if unknown:
            fail(self.tool, "no fill rule for " + " ".join(unknown))

        # front end: Activ squares, each crossed by a GatPoly bar that overhangs it by 0.2 um, as the kit's
        # own fill does; the bars stand 0.8 um apart. Cells draw NWell and pSD up to 0.62 um beyond their
        # outline, so the fill keeps 1.1 um from those layers as well as from every outline.
        if "Activ" in names:
            front_end = Pattern("FILL_ACTIV_POLY",
                                [((1, 22), pya.Box(0, 0, um(3.8), um(3.8))),
                                 ((5, 22), pya.Box(-um(0.2), um(0.9), um(4.0), um(2.9)))],
                                pya.Box(-um(0.6), -um(0.6), um(4.4), um(4.4)), um(5.0), um(5.0))
            self.fill_layer("Activ", [(31, 0), (14, 0)], 1.1 - 0.4, self.all_cells().sized(um(1.2 - 0.4)), [front_end])

        # Metal1 to Metal5: 0.45 um from drawn metal; large squares first, then bars along the routing
        # direction in the channels between wires, then small squares. Metal5 also fills over the banks,
        # which leave it free, so its large squares stand 1.5 um apart to keep its density under the 60%
        # limit. Metal2 keeps only the kit's 0.42 um: on the 2,738 um die one 800 um window of logic came
        # to 24.99% with 0.45, against a floor of 25%.
        for name, layer, direction, large_gap, gap in METALS:
            if name not in names:
                continue
            blocked = self.io_cells + (self.banks if layer != 67 else pya.Region())
            bar = (4.0, 1.0) if direction == "x" else (1.0, 4.0)
            levels = [self.rectangle(name + "_FILL_L", (layer, 22), 3.0, 3.0, large_gap),
                      self.rectangle(name + "_FILL_B", (layer, 22), bar[0], bar[1], gap),
                      self.rectangle(name + "_FILL_S", (layer, 22), 1.0, 1.0, gap)]
            self.fill_layer(name, [(layer, 0), (layer, 2)], gap - gap / 2, blocked, levels)

        # TopMetal1 and TopMetal2: 5 um squares, 3 um apart and 3.5 um from drawn metal
        for name, layer in TOP_METALS:
            if name in names:
                self.fill_layer(name, [(layer, 0), (layer, 2)], 3.5 - 1.5, self.io_cells,
                                [self.rectangle(name + "_FILL", (layer, 22), 5.0, 5.0, 3.0)])

    # seal ring and fill shapes into the top cell
    def finish(self):
        layout = self.layout
        for index in self.seal_layout.layer_indexes():
            info = self.seal_layout.get_info(index)
            self.chip.shapes(layout.layer(info.layer, info.datatype)).insert(self.seal_top.begin_shapes_rec(index))
        for index in self.fill_layout.layer_indexes():
            info = self.fill_layout.get_info(index)
            shapes = self.chip.shapes(layout.layer(info.layer, info.datatype))
            before = shapes.size()
            shapes.insert(self.fill_top.begin_shapes_rec(index))
            print("%s: %d/%d %d shapes" % (self.tool, info.layer, info.datatype, shapes.size() - before))
