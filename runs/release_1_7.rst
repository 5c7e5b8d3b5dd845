Release 1.7
===========

Release 1.7 is commit c15a6c2. It carries release 1.6's changes and, after it, the port's third idle cycle
judged from registers (5b0498e), the diode legalization of the global route stage (2492b01), the core Metal5
straps in the partition's SRAM rows (1e97cb0), ``admit_q`` with the port's valid and last at its final select
(f3d0aae) and the partition's ``scan_en`` multicycle with its assertion (c15a6c2). It was started from a clean
clone with ``build/`` linked to an empty folder::

    git clone <repository> release && cd release && git checkout c15a6c2 && ln -s <empty folder> build
    make signoff NUM_CORES=12 SIGNOFF_JOBS=4        # started 2026-12-27T03:45:52Z, stopped 06:21:24Z

The partition went from the RTL through ``signoff`` and the project's own checks. The top was laid out to its
detailed route, and its repair stage was stopped after 13 passes at 25 router violations, shorts of three nets
that the global route had taken across a partition (below). The ECO round that follows (d7133e2 and the
commit of this record) was then run on copies of the release's databases: r49 on the partition and t55 on the
top.

Partition ring_engine
---------------------

From synthesis to the hand-off views in 51 min. Global route overflow 129 tracks (release 1.6: 78 without the
core Metal5 straps; r48 with them: 134), +0.018 ns and hold +0.050 ns after repair. The detailed route went
21,049, 8,134, 7,090, 289, 51, 11, 1, 1 and 0 violations in 9 passes and 20 min. The repair stage read
-0.486 ns on 61 endpoints before repair and +0.094 ns in its session, and routed clean after three antenna
rounds. ``signoff run signoff/ring_engine.toml``::

    OPEN  slack        35 of 36 items passed, 355 s
            fail setup/func/slow_1p08V_125C_aged: -0.11955 ns (at least 0), header_length[3]$_DFFE_PP_/Q to
            u_clip/descriptor_first[4]$_DFF_P_/D; 2 of 16251 endpoints miss, by 0.1463 ns in all
    FAIL  record       14 of 18 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): multicycles
            fail excepted_endpoints: 12557, recorded as 2115 (within 0.02)
            fail exceptions: 7, recorded as 5 (within 0.02)
    SIGNOFF FAIL ring_engine (not signed off): 28 passed; failed: record; open: slack

