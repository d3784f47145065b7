gaspeite-esc specification
==========================

gaspeite-esc is a slave controller for a ring of servo drives. Frames from the
master enter port 0 on the west edge, pass through the processing core and
leave on port 1 at the east edge. While a frame passes, the core maps each
datagram's logical addresses through programmable windows into a 64 KB process
memory and reads or writes process data in the frame. Frames coming back on
port 1 (north) are forwarded unprocessed to port 0 (south), with their FCS
checked. A local microcontroller reaches the memory and the registers over
SPI.

The chip is one level, ``gaspeite_esc``, laid out flat in IHP SG13G2. The pad
ring and the scan-out multiplexers sit in ``gaspeite_esc``. All logic sits in
``esc_core``.

Two chips are built from one RTL. They differ only in the depth of the eight
banks, which the design file selects (``design_32k.json`` defines
``ESC_MEMORY_32K``):

=====================  ======================================  ======================================
                       ``gaspeite_esc``                        ``gaspeite_esc_32k``
=====================  ======================================  ======================================
process memory         64 KB                                   32 KB
bank macro             ``RM_IHPSG13_1P_1024x64_c2_bm_bist``    ``RM_IHPSG13_1P_512x64_c2_bm_bist``
row address            A[15:6]                                 A[14:6], A[15] ignored
ID register            0x47534331                              0x47533332
=====================  ======================================  ======================================

Both chips have the same ports, pads, pad order and package leads, the same
clocks and port timing, and the same windows, lanes, crossbar, latency and
throughput. Both are laid out with the top cell ``gaspeite_esc``. The 32 KB
chip's hand-off views name it ``gaspeite_esc_32k``.

Frame format
------------

Frames follow the EtherCAT format: a 14-byte Ethernet header with EtherType
0x88A4, a 2-byte EtherCAT header whose type field (bits 15:12) is 1, then
datagrams. The length field of the EtherCAT header is ignored. Each datagram
has a 10-byte header, its data and a 2-byte working counter. Multi-byte
fields are little-endian.

============  ======  ===================================================
field         bytes   use
============  ======  ===================================================
command       0       0x0A LRD, 0x0B LWR, 0x0C LRW; others pass unchanged
index         1       unused
address       2-5     32-bit logical address D
length        6-7     bits 10:0 data length, bits 14:11 ignored, bit 15
                      another datagram follows
interrupt     8-9     unused
============  ======  ===================================================

A frame with another EtherType (a VLAN tag included) or another EtherCAT type
passes unchanged, apart from its FCS, which is regenerated as described below.
Only LRD, LWR and LRW touch the memory. The datagram list ends at the first
datagram whose bit 15 of length is 0. Bytes after it pass unchanged.

On the wire each port carries one frame per burst of ``valid``, from the
destination address to the FCS, as 16-bit beats with the earlier byte in bits
7:0. A frame of odd length ends with a filler byte in bits 15:8 of its last
beat. The filler byte is forwarded unchanged and is not part of the frame.
Frames are at least 64 bytes and at most 1,518 bytes long. The master leaves
at least six idle beats between frames, and every receive side accepts gaps
down to four idle beats. A neighbour's gaps must average more than four beats,
as the master's six do. A long run of four-beat gaps from a receive clock
faster than ``tx_ref_clk`` fills the transmit buffer by about 1.2 ns for each
1,518-byte frame at 100 ppm, and after about 400 such frames the buffer
overflows, so frames are truncated and counted in ``DRY_P0`` or ``DRY_P1``.

Core words
~~~~~~~~~~

Inside the core a frame is a sequence of 64-bit words aligned to the frame:
word w holds frame bytes 8w to 8w+7, byte i in bits 8i+7:8i. A word carries
these flags with it.

=============  =====  ==========================================================
flag           bits   meaning
=============  =====  ==========================================================
``sof``        1      first word of a frame
``eof``        1      last word of a frame
``beats``      3      beats in the word, 1 to 4
``odd``        1      the last beat holds one frame byte and a filler byte
``fcs``        8      byte i of the word is one of the four FCS bytes
``fcs_ok``     1      the received FCS was good; valid on every word with an
                      FCS byte, and on the end word
