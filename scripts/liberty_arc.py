#!/usr/bin/env python3
"""A clock-to-output arc of a hand-off Liberty view against the arrival that the timer gives."""
import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("liberty", help="hand-off Liberty view of one corner")
parser.add_argument("arrivals", help="ARRIVAL and CLOCK lines from scripts/port_arrival.tcl")
parser.add_argument("--port", default="strm_valid")
parser.add_argument("--clock", default="clk")
parser.add_argument("--load", type=float, default=0.020, help="output load in pF, as the port constraints set")
parser.add_argument("--delay", choices=("max", "min"), default="max",
                    help="compare the latest (max) or earliest (min) of the arcs from the clock")
parser.add_argument("--tolerance", type=float, default=0.03, help="largest relative difference")
args = parser.parse_args()


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


try:
    text = open(args.liberty).read()
    arrival_text = open(args.arrivals).read()
except OSError as error:
    fail(str(error))


def group_body(source, start):
    """The text between the brace that opens at or after start and its match."""
    opening = source.index("{", start)
    depth = 0
    for position in range(opening, len(source)):
        if source[position] == "{":
            depth += 1
        elif source[position] == "}":
            depth -= 1
            if depth == 0:
                return source[opening + 1:position]
    fail("unbalanced braces in the Liberty view")


def numbers(body, name):
    found = re.search(name + r'\s*\(\s*"([^"]*)"\s*\)', body)
    return [float(value) for value in found[1].split(",")] if found else None


templates = {}
for found in re.finditer(r"lu_table_template\s*\(\s*(\S+?)\s*\)", text):
    body = group_body(text, found.end())
    variables = dict(re.findall(r"(variable_\d)\s*:\s*(\w+)\s*;", body))
    variables["index_1"] = numbers(body, "index_1")
    variables["index_2"] = numbers(body, "index_2")
    templates[found[1].strip('"')] = variables

pin = re.search(r"pin\s*\(\s*\"?" + re.escape(args.port) + r"\"?\s*\)", text)
if not pin:
    fail(f"no pin {args.port} in {args.liberty}")
pin_body = group_body(text, pin.end())
pin_capacitance = re.search(r"(?<![_a-z])capacitance\s*:\s*([0-9.eE+-]+)\s*;", pin_body)
if not pin_capacitance:
    fail(f"no capacitance on pin {args.port}")
pin_capacitance = float(pin_capacitance[1])

# a port may have several arcs from one clock; the timer's arrival is the latest or the earliest
tables = {"cell_rise": [], "cell_fall": []}
for found in re.finditer(r"timing\s*\(\s*\)", pin_body):
    body = group_body(pin_body, found.end())
    related = re.search(r'related_pin\s*:\s*"?(\w+)"?\s*;', body)
    if not related or related[1] != args.clock:
        continue
    for kind in ("cell_rise", "cell_fall"):
        table = re.search(kind + r"\s*\(\s*(\S+?)\s*\)", body)
        if table:
            tables[kind].append((table[1].strip('"'), group_body(body, table.end())))
if not tables["cell_rise"] or not tables["cell_fall"]:
    fail(f"no cell_rise and cell_fall arcs from {args.clock} to {args.port}")


def interpolate(axis, values, at):
    if len(axis) == 1:
        return values[0]
    upper = next((index for index, point in enumerate(axis) if point >= at), len(axis) - 1)
    upper = max(1, upper)
    low, high = axis[upper - 1], axis[upper]
    weight = (at - low) / (high - low)
    return values[upper - 1] + weight * (values[upper] - values[upper - 1])


def table_value(template, body, transition):
    variables = templates.get(template, {})
    first = numbers(body, "index_1") or variables.get("index_1")
    second = numbers(body, "index_2") or variables.get("index_2")
    rows = [float(value) for row in re.findall(r'"([^"]*)"', body[body.index("values"):]) for value in row.split(",")]
    if first is None:
        fail(f"table {template} without index_1")
    # The chip counts the pin's own capacitance into the net's load, and drives the clock pin
    # with its own cell, which is taken here at the transition that sign-off's driving cell gives.
    by_variable = {"input_net_transition": transition, "total_output_net_capacitance": args.load + pin_capacitance}
    if second is None:
        return interpolate(first, rows, by_variable[variables.get("variable_1", "total_output_net_capacitance")])
    grid = [rows[row * len(second):(row + 1) * len(second)] for row in range(len(first))]
    at_first = by_variable[variables.get("variable_1", "input_net_transition")]
    at_second = by_variable[variables.get("variable_2", "total_output_net_capacitance")]
    column = [interpolate(second, row, at_second) for row in grid]
    return interpolate(first, column, at_first)


measured = {}
clock_port = {}
for line in arrival_text.splitlines():
    words = line.split()
    if words[:1] == ["ARRIVAL"]:
        if len(words) != 4:
            fail(f"unparsed line: {line}")
        measured[(words[1], words[2])] = float(words[3])
    elif words[:1] == ["CLOCK"]:
        if len(words) != 7 or words[3] != args.clock:
            fail(f"unparsed line or another clock: {line}")
        clock_port[(words[1], words[2])] = (float(words[5]), float(words[6]))
    elif words:
        fail(f"unparsed line: {line}")
worst = 0.0
for edge, kind in (("rise", "cell_rise"), ("fall", "cell_fall")):
    if (args.port, edge) not in measured:
        fail(f"no {edge} arrival of {args.port} in {args.arrivals}")
    if (args.port, edge) not in clock_port:
        fail(f"no clock port line for the {edge} arrival of {args.port} in {args.arrivals}")
    transition, clock_arrival = clock_port[(args.port, edge)]
    pick = max if args.delay == "max" else min
    model = clock_arrival + pick(table_value(*table, transition) for table in tables[kind])
    timer = measured[(args.port, edge)]
    difference = abs(model - timer) / timer
    worst = max(worst, difference)
    print(f"{args.clock} to {args.port} {edge} ({args.delay}): view {model:.4f} ns, timer {timer:.4f} ns, {100 * difference:.2f}%")
if worst > args.tolerance:
    fail(f"the view differs from the timer by {100 * worst:.2f}%, more than {100 * args.tolerance:.1f}%")
print(f"PASS  the view agrees with the timer within {100 * args.tolerance:.1f}%")
