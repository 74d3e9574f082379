#!/usr/bin/env python3
import argparse
import math
import re
import sys

SIDES = ("setup", "hold")
FIELDS = 16
SUMMARY = ("level", "side", "factor", "nominal", "bound", "data", "split", "unannotated", "clock_nets", "clock_spef",
           "clock_sections_written", "wires_checked", "worst_path", "coupled_nets", "coupling_fF", "rows")
READINGS = ("nominal", "bound", "data", "split")
SPEF_HEADER = ("*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
               "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")
CAP_UNITS = {"PF": 1e3, "FF": 1.0}
ORIENT_SWAPPED = {"E", "W", "FE", "FW"}
LISTED = 40


def fail(message):
    print(f"crosstalk: cannot judge: {message}", file=sys.stderr)
    sys.exit(2)


def read_lines(path, what):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read the {what} {path}: {error.strerror}")


def number(text, where):
    if text == "inf":
        return math.inf
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: '{text}' is no number")


def spef_name(text):
    return re.sub(r"\\(.)", r"\1", text)


# every line of the file must belong to a section that the check knows
def scan_spef(path, whole=True):
    section = "header"
    nets = 0
    couplings = 0
    coupling = 0.0
    total = 0.0
    scale = None
    in_net = False
    net = None
    names = {}
    owners = {}
    groups = {}
    for number_, line in enumerate(read_lines(path, "SPEF"), 1):
        where = f"{path} line {number_}"
        text = line.strip()
        if not text or text.startswith("//"):
            continue
        fields = text.split()
        keyword = fields[0]
        if section == "*CONN" and keyword in ("*I", "*P"):
            if len(fields) < 2:
                fail(f"{where}: '{text}'")
            owners[fields[1]] = net
            continue
        if keyword.startswith("*") and not re.fullmatch(r"\*\d+(:\S+)?", keyword):
            if keyword in SPEF_HEADER and section == "header":
                if keyword == "*C_UNIT":
                    if len(fields) != 3 or fields[2].upper() not in CAP_UNITS:
                        fail(f"{where}: capacitance unit '{text}'")
                    scale = float(fields[1]) * CAP_UNITS[fields[2].upper()]
                continue
            if keyword in ("*NAME_MAP", "*PORTS") and not in_net:
                section = keyword
                continue
            if keyword == "*D_NET" and not in_net:
                if len(fields) != 3:
                    fail(f"{where}: '{text}'")
                if scale is None:
                    fail(f"{where}: a net before the capacitance unit")
                total += number(fields[2], where) * scale
                nets += 1
                net = fields[1]
                in_net = True
                section = "*D_NET"
                continue
            if keyword in ("*CONN", "*CAP", "*RES") and in_net:
                section = keyword
                continue
            if keyword == "*END" and in_net:
                in_net = False
                section = "between nets"
                continue
            fail(f"{where}: section {keyword} is not read by this check")
        if section == "*NAME_MAP" and len(fields) == 2:
            names[fields[0]] = fields[1]
            continue
        if section == "*PORTS" and len(fields) >= 2:
            continue
        if section == "*RES" and len(fields) == 4:
            continue
        if section == "*CAP" and len(fields) == 3:
            continue
        if section == "*CAP" and len(fields) == 4:
            couplings += 1
            value = number(fields[3], where) * scale
            coupling += value
            groups.setdefault((net, frozenset(fields[1:3])), []).append(value)
            continue
        fail(f"{where}: unparsed line in {section}: '{text[:80]}'")
    if in_net:
        fail(f"{path} ends inside a net")
    if nets == 0:
        fail(f"{path} holds no net")
    found = {"nets": nets, "couplings": couplings, "coupling": coupling, "total": total, "pairs": {}}
    if not whole:
        return found
    if couplings == 0:
        fail(f"{path} holds no coupling capacitance")

    # Each coupling capacitance must be listed alike under both of its nets, or a net whose list
    # lacks it would be bounded without it, and would lose it when the other net is read again alone.
    def owner(node):
        return owners.get(node, node.rsplit(":", 1)[0])

    one_sided = []
    pairs = found["pairs"]
    for (net, nodes), values in groups.items():
        others = {owner(node) for node in nodes} - {net}
        if not others:
            continue
        if len(others) != 1:
            one_sided.append(f"{' '.join(sorted(nodes))} under {net}")
            continue
        other = others.pop()
        if sorted(groups.get((other, nodes), [])) != sorted(values):
            one_sided.append(f"{' '.join(sorted(nodes))} under {net}")
            continue
        key = (spef_name(names.get(net, net)), spef_name(names.get(other, other)))
        pairs[key] = pairs.get(key, 0.0) + sum(values)
    if one_sided:
        fail(f"{path}: {len(one_sided)} groups of coupling capacitances are not listed alike under both of "
             f"their nets, the first {one_sided[0]}")
    return found


