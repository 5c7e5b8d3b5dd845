=============
Design review
=============

Before design work the plan was reviewed against the statement of work, independently of its writing.
Each finding is a concrete case worked step by step through the plan until it failed.
The fixes are built into the specification and the interface specification.
Each row names the bench run (``+test=NAME`` of ``tb/brc_core_tb.sv``) or the flow run that covers it.

Findings are grouped by kind: ordinary operation (O), limits, errors and mode changes (L), and budgets (B).

First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 33 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - O1
     - Ring 0 owns three small windows in one trunk word with ring 1's bytes between them.
       Reading one piece-table entry a cycle, the merge cannot place all three, and lanes 6 and 7 go out with the held bytes.
     - high
     - The receiver writes a lane mask for every trunk word into the transmit buffer, and the merge reads one mask entry per four words whatever the number of pieces.
     - lanes
   * - O2
     - 64 LRDs of 11 bytes in one window need 252 buffer writes in 187 cycles on one port, and the parser stalls.
     - medium
     - One sub-frame datagram per trunk datagram and ring, and the piece table in the return buffer, which is idle during assembly.
       The assembler then writes at most one transmit-buffer word per trunk word.
     - workload
   * - O3
     - A slave on ring 0 with areas on both sides of a ring 1 window answers two sub-frame datagrams for one LRD.
       The merged working counter is then one too high.
     - medium
     - One sub-frame datagram per trunk datagram and ring, from its first to its last windowed byte, with the gap bytes left out at the merge.
     - datagrams
   * - O4
     - A window rewritten while a frame is in flight is seen half-written by that frame's later datagrams.
     - medium
     - An idle status for each ring, and window writes accepted only while the ring is idle and refused with PSLVERR otherwise.
     - reconfig
   * - O5
     - A separate output register at the partition boundary makes the merge path 8 edges, which leaves one spare edge instead of two.
     - low
     - The read data registers at the SRAMs drive the ``rr_`` outputs directly, and each partition output comes from a register.
     - ring_engine placement run, and the latency assertion in every bench run
   * - L1
     - A bad-FCS frame with ring work never gets its slot reported.
       The merge does not release it, and after the next frame the trunk input stops for good.
     - high
     - On a bad verdict each ring drops its sub-frame and reports the slot done at once.
     - errors
   * - L2
     - With a segment's ready held low past the watchdog, the slot is reused while the transmitter still reads it, and a late return writes the return buffer during the merge.
     - high
     - The watchdog starts at the good verdict.
       On expiry a started sub-frame is finished from zeros with an inverted FCS, the tag is retired, and the slot is reported only when the transmitter and receiver are both off its buffers.
     - watchdog
   * - L3
     - One 1,486-byte LRW over two abutting windows of one ring needs a 1,526-byte sub-frame, longer than Ethernet allows.
     - medium-high
     - As O3.
       A sub-frame is then never longer than its trunk frame.
     - datagrams
   * - L4
     - A 128-byte frame with a good FCS that carries an LWR of length 1,000 makes a ring send about 410 stale bytes.
     - medium
     - The parser marks a frame malformed when a datagram runs past the FCS or the last datagram still has its more bit set, and the rings treat it as bad.
     - errors
   * - L5
     - A sub-frame sent before a core reset comes back with the tag's reset value and is accepted.
       An APB write that spans a short core reset can be performed after it and still be answered with an error.
     - medium
     - The transmitters hold and all returns are discarded for a fixed time after a core reset.
       The core accepts only a request that rises after its own reset, and a core reset sets a flag on the APB side that answers with PSLVERR until the request is withdrawn.
     - core_reset, apb_reset
   * - B1
     - An SRAM with its halos needs about 825 um but the draft gave the column 740 um, and the holding buffers side by side (1,599 um) reached under the north partitions' pins.
     - high
     - An 825 um SRAM column on each partition's west side with the trunk-side pins under it, and the holding buffers on the band's centre line, clear of every partition edge.
     - floorplan check (scripts/check_floorplan.py)
   * - B2
     - The merge read route from ``u_ring1``'s SRAMs to its pins and back to the merge was 2.9 to 3.2 mm, and a boundary register broke the 9-cycle limit.
     - medium
     - As O5, and the trunk-side pins under the SRAM column, which brings the route to about 2.5 mm.
     - brc_core placement run
   * - B3
     - About 590 wires cross the holding buffers, where TopMetal2 offers 29 tracks.
       The logic rows were 75% full before local nets.
     - medium
     - Logic rows of about 90 um above and below the buffers, Metal5 between grid straps over them, and the APB logic at the gap under the vertical channel.
     - brc_core placement run
   * - B4
     - 0.27 mm2 for 17,000 cells leaves room for 1,600 to 2,100 scan flops against the 2,500 to 3,000 needed, and the die sums were short.
     - medium
     - The partition is planned at 0.31 mm2 of cells and about 1.21 mm2 of core, and the die at about 3,155 x 1,970 um (first cut).
       Both will be recomputed from the placed design and follow the synthesized area.
     - first synthesis cell count, ring_engine placement run
   * - B5
     - The locked cell limits (34,000 for the partition, 26,000 for the top) are twice the statement of work's estimates.
     - medium
     - No change.
       The limit is the ceiling of the synthesis size check, set at twice the estimate because synthesis settings alone move the count by half.
       The planned size is held by ``WINDOWS`` and by the 56% utilization.
     - first synthesis cell count, floorplan check (scripts/check_floorplan.py)

