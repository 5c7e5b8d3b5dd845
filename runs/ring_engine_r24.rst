ring_engine r24: the window end in two edges
============================================

Release 1.1's partition missed setup by 0.209 ns on 7 endpoints, all on one path family: a window's length
register into its end value, a 16-bit sum and the carry into the high half, 26 gates and 6.88 ns from clock pin
to D at slow aged. Sizing could not reach it (r23e, runs/ring_engine_r23.rst). The RTL (421d6db) now takes the
window end in two edges after a window write: the first takes the low half's sum, its carry and the start's high
half, the second adds the carry into the high half. The clip's ``end_ready`` follows one edge later. Window writes
are accepted only while the ring is idle, and the ring is enabled by a later register access, whose response
comes two edges after its request. That no frame can use a window end within the extra edge is argued from that
access path; no assertion checks it.

Bench and mutants
-----------------

``tb/run_bench.sh``: 10 of 10 runs pass. Two hand-made mutants of the change, each run through the whole bench,
fail the datagrams run: the carry never added into the high half (frame 110, output byte 31 wrong), and the end
announced to the clip on the first edge instead of the second (segment 0 frame 116, sub-frame byte 22 wrong).
Sign-off's own mutant and rtl checks have not been run on this RTL.

Flow
----

r24 is the partition from synthesis with this RTL and the committed flow of the time, at 3 threads beside the
release run (at lower priority), so its placement differs from the release's, which ran at 12 threads.

- Global route: overflow 458 tracks (release 1.1: 343), -1.583 ns before repair and -0.161 ns after on 4
  endpoints (the assembler's descriptor queue; release 1.1: -0.028 ns). The window end path is no longer among
  the worst.
- Detailed route: 0 violations after 13 passes, 1 h 20 min at 3 threads.
- Repair stage: r24 started it with the placement estimate and was stopped, to give the machine to the release's
  sign-off. r24g ran it with the slew repair, a 0.25 ns setup margin and the global route's estimate (the
  partition's default since 8821e8a) and failed at its first antenna round: the stage's script had been edited
  on disk during the run (comments only), and the session read a broken line (``can't read
  "antenna_rounlock]"``). r24h is the same stage again, at 8 threads.
- r24h before repair, on the extraction: setup -0.799 ns on 391 endpoints (the ring's ``control_enable`` into a
  window start gate's enable), hold -0.005 ns. The slew repair took setup to -0.799 ns on 55 endpoints; setup and
  hold repair then reached +0.065 and +0.050 ns in the session, with no endpoint failing.
- r24h after routing and extraction (the stage's own report; 552 nets routed again, the route clean after 5
  passes, two antenna rounds with 21 and 3 diodes, both clean): setup -0.308 ns on 46 endpoints, hold +0.049 ns,
  32 slew pins and one fanout of 9 against 8. The stage took 44 minutes at 8 threads and the final stage and GDS
  2 minutes.

The window end path is gone: it is not among r24h's failing paths. The worst path is now a window start gate's
enable (``slot_in_use[1]`` through the ring's idle term and the write decode into
``u_config/g_window[2].u_start_gate``), whose last gate, an ``sg13g2_o21ai_1`` with no larger size, drives the
gate's enable at 1.28 ns of slew (1.14 ns of delay); the clock gate stands near the tree's root, so its clock
arrives at 0.52 ns and leaves the enable 7.34 ns. The same enables stood at 1.2 to 1.35 ns of slew after r23z's
stage. The stage read the path at +0.065 ns in its session: the global route's estimate read the enable nets
short, as the placement estimate read the window end's nets short in r23e. r24 is therefore worse than release
1.1 (-0.209 ns on 7 endpoints) on a different path, from a different placement (3 threads against 12).

Sign-off of r24h
----------------

``signoff run signoff/ring_engine.toml --out build/signoff/r24h -D flow_out=<r24h's results> -j 6`` (25 minutes)::

    OPEN  electrical   slew/func/slow_1p08V_125C_aged: 32 pins over; worst u_buffers/wire21539/A 1.303 ns
    OPEN  slack        setup/func/slow_1p08V_125C_aged: -0.30796 ns, u_slots/slot_in_use[1] to
                       u_config/g_window[2].u_start_gate/u_cell/GATE; 48 of 16185 endpoints miss
    FAIL  record       excepted_endpoints 2093 (recorded 2077), power_mw 61.686 (recorded 59.98),
                       synth_cells 35489 (recorded 34417)
    SIGNOFF FAIL ring_engine (not signed off): 27 passed; failed: record; open: slack, electrical

Equivalence, the rtl proof, gate-level simulation, mutants (the same surviving mutations as the release's), routing, LVS,
DRC, antenna (no net), crossings, clocks, IR drop and power pass, and hold is met at every corner (+0.049 ns).
The record check compares with release 1.1's figures, which runs/signoff.csv holds; r24h's were not recorded,
since it is not a release. Against release 1.1 the RTL change costs 1,072 cells after synthesis (35,489 against
34,417) and 0.78 mW at typical (61.69 against 60.91 mW).

