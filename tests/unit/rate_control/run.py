#!/usr/bin/env python3
"""Rate-control unit tests: slope entries, decisions and thresholds of the RTL against the model, and the live
windows of the whole block with the decision port held."""

import argparse
import os
import pathlib
import shutil
import subprocess
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(ROOT / "model"))

from htbc import rate_control as rc  # noqa: E402

RTL = ["log2_approx.sv", "slope_unit.sv", "slope_table.sv", "trunc_engine.sv", "budget_ingress.sv"]
TRUNCATION_LIMIT = 3700
HALF_CYCLES = 256
FIRST_RESULT = 300
LENGTH_MAX = 4095
DIST_MAX = (1 << 48) - 1


# Code-blocks

def lane(rng, first_length, first_dist):
    lengths = [first_length]
    dists = [first_dist]
    for _ in range(2):
        step = int(rng.choice([0, rng.integers(1, 8), rng.integers(1, 600)]))
        gain = int(rng.choice([0, rng.integers(1, 64), int(2 ** rng.uniform(0, 46))]))
        lengths.append(min(lengths[-1] + step, LENGTH_MAX))
        dists.append(min(dists[-1] + gain, DIST_MAX))
    return lengths, dists


def random_weight(rng):
    pick = rng.random()
    if pick < 0.04:
        return 0
    if pick < 0.08:
        return 1
    if pick < 0.12:
        return 65535
    return int(2 ** rng.uniform(0, 16)) & 0xFFFF or 1


def random_block(rng):
    first0 = int(2 ** rng.uniform(0, 11.5))
    dist0 = int(2 ** rng.uniform(0, 47))
    lengths0, dists0 = lane(rng, first0, dist0)
    if rng.random() < 0.25:
        lengths1, dists1 = lane(rng, lengths0[int(rng.integers(0, 3))], dists0[int(rng.integers(0, 3))])
    else:
        lengths1, dists1 = lane(rng, int(first0 * rng.uniform(1, 2.5)) + 1, int(dist0 * rng.uniform(1, 4)) + 1)
    lengths1 = [min(value, LENGTH_MAX) for value in lengths1]
    dists1 = [min(value, DIST_MAX) for value in dists1]
    if rng.random() < 0.1:
        position = int(rng.integers(0, 3))
        target = lengths0[position]
        lengths1 = [min(value, target) for value in lengths1[:position]] + [target] + \
                   [max(value, target) for value in lengths1[position + 1:]]
    return {
        "lengths": lengths0 + lengths1,
        "dists": dists0 + dists1,
        "weight": random_weight(rng),
        "subband": int(rng.integers(0, 4)),
    }


def structured_blocks():
    """Ties between the lanes, extreme values and the three special weights."""
    shapes = [
        ([262, 262, 262], [1000, 2000, 3000], [262, 262, 262], [1000, 2000, 3000]),
        ([100, 262, 400], [500, 900, 1200], [262, 300, 500], [900, 950, 2000]),
        ([262, 262, 300], [10, 20, 20], [262, 262, 262], [20, 20, 30]),
        ([0, 0, 0], [0, 0, 0], [0, 0, 0], [0, 0, 0]),
        ([0, 0, 5], [7, 9, 11], [0, 3, 5], [9, 9, 12]),
        ([1, 1, 1], [DIST_MAX] * 3, [4095, 4095, 4095], [1, 1, DIST_MAX]),
        ([1, 2, 3], [1, 2, 3], [4095, 4095, 4095], [1, 1, 1]),
        ([4095, 4095, 4095], [1, 1, 1], [1, 1, 1], [DIST_MAX, DIST_MAX, DIST_MAX]),
        ([10, 20, 30], [1 << 40, 1 << 41, 1 << 42], [15, 25, 35], [1 << 40, 1 << 41, 1 << 42]),
        ([50, 60, 70], [100, 100, 100], [50, 60, 70], [100, 100, 100]),
        ([5, 10, 15], [1000, 1500, 1600], [5, 10, 15], [1000, 1500, 1601]),
        ([300, 600, 900], [3, 6, 9], [200, 400, 600], [1, 2, 3]),
    ]
    blocks = []
    for weight in (0, 1, 65535, 300):
        for subband, (lengths0, dists0, lengths1, dists1) in enumerate(shapes):
            blocks.append({
                "lengths": lengths0 + lengths1,
                "dists": dists0 + dists1,
                "weight": weight,
                "subband": subband % 4,
            })
    return blocks


