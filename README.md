# brc_core

brc_core is a fieldbus branch controller core for IEC 61158 Type 12 networks on IHP SG13G2 at 133 MHz.
It takes frames from a gigabit trunk MAC, cuts every logical datagram into one sub-frame for each of four
100BASE-TX segment rings, sends the sub-frames round the rings and merges the returned read data and working
counters back into the trunk frame, in trunk order and with a new FCS. The top level holds the trunk parser,
two holding buffers, the merge unit and an APB register port. The partition `ring_engine` (window clipping,
sub-frame assembly, segment transmit and receive, round-trip watchdog) is hardened once and placed four times.
Timing is designed on a derated long-life grade (slow corner 7% slower, 0.9 ns transition limit).

![brc_core routed](runs/release_1_2_top_route.png)

The picture is the routed core of release 1.2: four partitions in two rows, the west ones mirrored so that every
partition's bus pins lie near the die's centre, and the top's logic and wiring in the band between them with a
holding buffer at each end, holding buffer 0 at the band's north edge.

## Status

**Release 1.2 is commit `ceaf2c4`.** It was built once by `make signoff NUM_CORES=12 SIGNOFF_JOBS=4` from a clean
clone with an empty `build/`, in 3 h 44 min: both levels from the RTL to GDS with the repair stage after routing,
`signoff` and the project's own checks on each, power at the slow aged corner, and the 22 hand-off views
(runs/release_1_2.rst). The design is **not signed off**:

