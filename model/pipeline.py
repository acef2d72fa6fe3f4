import heapq

import numpy as np

from decoder import LLR_MAX, LLR_MIN, layer_update
from ldpc_code import LANES, LAYER_SLOTS, POSITIONS, SLOTS, VNS
from schedule import BANKS, HD_AREA_WORDS, HD_BASE, HD_VECTORS, STEP_CYCLES

READ = 0
WRITE = 1
HD_WRITE = 2


def posterior_word(p, v, spacing=12):
    return 10 * ((p % spacing) // 3) + v


class PipelineModel:
    """Cycle model of the P = 2 ring: bank reads and write-backs at their cycles.

    It runs only from the generated tables (first and final touch, hard-decision
    map) and single-port banks, so a wrong table or a hazard shows up as a
    difference from the sequential decoder.
    """

    def __init__(self, code, schedule, first, final, hd_map):
        self.code = code
        self.schedule = schedule
        self.first = first
        self.final = final
        self.hd_map = hd_map
        self.lanes = np.arange(LANES)

    def run(self, llrs, steps):
        """Decode codewords along a step sequence (None for a bubble step).

        Entries of steps are (codeword, rotations, g). Returns the hard decisions
        read back from the hard-decision areas through hd_map, and counters.
        """
        schedule = self.schedule
        memory = {}
        rng = np.random.default_rng(1)
        for bank in range(BANKS):
            for word in range(40):
                memory[(bank, word)] = rng.integers(-63, 64, LANES)
        pending = {}
        stats = {"hazards": 0, "bank_conflicts": 0, "reads": 0, "writes": 0, "hd_words": 0}
        busy = {}
        events = []
        order = 0
        messages = {}
        layers = {}
        staging = {}
        hd_counts = {}
        hd_store = {}

        for n, entry in enumerate(steps):
            if entry is None:
                continue
            codeword, rotations, g = entry
            for i in range(schedule.processors):
                for slot in range(SLOTS):
                    issue = n * STEP_CYCLES + slot
                    heapq.heappush(events, (issue + 1, READ, order, (codeword, rotations, g, i, slot)))
                    order += 1

        def access(cycle, bank):
            key = (cycle, bank)
            if key in busy:
                stats["bank_conflicts"] += 1
            busy[key] = True

        while events:
            cycle, kind, _, payload = heapq.heappop(events)
            if kind == READ:
                codeword, rotations, g, i, slot = payload
                p, v = schedule.vn(g, i, slot)
                bank = schedule.bank(p)
                word = posterior_word(p, v)
                access(cycle, bank)
                stats["reads"] += 1
                if pending.get((bank, word), -1) >= cycle:
                    stats["hazards"] += 1
                local = g % schedule.rotation_steps
                if g < schedule.rotation_steps and self.first[local][slot]:
                    value = np.clip(llrs[codeword, p, v], LLR_MIN, LLR_MAX).astype(np.int64)
                else:
                    value = memory[(bank, word)].copy()
                shift = self.code.shift(p, slot)
                row, column = divmod(slot, LAYER_SLOTS)
                layer_key = (codeword, g, i, row)
                gathered = layers.setdefault(layer_key, np.zeros((LAYER_SLOTS, LANES), dtype=np.int64))
                gathered[column] = value[(self.lanes + shift) % LANES]
                if column < LAYER_SLOTS - 1:
                    continue
                t = (g + schedule.offsets[i]) % POSITIONS
                message_key = (codeword, t, row)
                old = messages.get(message_key, np.zeros((LAYER_SLOTS, LANES), dtype=np.int64))
                new_posterior, new_message = layer_update(gathered, old)
                messages[message_key] = new_message
                del layers[layer_key]
                first_issue = cycle - 1 - (LAYER_SLOTS - 1)
                for k in range(LAYER_SLOTS):
                    wslot = row * LAYER_SLOTS + k
                    wp, wv = schedule.vn(g, i, wslot)
                    wshift = self.code.shift(wp, wslot)
                    vector = np.zeros(LANES, dtype=np.int64)
                    vector[(self.lanes + wshift) % LANES] = new_posterior[k]
                    when = first_issue + k + schedule.latency + 1
                    address = (schedule.bank(wp), posterior_word(wp, wv))
                    pending[address] = max(pending.get(address, -1), when)
                    heapq.heappush(events, (when, WRITE, order, (codeword, rotations, g, i, wslot, address, vector)))
                    order += 1
            elif kind == WRITE:
                codeword, rotations, g, i, slot, address, vector = payload
                access(cycle, address[0])
                stats["writes"] += 1
                memory[address] = vector
                last_start = schedule.rotation_steps * (rotations - 1)
                if g < last_start or not self.final[g - last_start][slot]:
                    continue
                stage = staging.setdefault((codeword, i), [])
                stage.append((vector < 0).astype(np.uint8))
                if len(stage) < HD_VECTORS:
                    continue
                p, v = schedule.vn(g, i, slot)
                bank, number, lane = self.hd_map[(p, v)]
                if lane != HD_VECTORS - 1:
                    raise ValueError(f"word completed by lane {lane}")
                counted = hd_counts.get((codeword, bank), 0)
                if counted != number:
                    raise ValueError(f"word {counted} of bank {bank} expected as {number}")
                hd_counts[(codeword, bank)] = counted + 1
                word = HD_BASE + HD_AREA_WORDS * (codeword % 2) + number
                if not HD_BASE <= word < HD_BASE + 2 * HD_AREA_WORDS:
                    raise ValueError(f"hard-decision word {word} out of range")
                access(cycle, bank)
                stats["hd_words"] += 1
                hd_store[(codeword, bank, number)] = np.array(stage)
                staging[(codeword, i)] = []

        codewords = sorted({entry[0] for entry in steps if entry is not None})
        hard = np.zeros((len(codewords), POSITIONS, VNS, LANES), dtype=np.uint8)
        for index, codeword in enumerate(codewords):
            for p in range(POSITIONS):
                for v in range(VNS):
                    bank, number, lane = self.hd_map[(p, v)]
                    hard[index, p, v] = hd_store[(codeword, bank, number)][lane]
        return hard, stats


def address_map_unique(schedule):
    seen = set()
    for p in range(POSITIONS):
        for v in range(VNS):
            key = (schedule.bank(p), posterior_word(p, v, schedule.spacing))
            if key in seen or key[1] >= HD_BASE:
                return False
            seen.add(key)
    return len(seen) == POSITIONS * VNS
