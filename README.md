# brc_core

brc_core is a fieldbus branch controller core for IEC 61158 Type 12 networks on IHP SG13G2 at 133 MHz.
It takes frames from a gigabit trunk MAC, cuts every logical datagram into one sub-frame for each of four
100BASE-TX segment rings, sends the sub-frames round the rings and merges the returned read data and working
counters back into the trunk frame, in trunk order and with a new FCS. The top level holds the trunk parser,
two holding buffers, the merge unit and an APB register port. The partition `ring_engine` (window clipping,
sub-frame assembly, segment transmit and receive, round-trip watchdog) is hardened once and placed four times.
Timing is designed on a derated long-life grade (slow corner 7% slower, 0.9 ns transition limit).

![brc_core routed](runs/brc_core_t28_route.png)

The picture is the routed core of run t28 (78 router violations left): four partitions in two rows, the west
ones mirrored so that every partition's bus pins lie near the die's centre, and the top's logic and wiring in
the band between them with a holding buffer at each end. The picture shows no top signal wiring over the
partitions.

## Status

The design is **not signed off**. The partition r21 (its buffers' input stages loaded through clock gates, and
repair at global route with a fifth of the slew and capacitance limits in hand) routes with no violations in 51
minutes, and its recorded `signoff` run is SIGNOFF OPEN with 26 checks passed: routing, LVS, DRC, hold at every
corner, crossings, IR drop, gate-level simulation and the rtl proof pass; setup at the slow aged corner
(-1.000 ns on 68 endpoints, the clip's window compare), slew on 173 pins and 26 antenna nets are open
(runs/ring_engine_r21.rst). The top t28 (thinner global-route adjustments in the band, a `scan_en` bound of its
own, one-hot read selects in the output queue, on r21's views) reaches global routing with 136 tracks of overflow (t24 6,645) and -0.415 ns after repair, and its detailed route came to 78 router violations after 12 passes (t24 567); its sign-off run without drc is SIGNOFF PARTIAL with 22 checks passed (drc had not ended at this writing): LVS has no fault left at the partitions' edge (t24 82) and 10 shorts at the router's leftovers, setup is -1.410 ns (the output queue's ready input), shift -0.428 ns, hold -0.240 ns slow aged and -0.068 ns fast, 425 slew pins and 162 antenna nets (runs/brc_core_t25.rst for t24 to
t28). Every miss stands in `signoff/pending` with its figure, its cause and the attempts behind it, and runs/ has
a record of each run.
Both levels were built by `make` through global routing and finished by the stage commands their records give,
with the hand-off files held so that make did not route again after later script edits; one `make signoff`
from a clean checkout has not been run on this flow. The repair stage after routing now resizes without
buffers (`ROUTE_REPAIR_SIZING=1`): on r21 it reached -0.294 ns, but its router cut the clk net from its pin, so
the stage stays off.

| target | specification | measured | run |
|---|---|---|---|
| core clock at the slow aged corner, partition | 7.5 ns | -1.000 ns routed and extracted, 68 of 16,137 endpoints (r21; r20 -1.069 ns, r18 -0.700 ns) | signoff of ring_engine r21 |
| hold, partition | no miss at any corner | met at every corner (r21) | signoff of ring_engine r21 |
| core clock at the slow aged corner, top | as above | -1.410 ns routed and extracted (t28 on r21, the output queue's ready input; shift -0.428 ns on `scan_en`; t24 -2.45 ns) | signoff of brc_core t28 |
| hold, top | no miss at any corner | -0.240 ns slow aged, -0.068 ns fast (t28; t24 -0.034 and -0.022 ns) | signoff of brc_core t28 |
| flat timing across both levels | no miss | setup -5.247 ns at slow aged (the same `scan_en` paths); hold -0.010 ns slow aged, -0.142 ns fast | brc_core t23 with r18, scripts/flat_timing.tcl |
| parser frame cycles, 1,518 bytes | at most 190 | 190 | bench run workload |
| merge frame cycles, 1,518 bytes | at most 190 | 190 | bench run workload |
| windows per ring | 8 to 20, planned 16 | 8 | runs/sizing.rst |
| partition cells | about 17,000 | 35,142 (flow synthesis) | ring_engine r6 |
| top cells of its own | about 13,000 | 19,419 (flow synthesis) | brc_core t13 |
| partition utilization at the floorplan | 56% | 55.9% | ring_engine r7, scripts/check_outline.py |
| outline | 1.6:1, channels at most 40 um | 3,700.20 x 2,315.32 um (1.598:1), channels 35 um | brc_core t13, scripts/check_outline.py |
| scan chains | none longer than 800 flops | partition 8 chains, 5,183 flops, longest 648 (r21, shift simulation passes); top 38 chains, the longest 661, shift simulation through both routed levels (t23) | ring_engine r21, brc_core t23 |
| global route overflow | none | partition 288 (r21; r20 1,278); top 136 (t28; t24 6,645) | ring_engine r21, brc_core t28 |
| detailed routing | no violations | partition 0 after 14 passes (r21); top 78 after 12 passes (t28; t24 567) | ring_engine r21, brc_core t28 |
| antenna | no net over the ratio | partition 26 nets (r21), top 162 (t28; t24 201) | signoff of r21 and t28 |
| LVS, equivalence | pass | partition pass (r21); top equivalence pass, LVS 10 shorts at the router's leftovers and none at the partitions' edge (t28; t24 82 and 2) | signoff of r21 and t28 |
| DRC | pass | partition pass (r21; density not checked by the command); top 6 of 9 rule items over at the router's leftovers (t23) | signoff of r21 and t23 |
| static IR drop | partition 2.0%, top 1.0% | partition 0.087% (r21); top 0.31% (t24) | signoff of r21 and t24 |
| grid current density | at most 70% of the LEF limits | partition 36.7% (r21), top 55.4% (t23) at worst, every entry matched to its shape | r21, t23, scripts/check_current_density.py |
| clock trunk on Metal4 and Metal5 at 0.40 um | every trunk segment, pin access within 1.04 um | partition 1,011 misses in 175 of 244 trunk nets (r21); top 311 in 6 of 14 (t23) | r21, t23, scripts/clock_trunk_report.py |
| power, typical corner, activity of the workload run | | partition 59.98 mW (r21); top 278.02 mW (t24) | signoff of r21 and t24 |
| bench runs | all pass | 10 of 10; gate-level runs pass at both levels (r21, t24) | signoff bench, gatesim |
| coverage, brc_core | 90% of lines and branches | 99.3% lines, 97.5% branches | signoff coverage on `1fe0584` |
| mutants caught, brc_core | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 | signoff mutants with the bench of `9b17921` |
| mutants caught, ring_engine | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | signoff on `1fe0584`, runs/mutants.rst |

The partition figures of r21 come from the RTL and flow of commit `8340f5b` (`make ring-grt VARIANT=r21
NUM_CORES=4`, then the route, final and hand-off stages by their commands), with its views and sign-off on the
constraints of `57ce244` (runs/ring_engine_r21.rst). The top figures of t24 come from its build on r18's hand-off
(runs/brc_core_t24.rst), signed off at commit `c18e5d2`, and t28 from the RTL and flow of `7460474` on r20's views to global routing and r21's from detailed
routing on, with 12 router passes (runs/brc_core_t25.rst); older runs are in the other records of runs/. The
power figures are signoff's, from the bench's workload run (1,518-byte frames) at the typical corner; the slow
aged corner has not been run.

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