``cut``        1      the frame was cut; valid on the end word
=============  =====  ==========================================================

Byte lanes past ``beats`` in an end word are zero. ``fcs_ok`` is 0 on a word
that holds neither an FCS byte nor the frame end.

A receive port finds the true end of each frame from the CRC-32 residue at
both candidate ends (even length, and odd length with a filler byte). A frame
that matches at neither is taken as even and bad. It releases a word into the
core only once three more beats or the frame end have arrived, so the FCS
bytes are marked when the word is released. A beat reaches the receive logic
one rising edge of its clock after the pin samples it. When the receive clock
stops, the last beat sampled stays in the capture flop, so a frame cut that
way after n beats releases floor((n - 4) / 4) words before its cut word.

Clocks and resets
-----------------

===============================  ==========================  ===========  ===========================================
clock                            source                      period       users
===============================  ==========================  ===========  ===========================================
``clk_core``                     pad                         9 ns         frame pipeline, crossbar, banks, registers
``p0_rx_clk``, ``p1_rx_clk``     pads, from the neighbours   16 ns        receive capture, receive buffer write side
``tx_ref_clk``                   pad                         16 ns        both transmit sides
``p0_tx_clk``, ``p1_tx_clk``     ``tx_ref_clk`` on the pads  16 ns        forwarded transmit clocks
``spi_sclk``                     pad                         50 ns min    SPI shift logic
===============================  ==========================  ===========  ===========================================

Release 4.0 runs ``clk_core`` at 9 ns (111 MHz). Releases 1.x to 3.0 ran it at
10 ns, with the same function, pads and package.

All clocks are asynchronous to each other. In scan shift (``scan_en`` = 1,
``test_mode`` = 1) every clock pad runs at 40 ns.

Every group of eight or more flops that loads under one shared enable takes
its clock through an integrated clock gate (``sg13g2_slgcp_1``) whose enable
is the group's load condition, in place of a hold multiplexer. Groups of fewer
than eight flops, and flops that load in every cycle, keep the plain clock.
The gate's enable comes from logic of the gated clock's own domain, and its
test enable is ``scan_en``, so that every gate is open during scan shift.
Gates whose flops are reset through a reset synchronizer are also open while
that reset is asserted. This changes nothing on the chip, but it lets a
simulation that starts with the reset already low load the reset values.
The gated groups are the buffer words and head registers, the receive
assembly and CRC registers, the return queue, the parser's and rewrite's
output and state registers, the crossbar's request and side registers, the
shadow and active window tables, the event counters, the sync length, and the
SPI bridge's hand-off registers. Each bank clock is gated by its accesses.

``rst_n`` resets every domain. Bits 4:0 of the ``CONTROL`` register reset
one domain each. Bit 5 (``SYNC_READ``) resets nothing.

=========  ===========================================================================
bit        what it holds in reset
=========  ===========================================================================
``PIPE``   the frame pipeline in ``clk_core`` (parser, windows, crossbar, bank
           wrappers, rewrite, return path), and everything that bits 4:1 hold,
           since it lowers every run flag; not the registers or the SPI bridge
``P0_RX``  port 0 receive logic and both sides of its receive buffer
``P1_RX``  port 1 receive logic and both sides of its receive buffer
``P0_TX``  both sides of the port 0 transmit buffer and its start logic
``P1_TX``  both sides of the port 1 transmit buffer and its start logic
=========  ===========================================================================

