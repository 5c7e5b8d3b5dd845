Release 1.3
===========

Release 1.3 is commit 62d2af1, built once by ``make signoff`` from a clean clone with ``build/`` linked to an
empty folder. Against release 1.2 it carries the ring's idle status and window write strobes registered, the
trunk repeaters clear of the power columns, the merge's edge-8 selects decoded at edge 7, the APB scan enable
branch, port buffers kept off macros, buffers at the vertical channel's mouth, the SRAM clocks 1.0 ns ahead, the
trunk rule on every net to a partition's clock pin and the guides' cut kept to pin gcells. Neither level is signed
off: the figures below are the release's, and every miss stands in ``signoff/pending``.

::

    git clone <repository> release && cd release && ln -s <empty folder> build
    make signoff NUM_CORES=12 SIGNOFF_JOBS=4        # started 2026-12-25T18:15:34Z, ended 22:16:59Z

The thread count is pinned on the command line. Other runs used the machine's spare cores beside it at lower
priority (``nice``), and at times more threads were asked for than the machine has; the routers' results at a
fixed thread count do not depend on load.

Partition ring_engine
---------------------

44 min from synthesis to GDS. Every figure equals r27's (runs/ring_engine_r25.rst), the same RTL and flow at 3
threads: global route overflow 166 tracks, -0.039 ns and hold +0.050 ns after repair; detailed route clean after
12 passes in 17 min; the repair stage (487 nets routed again, two antenna rounds) read -0.721 ns before repair,
-0.081 ns in its session and -0.309 ns after routing and extraction. ``signoff run signoff/ring_engine.toml``::

    OPEN  electrical   slew/func/slow_1p08V_125C_aged: 23 pins over; worst u_receiver/_8728_/A2 1.065 ns (at most 0.9)
    OPEN  slack        setup/func/slow_1p08V_125C_aged: -0.30947 ns, u_receiver/data_read_pointer$_DFFE_PN0P_/Q to
                       u_buffers/g_slot[0].return_stage_mask[3]$_DFF_P_/D; 8 of 16236 endpoints miss
    FAIL  record       excepted_endpoints: 2110, recorded as 2093
    SIGNOFF FAIL ring_engine (not signed off): 27 passed; failed: record; open: slack, electrical

Routing, LVS, DRC, antenna (no net), equivalence, the rtl proof, gate-level simulation, mutants (27 of 30, 18 of
20), crossings, clocks, IR drop (0.089%) and power (62.02 mW on the workload at typical) pass; hold is met at
every corner (+0.050 ns). Both misses have been worked on since (runs/ring_engine_r28.rst).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Own check
     - Result
   * - clock trunk
     - OPEN, 279 misses in 246 trunk nets (release 1.2: 317)
   * - scan shift
     - PASS, 8 chains, 5,216 scan flops, longest 652, 908 shift cycles
   * - current density
     - PASS, worst 36.6% of the 70% limit (VSS, Metal1)
   * - outline
     - PASS

.. image:: release_1_3_ring_route.png
   :width: 700

Top brc_core
------------

