#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

try:
    import odb
except ImportError:
    # OpenROAD's own interpreter carries the database module
    os.execvp("openroad", ["openroad", "-python", "-no_init", "-no_splash", __file__, *sys.argv[1:]])

SRAM = "RM_IHPSG13_1P_256x64_c2_bm_bist"
KIT_LEF = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms/ihp-sg13g2/lef"
MAX_CHAIN = 800
MAX_CHANNEL_UM = 40.0
MIN_KEEPOUT_UM = 1.0

# Starting utilization of the partition: the synthesized cells with their scan flops, and the SRAMs, over the core,
# read from the floorplan database before placement adds port and repair buffers. Rounding the outline to rows
# and the site grid moves it by a few tenths of a point.
UTILIZATION_PCT = 56.0
UTILIZATION_TOLERANCE_PCT = 1.0

LEVELS = {
    "ring_engine": {
        "top_layer": "TopMetal1",
        "srams": 4,
        # slot 0 of each role mirrored, so that both SRAMs of a role face the channel between them
        "sram_orientation": [(r"g_slot\\?\[0", "MX"), (r"g_slot\\?\[1", "R0")],
        "chains": 8,
        # edge in the partition's own frame, and where along it
        "pins": [(r"(bc|mr|rr|sl|cfg)_.*", "south", "column"), (r"seg_.*", "south", "east_half")],
    },
    "brc_core": {
        "top_layer": "TopMetal2",
        "srams": 2,
        "chains": 38,
        "pins": [(r"trunk_.*", "west", None), (r"seg\d_.*", "east", None),
                 (r"(apb_.*|clk|pclk|rst_n|presetn)", "north", None), (r"scan_.*", "south", None)],
        "partitions": {"u_ring0": ("MY", "north", "west"), "u_ring1": ("R0", "north", "east"),
                       "u_ring2": ("R180", "south", "west"), "u_ring3": ("MX", "south", "east")},
    },
}


class MissingInput(Exception):
    pass


class Report:
    def __init__(self):
        self.misses = 0

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        self.misses += not passed


# INPUTS

def flow_settings(config):
    if not config.is_file():
        raise MissingInput(f"no flow configuration {config}")
    printer = "print:\n\t@echo MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER)\n\t@echo SCAN_CHAINS=$(SCAN_CHAINS)\n"
    run = subprocess.run(["make", "--no-print-directory", "-s", "-f", str(config), "-f", "-", "print"],
                         input=printer, capture_output=True, text=True)
    if run.returncode:
        raise MissingInput(f"make could not read {config}: {run.stderr.strip()}")
    settings = dict(line.split("=", 1) for line in run.stdout.splitlines() if "=" in line)
    for name in ("MAX_ROUTING_LAYER", "SCAN_CHAINS"):
        if not settings.get(name, "").strip():
            raise MissingInput(f"{config} sets no {name}")
    return settings