Each bit acts through a run flag, a hold flop in ``clk_core`` that follows
``CONTROL`` one ``clk_core`` cycle after the write. Each reset asserts
asynchronously and is released through a two-flop synchronizer in its own
domain. The read side of a transmit buffer is the exception: its run flag
reaches it through a plain two-flop synchronizer in ``tx_ref_clk``, so that
side is cleared and released only at rising ``tx_ref_clk`` edges, while the
write side in ``clk_core`` is cleared at once. The send flops (``tx_data``,
``tx_valid``, the beat and gap counters) and the dry count follow ``rst_n``
alone, so a transmit reset in mid-frame is seen as the buffer running dry (see
Frames and errors). On release the read side leaves reset two ``tx_ref_clk``
edges after the run flag rises, and not before the send logic's own release
after ``rst_n``.

A buffer is reset as a whole. Each side of a buffer is held until its own
reset is released and it has seen, through a synchronizer, that the other
side is running. While the logic behind a port is in reset, the port accepts
nothing:

* a receive port discards beats, and after release discards until the first
  beat of the next frame;
* a transmit side ends the frame it is sending as a dry end, then holds
  ``valid`` low, and after release discards words until the next frame start;
* the SPI port refuses the transaction (see SPI).

A reset of ``P0_RX`` or ``P1_RX`` in mid-frame cuts that frame (see Errors).
A reset of ``PIPE`` in mid-frame ends nothing cleanly: the transmit sides run
dry and end their frames (see Errors), and the receive sides discard until the
next frame start after release.

With ``test_mode`` = 1 every reset synchronizer is bypassed and ``rst_n``
drives the resets directly. The ``CONTROL`` bits then hold no domain in reset,
and the status byte shows memory ready. When ``test_mode`` falls with
``rst_n`` high and ``CONTROL`` bits 4:0 clear, no domain is reset and frames
in flight pass whole.

``spi_cs_n`` high clears the SPI bit counter and shift register directly,
with no synchronizer, because ``spi_sclk`` is stopped and low while
``spi_cs_n`` is high. The SPI hand-off registers are not cleared by
``spi_cs_n``, so a write whose last bit arrives just before ``spi_cs_n``
rises still completes. The bridge's ``spi_sclk`` side is reset by ``rst_n``
directly, because ``spi_sclk`` is stopped between transactions, and so is the
``clk_core`` synchronizer of its transaction flag (see SPI). The rest of the
bridge's ``clk_core`` side leaves reset through the core's two-flop reset
synchronizer, as the registers do.

``rst_n`` leaves the process memory as it is. An SPI data byte whose last bit
came before ``rst_n`` fell may or may not be written.

Pipeline
--------

Words enter the core from the port 0 receive buffer no closer than six cycles
apart. Line rate is one word every 64 ns, 7.1 cycles at 9 ns, so the buffer
never grows.
Cycle numbers count from C, the cycle in which the word's compare result is
registered.

========  ===========  =======================================================
stage     cycle        work
========  ===========  =======================================================
ingress   before C     buffer read, pacing, parse, compare
request   C+1+j        arbitration and request multiplexer, registered at the
                       crossbar
access    C+2+j        the request crosses to the bank, which samples it
capture   C+3+j        read data registered beside the bank
merge     C+4+j        bank select, byte rotation and masked merge into the word
rewrite   C+8 onwards  working counter, FCS, error marking
egress    fixed        port 1 transmit buffer write
========  ===========  =======================================================

Here j is the request's rank among the word's requests to the same bank (0 to
3). A lone request is merged at C+4, and the fourth request to one bank at
C+7, so read data is merged within 7 cycles of the compare even with
contention. Every word reaches rewrite at C+8 whatever its hits, and every
word and cut marker takes the same number of cycles from buffer read to
egress, which makes the forwarding delay constant. A word's accesses fall in
C+2 to C+5 and the next word's start at C+8, so each bank is free for at
least two cycles in six. The SPI host has the lowest priority and uses those
cycles.

The return path takes words from the port 1 receive buffer and writes them to
the port 0 transmit buffer after a fixed number of cycles, unchanged.

Memory map and hits
-------------------

