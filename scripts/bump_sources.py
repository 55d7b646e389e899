#!/usr/bin/env python3
"""Writes the supply feed points of the top's bump model into signoff/aiu.toml."""

import argparse
import pathlib
import re

# bump grid, um
# Columns step seven M9 strap pitches (42 um), so that every bump lands on a strap of its own rail,
# and rows step 40 um. The VSS grid sits half a pitch off the VDD grid both ways.
COLUMN_PITCH = 42.0
ROW_PITCH = 40.0
PAD = 16.0
STEP = 2.0
COLUMNS = 12
ROWS = 14

# centre of the M9 strap of each rail under the first column, and the first row
FIRST = {"VDD": (5.08, 20.0), "VSS": (26.08, 40.0)}

# where the M9 straps end, and the die's east edge: the VSS grid's last column falls off the die
STRAP_ENDS = (1.071, 561.339)
DIE_WIDTH = 481.356

BEGIN = "# bump feed points, written by scripts/bump_sources.py\n"
END = "# end of bump feed points\n"


def points(rail):
    x0, y0 = FIRST[rail]
    half = int(PAD / STEP / 2)
    found = []
    for column in range(COLUMNS):
        x = x0 + column * COLUMN_PITCH
        if x > DIE_WIDTH:
            continue
        for row in range(ROWS):
            y = y0 + row * ROW_PITCH
            along = [y + step * STEP for step in range(-half, half + 1)]
            found += [(x, point) for point in along if STRAP_ENDS[0] <= point <= STRAP_ENDS[1]]
    return found


def block():
    text = BEGIN
    for rail in FIRST:
        entries = [f'["M9", {x:.2f}, {y:.1f}]' for x, y in points(rail)]
        lines = ["  " + ", ".join(entries[at:at + 5]) for at in range(0, len(entries), 5)]
        text += f"sources.{rail} = [\n" + ",\n".join(lines) + "\n]\n"
    return text + END


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config", type=pathlib.Path, nargs="?", default=pathlib.Path("signoff/aiu.toml"))
    args = parser.parse_args()
    text = args.config.read_text()
    pattern = re.compile(re.escape(BEGIN) + ".*?" + re.escape(END), re.S)
    if not pattern.search(text):
        raise SystemExit(f"bump_sources: no block of feed points in {args.config}")
    args.config.write_text(pattern.sub(lambda _: block(), text))
    print(f"bump_sources: {sum(len(points(rail)) for rail in FIRST)} points written to {args.config}")


if __name__ == "__main__":
    main()
