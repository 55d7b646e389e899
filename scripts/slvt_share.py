#!/usr/bin/env python3
"""SLVT share of the standard cells in the final netlists of each partition and, with --top, of the
top's own cells and the whole block."""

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


def top_module(modules, path):
    """The one module of a netlist that no other module of it instantiates."""
    inner = {master for masters in modules.values() for master in masters}
    tops = [name for name in modules if name not in inner]
    if len(tops) != 1:
        raise Unreadable(f"{path}: {len(tops)} modules are instantiated by none ({', '.join(tops[:4])}), not one")
    return tops[0]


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
    parser.add_argument("--partition", action="append", default=[], metavar="NETLIST",
                        help="a partition's final netlist; give one for each kind of partition")
    parser.add_argument("--top", metavar="NETLIST",
                        help="the top's final netlist, to judge its own cells and the whole block too")
    arguments = parser.parse_args()
    if not arguments.partition and not arguments.top:
        parser.error("give at least one netlist")

    results = []
    try:
        partitions = {}
        for path in arguments.partition:
            modules = read_modules(path)
            name = top_module(modules, path)
            if name in partitions:
                raise Unreadable(f"{path}: partition {name} given twice")
            cells, slvt, _ = count(modules, name, set())
            partitions[name] = (cells, slvt)
            results.append((name, cells, slvt))
        if arguments.top:
            modules = read_modules(arguments.top)
            name = top_module(modules, arguments.top)
            try:
                top_cells, top_slvt, placed = count(modules, name, set(partitions))
            except Unreadable as error:
                raise Unreadable(f"{error} (a partition whose netlist is not given, or no cell)")
            for partition in partitions:
                if not placed[partition]:
                    raise Unreadable(f"{arguments.top} places no {partition}")
            results.append((f"{name}'s own cells", top_cells, top_slvt))
            copies = " and ".join(f"{placed[partition]} x {partition}" for partition in sorted(partitions))
            results.append((f"the block ({name}, {copies})",
                            top_cells + sum(placed[partition] * partitions[partition][0] for partition in partitions),
                            top_slvt + sum(placed[partition] * partitions[partition][1] for partition in partitions)))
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
