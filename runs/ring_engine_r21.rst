ring_engine r20 finished and r21
================================

r20 (r18 with the reset stage out of scan and the pin edge strip) was finished, handed off into a folder of its
own and signed off. Its worst path showed what the input stages of the buffers cost once routed, and r21 changes
them: the stage registers load through clock gates instead of a load enable, and repair at global route keeps
20% of the slew and capacitance limits in hand. Slow aged corner; r21 ran at 4 threads to global route and 6 for
detailed routing.

r20 signed off
--------------

The final stage and the GDS ran by their stage commands (``do-finish do-gds``), and the hand-off by
``make ring-handoff RING_VARIANT=r20 RING_HANDOFF=build/ring_r20`` with the routed files held (``-o``), so that
make did not route again after the later edits of the global routing script. Two hand-off changes of this
session are in its views. The abstract now opens the pin edge strip on Metal3 and Metal5, after checking that the
layout holds no shape of either layer there::

    pin edge: Metal3 open in the first 2.52 um of the abstract
    pin edge: Metal5 open in the first 2.52 um of the abstract

The timing views are written from an SDC without ``set_driving_cell``, as the closing notes of ``signoff help``
ask. The whole sign-off run (``signoff run signoff/ring_engine.toml -D flow_out=build/ring_r20 -j 2``, 66
minutes) gave SIGNOFF FAIL with 24 checks passed::

    FAIL  routing      fail rules/Short/Metal5: 1 ... VSS and u_buffers/net21332 at 407.520 234.800 um
    FAIL  lvs          fail shorts: 1 shorts: VSS ... with u_buffers/net21332
    OPEN  antenna      fail nets: 27 nets break an antenna rule
    OPEN  electrical   fail slew/func/slow_1p08V_125C_aged: 603 pins over; worst u_receiver/place18354/A 1.805 ns
    OPEN  slack        fail setup/func/slow_1p08V_125C_aged: -1.0687 ns ... u_merge_port/merge_slot$_DFF_P_/Q to
                       u_buffers/g_slot[0].return_stage_data[35]$_DFFE_PP_/D; 247 of 16129 endpoints miss

The short is the one violation that r20's router left. Hold is met at every corner (+0.031 ns at worst), and DRC,
gate-level simulation, IR drop and the rtl proof pass. Our own extraction, scaled by 1.12 in a session of its
own, read the same -1.069 ns.

The worst path starts at the merge request register beside the pins. The stage's free term
(``~return_pending | ~merge_hit``) was the load enable of every stage bit, so the request fanned out to about 80
hold selects per stage through a tree built at placement. One ``sg13g2_buf_1`` of it drove 212 fF once routed
(1.17 ns, 1.43 ns of slew), where the global route had given its net 25 fF. The select it fed then sat 300 um from
its register, and four wire buffers took another 1.5 ns.

r21: clock-gated input stages
-----------------------------

Each slot's transmit and return stage now has two clock gates, one for the address (enabled by the free term)
and one for the data and mask (free and not a read). The hold selects are gone, and the free term drives eight
gate enables instead of about 320 selects. The stages load in the same cycles as before. Bench 13 of 13,
coverage, mutants and the four-state run pass on the new RTL.

``make ring-grt VARIANT=r21 NUM_CORES=4``, then the route stage, the final stage and the hand-off by their own
commands, as for r20.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r20
     - r21
   * - global route overflow
     - 1,278
     - 288
   * - worst slack after repair at global route
     - -0.448 ns
     - -0.189 ns
   * - detailed route
     - 1 violation after 27 passes (2 h 17 min, 8 threads)
     - 0 after 14 passes (51 min, 6 threads)
   * - setup at slow aged, sign-off
     - -1.069 ns, 247 endpoints, -43.55 ns in all
     - -1.000 ns, 68 endpoints, -10.53 ns in all
   * - slew pins over the limit at slow aged
     - 603
     - 173
   * - antenna nets
     - 27
     - 26
   * - routing, LVS
     - 1 short
     - pass
   * - cell area
     - 741,320 um2
     - 736,280 um2
   * - clock trunk misses, 1.04 um pin-access allowance
     - 1,118 in 189 of 252 trunk nets
     - 1,011 in 175 of 244 trunk nets

The router's passes on r21 went 24,095, 8,083, 7,433, 462, 170, 115 and down to 36 after pass 12, and the stubborn
tiles pass cleared them. The rst_n exception added to the constraints (below) is in the sign-off run and in r21's
views. The whole run was made twice, the second time with ``--record`` into build/signoff/ring_engine (35 minutes
at 4 jobs), which gave the same figures and SIGNOFF OPEN: 26 checks pass, antenna, slack and electrical are open.

.. image:: ring_engine_r21_route.png
   :width: 800

r21's worst path is now the window compare in the clip: ``access_wdata[30]`` through ``u_clip`` to
``order_upper[53]``, with a ``sg13g2_buf_4`` on 231 fF and ``sg13g2_nor4_1``, ``nand2_1`` and ``nor2_1`` gates
driving 30 to 62 fF at 0.74 to 0.99 ns each. The worst slew pins are the new gates' ``SCE`` pins on the
``scan_mode`` net (1.687 ns). Neither was repaired after routing.

rst_n into the clock-gate enables
---------------------------------

r20's timing view gave ``rst_n`` 3.15 ns of setup, and the top missed its partitions' ``rst_n`` by up to 0.63 ns
at global route (t26). The paths ran from ``rst_n`` through the reset AND into the enables of the window
registers' clock gates, which open while the reset is asserted. They are false for the same reason as the paths
into the registers behind the AND (``reset_released_by_stage``), and the constraints now say so. On r20 ``rst_n``
then reaches only the reset stage, with 5.69 ns of slack; sdc, constrained and exceptions pass. In r21's view the
setup of ``rst_n`` is -0.395 ns.

Repair after routing on r21, resizing only
------------------------------------------

The repair stage (flow/common/route_repair.tcl) now takes ``ROUTE_REPAIR_SIZING=1``, which resizes cells and swaps
pins but adds no buffer, because r18g's buffers came with new nets whose routes were longer than their
estimates. It ran on r21's routed database by its stage command (``run RUN_SCRIPT=flow/common/route_repair.tcl``,
4 threads, 30 minutes), with the extraction scaled for each corner as sign-off scales it::

    ROUTE_REPAIR before setup_wns -1.000
    final |  0 |  35 |  0 |  0 |  21 |  +0.0% |  0.006 | ... u_clip/descriptor_first\[0\]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 29 hold buffers.
    ROUTE_REPAIR nets_touched 195 wires_removed 0
    [INFO DRT-0199]   Number of violations = 0.
    [WARNING ODB-0395] cannot order clk
    [ERROR STA-1670] .../5_4_route_repair_slow.spef line 172941, syntax error

Resizing 35 cells took setup from -1.000 ns to +0.006 ns in the session, and the route and its antenna round
ended with no violations. The clk port's net then came out in two pieces, as in r16e: the router removed its
Metal4 segment from the pin (0.42 to 7.14 um), so the extraction wrote the net with no connection and the stage
stopped reading it. Our own extraction of the repaired route without that net gave -0.294 ns on 25 endpoints
(``u_transmitter`` counters). Hold and slew from that session are not figures of the design, because it read
the constraints without the built tree's port references. The log also says that no wire was removed for the
195 touched nets, so the router rerouted them from their old wires, which is not traced yet. The stage stays
off, and r21 itself is the hand-off.

Not run
-------

A whole sign-off of the repaired route (the clk net stops it), and the repair stage with its buffers on r21.
