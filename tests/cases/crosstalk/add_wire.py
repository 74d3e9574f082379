#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--block", required=True)
parser.add_argument("--length", type=float, required=True)
parser.add_argument("def_file")
parser.add_argument("out")
args = parser.parse_args()

with open(args.def_file) as handle:
    lines = handle.read().splitlines()
text = "\n".join(lines)
placed = re.search(rf"^\s*- {re.escape(args.block)} (\S+)\s+\+ (?:FIXED|PLACED) \( (\d+) (\d+) \)", text, re.M)
if not placed:
    sys.exit(f"add_wire: {args.block} is not placed in {args.def_file}")
x = int(placed.group(2)) + 20000
bottom = int(placed.group(3)) + 5000
length = round(args.length * 1000)

# the first routed net with a wire on M7 takes the new wire, a straight run over the block
start = lines.index(next(line for line in lines if line.startswith("NETS ")))
for index in range(start, len(lines)):
    if lines[index].startswith("    - "):
        owner = index
    if re.search(r"(ROUTED|NEW) M7 \( \d+ \d+ \) \( \* \d+ \)", lines[index]):
        break
else:
    sys.exit(f"add_wire: no net of {args.def_file} has a wire on M7")
# runs of 120 um side by side, 1 um apart
route = next(index for index in range(owner, len(lines)) if "+ ROUTED" in lines[index])
while length > 0:
    run = min(length, 120000)
    route += 1
    lines.insert(route, f"      NEW M7 ( {x} {bottom} ) ( * {bottom + run} )")
    length -= run
    x += 1000
with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(lines[owner].split()[1].replace("\\", ""))
