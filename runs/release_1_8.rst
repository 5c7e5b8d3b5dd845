Release 1.8
===========

Release 1.8 is the build of commit 46d7e9b. It carries release 1.7's changes and, after it, the parser's port
mend (5f99f22), the top's wire estimates fitted to its extracted routes (2625023), diodes at the routed antenna
violations in the top's repair stage (fb36024, ce36437), the top's ECO round with driver and midway buffers
(37776dc, 935d18d, c78caf8), the channel feeds read from the router report (e0d124b), the bench's long returns
(9ec712f) and up to three ECO rounds at the top (cd2bb09). It was started from a clean clone of fbff7da with
``build/`` linked to an empty folder, and main was pulled into that clone twice while the partition was in
global placement::

    git clone <repository> release && cd release && git checkout fbff7da && ln -s <empty folder> build
    make signoff NUM_CORES=12 SIGNOFF_JOBS=4        # started 2026-12-28T06:20:30Z, ended 12:01Z
    git pull                                        # 06:23:51Z, to cd2bb09
    git pull                                        # 06:40:25Z, to 46d7e9b

cd2bb09 changed the Makefile, the repair stage's script, the bench, the model and a generated case; 46d7e9b
changed a comment and records. At the first pull the partition had run only synthesis, floorplan and part of
global placement, none of which reads a changed file. The partition was built by a make that had read
fbff7da's Makefile, whose partition rules are those of 46d7e9b (the ECO rounds change the top's rules only), and
its repair stage (from 07:03Z) and ECO round ran 46d7e9b's repair script. The top, sign-off, the own checks and
the hand-off views ran in makes started after both pulls, on the files of 46d7e9b. The release took 5 h 41 min
at 12 threads. At the Makefile's default of 4 threads the stages that were repeated gave the same results (below).

Partition ring_engine
---------------------

From synthesis to GDS in 1 h 23 min, with the same figures as release 1.7 through the repair stage: global route
overflow 129 tracks, +0.018 ns and hold +0.050 ns after repair, and a detailed route of 21,049, 8,134, 7,090,
289, 51, 11, 1, 1 and 0 violations in 9 passes (28 min). The repair stage read -0.486 ns on 61 endpoints before
repair and left -0.120 ns routed and extracted, and its last line read::

    ROUTE_REPAIR open antenna_nets 0 slow_nets 0 slew_pins 0 cap_pins 0 setup_endpoints 2 hold_endpoints 0

The partition runs one ECO round, which took setup to +0.102 ns and hold to +0.052 ns with nothing open, as in
r49. ``signoff run signoff/ring_engine.toml``::

    PASS  slack        36 of 36 items passed
    PASS  antenna, routing, lvs, drc, ir, power, electrical, equiv, rtl, gatesim, bench, coverage, mutants
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ring_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

Setup +0.102 ns at slow aged (``header_length[3]`` to ``u_clip/descriptor_first[4]``), hold +0.052 ns, worst
slew 0.851 ns against 0.9, no antenna net; IR drop 0.139% (VDD) and 0.072% (VSS); power 63.39 mW typical and
51.10 mW slow aged over the workload's traffic; coverage 99.1% of lines and 97.6% of branches; mutants 27 of
30 and 18 of 20. Own checks: scan shift (8 chains, 5,221 flops, longest 653), current density (46.3% of the
70% derated limit at worst, Metal1 VSS) and outline (56.31% at the floorplan) pass; the clock trunk has 202
misses in 78 of 265 trunk nets, as in release 1.7.

.. image:: release_1_8_ring_route.png
   :alt: release 1.8 partition, routed

Top brc_core
------------

From synthesis to GDS in 3 h 13 min. The global route ended with an overflow of 31 tracks, -0.076 ns and hold
+0.051 ns after repair (121 buffers for slew, 64 for setup, 21 for hold, 103 jumpers, 57 diodes), as in t56.
The detailed route went 43,699, 13,807, 13,742, 2,250, 1,164, 554, 406, 302, 206, 124, 33, 12 and 12 violations
in 13 passes (1 h 41 min), the same sequence as t56's at 10 threads.

The repair stage and three ECO rounds each end on the routed and extracted database with a line of what they
left open (flow/common/route_repair.tcl), and a round runs only when the one before left something
(flow/common/eco_open.sh):

====================== ============================================ ============================ ==========================================
stage                   work                                         route (violations per pass)  open at its end
====================== ============================================ ============================ ==========================================
5_4 repair stage        2 channel feeds moved, 42 diodes at pins,    1,655 to 0 in 8 passes       1 antenna net, 6 slow nets, 23 slew pins
                        96 nets routed again; -0.009 to +0.088 ns
5_5 ECO round 1         4 driver and 2 midway buffers, 1 diode,      376 to 0 in 6 passes         1 slow net, 3 slew pins
                        15 nets
5_6 ECO round 2         1 midway buffer, 4 nets                      36 to 0 in 5 passes          1 antenna net
5_7 ECO round 3         1 diode, 3 nets                              34 to 0 in 4 passes          nothing
====================== ============================================ ============================ ==========================================