def read_side(side, path):
    lines = read_lines(path, f"{side} table")
    summary = {}
    rows = {}
    for number_, line in enumerate(lines, 1):
        where = f"{path} line {number_}"
        if line.startswith("# "):
            key, _, value = line[2:].partition(" ")
            if key not in SUMMARY:
                fail(f"{where}: unknown summary '{key}'")
            if key == "worst_path":
                summary.setdefault(key, []).append(value)
            else:
                summary[key] = value
            continue
        fields = line.split("\t")
        if len(fields) != FIELDS:
            fail(f"{where}: {len(fields)} fields, not {FIELDS}")
        (net, driver, sinks, clock, coupling, capacitance, wire, bound_wire, data_wire, sink, change, data_change,
         slack, bound_slack, data_slack, endpoint) = fields
        if clock not in ("0", "1"):
            fail(f"{where}: clock flag '{clock}'")
        rows[net] = {
            "driver": driver, "sinks": int(sinks), "clock": clock == "1", "coupling": number(coupling, where),
            "capacitance": number(capacitance, where), "wire": number(wire, where),
            "bound_wire": number(bound_wire, where), "data_wire": number(data_wire, where), "sink": sink,
            "change": number(change, where), "data_change": number(data_change, where),
            "slack": number(slack, where), "bound_slack": number(bound_slack, where),
            "data_slack": number(data_slack, where), "endpoint": endpoint,
        }
    missing = [key for key in SUMMARY if key not in summary]
    if missing:
        fail(f"{path} is cut off: no {', '.join(missing)}")
    if summary["side"] != side:
        fail(f"{path} holds the {summary['side']} side, not {side}")
    if int(summary["rows"]) != len(rows):
        fail(f"{path} counts {summary['rows']} nets and lists {len(rows)}")
    for key in READINGS:
        values = summary[key].split()
        if len(values) != 3:
            fail(f"{path}: '{key}' wants worst slack, total and failing ends")
        summary[key] = (number(values[0], path), number(values[1], path), int(values[2]))
    paths = []
    for value in summary["worst_path"]:
        values = value.split()
        if len(values) != 14:
            fail(f"{path}: a worst path wants its ends and four figures in each of three readings")
        paths.append((values[0], values[1], [[number(field, path) for field in values[first:first + 4]]
                                             for first in (2, 6, 10)]))
    summary["worst_path"] = paths
    for key in ("clock_nets", "clock_sections_written"):
        summary[key] = int(summary[key])
    checked = summary["wires_checked"].split()
    if len(checked) != 2:
        fail(f"{path}: 'wires_checked' wants the clock and data nets")
    summary["wires_checked"] = tuple(int(value) for value in checked)
    summary["coupling_fF"] = number(summary["coupling_fF"], path)
    summary["factor"] = number(summary["factor"], path)
    return summary, rows


