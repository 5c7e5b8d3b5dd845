brc_core t1, t3 and f1: keep-outs, holding buffers off the bus path, grid to the plan
=====================================================================================

Both runs place the top on the partition outline of ``ring_engine`` r6 (1,797.60 x 971.46 um), with views
written from the partition's floorplan, on the RTL before commit ``b16416a`` (the parser's registered ready is
not in them). Slow aged corner, ideal clocks, scan flops in.

Cause of the r3 congestion
--------------------------

In r3 the east partitions' bus pins (``bc_``, ``mr_``, ``rr_``, ``sl_``, ``cfg_``) landed over holding buffer 1,
so every east-bound wire, about 580 of them plus about 270 of buffer 1's own buses, crossed holding buffer 0's
span. There only the logic rows of about 90 um above and below (Metal3 at half capacity) and Metal5 and
TopMetal2 over the memory were left, about 890 tracks against 850 to 900 wires before any local wiring.

Changes
-------

- Holding buffer 0 sits flush with the core's west edge under the west partitions' bus pins, and buffer 1
  midway between the east partitions' bus pins and their segment pins, both computed from the partitions'
  pin spans, so the band between the pin columns keeps its full height for the east-bound buses.
- Keep-outs of 4 um around the partitions and 10 um around the holding buffers.
- Trunk receive pins above holding buffer 0 and trunk transmit pins below it; segments 0 and 1 above the east
  end of the band and 2 and 3 below it; each partition's scan chains in the edge channel beside it.
- Grid to the plan: Metal1, Metal5 and TopMetal1 in the band, TopMetal2 over the die. A Metal5 strap over a
  Metal1 rail blocked that rail's stacked vias to TopMetal1 along the band (``PDN-0179``), so each Metal5 strap
  now lies midway between two rails. TopMetal1's pitch is the partition pitch over 24, so both supplies reach
  every upright channel.
- Placement density 0.52 (the cells take 48.5% of the free area).

Results
-------

================================== ============= =============
figure                              t1            t3
================================== ============= =============
standard cells (sequential)         26,031 (3,345) 26,478 (3,406)
global route overflow               31,504        28,005
WNS, top's own logic (ns)           -4.34         -0.441
TNS, all groups (ns)                -8,714        -4.74
================================== ============= =============

t1's repair did nothing useful: the view from the unplaced partition carries a 171.8 ns setup arc on
``rst_n``, and the repair stopped on that path (-179 ns). t3 repeats the repair on the placement of t2 (t1 at
density 0.52, with two Metal5 strap pairs over the holding buffers), with a trial copy of the view whose input
setup and hold arcs are removed, so it judges only the top's own logic. Its groups (slack in ns):

================ ======= ================ =======
group             slack   group            slack
================ ======= ================ =======
sram_read        -0.441   clk               0.001
trunk_in          0.037   path delay        0.631
segment_in        0.820   segment_out       1.645
trunk_out         3.151   sram_write        5.819
apb_in            6.772   apb_out           9.114
================ ======= ================ =======

The miss is ``u_holding_buffers/read_data_0[45]``: the read data register was placed about 1 mm from the
holding buffer's pins, with a 1.24 ns slew at its input. An inclusive region that held these registers under
the pins stopped global placement (``GPL-0304``), so they need an exclusive region or placement by script
after global placement.

.. image:: brc_core_t3_place.png

f1: the current RTL and views from the partition's clock tree
--------------------------------------------------------------

f1 places the RTL of commit ``b16416a`` (registered parser ready, five top ``clk`` chains) on the same
floorplan, with the partition's timing view written from ``ring_engine`` r6 after its clock tree (placement
parasitics, sane input arcs), so the repair and the report judge the partition paths too.

================ ======= ================ =======
group             slack   group            slack
================ ======= ================ =======
sram_read        -0.433   clk               0.006
trunk_in          0.008   partition_out     0.106
path delay        0.584   segment_in        0.826
partition_in      1.143   segment_out       1.647
trunk_out         3.154   sram_write        5.819
================ ======= ================ =======

Only the holding buffers' read path misses. The parser path of t1 (-4.34 ns) is gone. Global route overflow is
27,793 (Metal3 15,729, Metal5 7,248, Metal2 2,201, Metal4 1,941). ``scripts/check_floorplan.py`` passes every
item on f1: 38 chains, the longest 661 flops, keep-outs clear, channels 34.9 to 35.0 um. Hold with ideal
clocks is -0.535 ns before any hold repair. The scan shift simulation passes through all 38 chains of the f1
netlist with the partition's netlist of r6 (917 shift cycles; 137 s, nearly all of it Verilator's build).

