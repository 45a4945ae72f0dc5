# Spacing of the nets with a non-default rule, held to that rule's spacing.
# Run by openroad -python from make rule-spacing.

import argparse
import math
import os
import re
import sys
import time
import traceback

import numpy as np
import odb

# Candidates within this distance of a net's shapes on a layer are searched
# first. Only when none lies this close are all shapes of the layer searched,
# so the result is the true nearest either way.
WINDOW_UM = 20.0

# DEF orientations as maps of a master's point (x, y)
ORIENTATIONS = {
    "R0": lambda x, y: (x, y),
    "R90": lambda x, y: (-y, x),
    "R180": lambda x, y: (-x, -y),
    "R270": lambda x, y: (y, -x),
    "MY": lambda x, y: (-x, y),
    "MYR90": lambda x, y: (-y, -x),
    "MX": lambda x, y: (x, -y),
    "MXR90": lambda x, y: (y, x),
}


class CheckError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs="+", action="append", required=True,
                        metavar=("NAME DEF", "LEF"),
                        help="level name, its routed DEF and the LEF files it needs")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    for level in arguments.level:
        if len(level) < 3:
            parser.error("--level takes a name, a DEF and at least one LEF")
    return arguments


def readable(path, what):
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        raise CheckError(f"{what} {path} is not there")
    return path


def read_level(def_path, lefs):
    database = odb.dbDatabase.create()
    for lef in lefs:
        odb.read_lef(database, readable(lef, "LEF"))
    if database.getTech() is None:
        raise CheckError("no technology was read from the LEF files")
    chip = odb.read_def(database.getTech(), readable(def_path, "DEF"))
    if chip is None or chip.getBlock() is None:
        raise CheckError(f"DEF {def_path} could not be read")
    return database, chip.getBlock()


def um(value, dbu):
    return value / dbu


# Shapes
class Layer:
    """Shapes of one routing layer, with their owners."""

    def __init__(self):
        self.boxes = []
        self.owners = []

    def add(self, box, owner):
        self.boxes.append(box)
        self.owners.append(owner)

    def freeze(self):
        self.array = np.array(self.boxes, dtype=np.int64).reshape(-1, 4)
        self.owner = np.array(self.owners, dtype=np.int64)
        del self.boxes, self.owners


class Owners:
    """Nets, pins and obstructions that shapes belong to, by number."""

    def __init__(self):
        self.names = []
        self.nets = []

    def add(self, name, net=-1):
        self.names.append(name)
        self.nets.append(net)
        return len(self.names) - 1

    def freeze(self):
        self.nets = np.array(self.nets, dtype=np.int64)


def via_boxes(via, origin_x, origin_y):
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer.getType() == "ROUTING":
            yield layer.getName(), (box.xMin() + origin_x, box.yMin() + origin_y,
                                    box.xMax() + origin_x, box.yMax() + origin_y)


def shape_via(shape):
    return shape.getTechVia() if shape.getTechVia() is not None else shape.getVia()