These were checked and found sound: slot order and ownership, the output queue against ``trunk_tx_tready``, the header spacing, the 4-edge header path, the one-cycle die crossings, the clock trunk width, the IR split, the pin counts on every edge, and the clock periods and modes of the limits.

Second review
=============

A second review of the revised plan worked five more cases through it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 33 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - Slaves forward on the fly, and a return starts while its sub-frame is still being sent.
       Masks written from word 0 overwrite unsent sub-frame data, and masks in spare words are erased by a clear after sending.
     - high
     - The masks are in transmit-buffer words 192 to 239, which no sub-frame reaches.
       The receiver writes all entries in order for each return and needs no clear.
     - lanes
   * - S2
     - A sub-frame with 4 windowed bytes is 36 bytes long, a runt on 100BASE-TX, and the adapter cannot pad it once the FCS is on.
     - high
     - The transmitter pads with zeros to 60 bytes before the FCS, and the receiver expects the padded length.
     - datagrams
   * - S3
     - Sixteen 16-byte windows and five LRDs make 65 pieces.
       With a 64-entry piece table the last window's data comes back stale under a complete working counter.
     - high
     - One piece-table entry per sub-frame datagram, 128 entries against at most 115 datagrams in a frame.
       The receiver finds windowed bytes by their logical address.
     - datagrams
   * - S4
     - On a quiet trunk a cleared enable does not reach the latched copy.
       The ring never reports idle, and all window writes are refused.
     - medium
     - Each frame latches the enable at its first word, and idle depends on the live enable and on the slots in use.
       A quiet ring is idle as soon as the enable is cleared.
     - reconfig
   * - S5
     - An APB reset during a write clears the crossing's address and data while the core may already see the request.
       The core can then write a wrong value into a live register.
     - medium
     - The crossing's address, data and write flag have no reset and load only for a new request after the previous acknowledge is seen low.
       An interrupted write completes intact or has no effect.
     - apb_reset

Changes after the reviews
=========================

