#!/usr/bin/env python3
# ============================================================================
# run_models.py       model self-test, throughput table and burst bound
# ============================================================================

import argparse
import os
import random
import sys
import time
from collections import namedtuple
from concurrent.futures import ProcessPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cycle_model
import xmisr_model as model

K_VALUES        = (16, 17, 18, 19, 20)
K_FLOOR         = 18

# Snapshot buffers and drain engines of a slice, the close after a beat and
# the batch slots of a slice
Configuration   = namedtuple("Configuration", "snapshots drains deferred slots",
                             defaults=(cycle_model.SLOTS,))
DESIGN          = Configuration(3, 2, True)
SECOND          = Configuration(3, 2, False)
FIRST           = Configuration(2, 2, False)
DEEP            = DESIGN._replace(slots=32)
CONFIGURATIONS  = (DESIGN, SECOND, FIRST)
ROLES           = {DESIGN: "design", SECOND: "second revision", FIRST: "first revision",
                   DEEP: "deep-store derivative"}
FIXED_CASES     = ("workload", "paired", "single520", "short")
EXTRA_CASES     = ("latepair", "endpair", "cluster", "late")
TABLE_PATTERNS  = 64
SWEEP_PATTERNS  = 64
SWEEP_OFFSETS   = 128
SAMPLE_OFFSETS  = tuple(range(0, 128, 3))
SWEEP_GROUPS    = 8
EXCESS_LIMIT    = 192
ELIMINATOR_KS   = (3, 4, 5, 8, 16, 17, 18, 20)
BATCHES_PER_K   = 100


class Checker:
    def __init__(self):
        self.passed = 0
        self.failures = []

    def expect(self, condition, message):
        if condition:
            self.passed += 1
        else:
            self.failures.append(message)
        return condition


# ----------------------------------------------------------------------------
# Stimulus helpers
# ----------------------------------------------------------------------------

def slice_flags(rng, count):
    flags = 0
    for channel in rng.sample(range(model.CHANNELS), count):
        flags |= 1 << channel
    return flags


def beats_from_counts(rng, counts, ends):
    """Random data and X flags for per-slice unknown counts."""
    beats = []
    for number, pattern_end in enumerate(ends):
        xflag = 0
        for slice_index in range(model.SLICES):
            part = slice_flags(rng, min(counts[slice_index][number], model.CHANNELS))
            xflag |= part << (32 * slice_index)
        beats.append((rng.getrandbits(128), xflag, pattern_end))
    return beats


def random_counts(rng, beats, length, k, overflow_rate):
    counts = []
    for _ in range(model.SLICES):
        column = []
        for _ in range(beats):
            if rng.random() < overflow_rate:
                column.append(rng.randint(k + 1, min(model.CHANNELS, k + 6)))
            else:
                column.append(rng.choice((0, 0, 0, 1, 1, 2, 3)))
        counts.append(column)
    ends = [(number + 1) % length == 0 for number in range(beats)]
    return counts, ends


# ----------------------------------------------------------------------------
# Reference model checks
# ----------------------------------------------------------------------------

