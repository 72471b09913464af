# ============================================================================
# cycle_model.py      cycle model of link, slices, store and eliminator
# ============================================================================

from collections import deque
from dataclasses import dataclass, field

SLICES         = 4
ROWS           = 32
SLOTS          = 24
MACRO_WORDS    = 256
SNAPSHOTS      = 3
DRAINS         = 2
DEFERRED       = True
BUFFER_DEPTH   = 2
PATTERN_BEATS  = 512
CYCLE_LIMIT    = 4_000_000


class Batch:
    __slots__ = ("slot", "drain_start", "unknowns", "beats")

    def __init__(self, slot, unknowns, beats):
        self.slot = slot
        self.drain_start = None
        self.unknowns = unknowns
        self.beats = beats


def store_macros(slots):
    if slots <= 0 or slots * ROWS % MACRO_WORDS:
        raise ValueError(f"{slots} slots do not fill whole macros")
    return slots * ROWS // MACRO_WORDS


def phase(slot, start, macros):
    return (ROWS * slot - start) % macros


# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------

class Slice:
    def __init__(self, k, checks=False, snapshots=SNAPSHOTS, drains=DRAINS,
                 deferred=DEFERRED, slots=SLOTS):
        if not 1 <= drains <= snapshots:
            raise ValueError(f"{drains} drains for {snapshots} snapshot buffers")
        self.k = k
        self.checks = checks
        self.snapshots = snapshots
        self.drains = drains
        self.deferred = deferred
        self.slots = slots
        self.macros = store_macros(slots)

        # Link buffer and update stage
        self.buffer = deque()
        self.beat = None
        self.plan = None
        self.progress = 0
        self.before_done = False
        self.pending = False
        self.unknowns = 0
        self.beats = 0
        self.overflow = False

        # Snapshot buffers, drain engines, slots and eliminator
        self.snapshot = [None] * snapshots
        self.loaded_at = [0] * snapshots
        self.engine = [None] * drains
        self.slot_next = 0
        self.slots_used = 0
        self.queue = deque()
        self.reading = None
        self.read_start = 0

        # Statistics
        self.history = []
        self.slots_peak = 0
        self.close_waits = 0
        self.last_read = -1
        self.last_close = None
        self.close_cycles = []
        self.eligible = {}
        self.start_wait_peak = 0

    def idle(self):
        return (not self.buffer and self.beat is None and not self.pending
                and not self.queue
                and self.reading is None
                and all(entry is None for entry in self.snapshot))

    def state(self, t):
        """Everything that decides the future cycles, with slots counted
        from the next one to be taken and times from cycle t, so that two
        states that differ by a shift of both compare equal."""
        def batch_state(batch):
            if batch is None:
                return None
            start = None if batch.drain_start is None else batch.drain_start - t
            return (batch.slot - self.slot_next) % self.slots, start

        reading = None
        if self.reading is not None:
            reading = batch_state(self.reading), self.read_start - t
        snapshots = tuple((batch_state(batch), self.loaded_at[index] - t)
                          if batch is not None else None
                          for index, batch in enumerate(self.snapshot))
        return (tuple(self.buffer), self.beat, self.plan, self.progress,
                self.before_done, self.pending, self.unknowns, self.beats, self.overflow,
                snapshots, tuple(self.engine), self.slots_used,
                tuple(batch_state(batch) for batch in self.queue), reading)

    def can_close(self):
        return self.slots_used < self.slots and None in self.snapshot

    def close(self, t):
        if self.checks and self.last_close == t:
            raise AssertionError(f"cycle {t}: two closes in one cycle")
        self.last_close = t
        self.close_cycles.append(t)
        index = self.snapshot.index(None)
        batch = Batch(self.slot_next, self.unknowns, self.beats)
        self.snapshot[index] = batch
        self.loaded_at[index] = t
        self.queue.append(batch)
        self.history.append((self.unknowns, self.beats))
        self.slot_next = (self.slot_next + 1) % self.slots
        self.slots_used += 1
        self.slots_peak = max(self.slots_peak, self.slots_used)
        self.unknowns = 0
        self.beats = 0

    def make_plan(self):
        count, pattern_end = self.beat
        overflow = count > self.k
        allocated = min(count, self.k)
        close_before = self.beats > 0 and (overflow or self.unknowns + count > self.k)
        after = allocated if close_before else self.unknowns + allocated
        close_after = overflow or pattern_end or after == self.k
        cycles = max(1, (allocated + 1) // 2)
        if close_before and close_after and not self.deferred:
            cycles = max(cycles, 2)
        return close_before, cycles, close_after, allocated, overflow

    def check_agents(self, t):
        agents = []
        if self.reading is not None:
            agents.append((self.reading.slot, self.read_start))
            if self.reading.drain_start is None or self.reading.drain_start >= self.read_start:
                raise AssertionError(f"cycle {t}: slot {self.reading.slot} read ahead of its drain")
        held = [index for index in self.engine if index is not None]
        for index in range(self.snapshots):
            if self.snapshot[index] is not None and index not in held:
                if any(self.loaded_at[other] > self.loaded_at[index] for other in held):
                    raise AssertionError(f"cycle {t}: slot {self.snapshot[index].slot} "
                                         f"passed over by a drain engine")
        for index in held:
            if self.snapshot[index].drain_start is not None:
                agents.append((self.snapshot[index].slot, self.snapshot[index].drain_start))
        macros = [(ROWS * slot + t - start) % self.macros for slot, start in agents]
        if len(set(macros)) != len(macros):
            raise AssertionError(f"cycle {t}: agents meet on a macro {macros}")
        if self.start_wait_peak > 2:
            raise AssertionError(f"cycle {t}: an agent waited {self.start_wait_peak} "
                                 f"cycles for its phase")
        if self.slots_used > self.slots or len(self.buffer) > BUFFER_DEPTH:
            raise AssertionError(f"cycle {t}: slot or buffer overrun")

    def started(self, agent, t):
        self.start_wait_peak = max(self.start_wait_peak, t - self.eligible.pop(agent))

    def step(self, t):
        snapshot = self.snapshot
        engine = self.engine
        head = self.queue[0] if self.reading is None and self.queue else None
        reader_waits = (head is not None and head.drain_start is not None
                        and head.drain_start < t)
        held = [snapshot[index] for index in engine if index is not None]
        draining = [batch for batch in held if batch.drain_start is not None]
        waiting = [batch for batch in held if batch.drain_start is None]

        # Agent starts, eliminator first, then engine 0 and engine 1
        if reader_waits or waiting:
            macros = self.macros
            phases = [phase(batch.slot, batch.drain_start, macros) for batch in draining]
            if self.reading is not None:
                phases.append(phase(self.reading.slot, self.read_start, macros))
            if reader_waits:
                wanted = phase(head.slot, t, macros)
                self.eligible.setdefault(("read", head.slot), t)
                if wanted not in phases:
                    self.reading = self.queue.popleft()
                    self.read_start = t
                    phases.append(wanted)
                    self.started(("read", head.slot), t)
            for batch in waiting:
                wanted = phase(batch.slot, t, macros)
                self.eligible.setdefault(("drain", batch.slot), t)
                if wanted not in phases:
                    batch.drain_start = t
                    phases.append(wanted)
                    self.started(("drain", batch.slot), t)

        if self.checks:
            self.check_agents(t)

        # Last rows of this cycle take effect at its end
        slot_freed = self.reading is not None and t - self.read_start == ROWS - 1
        drained = [index for index in engine
                   if index is not None and snapshot[index].drain_start == t - ROWS + 1]

        # Deferred close of the previous beat
        waits = False
        if self.pending:
            if self.can_close():
                self.close(t)
                self.pending = False
            else:
                waits = True

        # Update stage
        completed = False
        if waits:
            self.close_waits += 1
        elif self.beat is not None:
            if self.plan is None:
                self.plan = self.make_plan()
            close_before, cycles, close_after, allocated, overflow = self.plan
            stalled = False
            if self.progress == 0 and close_before and not self.before_done:
                if self.can_close():
                    self.close(t)
                    self.before_done = True
                else:
                    stalled = True
            if not stalled and self.progress == cycles - 1:
                if close_after and not self.deferred and not self.can_close():
                    stalled = True
                else:
                    self.unknowns += allocated
                    self.beats += 1
                    self.overflow |= overflow
                    if close_after and self.deferred:
                        self.pending = True
                    elif close_after:
                        self.close(t)
                    completed = True
            if stalled:
                self.close_waits += 1
            elif not completed:
                self.progress += 1

        # Precompute stage loads from the buffer head
        if self.beat is None or completed:
            self.beat = self.buffer.popleft() if self.buffer else None
            self.plan = None
            self.progress = 0
            self.before_done = False

        # Oldest unheld buffer to the lowest free engine. Only a load or an
        # engine's last row can make an offer, so other cycles skip the search.
        if drained or self.last_close == t:
            offered = [index for index in range(self.snapshots)
                       if snapshot[index] is not None and index not in engine]
            free = [number for number, index in enumerate(engine)
                    if index is None or index in drained]
            if offered and free:
                engine[free[0]] = min(offered, key=self.loaded_at.__getitem__)

        if slot_freed:
            self.slots_used -= 1
            self.reading = None
            self.last_read = t
        for index in drained:
            snapshot[index] = None
            if index in engine:
                engine[engine.index(index)] = None


# ----------------------------------------------------------------------------
# Link
# ----------------------------------------------------------------------------

@dataclass
class LinkResult:
    k: int
    beats: int
    first: int
    last: int
    finish: int
    rate: float
    stalls: int
    slots_peak: int
    close_waits: int
    histories: list = field(default_factory=list)
    close_cycles: list = field(default_factory=list)
    repeat: int = None
    first_stall: int = None
    start_wait_peak: int = 0
    ready_low: list = field(default_factory=list)


def simulate(counts, ends, k, checks=False, stop_on_stall=False,
             snapshots=SNAPSHOTS, drains=DRAINS, period=None, deferred=DEFERRED,
             slots=SLOTS):
    """counts[s][n] is the number of unknowns of beat n in slice s, and
    ends[n] marks the last beat of a pattern. One slice is built for every
    entry of counts. The run ends with the last beat, and the sender always
    holds chan_valid high. stop_on_stall ends the simulation at the first
    stall of the link, with the rate unknown.

    For a stream that repeats every period beats, the state of the block is
    compared at the start of every period. Once it repeats, the link can
    never stall, so the run ends there with repeat set to the period count.
    ready_low lists the cycles, counted from that of the first beat, in
    which chan_ready is low while beats remain."""
    if period and not stop_on_stall:
        raise ValueError("a repeated state proves the full rate only up to the first stall")
    slices = [Slice(k, checks, snapshots, drains, deferred, slots) for _ in counts]
    total = len(ends)
    ready = False
    accepted = 0
    first = last = None
    ready_low = []
    seen = {}
    t = 0
    while accepted < total or not all(slice_.idle() for slice_ in slices):
        for slice_ in slices:
            slice_.step(t)

        if ready:
            for index, slice_ in enumerate(slices):
                slice_.buffer.append((counts[index][accepted], ends[accepted]))
            if first is None:
                first = t
            last = t
            accepted += 1

        ready = accepted < total and all(
            len(slice_.buffer) < BUFFER_DEPTH and slice_.slots_used < slots
            for slice_ in slices)
        t += 1
        if first is not None and accepted < total and not ready:
            ready_low.append(t - first)
            if stop_on_stall:
                return LinkResult(k, accepted, first, t - 1, t, float("nan"), 1,
                                  max(slice_.slots_peak for slice_ in slices), 0,
                                  first_stall=t - first, ready_low=ready_low)
        if period and ready and accepted % period == 0:
            state = tuple(slice_.state(t) for slice_ in slices)
            if state in seen:
                return LinkResult(k, accepted, first, t - 1, t, 100.0, 0, 0, 0,
                                  repeat=accepted // period)
            seen[state] = accepted // period
        if t > CYCLE_LIMIT:
            raise RuntimeError("cycle model did not finish")

    span = last - first + 1
    return LinkResult(
        k=k,
        beats=accepted,
        first=first,
        last=last,
        finish=max(slice_.last_read for slice_ in slices),
        rate=100.0 * accepted / span,
        stalls=span - accepted,
        slots_peak=max(slice_.slots_peak for slice_ in slices),
        close_waits=sum(slice_.close_waits for slice_ in slices),
        histories=[slice_.history for slice_ in slices],
        close_cycles=[[cycle - first for cycle in slice_.close_cycles] for slice_ in slices],
        first_stall=ready_low[0] if ready_low else None,
        start_wait_peak=max(slice_.start_wait_peak for slice_ in slices),
        ready_low=ready_low,
    )


# ----------------------------------------------------------------------------
# Throughput cases
# ----------------------------------------------------------------------------

def periodic(length, period, count, patterns):
    pattern = [count if beat % period == 0 else 0 for beat in range(length)]
    ends = ([False] * (length - 1) + [True]) * patterns
    return [pattern * patterns] * SLICES, ends


def burst_pattern(length, excess):
    """Cumulative unknowns after n beats are min(2n, floor(n/2) + excess,
    length/2): two a beat until the excess is reached, one every second
    beat after that, and none in the last beats, which repay the excess."""
    counts = []
    before = 0
    for beats in range(1, length + 1):
        after = min(2 * beats, beats // 2 + excess, length // 2)
        counts.append(after - before)
        before = after
    return counts


def stream_excess(counts):
    """Largest excess of unknowns over one per two beats in any window of
    the pattern repeated without end."""
    excess = 0.0
    worst = 0.0
    for count in counts * 2:
        excess = max(0.0, excess) + count - 0.5
        worst = max(worst, excess)
    return worst


def rotated_bursts(length, excess, start):
    base = burst_pattern(length, excess)
    start %= length
    return base[length - start:] + base[:length - start]


def staggered_bursts(length, excess, offset, patterns, stagger=True):
    """The burst of slice s starts at beat offset + s*length/4 of a pattern,
    or at beat offset in every slice without stagger."""
    counts = []
    for slice_index in range(SLICES):
        start = offset + (slice_index * length // SLICES if stagger else 0)
        counts.append(rotated_bursts(length, excess, start) * patterns)
    ends = ([False] * (length - 1) + [True]) * patterns
    return counts, ends


def short_batches(patterns):
    """A pair after every 15 single unknowns. At K = 18 the pair never fits,
    so every batch but the last of a pattern holds K-1 = 17 unknowns."""
    unit = [2, 0] + [1, 0] * 15 + [0, 0]
    pattern = unit * 15 + [1, 0]
    ends = ([False] * (len(pattern) - 1) + [True]) * patterns
    return [pattern * patterns] * SLICES, ends


def late_pair(patterns):
    """Single unknowns at the average rate and one pair, placed so that at
    K = 18 the pair cuts a batch of 17 unknowns 33 beats before the pattern
    end. The excess of the stream is 2."""
    pattern = [0] * PATTERN_BEATS
    for beat in range(13, 478, 2):
        pattern[beat] = 1
    pattern[479] = 2
    for beat in range(480, 511, 2):
        pattern[beat] = 1
    ends = ([False] * (PATTERN_BEATS - 1) + [True]) * patterns
    return [pattern * patterns] * SLICES, ends


def end_pair(patterns):
    """At K = 18 a pair on the pattern-end beat meets a batch of 17, so the
    beat closes before and after. Without the deferred close it holds the
    update stage for two cycles, whatever the number of snapshot buffers.
    The excess is 1.5."""
    pattern = [0] * PATTERN_BEATS
    for beat in range(1, 502, 2):
        pattern[beat] = 1
    pattern[PATTERN_BEATS - 1] = 2
    ends = ([False] * (PATTERN_BEATS - 1) + [True]) * patterns
    return [pattern * patterns] * SLICES, ends


def close_cluster(patterns):
    """At K = 18 a pair closes a batch of 17 at beat 479, a pair closes the
    next one at beat 488, the batch after reaches K at beat 510 and the
    pattern ends at beat 511. Without the deferred close the fourth close
    comes 32 cycles after the first, one cycle before the first buffer is
    free. Deferred, it comes 33 cycles after. The excess is 19."""
    pattern = [0] * PATTERN_BEATS
    for beat in range(49, 478, 2):
        pattern[beat] = 1
    pattern[479] = 2
    pattern[480] = 1
    for beat in range(481, 489):
        pattern[beat] = 2
    for beat in range(495, 511):
        pattern[beat] = 1
    ends = ([False] * (PATTERN_BEATS - 1) + [True]) * patterns
    return [pattern * patterns] * SLICES, ends


def late_cluster(patterns):
    """The close cluster one beat later, with the pattern end unchanged. At
    K = 18 the closes fall in the cycles of beats 480, 489, 511 and 512, so
    the fourth close with the deferred rule still comes 32 cycles after the
    first. The excess is 19.5."""
    pattern = [0] * PATTERN_BEATS
    for beat in range(50, 479, 2):
        pattern[beat] = 1
    pattern[480] = 2
    pattern[481] = 1
    for beat in range(482, 490):
        pattern[beat] = 2
    for beat in range(495, 511):
        pattern[beat] = 1
    ends = ([False] * (PATTERN_BEATS - 1) + [True]) * patterns
    return [pattern * patterns] * SLICES, ends


CASES = {
    "workload":  "512 beats, one unknown on even beats",
    "paired":    "520 beats, two unknowns on every fourth beat",
    "single520": "520 beats, one unknown on even beats",
    "short":     "512 beats, a pair after every 15 single unknowns",
    "bursts":    "512 beats, staggered bursts at the burst bound",
    "latepair":  "512 beats, one pair 33 beats before the end",
    "endpair":   "512 beats, a pair on the last beat",
    "cluster":   "512 beats, four closes within 33 beats",
    "late":      "512 beats, four closes within 32 beats",
}


def case_stream(name, patterns=64, excess=0, offset=0):
    if name == "workload":
        return periodic(512, 2, 1, patterns)
    if name == "paired":
        return periodic(520, 4, 2, patterns)
    if name == "single520":
        return periodic(520, 2, 1, patterns)
    if name == "short":
        return short_batches(patterns)
    if name == "latepair":
        return late_pair(patterns)
    if name == "endpair":
        return end_pair(patterns)
    if name == "cluster":
        return close_cluster(patterns)
    if name == "late":
        return late_cluster(patterns)
    if name == "bursts":
        return staggered_bursts(PATTERN_BEATS, excess, offset, patterns)
    if name == "aligned":
        return staggered_bursts(PATTERN_BEATS, excess, offset, patterns, stagger=False)
    raise ValueError(f"unknown case {name}")


# ----------------------------------------------------------------------------
# Store streams
# ----------------------------------------------------------------------------

# Pattern lengths in beats. Every pattern closes one batch, and the fill
# streams close them faster than the eliminator frees slots until the store
# of the named depth is full.
STORE_STREAMS = {
    "fill24": [1, 1] + [17] * 45 + [4],
    "fill32": [1, 1] + [16] * 59 + [4],
    "phase":  [11] * 6,
}

STORE_CASES = {
    "fill24": "771 beats, patterns of 1, 1, 17 (45 times) and 4 beats",
    "fill32": "950 beats, patterns of 1, 1, 16 (59 times) and 4 beats",
    "phase":  "66 beats, six patterns of 11 beats",
}


def store_stream(name):
    """One unknown on every even beat of a pattern in every slice, so that no
    batch reaches K and every beat holds the update stage for one cycle."""
    counts = []
    ends = []
    for length in STORE_STREAMS[name]:
        counts += [1 - beat % 2 for beat in range(length)]
        ends += [beat == length - 1 for beat in range(length)]
    return [counts] * SLICES, ends


def run_case(name, k, patterns=64, excess=0, offset=0, checks=False, stop_on_stall=False,
             snapshots=SNAPSHOTS, drains=DRAINS, period=None, deferred=DEFERRED,
             slots=SLOTS):
    counts, ends = case_stream(name, patterns, excess, offset)
    result = simulate(counts, ends, k, checks, stop_on_stall, snapshots, drains, period,
                      deferred, slots)
    result.histories = []
    return result
