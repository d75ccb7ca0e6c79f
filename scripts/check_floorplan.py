#!/usr/bin/env python3
"""Checks a placed mopti_htbc against its floorplan and scan rules; exits 1 on any failure or missing input."""
import argparse
import os
import re
import sys

RATIO = 1.6
FROZEN_OUTLINE = (3646.72, 2281.54)
UTILIZATION = 0.62
HALO = 20.0
PIN_HALO = 10.0
CHAINS = 16
SRAMS = {"RM_IHPSG13_1P_256x64_c2_bm_bist": 8, "RM_IHPSG13_1P_256x48_c2_bm_bist": 12}
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
WEST = ("coef_",)
EAST = ("strm_", "dec_", "bud_")
CLOCKS = ("clk", "host_clk", "tck")
SYNC_FIRST = re.compile(r"\.meta_q\b|\.meta_q\$")

failures = []
pending_keys = set()


def check(ok, what, detail="", key=None):
    """One item. A failing item whose key has a row in signoff/pending is a listed miss, and
    such a row under an item that passes fails, since the row must then go."""
    listed = key is not None and key in pending_keys
    verdict = "PASS" if ok else "FAIL"
    if listed:
        verdict = "FAIL  listed in signoff/pending as " + key + ", but passes;" if ok else "LISTED MISS (" + key + ")"
    print(f"{verdict}  {what}{': ' + detail if detail else ''}")
    if ok == listed:
        failures.append(what)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        print(f"FAIL  input: {error}")
        sys.exit(1)


OUTPUTS = {}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", read(path), re.M | re.S):
            found = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if found:
                sizes[name] = (float(found[1]), float(found[2]))
            OUTPUTS[name] = set(re.findall(r"PIN\s+(\S+)\s+DIRECTION\s+OUTPUT", body))
    return sizes


def section(text, name):
    found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
    return found[1] if found else ""


def parse_def(text):
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    x1, y1, x2, y2 = (float(value) / units for value in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups())
    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not found:
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s*\(\s*(\S+)\s+(\S+)\s*\)\s*(\S+)", entry)
        halo = re.search(r"\+\s+HALO\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", entry)
        components[found[1].replace("\\", "")] = {
            "master": found[2],
            "at": (float(place[1]) / units, float(place[2]) / units, place[3]) if place else None,
            "halo": tuple(float(value) / units for value in halo.groups()) if halo else None}
    pins = {}
    for entry in section(text, "PINS").split(";"):
        found = re.search(r"-\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s*\(\s*(\S+)\s+(\S+)\s*\)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        if found and "+ USE POWER" not in entry and "+ USE GROUND" not in entry:
            pins[found[1].replace("\\", "")] = ((float(place[1]) / units, float(place[2]) / units) if place else None,
                                                layer[1] if layer else None)
    rows = []
    for found in re.finditer(r"^ROW\s+\S+\s+\S+\s+(\S+)\s+(\S+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\S+)\s+(\S+)", text, re.M):
        x, y = float(found[1]) / units, float(found[2]) / units
        rows.append((x, y, x + int(found[3]) * float(found[5]) / units, y + 0.01))
    nets = {}
    wire_layers = set()
    for entry in section(text, "NETS").split(";"):
        found = re.search(r"-\s+(\S+)", entry)
        if not found:
            continue
        name = found[1].replace("\\", "")
        nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])]
        wire_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", entry))
    return {"die": (x1, y1, x2, y2), "components": components, "pins": pins, "rows": rows, "nets": nets, "wire_layers": wire_layers}


