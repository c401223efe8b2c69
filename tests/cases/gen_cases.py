#!/usr/bin/env python3
import bisect
import math
import pathlib
import random
import sys
from collections import Counter

import numpy as np

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent.parent / "model"))

import lyrebird_model as lm  # noqa: E402

CORE_PER_READOUT = 1.2
FIFO_DEPTH = 16
GATE_HISTORY = 18
SERVICE_CYCLES = 24
QUEUE_LIMIT = 12
STRETCH_MINIMUM = 40
STRETCH_OCCUPANCY = 3
IDLE_WORD = 0xFFFFFFFF
MAX_GAP = 254  # an idle line of gap 255 would read as the end marker
LAG_LIMIT = 2048
LEAD_LIMIT = 16383
REWRITE_AGE = 18432
SCRUB_BOUND = (1 << 16) - REWRITE_AGE
SCRUB_WORDS = 4096


def register_writes(enable=1, **values):
    writes = [(lm.REGISTER_ADDRESS[name], value & 0xFFFF) for name, value in values.items()]
    return writes + [(lm.REGISTER_ADDRESS["control"], enable)]


def initial_circle(centre_x, centre_y, radius):
    theta = lm.theta_from_ellipse(centre_x, centre_y, radius, radius, 0.0)
    return {
        "init_d": round(theta[2] * 4096),
        "init_e": round(theta[3] * 4096),
        "init_f": round(theta[4] * 4096),
    }


def clamp_cell(value):
    return min(lm.GRID - 1, max(0, int(round(value))))


def sensor_address(rng, x, y):
    return 2 * x + rng.randrange(2), 2 * y + rng.randrange(2)


# CASE BUILDER

