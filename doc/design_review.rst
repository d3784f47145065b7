Design review
=============

The plan was reviewed before design work by readers who had no part in it and
were given only the requirements and the plan. Each fault below was shown with
a failing case, fixed in the plan, and is covered by the test or run named in
the last column. Test names are testbench runs (``+test=NAME``) unless they
name a flow stage or a sign-off check.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - An LWR of 8 bytes whose data spans two frame words gives two write
       hits. Counting each hit adds 4 to the working counter where EtherCAT
       adds 1.
     - high
     - The counter changes once per datagram: LRD +1 on any read, LWR +1 on
       any write, LRW +1, +2 or +3.
     - ``random_a``, ``random_b``, ``windows``: every command with 1 to 4
       hits a word over several words, against the model
   * - R2
     - Data of the first datagram starts at frame byte 26 (2 mod 8). With the
       physical start equal to the logical start mod 8, word 4 still spans two
       physical words, and a single hit overwrote the wrong bytes.
     - high
     - A window gives two halves unless P - L + D - s is a multiple of 8. The
       parser supplies D - s and the compare always forms both halves.
     - ``random_a`` and ``random_b`` with every offset of D - s and P - L
       modulo 8; split hits in ``workload``
   * - R3
     - The SPI reset was released through a synchronizer on ``spi_sclk``,
       which only runs inside a transaction, so command bits 7 and 6 were
       lost. ``spi_cs_n`` rising 25 ns after the last bit cleared the
       hand-off before the core had taken it.
     - high
     - ``spi_cs_n`` clears only the bit counter and shift register, directly.
       The hand-off registers are reset by ``rst_n`` alone.
     - ``spi``: 20 MHz, a single-byte write with ``spi_cs_n`` rising half a
       period after the last edge, the first transaction after reset
   * - R4
     - Overlapping read hits merged in bank-return order. Lanes 0 and 1 in
       bank 3 and lane 2 in bank 5 all cover byte 5, and lane 1 overwrote
       lane 2.
     - medium
     - The compare clears each read lane's merge mask where a higher read lane
       covers the bit.
     - ``random_a``, ``random_b`` and ``windows``: overlapping read windows
       in the same and in different banks
   * - R5
     - Back-to-back 1,518-byte frames at 100 ppm either way drift 2.45 ns a
       frame. With a six-beat transmit gap the delay moved 34 ns after 14
       frames, and the transmit buffer later overflowed.
     - medium
     - Each frame starts a fixed time after its first word reached the core.
       Transmit gaps may be one beat shorter than received ones, and receive
       accepts gaps down to four beats.
     - ``workload``: receive clocks 100 ppm fast and slow, back-to-back long
       frames, delay varying by at most 32 ns
   * - R6
     - A physical start changed from 0x10F8 to 0x2000 byte by byte took effect
       as 0x1000 at a frame start between the two SPI bytes.
     - medium
     - Shadow table and an explicit commit, applied at the next port 0 frame
       start.
     - ``commit``: the table rewritten over SPI during back-to-back frames
   * - R7
     - A 79-byte frame arrives as 40 beats. With whole beats assumed the FCS
       was looked for at bytes 76 to 79, and the frame was counted bad and
       destroyed at the first node.
     - high
     - Odd frames end with a filler byte in bits 15:8 of the last beat. The
       receive port finds the end from the FCS residue at both candidate ends.
     - ``errors``: odd and even lengths from 64 to 1,518 bytes, good and bad
       FCS, both directions
   * - R8
     - After a ``P0_RX`` reset in word 30 the parser stayed inside an LWR and
       wrote the next frame's header into memory. A stopped receive clock
       left a word waiting, and a released transmit side started mid-datagram.
     - high
     - A cut (receive reset, or no word for 14 core cycles in mid-frame) ends
       the frame with an inverted FCS and blocks its hits. Every word carries
       frame start and end flags. A released transmit side waits for the next
       frame start, and a dry transmit buffer ends the frame.
     - ``resets_rx``, ``resets_tx``: each domain's reset alone in mid-frame
       with an access in the first cycle after release; ``cuts``: a receive
       clock stopped and restarted in mid-frame
   * - R9
     - No output pad's Liberty limit reaches the 10 pF board load (2.10 pF at
       16 mA, 2.63 pF at 30 mA), so capacitance and slew failed on all 38
       outputs.
     - high
     - ``sg13g2_IOPadOut30mA`` outputs, each outside pin listed as a macro
       pin and held to its tables' range (30 pF).
     - sign-off ``electrical`` and ``slack`` on every output at every corner;
       both passed in the whole run ``full1`` (run record r05)
   * - R10
     - The banks' Metal4 supply stripes run east-west on the east and west
       pairs, parallel to horizontal Metal5, so those four banks stayed
       unconnected.
     - medium
     - North-south TopMetal1 straps with stacked vias to Metal4 over the east
       and west banks, one inside each 39 um supply band.
     - sign-off ``grid``, ``ir`` and ``lvs``; the floorplan check of strap
       reach; all passed in the whole run ``full1`` (run record r05)
   * - R11
     - Request and read-data registers alone are 1,640 flops, request flops
       beside the pins need hold cells, and each 64-bit CRC update is about
       1,400 XOR gates. The cell table pushed the window count to its floor.
     - medium
     - Request registers at the crossbar, so the long wire covers hold. The
       table was re-based to about 35,600 cells at 8 windows, and the count is
       set from trial synthesis.
     - first synthesis: cells by unit against the table, ``NUM_WINDOWS``
       chosen in 6 to 12

Second review
-------------

