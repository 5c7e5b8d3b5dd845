Mutants
=======

``signoff run signoff/brc_core.toml --only lock,design,bench,mutants -j 4`` on the bench with the directed
cases for window-end carries and receive backpressure (commit after ``8f870bf``): bench 14 of 14 items,
mutants pass, 800 s.

=============== ============= ============ ===========
draw             first run     with cases   bar
=============== ============= ============ ===========
all              27 of 30      28 of 30     26 of 30
control          16 of 20      17 of 20     14 of 20
=============== ============= ============ ===========

Seven mutants survived the first run. Each was applied by hand to a copy of the RTL and run through the
bench. Two now fail, five do not.

================================================ ========== =====================================================
mutant                                            result     reason
================================================ ========== =====================================================
ring_config window-end carry term inverted        caught     datagrams run, frame 110: windows whose end carries
                                                             into runs of one bits, probed below, across and
                                                             above the end
ring_receiver ``rx_ready`` term stuck at 1        caught     lanes run, frame 81: mask entries pile up behind
                                                             zero entries at full rate and overflow
ring_receiver ``first_data`` hold path inverted   survives   byte 9 of the header forces the flag and the first
                                                             data byte clears it, so data bytes see the same
                                                             value; a stronger hand-made form is caught by the
                                                             datagrams run's first frame
ring_buffers ``queue_hit`` stuck at 1             survives   only matters when an assembler write meets a merge,
                                                             transmit, mask or header access of the same slot,
                                                             which the slot rules exclude
parser ``end_pending`` stuck at 1                 survives   ``verdict_length_q`` reloads every cycle but only
                                                             changes at a frame's last beat, and it is sampled
                                                             only with ``bc_verdict_valid``
ring_receiver ``item_valid`` left out of busy     survives   a lost slot is reported one cycle earlier; the
                                                             specification leaves that latency free
APB slave ``request`` stuck at 0 in the flag      survives   the core-reset flag clears one pclk cycle earlier;
                                                             an access that starts then may end either way by
                                                             the specification
================================================ ========== =====================================================

At the ``ring_engine`` level the draw is different: 24 of 30 caught (at least 26), control 16 of 20, in run
``signoff run signoff/ring_engine.toml --only lock,design,bench,mutants -j 4`` (601 s) on commit
``8f870bf``. The ten survivors are in the watchdog count, the assembler's push count, the receiver's end of
frame and mask handling, the clip compare of window 1, the sending order and a window length write. This
stands in ``signoff/pending`` as ``ring_engine:mutants:all`` until the bench catches at least two more.

After the timing split
----------------------

The split RTL of commit ``bdddf2f`` redrew the mutants where the expressions had changed. On the CI dry run of
commit ``00c918a``, ``brc_core`` caught 29 of 30 and 16 of 20 (859 s). The survivors were the four above that
change nothing at the ports, plus one new one in the split clip unit (``u_ring1.u_clip.order_write[3]`` stuck
at 0 as the load condition of ``start_high_less``), which still needs a case. ``ring_engine`` caught 23 of 30,
under its bar of 26.

Ring-level cases
----------------

We then added cases for the ring-level survivors. Each was checked against a hand-made copy of its mutant.

============================================== ========== ====================================================
mutant                                          result     case or reason
============================================== ========== ====================================================
watchdog ``count[4]`` stuck at 1                caught     watchdog run: ring 0 answers at about 72% of a
                                                           0x400 limit, in both slots
``queued[~oldest]`` of slot 1 stuck at 0        caught     the same returns, grouped 2, 1, 2 so that either
                                                           slot is the oldest with the other one ready
clip compare of window 1, bit 3                 caught     datagrams run: window 1 at 0x2000 with datagrams
                                                           whose high bits differ from its start
``window_length_write`` inverted                caught     registers run: refused length writes to every
                                                           window, then read back
receiver ``end_writes`` stuck at 1              caught     watchdog run: a runt right behind a good return
                                                           while zero mask entries are still written
