# brc_core

brc_core is a fieldbus branch controller core for IEC 61158 Type 12 networks on IHP SG13G2 at 133 MHz.
It takes frames from a gigabit trunk MAC, cuts every logical datagram into one sub-frame for each of four
100BASE-TX segment rings, sends the sub-frames round the rings and merges the returned read data and working
counters back into the trunk frame, in trunk order and with a new FCS. The top level holds the trunk parser,
two holding buffers, the merge unit and an APB register port. The partition `ring_engine` (window clipping,
sub-frame assembly, segment transmit and receive, round-trip watchdog) is hardened once and placed four times.
Timing is designed on a derated long-life grade (slow corner 7% slower, 0.9 ns transition limit).

![brc_core routed](runs/release_1_0_top_route.png)

The picture is the routed core of release 1.0: four partitions in two rows, the west ones mirrored so that every
partition's bus pins lie near the die's centre, and the top's logic and wiring in the band between them with a
holding buffer at each end.

## Status

**Release 1.0 is commit `e5ec0a4`.** It was built once by `make signoff NUM_CORES=12 SIGNOFF_JOBS=4` from a clean
clone with an empty `build/`, in 4 h 36 min: both levels from the RTL to GDS, `signoff` and the project's own
checks on each, and the 22 hand-off views (runs/release_1_0.rst). The design is **not signed off**:

- `ring_engine`: SIGNOFF FAIL with 26 checks passed. Routing, LVS, DRC, gate-level simulation, the rtl proof,
  crossings, clocks, IR drop and power pass. Setup is -0.460 ns and hold -0.022 ns at slow aged, 171 pins are over
  the slew limit and 22 nets over the antenna ratio. The failed check is the record: runs/signoff.csv still held
  r21's setup figure, and now holds the release's.