A second reading of the plan raised four more cases. The plan was changed for
each before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - An LRW with windows 0 and 1 reading logical bytes 0 to 9 and 10 to 19,
       and windows 2 and 3 writing them, with D - s + P - L giving a word
       boundary inside the data. Windows 0 and 2 split, giving six halves. With
       four hits a word, the second half of window 2 and all of window 3 were
       dropped, while the working counter still rose by 3.
     - high
     - Hits are counted per window. Each of the four lanes carries both halves
       of its window, which always lie in adjacent and so different banks. No
       bank gets more than four requests a word, so the C+7 bound holds.
     - ``windows``: the case as stated, every byte read and written
   * - S2
     - A transmit gap one beat shorter than the received one, at several nodes
       in a row, takes a six-beat gap down to three beats at the fourth node,
       below what a receiver accepts.
     - medium
     - Every transmit side keeps at least four idle beats and delays the next
       frame's start by one beat when needed.
     - ``gaps``: received gaps of four beats, every transmitted gap checked
       to be four beats or more, then 40 frames of 1,518 bytes a port with
       four-beat gaps from receive clocks 100 ppm fast, in which at least 13
       starts a path must be held back. A transmit side that keeps three
       idle beats, or that starts without waiting for the gap, fails both
       checks. The forwarding delay then varies by 47.6 ns.
   * - S3
     - A pending commit applied at a frame start that fell inside the host's
       update of the next table, activating a window with the new logical
       start and the old physical start.
     - medium
     - Any shadow-table write cancels a pending commit, and ``STATUS`` shows
       the pending state.
     - ``commit``: a shadow write while a commit is pending
   * - S4
     - An SPI memory write that starts during reset and spans its release was
       reported as refused but still wrote its data byte. A reset pulse inside
       a burst did the same.
     - medium
     - After any ``rst_n`` assertion the SPI port ignores every bit and
       reports not-ready until ``spi_cs_n`` has been high after the release.
     - ``spi``: a reset ending in each transaction phase, and a reset pulse
       inside a burst

Review of release 1.1
---------------------

``SYNC_READ`` and the ECO method that adds it to the released layout were
reviewed before the RTL change was written, by a reader who had no part in
the change and was given the requirements, the specification's new text and
the ECO method. Run names ``eco*`` are records under ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Uniform random patterns reach the ``CONTROL`` read-back at address
       0x0004 with a chance of 2^-17 a pattern, so the changed read-data
       endpoint would be missed in most runs. Register write strobes and the
       held test inputs all read as constant 0, so one could be reused for
       another.
     - high
     - Patterns come in blocks of 64 with biases from 0.03 to 0.97, under two
       fixed seeds. A net is reused only where both signatures agree and each
       holds at least 16 ones and 16 zeros, so constant and rare nets are
       copied, never reused. A third seed checks every endpoint of the
       patched netlist, and the equivalence proof follows.
     - ECO run: the changed endpoints are ``reg_rdata[5]`` and ``sync_pulse``
       with the two new registers; the closing check failed once on a wrong
       reuse and passes now; ``errors`` reads ``CONTROL`` 0x3F back
   * - E2
     - With ``test_mode`` held at 0, a synchronizer's second stage and the
       test multiplexer behind it have one signature. A new register reset
       from the stage would bypass the multiplexer in test mode.
     - medium
     - A new register takes its reset net from the released registers that
       share its reset in the new netlist, its scan enable from its chain
       neighbour and its clock from a leaf of its own tree, all by structure.
     - ECO run (each new flop's reset net is one of its group's); scan flush
       of the ECO netlist
   * - E3
     - The cycle at which ``SYNC_READ`` is taken lies inside the core, so a
       pin-level test cannot check it.
     - medium
     - The specification adds the window seen at the pins: a write whose last
       ``spi_sclk`` edge comes 1 us before the frame's last beat applies to
       it, 1 us after applies from the next frame on, and the order is free
       in between.
     - ``commit``: writes 3.7 us into a 12.1 us read frame, setting and
       clearing the bit; the exact cycle is not tested (testbench limits)
   * - E4
     - Firmware of release 1.0 that writes 0xFF to ``CONTROL`` and later
       clears bits 4:0 by read-modify-write leaves ``SYNC_READ`` set on 1.1.
     - medium
     - The integration notes tell firmware to write bits 7:5 as 0 and give
       the sequence. The bit stays at ``CONTROL`` bit 5, as the change asks.
     - ``errors``: ``CONTROL`` read back after writes of 0xFF, 0xC0 and 0xE0
   * - E5
     - The method has no repair after routing, so a hold miss on a new scan
       link or a slew miss on a reloaded net would first show at sign-off.
     - medium
     - A new flop joins the chain in front of a flop of its own clock leaf,
       so the shift link has no skew. The ECO script reports both modes at
       both corners before and after, and stops nothing; sign-off judges.
       No repair cell was needed.
     - ECO run record: slack before and after; sign-off ``slack`` and
       ``electrical`` of the ECO configuration
   * - E6
     - The planned ``[frozen]`` table checks no connection of released cells,
       so a scan link skipped by mistake would pass it.
     - medium
     - ``netlist`` is kept as well. Only the two changed endpoints and the
       two chain neighbours are excepted among the released cells. The scan
       flush also needs each chain's new length.
     - sign-off ``frozen`` of the ECO configuration
   * - E7
     - Gates of the resynthesized netlist are numbered again, so their names
       can equal released names and an exception could hide a moved cell.
     - medium
     - Every new gate takes an ``eco_`` prefix. The except list is written
       from the logic patch before the layout runs, and an exception that
       matches no change fails sign-off.
     - sign-off ``frozen`` (item ``listed``) and goals on the frozen figures
   * - E8
     - Removing released gates one level deep leaves dead gates behind.
     - low
     - The removal repeats until no released gate drives only removed
       inputs.
     - ECO run (8 gates removed); sign-off ``structure``
   * - E9
     - A new cell placed by its nearest free site can land in an exclusive
       placement region of another unit.
     - low
     - The routed database keeps no regions, so the ECO script reads their
       boxes from the release's placed DEF and fails if a new cell stands in
       one. The floorplan check must give the same items on the ECO's final
       DEF as on the release's.
     - ECO run (seen to fail on a region added over the new cells);
       ``make eco-floorplan-check``
   * - E10
     - The method said both that fillers give way under new cells and that
       they return after routing.
     - low
     - Fillers are taken out for the legalizer and put back under their own
       names, save those that overlap a new cell. Sign-off does not count
       fillers as start cells.
     - sign-off ``frozen`` (placement: only the removed gates change)
   * - E11
     - ``STATUS`` bits 7:6 were not specified, and a six-bit ``CONTROL`` in
       the old concatenation shows ``SYNC_READ`` in bit 6.
     - low
     - ``STATUS`` bits 7:6 read 0.
     - ``errors`` and ``resets_rx``: ``STATUS`` reads with ``SYNC_READ`` set
   * - E12
     - The specification still said that every ``CONTROL`` bit resets a
       domain.
     - low
     - The text says bits 4:0.
     - none needed
   * - E13
     - A ``SYNC_LENGTH`` write during a pulse, or a trigger between its two
       byte writes, had no stated outcome.
     - low
     - Two rows in the interface chapter's table.
     - not tested (testbench limits)
   * - E14
     - The rebuilt start database was never compared with the release.
     - low
     - The ECO starts only if the final DEF has the checksum of the released
       one (``eco/start.sha256``).
     - ``make eco-start``

