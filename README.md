# brc_core

brc_core is a fieldbus branch controller core for IEC 61158 Type 12 networks on IHP SG13G2 at 133 MHz.
It takes frames from a gigabit trunk MAC, cuts every logical datagram into one sub-frame for each of four
100BASE-TX segment rings, sends the sub-frames round the rings and merges the returned read data and working
counters back into the trunk frame, in trunk order and with a new FCS. The top level holds the trunk parser,
two holding buffers, the merge unit and an APB register port. The partition `ring_engine` (window clipping,
sub-frame assembly, segment transmit and receive, round-trip watchdog) is hardened once and placed four times.
Timing is designed on a derated long-life grade (slow corner 7% slower, 0.9 ns transition limit).

![brc_core routed](runs/release_1_8_top_route.png)

The picture is the routed core of release 1.8: four partitions in two rows, the west ones mirrored so that every
partition's bus pins lie near the die's centre, and the top's logic and wiring in the band between them with a
holding buffer at each end, holding buffer 0 at the band's north edge.

## Status

**The delivered layout is release 1.8, and both levels are SIGNOFF PASS.** Release 1.8 is one `make signoff
NUM_CORES=12 SIGNOFF_JOBS=4` on a clean clone, from synthesis to the hand-off views, on the files of commit
`46d7e9b` (runs/release_1_8.rst: the clone was made at `fbff7da` and pulled to `46d7e9b` while the partition was
in global placement, before any stage that reads a changed file). At the Makefile's default of 4 threads, a
second `make signoff` gave the same partition (r51, SIGNOFF PASS), and the top from synthesis on the release's
partition views went to the same final netlist, DEF and SPEF through the same three ECO rounds (t58); that top
was not signed off on its own.

- `ring_engine`: **SIGNOFF PASS** (30 passed, record compared). Setup +0.102 ns and hold +0.052 ns after its
  ECO round; routing, LVS, DRC, antenna, the grid with the core Metal5 straps, IR drop (0.139% over the
  workload's traffic), power, equivalence, the rtl proof, gate-level simulation, mutants and coverage pass. Its
  figures are those of r49, release 1.7's partition through its ECO round.
- `brc_core`: **SIGNOFF PASS** (31 passed, record compared). Setup +0.088 ns at slow aged (shift +0.112 ns) and
  hold +0.051 ns at worst (fast); no pin over the slew limit (worst 0.876 ns against 0.9), no antenna net,
  routing, LVS and DRC clean, IR drop 0.335%, port skew 0.335 ns against 0.5, and equivalence, the rtl proof,
  gate-level simulation, mutants, coverage, crossings, clocks, levels and the record pass. The repair stage
  left 1 antenna net and 23 pins over the slew limit, and the three ECO rounds closed them (runs/release_1_8.rst).
- Own checks: scan shift, outline and the four-state simulation pass; current density passes at both levels
  over the workload's traffic (46.3% and 66.2% of the 70% derated limit at worst); flat timing passes (func
  +0.014 ns and shift +0.021 ns at slow aged, the worst partition crossing `u_ring3`'s outputs at +0.069 ns,
  hold met at every corner). The clock trunks are open (partition 202 misses, top 86).
- The release's `make signoff` wrote the 22 hand-off views (build/handoff, HANDOFF PASS).

Every miss stands in `signoff/pending` with its figure, its cause and the attempts behind it. The table below
follows release 1.8, and each row names its run.

### Changes in release 1.8

- Top ECO rounds (`cd2bb09`): the repair stage and each ECO round end with a line of what they left open on
  their routed and extracted database (antenna nets, nets within 5% of the slew limit, pins over the slew or
  capacitance limit, setup and hold misses), and the top runs up to three ECO rounds (`TOP_ECO_ROUNDS`), each
  only when the one before left something (flow/common/eco_open.sh, shown failing on bad logs by
  tests/eco_open_bad.sh). A net still open after the third round fails sign-off. In release 1.8 the first round
  left 3 slew pins, the second 1 antenna net and the third nothing. The partition keeps one round.
- Bench (`9ec712f`): the watchdog run ends with a return 2,048 bytes too long and a good return behind a
  2,048-byte frame with a bad FCS, on each ring, with the counters checked (runs/mutants.rst, section Receiver
  byte count past 2,048 bytes).