A byte address A[15:0] selects bank A[5:3], row A[15:6] and byte A[2:0], so
consecutive 64-bit words lie in consecutive banks. On the 32 KB chip the row
is A[14:6] and A[15] is ignored, so its memory appears twice in the 64 KB
physical space: byte 0x8000 + x is byte x. This holds for frame accesses and
SPI memory commands alike. A window or an SPI stream that runs past 0x7FFF
therefore continues at byte 0x0000 of the memory, as one past 0xFFFF does on
the 64 KB chip.

A window covers logical bytes from its start L for its length, from its
start bit in the first byte to its stop bit in the last byte (both inclusive;
with a length of one byte, bits start to stop, and no bit if the start bit is
above the stop bit). A window with length 0 or with its enable bit clear
takes no part. A window is a read window or a write window. It takes part
when its direction suits the command: read windows for LRD, write windows for
LWR, both kinds for LRW.

A frame byte f of a datagram with logical address D whose data starts at
frame byte s has logical address D + f - s, and a window of logical start L and
physical start P maps it to physical byte P - L + D + f - s (16 bits, wrapping
at 64 KB). Logical addresses, D + f - s and a window's range alike, wrap at
2^32. The parser supplies D - s for each word. Only the datagram's data
bytes take part, never header, working counter or FCS bytes. The data bytes
of one frame word belong to one datagram, since a working counter and the next
header put 12 bytes between two datagrams' data.

A window hits a word when at least one bit of the word's data bytes lies in
the window. The compare serves the first four hitting windows in window order,
one to each hit lane. A lane's bits lie in at most two physical 64-bit words,
which are adjacent and so lie in different banks: half 0 is the physical word
of the lane's first byte, half 1 the next physical word. A lane issues one
request for each half that holds at least one of its bits. No bank then gets
more than four requests for one word. Windows beyond the fourth that hit a
word are dropped for that word, are not counted in the working counter, and
increment ``HIT_DROP``.

Requests to one bank are served in lane order, so a later lane sees an
earlier lane's write. Where write windows overlap on one memory bit, the
highest lane's write is the last and stays. Where read hits overlap on one
frame bit, the highest lane's read data is merged: the compare clears from
each read lane's merge mask every bit that a higher read lane also covers, so
each frame bit has one source whatever order the banks return in. A read and
a write of one memory bit in one word follow lane order. Within one cycle a
lane is served before the SPI host.

A write lane writes the frame's received bits into memory, with the macro's
bit write mask. A read lane overwrites the frame's bits with memory bits.

Working counter
~~~~~~~~~~~~~~~

The working counter changes once per datagram, as EtherCAT defines. LRD adds
1 if any bit was read, LWR adds 1 if any bit was written, and LRW adds 1 for a
read, 2 for a write and 3 for both, however many hits the datagram had. The
counter wraps at 16 bits. Commands other than LRD, LWR and LRW leave it
unchanged. A datagram whose counter runs into the FCS is an overrun. Where
only its high byte falls on the FCS, the low byte still takes the increment,
without a carry.

Window table and commit
~~~~~~~~~~~~~~~~~~~~~~~

