Release 1.2
===========

Release 1.2 is commit ceaf2c4, built once by ``make signoff`` from a clean clone with ``build/`` linked to an
empty folder. Against release 1.1 it carries the window end taken in two edges (RTL 421d6db), the partition's
repair stage with the slew repair, a 0.25 ns setup margin and the global route's estimate, and at the top the
antenna repair on the global route, repeaters on clock wires over 400 um and output port buffers held at their
ports. Neither level is signed off: the figures below are the release's, and every miss stands in
``signoff/pending``.

::

    git clone <repository> release && cd release && ln -s <empty folder> build
    make signoff NUM_CORES=12 SIGNOFF_JOBS=4        # started 2026-12-25T12:47:50Z, ended 16:31:39Z

The thread count is pinned on the command line. Other runs used the machine's spare cores beside it at lower
priority (``nice``), and at times more threads were asked for than the machine has; the routers' results at a
fixed thread count do not depend on load.

Partition ring_engine
---------------------

1 h 19 min from synthesis to GDS. Global route overflow 458 tracks, -0.161 ns and hold +0.051 ns after repair;
detailed route clean after 14 passes in 39 min; the repair stage (552 nets routed again, two antenna rounds) read
-0.799 ns before repair, +0.065 ns in its session and -0.308 ns after routing and extraction. Every figure equals
r24h's (runs/ring_engine_r24.rst), the same RTL and flow at 3 and 8 threads. ``signoff run
signoff/ring_engine.toml``::

    OPEN  electrical   slew/func/slow_1p08V_125C_aged: 32 pins over; worst u_buffers/wire21539/A 1.303 ns
                       (at most 0.9)
    OPEN  slack        setup/func/slow_1p08V_125C_aged: -0.30796 ns, u_slots/slot_in_use[1]$_DFFE_PN0P_/Q to
                       u_config/g_window[2].u_start_gate/u_cell/GATE; 48 of 16185 endpoints miss
    FAIL  record       13 of 16 items passed: excepted_endpoints 2093 (2077), power_mw 61.686 (59.98),
                       synth_cells 35489 (34417)
    SIGNOFF FAIL ring_engine (not signed off): 27 passed; failed: record; open: slack, electrical

The record failed on release 1.1's figures; release 1.2's were recorded after the run (below). Routing, LVS,
DRC, antenna (no net), equivalence, the rtl proof, gate-level simulation, mutants, crossings, clocks, IR drop
(0.148%) and power (61.69 mW on the workload at typical) pass; hold is met at every corner (+0.049 ns).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Own check
     - Result
   * - clock trunk
     - OPEN, 317 misses in 245 trunk nets (release 1.1: 236)
   * - scan shift
     - PASS, 8 chains, 5,199 scan flops, longest 650, 906 shift cycles
   * - current density
     - PASS, worst 45.2% of the 70% limit (VSS)
   * - outline
     - PASS, 55.98% of the core, 36,262 cells

.. image:: release_1_2_ring_route.png
   :width: 700

Top brc_core
------------

Built on the release's partition views, 1 h 41 min from synthesis to GDS. Global route overflow 19 tracks
(release 1.1: 12), -0.044 ns and hold +0.050 ns after repair; the antenna repair on the global route put in 165
jumpers and 70 diodes. Detailed route: 27 violations left after its 13 passes in 59 min (44,764, 14,619, 14,089,
1,684, 750, 490, 350, 232, 162, 158, 102, 52, 27); the repair stage (510 nets routed again, no antenna round)
routed clean, and took setup from -1.591 ns on 315 endpoints to -0.455 ns in its session and -0.635 ns on 168
after routing and extraction; hold +0.055 ns. ``signoff run signoff/brc_core.toml``, with drc::

    OPEN  antenna      59 nets break an antenna rule (worst net3562 on Metal2 at output3563/A, 329.48 against 200)
    OPEN  electrical   slew: 462 pins over at slow aged (worst u_merge/u_output_queue/g_entry[1].u_gate/u_cell/GATE
                       1.959 ns), 8 at typical (the same gate, 1.062 ns)
    OPEN  slack        setup/func/slow_1p08V_125C_aged: -0.63467 ns, u_merge/control[7][12] to
                       u_merge/m8_data[60]; 168 of 12355 endpoints miss
    OPEN  clocks       port_skew/func/slow_1p08V_125C_aged/clk: 0.53455 ns (at most 0.5), the output queue's entry
                       registers at 3.898 ns against a mean of 3.364 ns; 110 of 3680 port registers over
    OPEN  levels       ring_engine: build/signoff/ring_engine/report.json says FAIL
    PASS  record       18 of 18 items passed
    SIGNOFF OPEN brc_core (not signed off): 26 passed; open: antenna, slack, clocks, electrical, levels

