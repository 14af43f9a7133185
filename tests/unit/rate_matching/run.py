#!/usr/bin/env python3
# ----------------------------------------------------------------------
# run.py
# Rate-matching unit tests of release 1.1 against the model
# ----------------------------------------------------------------------
"""Runs the demapper's field writes and the a-priori writer's passes for both modes and compares them with m(j)."""

import argparse
import random
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(ROOT / "model"))

import teq_model as model  # noqa: E402
from teq_equalizer_model import channel_bit_index  # noqa: E402

JOBS = 2
STEP_LIMIT = (1 << 14) - 1
HALF_SYMBOLS = 58

# Mode (bits a symbol) and K. The 16QAM steps from K = 1,800 on are
# saturated, and K = 1,856 and 2,048 in 16QAM send systematic bits only.
CASES = [
    (4, 615), (4, 1000), (4, 1500), (4, 1799), (4, 1800), (4, 1855), (4, 1856), (4, 2048),
    (5, 770), (5, 1500), (5, 1800), (5, 1855), (5, 2048),
]
BENCHES = {
    "rmw": ("tb_eq_rmw", ["teq_eq_rmw.sv"]),
    "apriori": ("tb_ctrl_apriori", ["teq_ctrl_apriori.sv"]),
}


# ======================================================================
# Build
# ======================================================================

def build(bench, rtl, work):
    top, sources = BENCHES[bench]
    directory = work / f"obj_{bench}"
    command = ["verilator", "--binary", "--timing", "--assert", "-j", str(JOBS), "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--top-module", top, "--Mdir", str(directory),
               *[str(rtl / name) for name in sources], str(HERE / f"{top}.sv")]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stdout.write(result.stdout[-4000:] + result.stderr[-4000:])
        raise SystemExit(f"FAIL: {top} did not build")
    return directory / f"V{top}"


# ======================================================================
# Mapping from the model
# ======================================================================

class Mapping:
    """m(j) of every transmitted bit of one block, and the first j of each stream."""

    def __init__(self, bits, k_len):
        self.bits = bits
        self.k_len = k_len
        self.n_bits = 464 * bits
        self.step = model.rate_step_11(k_len, bits)
        self.position = [model.mother_position_11(j, k_len, self.step) for j in range(self.n_bits)]
        self.starts = [next((j for j, m in enumerate(self.position) if m >= limit * k_len), self.n_bits)
                       for limit in (1, 2, 3)]

    def errors(self):
        found = []
        if len(set(self.position)) != self.n_bits:
            found.append("model: two bits share a mother position")
        if max(self.position) >= 3 * self.k_len + 12:
            found.append(f"model: m = {max(self.position)} past 3K + 11")
        return found


def field_store(image, index, value, width, per_word):
    word, shift = index // per_word, width * (index % per_word)
    image[word] = (image[word] & ~(((1 << width) - 1) << shift)) | ((value & ((1 << width) - 1)) << shift)


