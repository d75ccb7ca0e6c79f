#!/usr/bin/env python3
"""Table of one coder's cells by sub-unit, from gatesyn's report_cell_usage of
tools/synth_coder_units.tcl.

usage: coder_units.py CELLS_BY_MODULE.txt

Each module's own cells and flops are read from its section; the submodule lines give the
hierarchy, and every unit's count is rolled up over its instances. Uniquified copies of one
module (name__hash, name$1) are summed under the module's name. Any line of a section that is
not understood stops the script with an error.
"""
import re
import sys
from collections import OrderedDict

SECTION = re.compile(r'^=== (.+) ===$')
CELL = re.compile(r'^\s*(\d+)\s+([\d.]+)\s+(sg13g2_\w+)$')
TOTAL = re.compile(r'^\s*(\d+)\s+([\d.]+) cells$')
SUB = re.compile(r'^\s*(\d+)\s+-\s{3}(\S+)$')
SKIP = re.compile(r'^\s*(\d+\s+-\s+(ports|port bits|submodules)|Chip area for (top )?module .*'
                  r'|of which used for sequential elements: .*)$')


def fail(msg):
    sys.exit(f'coder_units: {msg}')


def parse(path):
    modules = OrderedDict()
    name = None
    for number, line in enumerate(open(path), 1):
        line = line.rstrip('\n')
        head = SECTION.match(line)
        if head:
            name = head.group(1)
            modules[name] = {'cells': None, 'area': None, 'flops': 0, 'subs': []}
            continue
        if not line.strip() or name is None or name == 'design hierarchy':
            if line.strip() and name is None:
                fail(f'{path}:{number}: line before the first section: {line!r}')
            continue
        mod = modules[name]
        m = TOTAL.match(line)
        if m:
            mod['cells'], mod['area'] = int(m.group(1)), float(m.group(2))
            continue
        m = CELL.match(line)
        if m:
            if m.group(3).startswith(('sg13g2_dfrbp', 'sg13g2_sdf')):
                mod['flops'] += int(m.group(1))
            continue
        m = SUB.match(line)
        if m:
            mod['subs'].append((int(m.group(1)), m.group(2)))
            continue
        if SKIP.match(line.strip()) or SKIP.match(line):
            continue
        fail(f'{path}:{number}: line not understood: {line!r}')
    modules.pop('design hierarchy', None)
    for name, mod in modules.items():
        if mod['cells'] is None:
            fail(f'{path}: section {name} has no cell total')
    return modules


def base(name):
    return re.sub(r'(__[0-9a-f]+)?(\$\d+)?$', '', name)


def main():
    if len(sys.argv) != 2:
        fail('usage: coder_units.py CELLS_BY_MODULE.txt')
    modules = parse(sys.argv[1])
    if 'ht_coder' not in modules:
        fail('no section for ht_coder')

    memo = {}

    def rolled(name):
        if name not in memo:
            if name not in modules:
                fail(f'submodule {name} has no section')
            mod = modules[name]
            cells, flops, area = mod['cells'], mod['flops'], mod['area']
            for count, sub in mod['subs']:
                c, f, a = rolled(sub)
                cells, flops, area = cells + count * c, flops + count * f, area + count * a
            memo[name] = (cells, flops, area)
        return memo[name]

    # instances of every module within one coder, and their own and rolled-up figures by unit
    units = OrderedDict()

    def walk(name, times, depth):
        key = base(name)
        entry = units.setdefault(key, {'depth': depth, 'instances': 0, 'own': 0, 'total': 0, 'flops': 0})
        entry['instances'] += times
        entry['own'] += times * modules[name]['cells']
        c, f, _ = rolled(name)
        entry['total'] += times * c
        entry['flops'] += times * f
        for count, sub in modules[name]['subs']:
            walk(sub, times * count, depth + 1)

    walk('ht_coder', 1, 0)
    coder = rolled('ht_coder')
    print(f'{"unit":<22} {"instances":>9} {"cells":>8} {"flops":>7} {"own cells":>9} {"share":>6}')
    for key, e in units.items():
        print(f'{"  " * e["depth"] + key:<22} {e["instances"]:>9} {e["total"]:>8} {e["flops"]:>7} '
              f'{e["own"]:>9} {100.0 * e["total"] / coder[0]:>5.1f}%')
    print(f'coder: {coder[0]} cells, {coder[1]} flops, {coder[2]:.0f} um2')


if __name__ == '__main__':
    main()
