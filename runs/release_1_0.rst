Release 1.0
===========

Release 1.0 is commit e5ec0a4, built once by ``make signoff`` from a clean clone with ``build/`` linked to an
empty folder. The run rebuilt both levels from the committed files (synthesis to GDS), ran ``signoff`` and the
project's own checks on each level and wrote the hand-off views. Neither level is signed off: the figures below
are the release's, and every miss stands in ``signoff/pending``.

::

    git clone <repository> release && cd release && ln -s <empty folder> build
    make signoff NUM_CORES=12 SIGNOFF_JOBS=4        # started 2026-12-24T20:47:39Z

The thread count is pinned on the command line, since the routers' results depend on it. The partition's
sign-off and own checks ran beside the top's flow (e5ec0a4 made them so).

Partition ring_engine
---------------------

The flow took 43 minutes from synthesis to GDS: global route overflow 343 and -0.028 ns after repair, detailed
route clean after 7 passes in 26 minutes. ``signoff run signoff/ring_engine.toml``::

    OPEN  antenna      22 nets break an antenna rule (worst net4081 on Metal4 at place18211/A, 765.35 against 200)
    OPEN  electrical   slew/func/slow_1p08V_125C_aged: 171 pins over; worst
                       u_buffers/g_slot[0].u_transmit_address_gate/u_cell/SCE 1.661 ns (at most 0.9)
    OPEN  slack        setup/func/slow_1p08V_125C_aged: -0.46033 ns, scan_en to
                       u_buffers/tx_data[59]$_DFFE_PP_/SCE; 84 of 16137 endpoints miss
                       hold/func/slow_1p08V_125C_aged: -0.022329 ns, transmit_stage_data[3] to the SRAM's A_DIN[3];
                       1 endpoint
    FAIL  record       setup_slack_ns: -0.46033, recorded as -0.99953 (within 0.15)
    SIGNOFF FAIL ring_engine (not signed off): 26 passed; failed: record; open: antenna, slack, electrical

Routing, LVS, DRC, gate-level simulation, the rtl proof, crossings, clocks, IR drop (0.092% of VDD) and power
(60.94 mW on the workload at the typical corner) pass. The record check failed because runs/signoff.csv still
held r21's setup figure. The release's slack figures were recorded afterwards (``signoff run
signoff/ring_engine.toml --only slack --record -D flow_out=<release>/build/ring_engine``), so that runs/signoff.csv
holds the release's partition. No whole run has compared against them yet.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Own check
     - Result
   * - clock trunk
     - OPEN, 1,080 misses in 239 trunk nets
   * - scan shift
     - PASS, 8 chains, 5,183 scan flops, longest 648, 904 shift cycles
   * - current density
     - PASS, worst 38.5% of the 70% limit (VDD)
   * - outline
     - PASS, 55.58% of the core, 35,251 cells

Top brc_core
------------

