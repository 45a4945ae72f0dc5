#!/usr/bin/env python3
"""Cell counts of a synthesized level, by unit, from the synthesis report."""
import re
import sys
from pathlib import Path


def read_modules(report):
    modules = {}
    name = None
    for line in report.read_text().splitlines():
        header = re.match(r"=== (.+) ===", line)
        if header:
            name = header.group(1)
            modules[name] = {}
            continue
        row = re.match(r"\s+(\d+)\s+([\d.]+|-)\s+(\S+)$", line)
        if name and row and row.group(3) not in ("cells", "ports", "submodules"):
            area = 0.0 if row.group(2) == "-" else float(row.group(2))
            modules[name][row.group(3)] = (int(row.group(1)), area)
    modules.pop("design hierarchy", None)
    return modules


def own_figures(rows):
    cells = sum(count for cell, (count, _) in rows.items() if cell.startswith("sg13g2_"))
    area = sum(area for cell, (_, area) in rows.items() if cell.startswith("sg13g2_"))
    flops = sum(count for cell, (count, _) in rows.items() if re.match(r"sg13g2_s?df", cell))
    gates = sum(count for cell, (count, _) in rows.items() if "gcp" in cell)
    macros = sum(count for cell, (count, _) in rows.items() if cell.startswith("RM_"))
    return cells, area, flops, gates, macros


def main():
    folder = Path(sys.argv[1])
    modules = read_modules(folder / "cells_by_module.txt")
    children = {child for rows in modules.values() for child in rows if child in modules}
    top = next(name for name in modules if name not in children)

    # instances of each kept module, counted down from the top
    instances = {top: 1}
    order = [top]
    for parent in order:
        for child, (count, _) in modules[parent].items():
            if child in modules:
                instances[child] = instances.get(child, 0) + count * instances[parent]
                if child not in order:
                    order.append(child)

    lines = ["| unit | copies | cells each | flops each | clock gates each | area each (um2) |",
             "|---|---|---|---|---|---|"]
    total_cells = total_area = total_flops = 0
    for name in order:
        cells, area, flops, gates, macros = own_figures(modules[name])
        copies = instances[name]
        total_cells += cells * copies
        total_area += area * copies
        total_flops += flops * copies
        label = name if name != top else f"{name} (own logic)"
        lines.append(f"| {label} | {copies} | {cells} | {flops} | {gates} | {area:.0f} |")
    lines.append(f"| total standard cells | | {total_cells} | {total_flops} | | {total_area:.0f} |")
    text = "\n".join(lines) + "\n"
    (folder / "cell_counts.md").write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
