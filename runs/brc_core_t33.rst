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

0 violations after 8 passes (41,675, 14,463, 2,267, 599, 197, 44, 3, 0), 1 h 18 min at 4 threads. t31, on the same
global route without the jumpers and diodes, ended with 21 after its 12 passes.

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
finishes clean and faster than t31's, and takes the nets over the ratio after detailed routing from 174 to 73. It
is now on at the top (``flow/brc_core/global_route_pre.tcl``). The routed t33 was not signed off, since the stage
after it did not finish. The stage's design repair at the top touched twice as many nets as the release's
stage (550), and its route did not converge; the top keeps the resizing-only stage until that is traced.