def box_of(component, sizes):
    x, y, orient = component["at"]
    width, height = sizes[component["master"]]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def overlap(a, b, slack=0.001):
    return a[0] < b[2] - slack and b[0] < a[2] - slack and a[1] < b[3] - slack and b[1] < a[3] - slack


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and SRAM LEF files")
    parser.add_argument("--area", required=True, help="the floorplan's area record")
    parser.add_argument("--chains", help="the scan chain file, once the chains are stitched")
    parser.add_argument("--taps", help="the supply taps that the grid stage wrote")
    parser.add_argument("--signoff", help="the sign-off configuration whose power sources must equal the taps")
    parser.add_argument("--pending", help="signoff/pending, whose rows under this script's keys are listed misses")
    args = parser.parse_args()
    if args.pending:
        for line in read(args.pending).splitlines():
            if line.strip() and not line.startswith("#"):
                pending_keys.add(line.split()[0])

    sizes = lef_sizes(args.lef)
    design = parse_def(read(args.def_file))
    record = dict(line.split(None, 1) for line in read(args.area).splitlines() if line and not line.startswith("#"))
    x1, y1, x2, y2 = design["die"]
    width, height = x2 - x1, y2 - y1
    components = design["components"]

    # outline and starting utilization
    check(abs(width / height - RATIO) <= 0.01 * RATIO, "outline 1.6:1", f"{width:.2f} x {height:.2f} um, {width / height:.3f}")
    cells = float(record["cell_area_um2"])
    free = float(record["core_area_um2"]) - float(record["blocked_area_um2"])
    start = cells / free
    check(abs(start - UTILIZATION) <= 0.01, "starting utilization 62% +- 1", f"{100 * start:.2f}% ({cells:.0f} um2 over {free:.0f} um2)",
          key="floorplan-utilization")
    die_w, die_h = (float(value) for value in record["die_um"].split())
    check(abs(die_w - width) < 0.01 and abs(die_h - height) < 0.01, "die as the floorplan recorded it", f"record {die_w} x {die_h}")
    check(abs(width - FROZEN_OUTLINE[0]) < 0.01 and abs(height - FROZEN_OUTLINE[1]) < 0.01,
          "outline fixed at RTL freeze", f"{FROZEN_OUTLINE[0]:.2f} x {FROZEN_OUTLINE[1]:.2f} um")

    # SRAMs: count, orientation, halos, and no cell or row in a halo
    macros = {name: component for name, component in components.items() if component["master"] in SRAMS}
    for master, count in SRAMS.items():
        found = sum(1 for component in macros.values() if component["master"] == master)
        check(found == count, f"{master} count", f"{found} of {count}")
    keepouts = []
    turned = []
    halos = []
    for name, component in sorted(macros.items()):
        if not component["at"]:
            turned.append(f"{name} unplaced")
            continue
        orient = component["at"][2]
        if orient not in ("N", "FS"):
            turned.append(f"{name} {orient}")
        box = box_of(component, sizes)
        halo = component["halo"]
        # pins on the bottom edge: R0 (N) faces them down, MX (FS) up
        want = (HALO, PIN_HALO, HALO, HALO) if orient == "N" else (HALO, HALO, HALO, PIN_HALO)
        if halo is None or any(abs(a - b) > 0.01 for a, b in zip(halo, want)):
            halos.append(f"{name} {halo}")
        left, bottom, right, top = halo or want
        keepouts.append((name, (box[0] - left, box[1] - bottom, box[2] + right, box[3] + top)))
    check(not turned, "SRAMs placed R0 or MX", "; ".join(turned[:3]))
    check(not halos, "SRAM halos 10 um on the pin edge, 20 um elsewhere", "; ".join(halos[:3]))
    intruders = [name for name, component in components.items() if component["master"] not in SRAMS and component["at"]
                 and component["master"] in sizes and any(overlap(box_of(component, sizes), box) for _, box in keepouts)]
    check(not intruders, "no cell in an SRAM or its halo", f"{len(intruders)} such as {intruders[:3]}" if intruders else "")
    rows_in = [row for row in design["rows"] if any(overlap(row, box) for _, box in keepouts)]
    check(not rows_in, "no row in an SRAM or its halo", f"{len(rows_in)} rows" if rows_in else "")
    unplaced = [name for name, component in components.items() if not component["at"]]
    check(not unplaced, "every cell placed", f"{len(unplaced)} such as {unplaced[:3]}" if unplaced else "")

    # pins: edge by interface, coefficient quads level with their channels, clocks near the south middle
    wrong = []
    for name, (place, layer) in design["pins"].items():
        if place is None:
            wrong.append(f"{name} unplaced")
            continue
        x, y = place
        edge = "west" if abs(x - x1) < 1 else "east" if abs(x - x2) < 1 else "south" if abs(y - y1) < 1 else "north" if abs(y - y2) < 1 else "inside"
        want = "west" if name.startswith(WEST) else "east" if name.startswith(EAST) else "south"
        if edge != want:
            wrong.append(f"{name} on {edge}")
        if layer not in SIGNAL_LAYERS:
            wrong.append(f"{name} on {layer}")
    check(not wrong, "pin sides and layers", "; ".join(wrong[:5]))
    channels = sorted(((box[1], name) for name, box in keepouts if macros[name]["at"][2] == "N" and macros[name]["master"].endswith("256x64_c2_bm_bist")))
    misplaced = []
    for quad, (bottom, name) in enumerate(channels):
        for bit in range(64 * quad, 64 * quad + 64):
            place = design["pins"].get(f"coef_data[{bit}]", (None, None))[0]
            if place is None or not (bottom - 80.0 <= place[1] <= bottom + PIN_HALO):
                misplaced.append(f"coef_data[{bit}]")
    check(len(channels) == 4 and not misplaced, "coef_data quads level with their channels", f"{len(misplaced)} off, such as {misplaced[:2]}" if misplaced else "")
    far = [name for name in CLOCKS if name in design["pins"] and design["pins"][name][0] and abs(design["pins"][name][0][0] - (x1 + width / 2)) > 0.05 * width]
    check(not far, "clock pins near the middle of the south edge", ", ".join(far))

    # routing layers
    above = sorted(layer for layer in design["wire_layers"] if layer not in SIGNAL_LAYERS)
    check(not above, "signal wires on Metal1 to Metal5", ", ".join(above))

    # scan chains
    if not args.chains:
        print("NOTE  scan chains not checked: no chain file given")
    else:
        check_chains(args.chains, design, sizes)

    # supply taps: sign-off's sources are the grid's own taps
    if args.taps and args.signoff:
        import tomllib
        taps = {"VDD": [], "VSS": []}
        for line in read(args.taps).splitlines():
            if line and not line.startswith("#"):
                net, layer, x, y = line.split()
                taps[net].append([layer, round(float(x), 2), round(float(y), 2)])
        with open(args.signoff, "rb") as handle:
            sources = tomllib.load(handle).get("power", {}).get("sources", {})
        stated = {net: [[layer, round(x, 2), round(y, 2)] for layer, x, y in sources.get(net, [])] for net in taps}
        check(len(taps["VDD"]) == 5 and stated == taps, "sign-off supply sources equal the five taps of each rail",
              f"taps {taps}, sign-off {stated}" if stated != taps else "")
    else:
        print("NOTE  supply taps not checked: no taps or sign-off file given")

    print(f"{len(failures)} failed")
    return 1 if failures else 0