After the first round, ``wire7263/A`` (a channel feed's input) stood at 1.02 ns, and a partition diode's input
and ``u_ring2/scan_out[2]`` at 0.96 ns, against 0.9. Setup stayed at +0.088 ns and hold at +0.051 ns through
every round. ``signoff run signoff/brc_core.toml``, with the record compared against runs/signoff.csv (t56's
recorded figures)::

    PASS  antenna      1 of 1 items passed, 32 s
    PASS  electrical   19 of 19 items passed, 217 s
    PASS  slack        36 of 36 items passed, 218 s
    PASS  lvs          11 of 11 items passed, 798 s
    PASS  drc          3 of 3 items passed, 2370 s
    PASS  mutants      2 of 2 items passed, 2974 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS brc_core: 31 passed; not applicable: frozen, rebuilt, faults

Setup +0.088 ns at slow aged (``u_parser/header_end[1]`` to ``header_end[3]``), shift +0.112 ns, hold +0.051 ns
(fast); no pin over the slew limit (worst ``u_merge/u_crc_state/_2379_/B`` 0.876 ns against 0.9), no antenna
net; routing, LVS and DRC clean; IR drop 0.335% (VDD) and 0.333% (VSS); port skew 0.335 ns (``clk``, at most
0.5) and 0.243 ns (``pclk``); clock slew 78.8 ps; power 303.3 mW typical and 245.2 mW slow aged over the
workload's traffic; coverage 99.5% of lines and 97.9% of branches; mutants 29 of 30 and 17 of 20, with the four
survivors listed in runs/mutants.rst. Own checks: scan shift (38 chains, 24,710 flops, longest 749), outline,
four-state and current density (66.2% of the 70% derated limit at worst, a Metal1 VSS rail) pass; flat timing
passes (func +0.014 ns and shift +0.021 ns at slow aged, the worst partition crossing ``u_ring3``'s outputs at
+0.069 ns, hold +0.051 ns); the clock trunk has 86 misses in 15 of 25 trunk nets, as in t56. ``make signoff``
then wrote the 22 hand-off views (HANDOFF PASS).

.. image:: release_1_8_top_route.png
   :alt: release 1.8 top, routed

=================================== ================ ================
figure                               t56              release 1.8
=================================== ================ ================
setup, slow aged, sign-off (ns)       +0.087           +0.088
hold, worst corner (ns)               +0.051           +0.051
worst slew (ns, at most 0.9)          0.890            0.876
antenna nets                          0                0
ECO rounds run                        1                3
flat timing, func, slow aged (ns)     +0.021           +0.014
coverage, lines and branches (%)      99.4, 97.6       99.5, 97.9
clock trunk misses                    86 in 15 of 25   86 in 15 of 25
=================================== ================ ================

At the Makefile's default of 4 threads
--------------------------------------

Three runs repeated parts of the release at ``NUM_CORES=4``:

* r51 is ``make signoff`` (the Makefile's defaults) on a clean clone of 46d7e9b, started at
  2026-12-28T14:59:48Z. Its partition matched the release's stage by stage: global placement wrote the same
  database, and the global route, the detailed route (the same 9 passes), the repair stage's and the ECO round's
  figures and open lines were the same. Its hand-off netlist, LEF and timing views are byte for byte the
  release's, and its SPEF differs only in its date line. ``signoff run signoff/ring_engine.toml``: SIGNOFF PASS,
  30 passed, with setup +0.102 ns, hold +0.052 ns and power 63.39 mW, as in the release; the own checks gave the
  release's figures (clock trunk 202 misses, open). Its top was in its detailed route when this record was
  written, and its figures are not taken.
* t58 is the top from synthesis at 4 threads on the release's partition views (``make top-final
  RING_VIEWS=handoff NUM_CORES=4`` on a clone of 46d7e9b, the four views taken as built with ``-o``). Global
  placement wrote the release's database, the global route ended at -0.076 ns and hold +0.051 ns with the same
  buffers, jumpers and diodes, and the detailed route went the release's 13 passes, 43,699 to 12 violations
  (1 h 58 min at 4 threads, against 1 h 41 min at 12). The repair stage and the three ECO rounds then did
  the release's work, routed in the release's passes and ended on the release's open lines (1 antenna net,
  6 slow nets and 23 slew pins after the repair stage; 3 slew pins, 1 antenna net and nothing after the
  rounds), with setup +0.088 ns and hold +0.051 ns. Its finish ended at 19:50Z, and its final netlist, DEF and SPEF are the release's but for their
  date lines. t58 was not signed off on its own.
* t57a is the release's repair-stage database (5_4_route_repair) through the top's first ECO round at 4 threads,
  by the command that the release's make ran, in a folder of its own. The round did the same work (4 driver and
  2 midway buffers, one diode, 15 nets) and its route went the same 6 passes; its open line was the release's
  (1 slow net, 3 slew pins).

What was not run or not checked
-------------------------------

* The release ran at 12 threads. At 4 threads the partition was repeated whole (r51) and the top to its final
  database (t58, t57a), with the same results; that top was not signed off on its own. The top runs three ECO
  rounds at most (``TOP_ECO_ROUNDS``); a net still open after the third is not repaired by the flow and fails
  sign-off's antenna or electrical check.
* The record was compared against t56's recorded figures, not written again from this release.
* The clock trunks, the partition's grid layers and the partition's size stay open in signoff/pending.
