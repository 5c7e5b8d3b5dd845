Release 1.4
===========

Release 1.4 is commit b32971f, built once by ``make signoff`` from a clean clone with ``build/`` linked to an
empty folder. Against release 1.3 it carries, at the partition, the return write queue's read pointer in four
copies and the window ranking compare as a magnitude tree (RTL), the repair stage's driver buffers and upsized
buffers after repair_design, and the output port buffers at ``sg13g2_buf_8``; at the top, the receive slices'
head load and the merge's mask quarter selects (RTL), and the repair stage routing again the nets that the
detailed route left in a violation. Neither level is signed off: the figures below are the release's, and every
miss stands in ``signoff/pending``.

::

    git clone <repository> release && cd release && ln -s <empty folder> build
    make signoff NUM_CORES=12 SIGNOFF_JOBS=4        # started 2026-12-25T23:41Z, ended 2026-12-26T02:40:04Z

The thread count is pinned on the command line. Other runs used the machine's spare cores beside it at lower
priority (``nice``); the routers' results at a fixed thread count do not depend on load.

Partition ring_engine
---------------------

50 min from synthesis to GDS. Global route overflow 170 tracks, +0.033 ns and hold +0.051 ns after repair;
detailed route clean after 11 passes in 21 min. The repair stage (442 nets routed again, two antenna rounds)
read -0.473 ns before repair, -0.211 ns in its session and -0.249 ns after routing and extraction.
``signoff run signoff/ring_engine.toml``::

    OPEN  electrical   slew/func/slow_1p08V_125C_aged: 10 pins over; worst u_transmitter/_1838_/A0 1.042 ns
                       (at most 0.9), u_buffers/_2883_/A 1.042 ns
    FAIL  slack        setup/func/slow_1p08V_125C_aged: -0.24913 ns, u_config/g_window[1].start_value[2]$_DFF_PN0_/Q
                       to u_config/g_window[1].end_value[15]$_DFFE_PN0P_/D; 5 of 16245 endpoints miss, by 0.4249 ns
    FAIL  record       setup_slack_ns: -0.24913, recorded as 0.046724 (within 0.15)
    SIGNOFF FAIL ring_engine (not signed off): 27 passed; failed: slack, record; open: electrical

Routing, LVS, DRC, antenna (no net), equivalence, the rtl proof, gate-level simulation, mutants (27 of 30, 18 of
20), crossings, clocks, IR drop (0.109%) and power (61.49 mW on the workload at typical) pass; hold is met at
every corner (+0.051 ns). The slack item fails because setup was met in r28e, so its pending row had been
removed.

The worst path is the window end's low-half sum (``start_value`` plus ``length_value``, 16 bits) in one edge: 20
gates of the synthesized ripple (5.3 ns), the start register's ``sg13g2_sdfrbpq_1`` at 0.81 ns into 99 fF, and
the end register's gated clock 0.31 ns ahead of the start register's. The same RTL met setup in r28 and r28e
(+0.007 and +0.047 ns); the output port buffers at ``sg13g2_buf_8`` changed the placement around it. The slew
pins are the loads of ``u_buffers/tx_data[41]`` and ``[42]`` and one gate, as in r28e, at up to 1.042 ns.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Own check
     - Result
   * - clock trunk
     - OPEN, 218 misses in 74 of 245 trunk nets (release 1.3: 279)
   * - scan shift
     - PASS, 8 chains, 5,219 scan flops, longest 653, 909 shift cycles
   * - current density
     - PASS, worst 38.2% of the 70% limit (VDD, Metal1)
   * - outline
     - PASS

.. image:: release_1_4_ring_route.png
   :width: 700

Top brc_core
------------