Review of release 2.0
---------------------

The power plan of release 2.0 (the floorplan chapter, Clock trees) was
reviewed against the requirements, the specification's clock and reset text
and the plan alone, with the baseline ``base2``, the tree trials and the
candidate ``c1`` as evidence. No fault made the plan miss a limit. The faults
below lie in its margins, its reasoning and its record. Trials ``e*`` and
runs ``base2`` and ``c1`` are in run record r13.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The function mode's worst path, ``p1_rx_data[3]`` to the ``SCD`` pin
       of the chain head ``u_core.u_regs.counters[34]``, signs off at +0.050
       ns, but the flow reads it at +0.137 ns, 87 ps better, because
       sign-off times the slow corner with 12% more capacitance. The
       post-route repair's 0.1 ns setup margin allows for 60 ps, so 13 ps of
       it is left. The chain heads keep 0.16 to 0.21 ns more shift-mode hold
       at the fast corner than the repair asks for, one ``dlygate4sd3_1``
       step (0.24 ns fast, 0.64 ns slow). The plan said the latency was kept,
       but the mean ``clk_core`` arrival rose from 2.518 to 2.628 ns (slow).
     - medium
     - The plan states the rise and the margin as measured. A post-route
       setup margin of 0.15 ns was tried on ``c1``'s routed layout (trial
       e10) and gave +0.028 ns at sign-off with 817 more hold buffers, so it
       was not taken. A post-route repair on extractions scaled as sign-off
       scales them, and finer cells for the last hold step at a chain head,
       are left open.
     - ``full8`` setup +0.050 ns against release 1.1's +0.042; e10 by
       ``signoff run --only slack``
   * - P2
     - The plan rejected a 250 ps skew limit on trial e7, which kept 60 um
       clusters. With 120 um clusters (e8) the estimate was 98.14 mW, 9.41
       mW in the trees, 0.81 mW below the chosen plan, and the plan did not
       give the reason against it: hold missed by 23 ps after the tree stage.
     - medium
     - The plan quotes e8 with its hold and latency. e8 was routed, and
       sign-off read setup +0.014 ns and hold +0.062 ns, against release
       1.1's +0.042 and +0.095 (``c1``: +0.050 and +0.102), so the plan
       stands.
     - e8 routed, ``signoff run --only slack``
   * - P3
     - The plan priced every leaf at the full clock rate. On the workload
       only 695 of ``base2``'s 2,779 leaves switch at that rate, and they draw
       7.54 of the leaves' 9.13 mW.
     - low
     - ``make power-split`` sorts the leaves by rate, and the plan gives the
       split for ``base2`` and ``c1``.
     - ``make power-split`` on ``base2`` and ``full8``
   * - P4
     - The settings table gave the hold margin as 50 ps, and 150 ps at bank
       clocks, on two bases.
     - low
     - It reads 50 ps over the constraints at registers and 100 ps at the
       bank clock pins, and the chapter gives the banks' own hold
       requirement.
     - ``full8`` hold +0.102 ns, at a bank pin
   * - P5
     - The settings described leaves filled to eight flops. In ``c1`` they
       hold 4.9 on average, 698 are still ``buf_8`` or ``buf_16``, and the
       trunk holds a ``buf_2`` and a ``buf_4``.
     - low
     - The chapter and the settings give the measured figures.
     - ``make power-split`` on ``full8``
   * - P6
     - The trials ran on release 1.1's activity, not ``base2``'s, the
       estimate's offset mixed the estimate's error with the stage's missing
       hold buffers and wires, and ``make power-estimate`` has no activity
       until a ``make signoff`` has run.
     - low
     - The chapter names the activity and gives the offset for each stage.
       The target fails with a message when the activity file is missing.
     - r13: the routed e4 read 98.49 mW, ``c1`` signed off at 98.02 mW
   * - P7
     - The plan gave no before and after figures for the trees themselves.
     - low
     - The chapter's result table gives skew, latency, slew, gate enable
       setup and bank pin hold for ``base2`` and ``c1``.
     - ``make tree-margins``, sign-off ``clocks`` of ``full8``

Review of release 3.0
---------------------

