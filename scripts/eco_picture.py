#!/usr/bin/env python3
"""Picture of an ECO on a partition: macros, the cells it added and the cells it removed.

Written as SVG from the start and final DEF files and the ECO's change
reports; make turns it into PNG.
"""
import argparse
import re


def read_def(path):
    """Die box, units and every component's master and place."""
    units = 1000
    die = None
    cells = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                die = [int(value) for value in match.groups()]
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                cells[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)), int(match.group(4)))
    if die is None:
        raise SystemExit(f"{path}: no DIEAREA")
    return units, die, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="released DEF")
    parser.add_argument("--final", required=True, help="the ECO's final DEF")
    parser.add_argument("--changes", nargs="+", required=True, help="the ECO stages' change reports")
    parser.add_argument("--macro-size", nargs=2, type=float, default=[16.72, 84.0], help="macro width and height, um")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    units, die, start = read_def(args.start)
    _, _, final = read_def(args.final)
    added, removed = [], []
    for path in args.changes:
        for line in open(path):
            words = line.split()
            if words and words[0] == "added":
                added.append(words[1])
            elif words and words[0] == "removed":
                removed.append(words[1])

    scale = 2.5        # pixels per um
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units

    def x(value):
        return (value - die[0]) / units * scale

    def y(value):
        return (height - (value - die[1]) / units) * scale

    out = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width * scale:.0f}" height="{height * scale + 40:.0f}">',
           f'<rect x="0" y="0" width="{width * scale:.1f}" height="{height * scale + 40:.1f}" fill="white"/>',
           f'<rect x="0" y="0" width="{width * scale:.1f}" height="{height * scale:.1f}" fill="#e8e8e8" stroke="black"/>']
    for name, (master, px, py) in final.items():
        if master.startswith("fakeram"):
            out.append(f'<rect x="{x(px):.1f}" y="{y(py) - args.macro_size[1] * scale:.1f}" '
                       f'width="{args.macro_size[0] * scale:.1f}" height="{args.macro_size[1] * scale:.1f}" '
                       f'fill="#b8d8a0" stroke="#406030"/>')
    for name in removed:
        if name not in start:
            raise SystemExit(f"removed cell {name} is not in the start DEF")
        _, px, py = start[name]
        out.append(f'<path d="M{x(px) - 4:.1f},{y(py) - 4:.1f} l8,8 m0,-8 l-8,8" stroke="#1040ff" stroke-width="2.5"/>')
    for name in added:
        if name not in final:
            raise SystemExit(f"added cell {name} is not in the final DEF")
        _, px, py = final[name]
        out.append(f'<circle cx="{x(px):.1f}" cy="{y(py):.1f}" r="3.5" fill="#d02020"/>')
    out.append(f'<text x="10" y="{height * scale + 26:.0f}" font-family="DejaVu Sans" font-size="18">'
               f'{len(added)} cells added (red dots), {len(removed)} removed (blue crosses); SRAMs in green</text>')
    out.append("</svg>")
    with open(args.output, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"{args.output}: {len(added)} added, {len(removed)} removed")


if __name__ == "__main__":
    main()
