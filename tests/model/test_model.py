# ----------------------------------------------------------------------
# test_model.py
# Invariants of the channel and block model
# ----------------------------------------------------------------------
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import gen_cases  # noqa: E402
import teq_channel as channel  # noqa: E402
import teq_model as model  # noqa: E402
from teq_equalizer_model import channel_bit_index  # noqa: E402


def rsc_state_after(bits):
    s1 = s2 = s3 = 0
    for u in bits:
        a = u ^ s2 ^ s3
        s1, s2, s3 = a, s1, s2
    return 4 * s1 + 2 * s2 + s3


def case_sets():
    return [(plan.name, set_plan) for plan in gen_cases.CASES for set_plan in plan.sets]


# ----------------------------------------------------------------------
# Encoder and interleaver
# ----------------------------------------------------------------------
@pytest.mark.parametrize("k_len", [40, 159, 200, 531, 700, 2048])
def test_tail_bits_return_both_encoders_to_zero(k_len):
    rng = np.random.default_rng(k_len)
    info = rng.integers(0, 2, k_len).tolist()
    pi = channel.turbo_interleaver(k_len)
    mother = channel.turbo_encode(info, pi)
    tail = mother[3 * k_len:]
    assert rsc_state_after(info + tail[0:6:2]) == 0
    assert rsc_state_after([info[p] for p in pi] + tail[6:12:2]) == 0


def test_interleaver_is_a_permutation_for_every_k():
    for k_len in range(40, 2049):
        pi = channel.turbo_interleaver(k_len)
        assert sorted(pi) == list(range(k_len)), f"K = {k_len}"


def test_table_words_hold_the_table():
    pi = channel.turbo_interleaver(2048)
    words = model.table_words(pi)
    assert len(words) == 187
    fields = [(word >> (11 * f)) & 0x7FF for word in words for f in range(11)]
    assert fields[:2048] == pi
    assert max(words) < 1 << 121


# ----------------------------------------------------------------------
# Rate matching and channel interleaver
# ----------------------------------------------------------------------
@pytest.mark.parametrize("name,set_plan", case_sets())
def test_mother_positions_are_distinct_and_in_range(name, set_plan):
    config = model.make_config(set_plan.bits, set_plan.k_len, list(range(set_plan.k_len)))
    n_bits = model.block_bits(set_plan.bits)
    mother = 3 * set_plan.k_len + 12
    positions = [model.mother_position(j, config.rm_step) for j in range(n_bits)]
    assert len(set(positions)) == n_bits
    assert max(positions) < mother
    assert config.rm_step < 1 << 14
    for first, limit in ((config.j_p1, set_plan.k_len), (config.j_p2, 2 * set_plan.k_len),
                         (config.j_tail, 3 * set_plan.k_len)):
        assert 0 < first < n_bits < 1 << 12
        assert positions[first - 1] < limit <= positions[first]


@pytest.mark.parametrize("bits", [4, 5])
def test_channel_index_is_a_permutation_shared_by_both_sides(bits):
    n_bits = model.block_bits(bits)
    seen = []
    for burst in range(4):
        for d in range(116):
            for k in range(bits):
                j = channel_bit_index(burst, d, k, bits == 5)
                assert j == channel.transmitted_index(bits, burst, d, k)
                seen.append(j)
    assert sorted(seen) == list(range(n_bits))


# ----------------------------------------------------------------------
# Stream formats
# ----------------------------------------------------------------------
def test_sample_words_carry_taps_and_samples():
    rng = np.random.default_rng(7)
    taps = [[tuple(int(x) for x in rng.integers(-16, 16, 2)) for _ in range(6)] for _ in range(4)]
    samples = [[tuple(int(x) for x in rng.integers(-16, 16, 2)) for _ in range(148)] for _ in range(4)]
    block = model.Block(bits=5, set_index=2, tag=0xA5, taps=taps, samples=samples)
    words = gen_cases.sample_words(block, rng, junk=True)

    def value(word, v):
        field = (word >> (10 * v)) & 0x3FF
        real = field & 31
        imag = field >> 5
        return (real - 32 * (real >> 4), imag - 32 * (imag >> 4))

    assert words[0] >> 40 == 1 and all(w >> 40 == 0 for w in words[1:])
    assert words[0] & 1 == 1 and (words[0] >> 1) & 3 == 2 and (words[0] >> 8) & 0xFF == 0xA5
    for burst in range(4):
        base = 1 + 39 * burst
        got_taps = [value(words[base], v) for v in range(4)] + [value(words[base + 1], v) for v in range(2)]
        assert got_taps == taps[burst]
        got = [value(words[base + 2 + w], v) for w in range(37) for v in range(4)]
        assert got == samples[burst]