Routing, LVS, DRC, equivalence, the rtl proof, gate-level simulation, mutants, crossings, constrained,
exceptions, sdc, macros, IR drop (0.327%) and power (290.9 mW at typical) pass; hold is met at every corner
(+0.055 ns). Shift setup, -0.113 ns in release 1.1, passes in the top's own run. Clock slew passes (121.7 ps at
typical; release 1.1 260.1 ps), but the port skew, which passed in release 1.1, now fails by 35 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Own check
     - Result
   * - clock trunk
     - OPEN, 78 misses in 8 of 26 trunk nets (release 1.1: 260)
   * - scan shift through both levels
     - PASS, 38 chains, 24,560 scan flops, longest 736, 992 shift cycles
   * - current density
     - PASS, worst 52.3% of the 70% limit (VSS)
   * - outline
     - PASS, 3,700.20 x 2,315.32 um (1.5981:1), channels 34.92 to 35.04 um
   * - flat timing across both levels
     - OPEN: func setup -0.855 ns at slow aged (``seg2_rx_tvalid`` into ``u_seg2_rx_slice/head_data[4]``),
       shift setup -0.106 ns (``scan_en`` into ``u_apb_slave/request_address[4]`` SCE); hold met at every corner
       (+0.049 ns at fast; release 1.1 -0.068 ns into ``u_ring3``)
   * - four-state
     - PASS

.. image:: release_1_2_top_route.png
   :width: 800

The release's routed top (runs/release_1_2_ring_route.png is its partition).

Hand-off and power at the slow aged corner
------------------------------------------

``make handoff`` ended with ``HANDOFF PASS: 22 views in build/handoff``, each listed with its size and SHA-256;
they are build outputs and are not committed. ``make power-slow-ring power-slow-top`` in the same run:

.. list-table::
   :header-rows: 1

   * - Level
     - Typical
     - Slow aged
   * - ring_engine
     - 61.69 mW
     - 49.59 mW
   * - brc_core
     - 290.9 mW
     - 234.3 mW

What is open
------------

The whole run took 3 h 44 min and ended with make's status 2, because the partition's run failed on its record,
the top's was open and three own checks (both clock trunks and flat timing) did not pass.

- Partition: setup -0.308 ns at slow aged on 48 endpoints (the window start gates' enables), 32 slew pins, 317
  trunk misses.
- Top: setup -0.635 ns (the merge's edge-8 selection), port skew 0.535 ns, 462 slew pins, 59 antenna nets, 78
  trunk misses, global route overflow 19 tracks, flat timing (func -0.855 ns on ``seg2_rx_tvalid``, shift -0.106
  ns on ``scan_en``).

Against release 1.1: the top's antenna nets 162 to 59, slew pins 523 to 462, clock slew 260 to 122 ps (passes),
shift setup passes, trunk misses 260 to 78, setup -0.768 to -0.635 ns, and flat hold met; the partition moved
from -0.209 ns on 7 endpoints to -0.308 ns on 48, with slew pins 128 to 32. The top's port skew is new.

Changes committed after the release are not in it: at the partition the idle status and the window write strobes
registered, and the trunk repeaters moved clear of the power columns (runs/ring_engine_r25.rst); at the top the
merge's edge-8 selects decoded at edge 7, the APB scan enable branch, port buffers kept off macros, buffers at the
vertical channel's mouth, the SRAM clocks 1.0 ns ahead, the trunk rule on every net to a partition's clock pin and
the guides' cut kept to pin gcells (runs/brc_core_t36.rst).

Record
------

The partition's record check failed on release 1.1's figures. Release 1.2's figures were recorded from the
release's own databases after the run (``signoff run signoff/<level>.toml --only
bench,size,placement,routing,power,slack,constrained,exceptions --record`` in the release's checkout, for both
levels), so runs/signoff.csv holds release 1.2's figures.
