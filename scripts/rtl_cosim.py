#!/usr/bin/env python3
# RTL against netlist co-simulation

import argparse
import concurrent.futures
import glob
import gzip
import json
import os
import re
import subprocess
import sys
import threading
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tests", "rtl_cosim_tb.sv")
SEED_LIMIT_S = 1800

print_lock = threading.Lock()


class CheckError(Exception):
    pass


def say(text):
    with print_lock:
        print(f"rtl_cosim: {text}", flush=True)


def repository_path(path):
    return path if os.path.isabs(path) else os.path.join(ROOT, path)


def read_design(path):
    # List the RTL and the macro models of the design description
    design = json.load(open(path))
    files = [repository_path(file) for file in design["files"]]
    models = os.path.join(os.path.dirname(files[0]), "models")
    macros = design.get("macros", [])
    macro_models = [os.path.join(models, f"{macro}.v") for macro in macros]
    for file in files + macro_models:
        if not os.path.exists(file):
            raise CheckError(f"missing {os.path.relpath(file, ROOT)}")
    return design["top"], files, macros, macro_models


def copy_netlist(netlist, top, macros, out):
    # Rename the netlist's top, so that both sides can be elaborated together
    text = open(netlist).read()
    if not re.search(rf"^module {top}\s*\(", text, re.M):
        raise CheckError(f"{os.path.relpath(netlist, ROOT)} has no module {top}")
    text = re.sub(rf"^module {top}(\s*\()", rf"module {top}_netlist\1", text, flags=re.M)
    path = os.path.join(out, f"{top}_netlist.v")
    with open(path, "w") as copy:
        copy.write(text)

    # Collect the cells that the netlist instantiates
    modules = set(re.findall(r"^module (\w+)", text, re.M))
    # Yosys puts an instance's first pin on the next line, OpenROAD on the same
    cells = set(re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", text, re.M)) - modules - set(macros) - {"module"}
    return path, sorted(cells)


def read_libraries():
    # Read the kit's typical Liberty files of every Vt flavour
    folder = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lib", "NLDM")
    paths = [path for path in sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_TT_nldm_*.lib*")))
             if "FAKE" not in path]
    if not paths:
        raise CheckError(f"missing the kit's Liberty files in {folder}")
    texts = []
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            texts.append(handle.read())
    return "\n".join(texts)


def group(text, start):
    # Return the body of the braced group that opens after start
    opening = text.index("{", start)
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:position]
    raise CheckError("unbalanced braces in the Liberty files")


def expression(function):
    # Convert a Liberty function to Verilog
    function = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"(\w+)\s*'", r"~\1", function)


def edge(function):
    # Name the edge of a clock, clear or preset pin
    function = function.strip()
    return f"negedge {function[1:]}" if function.startswith("!") else f"posedge {function}"