``window_end`` bit in ``end_high_less``         caught     datagrams run: datagrams from the 2 KB block below
                                                           each high window's end to past it
receiver ``end_slot`` never reset               survives   loaded at every tlast and read only with it
assembler ``push_count`` bit 0 stuck at 1       survives   one extra all-zero write two words past the
                                                           sub-frame, which is never read; the transmit start
                                                           comes one cycle later, a time the specification
                                                           leaves free
receiver ``item_valid`` left out of busy        survives   a lost report one cycle earlier
receiver ``rx_ready`` constant bit              survives   ``seg_rx_tready`` low while one mask entry waits,
                                                           which the specification allows
receiver ``value_skip`` term stuck at 0         survives   reached only after a return cut off by its watchdog
============================================== ========== ====================================================

While writing the last case the bench found a real fault. A return cut off by its watchdog pushed no final
mask entry, so the receiver's entry count kept its value. The next good return on the ring then skipped the
entries below it and left an earlier frame's masks in place, and the merged frame carried stale returned
bytes (watchdog run, frame 43, bytes 26 to 30). Commit ``b81793c`` restarts the count when its slot dies, and
the watchdog run keeps the case. It fails on the receiver before the fix and passes after it.

On the CI dry run of commit ``b81793c``, ``ring_engine`` catches 27 of 30 (bar 26) and 18 of 20 (bar 14) in
543 s. The survivors are ``push_count``, ``item_valid``, ``end_slot``, ``value_skip`` and the ``rx_ready``
constant, each with its reason above.
On the same dry run ``brc_core`` catches 29 of 30 (bar 26) and 15 of 20 (bar 14) in 866 s. Besides the
survivors above, two need cases: the split clip unit's ``order_write[3]`` load condition in ``u_ring1``, and
the new ``sequence_active`` flop of the receiver fix stuck at 0 in ``u_ring1``. The cut-return case runs on
ring 0 only, so the same case on ring 1 should catch the second. The control draw is one above its bar.

Cases on every ring
-------------------

Both survivors that needed cases sat in ``u_ring1``, on paths that the bench only drove on ring 0. Two cases now
run on every ring:

- datagrams run, frames 127 to 134: every window of every ring starts and ends 16 bytes above a 2 KB boundary, and
  each edge is probed by a datagram that starts in the block below it. The start side needs ``start_high_less``
  and the end side ``end_high_less`` of that window, so each of the 32 windows loads both constants.
- watchdog run, frames 48 to 65: the cut-return case (a return cut off by its watchdog, then two good returns that
  must rewrite every mask entry) on ring 1, 2 and 3 in turn after ring 0, each on its own window.

The two runs grow from 61,213 to 65,845 and from 69,477 to 82,629 cycles. On commit ``f695824``
``tb/run_bench.sh`` runs all ten in 15.2 s, and the bench check of ``signoff run signoff/brc_core.toml --only
design,bench`` reports ``rtl_simulation_s`` 21.4.

Each mutant was applied by hand to ``u_ring1`` alone (a renamed copy of the unit and of ``ring_engine``), and the
copy was run on the committed cases and on the new ones:

=============================================== ================= ===========================================
mutant in ``u_ring1``                           committed cases   new cases
=============================================== ================= ===========================================
clip ``order_write[3]`` as the load condition   datagrams and     datagrams fails, frame 130:
of ``start_high_less``                          watchdog pass     ``segment 1 frame 130 sub-frame byte 14:
                                                                  2c, expected 58``
receiver ``sequence_active`` stuck at 0         datagrams and     watchdog fails, frame 49:
                                                watchdog pass     ``frame 49 output byte 68: 97, expected bc``
=============================================== ================= ===========================================

Figures, ``signoff run signoff/NAME.toml --only mutants -j 3`` on commit ``25094f1``. The ``ring_engine`` run
on the new cases already had the reset stream slices and output queue of commit ``f695824`` in its bench, which
are outside the partition:

