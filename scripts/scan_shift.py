#!/usr/bin/env python3
# Scan shift simulation

import argparse
import glob
import itertools
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
STAGES = ["final", "route", "clock", "place"]
PATTERN_BITS = 64
TAIL_CYCLES = 16
SHIFT_PERIOD_NS = 10
TIME_LIMIT_S = 3600

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.;:=#]")


class CheckError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.vectors = {}
        self.instances = {}
        self.aliases = {}

    def bits(self, name):
        if name in self.vectors:
            msb, lsb = self.vectors[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.directions[port] == direction for bit in self.bits(port)]

    def net(self, bit):
        while bit in self.aliases:
            bit = self.aliases[bit]
        return bit


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


def read_expression(stream, module):
    token = next(stream)
    if token == "{":
        bits = []
        while True:
            part, token = read_expression(stream, module)
            bits.extend(part)
            if token == "}":
                return bits, next(stream)
    if "'" in token:
        width, value = token.split("'")
        digits = bin(int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[value[0].lower()]))[2:]
        return [f"const{bit}" for bit in digits.zfill(int(width))[-int(width):]], next(stream)
    name = token
    token = next(stream)
    if token == "[":
        index = next(stream)
        token = next(stream)
        if token == ":":
            low = next(stream)
            next(stream)
            bits = [f"{name}[{i}]" for i in range(int(index), int(low) - 1, -1)]
        else:
            bits = [f"{name}[{index}]"]
        return bits, next(stream)
    return module.bits(name), token


def read_netlist(path):
    modules = {}
    stream = tokens(open(path).read())
    for token in stream:
        if token != "module":
            continue
        module = Module(next(stream))
        modules[module.name] = module
        token = next(stream)
        if token == "(":
            while token != ")":
                token = next(stream)
                if token not in {",", ")"}:
                    module.ports.append(token)
            token = next(stream)

        # Read declarations, assignments and instances up to endmodule
        statement = []
        for token in stream:
            if token == "endmodule":
                break
            statement.append(token)
            if token != ";":
                continue
            words, statement = statement, []
            kind = words[0]
            if kind in {"input", "output", "inout", "wire"}:
                names = words[1:-1]
                width = None
                if names[0] == "[":
                    width = (int(names[1]), int(names[3]))
                    names = names[5:]
                for name in names:
                    if name == ",":
                        continue
                    if width:
                        module.vectors[name] = width
                    if kind != "wire":
                        module.directions[name] = kind
            elif kind == "assign":
                inner = iter(words[1:])
                left, _ = read_expression(inner, module)
                right, _ = read_expression(inner, module)
                for target, source in zip(left, right):
                    module.aliases[module.net(target)] = module.net(source)
            else:
                cell, name = words[0], words[1]
                pins = {}
                inner = iter(words[3:])
                for token in inner:
                    if token != ".":
                        continue
                    pin = next(inner)
                    next(inner)
                    follow = next(inner)
                    if follow == ")":
                        pins[pin] = []
                        continue
                    bits, _ = read_expression(itertools.chain([follow], inner), module)
                    pins[pin] = bits
                module.instances[name] = (cell, pins)
    return modules


def cell_kind(cell):
    if cell == "sb_bank":
        return "bank"
    if cell.startswith("SDFH"):
        return "flop"
    if re.match(r"(BUF|HB\d)", cell):
        return "buffer"
    if re.match(r"(INV|CKINV)", cell):
        return "inverter"
    return "other"


