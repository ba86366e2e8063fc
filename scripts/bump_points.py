#!/usr/bin/env python3
"""Print the IR feed points of the top's bump pads for signoff/sortie_sb.toml.

The specification's power section places the bump pads: columns 40 um apart,
symmetric about the strip's centre line, a VDD column 20 um east of it and
the rails alternating, an end column of the other rail 8 M9 steps beyond the
outer column on each side, and three 16 um pads a column, one on the strip's
mid-height and one 40 um above and below it. Each pad lies over the 6 M9
straps of its rail, at a step of 40/14 um, and is listed as 8 points 1.8 um
apart on each strap, one line a strap. The strip's size is read from the
die_um line of the top's floorplan report. The output replaces the
sources.VDD and sources.VSS lists of the [power] table.
"""

import re
import sys

COLUMN_PITCH = 40.0
M9_STEP = COLUMN_PITCH / 14
PAD_OFFSETS = (-40.0, 0.0, 40.0)
POINTS = 8
POINT_STEP = 1.8


def read_die(report):
    with open(report) as lines:
        for line in lines:
            found = re.match(r"^die_um\s+([0-9.]+)\s+x\s+([0-9.]+)\s*$", line)
            if found:
                return float(found.group(1)), float(found.group(2))
    sys.exit(f"bump_points.py: no die_um line in {report}")


def columns(width):
    centre = width / 2
    inner = [(centre + COLUMN_PITCH * (i + 0.5), "VDD" if i % 2 == 0 else "VSS")
             for i in range(-9, 9)]
    west = (inner[0][0] - 8 * M9_STEP, "VDD")
    east = (inner[-1][0] + 8 * M9_STEP, "VSS")
    return [west] + inner + [east]


def sources(width, height, rail):
    lines = []
    for x, net in columns(width):
        if net != rail:
            continue
        for y in (height / 2 + offset for offset in PAD_OFFSETS):
            for k in range(6):
                strap = x + (k - 2.5) * M9_STEP
                points = ", ".join(
                    f'["M9", {strap:.3f}, {y + (j - (POINTS - 1) / 2) * POINT_STEP:.3f}]'
                    for j in range(POINTS))
                lines.append(f"  {points},")
    return lines


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: bump_points.py build/sortie_sb/floorplan.rpt > lists.toml")
    width, height = read_die(sys.argv[1])
    for rail in ("VDD", "VSS"):
        print(f"sources.{rail} = [")
        print("\n".join(sources(width, height, rail)))
        print("]")


if __name__ == "__main__":
    main()
