#!/usr/bin/env python3
import argparse
import collections
import os
import re
import resource
import sys
import time
import traceback
import xml.etree.ElementTree as ElementTree

try:
    import klayout.db as db
except ImportError:
    print("gds_compare: cannot compare: %s has no klayout module" % sys.executable)
    sys.exit(2)

ROUTING_NAME = re.compile(r"^([MV])(\d+)$")
LYP_NAME = re.compile(r"^\s*\d+\s*/\s*\d+\s+(\S+)\s*(.*?)\s*$")
LYP_SOURCE = re.compile(r"^\s*(\d+)/(\d+)(@\d+)?\s*$")
LYT_ENTRY = re.compile(r"'\s*([^':;]+?)\s*:\s*(\d+)/(\d+)\s*'")
ORIENTATIONS = ["r0", "r90", "r180", "r270", "m0", "m45", "m90", "m135"]
SHOWN_INSTANCES = 20


class CannotRun(Exception):
    pass


# V0 M1 V1 M2 and so on up the stack
def stack_position(name):
    match = ROUTING_NAME.match(name)
    if not match:
        return None
    number = int(match.group(2))
    return 2 * number if match.group(1) == "M" else 2 * number + 1


# layer names from the kit's layer properties and the LEF/DEF layer map of its technology
def read_kit_layers(tech_path):
    if not os.path.isfile(tech_path):
        raise CannotRun("no technology file %s" % tech_path)
    try:
        tech = ElementTree.parse(tech_path).getroot()
    except ElementTree.ParseError as error:
        raise CannotRun("cannot read %s: %s" % (tech_path, error))

    names = collections.defaultdict(list)
    map_text = tech.findtext("reader-options/lefdef/layer-map") or ""
    for name, layer, datatype in LYT_ENTRY.findall(map_text):
        names[(int(layer), int(datatype))].append((name.split(".")[0], name))
    if not names:
        raise CannotRun("no layer map in %s" % tech_path)

    properties_file = tech.findtext("layer-properties_file")
    if not properties_file:
        raise CannotRun("%s names no layer properties file" % tech_path)
    properties_path = os.path.join(os.path.dirname(os.path.abspath(tech_path)), properties_file)
    if not os.path.isfile(properties_path):
        raise CannotRun("no layer properties file %s" % properties_path)
    try:
        properties = ElementTree.parse(properties_path).getroot()
    except ElementTree.ParseError as error:
        raise CannotRun("cannot read %s: %s" % (properties_path, error))

    named = 0
    for entry in properties.iter("properties"):
        source = LYP_SOURCE.match(entry.findtext("source") or "")
        label = LYP_NAME.match(entry.findtext("name") or "")
        if not source or not label:
            continue
        key = (int(source.group(1)), int(source.group(2)))
        names[key].insert(0, (label.group(1), " ".join(label.groups()).strip()))
        named += 1
    if named == 0:
        raise CannotRun("no named layer in %s" % properties_path)
    return names


# A layer that is neither metal nor via belongs to the devices or the cells' own marks, so it
# counts as lying under every routing layer.
def classify(names, key, lowest_free):
    entries = names.get(key)
    if not entries:
        return None
    verdicts = set()
    for base, _ in entries:
        position = stack_position(base)
        verdicts.add(position is None or position < lowest_free)
    if len(verdicts) != 1:
        raise CannotRun("layer %d/%d has names on both sides of the frozen line: %s"
                        % (key + (", ".join(full for _, full in entries),)))
    return entries[0][1], verdicts.pop(), stack_position(entries[0][0]) is not None


def load(path, top_name, label):
    if not os.path.isfile(path):
        raise CannotRun("no %s layout %s" % (label, path))
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CannotRun("cannot read %s layout %s: %s" % (label, path, error))
    top = layout.cell(top_name)
    if top is None:
        raise CannotRun("%s layout %s has no cell %s" % (label, path, top_name))
    return layout, top