Window registers written over SPI go to a shadow table. A write to
``COMMIT`` with bit 0 set makes a commit pending. At the next port 0 frame
start (the core's read of a ``sof`` word from the port 0 buffer) a pending
commit copies the whole shadow table to the active table before that word is
compared, and clears the pending state. Any write to the shadow table while a
commit is pending cancels it, so the active table never holds a half-written
update. ``STATUS`` shows whether a commit is pending.

Frames and errors
-----------------

The rewrite regenerates the FCS of every frame on the processed path over the
bytes it sends. The regenerated FCS is inverted when the received FCS was bad
or the frame was cut, so the frame stays bad downstream. A frame with a bad
FCS reads and writes memory and changes its working counters as a good one
does. Only its FCS and its sync trigger differ. The return path forwards
every byte, FCS included, unchanged.

A frame is cut when

* its receive side overflows its buffer,
* its receive side enters reset in mid-frame,
* no word arrives for 14 core cycles in mid-frame (a stopped receive clock), or
* a frame start arrives while the core is in mid-frame.

The 14 core cycles are counted on words seen through the buffer's pointer
synchronizer, so a pause within about one core cycle of 14 cycles may cut the
frame or not.

A cut frame blocks its remaining hits and ends at once: the core sends a last
word of two beats that holds the inverted regenerated FCS of the bytes sent so
far. Writes made before the cut are not undone. A cut frame pulses no sync.
After a cut the core discards words up to the next frame start. A frame cut on
the return path ends, after the words already released, with two beats of
0x0000.

Each transmitted frame starts a fixed number of core cycles and transmit
beats after its first word reached the core, within the two crossings' steps
(Forwarding delay, below). Between a receive clock and ``tx_ref_clk`` at 100 ppm either way, a
1,518-byte frame drifts by about 2.5 ns. A transmit side keeps at least four
idle beats between frames, and delays the next frame's start by one beat when
it would otherwise leave fewer. For frames received with at least five idle
beats before them, the forwarding delay varies by no more than 32 ns. A
transmit buffer that runs dry in mid-frame ends the frame at once (``valid``
falls) and counts it.

Forwarding delay
~~~~~~~~~~~~~~~~

The forwarding delay of a frame runs from its first receive beat to its first
transmit beat. It is made of three parts. The first word crosses from the
receive clock to the core, where it is taken at a core clock edge, up to one
core period after it is complete. It then takes a fixed number of core
cycles through the pipeline to the transmit buffer, whose write of the first
word toggles a start flag. The flag crosses to ``tx_ref_clk`` through a
two-stage synchronizer, and the transmit side starts a fixed
``TX_START_DELAY`` of 7 beats after the toggle, so up to one beat (16 ns)
later than the write. The delay is therefore constant only at a given core
period and clock phase:

* At one core period T, by construction, it varies by at most one transmit
  beat plus one core period, 25 ns at 9 ns and 26 ns at 10 ns, whatever the
  drift.
* Since every start falls on a ``tx_ref_clk`` edge, a frame's delay differs
  from another's by whole beats plus the receive clock's drift against
  ``tx_ref_clk`` between the two frames (0.1 ns per us at 100 ppm).
* Which frames take the later beat depends on the core clock's phase against
  the receive and transmit clocks when each first word is taken, and so
  changes with the core period.
* The core's part scales with T. The same frame leaves 16 or 32 ns (one or
  two beats) later at 10 ns than at 9 ns.

Measured on the RTL with the bench (runs ``fwd1`` and ``fwd2``, ``make
fwd-delay``, commits bc3f379 and 423a86c), the spread in the ``workload`` run has the same cause at both
periods: one beat plus drift. At 10 ns (16.358 ns, as in sign-off run
``full9``) the frames that take the earlier beat are frames 31 and 33, near
the end, so the pair spans 0.358 ns of drift. At 9 ns (20.062 ns, as in run
``full11``) the frame that takes the later beat is frame 17, 40.6 us after
frame 1, so the pair spans 4.062 ns. The faster clock does not widen the
crossing: it moves the frames that take the other beat.

In the ``cuts`` run the bench changes the core period itself. Its case
switches the core clock to 14 ns for a receive-buffer overflow and later to
20 ns, and after each step returns to the run's own period, which the case
carries in its first control word (9,000 ps). Every judged frame is then
forwarded at 9 ns. In run ``fwd2`` (commit 423a86c) the widest segment
spreads 10.868 ns from port 0 to port 1 (3 frames, 495.667 to 506.535 ns)
and 10.598 ns from port 1 to port 0, inside the 25 ns bound. The case's
earlier generator restored a fixed 10,000 ps instead, so its run at 9 ns
judged frames forwarded at 9 and 10 ns in one segment and read 30.158 ns
(run ``fwd1``).

A transmit buffer holds eight words. Words reach a transmit side at the rate
of their receive clock and leave it at the rate of ``tx_ref_clk``, so a receive
clock several percent fast fills the buffer during a long frame. A word that
finds the buffer full is lost, and the transmit side discards the rest of its
frame up to the next frame start. The words already in the buffer are sent,
then the buffer runs dry and the frame ends there without an FCS, which counts
in ``DRY_P0`` or ``DRY_P1``. A frame whose first word finds the buffer full is
lost whole and counts there as well. The core has processed such a frame in
full, so its memory accesses, counters and sync pulse are those of a frame
that was sent.

