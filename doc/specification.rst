========================================
brc_core fieldbus branch controller core
========================================

brc_core is the branch controller of the Merope-BRC cabinet junction device for IEC 61158 Type 12 networks.
It sits between a gigabit trunk MAC and four 100BASE-TX segment adapters, one for each ring.
Every trunk frame is checked and held in the core.
Each logical datagram in it is clipped to the logical-address windows of each ring, and each ring gets one sub-frame with its share of the datagrams.
When the sub-frames come back from the rings, the core merges their read data and working-counter increments into the held frame and sends the frame on, in trunk order and with a new FCS.

The core runs at 133 MHz (7.5 ns) on IHP SG13G2.
Its timing and power grid are designed on a derated grade that covers 15 years at 125 C junction.
It is planned at about 81,000 placed cells and 18 SRAM macros, in two levels.
The ports, frame formats, register map and the rules seen at the ports are in the interface specification, which the RTL, the reference model and the testbench all follow.

Figures in this document are plan figures or first cuts.
Measured figures are kept with the run records in runs/.


Levels and names
================

These names are fixed, because the sign-off configurations and the locked limits use them.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Name
   * - Top level (module and sign-off configuration)
     - ``brc_core``
   * - Partition, hardened once and placed four times
     - ``ring_engine``, instances ``u_ring0`` to ``u_ring3``
   * - Core clock and its reset
     - ``clk`` (7.5 ns), ``rst_n`` (active low)
   * - APB clock and its reset
     - ``pclk`` (20 ns), ``presetn`` (active low)
   * - Modes
     - ``func``, and ``shift`` with both clocks at 40 ns (25 MHz)
   * - Corners
     - ``slow_1p08V_125C_aged`` (slow, max RC), ``typ_1p20V_25C``, ``fast_1p32V_m40C`` (fast, min RC)
   * - Sizing parameter
     - ``WINDOWS``, windows per ring, 8 (accepted range 8 to 20)

The partition has a single clock (``clk``).
The APB domain exists only in the top.
Ring n of the interface specification is ``u_ringn``.


Data flow
=========

Slots
-----

Two trunk frames are held in the buffers at a time, while the output queue may still hold the end of earlier ones.
A frame owns a slot (0 or 1) from its first word until the merge has read its last word.
It takes the slot when its first beat is accepted at the trunk input port.
Slot s selects holding buffer s in the top, and transmit buffer s and return buffer s in each ring engine.
The parser takes the slots in turn, starting with slot 0 after a core reset, and the merge releases them in the same order, so frames leave in the order they arrived.

A released slot is opened to a new frame only after every ring shows ``sl_done`` low for it.
Without this wait, a short bad frame could take the slot while a ring still shows the previous frame's done flag, and the merge would take that flag for the new frame's.

A frame's path
--------------

In normal operation a frame goes through these steps:

#. The trunk receive slice hands the frame to the parser one 64-bit word a cycle.
   The parser writes trunk word w into word w of holding buffer s, checks the FCS and walks the EtherCAT datagrams at any byte offset.
#. For each logical datagram (LRD, LWR, LRW) the parser broadcasts the header to the four ring engines.
   Four cycles later it broadcasts the datagram's data, realigned so that data byte 0 is in lane 0.
#. Each ring's clip unit compares the header with all of its windows at once and writes a descriptor.
   The descriptor holds the header fields, the overlap mask, and the first and last windowed byte of the datagram.
#. Each ring's assembler writes one sub-frame datagram into transmit buffer s for each trunk datagram that overlaps the ring's windows.
   It also writes one piece-table entry for that datagram into return buffer s.
#. At the frame's last word the parser broadcasts the verdict.
   On a good verdict each ring with work sends its sub-frame to its segment adapter and starts the slot's watchdog.
#. The sub-frame goes round the ring and comes back.
   The receiver checks it and writes the windowed bytes into return buffer s, at the word and lane that the byte has in the trunk frame.
   It writes lane masks for the same words into transmit buffer s, and then reports the slot done.
#. Once all four rings report slot s done, the merge reads the held frame one word a cycle, together with the same word and its masks from every ring.
   It puts the returned bytes over the held ones, adds the working-counter increments, recomputes the FCS and sends the frame.
   It then releases the slot in all four rings.

Units of the top level
----------------------

- **Trunk receive slice.**
  It is a two-entry register slice on the 64-bit AXI4-Stream input.
  It stops the input while no slot is free, while any ring engine reports its assembly queue almost full, and during reset.
- **Trunk parser.**
  It moves one word a cycle.
  It checks the FCS and the length, writes the holding buffer, finds the datagram headers at any byte offset and broadcasts headers, data and the verdict.
- **Holding buffers 0 and 1.**
  The parser writes them and the merge reads them, one word a cycle each.
- **Merge unit.**
  It works on the oldest slot once all four ring engines show it done.
  Each cycle it reads holding-buffer word w and sends a read of word w to the four ring engines.
  The answer is the returned word and two lane masks (returned data, and working-counter increment).
  The lowest-numbered ring that returned a byte provides it, and each ring's increment is added to the held counter, with the carry into the next word where a counter is split over two words.
  A bad frame releases its slot without output.
- **Trunk transmit queue.**
  It has ten entries and the port register, one credit for each of the eleven words that can be in flight over the merge's 9 edges.
  When ``trunk_tx_tready`` is low the merge stops at its issue stage, and no stall wire has to cross the die.
  ``trunk_tx_tready`` only enables the port register's reload and a few pointer flops, so its 2.7 ns input budget leaves the rest of the cycle.
- **APB slave and crossing.**
  The slave runs on ``pclk``.
  A request and acknowledge handshake carries each access into the ``clk`` domain, where a register bus (``cfg_``) reaches the ring engines and the top's own registers.
- **Top registers.**
  They hold the identification, the status, and the frame and error counters.
- **Segment port slices.**
  There is a two-entry register slice on each segment stream, at the die's east end.
  The slices convert between the partition's registered streams and AXI4-Stream at the chip ports.
  The west partitions' segment pins lie up to 3.5 mm from their ports, so on a receive stream the port's valid reaches only the slice's valid flags and ready, and an empty head takes the port's data in every cycle.
- **Reset synchronizers.**
  There is one for each clock.

Units of the ring engine
------------------------

- **Clip unit.**
  It holds ``WINDOWS`` windows (logical start, length, enable) and compares each header with all of them in parallel.
  It writes the descriptor within the header latency given below.
- **Sub-frame assembler.**
  It has a queue for the broadcast beats and writes one sub-frame datagram for each trunk datagram that overlaps the ring's windows.
  The sub-frame datagram spans from the first windowed byte to the last.
  Bytes in gaps between windows go out as the trunk carried them and are left out at the merge by the lane masks.
  The assembler writes the Ethernet and EtherCAT headers with zeroed working counters, and patches the last more bit and the EtherCAT length at the end with byte-masked writes.
  Because each trunk datagram gives at most one sub-frame datagram, each slave counts it exactly once, a sub-frame is never longer than its trunk frame, and the assembler writes at most one transmit-buffer word per trunk word.
- **Segment transmitter.**
  It starts a slot's sub-frame on a good verdict, once the assembler's queued writes for the slot have drained, and sends the slots in trunk order.
  It pads to the Ethernet minimum and appends a fresh FCS.
- **Round-trip watchdog.**
  There is one for each slot, started at the good verdict, with its limit set over APB.
- **Segment receiver.**
  It checks the tag, length and FCS of each returned frame.
  It finds the windowed bytes of each returned datagram by comparing each byte's logical address with the window table, and writes them into the return buffer at their trunk word and lane.
  This is where the byte alignment happens.
  Because it is done at byte rate, the merge needs no shifter and reads one word a cycle at a fixed latency.
  The receiver also writes the lane masks into transmit buffer s.
