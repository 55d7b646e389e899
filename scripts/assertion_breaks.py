#!/usr/bin/env python3
"""Broken copies of the RTL on which a bench run must fail with a named message."""

import argparse
import pathlib
import re
import shutil
import subprocess
import sys

BENCH = ("tb/aiu_tb_pkg.sv", "tb/aiu_ctrl_model.sv", "tb/aiu_ring_master.sv", "tb/aiu_tb.sv", "tb/aiu_bypass_probe.sv")


def read_case(path):
    case = {"test": None, "expect": None, "plusargs": "", "edits": []}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        key, _, rest = line.partition(" ")
        if key in ("test", "expect", "plusargs") and rest:
            case[key] = rest
        elif key == "sed":
            target, _, expression = rest.partition(" ")
            if not expression:
                sys.exit(f"{path}:{number}: sed needs a file and an expression")
            case["edits"].append((target, expression))
        else:
            sys.exit(f"{path}:{number}: cannot read '{line}'")
    if not case["test"] or not case["expect"] or not case["edits"]:
        sys.exit(f"{path}: a case needs test, expect and at least one sed line")
    return case


def prepare(args):
    case = read_case(args.case)
    out = args.out
    if out.exists():
        shutil.rmtree(out)
    shutil.copytree("rtl", out / "rtl")
    shutil.copytree("tb", out / "tb")

    # each edit must change its file
    for target, expression in case["edits"]:
        copy = out / target
        before = copy.read_text()
        subprocess.run(["sed", "-i", expression, str(copy)], check=True)
        if copy.read_text() == before:
            sys.exit(f"FAIL  {args.case.stem}: '{expression}' changes nothing in {target}")

    rtl = sorted((out / "rtl").glob("*.sv"))
    package = out / "rtl" / "aiu_pkg.sv"
    files = [package] + [path for path in rtl if path != package]
    files += sorted(pathlib.Path("rtl/models").glob("*.sv"))
    files += [args.cells] + [out / name for name in BENCH]
    (out / "files.f").write_text("".join(f"{path}\n" for path in files))
    (out / "test").write_text(case["test"] + "\n")
    (out / "plusargs").write_text(case["plusargs"] + "\n")


# The bench's own errors end with the time, which the expected message leaves out.
def message(line):
    return re.sub(r" at [0-9.]+ ns$", "", line.rstrip())


def check(args):
    case = read_case(args.case)
    log = args.log.read_text(errors="replace") if args.log.exists() else ""
    lines = log.splitlines()
    fired = any(line.startswith("ERROR:") and message(line).endswith(case["expect"]) for line in lines)
    # The simulator exits with 0 on the bench's own errors, which the last line reports.
    if args.status == 0 and lines and lines[-1] == "BENCH PASS":
        print(f"FAIL  {args.case.stem}: the broken copy passed +test={case['test']}")
        return 1
    if not fired:
        print(f"FAIL  {args.case.stem}: +test={case['test']} failed (status {args.status}) "
              f"without '{case['expect']}'")
        return 1
    print(f"PASS  {args.case.stem}: '{case['expect']}' in +test={case['test']}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare")
    first.add_argument("--case", type=pathlib.Path, required=True)
    first.add_argument("--cells", type=pathlib.Path, required=True)
    first.add_argument("--out", type=pathlib.Path, required=True)
    second = commands.add_parser("check")
    second.add_argument("--case", type=pathlib.Path, required=True)
    second.add_argument("--log", type=pathlib.Path, required=True)
    second.add_argument("--status", type=int, required=True)
    args = parser.parse_args()
    if args.command == "prepare":
        prepare(args)
        return 0
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