def check_words(check):
    check.expect(model.misr_step(0x80000000) == 0x00400007, "L(0x80000000)")
    check.expect(model.misr_step(0x00000001) == 0x00000002, "L(1)")
    check.expect(model.misr_step(0xFFFFFFFF) == 0xFFBFFFF9, "L(0xFFFFFFFF)")
    check.expect(model.accumulate(0x80000000, 1) == 0x00400006, "ACC feedback and input")

    addresses = {model.store_address(slot, row)
                 for slot in range(model.SLOTS) for row in range(model.ROWS)}
    check.expect(len(addresses) == model.SLOTS * model.ROWS, "slot addresses not distinct")
    check.expect(all(macro < model.MACROS and word < model.WORDS
                     for macro, word in addresses), "slot address out of range")
    check.expect(model.store_address(0, 31) == (1, 10), "row 31 of slot 0")
    check.expect(model.store_address(23, 31) == (2, 255), "row 31 of slot 23")

    # Deep store: row i of every slot in macro i mod 4
    deep = {(slot, row): model.store_address(slot, row, slots=32, macros=4)
            for slot in range(32) for row in range(model.ROWS)}
    check.expect(len(set(deep.values())) == 32 * model.ROWS, "deep slot addresses not distinct")
    check.expect(all(deep[slot, row] == (row % 4, 8 * slot + row // 4)
                     for slot, row in deep), "deep store row mapping")
    check.expect(deep[31, 31] == (3, 255), "row 31 of slot 31 in the deep store")

    # Slot rotation of a run, 40 single-beat patterns
    beats = [(0, 0, True)] * 40
    for slots, macros in ((24, 3), (32, 4)):
        batches = model.run(40, [0] * 4, beats, keep_batches=True,
                            slots=slots, macros=macros).batches[0]
        check.expect([batch.slot for batch in batches] == [n % slots for n in range(40)]
                     and batches[33].addresses == [model.store_address(33 % slots, row, slots, macros)
                                                   for row in range(model.ROWS)],
                     f"slot rotation of a run with {slots} slots")


def check_close_rules(check):
    k = 4
    rng = random.Random(11)
    counts = [1, 1, 1, 2, 2, 0, 3, 2, 1, 6, 5, 0]
    ends = [False] * 5 + [True] + [False, True] + [False] * 3 + [True]
    stream = [counts] + [[0] * len(counts)] * 3
    expected = [(3, 3), (4, 2), (0, 1), (3, 1), (2, 1), (1, 1), (4, 1), (4, 1), (0, 1)]

    beats = beats_from_counts(rng, stream, ends)
    result = model.run(3, [0] * 4, beats, k, keep_batches=True)
    got = [(batch.unknowns, batch.beats) for batch in result.batches[0]]
    check.expect(got == expected, f"close rules: {got}")
    check.expect(result.xovf == [True, False, False, False], "X-overflow flags after overflow")
    check.expect([batch.pattern_last for batch in result.batches[0]]
                 == [False, False, True, False, True, False, False, False, True],
                 "pattern-end closes")

    for deferred in (True, False):
        cycle = cycle_model.simulate(stream, ends, k, checks=True, deferred=deferred)
        check.expect(cycle.histories[0] == expected,
                     f"cycle model close rules, deferred {deferred}: {cycle.histories[0]}")


def check_close_timing(check):
    """Close cycles counted from the first beat, whose update stage cycle
    is 2. A close after a beat waits for the next cycle, where it is the
    next beat's close before or stands alone. The pair on beat 49 closes
    twice, and only the two-cycle double close holds the link."""
    k = 4
    counts = [1, 1, 1, 2, 2, 0] + [0] * 40 + [1, 1, 1, 2, 1] + [0] * 40
    ends = [False] * 5 + [True] + [False] * 43 + [True] + [False] * 40 + [True]
    expected = {True: ([5, 7, 8, 51, 52, 93], 0), False: ([5, 6, 7, 51, 52, 93], 1)}
    for deferred, (cycles, stalls) in expected.items():
        result = cycle_model.simulate([counts], ends, k, checks=True, deferred=deferred)
        check.expect(result.close_cycles[0] == cycles and result.stalls == stalls,
                     f"close cycles, deferred {deferred}: {result.close_cycles[0]}, "
                     f"{result.stalls} stalls")


def check_overflow(check):
    for k in (4, 18):
        rng = random.Random(100 + k)
        flags = slice_flags(rng, k + 3)
        data = rng.getrandbits(32)
        beats = [(rng.getrandbits(128), 1 << 64, False),
                 ((rng.getrandbits(96) << 32) | data, flags, False),
                 (rng.getrandbits(128), 0, True)]
        result = model.run(1, [0] * 4, beats, k, keep_batches=True)
        batches = result.batches[0]
        check.expect([(b.unknowns, b.beats, b.overflow) for b in batches]
                     == [(0, 1, False), (k, 1, True), (0, 1, False)],
                     f"overflow batches at K={k}")

        channels = model.flagged_channels(flags)[:k]
        expected = []
        for row in range(model.ROWS):
            word = (data & ~flags) >> row & 1
            for index, channel in enumerate(channels, start=1):
                if channel == row:
                    word |= 1 << index
            expected.append(word)
        check.expect(batches[1].rows == expected, f"overflow batch rows at K={k}")
        check.expect(all(row >> (k + 1) == 0 for b in batches for row in b.rows),
                     f"parity and upper bits zero at K={k}")
        check.expect(result.xovf == [True, False, False, False], f"overflow flags at K={k}")

        goldens = list(result.accumulators)
        again = model.run(1, goldens, beats, k)
        check.expect(again.done and not again.passed, f"overflow run must fail at K={k}")


def check_result(check):
    rng = random.Random(5)
    counts, ends = random_counts(rng, 96, 24, model.K, 0.0)
    beats = beats_from_counts(rng, counts, ends)
    first = model.run(4, [0] * 4, beats, model.K)
    goldens = list(first.accumulators)
    check.expect(model.run(4, goldens, beats, model.K).passed, "matching goldens pass")
    for slice_index in range(model.SLICES):
        wrong = list(goldens)
        wrong[slice_index] ^= 1 << slice_index
        check.expect(not model.run(4, wrong, beats, model.K).passed,
                     f"golden mismatch of slice {slice_index} must fail")
    short = model.run(5, goldens, beats, model.K)
    check.expect(not short.done and not short.passed, "unfinished run has no result")
    extra = model.run(3, [0] * 4, beats, model.K)
    check.expect(extra.beats_used == 72, "beats after the last pattern are not taken")


def check_cancellation(check):
    """X-free bits must not depend on the values behind the X flags."""
    for k, seed in ((3, 21), (4, 22), (18, 23)):
        rng = random.Random(seed)
        counts, ends = random_counts(rng, 600, 40, k, 0.0)
        beats = beats_from_counts(rng, counts, ends)
        result = model.run(15, [0] * 4, beats, k, keep_batches=True)
        failures = 0
        short = 0
        for slice_index, batches in enumerate(result.batches):
            for batch in batches:
                masked = 0
                filled = 0
                for number in range(batch.first_beat, batch.first_beat + batch.beats):
                    data, xflag, _ = beats[number]
                    data = model.slice_part(data, slice_index)
                    xflag = model.slice_part(xflag, slice_index)
                    masked = model.misr_step(masked) ^ (data & ~xflag)
                    filled = model.misr_step(filled) ^ (data & ~xflag) ^ (rng.getrandbits(32) & xflag)
                original = [row & 1 for row in batch.rows]
                if original != [masked >> row & 1 for row in range(model.ROWS)]:
                    failures += 1
                swapped = [(row & ~1) | (filled >> index & 1) for index, row in enumerate(batch.rows)]
                bits_a = list(model.eliminate_stream([batch.rows], k))
                bits_b = list(model.eliminate_stream([swapped], k))
                if [r[1:] for r in bits_a] != [r[1:] for r in bits_b]:
                    failures += 1
                if sum(r[1] for r in bits_a) < model.ROWS - batch.unknowns:
                    short += 1
        check.expect(failures == 0, f"X cancellation at K={k}: {failures} batches")
        check.expect(short == 0, f"fewer than 32-u X-free bits at K={k}: {short} batches")


def check_log(check):
    rng = random.Random(31)
    counts, ends = random_counts(rng, 200 * 3, 3, model.K, 0.0)
    beats = beats_from_counts(rng, counts, ends)
    result = model.run(200, [0] * 4, beats, model.K)
    check.expect(result.log_count == 3 and not result.log_full, "LOG_COUNT after 200 patterns")
    check.expect(sorted(result.log) == list(range(12)), "log words after 200 patterns")
    for interval in (1, 2, 3):
        truncated = model.run(64 * interval, [0] * 4, beats, model.K)
        words = [result.log.get(4 * (interval - 1) + s) for s in range(model.SLICES)]
        check.expect(words == truncated.accumulators, f"log entry of interval {interval}")

    k = 3
    counts, ends = random_counts(rng, 4100, 1, k, 0.0)
    beats = beats_from_counts(rng, counts, ends)
    result = model.run(4100, [0] * 4, beats, k)
    check.expect(result.log_count == 64 and result.log_full, "LOG_FULL after 4100 patterns")
    check.expect(sorted(result.log) == list(range(256)), "log words after 4100 patterns")
    truncated = model.run(4096, [0] * 4, beats, k)
    check.expect([result.log[252 + s] for s in range(4)] == truncated.accumulators,
                 "log entry of interval 64")
    check.expect(result.accumulators != truncated.accumulators,
                 "patterns after the last interval reach the accumulators")


def check_log_read(check):
    full = {word: word ^ 0x5A5A0000 for word in range(model.WORDS)}
    expected = {0: "EEEEEE", 1: "OOEEEE", 5: "OOOOEE", 64: "OOOOOO"}
    for count, outcomes in expected.items():
        got = ""
        for word in (0, 3, 4, 19, 20, 255):
            pslverr, data = model.log_read(word, count, full, revision_b=True)
            if pslverr:
                got += "E" if data == 0 else "?"
            else:
                got += "O" if data == full[word] else "?"
        check.expect(got == outcomes, f"revision B LOG reads at LOG_COUNT {count}: {got}")

    # Slice 3's entry of interval 2 is missing, so only interval 1 counts
    partial = {word: full[word] for word in range(7)}
    check.expect(model.log_read(3, 1, partial, revision_b=True) == (False, full[3]),
                 "revision B, last word of the counted interval")
    check.expect(model.log_read(4, 1, partial, revision_b=True) == (True, 0),
                 "revision B, written word of an uncounted interval")
    check.expect(model.log_read(4, 1, partial) == (False, None),
                 "base, written word of an uncounted interval")

    rng = random.Random(37)
    counts, ends = random_counts(rng, 130 * 3, 3, model.K, 0.0)
    beats = beats_from_counts(rng, counts, ends)
    result = model.run(130, [0] * 4, beats, model.K)
    outcomes = [model.log_read(word, result.log_count, result, revision_b)
                for revision_b in (False, True) for word in (7, 8)]
    check.expect(outcomes == [(False, result.log[7]), (False, None),
                              (False, result.log[7]), (True, 0)],
                 f"LOG reads after a run of two intervals: {outcomes}")


# ----------------------------------------------------------------------------
# Eliminator checks
# ----------------------------------------------------------------------------

def random_rows(rng, k):
    style = rng.choice(("dense", "sparse", "low rank", "dependent", "mixed"))
    generators = [rng.getrandbits(k + 1) for _ in range(rng.randint(1, max(1, k // 2)))]
    rows = []
    for _ in range(model.ROWS):
        pick = style if style != "mixed" else rng.choice(("dense", "sparse", "low rank", "dependent", "zero"))
        if pick == "sparse":
            row = rng.getrandbits(1)
            for _ in range(rng.randint(1, 2)):
                row |= 1 << rng.randint(1, k)
        elif pick == "low rank":
            row = 0
            for generator in generators:
                if rng.random() < 0.5:
                    row ^= generator
        elif pick == "dependent" and rows:
            row = 0
            for earlier in rng.sample(rows, rng.randint(1, min(4, len(rows)))):
                row ^= earlier
            row ^= rng.getrandbits(1)
        elif pick == "zero":
            row = rng.getrandbits(1)
        else:
            row = rng.getrandbits(k + 1)
        rows.append(row)
    return rows


def plain_outcomes(batches, k):
    eliminator = model.PlainEliminator(k)
    outcomes = []
    for rows in batches:
        eliminator.clear()
        for row in rows:
            xfree, bit = eliminator.row(row)
            outcomes.append((xfree, bit, tuple(eliminator.basis)))
    return outcomes


def pipelined_outcomes(batches, k, gaps, fault):
    eliminator = model.PipelinedEliminator(k, fault)
    outcomes = []
    for rows, gap in zip(batches, gaps):
        for _ in range(gap):
            result = eliminator.clock(None)
            if result is not None:
                outcomes.append(result)
        for index, row in enumerate(rows):
            result = eliminator.clock((row, index == 0))
            if result is not None:
                outcomes.append(result)
    for _ in range(2):
        result = eliminator.clock(None)
        if result is not None:
            outcomes.append(result)
    return outcomes


def basis_is_reduced(basis, k):
    pivots = [j for j in range(1, k + 1) if basis[j] is not None]
    for j in pivots:
        dependence = basis[j] >> 1
        if (dependence & -dependence).bit_length() != j:
            return False
        if any((basis[j] >> other) & 1 for other in pivots if other != j):
            return False
    return True


def check_eliminator(check, fault):
    rng = random.Random(41)
    total_rows = 0
    back_to_back = 0
    for k in ELIMINATOR_KS:
        batches = [random_rows(rng, k) for _ in range(BATCHES_PER_K)]

        # Rows of real batches join the random ones
        counts, ends = random_counts(rng, 240, 30, k, 0.02)
        beats = beats_from_counts(rng, counts, ends)
        closed = model.run(8, [0] * 4, beats, k, keep_batches=True).batches
        batches += [batch.rows for slice_batches in closed for batch in slice_batches][:60]

        gaps = [0 if rng.random() < 0.6 else rng.randint(1, 3) for _ in batches]
        back_to_back += sum(1 for gap in gaps[1:] if gap == 0)
        expected = plain_outcomes(batches, k)
        got = pipelined_outcomes(batches, k, gaps, fault)
        total_rows += len(expected)

        mismatch = next((index for index, pair in enumerate(zip(expected, got))
                         if pair[0] != pair[1]), None)
        check.expect(len(got) == len(expected) and mismatch is None,
                     f"pipelined eliminator differs from plain at K={k}, row {mismatch}")
        check.expect(all(basis_is_reduced(outcome[2], k) for outcome in expected),
                     f"basis not in reduced echelon form at K={k}")
    check.expect(total_rows >= 20_000, f"only {total_rows} eliminator rows")
    return total_rows, back_to_back


def check_run_pipeline(check, fault):
    for k, seed in ((4, 51), (18, 52)):
        rng = random.Random(seed)
        counts, ends = random_counts(rng, 400, 50, k, 0.01)
        beats = beats_from_counts(rng, counts, ends)
        plain = model.run(8, [0] * 4, beats, k)
        piped = run_pipelined(8, beats, k, fault)
        check.expect(piped == plain.accumulators, f"run with pipelined eliminator at K={k}")


def run_pipelined(patterns, beats, k, fault):
    result = model.run(patterns, [0] * 4, beats, k, keep_batches=True)
    accumulators = []
    for batches in result.batches:
        acc = 0
        for _, xfree, bit in model.eliminate_stream([b.rows for b in batches], k,
                                                    "pipelined", fault=fault):
            if xfree:
                acc = model.accumulate(acc, bit)
        accumulators.append(acc)
    return accumulators


def check_cycle_batches(check):
    for k, seed in ((4, 61), (18, 62)):
        rng = random.Random(seed)
        counts, ends = random_counts(rng, 1500, 100, k, 0.01)
        beats = beats_from_counts(rng, counts, ends)
        reference = model.run(15, [0] * 4, beats, k, keep_batches=True)
        for configuration in CONFIGURATIONS + (DEEP,):
            cycle = cycle_model.simulate(counts, ends, k, checks=True,
                                         **configuration._asdict())
            for slice_index in range(model.SLICES):
                expected = [(b.unknowns, b.beats) for b in reference.batches[slice_index]]
                check.expect(cycle.histories[slice_index] == expected,
                             f"cycle model batches of slice {slice_index} at K={k}, "
                             f"{ROLES[configuration]}")

    # Burst shape up to the excess where it saturates
    length = cycle_model.PATTERN_BEATS
    for excess in (0, 1, 6, 19, 40, EXCESS_LIMIT):
        for start in (0, 200, 479):
            counts = cycle_model.rotated_bursts(length, excess, start)
            check.expect(cycle_model.stream_excess(counts) == max(excess, 0.5)
                         and sum(counts) == length // 2,
                         f"burst of excess {excess} from beat {start}")
    check.expect(cycle_model.burst_pattern(length, EXCESS_LIMIT + 1)
                 == cycle_model.burst_pattern(length, EXCESS_LIMIT)
                 != cycle_model.burst_pattern(length, EXCESS_LIMIT - 1),
                 f"burst shape saturates at an excess of {EXCESS_LIMIT}")

    for name, excess in (("latepair", 2.0), ("endpair", 1.5), ("cluster", 19.0),
                         ("late", 19.5)):
        counts, _ = cycle_model.case_stream(name, 1)
        check.expect(cycle_model.stream_excess(counts[0]) == excess
                     and sum(counts[0]) <= length // 2,
                     f"excess and load of {name}")

    for name in ("workload", "paired", "short") + EXTRA_CASES:
        for configuration in CONFIGURATIONS + (DEEP,):
            result = cycle_model.run_case(name, model.K, patterns=8, checks=True,
                                          **configuration._asdict())
            check.expect(result.beats == len(cycle_model.case_stream(name, 8)[1]),
                         f"cycle model checks on {name}, {ROLES[configuration]}")

    # A repeated state must predict the long run
    for name, k, configuration in (("latepair", 18, DESIGN), ("latepair", 18, FIRST),
                                   ("endpair", 18, DESIGN), ("endpair", 18, SECOND),
                                   ("cluster", 18, DESIGN), ("cluster", 18, SECOND),
                                   ("late", 18, DESIGN), ("workload", 16, DESIGN),
                                   ("short", 18, DESIGN), ("paired", 17, DESIGN)):
        short = cycle_model.run_case(name, k, TABLE_PATTERNS, stop_on_stall=True,
                                     period=len(cycle_model.case_stream(name, 1)[1]),
                                     **configuration._asdict())
        full = cycle_model.run_case(name, k, TABLE_PATTERNS, **configuration._asdict())
        check.expect((short.stalls > 0 or short.repeat is not None)
                     and (short.stalls > 0) == (full.rate < 100.0),
                     f"repeated state of {name} at K={k}, {ROLES[configuration]}")

    # Store streams, first stall and slot peak at both depths
    expected = {("fill24", 24): (770, 24), ("fill24", 32): (None, 24),
                ("fill32", 24): (69, 24), ("fill32", 32): (949, 32),
                ("phase", 24): (58, 4), ("phase", 32): (None, 5)}
    for (name, slots), figures in expected.items():
        counts, ends = cycle_model.store_stream(name)
        result = cycle_model.simulate(counts, ends, model.K, checks=True, slots=slots)
        check.expect((result.first_stall, result.slots_peak) == figures,
                     f"{name} at {slots} slots: first stall {result.first_stall}, "
                     f"{result.slots_peak} slots")


def check_agent_priority(check):
    """Hand-set stores of the derivative, where every slot starts on macro 0
    and so on phase (-t) mod 4."""
    def batch(slot, drain_start):
        entry = cycle_model.Batch(slot, 0, 1)
        entry.drain_start = drain_start
        return entry

    # Eliminator, engine 0 and engine 1 all ready on phase 0 at cycle 100
    slice_ = cycle_model.Slice(model.K, checks=True, slots=32)
    read, older, newer = batch(4, 60), batch(5, None), batch(6, None)
    slice_.snapshot = [older, newer, None]
    slice_.loaded_at = [90, 95, 0]
    slice_.engine = [1, 0]
    slice_.queue.extend((read, older, newer))
    slice_.slots_used = 3
    slice_.slot_next = 7
    for t in (100, 101, 102):
        slice_.step(t)
    check.expect((slice_.read_start, newer.drain_start, older.drain_start) == (100, 101, 102),
                 f"start order on one phase: eliminator {slice_.read_start}, "
                 f"engine 0 {newer.drain_start}, engine 1 {older.drain_start}")

    # Engine 0 ends its last row as a close comes, with engine 1 idle
    slice_ = cycle_model.Slice(model.K, checks=True, slots=32)
    reading, ending = batch(4, 60), batch(5, 69)
    slice_.snapshot = [ending, None, None]
    slice_.loaded_at = [68, 0, 0]
    slice_.engine = [0, None]
    slice_.queue.append(ending)
    slice_.reading = reading
    slice_.read_start = 98
    slice_.slots_used = 2
    slice_.slot_next = 6
    slice_.pending = True
    slice_.step(100)
    check.expect(slice_.engine == [1, None],
                 f"buffer offered as engine 0 ends goes to engine 0: {slice_.engine}")


def self_test(fault):
    check = Checker()
    check_words(check)
    check_close_rules(check)
    check_close_timing(check)
    check_overflow(check)
    check_result(check)
    check_cancellation(check)
    check_log(check)
    check_log_read(check)
    rows, back_to_back = check_eliminator(check, fault)
    check_run_pipeline(check, fault)
    check_cycle_batches(check)
    check_agent_priority(check)
    return check, rows, back_to_back


# ----------------------------------------------------------------------------
# Throughput
# ----------------------------------------------------------------------------

def role(configuration):
    return ROLES.get(configuration, f"design with {configuration.slots} slots")


def link_rate(job):
    name, k, configuration, excess, offset = job
    return cycle_model.run_case(name, k, TABLE_PATTERNS, excess, offset,
                                **configuration._asdict()).rate


def stalls(name, k, configuration, excess, offset):
    """True if the stream, repeated without end, ever stalls the link."""
    result = cycle_model.run_case(name, k, SWEEP_PATTERNS, excess, offset,
                                  stop_on_stall=True, period=cycle_model.PATTERN_BEATS,
                                  **configuration._asdict())
    if not result.stalls and result.repeat is None:
        raise RuntimeError(f"{name} at K={k}, {role(configuration)}, excess {excess}, "
                           f"offset {offset}: no stall and no repeated state "
                           f"in {SWEEP_PATTERNS} patterns")
    return result.stalls > 0


def first_stall(job):
    """Smallest stalling excess over a group of placements, with the lowest
    placement that reaches it. Each placement is scanned from 0 up to the
    smallest stall found so far, which starts at limit."""
    configuration, k, offsets, limit = job
    best = None
    for offset in offsets:
        for excess in range(limit + 1):
            if stalls("bursts", k, configuration, excess, offset):
                if best is None or (excess, offset) < best:
                    best = (excess, offset)
                limit = excess
                break
    return configuration, k, best


def stalling_start(job):
    """First burst beat of the slice that stalls in a staggered placement."""
    configuration, k, offset, excess = job
    length = cycle_model.PATTERN_BEATS
    for slice_index in range(cycle_model.SLICES):
        start = (offset + slice_index * length // cycle_model.SLICES) % length
        if stalls("aligned", k, configuration, excess, start):
            return start
    return None


def burst_sweep(pool, selections, found):
    """Smallest stall of every (configuration, K) in selections over its
    placements, merged into found."""
    jobs = []
    for (configuration, k), offsets in selections.items():
        limit = found[configuration, k][0] if found[configuration, k] else EXCESS_LIMIT
        for group in range(SWEEP_GROUPS):
            if offsets[group::SWEEP_GROUPS]:
                jobs.append((configuration, k, offsets[group::SWEEP_GROUPS], limit))

    # Long scans first
    jobs.sort(key=lambda job: (-job[0][0], -job[1]))
    for configuration, k, best in pool.map(first_stall, jobs):
        current = found[configuration, k]
        if best is not None and (current is None or best < current):
            found[configuration, k] = best


def throughput(pool, full_sweep):
    jobs = [(name, k, configuration, 0, 0) for configuration in CONFIGURATIONS
            for name in FIXED_CASES + EXTRA_CASES for k in K_VALUES]
    rates = {(configuration, name, k): rate for (name, k, configuration, _, _), rate
             in zip(jobs, pool.map(link_rate, jobs))}

    def sustains(configuration, k):
        return all(rates[configuration, name, k] == 100.0 for name in FIXED_CASES)

    chosen = {configuration: next((k for k in K_VALUES if k >= K_FLOOR
                                   and sustains(configuration, k)), None)
              for configuration in CONFIGURATIONS}
    smallest = next((k for k in K_VALUES if sustains(DESIGN, k)), None)

    # Burst placements, sampled at every K of the design and at the chosen K
    # of the revisions, then all of them at the chosen K of the design
    if full_sweep:
        swept = [(configuration, k) for configuration in CONFIGURATIONS for k in K_VALUES]
    else:
        swept = [(DESIGN, k) for k in K_VALUES]
        swept += [(configuration, chosen[configuration]) for configuration in CONFIGURATIONS
                  if configuration != DESIGN and chosen[configuration] is not None]
    found = {pair: None for pair in swept}
    burst_sweep(pool, {pair: list(SAMPLE_OFFSETS) for pair in found}, found)
    remaining = [offset for offset in range(SWEEP_OFFSETS) if offset not in SAMPLE_OFFSETS]
    if full_sweep:
        burst_sweep(pool, {pair: remaining for pair in found}, found)
    elif chosen[DESIGN] is not None:
        burst_sweep(pool, {(DESIGN, chosen[DESIGN]): remaining}, found)
    bounds = {pair: found[pair][0] - 1 if found[pair] else EXCESS_LIMIT for pair in found}

    stalled = [pair for pair in found if found[pair] and bounds[pair] >= 0]
    jobs = [(configuration, k, found[configuration, k][1], found[configuration, k][0])
            for configuration, k in stalled]
    starts = dict(zip(stalled, pool.map(stalling_start, jobs)))

    # Bursts of each configuration's bound at every K, one above it at the chosen K
    jobs = []
    for configuration in CONFIGURATIONS:
        k = chosen[configuration]
        if k is not None and found.get((configuration, k)):
            excess, offset = bounds[configuration, k], found[configuration, k][1]
            jobs += [("bursts", other, configuration, excess, offset) for other in K_VALUES]
    k = chosen[DESIGN]
    above = []
    start_bound = None
    if k is not None and found[DESIGN, k]:
        above.append(("bursts", k, DESIGN, bounds[DESIGN, k] + 1, found[DESIGN, k][1]))
        pattern_start = pool.submit(first_stall, (DESIGN, k, [0], EXCESS_LIMIT))
    results = list(pool.map(link_rate, jobs + above))
    if above:
        _, _, best = pattern_start.result()
        start_bound = best[0] - 1 if best else EXCESS_LIMIT
    for (name, other, configuration, _, _), rate in zip(jobs, results):
        rates[configuration, name, other] = rate
    confirm = None
    if above:
        confirm = (rates[DESIGN, "bursts", k] == 100.0, results[-1] < 100.0)
    return rates, chosen, smallest, bounds, found, starts, start_bound, confirm


def format_rate(rate):
    return "100" if rate == 100.0 else f"{rate:.2f}"


def configuration_name(configuration):
    close = "deferred close" if configuration.deferred else "two-cycle double close"
    return f"{configuration.snapshots} snapshot buffers, {configuration.drains} drains, {close}"


def print_tables(rates, chosen, bounds, found, starts):
    for configuration in CONFIGURATIONS:
        labels = dict(cycle_model.CASES)
        k = chosen[configuration]
        if k is not None and found.get((configuration, k)):
            labels["bursts"] = (f"512 beats, staggered bursts of excess {bounds[configuration, k]} "
                                f"at beat {starts[configuration, k]}")
        print()
        print(f"Link rate, beats per 100 clocks, {TABLE_PATTERNS} patterns, "
              f"{configuration_name(configuration)} ({ROLES[configuration]})")
        header = f"{'case':<56}" + "".join(f"{'K=' + str(k):>8}" for k in K_VALUES)
        print(header)
        print("-" * len(header))
        for name in FIXED_CASES + ("bursts",) + EXTRA_CASES:
            line = f"{labels[name]:<56}"
            for k in K_VALUES:
                rate = rates.get((configuration, name, k))
                line += f"{format_rate(rate) if rate is not None else '-':>8}"
            print(line)
        print()
        line = f"{'burst bound, unknowns (worst placement)':<56}"
        for k in K_VALUES:
            bound = bounds.get((configuration, k))
            text = "" if bound is None else bound if bound >= 0 else "-"
            line += f"{text:>8}"
        print(line)
        line = f"{'worst placement, first burst beat in the pattern':<56}"
        for k in K_VALUES:
            start = starts.get((configuration, k))
            text = "" if (configuration, k) not in bounds else "-" if start is None else start
            line += f"{text:>8}"
        print(line)


def print_summary(chosen, smallest, bounds, found, starts, start_bound, full_sweep):
    print()
    if full_sweep:
        print(f"burst placements: all {SWEEP_OFFSETS} offsets at every K")
    else:
        print(f"burst placements: offsets {SAMPLE_OFFSETS[0]}, {SAMPLE_OFFSETS[1]}, ..., "
              f"{SAMPLE_OFFSETS[-1]} at every K of the design and at the chosen K of the "
              f"revisions, all {SWEEP_OFFSETS} at the chosen K of the design")
    k = chosen[DESIGN]
    if k is None:
        print("chosen K: none of", K_VALUES, "sustains every fixed case")
        return
    print(f"chosen K: {k} (smallest from {K_FLOOR} up at 100 in the first four cases)")
    if smallest is not None and smallest < k:
        print(f"K={smallest} also runs the first four cases at 100")
    else:
        print(f"no K below {k} runs the first four cases at 100")
    if found[DESIGN, k]:
        print(f"burst bound at K={k}: {bounds[DESIGN, k]} unknowns (burst from beat "
              f"{starts.get((DESIGN, k))} of a pattern, slice 0 at beat {found[DESIGN, k][1]})")
    else:
        print(f"burst bound at K={k}: no burst shape up to an excess of {EXCESS_LIMIT} stalls")
    print(f"burst bound at K={k} for bursts that start a pattern: {start_bound} unknowns")


# ----------------------------------------------------------------------------
# Slot counts
# ----------------------------------------------------------------------------

def store_run(job):
    name, configuration = job
    counts, ends = cycle_model.store_stream(name)
    return cycle_model.simulate(counts, ends, model.K, checks=True, **configuration._asdict())


def slot_table(pool, slot_counts):
    """The cases and the burst bound at K = 18 for the block with each slot
    count, every burst placement swept, and the store streams."""
    k = model.K
    configurations = [DESIGN._replace(slots=slots) for slots in slot_counts]

    jobs = [(name, k, configuration, 0, 0) for configuration in configurations
            for name in FIXED_CASES + EXTRA_CASES]
    rates = {(configuration, name): rate for (name, _, configuration, _, _), rate
             in zip(jobs, pool.map(link_rate, jobs))}

    # Burst bound over all placements
    found = {(configuration, k): None for configuration in configurations}
    burst_sweep(pool, {pair: list(range(SWEEP_OFFSETS)) for pair in found}, found)
    bounds = {configuration: found[configuration, k][0] - 1 if found[configuration, k]
              else EXCESS_LIMIT for configuration in configurations}
    stalled = [configuration for configuration in configurations if found[configuration, k]]
    jobs = [(configuration, k, found[configuration, k][1], found[configuration, k][0])
            for configuration in stalled]
    starts = dict(zip(stalled, pool.map(stalling_start, jobs)))

    # Bursts at the bound and one above, and bursts that start a pattern
    jobs = [("bursts", k, configuration, bounds[configuration] + step,
             found[configuration, k][1]) for configuration in stalled for step in (0, 1)]
    burst_rates = dict(zip([(job[2], job[3]) for job in jobs], pool.map(link_rate, jobs)))
    pattern_start = {}
    for configuration, _, best in pool.map(first_stall, [(configuration, k, [0], EXCESS_LIMIT)
                                                         for configuration in configurations]):
        pattern_start[configuration] = best[0] - 1 if best else EXCESS_LIMIT

    jobs = [(name, configuration) for name in cycle_model.STORE_STREAMS
            for configuration in configurations]
    streams = dict(zip(jobs, pool.map(store_run, jobs)))

    # Tables
    width = 12
    print()
    print(f"Link rate at K={k}, beats per 100 clocks, {TABLE_PATTERNS} patterns, "
          f"{configuration_name(DESIGN)}")
    header = f"{'case':<56}" + "".join(f"{str(slots) + ' slots':>{width}}" for slots in slot_counts)
    print(header)
    print("-" * len(header))
    for name in FIXED_CASES + EXTRA_CASES:
        print(f"{cycle_model.CASES[name]:<56}"
              + "".join(f"{format_rate(rates[configuration, name]):>{width}}"
                        for configuration in configurations))
    rows = (
        ("burst bound, unknowns (worst placement)",
         lambda c: bounds[c]),
        ("worst placement, first burst beat in the pattern",
         lambda c: starts.get(c, "-")),
        ("bursts at the bound, rate",
         lambda c: format_rate(burst_rates[c, bounds[c]]) if c in stalled else "-"),
        ("bursts one above the bound, rate",
         lambda c: format_rate(burst_rates[c, bounds[c] + 1]) if c in stalled else "-"),
        ("burst bound for bursts that start a pattern",
         lambda c: pattern_start[c]),
    )
    print()
    for label, value in rows:
        print(f"{label:<56}" + "".join(f"{value(c)!s:>{width}}" for c in configurations))

    print()
    print(f"Store streams at K={k}: first cycle with chan_ready low, counted from the first "
          f"beat, cycles low and peak slots")
    header = f"{'stream':<56}" + "".join(f"{str(slots) + ' slots':>{width + 4}}"
                                         for slots in slot_counts)
    print(header)
    print("-" * len(header))
    for name in cycle_model.STORE_STREAMS:
        line = f"{cycle_model.STORE_CASES[name]:<56}"
        for configuration in configurations:
            result = streams[name, configuration]
            first = "none" if result.first_stall is None else result.first_stall
            line += f"{f'{first}, {len(result.ready_low)}, {result.slots_peak}':>{width + 4}}"
        print(line)
    print()
    print(f"burst placements: all {SWEEP_OFFSETS} offsets of slice 0")

    confirmed = all(burst_rates[c, bounds[c]] == 100.0 and burst_rates[c, bounds[c] + 1] < 100.0
                    for c in stalled)
    return confirmed


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Self-test the models and measure throughput.")
    parser.add_argument("--break", dest="fault", choices=("forward", "clear"),
                        help="run the self-test on a faulty pipelined eliminator")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--self-test-only", action="store_true")
    parser.add_argument("--full-sweep", action="store_true",
                        help="try all burst placements at every K and in every configuration")
    parser.add_argument("--slots", type=int, nargs="+", metavar="N",
                        help="only the cases and burst bound at K = 18 with N slots a slice")
    args = parser.parse_args()
    for slots in args.slots or ():
        if slots <= 0 or slots * model.ROWS % model.WORDS:
            parser.error(f"{slots} slots do not fill whole macros of {model.WORDS} words")

    started = time.time()
    check, rows, back_to_back = self_test(args.fault)
    print(f"self-test: {check.passed} checks passed, {len(check.failures)} failed, "
          f"{rows} eliminator rows, {back_to_back} back-to-back batch starts "
          f"({time.time() - started:.1f} s)")
    for failure in check.failures:
        print(f"  FAIL {failure}")
    if check.failures:
        return 1
    if args.self_test_only:
        return 0

    if args.slots:
        with ProcessPoolExecutor(max_workers=args.jobs) as pool:
            try:
                confirmed = slot_table(pool, args.slots)
            except RuntimeError as error:
                print(f"FAIL {error}")
                return 1
        print(f"\ntotal {time.time() - started:.1f} s")
        if not confirmed:
            print(f"FAIL burst bound not confirmed on {TABLE_PATTERNS} patterns")
            return 1
        return 0

    try:
        with ProcessPoolExecutor(max_workers=args.jobs) as pool:
            rates, chosen, smallest, bounds, found, starts, start_bound, confirm = \
                throughput(pool, args.full_sweep)
    except RuntimeError as error:
        print(f"FAIL {error}")
        return 1
    print_tables(rates, chosen, bounds, found, starts)
    print_summary(chosen, smallest, bounds, found, starts, start_bound, args.full_sweep)
    print(f"\ntotal {time.time() - started:.1f} s")

    if chosen[DESIGN] is None:
        print("FAIL no K sustains the fixed cases")
        return 1
    if confirm is None or not all(confirm):
        print(f"FAIL burst bound not confirmed on {TABLE_PATTERNS} patterns: {confirm}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