def check_chains(path, design, sizes):
    chains = []
    for line in read(path).splitlines():
        if line.startswith("chain "):
            chains.append([])
        elif line.startswith("  ") and chains:
            name, domain = line.split()
            clock, edge = domain.split(":")
            chains[-1].append((name, clock, edge))
    components = design["components"]
    net_of = {(inst, pin): net for net, pins in design["nets"].items() for inst, pin in pins}

    # the net that a pin's net copies, back through repair's buffers and inverter pairs
    def source(net):
        inverted = False
        for _ in range(64):
            drivers = [(inst, pin) for inst, pin in design["nets"].get(net, [])
                       if pin in OUTPUTS.get(components.get(inst, {}).get("master"), ())]
            if len(drivers) != 1 or not re.match(r"sg13g2_(buf_|dlygate4sd|inv_)", components[drivers[0][0]]["master"]):
                break
            inverted ^= components[drivers[0][0]]["master"].startswith("sg13g2_inv_")
            net = net_of.get((drivers[0][0], "A"))
        return None if inverted else net

    check(len(chains) == CHAINS, "16 scan chains", f"{len(chains)}")
    lengths = [len(chain) for chain in chains]
    if not lengths:
        return
    mean = sum(lengths) / len(lengths)
    check((max(lengths) - min(lengths)) <= 0.01 * mean, "chains balanced within 1%", f"{min(lengths)} to {max(lengths)}")

    def centre(name):
        component = components[name]
        box = box_of(component, sizes)
        return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2

    hops = []
    broken = []
    lockups = 0
    for index, chain in enumerate(chains):
        first = chain[0][0]
        if source(net_of.get((first, "SCD"))) != net_of.get(("PIN", f"scan_in[{index}]")):
            broken.append(f"scan_in[{index}]")
        for (before, clock_a, edge_a), (after, clock_b, edge_b) in zip(chain, chain[1:]):
            (xa, ya), (xb, yb) = centre(before), centre(after)
            hops.append(abs(xa - xb) + abs(ya - yb))
            into = source(net_of.get((after, "SCD")))
            out = net_of.get((before, "Q"))
            if clock_a != clock_b and SYNC_FIRST.search(before):
                broken.append(f"change of clock after the synchronizer's first stage {before}")
            # a lockup at every change of clock, gated by the launching flop's clock pin: open low
            # into a flop of the same edge, open high into one of the other edge
            if clock_a == clock_b:
                if into is None or into != out:
                    broken.append(f"{before} to {after}")
                continue
            master, gate = ("sg13g2_dllrq_1", "GATE_N") if edge_a == edge_b else ("sg13g2_dlhrq_1", "GATE")
            latch = [inst for inst, pin in design["nets"].get(into, []) if pin == "Q" and components.get(inst, {}).get("master") == master]
            if not latch or source(net_of.get((latch[0], "D"))) != out or source(net_of.get((latch[0], gate))) != source(net_of.get((before, "CLK"))):
                broken.append(f"lockup {before} to {after}")
            else:
                lockups += 1
        if net_of.get((chain[-1][0], "Q")) != source(net_of.get(("PIN", f"scan_out[{index}]"))):
            broken.append(f"scan_out[{index}]")
        if SYNC_FIRST.search(chain[-1][0]):
            broken.append(f"chain {index} ends on a synchronizer's first stage")
    check(not broken, "chains connected as listed, with a lockup at each change of clock", f"{len(broken)} such as {broken[:3]}" if broken else f"{lockups} lockups")
    mean_hop = sum(hops) / max(1, len(hops))
    check(mean_hop < 30.0, "mean scan hop under 30 um", f"{mean_hop:.1f} um")


if __name__ == "__main__":
    sys.exit(main())
