#!/usr/bin/env python3
"""Repair buffers of a level by the kind of net that they sit on, from repeater_nets.tcl's table.

A net is grouped by its driver when that is a port or a partition pin, else by the first
partition pin among its sinks, else as a net within the level. For each group: the repair cells,
the nets, the median and longest span (half the perimeter of the box around driver and sinks)
and the cells by kind. A missing or empty table, or a line that does not parse, fails the run.

    repeater_groups.py TABLE [--out REPORT]
"""
import argparse
import collections
import re
import statistics
import sys

FIELDS = 10
PARTITION_PIN = re.compile(r"\{?u_(?:cluster\d|router)/([a-z_]+?)(?:_?\d+)?(?:\[|\}|$|\s)")


def fail(message):
    print(f"repeater_groups: {message}", file=sys.stderr)
    sys.exit(1)


def group_of(driver, sinks):
    if driver.startswith("port:"):
        return "from port " + re.sub(r"\[.*", "", driver[5:])
    match = PARTITION_PIN.match(driver)
    if match:
        return "from partition pin " + match.group(1)
    match = PARTITION_PIN.search(sinks)
    if match:
        return "to partition pin " + match.group(1)
    return "within the level"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("table")
    parser.add_argument("--out")
    args = parser.parse_args()
    try:
        with open(args.table) as handle:
            rows = [line.rstrip("\n") for line in handle if line.strip()]
    except OSError as error:
        fail(f"cannot read {args.table}: {error.strerror}")
    if not rows:
        fail(f"{args.table} is empty")
    cells = collections.defaultdict(collections.Counter)
    spans = collections.defaultdict(list)
    for number, row in enumerate(rows, 1):
        fields = row.split("\t")
        if len(fields) != FIELDS:
            fail(f"{args.table} line {number}: {len(fields)} fields, not {FIELDS}")
        kinds = fields[8].split()
        if len(kinds) % 2 or not all(count.isdigit() for count in kinds[1::2]):
            fail(f"{args.table} line {number}: cannot read the counts '{fields[8]}'")
        try:
            span = float(fields[5])
        except ValueError:
            fail(f"{args.table} line {number}: span '{fields[5]}' is no number")
        group = group_of(fields[2], fields[9])
        for kind, count in zip(kinds[::2], kinds[1::2]):
            cells[group][kind] += int(count)
        spans[group].append(span)
    lines = ["cells   nets  median span  longest  group  (cells by kind)"]
    total = collections.Counter()
    for group in sorted(cells, key=lambda name: -sum(cells[name].values())):
        total.update(cells[group])
        lengths = sorted(spans[group])
        kinds = " ".join(f"{kind} {count}" for kind, count in sorted(cells[group].items()))
        lines.append(f"{sum(cells[group].values()):5d} {len(lengths):6d} {statistics.median(lengths):9.1f} um"
                     f" {lengths[-1]:7.1f} um  {group}  ({kinds})")
    lines.append(f"{sum(total.values()):5d} in all  (" +
                 " ".join(f"{kind} {count}" for kind, count in sorted(total.items())) + ")")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
