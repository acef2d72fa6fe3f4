from itertools import combinations

import numpy as np

POSITIONS = 24
LANES = 32
VNS = 10
DATA_VNS = 8
ROWS = 2
SLOTS = 30
LAYER_SLOTS = 15
CODE_BITS = POSITIONS * VNS * LANES
DATA_BITS = POSITIONS * DATA_VNS * LANES
CHECKS = POSITIONS * ROWS * LANES

EDGE_TABLE = (
    ((0, 0), (1, 0), (2, 0)),
    ((0, 0), (2, 0), (2, 1)),
    ((0, 0), (0, 1), (1, 1)),
    ((0, 0), (0, 1), (1, 1)),
    ((0, 0), (1, 1), (2, 1)),
    ((1, 0), (2, 0), (2, 1)),
    ((1, 0), (2, 0), (2, 1)),
    ((0, 1), (1, 1), (2, 1)),
    ((0, 0), (1, 0), (1, 1)),
    ((0, 0), (1, 1), (2, 1)),
)

# (v, d) per slot, row 0 in slots 0..14 and row 1 in slots 15..29
SLOT_ORDER = (
    (0, 0), (1, 0), (2, 0), (3, 0), (4, 0), (8, 0), (9, 0), (0, 1),
    (5, 1), (6, 1), (8, 1), (0, 2), (1, 2), (5, 2), (6, 2),
    (4, 1), (8, 1), (1, 2), (4, 2), (9, 1), (5, 2), (6, 2), (7, 2),
    (7, 1), (7, 0), (9, 2), (2, 0), (2, 1), (3, 1), (3, 0),
)

# shift(p, slot) = (A + B * p) mod 32, found by search_shifts.py
SHIFT_SEED = 7680
SHIFT_A = (
    11, 1, 21, 9, 26, 14, 15, 0, 6, 3, 5, 23, 18, 1, 20,
    27, 19, 25, 15, 11, 11, 16, 17, 28, 24, 10, 8, 30, 3, 6,
)
SHIFT_B = (
    29, 17, 13, 26, 12, 21, 5, 13, 3, 30, 0, 0, 20, 31, 14,
    26, 19, 3, 14, 3, 12, 4, 4, 0, 4, 7, 0, 20, 8, 25,
)


def vn_index(p, v):
    return p * VNS + v


def check_index(c, r):
    return c * ROWS + r


class Code:
    """Base structure, slot order and lifting of the ring code."""

    def __init__(self, slot_order=SLOT_ORDER, shift_a=SHIFT_A, shift_b=SHIFT_B):
        self.slot_order = tuple(tuple(x) for x in slot_order)
        self.slot_vn = np.array([v for v, _ in self.slot_order])
        self.slot_d = np.array([d for _, d in self.slot_order])
        self.slot_row = np.array([0] * LAYER_SLOTS + [1] * LAYER_SLOTS)
        self.slot_offset = self.slot_d + self.slot_row
        self.set_shifts(shift_a, shift_b)

    def set_shifts(self, shift_a, shift_b):
        self.shift_a = np.array(shift_a, dtype=np.int64)
        self.shift_b = np.array(shift_b, dtype=np.int64)
        positions = np.arange(POSITIONS)[:, None]
        self.shift_table = (self.shift_a[None, :] + self.shift_b[None, :] * positions) % LANES

    def shift(self, p, slot):
        return int(self.shift_table[p, slot])

    def slot_of_edge(self):
        table = {}
        for slot, (v, d) in enumerate(self.slot_order):
            table[(v, d, int(self.slot_row[slot]))] = slot
        return table

    def edge_table_matches(self):
        expected = sorted((v, d, r) for v in range(VNS) for d, r in EDGE_TABLE[v])
        listed = sorted((v, d, int(self.slot_row[s])) for s, (v, d) in enumerate(self.slot_order))
        return expected == listed

    def row_weights(self):
        weights = [0, 0]
        for v in range(VNS):
            for _, r in EDGE_TABLE[v]:
                weights[r] += 1
        return weights

    # base graph: one node per circulant, edges carry (slot, position)
    def base_edges(self):
        edges = []
        for p in range(POSITIONS):
            for slot in range(SLOTS):
                v = int(self.slot_vn[slot])
                d = int(self.slot_d[slot])
                r = int(self.slot_row[slot])
                c = (p + d) % POSITIONS
                edges.append((vn_index(p, v), check_index(c, r), slot, p))
        return edges

    def parity_check_matrix(self):
        h = np.zeros((CHECKS, CODE_BITS), dtype=np.uint8)
        lanes = np.arange(LANES)
        for vn, check, slot, p in self.base_edges():
            s = int(self.shift_table[p, slot])
            h[check * LANES + lanes, vn * LANES + (lanes + s) % LANES] = 1
        return h

    def layer_columns(self, t, r):
        """Circulants and shifts of the layer handled at step position t, row r."""
        columns = []
        for k in range(LAYER_SLOTS):
            slot = LAYER_SLOTS * r + k
            p = (t - int(self.slot_offset[slot])) % POSITIONS
            columns.append((p, int(self.slot_vn[slot]), slot, int(self.shift_table[p, slot])))
        return columns


