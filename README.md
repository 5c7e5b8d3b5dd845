# brc_core

brc_core is a fieldbus branch controller core for IEC 61158 Type 12 networks on IHP SG13G2 at 133 MHz.
It takes frames from a gigabit trunk MAC, cuts every logical datagram into one sub-frame for each of four
100BASE-TX segment rings, sends the sub-frames round the rings and merges the returned read data and working
counters back into the trunk frame, in trunk order and with a new FCS. The top level holds the trunk parser,
two holding buffers, the merge unit and an APB register port. The partition `ring_engine` (window clipping,
sub-frame assembly, segment transmit and receive, round-trip watchdog) is hardened once and placed four times.
Timing is designed on a derated long-life grade (slow corner 7% slower, 0.9 ns transition limit).

![brc_core routed](runs/release_1_4_top_route.png)

The picture is the routed core of release 1.4: four partitions in two rows, the west ones mirrored so that every
partition's bus pins lie near the die's centre, and the top's logic and wiring in the band between them with a
holding buffer at each end, holding buffer 0 at the band's north edge.

## Status

**Release 1.4 is commit `b32971f`.** It was built once by `make signoff NUM_CORES=12 SIGNOFF_JOBS=4` from a clean
clone with an empty `build/`, in 2 h 59 min: both levels from the RTL to GDS with the repair stage after routing,
`signoff` and the project's own checks on each, power at the slow aged corner, and the 22 hand-off views
(runs/release_1_4.rst). The design is **not signed off**:

