"""Steps of the block hand-off: wrapper netlist, view checks and manifest."""

import argparse
import hashlib
import os
import re
import sys


def print_problems(problems):
    """Prints the first 20 problems of a check and the count of the rest."""
    for problem in problems[:20]:
        print(f"  {problem}")
    if len(problems) > 20:
        print(f"  and {len(problems) - 20} more")


# LEF abstract against GDS

def read_layer_map(path):
    """Pin layer of each routing layer name, as (layer, datatype)."""
    layers = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) == 4 and not line.startswith("#") and fields[1] == "PIN,LEFPIN":
                layers[fields[0]] = (int(fields[2]), int(fields[3]))
    if not layers:
        raise SystemExit(f"no pin layers in {path}")
    return layers


def read_lef_macro(path):
    """Name, size and pin rectangles {pin: [(layer, x1, y1, x2, y2)]} of the one macro."""
    macro, size, pins = None, None, {}
    pin, layer, in_obs = None, None, False
    with open(path) as stream:
        for line in stream:
            fields = line.replace(";", " ").split()
            if not fields:
                continue
            keyword = fields[0]
            if keyword == "MACRO":
                if macro is not None:
                    raise SystemExit(f"{path} holds more than one macro")
                macro = fields[1]
            elif keyword == "SIZE" and macro is not None:
                size = (float(fields[1]), float(fields[3]))
            elif keyword == "PIN":
                pin = fields[1]
                pins[pin] = []
            elif keyword == "OBS":
                in_obs = True
            elif keyword == "LAYER" and (pin is not None or in_obs):
                layer = fields[1]
            elif keyword == "RECT" and pin is not None and not in_obs:
                pins[pin].append((layer, *[float(value) for value in fields[1:5]]))
            elif keyword == "END" and len(fields) > 1 and fields[1] == pin:
                pin = None
            elif keyword == "END" and in_obs and len(fields) == 1:
                in_obs = False
    if macro is None or size is None:
        raise SystemExit(f"{path}: no macro with a size")
    return macro, size, pins


def check_lef_gds(arguments):
    import klayout.db as db

    layer_map = read_layer_map(arguments.map)
    macro, size, lef_pins = read_lef_macro(arguments.lef)
    layout = db.Layout()
    layout.read(arguments.gds)
    tops = layout.top_cells()
    problems = []
    if len(tops) != 1:
        problems.append(f"GDS has {len(tops)} top cells")
    top = layout.cell(macro)
    if top is None or top not in tops:
        problems.append(f"no top cell {macro} in the GDS (top: {' '.join(cell.name for cell in tops)})")
        top = tops[0]
    dbu = layout.dbu

    box = top.bbox()
    width, height = box.width() * dbu, box.height() * dbu
    if abs(width - size[0]) > dbu or abs(height - size[1]) > dbu:
        problems.append(f"outline {width:.3f} x {height:.3f} um in GDS, {size[0]} x {size[1]} in LEF")

    # Labels of the top cell on the pin layers, any datatype
    pin_layer_numbers = {number for number, _ in layer_map.values()}
    labels = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in pin_layer_numbers:
            continue
        for shape in top.shapes(index).each(db.Shapes.STexts):
            point = shape.text.trans.disp
            labels.setdefault(shape.text_string, []).append((info.layer, point.x * dbu, point.y * dbu))

    missing = sorted(set(lef_pins) - set(labels))
    extra = sorted(set(labels) - set(lef_pins))
    for name in missing:
        problems.append(f"LEF pin {name} has no label in the GDS")
    for name in extra:
        problems.append(f"GDS label {name} is no pin of the LEF")

    # Each label on its pin's layer and inside one of its rectangles, on
    # pin-purpose metal
    pin_regions = {}
    for name in sorted(set(lef_pins) & set(labels)):
        placed = False
        for layer_name, x1, y1, x2, y2 in lef_pins[name]:
            if layer_name not in layer_map:
                problems.append(f"LEF pin {name} on {layer_name}, which has no pin layer in the map")
                continue
            number, datatype = layer_map[layer_name]
            for label_layer, x, y in labels[name]:
                if label_layer == number and x1 - dbu <= x <= x2 + dbu and y1 - dbu <= y <= y2 + dbu:
                    placed = True
            key = (number, datatype)
            if key not in pin_regions:
                index = layout.find_layer(number, datatype)
                pin_regions[key] = db.Region(top.shapes(index)) if index is not None else db.Region()
            probe = db.Box(round(x1 / dbu), round(y1 / dbu), round(x2 / dbu), round(y2 / dbu))
            if not pin_regions[key].interacting(db.Region(probe)).count():
                problems.append(f"LEF pin {name} rectangle ({x1} {y1} {x2} {y2}) on {layer_name} has no pin shape in the GDS")
        if not placed:
            problems.append(f"label {name} lies outside the LEF pin's rectangles")

    checked = len(set(lef_pins) & set(labels))
    verdict = "FAIL" if problems else "PASS"
    print_problems(problems)
    print(f"handoff lef-gds {macro}: {verdict}, {len(lef_pins)} LEF pins, {len(labels)} GDS labels, "
          f"{checked} matched, {len(problems)} problems ({os.path.basename(arguments.lef)} against {os.path.basename(arguments.gds)})")
    return 1 if problems else 0


