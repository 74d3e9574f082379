#!/usr/bin/env python3
"""Failing endpoints of the grade's timing sessions, sorted into classes by their start and end points."""

import argparse
import pathlib
import re
import sys

CORNERS = {"setup": "slow", "hold": "fast"}
CORNER_NAMES = {"setup": "SS", "hold": "FF"}

CLASSES = [
    ("decoder", "SRAM read into the decoders"),
    ("switch", "switch credit to grant"),
    ("pe_loop", "PE intersect and advance"),
    ("psum", "psum read, add and write"),
    ("partition_ports", "partition ports"),
    ("across_top", "across the top"),
    ("mesh", "mesh ports"),
    ("fabric", "fabric ports"),
    ("axi", "AXI4-Lite ports"),
    ("other", "other"),
]

LOOP_REGISTERS = ("weight_slot_q", "act_slot_q", "weight_count_q", "act_count_q", "weight_marker_q",
                  "act_marker_q", "weight_done_q", "act_done_q", "half_q")
DECODER = re.compile(r"(^|\.)(u_decoder|u_act_decoder)\.")
QUEUE_READER = re.compile(r"(^|\.)(u_queue|u_act_queue)\.gen_reader\[\d+\]\.(\w+)\[")
PE_REGISTER = re.compile(r"(^|\.)u_pe\.(\w+)")

SUMMARY_ROW = re.compile(r"^(\S+) \(([^)]*)\)\s+(\S+) \(([^)]*)\)\s+(-?\d+\.\d+)$")
HEADER = re.compile(r"^endpoints: (\d+) with slack up to (-?[\d.]+) ps, (\d+) failing$")
SLACK_LINE = re.compile(r"^FLAT func (slow|fast): setup (-?[\d.]+) ps \(total (-?[\d.]+)\), hold (-?[\d.]+) ps "
                        r"\(total (-?[\d.]+)\)$")
COUNT_LINE = re.compile(r"^FLAT func (slow|fast): failing endpoints, setup (\d+), hold (\d+)$")


class ReportError(Exception):
    pass


def register(pin):
    """The register or port behind a pin name, without the pin."""
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def split_partition(name, partitions):
    """The partition instance that holds a name in the flat design, and the name inside it."""
    head, _, rest = name.partition("/")
    if rest and head in partitions:
        return head, rest
    return "", name


def tile_port_class(name):
    for prefix, label in (("mesh_", "mesh"), ("fab_", "fabric"), ("axi_", "axi")):
        if name.startswith(prefix):
            return label
    return "other"


def inner_class(start, end):
    """The class of a path inside one level, by the registers at its ends."""
    start_register = register(start)
    end_register = register(end)
    if ".u_sram.u_macro" in start_register and DECODER.search(end_register):
        return "decoder"
    start_decoder = DECODER.search(start_register)
    end_decoder = DECODER.search(end_register)
    if start_decoder and end_decoder and start_register[:start_decoder.end()] == end_register[:end_decoder.end()]:
        return "decoder"
    queue = QUEUE_READER.search(start_register)
    if (queue and queue.group(3) == "credits_q") or re.search(r"(^|\.)u_switch\.", start_register):
        return "switch"
    pe = PE_REGISTER.search(start_register)
    if pe and pe.group(2) in LOOP_REGISTERS:
        return "pe_loop"
    if queue and queue.group(3) in ("head_q", "count_q") and PE_REGISTER.search(end_register):
        return "pe_loop"
    if re.search(r"(^|\.)u_psum\.", end_register):
        return "psum"
    return "other"


def classify(session, start, start_cell, end, end_cell, partitions, modules):
    if session in modules:
        ports = start_cell in ("input", "output") or end_cell in ("input", "output")
        return "partition_ports" if ports else inner_class(start, end)
    for name, cell in ((start, start_cell), (end, end_cell)):
        if cell in ("input", "output"):
            return tile_port_class(name)

    # in the tile's own timing a partition's pins stand for its views
    start_part, start_inner = split_partition(start, partitions)
    end_part, end_inner = split_partition(end, partitions)
    if start_part != end_part:
        return "across_top"
    return inner_class(start_inner, end_inner)


