"""Transaction-level reference model of the bxid block.

The model takes a case (register writes, then one group per core cycle with
the crossing number and at most one hit per superlayer stream) and returns the
segment words in output order together with the final register state. All
arithmetic is bit exact: the SEC-DED codes, the offset correction, the seeder's
hit registers and window evaluation, the fit and reselection, the segment
fields and the merger's duplicate cancellation and ordering.

Cycles are only used to order events. The model is exact under these
assumptions, which the generated cases are built and checked to satisfy:

* Every hit is taken in the cycle of its group (no backpressure). A hit that
  is delayed by backpressure gives the same result as long as its window
  membership and the order of hits within one layer are unchanged.
* A group with the gate flag in its bus word is run like any other. The
  testbench holds it back, with the bus standing, until every earlier hit
  has been taken, which only brings forward the closings of the bus changes
  before it, within the ``close_delay`` range below.
* A hit joins every open window that contains its crossing. Window ``k``
  closes for hits after the cycle in which the crossing number first shows
  ``k + L`` (``close_delay`` = 1). The hardware closes a few cycles later, so a
  case must give the same result for any ``close_delay`` up to about 20.
* An overlap copy belongs to the same windows as its original, and enters the
  neighbour's buffer ``overlap_hop`` cycles behind it. This only affects the
  order of hits in the seeder's layer registers.
* Hit buffers never fill (the seeder is taken to drain them at once) and the
  overlap FIFOs never overflow.
* The table scrubber is not simulated cycle by cycle. With scrubbing enabled,
  every table word with an error is visited once at the end of the run, and
  the table error counters of such a slice are reported as uncertain.
* ``WINDOW`` is not changed after the first crossing number has been seen.

``check_robust`` runs a case over a grid of timing knobs and reports whether
the result depends on any of them.

Where the interface leaves a choice open, the model takes these:

* The seeder evaluates only the window of the first marker it sees after
  reset, and from then on every window up to each new marker. A step of the
  crossing number by more than 64 crossings writes a restart marker for the
  new sequence's last closed window into both buffers. The seeder then clears
  its hit registers, takes that window as evaluated without evaluating it and
  goes on from the next one, so the skipped windows are never evaluated.
* A direct hit on a boundary wire is copied to the neighbour as soon as ingest
  takes it, whether or not it is later dropped in its own slice.
* ``HITS_DIRECT`` and ``HITS_OVERLAP`` count records written to a hit buffer.
* Every table double error (lookup, scrub or register read) sets
  ``ERR_STATUS`` bit 1.
* A decode with odd parity whose syndrome points outside the codeword is
  uncorrectable, like a double error.
* Segments with equal order keys leave the merger in slice order, which is
  also the order in which they reach it.
* ``WINDOW`` and ``SLOT`` hold their clamped values, and a write to
  ``INJECT_ARM`` replaces the armed bits.
"""

import copy
import dataclasses
import sys

M = 3564 * 32
CROSSINGS = 3564
Z = (-10, -9, -8, -7, 7, 8, 9, 10)
SLICES = 4
LAYERS = 8
HITS_PER_LAYER = 4
FIT_LANES = 2
MARKER_WIRE = 31

# Flag in a case's bus word: the testbench holds the group, with the bus
# standing, until every earlier hit has been taken.
GATE_FLAG = 1 << 16

COUNTER_NAMES = (
    "HITS_DIRECT", "HITS_OVERLAP", "LATE_HITS", "DROPPED_FULL", "DROPPED_OTHER",
    "CANDIDATES", "PASSES", "REFITS", "SEGMENTS", "REJECTED", "BUF_SINGLE",
    "BUF_DOUBLE", "TABLE_SINGLE", "TABLE_DOUBLE", "SEEDER_OVERFLOW", "WINDOWS",
)
COUNTER_WORD = {name: 0x10 + i for i, name in enumerate(COUNTER_NAMES)}

ERR_BUFFER_DOUBLE = 1 << 0
ERR_TABLE_DOUBLE = 1 << 1
ERR_LATE = 1 << 2
ERR_BUFFER_FULL = 1 << 3
ERR_OVERLAP_OVERFLOW = 1 << 4
ERR_SEEDER_OVERFLOW = 1 << 5