- `brc_core`: SIGNOFF OPEN with 22 checks passed. The detailed route left 836 violations after its 12 passes
  (t28 78), so routing, LVS (18 shorts) and DRC are open. Setup is -1.988 ns (the output queue's ready input),
  hold -0.379 ns, port skew 1.218 ns and clock slew 319 ps (the queue's gated entries), with 508 slew pins and 177
  antenna nets.
- Own checks: scan shift at both levels, current density, outline and four-state pass. Both clock trunks and flat
  timing are open.

Every miss stands in `signoff/pending` with its figure, its cause and the attempts behind it. The pending rows
follow the committed flow's latest runs, named in each row, and the table below follows the release.

### Since release 1.0

These runs were made by the flow's stage commands, not by one `make signoff`, so none of them is a release:

- Partition r23d (runs/ring_engine_r23.rst): the repair stage after routing now holds the clock trunk's wires
  through its detailed routes and is on by default. Setup -0.209 ns on 7 endpoints, hold met at every corner
  (+0.049 ns), no antenna net, routing, LVS and DRC clean, 128 slew pins. Its whole sign-off run passed 26 checks;
  its two failures were bookkeeping and are mended (runs/signoff.csv now holds r23d's slack figures).
- Top t31 (runs/brc_core_t31.rst): holding buffer 0 at the band's north edge. Global route overflow 11 tracks
  (release 109), 21 router leftovers (release 836), port skew and hold met, setup -1.188 ns in the parser.
  Through the repair stage (t31f, now on at the top without antenna rounds) routing is clean, setup is -0.595 ns
  on 70 endpoints, shift setup and hold are met, and 171 antenna nets and 463 slew pins remain. runs/signoff.csv
  holds t31f's slack figures.
- Power at the slow aged corner, on the release's databases: partition 49.00 mW, top 229.84 mW.
- Flat timing now sets each partition copy's own reset exceptions. On t31f with the release's partition: setup
  -0.595 ns and hold -0.022 ns (inside the partition) at slow aged, shift setup met.
- An RTL change to the output queue (t29) and a move of the segment slices (t32) were judged at global route and
  not taken.

| target | specification | measured | run |
|---|---|---|---|
| core clock at the slow aged corner, partition | 7.5 ns | -0.460 ns routed and extracted, 84 of 16,137 endpoints (r21 -1.000 ns) | release 1.0 |
| hold, partition | no miss at any corner | -0.022 ns at slow aged on one endpoint; met at typical and fast | release 1.0 |
| core clock at the slow aged corner, top | as above | -1.988 ns routed and extracted, 316 endpoints (the output queue's ready input); shift -0.016 ns on `scan_en` | release 1.0 |
| hold, top | no miss at any corner | -0.379 ns slow aged, -0.161 ns typical, -0.091 ns fast | release 1.0 |
| flat timing across both levels | no miss | func setup -1.634 ns at slow aged; hold -0.379 ns slow aged, -0.091 ns fast; shift setup met | release 1.0, scripts/flat_timing.tcl |
| parser frame cycles, 1,518 bytes | at most 190 | 190 | bench run workload |
| merge frame cycles, 1,518 bytes | at most 190 | 190 | bench run workload |
| windows per ring | 8 to 20, planned 16 | 8 | runs/sizing.rst |
| partition cells | about 17,000 | 35,142 (flow synthesis) | ring_engine r6 |
| top cells of its own | about 13,000 | 19,419 (flow synthesis) | brc_core t13 |
| partition utilization at the floorplan | 56% | 55.9% | ring_engine r7, scripts/check_outline.py |
| outline | 1.6:1, channels at most 40 um | 3,700.20 x 2,315.32 um (1.598:1), channels 35 um | brc_core t13, scripts/check_outline.py |
| scan chains | none longer than 800 flops | partition 8 chains, 5,183 flops, longest 648; top 38 chains, 24,496 flops through both levels, longest 736; shift simulation passes at both levels | release 1.0 |
| global route overflow | none | partition 343, top 109 | release 1.0 |
| detailed routing | no violations | partition 0 after 7 passes; top 836 after 12 passes (t28 78) | release 1.0 |
| antenna | no net over the ratio | partition 22 nets, top 177 | release 1.0 |
| LVS, equivalence | pass | partition pass; top equivalence pass, LVS 18 shorts at the router's leftovers and none at the partitions' edge | release 1.0 |
| DRC | pass | partition pass (density not checked by the command); top 5 of 8 items over at the router's leftovers | release 1.0 |
| static IR drop | partition 2.0%, top 1.0% | partition 0.092%, top 0.30% | release 1.0 |
| grid current density | at most 70% of the LEF limits | partition 38.5%, top 59.0% at worst, every entry matched to its shape | release 1.0, scripts/check_current_density.py |
| clock trunk on Metal4 and Metal5 at 0.40 um | every trunk segment, pin access within 1.04 um | partition 1,080 misses in 239 trunk nets (r23, after the release: 236); top 140 in 16 | release 1.0, scripts/clock_trunk_report.py |
| power, activity of the workload run | | typical: partition 60.94 mW, top 285.24 mW; slow aged: partition 49.00 mW, top 229.84 mW | release 1.0 (slow aged: its databases, signoff --only power after the release) |
| bench runs | all pass | 10 of 10; gate-level runs pass at both levels | release 1.0 |
| coverage, brc_core | 90% of lines and branches | 99.3% lines, 97.7% branches | release 1.0 |
| mutants caught, brc_core | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 | release 1.0 |
| mutants caught, ring_engine | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | release 1.0, runs/mutants.rst |

The figures marked release 1.0 come from its one `make signoff` run on commit `e5ec0a4` (runs/release_1_0.rst,
the run table in runs/runs.csv); the others name their own runs, whose records are in runs/. The power figures
are signoff's, from the bench's workload run (1,518-byte frames). The typical figures come from the release's
whole runs. The slow aged figures were run afterwards on the release's own databases with `make power-slow-ring
power-slow-top`, which `make signoff` now includes; the top counts each partition with the partition's slow aged
figure.

The RTL is frozen at commit `7fccbc0` (partition RTL unchanged since `25094f1`): from here on it changes only
for a fault found by a test, a review or a report, each named in its commit. Changes since the freeze: the
top's core reset (`9972bf8`, a gate-level bench failure), the merge's split CRC and the APB reset from power-up
(`e5f588c`, t13's timing report and the start-up gap of the APB domain), and the parser's constant last-lane
bit (`4ed49c8`, the rtl check). Since then: the merge's CRC term of the aligned word registered at edge 7,
its state's term registered beside the state, and the APB reset stage (`c8e85c7`, `b13aaa3`; t18's timing
report and crossing check), and the reset-release assertions (`2cda081`). Later: the partition's input stages loaded through clock gates (`8340f5b`, r20's timing report) and the output queue's one-hot lane selects (`f391c2e`, t26's and t27's timing reports).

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
