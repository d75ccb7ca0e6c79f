#!/usr/bin/env python3
"""Stuck-at faults on the clock gates, shown by scan loads and captures on a netlist."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import CHAINS, edge_latency, read_chains  # noqa: E402

GATE_INSTANCE = re.compile(r"^\s*(\S+)\s+\\((g_coder\[\d+\]|u_mbist)\.u_clock_gate\.u_cell)\s+\(")
PINS = ("GATE", "SCE")
HOLD_FLOPS = {
    "start": re.compile(r"^u_mbist\.u_start_sync\.sync_q\b"),
    "seen": re.compile(r"^u_mbist\.start_seen_q\b"),
    "active": re.compile(r"^u_mbist\.active_q\b"),
}
# The BIST controller's run state opens its own gate and closes the coders', so load 0 opens
# the controller's gate alone and load 1 the coders' alone
HOLD_VALUES = ({"start": 0, "seen": 0, "active": 1}, {"start": 0, "seen": 0, "active": 0})
LOADS = 2
SEED = 0x2F3A1


def instrument(args):
    """Feed each clock gate pin named in PINS by a new wire, which the bench can force."""
    with open(args.netlist) as handle:
        lines = handle.readlines()
    sites = []
    output = []
    module_end = None
    first_wire = None
    index = 0
    while index < len(lines):
        line = lines[index]
        match = GATE_INSTANCE.match(line)
        if not match:
            if line.strip() == "endmodule" and module_end is None:
                module_end = len(output)
            if first_wire is None and re.match(r"^\s*wire\b", line):
                first_wire = len(output)
            output.append(line)
            index += 1
            continue
        cell, instance, unit = match.group(1), match.group(2), match.group(3)
        block = []
        while True:
            block.append(lines[index])
            index += 1
            if block[-1].rstrip().endswith(");"):
                break
            if index >= len(lines):
                sys.exit(f"{args.netlist}: instance {instance} does not end")
        text = "".join(block)
        for pin in PINS:
            pin_match = re.search(r"\." + pin + r"\(([^()]+)\)", text)
            if not pin_match:
                sys.exit(f"{args.netlist}: {instance} has no {pin} connection")
            wire = f"fault_site_{len(sites)}"
            sites.append({"wire": wire, "net": pin_match.group(1).strip(), "instance": instance,
                          "unit": unit, "pin": pin, "cell": cell})
            text = text[: pin_match.start(1)] + wire + text[pin_match.end(1):]
        output.append(text)
    units = [site["unit"] for site in sites[::len(PINS)]]
    if "u_mbist" not in units or "g_coder[0]" not in units:
        sys.exit(f"{args.netlist}: clock gates of {units}, the BIST controller's and coder 0's expected")
    if module_end is None or first_wire is None or first_wire > module_end:
        sys.exit(f"{args.netlist}: no wire declaration and endmodule found")
    output[module_end:module_end] = [f" assign {site['wire']} = {site['net']};\n" for site in sites]
    output[first_wire:first_wire] = [f" wire {site['wire']};\n" for site in sites]
    with open(args.output, "w") as handle:
        handle.write(f"// {args.netlist} with its clock gates' pins on wires of their own,"
                     " written by scripts/scan_capture.py\n")
        handle.writelines(output)

    with open(args.include, "w") as handle:
        handle.write("// Fault sites of the clock gates, written by scripts/scan_capture.py\n")
        handle.write(f"localparam int FAULT_SITES = {len(sites)};\n\n")
        handle.write("task automatic apply_fault(input int site, input logic value);\n  case (site)\n")
        for number, site in enumerate(sites):
            handle.write(f"    {number}: if (value) force dut.{site['wire']} = 1'b1;"
                         f" else force dut.{site['wire']} = 1'b0;\n")
        handle.write("    default: $fatal(1, \"capture bench: no fault site %0d\", site);\n  endcase\nendtask\n\n")
        handle.write("function automatic string site_values();\n  return $sformatf(\"")
        handle.write(" ".join("%b" for _ in sites))
        handle.write("\", " + ", ".join(f"dut.{site['wire']}" for site in sites) + ");\nendfunction\n")

    with open(args.sites, "w") as handle:
        handle.write("# site wire unit pin instance net\n")
        for number, site in enumerate(sites):
            handle.write(f"{number} {site['wire']} {site['unit']} {site['pin']} {site['instance']} {site['net']}\n")
    print(len(sites))
    return 0


def read_sites(path):
    sites = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 6 or int(words[0]) != len(sites):
                sys.exit(f"{path}: bad site line '{line.strip()}'")
            sites.append({"wire": words[1], "unit": words[2], "pin": words[3], "instance": words[4]})
    if not sites:
        sys.exit(f"{path}: no sites")
    return sites


def depths(cells):
    """Clock edges from scan_in to each cell, counted as scripts/scan_shift.py counts the chain."""
    return [edge_latency(cells[: index + 1]) - 1 for index in range(len(cells))]


def shift_cycles(chains):
    return max(edge_latency(chain["cells"]) for chain in chains.values())


def prbs(state, count):
    bits = []
    for _ in range(count):
        feedback = ((state >> 22) ^ (state >> 17)) & 1
        state = ((state << 1) | feedback) & 0x7FFFFF
        bits.append(feedback)
    return bits


def hold_positions(chains):
    found = {}
    for index, chain in chains.items():
        chain_depths = depths(chain["cells"])
        for position, (name, _, _) in enumerate(chain["cells"]):
            for key, pattern in HOLD_FLOPS.items():
                if pattern.match(name):
                    if key in found:
                        sys.exit(f"hold flop {key} found twice in the chains")
                    found[key] = (index, chain_depths[position])
    missing = sorted(set(HOLD_FLOPS) - set(found))
    if missing:
        sys.exit(f"hold flops {missing} are in no chain")
    return found


def write_patterns(args):
    chains = read_chains(args.chains)
    cycles = shift_cycles(chains)
    holds = hold_positions(chains)
    # bit of load L at cycle t ends in the cell of depth d when t = cycles - 1 - d
    columns = []
    for index in range(CHAINS):
        bits = prbs(SEED ^ (index * 0x2545 + 7), (LOADS + 1) * cycles)
        for load in range(LOADS):
            for key, (chain, depth) in holds.items():
                if chain == index:
                    bits[load * cycles + cycles - 1 - depth] = HOLD_VALUES[load][key]
        columns.append(bits)
    with open(args.output, "w") as handle:
        handle.write(f"// {LOADS} scan loads and an unload of {cycles} cycles each, bit 15 first,"
                     f" written by scripts/scan_capture.py from {args.chains}\n")
        for cycle in range((LOADS + 1) * cycles):
            handle.write("".join(str(columns[index][cycle]) for index in reversed(range(CHAINS))) + "\n")
    print(cycles)
    return 0


def read_capture(path, cycles, sites):
    """scan_out words by shift cycle and the sites' values seen before each capture."""
    words = []
    seen = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            if line.startswith("capture "):
                words_of_line = line.split()
                load = int(words_of_line[1])
                values = words_of_line[2:]
                if len(values) != len(sites):
                    sys.exit(f"{path}:{number}: {len(values)} site values for {len(sites)} sites")
                seen[load] = values
                continue
            if len(line) != CHAINS:
                sys.exit(f"{path}:{number}: '{line}' is not {CHAINS} bits")
            words.append(line.lower())
    expected = (LOADS + 1) * cycles + 1
    if len(words) != expected:
        sys.exit(f"{path}: {len(words)} scan_out samples, {expected} expected")
    if sorted(seen) != list(range(LOADS)):
        sys.exit(f"{path}: site values for loads {sorted(seen)}, {list(range(LOADS))} expected")
    return words, seen


