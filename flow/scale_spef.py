#!/usr/bin/env python3
# ============================================================================
# scale_spef.py : scales every resistance and capacitance of a SPEF
# ============================================================================

import sys

if len(sys.argv) != 4:
    sys.exit("usage: scale_spef.py IN.spef OUT.spef FACTOR")

source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
section = None
scaled = 0

with open(source) as lines, open(target, "w") as out:
    for line in lines:
        words = line.split()
        if words and words[0].startswith("*") and not words[0][1:].isdigit():
            section = words[0]
            if section == "*D_NET":
                words[2] = "%.6g" % (float(words[2]) * factor)
                line = " ".join(words) + "\n"
                scaled += 1
        elif section in ("*CAP", "*RES") and words and words[0].isdigit():
            words[-1] = "%.6g" % (float(words[-1]) * factor)
            line = " ".join(words) + "\n"
            scaled += 1
        out.write(line)

if scaled == 0:
    sys.exit("scale_spef.py: no net, resistance or capacitance found in " + source)
print("scale_spef: %d values of %s scaled by %g" % (scaled, source, factor))