A transmit reset (``P0_TX``, ``P1_TX`` or ``PIPE``) in mid-frame ends the
frame in the same way as a buffer running dry, and the frame counts once.
Frames that arrive while a transmit side is held are discarded and do not
count in ``DRY_P0`` or ``DRY_P1``.

``sync_out`` is high for ``SYNC_LENGTH`` core cycles after a processed frame
ends with a good FCS and no cut and had at least one served write hit, or,
with ``SYNC_READ`` set, at least one served read hit (LRD, or the read part of
LRW). A frame with both kinds of hit triggers once. A trigger that comes
while ``sync_out`` is high is ignored, so every pulse ends ``SYNC_LENGTH``
cycles after it rose, and the first trigger after it falls starts the next
one. Two pulses are therefore at least one core cycle apart. With triggers a
steady P core cycles apart, one trigger in k = ceil((``SYNC_LENGTH`` + 1) / P)
starts a pulse. ``SYNC_LENGTH`` = 0 disables the pulse, and a write of
``SYNC_LENGTH`` sets the length of the next pulse that starts, not of one that
runs.

Release 5.0 and the releases before it restart the count at a trigger that
comes while the pulse is high. Triggers ``SYNC_LENGTH`` core cycles apart or
closer then hold ``sync_out`` high without end, and the drives see no edge.
``SYNC_LENGTH`` = 4,000 (36 us at 9 ns) against a 31.25 us ring cycle (3,472
core cycles) is such a case. Releases 5.1 to 6.1 pulse on every second ring
cycle there, every 62.5 us.

The pulse is held by a count of core cycles, and ``sync_out`` is high while
the count is not 0. A trigger is taken only while the count is 0. Out of
reset the two always agree. A scan shift can load them apart, and the count
then decides at the first edge with ``scan_en`` low: with a count of 0 a
trigger starts a pulse even though ``sync_out`` was shifted in high.

A frame takes ``SYNC_READ`` as it stands in the core cycle in which the
rewrite finishes the frame's last word. The trigger is registered at the end
of that cycle, and ``sync_out`` rises one cycle later. A write of ``CONTROL``
that loads at the end of that cycle or later applies from the next frame on,
so every frame uses one value of the bit. Both points are inside the core.
Seen at the pins, ``CONTROL`` loads four or five core cycles after the last
rising ``spi_sclk`` edge of its data byte, and the rewrite finishes a frame
less than 600 ns after the frame's last beat at ``p0_rx_data``. A write whose
last ``spi_sclk`` edge comes 1 us or more before the frame's last beat
therefore applies to that frame, one whose edge comes 1 us or more after it
applies from the next frame on, and a write between the two applies to one
or the other.
``SYNC_READ`` is reset by ``rst_n`` alone. A ``PIPE`` reset leaves it and a
running pulse unchanged, and clears the hits collected for the frame in
flight, which then triggers nothing. ``rst_n`` ends a running pulse at once.
A receive-side reset cuts its frame, and a cut frame triggers nothing.
Release 1.0 has no ``SYNC_READ``: its ``CONTROL`` bit 5 reads 0 and ignores
writes, so its pulse follows write hits alone.

Counters are 16 bits, saturate at 0xFFFF, are reset by ``rst_n`` and are
cleared by any write to their low byte. A clear wins over an event in the same
cycle. ``DG_OVERRUN`` counts a frame once, at its end, and never counts a cut
frame.

SPI
---

SPI runs in mode 0 up to 20 MHz, most significant bit first. ``spi_sclk`` is
low while ``spi_cs_n`` is high. The port samples MOSI, and the host samples
MISO, on the same rising edges. Each MISO bit is launched on the rising edge
before the one on which the host samples it, which leaves the whole period for
the output pad. The first bit, status bit 7, has no edge before it and is
driven from the fall of ``spi_cs_n`` until the first rising edge. MISO is 0
while ``spi_cs_n`` is high.

