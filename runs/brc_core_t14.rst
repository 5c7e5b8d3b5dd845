brc_core t14 to t17: the mirrored floorplan
===========================================

t13 overflowed the band by 12,449 at global route and ended detailed routing with 9,671 violations, most of
them over holding buffer 0, which then stood between the west and the east partitions' bus pins. From t14 on
the west partitions are mirrored (``u_ring0`` MY, ``u_ring2`` R180), so every bus pin lies within x = 1,043 to
2,657 um, and the holding buffers stand at the band's two ends (specification, Floorplan). The change was
reviewed before these runs (design review, F1 to F5). Slow aged corner, 6 threads, on the hand-off of partition
r7 unless stated.

t14 was synthesized at 14:27 from the work tree of that time, which held the synthesis hook for register names,
the parser's constant lane removed and a draft of the merge's split CRC. It judges the floorplan. t17 is the
same flow on the committed RTL of ``e5f588c``.

t14: mirrored partitions, holding buffers at the ends
------------------------------------------------------

==================================== ================ ================
figure                                t13              t14
==================================== ================ ================
WNS after placement repair (ns)       -0.400           -0.097
WNS after the tree, before repair     n/a              -4.157
WNS after repair at the tree (ns)     -1.080           -1.251
hold after repair at the tree (ns)    +0.051           +0.050
hold cells added                      719              477
overflow at global route              12,449           7,222
overflow on Metal3 / Metal5           5,897 / 5,269    4,665 / 1,925
WNS at global route (ns)              -1.408           -1.087
hold at global route (ns)             -0.175           -0.446
==================================== ================ ================

::

    Metal3          296450        178664           60.27%             3 /  0 / 4665
    Metal5          377650        187786           49.72%             3 /  0 / 1925
    Total          1302006        536402           41.20%            10 /  5 / 7222

The overflow left the holding buffers: 1,850 of it lies at x = 1,200 to 1,600 um (the parser) and 4,230 at
x = 2,000 to 2,400 um (the merge), spread evenly over the band's height, and none over either buffer. The
worst path at global route is now a 32-bit event counter in ``u_top_registers`` (``count_malformed`` to
``rx_malformed[31]``, 16 levels of ripple carry with a 0.75 ns hold delay cell in it); the merge's FCS path
of t13 does not appear. The ``scan_mode`` net was repaired at the start of the tree step, and the six chains
of the top got their port buffers.

Placement first stopped in legalization (DPL-0036 on an APB flop drawn up the vertical channel), and the
placement step now legalizes with a window of 500 sites and 1,000 rows (``DETAIL_PLACEMENT_ARGS``).

Nets per cut of the band
~~~~~~~~~~~~~~~~~~~~~~~~

Counted from the placed database (the nets whose pins lie on both sides of the cut, a lower bound of what
routing needs):

========= ======= ======= ======= ======= ======= ======= =======
run        900     1,200   1,500   1,850   2,200   2,500   2,900
========= ======= ======= ======= ======= ======= ======= =======
t13        856     804     783     1,054   1,047   802     407
t14        588     696     991     955     1,084   976     401
t16        509     795     840     970     1,151   1,065   628
========= ======= ======= ======= ======= ======= ======= =======

The external nets now follow the specification's cut table, but the units' own nets do not shrink. At
x = 2,200 um t14 has 516 of the merge's own nets and 245 repair buffer nets against about 250 external ones.
The merge is spread over x = 900 to 2,900 um: its input registers sit at the four partitions' pin columns,
its holding-buffer reads at both ends of the band and its output queue at the trunk pins. Design review F1
predicted this.

t15: the shared units in a region
---------------------------------

t15 put the parser, the merge, the configuration bridge and the APB slave (20,497 cells, 365,960 um2) into an
inclusive region between the holding buffers' keep-outs (x = 810 to 2,724 um, 578,866 um2). The global placer
stopped at once:

::

    [INFO GPL-0015] Region area:                578866.176 um^2
    [INFO GPL-0017] Fixed instances area:       423655.142 um^2
    [INFO GPL-0019] Utilization:                   235.782 %
    [ERROR GPL-0301] Utilization 235.782 % exceeds 100%.

A session on the same database found no fixed instance and no blockage inside the region, so the placer's
count is not understood. The region was taken out of the flow.

t16: density 0.60, routability-driven placement
-----------------------------------------------

t16 ran t14's floorplan with ``PLACE_DENSITY = 0.60`` and ``GPL_ROUTABILITY_DRIVEN = 1``. The placer again
counted the partitions as overflowed (82% of its tiles) and inflated the cells by 37%. The cuts got worse at
x = 2,200 to 2,900 um (table above), and the tree step stopped in legalization (DPL-0036 on three APB repair
buffers in the vertical channel). Both settings stay as they were.

t17: the committed RTL, repair at global route
----------------------------------------------

t17 is t14's flow on the committed RTL (``e5f588c``: the merge's split CRC, the APB reset from power-up, the
synthesis hook for register names) with repair on the global route's parasitics (``GLOBAL_ROUTE_REPAIR = 1``:
slew and capacitance, then setup and hold, each followed by legalization and an incremental route). Up to the
first global route it repeats t14 figure for figure (placement -0.097 ns, 477 hold cells at the tree, overflow
7,222), so the draft merge in t14's netlist was the committed one in effect.

::

    [INFO RSZ-0038] Inserted 136 buffers in 174 nets.
    [INFO RSZ-0094] Found 262 endpoints with setup violations.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 356 endpoints with hold violations.
    worst slack max -0.764
    worst slack min -0.091

==================================== ========== ==========
figure at global route                before     after repair
==================================== ========== ==========
WNS (ns)                              -3.333     -0.764
hold (ns)                             -0.446     -0.091
overflow                              7,222      not reported
==================================== ========== ==========

The flow's own report right after global routing reads -3.333 ns, while a separate session on t14's saved
database and guides read -1.087 ns on the same figures; the cause of the difference was not traced. About 30
pins stay up to 0.02 ns over the 0.9 ns slew limit, most in the merge's CRC. The incremental routes did not
write their congestion reports, so the overflow after repair is not known.

What was not run
----------------

No run of this set reached detailed routing: none had the overflow near zero. The next step is the merge's
own wiring, for example combining each pair of rings' return words near their pins, as the specification's
Band cuts section weighs.
