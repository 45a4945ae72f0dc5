#!/usr/bin/env python3
"""Scan chain trace and shift check of gate-level netlists."""

import argparse
import json
import os
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<string>"[^"]*")
  | (?P<symbol>[(){}\[\]:;,.=#])
""", re.VERBOSE | re.DOTALL)

def tokens(text):
    text = re.sub(r"^\s*`[^\n]*", "", text, flags=re.MULTILINE)
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise SyntaxError(f"unexpected text: {text[position:position + 40]!r}")
        kind = match.lastgroup
        if kind not in ("space", "comment", "attribute"):
            found.append((kind, match.group()))
        position = match.end()
    return found


def constant_bits(literal):
    """Bits of a Verilog number, most significant first."""
    if "'" not in literal:
        value = int(literal)
        return [("const", (value >> bit) & 1) for bit in range(31, -1, -1)]
    size, rest = literal.split("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    width = int(size) if size else 32
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        value = int(digits)
        bits = [str((value >> bit) & 1) for bit in range(width - 1, -1, -1)]
    else:
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits.extend(["x"] * per_digit)
            else:
                bits.extend(format(int(digit, 16 if base == "h" else 8 if base == "o" else 2),
                                   f"0{per_digit}b"))
        bits = (["0"] * width + bits)[-width:]
    return [("const", "x" if bit == "x" else int(bit)) for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits_of(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


class Parser:
    def __init__(self, items):
        self.items = items
        self.index = 0

    def peek(self, ahead=0):
        spot = self.index + ahead
        return self.items[spot] if spot < len(self.items) else ("end", "")

    def take(self, expected=None):
        item = self.peek()
        if expected is not None and item[1] != expected:
            raise SyntaxError(f"expected {expected!r}, found {item[1]!r}")
        self.index += 1
        return item

    def identifier(self):
        kind, text = self.take()
        if kind == "escaped":
            # An escaped name that needs no escape is the plain name
            return text[1:] if re.fullmatch(r"\\[A-Za-z_][A-Za-z0-9_$]*", text) else text
        if kind != "name":
            raise SyntaxError(f"expected a name, found {text!r}")
        return text

    def number(self):
        return int(self.take()[1])

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            if self.peek()[1] == "module":
                module = self.module()
                found[module.name] = module
            else:
                self.index += 1
        return found

    def module(self):
        self.take("module")
        module = Module(self.identifier())
        if self.peek()[1] == "#":
            self.skip_balanced_after("#")
        self.take("(")
        direction = port_range = None
        while self.peek()[1] != ")":
            text = self.peek()[1]
            if text == ",":
                self.take()
            elif text in ("input", "output", "inout"):
                direction = self.take()[1]
                if self.peek()[1] in ("wire", "reg"):
                    self.take()
                port_range = self.optional_range()
            else:
                name = self.identifier()
                module.ports.append(name)
                if direction:
                    module.direction[name] = direction
                    if port_range:
                        module.ranges[name] = port_range
        self.take(")")
        self.take(";")
        while True:
            kind, text = self.peek()
            if text == "endmodule":
                self.take()
                return module
            if kind == "end":
                raise SyntaxError(f"module {module.name} has no endmodule")
            if text in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
                self.declaration(module)
            elif text == "assign":
                self.assign(module)
            elif text in ("specify", "function", "task", "initial", "always", "primitive"):
                raise SyntaxError(f"behavioural text ({text}) in netlist module {module.name}")
            elif kind in ("name", "escaped"):
                self.instance(module)
            else:
                self.take()

    def skip_balanced_after(self, symbol):
        self.take(symbol)
        self.take("(")
        depth = 1
        while depth:
            text = self.take()[1]
            depth += {"(": 1, ")": -1}.get(text, 0)

    def optional_range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return (msb, lsb)

    def declaration(self, module):
        kind = self.take()[1]
        if self.peek()[1] in ("wire", "reg", "signed"):
            self.take()
        port_range = self.optional_range()
        while True:
            name = self.identifier()
            if kind in ("input", "output", "inout"):
                module.direction[name] = kind
            if port_range:
                module.ranges[name] = port_range
            if self.peek()[1] == "=":
                raise SyntaxError(f"net declaration with assignment in {module.name}")
            if self.take()[1] == ";":
                return

    def expression(self, module):
        """Bits of a connection or an assign side, most significant first."""
        kind, text = self.peek()
        if text == "{":
            self.take("{")
            bits = []
            while True:
                if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                    count = self.number()
                    self.take("{")
                    inner = self.expression(module)
                    self.take("}")
                    bits.extend(inner * count)
                else:
                    bits.extend(self.expression(module))
                if self.take()[1] == "}":
                    return bits
        if kind == "number":
            self.take()
            return constant_bits(text)
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take("[")
            high = self.number()
            low = high
            if self.peek()[1] == ":":
                self.take(":")
                low = self.number()
            self.take("]")
            step = -1 if high >= low else 1
            return [("net", f"{name}[{index}]") for index in range(high, low + step, step)]
        return [("net", bit) for bit in module.bits_of(name)]

    def assign(self, module):
        self.take("assign")
        target = self.expression(module)
        self.take("=")
        source = self.expression(module)
        self.take(";")
        source = ([("const", 0)] * len(target) + source)[-len(target):]
        module.assigns.extend(zip(target, source))

    def instance(self, module):
        cell = self.identifier()
        if self.peek()[1] == "#":
            self.skip_balanced_after("#")
        name = self.identifier()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
                continue
            if self.peek()[1] != ".":
                raise SyntaxError(f"positional connection on {name} in {module.name}")
            self.take(".")
            pin = self.identifier()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


def read_netlists(paths):
    modules = {}
    for path in paths:
        if not os.path.isfile(path):
            raise SystemExit(f"scan_shift: netlist {path} is missing")
        with open(path) as handle:
            modules.update(Parser(tokens(handle.read())).modules())
    return modules


def read_cell_pins(paths):
    """Pin directions and widths of library cells, from their Verilog models."""
    cells = {}
    for path in paths:
        with open(path, errors="replace") as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.DOTALL):
            pins = {}
            for declaration in re.finditer(
                    r"\b(input|output|inout)\b\s*(?:wire\s*|reg\s*)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?([^;]*);",
                    match.group(2)):
                direction, msb, lsb, names = declaration.groups()
                for name in re.split(r"[\s,]+", names.strip()):
                    if name:
                        pins[name] = (direction, (int(msb), int(lsb)) if msb else None)
            cells[match.group(1)] = pins
    return cells


def pin_bits(name, pin_range):
    if pin_range is None:
        return [name]
    msb, lsb = pin_range
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def display(name):
    return name[1:] if name.startswith("\\") else name


class Design:
    """Chains of a hierarchy of netlist modules over library cells."""

    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.drivers = {}
        self.traced = {}
        self.flop_counts = {}

    def module_drivers(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}
        for target, source in module.assigns:
            drivers[target[1]] = ("assign", source)
        for cell, name, pins in module.instances:
            if cell in self.modules:
                child = self.modules[cell]
                outputs = {pin: child.bits_of(pin) for pin in child.ports
                           if child.direction.get(pin) == "output"}
            elif cell in self.cells:
                outputs = {pin: pin_bits(pin, shape[1]) for pin, shape in self.cells[cell].items()
                           if shape[0] == "output"}
            else:
                raise SystemExit(f"scan_shift: no netlist or model of {cell} "
                                 f"({display(name)} in {module.name})")
            for pin, connection in pins.items():
                if pin not in outputs:
                    continue
                inner = outputs[pin]
                for outer, inner_bit in zip(connection[-len(inner):], inner[-len(connection):]):
                    if outer[0] == "net":
                        drivers[outer[1]] = ("cell", cell, name, pins, inner_bit)
        self.drivers[module.name] = drivers
        return drivers

    def scan_flops(self, module_name):
        """Scan and plain flops below a module, counted through the hierarchy."""
        if module_name in self.flop_counts:
            return self.flop_counts[module_name]
        scan = plain = 0
        for cell, _, _ in self.modules[module_name].instances:
            if cell in self.modules:
                inner_scan, inner_plain = self.scan_flops(cell)
                scan += inner_scan
                plain += inner_plain
            elif "SCD" in self.cells.get(cell, {}):
                scan += 1
            elif cell.startswith("sg13g2_df") or cell.startswith("sg13g2_sdf"):
                plain += 1
        self.flop_counts[module_name] = (scan, plain)
        return scan, plain

    def trace(self, module_name, bit):
        """Follow an output bit back to an input port: (start, flops, inversions, lockups)."""
        key = (module_name, bit)
        if key in self.traced:
            return self.traced[key]
        module = self.modules[module_name]
        drivers = self.module_drivers(module)
        inputs = {port_bit for port in module.ports if module.direction.get(port) == "input"
                  for port_bit in module.bits_of(port)}
        flops, lockups, inversions = [], [], 0
        seen = set()
        net = bit
        while net not in inputs:
            if net in seen:
                raise ChainError(f"loop through net {display(net)}")
            seen.add(net)
            driver = drivers.get(net)
            if driver is None:
                raise ChainError(f"net {display(net)} has no driver")
            if driver[0] == "assign":
                source = driver[1]
                if source[0] == "const":
                    raise ChainError(f"net {display(net)} is tied to {source[1]}")
                net = source[1]
                continue
            _, cell, name, pins, out_pin = driver
            if cell in self.modules:
                start, inner_flops, inner_inversions, inner_lockups = self.trace(cell, out_pin)
                flops.extend(f"{display(name)}/{display(flop)}" for flop in inner_flops)
                lockups.extend(f"{display(name)}/{display(latch)}" for latch in inner_lockups)
                inversions += inner_inversions
                child = self.modules[cell]
                for port in child.ports:
                    port_bits = child.bits_of(port)
                    if start in port_bits:
                        connection = pins.get(port, [])
                        position = port_bits.index(start) - len(port_bits) + len(connection)
                        if position < 0:
                            raise ChainError(f"{display(name)} pin {start} is left open")
                        source = connection[position]
                        break
                else:
                    raise ChainError(f"{display(name)}: no port holds {start}")
                if source[0] == "const":
                    raise ChainError(f"{display(name)} pin {start} is tied to {source[1]}")
                net = source[1]
                continue
            cell_pins = self.cells[cell]
            if "SCD" in cell_pins:
                flops.append(name)
                if out_pin.startswith("Q_N"):
                    inversions += 1
                next_pin = "SCD"
            elif "GATE" in cell_pins or "GATE_N" in cell_pins:
                if "D" not in cell_pins:
                    raise ChainError(f"chain runs through the clock gate {display(name)}")
                lockups.append(name)
                next_pin = "D"
            elif cell.startswith("sg13g2_tie"):
                raise ChainError(f"net {display(net)} is tied off by {display(name)} ({cell})")
            elif set(cell_pins) - {out_pin} == {"A"}:
                if "inv" in cell:
                    inversions += 1
                next_pin = "A"
            else:
                raise ChainError(f"chain stops at {display(name)} ({cell}, pin {out_pin})")
            connection = pins.get(next_pin)
            if not connection:
                raise ChainError(f"{display(name)} pin {next_pin} is open")
            if connection[0][0] == "const":
                raise ChainError(f"{display(name)} pin {next_pin} is tied to {connection[0][1]}")
            net = connection[0][1]
        result = (net, flops, inversions, lockups)
        self.traced[key] = result
        return result


class ChainError(Exception):
    pass


def read_records(specifications):
    """Chains of the layout flow's records: FILE or FILE@FIRST,FIRST,...

    Each chain gives its length and the names of its first and last flops.
    """
    records = {}
    for specification in specifications:
        path, _, offsets = specification.partition("@")
        offsets = [int(value) for value in offsets.split(",")] if offsets else [0]
        with open(path) as handle:
            entries = [re.match(r"chain\s+(\d+)\s+length\s+(\d+)(?:\s+first\s+(\S+)\s+last\s+(\S+))?",
                                line) for line in handle]
        entries = [entry for entry in entries if entry]
        if not entries:
            raise SystemExit(f"scan_shift: {path} lists no chains")
        for offset in offsets:
            for entry in entries:
                first, last = (name.replace("\\", "") if name else None for name in entry.group(3, 4))
                records[offset + int(entry.group(1))] = (int(entry.group(2)), first, last)
    return records


def lfsr_bits(seed, count):
    state = (seed * 0x9E37 + 0x5A5A) & 0xFFFF or 1
    bits = []
    for _ in range(count):
        feedback = ((state >> 15) ^ (state >> 13) ^ (state >> 12) ^ (state >> 10)) & 1
        state = ((state << 1) | feedback) & 0xFFFF
        bits.append(state & 1)
    return bits


def chain_sequence(chain, longest, padding):
    """Bits shifted into one chain.

    A chain-specific pseudo-random head tells chains apart, 0011 repeats
    over a full chain length, then a single one and a single zero walk
    through the chain with padding on both sides.
    """
    head = lfsr_bits(chain + 1, 48)
    phase = chain % 4
    alternating = [(0, 0, 1, 1)[(phase + index) % 4] for index in range(longest + 4)]
    walking_one = [0] * padding + [1] + [0] * (padding + chain)
    walking_zero = [1] * padding + [0] + [1] * (padding + chain)
    return head + alternating + walking_one + walking_zero


def load(arguments):
    cells = read_cell_pins(arguments.cells)
    modules = read_netlists(arguments.netlist)
    if arguments.top not in modules:
        raise SystemExit(f"scan_shift: module {arguments.top} is not in the netlists")
    return Design(modules, cells)


def trace_chains(design, top, records):
    findings = []
    chains = []
    for chain in range(len(design.modules[top].bits_of("scan_out"))):
        entry = {"chain": chain, "traced": None, "inversions": 0, "lockups": 0,
                 "first": None, "last": None, "flops": []}
        try:
            start, flops, inversions, lockups = design.trace(top, f"scan_out[{chain}]")
            entry.update(traced=len(flops), inversions=inversions, lockups=len(lockups),
                         first=display(flops[-1]) if flops else None,
                         last=display(flops[0]) if flops else None, flops=flops)
            if start != f"scan_in[{chain}]":
                findings.append(f"chain {chain}: starts at {start}, not scan_in[{chain}]")
            if inversions % 2:
                findings.append(f"chain {chain}: {inversions} inverters, so scan_out is inverted")
        except ChainError as error:
            findings.append(f"chain {chain}: {error}")
        length, first, last = records.get(chain, (None, None, None))
        entry["recorded"] = length
        if length is not None and entry["traced"] is not None:
            if length != entry["traced"]:
                findings.append(f"chain {chain}: {entry['traced']} flops traced, {length} recorded")
            for end, name in (("first", first), ("last", last)):
                if name and not (entry[end] or "").endswith(name):
                    findings.append(f"chain {chain}: {end} flop is {entry[end]}, {name} recorded")
        entry["expected"] = length if length is not None else entry["traced"]
        if entry["expected"] is None:
            findings.append(f"chain {chain}: no length recorded or traced, nothing to expect")
        chains.append(entry)
    return chains, findings


def prepare(arguments):
    design = load(arguments)
    records = read_records(arguments.record)
    chains, findings = trace_chains(design, arguments.top, records)
    width = len(chains)
    findings.extend(f"chain {chain} is recorded, but the netlist has {width} chains"
                    for chain in sorted(records) if chain >= width)

    scan_flops, plain_flops = design.scan_flops(arguments.top)
    on_chains = sum(entry["traced"] or 0 for entry in chains)
    if on_chains != scan_flops:
        findings.append(f"{scan_flops} scan flops in the netlist, {on_chains} on traced chains")
    if plain_flops:
        findings.append(f"{plain_flops} flops have no scan input, so the netlist is not full scan")
    recorded = sum(record[0] for record in records.values())
    if records and recorded != scan_flops:
        findings.append(f"{scan_flops} scan flops in the netlist, {recorded} recorded")

    # Expected scan_out is scan_in delayed by the chain length, never inverted
    lengths = [entry["expected"] or 0 for entry in chains]
    longest = max(lengths)
    padding = 32
    sequences = [chain_sequence(chain, longest, padding) for chain in range(width)]
    cycles = max(len(sequence) + length for sequence, length in zip(sequences, lengths)) + 8

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "stimulus.mem"), "w") as stimulus, \
         open(os.path.join(arguments.out, "expected.mem"), "w") as expected:
        for cycle in range(cycles):
            drive, want = [], []
            for chain in range(width):
                sequence = sequences[chain]
                drive.append(str(sequence[cycle]) if cycle < len(sequence) else "0")
                source = cycle - lengths[chain]
                if chains[chain]["expected"] is None or source < 0:
                    want.append("x")
                else:
                    want.append(str(sequence[source] if source < len(sequence) else 0))
            stimulus.write("".join(reversed(drive)) + "\n")
            expected.write("".join(reversed(want)) + "\n")

    for entry in chains:
        del entry["flops"]
    plan = {"top": arguments.top, "netlists": arguments.netlist, "width": width,
            "cycles": cycles, "scan_flops": scan_flops, "plain_flops": plain_flops,
            "chains": chains, "findings": findings}
    with open(os.path.join(arguments.out, "plan.json"), "w") as handle:
        json.dump(plan, handle, indent=1)
    with open(os.path.join(arguments.out, "plusargs.f"), "w") as handle:
        handle.write(f"+stimulus={os.path.join(arguments.out, 'stimulus.mem')}\n"
                     f"+expected={os.path.join(arguments.out, 'expected.mem')}\n"
                     f"+results={os.path.join(arguments.out, 'results.txt')}\n"
                     f"+cycles={cycles}\n")
    try:
        os.remove(os.path.join(arguments.out, "results.txt"))
    except FileNotFoundError:
        pass

    print(f"{arguments.top}: {width} chains, {scan_flops} scan flops, "
          f"{plain_flops} flops without scan, {cycles} shift cycles")
    for entry in chains:
        print(f"  chain {entry['chain']:2}: traced {entry['traced']}, recorded {entry['recorded']}, "
              f"inverters {entry['inversions']}, lockup latches {entry['lockups']}")
    for finding in findings:
        print(f"  finding: {finding}")


def damage(arguments):
    """Copy of a flat netlist with one chain link broken, for testing the check."""
    design = load(arguments)
    chains, _ = trace_chains(design, arguments.top, {})

    def flop(place):
        chain, position = (int(value) for value in place.split(":"))
        flops = chains[chain]["flops"]
        if not 0 <= position < len(flops):
            raise SystemExit(f"scan_shift: chain {chain} has no flop {position}")
        return flops[len(flops) - 1 - position]

    with open(arguments.netlist[0]) as handle:
        text = handle.read()

    def statement(name):
        match = re.search(r"(?:^|\s)\\?" + re.escape(display(name)) + r"\s*\(", text)
        if not match:
            raise SystemExit(f"scan_shift: instance {display(name)} not found")
        return match.start(), text.index(";", match.start())

    def pin_text(name, pin):
        begin, end = statement(name)
        match = re.compile(r"\." + pin + r"\(([^()]*)\)").search(text, begin, end)
        return match.start(1), match.end(1), match.group(1)

    edits = []
    if arguments.cut:
        name = flop(arguments.cut)
        begin, end, old = pin_text(name, "SCD")
        edits.append((begin, end, "1'b0"))
        print(f"cut: SCD of {display(name)} ({old.strip()}) tied to 0")
    if arguments.hold:
        name = flop(arguments.hold)
        begin, end, old = pin_text(name, "SCE")
        edits.append((begin, end, "1'b0"))
        print(f"hold: SCE of {display(name)} ({old.strip()}) tied to 0")
    if arguments.swap:
        first, second = (flop(place) for place in arguments.swap.split(","))
        first_pin, second_pin = pin_text(first, "SCD"), pin_text(second, "SCD")
        edits.append((first_pin[0], first_pin[1], second_pin[2]))
        edits.append((second_pin[0], second_pin[1], first_pin[2]))
        print(f"swap: SCD of {display(first)} and {display(second)} exchanged")
    for begin, end, replacement in sorted(edits, reverse=True):
        text = text[:begin] + replacement + text[end:]
    if arguments.clock_buffers:
        # Flops clocked straight from clk move behind a string of buffers, so
        # that they see the edge later than flops behind clock gates, as
        # behind an unbalanced tree in a zero-delay simulation.
        stages = [arguments.clock] + [f"skew_clock_{index}" for index in range(arguments.clock_buffers)]
        moved = 0

        def move(match):
            nonlocal moved
            moved += 1
            return match.group(0).replace(f".CLK({arguments.clock})", f".CLK({stages[-1]})")

        text = re.sub(r"\bsg13g2_sdf\w+\s[^;]*\.CLK\(" + re.escape(arguments.clock) + r"\)[^;]*;",
                      move, text)
        header = text.index(";", text.index("module " + arguments.top)) + 1
        declarations = "".join(f"\n wire {net};" for net in stages[1:])
        buffers = "".join(f" sg13g2_buf_8 skew_buffer_{index} (.A({stages[index]}), .X({stages[index + 1]}));\n"
                          for index in range(arguments.clock_buffers))
        footer = text.index("endmodule", header)
        text = text[:header] + declarations + text[header:footer] + buffers + text[footer:]
        print(f"clock: {moved} flops behind {arguments.clock_buffers} buffers on {arguments.clock}")
    with open(arguments.output, "w") as handle:
        handle.write(text)


def judge(arguments):
    with open(os.path.join(arguments.out, "plan.json")) as handle:
        plan = json.load(handle)
    results_path = os.path.join(arguments.out, "results.txt")
    failures = list(plan["findings"])
    results = {}
    finished = False
    if os.path.exists(results_path):
        with open(results_path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["chain"]:
                    results[int(words[1])] = dict(zip(words[2::2], (int(word) for word in words[3::2])))
                elif words[:1] == ["cycles"]:
                    finished = int(words[1]) == plan["cycles"]
    if not finished:
        failures.append("the simulation did not finish its shift (no complete result file)")

    print(f"{'chain':>5} {'length':>7} {'compared':>9} {'errors':>7} {'first error':>12}")
    for entry in plan["chains"]:
        chain = entry["chain"]
        result = results.get(chain)
        if result is None:
            failures.append(f"chain {chain}: no result")
            print(f"{chain:>5} {str(entry['expected']):>7} {'-':>9} {'-':>7} {'-':>12}")
            continue
        first = result["first"] if result["errors"] else "-"
        print(f"{chain:>5} {str(entry['expected']):>7} {result['compared']:>9} "
              f"{result['errors']:>7} {first:>12}")
        if result["errors"]:
            shifted_in = result["first"] - (entry["expected"] or 0)
            failures.append(f"chain {chain}: {result['errors']} of {result['compared']} bits wrong, "
                            f"first at cycle {result['first']} (shifted in at cycle {shifted_in})")
        expected_compared = plan["cycles"] - (entry["expected"] or plan["cycles"])
        if entry["expected"] is not None and result["compared"] != expected_compared:
            failures.append(f"chain {chain}: {result['compared']} bits compared, "
                            f"{expected_compared} expected")
    for failure in failures:
        print(f"FAIL {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"scan shift {plan['top']}: {verdict}, {plan['width']} chains, "
          f"{plan['scan_flops']} scan flops, {plan['cycles']} cycles")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    for command in ("prepare", "damage"):
        setup = commands.add_parser(command)
        setup.add_argument("--top", required=True)
        setup.add_argument("--netlist", action="append", required=True)
        setup.add_argument("--cells", action="append", required=True,
                           help="Verilog models of the library cells and macros")
        if command == "prepare":
            setup.add_argument("--record", action="append", default=[],
                               help="chain record of the layout flow, FILE or FILE@FIRST,FIRST,...")
            setup.add_argument("--out", required=True)
        else:
            setup.add_argument("--cut", metavar="CHAIN:POSITION", help="tie the flop's SCD low")
            setup.add_argument("--hold", metavar="CHAIN:POSITION", help="tie the flop's SCE low")
            setup.add_argument("--swap", metavar="CHAIN:POSITION,CHAIN:POSITION",
                               help="exchange the two flops' SCD nets")
            setup.add_argument("--clock-buffers", type=int, default=0, metavar="COUNT",
                               help="put the flops clocked straight from --clock behind buffers")
            setup.add_argument("--clock", default="clk")
            setup.add_argument("--output", required=True)
    verdict = commands.add_parser("judge")
    verdict.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.command == "prepare":
        prepare(arguments)
        return 0
    if arguments.command == "damage":
        damage(arguments)
        return 0
    return judge(arguments)


if __name__ == "__main__":
    sys.exit(main())
