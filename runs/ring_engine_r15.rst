ring_engine r15: TopMetal1 tracks at the layer's own pitch
==========================================================

r14 stopped detailed routing at 629 violations after pass 13, 430 of the 678 after pass 12 on TopMetal1
(runs/ring_engine_r8.rst). r15 is r14's RTL, floorplan and flow with one change, and the first partition of
the paired floorplan that routes with no violations. Slow aged corner, 8 threads.

Cause and fix
-------------

The violations of r14 after pass 10 (``5_route_drc.rpt-10.rpt``, 846 entries) lay in the return pair's
channel and at its east end (x = 100 to 800 um, y = 200 to 400 um), mostly shorts between TopMetal1 via pads
of two signal nets, each 1.64 um square, for example:

::

    violation type: Short
        srcs: net:net3980 net:u_buffers/g_slot\[1\].return_stage_mask\[0\]
        bbox = (192.1600, 305.1800) - (193.8000, 306.8200) on Layer TopMetal1

The kit's technology LEF gives TopMetal1 a width of 1.64 um and a spacing of 1.64 um but a pitch of 2.28 um,
and the tracks followed the pitch (``make_tracks TopMetal1 -x_pitch 2.28``). Two wires on neighbouring
tracks are then 0.64 um apart, under the spacing, so every pair of neighbouring TopMetal1 wires or pads was a
violation, and global routing counted 44% more TopMetal1 capacity than the layer has. The tracks now stand
at 3.28 um, width plus spacing (``flow/common/make_tracks.tcl``, both levels).

Global route
------------

With the true capacity, global routing reports more overflow than r14 (the same placement otherwise):

::

    Metal4          280057         45807           16.36%             0 /  9 / 316
    Metal5          414829        122860           29.62%             5 /  0 / 443
    TopMetal1        34181          4900           14.34%             0 /  2 / 88
    Total          1225319        458806           37.44%             7 / 12 / 1013
    worst slack max -2.263
    worst slack min 0.026

Repair at global route (418 buffers in 250 nets for 250 slew misses, then setup and 3 hold buffers) ends at
-0.231 ns and hold +0.053 ns. Placement was +0.021 ns, the tree step -0.252 ns before and +0.032 ns after its
repair (hold +0.050 ns, 250 hold buffers).

Detailed route
--------------

Violations after each pass (``make ring-route VARIANT=r15 NUM_CORES=8``):

===== ======= ======= ======= ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ==== ====
pass  0       1       2       3      4      5      6      7      8      9      10     11     12     13     ...  17
===== ======= ======= ======= ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ==== ====
r14   26,137  10,430  9,896                                             1,045  846    742    678    629
r15   20,916  9,249   8,327   934    532    490    456    395    293    279    156    155    107    2      ...  0
===== ======= ======= ======= ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ==== ====

r14 was stopped after pass 13. The router's log gives no separate count for r15's passes 14 to 16.

The route ended with no violations after pass 17, in 1 h 06 min at 8 threads. No TopMetal1 violation was left
after pass 9; the last ones were Metal5 shorts at the east ends of the two pair channels (x = 700 to 800 um),
where every net of a pair enters its channel.

Repair on the routed database
-----------------------------

``make ring-route VARIANT=r15 ROUTE_REPAIR=1 NUM_CORES=8`` runs the repair stage
(``flow/common/route_repair.tcl``): extraction in a session of its own, then slew, capacitance, setup and
hold repair at the slow aged and fast corners, legalization of the new and resized cells only, an
incremental route of the touched nets, antenna rounds and filler.

Extracted before repair:

::

    ROUTE_REPAIR before setup_wns -0.511
    ROUTE_REPAIR before hold_wns -0.001
    ROUTE_REPAIR before setup_tns -2.419
    ROUTE_REPAIR before setup_endpoints 21
    ROUTE_REPAIR before hold_endpoints 1

The worst path runs from ``u_slots/phase[1]`` to ``u_buffers/g_slot[0].return_stage_data[34]``; 197 pins were
over the slew limit, the worst 1.95 ns on a return stage data select. Repair inserted 64 buffers in 147 nets,
resized 120 cells and added 22 hold buffers; 632 nets were routed again, which the router ended with no
violations after pass 10 (3,779, 818, 669, 96, 83, 83, 20, 20, 4, 4, 4, 3, 3, 0 by its counts). The antenna
check then found 232 nets over the ratio.

The first run of the stage stopped there: ``repair_antennas`` put in 379 diodes and rerouted their nets, and
the detailed router refused the new guides (``[ERROR DRT-0352] Input route guides are congested``). The
global router marks a rerouted net's guides congested wherever overflow remains, although the route before
it was allowed that overflow. The stage now writes those guides again unmarked (4,862 of them) and keeps a
checkpoint of the routed database ahead of the antenna rounds (``5_4_route_repair_routed.odb``).

With that, the second run of the stage went on to its first antenna round: 379 diodes, and a route of their
nets that fell from 6,992 violations to 773 in nine passes (6,992, 1,644, 1,448, 991, 888, 826, 798, 775, 774,
773), about 3 minutes a pass and fewer than 30 violations a pass at the end. It was stopped after 1 h 15 min.

The checkpoint ahead of the antenna rounds is not usable either. A session that took it, removed the ``clk``
net's wire and routed again stopped in the detailed router's connectivity check:

