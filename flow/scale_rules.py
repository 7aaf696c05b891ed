#!/usr/bin/env python3
# ============================================================================
# scale_rules.py : extraction rules with their capacitance scaled
# ============================================================================
"""scale_rules.py RULES SCALE OUT

The kit's extraction rules are nominal. Sign-off takes their capacitance
times 1.12 at the slow corner and times 0.88 at the fast one. This writes a
copy of RULES with every coupling and fringe value times SCALE; resistance
and the resistance tables stay as they are (as flow/final_rules.tcl does for
the final extraction)."""

import re
import sys


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    rules, scale, out = sys.argv[1], float(sys.argv[2]), sys.argv[3]
    table = ''
    scaled = 0
    lines = []
    with open(rules) as handle:
        for line in handle:
            match = re.match(r'^Metal\s+\d+\s+(\w+)', line)
            if match:
                table = match.group(1)
            words = line.split()
            if table != 'RESOVER' and len(words) == 4:
                try:
                    distance, coupling, fringe = words[0], float(words[1]), float(words[2])
                    float(distance)
                except ValueError:
                    lines.append(line)
                    continue
                line = '%s %.6g %.6g %s\n' % (distance, coupling * scale, fringe * scale, words[3])
                scaled += 1
            lines.append(line)
    if not scaled:
        raise SystemExit('scale_rules: no capacitance value found in %s' % rules)
    with open(out, 'w') as handle:
        handle.writelines(lines)
    print('scale_rules: %d values times %g in %s' % (scaled, scale, out))


if __name__ == '__main__':
    main()
