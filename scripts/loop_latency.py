#!/usr/bin/env python3
# ============================================================================
# loop_latency.py  Fit loop latency of each lane in a netlist
# ============================================================================
"""Usage: loop_latency.py NETLIST.v LIBERTY.lib [LIBERTY.lib ...] [--rtl DIR] [--limit N]

For every fit lane of a flat gate-level netlist, counts the clock cycles
from the issue registers to the start-time register and checks that the
start time is read again by the issue stage of the next round.

The register graph of the netlist runs from flop or macro to flop or macro
through combinational cells, with the scan enable held low. A register
belongs to loop stage n by the prefix sNN_ on its name or on an instance
above it in the lane, the issue registers by the prefix issue_, and the
lane's template memory is a stage-1 register. Three counts are taken on it.
The scheduler's count is the length of the chain of last-sample flags from
the issue registers to the write enable of the start time. The datapath
count runs over the other loop registers, on paths where each register is
one stage on from the one before, or a divider's steps on. Such a path
always counts the start time's own stage number, so this count shows that
an unbroken chain of stages exists, and a break, a skipped or repeated
stage or a stage register fed from outside the loop fails. The count over
every register path is only reported, because the trees shared by stages 6
and 7 give paths that skip or repeat a stage.

A graph walk enters an iterating register once, so the divider states of
stages 9 to 18 and 20 to 27, and the registers held beside them, are given
the dividers' STEPS from the RTL. The RTL also gives the write-back flag,
LOOP_CYCLES and the round and slot lengths, which set the next issue.
"""

import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from sinks_per_flop import parse, read_directions  # noqa: E402

LANE = re.compile(r"^gen_lane\[(\d+)\]\.u_lane\.")
STAGE = re.compile(r"^gen_lane\[\d+\]\.u_lane\.(?:[^.]*\.)*?s(\d\d)_")
CLONE = re.compile(r"^(.*)_clone\d+$")
POWER = {"VDD", "VSS", "VPWR", "VGND"}


# ----------------------------------------------------------------------------
# Liberty: data pins of the sequential cells
# ----------------------------------------------------------------------------

def cell_bodies(path):
    text = open(path, errors="replace").read()
    for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
        depth, position = 1, match.end()
        while depth and position < len(text):
            depth += text[position] == "{"
            depth -= text[position] == "}"
            position += 1
        yield match.group(1), text[match.end():position]


def data_pins(paths, directions):
    """{cell: set of pins sampled by the clock} for every register or macro.

    A flop samples the pins of its next_state with the scan enable low, and a
    macro every input that is not a clock. Latches are clock gates here and
    end a path without data pins.
    """
    registers = {}
    for path in paths:
        for name, body in cell_bodies(path):
            pin = r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?"
            clocks = set(re.findall(pin + r"clock\s*:\s*\"?true", body))
            scan = set(re.findall(pin + r"signal_type\s*:\s*\"?test_scan_(?:in|enable)\b", body))
            state = re.search(r"\bff\s*\([^)]*\)\s*\{[^{}]*?next_state\s*:\s*\"([^\"]*)\"", body)
            if state:
                registers[name] = set(re.findall(r"[A-Za-z_]\w*", state.group(1))) - scan
            elif re.search(r"\bmemory\s*\(", body) or (clocks and not re.search(r"\blatch\s*\(", body)):
                inputs = {pin for pin, direction in directions.get(name, {}).items() if direction == "input"}
                registers[name] = {pin for pin in inputs if re.sub(r"\[.*$", "", pin) not in clocks}
            elif re.search(r"\blatch\s*\(", body):
                registers[name] = set()
    return registers


# ----------------------------------------------------------------------------
# RTL: divider steps, write flag, loop and round lengths
# ----------------------------------------------------------------------------

def localparams(text, values):
    for name, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text):
        try:
            values[name] = evaluate(expression, values)
        except (NameError, SyntaxError, TypeError):
            pass
    return values