def read_ends(path, check):
    if not path.is_file():
        raise ReportError(f"no report {path}")
    lines = path.read_text().splitlines()
    if not lines:
        raise ReportError(f"{path} is empty")
    header = HEADER.match(lines[0])
    if not header:
        raise ReportError(f"{path}:1: no endpoint count: {lines[0]}")
    listed, window, failing = int(header.group(1)), float(header.group(2)), int(header.group(3))
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip() or re.match(r"^(Startpoint\s+Endpoint\s+Slack|-+)$", line):
            continue
        match = SUMMARY_ROW.match(line)
        if not match:
            raise ReportError(f"{path}:{number}: cannot parse: {line}")
        start, start_cell, end, end_cell, slack = match.groups()
        slack = float(slack)
        if slack > window + 0.001:
            raise ReportError(f"{path}:{number}: slack {slack} beyond the report's {window} ps")
        rows.append((start, start_cell, end, end_cell, slack))
    if len(rows) != listed:
        raise ReportError(f"{path}: {len(rows)} rows against the {listed} endpoints of its header")
    counted = sum(1 for row in rows if row[4] < 0)
    if counted != failing:
        raise ReportError(f"{path}: {counted} failing rows against the {failing} of its header")
    if failing != check:
        raise ReportError(f"{path}: {failing} failing endpoints against the {check} that the session printed")
    return rows, window


def read_log(path, corner):
    if not path.is_file():
        raise ReportError(f"no log {path}")
    slack = counts = None
    for line in path.read_text().splitlines():
        match = SLACK_LINE.match(line)
        if match and match.group(1) == corner:
            slack = [float(value) for value in match.groups()[1:]]
        match = COUNT_LINE.match(line)
        if match and match.group(1) == corner:
            counts = [int(match.group(2)), int(match.group(3))]
    if slack is None or counts is None:
        raise ReportError(f"{path}: no slack or endpoint count")
    return slack, counts


def read_partitions(path):
    """Partition instances and their modules from the top's netlist."""
    if not path.is_file():
        raise ReportError(f"no netlist {path}")
    found = {}
    for line in path.read_text().splitlines():
        match = re.match(r"^\s*(pec_cluster|pec_router)\s+(\S+)\s*\(", line)
        if match:
            found[match.group(2)] = match.group(1)
    if not found:
        raise ReportError(f"{path}: no partition instance")
    return found


def fmt(value):
    return f"{value:+.1f}" if value is not None else "-"


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines


def pattern(name):
    name = re.sub(r"\[\d+\]", "[]", name)
    return re.sub(r"\$_\w+", "", name)


DECOMPOSITION_FIELDS = ["partition", "group", "direction", "slack", "launch_offset", "launch_spread", "outside",
                        "inside", "capture_offset", "rest", "uncertainty", "outside_share", "outside_limit",
                        "partition_share", "partition_limit", "startpoint", "endpoint"]