def cell_model(libraries, cell):
    start = libraries.find(f"cell ({cell})")
    if start < 0:
        raise CheckError(f"no cell {cell} in the Liberty files")
    body = group(libraries, start)
    pins = []
    for match in re.finditer(r"\bpin \((\w+)\)", body):
        content = group(body, match.end())
        direction = re.search(r"direction : (\w+);", content).group(1)
        function = re.search(r'(?<!\w)(?:state_)?function : "([^"]*)";', content)
        pins.append((match.group(1), direction, function.group(1) if function else None))
    inputs = [name for name, direction, _ in pins if direction == "input"]
    outputs = [(name, function) for name, direction, function in pins if direction == "output"]
    ports = [f"input {name}" for name in inputs] + [f"output {name}" for name, _ in outputs]
    lines = [f"module {cell} ({', '.join(ports)});"]

    # Write the state of a flop from its ff group
    flop = re.search(r"\bff \((\w+),\s*(\w+)\)", body)
    if flop:
        state, inverse = flop.groups()
        content = group(body, flop.end())
        attributes = dict(re.findall(r'(\w+) : "([^"]*)";', content))
        events = [edge(attributes["clocked_on"])]
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};"]
        branches = []
        for kind, value in [("clear", "1'b0"), ("preset", "1'b1")]:
            if kind in attributes:
                events.append(edge(attributes[kind]))
                branches.append(f"if ({expression(attributes[kind])}) {state} <= {value};")
        branches.append(f"{state} <= {expression(attributes['next_state'])};")
        lines.append(f"  always @({' or '.join(events)})")
        lines.append("    " + "\n    else ".join(branches))

    # Write the latch of a clock gate from its state table
    # Rows that keep the state (N) are left out, so the state holds there.
    table = re.search(r'\bstatetable \("([^"]*)",\s*"(\w+)"\)', body)
    if table:
        columns, state = table.group(1).split(), table.group(2)
        rows = re.search(r'table : "([^"]*)"', group(body, table.end())).group(1)
        lines.append(f"  reg {state};")
        lines.append(f"  always @({' or '.join(columns)}) begin")
        for row in rows.replace("\\", "").split(","):
            values, _, following = [part.split() for part in row.split(":")]
            if following[0] == "N":
                continue
            terms = [f"{'~' if value == 'L' else ''}{name}" for name, value in zip(columns, values) if value != "-"]
            lines.append(f"    if ({' & '.join(terms)}) {state} = 1'b{'1' if following[0] == 'H' else '0'};")
        lines.append("  end")

    for name, function in outputs:
        if function is None:
            raise CheckError(f"{cell} has no function for {name}")
        lines.append(f"  assign {name} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def write_models(cells, out):
    say(f"writing {len(cells)} cell models from the kit's Liberty functions")
    libraries = read_libraries()
    path = os.path.join(out, "cells.v")
    with open(path, "w") as models:
        for cell in cells:
            models.write(cell_model(libraries, cell) + "\n")
    return path


def build(out, files, threads, defines=()):
    # Build both sides into one Verilator binary, two-state, from zero
    log = os.path.join(out, "build.log")
    say(f"building with Verilator, log in {os.path.relpath(log, ROOT)}")
    start = time.time()
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "--build-jobs", str(threads),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD",
               "--x-assign", "0", "--x-initial", "0", "--top-module", "rtl_cosim_tb",
               "--Mdir", os.path.join(out, "obj"), "-o", "rtl_cosim", "-CFLAGS", "-O1"] + [f"-D{name}" for name in defines] + files
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print("".join(open(log).readlines()[-20:]))
        raise CheckError(f"Verilator could not build the co-simulation (see {os.path.relpath(log, ROOT)})")
    say(f"built in {time.time() - start:.0f} s")
    return os.path.join(out, "obj", "rtl_cosim")


def run_seed(binary, out, seed, cycles):
    # Run one seed and return its verdict line
    log = os.path.join(out, f"seed{seed}.log")
    verdict = None
    with open(log, "w") as handle:
        process = subprocess.Popen([binary, f"+seed={seed}", f"+cycles={cycles}"],
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        timer = threading.Timer(SEED_LIMIT_S, process.kill)
        timer.start()
        try:
            for line in process.stdout:
                handle.write(line)
                if line.startswith("PROGRESS") or line.startswith("  "):
                    say(line.rstrip())
                if line.startswith("COSIM "):
                    verdict = line.strip()
                    say(verdict)
            process.wait()
        finally:
            timer.cancel()
    if verdict is None:
        return f"COSIM FAIL seed {seed}: the simulation stopped without a verdict (exit {process.returncode}, " \
               f"see {os.path.relpath(log, ROOT)})"
    return verdict


def main():
    parser = argparse.ArgumentParser(description="Co-simulate a design's RTL against its gate netlist")
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seeds", type=int, default=4)
    parser.add_argument("--cycles", type=int, default=200000)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--layout", action="store_true",
                        help="the netlist is a layout's, with scan chains whose outputs the RTL ties low")
    arguments = parser.parse_args()
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)

    try:
        # Check the inputs
        for path in [arguments.design, arguments.netlist, BENCH]:
            if not os.path.exists(path):
                raise CheckError(f"missing {path}")
        say(f"RTL of {arguments.design} against {arguments.netlist}")
        top, files, macros, macro_models = read_design(arguments.design)
        netlist, cells = copy_netlist(arguments.netlist, top, macros, out)
        models = write_models(cells, out)
        binary = build(out, [models] + macro_models + files + [netlist, BENCH], arguments.threads,
                       ["LAYOUT_NETLIST"] if arguments.layout else [])

        # Run the seeds side by side
        say(f"running seeds 1 to {arguments.seeds}, {arguments.cycles} cycles each, on {arguments.threads} threads")
        with concurrent.futures.ThreadPoolExecutor(arguments.threads) as pool:
            verdicts = list(pool.map(lambda seed: run_seed(binary, out, seed, arguments.cycles),
                                     range(1, arguments.seeds + 1)))
    except CheckError as error:
        say(f"FAIL {error}")
        return 1

    failures = [verdict for verdict in verdicts if not verdict.startswith("COSIM PASS")]
    if failures:
        say("FAIL " + failures[0][len("COSIM FAIL "):])
        return 1
    say(f"PASS, {arguments.seeds} seeds of {arguments.cycles} cycles without a difference in any output that is read")
    return 0


if __name__ == "__main__":
    sys.exit(main())