============= =========== ================ ================ ======
level         draw        committed cases  new cases        bar
============= =========== ================ ================ ======
brc_core      all         29 of 30         29 of 30         26
brc_core      control     15 of 20         17 of 20         14
ring_engine   all         27 of 30         27 of 30         26
ring_engine   control     18 of 20         18 of 20         14
============= =========== ================ ================ ======

The runs took 985 s and 568 s on the committed cases, and 942 s and 506 s on the new ones. The first
``brc_core`` run reported 16 of 20 in control, because the case files were regenerated while it ran and its
``order_write`` mutant (number 93) was caught by the new frame 130. The copy above shows that it survives the
committed cases, so the table gives 15. The ``ring_engine`` draws put their mutants in ``u_ring0``, where the
ring 0 cases already reached them, so its figures do not move.

The survivors left at both levels, and why no case catches them:

================================================= ============ ==================================================
mutant                                            result       reason
================================================= ============ ==================================================
``u_ring0`` receiver ``first_data`` hold path     equivalent   the flag is read only through data-byte items;
inverted                                                       byte 9 of every header sets it and the first
                                                               data byte clears it, so header-time values never
                                                               reach an item
parser ``end_pending`` stuck at 1                 survives     the verdict registers reload every cycle but
                                                               change only at a frame's last beat, and they are
                                                               read only with ``bc_verdict_valid``
receiver ``item_valid`` left out of ``busy``      survives     a lost slot is reported one cycle earlier, and
(``u_ring2``; ``u_ring0`` at the ring level)                   the item of a dead slot is dropped in the next
                                                               stage anyway; the specification leaves that
                                                               latency free
APB slave ``request`` stuck at 0 in the flag      survives     the core-reset flag clears up to one pclk cycle
                                                               earlier; an access that starts then may end
                                                               either way by the specification
assembler ``push_count`` bit 0 stuck at 1         survives     an extra zero write past the sub-frame, never
                                                               read, and a transmit start one cycle later
receiver ``end_slot`` never reset                 equivalent   loaded at every ``tlast`` together with
                                                               ``end_valid``, and read only with it
receiver ``value_skip`` term                      unreached    a probe assertion on ``entry < next_entry``
``entry < next_entry`` stuck at 0                              for a live head entry never fired in the ten
                                                               runs; every run of entries ends with its final
                                                               entry or with the restart after a cut return, so
                                                               the count is never ahead of the head
receiver ``rx_ready`` constant bit                survives     ``seg_rx_tready`` low while one mask entry
                                                               waits; the interface allows it to be low for
                                                               short times in operation
================================================= ============ ==================================================

Survivors on commit ``1fe0584``
-------------------------------

``signoff run signoff/NAME.toml --only lock,design,bench,mutants,coverage -j 4`` on commit ``1fe0584``:

============= ============ ============ ============ ============ =========
level         all          control      lines        branches     time
============= ============ ============ ============ ============ =========
brc_core      29 of 30     17 of 20     99.32%       97.53%       905 s
ring_engine   27 of 30     18 of 20     98.85%       96.55%       457 s
============= ============ ============ ============ ============ =========

Each of the nine survivors (seven distinct mutants) was applied by hand to a copy of the RTL, and all ten
bench runs were run on it with every port beat logged with its cycle. No case was added, because none of them
changes a port value that the specification fixes:

- ``first_data``, ``end_pending``, ``end_slot``: the port streams are identical cycle for cycle, for the
  reasons in the table above.
- APB slave ``request`` in the flag's clear condition: equivalent under the specification's minimum ``rst_n``
  width of two ``clk`` cycles. The flag can clear no earlier than the fourth ``pclk`` edge after it is set,
  and by then the request has been dropped, so the two conditions are equal. A sweep of core resets of 2 to 4
  ``clk`` cycles at 11 phases, with an access in flight and a second one 0 to 6 ``pclk`` cycles later (231
  cases), gave the same ``apb_pslverr`` and register values with and without the mutant.
