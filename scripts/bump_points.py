#!/usr/bin/env python3
"""Bump pads of the top level, from the strip's outline."""

import argparse
import re
import sys

COLUMN_PITCH = 40.0
M9_STEP = COLUMN_PITCH / 14
M9_WIDTH = 1.8
STRAPS_PER_PAD = 6
PAD_ROWS = (-1, 0, 1)
POINTS = 8
POINT_STEP = 1.8
BEGIN = re.compile(r"^sources\.(VDD|VSS) = \[$")


def read_die(report):
    try:
        with open(report) as lines:
            for line in lines:
                found = re.match(r"^die_um\s+([0-9.]+)\s+x\s+([0-9.]+)\s*$", line)
                if found:
                    return float(found.group(1)), float(found.group(2))
    except OSError as error:
        sys.exit(f"bump_points: cannot read {report}: {error.strerror}")
    sys.exit(f"bump_points: no die_um line in {report}")


def columns(width):
    # Find the nearest an end column may stand to the edge, its outer strap one spacing inside
    nearest = (M9_STEP - M9_WIDTH) + M9_WIDTH / 2 + (STRAPS_PER_PAD - 1) / 2 * M9_STEP
    centre = width / 2
    main = []
    i = 0
    while centre - COLUMN_PITCH * (i + 0.5) >= nearest + COLUMN_PITCH / 2:
        main.append((centre + COLUMN_PITCH * (i + 0.5), "VDD" if i % 2 == 0 else "VSS"))
        main.append((centre - COLUMN_PITCH * (i + 0.5), "VSS" if i % 2 == 0 else "VDD"))
        i += 1
    if not main:
        sys.exit(f"bump_points: a strip {width:.3f} um wide holds no column")
    main.sort()

    # Put an end column of the other rail as near each edge as it fits
    steps = int((main[0][0] - nearest) / M9_STEP + 1e-9)
    other = {"VDD": "VSS", "VSS": "VDD"}
    west = (main[0][0] - steps * M9_STEP, other[main[0][1]])
    east = (main[-1][0] + steps * M9_STEP, other[main[-1][1]])
    return [west] + main + [east]


def straps(width):
    # Give the straps under a column's pads its rail, and alternate those between
    placed = columns(width)
    half = (STRAPS_PER_PAD - 1) / 2 * M9_STEP
    first = placed[0][0] - half
    count = round((placed[-1][0] + half - first) / M9_STEP) + 1
    result = []
    net = "VSS"
    for k in range(count):
        x = first + k * M9_STEP
        net = "VSS" if net == "VDD" else "VDD"
        for column, rail in placed:
            if abs(x - column) < STRAPS_PER_PAD / 2 * M9_STEP:
                net = rail
        result.append((x, net))
    return result


def pad_rows(height):
    return [height / 2 + COLUMN_PITCH * row for row in PAD_ROWS]


def sources(width, height, rail):
    lines = []
    for x, net in columns(width):
        if net != rail:
            continue
        for y in pad_rows(height):
            for k in range(STRAPS_PER_PAD):
                strap = x + (k - (STRAPS_PER_PAD - 1) / 2) * M9_STEP
                points = ", ".join(
                    f'["M9", {strap:.3f}, {y + (j - (POINTS - 1) / 2) * POINT_STEP:.3f}]'
                    for j in range(POINTS))
                lines.append(f"  {points},")
    return lines


def lists(width, height):
    text = []
    for rail in ("VDD", "VSS"):
        text.append(f"sources.{rail} = [")
        text.extend(sources(width, height, rail))
        text.append("]")
    return text


def split_config(path):
    # Return the text before, the two lists, and the text after them
    with open(path) as config:
        lines = config.read().split("\n")
    start = next((n for n, line in enumerate(lines) if BEGIN.match(line)), None)
    if start is None:
        sys.exit(f"bump_points: no sources lists in {path}")
    end = start
    for rail in ("VDD", "VSS"):
        if end >= len(lines) or lines[end] != f"sources.{rail} = [":
            sys.exit(f"bump_points: {path} line {end + 1}: expected the sources.{rail} list")
        end = next((n for n in range(end, len(lines)) if lines[n] == "]"), None)
        if end is None:
            sys.exit(f"bump_points: {path}: the sources.{rail} list has no end")
        end += 1
    return lines[:start], lines[start:end], lines[end:]


def main():
    parser = argparse.ArgumentParser(description="bump feed points of the top's [power] table")
    outline = parser.add_mutually_exclusive_group(required=True)
    outline.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"), help="die size in um")
    outline.add_argument("--floorplan", metavar="REPORT", help="the top's floorplan report, for its die_um line")
    action = parser.add_mutually_exclusive_group()
    action.add_argument("--columns", action="store_true", help="print each column's x and rail")
    action.add_argument("--straps", action="store_true", help="print each M9 strap's x and rail for the grid script")
    action.add_argument("--check", metavar="TOML", help="compare the lists in a configuration with the script's")
    action.add_argument("--update", metavar="TOML", help="write the script's lists into a configuration")
    args = parser.parse_args()
    width, height = args.die if args.die else read_die(args.floorplan)

    if args.columns or args.straps:
        for x, rail in columns(width) if args.columns else straps(width):
            print(f"{x:.4f} {rail}")
        return

    generated = lists(width, height)
    if not args.check and not args.update:
        print("\n".join(generated))
        return

    path = args.check or args.update
    before, committed, after = split_config(path)
    if args.update:
        with open(path, "w") as config:
            config.write("\n".join(before + generated + after))
        print(f"bump_points: wrote {len(generated) - 4} pad straps into {path} for a {width:.3f} x {height:.3f} um strip")
        return

    # Compare line by line, and name the first difference
    print(f"bump_points: {path} against a {width:.3f} x {height:.3f} um strip")
    if committed == generated:
        print(f"PASS the committed lists match the script's {len(generated) - 4} pad straps")
        return
    first = next((n for n, (old, new) in enumerate(zip(committed, generated)) if old != new),
                 min(len(committed), len(generated)))
    print(f"FAIL the committed lists differ from the script's from line {len(before) + first + 1} of {path}")
    print(f"  committed: {committed[first] if first < len(committed) else '(end)'}"[:160])
    print(f"  script:    {generated[first] if first < len(generated) else '(end)'}"[:160])
    print("  make bump-points writes the script's lists")
    sys.exit(1)


if __name__ == "__main__":
    main()