ID_VALUE = 0x42584944


def wrap_diff(a, b):
    """a - b modulo 3564, taken in [-1782, 1781]."""
    d = (a - b) % CROSSINGS
    return d - CROSSINGS if d >= CROSSINGS // 2 else d


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# SEC-DED

class Secded:
    """Extended Hamming code, data at the non-power-of-two positions."""

    def __init__(self, data_bits):
        self.data_bits = data_bits
        self.hamming_bits = {24: 5, 11: 4}[data_bits]
        self.check_bits = self.hamming_bits + 1
        self.positions = []
        position = 1
        while len(self.positions) < data_bits:
            if position & (position - 1):
                self.positions.append(position)
            position += 1
        self.last_position = position - 1
        self.position_to_bit = {p: i for i, p in enumerate(self.positions)}
        self.check_masks = []
        for j in range(self.hamming_bits):
            mask = 0
            for i, p in enumerate(self.positions):
                if p >> j & 1:
                    mask |= 1 << i
            self.check_masks.append(mask)
        self.width = data_bits + self.check_bits

    def _hamming(self, data):
        checks = 0
        for j, mask in enumerate(self.check_masks):
            checks |= (bin(data & mask).count("1") & 1) << j
        return checks

    def encode(self, data):
        data &= (1 << self.data_bits) - 1
        checks = self._hamming(data)
        overall = (bin(data).count("1") + bin(checks).count("1")) & 1
        checks |= overall << self.hamming_bits
        return data | checks << self.data_bits

    def decode(self, word):
        """Return (data, status) with status 'clean', 'single' or 'double'."""
        word &= (1 << self.width) - 1
        data = word & ((1 << self.data_bits) - 1)
        stored = word >> self.data_bits
        syndrome = self._hamming(data) ^ (stored & ((1 << self.hamming_bits) - 1))
        parity = bin(word).count("1") & 1
        if syndrome == 0 and parity == 0:
            return data, "clean"
        if parity == 0:
            return data, "double"
        if syndrome == 0 or not syndrome & (syndrome - 1):
            return data, "single"
        if syndrome in self.position_to_bit:
            return data ^ (1 << self.position_to_bit[syndrome]), "single"
        # Odd parity pointing outside the codeword needs three or more flips.
        return data, "double"


HIT_CODE = Secded(24)
TABLE_CODE = Secded(11)


# Records and words

def hit_word(time, wire, layer_in_sl):
    return (time & 0x1FFFF) | (wire & 0x7F) << 17 | (layer_in_sl & 3) << 24


def hit_record(time, lw, layer_in_sl):
    return (time & 0x1FFFF) | (lw & 0x1F) << 17 | (layer_in_sl & 3) << 22


def marker_record(k):
    return (k & 0xFFF) | MARKER_WIRE << 17


def segment_fields(word):
    return {
        "k": word & 0xFFF,
        "fine": to_signed(word >> 12, 7),
        "pos": word >> 19 & 0xFFFF,
        "slope": to_signed(word >> 35, 10),
        "chi2": word >> 45 & 0x7F,
        "n": word >> 52 & 0xF,
        "mask": word >> 56 & 0xFF,
    }


# Fit

@dataclasses.dataclass
class PassResult:
    singular: bool
    p: tuple = (0, 0, 0)
    residuals: tuple = ()
    chi2: int = 0
    worst: int = -1
    n: int = 0


