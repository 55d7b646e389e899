#!/usr/bin/env python3
"""Writes the lane pins of the top on the die's south edge, channel by channel, in order along the edge."""

import argparse
import csv
import hashlib
import pathlib
import re
import subprocess
import sys

CHANNELS = 4
LANES = 8
WIDTHS = {"tx": 42, "rx": 38}
LINKS = {"tx": "request", "rx": "return"}

PIN_NAME = re.compile(r"^ch(\d)_(tx|rx)_(data|clk)(\d)(?:\[(\d+)\])?$")


def read_pins(def_path):
    """Name, direction, layer and centre in database units of every pin in a DEF, and the die's box"""
    text = def_path.read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S).group(1)
    pins = {}
    for entry in section.split(";\n"):
        name = re.search(r"^\s*- (\S+)", entry)
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not name or not shape or not place:
            continue
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        x0, y0, x1, y1 = (int(value) for value in shape.groups()[1:])
        centre = rotate((x0 + x1) / 2, (y0 + y1) / 2, place.group(3))
        pins[name.group(1)] = {
            "direction": direction.group(1).lower() if direction else "",
            "layer": shape.group(1),
            "x": int(place.group(1)) + centre[0],
            "y": int(place.group(2)) + centre[1],
        }
    return units, die, pins


def rotate(x, y, orientation):
    """A point of a pin's shape as the pin's orientation turns it (DEF, section PINS)"""
    turns = {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }
    return turns[orientation]


def lane_pins(pins):
    """The lane pins that the interface names, with channel, link, lane and bit; and those missing"""
    found = []
    missing = []
    for channel in range(CHANNELS):
        for side, width in WIDTHS.items():
            for lane in range(LANES):
                names = [(f"ch{channel}_{side}_data{lane}[{bit}]", str(bit)) for bit in range(width)]
                names.append((f"ch{channel}_{side}_clk{lane}", "clock"))
                for name, bit in names:
                    if name not in pins:
                        missing.append(name)
                        continue
                    found.append(dict(pins[name], name=name, channel=channel, side=side, lane=lane, bit=bit))
    return found, missing


def layout_commit():
    try:
        return subprocess.run(["git", "describe", "--always", "--dirty", "--abbrev=12"], capture_output=True, text=True,
                              check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"


def order_notes(rows):
    """Where a channel departs from its order: request lanes west of return lanes, lane 0 furthest west, each clock
    amid its data"""
    notes = []
    for channel in range(CHANNELS):
        own = [row for row in rows if row["channel"] == channel]
        request = [row["x"] for row in own if row["side"] == "tx"]
        back = [row["x"] for row in own if row["side"] == "rx"]
        if max(request) > min(back):
            notes.append(f"channel {channel}: request and return pins overlap along the edge")
        for side in WIDTHS:
            starts = [min(row["x"] for row in own if row["side"] == side and row["lane"] == lane) for lane in range(LANES)]
            if starts != sorted(starts):
                notes.append(f"channel {channel}: {LINKS[side]} lanes are not in lane order from west to east")
            for lane in range(LANES):
                data = sorted(row["x"] for row in own if row["side"] == side and row["lane"] == lane and row["bit"] != "clock")
                clock = [row["x"] for row in own if row["side"] == side and row["lane"] == lane and row["bit"] == "clock"]
                before = sum(1 for x in data if x < clock[0])
                if abs(2 * before - len(data)) > 2:
                    notes.append(f"channel {channel}: {LINKS[side]} lane {lane} clock has {before} of {len(data)} data "
                                 "pins west of it")
    return notes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", type=pathlib.Path, required=True)
    parser.add_argument("--output", type=pathlib.Path, required=True)
    args = parser.parse_args()

    units, die, pins = read_pins(args.def_path)
    rows, missing = lane_pins(pins)
    if missing:
        sys.exit(f"pin_order: {len(missing)} lane pins are not in {args.def_path}, such as {', '.join(missing[:3])}")

    # Every lane pin must stand on the south edge, within its half-width of the die's lower side.
    off_edge = [row["name"] for row in rows if not die[1] <= row["y"] <= die[1] + units]
    if off_edge:
        sys.exit(f"pin_order: {len(off_edge)} lane pins are not on the south edge, such as {', '.join(off_edge[:3])}")

    rows.sort(key=lambda row: (row["channel"], row["x"]))
    digest = hashlib.sha256(args.def_path.read_bytes()).hexdigest()[:16]
    args.output.parent.mkdir(parents=True, exist_ok=True)
    with args.output.open("w", newline="") as output:
        output.write(f"# Lane pins of aiu on the die's south edge, written by scripts/pin_order.py from {args.def_path}\n")
        output.write(f"# (sha256 {digest}...) at commit {layout_commit()}. Each channel's pins run from west to east,\n")
        output.write("# as its controller meets them; x and y are the pin centres in um from the die's lower left corner,\n")
        output.write("# and the direction is that of the block.\n")
        table = csv.writer(output, lineterminator="\n")
        table.writerow(["channel", "order", "pin", "link", "lane", "bit", "direction", "layer", "x_um", "y_um"])
        for channel in range(CHANNELS):
            own = [row for row in rows if row["channel"] == channel]
            for order, row in enumerate(own):
                table.writerow([channel, order, row["name"], LINKS[row["side"]], row["lane"], row["bit"], row["direction"],
                                row["layer"], f"{row['x'] / units:.3f}", f"{row['y'] / units:.3f}"])

    for note in order_notes(rows):
        print(f"note  {note}")
    print(f"pin_order: {len(rows)} lane pins of {CHANNELS} channels written to {args.output}")


if __name__ == "__main__":
    main()
