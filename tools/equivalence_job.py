#!/usr/bin/env python3
"""Writes the job file of the equivalence check of a laid-out netlist."""
import argparse
import os

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--libs", required=True)
parser.add_argument("--constants", default="")
parser.add_argument("--threads", default="6")
parser.add_argument("--findings", default="")
parser.add_argument("--golden", choices=["rtl", "netlist"], default="rtl")
args = parser.parse_args()

# An x, an undriven net or a full_case in the RTL lets any value pass there.
loose_kinds = {"x", "undriven", "full_case", "parallel_case"}
golden_x = "free"
if args.findings and os.path.exists(args.findings):
    with open(args.findings) as findings:
        for line in findings:
            words = line.split()
            if words and words[0] in loose_kinds:
                golden_x = "dont_care"

libs = ", ".join(f"'{lib}'" for lib in args.libs.split())
constants = ", ".join(f"{name}: 0" for name in args.constants.split())

# Against the RTL, the golden is the reference of synthesis in word cells,
# guided by the hints of that synthesis. Between two netlists both sides
# are library cells and need no hints.
if args.golden == "rtl":
    inputs = "  - ['in/ref.v', 'in/ref.v.boxes']\n  - ['in/net.v', 'in/ref.v.boxes']"
    reading = "coarse_cells: true\nhints: ['in/stages']"
else:
    inputs = "  - ['in/golden.v']\n  - ['in/net.v']"
    reading = "coarse_cells: false"

print(f"""input_paths:
{inputs}
verilog_design1_top: '{args.top}'
verilog_design2_top: '{args.top}'
liberty_files: [{libs}]
mode: replace
golden_x: {golden_x}
{reading}
clock: ['clk']
constants: {{{constants}}}
budget_wall_s: 1500
threads: {args.threads}
report_json: report.json""")
