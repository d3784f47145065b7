r02: first pass to GDS
======================

The first run of the whole flow, at 8 windows, reached a GDS in about seven
minutes on 8 threads. It showed where closure work lies.

========================  ======  =======  ======
stage                     WNS     TNS      hold
========================  ======  =======  ======
detailed placement        -0.565  -2.772   -0.600
clock tree and repair     +0.003  0.000    -0.913
global route              -1.309  -10.815  +0.018
final, extracted          -1.093  -4.372   -1.031
========================  ======  =======  ======

The clock tree of ``clk_core`` had 3.25 to 3.9 ns of insertion delay and
650 ps of skew, and clock slew at some registers reached 554 ps at the slow
corner. The bound given to the tree builder did not bind. The worst hold paths
all ran from the crossbar's request registers into the banks' data and mask
pins, which need about 1 ns of hold at the slow corner. The detailed router
left 65 violations, all cut spacing on TopVia2 in the power grid near the
pads.

Global routing showed no overflow. Its congestion report listed a few
hot spots at the mouths of the west port band, where clock leaf nets of the
receive port crowd a horizontal channel.

The fixes that followed are the clock tree settings and hold repair margins
of the clock stage, and the via arrays of the pad supply stubs.
