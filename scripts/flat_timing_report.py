#!/usr/bin/env python3
# Flat timing verdict

import pathlib
import sys


# Read one session's figures, failing on any line it does not know
def read_session(folder, problems):
    path = pathlib.Path(folder) / "timing.txt"
    if not path.exists():
        problems.append(f"{folder}: no timing.txt, the session did not finish")
        return None
    figures = {"setup_failing": {}, "hold_failing": {}, "notes": []}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        key = fields[0]
        try:
            if key == "session" and len(fields) == 3:
                figures["session"] = f"{fields[1]} {fields[2]}"
            elif key == "parasitics" and len(fields) == 2:
                figures["parasitics"] = fields[1]
            elif key in ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps") and len(fields) == 2:
                figures[key] = float(fields[1])
            elif key == "failing_limit" and len(fields) == 2:
                figures[key] = int(fields[1])
            elif key in ("setup_failing", "hold_failing") and len(fields) == 3:
                figures[key][fields[1]] = int(fields[2])
            elif key == "note":
                figures["notes"].append(" ".join(fields[1:]))
            elif key == "verdict" and len(fields) == 2:
                figures["verdict"] = fields[1]
            else:
                raise ValueError
        except ValueError:
            problems.append(f"{path}:{number}: unparsed line: {line}")
    for key in ("session", "parasitics", "setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps", "verdict"):
        if key not in figures:
            problems.append(f"{path}: no {key}")
            return None
    return figures


def main():
    folders = sys.argv[1:]
    if not folders:
        sys.exit("usage: flat_timing_report.py SESSION_FOLDER...")
    problems = []
    sessions = [(folder, read_session(folder, problems)) for folder in folders]

    print(f"{'session':<12} {'parasitics':<10} {'setup WNS':>10} {'setup TNS':>11} {'hold WNS':>9} {'hold TNS':>9}  failing endpoints")
    for folder, figures in sessions:
        if figures is None:
            continue
        failing = []
        for kind in ("setup_failing", "hold_failing"):
            for level, count in sorted(figures[kind].items()):
                failing.append(f"{kind.split('_')[0]} {level} {count}")
        if "failing_limit" in figures and failing:
            failing.append(f"each clock counted up to {figures['failing_limit']}")
        print(
            f"{figures['session']:<12} {figures['parasitics']:<10} {figures['setup_wns_ps']:>10.1f} "
            f"{figures['setup_tns_ps']:>11.1f} {figures['hold_wns_ps']:>9.1f} {figures['hold_tns_ps']:>9.1f}  "
            f"{', '.join(failing) or 'none'}"
        )
        for note in figures["notes"]:
            print(f"  note: {note}")
        if figures["setup_wns_ps"] < 0:
            problems.append(f"{figures['session']}: setup WNS {figures['setup_wns_ps']:.1f} ps, paths in {folder}/setup_paths.rpt")
        if figures["hold_wns_ps"] < 0:
            problems.append(f"{figures['session']}: hold WNS {figures['hold_wns_ps']:.1f} ps, paths in {folder}/hold_paths.rpt")
        if figures["verdict"] != "PASS" and figures["setup_wns_ps"] >= 0 and figures["hold_wns_ps"] >= 0:
            problems.append(f"{figures['session']}: verdict {figures['verdict']}, {'; '.join(figures['notes'])}")

    for problem in problems:
        print(f"FAIL {problem}")
    print("flat timing: FAIL" if problems else "flat timing: PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
