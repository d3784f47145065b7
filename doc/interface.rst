Interface
=========

This chapter gives what is seen at the pins of ``gaspeite_esc`` and
``gaspeite_esc_32k`` and in their registers, in release 6.1. The two chips
have the same pins, pin timing and outcomes, except where a row names the
32 KB chip. Frame format, core words, hit rules, the SPI protocol and the
register map are in the specification chapter. This chapter adds the pin
timing and the outcome wherever two requests can meet on one address or
resource. Releases 6.0 and 5.1 have the same pins and sync rule, but differ in
the SPI port's MISO timing and its reset and in the transmit reset (run record
r23). Release 5.0 restarts the sync count at a trigger that comes while
``sync_out`` is high.
Release 1.0 lacks ``SYNC_READ`` and with it the rows on that bit below.

The rows on the sync pulse name core cycles. A frame's trigger is registered
one cycle after the rewrite finishes its last word, and seen at the pins that
comes less than 600 ns after the frame's last beat at ``p0_rx_data``. A frame
that ends within that window of a pulse's fall may therefore meet the last
high cycle or the first low one.

Pins
----

=====================  ===  =======  ==============  ==========================================
pin                    dir  side     clock           timing at the pin
=====================  ===  =======  ==============  ==========================================
``clk_core``           in   west     own             9 ns (release 4.0), 10 ns before
``rst_n``              in   west     none            asynchronous, active low
``p0_rx_clk``          in   west     own             16 ns, forwarded by the neighbour
``p0_rx_data[15:0]``   in   west     ``p0_rx_clk``   valid from 5.2 ns to 2.0 ns after the next
                                                     rising edge (input delay 5.2 max, 2.0 min)
``p0_rx_valid``        in   west     ``p0_rx_clk``   as ``p0_rx_data``
``p1_rx_clk``          in   north    own             16 ns
``p1_rx_data[15:0]``   in   north    ``p1_rx_clk``   as ``p0_rx_data``
``p1_rx_valid``        in   north    ``p1_rx_clk``   as ``p0_rx_data``
``tx_ref_clk``         in   south    own             16 ns
``p0_tx_clk``          out  south    ``tx_ref_clk``  forwarded transmit clock
``p0_tx_data[15:0]``   out  south    ``p0_tx_clk``   output delay 5.2 max, 0.0 min, into 10 pF
``p0_tx_valid``        out  south    ``p0_tx_clk``   as ``p0_tx_data``
``p1_tx_clk``          out  east     ``tx_ref_clk``  forwarded transmit clock
``p1_tx_data[15:0]``   out  east     ``p1_tx_clk``   as ``p0_tx_data``
``p1_tx_valid``        out  east     ``p1_tx_clk``   as ``p0_tx_data``
``spi_sclk``           in   north    own             50 ns or longer, low while ``spi_cs_n`` is high
``spi_cs_n``           in   north    ``spi_sclk``    input delay 40% of the SPI period; falls
                                                     30 ns or more before the first rising edge
``spi_mosi``           in   north    ``spi_sclk``    input delay 40% of the SPI period
``spi_miso``           out  north    ``spi_sclk``    output delay 40% of the SPI period
``sync_out``           out  south    ``clk_core``    from a flop; untimed at the board
``scan_en``            in   east     none            static in function, 1 in scan shift
``test_mode``          in   east     none            static; 1 in every test mode
=====================  ===  =======  ==============  ==========================================

The receive ports sample on the rising edge of their forwarded clock. The
transmit ports launch on the rising edge of ``tx_ref_clk``, and their
forwarded clock leaves through an output pad of the same kind, so the
receiver samples on the next rising edge of ``pN_tx_clk``.

The SPI host samples ``spi_miso`` on the same rising ``spi_sclk`` edges on
which the port samples ``spi_mosi``. Counting the first rising edge after the
fall of ``spi_cs_n`` as edge 1, the host reads the status byte on edges 1 to 8
(0xA7 with memory ready) and read byte j, from j = 0, on edges 33 + 8j to
40 + 8j, and it needs no edge after the last byte. Status bit 7 is driven
from the fall of ``spi_cs_n`` through the chip rather than from a clock edge,
which is why ``spi_cs_n`` must fall 30 ns or more before the first rising
edge.

In scan shift (``test_mode`` = 1, ``scan_en`` = 1) ``p0_rx_data[7:0]`` and
``p1_rx_data[7:0]`` carry scan in, ``p0_tx_data[7:0]`` and
``p1_tx_data[7:0]`` carry scan out, and every clock runs at 40 ns. With
``test_mode`` = 1 the reset synchronizers are bypassed.

Requests that meet
------------------

=======================================  ===================================================
requests                                 outcome
=======================================  ===================================================
lanes of one word in one bank            Served in lane order, one a cycle. A later lane
                                         reads what an earlier lane wrote. Where write
                                         windows overlap on a bit, the highest lane's data
                                         stays in memory.
read lanes overlapping on a frame bit    The highest read lane's data is in the frame,
                                         whatever bank each lane used.
a read and a write window on one bit     Lane order: a read in a lower lane returns the old
of one word                              data, a read in a higher lane the new data.
more than four windows hit a word        The first four in window order are served, the
                                         rest are dropped and not counted in the working
                                         counter, and ``HIT_DROP`` counts the word once.
