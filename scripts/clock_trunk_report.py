#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
from pathlib import Path

try:
    import odb
except ImportError:
    # OpenROAD's own interpreter carries the database module
    os.execvp("openroad", ["openroad", "-python", "-no_init", "-no_splash", __file__, *sys.argv[1:]])

KIT_LEF = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms/ihp-sg13g2/lef"
SRAM = "RM_IHPSG13_1P_256x64_c2_bm_bist"
TRUNK_LAYERS = ("Metal4", "Metal5")
PARTITION = "ring_engine"
CLOCK_PIN = "clk"

# Every route leaves and enters a pin on a lower layer, and the router tapers a non-default rule back to the
# layer's own width at a pin. So a wire, via or patch off the trunk layers or below the rule's width passes as
# pin access when it lies within this distance of one pin of its net; anywhere else it fails.
# Derived in the specification's section Trunk pin access
PIN_ACCESS_UM = 1.04

# dbWireDecoder gives a patch's corners only through output arguments, which Python cannot pass. The wire's
# own opcode stream holds them: the patch opcode carries the first delta and three operands follow it.
RECT_OPCODE = 14
OPCODE_MASK = 0x1F


class MissingInput(Exception):
    pass


# INPUTS

def trunk_widths(path):
    """{layer: width in um} of the trunk layers in the grade's non-default rule."""
    if not path.is_file():
        raise MissingInput(f"no clock trunk rule {path} (make grade)")
    match = re.search(r"-width\s+\{([^}]*)\}", path.read_text())
    if not match:
        raise MissingInput(f"{path} gives no -width list")
    words = match.group(1).split()
    if len(words) % 2:
        raise MissingInput(f"{path}: cannot parse the width list '{match.group(1)}'")
    widths = {}
    for layer, width in zip(words[::2], words[1::2]):
        try:
            widths[layer] = float(width)
        except ValueError:
            raise MissingInput(f"{path}: width of {layer} is not a number: {width}") from None
    missing = [layer for layer in TRUNK_LAYERS if layer not in widths]
    if missing:
        raise MissingInput(f"{path} gives no width for {', '.join(missing)}")
    return {layer: widths[layer] for layer in TRUNK_LAYERS}


def load(path, extra_lefs):
    if not path.is_file():
        raise MissingInput(f"no database {path}")
    db = odb.dbDatabase.create()
    if path.suffix == ".def":
        for lef in [KIT_LEF / "sg13g2_tech.lef", KIT_LEF / "sg13g2_stdcell.lef", KIT_LEF / f"{SRAM}.lef", *extra_lefs]:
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


# CLOCK TREE

def signal_terms(master):
    return [mterm for mterm in master.getMTerms() if mterm.getSigType() in ("SIGNAL", "CLOCK")]


def is_repeater(inst):
    master = inst.getMaster()
    if master.isBlock() or master.isSequential():
        return False
    return sorted(mterm.getIoType() for mterm in signal_terms(master)) == ["INPUT", "OUTPUT"]


def is_diode(inst):
    master = inst.getMaster()
    return master.getType() == "CORE_ANTENNACELL" or not any(mterm.getIoType() == "OUTPUT" for mterm in signal_terms(master))


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.getIoType() == "INPUT" and not is_diode(iterm.getInst())]


def outputs(inst):
    return [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]


def clock_tree(block):
    """The nets reached from the clock port through repeaters, each with its depth, in the order found."""
    port = block.findBTerm(CLOCK_PIN)
    if port is None or port.getNet() is None:
        raise MissingInput(f"the design has no connected port {CLOCK_PIN}")
    found = {}
    queue = [(port.getNet(), 0)]
    while queue:
        net, depth = queue.pop(0)
        if net.getId() in found:
            continue
        found[net.getId()] = (net, depth)
        for iterm in loads(net):
            if is_repeater(iterm.getInst()):
                queue += [(following, depth + 1) for following in outputs(iterm.getInst())]
    return list(found.values())


def partition_trunk(tree):
    """Every net of the tree that drives only repeaters: the leaf nets, which drive sinks, are left out."""
    trunk, leaves = [], []
    for net, depth in tree:
        sinks = [iterm for iterm in loads(net) if not is_repeater(iterm.getInst())]
        (leaves if sinks else trunk).append((net, depth))
    return trunk, leaves


def top_trunk(block, tree):
    """Every net of the tree from which a partition's clock pin is reached through repeaters."""
    partitions = [inst for inst in block.getInsts() if inst.getMaster().getName() == PARTITION]
    if not partitions:
        raise MissingInput(f"the design has no {PARTITION} instance")
    reaches = {}

    def reached(net, seen):
        if net.getId() in reaches:
            return reaches[net.getId()]
        if net.getId() in seen:
            return set()
        seen.add(net.getId())
        found = {iterm.getInst().getName() for iterm in net.getITerms()
                 if iterm.getInst().getMaster().getName() == PARTITION and iterm.getMTerm().getName() == CLOCK_PIN}
        for iterm in loads(net):
            if is_repeater(iterm.getInst()):
                for following in outputs(iterm.getInst()):
                    found |= reached(following, seen)
        reaches[net.getId()] = found
        return found

    trunk, others = [], []
    for net, depth in tree:
        (trunk if reached(net, set()) else others).append((net, depth))
    missed = sorted({inst.getName() for inst in partitions} - set().union(*(reaches.get(net.getId(), set()) for net, _ in tree)))
    return trunk, others, missed


