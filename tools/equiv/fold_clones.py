#!/usr/bin/env python3
# ============================================================================
# fold_clones.py  Netlist copy with cloned cells folded into originals
# ============================================================================

import argparse
import re
import sys

INSTANCE = re.compile(r"^ *([A-Za-z_][\w$]*) +(\\\S+ |[A-Za-z_][\w$]*) *\((.*?)\);[ \t]*\n", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
CLONE = re.compile(r"^(.+)_clone\d+$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def bare(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def written(net):
    return net + " " if net.startswith("\\") else net


def family(master):
    """Cell master without its drive strength, sg13g2_sdfrbpq_2 -> sg13g2_sdfrbpq."""
    return re.sub(r"_\d+$", "", master)


def read_cells(libraries):
    """Output pins of each cell, the buffers and inverters as
    {cell: (input, output, inverted)}, and the tie cells as {cell: value}."""
    pins = {}
    functions = {}
    cell = pin = None
    for path in libraries:
        with open(path) as library:
            for line in library:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    pins.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin:
                    pins[cell].setdefault(pin, match.group(1))
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions[(cell, pin)] = match.group(1).replace(" ", "")
    outputs = {cell: {pin for pin, way in cell_pins.items() if way != "input"} for cell, cell_pins in pins.items()}
    passing = {}
    ties = {}
    for cell, cell_pins in pins.items():
        inputs = [pin for pin, way in cell_pins.items() if way == "input"]
        if len(outputs[cell]) != 1:
            continue
        output = next(iter(outputs[cell]))
        function = functions.get((cell, output), "")
        if not inputs and function in ("0", "1"):
            ties[cell] = function
        if len(inputs) != 1:
            continue
        if function in (inputs[0], "(" + inputs[0] + ")"):
            passing[cell] = (inputs[0], output, False)
        elif function in ("!" + inputs[0], "!(" + inputs[0] + ")", "(!" + inputs[0] + ")"):
            passing[cell] = (inputs[0], output, True)
    return outputs, passing, ties


def main():
    parser = argparse.ArgumentParser(
        description="Copy a flat netlist with every instance named ORIGINAL_cloneK "
        "removed and its loads moved to ORIGINAL. A clone is folded only if its "
        "cell differs from the original's at most in drive strength and each of "
        "its inputs comes from the same net as the original's, through buffers "
        "and an even or odd number of inverters alike, or from a tie cell of the "
        "same value. Clones of clones are "
        "folded in turn. A clone that fails stops the copy.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--lib", action="append", required=True)
    args = parser.parse_args()

    outputs, passing, ties = read_cells(args.lib)
    with open(args.netlist) as source:
        text = source.read()

    instances = []
    index = {}
    for match in INSTANCE.finditer(text):
        if match.group(1) in KEYWORDS:
            continue
        pins = [(pin, net.strip()) for pin, net in PIN.findall(match.group(3))]
        index[bare(match.group(2))] = len(instances)
        instances.append((match.start(), match.end(), match.group(1), match.group(2), pins))

    ports = set()
    for match in re.finditer(r"^\s*(?:input|output|inout)\b(.*?);", text, re.M | re.S):
        for name in re.split(r"[\s,]+", re.sub(r"\[[^\]]*\]", " ", match.group(1))):
            if name:
                ports.add(bare(name))

    # net drivers, for the way back through buffers and inverters
    driver = {}
    for position, (_, _, master, _, pins) in enumerate(instances):
        for pin, net in pins:
            if net and pin in outputs.get(master, ()):
                driver[net] = position

    alias = {}

    def resolved(net):
        while net in alias:
            net = alias[net]
        return net

    def source(net):
        inverted = False
        seen = set()
        net = resolved(net)
        while net in driver and net not in seen:
            seen.add(net)
            position = driver[net]
            if position in removed:
                break
            master, pins = instances[position][2], dict(instances[position][4])
            if master in ties:
                return "tie " + ties[master], inverted
            if master not in passing:
                break
            pin, _, inverts = passing[master]
            inverted ^= inverts
            net = resolved(pins.get(pin, ""))
        return net, inverted

    clones = [position for name, position in index.items() if CLONE.match(name)]
    removed = set()
    errors = {}
    kept = []
    folding = True
    while folding:
        folding = False
        for position in clones:
            if position in removed:
                continue
            name = bare(instances[position][3])
            original = CLONE.match(name).group(1)
            if original not in index:
                continue
            clone_master, clone_pins = instances[position][2], dict(instances[position][4])
            master, pins = instances[index[original]][2], dict(instances[index[original]][4])
            if family(clone_master) != family(master) or clone_master not in outputs:
                errors[name] = "cell {} against {} of {}".format(clone_master, master, original)
                continue
            if set(clone_pins) != set(pins):
                errors[name] = "pins {} against {}".format(sorted(clone_pins), sorted(pins))
                continue
            out = outputs[clone_master]
            moved = [pin for pin in pins if pin not in out and source(clone_pins[pin]) != source(pins[pin])]
            if moved:
                errors[name] = "{} not from the nets of {}".format(", ".join(sorted(moved)), original)
                continue
            driven = [pin for pin in out if clone_pins.get(pin)]
            if any(bare(clone_pins[pin]) in ports for pin in driven):
                errors[name] = "an output drives a port"
                continue
            if any(resolved(clone_pins[pin]) == resolved(pins.get(pin, "")) for pin in driven):
                errors[name] = "an output shares the net of {}".format(original)
                continue
            for pin in out:
                if clone_pins.get(pin):
                    alias[clone_pins[pin]] = pins[pin]
            removed.add(position)
            errors.pop(name, None)
            folding = True
            print("folded {} into {}".format(name, original))

    for position in clones:
        name = bare(instances[position][3])
        if position not in removed and name not in errors:
            kept.append(name)
            print("kept {}: no instance {}".format(name, CLONE.match(name).group(1)))

    if errors:
        for name in sorted(errors):
            print("cannot fold {}: {}".format(name, errors[name]), file=sys.stderr)
        return 1

    used = " ".join(re.findall(r"^\s*assign\b(.*?);", text, re.M | re.S))
    if set(re.findall(r"\\\S+|[A-Za-z_][\w$]*", used)) & set(alias):
        print("cannot fold: an assign reads the output of a clone", file=sys.stderr)
        return 1

    pieces = []
    last = 0
    for position, (start, end, master, name, pins) in enumerate(instances):
        if position in removed:
            pieces.append(text[last:start])
            last = end
        elif any(net in alias for _, net in pins):
            body = ",\n    ".join(".{}({})".format(pin, written(resolved(net))) for pin, net in pins)
            pieces.append(text[last:start])
            pieces.append(" {} {} ({});\n".format(master, name, body))
            last = end
    pieces.append(text[last:])

    with open(args.output, "w") as result:
        result.write("".join(pieces))
    print("folded {} clones, kept {} without an original".format(len(removed), len(kept)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
