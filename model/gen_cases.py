#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gen_cases.py
# Testbench cases from the channel and the block model
# ----------------------------------------------------------------------
import argparse
import math
import sys
import time
from dataclasses import dataclass, replace
from pathlib import Path

import numpy as np

import teq_channel as channel
import teq_model as model

COMMAND = "python3 model/gen_cases.py"
CASE_DIRECTORY = Path(__file__).resolve().parent.parent / "tests" / "cases"
CASE_DIRECTORY_11 = CASE_DIRECTORY / "rm11"

# ----------------------------------------------------------------------
# APB map
# ----------------------------------------------------------------------
TABLE_ADDR = 0x020
TABLE_DATA = (0x024, 0x028, 0x02C, 0x030)
TABLE_WRITE = 0x034
SET_FIRST = 0x100
SET_STRIDE = 0x20
SET_CTRL = 0x00
SET_CODE = 0x04
SET_RATE = 0x08
SET_JP1 = 0x0C
SET_JP2 = 0x10
SET_JTAIL = 0x14

# ----------------------------------------------------------------------
# Case plans
# ----------------------------------------------------------------------
@dataclass
class SetPlan:
    index: int
    bits: int
    k_len: int
    base: int
    snr: float
    iterations: int = 4
    paired: bool = False


@dataclass
class BlockPlan:
    set_index: int
    tag: int


@dataclass
class CasePlan:
    name: str
    seed: int
    summary: str
    sets: list
    blocks: list
    dispersive: int = 0
    memory: bool = False
    junk: bool = False
    note: str = ""
    flat: bool = False


# SNR is Es/N0 of the received symbol. The workload runs at the lowest
# 32QAM SNR of the bench, where K = 800 still needs the iterations.
# A dispersive burst leaves ISI that the first pass cannot cancel, so only
# cases at high SNR, or whose decoding is not the point, carry one.
UNDECODABLE = ("At K = 2048 a 32QAM block leaves 62% of the systematic bits untransmitted and does not "
               "decode at any SNR, so the expected words differ from the sent bits.")

CASES = [
    CasePlan("workload", 101, "sustained 32QAM load at the lowest SNR of the bench, two blocks back to back",
             [SetPlan(0, 5, 2048, 0, 18.0)], [BlockPlan(0, 0xC1), BlockPlan(0, 0xC2)], note=UNDECODABLE),
    CasePlan("qam16", 502, "16QAM at medium SNR",
             [SetPlan(1, 4, 700, 40, 11.0)], [BlockPlan(1, 0x16)]),
    CasePlan("qam32", 103, "32QAM at medium SNR",
             [SetPlan(3, 5, 800, 100, 19.0)], [BlockPlan(3, 0x32)]),
    CasePlan("saturate", 104, "32QAM at very high SNR, so channel values and extrinsics reach full scale",
             [SetPlan(2, 5, 800, 7, 40.0)], [BlockPlan(2, 0x7F)], dispersive=1),
    CasePlan("fullk", 505, "32QAM at K = 2048 with one iteration, checking the decoder-side memories afterwards",
             [SetPlan(0, 5, 2048, 64, 26.0, iterations=1)], [BlockPlan(0, 0xF0)], dispersive=4, memory=True,
             note=UNDECODABLE),
    CasePlan("fullk_iter", 507, "32QAM at K = 2048 with two iterations, checking the decoder-side memories afterwards, "
             "so that the second equalizer pass's a-priori path shows in them",
             [SetPlan(0, 5, 2048, 64, 26.0, iterations=2)], [BlockPlan(0, 0xF2)], dispersive=4, memory=True,
             note=UNDECODABLE),
    CasePlan("mixed", 206, "three blocks of different modulation, K, configuration set and table",
             [SetPlan(1, 4, 640, 0, 13.0), SetPlan(2, 5, 900, 132, 20.0),
              SetPlan(3, 5, 800, 59, 19.0, paired=True)],
             [BlockPlan(1, 0x3C), BlockPlan(2, 0xA5), BlockPlan(3, 0x5E)], junk=True),
]