- ``item_valid`` out of ``busy``: the streams are identical in all ten runs. The difference is a lost report
  one cycle earlier for a slot whose buffers are already idle.
- ``push_count`` bit 0: the same bytes on every trunk and segment stream, shifted by a cycle where the final
  counter starts at byte offset 7.
- ``value_skip``: identical streams; reaching it needs a return whose datagram lengths differ from those sent,
  for which the specification defines no outcome.
- ``rx_ready`` constant: the same bytes; the longest time ``seg_rx_tready`` stays low outside reset rises from
  27 to 49 cycles. The interface gives no bound on it, so a check would be fitted to the implementation.

Weaknesses found on the way, not yet mended:

- In the core_reset run the APB write after the reset starts at the next ``pclk`` edge, not in the first
  ``clk`` cycle after ``rst_n`` rises, so the bench accepts either outcome. The interface's table "The first
  cycle after a reset" requires ``apb_pslverr`` with no effect in that cycle; an access aligned to it would
  make the check strict.
- The interface gives no limit on how long ``segn_rx_tready`` may stay low in operation. A stated limit
  would make the ``rx_ready`` survivor testable and would let an adapter size its FIFO.

Both weaknesses mended
----------------------

The bench now checks both cases strictly. The case files were regenerated with ``model/gen_cases.py``; only
``core_reset.hex`` and ``lanes.hex`` changed.

