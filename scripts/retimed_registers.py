#!/usr/bin/env python3
# ============================================================================
# retimed_registers.py  Registers that the flop cloning step can copy
# ============================================================================

import argparse
import bisect
import math
import os
import re
import sys
import tomllib
from collections import Counter, defaultdict

from sinks_per_flop import parse, read_directions

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref")
LIBERTY = [f"{KIT}/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"] + [
    f"{KIT}/sg13g2_sram/lib/{sram}_slow_1p08V_125C.lib"
    for sram in ("RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist",
                 "RM_IHPSG13_1P_256x32_c2_bm_bist")]

FLOP = re.compile(r"^sg13g2_s?df")
TAG = re.compile(r"\$_[A-Z0-9_]+?_$")
CLONE = re.compile(r"_clone\d+$")
INDEX = re.compile(r"\[\d+\]")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def register_of(instance):
    """RTL register bit of a flop instance: the cell tag and any clone suffix go."""
    return TAG.sub("", CLONE.sub("", plain(instance).replace("\\", "")))


def wildcard(pattern):
    return re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, path, liberty):
        self.directions, _, _ = read_directions(liberty)
        instances, aliases = parse(open(path).read())
        if aliases:
            raise SystemExit(f"FAIL: {len(aliases)} assign statements in {path}; a netlist without them is needed")
        unknown = sorted({cell for cell, _, _ in instances if cell not in self.directions})
        if unknown:
            raise SystemExit(f"FAIL: cells without Liberty: {', '.join(unknown[:10])}")

        # A pass cell has one input and one output, as in the cloning step.
        self.passing = {cell for cell, pins in self.directions.items()
                        if list(pins.values()).count("input") == 1 and list(pins.values()).count("output") == 1}

        self.cells = {}
        self.loads = defaultdict(list)
        for cell, name, pins in instances:
            name = plain(name)
            connections = {}
            for pin, nets in pins.items():
                direction = self.direction(cell, pin)
                if direction is None:
                    raise SystemExit(f"FAIL: pin {pin} of cell {cell} is not in the Liberty files")
                nets = [plain(net) for net in nets]
                connections[pin] = (direction, nets)
                if direction == "input":
                    for net in nets:
                        self.loads[net].append((name, pin))
            self.cells[name] = (cell, connections)
        self.flops = sorted(name for name, (cell, _) in self.cells.items() if FLOP.match(cell))
        if not self.flops:
            raise SystemExit(f"FAIL: no flip-flop in {path}")

    def direction(self, cell, pin):
        pins = self.directions[cell]
        return pins.get(pin, pins.get(re.sub(r"\[\d+\]$", "", pin)))

    def outputs(self, name):
        _, connections = self.cells[name]
        return [net for direction, nets in connections.values() if direction == "output" for net in nets]

    def leaves(self, net, depth=0):
        """Input pins behind a net, through buffers and inverters."""
        if depth > 200:
            raise SystemExit(f"FAIL: chain of pass cells deeper than 200 at net {net}")
        found = []
        for name, pin in self.loads.get(net, []):
            if self.cells[name][0] in self.passing:
                for output in self.outputs(name):
                    found += self.leaves(output, depth + 1)
            else:
                found.append((name, pin))
        return found


# ----------------------------------------------------------------------------
# Cloning rule
# ----------------------------------------------------------------------------

def read_chains(path):
    """Scan successor of each flop, from the chain file of the stitching step."""
    positions = defaultdict(list)
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 3:
            raise SystemExit(f"FAIL: unread line in {path}: {line.strip()}")
        positions[fields[0]].append((int(fields[1]), fields[2].replace("\\", "")))
    if not positions:
        raise SystemExit(f"FAIL: no chain in {path}")
    successor = {}
    for order in positions.values():
        order.sort()
        for (_, flop), (_, following) in zip(order, order[1:]):
            successor[flop] = following
    return successor