The floorplan of release 3.0 (the floorplan chapter) was reviewed against the
requirements, the plan and release 2.0's figures, with the candidates of run
record r15 and the full sign-off of candidate ``d1`` as evidence. No fault
made the plan miss a limit. The faults below lie in its reasoning, its record
and its hand-off.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The channel table gave each channel's share of its drawn tracks (51%
       to 67%). The global router takes 65% of Metal2's capacity and 15% of
       Metal4's away, so the north and south channels have 98 usable tracks
       for 110 and 108 wires, and the placer also puts about 350 cells in
       each. Their mouths were the most congested edges of ``d1``'s global
       route (119 wires against 85, 106 against 75).
     - medium
     - The chapter gives the usable tracks, the shares over them (110% and
       112%), the cells in the channels and the routed crossings. Blockages
       over the channels (``fpD``) cut their overflow by a third and lost
       0.16 ns of setup, so they were not taken.
     - ``d1`` and ``full9`` detailed route with no violation, sign-off
       ``routing``; ``fpD`` in r15
   * - S2
     - The bonding diagram drew the lead frame at a fixed distance from the
       die edge, so a smaller die moved the leads inwards and the wire check
       never saw the longer wires that the same package gives.
     - medium
     - The lead frame is fixed in the package, with its tips where they
       stood round the 3,077 um die, and the pad list gives each wire's
       length. On 3.0 they run from 1,682 to 2,179 um (1,512 to 1,945 um on
       2.0), the steepest at 39.8 degrees, and none cross.
     - ``make pads`` on ``d2``'s GDS, ``make pads-check-final`` in
       ``full9``'s build
   * - S3
     - The hand-off (bank table, clock and port reports, integration notes,
       pad list, layout picture) still gave release 2.0's figures.
     - medium
     - Every hand-off file is remade from the 3.0 build, and each names
       its run.
     - ``make bank-table``, ``clock-report``, ``port-report``, ``pads``,
       ``readme-picture`` on ``d2``'s layout, which ``full9`` repeats
   * - S4
     - The floorplan check's item said the pad flops lie at their pads. They
       lie in their side's strip, up to 1,422 um from the pad's centre,
       against 855 um in release 2.0.
     - low
     - The item reads "pad flops in their side's strip", and the chapter
       gives the distance. The port budgets are met (receive setup +7.42
       ns, hold +0.29 ns at the fast corner).
     - ``make floorplan-check`` in ``full9``'s build, ``make
       port-report`` on ``d2``'s layout
   * - S5
     - The chapter's introduction described the corner-box plan, which was
       rejected.
     - low
     - It describes the plan taken.
     - reading
   * - S6
     - The clock tree table gave the 0.1 ns hold margin at the bank clock
       pins as applied since release 1.0, but its pattern matched no pin
       before release 3.0.
     - low
     - The table says that 3.0 is the first release whose repair applies
       it, and the flow stops if it finds fewer pins than banks.
     - ``full9`` hold +0.103 ns; ``make tree-margins`` on ``d2``: bank
       pin hold +0.152 ns at the fast corner, no pin under 0.15 ns
   * - S7
     - The pad ring's 7 to 8 um between pads rests on no rule of the kit:
       none asks for space between pads beyond abutment, and the pad rules
       of the kit's extra deck are not run at sign-off.
     - low
     - The chapter says so, and keeps a filler between every two pads as
       before, since some supply pads break the rules where they abut.
     - ``extra50`` (release 5.1): the kit's extra rules on the 5.0 GDS of
       ``full13`` found no marker. The main deck's 1,171 ``Pad.fR``
       markers where each bond pad meets its I/O cell lie inside the kit's
       cells and are not counted
   * - S8
     - The specification still gave release 2.0's pad pitch.
     - low
     - It gives both dies' pitch (87.42 and 101.54 um).
     - reading

Review of release 4.0
---------------------

