#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

PORT_SIDES = ("n", "e", "s", "w")
INPUT_GROUPS = ("write_ptr", "read_ptr", "switch_ptr", "entries", "request_q")
OUTPUT_GROUPS = ("select_q", "owner", "u_arbiter", "out_flit", "path cells")
FLIT_WIDTH = 75
CLUSTERS = 4
GB_INPUT = 4
GB_OUTPUT = 8
NEIGHBOURS = 3


def fail(message):
    print(f"crosstalk-cause: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_text(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read the {what} {path}: {error.strerror}")


def family(instance):
    name = re.sub(r"\$_.*$", "", instance)
    return re.sub(r"\[\d+\]$", "", name)


def is_register(instance):
    return "$_" in instance


# table with columns padded to their widest cell
def table(header, rows, right=()):
    cells = [list(header)] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    lines = []
    for row in cells:
        parts = [cell.rjust(widths[column]) if column in right else cell.ljust(widths[column])
                 for column, cell in enumerate(row)]
        lines.append("  ".join(parts).rstrip())
    return lines


# LEF: layer directions and pitches, macro sizes
def read_lef_layers(path):
    layers = {}
    order = []
    name = None
    for line in read_text(path, "technology LEF").splitlines():
        fields = line.split()
        if len(fields) == 2 and line.startswith("LAYER "):
            name = fields[1]
            layers[name] = {}
        elif name and fields[:1] == ["END"] and fields[1:2] == [name]:
            name = None
        elif name and fields[:1] == ["TYPE"]:
            layers[name]["type"] = fields[1]
            if fields[1] == "ROUTING":
                order.append(name)
        elif name and fields[:1] == ["DIRECTION"]:
            layers[name]["direction"] = fields[1]
    routing = [(layer, layers[layer].get("direction")) for layer in order]
    if not routing or any(direction not in ("HORIZONTAL", "VERTICAL") for _, direction in routing):
        fail(f"{path}: no routing layers with a direction")
    return dict(routing), order


