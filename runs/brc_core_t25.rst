brc_core t24 signed off, t25 to t28
===================================

t24 was finished and signed off first, for the figures that this session's changes start from. Four top runs
followed, each from synthesis and judged at global route: t25 with thinner global-route adjustments in the band,
t26 with the new ``scan_en`` bound and repair margins, and t27 and t28 with two forms of the output queue's read
select. t25 to t28 read the partition r20's hand-off views (abstract with the pin edge strip open on Metal3 and
Metal5); t28's detailed route and final stage read r21's, whose abstract is the same file. Slow aged corner.

t24 signed off
--------------

The final stage and GDS by their stage commands on t24's routed database (567 router violations after 12
passes), then ``signoff run signoff/brc_core.toml`` with every check but drc (``-D ring_engine=build/ring_engine``,
partition r18, 19 minutes). SIGNOFF PARTIAL, 22 checks passed::

    OPEN  routing      4 of 17 items passed (13 rule items over at the router's leftovers)
    OPEN  antenna      201 nets break an antenna rule
    OPEN  lvs          82 faults at the macro's edge: a wire touches its inner Metal5 at (2291.08, 1309.28) ...
                       2 shorts
    OPEN  slack        setup/func/slow_1p08V_125C_aged: -2.45 ns ... u_merge/u_output_queue/read_pointer[0] to
                       out_data[19]; 367 of 12043 endpoints miss
                       setup/shift/slow_1p08V_125C_aged: -0.39452 ns, scan_en to u_apb_slave/apb_pready SCE
                       hold -0.034 ns slow aged, -0.022 ns fast
    OPEN  clocks       port skew 0.77289 ns (at most 0.5); clock slew 203.95 ps at typical (at most 150)
    OPEN  electrical   1864 pins over the slew limit at slow aged

Recovery is met, and ``scan_en`` in func, the crossings, constrained, sdc and exceptions pass. The 82 LVS faults
are r18's (its hand-off predates the pin edge strip). The output queue's path spent 4.4 ns in the read pointer's
fanout tree, ``sg13g2_buf_1`` and ``buf_2`` cells on 76 to 273 fF, before the mux.

t25: the band's global-route adjustments
----------------------------------------

470 of t24's 567 router violations lay inside the partitions' area or against their obstructions. The global
router gives the partitions zero capacity on Metal1 to TopMetal1, but it routed there anyway when the band was
full: 2,300 of t24's 6,449 tracks of overflow were over the partitions, on 65 nets such as repair buffers up the
vertical channel. With the partition's adjustments (Metal2 0.4, Metal3 0.3, above 0.15) the band counted as full
early. Rerouting t24's global route with Metal2 0.2, Metal3 0.15 and 0.05 above gave 162 tracks of overflow, 134
of them over the partitions, and the top's step now sets those after the common one.

t25 (``make top-grt VARIANT=t25 RING_VIEWS=handoff RING_VARIANT=r20 RING_HANDOFF=build/ring_r20 NUM_CORES=4``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - t24
     - t25
   * - global route overflow
     - 6,645
     - 33
   * - after repair at global route
     - -0.572 ns
     - -1.214 ns
   * - router violations after passes 0 to 5
     - 48,870 / 12,138 / 11,121 / 2,590 / 1,527 / 1,322
     - 47,780 / 18,028 / 16,220 / 4,749 / 2,673 / 1,684

The router started from the same count but came down more slowly through the fuller band. t25's detailed route
was stopped in pass 6 (1 h 12 min at 6 threads) to give its threads to t28, which has the same adjustments.

t26: scan_en bound and repair margins
-------------------------------------

The clock-level crossing bound counted the mean core clock latency (about 3.5 ns) in ``scan_en``'s arrival and
left about 1.2 ns to reach the APB chain's scan enables. They now have a bound of their own, 7.5 ns with both
clock trees counted. On t24's routed database the 81 shift misses (-0.395 ns) become +0.184 ns, and sdc,
constrained, exceptions and crossings pass, also in the early run on the synthesized netlist. t26 also keeps 20%
of the slew and capacitance limits in hand at every repair (t24: 114 slew pins after repair at global route, 1,864
at sign-off).

t26 at global route: overflow 96, -1.129 ns before repair, -0.630 ns after timing repair (the partitions'
``rst_n``), -2.028 ns at the end of the step. The worst was the output queue again::

    u_merge/u_output_queue/read_pointer[0]$_DFFE_PN0P_/Q  4.086
    ... fanout7407 buf_2, fanout7384 buf_1, fanout7382 buf_1, load_slew7383, fanout5544 buf_2 (395 fF) ...
    u_merge/u_output_queue/_3337_/Y (sg13g2_nor3_1)       9.689   1.003 ns of slew on 47 fF
    u_merge/u_output_queue/out_data[25]$_DFFE_PN0P_/D    12.410   slack -2.028

The partitions' ``rst_n`` (-0.63 ns) came from the partition's timing view, and the partition's constraints
were corrected (runs/ring_engine_r21.rst).

t27 and t28: the output queue's read select
-------------------------------------------

t27 gave each byte lane a binary copy of the read pointer. The queue's worst went to -1.012 ns, but lane 0's
copy still took 4.2 ns through nine levels of fanout buffers. t28 gives each lane a one-hot copy instead, so a
select bit drives only the eight bits of its entry in its lane and needs no tree. The assertion
``lane_select_follows`` keeps every copy equal to the pointer. Shown failing once, on a copy of the RTL whose
last lane was left behind (the backpressure run stopped on it). Bench, coverage and mutants pass.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Global route
     - t26
     - t27
     - t28
   * - overflow
     - 96
     - 159
     - 136
   * - after the tree
     - -0.569 ns
     - -0.423 ns
     - -0.445 ns
   * - after timing repair
     - -0.630 ns
     - -1.012 ns
     - -0.377 ns
   * - end of the step, setup / hold
     - -2.028 / -0.011 ns
     - -1.012 / +0.012 ns
     - -0.415 / -0.122 ns

At t28's global route the worst are the one-hot selects' own next state (``take_from_storage``, from
``trunk_tx_tready``, -0.415 ns), ``scan_en`` into the APB scan enables (-0.312 ns) and a segment slice
(-0.090 ns). Hold is -0.122 ns there.

t28 routed
----------

By its stage command with 12 passes at 10 threads (``DETAILED_ROUTE_END_ITERATION=12``, now the committed
setting), on r21's abstract. A first start with 30 passes was stopped in pass 3 so that the route would end
within the session::

    violations after passes 0 to 11: 44,312 / 16,684 / 16,186 / 5,266 / 3,311 / 2,532 / 1,860 / 1,750 / 1,147 /
                                      696 / 232 / 86 / 78 (pass 12, guides tiles, 25 minutes)
    t24, passes 9 to 11:                                                          818 / 728 / 593

The router started slower through the fuller band but ended far lower: 78 after 12 passes (2 h 27 min), against
t24's 567.

The picture shows the top's signal wiring in the band and the channels and none over the partitions (Metal3 and
above shown, clock nets highlighted):

.. image:: brc_core_t28_route.png
   :width: 800

t28's final stage and GDS then ran by their commands (6 minutes, on r21's GDS), and sign-off was started with every
check but drc (``-D ring_engine=build/ring_r21 -j 6``) and drc alone beside it. The run without drc ended in 16
minutes with SIGNOFF PARTIAL, 22 checks passed; open: routing, antenna, lvs, slack, clocks, electrical, levels
(r21 is OPEN) and record::

    OPEN  lvs          10 of 11 items passed: 10 shorts at the router's leftovers; no fault at the partitions' edge
    OPEN  routing      4 of 11 items passed: Metal5 42, Metal4 10 and 10, Metal2 7, Metal3 4 at x 550 to 710 um
    OPEN  slack        setup/func/slow_1p08V_125C_aged: -1.4103 ns, trunk_tx_tready to
                       u_merge/u_output_queue/lane_select[45]; 379 of 12355 endpoints miss
                       setup/shift/slow_1p08V_125C_aged: -0.42784 ns, scan_en to u_apb_slave/apb_prdata[21] SCE
                       hold -0.2402 ns slow aged, -0.1122 ns typical, -0.068305 ns fast (out_data into entry SCD)
    OPEN  clocks       port skew 1.0573 ns (438 of 3680 port registers, the queue's entries); clock slew 282.97 ps
    OPEN  electrical   425 pins over the slew limit at slow aged (worst the queue's clock-gate SCE pins)
    OPEN  antenna      162 nets
    PASS  equiv, structure, crossings, constrained, sdc, exceptions, macros, grid, ir, power, gatesim, rtl, bench,
          coverage, mutants, goals

The 82 LVS faults at the partitions' band edge (t24) are gone: the top's via pads now sit in the strip that the
partition keeps free and its abstract leaves open. The queue's worst is now the port's ready input through the
take term into the one-hot selects, and the ``scan_en`` bound still misses by 0.43 ns routed.

Not run to the end: t28's drc run (started beside the other checks, not ended at this writing), and the top's own
checks on t28 (flat timing, scan shift, current density, clock trunk).