def evaluate(expression, values):
    expression = re.sub(r"//[^\n]*", "", expression).replace("/", "//")
    if not re.fullmatch(r"[\w\s+\-*/%()]+", expression):
        raise SyntaxError(expression)
    return int(eval(expression, {"__builtins__": {}}, dict(values)))


def read_rtl(folder):
    package = open(os.path.join(folder, "stx_pkg.sv")).read()
    lane = open(os.path.join(folder, "stx_fit_lane.sv")).read()
    values = localparams(lane, localparams(package, {}))
    rtl = {name: values.get(name) for name in ("LOOP_CYCLES", "ROUND_CYCLES", "SLOT_CYCLES", "LANES")}
    missing = [name for name, value in rtl.items() if value is None]
    if missing:
        raise SystemExit(f"FAIL: {', '.join(missing)} not found in the RTL")

    # steps of each divider, by the stage prefix of its instance
    rtl["steps"] = {}
    for parameters, instance in re.findall(r"stx_fit_divider\s*#\s*\((.*?)\)\s*(s\d\d_\w+)\s*\(", lane, re.S):
        steps = re.search(r"\.STEPS\s*\(([^()]*(?:\([^()]*\)[^()]*)*)\)", parameters)
        if not steps:
            raise SystemExit(f"FAIL: no STEPS on divider {instance} in the RTL")
        stage = int(instance[1:3])
        count = evaluate(steps.group(1), values)
        if rtl["steps"].setdefault(stage, count) != count:
            raise SystemExit(f"FAIL: dividers of stage {stage} differ in their steps")
    if not rtl["steps"]:
        raise SystemExit("FAIL: no divider found in the lane RTL")

    flag = re.search(r"assign\s+write_back\s*=\s*s(\d\d)_last\s*;", lane)
    if not flag:
        raise SystemExit("FAIL: the write-back flag of the start time is not found in the RTL")
    rtl["write_flag"] = int(flag.group(1))
    return rtl


# ----------------------------------------------------------------------------
# Register graph
# ----------------------------------------------------------------------------

def register_name(instance):
    """Register of a flop or macro: instance path without bit and cell suffixes."""
    name = instance.lstrip("\\")
    name = re.sub(r"\$.*$", "", name)
    return re.sub(r"(\[\d+\])+$", "", name)


