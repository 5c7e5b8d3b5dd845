brc_core t45 to t48: antenna rounds after routing, the slew and antenna margins, the merge's CRC state
=======================================================================================================

Release 1.3's top (runs/release_1_3.rst) had 44 nets over the antenna ratio and 386 pins over the slew limit, and
release 1.4's (runs/release_1_4.rst) has 45 and 340. Its setup miss moved to the merge's CRC state (-0.302 ns).
The global route's own reports read neither the antennas nor the slews: its antenna repair left no net over the
ratio, and after repair at most 3 pins stood over the slew limit on its estimate.

t45a: antenna rounds on release 1.3's routed top
------------------------------------------------

The repair stage runs no antenna round at the top since t31e, whose first round did not converge. t45a took
release 1.3's repair-stage checkpoint before its antenna rounds (``5_4_route_repair_routed.odb``) through the
stage's kind of antenna round (flow/common/probe_antenna_round.tcl: repair_antennas, trunk wires held, then the
detailed route), at 3 threads, beside the release 1.4 run.

- The check found the sign-off's 44 nets; repair_antennas put in 59 diodes and moved 8 cells to legalize them.
- The detailed route went 1,209, 154, 114, 24, 21, 21, 20 and 20 violations in 8 passes, the seventh a
  stubborn-tiles pass of 30 min, and was stopped in its ninth after 1 h 12 min. A second start wrote a report
  after each pass; those after its second and third passes (154 and 114 violations) hold shorts and spacing
  faults, most on nets that got diodes (``u_merge/u_output_queue/net8253``, ``u_config_bridge/net6793``) and on
  the supply rails beside them, at x 1,000 to 1,300 um in the band. It was stopped in its fourth pass.
- Not taken: a post-route antenna round still does not converge at the top in a time that a release can afford.

Of release 1.3's 44 nets, 40 were already over the ratio after the main detailed route (its ``drt_antennas.log``
lists 42), although the global route's repair had left none: the detailed router lays a long run on one layer
where the global route's guides read it shorter or split between layers.

t46: the slew margin at 45% and the antenna margin at 50% at global route
-------------------------------------------------------------------------

Release 1.3's routed slews were measured against the estimates that placed and repaired them. On release 1.3's
global-routed database with the placement estimate, the 383 sign-off slew pins found there read a median of 1.50
times less than on the extraction of the routed database (scaled 1.12 for the slow corner as sign-off scales
it); the violators at sign-off cluster at 1.10 to 1.15 ns, which is 1.5 times the 0.72 ns that a 20% margin
leaves. Repair at global route with a 45% margin aims at 0.495 ns. The antenna repair on the global route keeps a
50% ratio margin (e4e1aa0; 20% before, which left 42 nets for the detailed route in release 1.3).

t46 runs main at e4e1aa0 on release 1.4's partition views with ``SLEW_MARGIN=45`` on the command line, from
synthesis to global route at 3 threads, then to GDS at 8. Against release 1.4's top at global route, which has
the same RTL and views:

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - At global route, after repair
     - release 1.4 (20%, 20%)
     - t46 (45%, 50%)
   * - setup at slow aged, the flow's global-route estimate
     - -0.002 ns
     - -0.304 ns (one endpoint, ``u_merge/m8_data[58]``; the next -0.005 ns)
   * - setup, placement estimate
     - -0.302 ns
     - -0.087 ns
   * - hold
     - +0.050 ns
     - +0.055 ns
   * - pins over 0.9 / 0.75 / 0.6 ns, placement estimate
     - 8 / 63 / 1,156
     - 0 / 44 / 242
   * - buffers put in by the slew repair
     - 54 in 62 nets
     - 149 in 118 nets
   * - antenna repair (violations found, jumpers, diodes)
     - 177, 157, 85
     - 148, 143, 94
   * - overflow, wire length
     - 0, 4,279,636 um
     - 19 (at most 5 in one gcell), 4,444,689 um

The pin counts are this record's own probe (``estimate_parasitics -placement`` and ``report_check_types
-max_slew`` at three limits, on each database with release 1.4's views); the other figures are the global route
logs'. If routed slews run 1.5 times those estimates, release 1.4's 1,156 pins over 0.6 ns would approach the
limit once routed and t46's 242 fewer would. The detailed route decides it.

