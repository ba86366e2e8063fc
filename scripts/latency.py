#!/usr/bin/env python3
# Probe and fence latency from the testbench

import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PORTS = 2
BANKS = 8
PROBE_LIMIT = 13
FENCE_LIMIT = 7

PROBE_LINE = re.compile(r"PROGRESS probe latency port (\d+) bank (\d+): (-?\d+) to (-?\d+) cycles")
FENCE_LINE = re.compile(r"PROGRESS (.*fence.*?):? (\d+) cycles")
FIGURE_LINE = re.compile(r"FIGURE (\w+) (\S+)")


def run_bench(out, config):
    # Run the bench as sign-off does, and return the latency run's log
    print(f"running the testbench of {config} through signoff into {os.path.relpath(out, ROOT)}")
    if not os.path.exists(os.path.join(ROOT, config)):
        raise RuntimeError(f"no configuration {config}")
    command = ["signoff", "run", config, "-j", "2", "--only", "bench", "--out", out]

    # Clear an earlier run, so that its log is never read in place of this one's
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(os.path.dirname(out), exist_ok=True)
    with open(out + ".log", "w") as log:
        subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=1800)
    folder = os.path.join(out, "bench")
    logs = []
    if os.path.isdir(folder):
        logs = [name for name in os.listdir(folder) if name.startswith("run.test=latency") and name.endswith(".log")]
    if len(logs) != 1:
        raise RuntimeError(f"signoff left no log of the latency run in {os.path.relpath(out, ROOT)}/bench")
    return os.path.join(folder, logs[0])


def main():
    parser = argparse.ArgumentParser(description="Probe and fence latency from the testbench")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--log", help="log of the latency run")
    source.add_argument("--run", metavar="OUT", help="run the bench through signoff into this folder")
    parser.add_argument("--config", default="signoff/sortie_sb.toml", help="sign-off configuration whose bench --run runs")
    arguments = parser.parse_args()
    failures = []

    try:
        log = arguments.log or run_bench(os.path.abspath(arguments.run), arguments.config)
        print(f"reading {os.path.relpath(log, ROOT)}")
        lines = open(log).read().splitlines()
    except (OSError, RuntimeError, subprocess.TimeoutExpired) as error:
        print(f"FAIL {error}")
        print("latency: FAIL (no log)")
        return 1

    # Collect the measurements of each port and bank
    probes = {}
    fences = []
    figures = {}
    places = {}
    for number, line in enumerate(lines, start=1):
        match = PROBE_LINE.search(line)
        if match:
            port, bank, low, high = (int(field) for field in match.groups())
            probes[(port, bank)] = (low, high)
            places[(port, bank)] = number
            continue
        match = FIGURE_LINE.search(line)
        if match:
            figures[match.group(1)] = match.group(2)
            continue
        match = FENCE_LINE.search(line)
        if match:
            fences.append((match.group(1).rstrip(","), int(match.group(2)), number))
    if "BENCH PASS" not in (line.strip() for line in lines) or any(line.startswith("BENCH FAIL") for line in lines):
        failures.append("the latency run did not pass")

    # Probe latency at every bank from both ports, with the log line of each
    print(f"\nprobe latency in cycles, port to port, and its line in the log\n{'bank':>6}"
          + "".join(f"{'port ' + str(p):>10}{'line':>6}" for p in range(PORTS)))
    for bank in range(BANKS):
        cells = []
        for port in range(PORTS):
            if (port, bank) not in probes:
                cells.append(("missing", "-"))
                failures.append(f"no probe was measured at bank {bank} from port {port}")
                continue
            low, high = probes[(port, bank)]
            if low < 0 or high < 0 or low > high:
                failures.append(f"bank {bank} from port {port} has no valid measurement ({low} to {high})")
            cells.append((str(high) if low == high else f"{low}-{high}", str(places[(port, bank)])))
        print(f"{bank:>6}" + "".join(f"{cell:>10}{place:>6}" for cell, place in cells))
    if probes:
        slowest = max(high for _, high in probes.values())
        fastest = min(low for low, _ in probes.values())
        spread = slowest - fastest
        print(f"\nprobe latency: {fastest} to {slowest} cycles over {len(probes)} ports and banks, spread {spread}")
        if slowest > PROBE_LIMIT:
            failures.append(f"probe latency reaches {slowest} cycles, the limit is {PROBE_LIMIT}")
        if spread != 0:
            failures.append(f"probe latency spread is {spread}, so the banks do not all answer in the same number of cycles")
        for name, value in (("probe_latency_max", slowest), ("probe_latency_spread", spread)):
            if name not in figures:
                failures.append(f"the log has no FIGURE {name}")
            elif int(figures[name]) != value:
                failures.append(f"FIGURE {name} {figures[name]} disagrees with the measurements ({value})")

    # Fence completion
    for case, cycles, number in fences:
        print(f"fence: {case}: {cycles} cycles (line {number})")
    if "fence_latency_max" not in figures:
        failures.append("the log has no FIGURE fence_latency_max")
    else:
        fence_max = int(figures["fence_latency_max"])
        print(f"fence latency: at most {fence_max} cycles over {len(fences)} cases")
        if fence_max > FENCE_LIMIT:
            failures.append(f"fence latency reaches {fence_max} cycles, the limit is {FENCE_LIMIT}")
        if fences and max(cycles for _, cycles, _ in fences) > fence_max:
            failures.append(f"a fence case took {max(cycles for _, cycles, _ in fences)} cycles, "
                            f"more than FIGURE fence_latency_max {fence_max}")
        if not fences:
            failures.append("the log shows no fence case")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"latency: FAIL ({len(failures)} problems)")
        return 1
    print("latency: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
