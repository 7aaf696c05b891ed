#!/usr/bin/env python3
# ============================================================================
# eco_count.py : cells of an ECO netlist against the base netlist
# ============================================================================

"""Splits the cells of an ECO netlist by what the ECO did to them: new
instances, base cells that drive another net with the same master (a dead
cell reused), base cells with a master of another function, resizes of the
same function, cells whose inputs alone were reconnected, and removed cells.
Fill, tap and antenna cells are left out.

eco_count.py BASE_V ECO_V"""

import re
import sys

CONNECTION = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)')
INSTANCE = re.compile(r'^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\S+)\s*\(', re.M)
OUTPUTS = {'X', 'Y', 'Q', 'Q_N', 'L_HI', 'L_LO', 'GCLK'}


def read(path):
    text = open(path).read()
    cells = {}
    for match in INSTANCE.finditer(text):
        master, name = match.group(1), match.group(2).lstrip('\\')
        end = text.index(';', match.end())
        pins = {pin: net.strip().lstrip('\\') for pin, net in CONNECTION.findall(text[match.end():end])}
        if re.match(r'sg13g2_(fill|decap|antenna)', master):
            continue
        cells[name] = (master, pins)
    return cells


def function_of(master):
    return re.sub(r'_\d+$', '', master)


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    base = read(sys.argv[1])
    eco = read(sys.argv[2])
    counts = dict.fromkeys(['new', 'spares_used', 'reused_same', 'reused_other', 'resized', 'inputs_only', 'removed'], 0)
    for name, (master, pins) in eco.items():
        if name not in base:
            counts['new'] += 1
            continue
        old_master, old_pins = base[name]
        if name.startswith('spare_') and old_master == master and old_pins != pins:
            if any(net for pin, net in pins.items() if pin in OUTPUTS):
                counts['spares_used'] += 1
                continue
        if function_of(old_master) != function_of(master):
            counts['reused_other'] += 1
            continue
        outputs_changed = any(old_pins.get(pin) != net for pin, net in pins.items() if pin in OUTPUTS)
        inputs_changed = any(old_pins.get(pin) != net for pin, net in pins.items() if pin not in OUTPUTS)
        if outputs_changed:
            counts['reused_same'] += 1
        elif old_master != master:
            counts['resized'] += 1
        elif inputs_changed:
            counts['inputs_only'] += 1
    counts['removed'] = sum(1 for name in base if name not in eco)
    print('eco_count: new instances %(new)d, spares connected %(spares_used)d, '
          'dead cells reused with the same cell %(reused_same)d, '
          'reused with another function %(reused_other)d, resized with the same function %(resized)d, '
          'inputs reconnected only %(inputs_only)d, removed %(removed)d' % counts)


if __name__ == '__main__':
    main()
