import numpy as np

import gf2
from ldpc_code import (CHECKS, CODE_BITS, DATA_BITS, DATA_VNS, LANES, LAYER_SLOTS, POSITIONS, ROWS,
                       VNS)

POSTERIOR_MAX = 63
MAGNITUDE_MAX = 15
LLR_MIN = -15
LLR_MAX = 15


def sat63(x):
    return np.clip(x, -POSTERIOR_MAX, POSTERIOR_MAX)


def layer_update(posterior, old_message):
    """Offset min-sum on one layer, arrays of shape (..., 15, 32)."""
    q = sat63(posterior - old_message)
    magnitude = np.minimum(np.abs(q), MAGNITUDE_MAX)
    sign = q < 0
    index = np.argmin(magnitude, axis=-2)
    min1 = np.take_along_axis(magnitude, index[..., None, :], axis=-2)
    masked = magnitude.copy()
    np.put_along_axis(masked, index[..., None, :], MAGNITUDE_MAX + 1, axis=-2)
    min2 = np.minimum(masked.min(axis=-2, keepdims=True), MAGNITUDE_MAX)
    columns = np.arange(LAYER_SLOTS).reshape((LAYER_SLOTS, 1))
    chosen = np.where(columns == index[..., None, :], min2, min1)
    new_magnitude = np.maximum(chosen - 1, 0)
    parity = np.logical_xor.reduce(sign, axis=-2, keepdims=True)
    new_sign = parity ^ sign
    new_message = np.where(new_sign, -new_magnitude, new_magnitude)
    return sat63(q + new_message), new_message


def layer_update_lane(posterior, old_message):
    """One lane of one layer, written the way the hardware loop runs."""
    q = [max(-POSTERIOR_MAX, min(POSTERIOR_MAX, p - r)) for p, r in zip(posterior, old_message)]
    min1 = MAGNITUDE_MAX
    min2 = MAGNITUDE_MAX
    index = 0
    parity = 0
    signs = []
    for k, value in enumerate(q):
        magnitude = min(abs(value), MAGNITUDE_MAX)
        sign = 1 if value < 0 else 0
        if magnitude < min1:
            min2 = min1
            min1 = magnitude
            index = k
        elif magnitude < min2:
            min2 = magnitude
        parity ^= sign
        signs.append(sign)
    new_posterior = []
    new_message = []
    for k, value in enumerate(q):
        magnitude = max((min2 if k == index else min1) - 1, 0)
        message = -magnitude if parity ^ signs[k] else magnitude
        new_message.append(message)
        new_posterior.append(max(-POSTERIOR_MAX, min(POSTERIOR_MAX, value + message)))
    return new_posterior, new_message


class Decoder:
    """Layered decoder in the sequential order that the ring schedule is equivalent to."""

    def __init__(self, code, processors=2):
        self.code = code
        self.processors = processors
        self.spacing = POSITIONS // processors
        lanes = np.arange(LANES)
        self.gather = np.zeros((POSITIONS, ROWS, LAYER_SLOTS, LANES), dtype=np.int64)
        for t in range(POSITIONS):
            for r in range(ROWS):
                for k, (p, v, _, shift) in enumerate(code.layer_columns(t, r)):
                    self.gather[t, r, k] = (p * VNS + v) * LANES + (lanes + shift) % LANES

    def step_layers(self, g):
        for i in range(self.processors):
            t = (g + self.spacing * i) % POSITIONS
            for r in range(ROWS):
                yield t, r

    def decode(self, llr, rotations):
        """Posteriors after each requested rotation count.

        llr has shape (N, 24, 10, 32) with channel values in -16..15.
        Returns {R: posteriors of shape (N, 24, 10, 32)}.
        """
        wanted = sorted(set(rotations))
        batch = llr.shape[0]
        posterior = np.clip(llr.reshape(batch, CODE_BITS).astype(np.int64), LLR_MIN, LLR_MAX)
        messages = np.zeros((batch, POSITIONS, ROWS, LAYER_SLOTS, LANES), dtype=np.int64)
        snapshots = {}
        for g in range(self.spacing * wanted[-1]):
            for t, r in self.step_layers(g):
                index = self.gather[t, r]
                new_posterior, new_message = layer_update(posterior[:, index], messages[:, t, r])
                posterior[:, index] = new_posterior
                messages[:, t, r] = new_message
            done, rest = divmod(g + 1, self.spacing)
            if rest == 0 and done in wanted:
                snapshots[done] = posterior.reshape(batch, POSITIONS, VNS, LANES).copy()
        return snapshots

    def unsatisfied(self, hard):
        """Unsatisfied check count of hard decisions of shape (N, 24, 10, 32)."""
        batch = hard.shape[0]
        flat = hard.reshape(batch, CODE_BITS).astype(np.uint8)
        syndrome = np.bitwise_xor.reduce(flat[:, self.gather], axis=3)
        return syndrome.reshape(batch, CHECKS).sum(axis=1)


def hard_decisions(posterior):
    return (posterior < 0).astype(np.uint8)


def data_bits(codeword):
    """Data bits in output order (256p + 32v + z) from a (N, 24, 10, 32) array."""
    return codeword[:, :, :DATA_VNS, :].reshape(codeword.shape[0], DATA_BITS)


class Encoder:
    """Systematic encoder, parity = Hp^-1 Hd d over GF(2)."""

    def __init__(self, code):
        self.h = code.parity_check_matrix()
        vn_of_column = np.arange(CODE_BITS) // LANES % VNS
        self.data_columns = np.flatnonzero(vn_of_column < DATA_VNS)
        self.parity_columns = np.flatnonzero(vn_of_column >= DATA_VNS)
        self.parity_inverse = gf2.inverse(self.h[:, self.parity_columns])
        if self.parity_inverse is None:
            raise ValueError("parity part is singular")
        self.h_data = self.h[:, self.data_columns].astype(np.float32)
        self.p_inverse = self.parity_inverse.astype(np.float32)

    def encode(self, data):
        """Codewords of shape (N, 24, 10, 32) from data bits of shape (N, 6144)."""
        batch = data.shape[0]
        syndrome = np.mod(data.astype(np.float32) @ self.h_data.T, 2)
        parity = np.mod(syndrome @ self.p_inverse.T, 2)
        codeword = np.zeros((batch, CODE_BITS), dtype=np.uint8)
        codeword[:, self.data_columns] = data
        codeword[:, self.parity_columns] = parity.astype(np.uint8)
        return codeword.reshape(batch, POSITIONS, VNS, LANES)

    def syndrome_weight(self, codeword):
        flat = codeword.reshape(codeword.shape[0], CODE_BITS).astype(np.float32)
        return np.mod(flat @ self.h.T.astype(np.float32), 2).sum(axis=1).astype(np.int64)
