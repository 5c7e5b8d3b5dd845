Release 1.6
===========

Release 1.6 is commit 3c31202. It carries the RTL and flow changes since release 1.4 that release 1.5 could
not route (README, Changes in release 1.6): the partition's placement fixes of r43 to r47, the parser's frame
tails, LOST, the assembly queue's level, the prefix sum, the hold flag, ``crc_next`` without its select, and
sign-off power over the workload's traffic. It was started from a clean clone with ``build/`` linked to an empty
folder. The partition went from the RTL to sign-off. The top stopped in its global route stage, so the top was
not laid out in this release and neither level is signed off.

::

    git clone <repository> release && cd release && git checkout 3c31202 && ln -s <empty folder> build
    make signoff NUM_CORES=12 SIGNOFF_JOBS=4        # started 2026-12-26T23:16:44Z, ended 2026-12-27T00:58:36Z

Two earlier starts were stopped after their partition had been checked at global route. The first (326d205,
22:36Z) carried r44's flow with 525 tracks of overflow, and it was replaced by r47's flow as soon as r47 showed
78. The second (28e367d, 22:50Z) routed its partition clean, but a CI run on the same tree found that Slang
refused the parser's use of ``context_active_next`` before its declaration, which the top's synthesis would
also have refused. Commit 3c31202 moves that one line, and the partition's inputs are the same in the second start and the
release.

Partition ring_engine
---------------------

From synthesis to the hand-off views in 43 min. Global route overflow 78 tracks (release 1.4: 170; release
1.5: 1,115), exactly as in r47 at 3 threads, with +0.028 ns and hold +0.051 ns after repair. The detailed route
went 21,456, 7,956, 7,489, 222, 27, 15 and 0 violations in 7 passes and 14 min 46 s (release 1.4: 11 passes
in 21 min). The repair stage read -0.473 ns on 113 endpoints before repair, -0.009 ns in its session and routed
clean after one antenna round. ``signoff run signoff/ring_engine.toml``::

    FAIL  electrical   19 of 20 items passed, 350 s
            fail pending/*: nothing fails under the pending row ring_engine:electrical: remove the row
    OPEN  slack        35 of 36 items passed, 354 s
            fail setup/func/slow_1p08V_125C_aged: -0.033585 ns (at least 0), scan_en to
            u_buffers/g_slot[1].return_stage_write$_DFFE_PN0P_/SCE; 2 of 16251 endpoints miss, by 0.04558 ns in all
    FAIL  record       10 of 16 items passed, 0 s
    SIGNOFF FAIL ring_engine (not signed off): 27 passed; failed: electrical, record; open: slack

No pin is over the slew limit any more (release 1.4: 10), so the electrical item failed only on its pending
row, which is now removed. The record failed because the figures moved (power, setup, synthesized cells, wire
length) and the two traffic FIGUREs are new; they are recorded from this run. Routing, LVS, DRC, antenna (no
net), equivalence, the rtl proof, gate-level simulation (every bench run), coverage (98.9% of lines, 97.1% of
branches), mutants (27 of 30, 18 of 20 in control; the same five survivors as before, listed in the
specification), crossings, clocks, IR drop and power pass, and hold is met at every corner (+0.049 ns fast).

The worst setup path is ``scan_en`` in functional mode: the port's 2.0 ns input delay, then a tree of
``sg13g2_buf_1`` fanout buffers at 0.44 to 0.49 ns of slew, into the scan enable of a return buffer's stage
register in the pair channel, where the SCE pin's setup time is 0.497 ns at that slew. The worst logic path
(the window end's sum in release 1.4) now meets setup.

=================================== ================ ================
figure                               release 1.4      release 1.6
=================================== ================ ================
global route overflow                 170              78
detailed route passes                 11               7
setup, slow aged (ns)                 -0.249 (5)       -0.034 (2)
hold, worst corner (ns)               +0.051           +0.049
slew pins over the limit              10               0
power, typical (mW)                   61.49 (run)      64.99 (traffic)
IR drop                               0.109% (run)     0.092% (traffic)
synthesized cells                     35,442           36,411
wire length (m)                       3.195            2.996
=================================== ================ ================

"run" is the average over the whole workload run, "traffic" over its traffic (246,660 to 433,076 ns), which is
what the statement of work asks for.

.. image:: release_1_6_ring_route.png
   :alt: release 1.6 partition, routed

Top brc_core
------------

The top's global route stage stopped::

    [INFO GRT-0015] Inserted 91 diodes.
    [WARNING DPL-0010] Blocked layers check failed (6).
     ANTENNA_12
     ...
    [ERROR DPL-0033] detailed placement checks failed.

The antenna repair now keeps a 50% ratio margin at the top (``e4e1aa0``), so it put in 91 diodes, and it
legalized 6 of them onto sites where one of the diode's pin layers is blocked. The stage's placement check
refused them and the run ended there, after the partition's checks. t22 had met the same refusal with 8 diodes.
The top was therefore not laid out in this release, and nothing of the top was signed off.

After the release the global route stage legalizes the placement again with the detailed placer when the check
fails, routes the moved cells' nets incrementally and checks again (2492b01). t52 ran that stage on a copy of
the release's top tree database at 10 threads. The placer moved the six diodes by 15.1 um at most, the second
check passed, and the stage ended::

    Total          1510298        499355           33.06%             0 /  0 /  0
    worst slack max -0.231
    worst slack min 0.051

The worst setup path after repair ends at ``u_parser/admit_q``. The release's parser admitted the third idle
cycle after ``tlast`` from ``tail_owed``, which depends on a header found in the frame's last word, so the header
window's byte selects and compares stood in front of the trunk port's ready register. Commit 5b0498e judges that
cycle from registers instead. t52's detailed route was stopped unfinished to free its threads for t53, which
took 5b0498e's top from synthesis to global route on the release's partition views, at 10 threads. Its global
route ended with no overflow, +0.050 ns after repair and -0.016 ns after the antenna repair (4 diodes, all
legal), and hold +0.051 ns; the ``admit_q`` path from ``tail_owed`` is gone.

t53 went on to the detailed route (38,765, 12,897, 12,244, 1,471, 430, 233, 130, 47, 10, 10, 3, 3 and 0
violations in 13 passes, 1 h 02 min at 10 threads) and the repair stage, which routed clean in 3 passes. The
stage read -0.771 ns on 202 endpoints before repair and -0.759 ns on 53 after it, hold +0.053 ns, against
-0.016 ns at global route. The worst path runs from the ``trunk_rx_tvalid`` port (2.7 ns of external delay)
through the slot admission logic into ``u_parser/admit_q``, over five wire buffers of ``sg13g2_buf_4`` to
``sg13g2_buf_16``, so the logic in front of the port's ready register is spread along the band. It was not
extracted or run through ``signoff``; the next release has to take the port's admission logic off that path or
keep it compact.

.. image:: brc_core_t53_route.png
   :alt: t53, the top routed on release 1.6's partition

t53's routed top after the repair stage, with release 1.6's partition placed four times.

What was not run or not checked
-------------------------------

* The top's layout, its ``signoff`` run, its own checks (flat timing, scan shift through both levels, current
  density, clock trunk) and the block's hand-off views: none exists for release 1.6.
* The partition's setup miss of 0.034 ns is open; no ECO was run on the routed database.
* The record was written afterwards from the release's own build with ``signoff run signoff/ring_engine.toml
  --only bench,power,slack,routing,exceptions,size --record``, which ran those checks again on the same files.