def crowded_block(rng):
    """Few distinct values, so that lengths and distortions tie often and the hull pops."""
    lanes = []
    for _ in range(2):
        lengths = sorted(int(value) for value in rng.integers(0, 6, 3))
        dists = sorted(int(value) for value in rng.choice([0, 1, 2, 3, 5, 8, 1000, DIST_MAX], 3))
        lanes.append((lengths, dists))
    return {
        "lengths": lanes[0][0] + lanes[1][0],
        "dists": lanes[0][1] + lanes[1][1],
        "weight": int(rng.choice([0, 1, 2, 3, 65535, int(rng.integers(1, 65536))])),
        "subband": int(rng.integers(0, 4)),
    }


def entry_of(block):
    return rc.slope_entry(block["lengths"], block["dists"], block["weight"], block["subband"])[0]


# Budgets

def budget_for(rng, entries, kind):
    if kind == "zero":
        return 0
    if kind == "huge":
        return 0xFFFFFFFF
    if kind == "tiny":
        return int(rng.integers(1, 40))
    if kind.startswith("exact"):
        total = rc.window_total(entries, int(rng.integers(1, 2049)))
        offset = {"exact": 0, "exact-1": -1, "exact+1": 1}[kind]
        return max(total + offset, 0)
    return int(rng.integers(0, rc.window_total(entries, 1) + 2))


# Cases

