# ----------------------------------------------------------------------
# teq_model.py
# Block-level bit-exact model of the turbo equalizer
# ----------------------------------------------------------------------
from dataclasses import dataclass, field

from teq_decoder_model import half_iteration_1, half_iteration_2
from teq_equalizer_model import channel_bit_index, equalize_burst

DATA_SYMBOLS = 116
VALUES = 2048
APRIORI_VALUES = 4096


def saturate(value, width):
    return max(-(1 << (width - 1)), min((1 << (width - 1)) - 1, value))


# ----------------------------------------------------------------------
# Rate matching
# ----------------------------------------------------------------------
def block_bits(bits):
    return 464 * bits


def rate_step(k_len, bits):
    mother = 3 * k_len + 12
    n_bits = block_bits(bits)
    if mother < n_bits:
        raise ValueError(f"K = {k_len} gives fewer mother positions than the {n_bits} bits of a block")
    return 4096 * mother // n_bits


def mother_position(j, step):
    return (j * step) >> 12


def first_at_or_above(limit, step, n_bits):
    for j in range(n_bits):
        if mother_position(j, step) >= limit:
            return j
    return n_bits


# Release 1.1 sends the K systematic bits first and punctures only the
# 2K + 12 parity and tail positions, with a step of F = 8 fraction bits.
FRACTION_11 = 8
STEP_LIMIT = (1 << 14) - 1
MAPPINGS = ("1.0", "1.1")


