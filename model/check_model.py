#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
import tempfile
import time
import traceback

import numpy as np

import gf2
from casefiles import (CASE_COUNT, ROTATION_COUNTS, case_paths, read_llr, read_out, read_unsat)
from decoder import Decoder, Encoder, data_bits, hard_decisions, layer_update, layer_update_lane
from gen_cases import CASES, rotations_needed
from gen_tables import DEFAULT_OUT, render
from ldpc_code import (CHECKS, CODE_BITS, DATA_BITS, LANES, POSITIONS, SHIFT_A, SHIFT_B, SHIFT_SEED,
                       SLOT_ORDER, SLOTS, VNS, Code, base_cycles, closed_cycles)
from pipeline import PipelineModel, address_map_unique
from schedule import BANKS, DEFAULT_LATENCY, HD_AREA_WORDS, STEP_CYCLES, Schedule
from search_shifts import search

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
EXPECTED_FIRST = [30, 13, 10, 10, 10, 10, 10, 10, 10, 7, 0, 0]
MIN_REREAD = 29


class Report:
    def __init__(self):
        self.rows = []

    def check(self, name, limit, func):
        try:
            figure, ok = func()
        except Exception as error:
            figure, ok = f"error: {error}", False
            traceback.print_exc(file=sys.stderr)
        self.rows.append((name, str(figure), limit, bool(ok)))
        print(f"  {name:<54} {str(figure):<32} {limit:<24} {'PASS' if ok else 'FAIL'}", flush=True)
        return ok

    def failures(self):
        return [row for row in self.rows if not row[3]]


def need(context, key):
    if key not in context:
        raise ValueError(f"no {key} table, an earlier check failed")
    return context[key]


def runs(values):
    """Comma list with runs of three or more folded, 30,13,10x7,7,0,0."""
    parts = []
    index = 0
    while index < len(values):
        end = index
        while end + 1 < len(values) and values[end + 1] == values[index]:
            end += 1
        count = end - index + 1
        parts.append(f"{values[index]}x{count}" if count > 2 else ",".join([str(values[index])] * count))
        index = end + 1
    return ",".join(parts)


def heading(text):
    print()
    print(text)


def parse_args():
    parser = argparse.ArgumentParser(
        description="Build the ring code and its schedule, run every check and print the summary. "
                    "Exits with status 1 when any check fails.",
        epilog="The options --swap-slots, --shift-a, --shift-b and --latency perturb the fixed "
               "design so that a failing check can be demonstrated, for example "
               "'--swap-slots 0 11' breaks the slot rule, the re-read distance and the residue rule, "
               "and '--latency 27' breaks the residue rule.")
    parser.add_argument("--swap-slots", nargs=2, type=int, metavar=("S1", "S2"),
                        help="exchange two entries of the slot order, each edge keeping its shift")
    parser.add_argument("--shift-a", nargs=2, type=int, metavar=("SLOT", "VALUE"),
                        help="replace the constant A of one slot")
    parser.add_argument("--shift-b", nargs=2, type=int, metavar=("SLOT", "VALUE"),
                        help="replace the constant B of one slot")
    parser.add_argument("--latency", type=int, default=DEFAULT_LATENCY,
                        help="read-to-write-back distance D in cycles (default %(default)s)")
    parser.add_argument("--cases", default=os.path.join(ROOT, "tests", "cases"),
                        help="test case directory (default tests/cases)")
    parser.add_argument("--package", default=os.path.normpath(DEFAULT_OUT),
                        help="generated package (default rtl/ldpc_tables_pkg.sv)")
    return parser.parse_args()


def build(args):
    order = list(SLOT_ORDER)
    shift_a = list(SHIFT_A)
    shift_b = list(SHIFT_B)
    if args.swap_slots:
        s1, s2 = args.swap_slots
        order[s1], order[s2] = order[s2], order[s1]
        shift_a[s1], shift_a[s2] = shift_a[s2], shift_a[s1]
        shift_b[s1], shift_b[s2] = shift_b[s2], shift_b[s1]
    if args.shift_a:
        shift_a[args.shift_a[0]] = args.shift_a[1]
    if args.shift_b:
        shift_b[args.shift_b[0]] = args.shift_b[1]
    return Code(order, shift_a, shift_b)