class Case:
    def __init__(self, name, coders=4, ready_percent=100):
        self.name = name
        self.coders = coders
        self.ready_percent = ready_percent
        self.windows = []
        self.checks = []

    def add_window(self, blocks, budget, iter_limit):
        self.windows.append({"blocks": blocks, "budget": budget, "iter_limit": iter_limit})

    def schedule(self, gap=0, late_announce=False, late_budget=False, eager=False):
        """Coder c takes code-block i of a window when i % coders == c, one half of the pool per round."""
        self.records = []
        half = 0
        for number, window in enumerate(self.windows):
            blocks = window["blocks"]
            for index, block in enumerate(blocks):
                round_number = half + index // self.coders
                coder = index % self.coders
                earliest = 0 if eager else FIRST_RESULT + round_number * HALF_CYCLES + coder
                self.records.append({"window": number, "index": index, "coder": coder,
                                     "earliest": earliest, "gap": gap, "block": block})
            rounds = (len(blocks) + self.coders - 1) // self.coders
            last_result = FIRST_RESULT + (half + rounds - 1) * HALF_CYCLES
            window["announce"] = last_result + 400 if late_announce else max(last_result - FIRST_RESULT, 0)
            window["budget_at"] = last_result + 600 if late_budget else 0
            half += rounds

    def write(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        lines = []
        for record in self.records:
            block = record["block"]
            word = 0
            for slot in range(6):
                word |= block["dists"][slot] << (48 * slot)
                word |= block["lengths"][slot] << (288 + 12 * slot)
            word |= block["weight"] << 360
            word |= block["subband"] << 376
            word |= (record["window"] % 4) << 378
            word |= record["index"] << 380
            word |= record["coder"] << 389
            word |= record["earliest"] << 392
            word |= record["gap"] << 424
            lines.append(f"{word:0128x}")
        (folder / "results.hex").write_text("\n".join(lines) + "\n")

        lines = []
        for number, window in enumerate(self.windows):
            word = number % 4
            word |= len(window["blocks"]) << 2
            word |= window["budget"] << 12
            word |= window["iter_limit"] << 44
            word |= window["announce"] << 48
            word |= window["budget_at"] << 80
            lines.append(f"{word:032x}")
        (folder / "windows.hex").write_text("\n".join(lines) + "\n")

        total = sum(len(window["blocks"]) for window in self.windows)
        last = max(record["earliest"] for record in self.records)
        work = sum(60 * len(window["blocks"]) + 4 * rc.truncation_cycles(len(window["blocks"]))
                   for window in self.windows)
        timeout = last + 20000 + work * max(1, 100 // self.ready_percent)
        words = [len(self.records), len(self.windows), self.ready_percent, 0x1234567 + len(self.name),
                 timeout, total]
        (folder / "config.hex").write_text("\n".join(f"{word:08x}" for word in words) + "\n")


def check(case, folder):
    """Compare the observed log with the model. Returns a list of failures and the figures."""
    failures = []
    figures = {}
    observed = (folder / "observed.txt").read_text().split("\n")
    handoffs = []
    writes = []
    decisions = []
    thresholds = []
    summary = None
    for line in observed:
        words = line.split()
        if not words:
            continue
        tag = words[0]
        if tag == "H":
            handoffs.append((int(words[1]), int(words[2]), int(words[3])))
        elif tag == "E":
            writes.append((int(words[1]), int(words[2]), int(words[3]), int(words[4], 16)))
        elif tag == "D":
            decisions.append((int(words[1]), int(words[2], 16)))
        elif tag == "W":
            thresholds.append(int(words[2]))
        elif tag == "S":
            summary = [int(word) for word in words[1:]]
        elif tag == "P":
            failures.append("protocol: " + line)
        elif tag == "T":
            failures.append("timeout at cycle %s after %s decisions" % (words[1], words[2]))

    # Entries
    expected_entries = [[None] * len(window["blocks"]) for window in case.windows]
    for number, window in enumerate(case.windows):
        for index, block in enumerate(window["blocks"]):
            expected_entries[number][index] = entry_of(block)
    if len(handoffs) != len(case.records) or len(writes) != len(handoffs):
        failures.append(f"{len(handoffs)} hand-offs and {len(writes)} writes for {len(case.records)} results")
    last_write = [0] * len(case.windows)
    entry_errors = 0
    figures["block_cycles"] = max((write[0] - handoff[0] for handoff, write in zip(handoffs, writes)), default=0)
    for (_, _, record_id), (cycle, buffer, index, entry) in zip(handoffs, writes):
        record = case.records[record_id]
        number = record["window"]
        expected = expected_entries[number][record["index"]]
        last_write[number] = max(last_write[number], cycle)
        if buffer != number % 2 or index != record["index"] or entry != expected:
            entry_errors += 1
            if entry_errors <= 5:
                failures.append(f"entry of window {number} block {record['index']}: buffer {buffer} index {index} "
                                f"{entry:036x}, model {expected:036x}")
    figures["entries"] = len(writes)

    # Decisions and thresholds
    expected_decisions = []
    expected_thresholds = []
    for number, window in enumerate(case.windows):
        threshold, words = rc.truncate(expected_entries[number], window["budget"], window["iter_limit"], number % 4)
        expected_thresholds.append(threshold)
        expected_decisions.extend((number, word) for word in words)
    if len(decisions) != len(expected_decisions):
        failures.append(f"{len(decisions)} decisions, model {len(expected_decisions)}")
    decision_errors = 0
    for (cycle, word), (number, expected) in zip(decisions, expected_decisions):
        if word != expected:
            decision_errors += 1
            if decision_errors <= 5:
                failures.append(f"decision of window {number}: {word:016x}, model {expected:016x}")
    if thresholds != expected_thresholds:
        failures.append(f"thresholds {thresholds}, model {expected_thresholds}")
    figures["decisions"] = len(decisions)

    # Last entry to last decision
    cycles = []
    position = 0
    for number, window in enumerate(case.windows):
        position += len(window["blocks"])
        if position <= len(decisions):
            cycles.append(decisions[position - 1][0] - last_write[number])
    figures["cycles"] = cycles
    if summary is not None:
        figures["stall_cycles"], figures["stall_events"], busy = summary
        if busy:
            failures.append("engine busy after the last decision")
    else:
        failures.append("no summary line")
    return failures, figures


# Scenarios

def case_sizes(rng):
    case = Case("sizes")
    kinds = ["random", "exact", "huge", "tiny", "exact-1", "random", "exact+1"]
    for count, kind in zip([1, 2, 3, 4, 48, 511, 512], kinds):
        blocks = [random_block(rng) for _ in range(count)]
        entries = [entry_of(block) for block in blocks]
        case.add_window(blocks, budget_for(rng, entries, kind), 11)
    case.schedule()
    return case


def case_budgets(rng):
    case = Case("budgets")
    kinds = ["zero", "tiny", "exact", "exact-1", "exact+1", "huge", "random"]
    limits = [1, 5, 11]
    for number in range(21):
        blocks = [random_block(rng) for _ in range(int(rng.integers(5, 40)))]
        entries = [entry_of(block) for block in blocks]
        case.add_window(blocks, budget_for(rng, entries, kinds[number % 7]), limits[number % 3])
    blocks = [random_block(rng) for _ in range(9)]
    entries = [entry_of(block) for block in blocks]
    case.add_window(blocks, budget_for(rng, entries, "exact"), 0)
    case.add_window(blocks, budget_for(rng, entries, "exact"), 15)
    case.schedule(late_announce=True)
    return case


def case_ties(rng):
    case = Case("ties")
    blocks = structured_blocks()
    entries = [entry_of(block) for block in blocks]
    for kind, limit in (("exact", 11), ("huge", 11), ("random", 5), ("exact-1", 11), ("tiny", 1)):
        case.add_window(blocks, budget_for(rng, entries, kind), limit)
    shuffled = [blocks[i] for i in rng.permutation(len(blocks))]
    entries = [entry_of(block) for block in shuffled]
    case.add_window(shuffled, budget_for(rng, entries, "exact"), 11)
    case.schedule(eager=True, late_budget=True)
    return case


def case_crowded(rng):
    case = Case("crowded")
    for count in (500, 500, 500, 500):
        blocks = [crowded_block(rng) for _ in range(count)]
        entries = [entry_of(block) for block in blocks]
        case.add_window(blocks, budget_for(rng, entries, "exact"), 11)
    case.schedule(eager=True)
    return case


def case_backpressure(rng, percent):
    case = Case(f"ready{percent}", ready_percent=percent)
    for count, kind in ((48, "exact"), (100, "random"), (7, "huge"), (1, "huge"), (64, "exact")):
        blocks = [random_block(rng) for _ in range(count)]
        entries = [entry_of(block) for block in blocks]
        case.add_window(blocks, budget_for(rng, entries, kind), 5)
    case.schedule(eager=True)
    return case


def case_stall(rng):
    case = Case("stall")
    for count in (512, 4, 4, 4):
        blocks = [random_block(rng) for _ in range(count)]
        entries = [entry_of(block) for block in blocks]
        case.add_window(blocks, budget_for(rng, entries, "exact"), 11)
    case.schedule(gap=HALF_CYCLES)
    return case


def case_latency(rng):
    case = Case("latency")
    for count in (512, 1):
        blocks = [random_block(rng) for _ in range(count)]
        entries = [entry_of(block) for block in blocks]
        case.add_window(blocks, budget_for(rng, entries, "random"), 11)
    case.schedule()
    return case


def case_coders(rng, coders):
    case = Case(f"coders{coders}", coders=coders)
    for count in (13, 2, 30):
        blocks = [random_block(rng) for _ in range(count)]
        entries = [entry_of(block) for block in blocks]
        case.add_window(blocks, budget_for(rng, entries, "exact"), 11)
    case.schedule()
    return case


# Build and run

def build(build_dir, coders):
    obj = build_dir / f"obj_{coders}"
    obj.mkdir(parents=True, exist_ok=True)
    sources = [str(ROOT / "rtl" / name) for name in RTL]
    sources += [str(HERE / "sram_256x48.sv"), str(HERE / "tb_rate_control.sv")]
    command = ["verilator", "--binary", "--timing", "-j", "2", "--x-assign", "unique", "--x-initial", "unique",
               "-Wno-fatal", "--top-module", "tb_rate_control", f"-GNUM_CODERS={coders}",
               "-Mdir", str(obj), "-o", "tb"] + sources
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-4000:] + result.stderr[-4000:])
        raise SystemExit("build failed")
    return obj / "tb"


