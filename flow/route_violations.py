#!/usr/bin/env python3
# ============================================================================
# route_violations.py  Picture of the east strip with the router's violations
# ============================================================================
#
# Draws the top's east strip (x from 3,440 um) once for each violation
# report of the detailed route: cells by unit (complex multiplier olive,
# rest of the correction unit brown, clock cells cyan, others grey), the
# correction SRAM and the partition array's edge (green), and each
# violation's centre (red). Generated runs/images/garda_rfi_route_east.png
# and runs/images/garda_rfi_route_ties.png from a cell list of
# flow/dump_cells.tcl and the route stage's reports of each iteration
# (5_2_route_drc.rpt-N.rpt, since the route's split 5_2_droute_drc.rpt-N.rpt).
#
# Usage: route_violations.py CELLS OUT.png REPORT:TITLE...

import re
import sys

from PIL import Image, ImageDraw

X0, X1, HEIGHT = 3440.0, 3790.0, 2370
SRAM = (3478.56, 884.52, 3597.34, 1481.0)
ARRAY_EAST, ARRAY_SOUTH, ARRAY_NORTH = 3458.4, 112.14, 2253.72
BOX = re.compile(r'bbox = \( *([\d.]+), *([\d.]+) *\) - \( *([\d.]+), *([\d.]+) *\)')


def colour(name):
    if name.startswith('u_correction.u_cmul'):
        return (150, 150, 0)
    if name.startswith('u_correction'):
        return (150, 100, 0)
    if 'clk' in name:
        return (0, 150, 150)
    return (90, 90, 90)


def panel(image, offset, cells, report, title, radius):
    draw = ImageDraw.Draw(image)
    top = HEIGHT - 1
    for name, x, y, width, height in cells:
        if x < X0:
            continue
        px = offset + x - X0
        draw.rectangle((px, top - y - height, px + width, top - y), fill=colour(name))
    left, bottom, right, upper = SRAM
    draw.rectangle((offset + left - X0, top - upper, offset + right - X0, top - bottom),
                   outline=(0, 255, 0), width=2)
    draw.rectangle((offset, top - ARRAY_NORTH, offset + ARRAY_EAST - X0, top - ARRAY_SOUTH),
                   outline=(0, 200, 0), width=2)
    found = 0
    with open(report) as handle:
        for block in handle.read().split('violation type:')[1:]:
            match = BOX.search(block)
            if not match:
                sys.exit(f'{report}: violation without a box')
            x = (float(match.group(1)) + float(match.group(3))) / 2
            y = (float(match.group(2)) + float(match.group(4))) / 2
            found += 1
            if x < X0:
                continue
            px, py = offset + x - X0, top - y
            draw.rectangle((px - radius, py - radius, px + radius, py + radius), fill=(255, 40, 40))
    if not found:
        sys.exit(f'{report}: no violations read')
    draw.text((offset + 5, 5), title, fill=(255, 255, 255))


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    cells = []
    with open(sys.argv[1]) as handle:
        for line in handle:
            name, _, x, y, width, height = line.split()
            cells.append((name, int(x) / 1000, int(y) / 1000, int(width) / 1000, int(height) / 1000))
    if not cells:
        sys.exit('no cells read')
    panels = [argument.split(':', 1) for argument in sys.argv[3:]]
    width = int(X1 - X0)
    image = Image.new('RGB', (len(panels) * (width + 20) - 20, HEIGHT), 'black')
    for index, (report, title) in enumerate(panels):
        panel(image, index * (width + 20), cells, report, title, 1 if index == 0 else 3)
    image.save(sys.argv[2], optimize=True)


if __name__ == '__main__':
    main()