# ----------------------------------------------------------------------
# Decoding
# ----------------------------------------------------------------------
# Even without noise the first pass leaves errors where h1 is not 0, because
# the older symbols are cancelled with soft symbols from a-priori values only.
@pytest.mark.parametrize("bits,k_len", [(4, 700), (5, 800)])
def test_noiseless_block_decodes_to_the_info_bits(bits, k_len):
    rng = np.random.default_rng(11)
    pi = channel.turbo_interleaver(k_len)
    config = model.make_config(bits, k_len, pi, iterations=4, dshift=0)
    sent = channel.make_block(rng, bits, k_len, pi, None)
    block = model.Block(bits=bits, set_index=1, tag=0x5A,
                        taps=[b["taps"] for b in sent["bursts"]],
                        samples=[b["samples"] for b in sent["bursts"]])
    result = model.run_block(block, config)
    assert result["words"][0] == 0x5A | (1 << 8) | ((bits == 5) << 10) | (k_len << 12)
    assert result["words"][1:] == model.data_words(sent["info"])
    assert len(result["words"]) == 1 + (k_len + 31) // 32


def test_iterations_do_not_raise_the_error_rate_at_low_snr():
    bits = 4
    k_len = 700
    snr = min(set_plan.snr for _, set_plan in case_sets())
    pi = channel.turbo_interleaver(k_len)
    config = model.make_config(bits, k_len, pi, iterations=4, dshift=gen_cases.metric_shift(bits, snr))
    rng = np.random.default_rng(23)
    errors = np.zeros(4)
    for _ in range(3):
        sent = channel.make_block(rng, bits, k_len, pi, snr)
        block = model.Block(bits=bits, set_index=0, tag=0,
                            taps=[b["taps"] for b in sent["bursts"]],
                            samples=[b["samples"] for b in sent["bursts"]])
        result = model.run_block(block, config)
        errors += [sum(a != b for a, b in zip(hard, sent["info"])) for hard in result["decisions"]]
    assert errors[0] > 0, "the SNR is too high for this check"
    assert errors[-1] <= errors[0]


# ----------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------
CASE_DIRECTORY = Path(__file__).resolve().parents[1] / "cases"
RELEASES = {"1.0": CASE_DIRECTORY, "1.1": CASE_DIRECTORY / "rm11"}


def read_hex(path):
    values = []
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("//"):
            continue
        if line[0] in "Ff" and set(line) <= set("Ff"):
            return values
        values.append(int(line, 16))
    raise AssertionError(f"{path.name} has no end marker")


def signed5(field):
    return field - 32 * (field >> 4)


def unpack_values(word, count):
    return [(signed5((word >> (10 * v)) & 31), signed5((word >> (10 * v + 5)) & 31)) for v in range(count)]


