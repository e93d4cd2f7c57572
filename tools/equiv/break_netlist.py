#!/usr/bin/env python3
# ============================================================================
# break_netlist.py  Netlist copy with one gate's inputs swapped
# ============================================================================

import argparse
import re
import sys

PIN = r"\.{}\s*\(\s*([^()]*?)\s*\)"


def main():
    parser = argparse.ArgumentParser(
        description="Copy a flat netlist with the two inputs of one gate swapped. "
        "The gate is the first of its cell whose output drives a flop's D pin, "
        "so the change reaches a register at the next clock.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--cell", default="sg13g2_nand2b_1")
    parser.add_argument("--pins", nargs=2, default=["A_N", "B"])
    parser.add_argument("--output-pin", default="Y")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # nets on flop D pins
    data_nets = set(re.findall(PIN.format("D"), text))

    instance = re.compile(r"\b{}\s+(\S+)\s*\((.*?)\);".format(re.escape(args.cell)), re.S)
    first, second = args.pins
    for match in instance.finditer(text):
        body = match.group(2)
        output = re.search(PIN.format(args.output_pin), body)
        pin_a = re.search(PIN.format(first), body)
        pin_b = re.search(PIN.format(second), body)
        if not (output and pin_a and pin_b):
            continue
        if output.group(1) not in data_nets or pin_a.group(1) == pin_b.group(1):
            continue

        # swap the two nets inside this instance only
        start = match.start(2)
        spans = sorted([(pin_a.span(1), pin_b.group(1)), (pin_b.span(1), pin_a.group(1))], reverse=True)
        for (low, high), net in spans:
            text = text[:start + low] + net + text[start + high:]

        with open(args.output, "w") as result:
            result.write(text)
        print("swapped {} ({}) and {} ({}) of {} {}, output {}".format(
            first, pin_a.group(1), second, pin_b.group(1), args.cell, match.group(1), output.group(1)))
        return 0

    print("no {} drives a D pin with {} and {} on different nets".format(args.cell, first, second),
          file=sys.stderr)
    return 1


if __name__ == "__main__":
    sys.exit(main())