def select(netlist, successor, limit, group, rounds, broadcast=None, broadcast_group=None):
    """Flops cloned, as {flop: (sinks when first selected, clones, round)}.

    Each stitched flop drives the SCD pin of the next one. A clone takes the
    D and SCD nets of its flop, so the flop behind D (through pass cells)
    and the chain predecessor gain one sink per clone, and the counts are
    taken again in each round."""
    base, feeds = {}, defaultdict(list)
    for flop in netlist.flops:
        largest = 0
        for net in netlist.outputs(flop):
            leaves = netlist.leaves(net)
            largest = max(largest, len(leaves))
            feeds[flop] += [name for name, pin in leaves if pin == "D" and FLOP.match(netlist.cells[name][0])]
        base[flop] = largest

    if successor is None:
        scan = dict.fromkeys(netlist.flops, 1)
    else:
        missing = [flop for flop in netlist.flops if flop not in successor and flop not in successor.values()]
        if missing:
            raise SystemExit(f"FAIL: {len(missing)} flops are in no chain, such as {missing[0]}")
        scan = {flop: int(flop in successor) for flop in netlist.flops}
    predecessor = {following: flop for flop, following in (successor or {}).items()}

    cloned = {}
    counts = {flop: base[flop] + scan[flop] for flop in netlist.flops}
    for round_number in range(1, rounds + 1):
        over = [flop for flop in netlist.flops if counts[flop] > limit and flop not in cloned]
        if not over:
            break
        for flop in over:
            size = broadcast_group if broadcast is not None and counts[flop] > broadcast else group
            cloned[flop] = (counts[flop], math.ceil(counts[flop] / size) - 1, round_number)
        added = Counter()
        for flop, readers in feeds.items():
            added[flop] += sum(cloned[reader][1] for reader in readers if reader in cloned)
        for flop, (_, clones, _) in cloned.items():
            if flop in predecessor:
                added[predecessor[flop]] += clones
        counts = {flop: base[flop] + scan[flop] + added[flop] for flop in netlist.flops}
    return cloned, base, scan


# ----------------------------------------------------------------------------
# Patterns
# ----------------------------------------------------------------------------

def prefixes(name):
    """A register bit and the buses that hold it, as signoff names them."""
    found = [name]
    while re.search(r"\[\d+\]$", name):
        name = re.sub(r"\[\d+\]$", "", name)
        found.append(name)
    return found


def compress(selected, every):
    """Fewest patterns that match selected registers and no others."""
    ordered = sorted(every)

    def allowed(pattern):
        head = pattern.split("*")[0]
        match = wildcard(pattern)
        start = bisect.bisect_left(ordered, head)
        for name in ordered[start:]:
            if not name.startswith(head):
                return True
            if name not in selected and any(match.match(part) for part in prefixes(name)):
                return False
        return True

    patterns = set()
    for bus in sorted({prefixes(name)[1] if len(prefixes(name)) > 1 else name for name in selected}):
        if bus not in every and allowed(bus):
            patterns.add(bus)
        else:
            patterns.update(name for name in selected if name == bus or prefixes(name)[1:2] == [bus])

    # Indexes of generate blocks and arrays widen to [*], and a bus whose
    # every index is taken loses the last one.
    changed = True
    while changed:
        changed = False
        for pattern in sorted(patterns):
            if pattern not in patterns:
                continue
            wider = [pattern[:index.start()] + "[*]" + pattern[index.end():] for index in INDEX.finditer(pattern)]
            if pattern.endswith("[*]"):
                wider.append(pattern[:-3])
            for candidate in wider:
                if candidate not in patterns and allowed(candidate):
                    match = wildcard(candidate)
                    patterns = {other for other in patterns if not match.match(other)}
                    patterns.add(candidate)
                    changed = True
                    break
    return sorted(patterns, key=lambda text: [int(part) if part.isdigit() else part
                                              for part in re.split(r"(\d+)", text)])


