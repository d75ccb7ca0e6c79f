"""Transient check of the reset bypass muxes while test_mode changes with both inputs high.

Usage: python3 reset_bypass.py --netlist FINAL.v --spef FINAL.spef --liberty CELLS.lib --out DIR
       python3 reset_bypass.py --cells FILE.sp --master NAME --out DIR

Every master found on a u_bypass instance of the netlist is simulated at each transistor corner,
select slew and load. The output must not dip by more than a tenth of the supply, and each
instance's extracted load must lie within the loads simulated. --cells and --master put a
subcircuit of our own in place of the netlist's masters.
"""

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2")
MODELS = os.path.join(KIT, "libs.tech/ngspice/models/cornerMOSlv.lib")
CELLS = os.path.join(KIT, "libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice")
OSDI = os.path.join(KIT, "libs.tech/ngspice/osdi/psp103.osdi")

# transistor corner, supply and temperature
CORNERS = [
    ("mos_ss", 1.08, 125),
    ("mos_tt", 1.20, 25),
    ("mos_ff", 1.32, -40),
    ("mos_sf", 1.20, 25),
    ("mos_fs", 1.20, 25),
]
SLEWS_NS = [0.02, 0.2, 1.0, 2.0]
LOADS_FF = [1, 50, 100]
DIP_LIMIT = 0.10

# select rises at 1 ns and falls at 7 ns
RISE_AT_NS = 1.0
FALL_AT_NS = 7.0
STOP_NS = 14.0


def bypass_masters(netlist):
    masters = set()
    pattern = re.compile(r"^\s*(\S+)\s+\\?\S*u_bypass\S*\s*\(")
    with open(netlist) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                masters.add(match.group(1))
    return sorted(masters)


