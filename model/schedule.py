from collections import Counter, defaultdict

from ldpc_code import EDGE_TABLE, POSITIONS, SLOTS, VNS

STEP_CYCLES = SLOTS
BANKS = 6
HD_BASE = 40
HD_AREA_WORDS = 12
HD_VECTORS = 8
DEFAULT_LATENCY = 26


class Schedule:
    """Ring schedule of P processors with a fixed read-to-write-back latency."""

    def __init__(self, code, processors=2, latency=DEFAULT_LATENCY):
        self.code = code
        self.processors = processors
        self.latency = latency
        self.spacing = POSITIONS // processors
        self.rotation_steps = POSITIONS // processors
        self.banks_per_section = BANKS // processors
        self.offsets = [self.spacing * i for i in range(processors)]

    def position(self, g, i, slot):
        return (g + self.offsets[i] - int(self.code.slot_offset[slot])) % POSITIONS

    def bank(self, p):
        return p % self.banks_per_section + self.banks_per_section * (p // self.spacing)

    def vn(self, g, i, slot):
        return self.position(g, i, slot), int(self.code.slot_vn[slot])

    def codeword_steps(self, rotations):
        return self.rotation_steps * rotations

    def processing_order(self, rotations):
        """Edges in decoding order: step, then processor, then slot."""
        for g in range(self.codeword_steps(rotations)):
            for i in range(self.processors):
                for slot in range(SLOTS):
                    p, v = self.vn(g, i, slot)
                    yield g, i, slot, p, v

    # first and final touches
    def touch_tables(self, rotations):
        first_seen = {}
        last_seen = {}
        for g, i, slot, p, v in self.processing_order(rotations):
            first_seen.setdefault((p, v), (g, i, slot))
            last_seen[(p, v)] = (g, i, slot)
        steps = self.rotation_steps
        last_start = steps * (rotations - 1)
        first = [[[0] * SLOTS for _ in range(steps)] for _ in range(self.processors)]
        final = [[[0] * SLOTS for _ in range(steps)] for _ in range(self.processors)]
        for g, i, slot in first_seen.values():
            if g >= steps:
                raise ValueError("first touch outside rotation 1")
            first[i][g][slot] = 1
        for g, i, slot in last_seen.values():
            if g < last_start:
                raise ValueError("final touch outside the last rotation")
            final[i][g - last_start][slot] = 1
        return first, final

    # read-to-read distance of each circulant
    def reread_distances(self, rotations):
        times = defaultdict(list)
        for g, i, slot, p, v in self.processing_order(rotations):
            times[(p, v)].append(g * STEP_CYCLES + slot)
        result = {}
        for key, cycles in times.items():
            cycles.sort()
            result[key] = min(b - a for a, b in zip(cycles, cycles[1:]))
        return result

    def layer_gaps(self):
        """Smallest distance in layers between two edges of one VN, ring wrap included."""
        layers_per_rotation = 2 * POSITIONS
        gaps = {}
        for v in range(VNS):
            layers = sorted(2 * (d + r) + r for d, r in EDGE_TABLE[v])
            ring = layers + [layers[0] + layers_per_rotation]
            gaps[v] = min(b - a for a, b in zip(ring, ring[1:]))
        return gaps

    def slot_rule_violations(self):
        """VN edges in layers L and L + 2 whose later slot lies before the first slot minus one."""
        edge_slot = self.code.slot_of_edge()
        bad = []
        for v in range(VNS):
            by_layer = {2 * (d + r) + r: edge_slot[(v, d, r)] for d, r in EDGE_TABLE[v]}
            for layer, slot in by_layer.items():
                later = by_layer.get(layer + 2)
                if later is not None and later < slot - 1:
                    bad.append((v, layer, slot, later))
        return bad

    # hard-decision words of the last rotation
    def read_residue_after(self, g, i, slot, delay):
        """Residue of the read issued delay slots after (g, slot); the step pattern runs on."""
        total = slot + delay
        return self.position(g + total // SLOTS, i, total % SLOTS) % 3

    def hd_layout(self, rotations):
        _, final = self.touch_tables(rotations)
        last_start = self.rotation_steps * (rotations - 1)
        words = []
        vectors = {}
        counts = Counter()
        for i in range(self.processors):
            half = (i + rotations - 1) % 2
            staged = []
            for s in range(self.rotation_steps):
                g = last_start + s
                for slot in range(SLOTS):
                    if not final[i][s][slot]:
                        continue
                    staged.append(self.vn(g, i, slot))
                    if len(staged) < HD_VECTORS:
                        continue
                    write_residue = self.position(g, i, slot) % 3
                    read_residue = self.read_residue_after(g, i, slot, self.latency)
                    idle = ({0, 1, 2} - {write_residue, read_residue})
                    if len(idle) != 1:
                        raise ValueError(f"no single idle residue at step {s} slot {slot}")
                    bank = idle.pop() + 3 * half
                    n = counts[bank]
                    counts[bank] += 1
                    words.append({"processor": i, "step": g, "slot": slot, "bank": bank, "n": n,
                                  "vectors": list(staged)})
                    for lane, key in enumerate(staged):
                        if key in vectors:
                            raise ValueError(f"circulant {key} staged twice")
                        vectors[key] = (bank, n, lane)
                    staged = []
            if staged:
                raise ValueError(f"processor {i} ends with {len(staged)} staged vectors")
        return words, vectors, [counts[b] for b in range(BANKS)]

    # seeding order of the LLR ring
    def need_order(self):
        first, _ = self.touch_tables(1)
        order = []
        for g in range(self.rotation_steps):
            for slot in range(SLOTS):
                for i in range(self.processors):
                    if first[i][g][slot]:
                        order.append(self.vn(g, i, slot))
        return order

    def last_need(self):
        last = [None] * POSITIONS
        for index, (p, _) in enumerate(self.need_order()):
            last[p] = index
        return last

    # bank timeline
    def timeline(self, steps, with_hd=True):
        """Bank accesses per cycle for a sequence of steps.

        Each entry of steps is None for a bubble step or (codeword, rotations, g).
        Reads land on the edge after issue, write-backs latency + 1 edges after issue.
        """
        access = defaultdict(list)
        layouts = {}
        for n, entry in enumerate(steps):
            if entry is None:
                continue
            codeword, rotations, g = entry
            last_start = self.rotation_steps * (rotations - 1)
            hd_words = {}
            if with_hd and g >= last_start:
                if rotations not in layouts:
                    layouts[rotations] = self.hd_layout(rotations)[0]
                hd_words = {(w["processor"], w["step"], w["slot"]): w for w in layouts[rotations]}
            for slot in range(SLOTS):
                issue = n * STEP_CYCLES + slot
                for i in range(self.processors):
                    p, v = self.vn(g, i, slot)
                    access[issue + 1].append(("read", i, self.bank(p), p % 3, (codeword, g, slot)))
                    access[issue + self.latency + 1].append(("write", i, self.bank(p), p % 3, (codeword, g, slot)))
                    word = hd_words.get((i, g, slot))
                    if word is not None:
                        access[issue + self.latency + 1].append(("hd", i, word["bank"], word["bank"] % 3, (codeword, g, slot)))
        return access

    @staticmethod
    def conflicts(access, start=None, stop=None):
        total = 0
        cycles = 0
        for cycle, items in access.items():
            if start is not None and not start <= cycle < stop:
                continue
            per_bank = Counter(item[2] for item in items)
            extra = sum(count - 1 for count in per_bank.values() if count > 1)
            total += extra
            cycles += extra > 0
        return total, cycles

    @staticmethod
    def residue_violations(access):
        bad = []
        for cycle, items in sorted(access.items()):
            reads = {item[3] for item in items if item[0] == "read"}
            writes = {item[3] for item in items if item[0] == "write"}
            if len(reads) > 1 or len(writes) > 1 or reads & writes:
                bad.append(cycle)
        return bad

    def steady_conflicts(self, rotations):
        """Conflicts charged to the middle one of three back-to-back codewords."""
        length = self.codeword_steps(rotations)
        steps = [(k, rotations, g) for k in range(3) for g in range(length)]
        access = self.timeline(steps, with_hd=False)
        start = length * STEP_CYCLES + 1
        return self.conflicts(access, start, start + length * STEP_CYCLES)

