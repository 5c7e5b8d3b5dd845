# brc_core

brc_core is a fieldbus branch controller core for IEC 61158 Type 12 networks on IHP SG13G2 at 133 MHz.
It takes frames from a gigabit trunk MAC, cuts every logical datagram into one sub-frame for each of four
100BASE-TX segment rings, sends the sub-frames round the rings and merges the returned read data and working
counters back into the trunk frame, in trunk order and with a new FCS. The top level holds the trunk parser,
two holding buffers, the merge unit and an APB register port. The partition `ring_engine` (window clipping,
sub-frame assembly, segment transmit and receive, round-trip watchdog) is hardened once and placed four times.
Timing is designed on a derated long-life grade (slow corner 7% slower, 0.9 ns transition limit).

![brc_core routed](runs/release_1_3_top_route.png)

The picture is the routed core of release 1.3: four partitions in two rows, the west ones mirrored so that every
partition's bus pins lie near the die's centre, and the top's logic and wiring in the band between them with a
holding buffer at each end, holding buffer 0 at the band's north edge.

## Status

**Release 1.3 is commit `62d2af1`.** It was built once by `make signoff NUM_CORES=12 SIGNOFF_JOBS=4` from a clean
clone with an empty `build/`, in 4 h 01 min: both levels from the RTL to GDS with the repair stage after routing, `signoff` and
the project's own checks on each, power at the slow aged corner, and the 22 hand-off views (runs/release_1_3.rst).
The design is **not signed off**:

