#!/usr/bin/env python3
"""Pin budgets of each partition's groups, from the flat decomposition that make grade-timing writes."""
import argparse
import sys

FIELDS = ["partition", "group", "direction", "slack", "launch_offset", "launch_spread", "outside", "inside",
          "capture_offset", "rest", "uncertainty", "outside_share", "outside_limit", "partition_share",
          "partition_limit", "startpoint", "endpoint"]


def fail(message):
    print(f"grade-budgets: {message}", file=sys.stderr)
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--decomposition", required=True, help="flat_slow.decomposition of make grade-timing")
    parser.add_argument("--module", action="append", required=True, help="INSTANCE=MODULE, one per partition")
    parser.add_argument("--step", type=float, default=5.0, help="budgets are rounded to this many ps")
    args = parser.parse_args()

    modules = dict(item.split("=", 1) for item in args.module)
    try:
        lines = open(args.decomposition).read().splitlines()
    except OSError as error:
        fail(f"cannot read {args.decomposition}: {error}")
    if not lines or lines[0].split("\t") != FIELDS:
        fail(f"{args.decomposition}:1: not the decomposition's header")

    # the worst instance of each module's group and direction
    worst = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(FIELDS) or fields[0] not in modules:
            fail(f"{args.decomposition}:{number}: cannot parse: {line}")
        row = dict(zip(FIELDS, fields))
        try:
            for key in ("slack", "outside_share", "partition_share"):
                row[key] = float(row[key])
        except ValueError:
            fail(f"{args.decomposition}:{number}: cannot parse: {line}")
        key = (modules[row["partition"]], row["group"], row["direction"])
        if key not in worst or row["slack"] < worst[key]["slack"]:
            worst[key] = row
    if not worst:
        fail(f"{args.decomposition}: no path")

    # the path's slack is shared evenly between the outside and the partition
    budgets = {}
    for (module, group, direction), row in sorted(worst.items()):
        share = row["outside_share"] + row["slack"] / 2.0
        budget = args.step * round(share / args.step)
        if row["slack"] >= 0 and budget < row["outside_share"]:
            budget += args.step
        budgets.setdefault(module, {}).setdefault(group, {})[direction] = budget
        print(f"# {module} {group} {direction}: outside {row['outside_share']:.1f}, partition "
              f"{row['partition_share']:.1f}, slack {row['slack']:+.1f} -> {budget:.0f} ps")
    for module, groups in budgets.items():
        for group, sides in groups.items():
            if set(sides) != {"input", "output"}:
                sides.setdefault("input", sides.get("output"))
                sides.setdefault("output", sides.get("input"))
            print(f"{module} {group} {sides['input']:.0f} {sides['output']:.0f}")


if __name__ == "__main__":
    main()
