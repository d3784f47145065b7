import os
import sys
import time

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from fill_rules import FILLED, ChipFill, fail

# run by klayout -zz -rd input=... -rd seal=... -rd out=... -rd top=... [-rd threads=N]
start = time.time()
layout = pya.Layout()
layout.read(input)
chip = layout.cell(top)
if chip is None:
    fail("fill", "no cell " + top + " in " + input)

chip_fill = ChipFill(layout, chip, seal, int(globals().get("threads", 8)))
chip_fill.draw(list(FILLED))
chip_fill.finish()

if [cell.name for cell in layout.top_cells()] != [top]:
    fail("fill", "top cells " + " ".join(cell.name for cell in layout.top_cells()))
layout.write(out)
print("fill: wrote %s in %.0f s" % (out, time.time() - start))
