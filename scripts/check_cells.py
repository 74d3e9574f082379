#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

SLVT_LIMIT = 0.35
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_masters(path):
    text = Path(path).read_text(errors="replace")
    match = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        raise SystemExit(f"check-cells: no COMPONENTS section in {path}")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", match.group(2), re.M)
    if len(masters) != int(match.group(1)):
        raise SystemExit(f"check-cells: {path} declares {match.group(1)} components and lists {len(masters)}")
    return masters


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells in a placed level.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT)
    args = parser.parse_args()

    if not Path(args.def_path).is_file():
        raise SystemExit(f"check-cells: no placed DEF {args.def_path}")
    flavours = Counter()
    other = Counter()
    for master in read_masters(args.def_path):
        found = FLAVOUR.search(master)
        if not found:
            other[master] += 1
        elif not PHYSICAL.match(master):
            flavours[found.group(1)] += 1
    cells = sum(flavours.values())
    if cells == 0:
        raise SystemExit(f"check-cells: no standard cells in {args.def_path}")

    # taps, fill and decap are left out, as in the cell count of sign-off's placement check
    share = flavours["SL"] / cells
    blocks = ", ".join(f"{count} {name}" for name, count in sorted(other.items())) or "none"
    print(f"check-cells: {args.level} from {args.def_path}")
    print(f"check-cells: {cells} cells: {flavours['L']} LVT, {flavours['R']} RVT, {flavours['SL']} SLVT; blocks {blocks}")
    ok = share <= args.limit
    print(f"{'PASS' if ok else 'FAIL'} slvt share: {100 * share:.1f}% of the cells, limit {100 * args.limit:.0f}%")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