t46's detailed route at 8 threads (a first start at 4 threads was stopped after 3 passes to take more threads)
left 63 violations after its 12 passes (41,220 to 63; release 1.4: 0 after 11). Against release 1.4, on each
routed database before the repair stage (the stage's first extraction, scaled for the slow corner):

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Routed, before the repair stage
     - release 1.4
     - t46
   * - pins over the slew limit
     - 1,038
     - 190
   * - the same after the stage's repair, in its session
     - 688
     - 94
   * - setup before and after repair, in the session
     - -0.798 ns (186) to -0.248 ns (18)
     - -0.941 ns (112) to -0.532 ns (17)
   * - nets over the antenna ratio after the detailed route (``drt_antennas.log``)
     - 45
     - 40
   * - nets the stage routes again (of them the detailed route's leftovers)
     - 330 (0)
     - 305 (35)

The slew margin does what it aims at, five times fewer pins over the limit on the routed database. The cost is
routing and setup: the detailed route did not end clean, the stage's route went 2,463, 493, 395, 122, 104, 78
and 78 violations and then sat in stubborn-tiles passes, and t46's worst path in the session is a partition
output into ``u_merge/returned_mask[2][15]`` (-0.532 ns), which the release met. The antenna margin's effect
cannot be told apart from the slew margin's here (40 nets against 45 after the detailed route, 42 against 45 at
sign-off). The slew margin stays at 20% in the flow: five times fewer slew pins do not pay for a detailed route
that does not end clean and 0.27 ns more setup miss. The antenna margin (e4e1aa0) stays committed for the next
release, where it is judged alone.

The stage's route then ended clean after 13 passes (2,463 to 0, 55 min at 8 threads), and after routing and
extraction read -0.567 ns on 33 endpoints, hold +0.053 ns. ``signoff run signoff/brc_core.toml --only
routing,antenna,slack,electrical`` on t46's databases (release 1.4's partition views)::

    OPEN  antenna      42 nets break an antenna rule: rr_mask[76] on Metal3 at u_merge/_08031_/B (ratio 237.89) and 41 more
    PASS  routing      6 of 6 items passed
    OPEN  electrical   slew/func/slow_1p08V_125C_aged: 94 pins over; worst u_merge/returned_data[2][39]$_DFF_P_/D 1.342 ns
                       slew/func/typ_1p20V_25C: 2 pins over (the same net, 1.105 ns); fast: 2 pins over (0.933 ns)
    OPEN  slack        setup/func/slow_1p08V_125C_aged: -0.5672 ns, u_ring2/rr_mask[31] to u_merge/returned_mask[2][15];
                       33 of 12547 endpoints miss

Against release 1.4 at sign-off: slew pins at slow aged 340 to 94, but 2 at typical and fast where the release
had none (one net from a partition output, 1.342 ns at slow aged); antenna nets 45 to 42; setup -0.302 to
-0.567 ns, on a partition output into the merge's returned mask. DRC, LVS and the other checks were not run on
t46.

t47 and t48: the merge's CRC state without its select
-----------------------------------------------------

Release 1.4's worst top path runs ``control[7].first`` through four buffers into the 32-bit select between the
start term and the state's term, then through the CRC tree into ``state_term`` (-0.302 ns, 7.1 ns of logic).
43792c9 clears the state's term and loads the start term when a frame's first word reaches edge 7, and holds the
start term at zero otherwise, so that ``crc_next`` is the XOR of three registers and no select stands ahead of the
tree. A frame's first word is always counted in the CRC, so the cleared term is never read with a word of the
previous frame. Bench 10 of 10 runs pass and the four-state simulation passes; a hand-made mutant that never
clears the term fails all 10 runs (the workload run: frame 1's FCS bytes wrong).

t47 runs main at 43792c9 with the top's defaults from synthesis to global route on release 1.4's partition views
at 3 threads (10 min): after repair +0.044 ns (release 1.4: -0.002 ns on ``state_term[31]``), hold +0.053 ns,
overflow 0. The worst endpoints are now in the parser, the top registers and the output queue, and ``state_term``
is off the list; before repair -1.087 ns (release 1.4: -0.771 ns).
