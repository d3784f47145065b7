set bank_master RM_IHPSG13_1P_512x64_c2_bm_bist

# Standard-cell area in um2 of the release 6.0 synthesis with its scan flops swapped in, as the floorplan
# reads the netlist (banks and pads aside). The synthesis alone gives 694,419 um2, and the placed cells
# then lie 6 points of utilization above that plan on this small core, against 5 that the check allows.
set cell_area 818057.0

# The smallest square die on the 1 um pad grid: the pad ring, with a filler at every pad and corner,
# binds before the north and south channels run out of tracks.
set die_area_max 6900000.0
set die_size 2585