The top was built on the release's partition views. Global route: overflow 109 tracks, -0.917 ns and hold -0.104 ns
after repair. The detailed route stopped after its 12 passes (2 h 41 min at 12 threads) with 836 violations
(48,051, 18,964, 17,396, 6,250, ... 1,099, 836), around the output queue's entry clocks and holding buffer 0's
data pins, the place of t28's leftovers (78). ``signoff run signoff/brc_core.toml``, with drc::

    OPEN  routing      4 of 14 items passed; 415 shorts (Short/Metal5 379, Short/Metal4 104, ...)
    OPEN  antenna      177 nets break an antenna rule
    OPEN  drc          M2.b 17, M3.b 3, M4.b 18, M4.e 1, M5.b 39, at the router's leftovers
    OPEN  lvs          18 shorts, among them VDD with VSS through the leftovers near holding buffer 0
    OPEN  slack        setup/func/slow_1p08V_125C_aged: -1.9884 ns, trunk_tx_tready to
                       u_merge/u_output_queue/lane_select[46]; 316 of 12355 endpoints miss
                       hold -0.379 ns slow aged, -0.161 ns typical, -0.091 ns fast (the lane selects and entries
                       into the entries' scan inputs); shift setup -0.016 ns (scan_en to apb_prdata[4] SCE)
    OPEN  clocks       port skew 1.2184 ns (at most 0.5), the output queue's entries behind their clock gates;
                       clock slew 319 ps at typical on 88 pins of those entries
    OPEN  electrical   508 pins over the slew limit at slow aged
    OPEN  levels       ring_engine's run says FAIL
    OPEN  record       runs/signoff.csv has no row for brc_core
    SIGNOFF OPEN brc_core (not signed off): 22 passed; open: routing, antenna, drc, lvs, slack, clocks,
    electrical, levels, record

Equivalence, the rtl proof, gate-level simulation, crossings, constrained, sdc, exceptions, macros and IR drop
(0.30%) pass; power is 285.24 mW on the workload at the typical corner.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Own check
     - Result
   * - clock trunk
     - OPEN, 140 misses in 16 trunk nets
   * - scan shift through both levels
     - PASS, 38 chains, 24,496 scan flops, longest 736, 992 shift cycles
   * - current density
     - PASS, worst 59.0% of the 70% limit (VSS)
   * - outline
     - PASS, 3,700.20 x 2,315.32 um (1.5981:1), channels 34.92 to 35.04 um
   * - flat timing across both levels
     - OPEN, func setup -1.634 ns at slow aged; hold -0.379 ns slow aged, -0.160 ns typical, -0.091 ns fast;
       shift setup met
   * - four-state
     - PASS

.. image:: release_1_0_top_route.png
   :width: 800

The release's routed top (runs/release_1_0_ring_route.png is its partition).

Hand-off views
--------------

``make handoff`` ended with ``HANDOFF PASS: 22 views in build/handoff``: GDS, LEF and netlist of each level, SPEF
and Liberty for the slow aged, typical and fast corners, and SDC for func and shift, each listed with its size and
SHA-256 in views.sha256 (brc_core.gds 106,459,542 bytes, ring_engine.gds 56,561,602). They are build outputs and are
not committed.

What is open
------------

The whole run took 4 h 36 min and ended with make's status 2, because both sign-off runs and three own checks
(both clock trunks and flat timing) did not pass. Open, as ``signoff/pending`` lists them:

- Partition: setup -0.460 ns and hold -0.022 ns at slow aged, 171 slew pins, 22 antenna nets, 1,080 trunk misses.
- Top: the detailed route's 836 leftovers and what follows from them (shorts, LVS, DRC), setup -1.988 ns on the
  output queue's ready input, hold -0.379 ns, port skew 1.218 ns and clock slew 319 ps at the queue's gated
  entries, 508 slew pins, 177 antenna nets, 140 trunk misses, flat timing.

Changes committed after the release (scan_mode free at global route, the trunk's pin guides, the repair stage's
clk fix) are not in it; runs/ring_engine_r22.rst has their figures.

Power at the slow aged corner
-----------------------------

The release run gave power at the typical corner only. The slow aged figures were run afterwards on the release's
own databases and hand-off views, with the configuration that ``make power-slow-ring power-slow-top`` now uses
(``signoff run ... --only power -D power_corner=slow_1p08V_125C_aged``; the top counts each partition with the
partition's slow aged figure)::

    ring_engine  PASS  power   48.996 mW on the run test=workload, mode func, corner slow_1p08V_125C_aged
    brc_core     PASS  power   229.84 mW on the run test=workload, mode func, corner slow_1p08V_125C_aged

.. list-table::
   :header-rows: 1

   * - Level
     - Typical
     - Slow aged
   * - ring_engine
     - 60.94 mW
     - 49.00 mW (clock 26.91, sequential 19.72, SRAMs 2.05, leakage 0.05)
   * - brc_core
     - 285.24 mW
     - 229.84 mW (its own cells and SRAMs 33.85, four partitions 195.98)