Built on the release's partition views, 2 h 36 min from synthesis to GDS. Global route overflow 0 (release 1.2:
19), -0.030 ns and hold +0.021 ns after repair. Detailed route: 10 violations left after its 13 passes in 1 h 41
min (40,778 to 10). The repair stage (456 nets routed again, no antenna round) routed to 0 violations, and took
setup from -1.719 ns on 194 endpoints to -0.486 ns in its session and -0.473 ns on 43 after routing and
extraction; hold +0.054 ns. ``signoff run signoff/brc_core.toml``, with drc::

    OPEN  antenna      44 nets break an antenna rule (worst cfg_rdata[120] on Metal3 at u_config_bridge/_0769_/A1,
                       266.08 against 200)
    OPEN  electrical   slew: 386 pins over at slow aged (worst u_merge/u_output_queue/g_entry[1].u_gate/u_cell/GATE
                       1.6 ns), none at typical
    OPEN  slack        setup/func/slow_1p08V_125C_aged: -0.47321 ns, u_merge/control[3][20] to
                       u_merge/returned_mask[2][15]; 43 of 12526 endpoints miss
    FAIL  routing      shorts: 1 shorts: clknet_3_2_1_clk_regs to u_parser/net4517 on Metal2 at 1321.580 1143.725 um
    FAIL  drc          rule/M2.b: 2 at (1321.73, 1143.51) and (1321.73, 1143.94)
    FAIL  lvs          shorts: 1 shorts: u_parser/net4517 with clknet_3_2_1_clk_regs
    FAIL  clocks       pending/*: nothing fails under the pending row brc_core:clocks: remove the row
    FAIL  record       excepted_endpoints 9445 (9331), setup_slack_ns -0.47321 (-0.63467), wire_length_um
    OPEN  levels       ring_engine: build/signoff/ring_engine/report.json says FAIL
    SIGNOFF FAIL brc_core (not signed off): 22 passed; failed: routing, drc, lvs, clocks, record;
                 open: antenna, slack, electrical, levels

Equivalence, the rtl proof, gate-level simulation, mutants (29 of 30, 17 of 20), crossings, constrained,
exceptions, sdc, macros, IR drop (0.334%) and power (292.3 mW at typical) pass; hold is met at every corner
(+0.054 ns). The clocks item passes: port skew 0.414 ns against 0.5 (release 1.2: 0.535 ns) and clock slew 104.6
ps at typical; its failure is the pending row, now removed.

The short is new. It lies between a clock tree net with the trunk rule (``clknet_3_2_1_clk_regs``, one of the
536 nets the repair stage holds as FIXED wires with the rule's outline) and a parser net, 14 um from the clock
buffer's output pin. The detailed route's report of its 10 leftover violations names the same pair at the same
place (``5_route_drc.rpt``: Metal Spacing, ``u_parser/net4517`` and ``clknet_3_2_1_clk_regs``). The repair stage
routes again only the nets that its repair touched; this pair was not among them, and its route, with the clock
net held, reported no violation. The stage now also routes again every net without a non-default rule that the
detailed route's report names (3819a32); t44, the release's top route through it, had not finished at the time of this record (runs/brc_core_t41.rst).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Own check
     - Result
   * - clock trunk
     - OPEN, 53 misses in 26 trunk nets (release 1.2: 78)
   * - scan shift through both levels
     - PASS, 38 chains, 24,685 scan flops, longest 748, 1,004 shift cycles
   * - current density
     - PASS, worst 64.9% of the 70% limit (VSS, Metal1; release 1.2: 52.3%)
   * - outline
     - PASS
   * - flat timing across both levels
     - OPEN: func setup -0.499 ns at slow aged (``u_ring0/u_receiver/rx_ready`` through the partition's
       ``sg13g2_buf_1`` output buffer, at 1.11 ns slew, and a 2.9 ns top wire into ``u_seg0_rx_slice/out_valid``),
       shift setup -0.006 ns (``scan_en`` into ``u_apb_slave/apb_prdata[2]``); hold met at every corner. Release
       1.2's worst path, ``seg2_rx_tvalid`` into its slice, is gone from the worst.
   * - four-state
     - PASS

.. image:: release_1_3_top_route.png
   :width: 800

The release's routed top (runs/release_1_3_ring_route.png is its partition).

Power at the slow aged corner and hand-off
------------------------------------------

``make power-slow-ring power-slow-top`` in the same run: partition 49.85 mW, top 235.4 mW at slow aged (typical
62.02 and 292.3 mW). ``make handoff`` ended with ``HANDOFF PASS: 22 views in build/handoff``; the views are build
outputs and are not committed.

What is open
------------

The whole run took 4 h 01 min and ended with make's status 2: both levels' sign-off runs failed, and three own
checks (both clock trunks and flat timing) did not pass.

- Partition: setup -0.309 ns on 8 endpoints (the receiver's read pointer fanout), 23 slew pins, 279 trunk misses.
- Top: setup -0.473 ns (the merge's mask quarter select), 386 slew pins, 44 antenna nets, one Metal2 short, 53
  trunk misses, flat timing (func -0.499 ns, shift -0.006 ns).

Against release 1.2: the top's global route overflow 19 to 0, setup -0.635 to -0.473 ns, slew pins 462 to 386,
antenna nets 59 to 44, trunk misses 78 to 53, port skew passes, flat func setup -0.855 to -0.499 ns; the
partition's setup -0.308 ns on 48 endpoints to -0.309 ns on 8, slew pins 32 to 23, trunk misses 317 to 279. The
top's short is new.

Changes committed after the release are not in it: at the partition the read pointer copies and the ranking
compare (RTL), the stage's slew repair and the output port buffers at ``sg13g2_buf_8``
(runs/ring_engine_r28.rst); at the top the receive slices' head load and the merge's mask quarter selects (RTL,
runs/brc_core_t41.rst).

Record
------

The record check failed at both levels on release 1.2's figures. The top's release 1.3 figures were recorded from
the release's own databases after the run (``signoff run signoff/brc_core.toml --only
bench,size,placement,routing,power,slack,constrained,exceptions --record`` in the release's checkout). The
partition's were recorded from r28e instead, the latest routed partition (runs/ring_engine_r28.rst).
