#!/usr/bin/env python3
"""Hold buffers of a level by the path that they pad, from hold_paths.tcl's tables of three modes.

Each buffer's path is named from the flow's own constraints, under which the buffer went in: a
scan hop ends at a scan input (SI) and starts at a register, every other path is functional.
The sign-off modes func and shift tell which of them times the same path. The skew of a path is
the capture clock's arrival at its end register less the launch clock's at its start register.
A missing or cut-off table, a line that does not parse, a buffer that one mode lacks, or one that
the flow's own constraints do not time fails the run.

    hold_paths.py --table flow=TABLE --table func=TABLE --table shift=TABLE [--out REPORT] [--list TABLE]
"""
import argparse
import collections
import statistics
import sys

MODES = ("flow", "func", "shift")
FIELDS = 10
SRAM_PINS = ("addr_in", "wd_in", "we_in", "ce_in", "w_mask_in")
SKEW_BINS = [(-1e9, -10), (-10, 0), (0, 10), (10, 20), (20, 30), (30, 1e9)]
SKEW_LABELS = ["< -10", "-10..0", "0..10", "10..20", "20..30", ">= 30"]


def fail(message):
    print(f"hold_paths: {message}", file=sys.stderr)
    sys.exit(1)


def number(text, where, blank=False):
    if blank and text == "":
        return None
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: '{text}' is no number")


def read_table(mode, path):
    try:
        with open(path) as handle:
            lines = [line.rstrip("\n") for line in handle]
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines or not lines[0].startswith("mode\t"):
        fail(f"{path} does not open with its mode")
    head = lines[0].split("\t")
    if len(head) != 3 or head[1] != mode:
        fail(f"{path} holds mode '{head[1] if len(head) > 1 else ''}', not {mode}")
    if len(lines) < 2 or not lines[-1].startswith("buffers\t"):
        fail(f"{path} is cut off: no count at its end")
    count = number(lines[-1].split("\t")[1], f"{path} count")
    rows = {}
    for number_, line in enumerate(lines[1:-1], 2):
        where = f"{path} line {number_}"
        fields = line.split("\t")
        if len(fields) != FIELDS:
            fail(f"{where}: {len(fields)} fields, not {FIELDS}")
        name, corner, slack, start, end, launch, capture, padding, buffers, scan = fields
        if scan not in ("0", "1"):
            fail(f"{where}: scan flag '{scan}'")
        if corner == "untimed":
            if any((slack, start, end, launch, capture, padding, buffers)):
                fail(f"{where}: an untimed buffer with a path")
            rows[name] = {"timed": False, "scan_net": scan == "1"}
            continue
        if not (start and end and buffers.isdigit()):
            fail(f"{where}: no complete path")
        rows[name] = {
            "timed": True, "corner": corner, "slack": number(slack, where), "start": start, "end": end,
            "launch": number(launch, where, blank=True), "capture": number(capture, where, blank=True),
            "padding": number(padding, where), "buffers": int(buffers), "scan_net": scan == "1",
        }
    if len(rows) != count:
        fail(f"{path} counts {count:.0f} buffers and lists {len(rows)}")
    return head[2], rows


def path_end(pin):
    if "/" not in pin:
        return "output port"
    name = pin.rsplit("/", 1)[1]
    if name == "SI":
        return "scan input"
    if name == "D":
        return "register data"
    if name.split("[")[0] in SRAM_PINS:
        return "SRAM input"
    if name in ("ENA", "SE"):
        return "clock gate enable"
    return f"pin {name}"


def kind_of(row):
    if path_end(row["end"]) != "scan input":
        return "functional"
    return "scan hop" if "/" in row["start"] else "scan port"


def skew_of(row):
    if row["launch"] is None or row["capture"] is None:
        return None
    return row["capture"] - row["launch"]


def timed_in(name, tables):
    modes = [mode for mode in ("func", "shift") if tables[mode][name]["timed"]]
    return ", ".join(modes) if modes else "flow only"


def by_end(rows):
    """One row for each path end, the one of least slack."""
    ends = {}
    for row in sorted(rows, key=lambda row: (row["slack"], row["start"])):
        ends.setdefault(row["end"], row)
    return ends


def buffer_order(name):
    return int(name[4:]) if name[4:].isdigit() else 0, name


def spread(values):
    if not values:
        return "-"
    return f"{statistics.median(values):+6.1f} ({min(values):+.1f} to {max(values):+.1f})"


