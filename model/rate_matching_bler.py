#!/usr/bin/env python3
# ----------------------------------------------------------------------
# rate_matching_bler.py
# Block error rate of both rate matchings
# ----------------------------------------------------------------------
import argparse
import multiprocessing
import sys
import time
from dataclasses import dataclass

import numpy as np

import gen_cases
import teq_channel as channel
import teq_model as model

MAX_WORKERS = 3


@dataclass(frozen=True)
class Point:
    bits: int
    k_len: int
    snr: float
    iterations: int
    dispersive: int = 0
    flat: bool = False


# ----------------------------------------------------------------------
# Points
# ----------------------------------------------------------------------
# The specification's target: 32QAM at K = 2048 with four iterations on
# the workload's channel, at the SNR of section 6.1.
TARGET = Point(5, 2048, gen_cases.TARGET_SNR, 4)
TARGET_RATE = 0.10
TARGET_BLOCKS = 200
TARGET_SEED = 30000
COMPARE_SEED = 40000
LIMIT_SEED = 50000

# Decoding limits of section 6.1, by modulation over K.
LIMIT_SNR = {4: 18.0, 5: gen_cases.TARGET_SNR}
LIMIT_K = {4: [640, 900, 1200, 1500, 1800, 1855], 5: [800, 1024, 1280, 1536, 1792, 2048]}


def bench_points():
    """Every modulation, K, SNR, iteration count and channel of release 1.0's cases."""
    points = []
    for plan in gen_cases.CASES:
        for set_plan in plan.sets:
            point = Point(set_plan.bits, set_plan.k_len, set_plan.snr, set_plan.iterations, plan.dispersive)
            if point not in points:
                points.append(point)
    return points


def limit_points():
    points = []
    for bits, k_values in LIMIT_K.items():
        for k_len in k_values:
            points.append(Point(bits, k_len, LIMIT_SNR[bits], 4))
            points.append(Point(bits, k_len, LIMIT_SNR[bits], 4, flat=True))
    return points


# ----------------------------------------------------------------------
# One block
# ----------------------------------------------------------------------
# A block's seed fixes its information bits, taps and noise, which the
# channel draws in the same order under either mapping, so both mappings
# see the same channel and noise.
def run_one(job):
    point, seed, mapping = job
    table = channel.turbo_interleaver(point.k_len)
    config = model.make_config(point.bits, point.k_len, table, iterations=point.iterations,
                               dshift=gen_cases.metric_shift(point.bits, point.snr), mapping=mapping)
    rng = np.random.default_rng(seed)
    sent = channel.make_block(rng, point.bits, point.k_len, table, point.snr, dispersive=point.dispersive,
                              mapping=mapping, flat=point.flat)
    block = model.Block(bits=point.bits, set_index=0, tag=0,
                        taps=[b["taps"] for b in sent["bursts"]],
                        samples=[b["samples"] for b in sent["bursts"]])
    result = model.run_block(block, config)
    errors = sum(a != b for a, b in zip(result["decisions"][-1], sent["info"]))
    isi = any(tap != (0, 0) for b in sent["bursts"] for tap in b["taps"][1:])
    return job, errors, isi


def modulation(bits):
    return "32QAM" if bits == 5 else "16QAM"


def channel_name(point):
    if point.flat:
        return "h0 alone"
    return "short" if point.dispersive == 0 else f"{point.dispersive} dispersive"


def run_jobs(jobs, workers):
    start = time.time()
    results = {}
    with multiprocessing.Pool(workers) as pool:
        for done, (job, errors, isi) in enumerate(pool.imap_unordered(run_one, jobs), 1):
            results[job] = (errors, isi)
            if done % 100 == 0:
                print(f"  {done} of {len(jobs)} blocks, {time.time() - start:.0f} s", flush=True)
    return results, time.time() - start


def tally(results, point, seeds, mapping):
    runs = [results[(point, seed, mapping)] for seed in seeds]
    return sum(errors > 0 for errors, _ in runs), sum(errors for errors, _ in runs)


def only_failed(results, point, seeds, mapping, other):
    """Blocks that fail under one mapping and decode under the other."""
    return sum(results[(point, seed, mapping)][0] > 0 and results[(point, seed, other)][0] == 0 for seed in seeds)


