#!/usr/bin/env python3
"""Job file and verdict of the equivalence checker."""
import argparse
import json
import os
import sys

# An x, an undriven net or a full_case in the RTL lets any value pass there.
LOOSE_KINDS = {"x", "undriven", "full_case", "parallel_case"}


def golden_x(findings):
    if not findings or not os.path.exists(findings):
        return "free"
    with open(findings) as lines:
        for line in lines:
            words = line.split()
            if words and words[0] in LOOSE_KINDS:
                return "dont_care"
    return "free"


def write_job(args):
    libs = ", ".join(f"'{lib}'" for lib in args.libs.split())
    constants = ", ".join(f"{name}: 0" for name in args.constants.split())

    # Against the RTL, the golden is the reference of synthesis in word cells,
    # guided by the hints of that synthesis. Between two netlists both sides
    # are library cells and need no hints.
    if args.golden == "rtl":
        inputs = "  - ['in/ref.v', 'in/ref.v.boxes']\n  - ['in/net.v', 'in/ref.v.boxes']"
        reading = ["coarse_cells: true", "hints: ['in/stages']"]
    else:
        inputs = "  - ['in/golden.v']\n  - ['in/net.v']"
        reading = ["coarse_cells: false"]

    lines = [
        "input_paths:",
        inputs,
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: [{libs}]",
        "mode: replace",
        f"golden_x: {golden_x(args.findings)}",
        *reading,
        "clock: ['clk']",
        f"constants: {{{constants}}}",
    ]
    # Several clocks, such as a divided clock behind a test clock select
    if args.control_rule_off:
        lines.append("control_rule: off")
    lines += [
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: report.json",
    ]
    print("\n".join(lines))


# Verdict
# Only an equivalent end with exit 0 passes. On top of that, every compare
# point has to be matched on both sides and compared, and nothing may be let
# off, so that a pass can't rest on points that quietly dropped out.
def judge(args):
    if not os.path.exists(args.report):
        print(f"equivalence: no report at {args.report}, the checker ended with {args.status}")
        return 1
    with open(args.report) as report_file:
        report = json.load(report_file)

    faults = []
    if args.status != 0 or report.get("verdict") != "EQUIVALENT" or report.get("exit_code") != 0:
        faults.append(f"verdict {report.get('verdict')}, exit {args.status}: {report.get('why', '')}")

    designs = report.get("designs", [])
    if len(designs) != 2:
        faults.append("the report does not describe both designs")
    for design in designs:
        points = design["compare_points"]
        for field in ("one_sided", "agreed_open", "open", "broken", "pass_through", "cell_mismatch",
                      "sink_only_pins_ignored"):
            if points.get(field, 0):
                faults.append(f"{design['role']}: {points[field]} compare points {field}")
        for reason, count in points.get("skipped", {}).items():
            if count:
                faults.append(f"{design['role']}: {count} compare points skipped ({reason})")
        if points.get("common") != points.get("collected"):
            faults.append(f"{design['role']}: {points.get('collected')} compare points, "
                          f"{points.get('common')} matched")

    comparison = report.get("comparison", {})
    golden_points = designs[0]["compare_points"]["common"] if designs else 0
    compared = comparison.get("compare_points_compared", 0)
    if compared != comparison.get("compare_points_comparable") or compared != golden_points:
        faults.append(f"{compared} of {golden_points} compare points compared")
    if comparison.get("differences_found", 0):
        faults.append(f"{comparison['differences_found']} differences")

    counted = report.get("counted", {})
    if counted.get("sinks_let_off", 0) or any(counted.get("instances_dropped", [])) \
            or any(counted.get("no_source_let_off", [])):
        faults.append("cells or sinks were let off")
    diagnosis = report.get("diagnosis") or {}
    for field in ("undecided", "failing_found"):
        if diagnosis.get(field, 0):
            faults.append(f"{diagnosis[field]} compare points {field.replace('_found', '')}")
    if diagnosis.get("unmatched"):
        faults.append(f"{len(diagnosis['unmatched'])} registers without partner")

    proved = compared if not faults else 0
    resources = report.get("resources", {})
    print(f"equivalence: {golden_points} compare points, {proved} proved, "
          f"{resources.get('wall_s', 0):.0f} s wall, {resources.get('cpu_s', 0):.0f} s CPU, "
          f"{resources.get('peak_rss_mb', 0)} MB at most, threads: {resources.get('hardware_threads')}")
    for fault in faults:
        print(f"equivalence: FAIL {fault}")
    return 1 if faults else 0


parser = argparse.ArgumentParser()
steps = parser.add_subparsers(dest="step", required=True)

job = steps.add_parser("job")
job.add_argument("--top", required=True)
job.add_argument("--libs", required=True)
job.add_argument("--constants", default="")
job.add_argument("--threads", default="6")
job.add_argument("--budget", default="1500")
job.add_argument("--findings", default="")
job.add_argument("--golden", choices=["rtl", "netlist"], default="rtl")
job.add_argument("--control-rule-off", action="store_true")

verdict = steps.add_parser("verdict")
verdict.add_argument("--report", required=True)
verdict.add_argument("--status", type=int, required=True)

args = parser.parse_args()
if args.step == "job":
    write_job(args)
else:
    sys.exit(judge(args))
