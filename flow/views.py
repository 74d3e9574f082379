#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

MACROS = ("fakeram_256x64", "fakeram7_128x64")


def closing_brace(text, start):
    depth = 1
    index = start
    while depth:
        if index >= len(text):
            raise ValueError("group opened at offset %d is never closed" % start)
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
        index += 1
    return index


def drop_groups(text, name):
    opening = re.compile(r"^[ \t]*%s\s*\([^)]*\)\s*\{" % name, re.MULTILINE)
    kept = []
    position = 0
    dropped = 0
    while True:
        match = opening.search(text, position)
        if match is None:
            break
        end = closing_brace(text, match.end())
        if text.startswith("\n", end):
            end += 1
        kept.append(text[position:match.start()])
        position = end
        dropped += 1
    kept.append(text[position:])
    return "".join(kept), dropped


def strip_power(text):
    text, internal = drop_groups(text, "internal_power")
    text, leakage = drop_groups(text, "leakage_power")
    text, cell_leakage = re.subn(r"^[ \t]*cell_leakage_power\s*:[^;]*;[ \t]*\n", "", text, flags=re.MULTILINE)
    return text, internal, leakage + cell_leakage


def main():
    parser = argparse.ArgumentParser(
        description="Write run-time copies of the SRAM Liberty views with internal and leakage power removed, "
        "so that the fixed macro power of the specification is the whole count.")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms", "asap7", "lib", "NLDM"),
                        help="folder of the kit's views")
    parser.add_argument("--out", required=True, help="folder for the copies")
    parser.add_argument("macros", nargs="*", default=list(MACROS))
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for macro in arguments.macros:
        source = Path(arguments.kit) / (macro + ".lib")
        text, internal, leakage = strip_power(source.read_text())
        if internal == 0 or leakage == 0:
            sys.exit("%s: expected internal and leakage power in the kit's view, found %d and %d groups"
                     % (source, internal, leakage))
        if re.search(r"\b(internal_power|leakage_power)\s*\(|\bcell_leakage_power\s*:", text):
            sys.exit("%s: power remains after stripping" % source)
        target = out / (macro + ".lib")
        target.write_text(text)
        print("%s: %d internal power groups and %d leakage entries removed" % (target, internal, leakage))


if __name__ == "__main__":
    main()
