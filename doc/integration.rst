==========================
brc_core integration notes
==========================

brc_core is one hard block of the Merope-BRC chip.
It joins the gigabit trunk MAC on its west edge to the four 100BASE-TX segment adapters on its east edge, and is configured over an APB from the north.
It holds the four ``ring_engine`` partitions and 18 SRAM macros.
It has no pads, no clock generation and no analog parts, and one supply.

The layout is release 1.8, and both levels are signed off (SIGNOFF PASS).
Release 1.8 is one ``make signoff`` on a clean clone, from synthesis to the hand-off views, on the files of commit 46d7e9b, at 12 threads.
Its partition repeats the figures of r49, release 1.7's partition through its ECO round, and its top's setup and hold those of t56 within 0.001 ns, with three ECO rounds at the top where t56 had one.
Every miss is listed at the end of these notes.
Figures below name the run that gave them.
Ports, frame formats and registers are in the interface specification, and the floorplan, clocking and grade in the specification.


Outline and placement
=====================

The block is a rectangle of 3,700.20 x 2,315.32 um (8.567 mm2, 1.598:1, run t13).
Its rows fill the core area from (4.80, 3.78) to (3,695.40, 2,311.54).
Two rows of two partitions, each 1,797.60 x 971.46 um (run r7), are separated by a band of top-level logic from y = 1,006.46 to 1,308.86 um.
The channels between the partitions and along the edges are 35 um wide.

The partitions' pin edges all face the band.
The table below gives the placement of runs t14 to t18, in which the west partitions are mirrored and the holding buffers stand at the band's two ends; t18 is the routed top on record.
Coordinates are lower-left corners in um from the die's lower-left corner.

.. list-table::
   :header-rows: 1
   :widths: 25 25 20 30

   * - Instance
     - Slot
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
   * - holding buffer 0
     - band, west end
     - R0
     - (14.88, 1,099.98)
   * - holding buffer 1
     - band, east end
     - R0
     - (2,733.60, 1,099.98)

The holding buffers are ``u_holding_buffers/u_buffer0/u_macro`` and ``u_holding_buffers/u_buffer1/u_macro``.
The block's own layout uses every routing layer from Metal1 to TopMetal2, and its LEF obstructs all of them over the whole outline.
No chip wiring can pass over the block.


Pins
====

Every signal pin is 0.2 x 0.8 um, on the die edge, at 0.96 um pitch, alternating between two layers.
The positions are those of releases 1.1 to 1.3; release 1.1 moved holding buffer 0 to the band's north edge (y = 1,175.58 um), the ``trunk_rx_*`` pins under it, to y = 1,091.2 to 1,162.1 um, and the ``trunk_tx_*`` pins by 2.1 um, to y = 1,013.9 to 1,084.9 um (first in run t31).

.. list-table::
   :header-rows: 1
   :widths: 10 40 10 16 24

   * - Edge
     - Ports
     - Pins
     - Layers
     - Position (um)
   * - west
     - ``trunk_rx_*``
     - 75
     - Metal3, Metal5
     - y = 1,232.3 to 1,303.7
   * - west
     - ``trunk_tx_*``
     - 75
     - Metal3, Metal5
     - y = 1,011.8 to 1,082.8
   * - east
     - ``seg0_*``, ``seg1_*``
     - 46
     - Metal3, Metal5
     - y = 1,246.6 to 1,289.4
   * - east
     - ``seg2_*``, ``seg3_*``
     - 46
     - Metal3, Metal5
     - y = 1,025.6 to 1,068.9
   * - north
     - ``clk``
     - 1
     - Metal2
     - x = 1,849.9
   * - north
     - ``apb_*``, ``pclk``, ``rst_n``, ``presetn``
     - 84
     - Metal2, Metal4
     - x = 1,808.2 to 1,892.2
   * - south
     - ``scan_in`` and ``scan_out`` bits 0 to 7 and 16 to 23 (``u_ring0``, ``u_ring2``)
     - 32
     - Metal2, Metal4
     - x = 1.9 to 31.7
   * - south
     - ``scan_en``, ``scan_mode``, ``scan_in`` and ``scan_out`` bits 32 to 37 (top level)
     - 14
     - Metal2, Metal4
     - x = 1,843.7 to 1,856.2
   * - south
     - ``scan_in`` and ``scan_out`` bits 8 to 15 and 24 to 31 (``u_ring1``, ``u_ring3``)
     - 32
     - Metal2, Metal4
     - x = 3,668.2 to 3,697.9

