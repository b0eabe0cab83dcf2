#!/usr/bin/env python3
# ============================================================================
# eco_count_resized.py  Deliberate test bug: every sixteenth cell resized
# ============================================================================

# Writes a copy of a closed netlist in which every sixteenth standard cell
# takes another drive strength, about 6% of the instances in all.
# flow/eco_count.py must fail on it against the closed netlist at its 5%
# limit.

import re
import sys

source, output = sys.argv[1], sys.argv[2]
cell = re.compile(r"^(\s*)(sg13g2_\w+?)_(\d+)(\s+\S)")
count = 0
with open(source) as reader, open(output, "w") as writer:
    for line in reader:
        match = cell.match(line)
        if match and not match.group(2).startswith("sg13g2_fill"):
            if count % 16 == 0:
                strength = "2" if match.group(3) != "2" else "4"
                line = cell.sub(lambda found: f"{found.group(1)}{found.group(2)}_{strength}{found.group(4)}", line, 1)
            count += 1
        writer.write(line)
