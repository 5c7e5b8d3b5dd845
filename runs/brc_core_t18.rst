brc_core t18: the mirrored top on partition r15, routed
========================================================

t18 is t17's flow on the committed RTL with TopMetal1 tracks at 3.28 um (``flow/common/make_tracks.tcl``), on
views of partition r15 (runs/ring_engine_r15.rst), and the first top of the mirrored floorplan that went
through detailed routing. Slow aged corner, 6 threads.

Partition views
---------------

The top started before r15 was routed, on early views (``RING_VIEWS=abstract``). The first attempt took them
from r15's repaired placement (``RING_ABSTRACT`` at its default, before the tree): the partition's clock pin
then drives 5,208 flops through one unbuffered net, and the top's tree step balanced against that latency:

::

    [INFO CTS-0036]  inserted 1689 delay buffers
    worst slack max -69.687
    worst slack min -45.689

It was stopped and run again with views from r15's clock tree (``RING_ABSTRACT=4_cts``), which are the
figures below. The final stage and sign-off read r15's hand-off (``build/ring_engine``), whose pins are the
same; the routing saw the early abstract, which obstructs every layer the partition uses, as the hand-off's
does.

Placement to global route
-------------------------

======================================== ============= =============
figure                                    t17 (r7)      t18 (r15)
======================================== ============= =============
WNS after placement repair (ns)           -0.097        -0.104
WNS after the tree, before repair (ns)    -4.157        -3.594
WNS after the tree's repair (ns)          -1.251        -0.715
hold cells at the tree                    477           417
overflow at global route                  7,222         7,061
WNS at global route, before repair (ns)   -3.333        -3.719
WNS at global route, after repair (ns)    -0.764        -0.591
hold at global route, after repair (ns)   -0.091        -0.178
======================================== ============= =============

::

    Metal3          302456        178792           59.11%             3 /  1 / 4775
    Metal5          383144        187530           48.95%             3 /  0 / 1700
    Total          1295665        536514           41.41%            10 /  4 / 7061

The overflow is spread thin: no edge of the global route grid is over by more than 3 tracks on any layer.
Partition r15's global route (overflow 1,013, up to 5 and 9 on an edge) had routed to no violations, so the
top went to detailed routing at this overflow.

Detailed route
--------------

The top's configuration stops the router after pass 8 (``DETAILED_ROUTE_END_ITERATION = 8``), set when t11's
band could not converge. Violations after each pass:

========= ======== ======== ======== ======= ===== ===== ===== ===== =====
pass       0        1        2        3       4     5     6     7     8
========= ======== ======== ======== ======= ===== ===== ===== ===== =====
t13                                                                   9,671
t18        33,634   11,149   10,021   1,608   798   623   608   569   564
========= ======== ======== ======== ======= ===== ===== ===== ===== =====

t13's counts before pass 8 were not kept. 43 min 50 s at 6 threads. After pass 8:

::

    Viol/Layer      Metal2 Metal3 Metal4 Metal5 To..a1 To..l1 To..l2
    Cut Spacing          0      0      0      0      1      0      0
    Metal Spacing        3      0      1      0      0     21     30
    Short               14      4     54    129      6    265     36

By the report after pass 5, most lie at x = 2,000 to 2,600 um on the band's two edges (y about 1,000 and
1,300 um), between top nets and the east partitions' obstruction (``inst:u_ring3``, ``inst:u_ring1``) or
their TopMetal1 supply, on Metal5 and TopMetal1 where the top's nets reach the partitions' pins under the SRAM
columns, and between the merge's nets and holding buffer 1's read nets.

Repair on the routed database
-----------------------------

``make top-route ... ROUTE_REPAIR=1`` ran the repair stage on the routed database with the early views.
Extracted before repair:

::

    ROUTE_REPAIR before setup_wns -1.327
    ROUTE_REPAIR before hold_wns -0.065
    ROUTE_REPAIR before setup_tns -49.244
    ROUTE_REPAIR before setup_endpoints 203
    ROUTE_REPAIR before hold_endpoints 20

It routed 1,641 touched nets again, with the 564 violations left from pass 8, down to 420 after pass 5
(14,877, 2,841, 2,424, 459, 455, 420), and was stopped: the same stage had left 33 clock nets broken in
partition r15, and the time was needed for the sign-off runs. The final stage ran on the route without repair.

Sign-off
--------

``signoff run signoff/brc_core.toml --out build/signoff/brc_core -D flow_out=build/pd/results/ihp-sg13g2/brc_core/t18 -j 7``
on r15's hand-off:

::

    OPEN  antenna      0 of 1 items passed, 62 s
    OPEN  electrical   10 of 19 items passed, 101 s
    OPEN  slack        33 of 36 items passed, 101 s
            fail recovery/func/slow_1p08V_125C_aged: -0.52491 ns, u_core_reset_sync/stage2 to u_top_registers/access_rdata[27]
            fail setup/func/slow_1p08V_125C_aged: -1.8275 ns, u_merge/m6_shifted[32] to u_merge/m7_data[44]; 379 of 11408
            fail setup/shift/slow_1p08V_125C_aged: -0.30389 ns, scan_en to u_apb_slave/apb_prdata[28]/SCE
    FAIL  crossings    10 of 11 items passed, 146 s
            fail reset/rst_n: presetn to u_apb_slave.apb_prdata[0]: stage 1 of 2 ... must feed one flip-flop of its own clock
    FAIL  macros       10 of 11 items passed, 214 s
            fail lef/ring_engine: 6 differences from the LEF that the layout was made with
    FAIL  clocks       13 of 16 items passed, 218 s
            fail port_skew/func/slow_1p08V_125C_aged/clk: 0.77181 ns (at most 0.5)
    OPEN  routing      4 of 17 items passed, 417 s
    PASS  gatesim      20 of 20 items passed, 417 s
    PASS  ir           2 of 2 items passed, 502 s
    OPEN  lvs          9 of 12 items passed, 598 s
            fail macro/ring_engine: 291 faults at the macro's edge: a wire touches its inner Metal2 at (1871.04, 2018.80) ...
    FAIL  rtl          7 of 8 items passed, 607 s
            fail pending/*: nothing fails under the pending row brc_core:rtl: remove the row
    PASS  mutants      2 of 2 items passed, 1378 s
    OPEN  drc          2 of 3 items passed, 10424 s
            error run: klayout exited with -9: no output
    SIGNOFF FAIL brc_core (not signed off): 19 passed; failed: rtl, crossings, macros, clocks; open: routing, antenna,
    drc, lvs, slack, electrical, levels, record

Hold is met at every corner (+0.007 ns at worst). The rtl proof now passes, so its pending row is removed. The
APB reset of ``e5f588c`` (the AND of ``presetn`` and its synchronizer) fails the reset crossing scheme; one of
the kit's DRC decks was killed after almost three hours, so the top's DRC is undecided. The own checks:
scan shift passes (38 chains, 24,185 scan flops, longest 673), current density passes (48.6% at worst), the
clock trunk report fails with 281 misses in 6 of 9 trunk nets, and flat timing with r15 gives -1.828 ns at slow
aged and -0.139 ns in shift, with hold met in both modes at every corner.

.. image:: brc_core_t18_route.png

The picture is t18's final layout: the band's wiring between the four partitions, and top nets on TopMetal2
over the east partitions near the vertical channel.
