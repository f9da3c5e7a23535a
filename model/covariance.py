import numpy as np

ELEMENTS = 8
BLOCK_SAMPLES = 1024
RING_SLOTS = 14
SNAPSHOT_WORDS = 64
SUM_BITS = 27

# off-diagonal entries in word order, (0,1), (0,2) .. (6,7)
PAIRS = [(i, j) for i in range(ELEMENTS) for j in range(i + 1, ELEMENTS)]


def block_words(sample_i, sample_q):
    """Snapshot words of one block, R[i][j] = sum of x_i conj(x_j), from (1024, 8) integer arrays."""
    xi = np.asarray(sample_i, dtype=np.int64)
    xq = np.asarray(sample_q, dtype=np.int64)
    real = xi.T @ xi + xq.T @ xq
    imag = xq.T @ xi - xi.T @ xq

    words = [int(real[e, e]) for e in range(ELEMENTS)]
    for i, j in PAIRS:
        words.append(int(real[i, j]))
        words.append(int(imag[i, j]))

    limit = 1 << (SUM_BITS - 1)
    for word in words:
        assert -limit <= word < limit
    return words


def ring_slot(block):
    return block % RING_SLOTS


def valid_count(block):
    """Valid snapshots once block has been written, counting from the first block after a core reset."""
    return min(block + 1, RING_SLOTS)


def newest_first(snapshots, block):
    """The valid snapshots after block has been written, newest first."""
    count = valid_count(block)
    return [snapshots[block - k] for k in range(count)]


def matrix(words):
    """Hermitian matrix of a snapshot (or of any word list in snapshot order), for checks."""
    result = np.zeros((ELEMENTS, ELEMENTS), dtype=complex)
    for e in range(ELEMENTS):
        result[e, e] = words[e]
    for p, (i, j) in enumerate(PAIRS):
        value = complex(words[8 + 2 * p], words[9 + 2 * p])
        result[i, j] = value
        result[j, i] = value.conjugate()
    return result
