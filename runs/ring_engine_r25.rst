ring_engine r25: the idle status registered, and the clock trunk routed first
=============================================================================

r24h, the partition with the window end in two edges, missed setup by 0.308 ns on 48 endpoints at slow aged: a
window start gate's enable, driven by an ``sg13g2_o21ai_1`` at 1.28 ns slew. Before the stage's repair the same
family was the ring's ``control_enable`` into the window gates' enables (-0.799 ns on 391 endpoints). The path is
logic and wire: ``u_slots/slot_in_use[1]`` through the idle term (seven wire buffers across the partition, about
1.6 ns), the write decode and the clock gates' enables, which the designed trunk clocks near its root, 1.17 ns
before the launching register. Release 1.2 carries r24's RTL and reproduced r24h's stage figures (the stage read
+0.065 ns in its session at both).

The RTL change (70a1158)
------------------------

Window writes are judged on the idle status registered: a ``busy`` flop takes the enable and the slots in use each
edge, and the window gates' enables see it one edge later. Register accesses reach the ring at least two edges
apart, which an assertion in ``ring_engine`` checks in every bench run, so an access still sees the effect of the
one before it (a write of CONTROL followed by a window write is judged on the new enable). The only change seen
from outside: a window write in the very edge at which the last slot drains is refused where it would have been
accepted; software writes the table only after reading the ring idle. STATUS bit 0 shows the registered value.
The interface specification says so (section Enable and idle).

- Bench: 10 of 10 runs pass.
- Two hand-made mutants, each through the whole bench: ``busy`` never set fails reconfig, apb_reset and registers;
  the slots left out of ``busy`` fails reconfig.
- Sign-off's rtl, equivalence and mutant checks were not run on r25 (see r27).

Flow
----

r25 is the partition from synthesis with this RTL and the committed flow, at 3 threads beside the release 1.2 run.

- Global route: overflow 148 tracks (r24 458, release 1.1 343); -0.615 ns before repair (r24 -1.583 ns) and
  +0.056 ns after (r24 -0.161 ns), hold +0.053 ns. Run twice from the same placement with the same figures.
- Detailed route: 0 violations after 11 passes, at 3 threads beside the release.
- Repair stage (the partition's defaults; the stage's own report on the extraction): before repair -0.800 ns on
  182 endpoints, hold -0.021 ns; in the session -0.104 ns on one endpoint and hold +0.051 ns; 434 nets routed
  again and three antenna rounds; after routing and extraction -0.388 ns on 9 endpoints, hold +0.026 ns.