def toml_entry(patterns, reason):
    lines = ["[[retimed]]", "registers = ["]
    lines += [f'  "{pattern}",' for pattern in patterns]
    lines += ["]", f'reason = "{reason}"']
    return "\n".join(lines)


# ----------------------------------------------------------------------------
# Clone log of the layout
# ----------------------------------------------------------------------------

def read_eco_log(path):
    """Flops that the routed database's sink ECO cloned, as RTL register bits."""
    flops = set()
    found = False
    for line in open(path, errors="replace"):
        match = re.match(r"route_sinks: (\S+), (\d+) sinks, (\d+) clone", line)
        if match:
            flops.add(register_of(match.group(1)))
        if re.match(r"route_sinks: \d+ flops over \d+ sinks", line):
            found = True
    if not found:
        raise SystemExit(f"FAIL: no report of the routed sink ECO in {path}")
    return flops


def read_groute_log(path):
    """Flops that the global route stage's sink step cloned, as RTL register bits."""
    flops = set()
    found = False
    for line in open(path, errors="replace"):
        match = re.match(r"groute_sinks: (\S+), (\d+) sinks, (\d+) clone", line)
        if match:
            flops.add(register_of(match.group(1)))
        if re.match(r"groute_sinks: largest sink count \d+ before, \d+ after", line):
            found = True
    if not found:
        raise SystemExit(f"FAIL: no report of the sink step on the global routes in {path}")
    return flops


