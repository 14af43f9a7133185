# ----------------------------------------------------------------------
# teq_channel.py
# Transmit side and channel for test blocks
# ----------------------------------------------------------------------
import numpy as np

from teq_constellation import points
from teq_model import mother_position_of, rate_step_of

# ----------------------------------------------------------------------
# Turbo code internal interleaver (3GPP TS 25.212, section 4.2.3.2.3)
# ----------------------------------------------------------------------
PRIMITIVE_ROOT = {
    7: 3, 11: 2, 13: 2, 17: 3, 19: 2, 23: 5, 29: 2, 31: 3, 37: 2, 41: 6,
    43: 3, 47: 5, 53: 2, 59: 2, 61: 2, 67: 2, 71: 7, 73: 5, 79: 3, 83: 2,
    89: 3, 97: 5, 101: 2, 103: 5, 107: 2, 109: 6, 113: 3, 127: 3, 131: 2,
    137: 3, 139: 2, 149: 2, 151: 6, 157: 5, 163: 2, 167: 5, 173: 2, 179: 2,
    181: 2, 191: 19, 193: 5, 197: 2, 199: 3, 211: 2, 223: 3, 227: 2, 229: 6,
    233: 3, 239: 7, 241: 7, 251: 6, 257: 3,
}

ROW_PATTERN = {
    "five":   [4, 3, 2, 1, 0],
    "ten":    [9, 8, 7, 6, 5, 4, 3, 2, 1, 0],
    "twenty_a": [19, 9, 14, 4, 0, 2, 5, 7, 12, 18, 16, 13, 17, 15, 3, 1, 6, 11, 8, 10],
    "twenty_b": [19, 9, 14, 4, 0, 2, 5, 7, 12, 18, 10, 8, 13, 17, 3, 1, 16, 6, 15, 11],
}


def is_prime(n):
    return n > 1 and all(n % d for d in range(2, int(n ** 0.5) + 1))


def turbo_interleaver(k_len):
    """Return pi with interleaved bit i = input bit pi[i]."""
    if not 40 <= k_len <= 5114:
        raise ValueError(f"K = {k_len} outside 40 to 5114")

    # rows
    if k_len <= 159:
        rows = 5
    elif k_len <= 200 or 481 <= k_len <= 530:
        rows = 10
    else:
        rows = 20

    # prime and columns
    if 481 <= k_len <= 530:
        prime = 53
        columns = 53
    else:
        prime = 7
        while not (is_prime(prime) and k_len <= rows * (prime + 1)):
            prime += 1
        if k_len <= rows * (prime - 1):
            columns = prime - 1
        elif k_len <= rows * prime:
            columns = prime
        else:
            columns = prime + 1

    # inter-row pattern
    if rows == 5:
        pattern = ROW_PATTERN["five"]
    elif rows == 10:
        pattern = ROW_PATTERN["ten"]
    elif 2281 <= k_len <= 2480 or 3161 <= k_len <= 3210:
        pattern = ROW_PATTERN["twenty_a"]
    else:
        pattern = ROW_PATTERN["twenty_b"]

    # base sequence
    root = PRIMITIVE_ROOT[prime]
    base = [1]
    for _ in range(1, prime - 1):
        base.append(root * base[-1] % prime)

    # row primes q_i, permuted to r_T(i) = q_i
    q = [1]
    candidate = 7
    while len(q) < rows:
        if is_prime(candidate) and np.gcd(candidate, prime - 1) == 1:
            q.append(candidate)
        candidate += 1
    r = [0] * rows
    for i in range(rows):
        r[pattern[i]] = q[i]

    # intra-row permutations
    intra = []
    for i in range(rows):
        u = [base[(j * r[i]) % (prime - 1)] for j in range(prime - 1)]
        if columns == prime:
            u.append(0)
        elif columns == prime + 1:
            u += [0, prime]
        else:
            u = [x - 1 for x in u]
        intra.append(u)
    if columns == prime + 1 and k_len == rows * columns:
        last = intra[rows - 1]
        last[0], last[prime] = last[prime], last[0]

    # read out by columns, pruning the padding
    pi = []
    for j in range(columns):
        for i in range(rows):
            position = pattern[i] * columns + intra[pattern[i]][j]
            if position < k_len:
                pi.append(position)
    return pi


# ----------------------------------------------------------------------
# Constituent and turbo encoders (3GPP TS 25.212, section 4.2.3.2)
# ----------------------------------------------------------------------
def rsc_encode(bits):
    """Return parity bits, then the three tail pairs (x, z) that end in state 0."""
    s1 = s2 = s3 = 0
    parity = []
    for u in bits:
        a = u ^ s2 ^ s3
        parity.append(a ^ s1 ^ s3)
        s1, s2, s3 = a, s1, s2
    tail = []
    for _ in range(3):
        u = s2 ^ s3
        tail.append((u, s1 ^ s3))
        s1, s2, s3 = 0, s1, s2
    return parity, tail


def turbo_encode(bits, pi):
    """Mother code in the rate-matching order: x, z, z', then the 12 tail bits."""
    k_len = len(bits)
    parity1, tail1 = rsc_encode(bits)
    parity2, tail2 = rsc_encode([bits[p] for p in pi])
    tail = [b for pair in tail1 + tail2 for b in pair]
    mother = list(bits) + parity1 + parity2 + tail
    assert len(mother) == 3 * k_len + 12
    return mother


