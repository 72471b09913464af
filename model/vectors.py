#!/usr/bin/env python3
# ============================================================================
# vectors.py          beat streams with expected run results
# ============================================================================

import argparse
import random
import sys

import xmisr_model as model

MAX_BEATS = 200_000


def random_slice_flags(rng, count):
    flags = 0
    for channel in rng.sample(range(model.CHANNELS), count):
        flags |= 1 << channel
    return flags


def make_beats(case, patterns, length, k, x_rate, rng):
    beats = []
    overflow_beat = rng.randrange(patterns * length) if case == "overflow" else None
    overflow_slice = rng.randrange(model.SLICES)
    for number in range(patterns * length):
        position = number % length
        data = rng.getrandbits(128)
        xflag = 0
        for slice_index in range(model.SLICES):
            if case == "workload":
                part = random_slice_flags(rng, 1) if position % 2 == 0 else 0
            else:
                part = 0
                for channel in range(model.CHANNELS):
                    if rng.random() < x_rate:
                        part |= 1 << channel
            if number == overflow_beat and slice_index == overflow_slice:
                part = random_slice_flags(rng, min(model.CHANNELS, k + 2))
            xflag |= part << (32 * slice_index)
        beats.append((data, xflag, position == length - 1))
    return beats


def write_vectors(out, args, beats, goldens, result):
    out.write(f"# case {args.case} seed {args.seed}\n")
    out.write(f"k          {args.k}\n")
    out.write(f"patterns   {args.patterns}\n")
    for slice_index, golden in enumerate(goldens):
        out.write(f"golden     {slice_index}  {golden:08x}\n")
    for data, xflag, pattern_end in beats:
        out.write(f"beat       {data:032x}  {xflag:032x}  {int(pattern_end)}\n")
    for slice_index, acc in enumerate(result.accumulators):
        out.write(f"acc        {slice_index}  {acc:08x}\n")
    for slice_index, flag in enumerate(result.xovf):
        out.write(f"xovf       {slice_index}  {int(flag)}\n")
    for word in sorted(result.log):
        out.write(f"log        {word:3d}  {result.log[word]:08x}\n")
    out.write(f"log_count  {result.log_count}\n")
    out.write(f"log_full   {int(result.log_full)}\n")
    out.write(f"done       {int(result.done)}\n")
    out.write(f"pass       {int(result.passed)}\n")


def main():
    parser = argparse.ArgumentParser(description="Write a beat stream and its expected results.")
    parser.add_argument("--case", choices=("random", "workload", "overflow"), default="random")
    parser.add_argument("--patterns", type=int, default=2)
    parser.add_argument("--length", type=int, default=64, help="beats a pattern")
    parser.add_argument("--k", type=int, default=model.K)
    parser.add_argument("--x-rate", type=float, default=0.02, help="X probability a channel")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--fail", action="store_true", help="flip bit 0 of GOLDEN0")
    parser.add_argument("-o", "--output", default="-")
    args = parser.parse_args()

    if args.patterns < 1 or args.length < 1:
        parser.error("patterns and length must be at least 1")
    if args.patterns * args.length > MAX_BEATS:
        parser.error(f"more than {MAX_BEATS} beats")

    rng = random.Random(args.seed)
    beats = make_beats(args.case, args.patterns, args.length, args.k, args.x_rate, rng)

    # Goldens are the expected signatures, so the run passes unless --fail
    reference = model.run(args.patterns, [0] * model.SLICES, beats, args.k)
    goldens = list(reference.accumulators)
    if args.fail:
        goldens[0] ^= 1
    result = model.run(args.patterns, goldens, beats, args.k)

    if args.output == "-":
        write_vectors(sys.stdout, args, beats, goldens, result)
    else:
        with open(args.output, "w") as out:
            write_vectors(out, args, beats, goldens, result)


if __name__ == "__main__":
    main()
