#!/usr/bin/env python3
# ============================================================================
# drop_port.py  Netlist copy with one output turned into a wire
# ============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(
        description="Copy a flat netlist with an output port taken off the module "
        "header and declared as a wire, so that the cells driving it keep a net.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    port = re.escape(args.port)

    header = re.search(r"\bmodule\s+[\w$]+\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        print("no module header in " + args.netlist, file=sys.stderr)
        return 1
    names = [name.strip() for name in header.group(1).split(",")]
    if args.port not in names:
        print("{} is not in the port list".format(args.port), file=sys.stderr)
        return 1
    kept = ",\n    ".join(name for name in names if name != args.port)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    declaration = re.compile(r"^(\s*)output(\s+(?:\[\d+:\d+\]\s*)?){}\s*;".format(port), re.M)
    text, count = declaration.subn(r"\1wire\2{};".format(args.port), text)
    if count != 1:
        print("{} output declarations of {}".format(count, args.port), file=sys.stderr)
        return 1

    with open(args.output, "w") as result:
        result.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
