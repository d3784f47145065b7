r04: placed trial at 6 windows
==============================

Synthesis at 6 windows gave 49,973 cells. After scan insertion, global
placement, design repair and detailed placement the core holds 972,852 um2 of
cells, 58.7% utilization with the banks, on the planned 3,017 um die whose
size still rests on the 0.65 mm2 planning figure.

The worst setup slack at the slow corner is -0.330 ns (TNS -1.580 ns), in
the shift mode: ``rst_n`` through the test bypass to the reset pins of the
port 1 transmit launch flops, against the 10 ns bound on ``rst_n``. The
placer's repair strung about 40 buffers along it across the die. In the
function mode the worst setup slack is -0.119 ns, from the port 1 receive
buffer's head register into the return path's queue.

=========================================================  ======  ====
path                                                       slack   mode
=========================================================  ======  ====
``rst_n`` to ``u_core.u_tx1.tx_data[0]`` reset             -0.330  shift
``u_rx1.u_buffer.read_data[64]`` to ``u_return.queue[0]``  -0.119  func
``u_xbar.g_bank[7].wdata_q[0]`` to bank 7 data, hold       -0.625  func
=========================================================  ======  ====

The placed slack is within 5% of the 10 ns period. Hold is judged after the
clock tree, because the bank clocks are ideal here.