# ----------------------------------------------------------------------
# Bursts
# ----------------------------------------------------------------------
DATA_SYMBOLS = 116
BURST_LENGTH = 148


def data_position(d):
    return 3 + d if d < 58 else 29 + d


def transmitted_index(bits, burst, d, k):
    return ((4 * (bits * d + k) + burst) * 53) % (464 * bits)


def burst_labels(bits, transmitted, burst):
    size = 1 << bits
    labels = [0] * BURST_LENGTH
    for t in range(26):
        labels[61 + t] = (11 * t + 5) % size
    for d in range(DATA_SYMBOLS):
        label = 0
        for k in range(bits):
            label |= transmitted[transmitted_index(bits, burst, d, k)] << k
        labels[data_position(d)] = label
    return labels


# ----------------------------------------------------------------------
# Channel
# ----------------------------------------------------------------------
# Mean power of h0 to h5 before scaling. A case can give its last bursts a
# dispersive channel, so that every tap product is exercised and the first
# pass leaves ISI that only the iterations remove.
SHORT_PROFILE = np.array([0.95, 0.035, 0.01, 0.003, 0.001, 0.001])
DISPERSIVE_PROFILE = np.array([0.45, 0.2, 0.12, 0.09, 0.07, 0.07])

# A channel of h0 alone. The first pass cannot cancel h1 to h5
# (specification section 4.2), and near K = N a burst that keeps any of
# them does not converge, so a case that must decode there takes this one.
FLAT_PROFILE = np.array([1.0, 0.0, 0.0, 0.0, 0.0, 0.0])

# Per-axis RMS of the noiseless samples. 32QAM points reach 5.8 times |h0|,
# so it gets the smaller value to keep clipping well under 1%.
SAMPLE_RMS = {4: 6.0, 5: 5.5}


def point_table(bits):
    return np.array([complex(i, q) for i, q in points(bits == 5)])


def mean_energy(bits):
    return float(np.mean(np.abs(point_table(bits)) ** 2))


def random_channel(rng, bits, profile):
    """Integer taps, used both to make the samples and as the block's estimate."""
    energy = 2 * SAMPLE_RMS[bits] ** 2 / mean_energy(bits)
    while True:
        raw = (rng.standard_normal(6) + 1j * rng.standard_normal(6)) * np.sqrt(profile / 2)
        if abs(raw[0]) < abs(raw[1]):
            continue
        raw *= np.sqrt(energy / np.sum(np.abs(raw) ** 2))
        taps = np.round(raw.real) + 1j * np.round(raw.imag)
        if taps[0] != 0:
            return taps


def noise_sigma(bits, taps, snr_db):
    """Per-axis noise sigma for Es/N0 = snr_db, Es the received symbol energy; None sends no noise."""
    if snr_db is None:
        return 0.0
    energy = np.sum(np.abs(taps) ** 2) * mean_energy(bits)
    return float(np.sqrt(energy / 10 ** (snr_db / 10) / 2))


def receive(rng, bits, labels, taps, sigma):
    """Convolve, add noise and quantize to 5-bit parts. Positions before 0 send label 0."""
    point = point_table(bits)
    symbols = np.concatenate([np.full(5, point[0]), point[np.array(labels)]])
    clean = np.convolve(symbols, taps)[5:5 + BURST_LENGTH]
    noisy = clean + sigma * (rng.standard_normal(BURST_LENGTH) + 1j * rng.standard_normal(BURST_LENGTH))
    real = np.clip(np.round(noisy.real), -16, 15)
    imag = np.clip(np.round(noisy.imag), -16, 15)
    clipped = int(np.sum((noisy.real > 15.5) | (noisy.real < -16.5)) + np.sum((noisy.imag > 15.5) | (noisy.imag < -16.5)))
    return [(int(i), int(q)) for i, q in zip(real, imag)], clipped


def make_block(rng, bits, k_len, pi, snr_db, dispersive=0, mapping="1.0", flat=False):
    """Random info bits sent over four bursts; returns what the block model takes."""
    info = rng.integers(0, 2, k_len).tolist()
    mother = turbo_encode(info, pi)
    n_bits = 464 * bits
    step = rate_step_of(k_len, bits, mapping)
    transmitted = [mother[mother_position_of(j, k_len, step, mapping)] for j in range(n_bits)]
    bursts = []
    clipped = 0
    for burst in range(4):
        labels = burst_labels(bits, transmitted, burst)
        short = FLAT_PROFILE if flat else SHORT_PROFILE
        profile = DISPERSIVE_PROFILE if burst >= 4 - dispersive else short
        taps = random_channel(rng, bits, profile)
        sigma = noise_sigma(bits, taps, snr_db)
        samples, count = receive(rng, bits, labels, taps, sigma)
        clipped += count
        bursts.append({"taps": [(int(t.real), int(t.imag)) for t in taps], "samples": samples, "sigma": sigma})
    return {"info": info, "mother": mother, "bursts": bursts, "clipped": clipped}