The trunk and segment pins sit where the band meets the edge, receive above transmit on the west edge and the north partitions' segments above the south ones on the east edge.
The north pins come down to the band through the 35 um vertical channel, so the APB master and the clock and reset sources should be near the middle of the north edge.
Each partition's scan pins lie in the edge channel beside it.


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 14 22 18 46

   * - Pin
     - ``func``
     - ``shift``
     - What the block expects
   * - ``clk``
     - 7.5 ns (133 MHz)
     - 40 ns (25 MHz)
     - the chip's core clock
   * - ``pclk``
     - 20 ns (50 MHz)
     - 40 ns (25 MHz)
     - asynchronous to ``clk``
   * - ``rst_n``
     - active low
     - held high
     - asserted asynchronously for at least two ``clk`` cycles, released at any time
   * - ``presetn``
     - active low
     - held high
     - asserted asynchronously for at least two ``pclk`` cycles, released at any time

Each reset has one two-flop synchronizer on its own clock inside the block, so both must see their clock running for their release to take effect.
The two resets may be released in either order.
The core reset reaches all four partitions and the top through the same synchronizer, so they leave reset in the same cycle.

A core reset alone (``rst_n`` low, ``presetn`` high) stops the core and keeps the APB side answering:

- While ``rst_n`` is low and for at least three ``clk`` cycles after it rises, ``trunk_rx_tready``, ``trunk_tx_tvalid``, every ``segn_tx_tvalid`` and every ``segn_rx_tready`` are low.
- Frames in flight are lost, and a frame being sent on the trunk or a segment is cut short without ``tlast``.
  The trunk MAC must drop a cut frame, and the segment adapters must be reset with ``rst_n``, so that no adapter appends the next sub-frame to an open one.
- Every register returns to its reset value and the window tables clear.
- An APB access in flight ends with ``apb_pslverr`` and has no effect, unless the reset falls three ``pclk`` cycles or less before the access ends.
  Such an access may end without ``apb_pslverr``, and the reset then clears what it wrote, as it clears every register.
- An access whose setup phase begins less than two ``pclk`` cycles after ``rst_n`` rises is refused in the same way, and one whose setup phase begins six or more cycles after it is performed; in between, either.
- After the reset each ring holds its transmitter and discards every return for one watchdog period at its reset value, so that a sub-frame sent before the reset cannot be taken for a new one.

An APB reset alone (``presetn`` low, ``rst_n`` high) resets only the APB slave and its side of the crossing:

- ``apb_pready`` and ``apb_pslverr`` are low while ``presetn`` is low.
- The core keeps running, with its registers and tables.
  A write that the core had already taken completes intact, and one that it had not taken has no effect.
- The APB side leaves reset on the third ``pclk`` edge after ``presetn`` rises and takes a new request on the eleventh, 7 cycles later, and holds an access offered earlier with ``apb_pready`` low until then.

