ring_engine r28: the read pointer copies, the ranking compare and slew repair on the routed database
====================================================================================================

r27 (and release 1.3, which reproduced it) missed setup by 0.309 ns on 8 endpoints at slow aged. Two causes were
read from its timing report:

- ``u_receiver/data_read_pointer``, the read pointer of the return buffer's two-entry write queue, selected all 81
  bits of the queue's head (slot, word, data and byte mask). Its net went through eight buffers (3.3 ns), and the
  head's mask then ran 1.9 ns of wire into ``u_buffers/g_slot[0].return_stage_mask[3]`` (-0.309 ns).
- ``access_wdata`` into ``u_clip/order_upper`` (-0.088 ns and five more endpoints within 0.1 ns): the ranking
  compare of the written start against each window's start was a plain ``>``, which synthesis built 14 gates deep,
  behind three buffers of write data fanout.

Besides setup, 23 pins were over the slew limit after the stage, on flop outputs and small gates driving routes
that run longer than the estimate that repair_design buffers on.

The RTL change (60cd31d)
------------------------

- The read pointer is held in four equal copies, each selecting one group of the head's fields (slot; word and
  mask; data bits 31 to 0; data bits 63 to 32). Each copy toggles on its own value, so synthesis keeps all four
  (four flops in r28's netlist). An assertion in the receiver checks in every bench run that the copies agree.
- The ranking compare uses the unit's own magnitude tree, as the header compares already did.
- Bench: 10 of 10 runs pass. A hand-made mutant whose fourth copy stops toggling, with the assertion removed,
  fails 8 of the 10 runs (the first error a wrong output byte in the workload run).
- A hand-made mutant of the compare (``>=`` for ``>``, so that a written window ranks before one with an equal
  start) survives the bench. The ranking is read only among usable windows, and two usable windows of one ring
  with equal starts overlap, which the interface specification leaves undefined (the verification plan's list of
  surviving mutants says so).

r28: the RTL from synthesis
---------------------------

At 3 threads beside the release 1.3 run, 2 h 02 min from synthesis to GDS.

- Global route: overflow 175 tracks (r27 166); after repair +0.006 ns (r27 -0.039 ns), hold +0.052 ns.
- Detailed route: 0 violations after 9 passes (24,064 to 0) in 1 h 07 min.
- Repair stage, the partition's defaults: before repair -0.399 ns on 62 endpoints (r27 -0.721 ns on 182), the
  worst now a window end sum (``g_window[5].start_value[0]`` into ``end_value[15]``, a 22-gate ripple inside the
  two edges the end has); +0.153 ns in the session; 453 nets routed again, two antenna rounds; after routing and
  extraction +0.012 ns on no endpoint, hold +0.051 ns.

``signoff run signoff/ring_engine.toml --out build/signoff/r28 -D flow_out=<r28's results>``::

    OPEN  electrical   slew/func/slow_1p08V_125C_aged: 18 pins over; worst u_merge_port/_418_/A 2.408 ns (at most 0.9)
                       capacitance/func/slow_1p08V_125C_aged: 1 pins over; worst u_merge_port/fanout21393/X 348.2 fF
    FAIL  slack        pending/*: nothing fails under the pending row ring_engine:slack: remove the row
    FAIL  record       excepted_endpoints 2113 (2093), setup_slack_ns 0.006905 (-0.30796)
    SIGNOFF FAIL ring_engine (not signed off): 27 passed; failed: slack, record; open: electrical

Setup is met for the first time at sign-off: +0.007 ns at slow aged (``scan_en`` into a queue register's scan
enable), hold +0.051 ns at fast. Both failures are bookkeeping. Routing, LVS, DRC, antenna (no net), equivalence,
the rtl proof, gate-level simulation, mutants (27 of 30, 18 of 20), crossings, clocks, IR drop (0.174%) and power
(62.45 mW at typical) pass.

The one bad electrical net was made by the stage itself: repair_design put an ``sg13g2_buf_1``
(``u_merge_port/fanout21393``) on a new net whose loads stand 525 um apart. A new net has no route yet, so its
estimate read short; once routed it carried 348 fF and 2.4 ns of slew.

The stage's slew repair (0f324ba, fc17d39)
------------------------------------------

After repair_design, in the partition's mode only:

- every net within the slew margin of the limit, on the parasitics in use (extraction for untouched nets, the
  global route's estimate for touched ones), gets a buffer beside its driver (flow/common/driver_buffers.tcl, as
  at global route), or its driving buffer the size sg13g2_buf_8;
- every buffer that repair_design itself put in, of size 1 to 4, whose net spans more than 200 um (half
  perimeter) takes the size sg13g2_buf_8.

.. list-table:: Through the stage, after routing and extraction (the stage's own report)
   :header-rows: 1

   * - Run
     - Route and RTL
     - Stage
     - Setup
     - Hold
     - Slew pins
   * - r27
     - r27
     - committed before 0f324ba
     - -0.309 ns, 8 endpoints
     - +0.050 ns
     - 23
   * - r27d
     - r27
     - driver buffers, no margin (8 inserted)
     - -0.176 ns, 7 endpoints
     - +0.050 ns
     - 1 (0.92 ns)
   * - r28
     - r28
     - committed before 0f324ba
     - +0.012 ns
     - +0.051 ns
     - 18, and 1 capacitance pin
   * - r28e
     - r28
     - fc17d39 (5 buffers inserted, 11 upsized)
     - +0.047 ns
     - +0.023 ns
     - 4 (0.91 ns)

r28d (r28's route through 0f324ba alone) was stopped in its session once r28's sign-off had shown the stage's own
buffer; r28e superseded it.

r28e's four pins are loads of one flop output (``u_buffers/tx_data[42]``) and one gate, at 0.91 ns against 0.9.
They were under the margin in the session; the stage's antenna rounds come after the slew repair and add diodes.

r28f, the same as r28e with a slew margin of 20% (``ROUTE_REPAIR_SLEW_MARGIN=20``, for repair_design and the
driver buffers: 4 buffers inserted, 17 upsized), failed at the end of its stage with an invalid command in the
stage script, which had been edited on disk while it ran (3819a32). Its figures are not taken, and the partition
keeps the margin of 10%.
