#!/usr/bin/env python3
"""Print the tile's bump feed points as the [power] table of its sign-off configuration."""
import argparse


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--width", type=float, required=True, help="die width in um")
    parser.add_argument("--height", type=float, required=True, help="die height in um")
    parser.add_argument("--columns", type=int, default=5, help="bump columns of each rail")
    parser.add_argument("--rows", type=int, default=6, help="bump rows of each rail")
    parser.add_argument("--first-column", type=float, required=True,
                        help="x of the first VDD column, on a VDD strap")
    parser.add_argument("--second-rail-column", type=float, required=True,
                        help="x of the first VSS column, on a VSS strap")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pad", type=float, default=16.0, help="bump pad edge in um")
    args = parser.parse_args()

    pitch_x = args.width / args.columns
    pitch_y = args.height / args.rows
    # three points along the strap under each pad, 2 um inside its edges
    offsets = (-(args.pad / 2 - 2), 0.0, args.pad / 2 - 2)
    rails = {
        "VDD": (args.first_column, pitch_y / 4),
        "VSS": (args.second_rail_column, 3 * pitch_y / 4),
    }

    print("# written by scripts/bump_sources.py " + " ".join([
        f"--width {args.width}", f"--height {args.height}", f"--columns {args.columns}",
        f"--rows {args.rows}", f"--first-column {args.first_column}",
        f"--second-rail-column {args.second_rail_column}"]))
    print("[power]")
    for net, (x0, y0) in rails.items():
        print(f"sources.{net} = [")
        for column in range(args.columns):
            x = x0 + column * pitch_x
            for row in range(args.rows):
                y = y0 + row * pitch_y
                points = ", ".join(f'["{args.layer}", {x:.3f}, {y + offset:.3f}]' for offset in offsets)
                print(f"  {points},")
        print("]")


if __name__ == "__main__":
    main()