def fit_pass(hits):
    """One least-squares pass. hits: 8 entries of (valid, lw, d, lat)."""
    n = z1 = s1 = z2 = zs = b1 = b2 = b3 = 0
    ys = [0] * LAYERS
    for i, (valid, lw, d, lat) in enumerate(hits):
        if not valid:
            continue
        s = -1 if lat else 1
        x = 1024 * lw + 512 * (i % 2)
        z = Z[i]
        y = x + s * d
        ys[i] = y
        n += 1
        z1 += z
        s1 += s
        z2 += z * z
        zs += s * z
        b1 += y
        b2 += z * y
        b3 += s * y
    c11 = z2 * n - zs * zs
    c12 = zs * s1 - z1 * n
    c13 = z1 * zs - z2 * s1
    c22 = n * n - s1 * s1
    c23 = z1 * s1 - n * zs
    c33 = n * z2 - z1 * z1
    det = n * c11 + z1 * c12 + s1 * c13
    if det <= 0:
        return PassResult(singular=True, n=n)
    e = det.bit_length() - 1
    dn = det << (16 - e)
    r = (1 << 34) // dn
    n1 = c11 * b1 + c12 * b2 + c13 * b3
    n2 = c12 * b1 + c22 * b2 + c23 * b3
    n3 = c13 * b1 + c23 * b2 + c33 * b3
    p1, p2, p3 = ((value * r) >> (e + 14) for value in (n1, n2, n3))
    residuals = [0] * LAYERS
    total = 0
    worst = -1
    worst_abs = -1
    for i, (valid, lw, d, lat) in enumerate(hits):
        if not valid:
            continue
        s = -1 if lat else 1
        residual = 16 * ys[i] - p1 - Z[i] * p2 - s * p3
        residual = max(-32768, min(32767, residual))
        residuals[i] = residual
        total += residual * residual
        if abs(residual) > worst_abs:
            worst_abs = abs(residual)
            worst = i
    chi2 = min(65535, total >> 8)
    return PassResult(False, (p1, p2, p3), tuple(residuals), chi2, worst, n)


def make_segment(k, slice_index, result, hits):
    p1, p2, p3 = result.p
    fine = (p3 >> 4) & 0x7F
    position = max(0, min(65535, (p1 + 16 * 1024 * (24 * slice_index - 2)) >> 5))
    slope = max(-512, min(511, p2 >> 4)) & 0x3FF
    chi2_field = min(127, result.chi2 >> 4)
    mask = 0
    for i, hit in enumerate(hits):
        if hit[0]:
            mask |= 1 << i
    return (k & 0xFFF) | fine << 12 | position << 19 | slope << 35 | chi2_field << 45 \
        | (result.n & 0xF) << 52 | mask << 56


@dataclasses.dataclass
class FitOutcome:
    accepted: bool
    segment: int
    passes: int
    results: list


def fit_candidate(k, slice_index, hits, chi2_max):
    """Up to three passes with reselection. Returns the finishing outcome."""
    hits = [list(h) for h in hits]
    results = []
    for p in (1, 2, 3):
        result = fit_pass(hits)
        results.append(result)
        if result.singular:
            return FitOutcome(False, 0, p, results)
        if result.chi2 <= chi2_max or p == 3:
            fine = result.p[2] >> 4
            accepted = result.chi2 <= chi2_max and -32 <= fine <= 63
            segment = make_segment(k, slice_index, result, hits) if accepted else 0
            return FitOutcome(accepted, segment, p, results)
        worst = result.worst
        if p == 2 and result.n >= 5:
            hits[worst][0] = 0
        else:
            hits[worst][3] ^= 1
    raise AssertionError("unreachable")


# Seeder