Built on the release's partition views, 1 h 28 min from synthesis to GDS. Global route overflow 0, -0.002 ns
and hold +0.050 ns after repair. Detailed route clean after 11 passes in 1 h 10 min (38,676 to 0). The repair
stage (330 nets routed again, no leftover net, no antenna round) routed clean in 4 passes and took setup from
-0.798 ns on 186 endpoints to -0.248 ns in its session and -0.302 ns on 40 after routing and extraction; hold
+0.056 ns. ``signoff run signoff/brc_core.toml``, with drc::

    OPEN  antenna      45 nets break an antenna rule: cfg_rdata[77] on Metal3 at u_config_bridge/_0851_/B1
                       (ratio 266.30, at most 200.00), cfg_rdata[90] on Metal3 at u_config_bridge/_0754_/B1 (262.30)
                       and 43 more
    OPEN  electrical   slew: 340 pins over at slow aged (worst u_merge/u_output_queue/g_entry[1].u_gate/u_cell/GATE
                       1.359 ns), none at typical
    OPEN  slack        setup/func/slow_1p08V_125C_aged: -0.30198 ns, u_merge/control[7][19]$_DFF_P_/Q to
                       u_merge/state_term[4]$_DFFE_PP_/D; 32 of 12545 endpoints miss, by 3.953 ns in all
    FAIL  routing      pending/*: nothing fails under the pending row brc_core:routing: remove the row
    FAIL  lvs          pending/*: nothing fails under the pending row brc_core:lvs: remove the row
    FAIL  drc          pending/*: nothing fails under the pending row brc_core:drc: remove the row
    FAIL  record       cell_area_um2 5.7557e+05 (5.9166e+05), excepted_endpoints 9459 (9445), setup_slack_ns
                       -0.30198 (-0.47321)
    OPEN  levels       ring_engine: build/signoff/ring_engine/report.json says FAIL
    SIGNOFF FAIL brc_core (not signed off): 23 passed; failed: routing, drc, lvs, record;
                 open: antenna, slack, electrical, levels

Routing, LVS and DRC are clean: release 1.3's Metal2 short is gone, and the three failures are the pending rows
written for it, now removed. The detailed route left no violation this time, so the repair stage had no leftover
net to route again; the stage's change for them (3819a32) is in the release but was not exercised by it.
Equivalence, the rtl proof, gate-level simulation, mutants (29 of 30, 17 of 20), crossings, clocks (port skew
0.317 ns against 0.5, clock slew 79.6 ps), constrained, exceptions, sdc, macros, IR drop (0.294%) and power
(287.7 mW at typical) pass; hold is met at every corner (+0.056 ns) and shift setup is met (+0.041 ns).

The worst path is new: ``u_merge/control[7]`` through the merge's lane decode, the aligned word's select and the
CRC state's XOR tree into ``state_term[4]``, 7.1 ns of logic with its capture clock 0.27 ns ahead of its launch.
Release 1.3's worst path (the mask quarter select) is gone. The slew pins are still led by the output queue's
entry gate enables, each an ``sg13g2_nor2_1`` 450 um from its clock gate; 265 of the 340 are in the merge (its
two CRC units, the returned data and the output queue), and one is a partition pin (release 1.3: 40, before the
partition's output buffers took ``sg13g2_buf_8``). The antenna nets are top nets with a long run on one layer,
most of them in the merge, the holding buffers and the APB slave, two the partitions' configuration read data;
the global route's antenna repair had left none.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Own check
     - Result
   * - clock trunk
     - OPEN, 59 misses in 12 of 26 trunk nets (release 1.3: 53)
   * - scan shift through both levels
     - PASS, 38 chains, 24,703 scan flops, longest 749, 1,005 shift cycles
   * - current density
     - PASS, worst 73.5% of the derated limit (VDD, Metal1; release 1.3: 64.9%)
   * - outline
     - PASS
   * - flat timing across both levels
     - OPEN: func setup -0.302 ns at slow aged (the top's worst path above; the worst partition crossing,
       ``u_ring3`` outputs, -0.206 ns), shift setup -0.130 ns (``scan_en`` into ``u_apb_slave/request_wdata``,
       timed against ``pclk``); hold met at every corner. Release 1.3's flat worst path, a partition output
       through its ``sg13g2_buf_1`` port buffer, is gone.
   * - four-state
     - PASS

The current density's share is of the 70% derated limit: 73.5% of it is 51.5% of the LEF's limit, and the check
passes.

.. image:: release_1_4_top_route.png
   :width: 800

The release's routed top (runs/release_1_4_ring_route.png is its partition).

Power at the slow aged corner and hand-off
------------------------------------------

``make power-slow-ring power-slow-top`` in the same run: partition 49.44 mW, top 231.8 mW at slow aged (typical
61.49 and 287.7 mW). ``make handoff`` ended with ``HANDOFF PASS: 22 views in build/handoff``; the views are build
outputs and are not committed.

What is open
------------

The whole run took 2 h 59 min and ended with make's status 2: both levels' sign-off runs failed, and three own
checks (both clock trunks and flat timing) did not pass.

- Partition: setup -0.249 ns on 5 endpoints (the window end's sum), 10 slew pins, 218 trunk misses.
- Top: setup -0.302 ns (the merge's CRC state), 340 slew pins, 45 antenna nets, 59 trunk misses, flat timing
  (func -0.302 ns, shift -0.130 ns).

Against release 1.3: the top's short is gone and its routing, LVS and DRC are clean; top setup -0.473 to
-0.302 ns, slew pins 386 to 340, antenna nets 44 to 45, trunk misses 53 to 59, flat func -0.499 to -0.302 ns
and shift -0.006 to -0.130 ns; the partition's setup -0.309 ns on 8 endpoints to -0.249 ns on 5, slew pins 23 to
10, trunk misses 279 to 218.

Record
------

The record check failed at both levels on the recorded figures (release 1.3's at the top, r28e's at the
partition). Both levels' release 1.4 figures were recorded from the release's own databases after the run
(``signoff run signoff/<level>.toml --only bench,size,placement,routing,power,slack,constrained,exceptions
--record`` in the release's checkout), and runs/signoff.csv holds them.