def load(path, extra_lefs=()):
    if not path.is_file():
        raise MissingInput(f"no database {path}")
    db = odb.dbDatabase.create()
    if path.suffix == ".def":
        lefs = [KIT_LEF / "sg13g2_tech.lef", KIT_LEF / "sg13g2_stdcell.lef", KIT_LEF / f"{SRAM}.lef", *extra_lefs]
        for lef in lefs:
            if not lef.is_file():
                raise MissingInput(f"no LEF {lef}")
            odb.read_lef(db, str(lef))
        odb.read_def(db.getTech(), str(path))
    else:
        odb.read_db(db, str(path))
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise MissingInput(f"{path} holds no design")
    return chip.getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return [microns(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]


# UTILIZATION

def physical_only(master):
    return master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL") or \
        master.getType().startswith("ENDCAP") or re.match(r"sg13g2_(fill|decap)_", master.getName())


def check_utilization(block, report):
    core = box_um(block, block.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not physical_only(master):
            used += microns(block, master.getWidth()) * microns(block, master.getHeight())
    share = 100.0 * used / core_area
    report.item("utilization", abs(share - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
                f"{share:.1f}% of {core_area / 1e6:.3f} mm2 of core, cells and macros at the floorplan "
                f"(target {UTILIZATION_PCT:g} +- {UTILIZATION_TOLERANCE_PCT:g})")


# MACROS

def keepouts(block):
    boxes = [box_um(block, blockage.getBBox()) for blockage in block.getBlockages() if not blockage.isSoft()]
    for inst in block.getInsts():
        halo = inst.getHalo()
        if inst.getMaster().isBlock() and halo is not None:
            x0, y0, x1, y1 = box_um(block, inst.getBBox())
            boxes.append([x0 - microns(block, halo.xMin()), y0 - microns(block, halo.yMin()),
                          x1 + microns(block, halo.xMax()), y1 + microns(block, halo.yMax())])
    return boxes


def check_macros(block, level, report):
    target = LEVELS[level]
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    srams = [inst for inst in macros if inst.getMaster().getName() == SRAM]
    report.item("srams", len(srams) == target["srams"], f"{len(srams)} placed (plan: {target['srams']})")
    plan = target.get("sram_orientation", [(r".*", "R0")])
    turned = []
    for inst in srams:
        wanted = next((orient for pattern, orient in plan if re.search(pattern, inst.getName())), None)
        if inst.getOrient() != wanted:
            turned.append(f"{inst.getName()} {inst.getOrient()} (plan: {wanted})")
    report.item("sram_orientation", not turned, "as planned: " + ", ".join(sorted({o for _, o in plan}))
                if not turned else ", ".join(turned))

    unplaced = [inst.getName() for inst in macros if not inst.isPlaced()]
    report.item("macros_placed", not unplaced, f"{len(macros)} macros" if not unplaced else "unplaced: " + ", ".join(unplaced))

    core = box_um(block, block.getCoreArea())
    regions = keepouts(block)
    bare = []
    for inst in macros:
        box = box_um(block, inst.getBBox())
        needed = [side for side in range(4) if abs(box[side] - core[side]) >= MIN_KEEPOUT_UM]
        covered = any(all(region[side] <= box[side] if side < 2 else region[side] >= box[side] for side in range(4))
                      and all(abs(region[side] - box[side]) >= MIN_KEEPOUT_UM for side in needed) for region in regions)
        if not covered:
            bare.append(inst.getName())
    report.item("keepouts", not bare, f"every macro has a keep-out of at least {MIN_KEEPOUT_UM:g} um on each side away from the core edge"
                if not bare else "no keep-out around " + ", ".join(bare))

    intruders = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or physical_only(inst.getMaster()) or not inst.isPlaced():
            continue
        x0, y0, x1, y1 = box_um(block, inst.getBBox())
        if any(x0 < region[2] and x1 > region[0] and y0 < region[3] and y1 > region[1] for region in regions):
            intruders += 1
    report.item("keepouts_clear", intruders == 0, f"{intruders} standard cells inside keep-outs")
    return macros


def check_partitions(block, macros, report):
    die = box_um(block, block.getDieArea())
    middle_x = (die[0] + die[2]) / 2
    middle_y = (die[1] + die[3]) / 2
    found = {inst.getName(): inst for inst in macros if inst.getMaster().getName() == "ring_engine"}
    boxes = {}
    for name, (orient, row, column) in LEVELS["brc_core"]["partitions"].items():
        inst = found.get(name)
        if inst is None:
            report.item(f"partition/{name}", False, "not in the database")
            continue
        box = box_um(block, inst.getBBox())
        boxes[name] = box
        where = ("north" if (box[1] + box[3]) / 2 > middle_y else "south", "west" if (box[0] + box[2]) / 2 < middle_x else "east")
        report.item(f"partition/{name}", inst.getOrient() == orient and where == (row, column),
                    f"{inst.getOrient()} {where[0]}-{where[1]} (plan: {orient} {row}-{column})")
    if len(boxes) != 4:
        report.item("channels", False, "the four partitions are not all placed")
        return
    ring = boxes
    channels = {
        "west edge": min(ring["u_ring0"][0], ring["u_ring2"][0]) - die[0],
        "east edge": die[2] - max(ring["u_ring1"][2], ring["u_ring3"][2]),
        "north edge": die[3] - max(ring["u_ring0"][3], ring["u_ring1"][3]),
        "south edge": min(ring["u_ring2"][1], ring["u_ring3"][1]) - die[1],
        "north partitions": ring["u_ring1"][0] - ring["u_ring0"][2],
        "south partitions": ring["u_ring3"][0] - ring["u_ring2"][2],
    }
    wide = {name: width for name, width in channels.items() if not 0 <= width <= MAX_CHANNEL_UM}
    report.item("channels", not wide, ", ".join(f"{name} {width:.1f} um" for name, width in channels.items())
                + f" (at most {MAX_CHANNEL_UM:g})")


# PINS

def pin_side(block, bterm):
    pins = bterm.getBPins()
    if not pins or not pins[0].getBoxes():
        return None, None
    die = box_um(block, block.getDieArea())
    box = box_um(block, pins[0].getBoxes()[0])
    for side, index in (("west", 0), ("south", 1), ("east", 2), ("north", 3)):
        if abs(box[index] - die[index]) < 0.01:
            return side, (box[0] + box[2]) / 2 if side in ("south", "north") else (box[1] + box[3]) / 2
    return "inside", None


def check_pins(block, level, macros, report):
    die = box_um(block, block.getDieArea())
    srams = [box_um(block, inst.getBBox()) for inst in macros if inst.getMaster().getName() == SRAM]
    regions = keepouts(block)
    column_east = max([region[2] for region in regions for sram in srams
                       if region[0] <= sram[0] and region[2] >= sram[2]] + [sram[2] for sram in srams] or [die[2]])
    for pattern, side, span in LEVELS[level]["pins"]:
        ports = [bterm for bterm in block.getBTerms() if bterm.getSigType() == "SIGNAL" and re.fullmatch(pattern, bterm.getName())]
        wrong = []
        for bterm in ports:
            found, along = pin_side(block, bterm)
            if found != side:
                wrong.append(f"{bterm.getName()} {found or 'unplaced'}")
            elif span == "column" and along > column_east:
                wrong.append(f"{bterm.getName()} at x {along:.1f}, east of the SRAM column ({column_east:.1f})")
            elif span == "east_half" and along < (die[0] + die[2]) / 2:
                wrong.append(f"{bterm.getName()} at x {along:.1f}, west of the edge's middle")
        where = side + (" under the SRAM column" if span == "column" else " east half" if span == "east_half" else "")
        report.item(f"pins/{pattern}", ports and not wrong,
                    f"{len(ports)} ports on the {where}" if ports and not wrong else
                    "no port matches" if not ports else f"{len(wrong)} of {len(ports)} misplaced: " + "; ".join(wrong[:4]))


# ROUTING LAYERS

def check_layers(block, level, settings, report):
    target = LEVELS[level]["top_layer"]
    tech = block.getTech()
    configured = settings["MAX_ROUTING_LAYER"].strip()
    report.item("routing/config", configured == target, f"MAX_ROUTING_LAYER = {configured} (plan: {target})")
    limit = tech.findLayer(target).getRoutingLevel()
    held = block.getMaxRoutingLayer()
    if held > 0:
        report.item("routing/database", held == limit, f"database routes up to level {held} (plan: {target}, level {limit})")
    high = [bterm.getName() for bterm in block.getBTerms() for pin in bterm.getBPins() for box in pin.getBoxes()
            if box.getTechLayer() is not None and box.getTechLayer().getRoutingLevel() > limit]
    report.item("routing/pins", not high, f"every pin at or below {target}" if not high else "above it: " + ", ".join(high[:4]))


# SCAN CHAINS

def is_scan_flop(inst):
    return inst.findITerm("SCD") is not None and inst.findITerm("SCE") is not None


def is_repeater(inst):
    master = inst.getMaster()
    if master.isBlock() or master.isSequential():
        return False
    signals = [mterm for mterm in master.getMTerms() if mterm.getSigType() == "SIGNAL"]
    return sorted(mterm.getIoType() for mterm in signals) == ["INPUT", "OUTPUT"]


def reach(net):
    """The scan inputs and scan output ports that a net drives, through buffers and inverters that repair inserted."""
    loads, outputs, nets, seen = [], [], [net], set()
    while nets:
        net = nets.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        outputs += [bterm.getName() for bterm in net.getBTerms() if re.fullmatch(r"scan_out\[\d+\]", bterm.getName())]
        for iterm in net.getITerms():
            inst = iterm.getInst()
            name = iterm.getMTerm().getName()
            if name == "SCD" and is_scan_flop(inst):
                loads.append(iterm)
            elif inst.getMaster().isBlock() and re.fullmatch(r"scan_in\[\d+\]", name):
                loads.append(iterm)
            elif iterm.isInputSignal() and is_repeater(inst):
                nets += [other.getNet() for other in inst.getITerms() if other.isOutputSignal()]
    return loads, outputs


def trace_chains(block):
    """{index: (flops, [(instance, block pin index)], end port)}."""
    chains = {}
    for bterm in block.getBTerms():
        match = re.fullmatch(r"scan_in\[(\d+)\]", bterm.getName())
        if not match:
            continue
        net = bterm.getNet()
        flops = 0
        crossings = []
        end = None
        seen = set()
        while net is not None and net.getId() not in seen:
            seen.add(net.getId())
            loads, outputs = reach(net)
            if outputs and not loads:
                end = outputs[0]
                break
            if len(loads) != 1:
                end = f"a fork or dead end after {flops} flops"
                break
            inst = loads[0].getInst()
            if not inst.getMaster().isBlock():
                flops += 1
                net = inst.findITerm("Q").getNet()
            else:
                pin = re.search(r"\d+", loads[0].getMTerm().getName()).group()
                crossings.append((inst.getName(), int(pin)))
                out = inst.findITerm(f"scan_out[{pin}]")
                net = out.getNet() if out is not None else None
        chains[int(match.group(1))] = (flops, crossings, end)
    return chains


def check_scan(block, level, settings, block_paths, report):
    counts = [int(count) for count in re.findall(r":(\d+)", settings["SCAN_CHAINS"])]
    chains = trace_chains(block)
    own = {index: chain for index, chain in chains.items() if chain[0] and not chain[1]}
    through = {index: chain for index, chain in chains.items() if chain[1]}
    broken = {index: chain[2] for index, chain in chains.items() if chain[0] or chain[1]
              if not (chain[2] or "").startswith("scan_out")}
    report.item("scan/stitched", bool(own) and not broken, f"{len(own)} own chains, {len(through)} through partitions"
                if own and not broken else "no stitched chain" if not own else
                "; ".join(f"scan_in[{index}] ends in {end}" for index, end in broken.items()))
    report.item("scan/own_chains", len(own) == sum(counts), f"{len(own)} (SCAN_CHAINS = {settings['SCAN_CHAINS'].strip()})")
    report.item("scan/chains", len(own) + len(through) == LEVELS[level]["chains"],
                f"{len(own) + len(through)} at this level (plan: {LEVELS[level]['chains']})")

    block_lengths = {}
    lengths = {}
    for index, (flops, crossings, _) in chains.items():
        length = flops
        for name, pin in crossings:
            master = block.findInst(name).getMaster().getName()
            if master not in block_lengths:
                if master not in block_paths:
                    raise MissingInput(f"chain scan_in[{index}] passes {name}, a {master} with no database (--block {master}=PATH)")
                block_lengths[master] = {key: chain[0] for key, chain in trace_chains(load(block_paths[master])).items()}
            length += block_lengths[master].get(pin, 0)
        lengths[index] = length
    longest = max(lengths.values(), default=0)
    report.item("scan/length", 0 < longest <= MAX_CHAIN, f"longest chain {longest} flops (at most {MAX_CHAIN})")

    stitched = sum(chain[0] for chain in chains.values())
    flops = sum(1 for inst in block.getInsts() if is_scan_flop(inst))
    report.item("scan/coverage", stitched == flops, f"{stitched} of {flops} scan flops on a chain")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed database and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--database", type=Path, help="placed .odb or .def (default build/LEVEL/3_place.odb)")
    parser.add_argument("--floorplan", type=Path,
                        help="floorplan database for the starting utilization (default 2_floorplan.odb beside the placed one)")
    parser.add_argument("--config", type=Path, help="flow configuration (default flow/LEVEL/config.mk)")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=PATH",
                        help="placed database of a partition whose chains the top's pass through (default ring_engine=build/ring_engine/3_place.odb)")
    options = parser.parse_args()

    database = options.database or Path(f"build/{options.level}/3_place.odb")
    config = options.config or Path(f"flow/{options.level}/config.mk")
    block_paths = {"ring_engine": Path("build/ring_engine/3_place.odb")}
    block_paths.update((name, Path(path)) for name, path in (entry.split("=", 1) for entry in options.block))
    report = Report()
    try:
        settings = flow_settings(config)
        extra = [Path("build/ring_engine/ring_engine.lef")] if options.level == "brc_core" else []
        block = load(database, extra)
        print(f"check_floorplan: {options.level} from {database} and {config}")
        if options.level == "ring_engine":
            floorplan = options.floorplan or database.with_name("2_floorplan.odb")
            check_utilization(load(floorplan), report)
        macros = check_macros(block, options.level, report)
        if options.level == "brc_core":
            check_partitions(block, macros, report)
        check_pins(block, options.level, macros, report)
        check_layers(block, options.level, settings, report)
        check_scan(block, options.level, settings, block_paths, report)
    except MissingInput as error:
        print(f"check_floorplan: ERROR: {error}")
        return 2
    print(f"check_floorplan: {'FAIL' if report.misses else 'PASS'}, {report.misses} misses")
    return 1 if report.misses else 0


if __name__ == "__main__":
    code = main()
    sys.stdout.flush()
    # OpenROAD's interpreter turns every sys.exit into status 1
    os._exit(code)
