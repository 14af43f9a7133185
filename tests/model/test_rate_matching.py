# ----------------------------------------------------------------------
# test_rate_matching.py
# Rate matching of both releases over every accepted K
# ----------------------------------------------------------------------
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import teq_model as model  # noqa: E402

MODES = [4, 5]
FIELD = 1 << 14
PRODUCT = 1 << 26


def specified_step(bits, k_len, mapping):
    """The rate field from the specification's formula of each release."""
    n_bits = model.block_bits(bits)
    if mapping == "1.0":
        return 4096 * (3 * k_len + 12) // n_bits
    if k_len >= n_bits:
        return FIELD - 1
    return min(256 * (2 * k_len + 12) // (n_bits - k_len), FIELD - 1)


def definition(bits, k_len, step, mapping):
    """m(j) of every transmitted bit from the specification's formula."""
    j = np.arange(model.block_bits(bits), dtype=np.int64)
    if mapping == "1.0":
        return (j * step) >> 12
    return np.where(j < k_len, j, k_len + (((j - k_len) * step) >> model.FRACTION_11))


def mapping_faults(bits, k_len, step, mapping):
    """Faults of one K and rate field value: positions, field, stream starts, demapper against writer."""
    faults = []
    n_bits = model.block_bits(bits)
    mother = 3 * k_len + 12
    positions = definition(bits, k_len, step, mapping)

    # sent positions
    if len(np.unique(positions)) != n_bits:
        faults.append(f"{n_bits - len(np.unique(positions))} repeated mother positions")
    if positions.max() >= mother:
        faults.append(f"position {positions.max()} at or above {mother}")
    if not 0 < step < FIELD:
        faults.append(f"step {step} outside the 14-bit field")
    if step != specified_step(bits, k_len, mapping):
        faults.append(f"step {step}, the specification gives {specified_step(bits, k_len, mapping)}")
    if mapping == "1.1" and k_len < n_bits and step < 1 << model.FRACTION_11:
        faults.append(f"step {step} below 2^8")

    # j_p1, j_p2 and j_tail against the least j at or above K, 2K and 3K
    starts = model.stream_starts(k_len, bits, step, mapping)
    for limit, first in zip((k_len, 2 * k_len, 3 * k_len), starts):
        above = np.nonzero(positions >= limit)[0]
        expected = int(above[0]) if len(above) else n_bits
        if first != expected:
            faults.append(f"first j at or above {limit} is {first}, expected {expected}")
    if mapping == "1.1" and starts[0] != min(k_len, n_bits):
        faults.append(f"j_p1 {starts[0]} is not K")

    # the demapper's product, less K step past the systematic bits
    demapper = [model.demapper_position(j, k_len, step, mapping) for j in range(n_bits)]
    if demapper != positions.tolist():
        wrong = next(j for j in range(n_bits) if demapper[j] != positions[j])
        faults.append(f"demapper m({wrong}) = {demapper[wrong]}, expected {positions[wrong]}")
    if (n_bits - 1) * step >= PRODUCT or k_len * step >= PRODUCT:
        faults.append("demapper product wider than 26 bits")

    # the a-priori writer's walk of each pass
    config = model.Config(k_len=k_len, table=[], rm_step=step, j_p1=starts[0], j_p2=starts[1], j_tail=starts[2],
                          mapping=mapping)
    written = {}
    for name, walk in model.writer_passes(config, bits).items():
        targets, walk_positions = model.writer_walk(walk, 12 if name == "tail" else k_len)
        for j, m in zip(targets, walk_positions):
            if j is None:
                continue
            if j in written:
                faults.append(f"writer writes j = {j} twice")
            written[j] = m
        if walk[3] >= PRODUCT:
            faults.append(f"writer start product of {name} wider than 26 bits")
    if sorted(written) != list(range(n_bits)):
        faults.append(f"writer reaches {len(written)} of {n_bits} transmitted bits")
    disagree = [j for j in written if written[j] != demapper[j]]
    if disagree:
        faults.append(f"writer m({disagree[0]}) = {written[disagree[0]]}, demapper {demapper[disagree[0]]}")
    return faults


# ----------------------------------------------------------------------
# Every accepted K
# ----------------------------------------------------------------------
@pytest.mark.parametrize("mapping", model.MAPPINGS)
@pytest.mark.parametrize("bits", MODES)
def test_every_accepted_k(bits, mapping):
    faults = {}
    for k_len in model.accepted_k(bits):
        step = model.rate_step_of(k_len, bits, mapping)
        found = mapping_faults(bits, k_len, step, mapping)
        if found:
            faults[k_len] = found
    assert not faults, f"{len(faults)} K fail, first {min(faults)}: {faults[min(faults)]}"


@pytest.mark.parametrize("bits", MODES)
def test_accepted_range(bits):
    n_bits = model.block_bits(bits)
    k_values = model.accepted_k(bits)
    assert k_values[-1] == 2048
    assert 3 * k_values[0] + 12 >= n_bits > 3 * (k_values[0] - 1) + 12
    for mapping in model.MAPPINGS:
        with pytest.raises(ValueError):
            model.rate_step_of(k_values[0] - 1, bits, mapping)
    assert model.rate_step_11(k_values[0], bits) == 256


def test_review_figures():
    # 32QAM at K = 2048
    step = model.rate_step_11(2048, 5)
    assert step == 3866
    assert model.stream_starts(2048, 5, step, "1.1") == (2048, 2184, 2320)
    assert model.mother_position_11(2048, 2048, step) == 2048
    assert model.mother_position_11(2319, 2048, step) == 6140
    assert model.rate_step_11(770, 5) == 256


# ----------------------------------------------------------------------
# Saturated step (E1)
# ----------------------------------------------------------------------
@pytest.mark.parametrize("k_len", [1800, 1855])
def test_step_saturates(k_len):
    exact = (256 * (2 * k_len + 12)) // (1856 - k_len)
    assert exact >= FIELD
    assert model.rate_step_11(k_len, 4) == FIELD - 1
    assert mapping_faults(4, k_len, FIELD - 1, "1.1") == []


def test_saturation_starts_at_1800():
    saturated = [k for k in model.accepted_k(4) if k < 1856 and model.rate_step_11(k, 4) == FIELD - 1]
    assert saturated == list(range(1800, 1856))


# The unsaturated step that the field wraps must fail the check above.
@pytest.mark.parametrize("k_len", [1800, 1801, 1830])
def test_wrapped_step_is_caught(k_len):
    wrapped = ((256 * (2 * k_len + 12)) // (1856 - k_len)) % FIELD
    assert mapping_faults(4, k_len, wrapped, "1.1")


def test_every_bit_systematic_from_n():
    for k_len in (1856, 2048):
        step = model.rate_step_11(k_len, 4)
        assert step == FIELD - 1
        assert model.stream_starts(k_len, 4, step, "1.1") == (1856, 1856, 1856)
        assert mapping_faults(4, k_len, step, "1.1") == []