The plan for the 9 ns core clock (the constraints chapter, The 9 ns core
clock) was reviewed against the requirements, the specification's clocking
and floorplan text and the integration notes, with concrete cases worked on
release 3.0's layout timed at 9 ns (run ``t30_9``) and on candidate ``D`` of
run record r17 (``tD``), on sign-off's own extraction. Candidate ``D`` met
every limit. The faults lie in the plan's figures, its reports and its
hand-off, and one in the locked bench.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - The plan gave the SRAM read path +0.3 ns at 9 ns. On ``D`` it was
       +0.054 ns (bank 6, ``rdata[10]``): bank clock 2.270 ns late, clock to
       output 7.683 ns derated, 0.381 ns of wire behind a ``buf_1`` or an
       ``inv_2`` and ``inv_1`` pair, and 0.446 ns of setup at a 0.42 ns
       slew. 29 to 32 read-data flops of banks 0, 2, 4 and 6 stand 300 to
       436 um from their pins, and no margin keeps the repair on them.
     - high
     - The release layout (``E``) has +0.298 ns there, and r17 gives both
       figures. A setup margin of its own on the read-data flops was not
       added in 4.0.
     - ``make period-survey`` on ``E`` (the release layout), macro read +0.298 ns;
       open in 5.0: the margin gave +0.345 ns on ``full12``'s placement
       (``t1m30``) but moved the chain heads' scan-in bounds below zero on
       the 5.0 layout (``c2``, ``c3``, ``c7``, r20), and ``full13`` reads
       +0.222 ns (bank 2) in the flow's extraction
   * - T2
     - The plan named banks 0, 1, 4 and 5 as the channels' users, and the
       detour report looked only at the gaps between the north and the south
       pairs. The channels lie at the four corners and carry the turned
       wires of banks 0, 2, 4 and 6.
     - medium
     - The report finds all four channels and the two gaps from the macros'
       boxes. On ``E`` 58 to 82 critical nets have wire in each channel, and
       four of them detour: the return paths of bank 6's ``A_DOUT[18]`` and
       ``[19]`` and bank 2's ``A_DOUT[20]`` (about four times their span,
       +0.298 to +0.344 ns), and one receive pad wire in the west channel
       (1.57 times, +0.170 ns).
     - ``make detour-report`` on ``E``; ``F`` in r17
   * - T3
     - The integration notes told the tester to change inputs half a period
       after the rising edge, outside the 0 to 10 ns that the shift mode is
       timed to. The 0 ns minimum sets the chain heads' hold padding and so
       their narrow window with the function mode's scan-in bound.
     - medium
     - The notes give the tester budget that the constraints time (inputs 0
       to 10 ns after the edge, outputs read from 30 ns). The minimum stays,
       since the limits ask for it.
     - ``full11``: scan-in setup +0.018 ns, shift hold +0.079 ns
   * - T4
     - The flow's final timing report was read with the repair's smaller
       hold uncertainty at the chain heads still set, and showed +0.085 ns
       of shift hold where sign-off read +0.052 ns on ``D``.
     - low
     - The final stage sets the constraints' own uncertainty back before
       it reports.
     - ``full11``'s final report: shift hold +0.085 ns against sign-off's
       +0.079 ns
   * - T5
     - Taking each chain head out of the serpentine order leaves a wire from
       its ``Q`` to the piece's old first flop, 332 to 1,610 um long in 12 of
       the 16 chains (3.0: 4 to 261 um), which toggles in the function mode.
     - low
     - Not changed in 4.0. Those flops keep 2.58 ns of function-mode slack
       or more. In 5.0 each chain grows from its head.
     - closed in 5.0: ``full13``'s longest head-to-next wire is 45.7 um
       (1,610.7 um in ``full12``), all chains 127,090 um against 209,480
   * - T6
     - With the hold margin at 0.1 ns, the bank clock pins' margin lost its
       0.05 ns lead over the other pins, since it is set relative to the
       general margin. The bank request pins set the function mode's hold
       floor (+0.103 ns on ``D``, against +0.152 ns in 3.0 at 9 ns).
     - low
     - Not changed in 4.0. The floor meets the +0.095 ns target.
     - ``full11`` hold +0.106 ns; ``make tree-margins`` on ``full11``'s
       build: bank pin hold +0.106 ns, 18 of 1,104 pins under 0.15 ns
   * - T7
     - The integration notes kept 3.0's clock limit of 100 MHz, gave no
       lower limit, and kept 3.0's figures and chain table. The
       specification gave line rate as 6.4 core cycles a word.
     - medium
     - The notes give 111 MHz at most and 93.75 MHz at least (a word of up
       to six cycles every 64 ns), the 9 ns bounds, the 4.0 figures and
       chains. The specification gives 7.1 cycles at 9 ns.
     - reading
   * - T8
     - Two runs of the locked bench, ``commit`` and ``resets_rx``, expect
       merged ``sync_out`` pulses in cycles of a 10 ns core clock, the case
       generator's period for a case that sets none. At 9 ns the RTL's
       pulses last as long and count more cycles (302 against 279 to 285),
       as any RTL that counts ``SYNC_LENGTH`` in core cycles would.
     - high
     - In 4.0 the runs, with the coverage and mutant checks and the fault
       that only ``resets_rx`` catches, stood in ``signoff/pending``, and
       the same two cases written at 9 ns stood in for them. Release 4.1
       takes the two cases as the case generator writes them at 9 ns (each
       with the core-period word), drops the pending rows, and replaces the
       stand-in with a check that every committed case matches the period
       it runs at (``make case-period``).
     - closed in 4.1: run ``full12`` bench 19 of 19, faults 8 of 8;
       ``make case-period`` passes 12 of 12 cases and fails 4.0's two

Findings of release 4.1
-----------------------

Release 4.1 signs off the layout of 4.0 on the bench cases written at 9 ns.
The forwarding-delay figures were traced frame by frame on the RTL with a
copy of the bench that prints each judged frame (``make fwd-delay``, run
``fwd1``, commit bc3f379). The specification's Forwarding delay section
gives the cause.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - U1
     - The ``cuts`` case sets the core clock to 14 ns for a receive-buffer
       overflow and then back to a fixed 10 ns, not the run's own period,
       inside one delay segment. At 9 ns the bench then judges 8 frames
       forwarded at 9 ns (509.265 to 512.337 ns) together with frames 18
       and 19, forwarded at 10 ns (523.638 and 539.423 ns). That spread of
       30.158 ns leaves 1.842 ns of the 32 ns bar. At 10 ns the same
       segment spreads 18.513 ns. At any period other than 10 ns the figure
       measures the case's period change, not the chip.
     - medium
     - Not a design fault, and no RTL change: at one core period the delay
       varies by at most one transmit beat plus one core period (25 ns at
       9 ns). The case generator now restores the run's own period after
       each switch, and the case was written again at 9 ns (commit 423a86c).
     - closed in 5.0: ``fwd2`` reads 10.868 ns (port 0 to 1) and 10.598 ns
       (port 1 to 0) for ``cuts`` at 9 ns, every judged frame forwarded at
       9 ns; ``fwd1`` read 30.158 ns
   * - U2
     - On ``workload`` the forwarding-delay figure rose from 16.358 ns
       (``full9``, 10 ns) to 20.062 ns (``full11``, 9 ns), although a faster
       core clock narrows the crossing.
     - low
     - No fault. Both figures are one 16 ns transmit beat plus drift. At
       10 ns the frames on the earlier beat (31 and 33) come 3.6 us before
       the last frame, so 0.358 ns of drift. At 9 ns the frame on the later
       beat (17) comes 40.6 us after frame 1, so 4.062 ns. The core clock's
       phase decides which frames take the other beat.
     - ``fwd1``; stated in the specification
   * - U3
     - With the locked cases at 9 ns, ``make bench-period`` ran again two
       runs that sign-off's bench already runs.
     - low
     - Retired. In its place, ``make case-period`` writes every committed
       case again with the case generator, at the period the case runs at,
       and compares it word for word: ``sync_out`` checks and all other
       words must be equal, and waits may be longer but not shorter. It
       fails on release 4.0's ``commit`` and ``resets_rx``, so a change of
       ``design.json``'s period without new cases fails it.
     - ``make case-period`` in ``make signoff`` and CI; passes 12 of 12
       cases in ``full12``