class Seeder:
    def __init__(self, owner):
        self.owner = owner
        self.registers = [[None] * HITS_PER_LAYER for _ in range(LAYERS)]
        self.next_window = None
        self.streams = ([], [])
        self.read_index = [0, 0]
        self.head_marker = [None, None]

    def push(self, sl, word):
        self.streams[sl].append(word)

    def restart(self, k):
        self._read(0)
        self._read(1)
        self.registers = [[None] * HITS_PER_LAYER for _ in range(LAYERS)]
        self.next_window = (k + 1) % CROSSINGS

    def insert(self, layer, lw, time):
        entries = self.registers[layer]
        if entries[-1] is not None:
            self.owner.event("SEEDER_OVERFLOW", ERR_SEEDER_OVERFLOW)
        self.registers[layer] = [(lw, time)] + entries[:-1]

    def _read(self, sl):
        stream = self.streams[sl]
        while self.head_marker[sl] is None and self.read_index[sl] < len(stream):
            word = stream[self.read_index[sl]]
            self.read_index[sl] += 1
            record, status = HIT_CODE.decode(word)
            if status == "double":
                self.owner.event("BUF_DOUBLE", ERR_BUFFER_DOUBLE)
                continue
            if status == "single":
                self.owner.event("BUF_SINGLE")
            if record >> 17 & 0x1F == MARKER_WIRE:
                self.head_marker[sl] = record & 0xFFF
            else:
                layer = 4 * sl + (record >> 22 & 3)
                self.insert(layer, record >> 17 & 0x1F, record & 0x1FFFF)

    def run(self):
        while True:
            self._read(0)
            self._read(1)
            a, b = self.head_marker
            if a is None or b is None:
                return
            t = a if wrap_diff(a, b) <= 0 else b
            if self.next_window is None:
                windows = [t]
            elif wrap_diff(t, self.next_window) < 0:
                windows = []
            else:
                count = (t - self.next_window) % CROSSINGS + 1
                windows = [(self.next_window + i) % CROSSINGS for i in range(count)]
            for k in windows:
                self.evaluate(k)
            if windows:
                self.next_window = (t + 1) % CROSSINGS
            for sl in (0, 1):
                if self.head_marker[sl] == t:
                    self.head_marker[sl] = None

    def select(self, k):
        length = self.owner.window_length
        selection = [None] * LAYERS
        for layer, entries in enumerate(self.registers):
            best = None
            for entry in entries:
                if entry is None:
                    continue
                d = (entry[1] - 32 * k) % M
                if d < 32 * length and (best is None or d < best[1]):
                    best = (entry[0], d)
            selection[layer] = best
        return selection

    def candidate(self, k):
        selection = self.select(k)
        n = sum(1 for s in selection if s is not None)
        if n < self.owner.min_layers:
            return None
        for a, b, c in ((0, 1, 2), (1, 2, 3), (4, 5, 6), (5, 6, 7)):
            if not self.owner.meantimer_enable:
                break
            if selection[a] and selection[b] and selection[c]:
                mt = selection[a][1] + 2 * selection[b][1] + selection[c][1] - 1024
                if not 0 <= mt < 128:
                    return None
                break
        else:
            return None
        hits = [(0, 0, 0, 0)] * LAYERS
        for sl in (0, 1):
            layers = [l for l in range(4 * sl, 4 * sl + 4) if selection[l] is not None]
            xs = {l: 1024 * selection[l][0] + 512 * (l % 2) for l in layers}
            total = sum(xs.values())
            q = len(layers)
            for l in layers:
                lat = 1 if q * xs[l] > total else 0
                hits[l] = (1, selection[l][0], selection[l][1], lat)
        return hits

    def evaluate(self, k):
        owner = self.owner
        hits = self.candidate(k)
        owner.count("WINDOWS")
        segment = None
        if hits is not None:
            outcome = fit_candidate(k, owner.index, hits, owner.chi2_max)
            if outcome.accepted and not owner.meantimer_enable:
                # Without the mean-timer only the window whose fitted time lies
                # in its own crossing keeps the segment.
                if not 0 <= outcome.results[-1].p[2] >> 4 <= 31:
                    outcome = FitOutcome(False, 0, outcome.passes, outcome.results)
            owner.count("PASSES", outcome.passes)
            owner.count("REFITS", outcome.passes - 1)
            owner.count("CANDIDATES")
            owner.count("SEGMENTS" if outcome.accepted else "REJECTED")
            owner.fits.append((k, hits, outcome))
            if outcome.accepted:
                segment = outcome.segment
        owner.output.append((k, segment))
        for layer, entries in enumerate(self.registers):
            self.registers[layer] = [
                e if e is not None and wrap_diff(e[1] >> 5, k) > 0 else None for e in entries
            ]


# Slice

