#!/usr/bin/env python3
# ============================================================================
# eco_count.py  Instances that an ECO changed, against a limit
# ============================================================================

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def instances(path):
    """Instance name to master of a flat netlist; fill is left out."""
    found = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            master, name = match.group(1), match.group(2).lstrip("\\")
            if master.startswith("sg13g2_fill_") or master.startswith("sg13g2_decap_"):
                continue
            if name in found:
                raise SystemExit(f"{path}:{number}: instance {name} appears twice")
            found[name] = master
    if not found:
        raise SystemExit(f"{path}: no instances read")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--closed", required=True, help="netlist of the closed database")
    parser.add_argument("--changed", required=True, help="netlist after the ECO")
    parser.add_argument("--limit", type=float, required=True, help="percent of the closed instances")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    closed = instances(arguments.closed)
    changed = instances(arguments.changed)
    added = sorted(set(changed) - set(closed))
    removed = sorted(set(closed) - set(changed))
    resized = sorted(name for name in set(closed) & set(changed) if closed[name] != changed[name])
    total = len(added) + len(removed) + len(resized)
    share = 100.0 * total / len(closed)
    verdict = "PASS" if share <= arguments.limit else "FAIL"

    lines = [
        f"{'closed instances':24} {len(closed):8d}",
        f"{'added':24} {len(added):8d}",
        f"{'removed':24} {len(removed):8d}",
        f"{'resized':24} {len(resized):8d}",
        f"{'changed':24} {total:8d}   {share:.2f} % of the closed instances",
        f"{'limit':24} {arguments.limit:8.2f} %",
        f"{verdict}",
        "",
    ]
    lines += [f"added    {name} {changed[name]}" for name in added]
    lines += [f"removed  {name} {closed[name]}" for name in removed]
    lines += [f"resized  {name} {closed[name]} -> {changed[name]}" for name in resized]
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:7]))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
