#!/usr/bin/env python3
# ============================================================================
# check_antenna_gds.py  Antenna ratios measured on a GDS, macros included
# ============================================================================
#
# The router's antenna check reads the LEF abstracts, so it sees neither the
# metal and gates inside a hardened block nor a block's drivers, and the
# kit's antenna deck counts a protection diode on a net even where only a
# higher metal joins it to the gate. This check runs a stricter copy of the
# kit's deck on the whole GDS: a diode or driver counts only from the metal
# layer that joins it to the gate, and the metal of each lower layer counts
# against the gate in full. The copy is made at run time in the work
# folder from the kit's own deck, by three edits:
#
#   - the deck's diode flag is always 0, so every gate is judged against the
#     ratios without a protection diode (200 for metal, 20 for vias);
#   - each layer's ratio is evaluated with the diodes in reach;
#   - a layer whose connectivity joins a diode to the gate adds nothing.
#
# Every marker of an antenna rule fails the check. A missing tool, deck line,
# report or category, an unread marker or a failed run fails it too.
#
# Usage: check_antenna_gds.py GDS --top CELL --work DIR --report FILE
#            [--threads N] [--klayout EXE]

import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ET

# The kit's deck lines that the copy changes, and what each becomes. Each
# must be found exactly once.
EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
]


def fail(message):
    print(f"check_antenna_gds: FAIL: {message}")
    sys.exit(1)


def strict_deck(kit_deck, deck_dir):
    """The kit's antenna deck with the three edits, reading its rule values
    from the kit's folder"""
    if not os.path.isfile(kit_deck):
        fail(f"no antenna deck at {kit_deck}")
    text = open(kit_deck).read()
    for old, new in EDITS:
        found = text.count(old)
        if found != 1:
            fail(f"the kit's deck holds '{old}' {found} times, expected once")
        text = text.replace(old, new)
    text, found = re.subn(r"(?m)^ *script_dir = .*$",
                          f"  script_dir = '{deck_dir}'", text)
    if found != 1:
        fail(f"the kit's deck sets script_dir {found} times, expected once")
    return text


def read_markers(report):
    """(category, cell, polygon values) of each marker, and the report's
    category names"""
    if not os.path.isfile(report):
        fail(f"the deck wrote no report {report}")
    try:
        root = ET.parse(report).getroot()
    except ET.ParseError as error:
        fail(f"report {report} is not readable: {error}")
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        fail(f"report {report} has no categories or items section")
    names = set()

    def collect(node, prefix):
        for category in node.findall("category"):
            name = category.findtext("name")
            if name is None:
                fail(f"a category of {report} has no name")
            full = prefix + name
            names.add(full)
            below = category.find("categories")
            if below is not None:
                collect(below, full + ".")

    collect(categories, "")
    markers = []
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip().strip("'")
        cell = (item.findtext("cell") or "").strip()
        values = [value.text or "" for value in item.iter("value")]
        if not category or category not in names:
            fail(f"a marker of {report} names no known category ('{category}')")
        markers.append((category, cell, values))
    return names, markers


def marker_box(values):
    """Bounding box of the first polygon or box among a marker's values"""
    for value in values:
        numbers = re.findall(r"-?\d+(?:\.\d+)?", value.split(":", 1)[-1])
        if value.split(":", 1)[0].strip() in ("polygon", "box", "edge-pair") and len(numbers) >= 4:
            xs = [float(n) for n in numbers[0::2]]
            ys = [float(n) for n in numbers[1::2]]
            return min(xs), min(ys), max(xs), max(ys)
    return None


