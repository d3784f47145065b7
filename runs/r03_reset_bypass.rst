r03: reset bypass and SPI select in the crossing check
======================================================

A trial of sign-off's crossing check on the placed DEF failed one item,
``reset/rst_n``. Synthesis had turned each reset synchronizer's test bypass
``test_mode ? rst_n : stage2`` into ``rst_n AND (stage2 OR test_mode)``,
which is equal only because ``rst_n`` also clears ``stage2``. The raw reset
then reached the reset pins of every domain in the function mode, through an
AND gate rather than through the synchronizer. Both bypass multiplexers of
``esc_reset_sync`` are now kept ``sg13g2_mux2_1`` cells in ``esc_test_mux``,
as the scan-out multiplexers are, and the item passed.

The same trial showed that ``spi_cs_n`` could not keep the SPI input budget
of the limits. It fed a ``clk_core`` synchronizer straight from the pin, so
its 20 ns input delay lay inside a 10 ns crossing bound. The core now sees a
``spi_sclk`` flop that only ``spi_cs_n`` clears, through that synchronizer,
and ``spi_cs_n`` is timed against ``spi_sclk`` like ``spi_mosi``. The early
sign-off run on the synthesized netlist and on the placed DEF then passed
every item it judges (verdict PARTIAL).
