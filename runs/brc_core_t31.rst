brc_core t31: holding buffer 0 at the band's north edge
=======================================================

Release 1.0's top left 836 router violations under holding buffer 0's pins, and its output queue's entries came
1.22 ns after the mean clock arrival. The queue's entries lay on both sides of the buffer (55 to 57 of each
entry's 146 cells above it), and each entry's gated clock net ran 540 to 910 um round the buffer from its
``sg13g2_slgcp_1`` (1.13 ns of slew on ``g_entry[6]``). t31 moves holding buffer 0 to the band's north edge, with
both trunk streams' pins in the 155 um of rows under it (ac4c149). It was built from release 1.0's synthesis with
release 1.0's partition views, by the flow's stage commands: floorplan to global route at 3 threads, detailed
route and final stage at 10. t31 also carries the repair at global route with ``scan_mode`` free (466b8e6), which
release 1.0 did not. Slow aged corner unless named.

Placement and global route
--------------------------

Every cell of the ten queue entries now lies under the buffer, with each clock gate beside the root of its tree.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - release 1.0
     - t31
   * - global route overflow
     - 109 tracks (all west of x = 830 um)
     - 11
   * - setup / hold after repair at global route
     - -0.917 / -0.104 ns
     - -0.066 / +0.050 ns
   * - detailed route
     - 836 violations after 12 passes, 2 h 41 min at 12 threads
     - 21 after 12 passes, 1 h 10 min at 10 threads

The 21 leftovers lie in two spots: 10 in the parser near (1,215, 1,115) um and 11 on Metal5 at holding buffer 1's
pins near (2,764, 1,103) um.

A review of the change at global route (design review record, F6 to F10) found the segment receive slices drawn
west by the placer: ``u_seg2_rx_slice`` at the band's west end, ``seg2_rx_tready`` on a 3,509 um port net.

Sign-off
--------

``signoff run signoff/brc_core.toml -D flow_out=<t31> -D ring_engine=<release 1.0 partition> -j 5``::

    OPEN  routing      13 shorts (the 21 leftovers)
    OPEN  lvs          3 shorts at the leftovers; the partition's own run is not on this GDS
    OPEN  antenna      174 nets (release 1.0 177); the top runs no antenna repair
    OPEN  slack        setup -1.1881 ns, u_parser/a_last to u_parser/crc_state[21], 230 of 12,355 endpoints;
                       shift setup -0.22007 ns, scan_en to the APB slave's SCE; hold met at every corner
    OPEN  clocks       clock slew 279.6 ps at typical on 9 pins (u_seg1_tx_slice); port skew passes
    OPEN  electrical   475 pins over the slew limit at slow aged (worst a queue entry gate's GATE, 1.888 ns),
                       5 at typical, 1 at fast (seg2_rx_tready, 1.226 ns)

The run ended SIGNOFF OPEN with 22 checks passed. Its drc check did not give a result: one deck's klayout was
killed (exit -9) after about two hours beside the other runs, most likely for memory, so DRC is not known for t31
and is still open. The record check found the top's figures missing from runs/signoff.csv, and the levels check
found no run of the partition's own on release 1.0's GDS in this build folder. Hold is +0.015 ns at worst.

Equivalence, the rtl proof, gate-level simulation, mutants, coverage, crossings, constrained, sdc, exceptions,
macros, grid, IR drop and power pass. The worst setup path is small cells driving routed nets in the parser's CRC
(an ``sg13g2_inv_1`` on 135 fF, ``sg13g2_xnor2_1`` gates on 50 to 70 fF).

Own checks on t31: scan shift passes (38 chains, 992 shift cycles), current density passes (worst 82.1% of the
70% limit, VSS Metal1 in the band near the vertical channel; release 1.0 59.0%), outline passes, and the clock
trunk report fails with 154 misses in 12 trunk nets (release 1.0 140 in 16). Flat timing with release 1.0's
partition, now with each copy's reset exceptions: func setup -1.188 ns and hold -0.022 ns at slow aged (the
parser, and the partition's own SRAM input), typical and fast met, shift setup -0.006 ns.

.. image:: brc_core_t31_route.png
   :width: 800

t32: segment slices moved to the east end
-----------------------------------------

To answer F6, t32 moved the segment slices' cells after global placement into rows at the band's east end (400 um
wide, above and below holding buffer 1). A placement region for them had first stopped the global placer with
GPL-0305 (the region's target density read negative). At global route t32 had 2,499 tracks of overflow, almost all
at x = 3,200 to 3,600 um where the slices were packed, and -1.854 ns after repair. Not taken; F6 stays open.

Repair stage after routing at the top
-------------------------------------

The stage that now serves the partition (8033bdc) was run on t31's routed database at 8 threads with the
Makefile's arguments.

- t31e, with antenna rounds: the repair took setup from -1.188 ns (224 endpoints) and touched 491 nets, and its
  detailed route ended clean after 8 passes (3,920, 808, 722, 102, 26, 24, 24, 0). The first antenna round
  placed diodes, and its detailed route then stood at 154 to 185 violations from pass 5 to pass 9 (8,091, 972,
  738, 221, 208, 185, 185, 184, 184, 154). It was stopped there.
- t31f, the same stage with ``ROUTE_REPAIR_ANTENNA_ROUNDS=0``, reproduced t31e's first route pass for pass and
  ended clean in 22 minutes: setup -0.595 ns on 61 endpoints, hold +0.050 ns in its own session, every trunk wire
  held.

``signoff run signoff/brc_core.toml -D flow_out=<t31f> ... --only
routing,antenna,slack,electrical,clocks,parasitics,lvs,equiv``::

    FAIL  routing      nothing fails under the pending row brc_core:routing: remove the row
    OPEN  antenna      171 nets
    OPEN  lvs          no short; the partition's own run is not on this GDS (inside/ring_engine)
    OPEN  slack        setup -0.59453 ns, u_parser/a_first to u_parser/crc_state[13], 70 of 12,355 endpoints;
                       shift setup and hold met at every corner (+0.050 ns)
    OPEN  clocks       clock slew 279.6 ps at typical on 9 pins (u_seg1_tx_slice); port skew passes
    OPEN  electrical   463 pins over the slew limit at slow aged, 5 at typical, 1 at fast (seg2_rx_tready)

Routing is clean, with no open, short or rule fault, and equivalence and parasitics pass. The only routing
failure is the pending row that no longer has a miss under it. drc, the function checks and the own checks were
not run on t31f. On t31f the scan shift simulation passes (38 chains, 992 shift cycles), the clock trunk report
has the same 154 misses as t31, and flat timing with release 1.0's partition gives func setup -0.595 ns and hold
-0.022 ns at slow aged (the partition's own SRAM input), shift setup +0.234 ns, and typical and fast met. With
these figures the stage is on at the top too, without antenna rounds.

.. image:: brc_core_t31f_route.png
   :width: 800

An earlier trial of the stage on release 1.0's own route, before the trunk was held, did not converge (7,975 to
1,980 violations after 9 passes) and left 79 clock trunk nets open; the release's leftovers under holding buffer 0
were the cause of the first, and the trunk fault fixed in 8033bdc of the second. It also met two faults that t31e
and t31f did not reach: the global router crashed (GRT-0183) on a trunk net in overflow in an antenna round, and
the placement check refused the antenna diodes beside the partitions (DPL-0010).
