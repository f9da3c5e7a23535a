import numpy as np

UNIT_WEIGHTS = [(0x1000, 0)] + [(0, 0)] * 7


def saturate(values, bits):
    limit = 1 << (bits - 1)
    return np.clip(values, -limit, limit - 1)


def nulled(weights, sample_i, sample_q):
    """Nulled I and Q (12-bit) of (n, 8) sample arrays for one weight set of 8 (I, Q) Q4.12 pairs."""
    xi = np.asarray(sample_i, dtype=np.int64)
    xq = np.asarray(sample_q, dtype=np.int64)
    wi = np.array([w[0] for w in weights], dtype=np.int64)
    wq = np.array([w[1] for w in weights], dtype=np.int64)

    # y = sum of conj(w) x
    yi = xi @ wi + xq @ wq
    yq = xq @ wi - xi @ wq

    out_i = saturate((yi + 512) >> 10, 12)
    out_q = saturate((yq + 512) >> 10, 12)
    return out_i, out_q


def tdata(out_i, out_q):
    """24-bit nulled words, I in [11:0] and Q in [23:12]."""
    return ((np.asarray(out_q, dtype=np.int64) & 0xFFF) << 12) | (np.asarray(out_i, dtype=np.int64) & 0xFFF)


def weight_word(weights):
    """The 256-bit weight bus, element e in [32e+31:32e] as {Q, I}."""
    word = 0
    for e, (wi, wq) in enumerate(weights):
        word |= (((wq & 0xFFFF) << 16) | (wi & 0xFFFF)) << (32 * e)
    return word