- `ring_engine`: SIGNOFF FAIL with 27 checks passed; the failure is the record, which held release 1.1's figures
  and now holds release 1.2's. Routing, LVS, DRC, antenna, hold at every corner, gate-level simulation, the rtl
  proof, mutants, crossings, clocks, IR drop and power pass. Open: setup -0.308 ns at slow aged on 48 endpoints
  (the window start gates' enables) and 32 pins over the slew limit.
- `brc_core`: SIGNOFF OPEN with 26 checks passed. Routing, LVS, DRC, hold, clock slew (121.7 ps at typical),
  shift setup and the record pass. Open: setup -0.635 ns at slow aged on 168 endpoints (the merge's edge-8
  output selection), port skew 0.535 ns against 0.5 (the output queue's entry registers), 462 slew pins, 59
  antenna nets, and the partition's run (levels).
- Own checks: scan shift at both levels, current density, outline and four-state pass. Both clock trunks (317
  and 78 misses) and flat timing (func setup -0.855 ns at slow aged on `seg2_rx_tvalid`, shift -0.106 ns on
  `scan_en` into the APB chain; hold met) are open.

Every miss stands in `signoff/pending` with its figure, its cause and the attempts behind it. The pending rows
follow release 1.2, or a later run where one is named, and the table below follows the release.

### Since release 1.2

These changes came after the release and are not in it. Their figures come from the flow's stage commands, at 3
or 4 threads beside the release, not from one `make signoff`:

- Partition RTL: the idle status registered (`70a1158`) and the window write strobes registered (`bb98ce3`), so
  that the window gates' enables no longer run the slots' status and the write decode into a weak gate far from
  them. r25 (idle only) reached +0.056 ns at global route and -0.388 ns on 9 endpoints through the stage, its
  worst the write decode that `bb98ce3` then registers. r27, with both, reads -0.309 ns on 8 endpoints after the
  stage (release 1.2: 48), the window gates off the worst paths; its worst is now the receiver's read pointer fanout
  into the return buffer's mask staging. r27's whole sign-off fails only on the record (not recorded), with setup
  and 23 slew pins open and rtl, equivalence, gate-level simulation and mutants passing (runs/ring_engine_r25.rst). The bench passes;
  hand-made mutants of each change fail it, and one that survived got a new check in the reconfig run.
- Partition trunk: repeaters move clear of the core grid's via columns after the tree. With the trunk routed
  alone (a probe), misses went from 223 to 185; routed in r27, 279 (release 1.2: 317). The rest are router jogs
  that are not yet explained.
- Top RTL: the merge's edge-8 selects decoded at edge 7 (`c28b4c9`), which takes release 1.2's worst path out
  (t36: the worst `m8_data` endpoint +0.41 ns at global route).
- Top flow: a scan enable branch for the APB chain, port buffers kept where their way crosses a macro, buffers at
  the vertical channel's mouth, the SRAM clocks 1.0 ns ahead of the balance, the trunk rule on every net to a
  partition's clock pin, and the guides' cut kept to pin gcells. t40 (runs/brc_core_t36.rst): global route
  overflow 0 (release 1.2: 19) and setup -0.033 ns after repair (release 1.2: -0.044 ns), hold -0.044 ns at slow
  aged on one SRAM input; its detailed route left 13 violations for the repair stage, not yet finished.
- Tried and not taken: the partition's clock trunk routed alone before every other net (no gain by itself), and
  the bound on `scan_en` into the APB chain without clock latencies (it read -0.654 ns on release 1.1's database,
  since the port's input delay keeps the core clock's mean arrival).

| target | specification | measured | run |
|---|---|---|---|
| core clock at the slow aged corner, partition | 7.5 ns | -0.308 ns routed and extracted, 48 of 16,185 endpoints (a window start gate's enable; release 1.1 -0.209 ns) | release 1.2 |
| hold, partition | no miss at any corner | met at every corner, +0.049 ns at worst (fast) | release 1.2 |
| core clock at the slow aged corner, top | as above | -0.635 ns routed and extracted, 168 endpoints (the merge's control registers into its m8 data; release 1.1 -0.768 ns); shift met (release 1.1 -0.113 ns) | release 1.2 |
| hold, top | no miss at any corner | met at every corner, +0.055 ns at worst | release 1.2 |
| flat timing across both levels | no miss | func setup -0.855 ns at slow aged (`seg2_rx_tvalid` into its receive slice); shift setup -0.106 ns (`scan_en` into the APB chain); hold met at every corner (release 1.1 -0.068 ns at fast) | release 1.2, scripts/flat_timing.tcl |
| parser frame cycles, 1,518 bytes | at most 190 | 190 | bench run workload |
| merge frame cycles, 1,518 bytes | at most 190 | 190 | bench run workload |
| windows per ring | 8 to 20, planned 16 | 8 | runs/sizing.rst |
| partition cells | about 17,000 | 35,142 (flow synthesis) | ring_engine r6 |
| top cells of its own | about 13,000 | 19,419 (flow synthesis) | brc_core t13 |
| partition utilization at the floorplan | 56% | 55.9% | ring_engine r7, scripts/check_outline.py |
| outline | 1.6:1, channels at most 40 um | 3,700.20 x 2,315.32 um (1.598:1), channels 35 um | brc_core t13, scripts/check_outline.py |
| scan chains | none longer than 800 flops | partition 8 chains, 5,199 flops, longest 650; top 38 chains, 24,560 flops through both levels, longest 736; shift simulation passes at both levels | release 1.2 |
| global route overflow | none | partition 458, top 19; top t40 0 (not in a release) | release 1.2, brc_core t40 |
| detailed routing | no violations | partition 0 after 14 passes; top 27 left after 13 passes, 0 after the repair stage's route | release 1.2 |
| antenna | no net over the ratio | partition none; top 59 nets (release 1.1 162) | release 1.2 |
| LVS, equivalence | pass | pass at both levels | release 1.2 |
| DRC | pass | pass at both levels (density not checked by the command) | release 1.2 |
| static IR drop | partition 2.0%, top 1.0% | partition 0.148%, top 0.327% | release 1.2 |
| grid current density | at most 70% of the LEF limits | partition 45.2%, top 52.3% at worst, every entry matched to its shape | release 1.2, scripts/check_current_density.py |
| clock trunk on Metal4 and Metal5 at 0.40 um | every trunk segment, pin access within 1.04 um | partition 317 misses in 245 trunk nets (release 1.1 236); top 78 in 8 of 26 (release 1.1 260) | release 1.2, scripts/clock_trunk_report.py |
| power, activity of the workload run | | typical: partition 61.69 mW, top 290.9 mW; slow aged: partition 49.59 mW, top 234.3 mW | release 1.2 |
| bench runs | all pass | 10 of 10; gate-level runs pass at both levels | release 1.2 |
| coverage, brc_core | 90% of lines and branches | 99.3% lines, 97.7% branches | release 1.2 |
| mutants caught, brc_core | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 | release 1.2 |
| mutants caught, ring_engine | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | release 1.2, runs/mutants.rst |

The figures marked release 1.2 come from its one `make signoff` run on commit `ceaf2c4` (runs/release_1_2.rst,
the run table in runs/runs.csv); release 1.1 (`4b0b46d`, runs/release_1_1.rst) is named where a figure is compared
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
report and crossing check), and the reset-release assertions (`2cda081`). Later: the partition's input stages loaded through clock gates (`8340f5b`, r20's timing report) and the output queue's one-hot lane selects (`f391c2e`, t26's and t27's timing reports). After release 1.1: the window end taken in two edges after a window write (`421d6db`, r23d's and r23e's timing reports). After release 1.2: the ring's idle status registered (`70a1158`, r24h's timing report), the merge's edge-8 selects decoded at edge 7 (`c28b4c9`, release 1.1's timing report) and the ring's window write strobes registered (`bb98ce3`, r25's timing report).

## Using it

The test command, which CI runs, is:

    make ci

It builds the grade, checks the generated cases against their generator, shows the project's own checks
failing on bad inputs, runs `signoff` on the RTL and bench (design, bench, mutants and coverage at both
levels), runs the four-state simulation, places the partition with the landing checks, holds it to the
floorplan, outline and scan targets, shifts through its scan chains, and runs `signoff --early` on the placed
partition and the synthesized top. Other targets:

| target | what it does |
|---|---|
| `make grade` | writes the aged corner, clock-trunk rule and current-density table into build/grade |
| `make bench` | builds the bench with Verilator and runs every run (`tb/run_bench.sh RUN` for one) |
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
Yosys (read_slang), Verilator 5, Icarus Verilog, KLayout, Python 3 and Rumur, xvfb-run (Debian's xvfb) for the layout pictures, and the IHP SG13G2 kit in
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