Later changes to the plan get the same review.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 33 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - The plan puts no logic before the read data registers, but ``rr_data`` and ``rr_mask`` are each fed by two SRAMs, the slot 0 and slot 1 buffers.
       One register per bit cannot sit behind both without a slot select.
     - low
     - One 2:1 slot select in front of each ``rr_data`` and ``rr_mask`` register, as the only logic before them.
       At the slow aged corner the read path uses about 6.4 ns of 7.5 ns with setup and uncertainty, and the mux level takes about 0.3 ns of the 1.1 ns left.
     - ring_engine placement run, ``rr_`` path timing
   * - C2
     - The first top placement found the merge's lane select and its 64-bit CRC in one cycle, 6.03 ns short at the slow aged corner.
     - high
     - A register between them. The merge read path now takes 8 of its 9 edges, and the trunk transmit queue grows to nine entries so that the neighbour-ready stream keeps one word a cycle.
     - bench runs workload and backpressure, brc_core placement run
   * - C3
     - The partition registers ``seg_tx_tready`` on its way in and ``seg_tx_tvalid`` on its way out, so a beat can follow two cycles after ready falls, not one.
       A top slice built for one cycle dropped a byte after every ready-low period.
     - medium
     - The transmit stream has ready latency 2, and the top's slice counts both beats that may be in flight.
       It passes about one byte every three cycles, above the 100BASE-TX byte rate.
     - bench runs backpressure and watchdog
   * - C4
     - The synthesized partition at ``WINDOWS`` = 8 has 5,208 scan flops, against the 2,500 to 3,000 of the plan.
       Four chains of at most 800 flops hold 3,200, so the partition's chains came out at 1,296 flops.
     - medium
     - Eight chains in each partition (``scan_in`` and ``scan_out`` bits 7 to 0), about 650 flops each.
       The top's own 3,240 ``clk`` flops also overflow four chains, so the top has five ``clk`` chains and 38 in all.
       Shift time follows the longest chain, so it stays within the plan's 800 flops.
     - floorplan check (chain count and length), scan shift simulation

   * - C5
     - The first top placement put the two holding buffers side by side at the band's centre.
       The east partitions' bus pins then landed over holding buffer 1, and every east-bound bus wire crossed holding buffer 0, where only the logic rows and Metal5 and TopMetal2 over the memory were left: about 890 tracks for 850 to 900 wires.
     - high
     - Holding buffer 0 at the band's west end under the west partitions' bus pins and holding buffer 1 between the east partitions' bus pins and their segment pins, so the band between the pin columns keeps its full height.
       Global route overflow fell from 47,818 to 28,005; the rest is open.
     - brc_core placement runs r3 and t3

Protocol model
==============

The Murphi models of the slot and return protocol found the cases below as counterexamples.
Each is now a rule of the interface specification.
A case that needs hundreds of sub-frames or a rare neighbour fault is covered by the rule and the model alone, and its row says so.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 33 18

   * - ID
     - Failing case
     - Severity
     - Rule
     - Covered by
   * - M1
     - A duplicated or delayed return arrives after its ring has started 256 more sub-frames.
       The sequence number has wrapped, the return matches a live tag, and it is accepted for another frame.
     - medium
     - A return must arrive within the time of 255 sub-frame starts of its ring, or never.
     - rule, not reachable in a short run
   * - M2
     - With WATCHDOG above 0x8000, a sub-frame sent before a core reset comes back after the post-reset hold and can match a new tag.
     - medium
     - A return must arrive within 0x8000 cycles of its sub-frame's start, or never, whatever the WATCHDOG limit.
     - rule, not reachable in a short run
   * - M3
     - A core reset cuts a sub-frame short without ``tlast``.
       An adapter that keeps the open frame appends the next sub-frame to it.
     - medium
     - The segment adapters are reset with ``rst_n``, and the trunk MAC drops a frame cut by a core reset.
     - core_reset
   * - M4
     - The transmitter starts a slot on the edge at which its watchdog expires.
       The slot is reported lost and reused while the transmitter still reads its buffer.
     - high
     - On that edge the sub-frame does not start, and the slot is lost with nothing sent.
     - watchdog
   * - M5
     - A return that starts while its sub-frame is still being sent writes a mask entry in the cycle in which the transmitter reads the same transmit buffer, which has one port.
     - high
     - The mask write waits one cycle for the transmitter's read.
     - lanes
   * - M6
     - A good frame in slot 0 is released while its rings still show ``sl_done``.
       Two short bad frames follow back to back, and the second takes slot 0 and meets the good frame's done flag in the merge.
     - medium
     - The top opens a released slot for a new frame only after every ring shows ``sl_done`` low for it.
     - errors
   * - M7
     - A transmitter pointer that passes slots as they end unsent stops on a slot that ended while it waited on the other one, and the ring sends nothing more.
     - high
     - The transmitter sends the oldest queued slot, which is the next one to be released.
     - watchdog