class Slice:
    def __init__(self, index):
        self.index = index
        self.window_reg = 0x1611
        self.chi2_reg = 100
        self.slot_reg = 0x0110
        self.err_status = 0
        self.err_enable = 0x03
        self.inject_arm = 0
        self.inject_mask = 0
        self.table_bad = 0
        self.counters = {name: 0 for name in COUNTER_NAMES}
        self.table = [None] * 256
        self.uncertain = set()
        self.seeder = Seeder(self)
        self.pending = ([], [])
        self.output = []
        self.fits = []

    @property
    def window_length(self):
        return self.window_reg & 0x1F

    @property
    def min_layers(self):
        return self.window_reg >> 8 & 0xF

    @property
    def meantimer_enable(self):
        return bool(self.window_reg >> 12 & 1)

    @property
    def chi2_max(self):
        return self.chi2_reg & 0xFFFF

    @property
    def scrub_enable(self):
        return bool(self.slot_reg >> 8 & 1)

    @property
    def alert(self):
        return int(bool(self.err_status & self.err_enable))

    def count(self, name, amount=1):
        self.counters[name] = (self.counters[name] + amount) & 0xFFFFFFFF

    def event(self, name, err_bit=0):
        self.count(name)
        self.err_status |= err_bit

    # registers

    def write_register(self, word, data):
        if word == 0x01:
            length = max(4, min(24, data & 0x1F))
            layers = max(3, min(8, data >> 8 & 0xF))
            self.window_reg = (data & 0x1000) | layers << 8 | length
        elif word == 0x02:
            self.chi2_reg = data & 0xFFFF
        elif word == 0x03:
            self.slot_reg = max(4, data & 0xFF) | (data & 0x100)
        elif word == 0x04:
            self.err_status &= ~data & 0x3F
        elif word == 0x05:
            self.err_enable = data & 0x3F
        elif word == 0x06:
            self.inject_arm = data & 0x7
        elif word == 0x07:
            self.inject_mask = data & 0x3FFFFFFF
        elif 0x10 <= word <= 0x1F:
            self.counters[COUNTER_NAMES[word - 0x10]] = 0

    def read_register(self, word):
        if word == 0x00:
            return self.index | FIT_LANES << 4 | HITS_PER_LAYER << 8
        if word == 0x01:
            return self.window_reg
        if word == 0x02:
            return self.chi2_reg
        if word == 0x03:
            return self.slot_reg
        if word == 0x04:
            return self.err_status
        if word == 0x05:
            return self.err_enable
        if word == 0x06:
            return self.inject_arm
        if word == 0x07:
            return self.inject_mask
        if word == 0x08:
            return self.table_bad
        if 0x10 <= word <= 0x1F:
            return self.counters[COUNTER_NAMES[word - 0x10]]
        return 0

    def write_table(self, address, data):
        word = TABLE_CODE.encode(data & 0x7FF)
        if self.inject_arm & 4:
            word ^= self.inject_mask & 0xFFFF
            self.inject_arm &= ~4
        self.table[address] = word

    def read_table(self, address):
        """Return (rdata, error) for a register read of a table entry."""
        word = self.table[address]
        if word is None:
            raise ValueError(f"slice {self.index} reads unwritten table entry {address:#x}")
        data, status = TABLE_CODE.decode(word)
        if status == "single":
            self.event("TABLE_SINGLE")
        elif status == "double":
            self.event("TABLE_DOUBLE", ERR_TABLE_DOUBLE)
            return word & 0x7FF, True
        return data, False

    # hit path

    def lookup(self, layer, lw):
        word = self.table[layer * 32 + lw]
        if word is None:
            raise ValueError(f"slice {self.index} looks up unwritten table entry {layer * 32 + lw:#x}")
        data, status = TABLE_CODE.decode(word)
        if status != "clean" and self.scrub_enable:
            self.uncertain.update(("TABLE_SINGLE", "TABLE_DOUBLE"))
        if status == "double":
            self.event("TABLE_DOUBLE", ERR_TABLE_DOUBLE)
            return None
        if status == "single":
            self.event("TABLE_SINGLE")
        return data

    def ingest(self, sl, word, cycle, order, source, last_closed):
        """source: 0 overlap from lower, 1 overlap from higher, 2 direct."""
        wire = word >> 17 & 0x7F
        layer_in_sl = word >> 24 & 3
        lw = wire - 24 * self.index + 2
        if not 0 <= lw <= 27:
            self.event("DROPPED_OTHER")
            return
        offset = self.lookup(4 * sl + layer_in_sl, lw)
        if offset is None:
            self.count("DROPPED_OTHER")
            return
        time = ((word & 0x1FFFF) - offset) % M
        if last_closed is not None and wrap_diff(time >> 5, last_closed) <= 0:
            self.event("LATE_HITS", ERR_LATE)
            return
        self.count("HITS_DIRECT" if source == 2 else "HITS_OVERLAP")
        self.pending[sl].append((order, source, cycle, hit_record(time, lw, layer_in_sl)))

    def flush(self, sl):
        for _, _, _, record in sorted(self.pending[sl], key=lambda item: item[:3]):
            word = HIT_CODE.encode(record)
            if self.inject_arm >> sl & 1:
                word ^= self.inject_mask & 0x3FFFFFFF
                self.inject_arm &= ~(1 << sl)
            self.seeder.push(sl, word)
        self.pending[sl].clear()

    def restart(self, k):
        for sl in (0, 1):
            self.flush(sl)
        self.seeder.restart(k)

    def close_window(self, k):
        for sl in (0, 1):
            self.flush(sl)
            self.seeder.push(sl, HIT_CODE.encode(marker_record(k)))
        self.seeder.run()

    def settle_scrub(self):
        """Visit every damaged table word once, as the scrubber would."""
        if not self.scrub_enable:
            return
        for address in list(range(0, 128)) + list(range(128, 256)):
            if address & 31 >= 28 or self.table[address] is None:
                continue
            data, status = TABLE_CODE.decode(self.table[address])
            if status == "single":
                self.count("TABLE_SINGLE")
                self.table[address] = TABLE_CODE.encode(data)
                self.uncertain.add("TABLE_SINGLE")
            elif status == "double":
                self.event("TABLE_DOUBLE", ERR_TABLE_DOUBLE)
                self.table_bad = 0x100 | address
                self.uncertain.add("TABLE_DOUBLE")


