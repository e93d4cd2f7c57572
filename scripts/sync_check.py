#!/usr/bin/env python3
# ============================================================================
# sync_check.py  Structure of a two-stage synchronizer in a netlist
# ============================================================================
"""Usage: sync_check.py NETLIST.v --source INSTANCE/PIN --stages FIRST SECOND

Traces the asynchronous signal from the output pin of --source, through
buffers and inverters, and holds the synchronizer to its rule: the signal
reaches the D pin of the first stage and nothing else, and the first
stage's Q reaches the D pin of the second stage and nothing else, scan
inputs aside (scan_en holds them off in function). Stages are named by
their register name, with or without the flop type suffix. Exits with 1 on
any miss, or when a name matches no instance.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import Netlist  # noqa: E402


def find(netlist, name):
    hits = [instance for instance in netlist.cells
            if instance == name or instance.startswith(name + "$")]
    if len(hits) != 1:
        sys.exit(f"sync-check: FAIL {name} matches {len(hits)} instances")
    return hits[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--source", required=True)
    parser.add_argument("--stages", nargs=2, required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    source_name, source_pin = args.source.rsplit("/", 1)
    source = find(netlist, source_name)
    first, second = (find(netlist, name) for name in args.stages)

    failures = []
    for label, instance, pin, stage in (("source", source, source_pin, first), ("first stage", first, "Q", second)):
        net = netlist.pins[instance].get(pin)
        if net is None:
            failures.append(f"{instance}/{pin} is not connected")
            continue
        pins, ports, _ = netlist.reach(net)
        wanted = [(load, load_pin) for load, load_pin, parity in pins if load == stage and load_pin == "D"]
        others = [f"{load}/{load_pin}" for load, load_pin, parity in pins
                  if (load, load_pin) not in wanted and load_pin != "SCD"]
        others += [f"port {port}" for port, _ in ports]
        inverted = [load for load, load_pin, parity in pins if load == stage and load_pin == "D" and parity]
        print(f"{label:11} {instance}/{pin}: {len(pins)} pins reached, {len(wanted)} on {stage}/D")
        if len(wanted) != 1:
            failures.append(f"{instance}/{pin} reaches {stage}/D {len(wanted)} times")
        if inverted:
            failures.append(f"{instance}/{pin} reaches {stage}/D inverted")
        if others:
            failures.append(f"{instance}/{pin} also reaches {len(others)} pins, such as {others[0]}")

    for failure in failures:
        print(f"FAIL {failure}")
    print("sync-check:", "FAIL" if failures else "pass")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
