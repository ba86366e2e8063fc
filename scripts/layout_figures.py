#!/usr/bin/env python3
# Layout figures of both levels

import argparse
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
STAGES = ["final", "route", "clock", "place", "floorplan"]
SLVT_LIMIT_PCT = 25.0
CHANNEL_LIMIT_UM = 12.0
BANKS = 8
RESOLUTION_UM = 0.0005


def latest_database(level):
    for stage in STAGES:
        path = os.path.join(ROOT, "build", level, f"{stage}.odb")
        if os.path.exists(path):
            return stage, path
    return None, None


def measure(path, lefs=()):
    # Read one database or DEF in OpenROAD and collect its figures
    environment = dict(os.environ, LAYOUT_INPUT=path, LAYOUT_LEFS=" ".join(lefs))
    result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1",
                             os.path.join(ROOT, "scripts", "layout_figures.tcl")],
                            env=environment, capture_output=True, text=True, timeout=900)
    figures = {}
    blocks = []
    for line in result.stdout.splitlines():
        fields = line.split()
        if fields[:1] == ["FIGURE"]:
            figures[fields[1]] = [float(value) for value in fields[2:]]
        elif fields[:1] == ["BLOCK"]:
            name, master = fields[1].replace("\\", ""), fields[2]
            x0, y0, x1, y1 = (float(value) for value in fields[3:7])
            blocks.append({"name": name, "master": master, "box": (x0, y0, x1, y1), "orient": fields[7]})
    needed = ["die_um", "core_um", "standard_cells", "slvt_cells", "cell_area_um2", "core_area_um2"]
    if result.returncode != 0 or any(name not in figures for name in needed):
        print(result.stdout[-1500:] + result.stderr[-1500:])
        raise RuntimeError(f"OpenROAD could not measure {os.path.relpath(path, ROOT)}")
    return figures, blocks


def slvt_share(level, figures, failures):
    cells = int(figures["standard_cells"][0])
    slvt = int(figures["slvt_cells"][0])
    if cells == 0:
        failures.append(f"{level} has no standard cells to count")
        return
    share = 100.0 * slvt / cells
    print(f"{level}: SLVT {slvt} of {cells} standard cells, {share:.2f}% (at most {SLVT_LIMIT_PCT:.0f}%)")
    if share > SLVT_LIMIT_PCT:
        failures.append(f"{level} SLVT share {share:.2f}% is above {SLVT_LIMIT_PCT:.0f}%")


def utilization(figures):
    return 100.0 * figures["cell_area_um2"][0] / figures["core_area_um2"][0]


def check_bank(path, stage, failures):
    figures, macros = measure(path)
    slvt_share("sb_bank", figures, failures)
    x0, y0, x1, y1 = figures["die_um"]
    print(f"sb_bank: outline {x1 - x0:.3f} x {y1 - y0:.3f} um, {len(macros)} macros")

    # Utilization at the floorplan, against the final one
    floorplan = os.path.join(ROOT, "build", "sb_bank", "floorplan.odb")
    if not os.path.exists(floorplan):
        failures.append("build/sb_bank/floorplan.odb is missing, so the floorplan's utilization is unknown")
        return
    planned, _ = measure(floorplan)
    print(f"sb_bank: utilization of cells, taps and macros {utilization(planned):.2f}% at the floorplan, "
          f"{utilization(figures):.2f}% in {stage} (the outline is drawn for 54%; reported, not judged)")


