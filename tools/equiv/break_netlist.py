#!/usr/bin/env python3
# ============================================================================
# break_netlist.py  Netlist copy with one gate's inputs swapped
# ============================================================================

import argparse
import re
import sys

PIN = r"\.{}\s*\(\s*([^()]*?)\s*\)"
INSTANCE = re.compile(r"^ *([A-Za-z_][\w$]*) +(\\\S+ |[A-Za-z_][\w$]*) *\((.*?)\);", re.S | re.M)
CLONE = re.compile(r"^\\?(.+)_clone\d+ ?$")


def written(net):
    return net + " " if net.startswith("\\") else net


def move_clone_pin(text, pin):
    """The first clone with the pin takes that pin's net from the first instance
    of its cell family whose net there differs from the clone's and its
    original's."""
    nets = {}
    for match in INSTANCE.finditer(text):
        net = re.search(PIN.format(pin), match.group(3))
        if net:
            nets[match.group(2).strip()] = (match, net)
    for name, (match, net) in nets.items():
        clone = CLONE.match(name)
        if not clone:
            continue
        original = nets.get(clone.group(1)) or nets.get("\\" + clone.group(1))
        taken = {net.group(1), original[1].group(1) if original else None}
        family = re.sub(r"_\d+$", "", match.group(1))
        for other, (other_match, other_net) in nets.items():
            if other_net.group(1) in taken or CLONE.match(other) or \
                    re.sub(r"_\d+$", "", other_match.group(1)) != family:
                continue
            start = match.start(3) + net.start(1)
            end = match.start(3) + net.end(1)
            text = text[:start] + written(other_net.group(1)) + text[end:]
            return text, "moved {} of {} from {} to {}, the net of {}".format(
                pin, name, net.group(1), other_net.group(1), other)
    return None, "no clone with a pin {}".format(pin)


def main():
    parser = argparse.ArgumentParser(
        description="Copy a flat netlist with the two inputs of one gate swapped. "
        "The gate is the first of its cell whose output drives a flop's D pin, "
        "so the change reaches a register at the next clock. With --clone-pin, "
        "one pin of the first clone (NAME_cloneK) is moved to another net instead.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--cell", default="sg13g2_nand2b_1")
    parser.add_argument("--pins", nargs=2, default=["A_N", "B"])
    parser.add_argument("--output-pin", default="Y")
    parser.add_argument("--clone-pin")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    if args.clone_pin:
        text, message = move_clone_pin(text, args.clone_pin)
        if text is None:
            print(message, file=sys.stderr)
            return 1
        with open(args.output, "w") as result:
            result.write(text)
        print(message)
        return 0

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
            text = text[:start + low] + written(net) + text[start + high:]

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
