ring_engine r30 to r32: the window end's sum, the stage's margins and the hold flag
===================================================================================

Release 1.4's partition (runs/release_1_4.rst) missed setup by 0.249 ns on 5 endpoints, all on the window end's
low-half sum: ``start_value[15:0]`` plus ``length_value`` into ``end_value``, 20 gates of ripple behind an
``sg13g2_sdfrbpq_1`` at 0.81 ns, with the end register's gated clock 0.31 ns ahead of the start register's.
r28 and r28e had met setup with the same RTL (runs/ring_engine_r28.rst); the output port buffers at
``sg13g2_buf_8`` (10d7c06) changed the placement around the sum.

r30: the sum as a prefix function (91c8ff0)
--------------------------------------------

91c8ff0 wrote the sum as a function with a Kogge-Stone prefix of the carries. The function was proved equal to the
plain add for every input (Yosys ``sat -prove`` on the function as committed; a copy with two prefix steps
instead of four fails). Bench 10 of 10.

r30 ran main at 91c8ff0 from synthesis to GDS at 3 threads. Global route +0.062 ns and hold +0.051 ns after
repair, overflow 219; detailed route clean after 17 passes in 1 h 08 min. The repair stage read -0.592 ns on 95
endpoints before repair, the worst again ``g_window[1].start_value[1]`` into ``end_value[13]``, 21 gates; -0.209
ns in its session and -0.310 ns on 5 endpoints after routing and extraction, hold +0.049 ns, 2 pins over the slew
limit in its last report (0.92 ns). Timed alone with ideal clocks and no wires, the synthesized path from a start
register to an end register is 3.00 ns deep in r30's netlist and 3.14 ns in release 1.4's: the flow's ABC script,
which maps for area under the 7.5 ns target, rebuilt the prefix as a ripple. Not taken.

r30m: the stage at 20% margins on r30's route
---------------------------------------------

r30m ran r30's detailed route (copied) through the stage with 20% slew and capacitance margins (10% in the flow).
In its session setup reached +0.039 ns (r30: -0.209 ns), with 977 nets routed again (683) and three antenna
rounds (one); after routing and extraction -0.254 ns on 7 endpoints, hold +0.047 ns, and 5 pins over the slew
limit in its last report (r30: 2), among them the same two at 0.92 ns. The wider margin does not clear the slew
pins that the antenna rounds leave, and it routes a third more nets. Not taken.

r31: the prefix with its steps kept (96d9806)
---------------------------------------------

96d9806 writes the prefix as four explicit steps, each step's carries and propagates held as kept signals so that
ABC maps each step on its own; a propagate that no later step reads is left as the step before's, so no gate is
left without a load. The committed steps were proved equal to the plain add for every input (``sat -prove`` on
the block as committed, with ``start_value`` and ``length_value`` as free inputs); a copy with an OR in place of
the propagate's AND fails. Bench 10 of 10. On a 16-bit register-to-register adder alone, the flow's ABC script
gives 2.91 ns for the plain add, 2.31 ns for the function and 1.52 ns for the kept steps at slow aged, without
wires.

r31 ran main at 96d9806 from synthesis to GDS at 4 threads. Its netlist has 36,381 cells (r30: 35,461), and the
start-to-end path alone is 2.33 ns deep in 12 gates (r30: 3.00 ns in 21). At global route after repair -0.291
ns, hold +0.052 ns, overflow 154: the worst path is new, ``u_watchdog/hold_count`` through the post-reset hold's
compare, the slots and the transmitter's stall into ``u_transmitter/length_sent`` (8.7 ns). The detailed route
ended clean after 8 passes. The repair stage read -0.475 ns on 135 endpoints before repair, the worst now
``access_wdata`` into the clip unit's ranking (``u_clip/order_upper[46]``, 22 gates), and -0.521 ns on 42 in its
session after repair.

After routing and extraction -0.316 ns on 34 endpoints, hold +0.036 ns, one antenna round, 784 nets routed
again; its last report has 5 pins over the slew limit (worst ``u_receiver/_8750_/A2`` 1.03 ns) and one
repair buffer in the clip unit over the fanout limit (11 against 8). The worst path is the watchdog's again,
``u_watchdog/hold_count[1]`` into ``u_transmitter/length_sent[21]``; the window end's sum is off the worst paths.
r31 took 1 h 15 min at 4 threads. These figures are the stage's own reports; r31 had no sign-off run.

r32: the post-reset hold flag registered (c96e497)
--------------------------------------------------

``hold_active`` was ``hold_count != 0``, which synthesis built on the decrement's borrow chain, 14 gates from
``hold_count`` before the slots and the transmitter. c96e497 registers it as the next count's nonzero flag
(the count above 1, or still in reset), so it equals ``hold_count != 0`` in every cycle; an assertion in the
watchdog says so, proved with ABC's ``pdr`` from a reset in the first cycle, and a control that registers the
plain compare (one cycle late) fails it. Bench 10 of 10.

r32 ran main at c96e497 from synthesis at 4 threads. At global route after repair +0.034 ns, hold +0.049 ns,
overflow 190; the worst endpoints are the transmit buffer's SRAM inputs and the clip unit, and the watchdog path
is gone from them. Its first detailed route was stopped after 2 passes to free the machine and started again
from the same global route; the second stood at 5 violations after 7 passes (23,165 to 5, 38 min at 4 threads)
when it was stopped so that the work could be committed. r32 has no routed figure.

The setup margin at global route
--------------------------------

Each routed partition of this record, and release 1.4's, read setup 0.2 to 0.65 ns worse before the stage's repair than its own
global route did after repair: release 1.4 +0.033 to -0.473 ns, r30 +0.062 to -0.592 ns, r31 -0.291 to
-0.475 ns. The repair at global route works to a 0.05 ns margin (``SETUP_SLACK_MARGIN``). r31g took r31's clock
tree database through global route with a 0.4 ns margin for that repair, at 3 threads.

The repair stopped on ``u_watchdog/hold_count[10]`` with the margin unmet and left -1.155 ns after repair
(r31 with 0.05 ns: -0.291 ns) from the same -1.852 ns before it, with 85 buffers put in by setup repair and the
same overflow (154). A margin that the repair cannot reach stops it early, on one hard endpoint. Not taken;
r31g was not routed.
