import sys

import pya

# run by klayout -zz -rd def=... -rd out=... -rd lefs=... -rd cells=... -rd map=... -rd top=...
# klayout ends with 0 on SystemExit with a message, so faults leave by sys.exit(1)
def fail(message):
    sys.stderr.write("gds: " + message + "\n")
    sys.exit(1)


lef_files = lefs.split()
cell_files = cells.split()

options = pya.LoadLayoutOptions()
options.lefdef_config.map_file = map
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(globals()["def"], options)

# the kit's layouts replace the abstracts that the DEF reader made of its cells
replace = pya.LoadLayoutOptions()
replace.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
drawn = set()
for path in cell_files:
    library = pya.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())
    layout.read(path, replace)

macros = set()
for path in lef_files:
    with open(path) as lef:
        macros.update(line.split()[1] for line in lef if line.startswith("MACRO "))
missing = sorted(cell.name for cell in layout.each_cell() if cell.name in macros and cell.name not in drawn)
if missing:
    fail("cells without layout: " + " ".join(missing[:20]))

# library cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.name != top:
        layout.prune_cell(cell.cell_index(), -1)

top_cells = [cell.name for cell in layout.top_cells()]
if top_cells != [top]:
    fail("top cells " + " ".join(top_cells) + ", expected " + top)

layout.write(out)
print("gds: wrote %s with %d cells" % (out, layout.cells()))
