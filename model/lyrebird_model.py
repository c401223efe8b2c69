import math
from dataclasses import dataclass, field

import numpy as np

GRID = 128
CENTRE = 64
TIME_WRAP = 1 << 16
OLD_AGE = 1 << 15
NOW_AFTER_SWEEP = 18432
P0 = 262144
P_CEILING = 1 << 28
FORGET_SHIFT = 6
SEQ_WRAP = 1 << 16
FIELD_MAX = 255

# REGISTERS

REGISTER_ADDRESS = {
    "control": 0x00,
    "window_us": 0x01,
    "refractory_us": 0x02,
    "support_min": 0x03,
    "annulus": 0x04,
    "residual_max": 0x05,
    "init_d": 0x06,
    "init_e": 0x07,
    "init_f": 0x08,
    "cycles_per_us": 0x09,
    "scrub_interval": 0x0A,
}

REGISTER_WIDTH = {
    "control": 1,
    "window_us": 14,
    "refractory_us": 14,
    "support_min": 4,
    "annulus": 16,
    "residual_max": 16,
    "init_d": 16,
    "init_e": 16,
    "init_f": 16,
    "cycles_per_us": 8,
    "scrub_interval": 16,
}

COUNTER_ADDRESS = {
    "status": 0x10,
    "event_count": 0x11,
    "pass_count": 0x12,
    "candidate_count": 0x13,
    "drop_count": 0x14,
    "reject_count": 0x15,
    "update_count": 0x16,
}


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def sat32(value):
    return max(-(1 << 31), min((1 << 31) - 1, value))


@dataclass
class Registers:
    control: int = 0
    window_us: int = 2000
    refractory_us: int = 100
    support_min: int = 2
    annulus: int = 1024
    residual_max: int = 8192
    init_d: int = 0
    init_e: int = 0
    init_f: int = 0xFF80
    cycles_per_us: int = 120
    scrub_interval: int = 480

    def write(self, address, data):
        for name, register_address in REGISTER_ADDRESS.items():
            if register_address == address:
                setattr(self, name, data & ((1 << REGISTER_WIDTH[name]) - 1))

    @property
    def enable(self):
        return self.control & 1

    def initial_theta(self):
        return [
            1 << 27,
            0,
            signed(self.init_d, 16) << 16,
            signed(self.init_e, 16) << 16,
            signed(self.init_f, 16) << 16,
        ]


# TIMESTAMP EXTENSION

class TimeBase:
    """Core time `now`, its lag behind the newest event and `offset`.

    `now` is kept as an unbounded integer, and the 16-bit core time of the
    RTL is `now % 2**16`. The unbounded event times are what the ideal filter
    rule compares, so the model never needs the scrub.
    """

    def __init__(self):
        self.now = NOW_AFTER_SWEEP
        self.lag = 0
        self.offset = None

    def advance(self, microseconds):
        """now and lag after `microseconds` steps, the first `lag` of them held."""
        held = min(self.lag, microseconds)
        return self.now + microseconds - held, self.lag - held

    def tick(self, microseconds):
        self.now, self.lag = self.advance(microseconds)

    def peek(self, timestamp, elapsed=0):
        now, _ = self.advance(elapsed)
        timestamp &= 0x7FFF
        offset = self.offset
        if offset is None:
            offset = (now - timestamp) % (1 << 15)
        step = signed(timestamp + offset - now, 15)
        return now + step, offset

    def commit(self, time, offset, elapsed=0):
        now, _ = self.advance(elapsed)
        self.offset = offset
        self.now = max(now, time)
        self.lag = self.now - time

    def extend(self, timestamp, elapsed=0):
        time, offset = self.peek(timestamp, elapsed)
        self.commit(time, offset, elapsed)
        return time


# ACTIVITY FILTER

@dataclass
class FilterDecision:
    x: int
    y: int
    polarity: int
    time: int
    write: bool
    passed: bool
    support: int