# Wrapper that instantiates a block with the same ports

def write_wrapper(arguments):
    with open(arguments.netlist) as stream:
        text = stream.read()
    found = re.search(r"^module\s+" + re.escape(arguments.module) + r"\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not found:
        raise SystemExit(f"no module {arguments.module} in {arguments.netlist}")
    declarations = []
    names = []
    for statement in found.group(2).split(";"):
        statement = " ".join(statement.split())
        match = re.match(r"^(input|output|inout)\s+(\[[^\]]+\]\s+)?(.+)$", statement)
        if match:
            declarations.append(statement + ";")
            names.extend(name.strip() for name in match.group(3).split(","))
    if not names:
        raise SystemExit(f"no ports in module {arguments.module}")
    with open(arguments.out, "w") as stream:
        stream.write(f"// Written by scripts/handoff.py from {arguments.netlist}\n")
        stream.write(f"module {arguments.wrapper} ({', '.join(names)});\n")
        for declaration in declarations:
            stream.write(f"  {declaration}\n")
        connections = ",\n    ".join(f".{name}({name})" for name in names)
        stream.write(f"  {arguments.module} {arguments.instance} (\n    {connections});\n")
        stream.write("endmodule\n")
    return 0


# Port slacks of the Liberty view against the flat run

def read_port_slacks(path):
    """{kind: {(group, port, delay): slack}} from a port slack report."""
    slacks = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if not fields or line.startswith("#"):
                continue
            if fields[0] in ("port", "without_crpr") and len(fields) == 5:
                kind, group, port, delay, value = fields
                slacks.setdefault(kind, {})[(group, port, delay)] = None if value == "none" else float(value)
            elif fields[0] != "reference" or len(fields) != 4:
                raise SystemExit(f"{path}: unparsed line: {line.rstrip()}")
    if not slacks.get("port"):
        raise SystemExit(f"{path}: no ports")
    return slacks


def worst_of_groups(slacks):
    """{(group, delay): least slack of the group's ports, or None}"""
    worst = {}
    for (group, _, delay), slack in slacks.items():
        key = (group, delay)
        if slack is not None and (worst.get(key) is None or slack < worst[key]):
            worst[key] = slack
        else:
            worst.setdefault(key, None)
    return worst


def figure(value):
    return f"{'none':>8}" if value is None else f"{value:8.3f}"


def compare_ports(arguments):
    """Each port of the view against the flat run without the reconvergence
    credit, which a view cannot give, within the tolerance either way."""
    failed = False
    tolerance = arguments.tolerance
    ports = set()
    for corner in arguments.corners:
        flat = read_port_slacks(os.path.join(arguments.folder, f"flat_{corner}.txt"))
        view = read_port_slacks(os.path.join(arguments.folder, f"view_{corner}.txt"))["port"]
        flat_credit, flat_plain = flat["port"], flat.get("without_crpr", {})
        if set(flat_credit) != set(view) or set(flat_plain) != set(view):
            print(f"  ports differ between the flat run and the view at {corner}")
            failed = True

        # Every port and check
        worst, worst_key, misses = 0.0, None, []
        for key in sorted(set(view) & set(flat_plain) & set(flat_credit)):
            group, port, delay = key
            ports.add(port)
            if view[key] is None or flat_plain[key] is None:
                if view[key] is not None or flat_plain[key] is not None:
                    misses.append((key, None))
                continue
            difference = view[key] - flat_plain[key]
            if abs(difference) > abs(worst):
                worst, worst_key = difference, key
            if abs(difference) > tolerance:
                misses.append((key, difference))

        # Worst of each group, as the chip sees it
        group_credit, group_plain, group_view = (worst_of_groups(table) for table in (flat_credit, flat_plain, view))
        print(f"Port slacks at {corner} (ns), worst of each group")
        print(f"  {'group':<10} {'check':<6} {'flat':>8} {'no CRPR':>8} {'view':>8} {'diff ps':>8}")
        for key in sorted(group_view):
            group, delay = key
            check = "setup" if delay == "max" else "hold"
            figures = (group_credit.get(key), group_plain.get(key), group_view[key])
            line = f"  {group:<10} {check:<6} " + " ".join(figure(value) for value in figures)
            if None not in figures:
                line += f" {(figures[2] - figures[1]) * 1000:8.1f}"
            print(line)
        for (group, port, delay), difference in misses:
            check = "setup" if delay == "max" else "hold"
            key = (group, port, delay)
            if difference is None:
                print(f"  FAIL {port} {check}: flat {flat_plain[key]}, view {view[key]}")
            else:
                print(f"  FAIL {port} {check}: flat {flat_plain[key]:.3f}, view {view[key]:.3f}, diff {difference * 1000:.1f} ps")
        failed |= bool(misses)
        where = f" ({worst_key[1]} {'setup' if worst_key[2] == 'max' else 'hold'})" if worst_key else ""
        print(f"  largest difference of a port {abs(worst) * 1000:.1f} ps{where}, {len(misses)} over the tolerance")
    verdict = "FAIL" if failed else "PASS"
    print(f"handoff port-slacks {arguments.block}: {verdict}, {len(ports)} ports, corners {' '.join(arguments.corners)}, "
          f"tolerance {tolerance * 1000:.0f} ps")
    return 1 if failed else 0


# Port slacks of the standalone constraints against sign-off

# Lines that a standalone SDC must not hold, outside comments
UNSTANDALONE = [
    (re.compile(r"^\s*source\s"), "sources a file"),
    (re.compile(r"mean_clock_arrival|at_mean_arrival"), "calls the port budget helper"),
    (re.compile(r"^\s*proc\s"), "defines a procedure"),
    (re.compile(r"::env|\bgetenv\b|info\s+exists"), "looks up the environment or a variable"),
    (re.compile(r"\{\*\}|\[expr\s"), "works out a budget as it is read"),
]


def standalone_problems(path):
    """Reasons why the SDC at path is not standalone, empty if it is."""
    if not os.path.isfile(path):
        return [f"{path} is not there"]
    problems = []
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines or not lines[0].startswith("# Generated by"):
        problems.append(f"{os.path.basename(path)} does not begin with the line that says it is generated")
    for number, line in enumerate(lines, 1):
        if line.lstrip().startswith("#"):
            continue
        for pattern, reason in UNSTANDALONE:
            if pattern.search(line):
                problems.append(f"{os.path.basename(path)}:{number} {reason}: {line.strip()}")
    return problems


def read_signoff_table(path):
    """Ports and endpoint rows [(side, slack, end, start)] of sign-off's
    endpoint table (sta.tsv), which must end with its end row."""
    if not os.path.isfile(path):
        raise ValueError(f"no sign-off endpoint table {path}")
    ports, rows, ended = set(), [], False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if ended or not fields[0]:
                raise ValueError(f"{path}:{number}: unparsed line: {line.rstrip()}")
            if fields[0] == "end":
                ended = True
            elif fields[0] == "port":
                if len(fields) < 3 or fields[2] not in ("input", "output", "bidirect", "tristate"):
                    raise ValueError(f"{path}:{number}: unparsed port row: {line.rstrip()}")
                ports.add(fields[1])
            elif fields[0] == "slack":
                if len(fields) != 7 or fields[1] not in ("max", "min"):
                    raise ValueError(f"{path}:{number}: a slack row is not of seven fields: {line.rstrip()}")
                try:
                    slack = float(fields[4])
                except ValueError:
                    raise ValueError(f"{path}:{number}: unparsed slack: {line.rstrip()}")
                rows.append((fields[1], slack, fields[5], fields[6]))
    if not ended:
        raise ValueError(f"{path} has no end row, so sign-off's timing did not finish")
    if not ports or not rows:
        raise ValueError(f"{path} lists no ports or no endpoints")
    return ports, rows


def read_endpoint_report(path):
    """Ports and endpoint rows of a report of flow/handoff/endpoint_slacks.tcl."""
    if not os.path.isfile(path):
        raise ValueError(f"no endpoint report {path}, so its session failed")
    ports, rows = set(), []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port" and len(fields) == 3:
                ports.add(fields[1])
                continue
            if len(fields) != 5 or fields[0] not in ("max", "min"):
                raise ValueError(f"{path}:{number}: unparsed line: {line.rstrip()}")
            try:
                slack = float(fields[2])
            except ValueError:
                raise ValueError(f"{path}:{number}: unparsed slack: {line.rstrip()}")
            rows.append((fields[0], slack, fields[3], fields[4]))
    if not ports or not rows:
        raise ValueError(f"{path} lists no ports or no endpoints")
    return ports, rows


def port_worst(ports, rows):
    """{(port, side): least slack of the endpoints whose worst path ends or
    starts at the port}"""
    worst = {}
    for side, slack, end, start in rows:
        for name in {end, start} & ports:
            key = (name, side)
            if key not in worst or slack < worst[key]:
                worst[key] = slack
    return worst


def compare_signoff_ports(arguments):
    """Every port's worst setup and hold slack, timed with the standalone
    constraints, against sign-off's endpoint table of the same level, mode
    and corner."""
    block, tolerance = arguments.block, arguments.tolerance
    problems = []
    corner_names = dict(pair.split("=", 1) for pair in arguments.signoff_corners)

    # Every standalone file of the level, the modes that sign-off lacks too
    for mode in arguments.modes + arguments.other_modes:
        for corner in arguments.corners:
            problems.extend(standalone_problems(os.path.join(arguments.sdc_folder, f"{block}_{mode}_{corner}.sdc")))

    print(f"Port slacks of {block}, standalone constraints against sign-off (ns)")
    print(f"  {'mode':<6} {'corner':<6} {'ports':>5} {'no path':>7} {'setup':>8} {'hold':>8} {'diff ps':>8}  largest at")
    compared = set()
    largest, largest_at = 0.0, ""
    for mode in arguments.modes:
        for corner in arguments.corners:
            label = f"{mode} {corner}"
            try:
                if corner not in corner_names:
                    raise ValueError(f"no sign-off corner named for {corner}")
                table = os.path.join(arguments.signoff, mode, corner_names[corner], "sta.tsv")
                signoff_ports, signoff_rows = read_signoff_table(table)
                ours_ports, ours_rows = read_endpoint_report(os.path.join(arguments.endpoints, f"{mode}_{corner}.tsv"))
            except ValueError as error:
                problems.append(f"{label}: {error}")
                continue
            for name in sorted(signoff_ports - ours_ports):
                problems.append(f"{label}: port {name} is in sign-off's table but not in the netlist")
            for name in sorted(ours_ports - signoff_ports):
                problems.append(f"{label}: port {name} is in the netlist but not in sign-off's table")
            signoff = port_worst(signoff_ports, signoff_rows)
            ours = port_worst(ours_ports, ours_rows)
            case_largest, case_at = 0.0, ""
            for key in sorted(set(signoff) | set(ours)):
                name, side = key
                check = "setup" if side == "max" else "hold"
                if key not in ours:
                    problems.append(f"{label}: {name} {check}: sign-off {signoff[key]:.4f}, none with the standalone constraints")
                    continue
                if key not in signoff:
                    problems.append(f"{label}: {name} {check}: {ours[key]:.4f} with the standalone constraints, none in sign-off")
                    continue
                compared.add(name)
                difference = ours[key] - signoff[key]
                if abs(difference) >= abs(case_largest):
                    case_largest, case_at = difference, f"{name} {check}"
                if abs(difference) > tolerance:
                    problems.append(f"{label}: {name} {check}: sign-off {signoff[key]:.4f}, standalone {ours[key]:.4f}, "
                                    f"diff {difference * 1000:.1f} ps")
            setup = min((value for (_, side), value in ours.items() if side == "max"), default=None)
            hold = min((value for (_, side), value in ours.items() if side == "min"), default=None)
            timed = {name for name, _ in ours}
            print(f"  {mode:<6} {corner:<6} {len(timed):>5} {len(ours_ports - timed):>7} {figure(setup)} {figure(hold)}"
                  f" {round(case_largest * 1000, 1) + 0.0:8.1f}  {case_at}")
            if abs(case_largest) >= abs(largest):
                largest, largest_at = case_largest, f"{case_at}, {label}"
    if arguments.other_modes:
        print(f"  {' '.join(arguments.other_modes)}: not timed by sign-off, so read for helper lines only")

    verdict = "FAIL" if problems else "PASS"
    print_problems(problems)
    print(f"handoff signoff-ports {block}: {verdict}, {len(compared)} ports, modes {' '.join(arguments.modes)}, "
          f"corners {' '.join(arguments.corners)}, largest difference {abs(largest) * 1000:.1f} ps"
          f"{f' ({largest_at})' if largest_at else ''}, tolerance {tolerance * 1000:.0f} ps, {len(problems)} problems")
    return 1 if problems else 0


# Manifest

def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def write_manifest(arguments):
    rows = []
    with open(arguments.entries) as stream:
        entries = [line.strip() for line in stream if line.strip()]
    for entry in entries:
        path, run, source = entry.split("|")
        if not os.path.isfile(path):
            raise SystemExit(f"manifest: {path} is not there")
        rows.append((os.path.relpath(path, arguments.root), os.path.getsize(path), sha256(path), run, source))
    with open(arguments.out, "w") as stream:
        stream.write(f"# Hand-off of bxid and bxid_slice, written by scripts/handoff.py\n")
        stream.write(f"# commit {arguments.commit}\n")
        for note in arguments.note:
            stream.write(f"# {note}\n")
        stream.write("file,bytes,sha256,run,source,commit\n")
        for path, size, digest, run, source in rows:
            stream.write(f"{path},{size},{digest},{run},{source},{arguments.commit}\n")
    print(f"handoff manifest: {len(rows)} files, commit {arguments.commit}")
    return 0


def check_manifest(arguments):
    """Every listed file present with its size and SHA-256, and every file of
    the folder listed, but the manifest and the summary of the checks."""
    root = arguments.root
    manifest = os.path.join(root, "manifest.csv")
    problems = []
    listed = {}
    header = None
    with open(manifest) as stream:
        for line in stream:
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split(",")
            if header is None:
                header = fields
                if header[:3] != ["file", "bytes", "sha256"]:
                    raise SystemExit(f"{manifest}: no header line of file, bytes and sha256")
                continue
            if len(fields) != len(header) or not fields[1].isdigit() or len(fields[2]) != 64:
                raise SystemExit(f"{manifest}: unparsed line: {line}")
            if fields[0] in listed:
                problems.append(f"{fields[0]} is listed twice")
            listed[fields[0]] = (int(fields[1]), fields[2])
    if not listed:
        raise SystemExit(f"{manifest}: no files listed")

    matched = 0
    for name, (size, digest) in sorted(listed.items()):
        path = os.path.join(root, name)
        if not os.path.isfile(path):
            problems.append(f"{name} is listed but not there")
        elif os.path.getsize(path) != size:
            problems.append(f"{name} has {os.path.getsize(path)} bytes, the manifest lists {size}")
        elif sha256(path) != digest:
            problems.append(f"{name} has another SHA-256 than the manifest lists")
        else:
            matched += 1

    unlisted = []
    for folder, _, files in os.walk(root):
        for file in files:
            name = os.path.relpath(os.path.join(folder, file), root)
            if name not in listed and name not in ("manifest.csv", "checks.txt"):
                unlisted.append(name)
    problems.extend(f"{name} is not listed" for name in sorted(unlisted))

    verdict = "FAIL" if problems else "PASS"
    print_problems(problems)
    print(f"handoff manifest {os.path.normpath(root)}: {verdict}, {len(listed)} files listed, "
          f"{matched} matched in size and SHA-256, {len(unlisted)} not listed, {len(problems)} problems")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    lef_gds = commands.add_parser("lef-gds")
    lef_gds.add_argument("--lef", required=True)
    lef_gds.add_argument("--gds", required=True)
    lef_gds.add_argument("--map", required=True, help="the kit's layer map")
    lef_gds.set_defaults(run=check_lef_gds)

    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--module", required=True)
    wrapper.add_argument("--wrapper", required=True)
    wrapper.add_argument("--instance", required=True)
    wrapper.add_argument("--out", required=True)
    wrapper.set_defaults(run=write_wrapper)

    ports = commands.add_parser("compare-ports")
    ports.add_argument("--folder", required=True)
    ports.add_argument("--block", required=True)
    ports.add_argument("--corners", nargs="+", required=True)
    ports.add_argument("--tolerance", type=float, required=True, help="ns")
    ports.set_defaults(run=compare_ports)

    signoff_ports = commands.add_parser("signoff-ports")
    signoff_ports.add_argument("--block", required=True)
    signoff_ports.add_argument("--modes", nargs="+", required=True, help="modes that sign-off times")
    signoff_ports.add_argument("--other-modes", nargs="*", default=[], help="modes that it does not")
    signoff_ports.add_argument("--corners", nargs="+", required=True)
    signoff_ports.add_argument("--signoff-corners", nargs="+", required=True, help="CORNER=SIGNOFF_NAME")
    signoff_ports.add_argument("--signoff", required=True, help="sign-off's timing folder of the level")
    signoff_ports.add_argument("--sdc-folder", required=True)
    signoff_ports.add_argument("--endpoints", required=True, help="folder of MODE_CORNER.tsv endpoint reports")
    signoff_ports.add_argument("--tolerance", type=float, required=True, help="ns")
    signoff_ports.set_defaults(run=compare_signoff_ports)

    manifest = commands.add_parser("manifest")
    manifest.add_argument("--root", required=True)
    manifest.add_argument("--commit", required=True)
    manifest.add_argument("--entries", required=True, help="file of PATH|RUN|SOURCE lines")
    manifest.add_argument("--note", action="append", default=[])
    manifest.add_argument("--out", required=True)
    manifest.set_defaults(run=write_manifest)

    check = commands.add_parser("check-manifest")
    check.add_argument("--root", required=True, help="hand-off folder, with its manifest.csv")
    check.set_defaults(run=check_manifest)

    arguments = parser.parse_args()
    return arguments.run(arguments)


if __name__ == "__main__":
    sys.exit(main())