# WIRES

def um(block, value):
    return value / block.getDbUnitsPerMicron()


def distance(point, box):
    x, y = point
    return math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3]))


def pin_boxes(block, net):
    boxes = []
    for iterm in net.getITerms():
        box = iterm.getBBox()
        boxes.append((f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}",
                      [um(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]))
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        boxes.append((bterm.getName(), [um(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]))
    return boxes


def nearest_pin(pins, points):
    """The pin that holds all the points most closely, and the farthest of them from it."""
    best = (math.inf, None)
    for name, box in pins:
        farthest = max(distance(point, box) for point in points)
        best = min(best, (farthest, name), key=lambda entry: entry[0])
    return best


def patches(wire):
    """The corners, as deltas from the point before, of each patch in the wire's opcode stream."""
    found = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & OPCODE_MASK == RECT_OPCODE:
            found.append(tuple(wire.getData(index + offset) for offset in range(4)))
    return found


def pieces(block, net):
    """Every wire, via and patch of a net's routing, as (kind, layer, width, length, points, text)."""
    wire = net.getWire()
    if wire is None:
        return []
    rects = patches(wire)
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    found = []
    layer = rule = point = None
    rect_count = 0
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer, rule, point = decoder.getLayer(), None, None
            if opcode == odb.dbWireDecoder.VWIRE:
                found.append(("virtual", layer.getName(), 0.0, 0.0, [], "virtual wire"))
        elif opcode == odb.dbWireDecoder.RULE:
            rule = decoder.getRule()
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            values = decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
            following = (um(block, values[0]), um(block, values[1]))
            if point is not None and following != point:
                width = um(block, rule.getWidth() if rule is not None else layer.getWidth())
                length = abs(following[0] - point[0]) + abs(following[1] - point[1])
                found.append(("wire", layer.getName(), width, length, [point, following],
                              f"({point[0]:.2f}, {point[1]:.2f}) ({following[0]:.2f}, {following[1]:.2f})"))
            point = following
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            if point is None:
                raise MissingInput(f"net {net.getName()}: a via with no point before it")
            below, above = via.getBottomLayer().getName(), via.getTopLayer().getName()
            found.append(("via", f"{below}-{above}", 0.0, 0.0, [point], f"{via.getName()} at ({point[0]:.2f}, {point[1]:.2f})"))
            layer = via.getTopLayer() if layer is not None and layer.getName() == below else via.getBottomLayer()
            # A path keeps its non-default rule through a via, onto the next layer
            if rule is not None:
                rule = rule.getNonDefaultRule().getLayerRule(layer) if rule.getNonDefaultRule() is not None else None
        elif opcode == odb.dbWireDecoder.RECT:
            if point is None or rect_count >= len(rects):
                raise MissingInput(f"net {net.getName()}: cannot read the corners of patch {rect_count + 1}")
            x1, y1, x2, y2 = (um(block, value) for value in rects[rect_count])
            rect_count += 1
            corners = [(point[0] + x1, point[1] + y1), (point[0] + x2, point[1] + y2)]
            found.append(("patch", layer.getName(), 0.0, 0.0, corners,
                          f"{abs(x2 - x1):.2f} x {abs(y2 - y1):.2f} at ({corners[0][0]:.2f}, {corners[0][1]:.2f})"))
    if rect_count != len(rects):
        raise MissingInput(f"net {net.getName()}: {len(rects)} patches in the wire but {rect_count} decoded")
    for swire in net.getSWires():
        for box in swire.getWires():
            name = box.getTechLayer().getName() if box.getTechLayer() is not None else "via"
            found.append(("special", name, 0.0, 0.0, [], f"({um(block, box.xMin()):.2f}, {um(block, box.yMin()):.2f}) "
                          f"({um(block, box.xMax()):.2f}, {um(block, box.yMax()):.2f})"))
    return found


def judge(piece, widths, pins):
    """'trunk', 'pin access' or a reason for failing."""
    kind, layer, width, length, points, _ = piece
    if kind == "wire" and layer in widths and width >= widths[layer] - 1e-6:
        return "trunk"
    if kind == "via" and all(name in widths for name in layer.split("-")):
        return "trunk"
    if kind == "patch" and layer in widths:
        return "trunk"
    if kind in ("special", "virtual"):
        return f"{kind} wiring on a clock trunk net"
    farthest, pin = nearest_pin(pins, points)
    if farthest <= PIN_ACCESS_UM:
        return "pin access"
    where = f"{farthest:.1f} um from {pin}" if pin else "on a net with no pin"
    if kind == "wire" and layer in widths:
        return f"{width:.3f} um wide, under the rule's {widths[layer]:.3f} um, {where}"
    return f"off {' and '.join(TRUNK_LAYERS)}, {where}"


# REPORT

def report_net(block, net, depth, widths, lines, totals, failures):
    found = pieces(block, net)
    pins = pin_boxes(block, net)
    ndr = net.getNonDefaultRule()
    wire_length = sum(piece[3] for piece in found)
    lines.append(f"NET {net.getName()}  depth {depth}  rule {ndr.getName() if ndr else 'none'}  pins {len(pins)}  "
                 f"wire {wire_length:.2f} um")
    if not found:
        lines.append("  no routing")
        failures.append((net.getName(), "no routing", ""))
        return
    for piece in found:
        kind, layer, width, length, _, text = piece
        verdict = judge(piece, widths, pins)
        size = f"{width:6.3f} {length:9.2f} um" if kind == "wire" else " " * 19
        lines.append(f"  {kind:8s}{layer:16s}{size}  {text}  {'FAIL ' + verdict if verdict not in ('trunk', 'pin access') else verdict}")
        key = (verdict if verdict in ("trunk", "pin access") else "fail", kind)
        count, total = totals.get(key, (0, 0.0))
        totals[key] = (count + 1, total + length)
        if verdict not in ("trunk", "pin access"):
            failures.append((net.getName(), verdict, f"{kind} {layer} {text}"))


def main():
    parser = argparse.ArgumentParser(description="Report the layer and width of every clock trunk wire of a routed database.")
    parser.add_argument("level", choices=(PARTITION, "brc_core"))
    parser.add_argument("--database", type=Path, required=True, help="routed .odb, or .def with the kit's LEFs")
    parser.add_argument("--lef", type=Path, action="append", default=[], help="further LEF for a .def (the partition's at the top)")
    parser.add_argument("--rule", type=Path, default=Path("build/grade/clock_trunk_ndr.tcl"), help="the grade's clock trunk rule")
    parser.add_argument("--report", type=Path, help="write the full report here; the summary always goes to the output")
    options = parser.parse_args()

    lines = []
    try:
        widths = trunk_widths(options.rule)
        block = load(options.database, options.lef)
        tree = clock_tree(block)
        missed = []
        if options.level == PARTITION:
            trunk, others = partition_trunk(tree)
            scope = f"from port {CLOCK_PIN} down to the nets that drive the leaf buffers"
        else:
            trunk, others, missed = top_trunk(block, tree)
            scope = f"from port {CLOCK_PIN} to the {CLOCK_PIN} pins of the {PARTITION} instances"
        rule_text = ", ".join(f"{layer} at {width:.3f} um or wider" for layer, width in widths.items())
        lines += [f"clock trunk report: {options.level} from {options.database}",
                  f"rule: {rule_text} ({options.rule}); anything else within {PIN_ACCESS_UM:g} um of a pin of its net is pin access",
                  f"trunk nets {scope}: {len(trunk)} of {len(tree)} clock nets; the other {len(others)} are not judged", ""]
        totals, failures = {}, []
        for net, depth in trunk:
            report_net(block, net, depth, widths, lines, totals, failures)
        if not trunk:
            failures.append(("", "no trunk net found", ""))
        for name in missed:
            failures.append((name, f"its {CLOCK_PIN} pin is not reached from port {CLOCK_PIN} through repeaters", ""))
    except MissingInput as error:
        print(f"clock_trunk: ERROR: {error}")
        return 2

    summary = ["", "SUMMARY"]
    for key in sorted(totals):
        count, length = totals[key]
        summary.append(f"  {key[0]:10s} {key[1]:8s} {count:6d}" + (f"  {length:10.2f} um" if key[1] == "wire" else ""))
    failed_nets = sorted({name for name, _, _ in failures if name})
    summary.append(f"  {len(failures)} misses, in {len(failed_nets)} of {len(trunk)} trunk nets")
    for name, reason, where in failures[:20]:
        summary.append(f"  FAIL {name + ': ' if name else ''}{reason}" + (f" ({where})" if where else ""))
    if len(failures) > 20:
        summary.append(f"  ... and {len(failures) - 20} more in the report")
    verdict = "FAIL" if failures else "PASS"
    summary.append(f"clock_trunk: {verdict}, {options.level}, {len(trunk)} trunk nets, {len(failures)} misses")

    text = "\n".join(lines + summary) + "\n"
    if options.report:
        options.report.parent.mkdir(parents=True, exist_ok=True)
        options.report.write_text(text)
        print("\n".join(lines[:3] + summary))
        print(f"full report: {options.report}")
    else:
        print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    code = main()
    sys.stdout.flush()
    # OpenROAD's interpreter turns every sys.exit into status 1
    os._exit(code)
