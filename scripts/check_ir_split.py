#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

PARTITION_PCT = 0.4
TOP_PCT = 1.6
TOTAL_PCT = 2.0


def file_name(net):
    return re.sub(r"[^\w.!-]", "_", net)


def worst_drop(path, ground, supply):
    """The largest drop in volts on one net, and the row where it lies."""
    if not path.is_file():
        raise SystemExit(f"ir-split: no {path}; the level needs a whole sign-off run with its ir check")
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        fields = {name.strip(): name for name in reader.fieldnames or []}
        if "Voltage" not in fields or "Instance" not in fields:
            raise SystemExit(f"ir-split: {path} has no Instance and Voltage columns")
        worst = None
        for row in reader:
            try:
                volts = float(row[fields["Voltage"]])
            except (TypeError, ValueError):
                raise SystemExit(f"ir-split: {path} line {reader.line_num}: no voltage")
            drop = volts if ground else supply - volts
            if worst is None or drop > worst[0]:
                worst = (drop, row[fields["Instance"]].strip())
    if worst is None:
        raise SystemExit(f"ir-split: {path} holds no voltages")
    return worst


def main():
    parser = argparse.ArgumentParser(description="Static IR drop shared out between the partitions and the top.")
    parser.add_argument("--runs", default="build/signoff", help="folder holding each level's sign-off run")
    parser.add_argument("--partition", action="append", default=[], help="a partition's run name")
    parser.add_argument("--top", required=True, help="the top's run name")
    parser.add_argument("--power", action="append", default=[], help="a power net")
    parser.add_argument("--ground", action="append", default=[], help="a ground net")
    parser.add_argument("--supply", type=float, required=True, help="supply in volts at the corner of the ir check")
    args = parser.parse_args()

    if not args.partition or not (args.power or args.ground):
        parser.error("name the partitions and the supply nets")
    nets = [(net, False) for net in args.power] + [(net, True) for net in args.ground]
    limits = {name: PARTITION_PCT for name in args.partition}
    limits[args.top] = TOP_PCT

    shares = {}
    failed = 0
    print(f"ir-split: supply {args.supply} V, runs under {args.runs}")
    for level, limit in limits.items():
        for net, ground in nets:
            path = Path(args.runs) / level / "ir" / f"{file_name(net)}.voltage.csv"
            drop, instance = worst_drop(path, ground, args.supply)
            share = 100 * drop / args.supply
            shares[(level, net)] = share
            ok = share <= limit
            failed += 0 if ok else 1
            print(f"{'PASS' if ok else 'FAIL'} {level} {net}: {1e3 * drop:.2f} mV ({share:.3f}%) at {instance}, "
                  f"limit {limit}%")

    # a partition's own drop adds to what the top loses on the way to its pins
    for net, _ in nets:
        partition = max(args.partition, key=lambda level: shares[(level, net)])
        total = shares[(args.top, net)] + shares[(partition, net)]
        ok = total <= TOTAL_PCT
        failed += 0 if ok else 1
        print(f"{'PASS' if ok else 'FAIL'} {net} total: {total:.3f}% ({args.top} and {partition}), limit {TOTAL_PCT}%")
    print(f"ir-split: {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
