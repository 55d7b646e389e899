#!/usr/bin/env python3
"""SLVT share of the standard cells in the final netlists of the partition and, with --top, the top."""

import argparse
import re
import sys
from collections import Counter

LIMIT = 0.32
MACROS = {"fakeregfile_64x64", "fakeram7_64x256", "fakeram_256x64"}
KEYWORDS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "assign", "reg"}
# Taps, fill and decaps carry no logic and are left out of the count.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VT = re.compile(r"_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.S)


class Unreadable(Exception):
    pass


def read_modules(path):
    """Returns each module of a structural netlist as a Counter of the masters it instantiates."""
    try:
        with open(path) as netlist:
            text = netlist.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path} ({error.strerror})")
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*[(;](.*?)\bendmodule\b", text, re.S):
        name, body = match.groups()
        masters = Counter()
        # the port list ends at the first semicolon
        for statement in body.split(";")[1:]:
            statement = statement.strip()
            if not statement or statement.split()[0] in KEYWORDS:
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                raise Unreadable(f"{path}: cannot read '{statement[:80]}' in module {name}")
            masters[instance.group(1)] += 1
        modules[name] = masters
    if not modules:
        raise Unreadable(f"{path}: no module found")
    return modules


def count(modules, name, blocks):
    """Cells of a module, as (all, SLVT), with the instances of the given blocks counted apart."""
    cells = slvt = 0
    placed = Counter()
    for master, number in modules[name].items():
        if master in blocks:
            placed[master] += number
        elif master in modules:
            inner_cells, inner_slvt, inner_placed = count(modules, master, blocks)
            cells += number * inner_cells
            slvt += number * inner_slvt
            placed.update({block: number * times for block, times in inner_placed.items()})
        elif master in MACROS or PHYSICAL.match(master):
            continue
        elif VT.search(master):
            cells += number
            slvt += number if master.endswith("_SL") else 0
        else:
            raise Unreadable(f"unknown master {master} in module {name}")
    return cells, slvt, placed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", required=True, help="the partition's final netlist")
    parser.add_argument("--top", help="the top's final netlist, to judge the top and the whole block too")
    arguments = parser.parse_args()

    results = []
    try:
        partition = read_modules(arguments.partition)
        if "aiu_chan" not in partition:
            raise Unreadable(f"{arguments.partition} holds no module aiu_chan")
        chan_cells, chan_slvt, _ = count(partition, "aiu_chan", set())
        results.append(("aiu_chan", chan_cells, chan_slvt))
        if arguments.top:
            top = read_modules(arguments.top)
            if "aiu" not in top:
                raise Unreadable(f"{arguments.top} holds no module aiu")
            top_cells, top_slvt, placed = count(top, "aiu", {"aiu_chan"})
            copies = placed["aiu_chan"]
            if copies != 4:
                raise Unreadable(f"{arguments.top} places {copies} partitions, not 4")
            results.append(("aiu's own cells", top_cells, top_slvt))
            results.append((f"the block (aiu and {copies} x aiu_chan)",
                            top_cells + copies * chan_cells, top_slvt + copies * chan_slvt))
    except Unreadable as error:
        print(f"FAIL  {error}")
        print("1 targets missed")
        return 1

    misses = 0
    for name, cells, slvt in results:
        if cells == 0:
            print(f"FAIL  {name}: no standard cells found")
            misses += 1
            continue
        share = slvt / cells
        verdict = "pass" if share <= LIMIT else "FAIL"
        misses += verdict == "FAIL"
        print(f"{verdict}  {name}: {slvt:,} of {cells:,} cells SLVT ({100 * share:.1f}%), at most {100 * LIMIT:.0f}%")
    print(f"{misses} targets missed" if misses else "all targets met")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
