#!/usr/bin/env python3
import argparse
import sys


def strip_coupling(lines):
    kept = []
    section = ""
    for line in lines:
        fields = line.split()
        if fields and fields[0].startswith("*") and not fields[0][1:2].isdigit():
            section = fields[0]
        if section == "*CAP" and len(fields) == 4:
            continue
        kept.append(line)
    return kept


# an inductance section after the first net's resistances
def add_section(lines):
    first_end = lines.index("*END")
    net = next(line.split()[1] for line in lines if line.startswith("*D_NET"))
    return lines[:first_end] + ["*INDUC", f"1 {net}:1 {net}:2 1e-12"] + lines[first_end:]


def drop_net(lines):
    start = next(index for index, line in enumerate(lines) if line.startswith("*D_NET"))
    end = lines.index("*END", start)
    return lines[:start] + lines[end + 1:]


# the first coupling capacitance taken off its first net only, so that the other net still lists it
def one_sided(lines):
    section = ""
    for index, line in enumerate(lines):
        fields = line.split()
        if fields and fields[0].startswith("*") and not fields[0][1:2].isdigit():
            section = fields[0]
        if section == "*CAP" and len(fields) == 4:
            return lines[:index] + lines[index + 1:]
    return lines


# the header, name map and ports with the first net alone
def first_net(lines):
    start = next(index for index, line in enumerate(lines) if line.startswith("*D_NET"))
    return lines[:lines.index("*END", start) + 1]


CASES = {"no_coupling": strip_coupling, "added_section": add_section, "dropped_net": drop_net,
         "one_sided": one_sided, "first_net": first_net}

parser = argparse.ArgumentParser()
parser.add_argument("--case", choices=sorted(CASES), required=True)
parser.add_argument("spef")
parser.add_argument("out")
args = parser.parse_args()
with open(args.spef) as handle:
    lines = handle.read().splitlines()
changed = CASES[args.case](lines)
if changed == lines:
    sys.exit(f"break_spef: {args.case} left {args.spef} as it was")
with open(args.out, "w") as handle:
    handle.write("\n".join(changed) + "\n")
