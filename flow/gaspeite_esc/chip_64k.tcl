set bank_master RM_IHPSG13_1P_1024x64_c2_bm_bist

# standard-cell area in um2 from synthesis at six windows (banks and pads aside), fixed at RTL freeze
set cell_area 795055.0

# Release 3.0 takes the largest square die on the 1 um pad grid within its area goal; releases 1.x
# and 2.0 sized the die for a core utilization of 52%, which gave 3,077 um. The utilization follows.
set die_area_max 7500000.0
set die_size [expr {int(floor(sqrt($die_area_max)))}]