# Instances of cells that hold anything besides wires and vias must match exactly. Such a cell
# may also hold no shapes at all (the SRAMs come as empty abstracts), so a moved macro never
# shows in the geometry.
def placed_instances(layout, top, routing_layers):
    other = set()
    routing = set()
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        for index in layout.layer_indexes():
            if not cell.shapes(index).is_empty():
                (routing if index in routing_layers else other).add(cell_index)
        for child in cell.each_child_cell():
            if child in other:
                other.add(cell_index)
            if child in routing:
                routing.add(cell_index)
    wiring = routing - other

    placed = collections.Counter()
    parents = [top.cell_index()] + list(top.called_cells())
    for parent in parents:
        if parent in wiring:
            continue
        parent_name = layout.cell_name(parent)
        for instance in layout.cell(parent).each_inst():
            child = instance.cell_index
            if child in wiring:
                continue
            array = instance.cell_inst
            if array.is_complex():
                where = ("c", str(array.cplx_trans))
            else:
                trans = array.trans
                where = (trans.rot, trans.disp.x, trans.disp.y)
            steps = (str(array.a), str(array.b), array.na, array.nb) if array.is_regular_array() else None
            placed[(parent_name, layout.cell_name(child), where, steps)] += 1
    return placed


def describe(key, dbu):
    parent, child, where, steps = key
    if where[0] == "c":
        place = where[1]
    else:
        code, x, y = where
        place = "%s %.3f,%.3f" % (ORIENTATIONS[code], x * dbu, y * dbu)
    text = "%s in %s at %s" % (child, parent, place)
    if steps:
        text += " (array %s x %s, steps %s %s)" % (steps[2], steps[3], steps[0], steps[1])
    return text


def layers_holding(layout, top, flags):
    found = set()
    for cell_index in [top.cell_index()] + list(top.called_cells()):
        cell = layout.cell(cell_index)
        for index in layout.layer_indexes():
            if index not in found and next(iter(cell.shapes(index).each(flags)), None) is not None:
                found.add(index)
    return found


def plural(count, noun):
    return "%d %s%s" % (count, noun, "" if count == 1 else "s")


def layer_index(layout, key):
    index = layout.find_layer(db.LayerInfo(*key))
    return layout.layer(db.LayerInfo(*key)) if index is None else index