Release 1.8 also carries these, first laid out in t56 on r49's partition (runs/brc_core_t56.rst). The
partition's RTL and flow settings are unchanged since release 1.7; the shared repair stage's new options are
set for the top only.

- Top RTL, the port's admission (`5f99f22`): `trunk_rx_tready` stays low from a frame's last beat until that
  word reaches the parser's word stage, instead of for two cycles counted from the port. Two datagram headers
  ending in adjacent words hold the word stage for a cycle, which the port gives back as one low inside the
  frame; when the frame ended first, its last word reached the word stage a cycle late, the third idle cycle
  and the end of the frame fell inside the next frame, and a 1,518-byte frame behind it took 192 cycles (191
  where no closing beat was owed). The interface specification's `trunk_rx_tready` row says where that cycle
  falls. The bench run `frame_tails` adds the 87-byte frame of that shape and all 30 layouts of it from 79 to 120
  bytes, with and without a closing beat owed, each followed by a 1,518-byte frame under three ring settings; on
  the RTL before it every follower is stopped inside (191 or 192 cycles), after it every one takes 190. A new
  assertion, `first_word_after_frame_end`, fails on the RTL before it in that run.
- Top flow, wire estimates (`2625023`): every stage before extraction estimates wires with per-layer
  capacitance fitted to t55's extracted routes (0.159, 0.220, 0.180 and 0.228 fF/um on Metal2 to Metal5, against
  the platform's 0.169, 0.183, 0.166 and 0.086), scaled to each corner as sign-off extracts it
  (flow/brc_core/layer_rc.tcl). Setup before the repair stage went from -0.816 ns (t55) to -0.009 ns (t56).
- Top repair stage (`fb36024`, `ce36437`): a diode beside each pin that the antenna check finds over the ratio
  on the routed wires, routed in the stage's own route (flow/common/routed_diodes.tcl); the top runs no antenna
  round after a route (t55a: 3,052 router violations in its first pass, 8 after ten).
- Top ECO round (`37776dc`, `935d18d`, `c78caf8`): resizing only, and one buffer for each net within 5% of the
  slew limit on the extraction, beside its driver or, where a buf_8 or a partition drives it, halfway to its
  loads. With the design repair of the first round as well, t55's ECO round rerouted 692 nets with detours
  (t55c: -0.873 ns, slews up to 6.9 ns).
- Top channel feeds (`e0d124b`): the partition that a shorted net crosses is read from the router report, so a
  buffer-to-buffer net across it moves too.

### Changes in releases 1.6 and 1.7

Release 1.5 was stopped twice in the partition's detailed route and never finished (runs/release_1_5.rst).
Release 1.6 laid out the partition only (runs/release_1_6.rst). Release 1.7 and its ECO round carry every change
below, at both levels (runs/release_1_7.rst). New in release 1.7 and its ECO round:

