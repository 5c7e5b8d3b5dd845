ring_engine r8 to r12: SRAM pairs facing one channel, timing-driven placement, repair at global route
======================================================================================================

r7 lost its timing in routing: -0.109 ns after the tree, -3.667 ns at global route and -7.444 ns routed. The
record of r6 names the causes. Logic filled the three channels between the SRAMs and its nets between two
channels ran round the column's east end, the slot selects of the read data sat far from one of their two
SRAMs (transmit buffer ``A_DOUT`` at 320 fF), and nothing was repaired after global routing.

r8 to r12 keep r7's RTL, outline and pins and change the floorplan and the flow. Runs at 7 threads, slow aged
corner unless stated.

Cause and fix
-------------

- **SRAM pairs.** The two buffers of a role now face one channel: slot 0 is placed MX with its pins on top and
  slot 1 above it R0 with its pins below (``flow/ring_engine/macro_place.tcl``). The return pair stands above
  the channel along the pin edge and the transmit pair at the core's north edge. Both SRAMs of a slot select
  then have their ``A_DOUT[i]`` pins at the same x, one above and one below the select. The channel along the
  pin edge takes the rest of the height (223 um in r10) for the port registers and the logic that reaches the
  pins. Only two channels hold SRAM pins, so the third is no longer needed.
- **Channels kept for the pairs.** A soft blockage over each pair channel keeps the global placer out; after
  global placement ``flow/ring_engine/global_place_post.tcl`` puts the pair's own cells there under their
  pins: behind each read data pin the slot select and the first register (``rr_data``, ``rr_mask``,
  ``tx_data``, ``piece_read_data``), and in front of each other input the stage register, its selects and its
  tie, through cells that serve only the pair. Detailed placement ignores soft blockages and legalizes them.
  The global placer puts no other logic there; the merge request's address and select nets, the clock, the
  reset and the scan chains still reach the pair channels from outside.