class TimeSurface:
    """Ideal filter rule on unbounded time.

    A cell holds the extended time of its last write, or None when it has not
    been written since reset. None, a negative age and an age of 2**15 or more
    all count as old, which is what the 16-bit store gives with the scrub.
    """

    def __init__(self):
        self.cells = [[[None] * GRID for _ in range(GRID)] for _ in range(2)]

    @staticmethod
    def age(cell, time):
        if cell is None:
            return None
        age = time - cell
        if age < 0 or age >= OLD_AGE:
            return None
        return age

    def decide(self, x, y, polarity, time, registers):
        surface = self.cells[polarity]
        own_age = self.age(surface[y][x], time)
        write = own_age is None or own_age >= registers.refractory_us

        support = 0
        for dy in (-1, 0, 1):
            for dx in (-1, 0, 1):
                if dx == 0 and dy == 0:
                    continue
                nx, ny = x + dx, y + dy
                if not (0 <= nx < GRID and 0 <= ny < GRID):
                    continue
                age = self.age(surface[ny][nx], time)
                if age is not None and age < registers.window_us:
                    support += 1

        passed = write and support >= registers.support_min
        return FilterDecision(x, y, polarity, time, write, passed, support)

    def commit(self, decision):
        if decision.write:
            self.cells[decision.polarity][decision.y][decision.x] = decision.time


# CONTOUR GATE

def regressor(x, y):
    u = x - CENTRE
    v = y - CENTRE
    return [u * u - v * v, u * v, 64 * u, 64 * v, 4096], v


def snapshot(theta):
    return [value >> 16 for value in theta]


def gate_distance(x, y, theta_snapshot):
    phi, v = regressor(x, y)
    return sum(p * t for p, t in zip(phi, theta_snapshot)) + 4096 * v * v


def in_annulus(x, y, theta_snapshot, annulus):
    return abs(gate_distance(x, y, theta_snapshot)) <= annulus * 256


# RECIPROCAL

SEED = [int(math.floor(65536 / (1 + (k + 0.5) / 256) + 0.5)) for k in range(256)]


def reciprocal_parts(w):
    lead = w.bit_length() - 1
    assert 16 <= lead <= 30
    mantissa = w << (30 - lead)
    seed = SEED[(mantissa >> 22) & 0xFF]
    product = (mantissa * seed) >> 16
    correction = (1 << 31) - product
    refined = (seed * correction) >> 16
    return refined, lead


def reciprocal(w):
    refined, lead = reciprocal_parts(w)
    return refined >> (lead - 16)


# RLS ENGINE

@dataclass
class UpdateResult:
    accepted: bool
    scaled: bool
    q: int
    e: int
    w: int
    y: int = 0
    ye: int = 0
    saturated: list = field(default_factory=list)


class RlsState:
    def __init__(self, theta):
        self.theta = list(theta)
        self.p = [[P0 if i == j else 0 for j in range(5)] for i in range(5)]

    def covariance(self):
        return np.array(self.p, dtype=np.float64) / 65536.0

    def update(self, x, y, residual_max):
        phi, v = regressor(x, y)
        saturated = []

        def clamp(value, name):
            result = sat32(value)
            if result != value:
                saturated.append(name)
            return result

        # scale
        scaled = all(self.p[i][i] <= P_CEILING for i in range(5))
        if scaled:
            scaled_p = [[0] * 5 for _ in range(5)]
            for i in range(5):
                for j in range(i, 5):
                    value = clamp(self.p[i][j] + (self.p[i][j] >> FORGET_SHIFT), "P'")
                    scaled_p[i][j] = value
                    scaled_p[j][i] = value
        else:
            scaled_p = [row[:] for row in self.p]

        # gain, q and residual
        gain = [clamp(sum(scaled_p[i][j] * phi[j] for j in range(5)) >> 12, "G")
                for i in range(5)]
        q = clamp(sum(phi[i] * gain[i] for i in range(5)) >> 12, "Q")
        prediction = sum(phi[i] * self.theta[i] for i in range(5)) >> 12
        e = clamp((-(v * v) << 16) - prediction, "E")

        # residual test
        w = min(max(q, 0) + (1 << 16), (1 << 31) - 1)
        if e * e > residual_max * residual_max * w:
            self.p = scaled_p
            return UpdateResult(False, scaled, q, e, w, saturated=saturated)

        # reciprocal and outer product
        refined, lead = reciprocal_parts(w)
        y_value = refined >> (lead - 16)
        outer = [[0] * 5 for _ in range(5)]
        for i in range(5):
            for j in range(i, 5):
                outer[i][j] = clamp((gain[i] * gain[j]) >> lead, "H")

        # theta and covariance
        ye = clamp((y_value * e) >> 30, "YE")
        self.theta = [clamp(self.theta[i] + ((gain[i] * ye) >> 16), "THETA")
                      for i in range(5)]
        for i in range(5):
            for j in range(i, 5):
                value = clamp(scaled_p[i][j] - ((outer[i][j] * refined) >> 30), "P")
                scaled_p[i][j] = value
                scaled_p[j][i] = value
        self.p = scaled_p
        return UpdateResult(True, scaled, q, e, w, y_value, ye, saturated)


