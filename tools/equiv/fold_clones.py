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


class Cells:
    pass


def bare(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def written(net):
    return net + " " if net.startswith("\\") else net


def members(net):
    """Nets of a pin's connection, which may be a concatenation."""
    if net.startswith("{"):
        return [part.strip() for part in net.strip("{}").split(",")]
    return [net]


def family(master):
    """Cell master without its drive strength, sg13g2_sdfrbpq_2 -> sg13g2_sdfrbpq."""
    return re.sub(r"_\d+$", "", master)


def read_cells(libraries):
    pins = {}
    functions = {}
    sequential = set()
    controls = {}
    resets = {}
    cell = pin = None
    for path in libraries:
        with open(path) as library:
            for line in library:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    pins.setdefault(cell, {})
                    controls.setdefault(cell, set())
                    resets.setdefault(cell, set())
                    continue
                if not cell:
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                if re.match(r"\s*(ff|latch|ff_bank|latch_bank|statetable|memory)\s*\(", line):
                    sequential.add(cell)
                    continue
                match = re.match(r"\s*(clocked_on|clocked_on_also|enable|clear|preset)\s*:\s*\"([^\"]*)\"", line)
                if match:
                    names = set(re.findall(r"[A-Za-z_]\w*", match.group(2)))
                    controls[cell] |= names
                    if match.group(1) in ("clear", "preset"):
                        resets[cell] |= names
                    continue
                if pin and re.match(r"\s*clock\s*:\s*true\b", line):
                    controls[cell].add(pin)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and pin:
                    pins[cell].setdefault(pin, match.group(1))
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and pin:
                    functions[(cell, pin)] = match.group(1).replace(" ", "")

    cells = Cells()
    cells.outputs = {name: {pin for pin, way in cell_pins.items() if way != "input"} for name, cell_pins in pins.items()}
    cells.controls = controls
    cells.resets = resets
    cells.passing = {}
    cells.ties = {}
    cells.logic = set()
    for name, cell_pins in pins.items():
        inputs = [pin for pin, way in cell_pins.items() if way == "input"]
        outputs = cells.outputs[name]
        if name not in sequential and outputs and all((name, pin) in functions for pin in outputs):
            cells.logic.add(name)
        if len(outputs) != 1:
            continue
        output = next(iter(outputs))
        function = functions.get((name, output), "")
        if not inputs and function in ("0", "1"):
            cells.ties[name] = int(function)
        if len(inputs) != 1:
            continue
        if function in (inputs[0], "(" + inputs[0] + ")"):
            cells.passing[name] = (inputs[0], output, False)
        elif function in ("!" + inputs[0], "!(" + inputs[0] + ")", "(!" + inputs[0] + ")"):
            cells.passing[name] = (inputs[0], output, True)
    return cells


def strongly_connected(graph):
    """Nodes of graph that lie on a cycle, by Tarjan's method without recursion."""
    index = {}
    low = {}
    stack = []
    on_stack = set()
    looped = set()
    counter = 0
    for start in graph:
        if start in index:
            continue
        work = [(start, iter(graph[start]))]
        index[start] = low[start] = counter
        counter += 1
        stack.append(start)
        on_stack.add(start)
        while work:
            node, successors = work[-1]
            advanced = False
            for successor in successors:
                if successor not in index:
                    index[successor] = low[successor] = counter
                    counter += 1
                    stack.append(successor)
                    on_stack.add(successor)
                    work.append((successor, iter(graph.get(successor, ()))))
                    advanced = True
                    break
                if successor in on_stack:
                    low[node] = min(low[node], index[successor])
            if advanced:
                continue
            work.pop()
            if work:
                low[work[-1][0]] = min(low[work[-1][0]], low[node])
            if low[node] == index[node]:
                component = []
                while True:
                    member = stack.pop()
                    on_stack.discard(member)
                    component.append(member)
                    if member == node:
                        break
                if len(component) > 1 or node in graph.get(node, ()):
                    looped.update(component)
    return looped


def main():
    parser = argparse.ArgumentParser(
        description="Copy a flat netlist with every register named ORIGINAL_cloneK "
        "removed and its loads moved to ORIGINAL, and with the buffer and inverter "
        "copies made for the clones folded where a net of the same value exists. "
        "A register clone is folded only if its cell differs from the original's at "
        "most in drive strength and each input comes from the same net as the "
        "original's, through buffers and an even or odd number of inverters alike, "
        "or from a tie cell of the same value. Clones that feed one another are "
        "taken as folded while that is checked. With --witness, a clone whose clock "
        "and reset match but whose data pins come from other logic is kept with its "
        "outputs open, and a copy of the original under the clone's name is added to "
        "the golden netlist, so that the checker proves the data pins equal. Any "
        "other register clone stops the copy.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--witness", nargs=2, metavar=("GOLDEN", "GOLDEN_OUTPUT"))
    args = parser.parse_args()

    cells = read_cells(args.lib)
    with open(args.netlist) as source_file:
        text = source_file.read()

    # ------------------------------------------------------------------------
    # Netlist
    # ------------------------------------------------------------------------

    instances = []
    index = {}
    for match in INSTANCE.finditer(text):
        if match.group(1) in KEYWORDS:
            continue
        pins = [(pin, net.strip()) for pin, net in PIN.findall(match.group(3))]
        index[bare(match.group(2))] = len(instances)
        instances.append((match.start(), match.end(), match.group(1), match.group(2), pins))

    ports = set()
    for match in re.finditer(r"(?:^|(?<=;))\s*(?:input|output|inout)\b(.*?);", text, re.M | re.S):
        for name in re.split(r"[\s,]+", re.sub(r"\[[^\]]*\]", " ", match.group(1))):
            if name:
                ports.add(bare(name))

    driver = {}
    for position, (_, _, master, _, pins) in enumerate(instances):
        for pin, net in pins:
            if net and pin in cells.outputs.get(master, ()):
                driver[net] = position

    def name_of(position):
        return bare(instances[position][3])

    def output_nets(position):
        master, pins = instances[position][2], instances[position][4]
        return [net for pin, net in pins if net and pin in cells.outputs.get(master, ())]

    def original_of(name):
        # copies of copies carry one suffix for each round
        while CLONE.match(name):
            name = CLONE.match(name).group(1)
            if name in index:
                return name
        return None

    alias = {}
    removed = set()

    def resolved(net):
        while net in alias:
            net = alias[net]
        return net

    # Value of a net as (root, inverted), through buffers and inverters, with
    # the cells passed on the way. An open pin equals nothing.
    def trace(net, folded=True):
        inverted = False
        passed = []
        seen = set()
        net = resolved(net) if folded else net
        if not net:
            return (object(), False), passed
        while net in driver and net not in seen:
            seen.add(net)
            position = driver[net]
            master, pins = instances[position][2], dict(instances[position][4])
            if master in cells.ties:
                return ("tie {}".format(cells.ties[master] ^ inverted), False), passed
            if master not in cells.passing or (folded and position in removed):
                break
            pin, _, inverts = cells.passing[master]
            inverted ^= inverts
            passed.append(position)
            net = pins.get(pin, "")
            net = resolved(net) if folded else net
            if not net:
                return (object(), False), passed
        return (net, inverted), passed

    def source(net, folded=True):
        return trace(net, folded)[0]

    # ------------------------------------------------------------------------
    # Register clones
    # ------------------------------------------------------------------------

    errors = {}
    pairs = {}
    for name, position in index.items():
        master = instances[position][2]
        if not CLONE.match(name) or master in cells.passing:
            continue
        original = original_of(name)
        if original is None:
            errors[name] = "no instance {}".format(CLONE.match(name).group(1))
            continue
        clone_pins = dict(instances[position][4])
        original_master, original_pins = instances[index[original]][2], dict(instances[index[original]][4])
        out = cells.outputs.get(master)
        if family(master) != family(original_master) or not out:
            errors[name] = "cell {} against {} of {}".format(master, original_master, original)
        elif set(clone_pins) != set(original_pins):
            errors[name] = "pins {} against {}".format(sorted(clone_pins), sorted(original_pins))
        elif any(bare(clone_pins[pin]) in ports for pin in out if clone_pins[pin]):
            errors[name] = "an output drives a port"
        elif any(clone_pins[pin] and clone_pins[pin] == original_pins[pin] for pin in out):
            errors[name] = "an output shares the net of {}".format(original)
        elif any(clone_pins[pin] and not original_pins[pin] for pin in out):
            errors[name] = "an output of {} is open".format(original)
        else:
            pairs[position] = index[original]

    def differing(position, folded=True):
        master, clone_pins = instances[position][2], dict(instances[position][4])
        original_pins = dict(instances[pairs[position]][4])
        return [pin for pin in sorted(clone_pins) if pin not in cells.outputs[master]
                and source(clone_pins[pin], folded) != source(original_pins[pin], folded)]

    # Every clone is taken as equal to its original, and those whose inputs
    # then differ are dropped until none is left. This folds rings of clones
    # (a shift register whose chain runs back through the clones) that an
    # order of folding one after another never reaches.
    witnessed = {}
    while True:
        alias.clear()
        for position, original in pairs.items():
            original_pins = dict(instances[original][4])
            for pin, net in instances[position][4]:
                if net and pin in cells.outputs[instances[position][2]]:
                    alias[net] = original_pins[pin]
        witnessed.clear()
        dropped = {}
        for position in pairs:
            pins = differing(position)
            if not pins:
                continue
            if args.witness and not set(pins) & cells.controls.get(instances[position][2], set()):
                witnessed[position] = pins
            else:
                dropped[position] = pins
        if not dropped:
            break
        for position, pins in dropped.items():
            original = name_of(pairs.pop(position))
            errors[name_of(position)] = "{} not from the nets of {}".format(", ".join(pins), original)

    # A clone that powers up unlike its original agrees with it a cycle after
    # the pins that differ in the netlist agree. That holds for every clone
    # outside a loop of clones; a clone on such a loop has to have a reset.
    combinational = {}

    def clones_behind(start):
        stack = [start]
        visiting = set()
        while stack:
            net = stack[-1]
            if net in combinational:
                stack.pop()
                continue
            position = driver.get(net)
            if position in pairs:
                combinational[net] = frozenset([position])
            elif position is None or instances[position][2] not in cells.logic:
                combinational[net] = frozenset()
            else:
                master = instances[position][2]
                inputs = [other for pin, other in instances[position][4]
                          if other and pin not in cells.outputs[master] and other not in visiting]
                waiting = [other for other in inputs if other not in combinational]
                if waiting and net not in visiting:
                    visiting.add(net)
                    stack.extend(waiting)
                    continue
                combinational[net] = frozenset().union(*(combinational.get(other, ()) for other in inputs))
            visiting.discard(net)
            stack.pop()
        return combinational[start]

    graph = {}
    for position, original in pairs.items():
        clone_pins, original_pins = dict(instances[position][4]), dict(instances[original][4])
        feeding = set()
        for pin in differing(position, folded=False):
            if position in witnessed and pin in witnessed[position]:
                feeding |= clones_behind(clone_pins[pin]) | clones_behind(original_pins[pin])
            else:
                for net in (clone_pins[pin], original_pins[pin]):
                    root = source(net, folded=False)[0]
                    if driver.get(root) in pairs:
                        feeding.add(driver[root])
        graph[position] = feeding

    for position in strongly_connected(graph):
        master, clone_pins = instances[position][2], dict(instances[position][4])
        reset = [pin for pin in cells.resets.get(master, ())
                 if pin in clone_pins and not str(source(clone_pins[pin])[0]).startswith("tie ")]
        if not reset:
            errors[name_of(position)] = "on a loop of clones and without a reset"

    if errors:
        for name in sorted(errors):
            print("cannot fold {}: {}".format(name, errors[name]), file=sys.stderr)
        return 1

    for position, original in sorted(pairs.items()):
        if position in witnessed:
            print("folded {} into {}, {} left to the checker".format(
                name_of(position), name_of(original), ", ".join(witnessed[position])))
        else:
            removed.add(position)
            print("folded {} into {}".format(name_of(position), name_of(original)))

    # ------------------------------------------------------------------------
    # Buffer and inverter copies
    # ------------------------------------------------------------------------

    # The repairs resize, rebuffer and swap the copies after cloning, so a
    # copy's name need not point at a cell of the same value. A copy is
    # folded into a net of the same root and parity, driven by cells that are
    # no copies themselves, which keeps it out of its own fan-in. A copy
    # with no such net stays as plain logic.
    def clean(net):
        (root, inverted), passed = trace(net)
        if any(CLONE.match(name_of(position)) for position in passed):
            return None
        return root, inverted

    values = {}
    for position, (_, _, master, _, _) in enumerate(instances):
        if master in cells.passing and not CLONE.match(name_of(position)):
            for net in output_nets(position):
                value = clean(net)
                if value and not str(value[0]).startswith("tie "):
                    values.setdefault(value, net)

    folded_copies = 0
    kept = 0
    for position, (_, _, master, _, _) in enumerate(instances):
        name = name_of(position)
        if master not in cells.passing or not CLONE.match(name):
            continue
        nets = output_nets(position)
        if len(nets) != 1 or bare(nets[0]) in ports:
            kept += 1
            print("kept {}: output open or on a port".format(name))
            continue
        root, inverted = source(nets[0])
        original = original_of(name)
        target = None
        if original is not None and instances[index[original]][2] in cells.passing:
            original_nets = output_nets(index[original])
            if len(original_nets) == 1 and clean(original_nets[0]) == (root, inverted):
                target = original_nets[0]
        if target is None and isinstance(root, str) and not root.startswith("tie "):
            target = values.get((root, inverted)) if inverted else root
        if target is None or target == nets[0]:
            kept += 1
            print("kept {}: no net of its value".format(name))
            continue
        alias[nets[0]] = target
        removed.add(position)
        folded_copies += 1
        print("folded {} into net {}".format(name, bare(target)))

    used = " ".join(re.findall(r"^\s*assign\b(.*?);", text, re.M | re.S))
    if set(re.findall(r"\\\S+|[A-Za-z_][\w$]*", used)) & set(alias):
        print("cannot fold: an assign reads the output of a clone", file=sys.stderr)
        return 1

    # ------------------------------------------------------------------------
    # Netlist and golden copies
    # ------------------------------------------------------------------------

    def connection(net):
        if net.startswith("{"):
            return "{" + ", ".join(written(resolved(part)) for part in members(net)) + "}"
        return written(resolved(net))

    pieces = []
    last = 0
    for position, (start, end, master, name, pins) in enumerate(instances):
        if position in removed:
            pieces.append(text[last:start])
            last = end
        elif position in witnessed or any(part in alias for _, net in pins for part in members(net)):
            out = cells.outputs.get(master, ()) if position in witnessed else ()
            body = ",\n    ".join(".{}({})".format(pin, "" if pin in out else connection(net)) for pin, net in pins)
            pieces.append(text[last:start])
            pieces.append(" {} {} ({});\n".format(master, name, body))
            last = end
    pieces.append(text[last:])

    if args.witness:
        golden_path, golden_output = args.witness
        with open(golden_path) as golden_file:
            golden = golden_file.read()
        golden_index = {}
        for match in INSTANCE.finditer(golden):
            if match.group(1) not in KEYWORDS:
                golden_index[bare(match.group(2))] = match
        added = []
        for position in sorted(witnessed):
            name = name_of(position)
            original = name_of(pairs[position])
            while original_of(original) is not None:
                original = original_of(original)
            if original not in golden_index or name in golden_index:
                print("cannot fold {}: no single {} in {}".format(name, original, golden_path), file=sys.stderr)
                return 1
            match = golden_index[original]
            out = cells.outputs.get(match.group(1), ())
            body = ",\n    ".join(".{}({})".format(pin, "" if pin in out else written(net.strip()))
                                  for pin, net in PIN.findall(match.group(3)))
            added.append(" {} {} ({});\n".format(match.group(1), instances[position][3], body))
        end = golden.rfind("endmodule")
        if end < 0:
            print("no endmodule in {}".format(golden_path), file=sys.stderr)
            return 1
        with open(golden_output, "w") as result:
            result.write(golden[:end] + "".join(added) + golden[end:])

    with open(args.output, "w") as result:
        result.write("".join(pieces))
    print("folded {} register clones ({} left to the checker) and {} buffer and inverter copies, kept {} copies".format(
        len(pairs), len(witnessed), folded_copies, kept))
    return 0


if __name__ == "__main__":
    sys.exit(main())