# Top

@dataclasses.dataclass
class Knobs:
    close_delay: int = 1
    overlap_hop: int = 3
    present_delay: int = 0
    reverse_ties: bool = False


def merge_key(segment, source):
    f = segment_fields(segment)
    return (-f["n"], f["chi2"], f["pos"], source)


def merge_crossing(segments, dup_pos, dup_slope, reverse_ties=False):
    """segments: list of (source, word). Returns (sent, cancelled count).

    Segments with equal keys go in slice order. reverse_ties only serves to
    show that a case does not depend on that choice.
    """
    sign = -1 if reverse_ties else 1
    ordered = sorted(segments, key=lambda item: merge_key(item[1], sign * item[0]))
    cancelled = [False] * len(ordered)
    for i in range(len(ordered)):
        if cancelled[i]:
            continue
        a = segment_fields(ordered[i][1])
        for j in range(i + 1, len(ordered)):
            if cancelled[j]:
                continue
            b = segment_fields(ordered[j][1])
            if abs(a["pos"] - b["pos"]) <= dup_pos and abs(a["slope"] - b["slope"]) <= dup_slope:
                cancelled[j] = True
    kept = [word for (source, word), gone in zip(ordered, cancelled) if not gone]
    return kept[:2], sum(cancelled)


class Block:
    def __init__(self, knobs=None):
        self.knobs = knobs or Knobs()
        self.slices = [Slice(s) for s in range(SLICES)]
        self.dup_pos = 8
        self.dup_slope = 4
        self.irq_enable = 0
        self.scratch = 0
        self.seg_out = 0
        self.dup_cancelled = 0
        self.bad_wire = 0
        self.segments = []

    # AXI

    def write(self, address, data):
        """Returns True for OKAY, False for SLVERR."""
        data &= 0xFFFFFFFF
        if address == 0x000C:
            self.irq_enable = data & 0xF
        elif address == 0x0010:
            self.scratch = data
        elif address == 0x0020:
            self.dup_pos = data & 0xFF
            self.dup_slope = data >> 8 & 0xFF
        elif address == 0x0024:
            self.seg_out = 0
        elif address == 0x0028:
            self.dup_cancelled = 0
        elif address == 0x002C:
            self.bad_wire = 0
        elif 0x0400 <= address < 0x0600 and address % 4 == 0:
            offset = address - 0x0400
            self.slices[offset // 0x80].write_register(offset % 0x80 // 4, data)
        elif 0x1000 <= address < 0x2000 and address % 4 == 0:
            offset = address - 0x1000
            entry = offset % 0x400 // 4
            if entry & 31 >= 28:
                return False
            self.slices[offset // 0x400].write_table(entry, data)
        elif address in (0x0000, 0x0004, 0x0008):
            return False
        else:
            return False
        return True

    def read(self, address):
        """Returns (data, okay)."""
        if address == 0x0000:
            return ID_VALUE, True
        if address == 0x0004:
            return FIT_LANES | SLICES << 4, True
        if address == 0x0008:
            return sum(s.alert << s.index for s in self.slices), True
        if address == 0x000C:
            return self.irq_enable, True
        if address == 0x0010:
            return self.scratch, True
        if address == 0x0020:
            return self.dup_pos | self.dup_slope << 8, True
        if address == 0x0024:
            return self.seg_out, True
        if address == 0x0028:
            return self.dup_cancelled, True
        if address == 0x002C:
            return self.bad_wire, True
        if 0x0400 <= address < 0x0600 and address % 4 == 0:
            offset = address - 0x0400
            return self.slices[offset // 0x80].read_register(offset % 0x80 // 4), True
        if 0x1000 <= address < 0x2000 and address % 4 == 0:
            offset = address - 0x1000
            entry = offset % 0x400 // 4
            if entry & 31 >= 28:
                return 0, False
            data, error = self.slices[offset // 0x400].read_table(entry)
            return data, not error
        return 0, False

    @property
    def irq(self):
        return int(bool(self.read(0x0008)[0] & self.irq_enable))

    # traffic

    def run(self, cycles):
        knobs = self.knobs
        length = self.slices[0].window_length
        closings = []
        last_closed = None
        applied_bus = None
        previous_bus = None
        arrivals = {}
        for cycle, (bus, hit0, hit1) in enumerate(cycles):
            bus %= CROSSINGS
            if previous_bus is None:
                last_closed = (bus - length) % CROSSINGS
                applied_bus = bus
            elif bus != previous_bus:
                closings.append((cycle + knobs.close_delay - 1, bus))
            previous_bus = bus
            for sl, word in ((0, hit0), (1, hit1)):
                if word is not None:
                    arrivals.setdefault(cycle + knobs.present_delay, []).append((sl, word, cycle))
            for sl, word, group in arrivals.pop(cycle, []):
                self._present(sl, word, cycle, last_closed)
            while closings and closings[0][0] <= cycle:
                _, new_bus = closings.pop(0)
                last_closed = self._close(applied_bus, new_bus, last_closed, length)
                applied_bus = new_bus
        for _, new_bus in closings:
            last_closed = self._close(applied_bus, new_bus, last_closed, length)
            applied_bus = new_bus
        for item in self.slices:
            item.settle_scrub()
        self._merge()
        return self.segments

    def _present(self, sl, word, cycle, last_closed):
        wire = word >> 17 & 0x7F
        if wire > 95:
            self.bad_wire = (self.bad_wire + 1) & 0xFFFFFFFF
            return
        word &= 0x3FFFFFF
        owner = wire // 24
        self.slices[owner].ingest(sl, word, cycle, cycle, 2, last_closed)
        lw = wire - 24 * owner + 2
        hop = cycle + self.knobs.overlap_hop
        if lw in (2, 3) and owner > 0:
            self.slices[owner - 1].ingest(sl, word, cycle, hop, 1, last_closed)
        if lw in (24, 25) and owner < SLICES - 1:
            self.slices[owner + 1].ingest(sl, word, cycle, hop, 0, last_closed)

    def _close(self, old_bus, new_bus, last_closed, length):
        if abs(wrap_diff(new_bus, old_bus)) > 64:
            for item in self.slices:
                item.restart((new_bus - length) % CROSSINGS)
            return (new_bus - length) % CROSSINGS
        target = (new_bus - length) % CROSSINGS
        while wrap_diff(target, last_closed) > 0:
            last_closed = (last_closed + 1) % CROSSINGS
            for item in self.slices:
                item.close_window(last_closed)
        return last_closed

    def _merge(self):
        outputs = [item.output for item in self.slices]
        for entries in zip(*outputs):
            k = entries[0][0]
            assert all(entry[0] == k for entry in entries), "slices evaluated different windows"
            found = [(source, entry[1]) for source, entry in enumerate(entries) if entry[1] is not None]
            sent, cancelled = merge_crossing(found, self.dup_pos, self.dup_slope, self.knobs.reverse_ties)
            self.segments.extend(sent)
            self.seg_out = (self.seg_out + len(sent)) & 0xFFFFFFFF
            self.dup_cancelled = (self.dup_cancelled + cancelled) & 0xFFFFFFFF

    def uncertain_addresses(self):
        addresses = set()
        for item in self.slices:
            for name in item.uncertain:
                addresses.add(0x400 + 0x80 * item.index + 4 * COUNTER_WORD[name])
        return addresses


def slice_address(slice_index, word):
    return 0x400 + 0x80 * slice_index + 4 * word


def table_address(slice_index, entry):
    return 0x1000 + 0x400 * slice_index + 4 * entry


def run_case(writes, cycles, knobs=None):
    block = Block(knobs)
    for address, data in writes:
        block.write(address, data)
    block.run(cycles)
    return block


def signature(block, reads):
    block = copy.deepcopy(block)
    values = tuple(block.read(address)[0] for address in reads)
    counters = tuple(tuple(item.counters[name] for name in COUNTER_NAMES) for item in block.slices)
    return tuple(block.segments), values, counters


ROBUST_KNOBS = [
    Knobs(close_delay, hop, 0, reverse)
    for close_delay in (1, 7, 14, 21)
    for hop in (2, 6)
    for reverse in (False, True)
]


def check_robust(writes, cycles, reads, extra_knobs=()):
    """Return the names of the knob settings whose result differs from the default."""
    reference = run_case(writes, cycles)
    ref_signature = signature(reference, reads)
    differing = []
    for knobs in list(ROBUST_KNOBS) + list(extra_knobs):
        block = run_case(writes, cycles, knobs)
        if signature(block, reads) != ref_signature:
            differing.append(knobs)
    return reference, differing


# Case files

def read_words(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//", 1)[0]
            words.extend(int(token, 16) for token in line.split())
    return words


def read_case(path):
    """Register writes and cycle groups of a case, without the gate flags."""
    words = read_words(path)
    count = words[0]
    writes = [(words[1 + 2 * i], words[2 + 2 * i]) for i in range(count)]
    position = 1 + 2 * count
    cycle_count = words[position]
    position += 1
    cycles = []
    for i in range(cycle_count):
        bus, valid0, data0, valid1, data1 = words[position + 5 * i: position + 5 * i + 5]
        cycles.append((bus & ~GATE_FLAG, data0 if valid0 else None, data1 if valid1 else None))
    return writes, cycles


def read_expected(path):
    words = read_words(path)
    count = words[0]
    segments = [words[1 + 2 * i] << 32 | words[2 + 2 * i] for i in range(count)]
    position = 1 + 2 * count
    read_count = words[position]
    reads = [(words[position + 1 + 2 * i], words[position + 2 + 2 * i]) for i in range(read_count)]
    return segments, reads


def main(argv):
    if len(argv) < 2:
        print("usage: bxid_model.py CASE.hex [CASE.exp]")
        return 2
    writes, cycles = read_case(argv[1])
    block = run_case(writes, cycles)
    for word in block.segments:
        print(f"{word:016x} {segment_fields(word)}")
    if len(argv) > 2:
        segments, reads = read_expected(argv[2])
        failures = 0
        if segments != block.segments:
            print(f"FAIL segments: expected {len(segments)}, model {len(block.segments)}")
            failures += 1
        for address, value in reads:
            got = block.read(address)[0]
            if got != value:
                print(f"FAIL read {address:#06x}: expected {value:#x}, model {got:#x}")
                failures += 1
        print("PASS" if failures == 0 else f"{failures} mismatches")
        return 1 if failures else 0
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