def check_top(path, lefs, failures):
    figures, blocks = measure(path, lefs)
    slvt_share("sortie_sb", figures, failures)
    x0, y0, x1, y1 = figures["die_um"]
    print(f"sortie_sb: outline {x1 - x0:.3f} x {y1 - y0:.3f} um ({(x1 - x0) / (y1 - y0):.2f}:1)")

    # Partitions in one row, west to east, the eastern four mirrored
    banks = {block["name"]: block for block in blocks if block["master"] == "sb_bank"}
    names = [f"u_bank{index}" for index in range(BANKS)]
    missing = [name for name in names if name not in banks]
    if missing or len(banks) != BANKS:
        failures.append(f"the top holds {len(banks)} partitions, missing {' '.join(missing) or 'none'}")
        return
    print(f"\n{'partition':<10} {'x':>9} {'y':>9} {'width':>8} {'height':>8} {'orient':>7}")
    for index, name in enumerate(names):
        bx0, by0, bx1, by1 = banks[name]["box"]
        orient = banks[name]["orient"]
        print(f"{name:<10} {bx0:>9.3f} {by0:>9.3f} {bx1 - bx0:>8.3f} {by1 - by0:>8.3f} {orient:>7}")
        wanted = "R0" if index < BANKS // 2 else "MY"
        if orient != wanted:
            failures.append(f"{name} is placed {orient}, it must be {wanted}")
    rows = {round(banks[name]["box"][1], 3) for name in names}
    if len(rows) != 1:
        failures.append(f"the partitions do not stand in one row (bottom edges at {sorted(rows)} um)")
    order = sorted(names, key=lambda name: banks[name]["box"][0])
    if order != names:
        failures.append(f"the partitions are not in order west to east: {' '.join(order)}")

    # Channels between neighbours on each side, and the centre
    print(f"\n{'between':<20} {'width (um)':>10}")
    for west, east in zip(names, names[1:]):
        width = banks[east]["box"][0] - banks[west]["box"][2]
        centre = west == names[BANKS // 2 - 1]
        label = f"{west} and {east}"
        print(f"{label:<20} {width:>10.3f}{'   centre' if centre else ''}")
        if width <= 0:
            failures.append(f"{west} and {east} overlap by {-width:.3f} um")
        elif not centre and width > CHANNEL_LIMIT_UM + RESOLUTION_UM:
            failures.append(f"the channel between {west} and {east} is {width:.3f} um wide, "
                            f"at most {CHANNEL_LIMIT_UM:.0f} um")


def main():
    parser = argparse.ArgumentParser(description="Layout figures of both levels")
    parser.add_argument("--level", choices=["sb_bank", "sortie_sb", "both"], default="both")
    parser.add_argument("--def", dest="def_file", help="judge this DEF of the top instead of its database")
    parser.add_argument("--lef", action="append", default=[], help="LEF to read before the DEF")
    parser.add_argument("--bank-database", help="judge this database of the bank instead of its latest stage")
    parser.add_argument("--top-database", help="judge this database of the top instead of its latest stage")
    arguments = parser.parse_args()
    failures = []
    levels = ["sb_bank", "sortie_sb"] if arguments.level == "both" else [arguments.level]
    given = {"sb_bank": arguments.bank_database, "sortie_sb": arguments.top_database}

    for level in levels:
        try:
            if level == "sortie_sb" and arguments.def_file:
                print(f"sortie_sb: reading {arguments.def_file}")
                check_top(os.path.abspath(arguments.def_file), [os.path.abspath(lef) for lef in arguments.lef], failures)
                continue
            if given[level]:
                path = os.path.abspath(given[level])
                stage = os.path.splitext(os.path.basename(path))[0]
                if not os.path.exists(path):
                    failures.append(f"{given[level]} of {level} is missing")
                    continue
                print(f"{level}: reading {given[level]}")
            else:
                stage, path = latest_database(level)
                if path is None:
                    failures.append(f"no stage database of {level} in build/{level}")
                    continue
                note = "" if stage == "final" else ", since final.odb does not exist yet"
                print(f"{level}: reading build/{level}/{stage}.odb{note}")
            if level == "sb_bank":
                check_bank(path, stage, failures)
            else:
                check_top(path, [], failures)
        except (RuntimeError, subprocess.TimeoutExpired) as error:
            failures.append(str(error))
        print()

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"layout figures: FAIL ({len(failures)} problems)")
        return 1
    print("layout figures: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
