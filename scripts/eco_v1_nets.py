#!/usr/bin/env python3
"""Nets that a metal-only change routed again whose V1 vias changed, for the [frozen] exceptions.

A V1 via carries an M1 pad, so sign-off's M1 comparison counts a net that gains, loses or moves
one as changed. The list is written as the TOML array of a B1 configuration's except entry. A missing file,
a report without its list of rerouted nets, or a rerouted net that the DEF lacks fails the run.

    eco_v1_nets.py --base A0.def --eco B1.def --report eco.rpt
"""
import argparse
import re
import sys


def fail(message):
    print(f"eco_v1_nets: {message}", file=sys.stderr)
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


TOKEN = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)|\b(VIA12\w*)|\b(ROUTED|NEW|FIXED|COVER)\b")


def v1_vias(path):
    """Per net, the places and names of its V1 vias, from the DEF's wiring."""
    text = read(path)
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        fail(f"no NETS section in {path}")
    vias = {}
    for body in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", section.group(1), re.M | re.S):
        found = set()
        x = y = None
        for match in TOKEN.finditer(body.group(2)):
            if match.group(4):
                x = y = None
            elif match.group(3):
                found.add((x, y, match.group(3)))
            else:
                x = x if match.group(1) == "*" else match.group(1)
                y = y if match.group(2) == "*" else match.group(2)
        vias[body.group(1).replace("\\", "")] = found
    return vias


def rerouted(path):
    text = read(path)
    match = re.search(r"^nets routed again: (\d+)\n((?:  \S+\n?)*)", text, re.M)
    if not match:
        fail(f"no list of rerouted nets in {path}")
    names = match.group(2).split()
    if len(names) != int(match.group(1)):
        fail(f"{path} counts {match.group(1)} rerouted nets and lists {len(names)}")
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    base = v1_vias(args.base)
    eco = v1_vias(args.eco)
    changed = []
    for name in rerouted(args.report):
        if name not in eco:
            fail(f"rerouted net {name} is not in {args.eco}")
        if eco[name] != base.get(name, set()):
            changed.append(name)
    print("except = [")
    for name in changed:
        print(f'  "{name}",')
    print("]")


if __name__ == "__main__":
    main()