def decomposition(path, partitions):
    """The flat paths through each partition's pin groups, the worst instance of each group first."""
    if not path.is_file():
        raise ReportError(f"no report {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != DECOMPOSITION_FIELDS:
        raise ReportError(f"{path}:1: not the decomposition's header")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(DECOMPOSITION_FIELDS) or fields[0] not in partitions:
            raise ReportError(f"{path}:{number}: cannot parse: {line}")
        row = dict(zip(DECOMPOSITION_FIELDS, fields))
        try:
            for key in DECOMPOSITION_FIELDS[3:15]:
                row[key] = float(row[key])
        except ValueError:
            raise ReportError(f"{path}:{number}: cannot parse: {line}") from None
        row["module"] = partitions[row["partition"]]
        rows.append(row)
    if not rows:
        raise ReportError(f"{path}: no path")
    worst = {}
    for row in rows:
        key = (row["module"], row["group"], row["direction"])
        if key not in worst or row["slack"] < worst[key]["slack"]:
            worst[key] = row
    header = ["partition", "group", "dir", "instance", "slack", "launch-mean", "late-mid", "outside", "inside",
              "capture-mean", "rest", "outside share", "partition share"]
    out = ["", "flat at SS, the worst path through each pin group, in ps; the outside share is held to the input or",
           "output budget, the partition's share to the period less the uncertainty and the budget:"]
    body = []
    for key in sorted(worst):
        row = worst[key]
        body.append([row["module"], row["group"], row["direction"][:2] if row["direction"] == "input" else "out",
                     row["partition"], fmt(row["slack"]), fmt(row["launch_offset"]), f"{row['launch_spread']:.1f}",
                     f"{row['outside']:.1f}",
                     f"{row['inside']:.1f}", fmt(row["capture_offset"]), f"{row['rest']:.1f}",
                     f"{row['outside_share']:.1f} / {row['outside_limit']:.0f}",
                     f"{row['partition_share']:.1f} / {row['partition_limit']:.0f}"])
    out += table(header, body)
    out.append("paths:")
    for key in sorted(worst):
        row = worst[key]
        out.append(f"  {row['partition']} {row['group']} {row['direction']}: {row['startpoint']} -> {row['endpoint']}")
    out.append("every instance:")
    out += [f"  {row['partition']:<11} {row['group']:<8} {row['direction']:<7} {fmt(row['slack']):>7}  "
            f"{row['startpoint']} -> {row['endpoint']}" for row in rows]
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, type=pathlib.Path, help="folder of the timing sessions")
    parser.add_argument("--sessions", required=True, nargs="+", help="session names, partitions first")
    parser.add_argument("--partitions", nargs="+", default=["pec_cluster", "pec_router"])
    parser.add_argument("--top-netlist", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    out = []
    try:
        partitions = read_partitions(args.top_netlist)
        summary = []
        for session in args.sessions:
            results = {}
            for check, corner in CORNERS.items():
                (setup, setup_total, hold, hold_total), (setup_count, hold_count) = read_log(
                    args.dir / f"{session}_{corner}.log", corner)
                printed = setup_count if check == "setup" else hold_count
                rows, window = read_ends(args.dir / f"{session}_{corner}.{check}_ends", printed)
                worst = setup if check == "setup" else hold
                total = setup_total if check == "setup" else hold_total
                results[check] = (worst, total, printed, rows, window)
            summary.append([session,
                            fmt(results["setup"][0]), f"{results['setup'][1]:.1f}", results["setup"][2],
                            fmt(results["hold"][0]), f"{results['hold'][1]:.1f}", results["hold"][2]])

            for check, (worst, total, failing, rows, window) in results.items():
                classes = {key: [] for key, _ in CLASSES}
                for start, start_cell, end, end_cell, slack in rows:
                    key = classify(session, start, start_cell, end, end_cell, partitions, args.partitions)
                    classes[key].append((slack, start, end))
                out.append("")
                out.append(f"{session}, {check} at {CORNER_NAMES[check]}: {failing} failing endpoints, "
                           f"worst {fmt(worst)} ps, total {total:.1f} ps")
                lines = []
                for key, label in CLASSES:
                    members = sorted(classes[key])
                    if not members:
                        continue
                    failed = sum(1 for member in members if member[0] < 0)
                    slack, start, end = members[0]
                    lines.append([label, failed, len(members) - failed, fmt(slack), f"{start} -> {end}"])
                if lines:
                    out += table(["class", "failing", f"passing within {window:g} ps", "worst", "worst path"], lines)
                else:
                    out.append("no endpoint fails")
                others = sorted(member for member in classes["other"] if member[0] < 0)
                if others:
                    groups = {}
                    for slack, start, end in others:
                        key = (pattern(register(start)), pattern(register(end)))
                        groups.setdefault(key, []).append(slack)
                    out.append(f"other, by registers ({len(others)} endpoints):")
                    for (start, end), slacks in sorted(groups.items(), key=lambda item: min(item[1])):
                        out.append(f"  {len(slacks):5d}  {fmt(min(slacks)):>7}  {start} -> {end}")
                    out.append("other, every endpoint:")
                    out += [f"  {fmt(slack):>7}  {start} -> {end}" for slack, start, end in others]

        for session in args.sessions:
            arrivals = args.dir / f"{session}_slow.arrivals"
            if not arrivals.is_file():
                raise ReportError(f"no report {arrivals}")
            if session in args.partitions:
                out += ["", f"{session} alone at SS, clock arrivals of the port registers against the mean:"]
                out += arrivals.read_text().splitlines()
        if "flat" in args.sessions:
            out += decomposition(args.dir / "flat_slow.decomposition", partitions)
            for corner, name in (("slow", "SS"), ("fast", "FF")):
                ports = args.dir / f"flat_{corner}.ports"
                if not ports.is_file():
                    raise ReportError(f"no report {ports}")
                lines = ports.read_text().splitlines()
                if not lines or not lines[0].startswith("top registers: "):
                    raise ReportError(f"{ports}:1: not the port registers' report")
                out += ["", f"flat at {name}, the top's registers against each partition's port registers:"] + lines

        head = table(["session", "setup WNS", "setup TNS", "setup failing", "hold WNS", "hold TNS", "hold failing"],
                     summary)
        out = ["setup at SS, hold at FF, in ps"] + head + out
    except ReportError as error:
        print(f"grade-classes: {error}", file=sys.stderr)
        return 1

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(out) + "\n")
    print("\n".join(out[:len(args.sessions) + 3]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