Findings of release 5.0
-----------------------

Release 5.0 adds spare cells to the 9 ns chip. The spare-cell plan (the
floorplan document's Spare cells section, with the stage that builds it) was
reviewed before the layout from the requirements, the plan and its code
alone. The review ran the later stages with and without spares on the global
placement of ``full12`` and of the new chains.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - With the spares and the new chains the flow's final setup reads
       -0.028 ns on five scan-in bounds, from a scan-in pad to a chain head.
       The spares load none of these paths, but they move the clock tree,
       and the hold repair pads the heads in other steps (``p0_rx_data[5]``
       to ``u_bank6.rdata[54]`` gets a ``dlygate4sd3_1`` where it had a
       ``buf_1``). Sign-off read -0.023 ns on the same layout (``c3``).
     - high
     - The chain heads' window is narrow by design, so a step on the routed
       layout trims it: hold cells on a head's scan-in path are taken out,
       or swapped for a shorter delay cell, while the fast-corner delay given
       up fits in the head's hold above +0.07 ns, until its setup reaches
       +0.03 ns. The post-route hold repair keeps 0.03 ns of setup where it
       pads.
     - ``full13``: sign-off setup +0.021 ns (``p1_rx_data[0]`` to the head
       ``u_xbar.g_bank[0].wdata_q[1]``), shift hold +0.066 ns; the trim
       changed 3 cells
   * - S2
     - Every spare flop's ``CLK`` was left floating: the pin is of type
       clock, and the stage tied only signal pins. The trial ``sp1`` had 146
       unclocked registers, which sign-off's structure and constrained
       checks would flag.
     - high
     - The stage ties clock pins too and stops if any spare input is left
       without a tie; ``make spare-report`` fails on a floating input and is
       seen to fail on a damaged copy.
     - ``full13``: ``make spare-report`` finds 3,504 inputs tied in their
       clusters, and its floating-input copy fails
   * - S3
     - ``make power-estimate`` reads the workload activity of an earlier run,
       which names no spare pin, so the timer gave the spares its default
       activity: 0.387 mW more, 99.17 mW against 98.41 mW.
     - low
     - The estimate sets the spares' pins to no activity. Sign-off's own
       power was not affected, since its activity covers every pin.
     - measured in release 5.1: ``make power-estimate STAGE=final`` on a
       copy of ``full13``'s final database with its sign-off activity gave
       98.568 mW (clock trees 8.953 mW) in 2,534 s, 0.23 mW above
       sign-off's 98.34 mW, where the estimate without the fix was 0.76 mW
       above
   * - S4
     - The plan gave 96.9 um as the nearest reach and 100 um for every
       kind, but five kinds reach 101.2 to 107.2 um, since the fill-in step
       measures to cluster centres and a cell lies up to 9 um from its
       centre.
     - low
     - The plan states the measured figures (97.1 to 107.2 um) and the
       cause.
     - ``make spare-report``
   * - S5
     - The spares alone move the cell area by +2.98% (970,123 to 998,992
       um2 on ``full12``'s placement), outside the record's 2% band.
     - low
     - The release sign-off runs with ``--record``, which writes the new
       figures.
     - ``full13`` with ``--record``: cell area 982,973 um2 (+1.3% on
       ``full12``)

Findings of release 5.1
-----------------------

Release 5.1 changes the sync pulse rule by a metal-only ECO on the 5.0
database (the ECO chapter). Before the layout was signed off, the
specification's new text, the interface rows, the ECO method with its script
and sign-off configuration, the spare table and the ECO's first timing
reports were reviewed against the requirements, apart from the work on the
change, with concrete cases. The review ran no layout tool. It traced the 5.0 netlist and DEF of
``full13`` with its own scripts. Runs ``e1`` are the ECO's development trials
on a copy of ``full13``'s build.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - ``make mask-table`` gave the table script options that it does not
       take, and stopped before comparing anything.
     - high
     - The target passes the two streams and the script's own options.
     - ``e1``: 8 of 57 layers changed, all among Metal1 to Metal3 and Via1
       to Via2; ``tests/masks/check_fails.sh`` fails its damaged copies
   * - E2
     - The test patch did not exist yet, so ``eco/apply.sh`` and every step
       after it stopped.
     - high
     - The patch was written from the specification (the ECO chapter).
     - ``make eco-signoff-function``; the bench on the patched copies
   * - E3
     - The ``[frozen]`` table keeps no netlist, so an extra net rerouted on
       Metal1 to Metal3, a swap of like pins or a scan input moved to
       another flop would pass it, and the goals had no
       ``nets_rerouted``.
     - medium
     - A goal holds ``nets_rerouted`` at the plan's six nets. The splice
       holds every net off the list, connections and wiring, and every line
       of the DEF outside its nets, to the start DEF byte for byte, and was
       seen to fail on a start with one moved wire (net ``_003_``).
     - ``e1``: frozen 15 of 15, 6 nets rerouted; ``full14``
   * - E4
     - The start DEF has no fill, so ``[frozen]`` cannot see a fill change,
       and the chapter said it held fill.
     - medium
     - The chapter says that the mask table holds fill and every GDS layer.
       The table fails on a moved Activ fill square.
     - ``tests/masks/check_fails.sh`` in ``full14``
   * - E5
     - Everything was compared with the rebuilt 5.0 and nothing held the
       rebuild to the released build.
     - medium
     - ``make rebuild-check RELEASED=...`` compares the final DEF byte for
       byte and the GDS layer by layer with no layer allowed to change.
     - ``full14`` against ``full13``
   * - E6
     - Setup on the new path (count, 1 mm to the multiplexer, 1 mm back to
       ``sync_out``) read +0.289 ns with the flow's extraction, and
       sign-off reads slews up to 13% slower. No 5.0 figure stood beside
       it.
     - medium
     - The ECO is accepted only on sign-off's timing. ``make eco-timing``
       gives each input pin of the touched nets and the sync registers on
       5.0 and 5.1.
     - ``full14`` slack; the before-and-after table of run record r21
   * - E7
     - ``sync_busy`` runs about 1 mm into one multiplexer gate, and the
       route's antenna report was only written, never read. No diode or
       upper layer is at hand to mend it.
     - medium
     - The route stops on any antenna or router violation.
     - ``e1``: 0 antenna violations; sign-off's antenna check in
       ``full14``
   * - E8
     - The script names the nonzero flag and checks only its fan-in. Two
       nets of 5.0 read exactly the sixteen count flops, and a zero flag
       has the same cone.
     - low
     - The chapter says that the equivalence proof holds the function. The
       script pointed at the other net (``_1885_``) routes clean and fails
       the proof.
     - ``e1``: not equivalent, with the multiplexer named as the suspect
   * - E9
     - The RTL patch said that only a scan shift breaks ``sync_out`` equal
       to ``sync_count != 0``, until the next reset. The first edge with
       ``scan_en`` low brings the two together again, and in that one
       cycle the count decides: a zero count with ``sync_out`` high takes
       a trigger, for a pulse of ``SYNC_LENGTH`` + 1 cycles.
     - low
     - The patch, the ECO chapter and the interface row say so.
     - reading; not simulated
   * - E10
     - The rows on the last high and first low cycle name core cycles,
       which the pins do not fix, and the bench checked pulse counts and
       lengths only within ranges.
     - medium
     - The interface gives the pin view (a frame ending within 600 ns of a
       fall may meet either cycle). The bench checks every pulse's exact
       length and the shortest low time, and a sweep of frame pairs over
       the end of an 80-cycle pulse puts triggers in the last high cycle.
     - the ``commit`` run; the ``last_cycle_restarts`` fault fails it.
       The bench does not assert that the last high cycle was hit
   * - E11
     - The 5.0 text said frames closer than ``SYNC_LENGTH`` cycles, but
       triggers exactly that far apart also hold the pulse. The 5.1 text
       gave no pulse rate.
     - low
     - The specification gives both, with k = ceil((``SYNC_LENGTH`` + 1)
       / P) and the 4,000-cycle example (a pulse every 62.5 us).
     - reading; the ``commit`` run's long-pulse check
   * - E12
     - The rows for a trigger in the first cycle after ``rst_n`` or a
       ``PIPE`` reset described events that cannot happen, and the chapter
       still named release 1.1.
     - low
     - The row says that no trigger can come then, and the chapter names
       5.1 and what 5.0 does.
     - reading
   * - E13
     - The ECO timing report printed each path twice and showed neither
       the trigger's arc through the multiplexer nor the flag's 5.0 load.
     - low
     - The report gives every input pin of the touched nets in both modes.
     - ``make eco-timing``
   * - E14
     - The splice let a route above Metal3 through, to be caught only at
       sign-off.
     - low
     - The splice refuses any wire or via outside Metal1 to Metal3 and Via1
       to Via2, and was seen to fail with Metal2 left off the list.
     - ``e1``

The review found sound: the invariant from reset in function mode (one
writer, one ungated clock root and one reset net for all 17 flops), the new
text against the patched RTL at every pulse boundary, the gate (the flag is
the OR of the count, the trigger's only function load feeds every use, the
scan link stays), the touched nets' 5.0 wiring on Metal1 to Metal3 alone,
the spares' distances and loads, hold, and the cell checks of ``[frozen]``.

Release 5.1 also ran the kit's extra DRC rules for the first time, which S7 of
the 3.0 floorplan review had left open. Run ``extra50`` ran the whole deck,
extra rules included (863 rules, 4,524 s), on the 5.0 GDS of ``full13``: the
extra rules found no marker, so no fix was needed and the ECO's configuration
keeps them on. The main deck's 1,171 ``Pad.fR`` markers (670 on Metal2, 96 on
each of Metal3 to TopMetal1, 117 on TopMetal2) lie where the kit's bond pad
meets the kit's I/O cell, inside cells that sign-off takes as black boxes, and
are not counted. The metal of the design cannot reach them. A later full layout
that wants them gone needs a bond pad of its own with the 7 um of exit metal
that the rule asks for.

Findings of release 6.0
-----------------------

Release 6.0 adds the 32 KB chip ``gaspeite_esc_32k`` beside the 64 KB chip,
both from one RTL, and lays the 64 KB chip out again. Its plan (the
specification's two-chip table, memory map and ID, the interface rows on
A[15], the floorplan document's section on the 32 KB chip, the design file,
the RTL change and the chip configurations) was reviewed against the
requirements with concrete cases, apart from the work on the plan. D1 to D5
were found in the plan before it was written out, and their fixes went into
it. F1 to F8 are the review's findings on the written plan. The review ran no
layout tool. It read the LEF and Liberty views, the trial builds and the
committed cases with its own scripts (run ``review60``). The 32 KB chip's
first placement and routing trials ran while it worked.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The locked 64 KB cases come from several generator calls at
       different core periods (``cuts``, ``resets_rx`` and ``commit`` at
       9,000 ps with a period word, ``throughput`` at 10,668 ps, the rest
       at the 10 ns default), so a generator with one period cannot write
       them again, and 32 KB cases written at 10 ns fail their sync waits
       at 9 ns.
     - high
     - The generator takes a table of each run's period and writes the
       locked set exactly with one call per chip. The 32 KB runs are
       written at 9,000 ps, but ``throughput`` at 10,668 ps: at 9 ns its
       input gives 7.1 core cycles a word, above the 6.0 goal, as on the
       64 KB chip.
     - ``make cases-check`` (both sets byte for byte, a damaged copy
       fails), ``make case-period`` on both design files; ``full15``
   * - D2
     - The plan took T1 as the binding margin, but the worst setup path of
       5.0 and 5.1 is a chain head's scan-in path, which touches no SRAM.
     - medium
     - The floorplan document gives the chain-head window as the binding
       margin of both chips, with its expected and measured figures.
     - ``full15``, ``full16``, run record r22
   * - D3
     - The 5.1 rule written on ``sync_out`` would reverse the 5.1 row for
       the first edge after a scan shift (count 0 with ``sync_out`` high).
     - high
     - The rule is written on the count in ``rtl/esc_regs.v``, and proved
       equal to the 5.1 RTL (the RTL of 40b9066 with the ECO's patch); a
       copy with 5.0's rule does not pass the proof.
     - ``make rtl-equivalence``; ``make scan-sync`` on both final
       netlists
   * - D4
     - Both chips are built with the top cell ``gaspeite_esc``, which the
       testbench instantiates, so a library or GDS holding both would
       clash.
     - medium
     - ``make handoff`` renames the top cell to ``gaspeite_esc_32k`` in
       the 32 KB chip's copies of every view, and its check fails on a copy
       that differs in anything but that name (13 damaged copies).
     - ``make handoff CHIP=32k`` in ``full16``
   * - D5
     - The testbench and the 64 KB cases are locked, so a mutant survivor
       in the shared RTL could get no better test.
     - medium
     - A survivor takes its test in the 32 KB cases; one that only the
       64 KB configuration shows is listed with its reason or a proof.
     - mutant runs ``m64``, ``m32``: 30 of 30 and 20 of 20 on both; the
       two 5.1 survivors (``esc_parser.v:213``, ``esc_rx_port.v:133``) are
       proved equivalent
   * - F1
     - The plan expected the 32 KB read path near +1.2 ns from the
       faster macro, and the chain heads at +0.06 to +0.08 ns of shift
       hold, while r20 records that the repair eats any read-path budget:
       the 6.0 RTL with the 5.0 scripts read +0.047 ns on the 64 KB chip
       and failed shift hold (-0.020 ns).
     - high
     - The read-data flops past their strip's end move to their pins
       before the chains are stitched (``read_flops.tcl``), on both chips.
       The plan states the window from the measured figures and names the
       crossbar merge path as the next margin.
     - trials ``t60b`` (64 KB, +0.439 ns), ``k32`` and ``rf32``; ``full15``, ``full16``
   * - F2
     - The 32 KB chip's pad list, bonding diagram and farthest-bank table
       stayed in the build, and its bond wires were not documented.
     - medium
     - ``doc/pads_32k.rst``, ``doc/bonding_32k.svg`` and
       ``doc/bank_table_32k.rst`` are written by ``make pads`` and ``make
       bank-table`` with ``CHIP=32k``. The wires run 1,758 to 2,285 um
       (64 KB: 1,682 to 2,179), the steepest at 40.0 degrees; the assembly
       house's rules decide whether they can be made.
     - ``make pads-check-final CHIP=32k`` in ``full16``
   * - F3
     - The 32 KB plan's cell area was changed to the scan-swapped figure,
       while the 64 KB plan keeps 3.0's figure before the swap, so the two
       utilizations are not on one basis.
     - low
     - The floorplan document names each basis. The 64 KB plan keeps its
       figure so that its floorplan and check stay as signed off.
     - open: one basis for both chips
   * - F4
     - On banks 4 to 7 (R180, R90) of the 32 KB chip no bank strap lies
       wholly inside the ``VDD!`` band along the pin edge: the strap at
       150 um misses it by 0.5 um, and the one at 190 um overlaps it by
       3.34 um and hangs 0.66 um past the bank edge.
     - low
     - None in 6.0. The straps connect, and sign-off's grid, IR and LVS
       checks judge them.
     - open: straps placed from each bank's pin edge
   * - F5
     - Nothing simulated the interface row on the first edge after a scan
       shift.
     - low
     - ``make scan-sync`` shifts in a count of 0 with ``sync_out`` high,
       with and without a trigger, in test and function mode, and a copy
       gated by ``sync_out`` fails. A count of 3 with ``sync_out`` low is
       not loaded.
     - ``full15`` (64 KB) and ``full16`` (32 KB)
   * - F6
     - The 32 KB configuration lacked the five sync-rule faults, while its
       commit case is its own.
     - low
     - The five faults join it. Each failed the 32 KB bench on a patched
       copy (run ``f32``).
     - sign-off ``faults`` of ``gaspeite_esc_32k``
   * - F7
     - The pad pitch, bond pad spacing, ``Pad.bR`` basis and channel wire
       counts were stated wrongly, and the specification's Pads section
       gave no 32 KB pitch.
     - low
     - Pads every 81 um with 1 um gaps, 11 um between bond pads and
       15.27 um between openings, channels with their clock (94% and
       61%), and the pitch of each die.
     - floorplan check
   * - F8
     - The interface row on a window of more than 32 KB described a case
       that cannot occur (a datagram carries at most 1,500 bytes).
     - low
     - The row gives the case that can occur, two windows at A and
       A + 0x8000.
     - bench ``windows`` (32 KB cases)

The review found sound: the memory map (a write over 0x7FFC to 0x8003 lands
in bank 7 row 511 and bank 0 row 0, and the working counter adds 1 once),
the SPI streams over 0x7FFF and 0xFFFF, the ID bytes, the sync rule at the
pulse's last and first low cycles, the pad-ring and channel arithmetic, the
pin counts of the 512x64, and the 32 KB cases, which the generator writes
again byte for byte. Of the 82 SRAM sub-cells that share a name across the two
macros none differs in its flattened geometry.
