from dataclasses import dataclass, field

CHIPS = 64
BEATS = 16
CHIPS_PER_BEAT = 4
USERS = 128
METRICS = 6
ENERGY_MAX = 65535
METRIC_MIN = -32
METRIC_MAX = 31


# events
@dataclass(frozen=True)
class Write:
    user: int
    data: int
    strobe: int = 0xF


@dataclass(frozen=True)
class Finger:
    user: int
    parity: int
    chips_i: tuple = (0,) * CHIPS
    chips_q: tuple = (0,) * CHIPS
    malformed: bool = False


@dataclass(frozen=True)
class MetricShift:
    shift: int


@dataclass(frozen=True)
class Record:
    user: int
    index: int
    peak: int
    metrics: tuple
    soft: int


@dataclass(frozen=True)
class Lookup:
    scale: int
    first: bool
    last: bool
    passed: bool


# chips and transform
def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def chips_from_beats(words):
    chips = []
    for word in words:
        for lane in range(CHIPS_PER_BEAT):
            chips.append(signed8(word >> (8 * lane)))
    return chips


def transform(chips):
    assert len(chips) == CHIPS
    assert all(-128 <= chip <= 127 for chip in chips)
    return [
        sum(-chip if (k & n).bit_count() & 1 else chip for n, chip in enumerate(chips))
        for k in range(CHIPS)
    ]


# energies
def scale_energy(energy, scale):
    assert 0 <= scale <= 15
    if scale:
        energy = (energy + (1 << (scale - 1))) >> scale
    return min(energy, ENERGY_MAX)


def energies(chips_i, chips_q, scale, malformed=False):
    if malformed:
        return [0] * CHIPS
    correlations_i = transform(chips_i)
    correlations_q = transform(chips_q)
    return [scale_energy(ci * ci + cq * cq, scale) for ci, cq in zip(correlations_i, correlations_q)]


def combine(totals, energy):
    return [min(total + value, ENERGY_MAX) for total, value in zip(totals, energy)]


# record
def metric(difference, shift):
    assert 0 <= shift <= 15
    return max(METRIC_MIN, min(METRIC_MAX, difference >> shift))


def pack_soft(metrics):
    soft = 0
    for bit, value in enumerate(metrics):
        soft |= (value & 0x3F) << (6 * bit)
    return soft


def make_record(user, totals, shift):
    peak = max(totals)
    index = totals.index(peak)
    metrics = []
    for bit in range(METRICS):
        max_clear = max(total for k, total in enumerate(totals) if not (k >> bit) & 1)
        max_set = max(total for k, total in enumerate(totals) if (k >> bit) & 1)
        metrics.append(metric(max_clear - max_set, shift))
    return Record(user, index, peak, tuple(metrics), pack_soft(metrics))


# user table
@dataclass
class Entry:
    scale: int = 0
    expected: int = 0
    arrivals: int = 0
    parity: int = 0
    pending: bool = False
    pending_scale: int = 0
    pending_expected: int = 0

    def programmed(self):
        if self.pending:
            return self.pending_scale, self.pending_expected
        return self.scale, self.expected


class UserTable:
    def __init__(self):
        self.entries = [Entry() for _ in range(USERS)]

    def write(self, user, data, strobe):
        entry = self.entries[user]
        scale, expected = entry.programmed()
        if strobe & 0x1:
            scale = data & 0xF
        if strobe & 0x2:
            expected = (data >> 8) & 0x1F

        # disable, or enable from disabled, restarts the user at once
        if expected == 0 or entry.expected == 0:
            entry.scale = scale
            entry.expected = expected
            entry.arrivals = 0
            entry.pending = False
        else:
            entry.pending = True
            entry.pending_scale = scale
            entry.pending_expected = expected

    def read(self, user):
        entry = self.entries[user]
        scale, expected = entry.programmed()
        return scale | expected << 8 | entry.arrivals << 16 | int(entry.pending) << 24 | entry.parity << 28

    def admit(self, user, parity):
        entry = self.entries[user]
        first = entry.arrivals == 0 or parity != entry.parity
        scale, expected = entry.scale, entry.expected
        if first and entry.pending:
            scale, expected = entry.pending_scale, entry.pending_expected
        arrivals = 0 if first else entry.arrivals
        last = arrivals + 1 >= expected
        passed = expected != 0

        if passed:
            if first and entry.pending:
                entry.scale, entry.expected, entry.pending = scale, expected, False
            entry.arrivals = 0 if last else arrivals + 1
            entry.parity = parity
        return Lookup(scale, first, last, passed)


# block
@dataclass
class Demodulator:
    table: UserTable = field(default_factory=UserTable)
    totals: dict = field(default_factory=dict)
    metric_shift: int = 0

    def step(self, event):
        if isinstance(event, Write):
            self.table.write(event.user, event.data, event.strobe)
        elif isinstance(event, MetricShift):
            assert 0 <= event.shift <= 15
            self.metric_shift = event.shift
        elif isinstance(event, Finger):
            return self.finger(event)
        else:
            raise TypeError(f"unknown event {event!r}")
        return None

    def finger(self, event):
        lookup = self.table.admit(event.user, event.parity)
        if not lookup.passed:
            return None

        energy = energies(event.chips_i, event.chips_q, lookup.scale, event.malformed)
        if lookup.first:
            self.totals[event.user] = energy
        else:
            self.totals[event.user] = combine(self.totals[event.user], energy)

        if not lookup.last:
            return None
        return make_record(event.user, self.totals.pop(event.user), self.metric_shift)

    def run(self, events):
        records = []
        for event in events:
            record = self.step(event)
            if record is not None:
                records.append(record)
        return records
