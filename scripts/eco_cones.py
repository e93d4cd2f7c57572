#!/usr/bin/env python3
# ============================================================================
# eco_cones.py  Changed logic cones between two synthesized netlists
# ============================================================================
"""Usage:
  eco_cones.py FROZEN.v PATCHED.v --scope PREFIX [--scope ...] --liberty LIB [--liberty ...]
               --tcl OUT.tcl --report OUT.rpt [--composed OUT.v]

Compares the logic cones of the registers and output ports of two flat
netlists that synthesis made of the frozen and the patched RTL. A cone ends
at registers, macros, kept cells (named cells that synthesis did not make),
tie cells and input ports, which both netlists name alike. A register or
output is changed when the structure of one of its cones differs, or when it
is new. Only registers under the --scope prefixes are compared, since
synthesis draws the logic of the other units anew; that they are unchanged
rests on the proof of the final netlist against the patched one. A new
register outside the scope, or a register of the frozen netlist that the
patched one lacks, ends the run with exit 1.

The Tcl file holds the new cells of the changed cones with their
connections, the endpoints to rewire and the new registers, for the layout
ECO. The report lists what changed. The composed netlist is the frozen
netlist with the same edits that the ECO makes in the layout: the copied
cones and new registers added, the changed registers and outputs rewired,
and the cells that then drive nothing removed. Its units other than the
changed ones keep the frozen synthesis's structure, which the proof of the
ECO's layout against it needs.
"""