# Release 1.1's cases are release 1.0's, with the same seeds, SNRs and
# channels, under the new rate matching, and three more. A new case's
# seed is its K. k2048 runs at the SNR of the block error rate target
# (specification section 6.1) on a channel of h0 alone, the condition
# under which a 32QAM block at K = 2048 decodes. k1800 and k1855 have the
# saturated step (design review E1), and two iterations, so that their
# memory listings hold the a-priori values of the copy phase as well.
TARGET_SNR = 22.0
NEW_CASES = [
    CasePlan("k2048", 2048, "32QAM at K = 2048 with four iterations, which decodes under release 1.1's rate matching",
             [SetPlan(0, 5, 2048, 0, TARGET_SNR)], [BlockPlan(0, 0xB1)], flat=True),
    CasePlan("k1800", 1800, "16QAM at K = 1800 with two iterations and the saturated step, checking the "
             "decoder-side memories afterwards",
             [SetPlan(1, 4, 1800, 64, TARGET_SNR, iterations=2)], [BlockPlan(1, 0xE1)], memory=True, flat=True),
    CasePlan("k1855", 1855, "16QAM at K = 1855 with two iterations and the saturated step, a single parity bit "
             "sent, checking the decoder-side memories afterwards",
             [SetPlan(2, 4, 1855, 64, TARGET_SNR, iterations=2)], [BlockPlan(2, 0xE7)], memory=True, flat=True),
]
CASES_11 = [replace(plan, note="") for plan in CASES] + NEW_CASES
RELEASES = {"1.0": (CASES, CASE_DIRECTORY), "1.1": (CASES_11, CASE_DIRECTORY_11)}