The clock enters at the north edge and runs down the vertical channel to the band on Metal4, then along the band as a balanced trunk to the four partitions' clock pins, on Metal4 and Metal5 at 0.40 um.
The block's insertion delay is in its Liberty views, and the chip's tree is balanced against it.
Read the ``clk`` and ``pclk`` latencies from the views of the release that is taken (``make handoff`` writes them to build/handoff).
In release 1.8 the mean arrival of ``clk`` at the block's registers is 3.54 ns at slow aged, 2.12 ns at typical and 1.49 ns at fast, and of ``pclk`` 1.18, 0.72 and 0.52 ns (signoff's figures).
Inside each partition ``clk`` reaches its registers 1.74 to 1.75 ns after its pin at slow aged, 1.07 to 1.08 ns at typical and 0.77 ns at fast, and its SRAMs 1.00 to 1.03, 0.63 to 0.65 and 0.45 to 0.47 ns (r49's timing views).


Port budgets
============

External delays are counted from the mean arrival of the port's clock at the block's own registers.
The hand-off constraints give that reference as ``-reference_pin`` on one register near the mean at every corner.
The minimum external delay is 0 ns on every port.
Every input is driven by sg13g2_buf_4, and every functional output comes straight from a register.

.. list-table::
   :header-rows: 1
   :widths: 24 12 16 16 32

   * - Ports
     - Clock
     - ``func``, in and out
     - ``shift``, in and out
     - Load
   * - ``trunk_*``
     - ``clk``
     - 2.7 ns
     - 2.7 ns
     - 15 fF
   * - ``segn_*``
     - ``clk``
     - 4.1 ns
     - 4.1 ns
     - 25 fF
   * - ``apb_*``
     - ``pclk``
     - 9.0 ns
     - 9.0 ns
     - 25 fF
   * - ``scan_en``, ``scan_in`` and ``scan_out`` bits 0 to 36
     - ``clk``
     - 2.5 ns
     - 2.5 ns
     - 15 fF
   * - ``scan_in`` and ``scan_out`` bit 37
     - ``pclk``
     - 2.5 ns
     - 2.5 ns
     - 15 fF

In ``func`` the raw resets are bounded to 7.5 ns with no hold check, because each only clears its synchronizer.
``scan_en`` has five ``clk`` periods for setup in ``func``, because it changes only between shift and capture.
``scan_mode`` is a static pin: 0 in ``func`` and 1 in ``shift``.
The APB and ``clk`` domains cross only inside the block, through two-flop synchronizers with held data, bounded to 7.5 ns.


Supply and IR drop
==================

The block has one supply, VDD and VSS at 1.20 V nominal, for the standard cells and the SRAMs alike.
The SRAMs' VDD!, VDDARRAY! and VSS! pins join VDD and VSS inside the block.
The supply pins are TopMetal2 straps 5.0 um wide that run west to east from x = 4.8 to 3,695.0 um, one pair every 75.6 um (run t13: 33 VDD shapes and 31 VSS shapes).
TopMetal2 is the kit's top layer and the block uses it, so the chip grid joins the straps at their west and east ends.
Inside the block the TopMetal2 straps feed the band's grid and the partitions' TopMetal1 supply pins.

The static IR drop limit of 3% per rail is shared between the block's two levels, because their drops add.
It is measured from the block's supply pins, and the chip's drop up to the pins comes on top.
The figures are static, with the power of the bench's workload run and ideal supplies at the pins.

.. list-table::
   :header-rows: 1
   :widths: 22 16 20 20 22

   * - Level
     - Share
     - VDD
     - VSS
     - Run
   * - ``ring_engine``
     - 2.0% (24 mV)
     - 0.139% (1.67 mV)
     - 0.072% (0.87 mV)
     - release 1.8, traffic
   * - ``brc_core``, own grid
     - 1.0% (12 mV)
     - 0.335% (4.02 mV)
     - 0.333% (3.99 mV)
     - release 1.8, traffic
   * - both
     - 3.0% (36 mV)
     - 0.47%
     - 0.41%
     - the two rows above

Sign-off takes power, the drop and the current files over the workload's traffic (246,660 to 433,076 ns of the run).
There DC current density in the grid stays within 70% of the technology LEF's limits: 46.3% of that derated limit at worst in the partition and 66.2% in the top's own grid (release 1.8 at both levels; a Metal1 VSS rail at (1767, 1160) um, 46.3% of the LEF's limit).
Every entry of sign-off's current files is matched to a shape of the database.

.. list-table::
   :header-rows: 1

   * - Corner
     - One partition
     - Whole block
   * - typical (typ_1p20V_25C)
     - 63.39 mW
     - 303.3 mW
   * - slow aged (slow_1p08V_125C_aged)
     - 51.10 mW
     - 245.2 mW

Power is sign-off's, from the bench's workload run (1,518-byte frames) over its traffic, on release 1.8's databases.
The whole block counts each partition with the partition's own figure at the same corner.
The typical figures come from the sign-off runs, and the slow aged figures from ``make power-slow-ring power-slow-top`` on the same databases.
Power is lower at the slow aged corner because its supply is 1.08 V, and leakage is a small share at both corners.


Scan
====

``scan_mode`` high opens every clock gate and hands ``rst_n`` and ``presetn`` straight to the flops, so that the tester controls the resets.
It must be low in functional use.
``scan_en`` high shifts the chains and low captures.
Both clocks shift at 25 MHz, and ``rst_n`` and ``presetn`` are held high while the chains shift and capture.

The block has 38 chains with 24,710 scan flops through both levels, the longest 749 (release 1.8, scan shift simulation through the routed netlists).
Every flop is on a chain except those of the reset and crossing synchronizers and the reset stages.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - ``scan_in`` and ``scan_out`` bits
     - Level
     - Clock
     - Flops
   * - 8n to 8n+7, n = 0 to 3
     - ``u_ringn``
     - ``clk``
     - 648 each, 647 on the last
   * - 32 to 35
     - top level
     - ``clk``
     - 661 each
   * - 36
     - top level
     - ``clk``
     - 657
   * - 37
     - top level
     - ``pclk``
     - 84

A load of the longest chain takes 661 shift cycles, 26.4 us at 25 MHz.
The chains are stitched by the flow after placement, and their order is in the netlist.
The hand-off has no scan DEF or test protocol file.


Grade and views
===============

The block is timed on the derated long-life grade of the specification (Derated grade).
Its slow corner ``slow_1p08V_125C_aged`` is the kit's slow_1p08V_125C Liberty with every delay, transition and constraint table 7% longer and transition limits of 0.9 ns, written by ``scripts/grade.py`` from the installed kit.
Chip-level timing with the block's views must use the same grade for the chip's own cells, from the same script and kit.

- The grade's aging is carried by the ``*_slow_1p08V_125C_aged.lib`` timing views of both levels, which are written on the aged Liberty.
- The transition limits (0.9 ns on data, 0.45 ns on clocks), the 5% OCV derates and the clock uncertainties are carried by the SDC of each mode.
- The slow corner's parasitics are at max RC and the fast corner's at min RC.
- The typical and fast views rest on the kit's Liberty unchanged.
  The kit has no fast SRAM view at -40 C, so the fast corner uses its 1.32 V, -55 C view.

The SRAM timing in every view comes from the kit's Liberty for RM_IHPSG13_1P_256x64_c2_bm_bist, aged by the grade at the slow corner.
We characterise no SRAM of our own, so every figure that depends on the SRAMs is an estimate on that Liberty.


Hand-off views
==============

``make handoff`` builds both levels through routing where needed (``ring-handoff``, ``top-handoff``) and writes their views into build/handoff/, or the folder that ``HANDOFF_DIR`` names.
``make signoff`` builds them as its last step.
The target ends by listing every view with its size and SHA-256 checksum, writes the checksums to ``views.sha256`` in the same folder, and fails when a view is missing or empty.
The views are build outputs and are not committed.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - View
     - Files, for LEVEL ``ring_engine`` and ``brc_core``
     - Content
   * - GDS
     - ``LEVEL.gds``
     - the routed layout; the top's holds the partitions and the SRAMs
   * - LEF
     - ``LEVEL.lef``
     - abstract with the outline, the pins, the supply straps, and every used layer obstructed
   * - Netlist
     - ``LEVEL.v``
     - the final gate-level netlist with the scan chains, without physical-only cells
   * - SPEF
     - ``LEVEL_slow_1p08V_125C_aged.spef``, ``LEVEL_typ_1p20V_25C.spef``, ``LEVEL_fast_1p32V_m40C.spef``
     - the level's own nets; the top's treats the partitions as macros
   * - Liberty
     - ``LEVEL_slow_1p08V_125C_aged.lib``, ``LEVEL_typ_1p20V_25C.lib``, ``LEVEL_fast_1p32V_m40C.lib``
     - timing model of the level in ``func`` for each corner
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the constraints of each mode

The kit's extraction rules hold one nominal model.
Each corner's SPEF is therefore the nominal extraction with every capacitance scaled by 1.12 at the slow corner (max RC), 1.0 at the typical corner and 0.88 at the fast corner (min RC), the spread at which the sign-off times the corners.
Wire and via resistances stay nominal.

Each timing model is written in an OpenROAD session with only its corner's Liberty and SPEF loaded, from the level's ``func`` constraints with propagated clocks.
The top's models take the partition's model of the same corner.

The SDC files are the project's constraints as they read on the routed design, written back by the timer in plain SDC.
They need no project script, and each port delay names its reference register pin, chosen with all three corners loaded.
Read on the hand-off netlist and parasitics at the slow aged corner, they give the same worst setup slack as the project's own constraints: -7.444 ns for the partition and -1.678 ns for the top (views of r7 and t13).

A test of the views on runs r7 and t13 (``make handoff-views HANDOFF_DIR=build/handoff_test RING_VARIANT=r7 VARIANT=t13 RING_VIEWS=handoff``) wrote all 22 views in under two minutes at three jobs.
The GDS files were 56.6 MB (partition) and 100.9 MB (top), each SPEF 37 to 49 MB, each timing model about 0.32 MB and each SDC about 0.18 MB.


Known misses
============

These are the misses in signoff/pending and the project's own checks, on release 1.8.
The block's 22 hand-off views were written by release 1.8's ``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 24 60 16

   * - Item
     - Figure and cause
     - Run
   * - partition reset crossing
     - ``rst_n`` is listed for the crossing check with its reason (scheme other) and is not verified by it; the RTL assertion ``reset_released_by_stage`` checks the release in every bench run
     - release 1.8
   * - partition clock trunk
     - 202 misses in 78 of 265 trunk nets: Metal2 and Metal3 runs from pins to the trunk layers beyond the 1.04 um pin-access allowance, and some Metal3 jogs along the trunk
     - release 1.8
   * - top clock trunk
     - 86 misses in 15 of 25 trunk nets: short Metal2 and Metal3 runs at the trunk repeaters in the vertical channel and along the band
     - release 1.8
   * - partition size
     - 35,142 cells after synthesis against about 17,000 planned, with ``WINDOWS`` at 8, the lowest count
     - r6, r7
   * - partition grid
     - Metal1 rails and TopMetal1 straps, with Metal5 straps over the SRAMs and two pairs of core Metal5 straps in each SRAM's rows, against a grid on Metal5 and TopMetal1 over the whole core
     - release 1.7, g0 to g2
   * - top ECO rounds
     - release 1.8 needed three ECO rounds at the top, the most the flow runs, and a net that the third round leaves over the antenna ratio or the slew limit fails sign-off; at 4 threads the partition and the top gave release 1.8's results, the top the same final netlist, DEF and SPEF (r51, t58), and that top was not signed off on its own
     - release 1.8

The faults fixed since release 1.4 (LOST, the assembly queue's level, the frame tails, the merge's assertions across a reset, and the frame behind one whose last two datagram headers end in adjacent words) are in this layout.
Routing, DRC, LVS, antenna, setup, hold and slew pass at both levels, and flat timing across both levels passes.
Both sign-off runs are SIGNOFF PASS, the top's with its check of levels passing on the partition's run.
The run table and a record of each run are in runs/.