def lef_macros(paths):
    macros = {}
    for path in paths:
        name = None
        for line in read_lines(path, "LEF"):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                name = fields[1]
                macros[name] = {"size": None, "top": 0}
            elif name and fields[0] == "SIZE":
                macros[name]["size"] = (round(float(fields[1]) * 1000), round(float(fields[3]) * 1000))
            elif name and fields[0] == "LAYER":
                found = re.fullmatch(r"M(\d+)", fields[1])
                if found:
                    macros[name]["top"] = max(macros[name]["top"], int(found.group(1)))
            elif name and fields[0] == "END" and fields[1:] == [name]:
                name = None
    for name, macro in macros.items():
        if macro["size"] is None or macro["top"] == 0:
            fail(f"macro {name} has no size or no metal layer in its LEF")
    return macros


def rule_table(path, upper, lower):
    heading = f"Metal {upper} OVER {lower}"
    rows = []
    width = None
    inside = False
    for line in read_lines(path, "extraction rules"):
        text = line.strip()
        if text == heading:
            inside = True
        elif inside and text.startswith("DIST"):
            found = re.search(r"width ([\d.]+)", text)
            if not found:
                fail(f"{path}: no width under '{heading}': '{text}'")
            width = float(found.group(1))
        elif inside and text == "END DIST":
            break
        elif inside:
            fields = text.split()
            if len(fields) != 4:
                fail(f"{path}: unparsed row under '{heading}': '{text}'")
            rows.append(tuple(float(field) for field in fields[:3]))
    if not rows or width is None:
        fail(f"{path} has no table '{heading}'")
    return width, rows


# a wire over a full plane on the layer below, the largest at any spacing, in fF/um
def plate_capacitance(path, upper, lower):
    return max(ground for _, _, ground in rule_table(path, upper, lower)[1]) * 1e3


# the farthest a wire's centre can lie from a neighbour's edge and still couple, in DEF units
def coupling_reach(path, layer):
    width, rows = rule_table(path, layer, layer - 1)
    spacing = max((spacing for spacing, coupling, _ in rows if coupling > 0), default=0.0)
    return round((spacing + width / 2) * 1000)


def def_name(text):
    return text.replace("\\", "")


# wire of every net over the blocks, and beside their edges, from the routed DEF
def wires_near_blocks(path, macros, reach):
    text = "\n".join(read_lines(path, "DEF"))
    blocks = []
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)\s+\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
        if master not in macros:
            continue
        width, height = macros[master]["size"]
        if orient in ORIENT_SWAPPED:
            width, height = height, width
        blocks.append((name, master, int(x), int(y), int(x) + width, int(y) + height, macros[master]["top"]))
    found = {master for _, master, *_ in blocks}
    if found != set(macros):
        fail(f"{path} places no {', '.join(sorted(set(macros) - found))}")
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        fail(f"{path} has no NETS section")
    over = {}
    beside = {}
    for entry in text[start:end].split("\n    - ")[1:]:
        net = def_name(entry.split()[0])
        for statement in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
            for layer, x1, y1, x2, y2 in route_segments(statement, net):
                found = re.fullmatch(r"M(\d+)", layer)
                if not found:
                    fail(f"{path}: net {net} on layer {layer}")
                level = int(found.group(1))
                if level not in reach:
                    fail(f"{path}: net {net} on {layer}, which the extraction rules do not cover")
                for name, master, left, bottom, right, top, block_top in blocks:
                    if x1 == x2:
                        across, low, high = x1, left, right
                        along = min(max(y1, y2), top) - max(min(y1, y2), bottom)
                    else:
                        across, low, high = y1, bottom, top
                        along = min(max(x1, x2), right) - max(min(x1, x2), left)
                    if along <= 0:
                        continue
                    if low < across < high and level > block_top:
                        key = (net, level, block_top)
                        over[key] = over.get(key, 0) + along
                    elif (not low < across < high and level <= block_top
                          and min(abs(across - low), abs(across - high)) <= reach[level]):
                        beside[layer] = beside.get(layer, 0) + along
    return blocks, over, beside