def replay(name, mapping="1.0"):
    """Registers and blocks as the bench applies them, run through the model."""
    directory = RELEASES[mapping]
    table_memory = [0] * 256
    registers = {}
    address = 0
    data = [0] * 4
    for line in read_hex(directory / f"{name}.apb.hex"):
        register = line >> 32
        value = line & 0xFFFFFFFF
        if register == gen_cases.TABLE_ADDR:
            address = value & 0xFF
        elif register in gen_cases.TABLE_DATA:
            data[gen_cases.TABLE_DATA.index(register)] = value
        elif register == gen_cases.TABLE_WRITE:
            table_memory[address] = sum(part << (32 * i) for i, part in enumerate(data))
            address += 1
        else:
            registers[register] = value

    words = read_hex(directory / f"{name}.smp.hex")
    starts = [i for i, word in enumerate(words) if word >> 40]
    memories = model.Memories()
    decoded = []
    for start in starts:
        header = words[start] & ((1 << 40) - 1)
        bits = 5 if header & 1 else 4
        set_index = (header >> 1) & 3
        offset = gen_cases.SET_FIRST + gen_cases.SET_STRIDE * set_index
        control = registers[offset + gen_cases.SET_CTRL]
        code = registers[offset + gen_cases.SET_CODE]
        k_len = code & 0xFFF
        base = (code >> 16) & 0xFF
        fields = [(table_memory[base + i // 11] >> (11 * (i % 11))) & 0x7FF for i in range(k_len)]
        config = model.Config(k_len=k_len, table=fields, rm_step=registers[offset + gen_cases.SET_RATE],
                              j_p1=registers[offset + gen_cases.SET_JP1], j_p2=registers[offset + gen_cases.SET_JP2],
                              j_tail=registers[offset + gen_cases.SET_JTAIL],
                              iterations=((control >> 2) & 3) + 1, dshift=(control >> 4) & 15, base=base,
                              mapping=mapping)
        assert control & 3 == 3
        assert model.make_config(bits, k_len, fields, config.iterations, config.dshift, base, mapping) == config

        taps = []
        samples = []
        for burst in range(4):
            first = start + 1 + 39 * burst
            taps.append(unpack_values(words[first], 4) + unpack_values(words[first + 1], 2))
            samples.append([value for w in range(37) for value in unpack_values(words[first + 2 + w], 4)])
        block = model.Block(bits=bits, set_index=set_index, tag=(header >> 8) & 0xFF, taps=taps, samples=samples)
        result = model.run_block(block, config, memories)
        decoded += gen_cases.decoded_lines(result["words"])
    return decoded, memories


@pytest.mark.parametrize("mapping,name", [("1.0", "qam16"), ("1.0", "mixed"), ("1.0", "fullk"), ("1.0", "fullk_iter"),
                                          ("1.1", "qam16"), ("1.1", "mixed"), ("1.1", "fullk"), ("1.1", "k2048"),
                                          ("1.1", "k1800"), ("1.1", "k1855")])
def test_case_files_replay_through_the_model(mapping, name):
    decoded, memories = replay(name, mapping)
    assert decoded == read_hex(RELEASES[mapping] / f"{name}.dec.hex")
    memory_file = RELEASES[mapping] / f"{name}.mem.hex"
    if memory_file.exists():
        expected = read_hex(memory_file)
        got = [(macro << 136) | (address << 128) | word
               for macro, words in model.memory_words(memories).items() for address, word in enumerate(words)]
        assert got == expected


@pytest.mark.parametrize("mapping", list(RELEASES))
def test_every_case_has_its_files(mapping):
    plans, _ = gen_cases.RELEASES[mapping]
    for plan in plans:
        suffixes = ["apb.hex", "smp.hex", "dec.hex", "txt"] + (["mem.hex"] if plan.memory else [])
        for suffix in suffixes:
            path = RELEASES[mapping] / f"{plan.name}.{suffix}"
            assert path.exists(), path.name
            assert "generated by python3 model/gen_cases.py" in path.read_text().lower()


def test_release_11_cases_follow_release_10():
    names = [plan.name for plan in gen_cases.CASES_11]
    assert names[:len(gen_cases.CASES)] == [plan.name for plan in gen_cases.CASES]
    assert names[len(gen_cases.CASES):] == ["k2048", "k1800", "k1855"]
    for plan in gen_cases.NEW_CASES:
        assert plan.seed == plan.sets[0].k_len


# The new cases must decode in the model, their committed files must be
# the generator's, and k1800 and k1855 carry the saturated step.
@pytest.mark.parametrize("name", ["k2048", "k1800", "k1855"])
def test_new_cases_decode(name, tmp_path):
    plan = next(plan for plan in gen_cases.NEW_CASES if plan.name == name)
    configs, results = gen_cases.make_case(plan, tmp_path, "1.1")
    assert [result["errors"][-1] for result in results] == [0]
    for path in sorted(tmp_path.iterdir()):
        assert path.read_bytes() == (RELEASES["1.1"] / path.name).read_bytes(), path.name
    if name != "k2048":
        assert configs[plan.sets[0].index].rm_step == (1 << 14) - 1
