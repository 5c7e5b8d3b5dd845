Release 1.1
===========

Release 1.1 is commit 4b0b46d, built once by ``make signoff`` from a clean clone with ``build/`` linked to an
empty folder. It is the first release with the repair stage after routing on at both levels, holding buffer 0 at
the band's north edge, flat timing with each partition copy's reset exceptions and power at the slow aged corner
in the run. Neither level is signed off: the figures below are the release's, and every miss stands in
``signoff/pending``.

::

    git clone <repository> release && cd release && ln -s <empty folder> build
    make signoff NUM_CORES=12 SIGNOFF_JOBS=4        # started 2026-12-25T07:08:14Z

The thread count is pinned on the command line, since the routers' results depend on it. Other runs used the
machine's spare cores beside it at lower priority (``nice``).

Partition ring_engine
---------------------

The flow took 50 minutes from synthesis to GDS: global route overflow 343 tracks and -0.028 ns after repair, detailed
route clean after 12 passes in 24 minutes, then the repair stage (241 nets routed again, one antenna round, both
routes clean): setup -0.562 to -0.209 ns, hold -0.021 to +0.049 ns. Every figure below equals r23d's, the same
flow run by stage commands in the last session. ``signoff run signoff/ring_engine.toml``::

    OPEN  electrical   slew/func/slow_1p08V_125C_aged: 128 pins over; worst
                       u_config/g_window[1].u_start_gate/u_cell/GATE 1.67 ns (at most 0.9); 2 at typical
    OPEN  slack        setup/func/slow_1p08V_125C_aged: -0.20855 ns,
                       u_config/g_window[2].length_value[0] to u_config/g_window[2].end_value[31]; 7 of 16137
                       endpoints miss
    PASS  record       16 of 16 items passed
    SIGNOFF OPEN ring_engine (not signed off): 28 passed; open: slack, electrical

Routing, LVS, DRC, antenna (no net over the ratio), equivalence, gate-level simulation, the rtl proof, mutants,
crossings, clocks, IR drop and power (60.91 mW on the workload at typical) pass; hold is met at every corner
(+0.049 ns at fast). Power at slow aged (``make power-slow-ring``): 48.97 mW.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Own check
     - Result
   * - clock trunk
     - OPEN, 236 misses in 239 trunk nets
   * - scan shift
     - PASS, 8 chains, 904 shift cycles
   * - current density
     - PASS, worst 38.6% of the 70% limit (VDD)
   * - outline
     - PASS, 55.58% of the core, 35,251 cells

.. image:: release_1_1_ring_route.png
   :width: 700

Top brc_core
------------

The top was built on the release's partition views. It took 2 h 10 min from synthesis to GDS: global route
overflow 12 tracks, -0.313 ns and hold +0.049 ns after repair; detailed route clean after 12 passes in 1 h 01 min
at 12 threads (release 1.0: 836 violations after 2 h 41 min); the repair stage (550 nets routed again, no antenna
round, 52 minutes) took setup from -1.123 ns on 257 endpoints to -0.768 ns on 110, and hold to +0.046 ns.
``signoff run signoff/brc_core.toml``, with drc::

    OPEN  antenna      162 nets break an antenna rule (worst net3562 on Metal2 at output3563/A, 386.41 against 200)
    OPEN  electrical   slew: 523 pins over at slow aged (worst u_merge/u_output_queue/g_entry[8].u_gate/u_cell/GATE
                       1.803 ns), 10 at typical and 2 at fast (seg2_rx_tready 1.407 and 1.216 ns)
    OPEN  slack        setup/func/slow_1p08V_125C_aged: -0.76776 ns, u_merge/control[7][12] to
                       u_merge/m8_data[54]; 120 of 12355 endpoints miss
                       setup/shift/slow_1p08V_125C_aged: -0.11282 ns, scan_en to
                       u_apb_slave/request_wdata[25] SCE; 35 endpoints
    OPEN  clocks       slew/func/typ_1p20V_25C: 260.13 ps (at most 150) at u_apb_slave/apb_prdata[16] CLK; 13 of
                       3778 pins over
    FAIL  drc          nothing fails under the pending row brc_core:drc: remove the row
    FAIL  lvs          nothing fails under the pending row brc_core:lvs: remove the row
    OPEN  levels       ring_engine: build/signoff/ring_engine/report.json says OPEN
    OPEN  record       13 figures are not in runs/signoff.csv; setup_slack_ns -0.76776, recorded as -0.59453
    SIGNOFF FAIL brc_core (not signed off): 23 passed; failed: drc, lvs; open: antenna, slack, clocks,
    electrical, levels, record

