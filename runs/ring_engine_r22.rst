ring_engine r22 and r23, and the repair stage after routing
===========================================================

r22 is the committed partition with one change at global route: ``scan_mode`` is freed from its case analysis
while repair fixes slew and capacitance. r23 routes r22's global route again with the clock trunk's low guides cut
back to their pins. The repair stage after routing was traced and mended on r21's route and then run on r22's.
Slow aged corner; r22 ran at 3 threads to global route and 4 for detailed routing, r23 at 3.

r22: scan_mode at global route
------------------------------

With ``scan_mode`` held at 0, repair leaves its net alone, and r21's clock gates saw 1.69 ns of slew on their
``SCE`` pins. A session on r21's placement showed the cause: ``repair_design`` inserted 1 buffer with the case
set and 7 with it lifted, and the ``SCE`` slew went from 1.13 ns to 0.42 ns. The global routing step now lifts the
case for the design-rule repair only (466b8e6).

``make ring-grt VARIANT=r22 NUM_CORES=3`` then ``make ring-route`` with the global route held (``-o``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release 1.0 partition (same flow without the change)
     - r22
   * - global route overflow, first route
     - 343
     - 343
   * - setup after repair at global route
     - -0.028 ns
     - -0.028 ns
   * - slew misses left at global route
     - 31, every one a clock-gate ``SCE`` pin on ``scan_mode``
     - 1 (an SRAM ``A_BM`` pin, 0.63 against 0.6 ns)
   * - detailed route
     - 0 violations after 7 passes (26 minutes, 12 threads)
     - 0 violations after 9 passes (1 h 01 min, 4 threads)

The two global routes are the same up to the repair, so r21's -0.189 ns came from r21's older scripts and not
from a thread count, and the setup gain is not this change's.

r23: trunk guides at the pins
-----------------------------

r21's 1,011 trunk misses were read net by net. Between pins the global route keeps every trunk net on Metal4 and
Metal5 (all 3,585 guides below Metal4 touch a pin of their net), but each pin's guide covers its whole gcell on
Metal1 to Metal3, and 857 of the misses lie inside the net's own guide: the router ran the last microns to the
trunk on Metal2 or Metal3 instead of a via stack. On a copy reduced to the 244 trunk nets, their cells, the SRAMs
and the grid, the router gave 863 misses as the guides stood and 175 with the low guides cut back to the pins.
The detailed routing step now cuts them (c4ce79b). r23 is r22's global route routed with it::

    Clock trunk: rule restored on 502 nets, 5825 guides below Metal4 cut back to the pins
    [INFO DRT-0199]   Number of violations = 0.        (after 10 passes, 1 h 07 min at 3 threads)
    clock_trunk: FAIL, ring_engine, 239 trunk nets, 236 misses          (r22: 1012)

The misses left are short Metal3 runs from a pin's stack to a Metal4 track 1 to 7 um away and a few nets from a
trunk tap to its first buffer routed wholly below Metal4. r23 was not finished or signed off.

Repair after routing
--------------------

The stage (flow/common/route_repair.tcl, ``ROUTE_REPAIR_SIZING=1``: resizing and pin swaps for setup, buffers for
hold, with the extraction scaled for each corner as sign-off scales it) had cut the clk port's net from its pin on
r16e and r21. Traced on r21's route:

- The cut is the router's, not the repair's: a plain ``detailed_route`` of r21's routed database, with no repair,
  cut clk the same way. The router writes back every wire that is not FIXED, and it writes a segment that starts
  with a zero extension and ends with a non-default one as its start point alone. A scan of r21's, r22's and
  r23's routes finds exactly one such segment, clk's Metal4 run to its pin (0.42 to 7.14 um).
- ``wires_removed 0`` is harmless: repair itself drops the wires of the nets it changes while the incremental
  global route is open (45,457 nets with a wire before repair, 45,293 after), so those nets are routed afresh.

With clk routed afresh before each detailed route (dda349f), the stage ran on a copy of r21's route: routed clean,
one antenna round, both extractions read back, setup -1.000 ns to -0.294 ns on 25 endpoints. On r22 it gave::

    ROUTE_REPAIR before setup_wns -0.560          (91 endpoints, hold -0.021 ns on 2)
    ROUTE_REPAIR nets_touched 215
    ROUTE_REPAIR after setup_wns -0.135           (13 endpoints, -0.592 ns in all; hold +0.014 ns)

but sign-off of r22's repaired route (``signoff run`` on its hand-off, 3 jobs) gave SIGNOFF FAIL with 22 checks
passed: 61 clock trunk nets open, and 26 Metal4 and 82 Metal5 minimum-area faults on clock nets (routing, LVS,
DRC and parasitics fail). The repair's router had rerouted the trunk nets around the changed cells. Setup read
-0.135 ns on 13 endpoints and 140 slew pins, as the stage had. Two more runs of the stage on r22's route followed:

- r22g held every trunk net's wire FIXED. The antenna repair could not build clk with its original segment
  (``ANT-0016 Cannot create wire for net clk``) and the stage stopped.
- r22h routed the port's trunk net afresh and held the rest. The antenna repair then stopped on a held net
  (``ANT-0016`` for ``u_buffers/g_slot[0].return_address_clock``).

r22i (0508d0f) held the trunk's wires through each detailed route, routed them as normal wires while the antenna
repair ran, and let go of any net that got a diode. Its figures match r22's: -0.135 ns on 13 endpoints, hold
+0.014 ns, routed clean after 9 passes, one antenna round (21 nets, then none). Its hand-off views were written
and sign-off ran on routing, LVS, antenna, parasitics, slack, electrical and clocks (drc was stopped at landing)::

    FAIL  routing      fail opens: 61 of 45362 signal nets open: clock_trunk_root_net (clock_trunk_spine/A on
                       Metal1 at 852.770 451.505 um does not reach clock_trunk_root/X) ...
                       fail rules/Min_Area/Metal4: 26, rules/Min_Area/Metal5: 82
    FAIL  lvs          61 opens
    OPEN  slack        setup/func/slow_1p08V_125C_aged: -0.13451 ns, u_assembler/queue_read_pointer[0] to
                       u_buffers/g_slot[1].transmit_stage_data[14]; 13 of 16137 endpoints miss
    OPEN  electrical   140 pins over the slew limit at slow aged
    PASS  clocks

The same 61 nets are open, and the trunk nets' wires still differ from the routed input
(``clock_trunk_root_net``: 107 wire operations in r22's route, 124 after the stage), so holding them did not keep
them, and the opens are not explained by the router's rewriting. The change was reverted (5ab048f). Not traced:
which step of the stage changes the trunk wires, and whether r22's route before the stage was already open (its
own sign-off was not run). The stage stays off, and the release's partition is the hand-off.

Method notes
------------

r22's hand-off was written by ``make ring-handoff`` with the final GDS held (``-o``). Make still followed the
changed stamp of the global routing step (the guide script had been edited since) and ran r22's global route and
detailed route again, which were stopped before the route was written; the global route file was rewritten and
r22's detailed-route log was overwritten, so r22's pass count comes from the make output. The later hand-offs were
written by their view commands directly.