# ----------------------------------------------------------------------
# Target and bench points
# ----------------------------------------------------------------------
def target_run(args):
    target_seeds = [TARGET_SEED + b for b in range(args.blocks)]
    jobs = [(TARGET, seed, mapping) for mapping in model.MAPPINGS for seed in target_seeds]
    points = bench_points()
    compare_seeds = {}
    for index, point in enumerate(points):
        compare_seeds[point] = [COMPARE_SEED + 1000 * index + b for b in range(args.compare_blocks)]
        jobs += [(point, seed, mapping) for mapping in model.MAPPINGS for seed in compare_seeds[point]]
    results, elapsed = run_jobs(jobs, args.workers)
    misses = []

    print()
    print(f"Target: {modulation(TARGET.bits)}, K = {TARGET.k_len}, {TARGET.iterations} iterations, "
          f"{channel_name(TARGET)} channel, SNR {TARGET.snr:g} dB, {args.blocks} blocks "
          f"(seeds {target_seeds[0]} to {target_seeds[-1]})")
    print(f"{'mapping':8s}  {'failed':>7s}  {'BLER':>7s}  {'bit errors':>10s}")
    failed = {}
    for mapping in model.MAPPINGS:
        failed[mapping], bit_errors = tally(results, TARGET, target_seeds, mapping)
        print(f"{mapping:8s}  {failed[mapping]:7d}  {failed[mapping] / args.blocks:7.1%}  {bit_errors:10d}")
    if args.blocks < TARGET_BLOCKS:
        misses.append(f"target run on {args.blocks} blocks, fewer than {TARGET_BLOCKS}")
    if failed["1.1"] > TARGET_RATE * args.blocks:
        misses.append(f"1.1 BLER {failed['1.1'] / args.blocks:.1%} above {TARGET_RATE:.0%}")
    if failed["1.0"] < args.blocks:
        misses.append(f"1.0 decoded {args.blocks - failed['1.0']} of {args.blocks} blocks")

    # A tap after h0 keeps its ISI through the first pass (specification
    # section 4.2), so the failures are split by the block's channel.
    for isi, name in ((True, "with a tap after h0 in some burst"), (False, "with h0 alone in every burst")):
        group = [seed for seed in target_seeds if results[(TARGET, seed, "1.1")][1] == isi]
        if group:
            count, _ = tally(results, TARGET, group, "1.1")
            print(f"1.1 on the {len(group)} blocks {name}: {count} failed ({count / len(group):.1%})")

    print()
    print(f"Bench points, {args.compare_blocks} blocks each on the same seeds for both mappings")
    print("(only 1.0 and only 1.1 count the blocks that fail under that mapping alone)")
    print(f"{'mode':5s}  {'K':>4s}  {'SNR':>4s}  {'it.':>3s}  {'channel':12s}  {'1.0 failed':>10s}  "
          f"{'1.1 failed':>10s}  {'only 1.0':>8s}  {'only 1.1':>8s}  {'1.0 bits':>8s}  {'1.1 bits':>8s}  result")
    for point in points:
        seeds = compare_seeds[point]
        old_failed, old_bits = tally(results, point, seeds, "1.0")
        new_failed, new_bits = tally(results, point, seeds, "1.1")
        lost = new_failed > old_failed
        print(f"{modulation(point.bits):5s}  {point.k_len:4d}  {point.snr:4g}  {point.iterations:3d}  "
              f"{channel_name(point):12s}  {old_failed:10d}  {new_failed:10d}  "
              f"{only_failed(results, point, seeds, '1.0', '1.1'):8d}  "
              f"{only_failed(results, point, seeds, '1.1', '1.0'):8d}  {old_bits:8d}  "
              f"{new_bits:8d}  {'1.1 loses' if lost else 'ok'}")
        if lost:
            misses.append(f"1.1 loses at {modulation(point.bits)} K = {point.k_len}, {point.snr:g} dB")
    print()
    print(f"{len(jobs)} blocks in {elapsed:.0f} s on {args.workers} processes")
    return misses


# ----------------------------------------------------------------------
# Decoding limits
# ----------------------------------------------------------------------
def limits_run(args):
    points = limit_points()
    seeds = {}
    jobs = []
    for point in points:
        index = LIMIT_K[point.bits].index(point.k_len)
        seeds[point] = [LIMIT_SEED + 10000 * (point.bits - 4) + 1000 * index + b for b in range(args.limit_blocks)]
        mappings = model.MAPPINGS if not point.flat else ("1.1",)
        jobs += [(point, seed, mapping) for mapping in mappings for seed in seeds[point]]
    results, elapsed = run_jobs(jobs, args.workers)

    print()
    print(f"Decoding limits, 4 iterations, {args.limit_blocks} blocks each; the flat channel takes the same "
          f"seeds with h0 alone")
    print(f"{'mode':5s}  {'K':>4s}  {'SNR':>4s}  {'1.0 short':>9s}  {'1.1 short':>9s}  {'1.1 h0 alone':>12s}")
    for point in points:
        if point.flat:
            continue
        flat = Point(point.bits, point.k_len, point.snr, point.iterations, flat=True)
        old, _ = tally(results, point, seeds[point], "1.0")
        new, _ = tally(results, point, seeds[point], "1.1")
        alone, _ = tally(results, flat, seeds[flat], "1.1")
        blocks = args.limit_blocks
        print(f"{modulation(point.bits):5s}  {point.k_len:4d}  {point.snr:4g}  {old / blocks:9.0%}  "
              f"{new / blocks:9.0%}  {alone / blocks:12.0%}")
    print()
    print(f"{len(jobs)} blocks in {elapsed:.0f} s on {args.workers} processes")


def main():
    parser = argparse.ArgumentParser(description="Block error rate of release 1.0's and 1.1's rate matching.")
    parser.add_argument("--blocks", type=int, default=TARGET_BLOCKS, help="blocks of the K = 2048 target")
    parser.add_argument("--compare-blocks", type=int, default=100, help="blocks at each bench point")
    parser.add_argument("--limits", action="store_true", help="the decoding limits instead of the target")
    parser.add_argument("--limit-blocks", type=int, default=40, help="blocks at each limit point")
    parser.add_argument("--workers", type=int, default=MAX_WORKERS, help=f"worker processes, at most {MAX_WORKERS}")
    args = parser.parse_args()
    if not 1 <= args.workers <= MAX_WORKERS:
        sys.exit(f"--workers must lie between 1 and {MAX_WORKERS}")
    if min(args.blocks, args.compare_blocks, args.limit_blocks) < 1:
        sys.exit("block counts must be at least 1")

    if args.limits:
        limits_run(args)
        print("limits measured, no target judged")
        return 0
    misses = target_run(args)
    for miss in misses:
        print(f"MISS {miss}")
    print("BLER PASS" if not misses else "BLER FAIL")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
