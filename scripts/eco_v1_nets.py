#!/usr/bin/env python3
"""Nets whose shapes on the frozen layers a metal-only change altered, for the [frozen] exceptions.

A V1 via carries an M1 pad, so a net that the ECO routes again can change M1 although no M1 wire
moved. A shape counts as changed only where the same shape did not stand on the same layer in the
other DEF, whichever net held it there, because the frozen layers are compared by geometry. The
router may also move a via of a neighbouring net while it routes the ECO's nets. Such a net is
listed after the rerouted ones only where its pins are the same in both DEFs and no wire on the
frozen layers changed, only via pads; the GDS comparison then judges the merged layers.
"""
import argparse
import os
import re
import sys
import tomllib
from fractions import Fraction


class Unjudged(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unjudged(f"cannot read {path}: {error.strerror}")


def number(text, where):
    try:
        return Fraction(text)
    except ValueError:
        raise Unjudged(f"{where}: '{text}' is not a number")


# fixed vias of the technology LEF, in microns
def lef_vias(path):
    text = read(path)
    vias = {}
    for block in re.finditer(r"^\s*VIA\s+(\S+)[^;\n]*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name = block.group(1)
        shapes = []
        layer = None
        for statement in block.group(2).split(";"):
            words = statement.split()
            if not words or words[0] in ("RESISTANCE", "PROPERTY"):
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
            elif words[0] == "RECT" and len(words) == 5 and layer:
                corners = tuple(number(word, f"{path} VIA {name}") for word in words[1:])
                shapes.append((layer, "rect", corners))
            else:
                shapes = None
                break
        vias[name] = shapes
    if not vias:
        raise Unjudged(f"no VIA definitions in {path}")
    return vias


# a generated via's metal, as the DEF's VIARULE parameters place it
def rule_via(name, fields):
    try:
        cut_x, cut_y = map(Fraction, fields["CUTSIZE"])
        bottom, _, top = fields["LAYERS"]
        space_x, space_y = map(Fraction, fields["CUTSPACING"])
        enclosure = list(map(Fraction, fields["ENCLOSURE"]))
        rows, columns = map(int, fields.get("ROWCOL", ("1", "1")))
        origin = list(map(Fraction, fields.get("ORIGIN", ("0", "0"))))
        offset = list(map(Fraction, fields.get("OFFSET", ("0", "0", "0", "0"))))
    except (KeyError, ValueError):
        raise Unjudged(f"via {name}: incomplete VIARULE parameters")
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    shapes = []
    for layer, (grow_x, grow_y), (shift_x, shift_y) in (
            (bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
        x = origin[0] + shift_x
        y = origin[1] + shift_y
        shapes.append((layer, "rect", (x - width / 2 - grow_x, y - height / 2 - grow_y,
                                       x + width / 2 + grow_x, y + height / 2 + grow_y)))
    return shapes


def def_vias(text, path):
    section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.M | re.S)
    vias = {}
    if not section:
        return vias
    for entry in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", section.group(1), re.M | re.S):
        name = entry.group(1)
        shapes = []
        fields = {}
        for part in entry.group(2).split("+")[1:]:
            words = part.replace("(", " ").replace(")", " ").split()
            if not words:
                raise Unjudged(f"{path}: via {name} has an empty field")
            if words[0] == "RECT" and len(words) == 6:
                shapes.append((words[1], "rect", tuple(number(word, f"{path} via {name}") for word in words[2:])))
            elif words[0] == "POLYGON" and len(words) >= 8 and len(words) % 2 == 0:
                points = tuple(number(word, f"{path} via {name}") for word in words[2:])
                shapes.append((words[1], "polygon", points))
            elif words[0] in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL",
                              "ORIGIN", "OFFSET", "PATTERN"):
                fields[words[0]] = words[1:]
            else:
                raise Unjudged(f"{path}: via {name} has the field '{words[0]}', which this script does not read")
        if "VIARULE" in fields:
            shapes += rule_via(name, fields)
        vias[name] = shapes
    return vias


def offset_shape(shape, x, y):
    layer, kind, points = shape
    moved = tuple(value + (x if index % 2 == 0 else y) for index, value in enumerate(points))
    return layer, kind, moved


POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


NET_FIELDS = {"USE", "WEIGHT", "SOURCE", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP", "FREQUENCY",
              "NONDEFAULTRULE", "PROPERTY", "XTALK", "SHIELDNET", "SYNTHESIZED", "ROUTED", "FIXED", "COVER",
              "NOSHIELD"}


def routing_shapes(net, body, vias, layers, where):
    """The shapes of one net's wiring on the given layers, from its ROUTED, FIXED and COVER paths."""
    for field in re.findall(r"\+\s*([A-Z]+)", body):
        if field not in NET_FIELDS:
            raise Unjudged(f"{where}: net {net} has the field '+ {field}', which this script does not read")
    nondefault = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", body)
    net_rule = f"NONDEFAULTRULE {nondefault.group(1)}" if nondefault else "default"
    shapes = set()
    parts = re.split(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b", body)
    for index in range(1, len(parts), 2):
        path_text = parts[index + 1]
        tail = re.search(r"\+\s*[A-Z]", path_text)
        if tail:
            path_text = path_text[:tail.start()]
        for segment in re.split(r"\bNEW\b", path_text):
            tokens = re.findall(r"\([^)]*\)|[^\s()]+", segment)
            if not tokens:
                raise Unjudged(f"{where}: net {net} has an empty path")
            layer = tokens.pop(0)
            rule = net_rule
            x = y = None
            points = []
            while tokens:
                token = tokens.pop(0)
                if token == "TAPER":
                    rule = "taper"
                elif token in ("TAPERRULE", "STYLE", "MASK"):
                    if not tokens:
                        raise Unjudged(f"{where}: net {net}: {token} without its value")
                    value = tokens.pop(0)
                    if token != "MASK":
                        rule = f"{token} {value}"
                elif token.startswith("("):
                    match = POINT.fullmatch(token)
                    if not match:
                        raise Unjudged(f"{where}: net {net}: cannot read the point '{token}'")
                    x = x if match.group(1) == "*" else number(match.group(1), where)
                    y = y if match.group(2) == "*" else number(match.group(2), where)
                    if x is None or y is None:
                        raise Unjudged(f"{where}: net {net}: '*' with no earlier point")
                    points.append((x, y, match.group(3)))
                elif token == "VIRTUAL":
                    if not tokens or not POINT.fullmatch(tokens[0]):
                        raise Unjudged(f"{where}: net {net}: VIRTUAL without its point")
                    match = POINT.fullmatch(tokens.pop(0))
                    x = x if match.group(1) == "*" else number(match.group(1), where)
                    y = y if match.group(2) == "*" else number(match.group(2), where)
                    points = [(x, y, None)]
                elif token == "RECT":
                    if not tokens or x is None:
                        raise Unjudged(f"{where}: net {net}: RECT without a point or its box")
                    box = tokens.pop(0).strip("()").split()
                    if len(box) != 4:
                        raise Unjudged(f"{where}: net {net}: cannot read the box '{' '.join(box)}'")
                    if layer in layers:
                        corners = tuple(number(value, where) for value in box)
                        shapes.add(offset_shape((layer, "rect", corners), x, y))
                elif token in vias or re.fullmatch(r"[A-Za-z]\w*", token):
                    if x is None:
                        raise Unjudged(f"{where}: net {net}: via {token} without a point")
                    if token not in vias:
                        raise Unjudged(f"{where}: net {net} uses via {token}, which neither the DEF nor the LEF defines")
                    if vias[token] is None:
                        raise Unjudged(f"{where}: via {token} is defined in a form that this script does not read")
                    if tokens and tokens[0] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                        if tokens.pop(0) != "N":
                            raise Unjudged(f"{where}: net {net}: via {token} is rotated, which this script does not read")
                    for shape in vias[token]:
                        if shape[0] in layers:
                            shapes.add(offset_shape(shape, x, y))
                else:
                    raise Unjudged(f"{where}: net {net}: cannot read '{token}'")
            if layer in layers:
                for start, end in zip(points, points[1:]):
                    shapes.add((layer, "wire", tuple(sorted((start, end), key=lambda point: point[:2])) + (rule,)))
    return shapes


def layer_shapes(path, lef, layers):
    """Each net's shapes on the given layers, and the pins that it connects."""
    text = read(path)
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    if not match:
        raise Unjudged(f"no UNITS DISTANCE MICRONS in {path}")
    units = int(match.group(1))
    vias = {name: None if shapes is None else [(layer, kind, tuple(value * units for value in points))
                                               for layer, kind, points in shapes]
            for name, shapes in lef.items()}
    vias.update(def_vias(text, path))
    section = re.search(r"^NETS\s+(\d+)\s*;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise Unjudged(f"no NETS section in {path}")
    shapes = {}
    pins = {}
    for body in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", section.group(2), re.M | re.S):
        name = body.group(1).replace("\\", "")
        shapes[name] = routing_shapes(name, body.group(2), vias, layers, path)
        connections = body.group(2).split("+", 1)[0]
        pins[name] = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections))
    if len(shapes) != int(section.group(1)):
        raise Unjudged(f"{path} counts {section.group(1)} nets and {len(shapes)} were read")
    return shapes, pins


def rerouted(path):
    text = read(path)
    match = re.search(r"^nets routed again: (\d+)\n((?:  \S+\n?)*)", text, re.M)
    if not match:
        raise Unjudged(f"no list of rerouted nets in {path}")
    names = match.group(2).split()
    if len(names) != int(match.group(1)):
        raise Unjudged(f"{path} counts {match.group(1)} rerouted nets and lists {len(names)}")
    return names


def changed_nets(base, eco, report, base_pins, eco_pins):
    base_all = set().union(*base.values())
    eco_all = set().union(*eco.values())
    changed = {}
    for name in set(base) | set(eco):
        added = eco.get(name, set()) - base_all
        removed = base.get(name, set()) - eco_all
        if added or removed:
            changed[name] = added | removed
    order = rerouted(report)
    for name in order:
        if name not in eco:
            raise Unjudged(f"rerouted net {name} is not in the B1 DEF")
    moved = []
    unrouted = []
    for name in sorted(set(changed) - set(order)):
        same_pins = name in base_pins and base_pins.get(name) == eco_pins.get(name)
        if same_pins and all(shape[1] != "wire" for shape in changed[name]):
            moved.append(name)
        else:
            unrouted.append(name)
    if unrouted:
        raise Unjudged(f"changed on the frozen layers but not routed again by the ECO: {', '.join(unrouted)}")
    if moved:
        print(f"eco_v1_nets: vias moved by the router, pins and frozen wires unchanged: {', '.join(moved)}",
              file=sys.stderr)
    return [name for name in order if name in changed] + moved


def configuration(path):
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
    except OSError as error:
        raise Unjudged(f"cannot read {path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        raise Unjudged(f"cannot read {path}: {error}")
    try:
        base = config["frozen"]["start"]
        eco = config["files"]["def"]
        layers = config["frozen"]["layers"]
    except KeyError as error:
        raise Unjudged(f"{path} has no {error.args[0]} entry for the frozen comparison")
    for value in (base, eco, *layers):
        if "$" in value or "*" in value:
            raise Unjudged(f"{path}: '{value}' holds a variable or pattern, which this script does not expand")
    return config, base, eco, set(layers)


def toml_string(name):
    return '"' + name.replace("\\", "\\\\").replace('"', '\\"') + '"'


def array(names):
    return "except = [\n" + "".join(f"  {toml_string(name)},\n" for name in names) + "]"


def write(path, names):
    text = read(path)
    frozen = re.search(r"^\[frozen\]\n(.*?)(?=^\[|\Z)", text, re.M | re.S)
    if not frozen:
        raise Unjudged(f"no [frozen] table in {path}")
    entries = list(re.finditer(r"^except = \[.*?^\]$", frozen.group(1), re.M | re.S))
    if len(entries) != 1:
        raise Unjudged(f"{path}: [frozen] holds {len(entries)} multi-line except arrays, not one")
    start = frozen.start(1) + entries[0].start()
    end = frozen.start(1) + entries[0].end()
    with open(path, "w") as handle:
        handle.write(text[:start] + array(names) + text[end:])


def check(path, config, names):
    listed = config["frozen"].get("except", [])
    missing = [name for name in names if name not in listed]
    extra = [name for name in listed if name not in names]
    if not missing and not extra and listed == names:
        print(f"eco_v1_nets: {path} lists the {len(names)} changed nets")
        return 0
    if missing:
        print(f"eco_v1_nets: {path}: changed but not listed: {', '.join(missing)}")
    if extra:
        print(f"eco_v1_nets: {path}: listed but unchanged: {', '.join(extra)}")
    if not missing and not extra:
        print(f"eco_v1_nets: {path}: the same {len(names)} nets in another order")
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--config", required=True)
    parser.add_argument("--report", help="default: eco.rpt beside the B1 DEF")
    parser.add_argument("--lef", required=True, action="append")
    action = parser.add_mutually_exclusive_group()
    action.add_argument("--check", action="store_true")
    action.add_argument("--write", action="store_true")
    args = parser.parse_args()
    try:
        config, base_path, eco_path, layers = configuration(args.config)
        lef = {}
        for path in args.lef:
            lef.update(lef_vias(path))
        base_shapes, base_pins = layer_shapes(base_path, lef, layers)
        eco_shapes, eco_pins = layer_shapes(eco_path, lef, layers)
        names = changed_nets(base_shapes, eco_shapes,
                             args.report or os.path.join(os.path.dirname(eco_path), "eco.rpt"),
                             base_pins, eco_pins)
        if args.check:
            return check(args.config, config, names)
        if args.write:
            write(args.config, names)
        print(array(names))
        return 0
    except Unjudged as error:
        print(f"eco_v1_nets: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
