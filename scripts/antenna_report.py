#!/usr/bin/env python3
"""Summarise the antenna deck's result database and judge it against the limits."""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

# Property that holds the cumulative ratio of each category, as the deck
# names them. Ant.b and Ant.d hold nets without a diode, Ant.e and Ant.f
# nets with one.
LAYER_SUMS = {
    "Metal1": "m1_ratio",
    "Metal2": "sum_m1_m2",
    "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}
VIA_SUMS = {
    "Via1": "sum_v1",
    "Via2": "sum_v1_v2",
    "Via3": "sum_v1_v3",
    "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1",
    "TopVia2": "sum_v1_tv2",
}
CUMULATIVE = {f"Ant.{rule}_{layer}": name
              for rules, sums in (("be", LAYER_SUMS), ("df", VIA_SUMS))
              for rule in rules for layer, name in sums.items()}

SHAPE = re.compile(r"^(polygon|box|edge|edge-pair|path): \((.*)\)$")
PROPERTY = re.compile(r"^\[#(\w+)\] float: (\S+)$")
LIMIT = re.compile(r"(?:=|:)\s*([0-9]+(?:\.[0-9]+)?)\.?\s*$")


class Unparsed(Exception):
    pass


def strip_quotes(name):
    return name[1:-1] if len(name) > 1 and name[0] == name[-1] == "'" else name


def centre(points):
    coordinates = []
    for pair in re.split(r"[;/]", points):
        x, y = pair.split(",")
        coordinates.append((float(x), float(y)))
    xs = [x for x, _ in coordinates]
    ys = [y for _, y in coordinates]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def read_markers(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Unparsed(f"cannot read {path}: {error}")
    if root.tag != "report-database" or root.find("items") is None or root.find("categories") is None:
        raise Unparsed(f"{path} is not a result database")

    limits = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name is None:
            continue
        match = LIMIT.search(category.findtext("description") or "")
        limits[strip_quotes(name)] = float(match.group(1)) if match else None

    markers = []
    for item in root.find("items").findall("item"):
        category = strip_quotes(item.findtext("category") or "")
        if category not in limits:
            raise Unparsed(f"marker in unknown category '{category}'")
        cell = strip_quotes(item.findtext("cell") or "")
        location = None
        properties = {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            shape = SHAPE.match(text)
            prop = PROPERTY.match(text)
            if shape and location is None:
                location = centre(shape.group(2))
            elif prop:
                properties[prop.group(1)] = float(prop.group(2))
            else:
                raise Unparsed(f"{category}: value '{text[:60]}' not understood")
        if location is None:
            raise Unparsed(f"{category}: marker without a shape")
        ratio = None
        if category in CUMULATIVE:
            if CUMULATIVE[category] not in properties:
                raise Unparsed(f"{category}: marker without its ratio {CUMULATIVE[category]}")
            ratio = properties[CUMULATIVE[category]]
        multiplicity = int(item.findtext("multiplicity") or "1")
        markers.append({
            "category": category, "cell": cell, "x": location[0], "y": location[1],
            "ratio": ratio, "limit": limits[category], "multiplicity": multiplicity,
            "properties": properties,
        })
    return root.findtext("top-cell"), markers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="the deck's .lyrdb")
    parser.add_argument("--summary", required=True, help="text summary to write")
    parser.add_argument("--top", required=True, help="cell the run was asked to check")
    parser.add_argument("--label", default="antenna strict", help="start of each printed line")
    args = parser.parse_args()

    try:
        top, markers = read_markers(args.report)
    except Unparsed as error:
        print(f"{args.label}: FAIL, {error}")
        return 1
    if top != args.top:
        print(f"{args.label}: FAIL, the report checks cell '{top}', not '{args.top}'")
        return 1

    # A gate over the limit shows once in every category from its layer up,
    # so markers are also gathered by gate and reported at their worst.
    gates = defaultdict(list)
    for marker in markers:
        gates[(marker["cell"], round(marker["x"], 3), round(marker["y"], 3))].append(marker)

    lines = [f"{'category':<16} {'cell':<24} {'x':>10} {'y':>10} {'ratio':>9} {'limit':>7}  layers"]
    worst = []
    for (cell, x, y), found in sorted(gates.items()):
        rated = [marker for marker in found if marker["ratio"] is not None]
        first = min(found, key=lambda marker: list(CUMULATIVE).index(marker["category"])
                    if marker["category"] in CUMULATIVE else -1)
        top_marker = max(rated, key=lambda marker: marker["ratio"]) if rated else first
        layer_ratios = {name: value for name, value in first["properties"].items()
                        if name.endswith("_ratio") and not name.startswith("sum") and value > 0}
        layers = " ".join(f"{name[:-6]}={value:.1f}" for name, value in sorted(layer_ratios.items()))
        ratio = "-" if top_marker["ratio"] is None else f"{top_marker['ratio']:.1f}"
        limit = "-" if top_marker["limit"] is None else f"{top_marker['limit']:.0f}"
        lines.append(f"{first['category']:<16} {cell:<24} {x:>10.3f} {y:>10.3f} {ratio:>9} {limit:>7}  {layers}")
        worst.append(top_marker)

    categories = Counter(marker["category"] for marker in markers)
    with open(args.summary, "w") as summary:
        summary.write(f"markers by category ({len(markers)}):\n")
        for name, count in sorted(categories.items()):
            summary.write(f"  {name:<16} {count}\n")
        summary.write(f"gates ({len(gates)}), first category and worst cumulative ratio:\n")
        summary.write("\n".join(lines) + "\n")

    # Every marker is over its category's limit, since the deck writes none
    # below it, and each one fails.
    rated = [marker for marker in worst if marker["ratio"] is not None]
    text = f"{args.label}: {len(markers)} markers on {len(gates)} gate{'' if len(gates) == 1 else 's'}"
    if rated:
        peak = max(rated, key=lambda marker: marker["ratio"])
        text += (f", worst ratio {peak['ratio']:.1f} against {peak['limit']:.0f}"
                 f" ({peak['category']}, {peak['cell']} at {peak['x']:.3f}, {peak['y']:.3f})")
    print(f"{text}; summary in {args.summary}")
    if markers:
        print(f"{args.label}: FAIL")
        return 1
    print(f"{args.label}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