def route_segments(statement, net):
    tokens = statement.replace(";", " ").replace("(", " ( ").replace(")", " ) ").split()
    tokens = [token for token in tokens if token not in ("+", "SHIELD")]
    if not tokens:
        fail(f"net {net} has an empty route")
    layer = tokens.pop(0)
    segments = []
    last = None
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "(":
            close = tokens.index(")", position)
            values = tokens[position + 1:close]
            if len(values) not in (2, 3):
                fail(f"net {net}: point '{' '.join(values)}'")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None and (x, y) != last:
                if x != last[0] and y != last[1]:
                    fail(f"net {net}: a diagonal wire on {layer}")
                segments.append((layer, last[0], last[1], x, y))
            last = (x, y)
            position = close + 1
        elif token == "RECT":
            values = tokens[position + 2:position + 6]
            if last is None or tokens[position + 1] != "(" or tokens[position + 6] != ")":
                fail(f"net {net}: patch '{' '.join(tokens[position:position + 7])}'")
            left, bottom, right, top = (int(value) for value in values)
            segments.append((layer, last[0] + left, last[1] + (bottom + top) // 2,
                             last[0] + right, last[1] + (bottom + top) // 2))
            position += 7
        elif token in ("TAPER", "VIRTUAL"):
            position += 1
        elif token in ("MASK", "STYLE", "TAPERRULE"):
            position += 2
        elif re.fullmatch(r"[A-Za-z_][\w\[\]]*", token) and position == len(tokens) - 1:
            position += 1
        else:
            fail(f"net {net}: unparsed route token '{token}' on {layer}")
    return segments


def signed(value):
    if value == math.inf:
        return "inf"
    return f"{value:+.2f}"


def table(headings, rows):
    widths = [max(len(str(row[column])) for row in [headings] + rows) for column in range(len(headings))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(headings, widths)).rstrip()]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines


# the DEF's own name of every routed net, by the timer's name
def def_net_names(path):
    text = "\n".join(read_lines(path, "DEF"))
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        fail(f"{path} has no NETS section")
    names = {}
    ruled = set()
    for entry in text[start:end].split("\n    - ")[1:]:
        name = entry.split()[0]
        key = spef_name(name)
        if key in names and names[key] != name:
            fail(f"{path}: nets {names[key]} and {name} have one name in the timer")
        names[key] = name
        if "+ NONDEFAULTRULE" in entry:
            ruled.add(key)
    return names, ruled


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--setup", required=True)
    parser.add_argument("--hold", required=True)
    parser.add_argument("--setup-paths", required=True)
    parser.add_argument("--hold-paths", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--block-lef", action="append", default=[])
    parser.add_argument("--rules")
    parser.add_argument("--report", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--failing-nets", required=True)
    args = parser.parse_args()

    spef = scan_spef(args.spef)
    sides = {}
    for side in SIDES:
        summary, rows = read_side(side, getattr(args, side))
        if summary["level"] != args.level:
            fail(f"the {side} table is of {summary['level']}, not {args.level}")
        # the timer's coupling, from the change of each net's wire load, must be the file's
        if abs(summary["coupling_fF"] - spef["coupling"]) > 1e-4 * spef["coupling"]:
            fail(f"the timer's coupling at {side} is {summary['coupling_fF']:.1f} fF, the file's {spef['coupling']:.1f} fF")
        # in the data-net reading a clock net has its nominal wire and a data net that of the bound
        for net, row in rows.items():
            expected = row["wire"] if row["clock"] else row["bound_wire"]
            if abs(row["data_wire"] - expected) > 1e-4 * max(1.0, expected):
                fail(f"{side}: {'clock' if row['clock'] else 'data'} net {net} has {row['data_wire']:.4f} fF of wire "
                     f"in the data-net reading, not {expected:.4f} fF")
        sides[side] = (summary, rows)
    setup_summary, setup_rows = sides["setup"]
    hold_summary, hold_rows = sides["hold"]
    if set(setup_rows) != set(hold_rows):
        fail(f"the setup and hold tables list other nets ({len(setup_rows)} and {len(hold_rows)})")
    if {net for net, row in setup_rows.items() if row["clock"]} != {net for net, row in hold_rows.items() if row["clock"]}:
        fail("the setup and hold runs find other clock nets")
    clock_files = {}
    for side in SIDES:
        clock_file = scan_spef(sides[side][0]["clock_spef"], whole=False)
        if clock_file["nets"] != sides[side][0]["clock_sections_written"]:
            fail(f"the {side} run read {clock_file['nets']} clock nets' sections and wrote "
                 f"{sides[side][0]['clock_sections_written']}")
        clock_files[side] = clock_file
    def_names, ruled_nets = def_net_names(args.def_file)

    # top wires over and beside the partitions, whose own wires the extraction does not see
    over = {}
    over_lines = []
    if args.block_lef:
        if not args.rules:
            fail("the blocks need the extraction rules")
        macros = lef_macros(args.block_lef)
        headings = {line.strip() for line in read_lines(args.rules, "extraction rules")}
        reach = {layer: coupling_reach(args.rules, layer) for layer in range(1, 10)
                 if f"Metal {layer} OVER {layer - 1}" in headings}
        blocks, lengths, beside = wires_near_blocks(args.def_file, macros, reach)
        plates = {}
        for macro in macros.values():
            plates[(macro["top"] + 1, macro["top"])] = plate_capacitance(args.rules, macro["top"] + 1, macro["top"])
        total_length = 0.0
        for (net, upper, block_top), length in lengths.items():
            if net not in setup_rows:
                fail(f"net {net} runs over a partition but the timer has no such net")
            if (upper, block_top) not in plates:
                plates[(upper, block_top)] = plate_capacitance(args.rules, upper, block_top)
            entry = over.setdefault(net, {"length": 0.0, "capacitance": 0.0})
            entry["length"] += length / 1000
            entry["capacitance"] += length / 1000 * plates[(upper, block_top)]
            total_length += length / 1000
        names = ", ".join(sorted({f"{name} ({master})" for name, master, *_ in blocks}))
        over_lines.append(f"partitions: {names}")
        for (upper, lower), plate in sorted(plates.items()):
            over_lines.append(f"M{upper} over a full M{lower} plane: {plate:.4f} fF/um (extraction rules, largest at any spacing)")
        over_lines.append(f"signal wire over the partitions: {total_length:.1f} um on {len(over)} nets")
        for net, entry in sorted(over.items()):
            for rows in (setup_rows, hold_rows):
                row = rows[net]
                # The partition's wires below may switch against the net (twice the plate for setup) or
                # with it (the plate lost for hold); the delay follows the net's own response to coupling.
                added = entry["capacitance"] * (2 if rows is setup_rows else 1)
                if row["coupling"] <= 0 or row["change"] <= 0:
                    fail(f"net {net} runs over a partition and its response to coupling is unknown")
                row["over_delay"] = added * row["change"] / row["coupling"]
                row["bound_slack"] -= row["over_delay"]
                if not row["clock"]:
                    row["data_slack"] -= row["over_delay"]
            setup = setup_rows[net]
            hold = hold_rows[net]
            slacks = (setup["bound_slack"], hold["bound_slack"]) if setup["clock"] else \
                (setup["data_slack"], hold["data_slack"])
            breaks = ", breaks timing" if min(slacks) < 0 else ""
            over_lines.append(f"  {net}: {entry['length']:.1f} um, {entry['capacitance']:.2f} fF, setup "
                              f"+{setup['over_delay']:.2f} ps, hold -{hold['over_delay']:.2f} ps, slack at the bound "
                              f"{signed(slacks[0])} / {signed(slacks[1])}{breaks}")
        parts = ", ".join(f"{layer} {length / 1000:.1f}" for layer, length in sorted(beside.items()))
        over_lines.append(f"signal wire beside a partition edge, within the rules' coupling reach, not bounded (um): "
                          f"{parts or 'none'}")
    for rows in (setup_rows, hold_rows):
        for row in rows.values():
            row.setdefault("over_delay", 0.0)

    # the verdict goes by the data nets at the bound, with the clock nets at nominal
    failing = sorted(((side, net) for side, rows in (("setup", setup_rows), ("hold", hold_rows))
                      for net, row in rows.items() if not row["clock"] and row["data_slack"] < 0),
                     key=lambda item: (sides[item[0]][1][item[1]]["data_slack"], item[1]))
    failing_nets = sorted({net for _, net in failing})
    missing = [net for net in failing_nets if net not in def_names]
    if missing:
        fail(f"{len(missing)} failing nets are not in {args.def_file}, the first {missing[0]}")

    def below(rows, key, clock=None):
        return sum(1 for row in rows.values() if row[key] < 0 and (clock is None or row["clock"] == clock))

    clock_rows = [net for net in setup_rows if setup_rows[net]["clock"]]
    coupled = [net for net in setup_rows if setup_rows[net]["coupling"] > 0]
    clock_coupled = [net for net in clock_rows if setup_rows[net]["coupling"] > 0]
    clock_coupling = sum(setup_rows[net]["coupling"] for net in clock_rows)

    lines = [f"crosstalk bound of {args.level}, mode {args.mode}, constraints {' '.join(args.sdc)}"]
    lines.append(f"parasitics {args.spef}: {spef['nets']} nets, {spef['couplings']} coupling capacitances, "
                 f"{spef['coupling']:.1f} of {spef['total']:.1f} fF ({100 * spef['coupling'] / spef['total']:.1f}%), "
                 f"each listed alike under both of its nets")
    lines.append(f"coupled nets {setup_summary['coupled_nets']}; loadless drivers without parasitics "
                 f"{setup_summary['unannotated']}")
    lines.append(f"clock nets {setup_summary['clock_nets']}, {len(clock_rows)} of them timed and {len(clock_coupled)} "
                 f"coupled, with {clock_coupling:.1f} fF of coupling ({100 * clock_coupling / spef['coupling']:.1f}% "
                 f"of the level's)")
    ruled_clock = [net for net in clock_rows if net in ruled_nets]
    lines.append(f"clock nets on a non-default rule {len(ruled_clock)}, with "
                 f"{sum(setup_rows[net]['coupling'] for net in ruled_clock):.1f} fF of coupling; nets on a rule that "
                 f"carry no clock {len(ruled_nets - set(ruled_clock))}")
    for side in SIDES:
        clock_file = clock_files[side]
        lines.append(f"clock nets' parasitics of the {side} run {sides[side][0]['clock_spef']}: {clock_file['nets']} "
                     f"nets, {clock_file['couplings']} coupling capacitances, {clock_file['coupling']:.1f} fF")
    lines.append("")

    rows = []
    for label, key, net_key in (("nominal, factor 1", "nominal", "slack"),
                                ("bound, every net at 2 / 0", "bound", "bound_slack"),
                                ("data nets at 2 / 0, clock nets at 1", "data", "data_slack"),
                                ("late 2, early 0, capture clock too", "split", None)):
        setup = setup_summary[key]
        hold = hold_summary[key]
        row = [label, signed(setup[0]), f"{setup[1]:.2f}", setup[2], signed(hold[0]), f"{hold[1]:.2f}", hold[2]]
        if key == "data":
            row.append(f"{below(setup_rows, net_key, False)} / {below(hold_rows, net_key, False)} data nets")
        elif net_key:
            row.append(f"{below(setup_rows, net_key)} / {below(hold_rows, net_key)}")
        else:
            row.append("")
        rows.append(row)
    lines += table(["", "setup WNS SS", "TNS", "failing", "hold WNS FF", "TNS", "failing", "nets below zero"], rows)
    lines.append("")
    lines.append("The verdict goes by the data nets at the bound, with every clock net at the nominal factor 1.")
    lines.append("The clock tree's coupling is bounded and not judged, because the flow has no shielding and the")
    lines.append("upper levels of the tree already run on the double-spacing non-default rule.")
    if not clock_rows:
        fail("no clock net is timed")
    for side, corner, verb in (("setup", "SS", "added"), ("hold", "FF", "lost")):
        summary, rows_of_side = sides[side]
        worst_clock = max(clock_rows, key=lambda net: (rows_of_side[net]["change"], net))
        lines.append(f"clock tree's share, {side} at {corner}: WNS {signed(summary['data'][0])} -> "
                     f"{signed(summary['bound'][0])} ps ({summary['bound'][0] - summary['data'][0]:+.2f}), failing "
                     f"ends {summary['data'][2]} -> {summary['bound'][2]}, nets below zero "
                     f"{below(rows_of_side, 'data_slack', False)} -> {below(rows_of_side, 'bound_slack')} "
                     f"({below(rows_of_side, 'bound_slack', True)} clock nets); most {verb} on a clock net "
                     f"{rows_of_side[worst_clock]['change']:.2f} ps on {worst_clock}")
    lines.append("")

    # each net in the data-net reading, as its wire shows
    checked = setup_summary["wires_checked"]
    lines.append(f"data-net reading checked by each net's wire: {checked[0]} clock nets at nominal, "
                 f"{checked[1]} data nets at the bound (setup run; hold run {hold_summary['wires_checked'][0]} and "
                 f"{hold_summary['wires_checked'][1]})")
    if clock_coupled:
        probe = max(clock_coupled, key=lambda net: (setup_rows[net]["coupling"], net))
        neighbours = {other: value for (net, other), value in spef["pairs"].items()
                      if net == probe and other in setup_rows and not setup_rows[other]["clock"]}
        probe_rows = [["clock net " + probe, setup_rows[probe]]]
        if neighbours:
            neighbour = max(neighbours, key=lambda net: (neighbours[net], net))
            probe_rows.append([f"data net {neighbour}, {neighbours[neighbour]:.2f} fF to it", setup_rows[neighbour]])
        lines += table(["wire fF at SS", "nominal", "bound", "data-net reading"],
                       [[label, f"{row['wire']:.4f}", f"{row['bound_wire']:.4f}", f"{row['data_wire']:.4f}"]
                        for label, row in probe_rows])
    lines.append("")
    if over_lines:
        lines += over_lines
        lines.append("")

    for side, corner in (("setup", "SS"), ("hold", "FF")):
        for start, end, figures in sides[side][0]["worst_path"]:
            nominal, bound, data = figures
            lines.append(f"worst {side} path of its group, data nets at the bound, {start} to {end}, in ps at {corner}")
            rows = []
            for label, column in (("start point arrival", 0), ("data path", 1), ("required", 2), ("slack", 3)):
                rows.append([label, f"{nominal[column]:.2f}", f"{bound[column]:.2f}",
                             f"{bound[column] - nominal[column]:+.2f}", f"{data[column]:.2f}",
                             f"{data[column] - nominal[column]:+.2f}"])
            lines += table(["", "nominal", "every net", "change", "data nets", "change"], rows)
            lines.append("")

    worst_added = max(coupled, key=lambda net: setup_rows[net]["change"])
    worst_lost = max(coupled, key=lambda net: hold_rows[net]["change"])
    lines.append(f"worst added delay {setup_rows[worst_added]['change']:.2f} ps on {worst_added} "
                 f"(at {setup_rows[worst_added]['sink']}, SS)")
    lines.append(f"worst lost delay {hold_rows[worst_lost]['change']:.2f} ps on {worst_lost} "
                 f"(at {hold_rows[worst_lost]['sink']}, FF)")
    lines.append("")

    def net_row(net):
        setup = setup_rows[net]
        hold = hold_rows[net]
        share = 100 * setup["coupling"] / setup["capacitance"] if setup["capacitance"] > 0 else 0.0
        return [net, f"{setup['coupling']:.2f}", f"{share:.0f}%", f"{setup['change'] + setup['over_delay']:.2f}",
                signed(setup["slack"]), signed(setup["bound_slack"]), signed(setup["data_slack"]),
                f"{hold['change'] + hold['over_delay']:.2f}", signed(hold["slack"]), signed(hold["bound_slack"]),
                signed(hold["data_slack"])]

    headings = ["net", "coupling fF", "share", "added ps", "setup slack", "every net", "data nets", "lost ps",
                "hold slack", "every net", "data nets"]
    lines.append(f"data nets where the bound breaks timing: {len(failing_nets)} "
                 f"({sum(1 for side, _ in failing if side == 'setup')} setup, "
                 f"{sum(1 for side, _ in failing if side == 'hold')} hold), "
                 f"{sum(1 for net in failing_nets if setup_rows[net]['coupling'] > 0)} of them coupled, "
                 f"listed by DEF name in {args.failing_nets}")
    if failing:
        rows = []
        for side, net in failing:
            row = sides[side][1][net]
            endpoint = row["endpoint"] or ("(the wire over a partition)" if row["over_delay"] > 0 else "")
            rows.append([side] + net_row(net) + [endpoint])
        lines += table(["side"] + headings + ["path end"], rows)
    lines.append("")
    for side, title in (("setup", "added delay at SS"), ("hold", "lost delay at FF")):
        rows_of_side = sides[side][1]
        ranked = sorted(coupled, key=lambda net: (-rows_of_side[net]["change"], net))[:LISTED]
        lines.append(f"the {LISTED} coupled nets of most {title}, clock nets marked *")
        lines += table(headings, [[("* " if rows_of_side[net]["clock"] else "") + net] + net_row(net)[1:]
                                  for net in ranked])
        lines.append("")

    broken = failing or setup_summary["data"][0] < 0 or hold_summary["data"][0] < 0
    verdict = "FAIL" if broken else "PASS"
    summary_line = (f"crosstalk {args.level}: {verdict}, data nets at the bound setup "
                    f"{signed(setup_summary['data'][0])} ps ({signed(setup_summary['nominal'][0])} nominal), hold "
                    f"{signed(hold_summary['data'][0])} ps ({signed(hold_summary['nominal'][0])} nominal), "
                    f"{len(failing_nets)} data nets below zero; every net at the bound, not judged, setup "
                    f"{signed(setup_summary['bound'][0])}, hold {signed(hold_summary['bound'][0])} ps")
    lines.append(summary_line)
    for side, path in (("setup", args.setup_paths), ("hold", args.hold_paths)):
        lines.append("")
        lines.append(f"failing {side} paths, data nets at the bound")
        lines += read_lines(path, f"{side} paths")

    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.failing_nets, "w") as handle:
        handle.write("".join(def_names[net] + "\n" for net in failing_nets))
    with open(args.nets, "w") as handle:
        handle.write("\t".join(["net", "driver", "sinks", "clock", "coupling_fF", "capacitance_fF", "share",
                                "over_partition_um", "setup_sink", "added_ps", "setup_slack_ps", "setup_bound_ps",
                                "setup_data_ps", "hold_sink", "lost_ps", "hold_slack_ps", "hold_bound_ps",
                                "hold_data_ps"]) + "\n")
        for net in sorted(coupled):
            setup = setup_rows[net]
            hold = hold_rows[net]
            handle.write("\t".join([
                net, setup["driver"], str(setup["sinks"]), str(int(setup["clock"])), f"{setup['coupling']:.4f}",
                f"{setup['capacitance']:.4f}", f"{setup['coupling'] / setup['capacitance']:.3f}",
                f"{over.get(net, {}).get('length', 0.0):.3f}", setup["sink"],
                f"{setup['change'] + setup['over_delay']:.2f}", signed(setup["slack"]), signed(setup["bound_slack"]),
                signed(setup["data_slack"]), hold["sink"], f"{hold['change'] + hold['over_delay']:.2f}",
                signed(hold["slack"]), signed(hold["bound_slack"]), signed(hold["data_slack"])]) + "\n")
    print(summary_line)
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