class Chains:
    def __init__(self, module, banks=None):
        self.module = module
        self.banks = banks or {}
        self.loads = {}
        self.out_ports = {}
        for name, (cell, pins) in module.instances.items():
            kind = cell_kind(cell)
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    net = module.net(bit)
                    if kind == "flop" and pin == "SI":
                        self.loads.setdefault(net, []).append(("flop", name, None))
                    elif kind in {"buffer", "inverter"} and pin == "A":
                        self.loads.setdefault(net, []).append((kind, name, None))
                    elif kind == "bank" and pin == "scan_in":
                        self.loads.setdefault(net, []).append(("bank", name, len(bits) - 1 - index))
        for bit in module.port_bits("output"):
            if bit.startswith("scan_out"):
                self.out_ports.setdefault(module.net(bit), []).append(bit)

    def pin_net(self, instance, pin, index=0):
        cell, pins = self.module.instances[instance]
        if pin not in pins:
            raise CheckError(f"{instance} ({cell}) has no {pin} pin")
        bits = pins[pin]
        return self.module.net(bits[len(bits) - 1 - index])

    def successors(self, net):
        # Follow buffers and inverters to the next scan input or output port
        found = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            net, parity = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.out_ports.get(net, []):
                found.append(("port", port, None, parity))
            for kind, name, index in self.loads.get(net, []):
                if kind in {"buffer", "inverter"}:
                    queue.append((self.pin_net(name, "Y"), parity ^ (kind == "inverter")))
                else:
                    found.append((kind, name, index, parity))
        return found

    def trace(self, chain):
        # Count the flops and inversions from scan_in[chain] to its scan_out
        net = self.module.net(f"scan_in[{chain}]")
        length = 0
        parity = 0
        members = []
        while True:
            found = self.successors(net)
            if not found:
                raise CheckError(f"chain {chain} stops after {length} flops at net {net}")
            if len(found) > 1:
                names = ", ".join(f"{item[1]}" for item in found[:4])
                raise CheckError(f"chain {chain} forks after {length} flops at net {net} into {names}")
            kind, name, index, inverted = found[0]
            parity ^= inverted
            if kind == "port":
                return length, parity, name, members
            if kind == "flop":
                if name in members:
                    raise CheckError(f"chain {chain} loops back to {name}")
                length += 1
                parity ^= 1
                members.append(name)
                net = self.pin_net(name, "QN")
            else:
                bank_length, bank_parity, bank_end = self.banks[index]
                if bank_end != f"scan_out[{index}]":
                    raise CheckError(f"chain {chain} enters {name} on scan_in[{index}], which leaves on {bank_end}")
                if f"{name}:{index}" in members:
                    raise CheckError(f"chain {chain} loops back to {name}")
                length += bank_length
                parity ^= bank_parity
                members.append(f"{name}:{index}")
                net = self.pin_net(name, "scan_out", index)


def latest_database(level):
    for stage in STAGES:
        path = os.path.join(ROOT, "build", level, f"{stage}.odb")
        if os.path.exists(path):
            return stage, path
    raise CheckError(f"no stage database of {level} in build/{level}")


def netlist_of(level, out):
    final = os.path.join(ROOT, "build", level, "final.v")
    if os.path.exists(final):
        print(f"{level}: reading build/{level}/final.v")
        return final
    stage, database = latest_database(level)
    netlist = os.path.join(out, f"{level}.v")
    print(f"{level}: no final netlist, writing one from build/{level}/{stage}.odb")
    environment = dict(os.environ, SCAN_SHIFT_DB=database, SCAN_SHIFT_NETLIST=netlist)
    result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1",
                             os.path.join(ROOT, "scripts", "scan_shift_netlist.tcl")],
                            env=environment, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(netlist):
        print(result.stdout[-2000:], result.stderr[-2000:])
        raise CheckError(f"openroad could not write the netlist of build/{level}/{stage}.odb")
    return netlist


def write_models(out):
    # Copy the platform's cell models once for each Vt flavour
    # The kit ships RVT models only, and the flavours share their function.
    # Flop and latch outputs get 50 ps, so that a flop late on the zero-delay
    # clock tree cannot take its neighbour's new value on the same edge.
    folder = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "verilog", "stdcell")
    sources = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_RVT_TT_*.v")))
    if len(sources) < 5:
        raise CheckError("the platform's cell models are missing")

    # Take the platform's empty taps, fill and decaps, should a netlist keep them
    sources += glob.glob(os.path.join(folder, "empty.v"))
    path = os.path.join(out, "cells.v")
    with open(path, "w") as models:
        for flavour in ["R", "L", "SL"]:
            for source in sources:
                text = open(source).read()
                text = re.sub(r"buf \((QN?), (int_fwire_IQN?)\);", r"buf #(0.05) (\1, \2);", text)
                if flavour != "R":
                    text = re.sub(r"primitive .*?endprimitive", "", text, flags=re.S)
                    text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
                models.write(text)
    return path


