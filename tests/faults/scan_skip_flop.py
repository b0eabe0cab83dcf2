#!/usr/bin/env python3
# ============================================================================
# scan_skip_flop.py  Deliberate test bug: a chain bypasses one flop
# ============================================================================

# On the first chain that lists its flops (a partition's chain at the top is
# one line), the flop halfway along takes its scan data from the flop two
# places ahead of it, so the chain is one flop short. tests/scan/run.py must
# fail.

import re
import sys
from pathlib import Path


def verilog_name(name):
    name = name.lstrip("\\").replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


def listed_chains(chains):
    found = {}
    for line in chains.read_text().splitlines():
        if line.startswith("chain "):
            index = int(line.split()[1])
            found[index] = []
        elif line.strip():
            found[index].append(line.split()[1])
    return found


def scan_data_span(text, instance):
    declaration = re.search(r"^\s*\S+\s+" + re.escape(verilog_name(instance)) + r"\s*\(", text, re.M)
    if not declaration:
        sys.exit(f"no instance {instance} in the netlist")
    start = declaration.start()
    end = text.index(");", start)
    match = re.search(r"\.SCD\(([^()]*)\)", text[start:end])
    if not match:
        sys.exit(f"{instance} has no SCD connection")
    return start + match.start(1), start + match.end(1)


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: scan_skip_flop.py NETLIST CHAINS [OUTPUT]")
    netlist, chains = Path(sys.argv[1]), Path(sys.argv[2])
    output = Path(sys.argv[3]) if len(sys.argv) == 4 else netlist

    candidates = [(index, flops) for index, flops in sorted(listed_chains(chains).items()) if len(flops) >= 3]
    if not candidates:
        sys.exit(f"{chains} lists no chain of three flops or more")
    index, flops = candidates[0]
    middle = len(flops) // 2
    text = netlist.read_text()
    begin, end = scan_data_span(text, flops[middle - 1])
    source = text[begin:end]
    begin, end = scan_data_span(text, flops[middle])
    output.write_text(text[:begin] + source + text[end:])
    print(f"chain {index}: {flops[middle]} now takes SCD from {source.strip()}, "
          f"bypassing {flops[middle - 1]}")


if __name__ == "__main__":
    main()