- `ring_engine`: SIGNOFF FAIL with 27 checks passed; the failure is the record. Routing, LVS, DRC, antenna, hold
  at every corner, gate-level simulation, the rtl proof, mutants, crossings, clocks, IR drop and power pass.
  Open: setup -0.309 ns at slow aged on 8 endpoints (the receiver's read pointer fanout) and 23 pins over the slew
  limit.
- `brc_core`: SIGNOFF FAIL with 22 checks passed. Global route overflow is 0, and the port skew (0.414 ns) and
  clock slew pass. Failed: one Metal2 short between a trunk-rule clock net and a parser net (routing, DRC and
  LVS), the clocks item's stale pending row (since removed) and the record (since recorded). Open: setup
  -0.473 ns at slow aged on 43 endpoints (the merge's mask quarter select), 386 slew pins, 44 antenna nets, and
  the partition's run (levels).
- Own checks: scan shift at both levels, current density (36.6% and 64.9% of the limit), outline and four-state
  pass. Both clock trunks (279 and 53 misses) and flat timing (func setup -0.499 ns at slow aged, from a
  partition output through its `sg13g2_buf_1` port buffer; shift -0.006 ns) are open.

Every miss stands in `signoff/pending` with its figure, its cause and the attempts behind it. The pending rows
follow release 1.3, or a later run where one is named, and the table below follows the release.

### Since release 1.3

These changes came after the release and are not in it. Their figures come from the flow's stage commands at 3
to 6 threads beside the release, not from one `make signoff`:

- Partition RTL (`60cd31d`): the return write queue's read pointer in four equal copies, one for each group of
  the head's fields, and the window ranking compare as a magnitude tree. r28, from synthesis: setup met at
  sign-off for the first time (+0.007 ns at slow aged, hold +0.051 ns), with routing, LVS, DRC, antenna, rtl,
  equivalence, gate-level simulation and mutants passing; open 18 slew pins and one capacitance pin, a buffer
  that the stage's own repair put on a 525 um net (runs/ring_engine_r28.rst).
- Partition stage (`0f324ba`, `fc17d39`): nets left within the slew margin after repair_design get a buffer
  beside the driver or a larger driving buffer, and repair's own small buffers on nets over 200 um take
  `sg13g2_buf_8`. r28e (r28's route): setup +0.047 ns and hold +0.023 ns at sign-off, 4 slew pins at 0.915 ns
  (against 0.9), which the antenna rounds' diodes push over after the repair; every other item passes but the
  record and the stale slack row.
- Partition flow (`10d7c06`): the output port buffers take `sg13g2_buf_8`, since the top cannot repair a net
  driven from inside the partition (up to 1.3 ns of slew at the top, and release 1.3's worst flat path). r29 at
  global route: +0.033 ns, overflow 170; not routed.
- Top RTL: the receive slices load an empty head in every cycle, so the port's valid reaches only the valid
  flags (`cce03f5`, release 1.2's flat worst path), and each ring's mask quarter is picked by a one-hot select
  registered at edge 3 (`ec00ffe`, release 1.3's worst path). t43, from synthesis on release 1.2's partition
  views: global route overflow 0, +0.004 ns and hold +0.052 ns after repair (t40: -0.033 and -0.044 ns);
  detailed route left 38 violations after 13 passes; in the repair stage's session -0.465 ns, the worst now a
  partition output through the partition's `sg13g2_buf_1` port buffer, which `10d7c06` addresses. The stage was
  stopped before its route ended (runs/brc_core_t41.rst).
- Top stage (`3819a32`): the repair stage also routes again every net without a non-default rule that the
  detailed route's report of leftover violations names. Release 1.3's short was one of those leftovers, next
  to a clock net that the stage holds as a fixed wire, and no repair touched it. t44 runs the release's route
  through it; its route had 48 violations left after 5 passes and was still running, so the fix is not yet
  checked (runs/brc_core_t41.rst).
- Verification: three of the sign-off's surviving mutants are proved to change no output (`make
  equivalent-mutants`, in CI), and the reasons the others survive are listed in the specification's
  verification plan.
- Tried and not taken: the partition's stage mode at the top (t41: 220 slew pins left in its session, and its
  incremental route had 94 violations left after 9 passes).

| target | specification | measured | run |
|---|---|---|---|
| core clock at the slow aged corner, partition | 7.5 ns | -0.309 ns routed and extracted, 8 of 16,236 endpoints (the receiver's read pointer fanout; release 1.2 -0.308 ns on 48); met after it, +0.047 ns in r28e | release 1.3, ring_engine r28e |
| hold, partition | no miss at any corner | met at every corner, +0.050 ns at worst (fast) | release 1.3 |
| core clock at the slow aged corner, top | as above | -0.473 ns routed and extracted, 43 endpoints (the merge's mask quarter select; release 1.2 -0.635 ns); shift met | release 1.3 |
| hold, top | no miss at any corner | met at every corner, +0.054 ns at worst | release 1.3 |
| flat timing across both levels | no miss | func setup -0.499 ns at slow aged (a partition output through its `sg13g2_buf_1` port buffer into `u_seg0_rx_slice`; release 1.2 -0.855 ns); shift setup -0.006 ns (`scan_en` into the APB slave); hold met at every corner | release 1.3, scripts/flat_timing.tcl |
| parser frame cycles, 1,518 bytes | at most 190 | 190 | bench run workload |
| merge frame cycles, 1,518 bytes | at most 190 | 190 | bench run workload |
| windows per ring | 8 to 20, planned 16 | 8 | runs/sizing.rst |
| partition cells | about 17,000 | 35,142 (flow synthesis) | ring_engine r6 |
| top cells of its own | about 13,000 | 19,419 (flow synthesis) | brc_core t13 |
| partition utilization at the floorplan | 56% | 55.9% | ring_engine r7, scripts/check_outline.py |
| outline | 1.6:1, channels at most 40 um | 3,700.20 x 2,315.32 um (1.598:1), channels 35 um | brc_core t13, scripts/check_outline.py |
| scan chains | none longer than 800 flops | partition 8 chains, 5,216 flops, longest 652; top 38 chains, 24,685 flops through both levels, longest 748; shift simulation passes at both levels | release 1.3 |
| global route overflow | none | partition 166, top 0 | release 1.3 |
| detailed routing | no violations | partition 0 after 12 passes; top 10 left after 13 passes, 0 after the repair stage's route, but one Metal2 short at sign-off | release 1.3 |
| antenna | no net over the ratio | partition none; top 44 nets (release 1.2 59) | release 1.3 |
| LVS, equivalence | pass | partition passes; top equivalence passes, LVS fails on the one short | release 1.3 |
| DRC | pass | partition passes; top fails M2.b twice at the short (density not checked by the command) | release 1.3 |
| static IR drop | partition 2.0%, top 1.0% | partition 0.089%, top 0.334% | release 1.3 |
| grid current density | at most 70% of the LEF limits | partition 36.6%, top 64.9% at worst, every entry matched to its shape | release 1.3, scripts/check_current_density.py |
| clock trunk on Metal4 and Metal5 at 0.40 um | every trunk segment, pin access within 1.04 um | partition 279 misses in 246 trunk nets (release 1.2 317); top 53 in 26 (release 1.2 78) | release 1.3, scripts/clock_trunk_report.py |
| power, activity of the workload run | | typical: partition 62.02 mW, top 292.3 mW; slow aged: partition 49.85 mW, top 235.4 mW | release 1.3 |
| bench runs | all pass | 10 of 10; gate-level runs pass at both levels | release 1.3 |
| coverage, brc_core | 90% of lines and branches | 99.3% lines, 97.7% branches | release 1.3 |
| mutants caught, brc_core | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20; three survivors of release 1.2's draw proved equivalent | release 1.3, tests/equivalent_mutants.sh |
| mutants caught, ring_engine | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | release 1.3, runs/mutants.rst |

The figures marked release 1.3 come from its one `make signoff` run on commit `62d2af1` (runs/release_1_3.rst,
the run table in runs/runs.csv); release 1.2 (`ceaf2c4`, runs/release_1_2.rst) is named where a figure is compared
with it, and the other rows name their own runs, whose records are in runs/. The power figures are signoff's,
from the bench's workload run (1,518-byte frames), at typical from the whole runs and at slow aged from `make
power-slow-ring power-slow-top` in the same `make signoff`; the top counts each partition with the partition's
own figure at that corner.

The RTL is frozen at commit `7fccbc0` (partition RTL unchanged from `25094f1` to release 1.1; release 1.2 adds `421d6db`): from here on it changes only
for a fault found by a test, a review or a report, each named in its commit. Changes since the freeze: the
top's core reset (`9972bf8`, a gate-level bench failure), the merge's split CRC and the APB reset from power-up
(`e5f588c`, t13's timing report and the start-up gap of the APB domain), and the parser's constant last-lane
bit (`4ed49c8`, the rtl check). Since then: the merge's CRC term of the aligned word registered at edge 7,
its state's term registered beside the state, and the APB reset stage (`c8e85c7`, `b13aaa3`; t18's timing
report and crossing check), and the reset-release assertions (`2cda081`). Later: the partition's input stages loaded through clock gates (`8340f5b`, r20's timing report) and the output queue's one-hot lane selects (`f391c2e`, t26's and t27's timing reports). After release 1.1: the window end taken in two edges after a window write (`421d6db`, r23d's and r23e's timing reports). After release 1.2: the ring's idle status registered (`70a1158`, r24h's timing report), the merge's edge-8 selects decoded at edge 7 (`c28b4c9`, release 1.1's timing report) and the ring's window write strobes registered (`bb98ce3`, r25's timing report). After release 1.3: the receiver's read pointer copies and the ranking compare's magnitude tree (`60cd31d`, r27's timing report), the receive slices' head load (`cce03f5`, release 1.2's flat timing) and the merge's mask quarter selects (`ec00ffe`, t41's timing report).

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
| `make ring-place`, `ring-cts`, `ring-grt`, `ring-route`, `ring-final` | the partition through each stage, to GDS |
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
Yosys (read_slang, and yosys-abc for the mutant proofs), Verilator 5, Icarus Verilog, KLayout, Python 3 and Rumur, xvfb-run (Debian's xvfb) for the layout pictures, and the IHP SG13G2 kit in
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