- **Timing-driven global placement.** ``GPL_TIMING_DRIVEN = 1`` in the partition's configuration. It ran
  without error on r8 to r12 with scan flops from the floorplan and stitching after placement:

  ::

      [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
      [INFO GPL-0107] Timing-driven: repair_design delta area: 45779.797 um^2 (+7.13%)
      [INFO GPL-1013] Total timing-driven delta area: 43304.84 (+6.74%)     (r10)

  ``flow/common/settings.mk`` still says that scan insertion and timing-driven placement do not mix; no run
  on record shows that, and the partition now runs it. The top is unchanged (off).
- **Repair at global route.** With ``GLOBAL_ROUTE_REPAIR = 1`` (partition configuration only) the global-route
  step repairs slew and capacitance, then setup and hold, on the global route's parasitics, each followed by
  legalization and an incremental route that keeps what overflow it cannot remove
  (``flow/common/global_route.tcl``). Both incremental routes ended in every run (about 4 minutes for the
  whole step).

r8: the pairs, with the channel cells half moved
------------------------------------------------

Pair channels of 90.72 um. The timing-driven placer had buffered the nets between the pins and the stage
registers, which the placer had put east of the blocked channels, and the first version of the placement
script counted those buffers as logic levels. Of 128 transmit stage data registers only 9 reached the channel,
and 18 of 64 ``tx_data`` registers stayed east (``tx_data[19]`` at x = 1,708 um). Placement WNS -0.120 ns on
``tx_data``. Buffers and inverters now take no level.

r9: the pairs complete, 105.84 um channels
------------------------------------------

902 cells (22,061 um2) went to the return channel and 1,209 (25,619 um2) to the transmit channel. Placement
WNS +0.016 ns, after the tree +0.011 ns with hold +0.050 ns. Global routing, before repair:

::

    Total          1247944        461001           36.94%            10 /  8 / 1498
    worst slack max -1.455
    worst slack min -0.571

and after repair -0.058 ns setup, -0.298 ns hold (a scan data pin). The overflow sits at the east end of the
transmit pair (x 600 to 800 um, y 650 to 900 um), mostly Metal5 across the SRAMs: every net of a pair enters
its channel from the east, about 230 source nets and 128 outputs for the transmit pair, and the channel's
Metal3 and Metal5 did not carry them.

r10: 128.52 um pair channels
----------------------------

Pair channels of 34 rows; the pin-edge channel shrinks to 223 um. The placement script also takes a cell
whose only other load is its own hold select, meant for the stage address registers, but those 16 registers
of each pair still stayed outside the channel in r10 (not traced). Global routing, before repair:

::

    Metal5          414829        121973           29.40%             5 /  1 / 359
    Total          1252318        456007           36.41%             8 / 10 / 531
    worst slack max -2.449
    worst slack min -0.194

Repair found 193 slew violations (325 buffers in 193 nets, 109 resized), then setup and hold:

::

    worst slack max -0.275
    worst slack min -0.009

The remaining overflow is again at the transmit pair's east end. About 30 slew misses come back after the
incremental route, the worst 1.33 ns on ``rr_data`` nets from the return channel down to the pins.

====================================== ======= ====== ====== ====== ========
figure                                 r7      r8     r9     r10    r12
====================================== ======= ====== ====== ====== ========
pair channel (um)                      119 (3) 90.72  105.84 128.52 128.52
clock tree                             stock   stock  stock  stock  designed
placement WNS (ns)                     +0.001  -0.120 +0.016 +0.003 +0.003
after the tree, setup (ns)             -0.109  -0.366 +0.011 +0.059 +0.042
after the tree, hold (ns)              +0.050  +0.044 +0.050 +0.051 +0.050
global route overflow                  171     378    1,498  531    466
global route setup, before repair (ns) -3.667  -2.119 -1.455 -2.449 -2.691
global route hold, before repair (ns)  -0.185  -0.549 -0.571 -0.194 +0.025
global route setup, after repair (ns)  none    -0.570 -0.058 -0.275 -0.311
global route hold, after repair (ns)   none    -0.039 -0.298 -0.009 +0.050
====================================== ======= ====== ====== ====== ========

.. image:: ring_engine_r10_place.png

The picture is r10's repaired placement by cell density: the two SRAM pairs at the column's north end, each
pair channel holding only its own registers and selects, and the pin-edge channel below them.

Detailed routing of r10
-----------------------

``make .../r10/5_3_fillcell.odb VARIANT=r10 NUM_CORES=7`` from r10's global route. Violations after each
pass:

::

    29682  11584  10338  2766  2230  1911  1850  1797  1750  1582  1169  1015  961  867

Passes 0 to 3 took 6, 5, 5 and 3.5 minutes; from pass 10 on a pass took 5 to 20 minutes at under three busy
threads, removing 50 to 400 violations each. The run was stopped during pass 14, after 1 h 44 min, because it
could not end within the time given; no routed database of r10 exists. In the report after pass 10, 1,169
violations, 559 are Metal4 shorts and 458 Metal5 shorts or spacing, and most lie over the mirrored return
buffer 0 (y = 210 to 345 um, x = 100 to 800 um), between signal nets and the SRAM's Metal4 supply pins (VDD,
VSS), on the nets that cross it between the pin-edge channel and the return channel. The SRAM's Metal4
obstructions are stripes between those pins, not one rectangle, so the detailed router can route over the
macro on Metal4. r7 had the same kind of crossing (return buffer 1's read data down to the pin-edge channel)
and ended with no violations after pass 26.

r11: Metal4 taken from global routing over the SRAMs (no effect)
----------------------------------------------------------------

A region adjustment of 1.0 on Metal4 over each SRAM, so that global routing would send the crossings to
TopMetal1 or the east halo, gave exactly r10's global route (overflow 531, the same slacks). r10's guides
hold only 20 Metal4 boxes over return buffer 0, on 14 nets: global routing already kept off that Metal4, and
the detours onto it are the detailed router's own. The change was withdrawn. The next step is an obstruction
on Metal4 over each SRAM for the detailed router as well, or crossings held to TopMetal1 by their own layer
range; neither was tried.

r12: the designed clock trunk on the pairs
------------------------------------------

The designed trunk (``flow/common/clock_trunk.tcl``) now skips a channel with no rows between two halos, so
the two pair channels and the pin-edge channel each get a head from the spine east of the column. The trial
ran from r10's repaired placement with ``CLOCK_TRUNK_TCL`` given on the make command line; the partition's
configuration now sets it.

::

    Clock trunk: channel0 4 taps, registers 174 208 216 150
    Clock trunk: channel1 4 taps, registers 75 53 74 52
    Clock trunk: channel2 4 taps, registers 75 61 72 64
    Clock trunk: tree means 1.620 to 1.905 ns at the slow corner

Against r10 with the stock tree (table above), hold is met at global route before repair (+0.025 ns against
-0.194 ns) and after it (+0.050 ns), setup after repair is 36 ps worse (-0.311 ns), the overflow is 466
against 531, and one trunk net has TopMetal1 guides over an SRAM against ten.

The trunk report (``scripts/clock_trunk_report.py``) reads the routed layout and was not run.

r13 is r12 rebuilt from the files as they stand (``make ring-grt VARIANT=r13 NUM_CORES=7`` from synthesis,
13 minutes to the end of global routing). It gave r12's figures in every stage: placement +0.003 ns, the same
trunk taps and tree means, overflow 466, setup -0.311 ns and hold +0.050 ns after repair.

r14: Metal4 obstructed over the SRAMs
-------------------------------------

r10's detailed route stood at 867 violations after pass 13, most of them Metal4 and Metal5 shorts against the
SRAMs' Metal4 supply stripes: the SRAM obstructs Metal4 only under its stripes, and the router crossed the
column on Metal4 between them. r14 is r13 with a Metal4 obstruction over each SRAM, 1 um short of its pin edge
(``flow/ring_engine/macro_place.tcl``), from r13's synthesis and floorplan, at 12 threads. Global routing gave
r13's figures exactly (overflow 466, -2.691 ns before repair, -0.311 ns and +0.050 ns after).

========= ======== ======== ======== ======== ======== ======== ======== ========
pass       0        1        2        9        10       11       12       13
========= ======== ======== ======== ======== ======== ======== ======== ========
r10        29,682   11,584   10,338
r14        26,137   10,430   9,896    1,045    846      742      678      629
========= ======== ======== ======== ======== ======== ======== ======== ========

r10 was stopped at 867 violations, 1 h 44 min in. Passes count from 0, as the router's optimization
iterations do. The violations by layer after pass 12:

::

    Viol/Layer      Metal2 Metal3 Metal4 Metal5 To..a1 To..l1
    Metal Spacing        4      0      2     13      0    257
    Short                3      1     36    185      4    173

The Metal4 shorts are gone, and the crossings moved to TopMetal1, where the partition's grid straps leave few
tracks at a 2.28 um pitch: 430 of the 678 are TopMetal1 spacing and shorts. Each pass took 9 to 15 minutes and
removed about 70 violations. The route was stopped after the pass that ended at 629, 1 h 35 min in, so
that this record could land; no routed database was written. Next: keep nets from crossing the column at all, or give TopMetal1 room over it.

What failed or went unchecked
-----------------------------

- The floorplan check (``scripts/check_floorplan.py``) and the specification now follow the pairs' orientations
  (slot 0 MX, slot 1 R0); the check passes on r13's placement.
- The scan chains join the pair channels' registers to the logic by location; one ``SCD`` pin missed hold by
  0.298 ns in r9 at global route and was not traced.
- No run reached a routed database, so there is no routed or extracted figure for r8 to r14 and the hand-off
  stays r7's. The detailed routes of r10 and r14 were stopped at 867 and 629 violations.
- Global route overflow is 466 to 531 against r7's 171, at the transmit pair's east end (x 700 to 800 um,
  y 650 to 900 um), where every net of the pair enters its channel.
- About 30 slew misses come back after the incremental route at global route (worst 1.33 ns on ``rr_data``
  nets); recovery was read only from the placement estimate of r9 (+1.27 ns on the ``rst_n`` tree), not at
  the fast corner.
- No sign-off run was made on r8 to r12, and the repair stage after routing was not run.