class FloatRls:
    """Same recursion in floating point, for judging the fixed-point formats."""

    def __init__(self, theta, residual_max):
        self.theta = np.array(theta, dtype=np.float64) / 2.0**28
        self.p = np.eye(5) * (P0 / 65536.0)
        self.bound = residual_max / 2.0**20

    def update(self, x, y, force=None):
        phi_int, v_int = regressor(x, y)
        phi = np.array(phi_int, dtype=np.float64) / 4096.0
        v = v_int / 64.0

        if np.all(np.diag(self.p) <= P_CEILING / 65536.0):
            self.p = self.p * (1.0 + 2.0**-FORGET_SHIFT)
        gain = self.p @ phi
        q = float(phi @ gain)
        e = -v * v - float(phi @ self.theta)
        accepted = e * e <= self.bound**2 * (1.0 + max(q, 0.0))
        if force is not None:
            accepted = force
        if not accepted:
            return False

        self.theta = self.theta + gain * (e / (1.0 + q))
        self.p = self.p - np.outer(gain, gain) / (1.0 + q)
        self.p = 0.5 * (self.p + self.p.T)
        return True


# ELLIPSE FROM THETA

def ellipse_from_theta(theta):
    """Centre (x, y) in grid pixels and semi-axes (major, minor) in pixels, or None."""
    a, b, d, e, f = [float(value) for value in theta]
    c = 1.0 - a
    matrix = np.array([[2 * a, b], [b, 2 * c]])
    if abs(np.linalg.det(matrix)) < 1e-12:
        return None
    u0, v0 = np.linalg.solve(matrix, [-d, -e])
    level = a * u0 * u0 + b * u0 * v0 + c * v0 * v0 + d * u0 + e * v0 + f
    eigen = np.linalg.eigvalsh(np.array([[a, b / 2], [b / 2, c]]))
    if eigen[0] <= 0 or level >= 0:
        return None
    axes = np.sqrt(-level / eigen) * 64.0
    return CENTRE + 64.0 * u0, CENTRE + 64.0 * v0, float(axes[0]), float(axes[1])


def theta_from_ellipse(centre_x, centre_y, major, minor, angle):
    """Conic normalized by a + c = 1 for an ellipse in grid pixels."""
    u0 = (centre_x - CENTRE) / 64.0
    v0 = (centre_y - CENTRE) / 64.0
    ra = major / 64.0
    rb = minor / 64.0
    cos_a = math.cos(angle)
    sin_a = math.sin(angle)
    a = cos_a**2 / ra**2 + sin_a**2 / rb**2
    b = 2 * cos_a * sin_a * (1 / ra**2 - 1 / rb**2)
    c = sin_a**2 / ra**2 + cos_a**2 / rb**2
    d = -2 * a * u0 - b * v0
    e = -b * u0 - 2 * c * v0
    f = a * u0 * u0 + b * u0 * v0 + c * v0 * v0 - 1
    scale = a + c
    return [a / scale, b / scale, d / scale, e / scale, f / scale]


# PACKETS AND COUNTERS

