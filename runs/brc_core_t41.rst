brc_core t41 to t43: the partition's stage mode at the top, the mask quarter selects and the receive slices
===========================================================================================================

t40 (runs/brc_core_t36.rst) was the first top without global route overflow. Its detailed route had left 13
violations after 13 passes, and its repair stage had not run. Release 1.2's top missed setup by 0.635 ns and had
462 pins over the slew limit, and flat timing missed by 0.855 ns on ``seg2_rx_tvalid``.

t41: t40's route through the partition's stage mode
---------------------------------------------------

t41 took t40's detailed route (copied) through the repair stage as the partition runs it: slew and capacitance
repair by resizing first and buffering what resizing cannot reach, a setup margin of 0.25 ns and the global
route's estimate on touched nets; no antenna round. 3 threads.

- Before repair: -1.514 ns on 212 endpoints, hold -0.029 ns (t40 read -0.033 ns at global route). The worst path
  is new: ``u_merge/control[3]`` word bit 0 selects each ring's 16 mask bits out of 64 for all four rings, through
  eight buffers (4 ns), and then 1.9 ns of wire into ``u_merge/returned_mask[0][6]``.
- After the slew repair: -1.397 ns, and 220 pins still over the slew limit in the session, many of them
  partition outputs (``cfg_rdata``, ``rr_data``, ``rr_mask``) and the configuration bridge's read multiplexer.
  The stage's driver buffers leave a partition's output to repair_design, which did not buffer these.
- After setup and hold repair: -0.399 ns on 10 endpoints, hold +0.047 ns; 1,173 nets routed again (release 1.2's
  top stage: 510).
- The incremental detailed route went from 8,701 violations to 94 after 9 passes in 1 h 50 min, the last three
  passes without progress, on a machine loaded beyond its cores. It was stopped there. Not taken: the mode stays
  the partition's, and the top keeps the resizing-only stage.

The mask quarter selects (RTL ec00ffe)
--------------------------------------

Each ring's 16 mask bits are now picked by a one-hot select of its own, registered at edge 3 beside
``control[3]`` with the ring's ok flag folded in. The ok flag keeps the four copies apart in synthesis (equal
registers would be merged), and a ring that is not ok returns an empty mask, so the lane select no longer needs
the ok term of edge 4. The path's latency is unchanged.

- Bench: 10 of 10 runs pass.
- Two hand-made mutants fail 8 of the 10 runs each: the ok left out of the select, and the select taken from
  ``control[1]`` instead of ``control[2]``.

The receive slices' head load (RTL cce03f5)
-------------------------------------------

The west partitions' segment pins lie at the die's west edge, up to 3.5 mm from their ports at the east edge, and
the placer puts the receive slices next to the partition. In release 1.2 the port's ``tvalid`` then ran 1.4 ns of
wire into the slice's head load enable and its 10 data registers (-0.570 ns at the top, -0.855 ns flat). A slice
without input latency now loads an empty head in every cycle, as it already loaded an empty tail, so the port's
valid reaches only the valid flags and ``in_ready``. A head that is empty holds no beat, so nothing leaves with
the data it took. The transmit slices are unchanged.

- Bench: 10 of 10 runs pass; the four-state simulation passes.
- A hand-made mutant that also reloads a receive slice's full head while its sink is not ready fails 8 of the 10
  runs (the first error in the backpressure run: the drain timed out with 16 outputs missing).

t43: both RTL changes from synthesis
------------------------------------

t42 was stopped in placement to take ec00ffe as well; t43 runs the top from synthesis with both changes on
release 1.2's partition views, at 2 threads to global route and 3 in detailed routing, beside the release 1.3 run.

.. list-table:: At global route, after repair
   :header-rows: 1

   * - Run
     - Overflow
     - Setup
     - Hold
   * - t40
     - 0
     - -0.033 ns
     - -0.044 ns (slow aged)
   * - t43
     - 0
     - +0.004 ns
     - +0.052 ns

Before repair t43 read -0.961 ns; the repair and the driver buffers (7) left no pin over the slew limit on the
global route's estimate. The detailed route left 38 violations after its 13 passes (41,876 to 38) in 2 h 54 min at
3 threads.

The repair stage (top defaults, 6 threads) read -1.153 ns on 192 endpoints before repair (release 1.3:
-1.719 ns on 194) and -0.465 ns on 17 endpoints in its session (release 1.3: -0.486 ns), hold +0.059 ns, with
372 nets to route again. The mask quarter path is gone from the worst. The worst is now a partition output:
``u_ring0/seg_tx_tvalid`` leaves the partition 3.74 ns after the clock edge at 1.16 ns slew, since the
partition's ``sg13g2_buf_1`` port buffer drives 171 fF of top wire, and then crosses 3.5 mm to
``u_seg0_tx_slice`` at the east edge. The partition's output port buffers at ``sg13g2_buf_8`` (10d7c06) are meant
for this and are not yet in the partition views the top reads.

The stage was stopped during its incremental route (2,112 to 47 violations in 4 passes), because the stage
script was edited on disk while it ran (3819a32), and a running OpenROAD session reads its script as it goes:
r28f, in the same situation, failed with an invalid command at the edited place. t43 has no routed figures and
no sign-off.

t44: release 1.3's route through the stage that routes the leftover nets again
----------------------------------------------------------------------------------

Release 1.3's top has one Metal2 short, a leftover of its detailed route between a held trunk-rule clock net and
a parser net (runs/release_1_3.rst). t44 copies the release's detailed route and its report of leftover
violations and runs the repair stage of 3819a32 with the top's defaults at 4 threads: the stage found the 4 nets
without a non-default rule in the report and routed them again with the 456 nets its repair touched. Its repair
repeated the release's figures (-1.719 ns before, -0.486 ns on 16 endpoints in the session, hold +0.053 ns). Its
incremental route went 3,377, 563, 458, 60, 48 and 48 violations in 5 passes and 55 min (the release's stage
route: 3,338, 565, 441, 88, 69 and on to 0 after 20 passes) and was still running at the time of this record, so
whether the short is gone has not been checked; t44 has no sign-off.

t44 was stopped in its eighth pass, with 3 violations left after the sixth and seventh (the sixth,
a stubborn-tiles pass, took 32 min). Its route never ended, so it gives no answer about the short. Release 1.4,
which carries the stage, had a detailed route with no leftover violation, so its stage routed no leftover net;
its routing, LVS and DRC are clean (runs/release_1_4.rst).