::

    Error: checkConnectivity break, net clknet_3_0_0_clock_trunk_logic_0_1_1_1
    ...   (33 such nets, all clock nets under the trunk)
    Error: r15f_fix.tcl, 12 DRT-0206

and its extraction had found the ``clk`` net's wire detached from its pin (``ODB-0395 cannot order clk``,
``RCX-0114 Net 598 clk does not start from an iterm or a bterm``). The repair stage's incremental route
leaves clock nets under the trunk broken; the cause is not traced (the trunk nets carry a non-default rule that
global routing does not see, and their names clashed with their buffers', below). The stage stays off by
default, and r15's hand-off is its routed database without repair.

Final database and hand-off
---------------------------

Sign-off's first run on r15 stopped in every check that reads the netlist:

::

    ERROR rtl          0 of 1 items passed, 7 s
            error run: yosys exited with 1: .../layout/final.v:49677: ERROR: Cannot add cell `\clock_trunk_channel0'
            because a signal with the same name was already created at .../layout/final.v:43148.7-43148.27!
    FAIL  parasitics   0 of 3 items passed, 67 s
            fail slow_1p08V_125C_aged: 160 of 45798 loaded nets have no or partial parasitics (unrouted or open?):
            clock_trunk_root, clock_trunk_spine, clock_trunk_spine_0, clock_trunk_channel0, ...

The designed trunk (``flow/common/clock_trunk.tcl``) gave each buffer's output net the buffer's own name. A
Verilog module cannot hold both, and in the parasitics an internal node of such a net (``*43524:37``) reads as
a pin of the instance (the ``STA-1652`` warnings of the repair stage). The trunk step now renames each such net
with a ``_net`` suffix at its end. r15 itself was not run again from the tree: its routed database
(``5_route.odb``, the filled route without repair) had the same rule applied by a session of its own (168 nets
renamed), and the final stage, the hand-off (``make ring-handoff``) and sign-off ran on that.

Sign-off
--------

``signoff run signoff/ring_engine.toml --out build/signoff/ring_engine -j 7`` on the hand-off:

::

    OPEN  antenna      0 of 1 items passed, 62 s
    OPEN  electrical   8 of 19 items passed, 171 s
    OPEN  slack        35 of 36 items passed, 179 s
            fail setup/func/slow_1p08V_125C_aged: -0.90326 ns (at least 0), u_slots/phase[1]$_DFFE_PN0P_/Q to
            u_buffers/g_slot[0].return_stage_data[34]$_DFFE_PP_/D; 148 of 16131 endpoints miss, by 26.56 ns in all
    PASS  routing      6 of 6 items passed, 243 s
    PASS  clocks       10 of 10 items passed, 329 s
    PASS  lvs          10 of 10 items passed, 449 s
    PASS  ir           2 of 2 items passed, 712 s
    PASS  gatesim      20 of 20 items passed, 748 s
    PASS  rtl          6 of 6 items passed, 827 s
    PASS  mutants      2 of 2 items passed, 1082 s
    PASS  drc          3 of 3 items passed, 1316 s
    FAIL  record       11 of 16 items passed, 0 s
    SIGNOFF FAIL ring_engine (not signed off): 26 passed; failed: record; open: antenna, slack, electrical

The record check compared runs/signoff.csv, which still held r7's figures; it now holds r15's. The figures:

============================================ ==================== ====================
figure                                       r7                   r15
============================================ ==================== ====================
setup at slow aged (ns)                      -7.444               -0.903
setup at typical / fast (ns)                 -0.395 / not kept    +2.164 / +3.308
hold at slow aged (ns)                       -0.250               +0.141
hold at typical / fast (ns)                  not kept / -0.159    +0.060 / +0.021
endpoints missing setup                      2,489                148
pins over the slew limit at slow aged        1,984                630
nets over the antenna ratio                  214                  235
router violations                            0                    0
wire length (um)                             3,060,180            3,358,354
power at typical, workload (mW)              55.88                59.43
static IR drop, worst rail                   0.12%                0.09% (1.08 mV)
clock latency / skew at slow aged (ns)       not kept             1.591 / 0.323
============================================ ==================== ====================

The worst path starts at the slot phase register and ends at a return stage data register in the return
pair's channel; the 630 slew misses sit mostly on those channels' stage data selects. The gate-level
simulation passes all 20 items, including the random start that r7 failed. Six buffers under the designed
trunk drive 16 loads against the kit's fanout limit of 8.

The project's own checks on the hand-off (``make -k own-ring VARIANT=r15``): scan shift passes (8 chains, 5,184
scan flops, longest 648, 904 shift cycles), current density passes (42.8% of the limit at worst), the outline
passes (55.90% at the floorplan), and the clock trunk report fails:

::

    clock_trunk: FAIL, ring_engine, 233 trunk nets, 508 misses

The misses are the TopMetal1 branches from the spine across the SRAM column to channel 2 and Metal2 and
Metal3 escapes longer than the report's 3 um pin-access allowance.

.. image:: ring_engine_r15_route.png

The picture is r15's final layout: the SRAM pairs on the west side with their channels, the logic to the east.

What failed or went unchecked
-----------------------------

- Extraction in the repair stage warns ``STA-1652`` on coupling nodes of clock trunk nets (``pin
  clock_trunk_logic_1_1_1:37 not found``, over 1,000 times); the coupling capacitances on those lines are
  0 or near it, and sign-off extracts the layout again on its own.
