ring_engine g0 to g2: the core grid on Metal5 and TopMetal1
============================================================

The specification puts the partition's grid on Metal5 and TopMetal1, but since r1 the core grid had been
Metal1 rails and TopMetal1 straps only, with Metal5 straps only over the SRAMs. In r1, Metal5 straps across
the core had blocked the via stacks from the rails to TopMetal1 (PDN-0178 and PDN-0179). Metal5 runs east-west
like the rails, so a strap that overlaps a rail of the other net takes the place of that rail's stack pads.

All three runs start from main at 089d224 and go to global route at 4 threads, with the same synthesized
netlist and floorplan. g0 has the committed grid. g1 and g2 add core Metal5 straps 1.8 um wide, each midway
between two rails, joined to TopMetal1 where they cross.

* g1: a pair every 20 rows over the whole core. The straps stop at the SRAM grid's area and run through the
  bottom channel and the two pair channels.
* g2: two pairs in the rows of each SRAM, 8 rows apart. They lie east of the SRAM column only.

In g1 and g2 the PDN stage reported no warning, ``check_power_grid`` found every shape on VDD and VSS
connected, and every rail kept its stacks (2,274 VDD and 2,357 VSS Via1 arrays, as in g0).

Routing
-------

g1's global route overflow was 371 against g0's 200, mostly in the bottom channel (23 to 74) and the transmit
pair channel (50 to 77), plus vertical overflow over return buffer 0 (67 to 126). The pins, the ``rr_``
registers and the column's east-west buses are in those channels, and they use Metal5 as their second
horizontal layer. g1's straps removed 4.5% of the derated Metal5 resource (413,589 to 394,857). The straps
also changed the global placer's routability estimate, so g1's placement differs from g0's (HPWL 2.745 to
2.813 m).

To separate the grid's own cost from the new placement, g0's clock tree database was routed again with each
grid, using the flow's layer adjustments:

===================== ========== ========== ==========
same placement         g0 grid    g1 grid    g2 grid
===================== ========== ========== ==========
overflow                  191        271        218
Metal5 overflow            84        116         86
wirelength (um)       3,974,846  4,012,315  4,002,962
===================== ========== ========== ==========

g2 keeps the channels free, and its overflow by region matched g0's in its own run.

Results
-------

Figures are the stage's own reports at global route, slow aged corner.

====================================== ========== ========== ==========
figure                                  g0         g1         g2
====================================== ========== ========== ==========
overflow                                200        371        203
Metal5 resource                         413,589    394,857    405,205
setup WNS before repair (ns)            -1.970     -1.276     -1.026
setup WNS after repair (ns)             +0.034     -0.263     0.000
setup TNS after repair (ns)             0          see below  0
hold WNS after repair (ns)              +0.050     +0.051     +0.050
cells                                   46,660     46,595     46,666
====================================== ========== ========== ==========

g1 reached -0.047 ns after repair and lost the rest in the antenna repair. The stage does not report TNS.
Each final database was also routed again from scratch in a session of its own, with the flow's layer
adjustments. WNS and TNS then read -0.243 and -0.338 ns for g0, -0.157 and -0.157 ns for g1, and -0.686 and
-1.370 ns for g2. In all three the worst endpoints are the return buffers' input registers
(``return_stage_data`` and ``return_stage_mask``). A fresh global route of the same database moved the worst
slack by 0.1 to 0.7 ns, so the routed figures will decide between g0 and g2. g2's worst path there ends in
``u_buffers/_1716_`` (``sg13g2_o21ai_1`` at 171, 185 um in the bottom channel) driving 0.150 pF at 2.38 ns
slew up across return buffer 0 to the pair channel. That is TopMetal1 over the SRAM, where g2 adds no strap.

g2 was taken into the first start of release 1.5 (commit 89ae4f0), where it was routed in detail for the first
time, at 12 threads. Global route read +0.008 ns after repair and -0.010 ns after its antenna repair. The
detailed route fell from 26,535 violations to 870 in four passes and then slowly, 602, 548, 527, 508, 464, 423
and 371 after the eleventh, while each pass grew from 35 s to 8 min (release 1.4's partition routed clean
after 11 passes). Of the 371, 328 were shorts and 38 spacing violations between signal nets on Metal4, Metal5
and TopMetal1, all but three between y = 200 and 400 um over the return buffers, the buffers' own nets for the
most part. The run was stopped, and release 1.5 was started again with g0's grid (commit 812e2f7). Its second
start met the same shorts in the same place (110 after 14 passes, runs/release_1_5.rst), so the straps were not
shown to cause them; the global route's overflow of the new placement did. g2 is still to be routed in full, and
the core grid on Metal5 is a listed miss until then.

r48: g2 routed in full
----------------------

r48 took release 1.6's partition flow (the placement fixes of runs/ring_engine_r43.rst) with g2's straps
(``CORE_METAL5_STRAPS``) from synthesis to the detailed route at 3 threads. The PDN stage reported no warning.
Global route overflowed by 134 tracks (release 1.6 without the straps: 78) and read +0.017 ns and hold +0.022 ns
after repair. The detailed route went 21,870, 7,962, 7,373, 291, 20, 14, 13, 13, 5, 5, 2, 2 and 0 violations in
13 passes and 1 h 27 min. The straps are therefore the flow's default after release 1.6. r48 was not taken
through the repair stage or ``signoff``, and a release at 12 threads has still to route and check them.