def base_cycles(code):
    """Cycles of length 4 and 6 in the base graph, each edge as (slot, position, sign)."""
    edges = code.base_edges()
    vn_checks = {}
    check_vns = {}
    for vn, check, slot, p in edges:
        vn_checks.setdefault(vn, []).append((check, slot, p))
        check_vns.setdefault(check, []).append((vn, slot, p))
    edge_of = {(vn, check): (slot, p) for vn, check, slot, p in edges}

    # two circulants that share two check rows
    shared = {}
    for check, members in check_vns.items():
        for (a, _, _), (b, _, _) in combinations(members, 2):
            key = (min(a, b), max(a, b))
            shared.setdefault(key, []).append(check)
    cycles4 = []
    for (a, b), checks in shared.items():
        for x, y in combinations(checks, 2):
            walk = ((b, x, +1), (b, y, -1), (a, y, +1), (a, x, -1))
            cycles4.append(tuple(edge_of[(vn, ch)] + (sign,) for vn, ch, sign in walk))

    # a-x-b-y-c-z-a with distinct nodes
    seen = set()
    cycles6 = []
    for a, a_checks in vn_checks.items():
        a_set = {ch for ch, _, _ in a_checks}
        for x, _, _ in a_checks:
            for b, _, _ in check_vns[x]:
                if b == a:
                    continue
                for y, _, _ in vn_checks[b]:
                    if y == x:
                        continue
                    for c, _, _ in check_vns[y]:
                        if c in (a, b):
                            continue
                        for z, _, _ in vn_checks[c]:
                            if z in (x, y) or z not in a_set:
                                continue
                            key = frozenset(((a, x), (b, x), (b, y), (c, y), (c, z), (a, z)))
                            if key in seen:
                                continue
                            seen.add(key)
                            walk = ((b, x, +1), (b, y, -1), (c, y, +1), (c, z, -1), (a, z, +1), (a, x, -1))
                            cycles6.append(tuple(edge_of[(vn, ch)] + (sign,) for vn, ch, sign in walk))
    return np.array(cycles4, dtype=np.int64), np.array(cycles6, dtype=np.int64)


def cycle_coefficients(cycles):
    """Per cycle, the multipliers of A[slot] and B[slot] in the closure sum."""
    count = len(cycles)
    coeff_a = np.zeros((count, SLOTS), dtype=np.int64)
    coeff_b = np.zeros((count, SLOTS), dtype=np.int64)
    rows = np.arange(count)
    for j in range(cycles.shape[1]):
        slot = cycles[:, j, 0]
        p = cycles[:, j, 1]
        sign = cycles[:, j, 2]
        np.add.at(coeff_a, (rows, slot), sign)
        np.add.at(coeff_b, (rows, slot), sign * p)
    return coeff_a, coeff_b


def closed_cycles(cycles, shift_table):
    """Number of base cycles whose shift sum is 0 mod 32 (each lifts to 32 cycles)."""
    if len(cycles) == 0:
        return 0
    total = (shift_table[cycles[:, :, 1], cycles[:, :, 0]] * cycles[:, :, 2]).sum(axis=1)
    return int(np.count_nonzero(total % LANES == 0))
