#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

try:
    import odb
except ImportError:
    # OpenROAD's own interpreter carries the database module
    os.execvp("openroad", ["openroad", "-python", "-no_init", "-no_splash", __file__, *sys.argv[1:]])

CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
TABLE_HEADER = ["layer", "type", "dc_current_density", "limit_70pct", "unit"]
UNITS = {"routing": "mA/um", "cut": "mA/cut"}
KIT_LEF = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms/ihp-sg13g2/lef"
SRAM = "RM_IHPSG13_1P_256x64_c2_bm_bist"
BIN_UM = 20.0
SNAP_UM = 0.005


class MissingInput(Exception):
    pass


# INPUTS

def read_table(path):
    """{layer: (type, limit at 70%)} from the grade's current-density table."""
    if not path.is_file():
        raise MissingInput(f"no current-density table {path} (make grade)")
    rows = [row for row in csv.reader(line for line in path.read_text().splitlines() if not line.startswith("#"))]
    if not rows or rows[0] != TABLE_HEADER:
        raise MissingInput(f"{path}: the header is not {','.join(TABLE_HEADER)}")
    limits = {}
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(TABLE_HEADER) or row[1] not in UNITS or row[4] != UNITS[row[1]]:
            raise MissingInput(f"{path}: cannot parse row {number}: {','.join(row)}")
        try:
            limits[row[0]] = (row[1], float(row[3]))
        except ValueError:
            raise MissingInput(f"{path}: row {number} has no number for the limit") from None
    if not limits:
        raise MissingInput(f"{path} lists no layer")
    return limits


def load(path):
    if not path.is_file():
        raise MissingInput(f"no database {path}")
    db = odb.dbDatabase.create()
    if path.suffix == ".def":
        for lef in (KIT_LEF / "sg13g2_tech.lef", KIT_LEF / "sg13g2_stdcell.lef", KIT_LEF / f"{SRAM}.lef"):
            if not lef.is_file():
                raise MissingInput(f"no LEF {lef}")
            odb.read_lef(db, str(lef))
        odb.read_def(db.getTech(), str(path))
    else:
        odb.read_db(db, str(path))
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise MissingInput(f"{path} holds no design")
    return db.getChip().getBlock()


def file_name(net):
    """The name that the sign-off's ir check gives a net's files."""
    return re.sub(r"[^\w.!-]", "_", net)


# SHAPES OF A SUPPLY NET