A transaction is a command byte, a 16-bit address (high byte first), a
turnaround byte for reads, then data bytes with auto-increment (wrapping at
0xFFFF).

=======  ===========  ============================================
command  name         data
=======  ===========  ============================================
0x02     WRITE_MEM    each byte written to memory (one byte mask)
0x03     READ_MEM     each byte read from memory
0x82     WRITE_REG    each byte written to a register byte
0x83     READ_REG     each byte read from a register byte
=======  ===========  ============================================

Any other command is ignored to the end of the transaction. While the command
byte is shifted in, MISO shifts out the status byte.

====  ==========================================================================
bit   meaning
====  ==========================================================================
7:2   0b101001
1     memory ready: ``PIPE`` was out of reset at the start of the transaction
0     ready: the port accepts this transaction
====  ==========================================================================

Bit 7 is a constant 1 gated by the port's acceptance flag, so it reads 1 for a
transaction that will be accepted and 0 for a refused one.

A transaction starts at its first rising edge, which sets a transaction flag
in ``spi_sclk`` that only ``spi_cs_n`` high clears. The core sees the flag
through a two-flop synchronizer in ``clk_core``, which ``rst_n`` resets
directly and which reads the flag as set while ``rst_n`` is low. The core arms
the port once it has seen the flag clear after the release of ``rst_n``, and
the acceptance flag then rises within three ``clk_core`` cycles. A transaction
during which ``rst_n`` falls is ignored from the assertion to its end: MISO
stays 0 and nothing more is written. A transaction with a rising edge before
the release of ``rst_n`` is refused whole, and so is every later one until
``spi_cs_n`` has been high. A refused transaction writes nothing and shifts
out 0x00, its status byte included. A transaction whose ``spi_cs_n`` fell
before the release but whose first rising edge comes after it is accepted
if the port is armed by that edge, which it is 40 ns after the release.

Each byte of a memory command is served, or refused (writing nothing and
reading 0x00), by the state of ``PIPE`` when the byte reaches the core.
Status bit 1 is ``PIPE`` seen through a synchronizer in ``spi_sclk`` and
shows it at the start of the transaction only.

Each data byte is handed to the core when its last bit is sampled, and the
core completes it before the next byte's last bit. A read byte is requested
when the previous byte (or the address) is complete. Its bit 7 is launched on
the last rising edge of the byte before it (the turnaround byte or the
previous data byte), so the host needs no edge after the last byte it reads.
An SPI access and a frame access to one 64-bit word in one cycle are served
frame first; otherwise they are served in the order they reach the bank.

Registers
---------

Registers are bytes at SPI register addresses. Multi-byte fields are
little-endian. Unlisted addresses read 0x00 and ignore writes.

=============  ===========  ======  ========  ===============================================
address        name         bytes   access    content
=============  ===========  ======  ========  ===============================================
0x0000         ID           4       RO        0x47534331 ("GSC1") on the 64 KB chip,
                                              0x47533332 ("GS32") on the 32 KB chip
0x0004         CONTROL      1       RW        bit 0 PIPE, 1 P0_RX, 2 P1_RX, 3 P0_TX, 4 P1_TX
                                              (1 holds the domain in reset), bit 5 SYNC_READ
                                              (1 lets read hits start the sync pulse);
                                              bits 7:6 read 0; reset 0x00
0x0005         STATUS       1       RO        bit 0 commit pending, bits 5:1 the CONTROL
                                              bits 4:0; bits 7:6 read 0
0x0006         COMMIT       1       WO        bit 0 = 1 makes a commit pending; reads 0x00
0x0007         WINDOWS      1       RO        ``NUM_WINDOWS``, the number of windows (6)
0x0008         SYNC_LENGTH  2       RW        core cycles of the sync pulse; reset 100
0x0010         FRAMES_P0    2       RO/clr    frames received on port 0, cut frames
                                              included; not frames discarded while the
                                              port 0 receive side or ``PIPE`` is held
