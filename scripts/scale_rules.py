#!/usr/bin/env python3
"""Copy of an extraction rules file with every capacitance scaled.

Sign-off's RC corners are the nominal extraction with its capacitance
scaled (1.12 at slow, 0.88 at fast). The layout's estimates before routing
foretell extraction from a rules file, one for all corners of a session,
so the flow gives them a copy scaled as at the corner that binds.

The rules are tables under 'Metal N KIND' headers. Each row holds four
numbers: two distances and two capacitances, or, under RESOVER, two
distances, a width and a resistance, which stay as they are. Any line that
is not of a known form stops the copy.

Usage: scale_rules.py --factor F IN OUT
"""

import argparse
import re
import sys

NUMBER = re.compile(r"^-?[0-9]+(\.[0-9]*)?([eE][-+]?[0-9]+)?$")
KNOWN = ("Extraction Rules", "DIAGMODEL", "LayerCount", "DensityRate",
         "DensityModel", "END DensityModel", "WIDTH Table", "DIST count", "END")


def scale_rules(lines, factor):
    out = []
    kind = None
    rows = 0
    models = 0
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            out.append(line)
            continue
        if all(NUMBER.match(field) for field in fields):
            if kind is None or len(fields) != 4:
                raise ValueError(f"line {number}: a row outside a table or not of four numbers: {line.strip()}")
            if kind != "RESOVER":
                fields = fields[:2] + [f"{float(value) * factor:.9g}" for value in fields[2:]]
                line = " ".join(fields) + "\n"
            rows += 1
            out.append(line)
            continue
        if fields[0] == "Metal" and len(fields) >= 3 and fields[1].isdigit():
            kind = fields[2]
            out.append(line)
            continue
        if fields[0] == "DensityModel":
            models += 1
        if not any(line.strip().startswith(known) for known in KNOWN):
            raise ValueError(f"line {number}: not a form of the rules file: {line.strip()}")
        out.append(line)
    if models != 1 or rows == 0:
        raise ValueError(f"expected one model with tables, found {models} models and {rows} rows")
    return out, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("rules")
    parser.add_argument("out")
    args = parser.parse_args()
    with open(args.rules) as handle:
        lines = handle.readlines()
    try:
        out, rows = scale_rules(lines, args.factor)
    except ValueError as error:
        sys.exit(f"scale_rules: {args.rules}: {error}")
    with open(args.out, "w") as handle:
        handle.writelines(out)
    print(f"scale_rules: {rows} rows, capacitance times {args.factor:g}, in {args.out}")


if __name__ == "__main__":
    main()
