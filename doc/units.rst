Units
=====

This chapter gives each unit's job, clock and ports. Signals named ``*_valid``
or ``*_pulse`` are high for one cycle per item. Every unit output listed as
registered comes straight from a flip-flop.

Every unit that holds clock gates (all but ``esc_ingress``, ``esc_window_bank``
and the synchronizers) has a ``scan_en`` input, the gates' test enable, which
the port tables below leave out unless it is the unit's only test input.

Hierarchy
---------

=======================  =========================================================
module                   contents
=======================  =========================================================
``gaspeite_esc``         pads, scan-out multiplexers, ``esc_core``
``esc_core``             all logic below, ``p0_tx_clk`` and ``p1_tx_clk`` forwarding
``esc_rx_port`` x2       capture flops, CRC end detection, 16-to-64 assembly,
                         receive buffer into ``clk_core``
``esc_tx_port`` x2       transmit buffer from ``clk_core``, start timing, 64-to-16
                         output, launch flops
``esc_ingress``          port 0 buffer read and pacing, cut detection and cut
                         markers, commit trigger, port 0 frame counters
``esc_parser``           byte roles, datagram fields, working counter positions,
                         D - s for each word
``esc_window_bank``      ``NUM_WINDOWS`` windows, four hit lanes with both halves,
                         masks and byte offset
``esc_xbar``             lanes and the SPI host to eight banks, per-bank
                         arbitration, request registers, read return and merge
``esc_bank`` x8          ``esc_sram``, its clock gate and read-data register
``esc_rewrite``          working counter, FCS regeneration, sync trigger
``esc_return``           port 1 to port 0 forwarding, port 1 frame counters
``esc_spi``              SPI slave in ``spi_sclk`` and its bridge into ``clk_core``
``esc_regs``             control, status, counters, shadow and active window
                         tables, commit, sync pulse
``esc_sram``             wrapper of ``RM_IHPSG13_1P_1024x64_c2_bm_bist``
``esc_clock_gate``       wrapper of ``sg13g2_slgcp_1``
``esc_sync``             two-flop synchronizer
``esc_reset_sync``       reset synchronizer with the ``test_mode`` bypass
``esc_async_fifo``       Gray-pointer buffer between two clocks
=======================  =========================================================

Word bus
--------

Words move between units as a word bus: ``*_data[63:0]`` with the flags of
the specification (``sof``, ``eof``, ``beats[2:0]``, ``odd``, ``fcs[7:0]``,
``fcs_ok``, ``cut``). In port lists below the bus is written ``W`` and stands
for these eleven signals with the given prefix.

A cut marker is a word with ``eof`` = 1, ``beats`` = 2, ``fcs`` = 8'h0F,
``fcs_ok`` = 0, ``cut`` = 1 and zero data. A receive port sends one after a
buffer overflow, and ``esc_ingress`` and ``esc_return`` make one when they cut
a frame.

Resets
------

``esc_regs`` holds the ``CONTROL`` bits in flops reset by ``rst_n``. For each
buffer side ``esc_core`` registers an active-low hold in ``clk_core``, reset by
``rst_n``:

==================  ========================================
hold flop           low when
==================  ========================================
``pipe_run``        ``PIPE`` = 1
``p0_rx_run``       ``P0_RX`` = 1 or ``PIPE`` = 1
``p1_rx_run``       ``P1_RX`` = 1 or ``PIPE`` = 1
``p0_tx_run``       ``P0_TX`` = 1 or ``PIPE`` = 1
``p1_tx_run``       ``P1_TX`` = 1 or ``PIPE`` = 1
==================  ========================================

Each such flop drives the asynchronous reset of an ``esc_reset_sync`` in every
domain that it holds. ``esc_reset_sync`` asserts at once, releases after two
edges of its own clock, and passes ``rst_n`` straight through when
``test_mode`` = 1. The transmit buffer's read side is the exception:
``pN_tx_run`` is the data input of an ``esc_sync`` in ``tx_ref_clk``, whose
output (``rst_n`` when ``test_mode`` = 1) resets that side, so it is cleared
and released at ``tx_ref_clk`` edges. That ``esc_sync`` is reset with the
send flops, by ``rst_n`` through their ``esc_reset_sync``.

Ports of the units
------------------

``esc_rx_port``

