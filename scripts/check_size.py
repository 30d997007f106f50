#!/usr/bin/env python3
"""Holds a level's synthesized standard cells to the specification's cell ceiling."""
import argparse
import re
import sys
import tomllib

INSTANCE = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign"}
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def count_cells(netlist):
    cells = 0
    macros = {}
    modules = 0
    with open(netlist) as text:
        for line in text:
            if line.lstrip().startswith("module "):
                modules += 1
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            if KIT_CELL.search(match.group(1)):
                cells += 1
            else:
                macros[match.group(1)] = macros.get(match.group(1), 0) + 1
    return cells, macros, modules


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--name", required=True)
    args = parser.parse_args()

    try:
        with open(args.limits, "rb") as text:
            ceiling = tomllib.load(text)["cells"]
        cells, macros, modules = count_cells(args.netlist)
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL size: {args.name}: cannot read its inputs ({error})")
        return 1

    # a flat netlist of one module is what the count is defined on
    if modules != 1 or cells == 0:
        print(f"FAIL size: {args.name}: {args.netlist} holds {modules} modules and {cells} cells")
        return 1

    held = ", ".join(f"{count} {name}" for name, count in sorted(macros.items())) or "no macros"
    verdict = "pass" if cells <= ceiling else "FAIL"
    print(f"{verdict} size: {args.name} has {cells:,} standard cells against the ceiling of {ceiling:,} ({held})")
    return 0 if cells <= ceiling else 1


if __name__ == "__main__":
    sys.exit(main())