- Top RTL, the port's admission (`5b0498e`, `f3d0aae`): the third idle cycle after a frame that owes a closing
  beat is judged from registers, and `admit_q` takes the port's `trunk_rx_tvalid` and `trunk_rx_tlast` only at
  its final select, between two values that registers give (t53: -0.759 ns into `admit_q` after its repair
  stage; t54, on release 1.6's partition: the path is off the worst ones at global route). Proved equal to the
  function before it (Yosys equiv_induct, 2,096 points, with a control that fails).
- Partition constraints and RTL (`c15a6c2`): `scan_en` has five core periods for setup in `func`, as at the
  top, with the assertion `scan_enable_low_in_function` in the partition (release 1.6's worst path, -0.034 ns);
  a bench run with `scan_en` high in functional mode fails on it.
- Partition grid (`1e97cb0`): two pairs of core Metal5 straps across the core in each SRAM's rows.
- Flow, global route (`2492b01`): the stage legalizes the antenna diodes again when the placement check
  refuses them, which stopped release 1.6's top.
- Flow, ECO round (`d7133e2`): the repair stage runs once more on its own routed and extracted database,
  resizing only (5_5_route_eco, both levels). On release 1.7's partition (r49) it took setup from -0.120 to
  +0.102 ns.
- Flow, the top's channel feeds (`c5167b3`): the repair stage takes an ECO patch, and the top's moves the
  driving buffer of each net that the route left shorted to a partition into the vertical channel between the
  partitions. Release 1.7's top stood at 25 shorts of three `scan_in` nets of `u_ring2` in its repair stage's
  route; on its detailed route (t55) the stage then routed clean in 6 passes.

Carried from release 1.6:

- Partition RTL, the window end's sum (`91c8ff0`, `96d9806`): the low half's 16-bit sum as a Kogge-Stone prefix,
  each step's carries and propagates kept so that synthesis does not map it back into a ripple (as a function it
  did: r30, -0.310 ns). Proved equal to the plain add for every input (runs/ring_engine_r30.rst).
- Partition RTL, the hold flag (`c96e497`): `hold_active` registered from the next count, with an assertion,
  proved from reset, that it equals `hold_count != 0` (r31's worst path).
- Partition RTL, LOST (`f6f94a1`): two slots lost on the same edge counted once. `event_lost` is now the number
  of slots lost on the edge, and LOST adds it. The watchdog run lowers WATCHDOG under two running watchdogs so
  that both expire together, and every counter check holds RX_FRAMES plus LOST to the good frames with ring work
  (the RTL before the fix counts 7 for 8).
- Partition RTL, the assembly queue (`bc2121d`): `sl_almost_full` from the write queue at 7 words instead of 5.
  Trunk traffic holds at most 6 words there (queue, staged and packed, after the cycle's write), reached at a
  frame's end behind short datagrams, so at 5 and at 6 a 1,518-byte frame behind such a frame was stopped for a
  cycle at its tenth beat (191 cycles). The bound is derived in the specification (Units of the ring engine) and
  held in a bounded check of 24 cycles from reset behind an abstract parser (`make queue-bound`; a control at
  5 words fails at step 19); an unbounded proof did not close in 40 minutes. The bench run `full_rate` takes
  back-to-back 1,518-byte frames of windowed datagrams (8 to 774 bytes, one and four rings) and fails on any
  `trunk_rx_tready` low inside them; it fails on the RTL before the change and passes after it.
- Top RTL, frame tails (`edd37bf`, `3c31202`, `5b0498e`): the parser no longer stops the next frame while it sends the
  beats that a datagram still owes at a frame's last word. It sends one closing beat (a good frame owes at most
  that one; a frame cut inside a datagram is bad and the rest of the datagram is not sent), and the trunk input
  keeps a third idle cycle after such a frame's `tlast`, judged from registers for every frame whose last word
  comes while a datagram is open; an assertion holds that to every frame that owes a beat. The new bench run `frame_tails` offers a 1,518-byte
  frame right behind good frames of 8k or 8k-1 bytes whose last LRD beat begins in the last word, and behind
  frames cut inside an LRW; on the RTL before the change the input stopped inside it for 2 cycles, and for up
  to 253 cycles behind a cut frame, and after it every such frame is taken in 190 cycles.
- RTL assertions (`089d224`): every property that reads two or more edges back also requires reset high at each
  edge that it reads, so none fires after a core reset shorter than its history (the merge's two latency
  properties did, 3.5 cycles after a 3-cycle reset). Assertions only. The core_reset run places 32 resets of 2
  to 4 cycles in mid-traffic, at header broadcasts and during register writes.
- Top RTL (`43792c9`): the merge's `crc_next` is an XOR of three registers, so no select stands ahead of the CRC
  tree (release 1.4's worst path; runs/brc_core_t45.rst).
- Top flow (`e4e1aa0`): the antenna repair on the global route keeps a 50% ratio margin (20% before).
- Partition flow (`326d205`, `28e367d`): the placement that release 1.5 could not route is mended at its cause
  (runs/ring_engine_r43.rst). The pair channels are open to the placer up to 30%, a stage register on an SRAM
  input takes its data select into the channel instead of leaving it under the SRAM, and the bottom channel west
  of the trunk-side pins is filled only up to 50%. On release 1.5's netlist the global route overflow fell from
  1,115 to 78 (r47; release 1.4: 170).
- Sign-off power (`30fa007`): power, the static IR drop and the current files that the current density check
  reads are taken over the workload's traffic, from its first trunk beat to its last output word (FIGUREs
  `traffic_start_ns` and `traffic_end_ns`, 24,856 cycles), not over the whole run, 56% of which is the
  post-reset hold.
- Bench: 12 runs (`full_rate` and `frame_tails` added). The APB checks follow the interface specification's
  core-reset rules (a reset three `pclk` cycles or less before an access ends may come too late to change its
  response; an access whose setup phase begins under two `pclk` cycles after `rst_n` rises is refused, from six
  performed). Two earlier mutant survivors now fail the bench: the inverted prefix propagate (every window of
  every ring rewritten with carry-heavy starts and lengths) and the assembler's data-window wrap term (a later
  datagram's header at every sub-frame offset and its first byte at every lane). 25 stuck-at-0 variants of the
  wrap and no-wrap terms are never true on a selected lane, because a first datagram's header always starts at
  offset 0; this was found by enumerating every placement, not proved.

| target | specification | measured | run |
|---|---|---|---|
| core clock at the slow aged corner, partition | 7.5 ns | +0.102 ns routed and extracted, as r49 (release 1.8 and 1.7 before the ECO round: -0.120 ns on 2 endpoints in the window clip; release 1.6 -0.034 ns) | release 1.8 |
| hold, partition | no miss at any corner | met at every corner, +0.052 ns at worst (fast) | release 1.8 |
| core clock at the slow aged corner, top | as above | +0.088 ns routed and extracted (t56 +0.087 ns; release 1.7's ECO round t55: -0.312 ns on 16 parser endpoints); shift +0.112 ns | release 1.8 |
| hold, top | no miss at any corner | met at every corner, +0.051 ns at worst (fast) | release 1.8 |
| flat timing across both levels | no miss | func setup +0.014 ns and shift +0.021 ns at slow aged, the worst partition crossing (`u_ring3`'s outputs) +0.069 ns, hold met at every corner; t56 func and shift +0.021 ns; t55 func -0.481 ns and shift -0.015 ns | release 1.8, scripts/flat_timing.tcl |
| parser frame cycles, 1,518 bytes | at most 190 | 190, also back to back behind frames of windowed datagrams (release 1.4's RTL: 191), behind frames that owe a closing beat (release 1.4's RTL: 192, and up to 443 behind a frame cut inside an LRW) and behind frames whose last two datagram headers end in adjacent words (release 1.7's RTL: 191 and 192) | bench runs workload, full_rate and frame_tails on `5f99f22` |
| merge frame cycles, 1,518 bytes | at most 190 | 190 | bench run workload |
| windows per ring | 8 to 20, planned 16 | 8 | runs/sizing.rst |
| partition cells | about 17,000 | 35,142 (flow synthesis) | ring_engine r6 |
| top cells of its own | about 13,000 | 19,419 (flow synthesis) | brc_core t13 |
| partition utilization at the floorplan | 56% | 55.9% | ring_engine r7, scripts/check_outline.py |
| outline | 1.6:1, channels at most 40 um | 3,700.20 x 2,315.32 um (1.598:1), channels 35 um | brc_core t13, scripts/check_outline.py |
| scan chains | none longer than 800 flops | partition 8 chains, 5,221 flops, longest 653; top 38 chains, 24,710 flops through both levels, longest 749; shift simulation passes at both levels | release 1.8 |
| global route overflow | none | partition 129 (release 1.6 78 without the core Metal5 straps); top 31 tracks after the first route | release 1.8 |
| detailed routing | no violations | partition 0 after 9 passes, and the repair stage and ECO round route clean; top 12 after 13 passes, then 0 after the repair stage (8 passes) and after each of three ECO rounds (6, 5 and 4) | release 1.8 |
| antenna | no net over the ratio | none at either level; at the top the repair stage left 1 and the second ECO round 1, each closed by the round after it (release 1.7's ECO round t55: 38 at the top) | release 1.8 |
| LVS, equivalence | pass | pass at both levels | release 1.8 |
| DRC | pass | pass at both levels; density not checked by the command | release 1.8 |
| static IR drop | partition 2.0%, top 1.0%, at full load | partition 0.139%, top 0.335%, over the workload's traffic | release 1.8 |
| grid current density | at most 70% of the LEF limits | partition 46.3%, top 66.2% of that 70% at worst (Metal1 VSS rails) over the workload's traffic, every entry matched to its shape | release 1.8, scripts/check_current_density.py |
| clock trunk on Metal4 and Metal5 at 0.40 um | every trunk segment, pin access within 1.04 um | partition 202 misses in 78 of 265 trunk nets (release 1.6 165 in 252, without the core Metal5 straps); top 86 in 15 of 25 (t55 48 in 10 of 26) | release 1.8, scripts/clock_trunk_report.py |
| power | | over the workload's traffic: partition 63.39 mW typical, 51.10 mW slow aged; whole block 303.3 mW typical, 245.2 mW slow aged (release 1.4: 287.7 and 231.8 mW over the whole run) | release 1.8 |
| bench runs | all pass | 12 of 12 on the RTL; the gate-level runs pass at both levels | CI run, release 1.8 |
| coverage, brc_core | 90% of lines and branches | 99.5% lines, 97.9% branches | release 1.8 |
| mutants caught, brc_core | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20; three survivors of release 1.2's draw proved equivalent | release 1.8, tests/equivalent_mutants.sh |
| mutants caught, ring_engine | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20; the five survivors are listed in the specification | release 1.8, runs/mutants.rst |

The figures marked release 1.8 come from the release's own `make signoff` on the files of `46d7e9b`: `signoff
run` on each level's hand-off, with its record compared, and the project's own checks (runs/release_1_8.rst, the
run table in runs/runs.csv). The other rows name their own runs, whose records are in runs/. The power figures are signoff's, from the bench's workload run (1,518-byte frames) over its
traffic, at slow aged from `make power-slow-ring power-slow-top`, and the top counts each partition with the
partition's own figure at that corner.

The RTL is frozen at commit `7fccbc0` (partition RTL unchanged from `25094f1` to release 1.1; release 1.2 adds `421d6db`): from here on it changes only
for a fault found by a test, a review or a report, each named in its commit. Changes since the freeze: the
top's core reset (`9972bf8`, a gate-level bench failure), the merge's split CRC and the APB reset from power-up
(`e5f588c`, t13's timing report and the start-up gap of the APB domain), and the parser's constant last-lane
bit (`4ed49c8`, the rtl check). Since then: the merge's CRC term of the aligned word registered at edge 7,
its state's term registered beside the state, and the APB reset stage (`c8e85c7`, `b13aaa3`; t18's timing
report and crossing check), and the reset-release assertions (`2cda081`). Later: the partition's input stages loaded through clock gates (`8340f5b`, r20's timing report) and the output queue's one-hot lane selects (`f391c2e`, t26's and t27's timing reports). After release 1.1: the window end taken in two edges after a window write (`421d6db`, r23d's and r23e's timing reports). After release 1.2: the ring's idle status registered (`70a1158`, r24h's timing report), the merge's edge-8 selects decoded at edge 7 (`c28b4c9`, release 1.1's timing report) and the ring's window write strobes registered (`bb98ce3`, r25's timing report). After release 1.3: the receiver's read pointer copies and the ranking compare's magnitude tree (`60cd31d`, r27's timing report), the receive slices' head load (`cce03f5`, release 1.2's flat timing) and the merge's mask quarter selects (`ec00ffe`, t41's timing report). After release 1.4: the window end's low-half sum as a prefix adder with its steps kept (`91c8ff0`, `96d9806`, release 1.4's and r30's timing reports), the merge's crc_next without the first-word select (`43792c9`, release 1.4's timing report), the watchdog's hold flag registered (`c96e497`, r31's timing report), LOST counting both slots lost on one edge (`f6f94a1`, a bench case), the assembly queue's almost-full level raised to 7 words (`bc2121d`, a bench case of back-to-back full-size frames), the parser's single closing beat and the trunk port's third idle cycle (`edd37bf`, `3c31202`, `5b0498e`, a bench case of a full-size frame behind a frame that owes a beat, and t52's timing report). After release 1.6: `admit_q` with the port's valid and last at its final select (`f3d0aae`, t53's timing report; proved equal to the function before it) and the partition's assertion that `scan_en` is low in functional mode (`c15a6c2`, for the constraint it backs). After release 1.7: the trunk port closed until a frame's last word reaches the word stage (`5f99f22`, a bench case of a full-size frame behind a frame whose last two headers end in adjacent words).

## Using it

The test command, which CI runs, is:

    make ci

It builds the grade, checks the generated cases against their generator, proves three of the sign-off's
surviving mutants equivalent (with two controls that must fail), shows the project's own checks failing on bad
inputs, runs `signoff` on the RTL and bench (design, bench, mutants and coverage at both
levels), runs the four-state simulation, places the partition with the landing checks, holds it to the
floorplan, outline and scan targets, shifts through its scan chains, and runs `signoff --early` on the placed
partition and the synthesized top. Other targets:

| target | what it does |
|---|---|
| `make grade` | writes the aged corner, clock-trunk rule and current-density table into build/grade |
| `make bench` | builds the bench with Verilator and runs every run (`tb/run_bench.sh RUN` for one) |
| `make equivalent-mutants` | the proofs that three surviving mutants change no output (tests/equivalent_mutants.sh, Yosys and ABC's pdr) |
| `make model` | model-checks the slot and tag protocol with Rumur (outside CI, about 5 minutes) |
| `make queue-bound` | the assembly queue's level bound of 6 words and the descriptor bound of 2 in a bounded check (24 cycles from reset) of the assembler behind an abstract parser, and a control at 5 words that must fail (tests/queue_bound, SymbiYosys; outside CI, about 15 minutes) |
| `make ring-place`, `ring-cts`, `ring-grt`, `ring-route`, `ring-final` | the partition through each stage, to GDS; `ring-route` ends with the repair stage and its ECO round on the routed database |
| `make ring-handoff` | the partition's netlist, GDS, LEF (with the pin edge strip opened on Metal3 and Metal5), SPEF, SDC and one timing view for each corner, in build/ring_engine |
| `make handoff` | the hand-off views of both levels (GDS, LEF, netlist, SPEF and Liberty for each corner, SDC for each mode) in build/handoff, listed with sizes and checksums |
| `make top-place` ... `top-final`, `top-handoff` | the same for the top (`RING_VIEWS=handoff` builds it on the routed partition) |
| `make report` | placement reports and layout pictures |
| `make four-state`, `scan-shift-ring`, `scan-shift-top` | the four-state simulation and the scan shift simulations |
| `make clock-trunk`, `flat-timing`, `current-density`, `outline-ring`, `outline-top` | the project's own layout and timing checks |
| `make signoff` | builds both levels from the RTL to GDS and runs `signoff` and the project's own checks on each |

`build/` holds every output and may be a link to a larger disk.

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts with OpenROAD and
Yosys (read_slang, and yosys-abc for the mutant proofs), Verilator 5, Icarus Verilog, KLayout, Python 3, Rumur, SymbiYosys with Yices (the queue bound), xvfb-run (Debian's xvfb) for the layout pictures, and the IHP SG13G2 kit in
`$PDK_ROOT`. Only SIGNOFF PASS counts as signed off.

## Contents

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the self-checking top-level testbench |
| model/ | the reference model, the case generator and the protocol models |
| tests/cases/ | generated bench scripts and the project's bad inputs for its own checks |
| flow/ | OpenROAD-flow-scripts configuration, hooks and constraints by level and mode |
| scripts/ | the grade script and the project's own checks |
| signoff/ | sign-off configurations, locked limits and the pending list |
| doc/ | specification, interface, design review and integration notes |
| runs/ | the run table and a record of each run that decided something |

Three probe scripts in flow/common stay outside the build and CI; each was run at the commit that added it, on
the database that its record names: `probe_clock_slew.tcl` (`beba2c3`, t34, runs/brc_core_t33.rst),
`probe_trunk_first.tcl` (`581733b`, r25, runs/ring_engine_r25.rst) and `probe_antenna_round.tcl` (`050d64c`, t45a
on release 1.3's routed top, runs/brc_core_t45.rst). The released layout needs none of them.