def compare(args, out):
    start = time.time()
    names = read_kit_layers(args.tech)
    lowest_free = stack_position(args.frozen_below)
    if lowest_free is None or not any(base == args.frozen_below for entries in names.values() for base, _ in entries):
        raise CannotRun("%s is no routing layer of the kit" % args.frozen_below)

    a0, a0_top = load(args.a0, args.top, "A0")
    b1, b1_top = load(args.b1, args.top, "B1")
    if abs(a0.dbu - b1.dbu) > 1e-12:
        raise CannotRun("database units differ: A0 %g um, B1 %g um" % (a0.dbu, b1.dbu))
    dbu = a0.dbu

    keys = set()
    for layout in (a0, b1):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    classes = {key: classify(names, key, lowest_free) for key in keys}
    unnamed = sorted(key for key, found in classes.items() if found is None)
    if unnamed:
        raise CannotRun("the kit files name no layer %s" % ", ".join("%d/%d" % key for key in unnamed))

    out("gds_compare: %s, frozen below %s" % (args.top, args.frozen_below))
    out("  A0 %s" % args.a0)
    out("  B1 %s" % args.b1)
    out("")

    # geometry per layer, kept hierarchical in the deep store
    store = db.DeepShapeStore()
    store.threads = args.threads
    same_text = db.Region.SamePropertiesConstraint
    figures = db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths
    a0_figure_layers = layers_holding(a0, a0_top, figures)
    b1_figure_layers = layers_holding(b1, b1_top, figures)
    a0_text_layers = layers_holding(a0, a0_top, db.Shapes.STexts)
    b1_text_layers = layers_holding(b1, b1_top, db.Shapes.STexts)
    others = db.Shapes.SEdges | db.Shapes.SEdgePairs | db.Shapes.SPoints | db.Shapes.SUserObjects
    for label, layout, top in (("A0", a0, a0_top), ("B1", b1, b1_top)):
        if layers_holding(layout, top, others):
            raise CannotRun("%s holds shapes that are neither figures nor texts" % label)
    rows = []
    for key in sorted(keys):
        name, frozen, _ = classes[key]
        a0_index = layer_index(a0, key)
        b1_index = layer_index(b1, key)
        a0_count = b1_count = xor_count = 0
        xor_area = 0.0
        if a0_index in a0_figure_layers or b1_index in b1_figure_layers:
            a0_region = db.Region(a0_top.begin_shapes_rec(a0_index), store)
            b1_region = db.Region(b1_top.begin_shapes_rec(b1_index), store)
            xor = a0_region ^ b1_region
            xor_count = xor.count()
            xor_area = xor.area() * dbu * dbu
            a0_count = a0_region.count()
            b1_count = b1_region.count()

        # texts are compared as small marks that carry their string
        if a0_index in a0_text_layers or b1_index in b1_text_layers:
            a0_texts = db.Texts(a0_top.begin_shapes_rec(a0_index), store)
            b1_texts = db.Texts(b1_top.begin_shapes_rec(b1_index), store)
            a0_marks = a0_texts.polygons(1, 1)
            b1_marks = b1_texts.polygons(1, 1)
            xor_count += a0_marks.not_(b1_marks, same_text).count() + b1_marks.not_(a0_marks, same_text).count()
            a0_count += a0_texts.count()
            b1_count += b1_texts.count()

        if xor_count:
            status = "differs"
        elif a0_count != b1_count:
            status = "merged same"
        else:
            status = "same"
        rows.append((key, name, frozen, a0_count, b1_count, xor_count, xor_area, status))

    header = "%-8s %-18s %-7s %12s %12s %9s %14s  %s" % (
        "layer", "name", "class", "A0 shapes", "B1 shapes", "xor", "xor area um2", "status")
    out(header)
    for key, name, frozen, a0_count, b1_count, xor_count, xor_area, status in rows:
        out("%-8s %-18s %-7s %12d %12d %9d %14.6f  %s" % (
            "%d/%d" % key, name, "frozen" if frozen else "free", a0_count, b1_count, xor_count, xor_area, status))
    out("")
    if any(row[7] == "merged same" for row in rows):
        out("merged same: the shape count changed but the merged geometry did not (a via's pad on a pin)")
        out("")

    # placed cells, compared by parent, cell and transform
    routing_a0 = {index for index in a0.layer_indexes()
                  if classes[(a0.get_info(index).layer, a0.get_info(index).datatype)][2]}
    routing_b1 = {index for index in b1.layer_indexes()
                  if classes[(b1.get_info(index).layer, b1.get_info(index).datatype)][2]}
    a0_placed = placed_instances(a0, a0_top, routing_a0)
    b1_placed = placed_instances(b1, b1_top, routing_b1)
    only_a0 = sorted((a0_placed - b1_placed).elements(), key=repr)
    only_b1 = sorted((b1_placed - a0_placed).elements(), key=repr)
    out("placed instances: A0 %d, B1 %d, only in A0 %d, only in B1 %d" % (
        sum(a0_placed.values()), sum(b1_placed.values()), len(only_a0), len(only_b1)))
    for label, missing in (("A0", only_a0), ("B1", only_b1)):
        for key in missing[:SHOWN_INSTANCES]:
            out("  only in %s: %s" % (label, describe(key, dbu)))
        if len(missing) > SHOWN_INSTANCES:
            out("  only in %s: %d more" % (label, len(missing) - SHOWN_INSTANCES))
    out("")

    differing = [row for row in rows if row[7] == "differs"]
    out("differing layers: %d" % len(differing))
    for key, name, frozen, a0_count, b1_count, xor_count, xor_area, _ in differing:
        out("  %-8s %-18s %-7s %d -> %d shapes, xor %d (%.6f um2)" % (
            "%d/%d" % key, name, "frozen" if frozen else "free", a0_count, b1_count, xor_count, xor_area))

    frozen_differing = [row for row in differing if row[2]]
    peak = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
    spent = "%.1f s, peak %.0f MB" % (time.time() - start, peak)
    if frozen_differing or only_a0 or only_b1:
        layers = plural(len(frozen_differing), "frozen layer")
        instances = plural(len(only_a0) + len(only_b1), "placed instance")
        out("gds_compare: FAIL, %s and %s differ (%s)" % (layers, instances, spent))
        return 1
    out("gds_compare: PASS, no frozen layer and no placed instance differs (%s)" % spent)
    return 0


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files of one level layer by layer.")
    parser.add_argument("--a0", required=True, help="base layout")
    parser.add_argument("--b1", required=True, help="stepped layout")
    parser.add_argument("--top", required=True, help="top cell of both")
    parser.add_argument("--tech", required=True, help="the kit's KLayout technology file (.lyt)")
    parser.add_argument("--frozen-below", required=True, help="lowest layer that may change, such as V1")
    parser.add_argument("--report", help="copy of the report")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    lines = []

    def out(line):
        print(line, flush=True)
        lines.append(line)

    # a crash must not pass for a found difference, so it has an exit code of its own
    try:
        status = compare(args, out)
    except CannotRun as error:
        out("gds_compare: cannot compare: %s" % error)
        status = 2
    except Exception:
        out(traceback.format_exc().rstrip())
        out("gds_compare: crashed")
        status = 3
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
