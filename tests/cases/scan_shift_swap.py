#!/usr/bin/env python3
# Bank netlist with two scan nets swapped

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import scan_shift

POSITION = 100

good, bad = sys.argv[1], sys.argv[2]
text = open(good).read()
bank = scan_shift.read_netlist(good)["sb_bank"]
chains = scan_shift.Chains(bank)

# Take the flop at one position in chains 1 and 2
first = chains.trace(1)[3][POSITION]
second = chains.trace(2)[3][POSITION]


def si_of(name):
    statement = re.search(r"[\s\\]" + re.escape(name) + r"\s*\(.*?\);", text, re.S)
    return statement, re.search(r"\.SI\(([^)]*)\)", statement.group(0))


# Exchange their SI connections
first_statement, first_si = si_of(first)
second_statement, second_si = si_of(second)
print(f"swapping SI of {first} ({first_si.group(1)}) and {second} ({second_si.group(1)})")
edits = sorted([(first_statement, first_si, second_si.group(1)), (second_statement, second_si, first_si.group(1))],
               key=lambda edit: edit[0].start(), reverse=True)
for statement, si, net in edits:
    start = statement.start() + si.start(1)
    end = statement.start() + si.end(1)
    text = text[:start] + net + text[end:]
open(bad, "w").write(text)