class CaseBuilder:
    """Runs the model in the loop and keeps the events whose outcome is free of timing.

    Core cycles are lower bounds: the FIFO takes one word per readout cycle
    after the gap, a word waits for the one 16 places ahead to leave, and the
    core takes one event per two cycles.
    """

    def __init__(self, name, writes):
        self.name = name
        self.writes = writes
        self.model = lm.LyrebirdModel()
        for address, data in writes:
            self.model.write_register(address, data)
        self.cycles_per_us = max(1, self.model.registers.cycles_per_us)
        self.lines = []
        self.pending_gap = 0
        self.readout = -1
        self.core = None
        self.core_history = []
        self.server_free = 0
        self.completions = []
        self.candidates = []
        self.skipped = Counter()
        self.smallest_eigenvalue = float("inf")
        self.steps = []

    # timing estimate

    def idle(self, readout_cycles):
        self.pending_gap += readout_cycles

    def idle_until(self, readout_cycle):
        self.idle(max(0, readout_cycle - (self.readout + 1 + self.pending_gap)))

    def next_times(self):
        readout = self.readout + 1 + self.pending_gap
        if len(self.core_history) >= FIFO_DEPTH:
            readout = max(readout, math.ceil(self.core_history[-FIFO_DEPTH] / CORE_PER_READOUT))
        core = CORE_PER_READOUT * readout
        if self.core is not None:
            core = max(core, self.core + 2)
        return readout, core

    def core_us(self):
        return int(self.next_times()[1] // self.cycles_per_us)

    def readout_us(self, core_cycles_per_us):
        """Readout time at the next offer, for a readout microsecond of the given core cycles."""
        return int(CORE_PER_READOUT * self.next_times()[0] // core_cycles_per_us)

    def largest_advance(self):
        """Bound on the us by which now advances between two scrub visits of one word.

        Every event is taken to delay the scrub by one read slot, and every
        move of now to an event ahead of it inside the pass is added.
        """
        interval = max(8, self.model.registers.scrub_interval)
        length = SCRUB_WORDS * interval + 2 * len(self.steps)
        moves = 0
        first = 0
        total = 0
        for core, step in self.steps:
            total += max(0, step)
            while self.steps[first][0] < core - length:
                total -= max(0, self.steps[first][1])
                first += 1
            moves = max(moves, total)
        return length / self.cycles_per_us + moves

    def occupancy(self, time):
        return sum(1 for done in self.completions if done > time)

    # one event

    def offer(self, column, row, polarity, timestamp):
        word = lm.event_word(column, row, polarity, timestamp)
        assert word != IDLE_WORD
        readout, core = self.next_times()
        elapsed = 0
        if self.core is not None:
            elapsed = int(core // self.cycles_per_us) - int(self.core // self.cycles_per_us)
        proposal = self.model.propose(word, elapsed, GATE_HISTORY)
        step = 0
        if self.core is not None:
            # Keep clear of the 2^14 us limit of the timestamp extension.
            step = proposal.time - self.model.time.advance(elapsed)[0]
            assert abs(step) < 12288, (self.name, step)
            assert -LAG_LIMIT <= step <= LEAD_LIMIT, (self.name, step)

        # Skip an event whose gate decision depends on which snapshot is current.
        if len(set(proposal.gate)) > 1:
            self.skipped["gate"] += 1
            return False
        is_candidate = bool(proposal.gate) and proposal.gate[-1]
        if is_candidate and self.occupancy(core) + 1 > QUEUE_LIMIT:
            self.skipped["queue"] += 1
            return False

        gap = self.pending_gap
        while gap > MAX_GAP:
            self.lines.append((MAX_GAP, IDLE_WORD))
            gap -= MAX_GAP
        self.lines.append((gap, word))
        self.pending_gap = 0
        self.readout = readout
        self.core = core
        self.core_history.append(core)
        self.steps.append((core, step))

        packet = len(self.model.updates)
        result = self.model.commit(proposal)
        if is_candidate:
            start = max(core, self.server_free)
            self.server_free = start + SERVICE_CYCLES
            self.completions = [done for done in self.completions if done > core]
            self.completions.append(self.server_free)
            self.candidates.append({
                "event": len(self.core_history) - 1,
                "arrival": core,
                "start": start,
                "done": self.server_free,
                "accepted": result.accepted,
                "packet": packet if result.accepted else None,
                "saturated": result.saturated,
            })
            eigenvalues = np.linalg.eigvalsh(self.model.rls.covariance())
            self.smallest_eigenvalue = min(self.smallest_eigenvalue, float(eigenvalues[0]))
        return True

    # stretch for the update interval

    def stretch(self):
        arrivals = sorted(record["arrival"] for record in self.candidates)
        departures = sorted(record["done"] for record in self.candidates)

        def occupancy_after(time):
            return bisect.bisect_right(arrivals, time) - bisect.bisect_right(departures, time)

        best = None
        first = 0
        while first < len(self.candidates):
            if not self.candidates[first]["accepted"]:
                first += 1
                continue
            last = first
            while (last + 1 < len(self.candidates) and self.candidates[last + 1]["accepted"]
                   and self._busy(first, last + 1, departures, occupancy_after)):
                last += 1
            length = last - first + 1
            if best is None or length > best[1] - best[0] + 1:
                best = (first, last)
            first = last + 1
        if best is None:
            return None
        first_packet = self.candidates[best[0]]["packet"]
        last_packet = self.candidates[best[1]]["packet"]
        return first_packet, last_packet, best

    def _busy(self, first, last, departures, occupancy_after):
        begin = self.candidates[first]["start"]
        end = self.candidates[last]["start"]
        if occupancy_after(begin) < STRETCH_OCCUPANCY:
            return False
        low = bisect.bisect_left(departures, begin)
        high = bisect.bisect_right(departures, end)
        return all(occupancy_after(done) >= STRETCH_OCCUPANCY for done in departures[low:high])

    # files

    def counts(self):
        counters = self.model.counters
        return [
            counters.event_count,
            counters.pass_count,
            counters.candidate_count,
            counters.drop_count,
            counters.reject_count,
            counters.update_count,
            len(self.model.results) & 0xFFFF,
        ]

    def write(self, info):
        base = HERE / self.name
        with open(f"{base}_config.hex", "w") as stream:
            for address, data in self.writes:
                stream.write(f"{(address << 16) | data:06X}\n")
            stream.write("FFFFFF\n")
        with open(f"{base}_events.hex", "w") as stream:
            for gap, word in self.lines:
                stream.write(f"{(gap << 32) | word:010X}\n")
            stream.write("FFFFFFFFFF\n")
        with open(f"{base}_results.hex", "w") as stream:
            for index, word in enumerate(self.model.results):
                last = 1 if index % 6 == 5 else 0
                stream.write(f"{(last << 32) | word:09X}\n")
            stream.write("FFFFFFFFF\n")
        with open(f"{base}_counts.hex", "w") as stream:
            for value in self.counts():
                stream.write(f"{value:04X}\n")
        with open(f"{base}_info.txt", "w") as stream:
            stream.write(info.rstrip() + "\n")

    def summary(self):
        counters = self.model.counters
        idle = sum(gap for gap, word in self.lines)
        saturated = sum(1 for record in self.candidates if record["saturated"])
        return "\n".join([
            f"{self.name}: {len(self.core_history)} events, {len(self.lines)} lines"
            f", {idle} idle readout cycles, about {self.core:.0f} core cycles",
            f"  pass {counters.pass_count}, candidates {counters.candidate_count}"
            f", rejects {counters.reject_count}, updates {counters.update_count}"
            f", result words {len(self.model.results)}",
            f"  left out: {self.skipped['gate']} events for the gate"
            f", {self.skipped['queue']} for the queue",
            f"  candidates with a saturated quantity: {saturated}",
            f"  smallest covariance eigenvalue: {self.smallest_eigenvalue:.4g}",
        ])


# PUPIL SHAPES

class Pupil:
    """Ellipse in grid pixels, moved linearly between key frames (time in us)."""

    def __init__(self, frames):
        self.frames = frames
        self.offset = (0.0, 0.0, 0.0)
        self.offset_time = None

    def step_at(self, time, shift_x, shift_y, dilation):
        self.offset_time = time
        self.offset = (shift_x, shift_y, dilation)

    def at(self, time):
        for before, after in zip(self.frames, self.frames[1:]):
            if before[0] <= time <= after[0]:
                weight = (time - before[0]) / (after[0] - before[0])
                shape = [p + weight * (q - p) for p, q in zip(before[1:], after[1:])]
                duration = after[0] - before[0]
                velocity = ((after[1] - before[1]) / duration, (after[2] - before[2]) / duration)
                break
        else:
            shape = list(self.frames[-1][1:])
            velocity = (0.0, 0.0)
        if self.offset_time is not None and time >= self.offset_time:
            shape[0] += self.offset[0]
            shape[1] += self.offset[1]
            shape[2] += self.offset[2]
            shape[3] += self.offset[2]
        return shape, velocity

    def point(self, time, angle, radial=0.0):
        (centre_x, centre_y, major, minor, tilt), velocity = self.at(time)
        along = major * math.cos(angle)
        across = minor * math.sin(angle)
        x = centre_x + along * math.cos(tilt) - across * math.sin(tilt)
        y = centre_y + along * math.sin(tilt) + across * math.cos(tilt)
        normal_x, normal_y = x - centre_x, y - centre_y
        length = math.hypot(normal_x, normal_y)
        x += radial * normal_x / length
        y += radial * normal_y / length
        leading = normal_x * velocity[0] + normal_y * velocity[1] > 0
        if velocity == (0.0, 0.0):
            leading = math.cos(angle) > 0
        return x, y, leading


# WORKLOAD

def build_workload():
    rng = random.Random(20240601)
    pupil = Pupil([
        (0, 36, 38, 14, 12, 0.2),
        (2000, 36, 38, 14, 12, 0.2),
        (27000, 64, 64, 17, 14, 0.5),
        (31000, 64, 64, 17, 14, 0.5),
        (53000, 90, 88, 20, 16, 0.8),
    ])
    pupil.step_at(63000, 0.5, -0.5, 2.5)
    blinks = [(28000, 30500), (56500, 59000)]
    occlusion = (59000, 61500)
    event_total = 68000
    pupil_share = 0.14
    outlier_share = 0.1
    flip_share = 0.1

    (centre_x, centre_y, major, minor, _), _ = pupil.at(0)
    writes = register_writes(
        window_us=2000, refractory_us=100, support_min=2, annulus=1536, residual_max=8192,
        cycles_per_us=2, scrub_interval=8,
        **initial_circle(centre_x, centre_y, math.sqrt(major * minor)))
    builder = CaseBuilder("workload", writes)

    start = 30000
    last = 0
    queued = []
    errors = []
    while len(builder.core_history) < event_total:
        time = builder.core_us()
        timestamp = max(last, start + time + rng.choice((-1, 0, 0, 1)))
        blink = any(begin <= time < end for begin, end in blinks)
        occluded = occlusion[0] <= time < occlusion[1]

        if queued:
            x, y, polarity = queued.pop(0)
        elif occluded and rng.random() < outlier_share:
            # Outlier cluster about 4 px off the contour, inside the gate band.
            radial = rng.choice((-1, 1)) * rng.uniform(3.5, 4.2)
            px, py, _ = pupil.point(time, rng.uniform(0, 2 * math.pi), radial)
            x, y, polarity = clamp_cell(px), clamp_cell(py), rng.randrange(2)
            queued = [(clamp_cell(x + 1), y, polarity), (x, clamp_cell(y + 1), polarity),
                      (x, y, polarity)]
        elif not blink and not occluded and rng.random() < pupil_share:
            px, py, leading = pupil.point(time, rng.uniform(0, 2 * math.pi), rng.gauss(0, 0.35))
            x, y = clamp_cell(px), clamp_cell(py)
            polarity = 0 if leading else 1
            if rng.random() < flip_share:
                polarity ^= 1
        else:
            x, y, polarity = rng.randrange(lm.GRID), rng.randrange(lm.GRID), rng.randrange(2)

        column, row = sensor_address(rng, x, y)
        if builder.offer(column, row, polarity, timestamp):
            last = timestamp
            if not blink and not occluded and builder.candidates and builder.candidates[-1]["accepted"] \
                    and builder.candidates[-1]["event"] == len(builder.core_history) - 1:
                errors.append(tracking_error(builder.model.rls.theta, pupil.at(time)[0]))
    return builder, dict(pupil=pupil, blinks=blinks, occlusion=occlusion, start=start, errors=errors)


def tracking_error(theta, shape):
    fitted = lm.ellipse_from_theta([value / 2.0**28 for value in theta])
    centre_x, centre_y, major, minor, _ = shape
    if fitted is None:
        return None
    centre = math.hypot(fitted[0] - centre_x, fitted[1] - centre_y)
    radius = math.sqrt(fitted[2] * fitted[3]) - math.sqrt(major * minor)
    return centre, radius


# QUIET

def build_quiet():
    rng = random.Random(7331)
    centre_x, centre_y, radius = 64, 92, 14
    writes = register_writes(
        window_us=2000, refractory_us=100, support_min=1, annulus=1536, residual_max=8192,
        cycles_per_us=1, scrub_interval=8,
        **initial_circle(centre_x, centre_y, radius))
    builder = CaseBuilder("quiet", writes)
    start = 1200

    # Keep to rows 4k+2 from row 78 down. Their neighbourhoods lie in words that
    # the scrub first reaches more than 10,000 cycles in, so no early rewrite
    # can wrap to young at 2^15 us with cycles_per_us 1.
    rows = [row for row in range(centre_y - radius, centre_y + radius + 1) if row % 4 == 2]
    cells = []
    for row in rows:
        half = math.sqrt(max(0.0, radius * radius - (row - centre_y) ** 2))
        for side in (-1, 1):
            edge = math.floor(centre_x + side * half)
            for x in (edge - 1, edge, edge + 1):
                cells.append((clamp_cell(x), row, 1 if side < 0 else 0))

    history = []
    while len(builder.core_history) < 240:
        if rng.random() < 0.7:
            x, y, polarity = rng.choice(cells)
            gap = 10
        else:
            x, y, polarity = rng.randrange(lm.GRID), 4 * rng.randrange(20, 32) + 2, rng.randrange(2)
            gap = 0
        builder.idle(gap)
        column, row = sensor_address(rng, x, y)
        timestamp = start + builder.core_us()
        if builder.offer(column, row, polarity, timestamp & 0x7FFF):
            history.append((gap, column, row, polarity, timestamp))

    quiet_us = 32818
    quiet_readout = math.ceil(quiet_us * 100 / 120)
    builder.idle(quiet_readout)
    last_timestamp = history[-1][4]
    first_post = builder.core_us()

    # The last three cells again, then the last 60 events replayed with their own gaps.
    replay = [(0,) + history[-1][1:], (0,) + history[-2][1:], (0,) + history[-3][1:]]
    replay += history[-60:]
    for gap, column, row, polarity, _ in replay:
        builder.idle(gap)
        timestamp = last_timestamp + quiet_us + builder.core_us() - first_post
        builder.offer(column, row, polarity, timestamp & 0x7FFF)
    return builder, dict(quiet_us=quiet_us, quiet_readout=quiet_readout)


# WRAP

def build_wrap():
    rng = random.Random(9001)
    writes = register_writes(
        window_us=16383, refractory_us=100, support_min=1,
        cycles_per_us=2, scrub_interval=8)
    builder = CaseBuilder("wrap", writes)
    cycles_per_us = 2
    readout_per_us = cycles_per_us / CORE_PER_READOUT
    wrap_us = 1 << 16
    start = 5000

    def offer_at(x, y, polarity):
        column, row = sensor_address(rng, x, y)
        return builder.offer(column, row, polarity, (start + builder.core_us()) & 0x7FFF)

    def wait_until(time):
        ahead = time - builder.core_us()
        if ahead > 0:
            builder.idle(int(ahead * readout_per_us))

    def sprinkle(until, polarities, spacing=300):
        while builder.core_us() + spacing < until:
            wait_until(builder.core_us() + rng.randrange(spacing // 2, 3 * spacing // 2))
            offer_at(rng.randrange(lm.GRID), rng.randrange(lm.GRID), rng.choice(polarities))

    # checkerboard cluster
    area = [(x, y) for x in range(10, 34) for y in range(90, 114)]
    cluster = [(x, y) for x, y in area if (x + y) % 2 == 0]
    for _ in range(600):
        x, y = rng.choice(cluster)
        offer_at(x, y, rng.randrange(2))

    # Probes on the other colour, never next to each other, so that only a
    # cluster cell that wrongly reads as young can support them.
    probes = []
    for x, y in rng.sample([cell for cell in area if sum(cell) % 2 == 1], len(area) // 2):
        if all(max(abs(x - px), abs(y - py)) > 2 for px, py in probes):
            probes.append((x, y))

    def probe(shift):
        sprinkle(shift + 300, (0, 1))
        for index, (x, y) in enumerate(probes):
            wait_until(shift + 700 + index * 1200 // len(probes))
            offer_at(x, y, index % 2)

    probe(wrap_us)

    # Walk the ON words in scrub order, five times over, at 10 core cycles per
    # word. The scrub takes 8 cycles per word and gains 1.25 passes on the
    # walk, so wherever it starts it meets each front of the walk and visits
    # several words in the cycles in which events write them. Odd passes use
    # the other two cells of each word, which are old by then. A second event
    # checks each walked cell from the same word, and a third checks the
    # second from the next row.
    lag = 125
    passes = 5
    walk = []
    for step in range(passes * 4096):
        bank, address = divmod(step % 4096, 512)
        y = ((address >> 4) << 2) | (bank >> 1)
        lane = (step % 4) ^ (2 * (step // 4096 % 2))
        x = ((((address & 15) << 1) | (bank & 1)) << 2) | lane
        walk.append((x, y))
    for step in range(len(walk) + 2 * lag):
        if step < len(walk):
            builder.idle(2)
            offer_at(*walk[step], 1)
        if lag <= step < len(walk) + lag:
            x, y = walk[step - lag]
            builder.idle(2)
            offer_at(x ^ 1, y, 1)
        if step >= 2 * lag:
            x, y = walk[step - 2 * lag]
            check_x = (x ^ 1) + ((x ^ 1) - x)
            check_y = y + 1 if y < lm.GRID - 1 else y - 1
            builder.idle(1 + (step % 3 == 0))
            if 0 <= check_x < lm.GRID:
                offer_at(check_x, check_y, 1)

    sprinkle(3 * wrap_us, (0,))
    probe(3 * wrap_us)
    sprinkle(builder.core_us() + 3000, (0, 1))
    return builder, dict(lag=lag, probes=len(probes), passes=passes)


# EPOCH

def build_epoch():
    rng = random.Random(4242)
    writes = register_writes()
    builder = CaseBuilder("epoch", writes)
    pupil = Pupil([(0, 64, 64, 16, 16, 0.0)])
    timestamp = 32760
    while len(builder.core_history) < 3000:
        if len(builder.core_history) >= 12 and rng.random() < 0.2:
            px, py, leading = pupil.point(0, rng.uniform(0, 2 * math.pi), rng.gauss(0, 0.3))
            x, y, polarity = clamp_cell(px), clamp_cell(py), 0 if leading else 1
        else:
            x, y, polarity = rng.randrange(lm.GRID), rng.randrange(lm.GRID), rng.randrange(2)
        column, row = sensor_address(rng, x, y)
        if builder.offer(column, row, polarity, timestamp & 0x7FFF):
            timestamp += rng.choice((0, 1, 1, 2))
    return builder, dict(first=32760, last=timestamp & 0x7FFF)


def build_ceiling():
    rng = random.Random(777)
    writes = register_writes(support_min=0, annulus=0xFFFF, cycles_per_us=2, scrub_interval=8)
    builder = CaseBuilder("ceiling", writes)
    timestamp = 1000
    largest = 0
    weights = []
    update = lm.RlsState.update

    def recorded(state, x, y, residual_max):
        result = update(state, x, y, residual_max)
        weights.append(result.w)
        return result

    lm.RlsState.update = recorded
    try:
        # candidates on row 64
        while len(builder.core_history) < 9000:
            side = rng.randrange(2)
            x = (46, 78)[side] + rng.randrange(5)
            column, row = sensor_address(rng, x, 64)
            if builder.offer(column, row, side, timestamp & 0x7FFF):
                timestamp += rng.choice((0, 1, 1, 2))
                covariance = builder.model.rls.p
                largest = max(largest, max(covariance[i][i] for i in range(5)))
        row_weight = max(weights)

        # far rows after the inflation
        while len(builder.core_history) < 9600:
            x = rng.randrange(lm.GRID)
            y = rng.choice((rng.randrange(0, 32), rng.randrange(97, lm.GRID)))
            column, row = sensor_address(rng, x, y)
            if builder.offer(column, row, rng.randrange(2), timestamp & 0x7FFF):
                timestamp += rng.choice((0, 1, 1, 2))
    finally:
        lm.RlsState.update = update
    return builder, dict(largest=largest / 65536.0, row_lead=row_weight.bit_length() - 1,
                         lead=max(weights).bit_length() - 1)


# FIRST PASS

def build_first_pass():
    rng = random.Random(6553)
    cycles_per_us = 2
    writes = register_writes(
        cycles_per_us=cycles_per_us, scrub_interval=20, window_us=2000, refractory_us=0,
        support_min=1, enable=0)
    builder = CaseBuilder("first_pass", writes)
    start = 5000
    quiet_us = (1 << 15) + 200
    spacing_readout = 10
    builder.idle(math.ceil(quiet_us * cycles_per_us / CORE_PER_READOUT))

    # Cells three apart, so that no probe has an earlier probe within two cells.
    lattice = [(x, y) for x in range(1, lm.GRID - 1, 3) for y in range(1, lm.GRID - 1, 3)]
    probes = rng.sample(lattice, 200)
    for index, (x, y) in enumerate(probes):
        if index > 0:
            builder.idle(spacing_readout - 1)
        column, row = sensor_address(rng, x, y)
        timestamp = start + builder.readout_us(cycles_per_us)
        builder.offer(column, row, rng.randrange(2), timestamp & 0x7FFF)

    pass_us = SCRUB_WORDS * 20 // cycles_per_us
    assert (1 << 15) < pass_us < SCRUB_BOUND
    assert builder.largest_advance() < SCRUB_BOUND
    assert builder.model.counters.pass_count == 0
    first_core = builder.core_history[0]
    last_core = builder.core_history[-1]
    return builder, dict(quiet_us=quiet_us, pass_us=pass_us, probes=len(probes),
                         first_us=first_core / cycles_per_us - (1 << 15),
                         last_us=last_core / cycles_per_us - (1 << 15),
                         spacing_us=spacing_readout * CORE_PER_READOUT / cycles_per_us)


# BEHIND

def scrub_cell(word, lane):
    bank, address = divmod(word, 512)
    y = ((address >> 4) << 2) | (bank >> 1)
    x = ((((address & 15) << 1) | (bank & 1)) << 2) | lane
    return x, y


def behind_pairs(rng, count):
    """Cells A and B next to each other, A in one word in 4096 / count of the scrub order."""
    spacing = SCRUB_WORDS // count
    pairs = []
    taken = []
    for index in range(count):
        choices = [(offset, lane, dx, dy) for offset in range(spacing) for lane in range(4)
                   for dx in (-1, 0, 1) for dy in (-1, 0, 1) if dx or dy]
        rng.shuffle(choices)
        for offset, lane, dx, dy in choices:
            word = index * spacing + offset
            first = scrub_cell(word, lane)
            second = (first[0] + dx, first[1] + dy)
            if not (0 <= second[0] < lm.GRID and 0 <= second[1] < lm.GRID):
                continue
            if all(max(abs(cell[0] - other[0]), abs(cell[1] - other[1])) >= 3
                   for cell in (first, second) for other in taken):
                break
        else:
            raise AssertionError("no room for pair", index)
        assert scrub_word(*first) == word
        pairs.append((first, second, word))
        taken += [first, second]
    return pairs


def build_behind():
    rng = random.Random(2048)
    cycles_per_us = 2
    scrub_interval = 8
    writes = register_writes(
        cycles_per_us=cycles_per_us, scrub_interval=scrub_interval, window_us=16383,
        refractory_us=0, support_min=1, enable=0)
    builder = CaseBuilder("behind", writes)
    start = 3000
    quiet_us = 32000
    lead_us = 1024
    fillers = 12
    pairs = behind_pairs(rng, 128)

    def offer_at(cell, polarity, timestamp):
        column, row = sensor_address(rng, *cell)
        builder.offer(column, row, polarity, timestamp & 0x7FFF)
        return builder.steps[-1][1]

    for first, _, _ in pairs:
        offer_at(first, 1, start + builder.readout_us(cycles_per_us))
    last_first = builder.model.time.now

    # OFF events back to back fill the event FIFO, so that the lead event and
    # the first B enter the ingress two core cycles apart. now then steps
    # exactly once between them, and the first B lies exactly 2,048 us behind.
    builder.idle(math.ceil(quiet_us * cycles_per_us / CORE_PER_READOUT))
    for index in range(fillers):
        offer_at((4 * index + 2, 120), 0, start + builder.readout_us(cycles_per_us))
    lead_stamp = start + builder.readout_us(cycles_per_us) + lead_us
    assert offer_at((64, 64), 0, lead_stamp) > 0
    lead_time = builder.model.time.now
    lead_core = builder.core

    behind_steps = []
    for _, second, _ in pairs:
        behind_steps.append(offer_at(second, 1, lead_stamp - LAG_LIMIT + 1))
    assert builder.core_history[-len(pairs)] == lead_core + 2
    assert behind_steps == [-LAG_LIMIT] * len(pairs)
    behind_time = lead_time + 1 - LAG_LIMIT
    assert 16383 <= behind_time - last_first < lm.OLD_AGE
    assert builder.largest_advance() < SCRUB_BOUND
    assert builder.model.counters.pass_count == 0

    pass_us = SCRUB_WORDS * scrub_interval // cycles_per_us
    return builder, dict(pairs=len(pairs), quiet_us=quiet_us, lead_us=lead_us, pass_us=pass_us,
                         spacing=SCRUB_WORDS // len(pairs), fillers=fillers,
                         age=behind_time - last_first)


# DRIFT

def build_drift():
    rng = random.Random(1250)
    cycles_per_us = 2
    readout_cycles_per_us = 2.5
    writes = register_writes(
        cycles_per_us=cycles_per_us, scrub_interval=8, window_us=20, refractory_us=0,
        support_min=1, enable=0)
    builder = CaseBuilder("drift", writes)
    start = 20000
    pair_us = 8
    sparse_us = 256
    dense_from = 56000
    dense_to = 84000

    # Pair sites four columns and three rows apart, so that no site is next
    # to another, each used again only after every other site.
    sites = [(x, y) for x in range(0, lm.GRID - 1, 4) for y in range(0, lm.GRID, 3)]
    rng.shuffle(sites)
    site_index = 0

    def next_site():
        nonlocal site_index
        site = sites[site_index % len(sites)]
        site_index += 1
        return site, rng.randrange(2)

    def offer_at(cell, polarity):
        column, row = sensor_address(rng, *cell)
        timestamp = start + builder.readout_us(readout_cycles_per_us)
        builder.offer(column, row, polarity, timestamp & 0x7FFF)
        return builder.model.counters.pass_count

    def wait_until(readout_us):
        builder.idle_until(math.ceil(readout_us * readout_cycles_per_us / CORE_PER_READOUT))

    passes = 0

    def first_of_pair(site, polarity):
        before = builder.model.counters.pass_count
        assert offer_at(site, polarity) == before

    def second_of_pair(site, polarity):
        nonlocal passes
        before = builder.model.counters.pass_count
        assert offer_at((site[0] + 1, site[1]), polarity) == before + 1
        passes += 1

    # Sparse pairs while a lag without the hold would still lie far below 2^14 us.
    time = 0
    while time < dense_from:
        site, polarity = next_site()
        wait_until(time)
        first_of_pair(site, polarity)
        wait_until(time + pair_us)
        second_of_pair(site, polarity)
        time += sparse_us

    # Dense pairs, each slot holding the first event of one pair and the
    # second of the previous one. Every interval between two events then lies
    # inside some pair, wherever the lag passes 2^14 us.
    previous = None
    while time < dense_to:
        wait_until(time)
        current = next_site()
        first_of_pair(*current)
        if previous is not None:
            second_of_pair(*previous)
        previous = current
        time += pair_us
    wait_until(time)
    second_of_pair(*previous)

    assert builder.largest_advance() < SCRUB_BOUND
    assert builder.model.counters.pass_count == passes
    steps = [step for _, step in builder.steps]
    span = builder.core_history[-1] - builder.core_history[0]
    unheld_lag = span * (1 / cycles_per_us - 1 / readout_cycles_per_us)
    return builder, dict(pairs=passes, sites=len(sites), span=span, dense_from=dense_from,
                         dense_to=dense_to, sparse_us=sparse_us, pair_us=pair_us,
                         largest_lag=-min(steps), unheld_lag=unheld_lag, start=start)


# INFO FILES

GENERATOR_NOTE = (
    "Written by tests/cases/gen_cases.py, which runs the reference model "
    "(model/lyrebird_model.py) in the loop with fixed seeds. Regenerate all cases with "
    "python3 tests/cases/gen_cases.py; do not edit the data files by hand."
)

TIMING_NOTE = (
    "The generator leaves out every event whose gate decision differs between the "
    "snapshots after n-18 and n accepted updates, and every candidate that would lift a "
    "conservative queue estimate (one event per two core cycles, 24 cycles per "
    "candidate) above 12, so the expected words do not depend on cycle timing. The "
    "testbench must hold res_ready high, apply the configuration before the first event "
    "and offer the events without further delay."
)


def describe_writes(writes):
    names = {address: name for name, address in lm.REGISTER_ADDRESS.items()}
    parts = []
    for address, data in writes:
        name = names[address]
        value = lm.signed(data, 16) if name.startswith("init_") else data
        parts.append(f"{name} {value}")
    return ", ".join(parts)


def describe_counts(builder):
    labels = ["event_count", "pass_count", "candidate_count", "drop_count",
              "reject_count", "update_count", "result words"]
    text = ", ".join(f"{label} {value}" for label, value in zip(labels, builder.counts()))
    if len(builder.core_history) > 0xFFFF:
        text += f" (event_count is {len(builder.core_history)} modulo 2^16)"
    return text


def scrub_word(x, y):
    word_column = x >> 2
    bank = ((y & 3) << 1) | (word_column & 1)
    address = ((y >> 2) << 4) | (word_column >> 1)
    return bank * 512 + address


def paragraphs(*texts):
    return "\n\n".join(" ".join(text.split()) for text in texts) + "\n"


def write_workload(builder, facts):
    first_packet, last_packet, (first, last) = builder.stretch()
    assert last_packet - first_packet + 1 >= STRETCH_MINIMUM
    first_event = builder.candidates[first]["event"]
    last_event = builder.candidates[last]["event"]
    assert all(gap == 0 for gap, _ in builder.lines[max(0, first_event - 32):last_event + 1])
    with open(HERE / "workload_stretch.hex", "w") as stream:
        stream.write(f"{first_packet:04X}\n{last_packet:04X}\n")

    errors = [error for error in facts["errors"] if error is not None]
    centre = np.array([error[0] for error in errors])
    radius = np.abs(np.array([error[1] for error in errors]))
    (centre_x, centre_y, major, minor, _), _ = facts["pupil"].at(0)
    builder.write(paragraphs(
        "Sustained workload. " + GENERATOR_NOTE,
        f"Configuration in write order: {describe_writes(builder.writes)}. The initial "
        f"circle is centred at ({centre_x}, {centre_y}) with a radius of "
        f"{math.sqrt(major * minor):.1f} grid pixels.",
        f"There are {len(builder.core_history)} events, every one with gap 0, so the event "
        "FIFO stays full and the core takes one event every two cycles. Timestamps start "
        f"at {facts['start']} and advance about 1 us per event, so they wrap twice, and "
        "the 16-bit core time wraps once. With cycles_per_us 2 and scrub_interval 8 "
        "every word is visited once per 2^14 us.",
        "A dark pupil ellipse rests at (36, 38), moves through the grid centre (64, 64) "
        "and on to (90, 88) while it grows from 14 x 12 to 20 x 16 pixels and turns. "
        "Pupil events lie on the contour with 0.35 px of radial jitter, OFF on the "
        "leading edge and ON on the trailing one (10% flipped). Background noise covers "
        "the grid on both polarities. Blinks (noise only) last from "
        + " and from ".join(f"{begin} to {end} us" for begin, end in facts["blinks"])
        + f" of core time. From {facts['occlusion'][0]} to {facts['occlusion'][1]} us the pupil "
        "is hidden and clusters of three to four events lie about 4 px off the contour, "
        "inside the gate band, which gives runs of up to about 60 rejected candidates. "
        "At 63000 us the pupil dilates by 2.5 px and shifts by half a pixel, which gives "
        "shorter runs of rejections.",
        f"Expected counts: {describe_counts(builder)}. No candidate saturates a "
        "quantity, and the covariance stays positive definite (smallest eigenvalue "
        f"{builder.smallest_eigenvalue:.4f}). Against the true ellipse the fitted centre "
        f"is off by {centre.mean():.2f} px on average ({centre.max():.2f} px at most) and "
        f"the mean radius by {radius.mean():.2f} px ({radius.max():.2f} px at most), "
        "mostly lag while the pupil moves.",
        f"Update-interval stretch (workload_stretch.hex): packets {first_packet} to "
        f"{last_packet} (0-based), {last_packet - first_packet + 1} consecutive accepted "
        "updates with no rejected candidate between them, during which the queue "
        f"estimate never falls below {STRETCH_OCCUPANCY}.",
        TIMING_NOTE,
    ))


def write_quiet(builder, facts):
    touched = set()
    for gap, word in builder.lines:
        if word == IDLE_WORD:
            continue
        x, y, _, _ = lm.split_event(word)
        for dy in (-1, 0, 1):
            for dx in (-1, 0, 1):
                if 0 <= x + dx < lm.GRID and 0 <= y + dy < lm.GRID:
                    touched.add(scrub_word(x + dx, y + dy))
    first_visit = 8 * min(touched)
    busy = builder.core - CORE_PER_READOUT * facts["quiet_readout"]
    builder.write(paragraphs(
        "Quiet period across a timestamp wrap. " + GENERATOR_NOTE,
        f"Configuration in write order: {describe_writes(builder.writes)}.",
        f"About 240 events are followed by {facts['quiet_us']} us of readout time without "
        f"an event. With cycles_per_us 1 that is {facts['quiet_us']} core cycles, or "
        f"{facts['quiet_us']} x 100 / 120 = {facts['quiet_us'] * 100 / 120:.1f} clk_evt "
        f"cycles at 100 MHz, which the events file gives as {facts['quiet_readout']} "
        "idle clk_evt cycles (idle lines). The event after the gap carries a timestamp "
        f"{facts['quiet_us']} us after the last one, so its 15-bit timestamp has wrapped "
        "and lies 50 us ahead. The last three cells are hit again first, then the last "
        "60 events are replayed with their own spacing. Every cell written before the "
        "gap must read as old, so none of them gives support or refractory suppression.",
        "With cycles_per_us 1 even scrub_interval 8 revisits a word only every 2^15 core "
        "cycles, which is not less than 2^15 us, so a cleared cell that the scrub "
        "rewrote early could read as young about 2^15 us later. The events are "
        "therefore kept on rows 4k+2 from row 78 down, whose neighbourhoods touch no "
        f"word that the scrub visits in its first {first_visit} core cycles after "
        "scrub_interval takes effect. The events themselves take about "
        f"{busy:.0f} core cycles besides the gap, so they must start less than "
        f"{first_visit - busy - 50:.0f} core cycles after the configuration lands.",
        f"Expected counts: {describe_counts(builder)}.",
        TIMING_NOTE,
    ))


def write_wrap(builder, facts):
    builder.write(paragraphs(
        "Isolated events across three wraps of the 16-bit core time. " + GENERATOR_NOTE,
        f"Configuration in write order: {describe_writes(builder.writes)}. The fit starts "
        "at the default circle.",
        "First, 600 events fall on the even cells of a checkerboard from (10, 90) to "
        f"(33, 113). About 65,536 us and again 196,608 us later, {facts['probes']} "
        "probes hit odd cells of that square, no two of them within two cells of each "
        "other, while the 16-bit age of the cluster cells lies between 100 and 1,900 us. "
        "With support_min 1 a probe passes if any cluster cell wrongly reads as young. "
        "Isolated events on both polarities fall every 150 to 450 us into never-written "
        f"and long-idle cells across the whole run, which spans about {builder.core / 2:,.0f} us of core "
        "time. Each of these passes the filter only if a neighbour wrongly reads as "
        "young, so every such error raises pass_count.",
        f"Between the two probes the events walk the 4,096 words of the ON surface "
        f"{facts['passes']} times in the scrub's visiting order (bank-major), one word per "
        "10 core cycles. The scrub takes 8 cycles per word and gains 1.25 passes on the "
        "walk, so wherever it starts it meets each front of the walk and visits words "
        "in the cycles in which events write them. Each walked cell is followed "
        f"{facts['lag']} words later by an event on its neighbour in the same word, which "
        "passes only if the walked cell kept its timestamp, and another "
        f"{facts['lag']} words later by an event on the next row that checks the second "
        "one in the same way.",
        f"Expected counts: {describe_counts(builder)}.",
        TIMING_NOTE,
    ))


def write_epoch(builder, facts):
    builder.write(paragraphs(
        "First events right before a timestamp wrap. " + GENERATOR_NOTE,
        f"Configuration in write order: {describe_writes(builder.writes)}. Every other "
        "register keeps its default.",
        f"The first event carries timestamp {facts['first']}, and the timestamps wrap "
        f"after a few events and end at {facts['last']}. The first twelve events are "
        "noise, after which one event in five lies on a circle of radius 16 at the grid "
        "centre. Cleared cells must stay old after the wrap.",
        f"Expected counts: {describe_counts(builder)}.",
        TIMING_NOTE,
    ))


def write_ceiling(builder, facts):
    builder.write(paragraphs(
        "Candidates on one row only. " + GENERATOR_NOTE,
        f"Configuration in write order: {describe_writes(builder.writes)}. Every other "
        "register keeps its default.",
        "Every event lies on row y = 64 (v = 0), at x = 46 to 50 (OFF) or x = 78 to 82 "
        "(ON), where the default circle of radius 16 at the grid centre crosses the row. "
        "The regressor's u*v and v entries are then zero, so nothing observes b and e, "
        "and their diagonal entries of the covariance grow by 65/64 per candidate until "
        f"the ceiling of 4096.0 stops the scaling. The largest diagonal entry reaches "
        f"{facts['largest']:.1f}, and 1 + q stays below 2^{facts['row_lead'] - 15}.",
        "Then 600 events follow on rows far from the centre (y below 32 or above 96), "
        "which the wide gate passes. Their regressors excite the inflated entries, so "
        f"1 + q reaches 2^{facts['lead'] - 15} and the reciprocal's normalization "
        "shifts by less than 8 and 4, paths that tracking near the centre never uses. "
        "support_min 0 and annulus 0xFFFF let every event through the filter and the gate.",
        f"Expected counts: {describe_counts(builder)}.",
        TIMING_NOTE,
    ))


SWEEP_NOTE = (
    "The testbench must apply the configuration right after the clear sweep and offer "
    "the events without further delay, since the case places them against the core "
    "time that has passed since the sweep."
)

GAP_NOTE = (
    "The testbench must apply the configuration before the first event and offer the "
    "events with the gaps of the events file."
)


def write_first_pass(builder, facts):
    builder.write(paragraphs(
        "Probes at never-written cells while a first scrub pass of more than 2^15 us is "
        "under way. " + GENERATOR_NOTE,
        f"Configuration in write order: {describe_writes(builder.writes)}. With "
        "cycles_per_us 2 and scrub_interval 20 a pass of the scrub takes "
        f"{SCRUB_WORDS} x 20 = {SCRUB_WORDS * 20:,} core cycles, or {facts['pass_us']:,} us "
        f"of now, which is longer than 2^15 us and shorter than the bound of {SCRUB_BOUND:,} "
        "us of Aging scrub.",
        f"The events file starts with {facts['quiet_us']:,} us of core time without events "
        f"(2^15 us and 200 us more, counted from the configuration). Then {facts['probes']} "
        f"probes follow {facts['spacing_us']:.0f} us apart, from {facts['first_us']:.0f} to "
        f"{facts['last_us']:,.0f} us after the 2^15 us mark. Each probe is stamped with the "
        "readout's current time and lies on a lattice of cells three apart, so that no "
        "cell within two cells of it was ever written, on either polarity.",
        "Every neighbour of a probe is therefore a cleared cell. Cleared cells start at the "
        "scrub's rewrite age, because now starts at 18,432 after the sweep (Event ingress, "
        "Clear sweep), and the first pass reaches every word before that age can wrap "
        "(Aging scrub). A cleared cell that wrapped to young before the scrub reached it "
        "would give its probe support, so each such probe raises pass_count.",
        f"Expected counts: {describe_counts(builder)}.",
        SWEEP_NOTE,
    ))


def write_behind(builder, facts):
    builder.write(paragraphs(
        "Events at the largest legal lag next to scrubbed cells. " + GENERATOR_NOTE,
        f"Configuration in write order: {describe_writes(builder.writes)}. A pass of the "
        f"scrub takes {facts['pass_us']:,} us of now.",
        f"First, {facts['pairs']} ON events (A) fall on separate cells, the first at the "
        f"readout's time T1. The A cells lie in one word in {facts['spacing']} of the "
        "scrub's visiting order (Bank map, Aging scrub), so that whatever the scrub's "
        "phase, about one in eight of them lies in a word visited in any stretch of "
        f"2,048 us. After {facts['quiet_us']:,} us without events, {facts['fillers']} OFF "
        "events come back to back, which fills the event FIFO, and then an OFF event "
        f"about {facts['lead_us']:,} us ahead of now, which sets now to its own time "
        "(Event ingress). Right after it, one ON event (B) falls next to each A cell, "
        "all stamped 2,047 us before the OFF event. No two pairs are within two cells "
        "of each other.",
        "While the FIFO holds words, the OFF event and the first B enter the ingress "
        "output register two core cycles apart, and with cycles_per_us 2 now steps "
        "exactly once in those two cycles, in the OFF event's cycle or the next. The "
        "first B therefore lies exactly 2,048 us behind now, the largest legal lag, and "
        "now holds its steps from there on, so every B lies at that lag.",
        f"Each B lies {facts['age']:,} us after the last A in readout time, beyond "
        "window_us, so no B passes under the ideal rule (Filter rule). Every word near a "
        "B that the scrub visited in the last 2,048 us before it held cells at least "
        "18,432 us old, so the scrub rewrote them to that age (Aging scrub), and a B "
        "reads them as at least 16,384 us old. A scrubbed cell that a B read as younger than "
        "window_us would let it pass and raise pass_count.",
        f"Expected counts: {describe_counts(builder)}.",
        GAP_NOTE,
    ))


def write_drift(builder, facts):
    builder.write(paragraphs(
        "A readout microsecond longer than the core's, held over 2^14 us of lag. "
        + GENERATOR_NOTE,
        f"Configuration in write order: {describe_writes(builder.writes)}.",
        "The readout's microsecond is 2.5 core cycles (2.5 / 1.2 clk_evt cycles at the "
        "bench's clocks), while now steps every 2 core cycles, so now gains 0.1 us per "
        "core cycle on the readout. The events are stamped with the readout's time. "
        "Under Event ingress each event then lies a little behind now, and now holds "
        f"its steps until the readout has caught up, so the model's largest lag is "
        f"{facts['largest_lag']} us. Without the hold the lag would grow by 0.1 us per "
        f"core cycle and reach {facts['unheld_lag']:,.0f} us by the last event, "
        f"{facts['span']:,.0f} core cycles after the first. An event offered in clk_evt "
        f"cycle n of the events file carries the timestamp {facts['start']:,} + "
        "floor(0.48 n), modulo 2^15. A pass of the scrub takes 16,384 us of now, well "
        "inside the bound of Aging scrub.",
        f"Events come in pairs {facts['pair_us']} us apart in readout time, the second "
        "next to the first (one column to the right) on the same polarity, so the second "
        "passes on the first and the first passes on nothing. Pair sites lie four "
        f"columns and three rows apart, {facts['sites']:,} of them in a fixed shuffled "
        "order, so a site is used again only long after window_us. Up to readout time "
        f"{facts['dense_from']:,} us a pair starts every {facts['sparse_us']} us. From "
        f"then to {facts['dense_to']:,} us a pair starts every {facts['pair_us']} us, and "
        "the first event of each pair goes just before the second event of the previous "
        "one. Every interval between two events then lies inside some pair, so an "
        "extension that slips by 2^15 us between two events splits a pair and loses its "
        "pass.",
        f"Expected counts: {describe_counts(builder)}. pass_count equals the number of "
        "pairs.",
        GAP_NOTE,
    ))


def main():
    for build, write in ((build_workload, write_workload), (build_quiet, write_quiet),
                         (build_wrap, write_wrap), (build_epoch, write_epoch),
                         (build_ceiling, write_ceiling), (build_first_pass, write_first_pass),
                         (build_behind, write_behind), (build_drift, write_drift)):
        builder, facts = build()
        write(builder, facts)
        print(builder.summary())


if __name__ == "__main__":
    main()