def run_windows(build_dir, coders):
    """The whole block with its coders and the decision port held: returns a list of failures."""
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        return ["PDK_ROOT is not set, so the SRAM and cell models cannot be found"]
    kit = pathlib.Path(pdk) / "ihp-sg13g2" / "libs.ref"
    models = [kit / "sg13g2_sram" / "verilog" / name for name in
              ("RM_IHPSG13_1P_256x64_c2_bm_bist.v", "RM_IHPSG13_1P_256x48_c2_bm_bist.v",
               "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    models += [kit / "sg13g2_stdcell" / "verilog" / name for name in ("sg13g2_udp.v", "sg13g2_stdcell.v")]
    missing = [str(model) for model in models if not model.is_file()]
    if missing:
        return ["missing model " + name for name in missing]

    obj = build_dir / f"windows_{coders}"
    obj.mkdir(parents=True, exist_ok=True)
    sources = sorted(str(path) for path in (ROOT / "rtl").glob("*.sv"))
    sources += [str(model) for model in models] + [str(HERE / "tb_windows.sv")]
    command = ["verilator", "--binary", "--timing", "--assert", "-j", "2", "-DFUNCTIONAL", "--x-assign", "unique",
               "--x-initial", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/10ps",
               "--top-module", "tb_windows", f"-GNUM_CODERS={coders}", "-Mdir", str(obj), "-o", "tb"] + sources
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-4000:] + result.stderr[-4000:])
        return ["build failed"]

    # The datapath's assertions are not disabled in reset, so the block starts from zeros
    result = subprocess.run([str(obj / "tb"), "+verilator+rand+reset+0"], capture_output=True, text=True)
    (obj / "run.log").write_text(result.stdout + result.stderr)
    for line in result.stdout.splitlines():
        if not line.startswith("- "):
            print("  " + line)
    if result.returncode != 0 or "tb_windows: PASS" not in result.stdout:
        return [f"tb_windows exited with {result.returncode}, log in {obj / 'run.log'}"]
    return []


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=str(ROOT / "build" / "rate_control"), help="scratch folder")
    parser.add_argument("--seed", type=int, default=2024)
    parser.add_argument("--only", nargs="*", help="case names to run")
    args = parser.parse_args()
    if shutil.which("verilator") is None:
        print("verilator not found")
        return 1

    build_dir = pathlib.Path(args.build).resolve()
    rng = np.random.default_rng(args.seed)
    cases = [case_sizes(rng), case_budgets(rng), case_ties(rng), case_crowded(rng), case_backpressure(rng, 40),
             case_backpressure(rng, 85), case_stall(rng), case_latency(rng), case_coders(rng, 3),
             case_coders(rng, 2)]
    benches = [f"windows{coders}" for coders in (2, 4)]
    if args.only:
        cases = [case for case in cases if case.name in args.only]
        benches = [bench for bench in benches if bench in args.only]
    if not cases and not benches:
        print("no case selected")
        return 1

    binaries = {}
    passed = 0
    failed = 0
    for case in cases:
        if case.coders not in binaries:
            binaries[case.coders] = build(build_dir, case.coders)
        folder = build_dir / "cases" / case.name
        case.write(folder)
        result = subprocess.run([str(binaries[case.coders]), f"+case={folder}", "+verilator+rand+reset+2",
                                 f"+verilator+seed+{args.seed}"], capture_output=True, text=True)
        if result.returncode != 0 or not (folder / "observed.txt").exists():
            print(result.stdout[-2000:] + result.stderr[-2000:])
            failures, figures = [f"simulation exited with {result.returncode}"], {}
        else:
            failures, figures = check(case, folder)

        counts = [len(window["blocks"]) for window in case.windows]
        if case.name == "stall" and figures.get("stall_cycles", 0) == 0:
            failures.append("the slope unit never held the coders")
        if case.name == "latency":
            for count, cycles in zip(counts, figures.get("cycles", [])):
                print(f"  truncation cycles, {count} code-blocks after the full window: {cycles}")
                if cycles > TRUNCATION_LIMIT:
                    failures.append(f"{cycles} cycles for {count} code-blocks, over {TRUNCATION_LIMIT}")
        if case.name == "sizes":
            for number, (count, cycles) in enumerate(zip(counts, figures.get("cycles", []))):
                limit = case.windows[number]["iter_limit"]
                if cycles != rc.engine_cycles(count, limit) or cycles > rc.truncation_cycles(count, limit):
                    failures.append(f"window {number}: {cycles} cycles, model {rc.engine_cycles(count, limit)}, "
                                    f"bound {rc.truncation_cycles(count, limit)}")

        status = "FAIL" if failures else "ok"
        detail = ", ".join(f"{key} {value}" for key, value in figures.items() if key != "cycles")
        print(f"{case.name:12s} {status}  windows {counts if len(counts) < 8 else len(counts)}  {detail}")
        if case.name in ("sizes", "stall"):
            print(f"  cycles from last entry to last decision: {figures.get('cycles')}")
        for failure in failures:
            print("    " + failure)
        if failures:
            failed += 1
        else:
            passed += 1

    for bench in benches:
        print(bench)
        failures = run_windows(build_dir, int(bench[len("windows"):]))
        print(f"{bench:12s} {'FAIL' if failures else 'ok'}")
        for failure in failures:
            print("    " + failure)
        if failures:
            failed += 1
        else:
            passed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