def write_bench(out, module, width, patterns, cycles):
    connections = []
    for port in module.ports:
        direction = module.directions[port]
        if direction == "output" and port != "scan_out":
            continue
        value = {"core_clk": "clock", "ring_clk": "clock", "core_rst_n": "1'b1", "ring_rst_n": "1'b1",
                 "scan_en": "1'b1", "test_mode": "1'b1", "scan_in": "scan_in",
                 "scan_out": "scan_out"}.get(port, "'0")
        connections.append(f"    .{port}({value})")
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        "  reg clock = 1'b0;",
        f"  reg [{width - 1}:0] scan_in = '0;",
        f"  wire [{width - 1}:0] scan_out;",
        f"  reg [{PATTERN_BITS - 1}:0] pattern [0:{width - 1}];",
        "  integer cycle;",
        "  integer chain;",
        "",
        f"  {module.name} dut (",
        ",\n".join(connections),
        "  );",
        "",
        f"  always #{SHIFT_PERIOD_NS // 2} clock = ~clock;",
        "",
        "  initial begin",
    ]
    for chain, pattern in enumerate(patterns):
        lines.append(f"    pattern[{chain}] = {PATTERN_BITS}'h{pattern:016x};")
    lines += [
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      #1;",
        f"      for (chain = 0; chain < {width}; chain = chain + 1) begin",
        f"        scan_in[chain] = cycle < {PATTERN_BITS} ? pattern[chain][cycle] : 1'b0;",
        "      end",
        "      #3;",
        "      $display(\"SHIFT %0d %b\", cycle, scan_out);",
        f"      #{SHIFT_PERIOD_NS - 4};",
        "    end",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    path = os.path.join(out, "scan_shift_tb.v")
    with open(path, "w") as bench:
        bench.write("\n".join(lines) + "\n")
    return path


def simulate(out, files, cycles):
    image = os.path.join(out, "scan_shift.vvp")
    print(f"compiling {len(files)} files with Icarus")
    result = subprocess.run(["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb"] + files,
                            capture_output=True, text=True)
    with open(os.path.join(out, "iverilog.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    errors = [line for line in (result.stdout + result.stderr).splitlines()
              if "error" in line.lower() or ("sorry" in line and "ifnone" not in line)]
    if result.returncode != 0 or errors:
        print("\n".join(errors[:20]))
        raise CheckError("Icarus could not compile the netlist")

    print(f"shifting {cycles} cycles at {SHIFT_PERIOD_NS} ns", flush=True)
    samples = []
    start = time.time()
    with open(os.path.join(out, "vvp.log"), "w") as log:
        process = subprocess.Popen(["vvp", "-n", image], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        try:
            for line in process.stdout:
                log.write(line)
                fields = line.split()
                if len(fields) == 3 and fields[0] == "SHIFT":
                    samples.append(fields[2])
                    if len(samples) % 1000 == 0:
                        print(f"  cycle {len(samples)} ({time.time() - start:.0f} s)", flush=True)
                if time.time() - start > TIME_LIMIT_S:
                    raise CheckError(f"the simulation ran out of its {TIME_LIMIT_S} s at cycle {len(samples)}")
            process.wait()
        finally:
            if process.poll() is None:
                process.kill()
                process.wait()
    if process.returncode != 0 or len(samples) != cycles:
        raise CheckError(f"the simulation stopped after {len(samples)} of {cycles} cycles")
    return samples


def judge(samples, width, patterns, expected):
    # Find the cycle at which each output first carries data, and whose pattern it is
    failures = []
    rows = []
    for chain in range(width):
        stream = [sample[width - 1 - chain] for sample in samples]
        first = next((cycle for cycle, bit in enumerate(stream) if bit in "01"), None)
        length, parity = expected.get(chain, (None, None))
        if first is None:
            failures.append(f"scan_out[{chain}] stays unknown for {len(stream)} cycles")
            rows.append((chain, length, "-", parity, "-"))
            continue
        window = "".join(stream[first:first + PATTERN_BITS])
        tail = stream[first + PATTERN_BITS:]
        source = None
        for candidate, pattern in enumerate(patterns):
            bits = "".join(str((pattern >> i) & 1) for i in range(PATTERN_BITS))
            for inverted in (0, 1):
                shown = bits if not inverted else bits.translate(str.maketrans("01", "10"))
                if window == shown:
                    source = (candidate, inverted)
        if source is None:
            failures.append(f"scan_out[{chain}] shows no chain's pattern from cycle {first}")
            rows.append((chain, length, first, parity, "?"))
            continue
        candidate, inverted = source
        rows.append((chain, length, first, parity, inverted))
        if candidate != chain:
            failures.append(f"scan_out[{chain}] shows the pattern of scan_in[{candidate}]")
        if length is not None and first != length:
            failures.append(f"scan_out[{chain}] shows its pattern after {first} cycles, the chain holds {length} flops")
        if parity is not None and inverted != parity:
            failures.append(f"scan_out[{chain}] is {'inverted' if inverted else 'not inverted'}, "
                            f"the netlist gives {'an inversion' if parity else 'none'}")
        if any(bit != str(inverted) for bit in tail):
            failures.append(f"scan_out[{chain}] does not settle to the shifted constant after its pattern")
    return rows, failures


def main():
    # End the simulator too when the check is stopped
    signal.signal(signal.SIGTERM, lambda number, frame: sys.exit(1))
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain")
    parser.add_argument("--level", choices=["sb_bank", "sortie_sb"], required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--bank-netlist")
    parser.add_argument("--top-netlist")
    parser.add_argument("--netlist-only", action="store_true")
    arguments = parser.parse_args()
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    failures = []

    try:
        # Read the netlists and count each chain
        bank_netlist = arguments.bank_netlist or netlist_of("sb_bank", out)
        files = [bank_netlist]
        if arguments.netlist_only and arguments.level == "sb_bank":
            if os.path.abspath(bank_netlist) != os.path.join(out, "sb_bank.v"):
                shutil.copy(bank_netlist, os.path.join(out, "sb_bank.v"))
            return 0
        print(f"reading {os.path.relpath(bank_netlist, ROOT)}")
        bank = read_netlist(bank_netlist)["sb_bank"]
        bank_chains = Chains(bank)
        banks = {}
        expected = {}
        for chain in range(4):
            length, parity, end, members = bank_chains.trace(chain)
            banks[chain] = (length, parity, end)
            print(f"sb_bank chain {chain}: {length} flops to {end}, {'inverting' if parity else 'not inverting'}")
        if arguments.level == "sortie_sb":
            top_netlist = arguments.top_netlist or netlist_of("sortie_sb", out)
            if arguments.netlist_only:
                if os.path.abspath(top_netlist) != os.path.join(out, "sortie_sb.v"):
                    shutil.copy(top_netlist, os.path.join(out, "sortie_sb.v"))
                return 0
            print(f"reading {os.path.relpath(top_netlist, ROOT)}")
            module = read_netlist(top_netlist)["sortie_sb"]
            files.append(top_netlist)
            chains = Chains(module, banks)
            width = 8
        else:
            module = bank
            chains = bank_chains
            width = 4

        flops = sum(1 for cell, _ in module.instances.values() if cell_kind(cell) == "flop")
        chained = 0
        traced = []
        for chain in range(width):
            try:
                length, parity, end, members = chains.trace(chain)
            except CheckError as error:
                failures.append(str(error))
                continue
            traced.append(length)
            chained += sum(1 for member in members if ":" not in member)
            if end != f"scan_out[{chain}]":
                failures.append(f"chain {chain} from scan_in[{chain}] ends at {end}")
            else:
                expected[chain] = (length, parity)
            if arguments.level == "sortie_sb":
                passed = [member.split(":")[0] for member in members if ":" in member]
                own = sum(1 for member in members if ":" not in member)
                print(f"sortie_sb chain {chain}: {length} flops through {' '.join(passed)} and {own} of the top's, "
                      f"to {end}, {'inverting' if parity else 'not inverting'}")
        print(f"{module.name}: {chained} of {flops} own scan flops on the chains")
        if chained != flops:
            failures.append(f"{flops - chained} of {module.name}'s {flops} scan flops are on no chain")

        # Shift a random pattern into every chain at once
        generator = random.Random(7)
        patterns = [generator.getrandbits(PATTERN_BITS) for _ in range(width)]
        # A chain that could not be traced is shifted as long as the longest one
        longest = max(traced) if traced else flops
        cycles = longest + PATTERN_BITS + TAIL_CYCLES
        files = [write_models(out), os.path.join(ROOT, "rtl", "models", "fakeregfile_128x64.v")] + files
        files.append(write_bench(out, module, width, patterns, cycles))
        samples = simulate(out, files, cycles)
        rows, found = judge(samples, width, patterns, expected)
        failures += found
    except CheckError as error:
        failures.append(str(error))
        rows = []

    # Report each chain
    if rows:
        print(f"\n{'chain':>5} {'flops':>6} {'seen':>6} {'inverts':>8} {'seen':>5}")
        for row in rows:
            print("{:>5} {:>6} {:>6} {:>8} {:>5}".format(*("-" if value is None else value for value in row)))
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"scan shift {arguments.level}: FAIL ({len(failures)} problems)")
        return 1
    print(f"scan shift {arguments.level}: PASS, {len(rows)} chains shifted")
    return 0


if __name__ == "__main__":
    sys.exit(main())