def step_of_field(mapping, bad):
    """Rate field the bench is given; bad inputs show that a wrong step fails."""
    step = mapping.step
    if bad == "step":
        return step + 1 if step < STEP_LIMIT else step - 1
    if bad == "wrap" and mapping.k_len < mapping.n_bits:
        return ((2 * mapping.k_len + 12 << 8) // (mapping.n_bits - mapping.k_len)) & STEP_LIMIT
    return step


def write_hex(path, words, digits):
    path.write_text("".join(f"{word:0{digits}x}\n" for word in words))


def read_log(directory):
    path = directory / "rtl.txt"
    return path.read_text().split("\n") if path.exists() else []


def simulate(binary, directory, arguments):
    result = subprocess.run([str(binary), *arguments], capture_output=True, text=True, timeout=600)
    (directory / "sim.log").write_text(result.stdout + result.stderr)
    errors = []
    if result.returncode != 0 or "Assertion failed" in result.stdout + result.stderr:
        errors.append(f"simulator exit {result.returncode}, see {directory / 'sim.log'}")
    return errors


# ======================================================================
# Demapper
# ======================================================================

def rmw_case(binary, work, name, mapping, seed, bad):
    rng = random.Random(seed)
    bits, k_len = mapping.bits, mapping.k_len
    directory = work / "cases" / f"rmw_{name}"
    directory.mkdir(parents=True, exist_ok=True)

    # Backward data steps of four bursts, each half from its last symbol
    # down, the two halves interleaved at random.
    entries = []
    values = {}
    for burst in range(4):
        remaining = [HALF_SYMBOLS, HALF_SYMBOLS]
        while any(remaining):
            half = rng.choice([h for h in (0, 1) if remaining[h]])
            symbol = HALF_SYMBOLS * half + remaining[half] - 1
            first = remaining[half] == HALF_SYMBOLS
            remaining[half] -= 1
            word = (half << 28) | (burst << 26) | (first << 25)
            for k in range(bits):
                value = rng.getrandbits(5)
                values[channel_bit_index(burst, symbol, k, bits == 5)] = value
                word |= value << (5 * k)
            entries.append(word)

    images = {key: [rng.getrandbits(64) for _ in range(256)] for key in ("sys", "par1", "par2")}
    for key, image in images.items():
        write_hex(directory / f"{key}.hex", image, 16)
    write_hex(directory / "entries.hex", entries, 8)

    # expected words and tail writes
    errors = mapping.errors()
    want = {key: list(image) for key, image in images.items()}
    want_tail = []
    counts = [0, 0, 0]
    if sorted(values) != list(range(mapping.n_bits)):
        errors.append("bench: the data steps do not cover every j once")
    for j, value in values.items():
        m = mapping.position[j]
        for target, key in enumerate(("sys", "par1", "par2")):
            if target * k_len <= m < (target + 1) * k_len:
                field_store(want[key], m - target * k_len, value, 5, 8)
                counts[target] += 1
        if m >= 3 * k_len:
            want_tail.append((m - 3 * k_len, value))

    step = step_of_field(mapping, bad)
    errors += simulate(binary, directory, [f"+case={directory}", f"+k={k_len}", f"+step={step}",
                                           f"+qam32={int(bits == 5)}", f"+entries={len(entries)}",
                                           f"+seed={seed}", *(["+early"] if bad == "early" else [])])
    got = {key: [None] * 256 for key in ("sys", "par1", "par2")}
    got_tail = []
    writes = None
    lines = read_log(directory)
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if fields[0] in ("SYS", "PAR1", "PAR2"):
            got[fields[0].lower()][int(fields[1])] = int(fields[2], 16)
        elif fields[0] == "TAIL":
            got_tail.append((int(fields[1]), int(fields[2], 16)))
        elif fields[0] == "WRITES":
            writes = [int(field) for field in fields[1:]]
        elif fields[0] == "TIMEOUT":
            errors.append(f"timeout after {fields[1]} pushes and {fields[2]} values")
        elif fields[0] not in ("CYCLES", "END"):
            errors.append(f"unparsed line: {line}")
    if "END" not in lines:
        errors.append("simulation ended early")
    compared = 0
    for key in ("sys", "par1", "par2"):
        for word in range(256):
            compared += 1
            if got[key][word] != want[key][word]:
                detail = "missing" if got[key][word] is None else f"{got[key][word]:016x}"
                errors.append(f"{key} word {word}: {detail} want {want[key][word]:016x}")
                break
    if sorted(got_tail) != sorted(want_tail):
        errors.append(f"tail writes {sorted(got_tail)} want {sorted(want_tail)}")
    compared += len(want_tail)
    if writes != counts + [len(want_tail)]:
        errors.append(f"writes (sys, par1, par2, tail) {writes} want {counts + [len(want_tail)]}")
    return errors, compared


# ======================================================================
# A-priori writer
# ======================================================================

def writer_passes(mapping):
    """Passes in the controller's order: j range, first position counted from z(0), systematic, mother positions."""
    k_len, n_bits = mapping.k_len, mapping.n_bits
    j_p1, j_p2, j_tail = mapping.starts
    return [
        (j_p1, j_p2, 0, 0, range(k_len, 2 * k_len)),
        (j_p2, j_tail, k_len, 0, range(2 * k_len, 3 * k_len)),
        (0, j_p1, 0, 1, range(0, k_len)),
        (j_tail, n_bits, 2 * k_len, 0, range(3 * k_len, 3 * k_len + 12)),
    ]


def apriori_case(binary, work, name, mapping, seed, bad):
    rng = random.Random(seed)
    directory = work / "cases" / f"apriori_{name}"
    directory.mkdir(parents=True, exist_ok=True)

    # Two rounds of the four passes, as two outer iterations, then a
    # systematic pass that starts and ends inside a word.
    end = min(mapping.k_len, mapping.n_bits) - 3
    passes = writer_passes(mapping) * 2 + [(21, end, 21, 1, range(21, end))]
    image = [rng.getrandbits(128) for _ in range(256)]
    write_hex(directory / "apr.hex", image, 32)
    pass_words = []
    value_words = []
    want = []
    want_writes = []
    writes = 0
    errors = mapping.errors()
    for j_start, j_end, position, systematic, positions in passes:
        pass_words.append(len(positions) | (j_start << 12) | (j_end << 24) | (position << 36) | (systematic << 49))
        values = {m: rng.getrandbits(7) for m in positions}
        value_words += [values[m] for m in positions]
        if j_start < j_end:
            for word in range(j_start >> 4, ((j_end - 1) >> 4) + 1):
                image[word] &= (1 << 112) - 1
                writes += 1
        for j in range(j_start, j_end):
            m = mapping.position[j]
            if m not in values:
                errors.append(f"model: j = {j} of pass at {j_start} has m = {m} outside the pass")
                continue
            field_store(image, j, values[m], 7, 16)
        want.append(list(image))
        want_writes.append(writes)
    write_hex(directory / "passes.hex", pass_words, 16)
    write_hex(directory / "values.hex", value_words, 2)

    step = step_of_field(mapping, bad)
    errors += simulate(binary, directory, [f"+case={directory}", f"+k={mapping.k_len}", f"+step={step}",
                                           f"+passes={len(passes)}", f"+seed={seed}"])
    got = [[None] * 256 for _ in passes]
    got_writes = [None] * len(passes)
    lines = read_log(directory)
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "APR":
            got[int(fields[1])][int(fields[2])] = int(fields[3], 16)
        elif fields[0] == "PASS":
            got_writes[int(fields[1])] = int(fields[2])
        elif fields[0] in ("NOT_READY", "NOT_IDLE"):
            errors.append(f"writer {fields[0].lower().replace('_', ' ')}")
        elif fields[0] != "END":
            errors.append(f"unparsed line: {line}")
    if "END" not in lines:
        errors.append("simulation ended early")
    if got_writes != want_writes:
        errors.append(f"word writes after each pass {got_writes} want {want_writes}")
    compared = 0
    for index, (pass_want, pass_got) in enumerate(zip(want, got)):
        for word in range(256):
            compared += 1
            if pass_got[word] != pass_want[word]:
                detail = "missing" if pass_got[word] is None else f"{pass_got[word]:032x}"
                errors.append(f"pass {index} word {word}: {detail} want {pass_want[word]:032x}")
                break
    return errors, compared


# ======================================================================
# Main
# ======================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", type=Path, default=ROOT / "build" / "rm11" / "src" / "rtl",
                        help="RTL folder of the patched copy")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "rate_matching")
    parser.add_argument("--seed", type=int, default=2025)
    parser.add_argument("--only", help="run the cases whose name contains this text")
    parser.add_argument("--bad", choices=("step", "wrap", "early"),
                        help="bad input: the step plus one, the unsaturated step wrapped to 14 bits, or data "
                             "steps pushed right after the demapper's clear")
    arguments = parser.parse_args()

    for name in ("rate_step_11", "mother_position_11"):
        if not hasattr(model, name):
            raise SystemExit(f"FAIL: the model has no {name}")
    work = arguments.build.resolve()
    work.mkdir(parents=True, exist_ok=True)
    binaries = {bench: build(bench, arguments.rtl.resolve(), work) for bench in BENCHES}

    runs = []
    for index, (bits, k_len) in enumerate(CASES):
        name = f"qam{16 if bits == 4 else 32}_k{k_len}"
        for bench in BENCHES:
            if arguments.only is None or arguments.only in f"{bench}_{name}":
                runs.append((bench, name, bits, k_len, arguments.seed + index))
    if not runs:
        raise SystemExit("FAIL: no rate-matching case selected")

    def run(item):
        bench, name, bits, k_len, seed = item
        mapping = Mapping(bits, k_len)
        function = rmw_case if bench == "rmw" else apriori_case
        return mapping, function(binaries[bench], work, name, mapping, seed, arguments.bad)

    with ThreadPoolExecutor(max_workers=JOBS) as pool:
        results = list(pool.map(run, runs))

    failed = 0
    compared = 0
    for (bench, name, bits, k_len, seed), (mapping, (errors, count)) in zip(runs, results):
        compared += count
        status = "ok  " if not errors else "FAIL"
        j_p1, j_p2, j_tail = mapping.starts
        print(f"{status} {bench:<8} {name:<12} step {mapping.step:>5}  j_p1 {j_p1:>4}  j_p2 {j_p2:>4}  "
              f"j_tail {j_tail:>4}")
        for error in errors[:4]:
            print(f"       {error}")
        failed += bool(errors)
    verdict = "PASS" if failed == 0 else "FAIL"
    print(f"{verdict}: rate-matching unit test, {len(runs) - failed} of {len(runs)} runs match the model, "
          f"{compared} words compared")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