def stream(rotations_list, bubbles_between=0, wait_before_last=0):
    steps = []
    for k, rotations in enumerate(rotations_list):
        length = 12 * rotations
        for g in range(length):
            if g == 12 * (rotations - 1) and k % 2 == 1:
                steps += [None] * wait_before_last
            steps.append((k, rotations, g))
        steps += [None] * bubbles_between
    return steps


def code_checks(report, code, context):
    report.check("slot order covers the edge table", "30 of 30 edges",
                 lambda: ("30 of 30" if code.edge_table_matches() else "mismatch", code.edge_table_matches()))
    h = code.parity_check_matrix()

    def weights():
        rows = h.reshape(POSITIONS, 2, LANES, CODE_BITS).sum(axis=3)
        row0 = sorted(set(rows[:, 0].ravel().tolist()))
        row1 = sorted(set(rows[:, 1].ravel().tolist()))
        columns = sorted(set(h.sum(axis=0).tolist()))
        ok = row0 == [15] and row1 == [15] and columns == [3] and code.row_weights() == [15, 15]
        text = "/".join(map(str, row0)) + ", " + "/".join(map(str, row1)) + " (" + "/".join(map(str, columns)) + ")"
        return text, ok
    report.check("row weight, rows 0 and 1 (column weight)", "15, 15 (3)", weights)

    cycles4, cycles6 = base_cycles(code)
    closed4 = closed_cycles(cycles4, code.shift_table)
    closed6 = closed_cycles(cycles6, code.shift_table)
    context["cycles"] = (len(cycles4), closed4, len(cycles6), closed6)
    report.check("closed 4-cycles of the lifting", "0", lambda: (closed4, closed4 == 0))

    def overlap():
        hf = h.astype(np.float32)
        gram = hf @ hf.T
        np.fill_diagonal(gram, 0)
        largest = int(gram.max())
        return f"max {largest} shared bits", largest <= 1
    report.check("check rows of H share at most one bit", "<= 1", overlap)

    def girth():
        if closed4:
            return 4, False
        value = 6 if closed6 else 8
        return (f"{value}" if value == 6 else ">= 8"), True
    report.check("girth", ">= 6", girth)

    def full_rank():
        value = gf2.rank(h)
        return value, value == CHECKS
    report.check("rank of H over GF(2)", str(CHECKS), full_rank)

    def parity_part():
        columns = np.flatnonzero(np.arange(CODE_BITS) // LANES % VNS >= 8)
        value = gf2.rank(h[:, columns])
        return f"rank {value} of {len(columns)}", value == len(columns) == CHECKS
    report.check("parity part (VN 8, 9) invertible", "rank 1536 of 1536", parity_part)

    def reproduce():
        result = search(SHIFT_SEED)
        if result is None:
            return "no lifting found", False
        same = list(result[0]) == list(SHIFT_A) and list(result[1]) == list(SHIFT_B)
        return f"seed {SHIFT_SEED}, {'equal' if same else 'different'}", same
    report.check("shift search reproduces A and B", "equal", reproduce)

    def constant_range():
        ok = all(0 <= x < LANES for x in list(code.shift_a) + list(code.shift_b))
        return ("5-bit" if ok else "out of range"), ok
    report.check("shift constants fit 5 bits", "0..31", constant_range)


def schedule_checks(report, code, latency, context):
    schedule = Schedule(code, 2, latency)
    context["schedule"] = schedule

    def gaps():
        value = min(schedule.layer_gaps().values())
        return value, value >= 2
    report.check("layer gap between edges of one VN", ">= 2", gaps)

    def slot_rule():
        bad = schedule.slot_rule_violations()
        return f"{len(bad)} violations", not bad
    report.check("layers L, L+2: later slot >= first slot - 1", "0 violations", slot_rule)

    def reread():
        worst = min(min(schedule.reread_distances(r).values()) for r in range(3, 7))
        return f"{worst} cycles", worst >= MIN_REREAD and worst >= latency + 1
    report.check("re-read distance, R = 3..6", f">= {MIN_REREAD} cycles", reread)

    def addresses():
        ok = address_map_unique(schedule)
        return ("240 distinct, words 0..39" if ok else "collision"), ok
    report.check("posterior bank map", "240 distinct words", addresses)

    def residue(label, steps_list):
        def run():
            violations = 0
            conflicts = 0
            for steps in steps_list:
                access = schedule.timeline(steps)
                violations += len(schedule.residue_violations(access))
                conflicts += schedule.conflicts(access)[0]
            return f"{violations} cycles, {conflicts} conflicts", violations == 0 and conflicts == 0
        report.check(label, "0 cycles, 0 conflicts", run)

    residue(f"residue rule D = {latency}, back to back R = 3..6",
            [stream([r] * 3) for r in range(3, 7)] + [stream([3, 6, 4, 5, 3])])
    residue(f"residue rule D = {latency}, with bubble steps",
            [stream([r] * 3, bubbles_between=b, wait_before_last=w)
             for r in range(3, 7) for b, w in ((1, 0), (2, 1), (3, 2))] +
            [stream([5, 3, 6, 4], bubbles_between=1, wait_before_last=1)])

    conflicts = {}
    for processors in (1, 2, 3):
        def count(processors=processors):
            other = Schedule(code, processors, latency)
            total, cycles = other.steady_conflicts(5)
            base = other.codeword_steps(5) * STEP_CYCLES
            conflicts[processors] = (total, cycles, base)
            ok = total == 0 if processors < 3 else True
            return f"{total} in {cycles} cycles", ok
        limit = "0" if processors < 3 else "measured"
        report.check(f"bank conflicts per codeword, P = {processors}, R = 5", limit, count)
    context["conflicts"] = conflicts

    tables = {}

    def touch():
        same = True
        for rotations in range(3, 7):
            first, final = schedule.touch_tables(rotations)
            tables.setdefault("first", first[0])
            tables.setdefault("final", final[0])
            same &= first[0] == first[1] == tables["first"]
            same &= final[0] == final[1] == tables["final"]
        context["touch"] = tables
        return ("equal" if same else "different"), same
    report.check("first/final touch equal for both processors, R = 3..6", "equal", touch)

    def first_counts():
        counts = [sum(row) for row in need(context, "touch")["first"]]
        return runs(counts), counts == EXPECTED_FIRST
    report.check("first touches per step", runs(EXPECTED_FIRST), first_counts)

    def final_counts():
        counts = [sum(row) for row in need(context, "touch")["final"]]
        return runs(counts), sum(counts) == 120
    report.check("final touches per step", "120 in all", final_counts)

    def hd():
        layouts = [schedule.hd_layout(r) for r in range(3, 7)]
        same = all(layout[1] == layouts[0][1] and layout[2] == layouts[0][2] for layout in layouts)
        words, vectors, per_bank = layouts[0]
        context["hd"] = (words, vectors, per_bank)
        ok = same and len(vectors) == POSITIONS * VNS and len(words) == 30
        return f"{len(words)} words, {'same' if same else 'differs'} for R = 3..6", ok
    report.check("hard-decision layout", "30 words, same for all R", hd)

    def capacity():
        largest = max(w["n"] for w in need(context, "hd")[0])
        return f"n <= {largest}", largest <= HD_AREA_WORDS - 1
    report.check("hard-decision area capacity", f"n <= {HD_AREA_WORDS - 1}", capacity)

    def seeding():
        order = schedule.need_order()
        ok = len(order) == len(set(order)) == POSITIONS * VNS
        context["last_need"] = schedule.last_need()
        return f"{len(set(order))} circulants", ok
    report.check("seeding order covers every circulant once", "240", seeding)


def decoder_checks(report, code, context):
    decoder = Decoder(code)
    context["decoder"] = decoder
    rng = np.random.default_rng(11)

    def kernel():
        posterior = rng.integers(-63, 64, (300, 15, LANES))
        posterior[:100] = rng.integers(-3, 4, (100, 15, LANES))
        posterior[100:150] = rng.choice([-63, 63, 0, 15, -15, 16, -16], (50, 15, LANES))
        old = rng.integers(-14, 15, (300, 15, LANES))
        new_posterior, new_message = layer_update(posterior, old)
        bad = 0
        for n in range(posterior.shape[0]):
            for z in range(LANES):
                p_lane, m_lane = layer_update_lane(list(posterior[n, :, z]), list(old[n, :, z]))
                bad += p_lane != list(new_posterior[n, :, z]) or m_lane != list(new_message[n, :, z])
        return f"{bad} of {posterior.shape[0] * LANES} lanes differ", bad == 0
    report.check("layer kernel against the lane loop", "0 differ", kernel)

    encoder = Encoder(code)
    data = rng.integers(0, 2, (8, DATA_BITS)).astype(np.uint8)
    codewords = encoder.encode(data)

    def encode():
        dense = encoder.syndrome_weight(codewords)
        layered = decoder.unsatisfied(codewords)
        systematic = bool((data_bits(codewords) == data).all())
        ok = not dense.any() and not layered.any() and systematic
        return f"{int(dense.sum())} + {int(layered.sum())} unsatisfied", ok
    report.check("encoder, H c = 0 on 8 random words", "0 + 0 unsatisfied", encode)

    def noiseless():
        llr = np.where(codewords == 1, -16, 15)
        llr[:, :, :, ::3] = np.where(codewords[:, :, :, ::3] == 1, -1, 1)
        hard = hard_decisions(decoder.decode(llr, [3])[3])
        errors = int((hard != codewords).sum())
        return f"{errors} bit errors", errors == 0
    report.check("weak noiseless words decode in 3 rotations", "0 bit errors", noiseless)

    def pipeline():
        schedule = need(context, "schedule")
        touch = need(context, "touch")
        model = PipelineModel(code, schedule, touch["first"], touch["final"], need(context, "hd")[1])
        llrs = np.zeros((4, POSITIONS, VNS, LANES), dtype=np.int64)
        pipe_data = rng.integers(0, 2, (4, DATA_BITS)).astype(np.uint8)
        clean = 1.0 - 2.0 * encoder.encode(pipe_data)
        noisy = clean + 0.55 * rng.standard_normal(clean.shape)
        llrs[:] = np.clip(np.rint(1.5 * 2 * noisy / 0.55 ** 2), -16, 15)
        rotations = [5, 3, 6, 4]
        hard, stats = model.run(llrs, stream(rotations, bubbles_between=1, wait_before_last=2))
        differ = 0
        for k, r in enumerate(rotations):
            reference = hard_decisions(decoder.decode(llrs[k:k + 1], [r])[r])[0]
            differ += int((reference != hard[k]).sum())
        ok = differ == 0 and stats["hazards"] == 0 and stats["bank_conflicts"] == 0
        return f"{differ} bits, {stats['hazards']} hazards, {stats['bank_conflicts']} conflicts", ok
    report.check("cycle model from tables equals sequential", "0 bits, 0, 0", pipeline)


def package_checks(report, code, context, path):
    def current():
        with open(path) as handle:
            text = handle.read()
        same = text == render(code, context["schedule"])
        return ("equal" if same else "stale"), same
    report.check("rtl/ldpc_tables_pkg.sv matches generator", "equal", current)

    def verilator_lint():
        result = subprocess.run(["verilator", "--lint-only", "-Wno-fatal", path], capture_output=True, text=True)
        warnings = result.stderr.count("%Warning") + result.stderr.count("%Error")
        return f"exit {result.returncode}, {warnings} messages", result.returncode == 0 and warnings == 0
    report.check("package, verilator --lint-only", "exit 0, 0 messages", verilator_lint)

    def yosys_parse():
        result = subprocess.run(["yosys", "-q", "-p", f"read_slang {path}"], capture_output=True, text=True)
        return f"exit {result.returncode}", result.returncode == 0
    report.check("package, yosys read_slang", "exit 0", yosys_parse)

    def evaluate():
        return package_values(path, code, context)
    report.check("package values in Verilator equal the model", "0 differ", evaluate)


DUMP_MODULE = """module tables_dump;
  import ldpc_tables_pkg::*;
  initial begin
    for (int p = 0; p < 24; p++)
      for (int s = 0; s < 30; s++)
        $display("shift %0d %0d %0d", p, s, shift_of(5'(p), 5'(s)));
    for (int t = 0; t < 12; t++)
      for (int s = 0; s < 30; s++)
        $display("touch %0d %0d %0d %0d", t, s, first_touch(4'(t), 5'(s)), final_touch(4'(t), 5'(s)));
    for (int p = 0; p < 24; p++)
      for (int v = 0; v < 10; v++)
        $display("map %0d %0d %0d", p, v, hd_map(5'(p), 4'(v)));
    for (int b = 0; b < 6; b++)
      for (int n = 0; n < 12; n++)
        for (int j = 0; j < 8; j++)
          $display("vec %0d %0d %0d %0d", b, n, j, hd_vec(3'(b), 4'(n), 3'(j)));
    for (int s = 0; s < 30; s++)
      $display("slot %0d %0d %0d", s, SLOT_VN[s], SLOT_OFFSET[s]);
    for (int b = 0; b < 6; b++)
      $display("words %0d %0d", b, HD_WORDS[b]);
    for (int p = 0; p < 24; p++)
      $display("need %0d %0d", p, LAST_NEED[p]);
    $finish;
  end
endmodule
"""


def package_values(path, code, context):
    expected = set()
    for p in range(POSITIONS):
        for s in range(SLOTS):
            expected.add(f"shift {p} {s} {code.shift(p, s)}")
    first = need(context, "touch")["first"]
    final = need(context, "touch")["final"]
    for t in range(12):
        for s in range(SLOTS):
            expected.add(f"touch {t} {s} {first[t][s]} {final[t][s]}")
    words, vectors, per_bank = need(context, "hd")
    inverse = {}
    for (p, v), (bank, n, lane) in vectors.items():
        expected.add(f"map {p} {v} {(bank << 7) | (n << 3) | lane}")
        inverse[(bank, n, lane)] = (p << 4) | v
    for b in range(BANKS):
        for n in range(HD_AREA_WORDS):
            for j in range(8):
                expected.add(f"vec {b} {n} {j} {inverse.get((b, n, j), 0)}")
        expected.add(f"words {b} {per_bank[b]}")
    for s in range(SLOTS):
        expected.add(f"slot {s} {code.slot_vn[s]} {code.slot_offset[s]}")
    for p, value in enumerate(need(context, "last_need")):
        expected.add(f"need {p} {value}")

    with tempfile.TemporaryDirectory() as work:
        dump = os.path.join(work, "tables_dump.sv")
        with open(dump, "w") as handle:
            handle.write(DUMP_MODULE)
        build = subprocess.run(
            ["verilator", "--binary", "-j", "4", "--Mdir", os.path.join(work, "obj"),
             "--top-module", "tables_dump", path, dump],
            capture_output=True, text=True)
        if build.returncode:
            return f"build exit {build.returncode}", False
        result = subprocess.run([os.path.join(work, "obj", "Vtables_dump")], capture_output=True, text=True)
    got = {line.strip() for line in result.stdout.splitlines() if line and not line.startswith("-")}
    differ = len(expected ^ got)
    return f"{differ} of {len(expected)} differ", differ == 0 and result.returncode == 0


def case_checks(report, context, directory):
    decoder = context["decoder"]
    paths = case_paths(directory)
    loaded = {}

    def files():
        llr = read_llr(paths["llr"])
        loaded["llr"] = llr
        for rotations in ROTATION_COUNTS:
            loaded[f"out{rotations}"] = read_out(paths[f"out_r{rotations}"])
            loaded[f"unsat{rotations}"] = read_unsat(paths[f"unsat_r{rotations}"])
        counts = {llr.shape[0]} | {loaded[f"out{r}"].shape[0] for r in ROTATION_COUNTS} | \
            {len(loaded[f"unsat{r}"]) for r in ROTATION_COUNTS}
        return f"{llr.shape[0]} codewords", counts == {CASE_COUNT}
    if not report.check("test case files", f"{CASE_COUNT} codewords", files):
        return

    snapshots = decoder.decode(loaded["llr"], ROTATION_COUNTS)
    unsat = {r: decoder.unsatisfied(hard_decisions(snapshots[r])) for r in ROTATION_COUNTS}

    def outputs():
        differ = 0
        for r in ROTATION_COUNTS:
            differ += int((data_bits(hard_decisions(snapshots[r])) != loaded[f"out{r}"]).sum())
            differ += int((unsat[r] != loaded[f"unsat{r}"]).sum())
        return f"{differ} differ", differ == 0
    report.check("test case outputs equal the model", "0 differ", outputs)

    def classes():
        needed = [rotations_needed({r: unsat[r][n] for r in ROTATION_COUNTS}) for n in range(CASE_COUNT)]
        ok = needed[0] == 3 and sum(n == 3 for n in needed[1:8]) >= 6
        for n, (_, _, _, want) in enumerate(CASES):
            if want is not None:
                ok &= needed[n] == want
        text = ",".join(str(x) if x else "-" for x in needed)
        return text, ok
    report.check("rotations needed per case (- for none)", "3x8, 5, 6, -, -, -", classes)

    # the noise case must reach bit 9 of the 11-bit count at every R
    def noise():
        fewest = min(int(unsat[r][CASE_COUNT - 1]) for r in ROTATION_COUNTS)
        return f"{fewest} at the fewest", fewest >= 512
    report.check("unsatisfied checks of the noise case", ">= 512", noise)

    def clamp():
        count = int((loaded["llr"] == -16).sum())
        return f"{count} inputs", count > 0
    report.check("inputs at -16", "> 0", clamp)


def summary(code, context):
    heading("Shift constants, shift(p, slot) = (A + B p) mod 32")
    print("  slot  v  d  r  o    A   B")
    for s in range(SLOTS):
        print(f"  {s:>4} {code.slot_vn[s]:>2} {code.slot_d[s]:>2} {code.slot_row[s]:>2} "
              f"{code.slot_offset[s]:>2}  {code.shift_a[s]:>3} {code.shift_b[s]:>3}")
    if "cycles" in context:
        n4, c4, n6, c6 = context["cycles"]
        print(f"  base 4-cycles {n4}, closed {c4}; base 6-cycles {n6}, closed {c6} "
              f"({c6 * LANES} 6-cycles in the lifted graph)")

    if "touch" in context:
        heading("First and final touches per step (each processor)")
        first = context["touch"]["first"]
        final = context["touch"]["final"]
        print("  step  first                           final")
        for t in range(12):
            f = "".join(str(b) for b in first[t])
            g = "".join(str(b) for b in final[t])
            print(f"  {t:>4}  {f} {sum(first[t]):>2}  {g} {sum(final[t]):>2}")

    if "hd" in context:
        words, vectors, per_bank = context["hd"]
        heading("Hard-decision words (last rotation, ring half h, local step, slot)")
        for w in words:
            half = w["bank"] // 3
            print(f"  half {half} step {w['step'] % 12:>2} slot {w['slot']:>2} -> bank {w['bank']} n {w['n']:>2}  "
                  + " ".join(f"{p}.{v}" for p, v in w["vectors"]))
        print("  words per bank " + ", ".join(map(str, per_bank)))

    if "last_need" in context:
        heading("LAST_NEED per position")
        print("  " + ", ".join(map(str, context["last_need"])))

    if "conflicts" in context:
        heading("Bank conflicts per codeword, R = 5, same slot order")
        print("   P  conflicts  conflict cycles  base  interval (1 per conflict)  interval (1 per cycle)")
        for processors, (total, cycles, base) in sorted(context["conflicts"].items()):
            print(f"  {processors:>2}  {total:>9}  {cycles:>15}  {base:>4}  {base + total:>25}  {base + cycles:>22}")

    if "schedule" in context:
        heading("Residue rule of this slot order against D")
        code_only = context["schedule"].code
        results = []
        for d in range(18, 29):
            other = Schedule(code_only, 2, d)
            access = other.timeline(stream([5, 5]), with_hd=False)
            results.append(f"D={d}:{'ok' if not other.residue_violations(access) else 'no'}")
        print("  " + " ".join(results))


def main():
    args = parse_args()
    start = time.time()
    code = build(args)
    report = Report()
    context = {}
    perturbed = args.swap_slots or args.shift_a or args.shift_b or args.latency != DEFAULT_LATENCY
    if perturbed:
        print("perturbed design: " + " ".join(sys.argv[1:]))

    heading("Code")
    code_checks(report, code, context)
    heading(f"Schedule (P = 2, D = {args.latency})")
    schedule_checks(report, code, args.latency, context)
    heading("Decoder and encoder")
    decoder_checks(report, code, context)
    heading("Generated package")
    package_checks(report, code, context, args.package)
    heading("Test cases")
    case_checks(report, context, args.cases)

    summary(code, context)
    failed = report.failures()
    heading(f"Run time {time.time() - start:.0f} s")
    for name, figure, limit, _ in failed:
        print(f"  FAIL {name}: {figure} (limit {limit})")
    print(f"{len(report.rows) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