def build(instances, aliases, directions, registers):
    parent = {}

    def find(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in aliases:
        parent[find(left)] = find(right)

    driver = {}
    unknown = set()
    for index, (cell, name, pins) in enumerate(instances):
        if cell not in directions:
            if pins:
                unknown.add(cell)
            continue
        for pin, nets in pins.items():
            direction = directions[cell].get(pin, directions[cell].get(re.sub(r"\[\d+\]$", "", pin)))
            if direction is None:
                if pin in POWER:
                    continue
                raise SystemExit(f"FAIL: pin {pin} of cell {cell} is not in the Liberty files")
            if direction == "output":
                for net in nets:
                    driver[find(net)] = index
    if unknown:
        raise SystemExit(f"FAIL: cells without Liberty: {', '.join(sorted(unknown))}")
    return driver, find


def inputs_of(cell, pins, directions, find, only=None):
    nets = []
    for pin, connected in pins.items():
        base = re.sub(r"\[\d+\]$", "", pin)
        if directions[cell].get(pin, directions[cell].get(base)) != "input":
            continue
        if only is not None and pin not in only and base not in only:
            continue
        nets.extend(find(net) for net in connected)
    return nets


def predecessors(instances, members, driver, find, directions, registers, clone_of=None):
    """{register instance: bit set of the members feeding its data pins}."""
    cone, opened = {}, set()
    clone_of = clone_of or {}

    def support(net):
        # members reaching a net through combinational cells, walked without recursion
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in cone:
                continue
            index = driver.get(current)
            if index is None:
                cone[current] = 0
                continue
            cell, name, pins = instances[index]
            if cell in registers:
                index = clone_of.get(index, index)
                cone[current] = 1 << members[index] if index in members else 0
                continue
            nets = inputs_of(cell, pins, directions, find)
            if not expanded:
                if current in opened:
                    raise SystemExit(f"FAIL: combinational loop through net {current}")
                opened.add(current)
                stack.append((current, True))
                stack.extend((other, False) for other in nets if other not in cone)
                continue
            value = 0
            for other in nets:
                if other not in cone:
                    raise SystemExit(f"FAIL: combinational loop through net {other}")
                value |= cone[other]
            cone[current] = value
        return cone[net]

    result = {}
    for index in members:
        cell, name, pins = instances[index]
        value = 0
        for net in inputs_of(cell, pins, directions, find, registers[cell]):
            value |= support(net)
        result[index] = value
    return result


def components(nodes, successors):
    """Strongly connected components by Tarjan's method, without recursion.

    Components come out in reverse topological order, each as a list of nodes.
    """
    index_of, low, on_stack, stack, groups = {}, {}, set(), [], []
    counter = 0
    for root in nodes:
        if root in index_of:
            continue
        index_of[root] = low[root] = counter
        counter += 1
        stack.append(root)
        on_stack.add(root)
        work = [(root, iter(successors[root]))]
        while work:
            node, children = work[-1]
            advanced = False
            for child in children:
                if child not in index_of:
                    index_of[child] = low[child] = counter
                    counter += 1
                    stack.append(child)
                    on_stack.add(child)
                    work.append((child, iter(successors[child])))
                    advanced = True
                    break
                if child in on_stack:
                    low[node] = min(low[node], index_of[child])
            if advanced:
                continue
            work.pop()
            if work:
                low[work[-1][0]] = min(low[work[-1][0]], low[node])
            if low[node] == index_of[node]:
                group = []
                while True:
                    member = stack.pop()
                    on_stack.discard(member)
                    group.append(member)
                    if member == node:
                        break
                groups.append(group)
    return groups


# ----------------------------------------------------------------------------
# One lane
# ----------------------------------------------------------------------------

def measure_lane(lane, instances, driver, find, directions, registers, rtl, options):
    prefix = f"gen_lane[{lane}].u_lane."
    issue, target, flags, stage = set(), set(), set(), {}

    # A clone of the cloning step counts as its flop: it takes the same data
    # and drives a share of the flop's loads.
    by_name = {name.lstrip("\\"): index for index, (cell, name, pins) in enumerate(instances)
               if cell in registers}
    clone_of = {}
    for bare, index in by_name.items():
        found = CLONE.match(bare)
        if found and found.group(1) in by_name:
            clone_of[index] = by_name[found.group(1)]

    for index, (cell, name, pins) in enumerate(instances):
        bare = name.lstrip("\\")
        if cell not in registers or not bare.startswith(prefix) or index in clone_of:
            continue
        local = register_name(bare)[len(prefix):]
        found = STAGE.match(bare)
        if fnmatch.fnmatchcase(local, options.issue):
            stage[index] = 0
            issue.add(index)
        elif found and 1 <= int(found.group(1)) <= 28:
            stage[index] = int(found.group(1))
            if local == options.start_time:
                target.add(index)
            if re.fullmatch(r"s\d\d_last", local):
                flags.add(index)
        elif cell.startswith("RM_"):
            # the template memory samples its address on the edge that ends stage 1
            stage[index] = 1
    if not issue or not target:
        return None, [f"lane {lane}: {len(issue)} issue and {len(target)} start-time registers found"]

    order = sorted(stage)
    members = {index: position for position, index in enumerate(order)}
    feeding = predecessors(instances, members, driver, find, directions, registers, clone_of)
    successors = defaultdict(set)
    for index, value in feeding.items():
        while value:
            low = value & -value
            successors[order[low.bit_length() - 1]].add(index)
            value ^= low

    # one pass of the loop: nothing enters the issue registers or leaves the start time
    forward = {node: set() if node in target else {child for child in successors[node] if child not in issue}
               for node in order}

    # A register that feeds itself holds, accumulates or iterates. All such
    # registers of one stage form one state machine, which in a divider's
    # stage spans the divider's steps.
    problems = []
    key = {}
    for number, group in enumerate(components(order, forward)):
        stages = {stage[node] for node in group}
        cyclic = len(group) > 1 or group[0] in forward[group[0]]
        if len(stages) > 1:
            names = sorted({register_name(instances[node][1])[len(prefix):] for node in group})
            problems.append(f"lane {lane}: registers of stages {sorted(stages)} form one state machine "
                            f"({', '.join(names[:6])})")
        first = min(stages)
        for node in group:
            key[node] = ("group", first) if cyclic and node not in issue else ("single", number)
    level = {key[node]: stage[node] for node in order}
    span = {value: rtl["steps"].get(value[1], 1) if value[0] == "group" else 1 for value in level}

    # The issue registers also load a new pulse's start time from the spare
    # store at takeover. That load is not the loop, so their edges straight
    # into the start time are counted apart and left out.
    graph = defaultdict(set)
    loads = 0
    for node in order:
        for child in forward[node]:
            if node in issue and child in target:
                loads += 1
            elif key[child] != key[node]:
                graph[key[node]].add(key[child])
    keys = sorted(level)
    ranked = components(keys, graph)
    for group in ranked:
        if len(group) > 1:
            problems.append(f"lane {lane}: a register cycle joins stages {sorted({level[value] for value in group})}")
    topological = [group[0] for group in reversed(ranked)]
    sources = {key[node] for node in issue}
    sinks = {key[node] for node in target}
    chain = sources | sinks | {key[node] for node in flags}

    def in_step(value, child):
        return level[child] - level[value] == span[value]

    def paths(allowed, step):
        longest, shortest, long_via, short_via = {}, {}, {}, {}
        for value in sources:
            longest[value] = shortest[value] = 0
        for value in topological:
            if value not in longest or value in sinks:
                continue
            for child in graph[value]:
                if child not in allowed or (step and not in_step(value, child)):
                    continue
                weight = 1 if child in sinks else span[child]
                if longest[value] + weight > longest.get(child, -1):
                    longest[child] = longest[value] + weight
                    long_via[child] = value
                if shortest[value] + weight < shortest.get(child, 1 << 30):
                    shortest[child] = shortest[value] + weight
                    short_via[child] = value
        reached = [value for value in sinks if value in longest]
        if not reached:
            return None

        def trace(end, via):
            labels = []
            while end in via:
                labels.append(name_of(end))
                end = via[end]
            return ["issue"] + labels[::-1]

        far = max(reached, key=lambda value: longest[value])
        near = min(reached, key=lambda value: shortest[value])
        return longest[far], shortest[near], trace(far, long_via), trace(near, short_via)

    def name_of(value):
        if value[0] == "group" and span[value] > 1:
            return f"s{value[1]:02d}-s{value[1] + span[value] - 1:02d}"
        return f"s{level[value]:02d}"

    everything = set(keys)
    structural = paths(everything, False)
    datapath = paths(everything - {key[node] for node in flags}, True)
    scheduler = paths(chain, False)

    # stages crossed by the datapath from the issue registers to the start time
    data = everything - {key[node] for node in flags}
    ahead, behind = set(sources), set(sinks)
    for value in topological:
        if value in ahead and value not in sinks:
            ahead |= {child for child in graph[value] if child in data and in_step(value, child)}
    for value in reversed(topological):
        if value in data and any(child in behind and in_step(value, child) for child in graph[value]):
            behind.add(value)
    crossed = set()
    for value in ahead & behind:
        crossed |= set(range(level[value], level[value] + span[value]))

    off_step = defaultdict(int)
    for value in keys:
        for child in graph[value]:
            if not in_step(value, child):
                off_step[(name_of(value) if value not in sources else "issue", name_of(child))] += 1

    # Stage registers that take nothing from another loop register but do
    # take from some register, such as one added without a stage prefix.
    # Bits held constant, like the low bits of the squares, take from none.
    def from_register(index):
        cell, name, pins = instances[index]
        stack, seen = inputs_of(cell, pins, directions, find, registers[cell]), set()
        while stack:
            net = stack.pop()
            if net in seen or net not in driver:
                continue
            seen.add(net)
            cell, name, pins = instances[driver[net]]
            if cell in registers:
                return True
            stack.extend(inputs_of(cell, pins, directions, find))
        return False

    orphans = sorted({register_name(instances[node][1])[len(prefix):] for node in order
                      if node not in issue and not feeding[node] and from_register(node)})

    back = sorted({stage[child] for node in target for child in successors[node] if child not in target})
    return {
        "registers": len(order),
        "issue": len(issue),
        "target": len(target),
        "flags": len(flags),
        "loads": loads,
        "structural": structural,
        "datapath": datapath,
        "scheduler": scheduler,
        "back": back,
        "off_step": dict(off_step),
        "groups": {value[1]: span[value] for value in keys if value[0] == "group"},
        "crossed": crossed,
        "orphans": orphans,
    }, problems


# ----------------------------------------------------------------------------
# Report and checks
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--rtl", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl"))
    parser.add_argument("--limit", type=int, default=32, help="loop latency limit in cycles")
    parser.add_argument("--issue", default="issue_*", help="issue registers, by name inside the lane")
    parser.add_argument("--start-time", default="s28_t0", help="start-time register, by name inside the lane")
    parser.add_argument("--shared", default="5-7,6-6",
                        help="register paths from stage to stage that the shared trees of stages 6 and 7 give")
    options = parser.parse_args()

    rtl = read_rtl(options.rtl)
    directions, _, _ = read_directions(options.liberty)
    registers = data_pins(options.liberty, directions)
    instances, aliases = parse(open(options.netlist).read())
    driver, find = build(instances, aliases, directions, registers)

    lanes = sorted({int(found.group(1)) for cell, name, pins in instances
                    for found in [LANE.match(name.lstrip("\\"))] if found})
    shared = {tuple(int(value) for value in pair.split("-")) for pair in options.shared.split(",") if pair}
    reissue = rtl["ROUND_CYCLES"] - rtl["SLOT_CYCLES"] + 1
    rtl_count = rtl["write_flag"] + 1
    steps = ", ".join(f"s{stage:02d} {count}" for stage, count in sorted(rtl["steps"].items()))

    print(f"netlist              {options.netlist}")
    print(f"lanes                {len(lanes)} in the netlist, LANES = {rtl['LANES']}")
    print(f"RTL write-back       s{rtl['write_flag']:02d}_last, start time written {rtl_count} cycles "
          f"after the issue (LOOP_CYCLES = {rtl['LOOP_CYCLES']})")
    print(f"RTL next issue       {reissue} cycles after the last sample "
          f"(round {rtl['ROUND_CYCLES']} - slot {rtl['SLOT_CYCLES']} + 1)")
    print(f"RTL divider steps    {steps}")
    print(f"limit                {options.limit} cycles")

    failures = []
    if len(lanes) != rtl["LANES"]:
        failures.append(f"{len(lanes)} lanes in the netlist against LANES = {rtl['LANES']}")
    if rtl_count != rtl["LOOP_CYCLES"]:
        failures.append(f"RTL writes the start time after {rtl_count} cycles, LOOP_CYCLES is {rtl['LOOP_CYCLES']}")

    for lane in lanes:
        result, problems = measure_lane(lane, instances, driver, find, directions, registers, rtl, options)
        failures.extend(problems)
        if result is None:
            continue
        print(f"lane {lane}")
        print(f"  loop registers     {result['registers']} flops and macros: {result['issue']} issue, "
              f"{result['flags']} last-sample flags, {result['target']} start time")
        groups = ", ".join(f"s{stage:02d} {count}" for stage, count in sorted(result["groups"].items()))
        print(f"  state machines     {groups or 'none'} cycles, by stage (divider steps from the RTL)")
        print(f"  takeover loads     {result['loads']} edges from issue straight into the start time, left out")
        found = {"scheduler": result["scheduler"], "datapath": result["datapath"],
                 "register paths": result["structural"]}
        for label, value in found.items():
            if value is None:
                print(f"  {label:18s} no path from issue to start time")
                continue
            print(f"  {label:18s} longest {value[0]}, shortest {value[1]} cycles")
            print(f"  {'':18s}   longest  {' '.join(value[2])}")
            if value[3] != value[2]:
                print(f"  {'':18s}   shortest {' '.join(value[3])}")
        for (source, child), count in sorted(result["off_step"].items()):
            print(f"  off-step edge      {source} -> {child} ({count} flop edges)")
        if result["orphans"]:
            print(f"  fed from outside   {', '.join(result['orphans'])}")
        back = ", ".join(f"s{value:02d}" for value in result["back"])
        print(f"  start time read by {back or 'no loop register'}, the issue stage of the next round")
        if result["datapath"]:
            print(f"  loop               {result['datapath'][0]} cycles from the last issue to the start-time write, "
                  f"limit {options.limit}, next issue after {reissue}")

        scheduler, datapath = result["scheduler"], result["datapath"]
        if result["structural"] is None:
            failures.append(f"lane {lane}: no register path from the issue registers to the start time")
        if scheduler is None:
            failures.append(f"lane {lane}: no chain of last-sample flags reaches the start time")
        if datapath is None:
            failures.append(f"lane {lane}: no datapath from the issue registers to the start time "
                            "keeps to the stages")
        for source, child in result["off_step"]:
            pair = (0 if source == "issue" else int(source[1:3]), int(child[1:3]))
            if pair not in shared:
                failures.append(f"lane {lane}: register path {source} -> {child} skips or repeats a stage")
        if result["orphans"]:
            failures.append(f"lane {lane}: stage registers fed by no loop register: "
                            f"{', '.join(result['orphans'][:8])}")
        if None in (result["structural"], scheduler, datapath):
            continue
        missing = sorted(set(range(1, 29)) - result["crossed"])
        if missing:
            failures.append(f"lane {lane}: no register of stages {missing} on a path that keeps to the stages")
        if scheduler[0] != scheduler[1]:
            failures.append(f"lane {lane}: the last-sample flags give {scheduler[1]} to {scheduler[0]} cycles")
        elif scheduler[0] != rtl_count:
            failures.append(f"lane {lane}: the flags write the start time after {scheduler[0]} cycles, "
                            f"the RTL after {rtl_count}")
        if datapath[0] > options.limit:
            failures.append(f"lane {lane}: loop of {datapath[0]} cycles, over the limit of {options.limit}")
        if datapath[0] != datapath[1]:
            failures.append(f"lane {lane}: datapath of {datapath[1]} to {datapath[0]} cycles, "
                            "so the loop is not fixed")
        if datapath[0] != scheduler[0]:
            failures.append(f"lane {lane}: the datapath takes {datapath[0]} cycles and the scheduler writes "
                            f"after {scheduler[0]}")
        if max(datapath[0], scheduler[0]) > reissue:
            failures.append(f"lane {lane}: start time written after {max(datapath[0], scheduler[0])} cycles, "
                            f"later than the next issue after {reissue}")
        if result["back"] != [1]:
            failures.append(f"lane {lane}: the start time must feed stage 1 alone, it feeds {back or 'nothing'}")

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print(f"PASS: fixed loop equal to the scheduler's count and within {options.limit} cycles in every lane")
    return 0


if __name__ == "__main__":
    sys.exit(main())
