#!/usr/bin/env python3
import collections
import re
import sys

netlist = sys.argv[1]
limit = float(sys.argv[2]) if len(sys.argv) > 2 else 0.32

counts = collections.Counter()
for line in open(netlist):
    match = re.match(r"\s*\w+_ASAP7_75t_(R|L|SL)\s", line)
    if match:
        counts[match.group(1)] += 1

total = sum(counts.values())
if total == 0:
    sys.exit(f"{netlist}: no ASAP7 standard cells found")
share = counts["SL"] / total
print(f"{netlist}: {total} cells, LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']} ({100 * share:.1f}%, limit {100 * limit:.0f}%)")
if share > limit:
    sys.exit(f"{netlist}: SLVT share {100 * share:.1f}% is over {100 * limit:.0f}%")