class Shapes:
    """A net's wires and pins by layer, and its vias by their two metal layers, in bins for lookup."""

    def __init__(self, block, net):
        self.scale = block.getDbUnitsPerMicron()
        self.wires = defaultdict(lambda: defaultdict(list))
        self.vias = defaultdict(lambda: defaultdict(list))
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    cuts = sum(1 for cut in via.getBoxes() if cut.getTechLayer() is not None and cut.getTechLayer().getType() == "CUT")
                    key = (via.getBottomLayer().getName(), via.getTopLayer().getName())
                    self.add(self.vias[key], self.box(box), (self.box(box), cuts, via.getName()))
                else:
                    self.add(self.wires[box.getTechLayer().getName()], self.box(box), self.box(box))
        for iterm in net.getITerms():
            for layer, rect in iterm.getGeometries():
                if layer.getType() == "ROUTING":
                    self.add(self.wires[layer.getName()], self.box(rect), self.box(rect))
        for bterm in net.getBTerms():
            for pin in bterm.getBPins():
                for box in pin.getBoxes():
                    if box.getTechLayer() is not None:
                        self.add(self.wires[box.getTechLayer().getName()], self.box(box), self.box(box))

    def box(self, rect):
        return tuple(value / self.scale for value in (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))

    @staticmethod
    def add(bins, box, item):
        for column in range(int(box[0] // BIN_UM), int(box[2] // BIN_UM) + 1):
            for row in range(int(box[1] // BIN_UM), int(box[3] // BIN_UM) + 1):
                bins[(column, row)].append(item)

    @staticmethod
    def inside(point, box):
        return box[0] - SNAP_UM <= point[0] <= box[2] + SNAP_UM and box[1] - SNAP_UM <= point[1] <= box[3] + SNAP_UM

    def width(self, layer, start, end):
        """The width across the current of the widest shape that holds the segment, or None."""
        middle = ((start[0] + end[0]) / 2, (start[1] + end[1]) / 2)
        candidates = self.wires[layer].get((int(middle[0] // BIN_UM), int(middle[1] // BIN_UM)), [])
        across = 3 if abs(end[0] - start[0]) >= abs(end[1] - start[1]) else 2
        holding = [box for box in candidates if self.inside(start, box) and self.inside(end, box)]
        if not holding:
            # A segment that runs from one shape into the next: judge it by the shape at its middle.
            holding = [box for box in candidates if self.inside(middle, box)]
        if not holding:
            return None
        return max(box[across] - box[across - 2] for box in holding)

    def holding(self, layer, point):
        candidates = self.wires[layer].get((int(point[0] // BIN_UM), int(point[1] // BIN_UM)), [])
        return [box for box in candidates if self.inside(point, box)]

    @staticmethod
    def touch(first, second):
        return (first[0] - SNAP_UM <= second[2] and second[0] - SNAP_UM <= first[2]
                and first[1] - SNAP_UM <= second[3] and second[1] - SNAP_UM <= first[3])

    def via(self, lower, upper):
        """(cuts, name, distance) of the via between the lower and the upper (layer, node), or None."""
        layers = (lower[0], upper[0])
        for point in (upper[1], lower[1]):
            for box, cuts, name in self.vias[layers].get((int(point[0] // BIN_UM), int(point[1] // BIN_UM)), []):
                if self.inside(point, box):
                    return cuts, name, 0.0

        # The solver puts its nodes at its own pitch along a shape, so the two nodes of a via can both lie
        # beside it (up to a few um on the cell rails). Such a via joins the two shapes that hold the nodes.
        below = self.holding(*lower)
        above = self.holding(*upper)
        if not below or not above:
            return None
        found = {}
        for point in (lower[1], upper[1]):
            column, row = int(point[0] // BIN_UM), int(point[1] // BIN_UM)
            for near in [(column + x, row + y) for x in (-1, 0, 1) for y in (-1, 0, 1)]:
                for box, cuts, name in self.vias[layers].get(near, []):
                    if any(self.touch(box, shape) for shape in below) and any(self.touch(box, shape) for shape in above):
                        middle = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
                        distance = max(abs(middle[0] - node[0]) + abs(middle[1] - node[1]) for node in (lower[1], upper[1]))
                        found[box] = (distance, cuts, name)
        if not found:
            return None
        distance, cuts, name = min(found.values())
        return cuts, name, distance


# CHECK

def judge_file(path, net, shapes, limits, order):
    """(rows, [(share of the 70% limit, text)], misses, [distance of each via that lies beside its nodes])."""
    results = []
    misses = []
    beside = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != CURRENT_HEADER:
            raise MissingInput(f"{path}: the header is not {','.join(CURRENT_HEADER)}")
        count = 0
        for number, row in enumerate(reader, 2):
            count += 1
            try:
                start_layer, end_layer = row[0], row[3]
                start = (float(row[1]), float(row[2]))
                end = (float(row[4]), float(row[5]))
                milliamps = abs(float(row[6])) * 1e3
            except (IndexError, ValueError):
                raise MissingInput(f"{path}:{number}: cannot parse '{','.join(row)}'") from None
            if len(row) != len(CURRENT_HEADER):
                raise MissingInput(f"{path}:{number}: {len(row)} fields")
            where = f"({start[0]:.2f}, {start[1]:.2f}) ({end[0]:.2f}, {end[1]:.2f})"
            if start_layer == end_layer:
                if start_layer not in limits or limits[start_layer][0] != "routing":
                    raise MissingInput(f"{path}:{number}: the table gives no limit for routing layer {start_layer}")
                width = shapes.width(start_layer, start, end)
                if width is None:
                    misses.append(f"{net} {start_layer} segment {where} lies on no shape of the net")
                    continue
                density = milliamps / width
                limit = limits[start_layer][1]
                text = f"{net} {start_layer} {width:.2f} um wide {where}: {milliamps:.4g} mA, {density:.4g} mA/um of {limit:.4g}"
            else:
                layers = tuple(sorted((start_layer, end_layer), key=lambda name: order.get(name, -1)))
                cut_layers = [name for name, (kind, _) in limits.items() if kind == "cut"
                              and order.get(layers[0], -1) < order.get(name, -1) < order.get(layers[1], -1)]
                if len(cut_layers) != 1:
                    raise MissingInput(f"{path}:{number}: no single cut layer with a limit between {layers[0]} and {layers[1]}")
                nodes = {start_layer: start, end_layer: end}
                found = shapes.via((layers[0], nodes[layers[0]]), (layers[1], nodes[layers[1]]))
                if found is None:
                    misses.append(f"{net} {layers[0]}-{layers[1]} via {where} matches no via of the net")
                    continue
                cuts, name, distance = found
                if distance > 0:
                    beside.append(distance)
                if cuts < 1:
                    misses.append(f"{net} via {name} {where} has no cut")
                    continue
                density = milliamps / cuts
                limit = limits[cut_layers[0]][1]
                text = f"{net} {cut_layers[0]} {name} ({cuts} cuts) {where}: {milliamps:.4g} mA, {density:.4g} mA/cut of {limit:.4g}"
            results.append((density / limit, text))
    if not count:
        raise MissingInput(f"{path} holds no segment")
    return count, results, misses, beside


def main():
    parser = argparse.ArgumentParser(description="Hold the supply grid's current density to 70% of the technology LEF's limits.")
    parser.add_argument("--signoff", type=Path, required=True, help="output folder of a sign-off run with its ir check")
    parser.add_argument("--database", type=Path, help="the layout that the run read, .odb or .def (default SIGNOFF/layout/final.odb)")
    parser.add_argument("--table", type=Path, default=Path("build/grade/current_density.csv"))
    parser.add_argument("--worst", type=int, default=10)
    options = parser.parse_args()

    try:
        limits = read_table(options.table)
        block = load(options.database or options.signoff / "layout/final.odb")
        order = {layer.getName(): index for index, layer in enumerate(block.getTech().getLayers())}
        supplies = [net for net in block.getNets() if net.getSigType() in ("POWER", "GROUND") and net.getSWires()]
        if not supplies:
            raise MissingInput("the database has no supply net with wires")
        folder = options.signoff / "ir"
        files = sorted(folder.glob("*.current.csv")) if folder.is_dir() else []
        if not files:
            raise MissingInput(f"no current file in {folder}")
        missing = [net.getName() for net in supplies if not (folder / f"{file_name(net.getName())}.current.csv").is_file()]
        if missing:
            raise MissingInput(f"no current file for {', '.join(missing)} in {folder}")
        print(f"current_density: {', '.join(net.getName() for net in supplies)} from {folder}, limits from {options.table}")
        results, misses = [], []
        for net in supplies:
            path = folder / f"{file_name(net.getName())}.current.csv"
            count, found, unplaced, beside = judge_file(path, net.getName(), Shapes(block, net), limits, order)
            worst = max(found, default=(0.0, "none"))
            print(f"  {net.getName()}: {count} segments and vias, {len(found)} matched, worst {100 * worst[0]:.1f}% of the 70% limit")
            if beside:
                print(f"    {len(beside)} vias tied to nodes beside them, at most {max(beside):.2f} um away")
            results += found
            misses += unplaced
    except MissingInput as error:
        print(f"current_density: ERROR: {error}")
        return 2

    results.sort(reverse=True)
    over = [entry for entry in results if entry[0] > 1.0]
    print(f"worst {min(options.worst, len(results))} of {len(results)}:")
    for share, text in results[:options.worst]:
        print(f"  {'FAIL' if share > 1.0 else 'PASS'}  {100 * share:6.1f}%  {text}")
    for text in misses[:options.worst]:
        print(f"  FAIL  {text}")
    if len(misses) > options.worst:
        print(f"  ... and {len(misses) - options.worst} more that lie on no shape")
    verdict = "FAIL" if over or misses else "PASS"
    print(f"current_density: {verdict}, {len(over)} over 70% of the limit, {len(misses)} not placed on the layout")
    return 1 if over or misses else 0


if __name__ == "__main__":
    code = main()
    sys.stdout.flush()
    # OpenROAD's interpreter turns every sys.exit into status 1
    os._exit(code)
