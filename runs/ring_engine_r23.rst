ring_engine r23: the repair stage after routing with the clock trunk held
=========================================================================

r22's repaired route had 61 clock trunk nets open and 108 minimum-area faults on Metal4 and Metal5, and holding the
trunk as FIXED nets (r22i) changed nothing. These runs found the cause and took the stage to a clean sign-off on
r23, which is r22's global route detailed-routed with the trunk's low guides cut back to its pins (the committed
flow's state). The stage runs resizing only (``ROUTE_REPAIR_SIZING=1``) at 5 threads, slow aged corner.

Cause
-----

- The unrepaired r22 route is clean: its final stage (r22j) passes sign-off's routing check, 6 of 6 items, with no
  open and no minimum-area fault. The opens come from the stage.
- Every detailed route reads the wires back and writes them out again. In r22's stage it changed the shape of 55
  of the 502 trunk nets and wrote each segment that starts with a zero extension and ends with a non-default one
  as its start point alone. The repaired route has one-point paths on exactly the 61 nets that sign-off found
  open (21 on Metal4, 55 on Metal5), each a 0.4 x 0.4 um square, which are also the minimum-area faults.
- The router leaves a wire alone, and writes nothing back for it, only when the wire's own paths are encoded
  FIXED. It does not read the net's wire type, which r22i set. It also reads a held wire at the layer's default
  width, not the rule's 0.40 um.

Fix (flow/common/route_repair.tcl)
----------------------------------

- Before each detailed route, every trunk net's wire is written again with FIXED paths, each segment carrying its
  drawn 0.40 um outline as a patch, and the original wire is written back afterwards. The rewrite reproduces all
  502 wires exactly.
- The antenna repair's global reroute took the wires of 6 trunk nets away, and the router, which holds a net for
  the whole session once it has read it as held, then left them unrouted (r23a). Those wires are now written back
  as they were, and a diode on a trunk net stops the stage.
- The stage ends with an error on any net with a segment that lost its far end. On r22's repaired route the check
  finds the 61 nets; on the routed input it finds none.
- The clk port net is held like the others, so the earlier step that routed it afresh is gone.
- r23b (held and written back, without the outlines) left 4 spacing faults (M4.b, M5.b, M5.e) where the router had
  put other nets too close to the 0.40 um trunk, which led to the outline patches.

Figures
-------

r23c is r23 finished without the stage, and r23d with it. Both were signed off with ``--only
routing,antenna,slack,electrical,parasitics`` (r23d also ``lvs,drc``) on their hand-off views.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r23c (no repair)
     - r23d (repair stage)
   * - setup, slow aged
     - -0.580 ns, 96 endpoints (``scan_en`` into the transmit buffers' SCE)
     - -0.209 ns, 7 endpoints (a window's length into its end value)
   * - hold, slow aged / typical / fast
     - -0.021 / +0.007 / -0.003 ns
     - +0.174 / +0.105 / +0.049 ns
   * - routing (opens, shorts, rule faults)
     - pass
     - pass
   * - LVS, DRC
     - not run
     - pass, pass
   * - antenna nets
     - 16
     - 0
   * - slew pins, slow aged / typical / fast
     - 139 / 2 / 0
     - 128 / 2 / 0 (worst 1.67 ns at a window start gate's GATE pin)
   * - clock trunk misses
     - 236
     - 236, every trunk wire identical to the routed input

The stage took 20 minutes at 5 threads: 241 nets touched, one antenna round with 25 diodes, both detailed routes
ending with no violation. The final stage and GDS took 2 minutes.

.. image:: ring_engine_r23d_route.png
   :width: 700

With these figures the stage is on for the partition (``RING_ROUTE_REPAIR ?= 1``) and stays off at the top
(``TOP_ROUTE_REPAIR``) until it is shown there.

Whole sign-off of r23d
----------------------

``signoff run signoff/ring_engine.toml -D flow_out=build/ring_r23d -j 3`` (50 minutes beside other runs)::

    FAIL  antenna      nothing fails under the pending row ring_engine:antenna: remove the row
    OPEN  electrical   slew: 128 pins over at slow aged, 2 at typical (worst a window start gate's GATE, 1.67 ns)
    OPEN  slack        setup/func/slow_1p08V_125C_aged: -0.20855 ns, 7 of 16137 endpoints
    FAIL  record       setup_slack_ns: -0.20855, recorded as -0.46033 (within 0.15)
    SIGNOFF FAIL ring_engine (not signed off): 26 passed; failed: antenna, record; open: slack, electrical

Equivalence, gate-level simulation, the rtl proof, mutants, routing, LVS, DRC, crossings, clocks, IR drop and
power (60.91 mW) pass. Both failures are bookkeeping: the antenna row was removed from the pending list, and the
slack figures were recorded from r23d (``--only slack --record``), so runs/signoff.csv now holds -0.209 ns and
+0.049 ns. The scan shift simulation passes on r23d's netlist, and current density is at most 38.6% of the 70%
limit. r23d was made by stage commands, not by one ``make`` from a clean checkout, so its figures are not a
release's.

r23e: slew repair in the stage, and why setup stayed
----------------------------------------------------

r23d kept 128 slew pins at slow aged, most of them on nets driven by small gates that have no larger size in the
library (a window start gate's GATE pin at 1.67 ns, driven by an ``sg13g2_o21ai_1``), which a resizing-only stage
cannot mend. r23e is r23's route through the stage with ``ROUTE_REPAIR_DESIGN=1`` (slew and capacitance repair in
the resizing mode: drivers resized first, buffers where resizing cannot reach) and ``ROUTE_REPAIR_SETUP_MARGIN=0.25``
(setup repaired to +0.25 ns on the session's parasitics instead of +0.05 ns), at 3 threads beside other runs.

- The design repair found 95 slew violations, resized 57 instances and put 30 buffers into 61 nets. Setup repair
  resized 65 more and swapped pins on 47; hold repair added 62 buffers. 614 nets were routed again (r23d: 241):
  the first detailed route ended clean after 7 passes, and two antenna rounds (28 and 5 diodes) ended clean.
- The stage's own report after routing and extraction: slew 21 pins (r23d 128, worst ``wire19906/A`` 1.16 ns),
  hold met (+0.046 ns), setup -0.197 ns on 12 endpoints (r23d -0.209 ns on 7). Sign-off was not run on r23e.
- The worst path is unchanged from r23d: window 2's length into its end value, 26 gates (ripple carry of the low
  half, then the high half's carry chain), 6.88 ns from clock pin to D. No cell on it changed size.
- Its figure in the session was +0.140 ns. A second session (r23x, the stage's script stopped after repair,
  with this path reported before and after) shows where the 0.34 ns went: repair swapped pins on the path, and a
  net it touches takes the placement estimate until it is routed again. On the path, the estimate gave 23 fF for
  ``u_config/_2845_`` and 36 fF for ``u_config/_2960_``, which routed at 31 and 56 fF. Before the stage the
  path stood at -0.260 ns on the extraction, so repair gained 0.06 ns on it, not 0.40 ns.

r23y and r23z repeat the stage with the global route's estimate for touched nets
(``ROUTE_REPAIR_ESTIMATE=global_routing``). In the session (r23y, stopped after repair) the path stood at -0.148 ns
(placement estimate +0.140 ns); routed and extracted (r23z) it stood at -0.164 ns on 7 endpoints, with hold met
(+0.047 ns) and 14 slew pins (r23e 21), 673 nets routed again, and the routes and both antenna rounds clean. The
estimate warned of missing routes (EST-0026) on 188 nets, all of them clock nets, which keep their extraction.
Neither r23e nor r23z was signed off; their figures are the stage's own report after routing and extraction.

The path is not within reach of sizing. The RTL now takes the window end in two edges after a write (the low
half's sum and carry, then the carry into the high half), which is partition r24.