The two failures are bookkeeping: DRC and LVS pass (the first release in which they do), and their pending rows
have been removed. Routing, equivalence, the rtl proof, gate-level simulation, mutants, crossings, port skew,
constrained, exceptions, sdc, macros, IR drop and power (286.73 mW on the workload at typical) pass; hold is met
at every corner (+0.046 ns at slow aged). The record check's misses were mended after the run with ``--record``
(below).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Own check
     - Result
   * - clock trunk
     - OPEN, 260 misses in 4 of 12 trunk nets
   * - scan shift through both levels
     - PASS, 38 chains, 24,496 scan flops, longest 736, 992 shift cycles
   * - current density
     - PASS, worst 56.9% of the 70% limit (VSS)
   * - outline
     - PASS, 3,700.20 x 2,315.32 um (1.5981:1), channels 34.92 to 35.04 um
   * - flat timing across both levels
     - OPEN, func setup -0.768 ns at slow aged (as the top's own run); hold -0.068 ns at fast in func and shift,
       ``u_seg3_rx_slice/out_valid`` into ``u_ring3/rx_valid``, which the top's run on the partition's view read
       as met; shift setup met (+0.056 ns)
   * - four-state
     - PASS

.. image:: release_1_1_top_route.png
   :width: 800

The release's routed top (runs/release_1_1_ring_route.png is its partition).

Hand-off views
--------------

``make handoff`` ended with ``HANDOFF PASS: 22 views in build/handoff``: GDS, LEF and netlist of each level, SPEF
and Liberty for the slow aged, typical and fast corners, and SDC for func and shift, each listed with its size and
SHA-256 in views.sha256 (brc_core.gds 104,679,836 bytes). They are build outputs and are not committed.

Power at the slow aged corner
-----------------------------

``make power-slow-ring power-slow-top`` ran in the release (``signoff run ... --only power -D
power_corner=slow_1p08V_125C_aged``; the top counts each partition with the partition's slow aged figure)::

    ring_engine  PASS  power   48.969 mW
    brc_core     PASS  power   230.92 mW

.. list-table::
   :header-rows: 1

   * - Level
     - Typical
     - Slow aged
   * - ring_engine
     - 60.91 mW
     - 48.97 mW
   * - brc_core
     - 286.73 mW
     - 230.92 mW

What is open
------------

The whole run took 3 h 50 min (release 1.0: 4 h 36 min) and ended with make's status 2, because both sign-off
runs and three own checks (both clock trunks and flat timing) did not pass. Open, as ``signoff/pending`` lists
them:

- Partition: setup -0.209 ns at slow aged on 7 endpoints, 128 slew pins, 236 trunk misses.
- Top: setup -0.768 ns and shift setup -0.113 ns, 162 antenna nets, 523 slew pins, clock slew 260 ps at typical
  on 13 pins, 260 trunk misses, global route overflow 12 tracks, flat timing (setup as the top's, hold -0.068 ns
  at fast into ``u_ring3``).

Against release 1.0 the top's routing, DRC and LVS now pass, hold and port skew are met at both levels, the
partition has no antenna net, and setup went from -0.460 to -0.209 ns (partition) and from -1.988 to -0.768 ns
(top).

Changes committed after the release are not in it: the window end in two edges (RTL), the partition's stage with
the slew repair and the global route's estimate, and at the top the antenna repair on the global route, repeaters
on long clock wires and output port buffers held at their ports. runs/ring_engine_r23.rst, runs/ring_engine_r24.rst
and runs/brc_core_t33.rst have their figures.

Record
------

The top's record check found 13 of its figures missing from runs/signoff.csv and the setup figure recorded from
t31f. They were recorded from the release's own databases after the run (``signoff run signoff/brc_core.toml
--only bench,size,placement,routing,power,slack,constrained,exceptions --record`` in the release's checkout), so
runs/signoff.csv now holds release 1.1's figures at both levels.