def bypass_loads(netlist, spef, liberty):
    """Wire capacitance of each bypass output from the SPEF, plus the input pins it drives."""
    instance_start = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\(")
    connection = re.compile(r"\.(\w+)\(([^()]*)\)")
    instances = []
    with open(netlist) as handle:
        block = None
        for line in handle:
            if block is None:
                match = instance_start.match(line)
                if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
                    continue
                block = [match.group(1), match.group(2).lstrip("\\"), line]
            else:
                block[2] += line
            if line.rstrip().endswith(");"):
                pins = {pin: net.strip().lstrip("\\").strip() for pin, net in connection.findall(block[2])}
                instances.append((block[0], block[1], pins))
                block = None

    outputs = {}
    for cell, name, pins in instances:
        if "u_bypass" in name:
            if "X" not in pins:
                sys.exit(f"reset bypass: FAIL, {name} has no output X")
            outputs[pins["X"]] = name
    loads = {net: [] for net in outputs}
    for cell, name, pins in instances:
        for pin, net in pins.items():
            if net in loads and not (name == outputs[net] and pin == "X"):
                loads[net].append((cell, pin))

    pin_caps = {}
    cell = pin = None
    unit = None
    with open(liberty) as handle:
        for line in handle:
            match = re.match(r"\s*capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(\w+)\s*\)", line)
            if match:
                unit = float(match.group(1)) * {"pf": 1000.0, "ff": 1.0}[match.group(2).lower()]
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                cell, pin = match.group(1), None
                continue
            match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*capacitance\s*:\s*([0-9.eE+-]+)", line)
            if match and cell and pin and (cell, pin) not in pin_caps:
                pin_caps[(cell, pin)] = float(match.group(1))
    if unit is None:
        sys.exit(f"reset bypass: FAIL, no capacitive_load_unit in {liberty}")

    spef_unit = None
    names = {}
    wire = {}
    with open(spef) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                words = line.split()
                spef_unit = float(words[1]) * {"PF": 1000.0, "FF": 1.0}[words[2].upper()]
            elif line.startswith("*D_NET"):
                words = line.split()
                net = names.get(words[1], words[1]).replace("\\", "")
                if net in loads:
                    wire[net] = float(words[2]) * spef_unit
            elif line.startswith("*") and len(line.split()) == 2 and line.split()[0][1:].isdigit():
                key, value = line.split()
                names[key] = value
    if spef_unit is None:
        sys.exit(f"reset bypass: FAIL, no *C_UNIT in {spef}")

    result = []
    for net, name in sorted(outputs.items(), key=lambda item: item[1]):
        if net not in wire:
            sys.exit(f"reset bypass: FAIL, no parasitics of {net} ({name}) in {spef}")
        missing = [f"{cell}/{pin}" for cell, pin in loads[net] if (cell, pin) not in pin_caps]
        if missing:
            sys.exit(f"reset bypass: FAIL, no capacitance of {', '.join(missing)} in {liberty}")
        pins = sum(pin_caps[load] for load in loads[net]) * unit
        result.append((name, net, wire[net], len(loads[net]), pins))
    return result


def deck(corner, vdd, temp, masters, extra_cells):
    lines = [
        "* reset bypass mux, select switching with both data inputs high",
        f".lib {MODELS} {corner}",
        f".include {CELLS}",
    ]
    if extra_cells:
        lines.append(f".include {extra_cells}")
    lines += [f".temp {temp}", f"VDD vdd 0 {vdd}", f"VHIGH high 0 {vdd}"]

    probes = []
    for slew_index, slew in enumerate(SLEWS_NS):
        fall_start = FALL_AT_NS
        width = fall_start - RISE_AT_NS - slew
        lines.append(
            f"VS{slew_index} s{slew_index} 0 PULSE(0 {vdd} {RISE_AT_NS}n {slew}n {slew}n {width}n {STOP_NS * 2}n)"
        )
        for master in masters:
            for load in LOADS_FF:
                name = f"{len(probes)}"
                lines.append(f"X{name} x{name} high high s{slew_index} vdd 0 {master}")
                lines.append(f"C{name} x{name} 0 {load}f")
                probes.append((name, master, slew, load))

    lines += [".control", f"pre_osdi {OSDI}", f"tran 2p {STOP_NS}n"]
    for name, *_ in probes:
        lines.append(f"meas tran min{name} MIN v(x{name}) from=0.5n to={STOP_NS}n")
    lines += [".endc", ".end", ""]
    return "\n".join(lines), probes


def simulate(job):
    corner, vdd, temp, masters, extra_cells, out = job
    text, probes = deck(corner, vdd, temp, masters, extra_cells)
    path = os.path.join(out, f"{corner}.sp")
    with open(path, "w") as handle:
        handle.write(text)
    try:
        result = subprocess.run(
            ["ngspice", "-b", path], capture_output=True, text=True, timeout=600, cwd=out,
            env=dict(os.environ, OMP_NUM_THREADS="1"),
        )
    except subprocess.TimeoutExpired:
        return corner, vdd, probes, None, "time-out"
    with open(os.path.join(out, f"{corner}.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        return corner, vdd, probes, None, f"simulator exit {result.returncode}"

    values = {}
    for match in re.finditer(r"^min(\d+)\s*=\s*([-+0-9.eE]+)", result.stdout, re.M):
        values[match.group(1)] = float(match.group(2))
    missing = [name for name, *_ in probes if name not in values]
    if missing:
        return corner, vdd, probes, None, f"no measurement for {len(missing)} outputs"
    return corner, vdd, probes, values, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist")
    parser.add_argument("--spef")
    parser.add_argument("--liberty")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cells")
    parser.add_argument("--master")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    if shutil.which("ngspice") is None:
        sys.exit("reset bypass: FAIL, no ngspice")
    for path in (MODELS, CELLS, OSDI):
        if not os.path.isfile(path):
            sys.exit(f"reset bypass: FAIL, no {path}")

    if args.cells:
        if not args.master or not os.path.isfile(args.cells):
            sys.exit("reset bypass: FAIL, --cells needs a readable file and --master")
        masters = [args.master]
        extra_cells = os.path.abspath(args.cells)
    else:
        if not args.netlist or not os.path.isfile(args.netlist):
            sys.exit(f"reset bypass: FAIL, no netlist {args.netlist}")
        masters = bypass_masters(args.netlist)
        extra_cells = None
        if not masters:
            sys.exit(f"reset bypass: FAIL, no u_bypass instance in {args.netlist}")
    print(f"reset bypass: masters {' '.join(masters)}")

    # the extracted loads must lie within the simulated ones
    load_failures = 0
    if not args.cells:
        for path in (args.spef, args.liberty):
            if not path or not os.path.isfile(path):
                sys.exit(f"reset bypass: FAIL, --spef and --liberty need readable files ({path})")
        for name, net, wire, count, pins in bypass_loads(args.netlist, args.spef, args.liberty):
            total = wire + pins
            inside = min(LOADS_FF) <= total <= max(LOADS_FF)
            load_failures += not inside
            print(f"reset bypass: load of {name} ({net}): {wire:.1f} fF wire, {count} pins {pins:.1f} fF,"
                  f" {total:.1f} fF " + ("within" if inside else "OUTSIDE") + f" {min(LOADS_FF)} to {max(LOADS_FF)} fF")
        if load_failures:
            print(f"reset bypass: FAIL, {load_failures} extracted loads outside the simulated ones")
            return 1

    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)
    jobs = [(corner, vdd, temp, masters, extra_cells, args.out) for corner, vdd, temp in CORNERS]
    failures = 0
    worst = 0.0
    rows = []
    with concurrent.futures.ThreadPoolExecutor(args.threads) as pool:
        for corner, vdd, probes, values, error in pool.map(simulate, jobs):
            if error:
                print(f"reset bypass: FAIL, {corner}: {error}")
                failures += 1
                continue
            for name, master, slew, load in probes:
                dip = (vdd - values[name]) / vdd
                worst = max(worst, dip)
                verdict = "pass" if dip <= DIP_LIMIT else "FAIL"
                failures += verdict == "FAIL"
                rows.append(f"{master:16} {corner:7} {slew:5.2f} ns {load:3d} fF  min {values[name]:.3f} V  dip {dip * 100:5.1f}%  {verdict}")

    report = os.path.join(args.out, "report.txt")
    with open(report, "w") as handle:
        handle.write("\n".join(rows) + "\n")
    print("\n".join(rows))
    print(f"reset bypass: {len(rows)} cases, worst dip {worst * 100:.1f}% of the supply, limit {DIP_LIMIT * 100:.0f}%")
    if failures or not rows:
        print(f"reset bypass: FAIL, {failures} cases")
        return 1

    print("reset bypass: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
