#!/usr/bin/env python3
# Partition budgets

import argparse
import pathlib
import sys
import tomllib


# Read a configuration with every file that it includes
def read_config(path, root):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    included = config.pop("include", [])
    if isinstance(included, str):
        included = [included]
    for name in included:
        other = read_config(root / name, root)
        for key, value in other.items():
            if isinstance(value, list) and isinstance(config.get(key), list):
                config[key] = value + config[key]
            elif isinstance(value, dict) and isinstance(config.get(key), dict):
                merged = dict(value)
                for inner, inner_value in config[key].items():
                    if isinstance(inner_value, list) and isinstance(merged.get(inner), list):
                        merged[inner] = merged[inner] + inner_value
                    else:
                        merged[inner] = inner_value
                config[key] = merged
            else:
                config.setdefault(key, value)
    return config


def as_list(value):
    return [value] if isinstance(value, str) else list(value)


def tcl_pair(pair):
    if pair is None:
        return "{}"
    low, high = pair
    return "{%.1f %.1f}" % (low * 1000.0, high * 1000.0)


# Write the budgets as Tcl for the flat timing session
def write_tcl(arguments):
    root = pathlib.Path(arguments.root)
    config = read_config(pathlib.Path(arguments.config), root)
    timing = config.get("timing", {})
    ports = timing.get("port", [])
    clocks = timing.get("clock", [])
    modes = [mode["name"] for mode in config.get("mode", [])] or ["func"]
    if not ports:
        sys.exit(f"budgets: {arguments.config} has no [[timing.port]] entry")
    if not clocks:
        sys.exit(f"budgets: {arguments.config} has no [[timing.clock]] entry")

    lines = []
    lines.append(f"set budget_source {{{arguments.config}}}")
    lines.append("set budget_modes {%s}" % " ".join(modes))

    # Clocks, the first matching entry binding
    lines.append("set budget_clocks {")
    for clock in clocks:
        if "period_ns" not in clock or "uncertainty_ns" not in clock:
            sys.exit(f"budgets: clock entry {clock.get('name')} needs period_ns and uncertainty_ns")
        hold, setup = clock["uncertainty_ns"]
        for name in as_list(clock["name"]):
            entry_modes = clock.get("modes", modes)
            lines.append(
                "  {name {%s} modes {%s} period %.1f setup %.1f hold %.1f}"
                % (name, " ".join(entry_modes), clock["period_ns"] * 1000.0, setup * 1000.0, hold * 1000.0)
            )
    lines.append("}")

    # Ports, in the configuration's order
    lines.append("set budget_ports {")
    for port in ports:
        names = as_list(port["name"])
        entry_modes = port.get("modes", modes)
        lines.append(
            "  {names {%s} modes {%s} input %s output %s}"
            % (" ".join(names), " ".join(entry_modes), tcl_pair(port.get("input_ns")), tcl_pair(port.get("output_ns")))
        )
    lines.append("}")

    pathlib.Path(arguments.output).write_text("\n".join(lines) + "\n")
    print(f"budgets: {len(ports)} port entries and {len(clocks)} clock entries from {arguments.config}")


# Gather each session's margins and give the verdict
def report(arguments):
    failed = False
    worst = {}
    for folder in arguments.sessions:
        path = pathlib.Path(folder) / "budgets.txt"
        if not path.exists():
            print(f"FAIL {folder}: no budgets.txt, the session did not finish")
            failed = True
            continue
        verdict = None
        session = None
        for number, line in enumerate(path.read_text().splitlines(), 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "session" and len(fields) == 3:
                session = f"{fields[1]} {fields[2]}"
            elif fields[0] == "margin" and len(fields) == 7 and session:
                instance, group, side, value, port = fields[1], fields[2], fields[3], float(fields[4]), fields[6]
                key = (session, instance, group, side)
                if key not in worst or value < worst[key][0]:
                    worst[key] = (value, port)
            elif fields[0] in ("skipped", "reference", "note"):
                pass
            elif fields[0] == "verdict" and len(fields) >= 2:
                verdict = fields[1]
            else:
                print(f"FAIL {path}:{number}: unparsed line: {line}")
                failed = True
        if verdict != "PASS":
            print(f"FAIL {folder}: verdict {verdict}")
            failed = True

    # Print the worst margin of each group, instance and side
    print(f"{'session':<12} {'instance':<9} {'group':<26} {'side':<6} {'margin ps':>10}  port")
    for key in sorted(worst):
        value, port = worst[key]
        session, instance, group, side = key
        mark = "  MISS" if value < 0 else ""
        print(f"{session:<12} {instance:<9} {group:<26} {side:<6} {value:>10.1f}  {port}{mark}")
        if value < 0:
            failed = True

    if not worst:
        print("FAIL no margin was measured")
        failed = True
    print("budgets: FAIL" if failed else "budgets: PASS")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Partition budgets in every placed context")
    commands = parser.add_subparsers(dest="command", required=True)
    convert = commands.add_parser("tcl", help="write a configuration's budgets as Tcl")
    convert.add_argument("config")
    convert.add_argument("output")
    convert.add_argument("--root", default=".")
    gather = commands.add_parser("report", help="gather the sessions' margins")
    gather.add_argument("sessions", nargs="+")
    arguments = parser.parse_args()
    if arguments.command == "tcl":
        write_tcl(arguments)
        return 0
    return report(arguments)


if __name__ == "__main__":
    sys.exit(main())