def accepted_k(bits):
    """K of either mapping: 3K + 12 mother positions at least N, and at most 2048 values a memory."""
    return range(-(-(block_bits(bits) - 12) // 3), 2049)


def rate_step_11(k_len, bits):
    """Step of release 1.1, saturated to the 14-bit rate field."""
    n_bits = block_bits(bits)
    if 3 * k_len + 12 < n_bits:
        raise ValueError(f"K = {k_len} gives fewer mother positions than the {n_bits} bits of a block")
    # With K at or above N every transmitted bit is systematic and the
    # step is never used, so it takes the saturated value.
    if k_len >= n_bits:
        return STEP_LIMIT
    return min(((2 * k_len + 12) << FRACTION_11) // (n_bits - k_len), STEP_LIMIT)


def mother_position_11(j, k_len, step):
    if j < k_len:
        return j
    return k_len + (((j - k_len) * step) >> FRACTION_11)


def first_at_or_above_11(limit, k_len, step, n_bits):
    """Least j with m(j) at or above limit (K, 2K or 3K), or N where there is none."""
    if limit <= k_len:
        return min(limit, n_bits)
    parity = limit - k_len
    return min(k_len + -(-(parity << FRACTION_11) // step), n_bits)


def rate_step_of(k_len, bits, mapping):
    return rate_step(k_len, bits) if mapping == "1.0" else rate_step_11(k_len, bits)


def mother_position_of(j, k_len, step, mapping):
    return mother_position(j, step) if mapping == "1.0" else mother_position_11(j, k_len, step)


def stream_starts(k_len, bits, step, mapping):
    """j_p1, j_p2 and j_tail of a block."""
    n_bits = block_bits(bits)
    if mapping == "1.0":
        return tuple(first_at_or_above(limit * k_len, step, n_bits) for limit in (1, 2, 3))
    return tuple(first_at_or_above_11(limit * k_len, k_len, step, n_bits) for limit in (1, 2, 3))


# ----------------------------------------------------------------------
# Rate matching as the hardware forms it
# ----------------------------------------------------------------------
def demapper_position(j, k_len, step, mapping):
    """m(j) from the demapper's product j step, less the per-block constant K step past the systematic bits."""
    product = j * (step & STEP_LIMIT)
    if mapping == "1.0":
        return product >> 12
    if j < k_len:
        return j
    return k_len + ((product - k_len * (step & STEP_LIMIT)) >> FRACTION_11)


def writer_passes(config, bits):
    """Walk of each a-priori writer pass: first j, end j, first position, first product, product step, shift, base of m."""
    k_len = config.k_len
    step = config.rm_step & STEP_LIMIT
    n_bits = block_bits(bits)
    if config.mapping == "1.0":
        return {
            "parity1": (config.j_p1, config.j_p2, k_len, config.j_p1 * step, step, 12, 0),
            "parity2": (config.j_p2, config.j_tail, 2 * k_len, config.j_p2 * step, step, 12, 0),
            "copy": (0, config.j_p1, 0, 0, step, 12, 0),
            "tail": (config.j_tail, n_bits, 3 * k_len, config.j_tail * step, step, 12, 0),
        }
    unit = 1 << FRACTION_11
    return {
        "parity1": (config.j_p1, config.j_p2, 0, (config.j_p1 - k_len) * step, step, FRACTION_11, k_len),
        "parity2": (config.j_p2, config.j_tail, k_len, (config.j_p2 - k_len) * step, step, FRACTION_11, k_len),
        "copy": (0, config.j_p1, 0, 0, unit, FRACTION_11, 0),
        "tail": (config.j_tail, n_bits, 2 * k_len, (config.j_tail - k_len) * step, step, FRACTION_11, k_len),
    }


def writer_walk(walk, count):
    """j that each of count values is written to, None where its position is punctured, and m of each value."""
    j, end, position, product, step, shift, base = walk
    targets = []
    for offset in range(count):
        if j < end and product >> shift == position + offset:
            targets.append(j)
            j += 1
            product += step
        else:
            targets.append(None)
    positions = [base + position + offset for offset in range(count)]
    return targets, positions


@dataclass
class Config:
    k_len: int
    table: list
    rm_step: int
    j_p1: int
    j_p2: int
    j_tail: int
    iterations: int = 4
    dshift: int = 0
    base: int = 0
    mapping: str = "1.0"


def make_config(bits, k_len, table, iterations=4, dshift=0, base=0, mapping="1.0"):
    if not 40 <= k_len <= 2048:
        raise ValueError(f"K = {k_len} outside 40 to 2048")
    if sorted(table) != list(range(k_len)):
        raise ValueError("table is not a permutation of 0 to K - 1")
    if mapping not in MAPPINGS:
        raise ValueError(f"mapping {mapping} is not one of {', '.join(MAPPINGS)}")
    step = rate_step_of(k_len, bits, mapping)
    j_p1, j_p2, j_tail = stream_starts(k_len, bits, step, mapping)
    return Config(
        k_len=k_len,
        table=list(table),
        rm_step=step,
        j_p1=j_p1,
        j_p2=j_p2,
        j_tail=j_tail,
        iterations=iterations,
        dshift=dshift,
        base=base,
        mapping=mapping,
    )


@dataclass
class Block:
    bits: int
    set_index: int
    tag: int
    taps: list
    samples: list


# ----------------------------------------------------------------------
# Memory state
# ----------------------------------------------------------------------
@dataclass
class Memories:
    sys: list = field(default_factory=lambda: [0] * VALUES)
    par1: list = field(default_factory=lambda: [0] * VALUES)
    par2: list = field(default_factory=lambda: [0] * VALUES)
    ext: list = field(default_factory=lambda: [0] * VALUES)
    apr: list = field(default_factory=lambda: [0] * APRIORI_VALUES)
    tail: list = field(default_factory=lambda: [0] * 12)

    # The extrinsic banks are not cleared at block start, so values at and
    # above K keep what an earlier block left there.
    def clear(self):
        self.sys = [0] * VALUES
        self.par1 = [0] * VALUES
        self.par2 = [0] * VALUES
        self.apr = [0] * APRIORI_VALUES
        self.tail = [0] * 12


def pack(values, width, per_word):
    words = []
    mask = (1 << width) - 1
    for start in range(0, len(values), per_word):
        word = 0
        for f, value in enumerate(values[start:start + per_word]):
            word |= (value & mask) << (width * f)
        words.append(word)
    return words


def memory_words(memories):
    """Words of each decoder-side macro, keyed by macro number."""
    return {
        2: pack(memories.sys, 5, 8),
        3: pack(memories.par1, 5, 8),
        4: pack(memories.par2, 5, 8),
        5: pack(memories.ext[:1024], 7, 8),
        6: pack(memories.ext[1024:], 7, 8),
        7: pack(memories.apr, 7, 16),
    }


def table_words(table):
    return pack(table, 11, 11)


# ----------------------------------------------------------------------
# Decoded stream
# ----------------------------------------------------------------------
def header_word(block, config):
    return (block.tag & 0xFF) | (block.set_index << 8) | ((block.bits == 5) << 10) | (config.k_len << 12)


def data_words(hard):
    words = []
    for start in range(0, len(hard), 32):
        word = 0
        for i, bit in enumerate(hard[start:start + 32]):
            word |= bit << i
        words.append(word)
    return words


# ----------------------------------------------------------------------
# Block sequence
# ----------------------------------------------------------------------
def equalizer_pass(block, config, memories, position):
    bits = block.bits
    k_len = config.k_len
    for burst in range(4):
        index = [[channel_bit_index(burst, d, k, bits == 5) for k in range(bits)] for d in range(DATA_SYMBOLS)]
        apriori = [[memories.apr[j] for j in row] for row in index]
        lc = equalize_burst(block.samples[burst], block.taps[burst], apriori, bits == 5, config.dshift)
        for d in range(DATA_SYMBOLS):
            for k in range(bits):
                m = position[index[d][k]]
                value = lc[d][k]
                if m < k_len:
                    memories.sys[m] = value
                elif m < 2 * k_len:
                    memories.par1[m - k_len] = value
                elif m < 3 * k_len:
                    memories.par2[m - 2 * k_len] = value
                else:
                    memories.tail[m - 3 * k_len] = value


def write_apriori(memories, targets, values):
    for j, value in zip(targets, values):
        if j is not None:
            memories.apr[j] = value


def run_block(block, config, memories=None):
    """Run one block; returns the decoded words, the hard bits of every iteration and the memories."""
    if memories is None:
        memories = Memories()
    bits = block.bits
    k_len = config.k_len
    position = [demapper_position(j, k_len, config.rm_step, config.mapping) for j in range(block_bits(bits))]
    passes = writer_passes(config, bits)
    targets = {name: writer_walk(walk, 12 if name == "tail" else k_len)[0] for name, walk in passes.items()}

    memories.clear()
    decisions = []
    for iteration in range(config.iterations):
        last = iteration == config.iterations - 1
        equalizer_pass(block, config, memories, position)

        # half-iteration 1
        v, ex_par1, tail_ex1 = half_iteration_1(memories.sys[:k_len], memories.par1[:k_len], memories.tail, k_len)
        memories.ext[:k_len] = v
        write_apriori(memories, targets["parity1"], ex_par1)

        # half-iteration 2
        l2, ex_par2, tail_ex2 = half_iteration_2(memories.ext[:k_len], memories.par2[:k_len], config.table,
                                                 memories.tail, k_len)
        memories.ext[:k_len] = l2
        write_apriori(memories, targets["parity2"], ex_par2)

        # copy phase, then the tail pass
        hard = [int(memories.ext[k] < 0) for k in range(k_len)]
        decisions.append(hard)
        if not last:
            extrinsic = [saturate(memories.ext[k] - memories.sys[k], 7) for k in range(k_len)]
            write_apriori(memories, targets["copy"], extrinsic)
        write_apriori(memories, targets["tail"], list(tail_ex1) + list(tail_ex2))

    words = [header_word(block, config)] + data_words(decisions[-1])
    return {"words": words, "decisions": decisions, "memories": memories}
