#!/usr/bin/env python3
"""Gathers a level's constraints as its sign-off configuration reads them, checks the top's views against one
another, and writes the hand-off manifest."""

import argparse
import hashlib
import pathlib
import re
import subprocess
import sys
import tomllib


def commit():
    try:
        return subprocess.run(["git", "describe", "--always", "--dirty", "--abbrev=12"], capture_output=True,
                              text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"


def constraints(args):
    """Copies each mode's SDC of a sign-off configuration to LEVEL_MODE.sdc"""
    config = tomllib.loads(args.config.read_text())
    modes = config.get("mode", [])
    if not modes:
        sys.exit(f"handoff: {args.config} names no mode")
    args.out.mkdir(parents=True, exist_ok=True)
    for mode in modes:
        files = [pathlib.Path(name) for name in mode["sdc"]]
        target = args.out / f"{args.level}_{mode['name']}.sdc"
        if len(files) == 1:
            target.write_bytes(files[0].read_bytes())
        else:
            target.write_text("".join(f"# {name}\n{name.read_text()}" for name in files))
        print(f"handoff: {target} from {', '.join(map(str, files))}")


def verilog_pins(path):
    pins = {}
    pattern = re.compile(r"^\s*(input|output|inout)\s+wire\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)", re.M)
    for direction, msb, lsb, name in pattern.findall(path.read_text()):
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            pins.update({f"{name}[{bit}]": direction for bit in range(low, high + 1)})
        else:
            pins[name] = direction
    return pins


def lef_pins(path):
    pattern = re.compile(r"^  PIN (\S+)\n(?:    .*\n)*?    DIRECTION (\w+)", re.M)
    return {name: direction.lower() for name, direction in pattern.findall(path.read_text())}


def liberty_pins(path):
    pattern = re.compile(r'pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+)')
    return dict(pattern.findall(path.read_text()))


def pins(args):
    """The ports-only module, the abstract and each timing view must name the same pins, each one way"""
    reference = verilog_pins(args.verilog)
    views = [(args.lef, lef_pins(args.lef))] + [(path, liberty_pins(path)) for path in args.lib]
    faults = 0
    for path, found in views:
        found = {name: direction for name, direction in found.items() if name not in args.supplies}
        missing = sorted(set(reference) - set(found))
        extra = sorted(set(found) - set(reference))
        turned = sorted(name for name in set(reference) & set(found) if reference[name] != found[name])
        for what, names in (("lacks", missing), ("adds", extra), ("turns", turned)):
            if names:
                print(f"FAIL  {path.name} {what} {len(names)} pins of {args.verilog.name}, such as {', '.join(names[:3])}")
                faults += 1
        if not (missing or extra or turned):
            print(f"pass  {path.name}: the {len(reference)} pins of {args.verilog.name}, each in its direction")
    if faults:
        sys.exit(1)


def manifest(args):
    """One row a file: name, size, checksum, commit and the target that wrote it; fails on a missing or empty file"""
    built_from = commit()
    rows = []
    faults = []
    for entry in args.entries:
        name, _, origin = entry.partition("=")
        path = args.folder / name
        if not path.is_file():
            faults.append(f"{name} is missing")
            continue
        size = path.stat().st_size
        if size == 0:
            faults.append(f"{name} is empty")
            continue
        digest = hashlib.sha256()
        with path.open("rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
        target, _, script = origin.partition(":")
        rows.append((name, str(size), digest.hexdigest(), built_from,
                     f"make {target}" + (f", {script}" if script else "")))

    for fault in faults:
        print(f"FAIL  {fault}")
    if faults:
        args.output.unlink(missing_ok=True)
        sys.exit(f"handoff: {len(faults)} of {len(args.entries)} views missing or empty")

    header = ("file", "bytes", "sha256", "commit", "written by")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    lines = [f"Hand-off of aiu in {args.folder}, written by scripts/handoff.py. The layouts were built by make from the",
             f"inputs of commit {built_from}, whose content stamps each stage checks.", ""]
    lines.append("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    lines.append("  ".join("-" * width for width in widths))
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    args.output.write_text("\n".join(lines) + "\n")
    print(f"handoff: {len(rows)} views listed in {args.output}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    sdc = commands.add_parser("sdc")
    sdc.add_argument("--config", type=pathlib.Path, required=True)
    sdc.add_argument("--level", required=True)
    sdc.add_argument("--out", type=pathlib.Path, required=True)
    check = commands.add_parser("pins")
    check.add_argument("--verilog", type=pathlib.Path, required=True)
    check.add_argument("--lef", type=pathlib.Path, required=True)
    check.add_argument("--lib", type=pathlib.Path, nargs="+", required=True)
    check.add_argument("--supplies", nargs="*", default=["VDD", "VSS"])
    listing = commands.add_parser("manifest")
    listing.add_argument("--folder", type=pathlib.Path, required=True)
    listing.add_argument("--output", type=pathlib.Path, required=True)
    listing.add_argument("entries", nargs="+", help="FILE=TARGET, the file in the folder and the make target that wrote it")
    args = parser.parse_args()
    {"sdc": constraints, "pins": pins, "manifest": manifest}[args.command](args)


if __name__ == "__main__":
    main()