- Access in the first ``clk`` cycle after a core reset: the core_reset run ends with a new step (step 3). It gives
  12 core resets, of 2 ``clk`` cycles (the specification's minimum) and of 8. Each is released at the ``clk``
  falling edge that puts a ``pclk`` rising edge 1.25, 3.75 or 6.25 ns into the first ``clk`` cycle after
  ``rst_n`` rises, and at that edge an APB access is in its access phase, or in its setup phase. Writes go to a
  WATCHDOG register and reads to ID. Each access must end with ``apb_pslverr``, a read must return 0, and the
  WATCHDOG must still read 0x8000 twenty ``pclk`` cycles later. A monitor records the rise of ``rst_n``, the
  first cycle after it and the edge at which the access was sampled, and fails the run if the access missed
  that cycle.
- ``segn_rx_tready``: the interface now gives a limit of 120 ``clk`` cycles outside a core reset, derived from
  the receiver's mask writes. The bench counts the low cycles of every ring in every run, from the cycle after
  each release on, fails above the limit, and notes the longest low time of each run. The lanes run has a new
  case (frames 83 to 88): a held return whose zero mask entries are written after its end, with a return right
  behind it whose windowed byte lies in entry 45 and whose working counter spans entries 46 and 47, so that two
  entries wait behind the fill.

Longest ``segn_rx_tready`` low time outside a core reset, rings 0 to 3, ``tb/run_bench.sh`` on the working tree
of commit ``2064df8``:

============== =============== ================
run            cycles          case
============== =============== ================
lanes          68/19/4/4       new held-return case
datagrams      27/4/4/4
others         4 or 5          the release after reset
============== =============== ================

Each change was seen to fail on a hand-made copy of the RTL (``BENCH_RTL``), and the bench of commit
``2064df8`` was run on the same copies:

===================================================== ================= ==============================
copy                                                  bench of 2064df8  new bench
===================================================== ================= ==============================
configuration bridge armed without the request low    core_reset        core_reset fails: ``APB read
                                                      passes            408: 00550000, expected
                                                                        00008000``
APB slave ignores the core-reset flag when idle       core_reset fails  core_reset fails (step 1)
APB slave clears the flag without ``core_alive``      core_reset        core_reset passes
                                                      passes
APB slave ``request`` stuck at 0 in the flag          core_reset,       the same
                                                      apb_reset and
                                                      registers pass
receiver mask writer at half rate                     not run           lanes fails: ``seg0_rx_tready
                                                                        low for more than 120
                                                                        cycles``, longest 160
receiver ``rx_ready`` only with an empty queue        lanes and         lanes and watchdog pass,
                                                      watchdog pass     longest 48 and 33 cycles
===================================================== ================= ==============================

The two that survive the step end within the time the specification leaves open. Without ``core_alive`` the
flag clears one ``pclk`` edge after the core leaves reset, still after the aligned access has ended.
The ``rx_ready`` survivor stays. Lowering ``tready`` with one entry waiting stops the return earlier, so less
work piles up behind it, and its longest low time (48 cycles) lies below the 68 that the design itself reaches.
So the limit does not make it testable, as was hoped above, but it does catch a receiver that writes its masks
too slowly.

``signoff run signoff/brc_core.toml --only lock,design,bench,mutants -j 2`` on the same working tree, whose RTL
also held uncommitted changes to ``brc_core.sv`` (the APB reset) and ``brc_merge.sv``: bench 14 of 14 items
(56 s), mutants 29 of 30 caught in all (bar 26) and 17 of 20 in control (bar 14), 1,009 s. The survivors are
``first_data``, ``end_pending``, ``item_valid`` in ``u_ring2`` and the APB slave's ``request`` in the flag,
each with its reason above. The ``rx_ready`` mutant was not in this draw. The ``ring_engine`` draw was not run.

``signoff run signoff/brc_core.toml --only lock,design,bench,mutants,coverage -j 4`` on the RTL of ``c8e85c7``
(the merge's CRC term at edge 7, the APB reset stage): bench 14 of 14 items, coverage pass, mutants pass in
555 s. The survivors are the same four: ``first_data`` in ``u_ring0`` (all), ``end_pending``,
``item_valid`` in ``u_ring2`` and the APB slave's ``request`` in the flag (control), each with its reason above.
The RTL changed again after this run (the CRC state's term registered, the reset-release assertions); the
``ring_engine`` sign-off run of r16 caught its draw (mutants pass).

Receiver byte count past 2,048 bytes
------------------------------------

A one-line fault in ``rtl/ring_receiver.sv`` passed every bench run: at line 220 the saturated byte count's
reset taken on a byte that is not the last (``end else if (!(rx_last)) begin``) instead of on the last. The
count then wraps to 0 after 2,048 bytes of a return, and a return whose last byte falls on a count of 0x7FF
leaves the count there, so the next return is read one byte late. No bench return was 2,048 bytes or longer.

The watchdog run now ends with two cases on each ring, with WATCHDOG at 8,000 cycles, each frame followed by a
normal one and the counters checked at the end (frames 71 to 86):

- a return with 2,048 zero bytes more in front of its FCS, whose bytes 2,058 and 2,059 repeat the tag (return
  action 14), which the specification's return acceptance counts in RX_LENGTH_ERRORS, the slot then lost;
- a 2,048-byte frame of 0xA5 bytes with a bad FCS right in front of a good return (return action 15): the stray
  counts in RX_FCS_ERRORS and the return behind it is accepted.

``tb/run_bench.sh`` on commit ``9ec712f``: all 12 runs pass on the RTL. On a copy of the RTL with the fault
(``BENCH_RTL``) the watchdog run fails on all eight frames with the new actions and on every ring's counters,
for example ``frame 71 output byte 266: 9a, expected 99`` (the long return accepted and merged) and ``ring 0
counters TX/RX/FCS/TAG/LENGTH/LOST 68/57/4/4/1/11, expected 68/57/3/3/2/11 plus 1 in FCS or TAG``. The fault is
not in the sign-off's draws: on the CI dry run of commit ``ec9c3c8`` they give the figures and survivors they
gave before, ``brc_core`` 29 of 30 and 17 of 20 (927 s), ``ring_engine`` 27 of 30 and 18 of 20 (743 s), and the
bench check's runs take 60 s in all.