a frame access or SPI memory command     Reaches byte A - 0x8000 (A[15] is ignored), so
with A[15] set, 32 KB chip               the memory appears twice. A read returns, and a
                                         write changes, the byte that address A - 0x8000
                                         reaches. The working counter counts the hit as
                                         for any other address.
a window or SPI stream that runs past    Continues at byte 0x0000. Two windows mapped to
0x7FFF, 32 KB chip                       A and A + 0x8000 reach the same word, and their
                                         lanes follow the lane-order rows above.
reading ``ID``                           0x47534331 on the 64 KB chip, 0x47533332 on the
                                         32 KB chip, least significant byte at 0x0000.
a lane and the SPI host, one bank, one   The lane is served. The host waits for the next
cycle                                    cycle in which that bank has no lane request.
an SPI write and a frame read of one     Order free. The frame reads the whole byte old or
byte                                     the whole byte new.
an SPI read and a frame write of one     Order free. SPI returns the whole byte old or new.
byte
an SPI write and a frame write of one    Order free. Memory ends with one of the two bytes.
byte
a commit and a frame in flight           The frame in flight keeps the old active table to
                                         its end. The next port 0 frame start applies the
                                         commit before its first word is compared.
a ``COMMIT`` write and a port 0 frame    Order free. The commit applies to that frame or to
start in the same cycle                  the next one.
a shadow-table write while a commit is   The pending commit is cancelled, and ``STATUS``
pending                                  bit 0 reads 0. The host must write ``COMMIT``
                                         again.
a counter event and a write to that      The clear wins, and the counter reads 0.
counter's low byte in one cycle
a ``CONTROL`` reset bit set in           The domain enters reset at once, apart from the
mid-frame                                read side of a transmit buffer. Frames are cut as
                                         the specification's Frames and errors section
                                         gives. For ``P0_TX`` or ``P1_TX``,
                                         ``pN_tx_valid`` falls at the third rising
                                         ``tx_ref_clk`` edge after the run flag falls, or
                                         the fourth when the synchronizer's first stage
                                         misses the first edge. The beats sent until then
                                         carry the frame's own data, and the frame counts
                                         once in ``DRY_P0`` or ``DRY_P1``.
``rst_n`` asserted during an SPI         The transaction is refused to its end. From the
transaction                              assertion on, MISO stays 0 and nothing is written.
                                         A transaction with a rising ``spi_sclk`` edge
                                         before the release is refused whole and reads
                                         0x00, status byte included. One whose
                                         ``spi_cs_n`` fell before the release but whose
                                         first edge comes 40 ns or more after it is
                                         accepted.
a ``READ_REG`` stream and a change of a  Each byte is read when it is requested, so the
multi-byte field                         stream can return old and new bytes of the field
                                         (a counter at a carry, ``ACTIVEn`` at a commit).
a ``CONTROL`` write and a frame end in   The frame uses the old value of ``SYNC_READ``,
one core cycle                           because the register loads at the same edge at
                                         which the frame's trigger is registered. A frame
                                         that ends later uses the new value. The frame
                                         end here is the rewrite's finish of the last
                                         word, inside the core; seen at the pins, the
                                         specification's Frames and errors section gives
                                         a window in which the order is free.
a ``CONTROL`` write while a frame        The frame uses the value that ``SYNC_READ`` has
passes                                   when the rewrite finishes its last word, whatever
                                         it was at the frame's start.
a trigger while ``sync_out`` is high     Ignored, and the frame's hits are not kept for a
                                         later pulse. The running pulse ends
                                         ``SYNC_LENGTH`` cycles after it rose. Release
                                         5.0 restarts the count instead.
a trigger in the pulse's last high       Ignored. ``sync_out`` falls at the end of that
cycle                                    cycle and stays low until the next trigger.
a trigger in the first cycle after the   Taken. ``sync_out`` rises at the end of that
pulse falls                              cycle, after one low cycle, the shortest gap
                                         between two pulses.
the end of ``rst_n`` or of a ``PIPE``    No trigger can come in the first cycle after
reset                                    either. The trigger flop is held by the
                                         ``PIPE`` reset, which ``rst_n`` asserts and
                                         which ends through a two-flop synchronizer,
                                         and a frame in flight during a ``PIPE`` reset
                                         triggers nothing. A pulse that a ``PIPE``
                                         reset left running ignores later triggers
                                         until it falls.
a scan shift that ends during a pulse    The count and ``sync_out`` hold what the chains
                                         shifted in, and may disagree. The first edge
                                         with ``scan_en`` low loads both from the next
                                         count, and in that cycle the count alone
                                         decides whether a trigger is taken: a zero
                                         count with ``sync_out`` high takes it, and the
                                         pulse then lasts ``SYNC_LENGTH`` + 1 cycles.
a trigger and ``rst_n`` or a ``PIPE``    ``rst_n`` ends the pulse and clears ``SYNC_READ``.
reset during a pulse                     A ``PIPE`` reset leaves the pulse running and
                                         ``SYNC_READ`` set, and the frame in flight
                                         triggers nothing.
a ``SYNC_LENGTH`` write during a pulse   The running count is kept. The next trigger
                                         that is taken loads the new length.
a trigger between the two byte writes    The trigger loads the length as it stands, one
of ``SYNC_LENGTH``                       byte old and one byte new.
=======================================  ===================================================