# Wire patches (DEF RECT) are left out by the database's path iterator, so
# they are read from the DEF text and counted against the database's own
# count of them for every net.
NET_START = re.compile(r"^\s*-\s+(\S+)")
PATCH = re.compile(r"(?:\+\s+ROUTED|NEW)\s+(\S+)\s+(TAPER\s+)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+"
                   r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")


def read_patches(def_path):
    patches = {}
    net = None
    in_nets = False
    with open(def_path) as text:
        for line in text:
            if not in_nets:
                in_nets = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                return patches
            start = NET_START.match(line)
            if start:
                net = start.group(1)
            if "RECT" not in line:
                continue
            found = PATCH.findall(line)
            if len(found) != line.count("RECT") or net is None:
                raise CheckError(f"unparsed wire patch in {def_path}: {line.strip()}")
            for layer, taper, x, y, dx1, dy1, dx2, dy2 in found:
                x, y = int(x), int(y)
                box = (x + min(int(dx1), int(dx2)), y + min(int(dy1), int(dy2)),
                       x + max(int(dx1), int(dx2)), y + max(int(dy1), int(dy2)))
                patches.setdefault(net, []).append((layer, box, not taper))
    raise CheckError(f"no NETS section in {def_path}")


def patch_count(wire, decoder):
    count = 0
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return count
        if opcode == odb.dbWireDecoder.RECT:
            count += 1


def net_wire_shapes(net, patches, iterator, path, path_shape, decoder):
    """Yields (layer, box, drawn with the net's rule) for every wire shape."""
    wire = net.getWire()
    if wire is None:
        return
    iterator.begin(wire)
    while iterator.getNextPath(path):
        ruled = path.rule is not None
        while iterator.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                for layer, box in via_boxes(shape_via(shape), x, y):
                    yield layer, box, ruled
            else:
                yield shape.getTechLayer().getName(), (shape.xMin(), shape.yMin(),
                                                       shape.xMax(), shape.yMax()), ruled
    own_patches = patches.get(net.getName(), [])
    if patch_count(wire, decoder) != len(own_patches):
        raise CheckError(f"net {net.getName()}: {len(own_patches)} wire patches read from the DEF, "
                         f"{patch_count(wire, decoder)} in the database")
    for layer, box, ruled in own_patches:
        yield layer, box, ruled


def master_shapes(master):
    """Pin and obstruction boxes of a master on routing layers, in its own frame."""
    pins = []
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                if box.isVia():
                    x, y = box.getViaXY()
                    via = box.getTechVia() if box.getTechVia() is not None else box.getBlockVia()
                    pins.extend((layer, shape, mterm.getName()) for layer, shape in via_boxes(via, x, y))
                elif box.getTechLayer().getType() == "ROUTING":
                    pins.append((box.getTechLayer().getName(),
                                 (box.xMin(), box.yMin(), box.xMax(), box.yMax()), mterm.getName()))
    obstructions = []
    for box in master.getObstructions():
        if box.isVia() or box.getTechLayer().getType() != "ROUTING":
            continue
        obstructions.append((box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    if master.getPolygonObstructions():
        raise CheckError(f"master {master.getName()} has polygon obstructions, which are not read")
    return pins, obstructions


def place(box, orientation, offset_x, offset_y):
    x0, y0 = orientation(box[0], box[1])
    x1, y1 = orientation(box[2], box[3])
    return (min(x0, x1) + offset_x, min(y0, y1) + offset_y, max(x0, x1) + offset_x, max(y0, y1) + offset_y)


def collect(block, patches, rule_layers):
    """Every shape on the layers in rule_layers, and the rule nets' own shapes."""
    layers = {name: Layer() for name in rule_layers}
    owners = Owners()
    rule_shapes = {}
    iterator, path, path_shape = odb.dbWirePathItr(), odb.dbWirePath(), odb.dbWirePathShape()
    decoder = odb.dbWireDecoder()

    # Nets and their wires
    for net in block.getNets():
        owner = owners.add(net.getName() + (" (special net)" if net.isSpecial() else ""), net=net.getId())
        rule = net.getNonDefaultRule()
        if rule is not None:
            rule_shapes[net.getName()] = []
        for layer, box, ruled in net_wire_shapes(net, patches, iterator, path, path_shape, decoder):
            if rule is not None:
                rule_shapes[net.getName()].append((layer, box, ruled))
            if layer in layers:
                layers[layer].add(box, owner)
        for special_wire in net.getSWires():
            for box in special_wire.getWires():
                if box.isVia():
                    x, y = box.getViaXY()
                    via = box.getTechVia() if box.getTechVia() is not None else box.getBlockVia()
                    for layer, shape in via_boxes(via, x, y):
                        if layer in layers:
                            layers[layer].add(shape, owner)
                elif box.getTechLayer().getName() in layers:
                    layers[box.getTechLayer().getName()].add(
                        (box.xMin(), box.yMin(), box.xMax(), box.yMax()), owner)

    # Ports
    for bterm in block.getBTerms():
        net = bterm.getNet()
        owner = owners.add(f"port {bterm.getName()}", net=net.getId() if net else -1)
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                if layer is not None and layer.getName() in layers:
                    layers[layer.getName()].add((box.xMin(), box.yMin(), box.xMax(), box.yMax()), owner)

    # Pins and obstructions of cells and blocks
    masters = {}
    for instance in block.getInsts():
        master = instance.getMaster()
        if master.getName() not in masters:
            masters[master.getName()] = master_shapes(master)
        pins, obstructions = masters[master.getName()]
        transform = instance.getTransform()
        orientation = ORIENTATIONS[transform.getOrient()]
        offset = transform.getOffset()
        offset_x, offset_y = offset[0], offset[1]
        outline = place((0, 0, master.getWidth(), master.getHeight()), orientation, offset_x, offset_y)
        bounds = instance.getBBox()
        if outline != (bounds.xMin(), bounds.yMin(), bounds.xMax(), bounds.yMax()):
            raise CheckError(f"instance {instance.getName()}: placed outline {outline} is not its box")
        name = instance.getName()
        pin_owner = {}
        for iterm in instance.getITerms():
            net = iterm.getNet()
            mterm = iterm.getMTerm().getName()
            pin_owner[mterm] = owners.add(f"{name}/{mterm}" + (f" ({net.getName()})" if net else " (open)"),
                                          net=net.getId() if net else -1)
        for layer, box, mterm in pins:
            if layer in layers:
                layers[layer].add(place(box, orientation, offset_x, offset_y), pin_owner[mterm])
        if obstructions:
            obstruction_owner = owners.add(f"{name} ({master.getName()}) obstruction")
            for layer, box in obstructions:
                if layer in layers:
                    layers[layer].add(place(box, orientation, offset_x, offset_y), obstruction_owner)

    for layer in layers.values():
        layer.freeze()
    owners.freeze()
    return layers, owners, rule_shapes


# Distances
def distances(box, candidates):
    """Squared edge-to-edge distances from box, Euclidean at corners."""
    dx = np.maximum(0, np.maximum(candidates[:, 0] - box[2], box[0] - candidates[:, 2]))
    dy = np.maximum(0, np.maximum(candidates[:, 1] - box[3], box[1] - candidates[:, 3]))
    return dx * dx + dy * dy


def gap_point(box, other):
    """Middle of the gap between two boxes, or of their overlap."""
    def middle(low, high, other_low, other_high):
        if other_low > high:
            return (high + other_low) / 2
        if low > other_high:
            return (other_high + low) / 2
        return (max(low, other_low) + min(high, other_high)) / 2
    return middle(box[0], box[2], other[0], other[2]), middle(box[1], box[3], other[1], other[3])


def nearest(net_id, boxes, layer, owners, window):
    """Least distance from boxes to any shape on layer that is not of the net
    itself. Returns (squared distance, own box, other box, owner) or None."""
    array, owner = layer.array, layer.owner
    others = owners.nets[owner] != net_id
    bounds = (min(b[0] for b in boxes) - window, min(b[1] for b in boxes) - window,
              max(b[2] for b in boxes) + window, max(b[3] for b in boxes) + window)
    near = ((array[:, 0] <= bounds[2]) & (array[:, 2] >= bounds[0]) &
            (array[:, 1] <= bounds[3]) & (array[:, 3] >= bounds[1]))
    best = None
    for search in (near & others, others):
        candidates = np.nonzero(search)[0]
        candidate_boxes = array[candidates]
        for box in boxes:
            if len(candidates) == 0:
                break
            squared = distances(box, candidate_boxes)
            position = int(np.argmin(squared))
            if best is None or squared[position] < best[0]:
                best = (int(squared[position]), box, tuple(int(v) for v in candidate_boxes[position]),
                        int(owner[candidates[position]]))
        if best is not None and best[0] <= window * window:
            break
    return best


# One level
def check_level(name, def_path, lefs, lines):
    started = time.time()
    database, block = read_level(def_path, lefs)
    dbu = block.getDbUnitsPerMicron()
    tech = database.getTech()
    rule_nets = [net for net in block.getNets() if net.getNonDefaultRule() is not None]
    lines.append(f"{name}: {def_path}")
    lines.append("  LEF: " + " ".join(lefs))
    if not rule_nets:
        raise CheckError("no net carries a non-default rule")

    # Rules, read from the database
    rules = {}
    for net in rule_nets:
        rule = net.getNonDefaultRule()
        if rule.getName() in rules:
            continue
        spacing = {}
        for layer in tech.getLayers():
            if layer.getType() != "ROUTING":
                continue
            layer_rule = rule.getLayerRule(layer)
            if layer_rule is not None and layer_rule.getSpacing() > 0:
                spacing[layer.getName()] = layer_rule.getSpacing()
        if not spacing:
            raise CheckError(f"rule {rule.getName()} gives no spacing on any layer")
        rules[rule.getName()] = spacing
        lines.append(f"  rule {rule.getName()}, spacing in um (LEF minimum in parentheses): " + ", ".join(
            f"{layer} {um(value, dbu):.3f} ({um(tech.findLayer(layer).getSpacing(), dbu):.3f})"
            for layer, value in spacing.items()))
    lines.append(f"  {len(rule_nets)} nets carry a rule")

    patches = read_patches(def_path)
    rule_layers = {layer for spacing in rules.values() for layer in spacing}
    layers, owners, rule_shapes = collect(block, patches, rule_layers)
    window = int(WINDOW_UM * dbu)

    # Each net on each layer where it has wire
    rows, faults = [], []
    tapered_nets = 0
    for net in sorted(rule_nets, key=lambda net: net.getName()):
        rule_name = net.getNonDefaultRule().getName()
        shapes = rule_shapes[net.getName()]
        if not shapes:
            faults.append(f"{net.getName()} has no wire")
            rows.append(Row(net.getName(), "-", status="FAIL", other="no wire"))
            continue
        if not any(ruled for _, _, ruled in shapes):
            tapered_nets += 1
        for layer_name in sorted({layer for layer, _, _ in shapes},
                                 key=lambda layer: tech.findLayer(layer).getRoutingLevel()):
            ruled = [box for layer, box, drawn in shapes if layer == layer_name and drawn]
            row = Row(net.getName(), layer_name, ruled=len(ruled),
                      tapered=sum(1 for layer, _, drawn in shapes if layer == layer_name and not drawn))
            rows.append(row)
            if not ruled:
                row.status = "taper"
                continue
            row.spacing = rules[rule_name].get(layer_name)
            if row.spacing is None:
                row.status, row.other = "FAIL", f"rule {rule_name} gives no spacing here"
                faults.append(f"{net.getName()} {layer_name}: {row.other}")
                continue
            best = nearest(net.getId(), ruled, layers[layer_name], owners, window)
            if best is None:
                row.status, row.other = "pass", "nothing else on the layer"
                continue
            squared, box, other_box, owner = best
            x, y = gap_point(box, other_box)
            row.found, row.other = math.sqrt(squared), owners.names[owner]
            row.where = f"({um(x, dbu):.3f}, {um(y, dbu):.3f})"
            row.status = "pass" if squared >= row.spacing * row.spacing else "FAIL"
            if row.status == "FAIL":
                faults.append(f"{net.getName()} {layer_name}: {um(row.found, dbu):.3f} um to {row.other} "
                              f"at {row.where}, against {um(row.spacing, dbu):.3f} um")

    judged = [row for row in rows if row.found is not None]
    if not judged:
        faults.append("no wire drawn with a rule was measured")

    lines.append("")
    table = [("net", "layer", "shapes", "tapered", "rule um", "least um", "margin um",
              "nearest other net or object", "at (um)", "status")]
    for row in rows:
        table.append((row.net, row.layer, str(row.ruled), str(row.tapered),
                      f"{um(row.spacing, dbu):.3f}" if row.spacing is not None else "-",
                      f"{um(row.found, dbu):.3f}" if row.found is not None else "-",
                      f"{um(row.found - row.spacing, dbu):+.3f}" if row.found is not None else "-",
                      row.other or "-", row.where or "-", row.status))
    lines.extend(format_table(table))
    lines.append("")
    lines.append("  shapes: wire and via shapes drawn with the rule; tapered: those drawn as DEF TAPER,")
    lines.append("  which take the default rule and are not held to this one; taper: no shape with the rule")
    lines.append(f"  on that layer. Candidates: every other net's wires and vias, special nets, pins and")
    lines.append(f"  obstructions of cells and blocks, and ports, on the same layer.")
    for fault in faults:
        lines.append(f"  FAIL {name}: {fault}")

    summary = (f"{name} {len(rule_nets)} nets, {len(judged)} net-layer pairs measured, "
               f"{sum(1 for row in rows if row.status == 'taper')} tapered only")
    if tapered_nets:
        summary += f" ({tapered_nets} nets tapered throughout)"
    least = min(judged, key=lambda row: row.found - row.spacing, default=None)
    if least is not None:
        summary += (f", least margin {um(least.found - least.spacing, dbu):+.3f} um "
                    f"({least.net} {least.layer}, {um(least.found, dbu):.3f} against {um(least.spacing, dbu):.3f})")
    if faults:
        summary += f", {len(faults)} short or unchecked"
    lines.append(f"  {name} took {time.time() - started:.0f} s")
    odb.dbDatabase.destroy(database)
    return not faults, summary


class Row:
    def __init__(self, net, layer, ruled=0, tapered=0, status="", other=""):
        self.net, self.layer, self.ruled, self.tapered = net, layer, ruled, tapered
        self.status, self.other = status, other
        self.spacing = self.found = None
        self.where = ""


def format_table(table):
    widths = [max(len(row[column]) for row in table) for column in range(len(table[0]))]
    return ["  " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in table]


def main():
    arguments = parse_arguments()
    lines = ["# Spacing of the nets with a non-default rule against that rule's spacing",
             "# Written by scripts/rule_spacing.py (make rule-spacing)", ""]
    summaries = []
    passed = True
    for level in arguments.level:
        name, def_path, lefs = level[0], level[1], level[2:]
        try:
            level_passed, summary = check_level(name, def_path, lefs, lines)
        except CheckError as error:
            lines.append(f"  FAIL {name}: {error}")
            level_passed, summary = False, f"{name} not checked ({error})"
        except Exception as error:
            traceback.print_exc()
            lines.append(f"  FAIL {name}: the check stopped on {error!r}")
            level_passed, summary = False, f"{name} not checked (stopped on {error!r})"
        passed = passed and level_passed
        summaries.append(summary)
        lines.append("")
    lines.append("rule spacing: " + ("pass" if passed else "FAIL") + "; " + "; ".join(summaries))
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print(lines[-1])
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