- `ring_engine`: SIGNOFF FAIL with 27 checks passed. Routing, LVS, DRC, antenna, hold at every corner, gate-level
  simulation, the rtl proof, mutants, crossings, clocks, IR drop and power pass. Failed: setup -0.249 ns at slow
  aged on 5 endpoints (the window end's 16-bit sum; its pending row had been removed when r28e met setup) and the
  record (since recorded from the release). Open: 10 pins over the slew limit.
- `brc_core`: SIGNOFF FAIL with 23 checks passed. Routing, LVS and DRC are clean (release 1.3's short is gone);
  they fail only on the pending rows written for the short, since removed. Global route overflow is 0, hold is
  met at every corner and shift setup, port skew and clock slew pass. Open: setup -0.302 ns at slow aged on 32
  endpoints (the merge's CRC state behind its first-word select), 340 slew pins, 45 antenna nets, and the
  partition's run (levels). The record failed on release 1.3's figures and has since been recorded.
- Own checks: scan shift at both levels, current density (38.2% and 73.5% of the 70% derated limit, averaged over
  the whole workload run), outline and four-state pass. Both clock trunks (218 and 59 misses) and flat timing (func setup -0.302 ns at slow aged, the
  top's worst path; shift -0.130 ns) are open.

Every miss stands in `signoff/pending` with its figure, its cause and the attempts behind it. The pending rows
follow release 1.4, or a later run where one is named, and the table below follows the release.

Release 1.5, meant to lay out the RTL below at both levels, was started twice from a clean clone (commits
`89ae4f0` and `812e2f7`) and stopped both times in the partition's detailed route, 371 and 110 violations after
11 and 14 passes, with each pass taking longer. Its placement of the new partition netlist overflowed the global
route by 1,115 tracks over return buffer 0 and the bottom channel's east end (release 1.4: 170), at 4, 8 and 12
threads alike, where the same netlist with the queue's old constant overflowed by 200. The top was not built, and
nothing was signed off (runs/release_1_5.rst).

### Since release 1.4

These changes came after the release and are not in a finished release. Their figures come from the bench,
from the flow's stage commands at 3 to 12 threads, and from release 1.5's unfinished run (below), not from one
`make signoff`:

- Partition RTL, the window end's sum (`91c8ff0`, `96d9806`): the low half's 16-bit sum as a Kogge-Stone prefix,
  each step's carries and propagates kept so that synthesis does not map it back into a ripple (as a function it
  did: r30, -0.310 ns). Proved equal to the plain add for every input. r31, from synthesis: the sum 12 gates deep
  (21 before) and off the worst paths, but setup -0.316 ns after the stage on a new worst path, the watchdog's
  hold flag into the transmitter's counters (runs/ring_engine_r30.rst).
- Partition RTL, the hold flag (`c96e497`): `hold_active` registered from the next count, with an assertion,
  proved from reset, that it equals `hold_count != 0`. r32 reached global route at +0.034 ns after repair,
  overflow 190; its detailed route was stopped unfinished.
- Partition RTL, LOST (`f6f94a1`): two slots lost on the same edge counted once. `event_lost` is now the number
  of slots lost on the edge, and LOST adds it. The watchdog run lowers WATCHDOG under two running watchdogs so
  that both expire together, and every counter check holds RX_FRAMES plus LOST to the good frames with ring work
  (the RTL before the fix counts 7 for 8).
- Partition RTL, the assembly queue (`bc2121d`): `sl_almost_full` from the write queue at 7 words instead of 5.
  Trunk traffic holds at most 6 words there (queue, staged and packed, after the cycle's write), reached at a
  frame's end behind short datagrams, so at 5 and at 6 a 1,518-byte frame behind such a frame was stopped for a
  cycle at its tenth beat (191 cycles). The bound is derived in the specification (Units of the ring engine) and
  held in a bounded check of 24 cycles from reset behind an abstract parser (`make queue-bound`; a control at
  5 words fails at step 19); an unbounded proof did not close in 40 minutes. The new bench run `full_rate` takes back-to-back 1,518-byte frames of windowed datagrams
  (8 to 774 bytes, one and four rings) and fails on any `trunk_rx_tready` low inside them; it fails on the RTL
  before the change and passes after it.
- RTL assertions (`089d224`): every property that reads two or more edges back also requires reset high at each
  edge that it reads, so none fires after a core reset shorter than its history (the merge's two latency
  properties did, 3.5 cycles after a 3-cycle reset). Assertions only; the netlist does not change. The core_reset
  run now places 32 resets of 2 to 4 cycles in mid-traffic, at header broadcasts and during register writes.
- Top RTL (`43792c9`): the merge's `crc_next` is an XOR of three registers, so no select stands ahead of the CRC
  tree (release 1.4's worst path). t47 at global route on release 1.4's views: +0.044 ns after repair (the
  release: -0.002 ns on the same path); not routed (runs/brc_core_t45.rst).
- Top flow (`e4e1aa0`): the antenna repair on the global route keeps a 50% ratio margin (20% before); judged
  only with a 45% slew margin as well (t46: 42 antenna nets against 45; runs/brc_core_t45.rst).
- Sign-off power (`30fa007`): power, the static IR drop and the current files that the current density check
  reads are taken over the workload's traffic, from its first trunk beat to its last output word (FIGUREs
  `traffic_start_ns` and `traffic_end_ns`, 24,856 cycles). Release 1.4's figures in the table are averages over
  the whole run, 56% of which is the post-reset hold. In an RTL simulation of the workload the non-clock nets
  toggle 2.2 times as often in the window as over the whole run, so the top's grid current density at full load
  may reach about twice release 1.4's 73.5% of the derated limit, over the limit; no routed database has yet
  been measured with the window. A second pair of Metal2 rail stripes in each strap pitch at the top (t51, to
  halve the rails' current) stopped in detailed placement after the tree (DPL-0036, 33 output queue flops).
- Bench: 11 runs (`full_rate` added). The APB checks follow the interface specification's core-reset rules as
  now written (a reset three `pclk` cycles or less before an access ends may come too late to change its
  response; an access whose setup phase begins under two `pclk` cycles after `rst_n` rises is refused, from six
  performed). Two earlier mutant survivors now fail the bench: the inverted prefix propagate (every window of
  every ring rewritten with carry-heavy starts and lengths) and the assembler's data-window wrap term (a later
  datagram's header at every sub-frame offset and its first byte at every lane). 25 stuck-at-0 variants of the
  wrap and no-wrap terms are never true on a selected lane, because a first datagram's header always starts at
  offset 0; this was found by enumerating every placement, not proved.
- Partition grid: core Metal5 straps (g2, two pairs in each SRAM's rows beside the macro) kept global routing as
  before. Release 1.5's first start with them stood at 371 router violations after 11 passes and was stopped,
  and the grid went back to Metal1 rails and TopMetal1 straps with Metal5 only over the SRAMs, a listed miss; the
  second start without them met the same shorts in the same place, so g2 is still to be routed in full
  (runs/ring_engine_g0.rst).
- Tried and not taken: antenna rounds after routing at the top (t45a on release 1.3's route: 20 violations left
  after 8 passes), the partition's stage at 20% slew and capacitance margins (r30m: no fewer slew pins), and a
  0.4 ns setup margin for the partition's repair at global route (r31g: the repair stopped at -1.155 ns).

| target | specification | measured | run |
|---|---|---|---|
| core clock at the slow aged corner, partition | 7.5 ns | -0.249 ns routed and extracted, 5 of 16,245 endpoints (the window end's 16-bit sum; release 1.3 -0.309 ns on 8); met by the same RTL in r28e (+0.047 ns) | release 1.4, ring_engine r28e |
| hold, partition | no miss at any corner | met at every corner, +0.051 ns at worst (fast) | release 1.4 |
| core clock at the slow aged corner, top | as above | -0.302 ns routed and extracted, 32 endpoints (the merge's CRC state; release 1.3 -0.473 ns); shift met | release 1.4 |
| hold, top | no miss at any corner | met at every corner, +0.056 ns at worst | release 1.4 |
| flat timing across both levels | no miss | func setup -0.302 ns at slow aged (the top's worst path; release 1.3 -0.499 ns); shift setup -0.130 ns (`scan_en` into the APB slave, release 1.3 -0.006 ns); hold met at every corner | release 1.4, scripts/flat_timing.tcl |
| parser frame cycles, 1,518 bytes | at most 190 | 190; also back to back behind frames of windowed datagrams on the RTL after release 1.4 (release 1.4's netlist: 191 there) | bench runs workload and full_rate |
| merge frame cycles, 1,518 bytes | at most 190 | 190 | bench run workload |
| windows per ring | 8 to 20, planned 16 | 8 | runs/sizing.rst |
| partition cells | about 17,000 | 35,142 (flow synthesis) | ring_engine r6 |
| top cells of its own | about 13,000 | 19,419 (flow synthesis) | brc_core t13 |
| partition utilization at the floorplan | 56% | 55.9% | ring_engine r7, scripts/check_outline.py |
| outline | 1.6:1, channels at most 40 um | 3,700.20 x 2,315.32 um (1.598:1), channels 35 um | brc_core t13, scripts/check_outline.py |
| scan chains | none longer than 800 flops | partition 8 chains, 5,219 flops, longest 653; top 38 chains, 24,703 flops through both levels, longest 749; shift simulation passes at both levels | release 1.4 |
| global route overflow | none | partition 170, top 0 | release 1.4 |
| detailed routing | no violations | partition 0 after 11 passes; top 0 after 11 passes; both repair stages route clean | release 1.4 |
| antenna | no net over the ratio | partition none; top 45 nets (release 1.3 44) | release 1.4 |
| LVS, equivalence | pass | pass at both levels | release 1.4 |
| DRC | pass | pass at both levels (density not checked by the command) | release 1.4 |
| static IR drop | partition 2.0%, top 1.0%, at full load | partition 0.109%, top 0.294%, averaged over the whole workload run; not yet measured over its traffic | release 1.4 |
| grid current density | at most 70% of the LEF limits | partition 38.2%, top 73.5% of that 70% at worst (26.7% and 51.5% of the LEF limits), every entry matched to its shape, averaged over the whole workload run; not yet measured over its traffic, where the top may exceed the limit | release 1.4, scripts/check_current_density.py |
| clock trunk on Metal4 and Metal5 at 0.40 um | every trunk segment, pin access within 1.04 um | partition 218 misses in 245 trunk nets (release 1.3 279); top 59 in 26 (release 1.3 53) | release 1.4, scripts/clock_trunk_report.py |
| power, activity of the whole workload run | | typical: partition 61.49 mW, top 287.7 mW; slow aged: partition 49.44 mW, top 231.8 mW | release 1.4 |
| bench runs | all pass | release 1.4: 10 of 10, gate-level runs pass at both levels; the RTL after it: 11 of 11 (`full_rate` added) | release 1.4, CI run of `89ae4f0` |
| coverage, brc_core | 90% of lines and branches | 99.3% lines, 97.7% branches | release 1.4 |
| mutants caught, brc_core | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20; three survivors of release 1.2's draw proved equivalent | release 1.4, tests/equivalent_mutants.sh |
| mutants caught, ring_engine | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | release 1.4, runs/mutants.rst |

The figures marked release 1.4 come from its one `make signoff` run on commit `b32971f` (runs/release_1_4.rst,
the run table in runs/runs.csv); release 1.3 (`62d2af1`, runs/release_1_3.rst) is named where a figure is compared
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
report and crossing check), and the reset-release assertions (`2cda081`). Later: the partition's input stages loaded through clock gates (`8340f5b`, r20's timing report) and the output queue's one-hot lane selects (`f391c2e`, t26's and t27's timing reports). After release 1.1: the window end taken in two edges after a window write (`421d6db`, r23d's and r23e's timing reports). After release 1.2: the ring's idle status registered (`70a1158`, r24h's timing report), the merge's edge-8 selects decoded at edge 7 (`c28b4c9`, release 1.1's timing report) and the ring's window write strobes registered (`bb98ce3`, r25's timing report). After release 1.3: the receiver's read pointer copies and the ranking compare's magnitude tree (`60cd31d`, r27's timing report), the receive slices' head load (`cce03f5`, release 1.2's flat timing) and the merge's mask quarter selects (`ec00ffe`, t41's timing report). After release 1.4: the window end's low-half sum as a prefix adder with its steps kept (`91c8ff0`, `96d9806`, release 1.4's and r30's timing reports), the merge's crc_next without the first-word select (`43792c9`, release 1.4's timing report) the watchdog's hold flag registered (`c96e497`, r31's timing report), LOST counting both slots lost on one edge (`f6f94a1`, a bench case) and the assembly queue's almost-full level raised to 7 words (`bc2121d`, a bench case of back-to-back full-size frames).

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
