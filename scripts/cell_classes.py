#!/usr/bin/env python3
"""Placed cells of a level by class, from its final DEF and its synthesized netlist.

A cell is synthesized logic when the synthesized netlist has an instance of its name (scan swaps
keep the name); the cells that the layout adds are told apart by the names that the flow's
steps give them. A placed cell that no rule names fails the run, as does a missing file or an
empty COMPONENTS section, so that no class goes uncounted.

    cell_classes.py --level NAME --def FINAL.def --netlist SYNTH.v [--out REPORT]
    cell_classes.py --total REPORT:COPIES ... [--out REPORT]
"""
import argparse
import re
import sys

# (class, test on the instance name) in the order they are tried; the first match counts
NAME_CLASSES = [
    ("spares", re.compile(r"^spare_\d+_")),
    # the tree's buffers, the flow's balancing buffers, and copies of clock gates with the
    # buffers that the tree builder puts on their enables and the copies of enable drivers that
    # the clock-tree stage places at the gates
    ("clock tree", re.compile(r"^(clkbuf_|clkload|clkinv|macro_clock\d|\w+_clock_delay\d|(core|cfg)_clk_(delay|root)\d*$"
                              r"|clone_\d+_|clkgate_enable\d+$|.*_icg_(left|right|below|above)$|.*_enable_copy\d+$)")),
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("slew repeaters", re.compile(r"^(load_slew|max_length|max_cap|wire)\d+$")),
    ("fanout repeaters", re.compile(r"^fanout\d+$")),
    ("scan enable tree", re.compile(r"^scan_en_tree_\d+_\d+$")),
    ("setup rebuffers", re.compile(r"^(rebuffer|split|clone)\d+$")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("logic rebuilt by repair", re.compile(r"^remap\d+$")),
]
CLASSES = ["synthesized logic"] + [name for name, _ in NAME_CLASSES[1:]] + ["ties", "spares"]
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
TIE = re.compile(r"^TIE(HI|LO)")
SCAN_FLOP = re.compile(r"^SDF[HL]")
PARTITION = re.compile(r"^pec_")
MACRO = re.compile(r"^fakeram")


def fail(message):
    print(f"cell_classes: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def synthesized_names(path, top):
    """Instance paths of the synthesized netlist from its top module, escapes removed and
    levels of hierarchy joined by '/', as the layout names them."""
    text = read_text(path)
    modules = {}
    for body in re.finditer(r"^module\s+(\S+?)\s*\((.*?)^endmodule", text, re.M | re.S):
        cells = modules.setdefault(body.group(1), {})
        for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body.group(2), re.M):
            if match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
                cells[match.group(2).lstrip("\\")] = match.group(1)
    if top not in modules:
        fail(f"no module {top} in {path}")
    names = set()

    def walk(module, prefix, depth):
        if depth > 16:
            fail(f"hierarchy under {module} in {path} is deeper than 16 levels")
        for name, cell in modules[module].items():
            if cell in modules:
                walk(cell, f"{prefix}{name}/", depth + 1)
            else:
                names.add(prefix + name)

    walk(top, "", 0)
    if not names:
        fail(f"no instances in {path}")
    return names


def placed_cells(path):
    """(name, master) of every component of the DEF, escapes removed."""
    text = read_text(path)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"no COMPONENTS section in {path}")
    cells = [(name.replace("\\", ""), master)
             for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)]
    if len(cells) != int(section.group(1)):
        fail(f"{path} declares {section.group(1)} components and lists {len(cells)}")
    return cells


def classify(cells, synthesized):
    counts = {name: 0 for name in CLASSES}
    scan_flops = physical = blocks = 0
    unknown = []
    for name, master in cells:
        if PHYSICAL.match(master):
            physical += 1
            continue
        if PARTITION.match(master) or MACRO.match(master):
            blocks += 1
            continue
        kind = next((label for label, rule in NAME_CLASSES if rule.match(name)), None)
        if kind is None:
            if name in synthesized:
                kind = "synthesized logic"
                scan_flops += bool(SCAN_FLOP.match(master))
            elif TIE.match(master):
                kind = "ties"
        if kind is None:
            unknown.append(f"{name} ({master})")
            continue
        counts[kind] += 1
    if unknown:
        fail(f"{len(unknown)} placed cells fit no class, such as " + ", ".join(unknown[:5]))
    return counts, scan_flops, physical, blocks


def write_report(lines, out):
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if out:
        with open(out, "w") as handle:
            handle.write(text)


def level_report(args):
    synthesized = synthesized_names(args.netlist, args.level)
    counts, scan_flops, physical, blocks = classify(placed_cells(args.def_file), synthesized)
    placed = sum(counts.values())
    lines = [f"level {args.level}", f"source {args.def_file}"]
    for name in CLASSES:
        share = 100.0 * counts[name] / placed if placed else 0.0
        lines.append(f"class {name:<26} {counts[name]:>7}  {share:5.1f} %")
    lines.append(f"placed {placed}")
    lines.append(f"of which scan flops (synthesized registers on their scan twins) {scan_flops}")
    lines.append(f"synthesized instances {len(synthesized)}")
    lines.append(f"partitions and SRAM macros {blocks}")
    lines.append(f"taps, fill and decap {physical}")
    write_report(lines, args.out)


def total_report(args):
    totals = {name: 0 for name in CLASSES}
    lines = []
    for item in args.total:
        path, _, copies = item.rpartition(":")
        if not path or not copies.isdigit():
            fail(f"--total takes REPORT:COPIES, not {item}")
        text = read_text(path)
        level = re.search(r"^level (\S+)", text, re.M)
        if not level:
            fail(f"no level line in {path}")
        for name in CLASSES:
            found = re.search(rf"^class {re.escape(name)}\s+(\d+)", text, re.M)
            if not found:
                fail(f"no class '{name}' in {path}")
            totals[name] += int(found.group(1)) * int(copies)
        lines.append(f"part {level.group(1)} x {copies}")
    placed = sum(totals.values())
    for name in CLASSES:
        share = 100.0 * totals[name] / placed if placed else 0.0
        lines.append(f"class {name:<26} {totals[name]:>7}  {share:5.1f} %")
    lines.append(f"placed {placed}")
    write_report(lines, args.out)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--netlist")
    parser.add_argument("--total", action="append")
    parser.add_argument("--out")
    args = parser.parse_args()
    if args.total:
        total_report(args)
    elif args.level and args.def_file and args.netlist:
        level_report(args)
    else:
        parser.error("give --level, --def and --netlist, or --total")


if __name__ == "__main__":
    main()
