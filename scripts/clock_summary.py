#!/usr/bin/env python3
"""Clock figures of a level's final layout at each corner, from the flow's own reports.

From STAGE.clock.rpt: each clock's mean insertion delay, the spread of its registers' arrival and
the skew that the timer reports with clock gates and macros. From STAGE.CORNER.setup.rpt and
STAGE.CORNER.hold.rpt: the worst path's end points, the clock arrival at its launching and its
capturing register, and its slack. A missing report or a line that does not parse fails the run.

    clock_summary.py --dir LEVEL_DIR [--stage final] [--out REPORT]
"""
import argparse
import os
import re
import sys

CLOCK_LINE = re.compile(r"^(\S+)\s+(\S+)\s+mean insertion\s+(-?[\d.]+) ps\s+register spread\s+(-?[\d.]+) ps"
                        r"\s+skew with gates\s+(-?[\d.]+) ps$")


def fail(message):
    print(f"clock_summary: {message}", file=sys.stderr)
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        fail(f"no report {path}")
    with open(path) as handle:
        return handle.read()


def clock_rows(path):
    rows = []
    for line in read(path).splitlines():
        if "mean insertion" in line and not line.startswith("clocks "):
            match = CLOCK_LINE.match(line.strip())
            if not match:
                fail(f"{path}: cannot parse '{line.strip()}'")
            rows.append(match.groups())
    if not rows:
        fail(f"{path}: no clock lines")
    return rows


def worst_path(path):
    """The first path of a timer report: start, end, launch and capture clock arrival, slack."""
    text = read(path)
    block = text.split("\n\n\n")[0]
    start = re.search(r"^Startpoint: (\S+)", block, re.M)
    end = re.search(r"^Endpoint: (\S+)", block, re.M)
    arrivals = re.findall(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock network delay", block, re.M)
    slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
    if not (start and end and slack) or len(arrivals) != 2:
        fail(f"{path}: no complete first path")
    return start.group(1), end.group(1), float(arrivals[0][0]), float(arrivals[1][0]), float(slack.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--dir", required=True)
    parser.add_argument("--stage", default="final")
    parser.add_argument("--out")
    args = parser.parse_args()
    stem = os.path.join(args.dir, args.stage)
    lines = [f"clock figures of {stem}"]
    corners = []
    for corner, clock, mean, spread, skew in clock_rows(stem + ".clock.rpt"):
        lines.append(f"{corner:<6} {clock:<9} mean insertion {mean:>6} ps  register spread {spread:>5} ps  "
                     f"skew with gates and macros {skew:>6} ps")
        if corner not in corners:
            corners.append(corner)
    for corner in corners:
        for check in ("setup", "hold"):
            start, end, launch, capture, slack = worst_path(f"{stem}.{corner}.{check}.rpt")
            lines.append(f"{corner:<6} worst {check:<5} {slack:+7.1f} ps  clock at launch {launch:6.1f} ps, "
                         f"at capture {capture:6.1f} ps  ({start} -> {end})")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
