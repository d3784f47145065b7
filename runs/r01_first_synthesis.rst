r01: first synthesis and the window count
=========================================

The first synthesis of the whole chip at 8 windows gave 53,384 cells, 1.50
times the plan's 35,600. The synthesis estimate met 10 ns with 0.20 ns to
spare, the latest path running from the parser's logical base into a
window's compare register.

===================  ======  =====  ======  =====
unit                 cells   flops  plan    ratio
===================  ======  =====  ======  =====
``esc_rx_port``      7,935   1,889  1,900   4.18
``esc_tx_port``      5,914   1,420  1,400   4.22
``esc_parser``       1,965   389    2,000   0.98
``esc_window_bank``  8,712   875    11,000  0.79
``esc_xbar``         18,503  1,766  7,700   2.40
``esc_bank``         704     512    900     0.78
``esc_rewrite``      1,471   130    4,500   0.33
``esc_return``       996     314    1,800   0.55
``esc_spi``          464     124    900     0.52
``esc_regs``         6,317   1,360  2,200   2.87
glue                 403     103    1,300   0.31
total                53,384         35,600  1.50
===================  ======  =====  ======  =====

The excess is in four units. The four buffers hold their eight words in
flip-flops (about 2,600 flops with their enables), which the plan's port
figures did not count. The crossbar's byte rotation, lane selection and read
gather for eight banks come out at about twice a multiplexer-cell estimate.
The register file holds two window tables with hold multiplexers.

Each window costs about 1,700 cells (window compare and both tables). The
count that comes nearest 32,000 cells within the allowed 6 to 12 is 6, so
``NUM_WINDOWS`` was set to 6. Synthesis then gave 49,973 cells (commit
8aacb53), still 1.40 times the plan. The cell estimate of the requirements
is not met, and this stays open. Throughput does not depend on the count.