@dataclass
class Counters:
    event_count: int = 0
    pass_count: int = 0
    candidate_count: int = 0
    drop_count: int = 0
    reject_count: int = 0
    update_count: int = 0

    def bump(self, name):
        setattr(self, name, (getattr(self, name) + 1) & 0xFFFF)


def header_word(sequence, rejects, drops):
    return ((sequence % SEQ_WRAP) << 16) | (min(rejects, FIELD_MAX) << 8) | min(drops, FIELD_MAX)


def result_words(sequence, rejects, drops, theta):
    return [header_word(sequence, rejects, drops)] + [value & 0xFFFFFFFF for value in theta]


# EVENT WORDS

def event_word(column, row, polarity, timestamp):
    return (column << 24) | (row << 16) | (polarity << 15) | (timestamp & 0x7FFF)


def split_event(word):
    column = (word >> 24) & 0xFF
    row = (word >> 16) & 0xFF
    return column >> 1, row >> 1, (word >> 15) & 1, word & 0x7FFF


# WHOLE BLOCK

@dataclass
class Proposal:
    word: int
    time: int
    offset: int
    elapsed: int
    decision: FilterDecision
    gate: list


class LyrebirdModel:
    """Transaction-level model of the block from the end of the clear sweep.

    Candidates are updated in queue order as soon as they are queued, which
    gives the same result words as the RTL as long as the queue never
    overflows and every gate decision is the same under every snapshot that
    can be current when the event reaches the gate.
    """

    def __init__(self, registers=None):
        self.registers = registers or Registers()
        self.time = TimeBase()
        self.surface = TimeSurface()
        self.counters = Counters()
        self.rls = RlsState(self.registers.initial_theta())
        self.snapshots = [snapshot(self.rls.theta)]
        self.results = []
        self.updates = []
        self.rejects_since = 0
        self.drops_since = 0
        self.tracking = False

    def write_register(self, address, data):
        self.registers.write(address, data)
        if not self.registers.enable:
            self.tracking = False
            self.rls = RlsState(self.registers.initial_theta())
            self.snapshots = [snapshot(self.rls.theta)]
        else:
            self.tracking = True

    def propose(self, word, elapsed=0, history=0):
        """Filter and gate decisions for an event `elapsed` us of core time after the last one.

        The gate is evaluated under the last history+1 snapshots. Nothing changes
        until the proposal is committed.
        """
        x, y, polarity, timestamp = split_event(word)
        time, offset = self.time.peek(timestamp, elapsed)
        decision = self.surface.decide(x, y, polarity, time, self.registers)
        gate = []
        if decision.passed and self.tracking:
            first = max(0, len(self.snapshots) - 1 - history)
            gate = [in_annulus(x, y, ths, self.registers.annulus)
                    for ths in self.snapshots[first:]]
        return Proposal(word, time, offset, elapsed, decision, gate)

    def commit(self, proposal):
        """Apply an event. Returns the update result of its candidate, or None."""
        self.time.commit(proposal.time, proposal.offset, proposal.elapsed)
        self.surface.commit(proposal.decision)
        self.counters.bump("event_count")
        if not proposal.decision.passed:
            return None
        self.counters.bump("pass_count")
        if not (self.tracking and proposal.gate and proposal.gate[-1]):
            return None
        self.counters.bump("candidate_count")
        return self.candidate(proposal.decision.x, proposal.decision.y)

    def event(self, word, elapsed=0):
        return self.commit(self.propose(word, elapsed))

    def drop(self):
        self.counters.bump("drop_count")
        self.drops_since += 1

    def candidate(self, x, y):
        result = self.rls.update(x, y, self.registers.residual_max)
        if not result.accepted:
            self.counters.bump("reject_count")
            self.rejects_since += 1
            return result
        sequence = len(self.updates)
        self.results.extend(result_words(sequence, self.rejects_since, self.drops_since,
                                         self.rls.theta))
        self.updates.append((x, y))
        self.counters.bump("update_count")
        self.rejects_since = 0
        self.drops_since = 0
        self.snapshots.append(snapshot(self.rls.theta))
        return result