The record failed on the new ``scan_en`` multicycle, which adds two exceptions and the scan enables' 10,442
endpoints to those excepted. Release 1.6's worst path, ``scan_en`` into a return stage's scan enable, is gone.
The new one is a 24-stage path from the header length register through the window clip's compares into a
descriptor register: the repair stage had it at +0.094 ns in its session, and the nets it touched, read there
on the global route's estimate, and the three antenna rounds after it left -0.120 ns once routed and extracted.
Routing, LVS, DRC, antenna (no net), the grid with the core Metal5 straps, equivalence, the rtl proof,
gate-level simulation, coverage (98.9% of lines, 97.1% of branches), mutants (27 of 30, 18 of 20), crossings,
clocks, IR drop and power pass, no pin is over the slew limit, and hold is met at every corner (+0.052 ns fast).
Own checks: scan shift (8 chains, 5,221 flops, longest 653), current density (46.3% of the 70% derated limit at
worst, Metal1 VSS) and outline pass; the clock trunk has 202 misses in 78 of 265 trunk nets (release 1.6: 165
in 67 of 252; the straps' columns add trunk nets and jogs).

=================================== ================ ================
figure                               release 1.6      release 1.7
=================================== ================ ================
global route overflow                 78               129
detailed route passes                 7                9
setup, slow aged (ns)                 -0.034 (2)       -0.120 (2)
hold, worst corner (ns)               +0.049           +0.052
power, typical (mW, traffic)          64.99            63.39
power, slow aged (mW, traffic)        52.36            51.10
IR drop (traffic)                     0.092%           0.139%
current density, worst                37.8%            46.3%
=================================== ================ ================

.. image:: release_1_7_ring_route.png
   :alt: release 1.7 partition, routed

The ECO round, r49
~~~~~~~~~~~~~~~~~~

r49 ran the new stage (``make .../r49/6_final.gds RING_VARIANT=r49 NUM_CORES=3`` with the release's databases
copied in and its repair stage's output taken as given) once more on the release's routed partition::

    ROUTE_REPAIR before setup_wns -0.120
    ROUTE_REPAIR repaired setup_wns 0.108
    ROUTE_REPAIR nets_touched 37 wires_removed 0
    ROUTE_REPAIR antenna_rounds 1
    ROUTE_REPAIR after setup_wns 0.102
    ROUTE_REPAIR after hold_wns 0.052

The round resized cells only; 37 nets were routed again clean in 4 passes, and one antenna round left no net.
Its hand-off views differ from the release's in 233 of 6,102 Liberty values, by 28 ps at most, and its LEF is
the same.

``signoff run signoff/ring_engine.toml -D flow_out=build/pd/results/ihp-sg13g2/ring_engine/r49`` first failed
on slack only because the partition's setup pending row had nothing left under it, and on the record; with the
row removed, the run with ``--record``::

    PASS  slack        36 of 36 items passed, 724 s
    PASS  drc          3 of 3 items passed, 1824 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ring_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Own checks on r49's hand-off: scan shift (8 chains, 5,221 flops, longest 653) and current density (46.3% of the
derated limit at worst, Metal1 VSS) pass; the clock trunk has 202 misses in 78 of 265 trunk nets, as in the
release. Power at slow aged 51.10 mW (``make power-slow-ring``).

Top brc_core
------------

Synthesis to global route took 9 min at 12 threads. The global route ended with an overflow of 3 tracks,
+0.011 ns and hold -0.104 ns after repair (an output queue register's scan data input at the fast corner), and
the antenna repair put in 78 diodes in three rounds, all legal. The detailed route went 40,849, 12,549, 11,844,
1,389, 260, 173, 128, 121, 110, 108, 23, 23 and 16 violations in 13 passes and 59 min. The repair stage read
-0.816 ns on 203 endpoints before repair (``u_parser/header_end`` through the header window into
``u_parser/write_data``) and -0.257 ns on 10 in its session, and its route stood at 25 violations after 13
passes, passing a minute each, when the release was stopped.

Every one of the 16 and 25 violations is a short of one of three nets, ``u_ring2``'s ``scan_in`` 4 to 6, to the
partition's straps on TopMetal1 and its obstruction on Metal5 (5_route_drc.rpt)::

    violation type: Short
        srcs: inst:u_ring2 net:net8965
        bbox = (1355.4600, 38.1500) - (1357.1000, 1004.2000) on Layer TopMetal1

Their ports lie at the die's south-west corner and the pins on the partition's north edge. Repair had put the
last buffer of each in the south channel straight below its pin, at about (1330, 20) um, and the global route
took each straight up across the partition, where the top has no vertical layer (the 3 tracks of overflow,
congestion.rpt). t54 had routed the same nets around the partition through the vertical channel.

The repair stage now takes an ECO patch (``ROUTE_REPAIR_PATCH``), and the top's, ``eco_channel_feeds.tcl``,
moves the driving buffer of each net that the route before left shorted to a partition into the vertical
channel between the partitions, where its input comes along the south channel and its output up the channel and
along the band, both with no longer path than across the block.

t55 copied the release's top through its detailed route and ran ``make .../t55/6_final.gds VARIANT=t55
RING_VIEWS=handoff NUM_CORES=12`` with the detailed route taken as given and r49's hand-off in build/ring_engine::

    ECO channel feeds: wire8965 (net net8964) moved to (1846.98, 517.86)
    ECO channel feeds: wire8966 (net net8965) moved to (1846.98, 521.64)
    ECO channel feeds: wire8967 (net net8966) moved to (1846.98, 525.42)
    ROUTE_REPAIR before setup_wns -0.816        (repair stage)
    ROUTE_REPAIR after setup_wns -0.416
    ROUTE_REPAIR after hold_wns 0.050
    ROUTE_REPAIR before setup_wns -0.416        (ECO round)
    ROUTE_REPAIR repaired setup_wns -0.165
    ROUTE_REPAIR after setup_wns -0.312

The repair stage's route went 2,164, 482, 390, 66, 8 and 0 violations in 6 passes (12 min), and the ECO round's
452, 99, 82 and 0 in 4 (4 min); neither needed an antenna round. From the copy to t55's GDS took 24 min at
12 threads. ``signoff run signoff/brc_core.toml`` on its hand-off (``make top-handoff VARIANT=t55``)::

    OPEN  antenna      0 of 1 items passed, 43 s
            fail nets: 38 nets break an antenna rule: cfg_rdata[45] on Metal3 at u_config_bridge/_0925_/A2
            (ratio 223.80, at most 200.00), cfg_wdata[25] on Metal3 at u_config_bridge/_0602_/A0 (ratio 318.31, ...
    OPEN  electrical   17 of 19 items passed, 265 s
            fail slew/func/slow_1p08V_125C_aged: 315 pins over; worst u_merge/u_crc_state/_2888_/C 1.537 ns
    OPEN  slack        35 of 36 items passed, 269 s
            fail setup/func/slow_1p08V_125C_aged: -0.31169 ns (at least 0), u_parser/a_first$_SDFFCE_PN0P_/Q to
            u_parser/crc_state[5]$_DFFE_PP_/D; 16 of 12541 endpoints miss, by 1.728 ns in all
    PASS  routing      6 of 6 items passed, 361 s
    PASS  lvs          11 of 11 items passed, 1179 s
    PASS  drc          3 of 3 items passed, 1732 s
    OPEN  levels       0 of 1 items passed, 0 s
            fail ring_engine: build/signoff/r49_full/report.json says FAIL
    SIGNOFF FAIL brc_core (not signed off): 26 passed; failed: record; open: antenna, slack, electrical, levels

The levels item read r49's first full run, which had failed only on the partition's stale setup row; once that
run's folder was moved out of build/signoff, the top's run with ``--only
bench,size,placement,routing,power,slack,constrained,exceptions,levels --record`` passed levels on r49's passing
run (and failed it only on the top's now stale levels row, since removed) and wrote the top's figures.
With the top's figures recorded and its levels row removed, the whole run again::

    OPEN  antenna, electrical and slack as above
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF OPEN brc_core (not signed off): 28 passed; open: antenna, slack, electrical

The 16 setup misses are all in the parser:

=================================================== ==========
path                                                 slack (ns)
=================================================== ==========
``a_first`` into ``crc_state[5]``                    -0.312
``trunk_rx_tvalid`` into ``admit_q``                 -0.215
``a_last`` into ``crc_state[24]``                    -0.155
``header_end[0]`` into ``write_data[56]``            -0.118
=================================================== ==========

The first-word flag reaches the CRC's XOR tree through a fanout tree of ``sg13g2_buf_1`` and ``buf_2``, and an
``sg13g2_xnor2_1`` at the end of the tree drives 71 fF at 0.99 ns of slew. The ``admit_q`` path went from
-0.759 ns (t53, in its repair stage's session) to -0.215 ns: synthesis put the port's accept back in front of
four gates, and the gates and the register lie apart along the band over four wire buffers. Release 1.4's worst
path, the merge's CRC state, meets setup. Hold is met at every corner (+0.043 ns fast) and shift setup at
+0.251 ns. Routing, LVS, DRC, IR drop (0.373% over the traffic), power (303.0 mW typical, 245.0 mW slow aged),
equivalence, the rtl proof, gate-level simulation, mutants (29 of 30, 17 of 20, the listed survivors), coverage
(99.4% of lines, 97.6% of branches), crossings and clocks pass.

Own checks on t55 with r49: scan shift through both levels (38 chains, 24,710 flops, longest 749), outline,
four-state and current density (89.1% of the derated limit at worst, a Metal1 VSS rail at (1691, 1168) um, over
the workload's traffic) pass. The clock trunk has 48 misses in 10 of 26 trunk nets (release 1.4: 59). Flat
timing: func setup -0.481 ns at slow aged (``trunk_rx_tvalid`` into ``admit_q``, whose input delay counts from a
mean clock arrival that includes the partitions' later registers; the worst partition crossing, ``u_ring3``'s
outputs, -0.045 ns), shift setup -0.015 ns, hold met at every corner.

.. image:: brc_core_t55_route.png
   :alt: t55, release 1.7's top through the ECO round

t55 routed, with r49 placed four times. ``u_ring2``'s chain inputs run up the west edge channel and the vertical
channel between the partitions.

What was not run or not checked
-------------------------------

* The release's own ``make signoff`` did not reach the top's sign-off or the block's hand-off; r49 and t55 were
  run by the Makefile's targets on copies of its databases, and ``make handoff`` (the 22 hand-off views) was not
  run on them.
* The top's setup, slew and antenna misses are open (signoff/pending). No further ECO round was run on t55.
* The ECO round and the channel-feed patch are in the flow from d7133e2 and c5167b3 on; no release has yet run
  them inside its own ``make signoff``.
* r49's first full run (before the partition's setup row was removed) and t55's first full run are kept outside
  the repository; their verdicts are quoted above.