Review of the mirrored floorplan
================================

The floorplan with the west partitions mirrored (``u_ring0`` MY, ``u_ring2`` R180), holding buffer 0 at the band's west end and the shared units in the middle of the band was worked through the cases below.
Pin positions are taken from the partition's abstract, widths from the RTL, cell areas from the first top synthesis (rtl1), and timing arcs from the partition's slow aged and fast timing views.
No flow was run for this review.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 33 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F1
     - The parser and the merge cannot be as compact as the band cut table assumes.
       Synthesized, the merge with its output queue and CRC is 158,800 um2, the parser with its receive slice and CRC 96,700 um2, and the bridge and APB slave 16,500 um2.
       At the flow's placement density of 0.52 in the 302.4 um band they need at least 1,010, 615 and 105 um of band length, 1,730 um in all, against 600 + 600 um in the table and the 1,614 um between the pin columns.
       Placement buffers only add to this, and no region in the flow holds the units in the middle (t13, with the same scripts, spread the merge over x = 0 to 2,700 um).
       Cuts at x = 1,500 and x = 2,200 therefore lie inside the parser or the merge, where t13 counted 79 to 301 parser wires and 274 to 661 merge wires of their own.
       Added to the table, x = 1,500 reaches 857 to 1,079 wires and x = 2,200 reaches 902 to 1,289, against about 995 tracks.
     - high
     - Fence the parser and the merge between the pin columns, fence the slices, top registers and read registers to the band's ends, and raise the placement density to what the fence needs (about 0.60 at synthesized area; the Metal3 overflow seen earlier at 0.60 has to be checked again).
       Count the cuts again from a placement run's route guides with each unit's own wires included.
       If a cut is still over, combine each pair of rings' return words near their pins, which takes one spare merge edge and about 130 wires off x = 1,500 and x = 2,200.
     - Runs t14 to t16: still open.
       The merge spreads over x = 900 to 2,900 um and its own nets reach 516 at x = 2,200 um (t14).
       The region stopped global placement with GPL-0301 (t15), and density 0.60 with routability-driven placement made the cuts worse (t16).
   * - F2
     - The cut at x = 1,850 counts no configuration nets.
       The 42 shared ``cfg_`` nets have pins at x = 1,237 to 1,326 um (west partitions) and 2,375 to 2,463 um (east partitions), so each crosses x = 1,850 wherever the bridge sits.
       The 70 nets of the far pair of partitions cross it too, unless the bridge straddles the cut.
       The holding-buffer rows at this cut are also swapped: buffer 0's read data (64) and its read address from the merge (10) cross it, and buffer 1's read data does not.
       The total at x = 1,850 is 820, not 698, and it is the worst cut before the units' own wires.
     - medium
     - Correct the table (configuration 112, holding buffer 0 138 and holding buffer 1 10 at x = 1,850) and judge the band by x = 1,850, at 82% of the tracks before the units' own wires.
     - Table corrected. Cut counts from the placed database of t14 (runs/brc_core_t14.rst)
   * - F3
     - The chapters that depend on the floorplan still describe the unmirrored one.
       The clock chapter puts each partition's clock pin 762.5 um from its west side, with 780 um branches on Metal5 and 930 um in all.
       The abstract has ``clk`` at 898.56 um, so the pins are at die x = 934.08 (west, mirrored) and 2,766.24 (east), 916 um either side of the core clock pin at 1,850.10, and each branch is about 105 + 916 + 45 = 1,066 um.
       The latency tables still put the parser's broadcast register and the merge's issue register at the band's west end, and give 2.5 mm as the longest crossing, which is now about 1.6 mm.
     - low
     - Update the clock branch lengths and the positions in both latency tables.
       The branches stay balanced, because the clock pin lies 0.24 um from the partition's centre line, so mirroring moves it by only 0.48 um.
     - clock-trunk report, flat timing run
   * - F4
     - The Pins table gives 44 south pins.
       The RTL has ``scan_in[37:0]``, ``scan_out[37:0]``, ``scan_en`` and ``scan_mode``, 78 pins, and the top's 405 port bits are 150 + 92 + 85 + 78.
       The west and east groups of 32 pins take 30.7 um of each 35 um edge channel, which the table does not show.
     - low
     - Give 78 south pins, 32 in each edge channel and 14 under the vertical channel.
     - floorplan check (pin sides)
   * - F5
     - The partition's abstract has no SYMMETRY statement, so by the LEF rules it is legal only in R0.
       Three of the four instances are MY, R180 and MX.
       OpenROAD placed ``u_ring3`` in MX without a message in t13, but a tool that honours the statement rejects the floorplan.
     - low
     - Write SYMMETRY X Y into the abstract, since the partition's layout is valid in every orientation without rotation.
     - floorplan check (each partition's orientation against its abstract)

Checked and found sound:

- Pin counts and positions used by the band cut table: ``bc_`` 161, ``cfg_`` 77 (42 shared and 35 a partition), ``rr_`` 128, ``mr_`` 10, ``sl_`` 7 (2 shared and 5 a partition), ``seg_`` 23, trunk streams 75 each.
  In die coordinates the west bus pins are at x = 1,043 to 1,818 um, the east ones at 1,882 to 2,657 um and the west segment pins at 85 to 106 um, and 149 of the west pairs' 256 return nets lie west of x = 1,500.
- Band tracks: 720 on Metal3, about 685 on Metal5 between the straps and about 65 on TopMetal2, and about 995 after the global-route reductions (half of Metal3, 15% of the layers above).
- The cut through holding buffer 0: x = 900 lies 90 um east of its keep-out, so the table's 800 tracks there are conservative. Through the buffer (x = 400) about 300 nets cross against about 830 tracks.
- The west partitions' segment streams, about 3.5 mm to the slices at the east edge: ``seg_tx`` leaves at most 3.25 ns after the partition's clock pin, the repeated route takes about 2.1 ns at 0.6 ns/mm, and the slice captures about 9.2 ns after that pin, which leaves about 3.5 ns.
  The ``seg_rx`` inputs have setup arcs of -0.77 to -1.04 ns and more than 3 ns to spare.
  The 4.1 ns chip port budgets are unchanged, because the slices stay at the east edge.
- Holding buffer 0's read data, from the registers under its pins to the merge input register up to 2.9 mm away: about 1.7 ns of route, 0.45 ns clock to output, 0.3 ns for the slot select and 0.37 ns of setup and uncertainty, 2.9 of 7.5 ns.
- Trunk paths: receive pins to the parser at most 1.9 mm (about 4.2 of 7.3 ns with the 2.7 ns input delay), ``trunk_tx_tready`` to the port register and pointers about 4.6 of 7.3 ns, and the port register to the west pins about 2.4 of 4.6 ns.
- Fixed latencies: the header still takes 4 edges and the merge read 8 of 9, and the longest crossing in one edge is now about 1.6 mm.
- Hold at the partition inputs: the slow aged view asks for at most 1.36 ns after the partition's clock pin and the top's launch comes at least 1.55 ns after it; at the fast corner 0.67 ns against 0.69 ns of latency plus clock to output.
- Clock balance: the clock pins at x = 934.08 and 2,766.24 are symmetric about x = 1,850.16, 0.06 um from the core clock pin.
- Power grid: the partition's TopMetal1 supply pins run the full height (3.56 to 968.31 um) at a 75.6 um pitch, so every TopMetal2 strap crosses all 47 of them in any orientation, about 12 straps of each supply a partition.
- Antenna diodes: the script takes each pin's side from the placed pin box, so the diodes of MY and R180 partitions land on the band side, outside the 4 um keep-out.
- Scan chains: the west partitions' chains now run about 2,320 and 2,620 um from the west edge channel, with about 1 ns of setup slack on ``scan_in`` and 2.5 ns on ``scan_out`` in functional mode.
  A route up the vertical channel would be about 830 um shorter and take 32 nets off the west end of the band, but nothing fails as planned.
- Vertical channel: 85 north signals against about 93 tracks that global routing keeps (Metal2 22 after its reduction and two supply stripes, Metal4 62, TopMetal1 8).
  This is about 92% full in global routing, against the 60% of raw tracks that the Pins section gives, with no overflow.
- Mirrored macros in DRC, LVS and timing: the layout is placed by reference with a reflection, the SRAMs inside allow X, Y and R90, and the timing views carry no geometry, so none of them depends on the orientation.

Review of holding buffer 0 at the band's north edge
===================================================

Holding buffer 0 moved from the band's centre line to its north edge, with the ``trunk_rx_*`` pins in the rows under it (run t31).
This overrides part of B1 and B3 above.
The review worked the cases below through t31's placement and global route and release 1.0's top, with its own timing sessions on both global routes, which reproduce the flow's figures (t31 -0.066 and +0.050 ns, release -0.917 ns on ``trunk_tx_tready`` to ``lane_select[46]``).
Every figure is from global routing.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 29 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F6
     - The segment receive slices no longer stay at the east edge.
       In t31 all 34 flops of ``u_seg2_rx_slice`` (167 of its 168 cells) lie at x = 21 to 217 um, next to ``u_ring2``'s segment pins.
       The port-side head and tail registers of ``u_seg0_rx_slice`` lie at x = 570 to 1,193 um.
       In release 1.0 both slices were at x = 3,305 to 3,543 um.
       The move happens in global placement (t31 3_3_place_gp), ahead of every flow change made after the release.
       The output buffer of ``seg2_rx_tready`` (``output3636``, x = 191 um) now drives a 3,509 um port net to the east edge, and the slew at the port is 0.886 ns at slow aged against the 0.9 ns limit.
       ``seg0_rx_tready`` has a 2,595 um port net with 0.62 ns of slew.
       Detailed routing lengthens nets (t24 went from 114 slew pins at global route to 1,864 at sign-off), so the port is likely to fail the electrical check.
       The specification's statement that the segment port slices are at the east end, and the design review's 4.1 ns port budget argument ("because the slices stay at the east edge"), no longer describe the layout.
       Port setup is still met at global route: seg2 worst +0.128 ns (release +0.050), and ``seg2_rx_tvalid`` to ``head_data[9]`` is +0.351 ns through two ``sg13g2_buf_16`` repeaters.
     - medium
     - Open. Hold the slices' port-side registers and port buffers at the east edge after global placement, as the read registers are held under their pins, and let the floorplan check bound each slice's distance from its pins.
       t32 moved the slices' cells into rows at the east end after global placement, and global route overflowed by 2,499 tracks there, so it was not taken; a placement region for them stopped the global placer (GPL-0305).
       Release 1.1 confirmed the miss at sign-off: ``seg2_rx_tready`` 1.407 ns at typical and 1.216 ns at fast, ``seg0_rx_tready`` 1.272 and 1.006 ns.
       Fix in the flow (``PORT_BUFFER_MAX_DISTANCE``, flow/common/repair_place.tcl): every output port buffer farther than 500 um from its port moves beside the port before the placement repair, so the long net lies between the slice's register and the buffer, where repair can buffer it.
       On t31's placement (t35, 60 buffers moved, among them the APB read data and scan outputs) the ports' slews at slow aged on the placement estimate went from 2.135 and 3.396 ns to 0.064 and 0.071 ns; global route overflow rose from 11 to 40 tracks and setup after repair from -0.066 to -0.138 ns (t35 also carries the clock wire repeaters).
       The slices themselves stay where the placer draws them; t35 is not routed.
     - next top run's placement and sign-off (electrical slew at ``seg2_rx_tready``, port budgets), floorplan check
   * - F7
     - The specification says that the gap above buffer 0 "carries the west partitions' segment streams to the east on Metal3, with about 33 tracks".
       Only ``u_ring0``'s 23 stream nets are over the buffer; ``u_ring2``'s pins lie on the band's south edge.
       In t31's global route, 19 of those 23 nets go west through the 15.3 um strip between the die edge and buffer 0 (x = 0 to 15.3 um), and then down to the rows under it.
       The remaining 4 (``net5737``, ``net5745``, ``net5746``, ``ring_tx_tdata[31]``) and ``trunk_rx_tvalid`` run east in the gap.
       At mid-buffer height the strip carries 23 nets (10 on Metal2, 13 on Metal4, ``trunk_rx_tready``, ``_tvalid`` and ``_tkeep[6]`` among them).
       It also holds the Metal2 VSS stripe at x = 11.8 to 13.0 and the TopMetal1 straps at x = 9 to 13 and 17 to 21.
       Global routing shows no overflow there. It is now the only short way from ``u_ring0``'s segment pins to the rows, and it has not been through the detailed router.
       The derivation row "Band height" (118.78 + 155 um below buffer 0) does not add up to 300 um without the gap and the halos.
     - low
     - The specification now describes the strip and the gap as t31's global route uses them, and the band height row counts the gap and the halos.
       t31's DRC markers at x < 16 um, y = 1,165 to 1,309 um are to be read once its route ends.
     - t31 detailed route and sign-off routing and drc
   * - F8
     - The before-and-after figures (overflow 109 to 11, -0.917/-0.104 to -0.066/+0.050 ns) compare runs with different flows.
       t31 also carries 466b8e6 (the global-route repair lifts ``scan_mode``'s case), which was not in release 1.0.
       Global placement also ran on 3 threads in t31 and on 12 in the release.
       The overflow part holds up: every congested gcell in the release's report lies at x < 830 um, most of them on buffer 0's pin row (y = 1,094 to 1,109 um).
       t31's 11 tracks lie at the vertical channel's foot and at buffer 1's pins.
       The timing part is consistent with the claim, because the release's worst path was the output queue's and its entries' clocks now spread +0.185 ns instead of +1.035 ns.
       t31's worst paths (``scan_en`` into APB SCE pins, -0.066 ns, and the parser, -0.027 ns) are not at the buffer.
     - low
     - The run record and the specification name the other flow difference. No control run of the release floorplan on the current flow was made.
     - run record of t31
   * - F9
     - The ``trunk_tx_*`` pins move too, by 2.1 um: from y = 1,011.8 to 1,082.8 um (release) to y = 1,013.9 to 1,084.9 um (t31).
       The transmit row is now centred on a quarter of the rows above ``band_bottom + partition_halo``, and not on ``lower_row``.
       The integration notes mention only the buffer and ``trunk_rx_*``, and the trunk MAC must match all 150 pins.
     - low
     - The integration notes give both trunk pin ranges.
     - integration notes, next release's pin table
   * - F10
     - The change moves a floorplan item that review findings B1 ("the holding buffers on the band's centre line, clear of every partition edge") and B3 (logic rows of about 90 um above and below the buffers) fixed.
       It has no row in the design review record.
       Buffer 0 now stands 14.5 um under ``u_ring0``'s segment pin edge, a small form of the case B1 was about.
       The comment above the holding-buffer placement in ``macro_place.tcl`` still says both buffers are on the centre line.
     - low
     - This section, and the comment in the macro placement script.
     - design review record

Checked and found sound at global route:

- Geometry: the bounding box of buffer 0 is (15.30, 1,175.58) to (799.78, 1,294.36).
  Its keep-out ends at 1,304.36 um and ``u_ring0``'s starts at 1,304.86 um, so they do not overlap.
  No row lies in the gap except ``ROW_345_1`` in the west edge channel.
  ``scripts/check_floorplan.py`` passes on t31's 3_place.odb with 0 misses (partition chains read from release 1.0's partition database), and it reports a longest chain of 736 flops.
- Output queue: all 146 cells of each of the ten entries lie under the buffer (release: 46 to 50 above it), with every clock gate in the same rows.
  At slow aged the entries' clocks come -0.064 to +0.185 ns from the mean clock arrival (release: up to +1.035 ns).
- Rows under buffer 0: cells fill 78.2% of x = 5.3 to 809.8, y = 1,010.5 to 1,165.6 um (release: 83.0% below and 71.4% above).
  At the cut x = 400 um, 473 nets cross the band (release 604).
  In the rows, 219 run on Metal3 and 220 on Metal5. Over the buffer, 6 run on Metal5 and 1 on TopMetal2. In the gap, 3 run on Metal3 and 1 on Metal5.
  Global routing shows no congestion at buffer 0.
- Power grid (``pdn.tcl``): the buffer's own Metal5 straps move with it (VSS 1,182.48 and 1,239.18, VDD 1,210.83 and 1,267.53).
  The rows under it keep four full-length core straps (VSS 1,025.37 and 1,100.97, VDD 1,063.17 and 1,138.77), with Metal2 stripes from 1,012.8 to 1,164.5 um.
  TopMetal1 straps cross the buffer and meet both the buffer's straps and the TopMetal2 straps.
  The gap holds no rail, stripe or Metal5 strap. Only the TopMetal2 VSS strap at 1,305.38 to 1,310.38 um passes over its top.
  Static IR drop and current density were not computed.
- Pin access: every macro pin has access points in both runs (7,347 planar, none without).
  MPL-0002 aligns 11 of 344 pins in both runs, because x is unchanged.
  ``A_CLK`` slew is 0.26 ns against 0.38 ns (release 0.93 ns).
- Read and write data of buffer 0 at global route:
  - setup from ``A_DOUT`` to ``read_data_0`` is +0.814 ns (release +0.242), and from ``read_data_0`` to ``u_merge/held`` it is +4.77 ns;
  - setup from ``write_data_q`` to ``A_DIN`` is +3.87 ns;
  - hold at ``A_DIN`` is +0.106 ns fast and +0.187 ns slow aged against the SRAM's 1.08 ns hold, down from +0.698 ns slow in the release. The slow-corner margin should be watched in sign-off.
- Trunk receive path: ports to the parser are +0.253 ns (release +0.012), and ``trunk_tx_tready`` is +0.095 ns (release -0.917).
  Half of the receive slice's data registers (73 of 146) lie east of buffer 0, as in the release (74), so "in one piece" is only partly true.
  Four ``trunk_rx`` port nets exceed 800 um (release 2), and the longest is ``trunk_rx_tvalid`` at 1,079 um.
- ``u_ring0``'s segment streams: setup +1.58 ns (release +1.04) and hold +0.47 ns.
  The transmit path goes through the west strip and then east through 9 repeaters to the slice at x ≈ 3,100 um.
- Clock trunk to the partitions: the west partitions' clock pins at x = 934.08 um lie east of buffer 0's keep-out (809.78 um).
  The branch lengths in the clock chapter are unaffected.
- The latency tables, the 1.6 mm and 2.9 mm crossings and the band cut counts at x = 900 to 2,900 um do not depend on the buffer's y position.
- Scan: 38 chains, longest 736 flops.
  The remaining scan slew misses at global route (``output3582/A`` 1.57 ns and ``output3604/A`` 1.13 ns on ``u_ring0``'s ``scan_out[0]`` and ``[2]``, and ``u_ring2/scan_in[4]`` 1.05 ns) run down the vertical channel at x ≈ 1,843 um and along the south edge, not near buffer 0.
- Antennas at global route: 150 nets (release 169).
  Port nets now among them are ``trunk_rx`` 8 (release 0), ``seg0_rx`` 6 (3) and ``seg2_rx`` 7 (3).
  These are left to the detailed route's antenna repair and the sign-off.
  The diodes of ``u_ring0``'s 13 segment inputs land 70 to 86 um from their pins in the west edge channel, because no row lies in the gap.
  The release already had diodes up to 89 um away (``u_ring2``'s ``cfg_wdata``).
- Port registers: with our own measure (first and last register on every port path, slow aged, global route), t31 spans -0.243 to +0.339 ns of the mean.
  On the release the same measure gives -0.150 to +0.405 ns, so it does not reproduce sign-off's 1.218 ns and settles nothing about port skew.

Not run for this review: t31's detailed route, antenna repair, extraction and sign-off (its route had not ended), IR drop, current density, DRC and LVS, and a control run of the release floorplan on the current flow.