=====================  ===  =============================================================
port                   dir  meaning
=====================  ===  =============================================================
``rx_clk``             in   forwarded receive clock
``rx_data[15:0]``      in   beat
``rx_valid``           in   frame burst
``clk_core``           in
``rst_n``              in   chip reset, raw (for the ``test_mode`` bypass)
``test_mode``          in
``run``                in   hold flop ``pN_rx_run`` (core domain, active low hold)
``word_W``             out  head word of the buffer (core domain)
``word_valid``         out  the buffer holds a word and both sides run
``word_pop``           in   take the head word
``running``            out  core domain: both sides out of reset
=====================  ===  =============================================================

The receive side registers ``rx_data`` and ``rx_valid`` in flops at the pads,
on the rising edge of ``rx_clk``. The buffer holds 8 words. When it is full the
frame's remaining beats are dropped and a cut marker is written once there is
room.

``esc_tx_port``

========================  ===  =============================================================
port                      dir  meaning
========================  ===  =============================================================
``clk_core``              in
``rst_n``, ``test_mode``  in
``run``                   in   hold flop ``pN_tx_run``
``word_W``                in   word to send (core domain)
``word_push``             in   write the word
``tx_ref_clk``            in
``tx_data[15:0]``         out  launch flops in ``tx_ref_clk``
``tx_valid``              out  launch flop
``dry_pulse``             out  core domain: a frame ended dry
========================  ===  =============================================================

The transmit side starts a frame ``TX_START_DELAY`` cycles of ``tx_ref_clk``
after it sees the frame's first word in its buffer, or later to keep four idle
beats after the previous frame. It sends the word's ``beats`` beats, filler
byte included. ``esc_core`` drives ``pN_tx_clk`` from ``tx_ref_clk``.

``esc_ingress``

=========================  ===  =========================================================
port                       dir  meaning
=========================  ===  =========================================================
``clk_core``, ``rst_n``    in   ``rst_n`` here is the synchronized ``PIPE`` reset
``rx_W``, ``rx_valid``     in   from the port 0 receive buffer
``rx_pop``                 out
``rx_running``             in
``out_W``, ``out_valid``   out  registered; at most one word every six cycles
``commit_pulse``           out  a frame start was read (the pending commit applies now)
``frame_pulse``            out  a frame's first word was read
``fcs_err_pulse``          out  a frame ended with a bad FCS and no cut
``cut_pulse``              out  a frame was cut
=========================  ===  =========================================================

``commit_pulse`` comes at least one cycle before the word's ``out_valid``, so
the active table holds the committed values when the word is compared.

``esc_parser``

=========================  ===  =========================================================
port                       dir  meaning
=========================  ===  =========================================================
``in_W``, ``in_valid``     in   from ``esc_ingress``
``out_W``, ``out_valid``   out  registered, fixed latency
``out_data_mask[7:0]``     out  bytes that are data of an LRD, LWR or LRW datagram
``out_cmd[1:0]``           out  0 none, 1 LRD, 2 LWR, 3 LRW
``out_log_base[31:0]``     out  logical address of byte 0 of the word, D - s + 8w
``out_acc_clear``          out  the word holds the first byte after a logical datagram's
                                header: clear the working counter accumulator first
``out_wkc_lo[7:0]``        out  one-hot byte of a logical datagram's counter, low byte
``out_wkc_hi[7:0]``        out  one-hot byte of the counter's high byte
``overrun_pulse``          out  a datagram ran past the frame end
=========================  ===  =========================================================

``esc_window_bank`` (parameter ``NUM_WINDOWS``)

===============================  ===  ====================================================
port                             dir  meaning
===============================  ===  ====================================================
``in_*``                         in   all outputs of ``esc_parser``
``win_start[32*N-1:0]``          in   active table, window n in bits 32n+31:32n
``win_length[16*N-1:0]``         in
``win_phys[16*N-1:0]``           in
``win_start_bit[3*N-1:0]``       in
``win_stop_bit[3*N-1:0]``        in
``win_enable[N-1:0]``            in
``win_write[N-1:0]``             in
``out_*``                        out  the parser outputs, registered at C
``lane_valid[3:0]``              out  lane holds a served window
``lane_write[3:0]``              out
``lane_offset[11:0]``            out  3 bits a lane: physical byte of frame byte 0, mod 8
``lane_word[51:0]``              out  13 bits a lane: physical word address of half 0
``lane_half[7:0]``               out  2 bits a lane: half 0 and half 1 hold lane bits
``lane_mask[255:0]``             out  64 bits a lane: frame bits of the lane; for a read
                                      lane, without bits that a higher read lane covers
``any_read``, ``any_write``      out  some lane read, or wrote, at least one bit
``drop_pulse``                   out  more than four windows hit the word
===============================  ===  ====================================================

All outputs are registered at C, together, and valid while ``out_valid`` is
high.

``esc_xbar``

