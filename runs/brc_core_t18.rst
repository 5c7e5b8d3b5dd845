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

SIGNOFF_RESULT
