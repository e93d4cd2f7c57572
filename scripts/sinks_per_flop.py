#!/usr/bin/env python3
# ============================================================================
# sinks_per_flop.py  Sinks driven by each flop of a netlist
# ============================================================================
"""Usage: sinks_per_flop.py NETLIST.v LIBERTY.lib [LIBERTY.lib ...] [--limit N] [--top N] [--match GLOB]

Counts, for every flip-flop output of a flat gate-level netlist, the cell
input pins that it reaches through buffers and inverters, and fails when any
flop drives more than the limit.
"""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict


def read_directions(paths):
    """{cell: {pin: direction}} and the set of sequential cells."""
    directions, sequential, transparent = {}, set(), set()
    for path in paths:
        text = open(path, errors="replace").read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            depth, position = 1, match.end()
            while depth and position < len(text):
                character = text[position]
                depth += character == "{"
                depth -= character == "}"
                position += 1
            body = text[match.end():position]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]$]+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*\"?(\w+)", body):
                pins[pin.group(1)] = pin.group(2)
            for bus in re.finditer(r"\bbus\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*\"?(\w+)", body):
                pins[bus.group(1)] = bus.group(2)
            directions[name] = pins
            if re.search(r"\bff\s*\(", body):
                sequential.add(name)
            inputs = [pin for pin, direction in pins.items() if direction == "input"]
            functions = re.findall(r"function\s*:\s*\"([^\"]*)\"", body)
            if len(inputs) == 1 and len(functions) == 1 and \
                    functions[0].replace(" ", "") in (inputs[0], "!" + inputs[0], "(!" + inputs[0] + ")",
                                                 "!(" + inputs[0] + ")"):
                transparent.add(name)
    return directions, sequential, transparent


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.=]", text)


def parse(text):
    """Instances as (cell, name, {pin: [nets]}) and assign aliases, of the one module in the file."""
    words = tokens(text)
    instances, aliases = [], []
    index = 0
    keywords = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "supply0", "supply1"}
    modules = 0
    while index < len(words):
        word = words[index]
        if word == "module":
            modules += 1
            while words[index] != ";":
                index += 1
        elif word in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
            while words[index] != ";":
                index += 1
        elif word == "assign":
            end = words.index(";", index)
            equals = words.index("=", index)
            left, right = words[index + 1:equals], words[equals + 1:end]
            if len(left) == 1 and len(right) == 1:
                aliases.append((left[0], right[0]))
            elif len(left) > 1 or len(right) > 1:
                raise ValueError(f"assign with a concatenation or expression is not read: {' '.join(words[index:end])[:80]}")
            index = end
        elif word == "endmodule" or word == ";":
            pass
        elif re.match(r"[A-Za-z_\\]", word) and word not in keywords:
            cell, name = word, words[index + 1]
            if words[index + 2] != "(":
                raise ValueError(f"unread statement near {cell} {name}")
            pins, index = {}, index + 3
            while words[index] != ")":
                if words[index] == ",":
                    index += 1
                    continue
                if words[index] != ".":
                    raise ValueError(f"positional connection in {name}")
                pin = words[index + 1]
                if words[index + 2] != "(":
                    raise ValueError(f"unread pin {pin} of {name}")
                close = index + 3
                depth = 1
                while depth:
                    depth += words[close] == "("
                    depth -= words[close] == ")"
                    close += 1
                pins[pin] = [token for token in words[index + 3:close - 1] if token not in "{},"]
                index = close
            if words[index + 1] != ";":
                raise ValueError(f"unread end of instance {name}")
            instances.append((cell, name, pins))
            index += 1
        index += 1
    if modules != 1:
        raise ValueError(f"the netlist holds {modules} modules; a flat netlist of one module is needed")
    return instances, aliases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--limit", type=int, default=24)
    parser.add_argument("--top", type=int, default=10)
    parser.add_argument("--match", default="*", help="hold only the flops whose names match this pattern to the limit")
    options = parser.parse_args()

    directions, sequential, transparent = read_directions(options.liberty)
    instances, aliases = parse(open(options.netlist).read())

    # nets joined by assign statements
    parent = {}

    def find(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in aliases:
        parent[find(left)] = find(right)

    # loads of each net; a buffer or inverter passes its net on
    loads = defaultdict(list)
    unknown = set()
    for cell, name, pins in instances:
        if cell not in directions:
            unknown.add(cell)
            continue
        output = None
        if cell in transparent:
            output = [net for pin, nets in pins.items() if directions[cell].get(pin) == "output" for net in nets]
        for pin, nets in pins.items():
            base = re.sub(r"\[\d+\]$", "", pin)
            direction = directions[cell].get(pin, directions[cell].get(base))
            if direction is None:
                raise SystemExit(f"FAIL: pin {pin} of cell {cell} is not in the Liberty files")
            if direction == "input":
                for net in nets:
                    loads[find(net)].append([find(other) for other in output] if output else None)

    counted = {}

    def sinks_of(net, depth=0):
        if net in counted:
            return counted[net]
        if depth > 200:
            raise SystemExit(f"FAIL: buffer chain deeper than 200 at net {net}")
        total = 0
        for passed in loads.get(net, []):
            if passed is None:
                total += 1
            else:
                total += sum(sinks_of(other, depth + 1) for other in passed)
        counted[net] = total
        return total
    if unknown:
        print(f"FAIL: cells without Liberty: {', '.join(sorted(unknown))}")
        return 1

    flops = [(cell, name, pins) for cell, name, pins in instances if cell in sequential]
    if not flops:
        print("FAIL: no flip-flop found in the netlist")
        return 1
    drive = []
    for cell, name, pins in flops:
        for pin, nets in pins.items():
            base = re.sub(r"\[\d+\]$", "", pin)
            if directions[cell].get(pin, directions[cell].get(base)) == "output":
                for net in nets:
                    drive.append((sinks_of(find(net)), name, pin))
    drive.sort(reverse=True)
    held = [entry for entry in drive if fnmatch.fnmatchcase(entry[1].lstrip("\\"), options.match)]
    if not held:
        print(f"FAIL: no flop matches {options.match}")
        return 1
    over = [entry for entry in held if entry[0] > options.limit]
    print(f"flops                 {len(flops)}")
    print(f"largest sink count    {drive[0][0] if drive else 0}")
    print(f"held to the limit     {len(held)} outputs of flops matching {options.match}, largest {held[0][0]}")
    print(f"flop outputs over {options.limit:<3} {len(over)}")
    for count, name, pin in drive[:options.top]:
        print(f"  {count:6d}  {name}/{pin}")
    if over:
        print(f"FAIL: {len(over)} flop outputs drive more than {options.limit} sinks")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
