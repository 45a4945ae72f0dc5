"""Generate the top-level test cases and their expected results."""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import bxid_model as model  # noqa: E402

GENERATOR = "model/gen_cases.py"
WINDOW_LENGTH = 17
SLOT_SCRUB_OFF = 0x010
SLOT_SETUP = 0x004
SLOT_DEFAULT = 0x110
DRAIN_CYCLES = 160

# Fit-stress traffic: crossings between tracks of one slice, share of spoilt tracks
SPACING = 90
SPOILT = 0.2

# Envelope traffic: track spacing of each phase in crossings, tracks per phase,
# quiet crossings after a phase's last track, and the slice that takes them
ENVELOPE_SPACINGS = (200, 150, 120, 100, 90, 80, 70, 60, 50, 40, 30, 25, 20, 18, 17)
ENVELOPE_TRACKS = 16
ENVELOPE_GAP = 300
ENVELOPE_READ_AHEAD = 100
ENVELOPE_SLICE = 1

def first_cycle(crossing):
    """First cycle showing a crossing, counted from the case start (steps of 3, 3, 4 cycles)."""
    return 10 * (crossing // 3) + (0, 3, 6)[crossing % 3]


def crossing_at(cycle):
    crossing = 3 * (cycle // 10)
    while first_cycle(crossing + 1) <= cycle:
        crossing += 1
    return crossing


class PlacementError(Exception):
    pass


class Case:
    def __init__(self, name, seed, start, description):
        self.name = name
        self.seed = seed
        self.rng = random.Random(seed)
        self.start = start
        self.description = list(description)
        self.notes = []
        self.offsets = {}
        self.registers = []
        self.table_injections = []
        self.late_writes = []
        self.buffer_injections = []
        self.final_slot = SLOT_DEFAULT
        self.slots = [dict(), dict()]
        self.last_crossing = 0
        self.extra_reads = []
        self.table_bad_slices = []
        self.present_delays = ()
        self.muons = []
        self.clean_muons = False
        self.steady_bus = False
        self.gates = set()

    # timing

    def first_cycle(self, crossing):
        """First cycle showing a crossing; a steady bus steps every four cycles."""
        return 4 * crossing if self.steady_bus else first_cycle(crossing)

    def crossing_at(self, cycle):
        return cycle // 4 if self.steady_bus else crossing_at(cycle)

    def bus(self, cycle):
        return (self.start + self.crossing_at(cycle)) % model.CROSSINGS

    def word_time(self, counts):
        return (32 * self.start + counts) % model.M

    def window(self, crossing):
        return (self.start + crossing) % model.CROSSINGS

    # stimulus

    def offset(self, layer, wire):
        return self.offsets.get((layer, wire), 0)

    def put(self, sl, cycle, word, crossing):
        if cycle in self.slots[sl]:
            raise PlacementError(f"stream {sl} cycle {cycle} taken")
        self.slots[sl][cycle] = word
        self.last_crossing = max(self.last_crossing, crossing)

    def track_hits(self, crossing, fine, x0, slope):
        """Hits of a straight track: list of (layer, wire, corrected counts)."""
        hits = []
        for layer in range(model.LAYERS):
            x = x0 + slope * model.Z[layer]
            stagger = 512 * (layer % 2)
            wire = math.floor((x - stagger) / 1024 + 0.5)
            if not 0 <= wire <= 95:
                continue
            drift = math.floor(abs(x - (1024 * wire + stagger)) + 0.5)
            hits.append((layer, wire, 32 * crossing + fine + drift))
        return hits

    def muon_usable(self, hits, crossing, max_d=500):
        """Mean-timer passes and every hit lands well inside its window."""
        d = {}
        for layer, wire, counts in hits:
            d[layer] = counts - 32 * crossing
            if d[layer] + self.offset(layer, wire) > max_d:
                return False
        if len(d) < 6:
            return False
        for a, b, c in ((0, 1, 2), (1, 2, 3), (4, 5, 6), (5, 6, 7)):
            if a in d and b in d and c in d:
                return 0 <= d[a] + 2 * d[b] + d[c] - 1024 < 128
        return False

    def place_hit(self, layer, wire, counts, latest=None, exact=None):
        """Present a hit between the first cycles of its crossing and the next.

        A hit presented no later than the first cycle of crossing c + 1 belongs
        to every window that contains its crossing c, whatever the exact
        closing delay of the hardware.
        """
        raw = counts + self.offset(layer, wire)
        sl = layer // 4
        word = model.hit_word(self.word_time(raw), wire, layer % 4)
        if exact is not None:
            self.put(sl, exact, word, raw >> 5)
            return exact
        crossing = counts >> 5
        first, last = self.first_cycle(crossing), self.first_cycle(crossing + 1)
        if latest is not None:
            last = min(last, latest)
        free = [cycle for cycle in range(first, last + 1) if cycle not in self.slots[sl]]
        if not free:
            raise PlacementError("no free cycle")
        cycle = self.rng.choice(free)
        self.put(sl, cycle, word, raw >> 5)
        return cycle

    def place_muon(self, crossing, fine, x0, slope, margin=3, exact_last=None):
        """Place all hits of a muon before its window closes, or none."""
        hits = self.track_hits(crossing, fine, x0, slope)
        deadline = self.first_cycle(crossing + WINDOW_LENGTH) - margin
        placed = []
        try:
            for index, (layer, wire, counts) in enumerate(sorted(hits, key=lambda h: h[2])):
                if exact_last is not None and index == len(hits) - 1:
                    cycle = self.place_hit(layer, wire, counts, exact=exact_last)
                else:
                    cycle = self.place_hit(layer, wire, counts, latest=deadline)
                placed.append((layer // 4, cycle))
        except PlacementError:
            for sl, cycle in placed:
                del self.slots[sl][cycle]
            raise
        self.muons.append((crossing, fine, x0, slope))
        return hits

    def place_background(self, crossing, rng, wire_range=(0, 95), layers=range(8)):
        layer = rng.choice(list(layers))
        wire = rng.randint(*wire_range)
        counts = 32 * crossing + rng.randint(0, 31)
        try:
            self.place_hit(layer, wire, counts)
        except PlacementError:
            pass

    # registers

    def setup_writes(self):
        writes = []
        for s in range(model.SLICES):
            writes.append((model.slice_address(s, 0x03), SLOT_SETUP))
        writes.extend(self.registers)
        injected = {}
        for s, entry, mask, value in self.table_injections:
            injected.setdefault((s, entry), []).append((mask, value))
        for s in range(model.SLICES):
            for layer in range(model.LAYERS):
                for lw in range(28):
                    wire = lw + 24 * s - 2
                    value = self.offset(layer, wire) if 0 <= wire <= 95 else 0
                    entry = layer * 32 + lw
                    address = model.table_address(s, entry)
                    if (s, entry) in injected:
                        for mask, injected_value in injected[(s, entry)]:
                            writes.append((model.slice_address(s, 0x07), mask))
                            writes.append((model.slice_address(s, 0x06), 4))
                            writes.append((address, injected_value))
                    else:
                        writes.append((address, value))
        for s in range(model.SLICES):
            writes.append((model.slice_address(s, 0x03), self.final_slot))
            writes.append((model.slice_address(s, 0x04), 0x3F))
            writes.append((model.slice_address(s, 0x1C), 0))
            writes.append((model.slice_address(s, 0x1D), 0))
        writes.extend(self.late_writes)
        for s, mask, arm in self.buffer_injections:
            writes.append((model.slice_address(s, 0x07), mask))
            writes.append((model.slice_address(s, 0x06), arm))
        return writes

    def cycles(self):
        last_hit = max([max(slots) for slots in self.slots if slots] or [0])
        end = max(self.first_cycle(self.last_crossing + WINDOW_LENGTH + 2), last_hit + 1) + DRAIN_CYCLES
        self.end_cycle = end
        groups = []
        for cycle in range(end):
            groups.append((self.bus(cycle), self.slots[0].get(cycle), self.slots[1].get(cycle)))
        return groups

    def reads(self, block):
        uncertain = block.uncertain_addresses()
        addresses = []
        for s in range(model.SLICES):
            addresses.append(model.slice_address(s, 0x04))
            if s in self.table_bad_slices:
                addresses.append(model.slice_address(s, 0x08))
            for word in range(0x10, 0x20):
                address = model.slice_address(s, word)
                if address not in uncertain:
                    addresses.append(address)
        addresses.extend([0x0008, 0x0024, 0x0028, 0x002C])
        addresses.extend(self.extra_reads)
        return addresses

    # output

    def build(self):
        writes = self.setup_writes()
        cycles = self.cycles()
        block = model.run_case(writes, cycles)
        reads = self.reads(block)
        extra = [
            model.Knobs(close_delay=close_delay, present_delay=delay)
            for delay in self.present_delays
            for close_delay in (delay + 1, 14, 21)
        ]
        reference, differing = model.check_robust(writes, cycles, reads, extra)
        if self.clean_muons:
            differing += self.unfitted_muons(reference)
        self.writes, self.cycle_groups, self.block = writes, cycles, reference
        self.read_addresses = reads
        self.read_values = []
        for address in reads:
            self.read_values.append((address, reference.read(address)[0]))
        return differing

    def unfitted_muons(self, block):
        accepted = {(s.index, k) for s in block.slices for k, _, outcome in s.fits if outcome.accepted}
        missing = []
        for crossing, _, x0, _ in self.muons:
            owner = min(3, max(0, int(x0 // (24 * 1024))))
            if (owner, self.window(crossing)) not in accepted:
                missing.append(f"muon at crossing {crossing} not accepted")
        return missing

    def header(self, kind):
        lines = [f"// generated by {GENERATOR}: case {self.name}, seed {self.seed}, {kind}"]
        for text in self.description + self.notes:
            lines.append(f"// {text}")
        return lines

    def write(self, folder):
        lines = self.header("stimulus")
        lines.append(f"// the crossing bus starts at {self.start}, more than 64 crossings from any value held before it")
        lines.append(f"{len(self.writes):08x}")
        for address, data in self.writes:
            lines.append(f"{address:08x} {data:08x}")
        lines.append(f"{len(self.cycle_groups):08x}")
        for index, (bus, hit0, hit1) in enumerate(self.cycle_groups):
            if index in self.gates:
                bus |= model.GATE_FLAG
            lines.append(
                f"{bus:08x} {int(hit0 is not None):08x} {hit0 or 0:08x} "
                f"{int(hit1 is not None):08x} {hit1 or 0:08x}"
            )
        with open(os.path.join(folder, f"{self.name}.hex"), "w") as handle:
            handle.write("\n".join(lines) + "\n")

        lines = self.header("expected")
        lines.append(f"{len(self.block.segments):08x}")
        for word in self.block.segments:
            f = model.segment_fields(word)
            lines.append(
                f"{word >> 32:08x} {word & 0xFFFFFFFF:08x} // k {f['k']} fine {f['fine']} pos {f['pos']} "
                f"slope {f['slope']} chi2 {f['chi2']} n {f['n']} mask {f['mask']:02x}"
            )
        lines.append(f"{len(self.read_values):08x}")
        for address, value in self.read_values:
            lines.append(f"{address:08x} {value:08x} // {register_name(address)}")
        with open(os.path.join(folder, f"{self.name}.exp"), "w") as handle:
            handle.write("\n".join(lines) + "\n")

    def summary(self):
        totals = {name: sum(s.counters[name] for s in self.block.slices) for name in model.COUNTER_NAMES}
        hits = sum(len(slots) for slots in self.slots)
        return (f"{self.name}: {len(self.cycle_groups)} cycles, {len(self.writes)} writes, {hits} hits, "
                f"{len(self.block.segments)} segments out, candidates {totals['CANDIDATES']}, "
                f"passes {totals['PASSES']}, refits {totals['REFITS']}, accepted {totals['SEGMENTS']}, "
                f"rejected {totals['REJECTED']}, duplicates {self.block.dup_cancelled}, "
                f"overflow {totals['SEEDER_OVERFLOW']}, late {totals['LATE_HITS']}")


def register_name(address):
    top = {0x0008: "IRQ_STATUS", 0x0024: "SEG_OUT", 0x0028: "DUP_CANCELLED", 0x002C: "BAD_WIRE"}
    if address in top:
        return top[address]
    if 0x0400 <= address < 0x0600:
        s, word = (address - 0x400) // 0x80, (address - 0x400) % 0x80 // 4
        names = {0x04: "ERR_STATUS", 0x08: "TABLE_BAD"}
        names.update({v: k for k, v in model.COUNTER_WORD.items()})
        return f"slice {s} {names.get(word, hex(word))}"
    if 0x1000 <= address < 0x2000:
        s, entry = (address - 0x1000) // 0x400, (address - 0x1000) % 0x400 // 4
        return f"slice {s} table entry {entry:#04x} (layer {entry // 32}, lw {entry % 32})"
    return hex(address)


def random_track(rng, wire_low, wire_high, slope_limit):
    x0 = rng.uniform(1024 * wire_low, 1024 * wire_high)
    slope = rng.uniform(-slope_limit, slope_limit)
    return round(x0), round(slope)


def find_muon(case, rng, crossing, wire_low, wire_high, slope_limit, max_d=500, tries=400):
    for _ in range(tries):
        fine = rng.randint(2, 29)
        x0, slope = random_track(rng, wire_low, wire_high, slope_limit)
        hits = case.track_hits(crossing, fine, x0, slope)
        if len(hits) == 8 and case.muon_usable(hits, crossing, max_d):
            return fine, x0, slope
    raise PlacementError("no usable track")


def add_muon(case, rng, crossing, wire_low, wire_high, slope_limit, max_d=500, tries=50):
    for _ in range(tries):
        fine, x0, slope = find_muon(case, rng, crossing, wire_low, wire_high, slope_limit, max_d)
        try:
            return case.place_muon(crossing, fine, x0, slope)
        except PlacementError:
            continue
    raise PlacementError("muon does not fit the streams")


# Cases

def case_workload(seed):
    case = Case("workload", seed, 900, [
        "Sustained workload: in every slice a pair of muons two crossings apart, whose",
        "hits the seeder mixes, then four muons far enough apart to be seeded alone,",
        "with background hits over the whole chamber. Also the activity for power.",
    ])
    rng = case.rng
    for layer in range(8):
        for wire in range(96):
            case.offsets[(layer, wire)] = rng.randint(0, 24)
    crossings = 620
    for s in range(model.SLICES):
        crossing = 4 + 9 * s
        while crossing < crossings:
            plan = [crossing, crossing + 2, crossing + 36, crossing + 70, crossing + 104, crossing + 138]
            for k in plan:
                if k >= crossings:
                    break
                try:
                    add_muon(case, rng, k, 24 * s + 4, 24 * s + 19, 120)
                except PlacementError:
                    pass
            crossing += 172
    for crossing in range(1, crossings + 16):
        if rng.random() < 0.05:
            case.place_background(crossing, rng)
    case.registers.append((0x000C, 0xF))
    return case


def case_backpressure(seed):
    case = Case("backpressure", seed, 2100, [
        "Workload for replay with random seg_ready and hit backpressure. The expected",
        "result holds while no hit waits more than 8 cycles in its stream queue.",
    ])
    case.clean_muons = True
    rng = case.rng
    case.present_delays = (4, 8)
    for layer in range(8):
        for wire in range(96):
            case.offsets[(layer, wire)] = rng.randint(0, 16)
    crossings = 300
    for s in range(model.SLICES):
        crossing = 3 + 8 * s
        while crossing < crossings:
            try:
                add_muon(case, rng, crossing, 24 * s + 4, 24 * s + 20, 100, max_d=440)
            except PlacementError:
                pass
            crossing += rng.randint(34, 40)
    for crossing in range(1, crossings + 16):
        if rng.random() < 0.03:
            case.place_background(crossing, rng)
    return case


def latency_track(case, rng, s, crossing):
    """A track of eight hits in slice s that the lanes accept after exactly two refits.

    Two hits outside the first mean-timer triple are moved by up to 200 counts.
    The second refit drops the worse one, and the third pass fits when the
    other one was moved by a few counts only.
    """
    for _ in range(20000):
        fine = rng.randint(4, 27)
        x0, slope = random_track(rng, 24 * s + 6, 24 * s + 19, 30)
        hits = case.track_hits(crossing, fine, x0, slope)
        if len(hits) != 8 or not case.muon_usable(hits, crossing, 500):
            continue
        if not all(24 * s + 6 <= wire <= 24 * s + 19 for _, wire, _ in hits):
            continue
        for index, least in zip(rng.sample(range(3, 8), 2), (20, 1)):
            layer, wire, counts = hits[index]
            hits[index] = (layer, wire, counts + rng.choice((-1, 1)) * rng.randint(least, 200))
        if any(not 0 <= counts - 32 * crossing <= 500 for _, _, counts in hits):
            continue
        outcome = preview_fit(s, crossing, hits)
        if outcome.passes == 3 and outcome.accepted:
            return hits
    raise PlacementError(f"no latency track for slice {s}")


def case_latency(seed):
    case = Case("latency", seed, 1200, [
        "One track in each slice, 60 crossings apart, whose candidate needs exactly two",
        "refits, with no other traffic. Seven hits of each track are presented early and",
        "the hit with the latest crossing in the first cycle that shows the crossing",
        "number closing the track's window.",
    ])
    rng = case.rng
    for s in range(model.SLICES):
        crossing = 30 + 60 * s
        closing = first_cycle(crossing + WINDOW_LENGTH)
        hits = sorted(latency_track(case, rng, s, crossing), key=lambda hit: hit[2])
        for index, (layer, wire, counts) in enumerate(hits[:-1]):
            case.place_hit(layer, wire, counts, exact=first_cycle(crossing) + index)
        layer, wire, counts = hits[-1]
        case.place_hit(layer, wire, counts, exact=closing)
        case.notes.append(
            f"slice {s}: last hit (layer {layer}, wire {wire}) presented in cycle {closing} with crossing "
            f"number {(case.start + crossing + WINDOW_LENGTH) % model.CROSSINGS}, which closes window "
            f"{(case.start + crossing) % model.CROSSINGS}")
    return case


def boundary_track(case, rng, crossing, boundary, spread, slope_limit, max_d=500):
    centre = 1024 * 24 * boundary - 256
    for _ in range(2000):
        fine = rng.randint(2, 29)
        x0 = round(centre + rng.uniform(-spread, spread))
        slope = round(rng.uniform(-slope_limit, slope_limit))
        hits = case.track_hits(crossing, fine, x0, slope)
        if len(hits) == 8 and case.muon_usable(hits, crossing, max_d):
            return fine, x0, slope, hits
    raise PlacementError("no boundary track")


def case_overlap(seed):
    case = Case("overlap", seed, 400, [
        "Muons across every slice boundary in both superlayers. The muons at windows 40",
        "and later have their last boundary hits presented in the cycle of the closing",
        "crossing number, on both streams at once.",
    ])
    rng = case.rng
    crossing = 4
    for boundary in (1, 2, 3):
        for spread, slope_limit in ((300, 40), (1200, 60)):
            fine, x0, slope, hits = boundary_track(case, rng, crossing, boundary, spread, slope_limit)
            case.place_muon(crossing, fine, x0, slope)
            crossing += 20
    crossing = max(crossing, 130)
    for boundary in (1, 2, 3):
        closing = first_cycle(crossing + WINDOW_LENGTH)
        overlap_wires = set(range(24 * boundary - 2, 24 * boundary + 2))
        for _ in range(2000):
            fine, x0, slope, hits = boundary_track(case, rng, crossing, boundary, 300, 40, max_d=520)
            last = {}
            for layer, wire, counts in hits:
                sl = layer // 4
                if sl not in last or counts > last[sl][2]:
                    last[sl] = (layer, wire, counts)
            if not all(last[sl][1] in overlap_wires for sl in (0, 1)):
                continue
            placed = []
            try:
                for layer, wire, counts in hits:
                    sl = layer // 4
                    if (layer, wire, counts) == last[sl]:
                        placed.append((sl, case.place_hit(layer, wire, counts, exact=closing)))
                    else:
                        placed.append((sl, case.place_hit(layer, wire, counts, latest=closing - 3)))
                break
            except PlacementError:
                for sl, cycle in placed:
                    del case.slots[sl][cycle]
        else:
            raise PlacementError("no boundary track with boundary hits last")
        case.muons.append((crossing, fine, x0, slope))
        case.notes.append(
            f"window {(case.start + crossing) % model.CROSSINGS}: last hits (wires {last[0][1]} and "
            f"{last[1][1]}) in cycle {closing} with crossing number "
            f"{(case.start + crossing + WINDOW_LENGTH) % model.CROSSINGS}")
        crossing += 40
    return case


def case_wrap(seed):
    case = Case("wrap", seed, 3420, [
        "Windows and time offsets across the crossing number step from 3563 to 0.",
    ])
    case.clean_muons = True
    rng = case.rng
    for layer in range(8):
        for wire in range(96):
            case.offsets[(layer, wire)] = rng.randint(8, 31)
    wrap = model.CROSSINGS - case.start
    targets = {0: (-34, 0, 34), 1: (-24, 10), 2: (-14, 20), 3: (-1, 33)}
    for s, shifts in targets.items():
        for shift in shifts:
            add_muon(case, rng, wrap + shift, 24 * s + 4, 24 * s + 19, 120)
    for crossing in range(wrap - 40, wrap + 50):
        if rng.random() < 0.05:
            case.place_background(crossing, rng)
    crossed = 0
    for layer, wire in ((1, 30), (2, 33), (5, 36), (6, 39)):
        case.offsets[(layer, wire)] = 20
        counts = 32 * (wrap - 1) + 25
        try:
            case.place_hit(layer, wire, counts)
            crossed += 1
        except PlacementError:
            pass
    case.notes.append(f"{crossed} single hits in crossing 3563 whose raw time lies after the step to 0")
    case.notes.append(f"the bus steps from 3563 to 0 in cycle {first_cycle(wrap)}")
    return case


class SteppedCase(Case):
    """A case whose crossing bus steps by more than 64 crossings at given crossings.

    Crossings are counted on without a break, as in every case, and the bus
    shows crossing ``c`` as ``start + c`` plus the steps taken up to ``c``. A
    step to the bus value ``v`` at crossing ``c`` makes the bus jump from its
    last value straight to ``v`` in the first cycle of ``c``.
    """

    def __init__(self, name, seed, start, description):
        super().__init__(name, seed, start, description)
        self.steps = []

    def step_to(self, crossing, bus):
        self.steps.append((crossing, (bus - self.start - crossing - self.shift(crossing - 1)) % model.CROSSINGS))

    def shift(self, crossing):
        return sum(amount for first, amount in self.steps if first <= crossing)

    def bus(self, cycle):
        crossing = self.crossing_at(cycle)
        return (self.start + crossing + self.shift(crossing)) % model.CROSSINGS

    def word_time(self, counts):
        return (32 * (self.start + self.shift(counts >> 5)) + counts) % model.M

    def window(self, crossing):
        return (self.start + crossing + self.shift(crossing)) % model.CROSSINGS


# Steps of the restart case, from the bus value last shown, in crossings
RESTART_STEPS = (-250, 1029, -400, 1704, -100, -200, 900, 1750, 1400)


def case_restart(seed):
    case = SteppedCase("restart", seed, 600, [
        "Restarts of the crossing sequence: the bus steps back by 100 to 400 crossings and",
        "ahead by 900 to 1750 in one cycle, once each way through the top of the orbit, and",
        "then advances normally. Six clean tracks follow every step, one every 20 crossings,",
        "from 20 crossings after a step back and from 25 after a step ahead, in slices 0 to 3",
        "in turn. Each restart starts the windows and the seeder as after a reset, so the",
        "skipped windows are not evaluated and every track gives its segment.",
    ])
    case.clean_muons = True
    rng = case.rng
    for layer in range(8):
        for wire in range(96):
            case.offsets[(layer, wire)] = rng.randint(0, 24)
    for index in range(3):
        add_muon(case, rng, 10 + 20 * index, 24 * index + 4, 24 * index + 19, 120)
    crossing = 110
    for size in RESTART_STEPS:
        before = case.window(crossing - 1)
        value = (before + size) % model.CROSSINGS
        case.step_to(crossing, value)
        through_top = (value < before) != (size < 0)
        first = crossing + (20 if size < 0 else 25)
        for index in range(6):
            s = index % model.SLICES
            add_muon(case, rng, first + 20 * index, 24 * s + 4, 24 * s + 19, 120)
        case.notes.append(f"cycle {case.first_cycle(crossing)}: bus {before} to {value}"
                          f"{' through the top' if through_top else ''}, tracks in windows "
                          f"{case.window(first)} to {case.window(first + 100)}")
        crossing = first + 100 + 60
    case.last_crossing = max(case.last_crossing, crossing)
    return case


# Restarts under load: the loaded slice, the step from the bus value last
# shown, the cycles from the last load hit's handshake to the step, and
# whether a restart without load comes first, so that the loaded one flips
# the epoch back
RESTART_LOAD_ROUNDS = (
    (2, -250, 1, False),
    (1, 1500, 2, True),
    (3, -120, 3, False),
)
RESTART_LOAD_CYCLES = 45
RESTART_LOAD_LATE = 40


def restart_load_case(number, seed):
    """Case number (from 1) of the restarts under load."""
    loaded, size, gap, clean_first = RESTART_LOAD_ROUNDS[number - 1]
    direction = "back" if size < 0 else "ahead"
    case = SteppedCase(f"restart_load_{number}", seed, 300 + 700 * number, [
        f"A restart behind a long ingest queue: for {RESTART_LOAD_CYCLES} cycles both streams carry one hit a",
        f"cycle for slice {loaded} alone, each {RESTART_LOAD_LATE} crossings late and held until taken, and {gap} "
        f"cycle{'s' if gap > 1 else ''} after",
        f"the last of them is taken the bus steps {direction} by {abs(size)} crossings. Tracks near the slice",
        "boundaries follow, one every 20 crossings, and each is found by both slices that hold it.",
        "The slices must stay paired, so the merge cancels every second copy.",
    ])
    case.clean_muons = True
    rng = case.rng
    for layer in range(8):
        for wire in range(96):
            case.offsets[(layer, wire)] = rng.randint(0, 24)
    for index in range(2):
        add_muon(case, rng, 10 + 20 * index, 24 * (loaded ^ 1) + 4, 24 * (loaded ^ 1) + 19, 120)
    crossing = 60
    if clean_first:
        before = case.window(crossing - 1)
        case.step_to(crossing, (before + 300) % model.CROSSINGS)
        case.notes.append(f"cycle {case.first_cycle(crossing)}: bus {before} to {case.window(crossing)} without load")
        add_muon(case, rng, crossing + 25, 24 * loaded + 4, 24 * loaded + 19, 120)
        crossing += 60

    # late hits, one a cycle on each stream, on local wires 8 to 23
    load_first = case.first_cycle(crossing)
    for index in range(RESTART_LOAD_CYCLES):
        cycle = load_first + index
        for sl in (0, 1):
            counts = 32 * (case.crossing_at(cycle) - RESTART_LOAD_LATE) + rng.randint(0, 31)
            case.place_hit(4 * sl + index % 4, 24 * loaded + 6 + index % 16, counts, exact=cycle)
    load_last = load_first + RESTART_LOAD_CYCLES - 1

    # The load backs up at the pins, because a write port takes fewer than one
    # hit a cycle, while the model takes each hit in its own group. Every one
    # of them is late wherever it is taken before the step, and the gate holds
    # the group gap - 1 cycles before the step until the last has been taken.
    step_crossing = case.crossing_at(load_last + gap) + 1
    gate = case.first_cycle(step_crossing) - (gap - 1)
    case.gates.add(gate)
    before = case.window(step_crossing - 1)
    case.step_to(step_crossing, (before + size) % model.CROSSINGS)
    case.notes.append(f"late hits in cycles {load_first} to {load_last}, gate in cycle {gate}, bus {before} to "
                      f"{case.window(step_crossing)} in cycle {case.first_cycle(step_crossing)}")

    first = step_crossing + (20 if size < 0 else 25)
    boundaries = [b for b in (loaded, loaded + 1) if 1 <= b <= 3]
    boundaries += [b for b in (1, 2, 3) if b not in boundaries]
    for index in range(6):
        boundary = boundaries[index % len(boundaries)]
        for _ in range(50):
            fine, x0, slope, hits = boundary_track(case, rng, first + 20 * index, boundary, 300, 40)
            try:
                case.place_muon(first + 20 * index, fine, x0, slope)
                break
            except PlacementError:
                continue
        else:
            raise PlacementError("no boundary track fits the streams")
    case.notes.append(f"boundary tracks in windows {case.window(first)} to {case.window(first + 100)}")
    case.last_crossing = max(case.last_crossing, first + 100 + 20)
    return case


def case_restart_load_1(seed):
    return restart_load_case(1, seed)


def case_restart_load_2(seed):
    return restart_load_case(2, seed)


def case_restart_load_3(seed):
    return restart_load_case(3, seed)


# Throughput traffic: tracks per slice, crossings between them, and quiet
# crossings in which the slice works off its backlog before the next slice
THROUGHPUT_TRACKS = 10
THROUGHPUT_SPACING = (17, 19)
THROUGHPUT_GAP = 420
THROUGHPUT_CHI2_MAX = 160
THROUGHPUT_REFITS = 0.95


def slice_refits(case, s):
    """Refits per candidate of slice s in the case as it stands."""
    block = model.run_case(case.setup_writes(), case.cycles())
    passes = [outcome.passes for _, _, outcome in block.slices[s].fits]
    return sum(passes) / len(passes) - 1


def throughput_track(case, rng, s, crossing):
    """Place the clean track that keeps the slice's refits per candidate nearest one.

    Two tracks that their own window fits in one pass and two with a hit whose
    initial laterality is wrong, which the first refit mends, are drawn, and
    the one that leaves the slice's candidates nearest the aim is kept.
    """
    best = None
    for wanted in (1, 2, 1, 2):
        for _ in range(400):
            fine, x0, slope = find_muon(case, rng, crossing, 24 * s + 4, 24 * s + 19, 60)
            hits = case.track_hits(crossing, fine, x0, slope)
            outcome = preview_fit(s, crossing, hits, THROUGHPUT_CHI2_MAX)
            if outcome.passes == wanted and outcome.accepted:
                break
        else:
            continue
        slots = [dict(slots) for slots in case.slots]
        muons, last = list(case.muons), case.last_crossing
        try:
            case.place_muon(crossing, fine, x0, slope)
        except PlacementError:
            continue
        distance = abs(slice_refits(case, s) - THROUGHPUT_REFITS)
        if best is None or distance < best[0]:
            best = (distance, (fine, x0, slope))
        case.slots, case.muons, case.last_crossing = slots, muons, last
    if best is None:
        raise PlacementError(f"no throughput track for slice {s}")
    case.place_muon(crossing, *best[1])


def case_throughput(seed):
    low, high = THROUGHPUT_SPACING
    case = Case("throughput", seed, 2400, [
        f"Fit lanes under a backlog: with the mean-timer test off, MIN_LAYERS at 6 and",
        f"CHI2_MAX at {THROUGHPUT_CHI2_MAX} in every slice, each slice in turn takes {THROUGHPUT_TRACKS} clean tracks with",
        f"slopes within 60, {low} to {high} crossings apart, and nothing else. Every window that holds",
        "six layers of a track is fitted, so candidates of one, two and three passes pile up behind",
        "the lanes. Each track is the one of two drawn, one of them with a hit whose initial",
        "laterality is wrong, that keeps the slice's candidates nearer one refit each on average.",
        f"{THROUGHPUT_GAP} quiet crossings follow each slice's",
        "tracks. The windows file lists, for each slice, its candidates in window order with",
        "the group that first shows the closing crossing number and the passes of each.",
    ])
    case.clean_muons = True
    rng = case.rng
    for layer in range(8):
        for wire in range(96):
            case.offsets[(layer, wire)] = rng.randint(0, 24)
    for s in range(model.SLICES):
        case.registers.append((model.slice_address(s, 0x01), 0x0611))
        case.registers.append((model.slice_address(s, 0x02), THROUGHPUT_CHI2_MAX))
    phases = []
    crossing = 4
    for s in range(model.SLICES):
        first = crossing
        for _ in range(THROUGHPUT_TRACKS):
            throughput_track(case, rng, s, crossing)
            crossing += rng.randint(low, high)
        crossing += THROUGHPUT_GAP
        phases.append((s, first, crossing))
    case.last_crossing = max(case.last_crossing, crossing)
    case.throughput_phases = phases
    return case


def throughput_windows(case):
    """Candidates of each phase's slice, in window order, or the problems that stop the case."""
    problems = []
    table = []
    for s, first, following in case.throughput_phases:
        fits = case.block.slices[s].fits
        windows = {case.window(crossing): crossing for crossing in range(first, following)}
        candidates = []
        for k, _, outcome in fits:
            if k in windows:
                candidates.append((case.first_cycle(windows[k] + WINDOW_LENGTH), outcome.passes))
        if not candidates:
            problems.append(f"slice {s} formed no candidate")
        table.append((s, case.first_cycle(first), min(case.first_cycle(following), len(case.cycle_groups)),
                      candidates))
    return table, problems


def write_windows(case, folder):
    lines = case.header("windows")
    lines.append("// phase count, then per phase: slice, first group, end group and candidate count,")
    lines.append("// and per candidate the group that first shows its closing crossing and its passes")
    lines.append(f"{len(case.window_table):08x}")
    for s, first, end, candidates in case.window_table:
        lines.append(f"{s:08x} {first:08x} {end:08x} {len(candidates):08x}")
        for closing, passes in candidates:
            lines.append(f"{closing:08x} {passes:08x}")
    with open(os.path.join(folder, f"{case.name}.windows"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def case_ecc_buffer(seed):
    case = Case("ecc_buffer", seed, 700, [
        "Error injection into the hit buffers: slice 0 single data-bit errors in both",
        "buffers, slice 1 double errors in both, slice 2 single check-bit errors in both,",
        "slice 3 a double error in buffer 1 only. The first hit record written to an armed",
        "buffer takes the error. A second muon in every slice is clean.",
    ])
    rng = case.rng
    masks = {0: (1 << 9, 3), 1: ((1 << 3) | (1 << 20), 3), 2: (1 << 27, 3), 3: ((1 << 24) | (1 << 28), 2)}
    for s, (mask, arm) in masks.items():
        case.buffer_injections.append((s, mask, arm))
        for crossing in (3 + 2 * s, 40 + 2 * s):
            add_muon(case, rng, crossing, 24 * s + 4, 24 * s + 19, 80)
    return case


def case_ecc_table(seed):
    case = Case("ecc_table", seed, 1500, [
        "Offset table errors found by lookups, with the scrubber off: in every slice one",
        "entry holds a single error and one a double error, both on wires that muons",
        "cross. One more entry takes a single error and is then written again, and its",
        "new value is read back.",
    ])
    case.clean_muons = True
    rng = case.rng
    for layer in range(8):
        for wire in range(96):
            case.offsets[(layer, wire)] = rng.randint(0, 20)
    case.final_slot = SLOT_SCRUB_OFF
    for s in range(model.SLICES):
        crossings = (5 + 3 * s, 45 + 3 * s, 85 + 3 * s)
        tracks = []
        for crossing in crossings:
            tracks.append(add_muon(case, rng, crossing, 24 * s + 6, 24 * s + 18, 60))
        single_layer, single_wire, _ = tracks[0][1]
        double_layer, double_wire, _ = tracks[1][5]
        for layer, wire, kind in ((single_layer, single_wire, "single"), (double_layer, double_wire, "double")):
            lw = wire - 24 * s + 2
            entry = layer * 32 + lw
            mask = 1 << rng.randint(0, 10) if kind == "single" else 0b11 << rng.randint(11, 14)
            case.table_injections.append((s, entry, mask, case.offset(layer, wire)))
            if kind == "single":
                case.extra_reads.append(model.table_address(s, entry))
        rewrite_entry = 7 * 32 + 1
        rewrite_wire = 24 * s - 1
        new_value = rng.randint(100, 2000)
        case.offsets[(7, rewrite_wire)] = new_value
        case.table_injections.append((s, rewrite_entry, 1 << 4, 5))
        case.table_injections.append((s, rewrite_entry, 0, new_value))
        case.extra_reads.append(model.table_address(s, rewrite_entry))
    case.registers.append((0x000C, 0xF))
    return case


def case_ecc_scrub(seed):
    case = Case("ecc_scrub", seed, 2500, [
        "Scrubber with the default slot interval, in every slice: three table entries with",
        "a single error on each port, a double error on one port, and one entry written with",
        "a single error and then written again eight times while the scrubber runs. No hit",
        "looks these entries up. Every single error sits on an even local wire with an even",
        "offset, and each double error on an even local wire. The rewritten value must be",
        "read back, the single errors corrected with fresh check bits, and TABLE_BAD must",
        "hold the double-error entry. Table error counters depend on the scrubber's phase",
        "and are not checked.",
    ])
    case.clean_muons = True
    rng = case.rng
    for s in range(model.SLICES):
        double_layer, rewrite_layer = (3, 5) if s % 2 else (7, 1)
        for layer, lw in ((1, 18), (2, 20), (2, 22), (5, 18), (6, 20), (6, 22)):
            entry = layer * 32 + lw
            # a zero offset leaves every partial sum of its check bits at 0
            value = 0 if lw == 18 else 2 * rng.randrange(1024)
            case.table_injections.append((s, entry, 1 << 2, value))
            case.offsets[(layer, lw + 24 * s - 2)] = value
            case.extra_reads.append(model.table_address(s, entry))
        case.table_injections.append((s, double_layer * 32 + 24, (1 << 0) | (1 << 13), 33))
        case.table_bad_slices.append(s)
        rewrite_entry = rewrite_layer * 32 + 26
        for round_index in range(8):
            value = 200 + round_index
            case.late_writes += [
                (model.slice_address(s, 0x07), 1 << (round_index % 11)),
                (model.slice_address(s, 0x06), 4),
                (model.table_address(s, rewrite_entry), 900 + round_index),
                (model.table_address(s, rewrite_entry), value),
            ]
        case.extra_reads.append(model.table_address(s, rewrite_entry))
    case.registers.append((0x000C, 0xF))
    for index, crossing in enumerate(range(10, 700, 45)):
        s = index % 4
        add_muon(case, rng, crossing, 24 * s + 3, 24 * s + 12, 60)
    return case


def case_drops(seed):
    case = Case("drops", seed, 3000, [
        "Hits that are dropped or lost: late hits, wire numbers above 95, and six hits in",
        "layer 2 of slice 1 within one window, which overflow the seeder's layer registers",
        "twice. A muon in every slice before them and one in slice 1 after them are clean.",
    ])
    rng = case.rng
    for s in range(model.SLICES):
        add_muon(case, rng, 5 + s, 24 * s + 4, 24 * s + 20, 80)
    late_cycle = first_cycle(60)
    for index in range(6):
        layer = index % 8
        wire = 24 * (index % 4) + 10
        counts = 32 * (60 - WINDOW_LENGTH - 12 - index) + 7
        case.place_hit(layer, wire, counts, exact=late_cycle + index)
    for index in range(5):
        sl = index % 2
        wire = 96 + 7 * index
        word = model.hit_word(case.word_time(32 * 70 + index), wire, index % 4)
        case.put(sl, first_cycle(70) + index, word, 70)
    for index in range(6):
        counts = 32 * (100 + 2 * index) + 9
        case.place_hit(2, 24 + 8 + index, counts, exact=first_cycle(100 + 2 * index) + 1)
    add_muon(case, rng, 150, 24 + 14, 24 + 20, 40)
    case.notes.append(f"late hits in cycles {late_cycle} to {late_cycle + 5}, bad wires from cycle {first_cycle(70)}")
    case.registers.append((model.slice_address(1, 0x05), 0x3F))
    case.registers.append((0x000C, 0xF))
    return case


def place_hit_set(case, hits):
    """Place a chosen set of a track's hits, or none of them."""
    placed = []
    try:
        for layer, wire, counts in hits:
            placed.append((layer // 4, case.place_hit(layer, wire, counts)))
    except PlacementError:
        for sl, cycle in placed:
            del case.slots[sl][cycle]
        raise


def preview_fit(slice_index, crossing, hits, chi2_max=100):
    """Fit a track's hits in its own window as the seeder would present them."""
    candidate = [(0, 0, 0, 0)] * model.LAYERS
    for sl in (0, 1):
        chosen = [(layer, wire, counts) for layer, wire, counts in hits if layer // 4 == sl]
        xs = [1024 * (wire - 24 * slice_index + 2) + 512 * (layer % 2) for layer, wire, _ in chosen]
        for (layer, wire, counts), x in zip(chosen, xs):
            lat = 1 if len(chosen) * x > sum(xs) else 0
            candidate[layer] = (1, wire - 24 * slice_index + 2, counts - 32 * crossing, lat)
    return model.fit_candidate(crossing, slice_index, candidate, chi2_max)


def case_fitstress(seed):
    case = Case("fitstress", seed, 1700, [
        "Fit lanes under load, with the mean-timer test off and MIN_LAYERS at 3, so that",
        "every window with three layers is fitted and both lanes of every slice stay busy.",
        "A track crosses every wire of the chamber in every layer, steep tracks saturate",
        "the slope field both ways, partial tracks give candidates of three to five hits",
        "and of one superlayer, and spoilt hits force refits decided by mid-size residuals.",
        "The bus steps every four cycles, the slowest rate allowed, so that the slices and",
        "the merger work off each track's backlog of fits before the next one arrives.",
    ])
    rng = case.rng
    case.steady_bus = True
    for layer in range(8):
        for wire in range(96):
            case.offsets[(layer, wire)] = rng.randint(0, 24)
    for s in range(model.SLICES):
        case.registers.append((model.slice_address(s, 0x01), 0x0311))

    # Tracks of each slice in the order they are sent. The second item is the wire
    # of a wire track, the layer of a flip track and the superlayer of a tie track.
    plans = [[] for _ in range(model.SLICES)]
    wires = list(range(96))
    rng.shuffle(wires)
    for wire in wires:
        plans[wire // 24].append(("wire", wire))
    for s in range(model.SLICES):
        extra = [("steep+", None), ("steep-", None), ("steep+", None), ("steep-", None), ("part3", None),
                 ("part4", None), ("part5", None), ("single0", None), ("single1", None)]
        extra += [("flip", layer) for layer in range(8)] + [("tie", sl) for sl in (0, 1, 0, 1)]
        for item in extra:
            plans[s].insert(rng.randrange(len(plans[s]) + 1), item)

    for s, plan in enumerate(plans):
        for index, (kind, target) in enumerate(plan):
            crossing = 6 + 2 * s + SPACING * index
            for _ in range(2000):
                fine = rng.randint(2, 29)
                if kind == "wire":
                    x0 = 1024 * target + rng.randint(300, 724)
                    slope = rng.randint(-60, 60)
                elif kind.startswith("steep"):
                    x0 = 1024 * (24 * s + rng.randint(7, 16)) + rng.randint(0, 1023)
                    slope = rng.randint(520, 900) * (1 if kind == "steep+" else -1)
                else:
                    x0 = 1024 * (24 * s + rng.randint(4, 19)) + rng.randint(0, 1023)
                    slope = rng.randint(-300, 300)
                    if kind == "flip":
                        slope = rng.randint(-500, 500)
                    elif kind == "tie":
                        slope = rng.randint(-1000, 1000)
                hits = case.track_hits(crossing, fine, x0, slope)
                if kind.startswith("part"):
                    hits = sorted(rng.sample(hits, min(int(kind[4]), len(hits))))
                elif kind.startswith("single"):
                    hits = [hit for hit in hits if hit[0] // 4 == int(kind[6])]
                elif kind == "flip":
                    # wrong initial laterality in the target layer, mended by the first refit
                    hits = [hit for hit in hits if 0 <= hit[1] - 24 * s + 2 <= 27]
                    if len(hits) < 6:
                        continue
                    outcome = preview_fit(s, crossing, hits)
                    if outcome.passes != 2 or not outcome.accepted or outcome.results[0].worst != target:
                        continue
                elif kind == "tie":
                    # Four hits of one superlayer leave residuals of equal size, so the
                    # lowest layer wins the worst-hit choice, and only its flip mends
                    # the wrong laterality there.
                    hits = [hit for hit in hits if hit[0] // 4 == target and 0 <= hit[1] - 24 * s + 2 <= 27]
                    if len(hits) != 4:
                        continue
                    # an odd time error makes the residual size an odd multiple of 4
                    spoilt = rng.randrange(4)
                    layer, w, counts = hits[spoilt]
                    hits[spoilt] = (layer, w, counts + rng.choice((-3, -1, 1, 3)))
                    outcome = preview_fit(s, crossing, hits)
                    residuals = {abs(r) for r in outcome.results[0].residuals if r}
                    if outcome.passes != 2 or not outcome.accepted or outcome.results[0].worst != 4 * target:
                        continue
                    if len(residuals) != 1 or not min(residuals) & 4:
                        continue
                elif kind.startswith("steep"):
                    hits = [hit for hit in hits if 0 <= hit[1] - 24 * s + 2 <= 27]
                    if len(hits) < 6:
                        continue
                    outcome = preview_fit(s, crossing, hits)
                    slope_field = outcome.segment >> 35 & 0x3FF
                    if not outcome.accepted or slope_field not in (0x1FF, 0x200):
                        continue
                if len(hits) < 3 or any(counts - 32 * crossing + case.offset(layer, w) > 500
                                        for layer, w, counts in hits):
                    continue
                if kind == "wire" and rng.random() < SPOILT:
                    spoilt = rng.randrange(len(hits))
                    layer, w, counts = hits[spoilt]
                    counts += rng.choice((-1, 1)) * rng.randint(12, 70)
                    if not 0 <= counts - 32 * crossing <= 500:
                        continue
                    hits[spoilt] = (layer, w, counts)
                try:
                    place_hit_set(case, hits)
                except PlacementError:
                    continue
                break
            else:
                raise PlacementError(f"no {kind} track for slice {s}")
    return case


def envelope_case(name, seed, meantimer):
    setting = "on" if meantimer else "off"
    spacings = ", ".join(str(spacing) for spacing in ENVELOPE_SPACINGS)
    case = Case(name, seed, 200, [
        f"Operating envelope with the mean-timer test {setting}: eight-hit tracks in slice {ENVELOPE_SLICE}",
        f"only, in phases of {ENVELOPE_TRACKS} tracks spaced {spacings} crossings apart,",
        f"each phase followed by {ENVELOPE_GAP} quiet crossings. The phases file gives, for every",
        "phase, its spacing, its first group, the group at which the counters are read, the",
        "group at which the next phase starts, and the window, closing group and expected",
        "segment of every track, as the model gives them with nothing dropped.",
    ])
    rng = case.rng
    for layer in range(8):
        for wire in range(96):
            case.offsets[(layer, wire)] = rng.randint(0, 24)
    for s in range(model.SLICES):
        case.registers.append((model.slice_address(s, 0x01), 0x1611 if meantimer else 0x0611))

    low, high = 24 * ENVELOPE_SLICE + 4, 24 * ENVELOPE_SLICE + 19
    phases = []
    first = 4
    for spacing in ENVELOPE_SPACINGS:
        tracks = [first + spacing * index for index in range(ENVELOPE_TRACKS)]
        for crossing in tracks:
            add_muon(case, rng, crossing, low, high, 120)
        following = tracks[-1] + ENVELOPE_GAP
        phases.append((spacing, tracks, first, following - ENVELOPE_READ_AHEAD, following))
        first = following
    case.last_crossing = max(case.last_crossing, first)
    case.phases = phases
    return case


def case_envelope_on(seed):
    return envelope_case("envelope_on", seed, True)


def case_envelope_off(seed):
    return envelope_case("envelope_off", seed, False)


def envelope_segments(case):
    """Expected segment of every phase's tracks, or the problems that stop the case.

    Window numbers repeat every orbit, so the segments, which leave in window
    order, are taken in turn.
    """
    problems = []
    segments = list(case.block.segments)
    tracks = sum(len(phase[1]) for phase in case.phases)
    if len(segments) != tracks:
        problems.append(f"{len(segments)} segments for {tracks} tracks")
        segments += [0] * tracks
    table = []
    position = 0
    for spacing, crossings, first, read, following in case.phases:
        expected = []
        for crossing in crossings:
            window = (case.start + crossing) % model.CROSSINGS
            word = segments[position]
            position += 1
            if word & 0xFFF != window:
                problems.append(f"track at crossing {crossing} has no segment of its own")
            expected.append((window, case.first_cycle(crossing + WINDOW_LENGTH), word))
        table.append((spacing, first, read, following, expected))
    return table, problems


def write_phases(case, folder):
    groups = len(case.cycle_groups)
    lines = case.header("phases")
    lines.append("// phase count and the slice with the tracks, then per phase: spacing in crossings,")
    lines.append("// track count, first group, counter read group, end group, and per track the window,")
    lines.append("// the group that first shows its closing crossing, and the expected segment")
    lines.append(f"{len(case.phase_table):08x} {ENVELOPE_SLICE:08x}")
    for spacing, first, read, following, expected in case.phase_table:
        end = min(case.first_cycle(following), groups)
        lines.append(f"{spacing:08x} {len(expected):08x} {case.first_cycle(first):08x} "
                     f"{case.first_cycle(read):08x} {end:08x}")
        for window, closing, word in expected:
            lines.append(f"{window:08x} {closing:08x} {word >> 32:08x} {word & 0xFFFFFFFF:08x}")
    with open(os.path.join(folder, f"{case.name}.phases"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


CASES = (
    case_workload, case_backpressure, case_latency, case_overlap, case_wrap,
    case_ecc_buffer, case_ecc_table, case_ecc_scrub, case_drops, case_fitstress,
    case_envelope_on, case_envelope_off, case_restart, case_throughput,
    case_restart_load_1, case_restart_load_2, case_restart_load_3,
)


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=20261)
    parser.add_argument("--only", nargs="*")
    args = parser.parse_args(argv)
    os.makedirs(args.out, exist_ok=True)
    failures = 0
    for index, factory in enumerate(CASES):
        name = factory.__name__[len("case_"):]
        if args.only and name not in args.only:
            continue
        for attempt in range(20):
            seed = args.seed + 1000 * index + attempt
            case = factory(seed)
            differing = case.build()
            if hasattr(case, "phases"):
                case.phase_table, problems = envelope_segments(case)
                differing += problems
            if hasattr(case, "throughput_phases"):
                case.window_table, problems = throughput_windows(case)
                differing += problems
            if not differing:
                break
        else:
            print(f"{name}: no usable seed, last problem: {differing[0]}")
            failures += 1
            continue
        case.write(args.out)
        if hasattr(case, "phases"):
            write_phases(case, args.out)
        if hasattr(case, "throughput_phases"):
            write_windows(case, args.out)
        print(case.summary())
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
