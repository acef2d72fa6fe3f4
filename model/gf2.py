import numpy as np


def pack_rows(matrix):
    """Pack a 0/1 matrix into rows of uint64 words, column j at bit j % 64 of word j // 64."""
    rows, cols = matrix.shape
    words = (cols + 63) // 64
    padded = np.zeros((rows, words * 64), dtype=np.uint8)
    padded[:, :cols] = matrix
    return np.packbits(padded, axis=1, bitorder="little").view("<u8").copy()


def unpack_rows(packed, cols):
    bits = np.unpackbits(packed.view(np.uint8), axis=1, bitorder="little")
    return bits[:, :cols]


def eliminate(packed, cols, pivot_cols=None):
    """Gauss-Jordan elimination in place, returns the pivot columns."""
    rows = packed.shape[0]
    rank = 0
    pivots = []
    order = range(cols) if pivot_cols is None else pivot_cols
    for col in order:
        if rank == rows:
            break
        word = col // 64
        mask = np.uint64(1) << np.uint64(col % 64)
        column = (packed[rank:, word] & mask) != 0
        hits = np.flatnonzero(column)
        if len(hits) == 0:
            continue
        pivot = rank + hits[0]
        if pivot != rank:
            packed[[rank, pivot]] = packed[[pivot, rank]]
        others = np.flatnonzero((packed[:, word] & mask) != 0)
        others = others[others != rank]
        if len(others):
            packed[others] ^= packed[rank]
        pivots.append(col)
        rank += 1
    return pivots


def rank(matrix):
    packed = pack_rows(matrix)
    return len(eliminate(packed, matrix.shape[1]))


def inverse(matrix):
    """Inverse of a square 0/1 matrix over GF(2), or None when singular."""
    size = matrix.shape[0]
    augmented = np.concatenate([matrix, np.eye(size, dtype=np.uint8)], axis=1)
    packed = pack_rows(augmented)
    pivots = eliminate(packed, 2 * size, pivot_cols=range(size))
    if len(pivots) < size:
        return None
    return unpack_rows(packed, 2 * size)[:, size:].copy()
