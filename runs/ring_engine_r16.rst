ring_engine r16 to r18: antenna diodes on the global route, tree fanout, scan port buffers, reset release
=========================================================================================================

The build machine was replaced, so every result was rebuilt from the committed files. r16 is the committed
flow of ``c28fc88`` on a new build folder (r15's flow with the trunk nets renamed apart from their buffers in the
tree step); r17 and r18 add the changes below. Slow aged corner; r16 at 8 threads, r17 and r18 at 6.

r16: the committed flow
-----------------------

``make ring-handoff VARIANT=r16 NUM_CORES=8``: synthesis to the tree in 5 minutes; global route overflow 1,018
(r15 1,013); repair at global route -2.340 to -0.391 ns, hold +0.052 ns; detailed routing ended with 0
violations (28,514 after the first pass, 46 to 21 over its last passes, about 70 minutes). The tree step renamed
168 trunk nets apart from their buffers, and sign-off read the netlist without the r15 error.

``signoff run signoff/ring_engine.toml --out build/signoff/ring_r16 -j 4`` (35 minutes):

::

    OPEN  antenna      0 of 1 items passed, 51 s
            fail nets: 226 nets break an antenna rule: _201_ on Metal3 at _465_/B (ratio 296.31, at most 200.00) ...
    OPEN  electrical   8 of 19 items passed, 772 s
            fail slew/func/slow_1p08V_125C_aged: 572 pins over; worst u_buffers/g_slot[0].return_stage_data[6]$_DFFE_PP_/D 1.918 ns
            fail fanout/func/slow_1p08V_125C_aged: 6 pins over; worst clkbuf_0_clock_trunk_channel1_0_0/X 16 (at most 8)
            fail port_buffers: 10 ports meet logic with no buffer or pad between: scan_in[3], scan_in[4], ...
    OPEN  slack        35 of 36 items passed, 773 s
            fail setup/func/slow_1p08V_125C_aged: -0.76774 ns, u_slots/phase[1]$_DFFE_PN0P_/Q to
            u_buffers/g_slot[0].return_stage_data[50]$_DFFE_PP_/D; 180 of 16131 endpoints miss, by 29.16 ns in all
    SIGNOFF OPEN ring_engine (not signed off): 27 passed; open: antenna, slack, electrical

Everything else passed, drc, lvs, equiv, rtl, gatesim, ir and record among them (power 59.43 mW). The clock
trunk report: 519 misses in 134 of 233 trunk nets.

Causes read from r16
--------------------

- The slew misses sit on the stage data selects in front of the pair channels. The placement hook moves each
  stage register into its pair's channel but leaves the select in front of it (``u_buffers/_3032_``, a
  ``sg13g2_nand3_1`` at (107, 178) um) below the return SRAM, so the net crosses the SRAM to the register at
  (68, 386) um. The kit has no larger NAND3, no buffer can stand over the SRAM, and repair at global route left
  it at 1.70 ns. The setup miss is the same path, from the slot phase register through the selects.
- The six fanout misses are the tree builder's first buffer under six channel taps, each driving 16 buffers.
- The ten port misses are the chain ports and ``scan_en``: ports are buffered before global placement, when a
  chain's ports still pass straight through and ``scan_en`` drives nothing, and the stitcher then wires them to
  the flops directly.
- Antennas: no repair runs before the rows are filled with filler.

Changes
-------

- Antenna diodes on the global route, while the rows are free (``flow/common/global_route.tcl``). The first
  attempt (r17) hung: after inserting 150 diodes, the incremental route kept ripping up nets near the
  partition's overflow and had not ended after 25 minutes (``updateDirtyRoutes``, read with gdb).
  ``repair_antennas -allow_congestion`` ended at once: 243 nets over the ratio, 158 jumpers, 4 diodes, 0 left.
- Clock buffers over the fanout limit get a twin on the same input net, which takes the loads on one side of
  their median (``flow/common/clock_trunk.tcl``): 6 split in r17 and r18.
- Buffers at the chain ports and ``scan_en`` after stitching (``flow/common/scan_stitch.tcl``): 17 in r18.
- A buffer beside each driver that repair leaves over the slew limit (``flow/common/driver_buffers.tcl``),
  inserted with the parasitics estimated from the placement: on the global route's parasitics each insertion
  rerouted the congested nets around it and 200 insertions had not ended after 10 minutes (r18's first global
  route, stopped). r18 put in 5.
- The reset release is timed through the reset stage only: ``rst_n``'s paths into every register but the stage
  are false (``flow/ring_engine/func.sdc``), backed by the RTL assertion ``reset_released_by_stage``, which a
  copy of the RTL without the stage fails in the bench run ``core_reset``.

r17 (antenna repair and tree fanout) routed to 58 violations after about 13 passes and was stopped once r18
held all the changes.

r18
---

