brc_core t33: antenna repair on the top's global route
======================================================

t31f, the top through the repair stage, routed clean but left 171 nets over the antenna ratio: the top had run no
antenna repair at all since t22, whose diodes on the global route were refused by the placement check (DPL-0010),
and the stage's antenna rounds did not converge at the top (t31e). t33 is t31's clock tree (release 1.0's
synthesis and partition views) routed again with the repair on the global route switched on at the top, as the
partition has always run it. It was built by the flow's stage commands: global route at 3 threads, detailed
route at 4, the repair stage at 6, beside the release 1.1 run. Slow aged corner unless named.

Global route
------------

The first route is t31's (overflow 11 tracks). The repair (``repair_antennas -iterations 3 -ratio_margin 20
-allow_congestion``) found 150 nets over the ratio and first moved long runs up a layer (145 jumpers on 126 nets,
then 3 on 2), placing diodes only where that was not enough (40, then 2). It legalized its diodes itself; the
placement check after it passed, and no diode was refused. The antenna check on the global route then found no
net over the ratio. Setup and hold on the global route were unchanged (-0.066 and +0.049 ns).

This run also legalized the cells again after the repair (``detailed_placement`` inside an incremental route), in
case diodes had landed under the grid's straps as in t22. It moved nothing (0.0 um in all), so the committed step
leaves it out.

Detailed route
--------------

0 violations at the last of its 12 passes (41,675, 14,463, 13,544, 2,267, 599, 339, 197, 68, 44, 5, 3, 0), 1 h 18 min
at 4 threads. t31, on the same global route without the jumpers and diodes, ended its 12 passes with 21.

The flow's antenna check on the routed database (``check_antennas``, ``drt_antennas.log``; on t31 it read 174
nets, as sign-off's antenna item did on t31's final database) finds 73 nets over the ratio, against t31's 174:
48 of the faults on Metal3, 19 on Metal5, 16 on Metal4, 11 on TopMetal1 and 2 on Metal2; median ratio 234, worst
1,170 against 200; 33 of the faulty pins in the merge unit and 17 in the holding buffers.

Repair stage (t33s, not finished)
---------------------------------

The stage ran with the slew and capacitance repair in the resizing mode (``ROUTE_REPAIR_DESIGN=1``), a 0.25 ns
setup margin and the placement estimate, as the partition's r23e.

- Before repair, on the extraction: setup -1.172 ns on 200 endpoints, hold -0.015 ns.
- The design repair found 285 slew violations, resized 111 instances and put 89 buffers into 221 nets; setup
  repair resized 182 and swapped pins on 96; hold repair added 26 buffers. In the session: setup -0.146 ns on 11
  endpoints, hold met, 142 slew pins left (worst the ports ``seg0_rx_tready`` 2.01 ns and ``seg2_rx_tready``
  1.84 ns, both on the long port nets of the design review's finding F6, which the repair does not buffer).
- 1,211 nets were routed again. The detailed route went 12,519, 1,826, 1,345, 72, 27 in five passes and then
  stood for over 40 minutes in the sixth at 20% with 27 violations. It was stopped, so t33 has no final database
  and no sign-off.

What t33 shows: the antenna repair on the global route runs at the top, leaves a route that the detailed router
finishes clean within its 12 passes (t31: 21 left), and takes the nets over the ratio after detailed routing from 174 to 73. It
is now on at the top (``flow/brc_core/global_route_pre.tcl``). The routed t33 was not signed off, since the stage
after it did not finish. The stage's design repair at the top touched twice as many nets as the release's
stage (550), and its route did not converge; the top keeps the resizing-only stage until that is traced.

t34: repeaters on long clock wires
----------------------------------

Sign-off's clocks item fails the top on clock slew at typical: 279.6 ps on 9 pins of ``u_seg1_tx_slice`` in t31
and 260.1 ps on 13 pins of the APB slave's registers in release 1.1, against 150 ps. In t31 the register
``u_seg1_tx_slice/in_ready`` hangs on the tree net ``clknet_6_47_0_clk_regs``, whose buffer stands at x = 2,544 um
while its leaf buffers stand at x = 3,393 to 3,656 um: the tree builder left that wire 1.1 mm long, since its slew
limit is the constraints' 0.45 ns at slow aged. t34 is t31's placement through the tree step with
``repair_clock_nets -max_wire_length 400`` after the builder (``CTS_MAX_WIRE_LENGTH``), at 4 threads. It put 4
buffers into 4 nets and then 92 buffers into 47 nets.

The probe ``flow/common/probe_clock_slew.tcl`` reads every register clock pin's slew at typical on the placed
tree, with the placement estimate, which reads clock nets slower than extraction (it gives some of t31's APB
registers about 580 ps, which t31's sign-off read within 150 ps), so only the comparison counts:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure (after the tree step)
     - t31
     - t34
   * - clock pins over 150 ps at typical (probe)
     - 19 (the APB slave's registers, ``u_seg1_tx_slice/in_ready``, the SRAM and partition clock pins)
     - 0 (worst 126.5 ps)
   * - register latency at typical, least to most
     - 1.171 to 3.082 ns
     - 1.262 to 2.933 ns
   * - setup / hold after the tree's repair (placement estimate)
     - -0.738 / +0.044 ns
     - -0.835 / +0.050 ns

t34 went no further than the tree. The setting is on at the top for the next run from synthesis; its routed clock
slew and its cost in setup are not yet measured.

t35: output port buffers held at their ports
--------------------------------------------

The design review's finding F6, confirmed by release 1.1's sign-off (``seg2_rx_tready`` 1.407 ns at typical): the
placer draws the segment 0 and 2 receive slices west, to their partitions' pins, and each ready output's port
buffer goes with its slice, so the buffer drives a 2.6 to 3.5 mm port net that no repair reaches. t35 is t31's
placement through the placement repair with every output port buffer farther than 500 um from its port moved
beside the port (``PORT_BUFFER_MAX_DISTANCE``, flow/common/repair_place.tcl), then the tree with t34's clock wire
repeaters, and the global route with the antenna repair, all at 4 threads. 60 buffers moved, 735 to 1,365 um:
the segment ready outputs, the APB read data and error and the scan outputs.

Port slews at slow aged, read on each global route's database with the placement estimate (a session of its own):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - t31
     - t35
   * - ``seg0_rx_tready`` / ``seg2_rx_tready``
     - 2.135 / 3.396 ns
     - 0.064 / 0.071 ns
   * - ``scan_out[0]``
     - 0.689 ns
     - 0.087 ns
   * - global route overflow
     - 11 tracks
     - 40 tracks
   * - setup / hold after repair at global route
     - -0.066 / +0.050 ns
     - -0.138 / +0.051 ns
   * - antenna repair on the global route
     - not run
     - 156 jumpers, 80 diodes; 1 net left over the ratio

t35 is not routed. The flow now holds output port buffers at their ports at the top; the overflow and setup it
costs are judged again on the next run from synthesis.
