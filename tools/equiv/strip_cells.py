#!/usr/bin/env python3
# ============================================================================
# strip_cells.py  Netlist copy without physical-only cells
# ============================================================================

import argparse
import re
import sys

CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)")
DIRECTION = re.compile(r"^\s*direction\s*:\s*\"?(\w+)\"?")
INSTANCE = re.compile(r"^ *([A-Za-z_][\w$]*) +(\\\S+ |[A-Za-z_][\w$]*) *\((.*?)\);[ \t]*\n", re.S | re.M)


def physical_masters(libraries):
    """Cells whose pins are all inputs, or which have no pins at all."""
    masters = {}
    for path in libraries:
        cell = None
        with open(path) as library:
            for line in library:
                match = CELL.match(line)
                if match:
                    cell = match.group(1)
                    masters.setdefault(cell, set())
                    continue
                match = DIRECTION.match(line)
                if match and cell:
                    masters[cell].add(match.group(1))
    return {cell for cell, directions in masters.items() if directions <= {"input"}}


def main():
    parser = argparse.ArgumentParser(
        description="Copy a flat netlist without the instances of cells that drive "
        "nothing (fill, decap, tap and antenna cells). A cell is dropped only if "
        "the libraries give it no pin other than inputs.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--lib", action="append", required=True)
    args = parser.parse_args()

    physical = physical_masters(args.lib)
    if not physical:
        print("no cell without outputs in the libraries", file=sys.stderr)
        return 1

    with open(args.netlist) as source:
        text = source.read()

    dropped = {}

    def drop(match):
        master = match.group(1)
        if master not in physical:
            return match.group(0)
        dropped[master] = dropped.get(master, 0) + 1
        return ""

    text = INSTANCE.sub(drop, text)
    with open(args.output, "w") as result:
        result.write(text)

    for master in sorted(dropped):
        print("dropped {:6d} {}".format(dropped[master], master))
    print("dropped {:6d} instances in all".format(sum(dropped.values())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