import argparse
import hashlib
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.\s*([A-Za-z_][\w$]*)\s*\(\s*((?:\\\S+\s*|[^()\\])*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
SEQUENTIAL = re.compile(r"^sg13g2_(s?df\w*|dl\w*|lgcp\w*|slgcp\w*)$")
MACRO = re.compile(r"^RM_")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
MADE = re.compile(r"(^|\.)_\d+_$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def plain(name):
    return name.strip().lstrip("\\").strip()


def read_directions(paths):
    """Output pins of every cell in the Liberty files."""
    outputs = defaultdict(set)
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(2)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?\s*;", line)
                if match and cell and pin and match.group(1) == "output":
                    outputs[cell].add(pin)
    if not outputs:
        sys.exit("eco_cones: no output pin in the Liberty files")
    return outputs


class Netlist:
    def __init__(self, path, outputs):
        text = open(path).read()
        module = text[text.index("module"):]
        self.inputs, self.outputs = set(), set()
        header_end = module.index(");") + 2
        for kind, high, low, names in PORT.findall(module):
            for name in names.split(","):
                name = plain(name)
                bits = [name] if not high else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)] \
                    if int(high) >= int(low) else [f"{name}[{bit}]" for bit in range(int(high), int(low) + 1)]
                (self.inputs if kind == "input" else self.outputs).update(bits)
        if re.search(r"^\s*assign\b", module, re.M):
            sys.exit(f"eco_cones: {path} has assign statements, which this reader does not take")
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for cell, name, body in INSTANCE.findall(module[header_end:]):
            if cell in KEYWORDS:
                continue
            if cell not in outputs:
                sys.exit(f"eco_cones: cell {cell} of {plain(name)} is in no Liberty file")
            name = plain(name)
            self.cells[name] = cell
            self.pins[name] = {}
            for pin, net in self.connections(body):
                if "'" in net:
                    sys.exit(f"eco_cones: constant {net} on {name}/{pin}")
                self.pins[name][pin] = net
                if pin.split("[")[0] in outputs[cell]:
                    if net in self.driver:
                        sys.exit(f"eco_cones: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.output_pins = outputs
        self.path = path
        if not self.cells:
            sys.exit(f"eco_cones: no cell read from {path}")

    @staticmethod
    def connections(body):
        """Pin and net pairs, with a concatenation split into its bits."""
        for pin, net in PIN.findall(body):
            net = net.strip()
            if net.startswith("{"):
                bits = [plain(bit) for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(bits):
                    if bit:
                        yield f"{pin}[{len(bits) - 1 - index}]", bit
            elif plain(net):
                yield pin, plain(net)

    def kind(self, name):
        cell = self.cells[name]
        if SEQUENTIAL.match(cell):
            return "register"
        if MACRO.match(cell):
            return "macro"
        if TIE.match(cell):
            return "tie"
        if not MADE.search(name):
            return "kept"
        return "logic"

    def leaf(self, net):
        """The cone's end at a net, or None where logic drives it."""
        if net in self.inputs and net not in self.driver:
            return ("in", net)
        if net not in self.driver:
            sys.exit(f"eco_cones: net {net} has no driver")
        name, pin = self.driver[net]
        kind = self.kind(name)
        if kind == "logic":
            return None
        if kind == "tie":
            return ("tie", TIE.match(self.cells[name]).group(1))
        return ("pin", name, pin)

    def inputs_of(self, name):
        cell = self.cells[name]
        return sorted((pin, net) for pin, net in self.pins[name].items()
                      if pin.split("[")[0] not in self.output_pins[cell])


def family(cell):
    """Cell name without its drive strength, which the layout sizes anew."""
    return re.sub(r"_\d+$", "", cell)


def register_base(name):
    """Register name without the suffix that tells its flop type."""
    return re.sub(r"\$_\w+_$", "", name)


class Shapes:
    """One hash per net for the structure of the cone behind it."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def net(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.memo:
                continue
            leaf = self.netlist.leaf(current)
            if leaf is not None:
                if leaf[0] == "pin":
                    leaf = ("pin", register_base(leaf[1]), leaf[2])
                self.memo[current] = hashlib.sha1(repr(leaf).encode()).hexdigest()
                continue
            name, pin = self.netlist.driver[current]
            inputs = self.netlist.inputs_of(name)
            if not expanded:
                stack.append((current, True))
                stack.extend((net_in, False) for _, net_in in inputs if net_in not in self.memo)
                continue
            parts = [self.netlist.cells[name], pin] + [f"{p}={self.memo[n]}" for p, n in inputs]
            self.memo[current] = hashlib.sha1(repr(parts).encode()).hexdigest()
        return self.memo[net]


def in_scope(name, scopes):
    return any(name.startswith(scope) for scope in scopes)


def tcl_word(text):
    return "{" + text + "}"


SIMPLE = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def verilog_name(name, ports):
    if name in ports or SIMPLE.match(name):
        return name
    return "\\" + name + " "


def compose(frozen, cells_entries, register_entries, endpoints, path):
    """The frozen netlist with the ECO's edits, written as flat Verilog."""
    cells = dict(frozen.cells)
    pins = {name: dict(connections) for name, connections in frozen.pins.items()}
    ports = frozen.inputs | frozen.outputs
    ties = [0]

    def resolve(reference):
        kind, _, rest = reference.partition(":")
        if kind == "new":
            return rest
        if kind == "in":
            return rest
        if kind in ("pin", "same"):
            instance, pin = rest.rsplit(":", 1)
            return pins[instance][pin]
        if kind == "tie":
            ties[0] += 1
            name = f"eco1_tie_{ties[0]}"
            cells[name] = "sg13g2_tiehi" if rest == "hi" else "sg13g2_tielo"
            pins[name] = {("L_HI" if rest == "hi" else "L_LO"): f"eco1_tie_net_{ties[0]}"}
            return f"eco1_tie_net_{ties[0]}"
        raise ValueError(f"reference {reference}")

    renamed = {}
    for kind, name, pin, reference in endpoints:
        if kind == "port":
            driver, driver_pin = frozen.driver[name]
            pins[driver][driver_pin] = f"{name}_frozen"
            renamed[resolve(reference)] = name
    for name, cell, connections in cells_entries + register_entries:
        cells[name] = cell
        pins[name] = {pin: renamed.get(resolve(reference), resolve(reference)) for pin, reference in connections}
    for kind, name, pin, reference in endpoints:
        if kind == "register":
            pins[name][pin] = renamed.get(resolve(reference), resolve(reference))

    # cells that drive nothing go, as in the layout
    while True:
        loads = defaultdict(int)
        for name, connections in pins.items():
            for pin, net in connections.items():
                if pin.split("[")[0] not in frozen.output_pins[cells[name]]:
                    loads[net] += 1
        dead = [name for name, cell in cells.items()
                if (not SEQUENTIAL.match(cell) and not MACRO.match(cell) and (MADE.search(name) or TIE.match(cell)
                    or name.startswith("eco1_")))
                and all(loads[net] == 0 and net not in frozen.outputs
                        for pin, net in pins[name].items() if pin.split("[")[0] in frozen.output_pins[cell])]
        if not dead:
            break
        for name in dead:
            del cells[name]
            del pins[name]

    header = []
    for line in open(frozen.path):
        if re.match(r"^\s*(wire|sg13g2_|RM_|\\)", line):
            break
        header.append(line.rstrip("\n"))
    nets = sorted({net for connections in pins.values() for net in connections.values()} - ports)
    with open(path, "w") as handle:
        handle.write("// Written by scripts/eco_cones.py: the frozen netlist with the ECO's edits\n")
        handle.write("\n".join(header) + "\n")
        for net in nets:
            handle.write(f"  wire {verilog_name(net, ports)};\n")
        for name in sorted(cells):
            groups = defaultdict(dict)
            for pin, net in pins[name].items():
                base, _, index = pin.partition("[")
                groups[base][int(index.rstrip("]")) if index else None] = net
            parts = []
            for base, bits in sorted(groups.items()):
                if None in bits:
                    parts.append(f".{base}({verilog_name(bits[None], ports)})")
                else:
                    ordered = [verilog_name(bits[index], ports) for index in sorted(bits, reverse=True)]
                    parts.append(f".{base}({{ {' , '.join(ordered)} }})")
            handle.write(f"  {cells[name]} {verilog_name(name, ports)}(\n    " + ",\n    ".join(parts) + "\n  );\n")
        handle.write("endmodule\n")
    return len(cells)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("frozen")
    parser.add_argument("patched")
    parser.add_argument("--scope", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--composed", help="write the frozen netlist with the changed cones in place")
    args = parser.parse_args()

    outputs = read_directions(args.liberty)
    frozen = Netlist(args.frozen, outputs)
    patched = Netlist(args.patched, outputs)
    if frozen.inputs != patched.inputs or frozen.outputs != patched.outputs:
        sys.exit("eco_cones: the two netlists have different ports")

    old_shapes, new_shapes = Shapes(frozen), Shapes(patched)
    old_registers = {register_base(n): n for n in frozen.cells if frozen.kind(n) in ("register", "macro", "kept")}
    new_registers = {register_base(n): n for n in patched.cells if patched.kind(n) in ("register", "macro", "kept")}

    failures = []
    lost = sorted(set(old_registers) - set(new_registers))
    if lost:
        failures.append(f"{len(lost)} registers of the frozen netlist are gone, such as {lost[0]}")

    # changed and new registers, pin by pin
    changed = {}
    added = []
    for base, name in sorted(new_registers.items()):
        if base not in old_registers:
            if not in_scope(name, args.scope):
                failures.append(f"new register {name} outside the scope")
            added.append(name)
            continue
        if not in_scope(name, args.scope):
            continue
        old_name = old_registers[base]
        if family(frozen.cells[old_name]) != family(patched.cells[name]) or old_name != name:
            failures.append(f"register {name} changed its cell from {frozen.cells[old_name]} ({old_name})")
            continue
        old_pins, new_pins = dict(frozen.inputs_of(old_name)), dict(patched.inputs_of(name))
        if set(old_pins) != set(new_pins):
            failures.append(f"register {name} has other pins than in the frozen netlist")
            continue
        pins = sorted(pin for pin in new_pins if old_shapes.net(old_pins[pin]) != new_shapes.net(new_pins[pin]))
        if [pin for pin in pins if pin != "D"]:
            failures.append(f"register {name} changed on {', '.join(pins)}; the ECO rewires D alone")
        if pins:
            changed[name] = pins

    # changed output ports
    ports = sorted(port for port in patched.outputs
                   if old_shapes.net(port) != new_shapes.net(port))

    # cells of the changed cones
    cone_cells = []
    seen = set()
    starts = [patched.pins[name][pin] for name, pins in changed.items() for pin in pins]
    starts += [net for name in added for pin, net in patched.inputs_of(name) if pin == "D"]
    starts += ports
    stack = list(starts)
    while stack:
        net = stack.pop()
        if patched.leaf(net) is not None:
            continue
        name, _ = patched.driver[net]
        if name in seen:
            continue
        seen.add(name)
        cone_cells.append(name)
        stack.extend(net_in for _, net_in in patched.inputs_of(name))

    # net references: new nets, or the ends that the database already has
    new_nets = {}

    def reference(net, context):
        if net in patched.driver and patched.driver[net][0] in seen:
            if net not in new_nets:
                new_nets[net] = f"eco1_net_{len(new_nets)}"
            return f"new:{new_nets[net]}"
        if net in patched.driver and patched.driver[net][0] in added:
            if net not in new_nets:
                new_nets[net] = f"eco1_net_{len(new_nets)}"
            return f"new:{new_nets[net]}"
        leaf = patched.leaf(net)
        if leaf is None:
            failures.append(f"{context}: net {net} is neither new nor an end")
            return "none"
        if leaf[0] == "in":
            return f"in:{leaf[1]}"
        if leaf[0] == "tie":
            return f"tie:{leaf[1]}"
        return f"pin:{leaf[1]}:{leaf[2]}"

    lines = ["# Written by scripts/eco_cones.py; do not edit",
             f"# frozen {args.frozen}", f"# patched {args.patched}", ""]
    order = {name: index for index, name in enumerate(sorted(cone_cells))}
    cell_entries, register_entries, endpoint_entries = [], [], []
    lines.append("set eco_cells {")
    for name in sorted(cone_cells):
        cell = patched.cells[name]
        cell_entries.append((f"eco1_cell_{order[name]}", cell,
                             [(pin, reference(net, name)) for pin, net in sorted(patched.pins[name].items())]))
        pins = " ".join(f"{pin} {reference(net, name)}" for pin, net in sorted(patched.pins[name].items()))
        lines.append(f"  {{eco1_cell_{order[name]} {cell} {tcl_word(name)} {{{pins}}}}}")
    lines.append("}")

    # New registers: clock, reset and enable pins take the database's net of
    # a register of the frozen netlist that shares the net here.
    lines.append("set eco_registers {")
    for name in added:
        cell = patched.cells[name]
        pins = []
        for pin, net in sorted(patched.pins[name].items()):
            if pin.split("[")[0] in patched.output_pins[cell]:
                pins.append(f"{pin} {reference(net, name)}")
            elif pin == "D":
                pins.append(f"{pin} {reference(net, name)}")
            else:
                siblings = [other for other, other_pin in patched.loads[net]
                            if other_pin == pin and other in frozen.cells and other != name]
                if not siblings:
                    failures.append(f"new register {name}: no register of the frozen netlist shares {pin}")
                    continue
                pins.append(f"{pin} same:{siblings[0]}:{pin}")
        lines.append(f"  {{{tcl_word(name)} {cell} {{{' '.join(pins)}}}}}")
        register_entries.append((name, cell, [tuple(pin.split(" ", 1)) for pin in pins]))
    lines.append("}")

    lines.append("set eco_endpoints {")
    for name, pins in sorted(changed.items()):
        for pin in pins:
            lines.append(f"  {{register {tcl_word(name)} {pin} {reference(patched.pins[name][pin], name)}}}")
            endpoint_entries.append(("register", name, pin, reference(patched.pins[name][pin], name)))
    for port in ports:
        lines.append(f"  {{port {tcl_word(port)} - {reference(port, port)}}}")
        endpoint_entries.append(("port", port, "-", reference(port, port)))
    lines.append("}")

    with open(args.report, "w") as report:
        report.write(f"frozen  {args.frozen}: {len(frozen.cells)} cells\n")
        report.write(f"patched {args.patched}: {len(patched.cells)} cells\n")
        report.write(f"scope   {' '.join(args.scope)}\n")
        report.write(f"changed registers {len(changed)}, new registers {len(added)}, changed outputs {len(ports)}, "
                     f"cone cells {len(cone_cells)}, new nets {len(new_nets)}\n")
        for name in added:
            report.write(f"new      {name} {patched.cells[name]}\n")
        for name, pins in sorted(changed.items()):
            report.write(f"changed  {name} {' '.join(pins)}\n")
        for port in ports:
            report.write(f"output   {port}\n")
        for failure in failures:
            report.write(f"FAIL {failure}\n")
    if failures:
        for failure in failures:
            print(f"eco_cones: FAIL {failure}")
        return 1
    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if args.composed:
        count = compose(frozen, cell_entries, register_entries, endpoint_entries, args.composed)
        print(f"eco_cones: composed netlist {args.composed}, {count} cells")
    print(f"eco_cones: {len(changed)} changed registers, {len(added)} new, {len(ports)} outputs, "
          f"{len(cone_cells)} cone cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