``make ring-route VARIANT=r18 NUM_CORES=6`` (RTL and flow of ``2cda081`` with the driver buffers of
``cab379b``), then the final stage and ``make ring-handoff`` in commands of their own, because ``make`` would
have run global routing again for a later edit of its script (the antenna repair made optional for the top;
the partition's path through it is unchanged). Global route: -2.790 ns before repair, -0.093 ns after, hold
+0.052 ns; 5 driver buffers; antenna repair put in 117 diodes, then 2. Its log was overwritten when that
later ``make`` started global routing again and was stopped, so the overflow figure is not kept. Detailed
routing ended with 0 violations after 14 passes (28,478, 9,637, 8,534, 1,131, 490, 425, 385, 352, 265, 243,
28, 16, 16, 0), 45 minutes at 6 threads.

``signoff run signoff/ring_engine.toml --out build/signoff/ring_engine -j 5`` on the hand-off:

::

    OPEN  antenna      0 of 1 items passed, 89 s
            fail nets: 38 nets break an antenna rule: net3981 on Metal5 at output3982/A (ratio 380.78, at most 200.00) ...
    FAIL  crossings    3 of 4 items passed, 221 s
            fail unlisted/func: 2053 crossings with no [[crossing]] entry: rst_n (asynchronous) to verdict_valid (clk)
    OPEN  electrical   15 of 19 items passed, 382 s
            fail slew/func/slow_1p08V_125C_aged: 650 pins over; worst u_buffers/g_slot[1].return_stage_data[32]$_DFFE_PP_/D 1.752 ns
            fail slew/func/typ_1p20V_25C: 3 pins over; worst u_buffers/g_slot[1].return_stage_data[32]$_DFFE_PP_/D 0.9675 ns
    OPEN  slack        35 of 36 items passed, 383 s
            fail setup/func/slow_1p08V_125C_aged: -0.70004 ns, u_slots/phase[4]$_DFFE_PN0P_/Q to
            u_buffers/g_slot[1].return_stage_data[19]$_DFFE_PP_/D; 159 of 16131 endpoints miss, by 26.43 ns in all
    FAIL  record       13 of 16 items passed, 0 s
    SIGNOFF FAIL ring_engine (not signed off): 25 passed; failed: crossings, record; open: antenna, slack, electrical

The fanout and port-buffer items now pass, hold is met at every corner (+0.035 ns at worst), and drc, lvs,
equiv, rtl, gatesim, ir, exceptions, constrained and mutants pass; power 59.11 mW. With ``rst_n``'s paths behind
the AND false, the crossing check reads ``rst_n`` as an asynchronous input into 2,053 flops. It is now listed
as scheme ``other`` with its reason (``signoff/ring_engine.toml``), which the check takes without verifying;
the assertion ``reset_released_by_stage`` is what checks it. ``--only crossings`` with that entry passes. The
record item compared r15's figures; a second whole run with ``--record`` (``-j 4``, 29 minutes) wrote r18's figures to runs/signoff.csv and ended
``SIGNOFF OPEN ring_engine (not signed off): 26 passed; open: antenna, slack, electrical``, crossings passing
with the note ``listed with a reason, and not verified: other/rst_n``. Static IR drop 0.094% (1.13 mV).

The slew misses and the setup miss are still the stage data selects: at global route only 5 nets were over
the limit on the global route's wires, fewer than the detailed route leaves, so the driver buffers missed the
rest. The 38 antenna nets are those that the detailed route made longer than the global route.

Own checks on r18's hand-off: scan shift passes (8 chains of 648 flops; the ports now have buffers), the
outline passes (55.90% at the floorplan), and the clock-trunk report fails with 499 misses in 138 of 240 trunk
nets (Metal2 and Metal3 escapes a little over the 3 um allowance and 6 TopMetal1 branches). Current density
passes (``make current-density SIGNOFF_DIR=build/signoff/ring_engine``): 37.6% of the limit at worst on VDD,
28.1% on VSS, every entry matched to its shape.

The scan chain report shows that chain 1 starts at ``reset_stage``: the partition's reset stage is a scan flop,
where the specification says that the reset stages are not (found in this run, not yet traced to the scan
replacement script).

.. image:: ring_engine_r18_route.png

The picture is r18's final layout: the SRAM pairs on the west side with their channels, the logic to the east.

The repair stage on r16 (r16e)
------------------------------

The repair stage after routing (``ROUTE_REPAIR=1``) ran on a copy of r16's routed database with the trunk nets
renamed:

::

    ROUTE_REPAIR before setup_wns -0.341
    ROUTE_REPAIR before hold_wns 0.031
    ROUTE_REPAIR before setup_endpoints 26
    ROUTE_REPAIR nets_touched 595 wires_removed 518

Its route of the touched nets ended with 0 violations after 24 passes (4,769, 678, 585, 39, 18, ... 1, 0), in
about 20 minutes. The checkpoint after that route does not extract clean: ``[WARNING ODB-0395] cannot order
clk`` and ``[WARNING RCX-0114] Net 598 clk does not start from an iterm or a bterm``, where r16's own route
extracts with neither warning. The clk port's net keeps its pin and its one load, so its wire was rerouted
without reaching the pin; why is not traced. The antenna round then put in 419 diodes and its route stood at
577 violations after eight passes (10,317, 1,898, 1,674, 850, 618, 600, 589, 577), and was stopped. The stage
stays off.
