# ============================================================================
# xmisr_model.py      bit-exact reference model of the compactor
# ============================================================================

from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Parameters
# ----------------------------------------------------------------------------

SLICES       = 4
CHANNELS     = 32
K            = 18
ROWS         = 32
SLOTS        = 24
MACROS       = 3
WORDS        = 256
LOG_INTERVAL = 64
LOG_ENTRIES  = 64
POLY         = 0x00400007
MASK32       = 0xFFFFFFFF


# ----------------------------------------------------------------------------
# Word level helpers
# ----------------------------------------------------------------------------

def misr_step(value):
    return ((value << 1) & MASK32) ^ (POLY if value >> 31 else 0)


def accumulate(acc, bit):
    return misr_step(acc) ^ bit


def flagged_channels(xflag):
    channels = []
    while xflag:
        low = xflag & -xflag
        channels.append(low.bit_length() - 1)
        xflag ^= low
    return channels


def store_address(slot, row, slots=SLOTS, macros=MACROS):
    """Macro and word of a row. Row i of slot s has the linear index
    32s + i, which the macros take in rotation."""
    if slots * ROWS != macros * WORDS:
        raise ValueError(f"{slots} slots do not fill {macros} macros")
    if not (0 <= slot < slots and 0 <= row < ROWS):
        raise ValueError(f"no row {row} of slot {slot}")
    index = ROWS * slot + row
    return index % macros, index // macros


def slice_part(word128, slice_index):
    return (word128 >> (32 * slice_index)) & MASK32


# ----------------------------------------------------------------------------
# MISR planes, allocation and batch close
# ----------------------------------------------------------------------------

@dataclass
class Batch:
    rows: list
    unknowns: int
    beats: int
    first_beat: int
    pattern: int
    pattern_last: bool
    overflow: bool
    slot: int = None
    addresses: list = None


class SliceFrontEnd:
    def __init__(self, k=K):
        self.k = k
        self.planes = [0] * (k + 1)
        self.unknowns = 0
        self.beats = 0
        self.first_beat = 0
        self.overflow_flag = False

    def accept(self, data, xflag, pattern_end, beat_index, pattern):
        closed = []
        channels = flagged_channels(xflag)
        overflow = len(channels) > self.k

        if self.beats and (overflow or self.unknowns + len(channels) > self.k):
            closed.append(self.close(pattern, False, False))

        if overflow:
            channels = channels[:self.k]
            self.overflow_flag = True
        if not self.beats:
            self.first_beat = beat_index

        # Planes above the batch's unknown count are zero and stay zero
        planes = self.planes
        planes[0] = misr_step(planes[0]) ^ (data & ~xflag & MASK32)
        for index in range(1, self.unknowns + 1):
            planes[index] = misr_step(planes[index])
        for channel in channels:
            self.unknowns += 1
            planes[self.unknowns] = 1 << channel
        self.beats += 1

        if overflow or pattern_end or self.unknowns == self.k:
            closed.append(self.close(pattern, pattern_end, overflow))
        return closed

    def close(self, pattern, pattern_last, overflow):
        rows = [0] * ROWS
        for index in range(self.unknowns + 1):
            plane = self.planes[index]
            while plane:
                low = plane & -plane
                rows[low.bit_length() - 1] |= 1 << index
                plane ^= low
        batch = Batch(rows, self.unknowns, self.beats, self.first_beat,
                      pattern, pattern_last, overflow)
        self.planes = [0] * (self.k + 1)
        self.unknowns = 0
        self.beats = 0
        return batch


# ----------------------------------------------------------------------------
# Plain elimination
# ----------------------------------------------------------------------------

class PlainEliminator:
    def __init__(self, k=K):
        self.k = k
        self.mask = (1 << k) - 1
        self.clear()

    def clear(self):
        self.basis = [None] * (self.k + 1)

    def row(self, row):
        basis = self.basis
        for pivot in range(1, self.k + 1):
            if basis[pivot] is not None and (row >> pivot) & 1:
                row ^= basis[pivot]

        dependence = (row >> 1) & self.mask
        if dependence == 0:
            return True, row & 1

        pivot = (dependence & -dependence).bit_length()
        for index in range(1, self.k + 1):
            if basis[index] is not None and (basis[index] >> pivot) & 1:
                basis[index] ^= row
        basis[pivot] = row
        return False, 0


# ----------------------------------------------------------------------------
# Two-stage pipelined eliminator
# ----------------------------------------------------------------------------

class PipelinedEliminator:
    """One call of clock() is one cycle. The argument is the row in the
    capture flops, (row, first) or None, and the result is the outcome of
    the row leaving stage 2, (xfree, bit, basis after the row) or None.
    fault 'forward' inverts the forwarding condition and fault 'clear' lets
    the last update of a batch win over the clear."""

    def __init__(self, k=K, fault=None):
        self.k = k
        self.mask = (1 << k) - 1
        self.fault = fault
        self.basis = [None] * (k + 1)
        self.stage2 = None
        self.forward = None

    def clock(self, incoming):
        k = self.k
        basis = self.basis
        basis_next = basis
        forward_next = None
        result = None

        # Stage 2
        if self.stage2 is not None:
            row, first = self.stage2
            if self.forward is not None and not first:
                new_row, new_pivot = self.forward
                hit = (row >> new_pivot) & 1
                if self.fault == "forward":
                    hit ^= 1
                if hit:
                    row ^= new_row
            dependence = (row >> 1) & self.mask
            if dependence == 0:
                result = (True, row & 1, tuple(basis))
            else:
                pivot = (dependence & -dependence).bit_length()
                basis_next = list(basis)
                for index in range(1, k + 1):
                    value = basis_next[index]
                    if value is not None and (value >> pivot) & 1:
                        basis_next[index] = value ^ row
                basis_next[pivot] = row
                forward_next = (row, pivot)
                result = (False, 0, tuple(basis_next))

        # Stage 1
        stage2_next = None
        if incoming is not None:
            row, first = incoming
            if not first:
                for pivot in range(1, k + 1):
                    if basis[pivot] is not None and (row >> pivot) & 1:
                        row ^= basis[pivot]
            stage2_next = (row, first)
            keep_update = self.fault == "clear" and forward_next is not None
            if first and not keep_update:
                basis_next = [None] * (k + 1)

        self.basis = basis_next
        self.stage2 = stage2_next
        self.forward = forward_next
        return result