# A table whose entries 2a and 2a + 1 name the two values of one pair in
# one extrinsic word, so that consecutive write-backs of the second
# half-iteration land in the same bank word. Any permutation is a valid
# table, and the standard's never does this.
def paired_table(k_len, rng):
    order = rng.permutation(k_len // 2)
    table = []
    for pair in order:
        table += [2 * int(pair), 2 * int(pair) + 1]
    return table


# A table whose second half-iteration reads meet its write-backs on one
# bank word, with the write-backs of steps 2a and 2a + 1 in one word, so
# that a write held by a read is followed by a write to the same word.
# The decoder reads step i in issue slot t (windows in ascending order,
# each from its top step down) and writes back step t - 110 in the same
# cycle (doc/decoder.rst). An odd step takes a value of the word that
# its slot writes, and the even step below it, issued next, the same
# word.
def colliding_table(k_len, rng):
    table = [None] * k_len
    unused = {}
    for value in range(k_len):
        unused.setdefault(value >> 3, []).append(value)
    free = set(range(k_len))
    for slot in range(32 * ((k_len + 34) // 32)):
        step = 32 * (slot >> 5) + 31 - (slot & 31)
        if step >= k_len:
            continue
        written = slot - 110
        word = None
        if step % 2 == 0 and step + 1 < k_len and table[step + 1] is not None:
            word = table[step + 1] >> 3
        elif 0 <= written < k_len and table[written] is not None:
            word = table[written] >> 3
        if word is not None and unused[word]:
            choice = int(rng.choice(unused[word]))
        else:
            choice = int(rng.choice(sorted(free)))
        table[step] = choice
        free.discard(choice)
        unused[choice >> 3].remove(choice)
    return table


def metric_shift(bits, snr):
    # D is 4 |r - y|^2 in sample units and the log-likelihood ratio is
    # |r - y|^2 / (2 sigma^2), so a decoder-side value counts 4 sigma^2 /
    # 2^dshift units per nat (sigma^2 per axis, sample rounding included).
    # dshift is set near one unit per nat, which leaves the 5-bit channel
    # values 15 nats of range and decoded best at the SNRs of these cases.
    energy = 2 * channel.SAMPLE_RMS[bits] ** 2
    sigma2 = energy / (2 * 10 ** (snr / 10)) + 1 / 12
    return max(0, min(15, round(math.log2(4 * sigma2))))


# ----------------------------------------------------------------------
# Stream words
# ----------------------------------------------------------------------
def pack_values(values):
    word = 0
    for v, (real, imag) in enumerate(values):
        word |= ((real & 31) | ((imag & 31) << 5)) << (10 * v)
    return word


def sample_words(block, rng, junk):
    """157 stream words of one block, each with smp_first in bit 40."""
    header = int(block.bits == 5) | (block.set_index << 1) | (block.tag << 8)
    if junk:
        header |= int(rng.integers(0, 32)) << 3
        header |= int(rng.integers(0, 1 << 24)) << 16
    words = [(1 << 40) | header]
    for burst in range(4):
        taps = block.taps[burst]
        spare = [(0, 0), (0, 0)]
        if junk:
            spare = [tuple(int(x) for x in rng.integers(-16, 16, 2)) for _ in range(2)]
        words.append(pack_values(taps[0:4]))
        words.append(pack_values(taps[4:6] + spare))
        samples = block.samples[burst]
        for w in range(37):
            words.append(pack_values(samples[4 * w:4 * w + 4]))
    assert len(words) == 157
    return words


def decoded_lines(words):
    lines = []
    for i, word in enumerate(words):
        first = int(i == 0)
        last = int(i == len(words) - 1)
        lines.append((first << 33) | (last << 32) | word)
    return lines


def apb_writes(sets, configs):
    writes = []
    for plan in sets:
        config = configs[plan.index]
        writes.append((TABLE_ADDR, plan.base))
        for word in model.table_words(config.table):
            for part, address in enumerate(TABLE_DATA):
                writes.append((address, (word >> (32 * part)) & 0xFFFFFFFF))
            writes.append((TABLE_WRITE, 0))
    for plan in sets:
        config = configs[plan.index]
        offset = SET_FIRST + SET_STRIDE * plan.index
        writes.append((offset + SET_CODE, config.k_len | (plan.base << 16)))
        writes.append((offset + SET_RATE, config.rm_step))
        writes.append((offset + SET_JP1, config.j_p1))
        writes.append((offset + SET_JP2, config.j_p2))
        writes.append((offset + SET_JTAIL, config.j_tail))
    for plan in sets:
        config = configs[plan.index]
        offset = SET_FIRST + SET_STRIDE * plan.index
        control = 0x3 | ((config.iterations - 1) << 2) | (config.dshift << 4)
        writes.append((offset + SET_CTRL, control))
    return writes


# ----------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------
def header(name, what):
    return [f"// {name}: {what}",
            f"// generated by {COMMAND}, do not edit"]


def write_hex(path, name, what, lines, digits):
    text = header(name, what) + [f"{line:0{digits}X}" for line in lines] + ["F" * digits]
    path.write_text("\n".join(text) + "\n")


def describe(plan, configs, results, clipped, taps_used, mapping):
    lines = [f"{plan.name}: {plan.summary}.",
             f"Generated by {COMMAND} (seed {plan.seed}), do not edit."]
    if mapping == "1.1":
        lines.append("Rate matching of release 1.1: systematic bits first, step with F = 8, saturated.")
    lines.append("")
    for set_plan in plan.sets:
        config = configs[set_plan.index]
        modulation = "32QAM" if set_plan.bits == 5 else "16QAM"
        lines.append(f"set {set_plan.index}: {modulation}, K = {config.k_len}, table base {set_plan.base}, "
                     f"iterations {config.iterations}, dshift {config.dshift}, SNR {set_plan.snr:g} dB, "
                     f"rm_step {config.rm_step}, j_p1 {config.j_p1}, j_p2 {config.j_p2}, j_tail {config.j_tail}")
    lines.append("")
    for block, result in zip(plan.blocks, results):
        errors = ", ".join(f"{e}" for e in result["errors"])
        lines.append(f"block tag 0x{block.tag:02X} on set {block.set_index}: bit errors after each iteration {errors}")
    channel_text = {0: "every burst short", 1: "burst 3 dispersive, the others short",
                    4: "every burst dispersive"}.get(plan.dispersive,
                                                     f"bursts {4 - plan.dispersive} to 3 dispersive, the others short")
    if plan.flat:
        channel_text = "h0 alone in every burst"
    lines.append(f"channel: {channel_text}; nonzero taps h0..h5 over the bursts {taps_used}; "
                 f"{clipped} clipped sample parts")
    if plan.note:
        lines.append(plan.note)
    if mapping == "1.1":
        for block, result in zip(plan.blocks, results):
            if result["errors"][-1]:
                lines.append(f"Block tag 0x{block.tag:02X} does not decode, so its expected words differ from the "
                             f"sent bits{result['cause']}.")
    if plan.junk:
        lines.append("Ignored header bits and the unused values of every second tap word carry random data.")
    if plan.memory:
        lines.append("NAME.mem.hex holds u_sys_ram, u_par1_ram, u_par2_ram, u_ext_ram0, u_ext_ram1 and u_apr_ram "
                     "after the block. Bits 63:56 of the u_ext_ram words are never written by a block and are "
                     "given as 0.")
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------
# Case run
# ----------------------------------------------------------------------
def isi_cause(block):
    """Bursts that keep taps the first pass cannot cancel, as a clause."""
    bursts = [str(b) for b, taps in enumerate(block.taps) if any(tap != (0, 0) for tap in taps[1:])]
    if not bursts:
        return ""
    return f" (burst{'s' if len(bursts) > 1 else ''} {', '.join(bursts)} with taps after h0 that the first pass " \
           f"does not cancel)"


def make_case(plan, directory, mapping="1.0"):
    rng = np.random.default_rng(plan.seed)
    configs = {}
    for set_plan in plan.sets:
        if set_plan.paired:
            table = colliding_table(set_plan.k_len, np.random.default_rng(plan.seed + set_plan.index))
        else:
            table = channel.turbo_interleaver(set_plan.k_len)
        configs[set_plan.index] = model.make_config(set_plan.bits, set_plan.k_len, table,
                                                    iterations=set_plan.iterations,
                                                    dshift=metric_shift(set_plan.bits, set_plan.snr),
                                                    base=set_plan.base, mapping=mapping)
    set_plans = {s.index: s for s in plan.sets}

    memories = model.Memories()
    stream = []
    decoded = []
    results = []
    clipped = 0
    taps_used = [0] * 6
    for block_plan in plan.blocks:
        set_plan = set_plans[block_plan.set_index]
        config = configs[block_plan.set_index]
        sent = channel.make_block(rng, set_plan.bits, set_plan.k_len, config.table, set_plan.snr,
                                  dispersive=plan.dispersive, mapping=mapping, flat=plan.flat)
        block = model.Block(bits=set_plan.bits, set_index=block_plan.set_index, tag=block_plan.tag,
                            taps=[b["taps"] for b in sent["bursts"]],
                            samples=[b["samples"] for b in sent["bursts"]])
        result = model.run_block(block, config, memories)
        result["errors"] = [sum(a != b for a, b in zip(hard, sent["info"])) for hard in result["decisions"]]
        result["cause"] = isi_cause(block)
        results.append(result)
        clipped += sent["clipped"]
        for taps in block.taps:
            for i, tap in enumerate(taps):
                taps_used[i] += tap != (0, 0)
        stream += sample_words(block, rng, plan.junk)
        decoded += decoded_lines(result["words"])

    name = plan.name
    write_hex(directory / f"{name}.apb.hex", name, "APB writes, address[11:0] then data[31:0]",
              [(a << 32) | d for a, d in apb_writes(plan.sets, configs)], 11)
    write_hex(directory / f"{name}.smp.hex", name, "sample stream, bit 40 smp_first, bits 39:0 smp_data",
              stream, 12)
    write_hex(directory / f"{name}.dec.hex", name, "decoded stream, bit 33 dec_first, bit 32 dec_last, bits 31:0 dec_data",
              decoded, 9)
    if plan.memory:
        lines = []
        for macro, words in model.memory_words(memories).items():
            for address, word in enumerate(words):
                lines.append((macro << 136) | (address << 128) | word)
        write_hex(directory / f"{name}.mem.hex", name,
                  "memory words after the last block, bits 139:136 macro, 135:128 word, 127:0 data", lines, 35)
    (directory / f"{name}.txt").write_text(describe(plan, configs, results, clipped, taps_used, mapping))
    return configs, results


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases of release 1.0 and 1.1.")
    parser.add_argument("names", nargs="*", help="cases to write (default all)")
    parser.add_argument("--mapping", choices=list(RELEASES), help="one release's cases only (default both)")
    parser.add_argument("--out", type=Path, help="output directory, with --mapping")
    args = parser.parse_args()
    if args.out and not args.mapping:
        sys.exit("--out needs --mapping")

    mappings = [args.mapping] if args.mapping else list(RELEASES)
    known = {plan.name for mapping in mappings for plan in RELEASES[mapping][0]}
    unknown = [n for n in args.names if n not in known]
    if unknown:
        sys.exit(f"unknown case {', '.join(unknown)}; cases are {', '.join(sorted(known))}")

    start = time.time()
    for mapping in mappings:
        plans, directory = RELEASES[mapping]
        directory = args.out or directory
        directory.mkdir(parents=True, exist_ok=True)
        for plan in plans:
            if args.names and plan.name not in args.names:
                continue
            case_start = time.time()
            configs, results = make_case(plan, directory, mapping)
            print(f"{plan.name} ({mapping})")
            for block, result in zip(plan.blocks, results):
                k_len = configs[block.set_index].k_len
                rates = "  ".join(f"{e / k_len:.4f}" for e in result["errors"])
                print(f"  tag 0x{block.tag:02X}  K {k_len:4d}  dshift {configs[block.set_index].dshift:2d}"
                      f"  BER by iteration  {rates}")
            print(f"  {time.time() - case_start:.1f} s")
    print(f"all cases {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