.. image:: brc_core_f1_place.png

t4 to t8: read registers at the holding buffers' pins
-----------------------------------------------------

A hook after global placement (``flow/brc_core/global_place_post.tcl``) finds every register loaded by a
holding buffer's ``A_DOUT`` pin by following the net and places it under its pin, in two rows below the keep-out
(the flop is 16.8 um wide, the pins 11.24 um apart), before the scan stitch orders the chains by location.
Detailed placement then legalizes them 19 to 23 um from their pins on average, 45 um at worst. Overflow below is
measured with the placement-stage layer adjustments.

========= ============================================== =============== ================================
variant    change                                         overflow        worst own-logic slack (ns)
========= ============================================== =============== ================================
f1         reference                                      27,793          sram_read -0.433
t4         registers moved, no repair                     36,344          clk -2.035 before repair
t5         t4, ties moved, port buffers under the         34,406          not repaired
           upright channel
t6         t4 and their tie cells moved                   26,863          +0.009
t7         t6 with routability-driven placement            29,373          +0.001
t8         t6 with one tie cell beside each tied           26,283          -0.001 (clk); sram_read +1.113
           macro pin
========= ============================================== =============== ================================

Moving the registers without their reset tie cells (t4) left 64 nets about 2 mm long that detoured over the
partitions. Port buffers moved under the upright channel (t5) left about 85 APB nets in a 35 um channel, which
then routed over the north partitions. Routability-driven placement (t7) saw the partitions as full and fell
back to density 0.52. The global placer ignores cell padding, so the merge's cells could not be spread that way.
t8 is the committed configuration: every top group meets -0.375 ns at placement (partition_in +1.139,
partition_out +0.074 ns).

.. image:: brc_core_t8_place.png

The remaining overflow lies in columns of the band: over holding buffer 0's east end under the west partitions'
bus pins (x 540 to 864 um), under the east partitions' bus pins (x 1,944 to 2,376 um) and at x 1,080 to 1,404 um.
About 8,500 of it is nets routed over the partitions: the merge's output queue at x 300 to 600 um fed from merge
stages at x 1,750 to 2,000 um, APB repair buffers in the north channel, and the ``scan_mode`` and ``cfg_address``
nets. The TopMetal1 strap columns carry about twice the band's average overflow, since their via stacks block
Metal3 and Metal5.


t9 and t10: the top's global route at the routing settings
-----------------------------------------------------------

t9 is t8's configuration on the current flow, with the partition's early views (r6 after its clock tree) and a
fast-corner view written from the same database; the top's clock tree step needs one (``STA-1112`` without
it, now written by ``make ring-abstract``). Clock tree and repair at both corners gave setup -0.881 ns and hold
+0.049 ns; the worst path is ``scan_en`` into the ``pclk`` registers under the crossing bound, which sign-off
does not time in either mode (``scan_en`` is held by case analysis). The project's global-route stage then gave:

::

    Metal3          303415        182182           60.04%            10 /  1 / 7819
    Metal5          382418        191152           49.99%            11 /  2 / 6080
    Total          1263259        541349           42.85%            25 / 18 / 17559
    worst slack max -1.160
    worst slack min -0.286

The overflow lies around holding buffer 0: x 400 to 800 um, y 900 to 1,300 um, on nets of the merge, its
output queue, the configuration bridge and the holding buffers. Detailed routing of t9 (3 threads, at most ten
passes) stood at 38,638 violations 70% through its first pass after 65 minutes and was stopped.

t10 moves holding buffer 0 to the middle of the west half of the band (x 936 um, ``HOLDING_SLOTS="middle
east"``), so that the west partitions' trunk-side pins face the band's full height:

::

    Total          1263020        499731           39.57%            15 /  9 / 14456
    worst slack max -1.388
    worst slack min -0.068

The overflow fell by 18% and moved with the buffer, to x 900 to 1,750 um. So the cause is the buffer's own
span: across its 784 um only Metal5 and TopMetal2 pass over the macro, and Metal3 only in the logic rows of
about 90 um above and below it, where the merge's and the parser's cells also sit.

Open
----

- Global route overflow of 17,559 in t9 and 14,456 in t10 at the routing settings, around holding buffer 0:
  detailed routing of the top waits until the horizontal demand across the buffer falls (fewer wires through its
  span, or more rows beside it).
- Hold and the partition paths with the routed partition's views.