def containing_cells(gds, top, boxes):
    """Master of the top cell's instance that holds each box's centre"""
    try:
        import klayout.db as kdb
    except ImportError:
        return {}
    layout = kdb.Layout()
    layout.read(gds)
    cell = layout.cell(top)
    if cell is None:
        fail(f"the GDS has no cell {top}")
    found = {}
    for key, box in boxes.items():
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        probe = kdb.DBox(x - 0.001, y - 0.001, x + 0.001, y + 0.001)
        holders = [layout.cell(inst.cell_index).name for inst in cell.each_overlapping_inst(probe)]
        found[key] = ",".join(sorted(set(holders))) or "-"
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--klayout", default="klayout")
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        fail(f"no GDS at {args.gds}")
    kit = os.environ.get("PDK_ROOT")
    if not kit:
        fail("PDK_ROOT is not set")
    deck_dir = os.path.join(kit, "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
    # The deck reads its paths from its own folder: give it absolute ones
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    deck = os.path.join(args.work, "antenna_strict.drc")
    with open(deck, "w") as handle:
        handle.write(strict_deck(os.path.join(deck_dir, "antenna.drc"), deck_dir))
    lyrdb = os.path.join(args.work, "antenna_strict.lyrdb")
    log = os.path.join(args.work, "antenna_strict.log")
    for stale in (lyrdb, log):
        if os.path.exists(stale):
            os.remove(stale)

    start = time.time()
    command = [args.klayout, "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}",
               "-rd", f"topcell={args.top}", "-rd", f"report={lyrdb}",
               "-rd", f"log={log}", "-rd", f"threads={args.threads}"]
    with open(os.path.join(args.work, "klayout.out"), "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    if result.returncode != 0:
        fail(f"klayout exited with {result.returncode}, see {args.work}/klayout.out")
    names, markers = read_markers(lyrdb)
    antenna_rules = sorted(name for name in names if name.startswith("Ant."))
    if not antenna_rules:
        fail(f"report {lyrdb} lists no antenna rule")
    for rule in ("Ant.b_Metal1", "Ant.b_TopMetal2", "Ant.d_Via1", "Ant.d_TopVia2"):
        if rule not in names:
            fail(f"report {lyrdb} has no category {rule}")

    boxes = {}
    for index, (category, cell, values) in enumerate(markers):
        box = marker_box(values)
        if box is None:
            fail(f"marker {index} of {category} has no polygon")
        boxes[index] = box
    holders = containing_cells(args.gds, args.top, boxes)

    counts = {}
    for category, cell, values in markers:
        counts[category] = counts.get(category, 0) + 1
    lines = [f"Antenna ratios on {args.gds} (top cell {args.top}), stricter copy of the kit's deck",
             f"run time {seconds:.0f} s, {args.threads} threads",
             f"{len(antenna_rules)} antenna rules, {len(markers)} markers", ""]
    for rule in antenna_rules:
        lines.append(f"{rule:24s} {counts.get(rule, 0)}")
    other = sorted(set(counts) - set(antenna_rules))
    for rule in other:
        lines.append(f"{rule:24s} {counts[rule]} (not an antenna rule)")
    # A gate over the limit is marked at each cumulative step from the layer
    # where it first breaks the rule; one line a gate gives its rules and its
    # largest cumulative metal and via ratios
    gates = {}
    for index, (category, cell, values) in enumerate(markers):
        gate = gates.setdefault(boxes[index], {"rules": [], "metal": 0.0, "via": 0.0, "index": index})
        gate["rules"].append(category)
        for value in values:
            found = re.match(r"\s*\[#(\w+)\]\s*float:\s*(\S+)", value)
            if not found:
                continue
            key, number = found.group(1), float(found.group(2))
            if key == "m1_ratio" or key.startswith("sum_m1_"):
                gate["metal"] = max(gate["metal"], number)
            elif key.startswith("sum_v1"):
                gate["via"] = max(gate["via"], number)
    if gates:
        lines += ["", f"{len(gates)} gates (um): box, top-level instance's master, largest cumulative"
                  " metal and via ratios, rules"]
        for box, gate in sorted(gates.items(), key=lambda entry: -entry[1]["metal"]):
            lines.append(f"({box[0]:.3f}, {box[1]:.3f}) ({box[2]:.3f}, {box[3]:.3f})"
                         f"  {holders.get(gate['index'], '-')}  metal {gate['metal']:.1f}"
                         f"  via {gate['via']:.2f}  {' '.join(gate['rules'])}")
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:len(antenna_rules) + 4]))
    if markers:
        fail(f"{len(markers)} markers, see {args.report}")
    print(f"check_antenna_gds: PASS: no antenna marker on {args.gds}")


if __name__ == "__main__":
    main()
