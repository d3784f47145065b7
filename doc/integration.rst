Integration notes
=================

gaspeite-esc is handed over as a finished chip for a 100-lead LQFP. These
notes cover what a board and its firmware need, and the views that chip-level
work reads.

Hand-off views
--------------

``make views`` writes every view into ``build/views/`` from the final routed
database. None of them is committed. They are rebuilt from the checkout.

=====================  =====================================================
view                   content
=====================  =====================================================
GDS                    the chip with seal ring and fill
LEF                    the chip's abstract, pins on the bond pads
Liberty                one file for each corner (slow, fast), from the
                       extracted layout
netlist                the final netlist, with scan
SPEF                   the parasitics for each corner
SDC                    ``constraints/gaspeite_esc.func.sdc`` and
                       ``constraints/gaspeite_esc.shift.sdc`` with the shared
                       ``constraints/gaspeite_esc.common.sdc``
=====================  =====================================================

The pad list and the bonding diagram are in the pads chapter.

Supplies
--------

The core runs from 1.2 V on VDD and VSS (eight pads, two a side) and the pad
ring from 3.3 V on IOVDD and IOVSS (six pads, none on the north side). The
typical core power on the sustained workload is given in the sign-off
records.

Clocks and reset
----------------

``clk_core`` must run at 100 MHz or less. ``tx_ref_clk`` runs at 62.5 MHz
and drives both transmit sides and their forwarded clocks. Each receive port
takes its neighbour's forwarded 62.5 MHz clock, which may differ from
``tx_ref_clk`` by up to 100 ppm either way. ``spi_sclk`` runs at up to 20 MHz
and must be low while ``spi_cs_n`` is high.

``rst_n`` is asynchronous and active low. Every clock should run while it is
low, so that each domain's reset synchronizer releases. After the release the
SPI host must hold ``spi_cs_n`` high for at least 40 ns before its first
transaction.

Start-up
--------

After reset no window is active and every frame passes unchanged apart from
its regenerated FCS. The host then:

#. reads ``ID`` (0x47534331) and ``WINDOWS`` over SPI;
#. writes the process data it wants to serve into memory with ``WRITE_MEM``;
#. writes each window's shadow entry;
#. writes ``COMMIT`` with bit 0 set, and reads ``STATUS`` until bit 0 falls,
   which happens at the next frame start on port 0.

A shadow write while a commit is pending cancels it, so the host must finish
the whole table before it writes ``COMMIT``.

Test
----

Scan uses sixteen chains, one clock domain each. With ``test_mode`` = 1 and
``scan_en`` = 1, ``p0_rx_data[7:0]`` and ``p1_rx_data[7:0]`` carry scan in
and ``p0_tx_data[7:0]`` and ``p1_tx_data[7:0]`` carry scan out, with every
clock at 40 ns. The chain list is written by the flow into
``build/flow/scan_chains.txt``. ``test_mode`` must be 0 in function.