- **Merge read port.**
  It registers the merge's request and reads return buffer s at word w and transmit buffer s at mask entry w/4, side by side.
  The read data registers sit at the SRAM pins, behind a slot select, and drive the partition's ``rr_`` outputs directly.
- **Configuration.**
  It holds the ring's registers, the window table and the idle status, and answers the ``cfg_`` bus.

The assembler's write queue holds 8 words and its descriptor queue 4 descriptors, and the parser's rate keeps both from filling.
A datagram of length L takes 12 + L trunk bytes and gives at most 12 + L sub-frame bytes, so over any run of datagrams the sub-frame gains at most 7 bytes on the trunk.
In any N cycles of beats the assembler therefore packs at most N + 3 words: 8 bytes a cycle, the 12 header bytes that come with a datagram's first windowed beat, those 7 bytes, and up to 7 bytes already in the open word.
A frame's final word and its two patch writes take two more cycles without beats, and with them N cycles pack at most N + 4 words.
The queue writes one word a cycle into the transmit buffer from the second cycle after a word is packed, and the buffer never refuses it.
A slot's Ethernet header writes come before its first queued word, and the transmitter's reads, the receiver's mask writes and the merge's reads only reach a slot whose queued writes have drained.
After each cycle's write the queue, its staged words and the words just packed therefore hold at most (N + 4) - (N - 2) = 6 words, which short datagrams just before a frame's end reach.
We raise ``sl_almost_full`` at 7, so that a full-rate frame is never stopped, and 2 entries stay spare.
The loop back to the trunk input (8 cycles of beats already taken when the level is counted) does not enter this bound.
A descriptor counts from its header's edge 4 until its last beat reaches the ring, and the next header ends no earlier than the trunk word of that beat, so at most 2 descriptors wait and their threshold of 3 is not reached either.

Special cases
-------------

- On a bad verdict each ring drops its sub-frame and reports the slot done at once.
  A bad frame cannot hold a slot.
- A ring with no windowed datagram in a frame, or with its enable off when the frame started, reports the slot done at the verdict with no ring data.
- When a watchdog expires, a sub-frame that has started is finished from zeros with an inverted FCS, the slot's tag is retired, and the slot is reported lost once the transmitter and receiver are both off its buffers.
  A lost slot gives no data and no counter increment at the merge, and the master sees the working counter short.
- Window writes are accepted only while the ring is idle.
  The enable is latched for each frame at its first word.
  A ring on a quiet trunk is idle as soon as software clears the enable.
- After a core reset the transmitters hold and all returns are discarded for a fixed time.
  This keeps a sub-frame sent before the reset from matching a new tag.

The rules and numbers for these cases, and for both resets, are in the interface specification.


Pipelines and fixed latencies
=============================

The parser and the merge each move one word a cycle, so a 1,518-byte frame (190 words) crosses each of them in 190 cycles.
At the trunk's line rate a word arrives about every 8.5 cycles, and the forwarding delay of the core stays small.

Because the architecture fixes two latencies, pipelining cannot absorb the long routes between the band and the partitions.
Both are counted in ``clk`` edges after the launching register in the top (edge 0).

.. list-table:: Header to descriptor (limit 4 edges)
   :header-rows: 1
   :widths: 10 45 45

   * - Edge
     - Register
     - Where
   * - 0
     - Parser broadcast register
     - top, middle of the band
   * - 1
     - Ring engine input register (``bc_``)
     - partition pins
   * - 2
     - Window compare results
     - clip unit
   * - 3
     - Clipped range and overlap mask
     - clip unit
   * - 4
     - Descriptor written
     - clip unit

.. list-table:: Merge read to trunk output (limit 9 edges, neighbour ready)
   :header-rows: 1
   :widths: 10 45 45

   * - Edge
     - Register
     - Where
   * - 0
     - Merge issue register
     - top, middle of the band
   * - 1
     - Ring engine input register (``mr_``)
     - partition pins
   * - 2
     - Return and transmit buffers capture the address
     - SRAM column
   * - 3
     - Read data registers (``rr_`` outputs)
     - SRAM pins
   * - 4
     - Merge input register, and the slot select of the held word
     - top, middle of the band
   * - 5
     - Lane select and each lane's counter sum with its carry out
     - merge
   * - 6
     - Carry from the lane below and byte alignment
     - merge
   * - 7
     - CRC term of the aligned word
     - merge
   * - 8
     - CRC state, FCS insertion and output selection
     - merge
   * - 9
     - Trunk output register
     - trunk port

Edges 1 and 4 each cross the band in one cycle, over up to about 1.6 mm between the middle of the band and the far end of a partition's bus pins.
The header path has no spare edge.
The merge path had one. The first placement found the lane select and the 64-bit CRC in one cycle 6 ns short, so they now have a register between them and the path takes 8 of its 9 edges.
The routed top t13 then found the carry, the byte alignment and the CRC of edge 6 still 1.7 ns short at the slow aged corner, so the aligned word is registered at edge 6 and the CRC moves to edge 7, inside the same 8 edges.
The routed top t18 then found the aligned word's CRC term, the state's term and the FCS insertion of edge 7 1.8 ns short (``m6_shifted`` to ``m7_data``), so the word's term is registered at edge 7 and the state, the FCS insertion and the output selection move to edge 8.
The path now takes all 9 edges and has no spare edge; the transmit queue grows to ten entries.
At global route (t20) the state's XOR tree, the FCS insertion and the output selection were still 0.8 ns short, so the state's term (the state advanced over a word of zeros) is registered beside the state, computed from the next state, and edge 8 keeps one XOR ahead of the FCS insertion.
The CRC is split by linearity into a term of the held state and a term of the aligned word, and a frame's first word swaps the state's term for a constant of its shift.
Release 1.1 still missed edge 8 by 0.77 ns at the slow aged corner, from the shift through the start constant's decode, the lane position add and compare of the FCS insertion, into the output register.
The start constant and each lane's byte selects are therefore decoded from the control of edge 6 and registered at edge 7 beside the control, so that the FCS bytes reach the output register through one AND-OR.
The FCS word takes its FCS bytes from the CRC computed in its own cycle, and the word after it takes the rest from the held state.
Release 1.4 missed edge 8 by 0.30 ns from the first-word flag through the 32-bit select of the start constant or the state's term into the state's tree.
When a frame's first word reaches edge 7, the state's term is therefore cleared and the start term takes the constant, and at other words the start term is zero, so that edge 8 XORs three registers with no select ahead of the tree.
A frame's first word always counts in the CRC, so a cleared term is never read with a word of the previous frame.
At edge 4 each ring's 16 mask bits are picked from its 64 by a one-hot select of the word's low bits, registered at edge 3 with the ring's ok flag folded in, one copy for each ring.
The routed top t41 had found the two word bits driving all 64 selects through eight buffers, 1.5 ns short.
A ring that is not ok for the frame therefore returns an empty mask.
Both latencies are checked by assertions in the RTL, which all bench runs exercise.