0x0012         FRAMES_P1    2       RO/clr    frames received on port 1, as ``FRAMES_P0``
0x0014         FCS_ERR_P0   2       RO/clr    port 0 frames with a bad FCS and no cut
0x0016         FCS_ERR_P1   2       RO/clr    port 1 frames with a bad FCS and no cut
0x0018         CUT_P0       2       RO/clr    port 0 frames cut
0x001A         CUT_P1       2       RO/clr    port 1 frames cut
0x001C         DG_OVERRUN   2       RO/clr    datagrams running past the frame end
0x001E         HIT_DROP     2       RO/clr    words with more than four hitting windows
0x0020         DRY_P0       2       RO/clr    port 0 transmit frames ended dry (a transmit
                                              reset in mid-frame included) or lost; not
                                              frames discarded while the side is held
0x0022         DRY_P1       2       RO/clr    port 1 transmit frames, as ``DRY_P0``
0x0100+16n     WINDOWn      16      RW        shadow window n
0x0200+16n     ACTIVEn      16      RO        active window n
=============  ===========  ======  ========  ===============================================

Each window entry, for n from 0 to ``NUM_WINDOWS`` - 1:

======  =====  =========================================
offset  bytes  field
======  =====  =========================================
0       4      logical start L
4       2      length in bytes
6       2      physical start P
8       1      start bit (bits 2:0)
9       1      stop bit (bits 2:0)
10      1      bit 0 enable, bit 1 write window
11      5      reserved, read 0x00
======  =====  =========================================

Bits 7:3 of bytes 8 and 9 and bits 7:2 of byte 10 read 0 and ignore writes.
The whole table resets to 0.

Pads
----

Each side has 24 pads, at a pitch of 87.42 um on the 2,738 um die of the 64 KB chip (release
3.0 on, 101.54 um on the 3,077 um die of releases 1.x and 2.0) and 81 um on the 2,585 um die of the
32 KB chip. Each port group has its clock pad
in its middle. Inputs use ``sg13g2_IOPadIn``, outputs
``sg13g2_IOPadOut30mA`` (about 4.1 ns into 10 pF at the slow corner).

=====  ==================================================================================  ==========================
side   signals                                                                             supplies
=====  ==================================================================================  ==========================
west   ``p0_rx_data[15:0]``, ``p0_rx_valid``, ``p0_rx_clk``, ``clk_core``, ``rst_n``       VDD, VSS, IOVDD, IOVSS
south  ``p0_tx_data[15:0]``, ``p0_tx_valid``, ``p0_tx_clk``, ``tx_ref_clk``, ``sync_out``  VDD, VSS, IOVDD, IOVSS
east   ``p1_tx_data[15:0]``, ``p1_tx_valid``, ``p1_tx_clk``, ``scan_en``, ``test_mode``    VDD, VSS, IOVDD, IOVSS
north  ``p1_rx_data[15:0]``, ``p1_rx_valid``, ``p1_rx_clk``, ``spi_sclk``, ``spi_cs_n``,   VDD, VSS
       ``spi_mosi``, ``spi_miso``
=====  ==================================================================================  ==========================

Each side carries its two core supply pads; the 8 core and 6 I/O supply pads
make 96 pads with the 82 signal pads. ``tx_ref_clk`` sits at the east end of
the south side, nearest both transmit groups.

Test
----

Every flop is a scan flop. Sixteen chains, each of one clock domain, take scan
in from ``p0_rx_data[7:0]`` and ``p1_rx_data[7:0]`` and drive scan out on
``p0_tx_data[7:0]`` and ``p1_tx_data[7:0]`` when ``test_mode`` is 1. No chain
ends on a synchronizer's first stage. The clock gates (see Clocks and resets)
are open while ``scan_en`` is 1, so every chain shifts through its gated flops.
The SRAMs are not scanned and their BIST ports are tied off.