- The worst path is now ``access_address[3]`` into ``u_config/g_window[5].u_start_gate``: 3.4 ns of write decode
  from the access registers, and then the same ``sg13g2_o21ai_1`` (the enable's OR with the reset) driving the
  gate's enable from 150 to 320 um away at 1.36 ns slew; the trunk clocks these gates at 0.50 ns, 1.15 ns before
  the access registers. The idle term is off the path. Release 1.2 (r24's RTL): -0.308 ns on 48 endpoints.
- r25 was not run through sign-off: its RTL is superseded by r27 (below), which also registers the write strobes.

The clock trunk routed first (experiment, not in the flow)
----------------------------------------------------------

Release 1.1's partition trunk has 236 misses against the specification's pin-access allowance of 1.04 um, most
of them Metal3 runs of 1 to 4 um from a buffer pin to a Via3 beside it. On r25's global route, a session of its
own routed the 526 nets with the trunk rule alone before any other net: every other signal net was set special,
its guides kept aside and written back afterwards, and the detailed router ran with ``-no_pin_access`` (without
it, it stopped with DRT-0300 on the hidden nets' pins). It converged in 2 passes (348, 0 violations), 134 s at 3
threads, and the trunk nets were then held as FIXED wires. The clock-trunk report on that database: 223 misses in
238 trunk nets. Routing the trunk alone does not remove the jogs.

Two causes were read from the layout:

- The core grid's TopMetal1 straps (4.0 um, pitch 75.6 um, VDD and VSS 37.8 um apart) drop a via stack to every
  Metal1 rail. 164 of the 1,215 repeater pins on trunk nets have every Via1 point within 0.8 um of such a column,
  in 116 nets; 36 of the 65 nets with misses are among them. Example: ``clock_trunk_logic_1_0_0/A`` at x 1080.48 um
  lies under the VSS column at 1080.1 to 1084.1 um, and its route jogs 4.32 um on Metal3 to the first free Metal4
  track at 1084.80 um.
- The rest are jogs where the pin's own Metal4 track is free: ``clkbuf_leaf_0_clock_trunk_channel0_1_0/A``, on a net
  that passes through it, takes Metal4 south at x 462.72 um and north at 465.60 um, joined by 2.9 um of Metal3.
  Not explained.

r25n tries the first cause's cure: after the tree, every repeater on a trunk-rule net moves sideways in its row, by
whole sites, to the nearest place where each of its trunk pins has a Via1 point at least 0.8 um clear of the
columns (``flow/common/trunk_columns.tcl``). On r25's tree 266 repeaters moved, by 20 um at most, and after
legalizing none was left under a column. Global route again, then the trunk alone as above
(``flow/common/probe_trunk_first.tcl``, 160 s): 185 misses in 57 of 238 trunk nets, against 223 in 65. Every
remaining miss is of the second kind. Two read from the layout:

- ``clock_trunk_spine_1/A`` (x 852.48 um): the buffer's own output net comes east on Metal5 and turns down on
  Metal4 on the track of the input pin's access point, 0.48 um from its only other point, so the input cannot rise
  there and jogs 1.44 um on Metal3. The router chose that track for the output.
- ``clock_trunk_logic_1_0_1/A`` (x 1079.04 um, 0.87 um clear of the VSS column): the input comes up from the south
  on Metal4 at x 1076.16 um and joins the pin by 2.88 um of Metal3. No blocking shape was found.

The move is now on at the partition (``TRUNK_COLUMNS_CLEAR``, from r26). Neither experiment database is used by
a later run.

r27: the window write strobes registered
----------------------------------------

The window write decode now ends in a flop for each window's start and length strobe (bb98ce3), so each window
gate's enable comes from a flop and its OR with the reset, and the table takes the held write data one edge after
the request. The clip ranks a written start one edge later, so the ring's assertion now asks that a new access
come only after the response to the last one (three cycles after it is registered); the top's bridge waits for
that response. Bench 10 of 10. Hand-made mutants: the start strobe decoded from the length half fails all 10
runs; a bridge that repeats ``cfg_valid`` fires the new assertion in every run; the window end not updated after a
start write survived the bench, so the reconfig run now writes one window's start alone and reads and uses the
moved end, and the mutant fails it (segment 0, frame 19).

r27 runs this RTL from synthesis with the trunk repeaters clear of the power columns, at 3 threads at the lowest
priority beside the release.

- Trunk columns: 279 trunk repeaters moved, none left under a column.
- Global route: overflow 166 tracks, -0.039 ns after repair, hold +0.050 ns.
- Detailed route: 0 violations after 12 passes.
- Repair stage (the stage's own report): before repair -0.721 ns on 182 endpoints, hold -0.008 ns; in the session
  -0.081 ns on one endpoint; 487 nets routed again, two antenna rounds; after routing and extraction -0.309 ns on
  8 endpoints (r25: 9, release 1.2: 48), hold +0.050 ns.
- The window gates are off the worst paths. The worst is now ``u_receiver/data_read_pointer`` into
  ``u_buffers/g_slot[0].return_stage_mask[3]``: 3.3 ns of fanout buffering of the read pointer (eight buffers in
  a row), an ``sg13g2_o21ai_1`` at 0.92 ns slew, and 1.9 ns of wire through six repeaters from the receiver to the
  return buffer's staging register. Not yet worked on.
- Clock-trunk report on r27's routed database: 279 misses in 246 trunk nets, none on TopMetal1 (release 1.2: 317,
  among them a branch across the SRAM column on TopMetal1).
- Whole sign-off of r27 (``signoff run signoff/ring_engine.toml -D flow_out=<r27 results>``, 4 jobs): SIGNOFF FAIL
  with 27 passed, failed only on the record (``excepted_endpoints`` 2,110 against release 1.2's 2,093; r27 is not
  recorded). Open: setup -0.30947 ns on 8 of 16,236 endpoints (the path above) and 23 slew pins at slow aged
  (worst ``u_receiver/_8728_/A2`` 1.065 ns). Pass: routing, LVS, DRC, antenna, equivalence, the rtl proof,
  gate-level simulation, mutants (27 of 30, 18 of 20), crossings, clocks, IR drop (0.089%), hold (+0.050 ns) and
  power (62.02 mW at typical; release 1.2 61.69 mW).