def eliminate_stream(batches, k=K, mode="plain", gaps=None, fault=None):
    """Yields (batch number, xfree, bit) for every row, in row order.
    gaps[n] is the number of idle cycles ahead of batch n (pipelined only)."""
    if mode == "plain":
        eliminator = PlainEliminator(k)
        for number, rows in enumerate(batches):
            eliminator.clear()
            for row in rows:
                xfree, bit = eliminator.row(row)
                yield number, xfree, bit
        return

    eliminator = PipelinedEliminator(k, fault)
    owners = []
    for number, rows in enumerate(batches):
        for _ in range(gaps[number] if gaps else 0):
            result = eliminator.clock(None)
            if result is not None:
                yield owners.pop(0), result[0], result[1]
        for index, row in enumerate(rows):
            owners.append(number)
            result = eliminator.clock((row, index == 0))
            if result is not None:
                yield owners.pop(0), result[0], result[1]
    for _ in range(2):
        result = eliminator.clock(None)
        if result is not None:
            yield owners.pop(0), result[0], result[1]


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

@dataclass
class RunResult:
    accumulators: list
    log: dict
    log_count: int
    log_full: bool
    xovf: list
    done: bool
    passed: bool
    beats_used: int
    batches: list = field(default_factory=list)


def run(patterns, goldens, beats, k=K, eliminator="plain", keep_batches=False,
        slots=SLOTS, macros=MACROS):
    """beats is a sequence of (data128, xflag128, pattern_end). Beats after
    the end of pattern patterns-1 are not accepted and are ignored. Each
    kept batch holds the slot that its close takes and the (macro, word) of
    each of its rows in a store of the given slots and macros."""
    if patterns < 1:
        raise ValueError("PATTERNS must be at least 1")

    # Front end
    fronts = [SliceFrontEnd(k) for _ in range(SLICES)]
    closed = [[] for _ in range(SLICES)]
    pattern = 0
    used = 0
    for beat_index, (data, xflag, pattern_end) in enumerate(beats):
        if pattern >= patterns:
            break
        for slice_index in range(SLICES):
            closed[slice_index].extend(fronts[slice_index].accept(
                slice_part(data, slice_index), slice_part(xflag, slice_index),
                pattern_end, beat_index, pattern))
        used += 1
        if pattern_end:
            pattern += 1
    done = pattern >= patterns

    # Slots in rotation from slot 0 at the start of the run
    if keep_batches:
        for batches in closed:
            for number, batch in enumerate(batches):
                batch.slot = number % slots
                batch.addresses = [store_address(batch.slot, row, slots, macros)
                                   for row in range(ROWS)]

    # Elimination, accumulator and log capture
    accumulators = [0] * SLICES
    log = {}
    logged = min(patterns // LOG_INTERVAL, LOG_ENTRIES)
    for slice_index in range(SLICES):
        batches = closed[slice_index]
        acc = 0
        stream = eliminate_stream([b.rows for b in batches], k, eliminator)
        row_count = 0
        for number, xfree, bit in stream:
            if xfree:
                acc = accumulate(acc, bit)
            row_count += 1
            if row_count % ROWS:
                continue
            batch = batches[number]
            if batch.pattern_last and (batch.pattern + 1) % LOG_INTERVAL == 0:
                interval = (batch.pattern + 1) // LOG_INTERVAL
                if interval <= logged:
                    log[4 * (interval - 1) + slice_index] = acc
        accumulators[slice_index] = acc

    xovf = [front.overflow_flag for front in fronts]
    written = len(log) // SLICES
    passed = done and not any(xovf) and all(
        accumulators[s] == (goldens[s] & MASK32) for s in range(SLICES))
    return RunResult(
        accumulators=accumulators,
        log=log,
        log_count=written,
        log_full=written == LOG_ENTRIES,
        xovf=xovf,
        done=done,
        passed=passed,
        beats_used=used,
        batches=closed if keep_batches else [],
    )


# ----------------------------------------------------------------------------
# LOG reads
# ----------------------------------------------------------------------------

def log_read(word, log_count, log, revision_b=False):
    """Outcome (pslverr, data) of a LOG read of word 0 to 255. log_count is
    LOG_COUNT in the cycle after the read is issued to the log macro, which
    decides in revision B, and log a RunResult or its log. In the base revision data is None for every word of an interval
    that does not count, because its entry may or may not be written yet."""
    if not 0 <= word < WORDS:
        raise ValueError("LOG word must be 0 to 255")
    if not 0 <= log_count <= LOG_ENTRIES:
        raise ValueError("LOG_COUNT must be 0 to 64")
    if isinstance(log, RunResult):
        log = log.log

    if word // SLICES < log_count:
        if word not in log:
            raise ValueError(f"LOG_COUNT {log_count} counts word {word}, which the log lacks")
        return False, log[word]
    if revision_b:
        return True, 0
    return False, None