def read_clone_log(path):
    """Flops named in the cloning step's report lines, as RTL register bits."""
    flops = set()
    total = None
    for line in open(path, errors="replace"):
        match = re.match(r"clone: (\S+)\s+(\d+)\s+(\d+)\s*$", line)
        if match:
            flops.add(register_of(match.group(1)))
        match = re.match(r"clone: (\d+) flops cloned, (\d+) clones", line)
        if match:
            total = (int(match.group(1)), int(match.group(2)))
    if total is None or not flops:
        raise SystemExit(f"FAIL: no report of the cloning step in {path}")
    return flops, total


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="synthesized flat netlist")
    parser.add_argument("--liberty", nargs="+", default=LIBERTY)
    parser.add_argument("--chains", help="chain file of the stitching step, for the chain neighbours")
    parser.add_argument("--clone-log", help="log of global placement, whose clones must all be covered")
    parser.add_argument("--limit", type=int, default=20, help="clone_limit of the cloning step")
    parser.add_argument("--group", type=int, default=16, help="group_size of the cloning step")
    parser.add_argument("--rounds", type=int, default=8, help="max_rounds of the cloning step")
    parser.add_argument("--broadcast", type=int, help="broadcast of the cloning step: flops over it take broadcast_group")
    parser.add_argument("--broadcast-group", type=int, default=16, help="broadcast_group of the cloning step")
    parser.add_argument("--groute-log", help="log of the global route stage, whose clones must be covered too")
    parser.add_argument("--eco-log", help="log of the route stage, whose sink ECO clones must be covered too")
    parser.add_argument("--toml", help="write the [[retimed]] entries here")
    parser.add_argument("--config", help="sign-off configuration whose [[retimed]] entries must cover the clone log")
    options = parser.parse_args()

    netlist = Netlist(options.netlist, options.liberty)
    every = {register_of(flop) for flop in netlist.flops}

    # selection without chain order: every flop drives one SCD pin
    rule = (options.limit, options.group, options.rounds, options.broadcast, options.broadcast_group)
    alone, base, _ = select(netlist, None, *rule)
    core = {register_of(flop) for flop in alone}
    at_limit = [flop for flop in netlist.flops if flop not in alone and base[flop] + 1 == options.limit]
    print(f"flops                   {len(netlist.flops)}")
    print(f"cloned by the netlist   {len(alone)} flops, {sum(entry[1] for entry in alone.values())} clones "
          f"in {max(entry[2] for entry in alone.values()) if alone else 0} rounds")
    print(f"at the limit            {len(at_limit)} flops, over it with one more sink")

    groups = f"in groups of {options.group}"
    if options.broadcast is not None:
        groups += f" ({options.broadcast_group} for a flop over {options.broadcast} sinks)"
    entries = [toml_entry(compress(core, every),
                          f"After scan stitching the layout clones each flop that drives over {options.limit} "
                          f"sinks, counted through buffers and inverters, {groups}. "
                          f"These registers are over that limit in the synthesized netlist.")]
    selected = set(core)
    if options.chains:
        chained, _, _ = select(netlist, read_chains(options.chains), *rule)
        extra = {register_of(flop) for flop in chained} - core
        lost = core - {register_of(flop) for flop in chained}
        print(f"cloned with the chains  {len(chained)} flops, {sum(entry[1] for entry in chained.values())} clones, "
              f"{len(extra)} by chain neighbours, {len(lost)} chain ends not cloned")
        if extra:
            entries.append(toml_entry(compress(extra, every),
                                      "The clones of a flop load the scan output of the flop before it in "
                                      f"the chain, which takes that flop over {options.limit} sinks in a later "
                                      "round. These registers follow the chain order of this layout."))
        selected |= extra

    failed = False
    if options.clone_log:
        logged, (flop_count, clone_count) = read_clone_log(options.clone_log)
        if options.groute_log:
            late = read_groute_log(options.groute_log)
            print(f"global route clones     {len(late)} registers, {len(late - selected)} not cloned at placement")
            if late - selected:
                entries.append(toml_entry(compress(late - selected, every),
                                          "The repairs of placement, clock tree and global routes rebuild logic "
                                          f"behind some flops, and the step on the global routes clones each flop "
                                          f"that they took over {options.limit} sinks. These registers follow the "
                                          "global route log of this layout."))
                selected |= late
            logged |= late
        if options.eco_log:
            eco = read_eco_log(options.eco_log)
            print(f"routed sink ECO         {len(eco)} registers, {len(eco - selected)} not cloned at placement")
            if eco - selected:
                entries.append(toml_entry(compress(eco - selected, every),
                                          "The routed repair rebuilds logic behind some flops, and the sink ECO "
                                          "on the routed database clones each flop that it took over 24 sinks. "
                                          "These registers follow the route log of this layout."))
                selected |= eco
            logged |= eco
        missed = sorted(logged - selected)
        unused = sorted(selected - logged)
        print(f"clone log               {flop_count} flops, {clone_count} clones, {len(logged)} registers")
        print(f"covered                 {len(logged) - len(missed)} of {len(logged)}")
        print(f"listed and not cloned   {len(unused)}")
        for name in missed[:20]:
            print(f"  missed  {name}")
        for name in unused[:20]:
            print(f"  unused  {name}")
        failed = bool(missed)
        if options.config:
            with open(options.config, "rb") as stream:
                listed = [pattern for entry in tomllib.load(stream).get("retimed", [])
                          for pattern in entry["registers"]]
            if not listed:
                raise SystemExit(f"FAIL: no [[retimed]] entry in {options.config}")
            matchers = [wildcard(pattern) for pattern in listed]
            uncovered = sorted(name for name in logged
                               if not any(match.match(part) for match in matchers for part in prefixes(name)))
            print(f"configuration           {len(listed)} patterns, {len(logged) - len(uncovered)} of "
                  f"{len(logged)} cloned registers covered")
            for name in uncovered[:20]:
                print(f"  not in the configuration  {name}")
            if uncovered:
                print(f"FAIL: {len(uncovered)} cloned registers are not in {options.config}")
                failed = True

    text = "\n\n".join(entries) + "\n"
    if options.toml:
        with open(options.toml, "w") as stream:
            stream.write(text)
    else:
        print(text)

    if failed:
        if missed:
            print(f"FAIL: {len(missed)} cloned registers are not listed")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