def worst(values):
    return f"{min(values):+6.1f}" if values else "     -"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--table", action="append", default=[], help="MODE=TABLE, once for each mode")
    parser.add_argument("--out")
    parser.add_argument("--list", help="the joined table, one line a buffer")
    args = parser.parse_args()

    paths = {}
    for item in args.table:
        mode, _, path = item.partition("=")
        if mode not in MODES or not path:
            fail(f"--table takes MODE=TABLE with a mode of {', '.join(MODES)}, not {item}")
        paths[mode] = path
    missing = [mode for mode in MODES if mode not in paths]
    if missing:
        fail(f"no table of mode {', '.join(missing)}")
    tables = {}
    levels = set()
    for mode in MODES:
        level, tables[mode] = read_table(mode, paths[mode])
        levels.add(level)
    if len(levels) != 1:
        fail(f"the tables are of several levels: {', '.join(sorted(levels))}")
    names = sorted(tables["flow"], key=buffer_order)
    for mode in ("func", "shift"):
        for name in sorted(set(names) ^ set(tables[mode])):
            where = "flow" if name in tables["flow"] else mode
            other = mode if name in tables["flow"] else "flow"
            fail(f"{name} is in the {where} table but not in the {other} table")
    for name in names:
        if not tables["flow"][name]["timed"]:
            fail(f"{name}: no hold path through it under the flow's own constraints, which put it in")

    groups = collections.defaultdict(list)
    for name in names:
        row = tables["flow"][name]
        groups[(kind_of(row), path_end(row["end"]), timed_in(name, tables))].append(name)

    level = levels.pop()
    scan_nets = sum(tables["flow"][name]["scan_net"] for name in names)
    lines = [f"hold buffers of {level}: {len(names)}, each on the tightest hold path through it, at its worst corner",
             f"on nets that feed a scan input: {scan_nets}",
             "",
             f"{'kind':<11} {'path end':<18} {'timed in':<12} {'buffers':>7} {'paths':>6} {'padding':>8}  "
             f"{'skew, median (min to max)':<28} worst slack flow / func / shift"]
    order = sorted(groups, key=lambda key: (-len(groups[key]), key))
    for key in order:
        members = groups[key]
        rows = [tables["flow"][name] for name in members]
        ends = by_end(rows)
        skews = [skew_of(row) for row in ends.values() if skew_of(row) is not None]
        padding = statistics.median(row["padding"] for row in ends.values())
        slacks = [worst([tables[mode][name]["slack"] for name in members if tables[mode][name]["timed"]])
                  for mode in MODES]
        lines.append(f"{key[0]:<11} {key[1]:<18} {key[2]:<12} {len(members):>7} {len(ends):>6} {padding:6.1f} ps  "
                     f"{spread(skews) + ' ps':<28} {' / '.join(slacks)} ps")
    lines.append(f"{'in all':<43} {len(names):>7} "
                 f"{len({tables['flow'][name]['end'] for name in names}):>6}")

    lines += ["", "paths by skew, capture less launch clock arrival in ps (paths from a port have none)",
              f"{'kind':<11} " + " ".join(f"{label:>7}" for label in SKEW_LABELS)]
    for kind in ("scan hop", "functional"):
        ends = by_end([tables["flow"][name] for name in names if kind_of(tables["flow"][name]) == kind])
        skews = [skew_of(row) for row in ends.values() if skew_of(row) is not None]
        counts = [sum(low <= skew < high for skew in skews) for low, high in SKEW_BINS]
        lines.append(f"{kind:<11} " + " ".join(f"{count:>7}" for count in counts))

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    if args.list:
        with open(args.list, "w") as handle:
            handle.write("buffer\tkind\tpath end\ttimed in\tcorner\tslack\tstart\tend\tlaunch\tcapture\tpadding\n")
            for name in names:
                row = tables["flow"][name]
                handle.write("\t".join([name, kind_of(row), path_end(row["end"]), timed_in(name, tables),
                                        row["corner"], f"{row['slack']:.1f}", row["start"], row["end"],
                                        "" if row["launch"] is None else f"{row['launch']:.1f}",
                                        "" if row["capture"] is None else f"{row['capture']:.1f}",
                                        f"{row['padding']:.1f}"]) + "\n")


if __name__ == "__main__":
    main()