===============================  ===  ====================================================
port                             dir  meaning
===============================  ===  ====================================================
``in_*``, ``lane_*``             in   all outputs of ``esc_window_bank`` at C
``out_*``                        out  registered at C+8: the word with read data merged,
                                      and every sideband signal that came in at C
``bank_valid[7:0]``              out  request registers, one set a bank
``bank_write[7:0]``              out
``bank_row[79:0]``               out  10 bits a bank
``bank_wdata[511:0]``            out  64 bits a bank
``bank_wmask[511:0]``            out
``bank_rdata[511:0]``            in   read-data registers beside the banks
``host_valid``                   in   SPI host request (held until ``host_done``)
``host_write``                   in
``host_addr[15:0]``              in   byte address
``host_wdata[7:0]``              in
``host_done``                    out  one cycle; the access is complete
``host_rdata[7:0]``              out  valid with ``host_done``
===============================  ===  ====================================================

``esc_bank``

===============================  ===  ====================================================
port                             dir  meaning
===============================  ===  ====================================================
``clk_core``, ``rst_n``          in   ``rst_n`` is the synchronized ``PIPE`` reset
``scan_en``                      in   clock gate test enable
``req_valid``, ``req_write``     in   from the crossbar's request registers
``req_row[9:0]``                 in
``req_wdata[63:0]``              in
``req_wmask[63:0]``              in
``rdata[63:0]``                  out  read-data register, loaded the cycle after a read
===============================  ===  ====================================================

``esc_rewrite``

===============================  ===  ====================================================
port                             dir  meaning
===============================  ===  ====================================================
``in_*``                         in   all outputs of ``esc_xbar`` at C+8
``out_W``, ``out_valid``         out  to the port 1 transmit buffer, fixed latency
``sync_pulse``                   out  a processed frame with a write ended good
===============================  ===  ====================================================

``esc_return``

==================================================  ======  ====================================================
port                                                dir     meaning
==================================================  ======  ====================================================
``rx_W``, ``rx_valid``, ``rx_pop``, ``rx_running``  in/out  port 1 receive buffer
``out_W``, ``out_valid``                            out     to the port 0 transmit buffer, fixed latency
``frame_pulse``, ``fcs_err_pulse``, ``cut_pulse``   out     port 1 counters
==================================================  ======  ====================================================

``esc_spi``

========================================  ===  ====================================================
port                                      dir  meaning
========================================  ===  ====================================================
``spi_sclk``, ``spi_cs_n``, ``spi_mosi``  in
``spi_miso``                              out  registered in ``spi_sclk``, except the first
                                               status bit, which ``spi_cs_n`` and the
                                               acceptance flag gate
``clk_core``, ``rst_n``                   in   raw chip reset
``core_rst_n``                            in   ``rst_n`` through the core's reset
                                               synchronizer, for the ``clk_core`` side
``pipe_ready``                            in   ``PIPE`` out of reset (core domain)
``req_valid``                             out  core domain, held until ``req_done``
``req_write``, ``req_reg``                out  write; register (1) or memory (0)
``req_addr[15:0]``, ``req_wdata[7:0]``    out
``req_done``                              in   one cycle
``req_rdata[7:0]``                        in   valid with ``req_done``
========================================  ===  ====================================================

``esc_regs`` (parameter ``NUM_WINDOWS``)

======================================  ===  ====================================================
port                                    dir  meaning
======================================  ===  ====================================================
``clk_core``, ``rst_n``                 in   raw chip reset
``reg_valid``, ``reg_write``            in   from the SPI bridge
``reg_addr[15:0]``, ``reg_wdata[7:0]``  in
``reg_done``, ``reg_rdata[7:0]``        out
``control[4:0]``                        out  CONTROL bits
``win_*``                               out  the active table
``commit_pulse``                        in   from ``esc_ingress``
``*_pulse``                             in   counter events
``sync_pulse``                          in   from ``esc_rewrite``
``sync_out``                            out  registered
======================================  ===  ====================================================

Instance names
--------------

``gaspeite_esc`` holds ``esc_core`` as ``u_core``. ``esc_core`` names its
units ``u_rx0``, ``u_rx1``, ``u_tx0``, ``u_tx1``, ``u_ingress``, ``u_parser``,
``u_windows``, ``u_xbar``, ``u_bank0`` to ``u_bank7``, ``u_rewrite``,
``u_return``, ``u_spi`` and ``u_regs``. ``esc_bank`` holds ``esc_sram`` as
``u_sram``, which holds the macro as ``u_macro``, and its clock gate as
``u_clock_gate``. Layout scripts find units by these names.