The partition boundary is registered on both sides.
Each partition input goes straight to a register and each output comes straight from one, except ``clk``, ``rst_n`` (the asynchronous clear of the partition's reset stage), ``scan_en`` and ``scan_mode``.
This keeps the partition's part of each die-crossing path short and fixed, and leaves the top most of the period for the route.
In ``func`` the partition's ``scan_en`` has five ``clk`` periods for setup, as at the top, because it stays low in functional operation (RTL assertion ``scan_enable_low_in_function`` at both levels).

.. list-table:: First-cut budget of a die-crossing path (7.5 ns)
   :header-rows: 1
   :widths: 50 50

   * - Part
     - Budget
   * - Top register, route and repeaters to the partition pin
     - 4.5 ns (external delay at the partition's inputs and outputs)
   * - Partition pin to register, or register to pin
     - 2.78 ns (7.5 - 4.5 - 0.22 ns setup uncertainty)

At about 0.5 ns/mm for a repeated route, 1.6 mm take about 0.8 ns.
The top's share leaves room for clock-to-output, slew and the 7% derate.
These partition port budgets are the project's and are confirmed or moved by the ``brc_core`` placement run.


Memories
========

All 18 memories are RM_IHPSG13_1P_256x64_c2_bm_bist (784.48 x 118.78 um, one port, bit-masked writes, signal pins on Metal2 along the bottom edge, supply pins on Metal4, obstructions on Metal1 to Metal4).
Each sits behind the wrapper ``brc_sram_256x64``, which ties A_DLY high and holds the BIST port off.

.. list-table::
   :header-rows: 1
   :widths: 22 15 8 27 28

   * - Memory
     - Where
     - Count
     - Written by
     - Read by
   * - Holding buffers 0 and 1
     - top
     - 2
     - parser, a word a cycle
     - merge, a word a cycle
   * - Transmit buffers 0 and 1
     - each ring engine
     - 8
     - assembler (sub-frame), receiver (lane masks)
     - transmitter (sub-frame), merge read port (lane masks)
   * - Return buffers 0 and 1
     - each ring engine
     - 8
     - assembler (piece table), receiver (data by lane)
     - receiver (piece table), merge read port (data)

The ring engine's buffers are laid out by word as follows.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Buffer
     - Words
     - Content
   * - Transmit buffer s
     - 0 to 189
     - the sub-frame, byte 0 in lane 0 of word 0
   * - Transmit buffer s
     - 192 to 239
     - lane mask entries, entry e covering trunk words 4e to 4e+3 (layout as ``rr_mask`` in the interface specification)
   * - Return buffer s
     - 0 to 189
     - returned bytes at their trunk word and lane, gap bytes and working-counter bytes included
   * - Return buffer s
     - 192 to 255
     - piece table, two entries a word (even entry in bits 31:0, odd in 63:32)

A piece-table entry holds the trunk byte offset of the datagram's first windowed byte (bits 10:0) and of its working counter (bits 21:11).
Bits 31:22 are zero.
There is one entry per sub-frame datagram.
At most 115 datagrams with at least one data byte fit in a 1,518-byte frame (16 header bytes, then 13 bytes or more per datagram, then the FCS), so the 128 entries never overflow.

The lane masks are kept clear of the sub-frame area, because slaves forward on the fly and a return starts while the sub-frame is still being sent.
The receiver writes all mask entries of a returned frame in order, and no clearing step is needed.
While a return overlaps the sending of its sub-frame, the transmitter's word reads and the receiver's mask writes share transmit buffer s's port.
The transmitter needs the port once per eight bytes sent, and the receiver writes at most 48 mask entries for a frame.
The port has ample free cycles for both, and when both want it in the same cycle the transmitter reads and the mask write waits one cycle.

The SRAM read is the slowest step of the merge path.
The kit's Liberty gives a clock-to-output of about 5.2 ns at slow_1p08V_125C, which becomes about 5.9 ns with the 7% grade derate and 5% OCV.
With the capturing register's setup and the 0.22 ns uncertainty this uses about 6.4 ns of the 7.5 ns period, which leaves about 1.1 ns.
Every read data register therefore sits at the SRAM pins.
The ``rr_data`` and ``rr_mask`` registers each have one 2:1 slot select in front of them, because two SRAMs (slot 0 and slot 1) feed each.
That select is the only logic before a read data register, and its mux level takes about 0.3 ns of the 1.1 ns margin.
The ``rr_`` registers load in every cycle, because the top samples them only at the fixed latency after its request.
On the way in, every access but the merge read passes one register stage in front of each SRAM, and write data and mask leave that stage with no logic after it.
The merge read reaches the SRAM from its request register at the partition pins, so address, enable and write keep one 2:1 select after the stage, and a staged access that meets a merge read waits one cycle.
The data and mask inputs need about 1 ns of hold at the slow corner, which hold repair covers with delay cells.
These are estimates from the kit's Liberty, before placement.


Window count
============

``WINDOWS`` sets the number of window registers, clip comparators and receiver address matches in each ring engine.
It moves the partition's size more than any other choice, and throughput does not depend on it.
We planned 16 windows and accepted any count from 8 to 20.

The first synthesis estimate put the partition at about 31,800 cells with 16 windows and about 20,000 cells with 8, against the 17,000 planned.
By the same estimate each window costs about 1,000 cells and 84 flops.
We therefore set ``WINDOWS`` to 8, the lowest count in the accepted range.
Window registers exist for windows 0 to 7 only, and the interface specification lists the offsets that are not mapped.


Floorplan
=========

The floorplan follows the data flow.
Two rows of two partitions are separated by a horizontal band of top-level logic that runs the full width of the die.
The trunk enters at the west end of the band, the segment streams leave at its east end, and the broadcast, merge read and return buses run along it.

Derived sizes
-------------

These are first-cut figures from the planned 17,000 partition cells.
The partition and the die outline will be recomputed from the placed design with ``WINDOWS`` at 8, so they will follow the synthesized area rather than the plan.
The outline joins the locked targets at RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Quantity
     - Derivation
     - First cut
   * - Partition SRAM area
     - 4 x 784.48 x 118.78 um
     - 0.37 mm2
   * - Partition cell area
     - 17,000 cells with 2,500 to 3,000 scan flops
     - 0.31 mm2
   * - Partition core area
     - (0.31 + 0.37) mm2 / 0.56
     - 1.21 mm2
   * - Partition outline
     - W = 1.6 H + 243.5 um from the die aspect below, W x H = 1.21 mm2
     - 1,525 x 800 um
   * - SRAM column
     - 784.48 um plus a 20 um halo each side
     - 825 um wide
   * - Partition logic area
     - east of the SRAM column
     - 700 x 800 um
   * - Band height
     - 118.78 um holding buffer plus 90 um logic rows above and below it (holding buffer 1), or 155 um of rows below it, its 10 um halo on both sides and a 4 um partition halo on both band edges (holding buffer 0)
     - 300 um
   * - Channels
     - between partitions and at the die edges, at most 40 um
     - 35 um
   * - Die width
     - 2 x 1,525 + 3 x 35 um
     - 3,155 um
   * - Die height
     - 2 x 800 + 300 + 2 x 35 um
     - 1,970 um
   * - Aspect
     - west to east
     - 1.60 : 1

The partition outline follows from two conditions.
The die width (2W + 3c) must be 1.6 times the die height (2H + b + 2c), with channel c = 35 um and band b = 300 um, which gives W = 1.6 H + 243.5 um.
The partition area W x H must be 1.21 mm2, which gives H = 798 um and W = 1,521 um, rounded to 1,525 x 800 um.

The synthesized partition at ``WINDOWS`` = 8 is larger than the plan, so the outline was recomputed from its floorplan database (run r6), which holds the synthesized cells with their scan flops and the SRAMs.
The band is 302.4 um high, 80 rows.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Quantity
     - Derivation
     - From synthesis
   * - Partition cell area
     - 35,142 cells, 5,208 of them scan flops
     - 0.591 mm2
   * - Partition core area
     - (0.591 + 0.373) mm2 / 0.56, rounded to whole rows
     - 1,788.00 x 963.90 um, 1.7235 mm2 (55.9%)
   * - Partition outline
     - core plus 4.8 um at the sides and 3.78 um at the top and bottom
     - 1,797.60 x 971.46 um
   * - Die
     - 2 x 1,797.60 + 3 x 35 by 2 x 971.46 + 302.4 + 2 x 35 um
     - 3,700.20 x 2,315.32 um
   * - Aspect
     - west to east
     - 1.598 : 1

Placement
---------

Coordinates are the lower-left corners in um, with the origin at the die's lower-left corner.
The west partitions are mirrored, so that the bus pins of all four partitions lie in the middle 1,614 um of the band (x = 1,043 to 2,657), and the units that reach all four partitions can stay compact there.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Instance
     - Position
     - Orientation
     - Lower-left corner
   * - ``u_ring0``
     - north-west
     - MY
     - (35.04, 1,308.86)
   * - ``u_ring1``
     - north-east
     - R0
     - (1,867.68, 1,308.86)
   * - ``u_ring2``
     - south-west
     - R180
     - (35.04, 35.00)
   * - ``u_ring3``
     - south-east
     - MX
     - (1,867.68, 35.00)
   * - Holding buffer 0
     - band, west end, at the band's north edge
     - R0
     - (14.88, 1,175.58)
   * - Holding buffer 1
     - band, east end, west of the east partitions' segment pins
     - R0
     - (2,733.60, 1,099.98)

- The band runs from y = 1,006.46 to y = 1,308.86 um.
  All four partitions have their pin edge on the band: the north row is R0 or MY, the south row MX or R180.
  Mirroring about the vertical axis moves a west partition's SRAM column and its bus pins to its east side, next to the vertical channel.
- Each partition has its four SRAMs in one column on its west side (east side when mirrored).
  The two buffers of a role face each other across a channel of 128.52 um: slot 0 is mirrored (MX) with its pins on top, and slot 1 stands above it in R0 with its pins below.
  The return pair stands above the channel along the pin edge, and the transmit pair at the partition's north edge.
  Each pair's channel holds only that pair's read registers, slot selects and input stage registers, placed under their pins after global placement, so that no net runs between two channels.
  Metal4 is obstructed over each SRAM, so nets that cross the column use TopMetal1.
- All partition pins are on the band-facing edge.
  The trunk-side buses (``bc_``, ``mr_``, ``rr_``, ``sl_``, ``cfg_``, 383 pins) lie under the SRAM column, at x = 14 to 790 um of the partition, and the segment streams at x = 1,727 to 1,748 um.
  On Metal2 and Metal4 at 0.48 um pitch, 825 um offer about 1,700 tracks for each layer.
  In die coordinates the west partitions' bus pins lie at x = 1,043 to 1,818 um and the east partitions' at x = 1,882 to 2,657 um.
  Inside the partition, Metal3 and Metal5 are obstructed along the pin edge up to 2.52 um, below the core's first row.
  The top reaches a pin from the layer above as well, and in t23 its via pads touched the partition's own Metal5 wires there (75 LVS faults at 0.42 um inside the north partitions).
  The partition's abstract leaves the strip open on both layers, once a script has found no Metal3 or Metal5 shape of the layout inside it, so the top's router may place its via pads there.
  The west partitions' segment pins lie at x = 85 to 106 um, at the band's west end.
- The two holding buffers lie at the band's two ends, where no partition has bus pins, with their pins facing south.
  Only the trunk streams, the west partitions' segment streams and the buffers' own nets pass over them.
  In the earlier unmirrored floorplan every place on the centre line was under or between bus pins, and runs t3, t9, t10 and t13 overflowed over whichever buffer stood there.
- Holding buffer 1 lies on the band's centre line.
  Holding buffer 0 lies at the band's north edge, 14 um below the north partition's pin edge (both halos), so that the 155 um of logic rows under it take its read and write registers, both trunk port slices and the output queue in one piece.
  On the centre line (release 1.0) the output queue spread over both sides of it, with 55 to 57 of each entry's 146 cells above it and its clock gate below.
  The gated clock nets then ran 540 to 910 um round the buffer from an ``sg13g2_slgcp_1``, the entries' clocks came 1.22 ns after the mean, and the router's leftovers (836) lay under its pins.
  ``u_ring0``'s 23 segment stream nets have their pins above it. In t31's global route 19 of them run west through the 15.3 um strip between the die edge and the buffer, which also holds a Metal2 supply stripe and two TopMetal1 straps, and then down into the rows; the other 4 run east in the 14.5 um gap above it (about 33 Metal3 tracks).
  Moved (run t31), global routing went from 109 to 11 tracks of overflow and from -0.917 to -0.066 ns after repair. t31 also carries the repair at global route with ``scan_mode`` free, which release 1.0 did not, but every congested gcell of the release lay west of x = 830 um, most on holding buffer 0's pin row, and its worst path was the output queue's.
- The trunk port slices sit in the logic rows under holding buffer 0, next to the trunk pins: the receive stream's pins in the upper half of those rows and the transmit stream's in the lower half.
  The read data registers of each buffer sit in the rows under its pins.
- The parser, the merge with its output queue, the configuration bridge and the APB slave are placed in the middle of the band, between the west and the east bus pins.
  The APB slave and the crossing sit in the upper rows at the vertical channel, where the APB and clock pins come down.
- The segment port slices are at the band's east end, next to the east edge.

Band cuts
~~~~~~~~~

Every net between a unit and a pin on opposite sides of a vertical cut of the band must cross that cut.
The table counts those nets at five cuts, with the parser placed at about x = 1,250 to 1,850 um and the merge at about x = 1,850 to 2,450 um.
A bus of pins spread over the pin column is counted in proportion to the pins on the far side of the cut.
Nets inside one unit are not counted, so the parser and the merge have to stay compact.
Synthesized, the merge with its output queue is about 0.16 mm2, the parser about 0.10 mm2 and the bridge and APB slave 0.02 mm2, which at the placement density of 0.52 take about 1,730 um of the band.
An inclusive placement region between the holding buffers' keep-outs (x = 810 to 2,724 um) was tried to hold them there (run t15), but the global placer stopped on it with GPL-0301, counting 423,655 um2 of fixed cells in a region that holds none, so the units are placed without a region and the counts are checked on each run's placement and global route.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Nets (count)
     - x = 900
     - x = 1,500
     - x = 1,850
     - x = 2,200
     - x = 2,900
   * - trunk receive, slice to parser (75)
     - 75
     - 75
     - 0
     - 0
     - 0
   * - trunk transmit, output queue to slice (75)
     - 75
     - 75
     - 75
     - 0
     - 0
   * - broadcast, parser to four partitions (161)
     - 0
     - 161
     - 161
     - 161
     - 0
   * - merge read request (10)
     - 0
     - 10
     - 10
     - 10
     - 0
   * - read response, west partitions (2 x 128)
     - 0
     - 149
     - 256
     - 0
     - 0
   * - read response, east partitions (2 x 128)
     - 0
     - 0
     - 0
     - 149
     - 0
   * - configuration, bridge at the centre (42 shared, 35 a partition)
     - 0
     - 112
     - 112
     - 112
     - 0
   * - slot status and release (2 shared, 5 a partition)
     - 0
     - 12
     - 12
     - 12
     - 0
   * - west partitions' segment streams (2 x 23)
     - 46
     - 46
     - 46
     - 46
     - 46
   * - holding buffer 0 (address and enables 10, shared write data 64, read data 64)
     - 138
     - 138
     - 138
     - 64
     - 64
   * - holding buffer 1 (address and enables 10, read data 64)
     - 0
     - 0
     - 10
     - 74
     - 74
   * - scan chains and enables of the west partitions (34)
     - 34
     - 0
     - 0
     - 0
     - 0
   * - total
     - 368
     - 778
     - 820
     - 628
     - 184

The band is 302.4 um high.
Away from the holding buffers a cut offers 720 Metal3 tracks, 685 Metal5 tracks between the grid straps and 65 TopMetal2 tracks, 1,470 in all.
Global routing keeps half of Metal3 and 85% of the layers above for signals, about 995 tracks, so the worst cut (x = 1,850) is 82% full before the units' own nets.
Through a holding buffer only Metal5 and TopMetal2 pass over the macro, and Metal3 in the logic rows beside it, about 800 tracks for global routing. At holding buffer 0 the rows are all below it, and Metal3 also passes in the 14 um gap above it.
The cut through holding buffer 0 (x = 900) carries 368 nets and the one through holding buffer 1 (x = 2,900) 184.

Before the partitions were mirrored, the west bus pins lay at x = 49 to 824 um.
The merge and the parser then spread over x = 0 to 2,700 um, and 1,000 to 1,300 routed wires crossed each cut between x = 700 and 2,400 um (run t13).

Two further ways to cut the crossings were weighed and not taken.
Combining each pair of rings' return words near their pins would have taken the merge path's spare edge, which the CRC term now takes, and about 130 fewer nets at x = 1,500 and x = 2,200, but it moves the lane selection and the counter addition of the merge into a new unit after RTL freeze.
Keeping the top's own nets out of the partitions' area on TopMetal2 leaves those tracks to the power straps, and the count above does not use them.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 15 55 30

   * - Edge
     - Interfaces
     - Pins
   * - West
     - trunk in and trunk out, at the band
     - 150
   * - East
     - segments 0 to 3, at the band
     - 92
   * - North
     - clocks, resets and APB, above the vertical channel
     - 85
   * - South
     - scan, 32 pins in each edge channel and 14 under the vertical channel
     - 78

The north pins reach the band only through the 35 um vertical channel, because the partitions use all layers up to TopMetal1 and TopMetal2 runs west to east.
The channel offers about 72 tracks on each of Metal2 and Metal4 and 10 on TopMetal1.
The 85 north signals and the clock trunk fill about 60% of its vertical tracks.
The pins are spread along the north edge and brought to the channel along the north edge channel on Metal3 and Metal5.


Clocks and resets
=================

Core clock
----------

``clk`` enters at the north edge above the vertical channel and runs down the channel on Metal4 to the band's centre.
From there it is a balanced tree to the four partition clock pins.
The holding buffers' clock pins are taken off the balance and clocked about 1 ns ahead of the registers: an SRAM's read takes 5.86 ns from its clock at the slow aged corner, its inputs have over 4 ns to spare, and the tree builder's delay chain had put its clock 1.17 ns after its read registers' (top t39).
Each partition's clock pin lies 898.56 um from the west side of its abstract, 0.24 um from its centre line, so the clock pins lie at die x = 934.08 um (west partitions, mirrored) and 2,766.24 um (east partitions), 916 um either side of the core clock pin at x = 1,850.10 um.
Because Metal1 to Metal4 are blocked over the SRAMs, the branches run in the logic rows:

- 105 um on Metal4 up to the upper row, or down to the lower row,
- 916 um on Metal5 along the row, west or east,
- 45 um on Metal4 to the partition's clock pin.

Every branch is about 1,066 um long.

The clock trunk, from the core clock pin to each partition's clock pin and inside the partition down to the last branch before the leaf buffers, is routed on Metal4 and Metal5 at 0.40 um (twice the minimum width) by a non-default rule.
A script reports the layer and width of each trunk segment for each run.
The top's tree is balanced against the partitions' clock latency from their timing views, and our flat timing script checks both levels together.

Trunk pin access
~~~~~~~~~~~~~~~~

A trunk net has to leave the trunk layers or the rule's width only where it meets a pin.
The clock-trunk report therefore passes a wire, via or patch off Metal4 and Metal5, or narrower than the rule, when all of it lies within 1.04 um of a pin of its net, and counts anything further out as a miss.
The allowance is the longest reach that the layout rules force between a pin and the first point at which a 0.40 um wire can start on a Metal4 track.
The partition's clock pin, as the top reaches it, sets the figure, and the buffers' own pins need 0.42 um of it.
The report uses the one figure at both levels.

The trunk buffers are ``sg13g2_buf_16``, the widest buffer of the kit.
Our tracks on Metal1 to Metal5 start at 0 with pitches of 0.48 um in x and 0.42 um in y, and the site, the 3.78 um row (nine y pitches) and the core origin are on the same grid, so every cell has the same place relative to the tracks.
Pin A is crossed by two Metal2 and Metal4 tracks and by one Metal3 track in either row orientation, and the Metal1 pad of Via1 fits inside the pin at both crossings.
Via1, Via2 and Via3 therefore stack inside the pin, and the rule's wire leaves the top of the stack on the pin's own Metal4 track.
Pin X offers eight such points at x = 1.92 to 2.88 um, so the input and output trunks of one buffer leave it at least 7.68 um apart, far more than the 0.82 um that two rule wires need between their centres.
The smaller buffers and ``sg13g2_inv_1`` also have such a point inside each pin, in every orientation.
What is left off the trunk layers is the minimum-area patch on Metal2 and Metal3.
The via pad covers 0.145 um of its 0.72 um on one side of the via, so the patch reaches 0.575 um on the other, 0.42 um beyond the edge of pin A.

Inside the partition the rule's wire starts on the clock pin itself.
At the top the pin lies against the partition abstract's Metal4 blockage, which starts at the edge.
A 0.40 um wire cannot enter the blockage beside the 0.20 um pin, so it ends at the rule's spacing outside the edge, and its centre line stops half its width further back.
From there a wire of the layer's own width runs along the pin's track onto the pin.
The point where the width changes lies on a Metal3 and Metal5 track, which can add up to one y pitch.
On the present floorplan this point is 0.98 um from the edge of the north partitions and 0.70 um from the edge of the south partitions.

.. list-table:: Reach of pin access (um)
   :header-rows: 1
   :widths: 70 30

   * - Figure
     - Value
   * - Track pitch on Metal1 to Metal5, x and y
     - 0.48, 0.42
   * - Rule on Metal4, width and spacing
     - 0.40, 0.42
   * - Pin A of ``sg13g2_buf_16`` on Metal1, x and y in the cell (mirrored y in parentheses)
     - 10.26 to 11.44, 1.52 to 1.85 (1.93 to 2.26)
   * - Via stack on pin A, x and y in the cell (mirrored y in parentheses)
     - 10.56 or 11.04, 1.68 (2.10)
   * - Via1 pad on Metal1
     - 0.29 x 0.21
   * - Metal2 and Metal3 minimum area, as length at 0.20 um width
     - 0.72
   * - Patch beyond pin A, 0.72 − 0.145 − 0.16
     - 0.42
   * - Partition clock pin on Metal4
     - 0.20 x 0.80
   * - Centre line of the 0.40 um wire outside the partition edge, 0.42 + 0.20
     - 0.62
   * - Allowance, 0.62 + one y pitch
     - 1.04

APB clock and crossing
----------------------

``pclk`` serves only the APB slave and the APB side of the crossing, in the upper logic row at the gap.
It is asynchronous to ``clk``.

The only asynchronous crossing is between the APB slave and the core's register bridge.
The request and acknowledge pass through two-flop synchronizers (``brc_sync_bit``).
The address, write data and write flag are held steady in registers while the request is up, and paths from them into the ``clk`` domain are held to a maximum delay of 7.5 ns.
The synchronized request reaches the core no earlier than one full ``clk`` period later, so the core always captures settled values.
A core reset sets a flag on the APB side asynchronously, which makes each access end with an error while the core is in reset.

Resets
------

Each clock domain has its own reset.
Both are asserted at once, without a clock edge, and released on their own clock.

- ``rst_n`` goes through one reset synchronizer (``brc_reset_sync`` on ``clk``).
  Its output drives the ``rst_n`` of each partition and, in the top, one more reset stage of the same form.
  Each partition has the same single stage on its ``rst_n`` input.
  The input of each stage also asserts the stage's output directly, through an AND gate.
  The release of the synchronized reset is timed to each stage as a recovery path, so all four engines and the top leave reset in the same cycle, on the third ``clk`` edge after ``rst_n`` rises.
- ``presetn`` goes through one reset synchronizer on ``pclk`` and one more reset stage of the same form as the core's, whose input also asserts its output through an AND gate.
  ``presetn`` reaches only the synchronizer, so it crosses into the APB flops through two ``pclk`` stages.
  The APB side leaves reset on the third ``pclk`` edge after ``presetn`` rises.
- Control flops use an asynchronous active-low reset from their local stage.
  Data-path registers that need no reset (SRAM read data, pipeline data, the crossing's address and data) have none.
- ``scan_mode`` bypasses the reset synchronizers and stages, so that the tester controls the resets directly.

A core reset alone returns every flop with a reset in the top and the four partitions to its reset value, clears the window tables and drops the frames in flight.
It also sets a flag on the APB side asynchronously, so that each APB access ends with an error and no effect until the core is out of reset and the request has been withdrawn.
An APB reset alone clears only the APB side and its request, and the core keeps running with its registers and tables.
The port behaviour of each reset is specified in the port and register description (Resets).

The direct paths matter in a simulation whose registers start at random values, where a synchronizer or stage that starts high is cleared only at its first clock edge.
On the APB side the domain is then in reset from time zero while ``presetn`` is low.
In the ``clk`` domain the synchronizer has no such path, so its output, and with it the core reset, can stay released in such a simulation until the first ``clk`` edge.


Power grid
==========

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Level
     - Layer
     - Use
   * - ``ring_engine``
     - Metal1
     - standard-cell rails
   * - ``ring_engine``
     - Metal5
     - straps across the SRAMs' Metal4 supply pins, and two pairs of core straps in each SRAM's rows beside the macro, each midway between two rails and joined to TopMetal1; the channels have none, since their buses need Metal5 (laid out from release 1.7 on; release 1.6 had no core straps)
   * - ``ring_engine``
     - TopMetal1
     - straps, which are the partition's supply pins
   * - ``brc_core``
     - Metal1
     - standard-cell rails in the band
   * - ``brc_core``
     - Metal5
     - straps in the band, also across the holding buffers' supply pins
   * - ``brc_core``
     - TopMetal1
     - straps in the band
   * - ``brc_core``
     - TopMetal2
     - straps over the whole die, joining the partitions' TopMetal1 pins, which are the core's supply pins

Signals route up to TopMetal1 in the partition and up to TopMetal2 in the top.
The supply nets are VDD and VSS, and the SRAMs' VDD!, VDDARRAY! and VSS! pins join them.

The static IR drop limit of 3% per rail is shared out between the levels, because their drops add.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Level
     - Share of the 3%
     - At 1.20 V
   * - ``ring_engine``
     - 2.0%
     - 24 mV
   * - ``brc_core``, own grid
     - 1.0%
     - 12 mV

The drop is computed with the activity of the bench's workload run over its traffic, from the first trunk beat to the last output word (FIGUREs traffic_start_ns and traffic_end_ns), which leaves out the post-reset hold.
DC current density in the grid must stay within 70% of the technology LEF's limits.
A project script checks it from the current files of the sign-off run.
With the installed kit the limits are these.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Layer
     - Technology LEF
     - Our limit (70%)
   * - Metal1
     - 1 mA/um
     - 0.7 mA/um
   * - Metal2 to Metal5
     - 2 mA/um
     - 1.4 mA/um
   * - TopMetal1
     - 15 mA/um
     - 10.5 mA/um
   * - TopMetal2
     - 16 mA/um
     - 11.2 mA/um
   * - Via1 to Via4
     - 0.4 mA a cut
     - 0.28 mA a cut
   * - TopVia1
     - 1.4 mA a cut
     - 0.98 mA a cut
   * - TopVia2
     - 10 mA a cut
     - 7.0 mA a cut


Derated grade
=============

The chip is specified for 15 years at 125 C junction, and the kit's corners do not include aging.
The grade script ``scripts/grade.py`` derives the long-life grade from the installed kit into build/grade/.
Every make target that reads the grade depends on its files: synthesis, the clock tree, the timing and hand-off views, the project's own checks and CI.
make therefore runs the script in every build that lacks the grade, and again whenever the script or one of the kit files below is newer than its outputs.
Nothing it writes is committed.

The script reads three files of the kit, under ``$PDK_ROOT/ihp-sg13g2/libs.ref``:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Kit file
     - What is read
   * - ``sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib``
     - every timing arc's delay, transition and constraint tables, and the transition limits
   * - ``sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib``
     - the same for the SRAM
   * - ``sg13g2_stdcell/lef/sg13g2_tech.lef``
     - each routing layer's minimum width and spacing, and the DC current density of every routing layer and of every via between two routing layers

It writes four files:

.. list-table::
   :header-rows: 1
   :widths: 38 32 30

   * - File
     - Content
     - Read by
   * - ``sg13g2_stdcell_slow_1p08V_125C_aged.lib``, ``RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C_aged.lib``
     - the slow corner ``slow_1p08V_125C_aged``
     - synthesis, placement, the clock tree and repair, the slow timing views, the sign-off configurations, the flat timing and scan shift scripts
   * - ``clock_trunk_ndr.tcl``
     - the non-default rule ``clock_trunk``
     - the clock tree step, and the clock-trunk report, which judges the widths against it
   * - ``current_density.csv``
     - each layer's limit and 70% of it
     - the current-density check

Each figure follows from the statement of work as below.

- **Aging.**
  Slow-corner cell delays must be 7% longer, on data and clock, beyond the on-chip variation derate.
  The script multiplies every value of every cell_rise, cell_fall, rise_transition and fall_transition table of both libraries by 1.07.
  Clock buffers and clock gates are cells of the same library, so the one factor covers the clock tree as well as the data paths.
  Output transitions grow with the delays, so each following stage also sees the slower input edge.
  The setup, hold, recovery and removal tables (rise_constraint and fall_constraint) are multiplied by the same factor, because a register's own checks come from the same aged transistors.
  A value at or below zero is kept, so aging never makes a check easier.
  Power, capacitance and the table indexes are left as the kit gives them.
  The library and its operating conditions are renamed ``slow_1p08V_125C_aged``.
- **On-chip variation on top.**
  The 5% derates are in the constraints (``set_timing_derate -early 0.95`` and ``-late 1.05``) and act on the aged delays, so a late path at the slow corner takes 1.07 x 1.05 = 1.124 times the kit's delay.
- **Transition limits.**
  The kit's slow Liberty allows 2.507 ns on every standard-cell pin and 1 ns on the SRAM's data pins.
  The script lowers every max_transition and default_max_transition above 0.9 ns to 0.9 ns.
  The kit's tighter 0.595 ns on the SRAM's address, enable and mask inputs stays.
  A Liberty limit belongs to a pin and cannot tell a clock net from a data net, so the clock limit is set in the constraints.
  Each mode's SDC at both levels sets ``set_max_transition 0.9`` on the design and ``set_max_transition -clock_path 0.45`` on every clock, at every corner.
- **Clock trunk rule.**
  The trunks must run on Metal4 and Metal5 at twice the minimum width.
  The technology LEF gives both layers a minimum width of 0.20 um and a spacing of 0.21 um, so the rule sets 0.40 um and 0.42 um on both.
  The other layers keep their minimum width and spacing, because the trunk reaches them only at pins.
  Under the LEF's spacing table a 0.40 um wire already blocks the neighbouring 0.48 um tracks, so the doubled spacing costs no track and halves the coupling to the nearest signal.
  The clock tree step puts the rule on the trunk nets, from the core clock pin to each partition's clock pin and, inside the partition, down to the last branch before the leaf buffers.
- **Current density.**
  The grid's DC current density must stay within 70% of the technology LEF's limits.
  The script takes the single DCCURRENTDENSITY AVERAGE value of each routing layer (mA/um of width) and each via layer (mA a cut) and writes 70% of it.
  The resulting limits are in the table in Power grid.

The script stops with the file, line and cause when it cannot parse a kit file.
That covers a Liberty group or comment that does not close, text after the library group, a table without exactly one values attribute or with a value that is not a number, a table kind in a timing arc that it does not know, a linear delay model, a library or operating condition that does not name slow_1p08V_125C, and a library without default_max_transition or without delay and constraint tables.
In the technology LEF it covers a file without routing layers, without Metal4 or Metal5, a routing layer without width or spacing, and a current density that is missing or given other than as one AVERAGE value.
It also reads back each Liberty file that it has written.
``tests/grade_truncated.sh`` gives it a Liberty file cut off inside a group and requires it to fail with a parse error. It runs in ``make fail-demos`` and in CI.

The typical and fast corners use the kit's Liberty unchanged.
The constraints add the clock uncertainties, 0.22 ns setup and 50 ps hold on ``clk``, and 0.6 ns setup and 50 ps hold on ``pclk``.
Setup is checked at the slow corner with max RC.
Hold is checked at the fast corner with min RC, and also at the slow corner, where the SRAM inputs need the most hold.


Scan
====

Every flop is a scan flop except those of the reset synchronizers, the reset stages and the crossing synchronizers.
Clock gates are sg13g2_slgcp_1 behind the wrapper ``brc_clock_gate``, and ``scan_mode`` opens them.
The flow inserts the scan flops and stitches the chains between the scan ports, and the RTL connects ``scan_out`` to ``scan_in`` until then.

.. list-table::
   :header-rows: 1
   :widths: 30 15 15 40

   * - Level
     - Chains
     - Clock
     - Length
   * - each ``ring_engine``
     - 8
     - ``clk``
     - about 650 flops (5,200 in all at ``WINDOWS`` = 8)
   * - ``brc_core`` top logic
     - 5
     - ``clk``
     - about 650 flops (3,240 in all)
   * - ``brc_core`` top logic
     - 1
     - ``pclk``
     - the APB side
   * - Whole core
     - 38
     -
     - none longer than 800 flops

Shift runs at 25 MHz on both clocks.
Each chain holds flops of one clock only.
The plan had four chains in each partition for 2,500 to 3,000 scan flops.
The synthesized partition has about 5,200, most of them in the clip unit's split window compare and in the assembler's and receiver's queues, so it has eight chains.
The top's own logic has 3,240 ``clk`` flops, 40 more than four chains of 800 hold, so it has five ``clk`` chains.

The 14 scan pins under the vertical channel reach the band only through the channel between the south partitions.
Each of them that has a port buffer gets a second buffer at the channel's mouth on the band's south edge, so that its net runs along the band to the mouth and down the channel from there.
Without it, the repeaters of the net from chain 36's end at the band's east end to ``scan_out[36]`` stood on a straight line through the south-east partition (top t36: 134 gcells of global route overflow on that net).
``scan_en`` reaches the APB chain's scan enables through a branch of its own from its port buffer, because their bound counts the core clock's mean arrival at the port and leaves about 1.5 ns to cross from the south edge to the APB slave; deep in the enable's fanout tree they missed it by 0.25 ns at global route (t36).


Protocol model
==============

How a frame owns a slot, how a ring tags its sub-frame and accepts the return, and how the watchdog, the merge's release and a core reset give the slot back make up a small protocol.
We model-checked it in Murphi.
The two models are in model/murphi/, and ``make model`` runs them with Rumur, outside CI.
Each model must finish within five minutes.

- The message model has the parser and the merge, one ring engine and its segment.
  It has two slots and a two-bit sequence number, so that the tag wraps after four sub-frames.
  The segment holds up to two returns and may lose, duplicate or corrupt them, and a return may start as soon as its sub-frame starts.
  The watchdog may expire at any time while a slot waits, and one core reset may come at any time.
  A message that the slot's state does not expect is an error.
- The pipeline model is one ring engine cycle by cycle, with its input registers, slot table, transmitter, receiver and registered ``sl_done``.
  Every access to a single-port buffer is counted.

Both check that no frame takes a slot and the merge never reads one while the transmitter or receiver is on its buffers, that the receiver writes a slot only with a return of the frame that owns it, that slots are released in trunk order, and that no state is stuck.
The message model also checks that both slots can always still be released.

The models leave out the other three ring engines, because the rings share only the broadcast and the release and the merge waits for each ring's done separately.
They leave out datagram contents, windows and byte lanes, which the reference model and the bench cover.
The pipeline model leaves out the core reset and its hold, and liveness, which the message model covers, because either would take it past five minutes.

Each counterexample that the models found became a rule in the interface specification or a bench case, and the design review lists them.
Where a rule has a switch in a model, ``make model`` also turns it off and requires the counterexample to come back.


Verification plan
=================

The reference model in model/ is written from the interface specification before the RTL.
From a trunk frame, the window tables and each ring's slave behaviour, it gives each ring's sub-frame and the merged output frame.
It writes the bench's cases into tests/cases/.

The self-checking testbench ``tb/brc_core_tb.sv`` is written from the specifications and the model by someone other than the RTL's author.
It tests the whole core at the top level, and the partitions where they stand.
Each run is selected by ``+test=NAME``, ends with ``BENCH PASS`` when all checks held, and has a watchdog.
The runs together must take less than 40 seconds under Verilator.
The bench's segment model forwards frames on the fly, as EtherCAT slaves do, so that returns start while sub-frames are still being sent.
A model that returns frames only once they are complete would miss faults of the lane masks.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it covers
   * - workload
     - Sustained 1,518-byte frames with work on every ring, and a frame of 64 short datagrams in one window.
       It prints ``FIGURE parser_frame_cycles N`` and ``FIGURE merge_frame_cycles N`` (goal at most 190 each) and gives the activity for power and IR drop.
       It also prints ``FIGURE traffic_start_ns`` and ``FIGURE traffic_end_ns``, from the first trunk beat offered to the rising edge that takes the last output word, which bound the window for power.
   * - datagrams
     - LRD, LWR and LRW at every byte offset, other commands and non-EtherCAT frames passing unchanged, a gap between two windows of one ring inside one datagram, a full-size LRW over abutting windows, windows of two rings overlapping, a later datagram's header at every sub-frame byte offset with its first windowed byte at every lane of a full data beat, short sub-frames padded to 64 bytes, all eight windows of one ring used in one frame, a frame with the most datagrams that fit, working counters split over two words, and every window of every ring rewritten with starts and lengths whose low halves carry over varied runs of bits, probed across each start and end.
   * - lanes
     - Several windows of one ring in one trunk word, returned bytes on every lane, and returns that start while the sub-frame is still being sent.
   * - errors
     - A bad-FCS frame that overlaps every ring followed by good frames, a good frame followed by two short bad frames back to back (slot reuse), short, long and malformed frames, ``tkeep`` faults, frames over 2,048 bytes, and returns with a bad FCS, ``tuser`` set, a wrong tag or a wrong length, with every counter checked.
   * - watchdog
     - A segment stalled past expiry, a lost return, a late return, an unsolicited return, changes of the watchdog limit, a segment ready that rises near the cycle of expiry, a slot that expires unsent behind a stalled one while the other slot gets a bad verdict, both slots lost on one edge when the limit is lowered under two running watchdogs, and on each ring a return 2,048 bytes longer than its sub-frame and a good return right behind a 2,048-byte frame with a bad FCS. Every counter check also holds each ring's RX_FRAMES plus LOST to its good frames with ring work.
   * - reconfig
     - A window write under traffic (refused), reconfiguration on a quiet trunk (idle at once), and an enable change taking effect at the next frame.
   * - core_reset
     - ``rst_n`` alone in mid-traffic with an APB access in flight, the post-reset hold, and an access on every port in the first cycle after the reset.
       Core resets of 2 to 4 cycles at many offsets while the merge reads a frame, during header broadcasts and during a register write, each followed by frames that must come out right.
       Core resets that fall in the last few ``pclk`` cycles of a write, and writes whose setup phase begins from two ``pclk`` cycles before ``rst_n`` rises to seven after it in steps of 2.5 ns, each judged by the rules of the interface specification (APB access, Core reset alone) and read back.
       The current RTL refuses a write whose setup phase begins up to 90 ns after ``rst_n`` rises and performs one from 92.5 ns, inside the band that the rules leave free, and lets a write end without ``apb_pslverr``, its value cleared, when the reset falls three ``pclk`` cycles or less before the end.
   * - apb_reset
     - ``presetn`` alone in mid-traffic, during a write at every phase of the crossing, and an APB access in the first cycle after the reset.
   * - backpressure
     - Random ready on the trunk output and every segment output, random gaps on every input, and both slots busy. Trunk traffic does not bring a ring's assembly queue to almost full, so no run reaches it.
   * - registers
     - Reset value, read and write of every register, unmapped addresses (window offsets past window 7 included), read-only registers and ignored address bits.
   * - full_rate
     - Pairs of 1,518-byte frames offered back to back with both slots free, every ring ready and returning at once, each frame taken in 190 cycles: two LRWs over one window on every ring, and datagrams of 8 to 700 bytes on one ring.
   * - frame_tails
     - Pairs of frames offered with ``trunk_rx_tvalid`` held high, so that the second follows the first as soon as ``trunk_rx_tready`` rises after the first one's ``tlast`` (three cycles later for these first frames, four where the cycle of adjacent headers falls after the first frame as well).
       The second frame is 1,518 bytes long and must be taken in 190 cycles, with ``trunk_rx_tready`` high from its second beat to its ``tlast``, and each low there is reported with its beat and length.
       A good first frame has 8k or 8k-1 bytes (72, 231, 232 and 392 among others) and no padding, and holds a BRD and then an LRD whose last data beat begins in the frame's last word.
       A bad first frame is cut at byte 60 or 200 inside an LRW of 1,400 or 2,047 bytes and closed with a good FCS (malformed) or a wrong one.
       Another set of good first frames, 79 to 120 bytes, holds a BRD, an LRW and an LRD whose headers end in adjacent words, with the LRD's data beat in the last word (the 87-byte frame among them) or padded by one word so that no beat is owed; all 30 such layouts are run.
       The second frame carries ring work, datagrams outside every window, or no EtherCAT.
       The run does not bound the idle cycles between the two frames, and does not hold the first frame to one word a cycle.
       The pairs run with all rings enabled, all disabled and two enabled, and the frames out and every counter are checked after each set.

Besides the bench, these runs and scripts cover the rest of the plan:

- **first synthesis cell count** of each level, which set ``WINDOWS``,
- **ring_engine placement run**, with placed timing at ``slow_1p08V_125C_aged``, including the paths at the partition pins and the ``rr_`` read path, and the placed area from which the floorplan is recomputed,
- **brc_core placement run**, with the partition as a macro, for the broadcast and merge read paths to the far partitions and the congestion over the holding buffers,
- **floorplan check** (``scripts/check_floorplan.py``), which holds the placed design and the flow's settings to utilization, keep-outs, pin sides, macro orientation, scan chains and routing layers,
- the clock-trunk report of layer and width for each run,
- the current-density check against the 70% table,
- a flat timing run across both levels,
- a scan shift simulation through all 38 chains,
- a four-state simulation (Icarus) in which no control output is unknown after reset.

Sign-off is the installed ``signoff`` command, configured in signoff/ for ``ring_engine`` and ``brc_core``.

Surviving mutants
-----------------

Sign-off's mutants check on release 1.2 left five of its draw alive at the partition and four at the top.
Each was applied by hand and run through all ten bench runs, which all passed.
Three change no output, and ``tests/equivalent_mutants.sh`` (``make equivalent-mutants``, part of CI) proves it: the mutant's register is built beside the real one and ABC's pdr proves that the two agree in every cycle in which the register is read.
Two controls in the same script, with a change that is not equivalent, must fail their proofs.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Mutant
     - Why it survives
   * - ``u_receiver.end_slot`` never reset
     - Equivalent, proved. It is read only through the final mask entry of a return, and the return's last byte loads it first.
   * - ``first_data`` held value inverted in the header (top, ring 0)
     - Equivalent, proved. It is read only with a data-region byte, and the ninth header byte sets it in both versions.
   * - ``u_parser.verdict_length_q`` loaded in every cycle
     - Equivalent, proved: ``bc_verdict_length`` agrees whenever ``bc_verdict_valid`` is high. That the rings read it only then was found by reading ``ring_slots``, not proved.
   * - assembler push count bit 0 stuck at 1
     - One extra word of zeros is written past a frame's last word, which nothing reads, and the slot's writes drain one cycle later. Only the timing of the trunk output moves, which the specification leaves free.
   * - receiver ``busy`` without ``item_valid`` (partition, and ring 2 at the top)
     - Busy falls for the other slot in the cycle of a return's first data byte, so a retired slot can be reported lost one return earlier. Only the cycle of ``sl_done`` moves.
   * - ``rx_ready`` compares the mask count with 0 instead of 1
     - ``seg_rx_tready`` falls whenever a mask entry waits. The lows get shorter and more frequent, and stay within the 120-cycle bound, the only one the specification gives.
   * - APB core-reset flag clears with a request still up
     - The flag can fall one ``pclk`` cycle early, in the edge where an access ends with an error. The interface specification refuses an access whose setup phase begins less than two ``pclk`` cycles after ``rst_n`` rises and performs one from six cycles on, and leaves the band between free; whether the early fall can leave that band has not been analysed.
   * - ``value_skip`` without ``mask_head.entry < next_entry``
     - It acts only on a return whose datagram length or more bit differ from the sub-frame that was sent. Such a return passes acceptance, which checks only the tag, length, FCS and ``tuser``, and the interface specification leaves the merge's output for it undefined (Return acceptance), so no test can tell the mutant apart.
   * - a step-4 propagate of the window end's prefix inverted (top, ring 2, window 7; drawn on the RTL after release 1.4, in the CI run of commit 1fa2841)
     - Killed by the datagrams run since it rewrites every window of every ring with starts and lengths whose low halves carry through all 16 bits, into zeros, partway or at random, and probes across each window's start and end. Hand-made copies of the RTL with the last step's propagate inverted at each bit 8 to 15 of ring 2's window 7 all fail it; the sign-off's own draw has not been repeated on this instance.
   * - assembler ``data_window``: the wrap term of one word and lane stuck at 0 (partition; drawn in the same run)
     - Killed by the datagrams run since its header placements were added. Each of the 64 terms of ``take`` was made stuck at 0, stuck at 1 and inverted in a copy of the RTL and run through the datagrams and lanes runs. Before, two live terms survived stuck at 0: the wrap term of word 2 lane 6 (a later datagram whose 12 header bytes start at offset 3 to 7 with its first windowed byte at lane 0 to 4 of a full beat) and that of word 3 lane 2 (header at offset 7, first windowed byte at lane 0). Both now fail the datagrams run. The 25 that still survive stuck at 0 are terms that are never true on a selected lane, because a first datagram's 10 header bytes always start at offset 0: the no-wrap term of word 1 lanes 0 and 1 and of word 3, and the wrap term of word 0, of lane 7 in words 1 and 2, and of word 3 lanes 3 to 7. Which instance sign-off drew has still not been read from its netlist.

A hand-made mutant of the window ranking also survives the bench: a written window ranked before windows with an equal start instead of after them.
The ranking is read only among windows that a header overlaps, which are enabled and have a nonzero length.
Two such windows of one ring with an equal start overlap each other, which software must not set up and for which the interface specification leaves the sub-frames undefined.
With at most one usable window at each start both versions give the same order, so no allowed table tells them apart.
A probe with disabled and empty windows at the same starts as a usable one, written before and after it, passed with both versions.