def cell_at(chains, chain_depths, chain, unload_cycle):
    """The cell whose captured bit scan_out shows at this cycle of an unload, if any."""
    cells = chains[chain]["cells"]
    depth = edge_latency(cells) - 1 - unload_cycle
    for position, cell_depth in enumerate(chain_depths[chain]):
        if cell_depth == depth:
            return cells[position][0]
    return None


PENDING_KEY = "scan-capture"


def read_listed(path):
    """Faults that signoff/pending lists as misses, rows 'scan-capture  INSTANCE.PIN stuck at VALUE ...'."""
    listed = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or line.startswith("#") or words[0] != PENDING_KEY:
                continue
            found = re.match(r"\S+\s+(\S+) stuck at ([01])\b", line)
            if not found:
                sys.exit(f"{path}: bad row '{line.strip()}', {PENDING_KEY}  INSTANCE.PIN stuck at VALUE expected")
            listed[f"{found[1]} {found[2]}"] = False
    return listed


def check(args):
    # A fault counts as detected on a bit that is 0 in one run and 1 in the other; unknown
    # bits, such as those the SRAMs give, count for nothing
    chains = read_chains(args.chains)
    sites = read_sites(args.sites)
    cycles = shift_cycles(chains)
    chain_depths = {index: depths(chain["cells"]) for index, chain in chains.items()}
    good, good_seen = read_capture(args.good, cycles, sites)
    failures = 0
    lines = []
    listed = read_listed(args.listed) if args.listed else {}

    # In the fault-free run the gates must see the hold each load set
    for load in range(LOADS):
        for number, site in enumerate(sites):
            bist_open = load == 0
            want = str(int(bist_open == (site["unit"] == "u_mbist"))) if site["pin"] == "GATE" else "0"
            got = good_seen[load][number]
            if got != want:
                lines.append(f"fault-free run: site {number} ({site['instance']}.{site['pin']})"
                             f" is {got} before capture {load}, {want} expected")
                failures += 1

    lines.append(f"{'site':>4}  {'instance.pin':<36} {'stuck':>5}  {'reset':>6}  {'load 0':>6}  {'load 1':>6}  "
                 f"{'other':>5}  result\n(differing bits in the unload of the state before the test and of each capture;"
                 f" other: those of the first differing capture outside the gated unit)")
    for run in args.faulty:
        match = re.fullmatch(r"(\d+):([01]):(.+)", run)
        if not match:
            sys.exit(f"bad run '{run}', SITE:VALUE:CAPTURE expected")
        number, value, path = int(match.group(1)), match.group(2), match.group(3)
        if number >= len(sites):
            sys.exit(f"site {number} out of range")
        site = sites[number]
        words, _ = read_capture(path, cycles, sites)
        # window 0 unloads the state left by the resets and the TAP's setup (or by the flush
        # load), and window L + 1
        # what capture L loaded
        windows = [0] * (LOADS + 1)
        outside = [[] for _ in windows]
        for cycle, (want, got) in enumerate(zip(good, words)):
            window = min(cycle // cycles, LOADS)
            for chain in range(CHAINS):
                a = want[CHAINS - 1 - chain]
                b = got[CHAINS - 1 - chain]
                if a in "01" and b in "01" and a != b:
                    windows[window] += 1
                    name = cell_at(chains, chain_depths, chain, cycle - window * cycles) if window else None
                    if name is None or not name.startswith(site["unit"] + "."):
                        outside[window].append(f"chain {chain} cycle {cycle} ({name or 'no cell'})")
        # Until the first capture that differs, both runs hold the same state, SRAMs included, so
        # that capture's differences must all lie in the gated unit. Later loads write the SRAMs
        # during shift from bits that differ, and their differences may spread.
        first = next((window for window, count in enumerate(windows) if count), None)
        elsewhere = outside[first] if first is not None else []
        # A fault on the test enable stuck at 0 stops the shift, so its differences spread
        local = not (site["pin"] == "SCE" and value == "0")
        detected = sum(windows) > 0
        ok = detected and (not local or not elsewhere)
        key = f"{site['instance']}.{site['pin']} {value}"
        note = ""
        if not detected:
            note = "  not detected"
        elif local and elsewhere:
            note = "  differences outside the gated unit: " + "; ".join(elsewhere[:4])
        if key in listed:
            verdict = "LISTED MISS" if not ok else "FAIL  listed as a miss but detected"
            listed[key] = True
            ok = not ok
        else:
            verdict = "detected" if ok else "FAIL"
        if not ok:
            failures += 1
        lines.append(f"{number:>4}  {site['instance'] + '.' + site['pin']:<36} {value:>5}  "
                     + "  ".join(f"{count:>6}" for count in windows)
                     + f"  {len(elsewhere):>5}  " + verdict + note)
    for key, seen in listed.items():
        if not seen:
            lines.append(f"FAIL  listed miss {key} was not run")
            failures += 1

    lines.append(f"{len(args.faulty)} faults, {failures} failures")
    report = "\n".join(lines) + "\n"
    sys.stdout.write(report)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(report)
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    step = commands.add_parser("instrument", help="netlist with the fault sites on wires, and the bench include")
    step.add_argument("netlist")
    step.add_argument("output")
    step.add_argument("include")
    step.add_argument("sites")

    step = commands.add_parser("patterns", help="write the loads and print the shift cycles of one")
    step.add_argument("chains")
    step.add_argument("output")

    step = commands.add_parser("check", help="compare each fault's run with the fault-free run")
    step.add_argument("chains")
    step.add_argument("sites")
    step.add_argument("good")
    step.add_argument("faulty", nargs="+", help="SITE:VALUE:CAPTURE")
    step.add_argument("--report")
    step.add_argument("--listed", help="signoff/pending, whose scan-capture rows list faults as misses")

    args = parser.parse_args()
    if args.command == "instrument":
        return instrument(args)
    if args.command == "patterns":
        return write_patterns(args)
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
