#!/usr/bin/env python3
# ============================================================================
# scan_chains.py  Scan chains and scan_en tree of a netlist
# ============================================================================
"""Usage:
  scan_chains.py check NETLIST.v CHAINS.txt [--liberty CELLS.lib]
  scan_chains.py break NETLIST.v CHAINS.txt --chain K --position P --output FILE

check traces every chain of a flat netlist from scan_in[k] to scan_out[k]
and holds it to the chain file and the rules of the scan document. A flop
in no chain passes only as a clone, named <chained flop>_clone<k>, whose
inputs all come from the same sources as those of its flop, or from logic
that the repairs rebuilt and that gives the same values on random patterns
(--liberty, the kit's slow cells by default). It exits with 1 on any miss,
or when the netlist, chain file or Liberty file can't be read.

break writes a copy of the netlist in which the flop at position P of chain
K takes its SCD from the flop two places before it, for the failing run of
the shift test.
"""

import argparse
import fnmatch
import hashlib
import os
import re
import sys
from collections import defaultdict

CHAINS = 16
AXI_CHAIN = 15
FANOUT = 8
LENGTH_SPREAD = 0.01
RESET_PORTS = {"rst_n", "axi_rst_n"}
SYNC_STAGE1 = ["u_rst_sync_*.stage1*", "u_core_reset.u_*_sync.stage1*", "u_ready_sync.stage1*", "u_axi_state_sync.stage1*"]

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}
PASS_CELLS = re.compile(r"^sg13g2_(buf|dlygate\w*|dlygate4sd\w*)_\d+$")
INVERT_CELLS = re.compile(r"^sg13g2_inv_\d+$")
CLOCK_CELLS = re.compile(r"^sg13g2_(buf|inv|clkbuf|clkinv|dlygate\w*)_\d+$")
CLOCK_INVERT_CELLS = re.compile(r"^sg13g2_clkinv_\d+$")
CLONE = re.compile(r"^(.*)_clone\d+$")
TIE_CELLS = re.compile(r"^sg13g2_tie(hi|lo)$")
PATTERN_BITS = 256
KIT_CELLS = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
GATE_CELLS = re.compile(r"^sg13g2_s?lgcp_\d+$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "supply0", "supply1"}

STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.\s*([A-Za-z_][\w$]*)\s*\(\s*((?:\\\S+\s*|[^()\\])*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(.+?)\s*$", re.S)


def plain(name):
    """Name without Verilog or database escapes."""
    return name.strip().lstrip("\\").replace("\\", "").strip()


class Netlist:
    def __init__(self, path):
        self.text = open(path).read()
        self.cells = {}                       # instance: cell
        self.pins = {}                        # instance: {pin: net}
        self.raw = {}                         # instance: {pin: net as written}
        self.spans = {}                       # instance: (start, end) in text
        self.loads = defaultdict(list)        # net: [(instance, pin)]
        self.drivers = {}                     # net: (instance, pin) or ("", port)
        self.out_ports = {}                   # net: port
        start = 0
        for end in (match.start() for match in re.finditer(";", self.text)):
            self._statement(self.text[start:end], start, end)
            start = end + 1
        if not self.cells:
            raise ValueError(f"{path}: no cells")

    def _statement(self, body, start, end):
        body = re.sub(r"//[^\n]*", " ", body)
        port = PORT.match(body)
        if port:
            direction, high, low, names = port.groups()
            for name in names.split(","):
                bits = [f"{name.strip()}[{bit}]" for bit in range(int(low), int(high) + 1)] if high else [name.strip()]
                for bit in bits:
                    if direction == "input":
                        self.drivers[bit] = ("", bit)
                    else:
                        self.out_ports[bit] = bit
            return
        match = STATEMENT.match(body)
        if not match or match.group(1) in KEYWORDS:
            return
        cell, instance, connections = match.groups()
        instance = plain(instance)
        self.cells[instance] = cell
        self.spans[instance] = (start, end)
        self.pins[instance] = {}
        self.raw[instance] = {}
        for pin, net in PIN.findall(connections):
            if not net or net.startswith("{") or "'" in net:
                continue
            self.raw[instance][pin] = net
            net = plain(net)
            self.pins[instance][pin] = net
            if pin in OUTPUT_PINS or "DOUT" in pin:
                self.drivers[net] = (instance, pin)
            else:
                self.loads[net].append((instance, pin))

    def reach(self, net):
        """Pins and output ports reached from a net through buffers and
        inverters, each with its parity, and the depth of each net."""
        pins, ports, nets = [], [], []
        pending = [(net, 0, 0)]
        while pending:
            net, parity, depth = pending.pop()
            nets.append((net, depth, len(self.loads[net]) + (net in self.out_ports)))
            if net in self.out_ports:
                ports.append((self.out_ports[net], parity))
            for instance, pin in self.loads[net]:
                cell = self.cells[instance]
                if PASS_CELLS.match(cell) and pin == "A":
                    pending.append((self.pins[instance].get("X"), parity, depth + 1))
                elif INVERT_CELLS.match(cell) and pin == "A":
                    pending.append((self.pins[instance].get("Y"), 1 - parity, depth + 1))
                else:
                    pins.append((instance, pin, parity))
        return pins, ports, nets

    def source(self, net, test_mode):
        """Driver of a net behind buffers, inverters and, with test_mode
        high, the test bypass multiplexers."""
        for _ in range(64):
            driver = self.drivers.get(net)
            if driver is None or not driver[0]:
                return driver
            instance, _ = driver
            cell = self.cells[instance]
            if PASS_CELLS.match(cell) or INVERT_CELLS.match(cell):
                net = self.pins[instance].get("A")
            elif test_mode and cell.startswith("sg13g2_mux2_") and \
                    self.source(self.pins[instance].get("S"), False) == ("", "test_mode"):
                net = self.pins[instance].get("A1")
            elif test_mode and cell.startswith("sg13g2_or2_") and \
                    ("", "test_mode") in (self.source(self.pins[instance].get("A"), False),
                                          self.source(self.pins[instance].get("B"), False)):
                # held high by test_mode itself
                return ("", "test_mode")
            elif test_mode and cell.startswith("sg13g2_nand2b_") and \
                    self.source(self.pins[instance].get("A_N"), False) == ("", "test_mode"):
                # Y = A_N | !B, held high by test_mode on A_N
                return ("", "test_mode")
            else:
                return driver
        return None

    def origin(self, net):
        """Driver of a net behind buffers, delay cells and inverters, with
        the parity of the inverters passed, or the net itself if undriven.
        Tie cells give their constant, as the repairs split them freely."""
        parity = 0
        for _ in range(256):
            driver = self.drivers.get(net)
            if driver is None:
                return ("", net, parity)
            instance, pin = driver
            if not instance:
                return (instance, pin, parity)
            cell = self.cells[instance]
            if TIE_CELLS.match(cell):
                return ("", "1'b1" if (pin == "L_HI") != bool(parity) else "1'b0", 0)
            if INVERT_CELLS.match(cell) or CLOCK_INVERT_CELLS.match(cell):
                parity ^= 1
            elif not (PASS_CELLS.match(cell) or CLOCK_CELLS.match(cell)):
                return (instance, pin, parity)
            net = self.pins[instance].get("A")
        raise ValueError(f"buffer chain deeper than 256 at net {net}")

    def clock_root(self, net):
        for _ in range(64):
            driver = self.drivers.get(net)
            if driver is None:
                return ""
            instance, pin = driver
            if not instance:
                return pin
            cell = self.cells[instance]
            if GATE_CELLS.match(cell):
                net = self.pins[instance].get("CLK")
            elif CLOCK_CELLS.match(cell):
                net = self.pins[instance].get("A")
            else:
                return ""
        return ""


def read_chains(path):
    chains = defaultdict(list)
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3:
            raise ValueError(f"{path}:{number}: expected chain, position and instance")
        chain, position, instance = int(fields[0]), int(fields[1]), plain(fields[2])
        if position != len(chains[chain]):
            raise ValueError(f"{path}:{number}: position {position} out of order")
        chains[chain].append(instance)
    return chains


# ----------------------------------------------------------------------------
# check
# ----------------------------------------------------------------------------

def family(cell):
    return re.sub(r"_\d+$", "", cell)


def read_functions(path):
    """{cell: {output pin: function}} of the combinational cells, with the
    function as a Python expression over the input pins."""
    text = open(path, errors="replace").read()
    functions = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
        depth, position = 1, match.end()
        while depth and position < len(text):
            depth += text[position] == "{"
            depth -= text[position] == "}"
            position += 1
        body = text[match.end():position]
        if re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b", body):
            continue
        pins = {}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?function\s*:\s*\"([^\"]*)\"", body):
            expression = pin.group(2).replace("!", " ~").replace("*", " & ").replace("+", " | ")
            expression = re.sub(r"\b1\b", "ALL", expression).strip()
            pins[pin.group(1)] = compile(expression, f"{match.group(1)}/{pin.group(1)}", "eval")
        if pins:
            functions[match.group(1)] = pins
    if not functions:
        raise ValueError(f"{path}: no cell functions")
    return functions


class Patterns:
    """Values of nets on random patterns, each bit one pattern, taken back
    to flops, ports, macros and ties; a clone's output takes its flop's."""

    def __init__(self, netlist, clones, functions):
        self.netlist, self.clones, self.functions = netlist, clones, functions
        self.all = (1 << PATTERN_BITS) - 1
        self.values = {}

    def leaf(self, key):
        digest = hashlib.sha256(key.encode()).digest() * (PATTERN_BITS // 256)
        return int.from_bytes(digest[:PATTERN_BITS // 8], "big")

    def inputs(self, net):
        """Driving cell and its input nets, or None where the net is a leaf."""
        driver = self.netlist.drivers.get(net)
        if driver is None or not driver[0]:
            return None
        instance, pin = driver
        cell = self.netlist.cells[instance]
        if TIE_CELLS.match(cell) or pin not in self.functions.get(cell, {}):
            return None
        return instance, pin, cell, [other for other in self.netlist.pins[instance].items() if other[0] not in OUTPUT_PINS]

    def value(self, net):
        pending = [net]
        while pending:
            current = pending[-1]
            if current in self.values:
                pending.pop()
                continue
            found = self.inputs(current)
            if found is None:
                pending.pop()
                self.values[current] = self.leaf_value(current)
                continue
            instance, pin, cell, inputs = found
            missing = [other for _, other in inputs if other not in self.values]
            if missing:
                if len(pending) > 100000:
                    raise ValueError(f"logic deeper than 100000 nets at {current}")
                pending.extend(missing)
                continue
            pending.pop()
            names = {name: self.values[other] for name, other in inputs}
            names["ALL"] = self.all
            self.values[current] = eval(self.functions[cell][pin], {}, names) & self.all
        return self.values[net]

    def leaf_value(self, net):
        driver = self.netlist.drivers.get(net)
        if driver is None:
            return self.leaf(f"net {net}")
        instance, pin = driver
        if not instance:
            return self.leaf(f"port {pin}")
        cell = self.netlist.cells[instance]
        if TIE_CELLS.match(cell):
            return self.all if pin == "L_HI" else 0
        return self.leaf(f"{self.clones.get(instance, instance)}/{pin}")


def check_clones(netlist, clones, liberty):
    """Failures of the clones, each held to its flop pin by pin. A clone of
    a driving flop stands for that flop, as it is held to it in turn. Pins
    whose sources differ are compared on random patterns."""
    patterns = None

    def source(net):
        instance, pin, parity = netlist.origin(net)
        return (clones.get(instance, instance), pin, parity)

    def named(origin):
        instance, pin, parity = origin
        return f"{'!' if parity else ''}{instance + '/' if instance else ''}{pin}"

    failures = []
    for clone, flop in sorted(clones.items()):
        if family(netlist.cells[clone]) != family(netlist.cells[flop]):
            failures.append(f"clone {clone}: cell {netlist.cells[clone]}, its flop {netlist.cells[flop]}")
            continue
        inputs = sorted(pin for pin in set(netlist.pins[clone]) | set(netlist.pins[flop]) if pin not in OUTPUT_PINS)
        for pin in inputs:
            if pin not in netlist.pins[clone] or pin not in netlist.pins[flop]:
                failures.append(f"clone {clone}: {pin} connected on {'its flop' if pin in netlist.pins[flop] else 'the clone'} alone")
                continue
            theirs, ours = source(netlist.pins[flop][pin]), source(netlist.pins[clone][pin])
            if theirs == ours:
                continue
            if patterns is None:
                if not liberty or not os.path.exists(liberty):
                    failures.append(f"clone {clone}: {pin} from {named(ours)}, its flop's from {named(theirs)}, "
                                    f"and no Liberty file to compare their logic")
                    continue
                patterns = Patterns(netlist, clones, read_functions(liberty))
            if patterns.value(netlist.pins[flop][pin]) != patterns.value(netlist.pins[clone][pin]):
                failures.append(f"clone {clone}: {pin} from {named(ours)}, its flop's from {named(theirs)}")
    return failures


def check(netlist, chains, liberty):
    failures = []
    flops = {name for name, cell in netlist.cells.items() if "SCD" in netlist.pins[name]}
    gates = {name for name, cell in netlist.cells.items() if GATE_CELLS.match(cell)}
    listed = {instance for order in chains.values() for instance in order}
    clones = {}
    for name in flops:
        match = CLONE.match(name)
        if match and match.group(1) in flops and match.group(1) in listed:
            clones[name] = match.group(1)

    # chains as wired
    traced = {}
    for chain in range(CHAINS):
        order = []
        net = f"scan_in[{chain}]"
        if net not in netlist.drivers:
            failures.append(f"chain {chain}: no port scan_in[{chain}]")
            continue
        while len(order) <= len(flops):
            pins, ports, _ = netlist.reach(net)
            scan_pins = [(instance, parity) for instance, pin, parity in pins
                         if pin == "SCD" and instance not in clones]
            scan_ports = [(port, parity) for port, parity in ports if port.startswith("scan_out")]
            if len(scan_pins) + len(scan_ports) != 1:
                failures.append(f"chain {chain}: net {net} after position {len(order) - 1} "
                                f"feeds {len(scan_pins)} SCD pins and {len(scan_ports)} scan outputs")
                break
            if any(parity for _, parity in scan_pins + scan_ports):
                failures.append(f"chain {chain}: inverted after position {len(order) - 1}")
                break
            if scan_ports:
                if scan_ports[0][0] != f"scan_out[{chain}]":
                    failures.append(f"chain {chain}: ends on {scan_ports[0][0]}")
                break
            order.append(scan_pins[0][0])
            net = netlist.pins[scan_pins[0][0]].get("Q")
        traced[chain] = order

    # against the chain file
    for chain in range(CHAINS):
        wired, listed = traced.get(chain, []), chains.get(chain, [])
        if wired != listed:
            position = next((index for index, (a, b) in enumerate(zip(wired, listed)) if a != b),
                            min(len(wired), len(listed)))
            failures.append(f"chain {chain}: {len(wired)} flops wired, {len(listed)} listed, "
                            f"first difference at position {position}")

    # every scan flop once
    seen = defaultdict(int)
    for order in traced.values():
        for instance in order:
            seen[instance] += 1
    missing = sorted(flops - set(seen) - set(clones))
    doubled = sorted(name for name, count in seen.items() if count > 1)
    if missing:
        failures.append(f"{len(missing)} scan flops in no chain, such as {missing[0]}")
    if doubled:
        failures.append(f"{len(doubled)} flops in more than one chain, such as {doubled[0]}")

    # clones beside the chains
    failures.extend(check_clones(netlist, clones, liberty))

    # clock domain and chain ends
    for chain, order in traced.items():
        wanted = "axi_clk" if chain == AXI_CHAIN else "clk"
        strangers = [name for name in order if netlist.clock_root(netlist.pins[name].get("CLK")) != wanted]
        if strangers:
            failures.append(f"chain {chain}: {len(strangers)} flops not on {wanted}, such as {strangers[0]}")
        if order and any(fnmatch.fnmatchcase(order[-1], pattern) for pattern in SYNC_STAGE1):
            failures.append(f"chain {chain}: ends on the synchronizer stage {order[-1]}")

    # lengths
    clk_lengths = [len(traced.get(chain, [])) for chain in range(CHAINS) if chain != AXI_CHAIN]
    spread = max(clk_lengths) - min(clk_lengths)
    if spread > LENGTH_SPREAD * max(clk_lengths):
        failures.append(f"clk chains range from {min(clk_lengths)} to {max(clk_lengths)} flops")

    # Every reset must be held off from the pins in shift, as a flop that
    # clears another would overwrite the bits passing through it.
    loose = []
    for name in sorted(flops):
        net = netlist.pins[name].get("RESET_B")
        if net is None:
            continue
        driver = netlist.source(net, True)
        if driver is None or (driver[0] and not netlist.cells[driver[0]].startswith("sg13g2_tiehi")) or \
                (not driver[0] and driver[1] not in RESET_PORTS | {"test_mode"}):
            loose.append((name, driver[0] or driver[1] if driver else "nothing"))
    if loose:
        failures.append(f"{len(loose)} scan flops take RESET_B from other than a reset pin or tie in shift, "
                        f"such as {loose[0][0]} from {loose[0][1]}")

    # scan_en tree
    pins, _, nets = netlist.reach("scan_en")
    enables = {(instance, pin) for instance, pin, parity in pins if pin == "SCE" and not parity}
    inverted = [instance for instance, pin, parity in pins if parity]
    unreached = sorted(name for name in flops | gates if (name, "SCE") not in enables)
    widest = max(fanout for _, _, fanout in nets)
    depth = max(level for _, level, _ in nets)
    buffers = len(nets) - 1
    if unreached:
        failures.append(f"{len(unreached)} SCE pins not driven from scan_en, such as {unreached[0]}")
    if inverted:
        failures.append(f"scan_en reaches {len(inverted)} pins inverted, such as {inverted[0]}")
    if widest > FANOUT:
        failures.append(f"a scan_en net drives {widest} pins, over {FANOUT}")

    # report
    print(f"{'chain':>5}  {'clock':<8} {'flops':>6}  first / last")
    for chain in range(CHAINS):
        order = traced.get(chain, [])
        clock = "axi_clk" if chain == AXI_CHAIN else "clk"
        ends = f"{order[0]} / {order[-1]}" if order else "-"
        print(f"{chain:>5}  {clock:<8} {len(order):>6}  {ends}")
    print(f"scan flops {len(flops)}, in chains {sum(seen.values())}, clones {len(clones)}, clock gates {len(gates)}")
    print(f"scan_en tree: {len(enables)} SCE pins, {buffers} buffers, {depth} levels, "
          f"largest fanout {widest} (limit {FANOUT})")

    for failure in failures:
        print(f"FAIL {failure}")
    print("scan-check:", "FAIL" if failures else "pass")
    return 1 if failures else 0


# ----------------------------------------------------------------------------
# break
# ----------------------------------------------------------------------------

def break_chain(netlist, chains, chain, position, output):
    order = chains[chain]
    if not 2 <= position < len(order):
        raise ValueError(f"chain {chain} has no position {position} with two flops before it")
    victim, source = order[position], order[position - 2]
    start, end = netlist.spans[victim]
    old = netlist.raw[victim]["SCD"]
    new = netlist.raw[source]["Q"]
    statement = netlist.text[start:end]
    edited = re.sub(r"\.SCD\s*\(\s*" + re.escape(old) + r"\s*\)", lambda _: f".SCD({new})", statement, count=1)
    if edited == statement:
        raise ValueError(f"no SCD connection found on {victim}")
    with open(output, "w") as stream:
        stream.write(netlist.text[:start] + edited + netlist.text[end:])
    print(f"break: {victim} (chain {chain}, position {position}) takes SCD from {source}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("action", choices=["check", "break"])
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=500)
    parser.add_argument("--output")
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("PDK_ROOT", ""), KIT_CELLS)
                        if os.environ.get("PDK_ROOT") else None)
    arguments = parser.parse_args()
    try:
        netlist = Netlist(arguments.netlist)
        chains = read_chains(arguments.chains)
        if arguments.action == "check":
            return check(netlist, chains, arguments.liberty)
        if not arguments.output:
            raise ValueError("break needs --output")
        return break_chain(netlist, chains, arguments.chain, arguments.position, arguments.output)
    except (OSError, ValueError, KeyError) as error:
        print(f"scan-check: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
