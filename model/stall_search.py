#!/usr/bin/env python3
# ============================================================================
# stall_search.py     local search for low-excess stalling streams
# ============================================================================

import argparse
import os
import random
import sys
from concurrent.futures import ProcessPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cycle_model

LENGTH        = cycle_model.PATTERN_BEATS
PATTERNS      = 64
FIXED_STARTS  = 6
BURST_BEATS   = (478, 479, 480, 481, 482)
EXCESS_LIMIT  = 192


def stalls(pattern, k):
    """True if one slice with the pattern repeated without end stalls the link.
    Slices that never stall take one beat a cycle, so the slices of a stream
    can be judged one at a time."""
    ends = ([False] * (LENGTH - 1) + [True]) * PATTERNS
    result = cycle_model.simulate([pattern * PATTERNS], ends, k,
                                  stop_on_stall=True, period=LENGTH)
    if not result.stalls and result.repeat is None:
        raise RuntimeError(f"no stall and no repeated state in {PATTERNS} patterns")
    return result.stalls > 0


# ----------------------------------------------------------------------------
# Starting patterns
# ----------------------------------------------------------------------------

def stalling_burst(k, beat):
    for excess in range(EXCESS_LIMIT + 1):
        pattern = cycle_model.rotated_bursts(LENGTH, excess, beat)
        if stalls(pattern, k):
            return pattern
    return None


def start_pattern(index, k, rng):
    """The late close cluster, bursts from the beats before the pattern end,
    then bursts from random beats, each at its smallest stalling excess."""
    if index == 0:
        return "ninth case", cycle_model.case_stream("late", 1)[0][0]
    if index < FIXED_STARTS:
        beat = BURST_BEATS[index - 1]
    else:
        beat = rng.randrange(LENGTH)
    return f"bursts from beat {beat}", stalling_burst(k, beat)


# ----------------------------------------------------------------------------
# Search
# ----------------------------------------------------------------------------

def mutate(rng, pattern):
    """Move, shift or drop one to three unknowns, at most two a beat."""
    pattern = list(pattern)
    for _ in range(rng.choice((1, 1, 1, 2, 3))):
        source = rng.choice([beat for beat in range(LENGTH) if pattern[beat]])
        move = rng.random()
        if move < 0.3:
            target = rng.randrange(LENGTH)
        elif move < 0.8:
            target = (source + rng.choice((-3, -2, -1, 1, 2, 3))) % LENGTH
        else:
            target = None
        if target is None:
            pattern[source] -= 1
        elif pattern[target] < 2:
            pattern[source] -= 1
            pattern[target] += 1
    return pattern


def search(job):
    index, k, steps, seed = job
    rng = random.Random(seed * 1000 + index)
    name, best = start_pattern(index, k, rng)
    if best is None:
        return index, name, None, None, None
    first = best_excess = cycle_model.stream_excess(best)
    for _ in range(steps):
        candidate = mutate(rng, best)
        if sum(candidate) > LENGTH // 2:
            continue
        excess = cycle_model.stream_excess(candidate)
        if excess <= best_excess and stalls(candidate, k):
            best, best_excess = candidate, excess
    return index, name, first, best_excess, best


def worst_window(pattern):
    best = (0.0, 0, 0)
    for start in range(LENGTH):
        unknowns = 0
        for width in range(1, LENGTH + 1):
            unknowns += pattern[(start + width - 1) % LENGTH]
            if unknowns - width / 2 > best[0]:
                best = (unknowns - width / 2, start, width)
    return best


def main():
    parser = argparse.ArgumentParser(
        description="Search for the stalling stream of smallest excess with the block's defaults.")
    parser.add_argument("--k", type=int, default=18)
    parser.add_argument("--starts", type=int, default=8)
    parser.add_argument("--steps", type=int, default=5000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    jobs = [(index, args.k, args.steps, args.seed) for index in range(args.starts)]
    try:
        with ProcessPoolExecutor(max_workers=args.jobs) as pool:
            results = list(pool.map(search, jobs))
    except RuntimeError as error:
        print(f"FAIL {error}")
        return 1

    found = [result for result in results if result[4] is not None]
    for index, name, first, last, _ in results:
        if last is None:
            print(f"start {index:2d}  {name:<34}  no stall up to an excess of "
                  f"{EXCESS_LIMIT}")
        else:
            print(f"start {index:2d}  {name:<34}  excess {first:5.1f} -> {last:5.1f}")
    if not found:
        print("FAIL no starting pattern stalls")
        return 1

    _, name, _, excess, pattern = min(found, key=lambda result: (result[3], result[0]))
    _, start, width = worst_window(pattern)
    print(f"\nsmallest stalling excess at K={args.k}: {excess} (from the {name}), "
          f"{sum(pattern)} unknowns a pattern")
    print(f"worst window: beats {start} to {start + width - 1}")
    print("pairs on beats", [beat for beat in range(LENGTH) if pattern[beat] == 2])
    return 0


if __name__ == "__main__":
    sys.exit(main())
