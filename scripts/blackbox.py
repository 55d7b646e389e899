#!/usr/bin/env python3
"""Writes a ports-only Verilog module of a level from its RTL, as the elaborated RTL declares the ports."""

import argparse
import gzip
import json
import pathlib
import re
import shutil
import subprocess
import sys
import tempfile


def kit_stubs(lib_dir, folder):
    """Empty modules of the kit's cells, which the clock and synchronizer wrappers instantiate"""
    libs = []
    for group in ("INVBUF_SLVT_TT_nldm_220122", "SIMPLE_SLVT_TT_nldm_211120", "AO_SLVT_TT_nldm_211120",
                  "OA_SLVT_TT_nldm_211120", "SEQ_SLVT_TT_nldm_220123"):
        source = next(lib_dir.glob(f"asap7sc7p5t_{group}.lib*"))
        target = folder / f"{group}.lib"
        if source.suffix == ".gz":
            target.write_bytes(gzip.decompress(source.read_bytes()))
        else:
            shutil.copyfile(source, target)
        libs.append(target.name)
    run_yosys(folder, f"read_liberty -lib {' '.join(libs)}; write_verilog -blackboxes cells.v")
    return folder / "cells.v"


def run_yosys(folder, script):
    result = subprocess.run(["yosys", "-q", "-p", script], cwd=folder, capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"blackbox: the elaboration failed\n{result.stdout[-2000:]}{result.stderr[-2000:]}")


def ports(rtl, top, lib_dir):
    """The top's ports in declaration order, as (name, direction, msb, lsb or None)"""
    with tempfile.TemporaryDirectory() as name:
        folder = pathlib.Path(name)
        stubs = kit_stubs(lib_dir, folder)

        # Only the top is elaborated. Every other module stands as a black box, so its body is not read.
        modules = set()
        for path in rtl:
            modules.update(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M))
        boxes = " ".join(f"--blackboxed-module {module}" for module in sorted(modules - {top}))
        files = " ".join(str(path.resolve()) for path in rtl)
        run_yosys(folder, f"read_slang --ignore-assertions --top {top} {boxes} {stubs} {files}; "
                  f"select {top}; write_json -selected ports.json")
        module = json.loads((folder / "ports.json").read_text())["modules"][top]

    found = []
    for port, value in module["ports"].items():
        width = len(value["bits"])
        net = module["netnames"].get(port, {})
        offset = net.get("offset", 0)
        if width == 1 and offset == 0:
            found.append((port, value["direction"], None, None))
        elif net.get("upto"):
            found.append((port, value["direction"], offset, offset + width - 1))
        else:
            found.append((port, value["direction"], offset + width - 1, offset))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib-dir", type=pathlib.Path, required=True)
    parser.add_argument("--output", type=pathlib.Path, required=True)
    parser.add_argument("--commit", default="")
    parser.add_argument("rtl", type=pathlib.Path, nargs="+")
    args = parser.parse_args()

    found = ports(args.rtl, args.top, args.lib_dir)
    if not found:
        sys.exit(f"blackbox: {args.top} has no ports")
    lines = []
    for name, direction, msb, lsb in found:
        keyword = {"input": "input ", "output": "output", "inout": "inout "}[direction]
        bits = "" if msb is None else f"[{msb}:{lsb}] "
        lines.append(f"  {keyword} wire {bits}{name}")

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(
        f"// Ports of {args.top} alone, written by scripts/blackbox.py from the RTL"
        f"{' at commit ' + args.commit if args.commit else ''}\n"
        f"(* blackbox *)\nmodule {args.top} (\n" + ",\n".join(lines) + "\n);\nendmodule\n")
    inputs = sum(1 for port in found if port[1] == "input")
    bits = sum(1 if port[2] is None else abs(port[2] - port[3]) + 1 for port in found)
    print(f"blackbox: {args.top} with {len(found)} ports ({inputs} inputs, {bits} bits) written to {args.output}")


if __name__ == "__main__":
    main()
