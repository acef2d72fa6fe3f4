#!/usr/bin/env python3
import argparse
import sys

import numpy as np

from ldpc_code import LANES, SHIFT_SEED, SLOTS, Code, base_cycles, cycle_coefficients


class Closures:
    """Closure sums of a set of base cycles under the affine shift form."""

    def __init__(self, cycles):
        self.coeff_a, self.coeff_b = cycle_coefficients(cycles)

    def sums(self, a, b):
        return self.coeff_a @ a + self.coeff_b @ b

    def candidates(self, sums, coeff, current):
        """Closed cycle count for each of the 32 values of one constant."""
        values = np.arange(LANES)
        trial = sums[:, None] + coeff[:, None] * (values[None, :] - current)
        return np.count_nonzero(trial % LANES == 0, axis=0)


def search(seed=SHIFT_SEED, sweeps_4=400, sweeps_6=20, weight_4=1000):
    """Min-conflicts search on the 60 constants.

    Stage one removes every closed 4-cycle, stage two lowers the closed
    6-cycle count without letting a 4-cycle back in, until a sweep gains
    nothing.
    """
    code = Code()
    cycles4, cycles6 = base_cycles(code)
    four = Closures(cycles4)
    six = Closures(cycles6)
    rng = np.random.default_rng(seed)
    a = rng.integers(0, LANES, SLOTS)
    b = rng.integers(0, LANES, SLOTS)

    def step(use_six):
        sums4 = four.sums(a, b)
        sums6 = six.sums(a, b) if use_six else None
        for var in rng.permutation(2 * SLOTS):
            table = a if var < SLOTS else b
            coeff_index = var % SLOTS
            coeff4 = (four.coeff_a if var < SLOTS else four.coeff_b)[:, coeff_index]
            cost = weight_4 * four.candidates(sums4, coeff4, table[coeff_index])
            if use_six:
                coeff6 = (six.coeff_a if var < SLOTS else six.coeff_b)[:, coeff_index]
                cost = cost + six.candidates(sums6, coeff6, table[coeff_index])
            best = np.flatnonzero(cost == cost.min())
            value = int(rng.choice(best))
            delta = value - table[coeff_index]
            if delta:
                sums4 += coeff4 * delta
                if use_six:
                    sums6 += coeff6 * delta
                table[coeff_index] = value
        closed4 = int(np.count_nonzero(four.sums(a, b) % LANES == 0))
        closed6 = int(np.count_nonzero(six.sums(a, b) % LANES == 0)) if use_six else None
        return closed4, closed6

    closed4 = None
    for _ in range(sweeps_4):
        closed4, _ = step(False)
        if closed4 == 0:
            break
    if closed4 != 0:
        return None
    best6 = None
    for _ in range(sweeps_6):
        closed4, closed6 = step(True)
        if best6 is not None and closed6 >= best6:
            break
        best6 = closed6
    return a, b


def main():
    parser = argparse.ArgumentParser(
        description="Search the affine shift constants A and B of the ring code.")
    parser.add_argument("--seed", type=int, default=SHIFT_SEED, help="random seed (default %(default)s)")
    args = parser.parse_args()
    result = search(args.seed)
    if result is None:
        print("no girth-6 affine lifting found")
        return 1
    a, b = result
    code = Code(shift_a=a, shift_b=b)
    cycles4, cycles6 = base_cycles(code)
    closed4 = int(np.count_nonzero(Closures(cycles4).sums(a, b) % LANES == 0))
    closed6 = int(np.count_nonzero(Closures(cycles6).sums(a, b) % LANES == 0))
    print("SHIFT_A =", tuple(int(x) for x in a))
    print("SHIFT_B =", tuple(int(x) for x in b))
    print(f"closed base 4-cycles {closed4}, closed base 6-cycles {closed6} of {len(cycles6)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