def read_lef_macros(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in read_text(path, "macro LEF").splitlines():
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                name = fields[1]
            elif name and fields[:1] == ["SIZE"]:
                sizes[name] = (float(fields[1]), float(fields[3]))
        if not sizes:
            fail(f"{path}: no macro size")
    return sizes


# DEF: outline, tracks, components, pins, power stripes and routed nets
def def_statements(text, start, end_keyword):
    body = text[start:text.index(end_keyword, start)]
    return [statement.strip() for statement in body.split(";")[1:] if statement.strip()]


def read_def(path):
    text = read_text(path, "DEF")
    if not re.search(r"^END DESIGN\s*$", text, re.M):
        fail(f"{path}: the file ends before END DESIGN, so it is cut short")
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match:
        fail(f"{path}: no UNITS DISTANCE MICRONS line")
    unit = float(match.group(1))
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not match:
        fail(f"{path}: no rectangular DIEAREA")
    die = tuple(int(value) / unit for value in match.groups())

    tracks = {}
    for axis, start, count, step, layer in re.findall(
            r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text, re.M):
        positions = tracks.setdefault((layer, axis), set())
        positions.update(int(start) + index * int(step) for index in range(int(count)))
    if not tracks:
        fail(f"{path}: no TRACKS lines")

    sections = {}
    for keyword in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        match = re.search(rf"^{keyword} (\d+) ;", text, re.M)
        if not match:
            fail(f"{path}: no {keyword} section")
        end = f"\nEND {keyword}"
        if end not in text[match.start():]:
            fail(f"{path}: the {keyword} section has no END line")
        statements = def_statements(text, match.start(), end)
        if len(statements) != int(match.group(1)):
            fail(f"{path}: {keyword} declares {match.group(1)} entries and holds {len(statements)}")
        sections[keyword] = statements

    components = {}
    for statement in sections["COMPONENTS"]:
        match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement, re.S)
        if not match:
            if "UNPLACED" in statement:
                continue
            fail(f"{path}: cannot parse the component '{statement[:80]}'")
        name, cell, x, y, orient = match.groups()
        components[plain(name)] = (cell, int(x) / unit, int(y) / unit, orient)

    pins = {}
    for statement in sections["PINS"]:
        match = re.match(r"- (\S+) \+ NET (\S+)", statement)
        if not match:
            fail(f"{path}: cannot parse the pin '{statement[:80]}'")
        if "+ USE POWER" in statement or "+ USE GROUND" in statement:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        layer = re.search(r"\+ LAYER (\S+)", statement)
        if not place or not layer:
            fail(f"{path}: the pin {match.group(1)} has no placed shape")
        pins[plain(match.group(1))] = (int(place.group(1)) / unit, int(place.group(2)) / unit, layer.group(1),
                                       plain(match.group(2)))

    stripes = []
    for statement in sections["SPECIALNETS"]:
        for layer, width, points in re.findall(
                r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE \S+ ((?:\( [-\d*]+ [-\d*]+(?: -?\d+)? \) ?)+)", statement):
            segments = path_segments(points, unit, layer)
            stripes.extend((layer, int(width) / unit) + segment for segment in segments)

    nets = {}
    pin_nets = {}
    for statement in sections["NETS"]:
        match = re.match(r"- (\S+)", statement)
        if not match:
            fail(f"{path}: cannot parse the net '{statement[:80]}'")
        name = plain(match.group(1))
        head = statement.split("+", 1)[0]
        connections = [(plain(instance), pin) for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        segments = []
        routed = statement.find("+ ROUTED")
        if routed >= 0:
            wiring = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW\b", statement[routed:])
            for part in wiring[1:]:
                part = part.split("+", 1)[0]
                fields = re.match(r"\s*(\S+)\s+(.*)", part, re.S)
                if not fields:
                    fail(f"{path}: net {name}: cannot parse the wire '{part.strip()[:60]}'")
                points = re.split(r"\bRECT\b|\bVIRTUAL\b", fields.group(2))[0]
                segments.extend((fields.group(1),) + segment for segment in path_segments(points, unit, name))
        nets[name] = {"connections": connections, "segments": segments}
        for instance, pin in connections:
            pin_nets[(instance, pin)] = name
    return {"unit": unit, "die": die, "tracks": tracks, "components": components, "pins": pins,
            "stripes": stripes, "nets": nets, "pin_nets": pin_nets}


def path_segments(text, unit, owner):
    points = re.findall(r"\( ([-\d*]+) ([-\d*]+)(?: -?\d+)? \)", text)
    segments = []
    previous = None
    for x, y in points:
        if previous is None:
            if "*" in (x, y):
                fail(f"{owner}: a wire starts with '*'")
            current = (int(x), int(y))
        else:
            current = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
            segments.append((previous[0] / unit, previous[1] / unit, current[0] / unit, current[1] / unit))
        previous = current
    return segments


def layer_lengths(segments):
    lengths = {}
    for layer, x1, y1, x2, y2 in segments:
        lengths[layer] = lengths.get(layer, 0.0) + abs(x2 - x1) + abs(y2 - y1)
    return lengths


def clipped(x1, y1, x2, y2, box):
    left, bottom, right, top = box
    if x1 == x2:
        if not left <= x1 < right:
            return 0.0
        low, high = sorted((y1, y2))
        return max(0.0, min(high, top) - max(low, bottom))
    if y1 == y2:
        if not bottom <= y1 < top:
            return 0.0
        low, high = sorted((x1, x2))
        return max(0.0, min(high, right) - max(low, left))
    return 0.0


# SPEF: total and coupling capacitance of every net, neighbours of the nets asked for
def read_spef(path, wanted, pin_nets):
    text = read_text(path, "SPEF")
    match = re.search(r"^\*C_UNIT ([\d.]+) (PF|FF)\s*$", text, re.M)
    if not match:
        fail(f"{path}: no *C_UNIT line")
    scale = float(match.group(1)) * (1000.0 if match.group(2) == "PF" else 1.0)
    start = text.find("*NAME_MAP")
    first_net = text.find("\n*D_NET")
    if start < 0 or first_net < 0:
        fail(f"{path}: no *NAME_MAP or no *D_NET section")
    names = {}
    ports = text.find("\n*PORTS", start, first_net)
    for line in text[start:first_net if ports < 0 else ports].splitlines()[1:]:
        fields = line.split()
        if len(fields) == 2 and fields[0].startswith("*"):
            names[fields[0]] = plain(fields[1])
        elif fields:
            fail(f"{path}: cannot parse the name map line '{line}'")
    if not names:
        fail(f"{path}: an empty name map")
    totals = {}
    coupling = {}
    neighbours = {}
    pending = []
    net = None
    section = None
    for line in text[first_net + 1:].splitlines():
        fields = line.split()
        if not fields:
            continue
        keyword = fields[0]
        if keyword == "*D_NET":
            if len(fields) != 3:
                fail(f"{path}: cannot parse '{line}'")
            net = names.get(fields[1], plain(fields[1]))
            totals[net] = float(fields[2]) * scale
            coupling[net] = 0.0
            section = None
        elif keyword in ("*CONN", "*CAP", "*RES", "*INDUC"):
            section = keyword
        elif keyword == "*END":
            net = None
            section = None
        elif section == "*CAP" and net is not None:
            if len(fields) == 4:
                value = float(fields[3]) * scale
                coupling[net] += value
                if net in wanted:
                    pending.append((net, fields[2], value))
            elif len(fields) != 3:
                fail(f"{path}: net {net}: cannot parse the capacitance '{line}'")
        elif section in ("*CONN", "*RES", "*INDUC") and net is not None:
            continue
        else:
            fail(f"{path}: cannot parse '{line}' after the first *D_NET")
    if not totals:
        fail(f"{path}: no nets")

    # a coupling node is an inner node of a net or a pin, which the DEF maps to its net
    for net, node, value in pending:
        owner, _, pin = node.partition(":")
        other = names.get(owner, plain(owner))
        if other not in totals:
            other = pin_nets.get((other, pin))
        if other is None:
            fail(f"{path}: net {net}: the coupling node {node} names neither a net nor a pin of one")
        neighbours.setdefault(net, {})
        neighbours[net][other] = neighbours[net].get(other, 0.0) + value
    return totals, coupling, neighbours


# the bound's setup table, one row a net
TABLE_FIELDS = ("net", "driver", "sinks", "clock", "coupling", "capacitance", "wire", "bound_wire", "data_wire",
                "sink", "added", "data_added", "slack", "bound_slack", "data_slack", "endpoint")


def read_bound_table(path):
    rows = {}
    for number, line in enumerate(read_text(path, "bound table").splitlines(), 1):
        if line.startswith("# "):
            continue
        fields = line.split("\t")
        if len(fields) != len(TABLE_FIELDS):
            fail(f"{path}:{number}: {len(fields)} fields, not {len(TABLE_FIELDS)}")
        row = dict(zip(TABLE_FIELDS, fields))
        try:
            for key in ("coupling", "capacitance", "data_added", "data_slack"):
                row[key] = float(row[key])
        except ValueError:
            fail(f"{path}:{number}: cannot parse '{line}'")
        rows[fields[0]] = row
    if not rows:
        fail(f"{path}: no rows")
    return rows


# timing paths: pins of the data section, mapped to the nets that they drive
PATH_LINE = re.compile(r"^\s*(?:-?[\d.]+\s+)*[\^v]\s+(\S+)\s+\((\S+)\)\s*$")


def read_paths(path, layout):
    text = read_text(path, "path report")
    blocks = text.split("Startpoint: ")[1:]
    if not blocks:
        fail(f"{path}: no path reports")
    pin_nets = layout["pin_nets"]
    nets = layout["nets"]
    ports = layout["pins"]
    paths = []
    for index, block in enumerate(blocks, 1):
        where = f"{path}, path {index}"
        start = block.split()[0]
        match = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((?:VIOLATED|MET)\)", block, re.M)
        if not match or not slack or "data arrival time" not in block:
            fail(f"{where}: no endpoint, arrival or slack line")
        end = match.group(1)
        arrival = block[:block.index("data arrival time")]
        steps = []
        for line in arrival.splitlines():
            found = PATH_LINE.match(line)
            if found:
                steps.append(found.groups())
        try:
            if start in ports:
                first = next(number for number, (pin, cell) in enumerate(steps) if pin == start and cell == "in")
            else:
                first = next(number for number, (pin, _) in enumerate(steps) if pin.startswith(start + "/")) + 1
            last = next(number for number in range(first + 1, len(steps))
                        if steps[number][0].startswith(end + "/") or steps[number][0] == end)
        except StopIteration:
            fail(f"{where}: the start point {start} or the endpoint {end} is not among its pins")
        path_nets = []
        cells = []
        for pin, cell in steps[first:last]:
            if pin in ports:
                net = ports[pin][3]
            else:
                instance, _, name = pin.rpartition("/")
                net = pin_nets.get((instance, name))
                cells.append((instance, cell))
            if net is None or net not in nets:
                fail(f"{where}: cannot map the pin {pin} to a net of the DEF")
            if path_nets and path_nets[-1][0] == net:
                continue
            path_nets.append((net, pin, cell))

        if not path_nets:
            fail(f"{where}: no net between {start} and {end}")

        # each net must reach the cell that drives the next one, and the last one the endpoint
        following = [pin for _, pin, _ in path_nets[1:]] + [steps[last][0]]
        for (net, _, _), pin in zip(path_nets, following):
            instance = pin.rpartition("/")[0] if "/" in pin else None
            members = {name for name, _ in nets[net]["connections"]}
            if instance is not None and instance not in members:
                fail(f"{where}: the net {net} does not reach {pin}")
        paths.append({"start": start, "end": end, "slack": float(slack.group(1)), "nets": path_nets,
                      "cells": cells})
    return paths


# port pins that a cell reaches through one buffer, which hold the cell at the edge
def ports_near(instance, nets, cell_nets):
    reached = set()
    for net in cell_nets.get(instance, ()):
        for other, _ in nets[net]["connections"]:
            if other == instance:
                continue
            for far_net in cell_nets.get(other, ()):
                reached.update(pin for owner, pin in nets[far_net]["connections"] if owner == "PIN")
    return sorted(reached)


def worst_paths(paths, count):
    seen = set()
    chosen = []
    for path in sorted(paths, key=lambda item: (item["slack"], item["end"])):
        if path["end"] in seen:
            continue
        seen.add(path["end"])
        chosen.append(path)
    return chosen[:count]


# groups of the switch, and the port pins that each input and output serves
def port_of(instance):
    match = re.match(r"g_(input|output)\[(\d+)\]\.", instance)
    return (match.group(1), int(match.group(2))) if match else None


def group_of(instance):
    port = port_of(instance)
    if port is None:
        return None
    rest = instance.split(".", 1)[1]
    if port[0] == "input":
        rest = rest.removeprefix("u_input.")
        if rest.startswith("g_entry[") and ".value" in rest:
            return port, "entries"
        for name in ("write_ptr", "read_ptr", "switch_ptr", "request_q"):
            if rest.startswith(name + "[") or rest.startswith(name + "$"):
                return port, name
        return None
    rest = rest.removeprefix("u_output.")
    if rest.startswith("u_arbiter."):
        return port, "u_arbiter"
    for name in ("select_q", "owner", "out_flit"):
        if rest.startswith(name + "[") or rest.startswith(name + "$"):
            return port, name
    return None


def port_pins(pins):
    ports = {}

    def add(key, name):
        ports.setdefault(key, []).append(name)

    for name in pins:
        base = re.sub(r"\[\d+\]$", "", name)
        bit = re.search(r"\[(\d+)\]$", name)
        bit = int(bit.group(1)) if bit else 0
        for side in PORT_SIDES:
            if base.startswith(f"mesh_{side}_"):
                add(f"mesh_{side}_", name)
                add(f"mesh_{side}_in" if "_in_" in base else f"mesh_{side}_out", name)
        if base.startswith("clu_"):
            add("clu_", name)
            cluster = bit // FLIT_WIDTH if base == "clu_fill_flit" else bit
            add(f"clu_{cluster}", name)
        elif base.startswith("gbf_"):
            add("gbf_", name)
        elif base.startswith("fab_"):
            add("fab_", name)
        elif base.startswith("os_"):
            add("os_", name)
    return ports


def own_port(kind, index):
    if kind == "input":
        return f"mesh_{PORT_SIDES[index]}_in" if index < 4 else "global buffer SRAMs"
    if index < 4:
        return f"mesh_{PORT_SIDES[index]}_out"
    if index < GB_OUTPUT:
        return f"clu_{index - 4}"
    return "global buffer SRAMs"


def centroid(points):
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def box(points):
    return (min(x for x, _ in points), min(y for _, y in points), max(x for x, _ in points),
            max(y for _, y in points))


def fmt_box(bounds):
    return "{:.1f},{:.1f} to {:.1f},{:.1f}".format(*bounds)


def fmt_point(point):
    return "{:.1f},{:.1f}".format(*point)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--paths", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--macro-lef", action="append", required=True)
    parser.add_argument("--worst", type=int, default=10)
    parser.add_argument("--column", help="x range of the logic column in um, as X0:X1")
    parser.add_argument("--band", type=float, default=10.0)
    parser.add_argument("--report", required=True)
    parser.add_argument("--picture")
    args = parser.parse_args()
    if args.worst < 1:
        fail("--worst must be at least 1")

    for path in [args.def_file, args.spef, args.paths, args.table, args.tech_lef] + args.macro_lef:
        if not os.path.isfile(path):
            fail(f"no file {path}")

    directions, layer_order = read_lef_layers(args.tech_lef)
    macro_sizes = read_lef_macros(args.macro_lef)
    layout = read_def(args.def_file)
    nets = layout["nets"]
    components = layout["components"]
    pins = layout["pins"]
    paths = read_paths(args.paths, layout)
    table_rows = read_bound_table(args.table)
    chosen = worst_paths(paths, args.worst)

    wanted = {net for path in chosen for net, _, _ in path["nets"]}
    totals, coupling, neighbours = read_spef(args.spef, wanted, layout["pin_nets"])
    for net in sorted(wanted):
        if net not in totals:
            fail(f"{args.spef}: no parasitics of the path net {net}")
        if net not in table_rows:
            fail(f"{args.table}: no row of the path net {net}")

    report = []
    out = report.append
    die = layout["die"]
    out(f"coupling cause of {args.level}")
    out(f"layout {args.def_file}, parasitics {args.spef}")
    out(f"bound outputs {args.paths}, {args.table}")
    out(f"outline {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um; {len(paths)} failing setup paths in the "
        f"path file, the worst {len(chosen)} by slack below, one per endpoint")
    out("")
    out("A neighbour is a bit of the same bus when its worst path in the bound's table ends on a register")
    out("of the same family as the path being read, or when it connects to such a register. A family is a")
    out("register name with its last bit index and the $_DFF suffix removed (g_output[8].u_output.out_flit[58]$_DFF_P_")
    out("is of g_output[8].u_output.out_flit).")
    out("Lengths are the DEF's routed segments, vias not counted. Capacitance is the SPEF's: total is")
    out("the net's wire and pin capacitance as extracted, coupling the sum of its coupling capacitors,")
    out("share their ratio. Load share (coupling over the net's load with pins) and added delay are the")
    out("bound table's, with the data nets at the bound and the clock nets at nominal.")
    out("")

    # worst paths, net by net
    coupling_sum = 0.0
    same_sum = 0.0
    layer_sum = {}
    length_sum = 0.0
    net_summary = []
    for number, path in enumerate(chosen, 1):
        end_family = family(path["end"])
        ends = [components[name][1:3] if name in components else pins[name][:2] for name in (path["start"], path["end"])]
        out(f"path {number}: slack {path['slack']:+.1f} ps, {path['start']} at {fmt_point(ends[0])} to {path['end']} "
            f"at {fmt_point(ends[1])}")
        rows = []
        for net, pin, cell in path["nets"]:
            connections = nets[net]["connections"]
            driver = pin
            driver_cell = cell if cell != "in" else "input port"
            fanout = len(connections) - (0 if cell == "in" else 1)
            lengths = layer_lengths(nets[net]["segments"])
            length = sum(lengths.values())
            layers = " ".join(f"{layer} {lengths[layer]:.1f}" for layer in layer_order if lengths.get(layer, 0) >= 0.05)
            total = totals[net]
            coupled = coupling[net]
            share = coupled / total if total else 0.0
            row = table_rows[net]
            ranked = sorted(neighbours.get(net, {}).items(), key=lambda item: (-item[1], item[0]))
            marks = []
            for other, value in ranked:
                same = table_rows[other]["endpoint"].rsplit("/", 1)[0] if other in table_rows else ""
                bus = family(same) == end_family if same else False
                if not bus:
                    bus = any(is_register(instance) and family(instance) == end_family
                              for instance, _ in nets.get(other, {"connections": []})["connections"])
                marks.append((other, value, bus))
            same_fF = sum(value for _, value, bus in marks if bus)
            if net not in {item[0] for item in net_summary}:
                coupling_sum += coupled
                same_sum += same_fF
                length_sum += length
                for layer, value in lengths.items():
                    layer_sum[layer] = layer_sum.get(layer, 0.0) + value
                net_summary.append((net, driver, driver_cell, length, lengths, coupled, share, same_fF, row))
            top = "; ".join(f"{other} {value:.2f} {'same bus' if bus else 'other'}"
                            for other, value, bus in marks[:NEIGHBOURS]) or "none"
            load_share = row["coupling"] / row["capacitance"] if row["capacitance"] else 0.0
            rows.append((net, driver, driver_cell, fanout, f"{length:.1f}", layers or "-", f"{total:.2f}",
                         f"{coupled:.2f}", f"{share:.0%}", f"{load_share:.0%}", f"{row['data_added']:.1f}",
                         f"{same_fF:.2f}", top))
        report.extend("  " + line for line in table(
            ("net", "driver", "cell", "fanout", "um", "per layer um", "total fF", "coupling fF", "share",
             "load share", "added ps", "same bus fF", "largest neighbours fF"), rows, right=(3, 4, 6, 7, 8, 9, 10, 11)))
        out("")

    out(f"worst paths' nets, each counted once: {len(net_summary)} nets, {length_sum:.1f} um routed")
    out("  per layer: " + ", ".join(f"{layer} {layer_sum[layer]:.1f} um ({layer_sum[layer] / length_sum:.0%})"
                                    for layer in layer_order if layer_sum.get(layer)))
    if coupling_sum <= 0:
        fail("the worst paths' nets carry no coupling capacitance")
    out(f"  coupling {coupling_sum:.2f} fF, of it {same_sum:.2f} fF ({same_sum / coupling_sum:.0%}) to bits of the same bus")
    heavy = sorted(net_summary, key=lambda item: (-item[8]["data_added"], item[0]))[:10]
    out("  nets that add the most delay:")
    report.extend("    " + line for line in table(
        ("net", "driver cell", "um", "top layer", "coupling fF", "share", "same bus", "added ps"),
        [(net, cell, f"{length:.1f}", max(lengths, key=lengths.get) if lengths else "-", f"{coupled:.2f}",
          f"{share:.0%}", f"{same / coupled:.0%}" if coupled else "-", f"{row['data_added']:.1f}")
         for net, _, cell, length, lengths, coupled, share, same, row in heavy], right=(2, 4, 5, 6, 7)))
    out("")

    # placement of the switch against the ports
    macros = {}
    for name, (cell, x, y, orient) in components.items():
        if cell in macro_sizes:
            width, height = macro_sizes[cell]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros[name] = (x, y, x + width, y + height)
    if not macros:
        fail(f"{args.def_file}: no macro of the macro LEFs is placed")
    groups = {}
    group_cells = {}
    for name, (cell, x, y, _) in components.items():
        found = group_of(name)
        if found:
            groups.setdefault(found, []).append((x, y))
            group_cells.setdefault(found, []).append((name, x, y))
    for path in paths:
        port = port_of(path["end"])
        if port is None or port[0] != "output":
            continue
        for instance, _ in path["cells"]:
            if "." not in instance and instance in components:
                groups.setdefault((port, "path cells"), set()).add(instance)
    for key, value in list(groups.items()):
        if isinstance(value, set):
            groups[key] = [components[name][1:3] for name in sorted(value)]
            group_cells[key] = [(name,) + components[name][1:3] for name in sorted(value)]
    if not groups:
        fail(f"{args.def_file}: no register of g_input or g_output")

    port_groups = port_pins(pins)
    port_points = {name: centroid([pins[pin][:2] for pin in members]) for name, members in port_groups.items()}
    gb = [bounds for name, bounds in macros.items() if name.startswith("u_gb.")]
    if gb:
        port_points["global buffer SRAMs"] = centroid([((x1 + x2) / 2, (y1 + y2) / 2) for x1, y1, x2, y2 in gb])

    out("SRAM macros")
    report.extend("  " + line for line in table(("instance", "cell", "box um"),
                                                [(name, components[name][0], fmt_box(bounds))
                                                 for name, bounds in sorted(macros.items(), key=lambda item: (item[1][0], item[1][1]))]))
    out("")
    out("port pins")
    pin_rows = []
    for name in sorted(port_groups):
        members = [pins[pin][:2] for pin in port_groups[name]]
        pin_rows.append((name, len(members), fmt_point(port_points[name]), fmt_box(box(members))))
    report.extend("  " + line for line in table(("pins", "count", "centroid um", "box um"), pin_rows, right=(1,)))
    out("")
    out("groups of the switch, cell origins; distance is from the group's centroid to the centroid of the")
    out("pins of its own port (Manhattan, with dx and dy). The global buffer's input and output are measured")
    out("to the centre of its four SRAMs, which feed the inject port and take the write port's data.")
    cell_nets = {}
    for net_name, net in nets.items():
        for instance, _ in net["connections"]:
            cell_nets.setdefault(instance, set()).add(net_name)
    group_rows = []
    ports_seen = sorted({key[0] for key in groups}, key=lambda port: (port[0] != "input", port[1]))
    for port in ports_seen:
        target = own_port(*port)
        names = INPUT_GROUPS if port[0] == "input" else OUTPUT_GROUPS
        for name in names:
            points = groups.get((port, name))
            if not points:
                continue
            middle = centroid(points)
            if target in port_points:
                dx = port_points[target][0] - middle[0]
                dy = port_points[target][1] - middle[1]
                distance = f"{abs(dx) + abs(dy):.1f} ({dx:+.1f}, {dy:+.1f})"
            else:
                distance = "no pins"
            far = max(group_cells[(port, name)], key=lambda item: (abs(item[1] - middle[0]) + abs(item[2] - middle[1]), item[0]))
            far_name = far[0].split(".", 2)[-1] if "." in far[0] else far[0]
            far_text = f"{far_name} {abs(far[1] - middle[0]) + abs(far[2] - middle[1]):.1f}"
            reached = ports_near(far[0], nets, cell_nets)
            if reached:
                far_text += ", at a buffer of " + " ".join(reached)
            group_rows.append((f"g_{port[0]}[{port[1]}]", name, len(points), fmt_box(box(points)), fmt_point(middle),
                               target, distance, far_text))
    report.extend("  " + line for line in table(
        ("port", "group", "cells", "box um", "centroid um", "own port", "distance um", "farthest cell, um from centroid"),
        group_rows, right=(2,)))
    out("")

    # routing use in the logic column, whole and by bands
    if args.column:
        try:
            left, right = (float(value) for value in args.column.split(":"))
        except ValueError:
            fail(f"--column {args.column}: not X0:X1")
    else:
        middle = (die[0] + die[2]) / 2
        west = [bounds[2] for bounds in macros.values() if (bounds[0] + bounds[2]) / 2 < middle]
        east = [bounds[0] for bounds in macros.values() if (bounds[0] + bounds[2]) / 2 >= middle]
        if not west or not east:
            fail("no SRAM column on one side; give --column")
        left, right = max(west), min(east)
    if right <= left:
        fail(f"the logic column {left:.3f} to {right:.3f} um is empty")
    unit = layout["unit"]
    used_layers = [layer for layer in layer_order
                   if any(segment[0] == layer for net in nets.values() for segment in net["segments"])]
    if not used_layers:
        fail(f"{args.def_file}: no routed segments")
    bands = []
    bottom = die[1]
    while bottom < die[3] - 1e-9:
        bands.append((bottom, min(bottom + args.band, die[3])))
        bottom += args.band
    regions = [("column", die[1], die[3])] + [(f"{low:.0f}-{high:.0f}", low, high) for low, high in bands]

    def track_length(layer, low, high):
        if directions.get(layer) == "VERTICAL":
            count = sum(1 for x in layout["tracks"].get((layer, "X"), ()) if left <= x / unit < right)
            return count * (high - low), count
        count = sum(1 for y in layout["tracks"].get((layer, "Y"), ()) if low <= y / unit < high)
        return count * (right - left), count

    def spread(x1, y1, x2, y2):
        if y1 == y2:
            length = clipped(x1, y1, x2, y2, (left, die[1], right, die[3]))
            band = min(int((y1 - die[1]) // args.band), len(bands) - 1)
            return [("column", length), (regions[band + 1][0], length)] if length else []
        if not left <= x1 < right:
            return []
        low, high = sorted((y1, y2))
        parts = [("column", high - low)]
        first = max(0, int((low - die[1]) // args.band))
        last = min(len(bands) - 1, int((high - die[1]) // args.band))
        for band in range(first, last + 1):
            length = clipped(x1, y1, x2, y2, (left, bands[band][0], right, bands[band][1]))
            if length:
                parts.append((regions[band + 1][0], length))
        return parts

    use = {}
    for net in nets.values():
        for layer, x1, y1, x2, y2 in net["segments"]:
            for region, length in spread(x1, y1, x2, y2):
                use[(region, layer)] = use.get((region, layer), 0.0) + length
    power = {}
    for layer, width, x1, y1, x2, y2 in layout["stripes"]:
        along = "VERTICAL" if x1 == x2 else "HORIZONTAL"
        if directions.get(layer) != along:
            continue
        tracks = max(1.0, width / pitch_of(layout["tracks"], layer, along, unit))
        for region, length in spread(x1, y1, x2, y2):
            power[(region, layer)] = power.get((region, layer), 0.0) + length * tracks

    out(f"routing use in the logic column, x {left:.3f} to {right:.3f} um, all {len(nets)} nets of the NETS section")
    out("Track length is the preferred-direction tracks of the DEF's TRACKS lines inside the region times its")
    out("extent. Power is the stripes along the preferred direction, counted as width over pitch tracks (at")
    out("least one). Use is the routed length on the layer, wrong-way jogs included, over the tracks not")
    out("under power.")
    rows = []
    crowded = []
    for region, low, high in regions:
        for layer in used_layers:
            available, count = track_length(layer, low, high)
            used = use.get((region, layer), 0.0)
            blocked = power.get((region, layer), 0.0)
            free = available - blocked
            ratio = used / free if free > 0 else math.inf
            rows.append((region, layer, directions[layer][0], count, f"{available:.0f}", f"{blocked:.0f}",
                         f"{used:.0f}", f"{ratio:.0%}"))
            if region != "column":
                crowded.append((ratio, region, layer))
        rows.append(("",) * 8)
    report.extend("  " + line for line in table(
        ("band y um", "layer", "dir", "tracks", "track um", "power um", "routed um", "use"), rows[:-1],
        right=(3, 4, 5, 6, 7)))
    out("")
    out("most crowded band and layer pairs:")
    for ratio, region, layer in sorted(crowded, key=lambda item: (-item[0], item[1], item[2]))[:12]:
        out(f"  y {region} um, {layer}: {ratio:.0%}")
    out("")
    out("Not determined here: the tracks that the cells' own pins, the router's blockages and vias take,")
    out("the timing windows of the neighbours (the bound doubles every data net's coupling whether or not its")
    out("aggressors switch together), and cell sizes (centroids are cell origins).")

    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")

    if args.picture:
        draw(args.picture, layout, macros, groups, port_groups, chosen, (left, right))
    print(f"crosstalk-cause {args.level}: {len(chosen)} paths, {len(net_summary)} nets, "
          f"{same_sum / coupling_sum:.0%} of their coupling to bits of the same bus; report {args.report}"
          + (f", picture {args.picture}" if args.picture else ""))


def pitch_of(tracks, layer, along, unit):
    positions = sorted(tracks.get((layer, "X" if along == "VERTICAL" else "Y"), ()))
    steps = [high - low for low, high in zip(positions, positions[1:]) if high > low]
    if not steps:
        fail(f"no tracks of {layer}")
    return min(steps) / unit


SHORT = {"write_ptr": "wp", "read_ptr": "rp", "switch_ptr": "sp", "entries": "entries", "request_q": "rq",
         "select_q": "sel", "owner": "own", "u_arbiter": "arb", "out_flit": "out_flit", "path cells": "path"}
COLOURS = (0xe6194b, 0x3cb44b, 0x4363d8, 0xf58231, 0x911eb4, 0x42d4f4, 0xf032e6, 0x9a6324, 0x469990,
           0x800000, 0x808000, 0x000075, 0xbfef45, 0xdcbeff)


# picture: outline, SRAMs, pins and groups of the ports on the worst paths, and those paths' wires
def draw(path, layout_data, macros, groups, port_groups, chosen, column):
    try:
        import klayout.db as db
        import klayout.lay as lay
    except ImportError as error:
        fail(f"the picture needs the klayout module: {error}")
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("router")
    die = layout_data["die"]
    shown = []
    for path_entry in chosen:
        for port in (port_of(path_entry["start"]), port_of(path_entry["end"])):
            if port and port not in shown:
                shown.append(port)
    layers = []

    def layer(name, colour, fill=True, width=1):
        index = layout.layer(len(layers) + 1, 0, name)
        layers.append((index, name, colour, fill, width))
        return index

    def rect(index, x1, y1, x2, y2):
        top.shapes(index).insert(db.DBox(x1, y1, x2, y2))

    outline = layer("outline", 0x000000, False, 2)
    rect(outline, *die)
    sram = layer("SRAM", 0xb0b0b0)
    for name, bounds in macros.items():
        rect(sram, *bounds)
        top.shapes(sram).insert(db.DText(name.split(".")[1], bounds[0] + 0.5, (bounds[1] + bounds[3]) / 2))
    columns = layer("logic column", 0x707070, False, 1)
    rect(columns, column[0], die[1], column[1], die[3])
    pins = layer("pins", 0x000000)
    for x, y, _, _ in layout_data["pins"].values():
        rect(pins, x - 0.25, y - 0.25, x + 0.25, y + 0.25)
    for name, members in port_groups.items():
        if re.fullmatch(r"mesh_[nesw]_(in|out)|clu_\d|gbf_", name):
            points = [layout_data["pins"][pin][:2] for pin in members]
            middle = centroid(points)
            top.shapes(pins).insert(db.DText(name, middle[0], middle[1]))
    for number, port in enumerate(shown):
        colour = COLOURS[number % len(COLOURS)]
        cells = layer(f"g_{port[0]}[{port[1]}] cells", colour)
        boxes = layer(f"g_{port[0]}[{port[1]}] groups", colour, False, 1)
        names = INPUT_GROUPS if port[0] == "input" else OUTPUT_GROUPS
        for name in names:
            points = groups.get((port, name))
            if not points:
                continue
            for x, y in points:
                rect(cells, x, y, x + 0.4, y + 0.27)
            bounds = box(points)
            rect(boxes, bounds[0], bounds[1], bounds[2] + 0.4, bounds[3] + 0.27)
            middle = centroid(points)
            label = f"{'i' if port[0] == 'input' else 'o'}{port[1]} {SHORT[name]}"
            top.shapes(boxes).insert(db.DText(label, middle[0], middle[1]))
    wires = {}
    for path_entry in chosen:
        port = port_of(path_entry["end"])
        colour = COLOURS[shown.index(port) % len(COLOURS)] if port in shown else 0x000000
        index = wires.get(colour)
        if index is None:
            index = wires[colour] = layer(f"wires to g_{port[0]}[{port[1]}]" if port else "wires of other paths", colour, True)
        for net, _, _ in path_entry["nets"]:
            for _, x1, y1, x2, y2 in layout_data["nets"][net]["segments"]:
                top.shapes(index).insert(db.DPath([db.DPoint(x1, y1), db.DPoint(x2, y2)], 0.2))

    legend_x = die[2] + 4
    legend_y = die[3] - 4
    for index, name, colour, fill, width in layers:
        if name in ("outline", "logic column"):
            continue
        rect(index, legend_x, legend_y, legend_x + 3, legend_y + 2)
        top.shapes(index).insert(db.DText(name, legend_x + 4, legend_y + 0.3))
        legend_y -= 4
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", "1.0")
    view.set_config("text-color", "#000000")
    view.set_config("text-lazy-rendering", "false")
    view.set_config("no-stipple", "false")
    cellview = view.cellview(view.show_layout(layout, False))
    view.select_cell(top.cell_index(), 0)
    view.max_hier()
    view.clear_layers()
    for index, name, colour, fill, width in layers:
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(index).layer}/0@1"
        node.name = name
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0 if fill else 1
        node.width = width
        view.insert_layer(view.end_layers(), node)
    view.zoom_box(db.DBox(die[0] - 2, die[1] - 2, die[2] + 40, die[3] + 2))
    height = 1400
    width = int(height * (die[2] - die[0] + 42) / (die[3] - die[1] + 4))
    view.save_image(path, width, height)
    size = os.path.getsize(path)
    if size > 300_000:
        fail(f"{path}: {size} bytes, over 300 kB")

if __name__ == "__main__":
    main()
