#!/usr/bin/env python3
"""Sorts the timing checks of a timing-annotated run by the reset pins.

Reads the simulator's timing check report (tab-separated: t, instance,
cell, check, ...) and the run's log, in which a bound logger
(tb/diag/rst_log.sv) printed each edge of rst_n and axi_rst_n as
'RSTLOG <ps> <pin> <value>'. For every check from --from-ps on it finds
the pins that were low at its time, or had risen less than --after-ps
before it, and how long ago the last one fell. It prints the checks by
pin state and unit, and every check that came with both pins high and
settled, which is the one class that would show a fault of the design.
Exit 1 if any check is of that class, 2 if an input is missing or holds
no reset edge.
"""
import argparse
import bisect
import re
import sys
from collections import Counter


def read_edges(log_path):
    edges = {"rst_n": [], "axi_rst_n": []}
    pattern = re.compile(r"^RSTLOG (\d+) (rst_n|axi_rst_n) ([01xz])")
    with open(log_path) as log:
        for line in log:
            match = pattern.match(line)
            if match:
                edges[match.group(2)].append((int(match.group(1)), match.group(3)))
    return edges


def state_at(edges, t):
    """value of the pin at t, time of its last fall and of its last rise"""
    times = [e[0] for e in edges]
    i = bisect.bisect_right(times, t) - 1
    value = edges[i][1] if i >= 0 else "1"
    last_fall = last_rise = None
    for j in range(i, -1, -1):
        if edges[j][1] == "0" and last_fall is None:
            last_fall = edges[j][0]
        if edges[j][1] == "1" and last_rise is None:
            last_rise = edges[j][0]
        if last_fall is not None and last_rise is not None:
            break
    return value, last_fall, last_rise


def unit_of(instance):
    name = re.sub(r"^[^.]*\.dut\.", "", instance)
    name = re.sub(r"\[\d+\]", "[]", name)
    return name.split(".")[0] if "." in name else "top"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("checks")
    parser.add_argument("log")
    parser.add_argument("--from-ps", type=int, default=15000)
    parser.add_argument("--after-ps", type=int, default=20000,
                        help="a check this soon after a pin rose counts with that pin")
    parser.add_argument("--show", metavar="REGEX",
                        help="also list each check whose instance matches, with the pins' state")
    args = parser.parse_args()
    try:
        edges = read_edges(args.log)
        with open(args.checks) as report:
            rows = [line.rstrip("\n").split("\t") for line in report][1:]
    except OSError as error:
        print(f"tchk_by_reset: {error}")
        return 2
    if not edges["rst_n"] or not edges["axi_rst_n"]:
        print(f"tchk_by_reset: no RSTLOG edge of both pins in {args.log}")
        return 2
    classes = Counter()
    units = Counter()
    worst = {}
    free = []
    for row in rows:
        if len(row) < 4:
            print(f"tchk_by_reset: unparsed row {row}")
            return 2
        t = int(row[0])
        if t < args.from_ps:
            continue
        held = []
        for pin in ("rst_n", "axi_rst_n"):
            value, fall, rise = state_at(edges[pin], t)
            if value != "1":
                held.append((pin, "low", t - fall if fall is not None else -1))
            elif rise is not None and t - rise < args.after_ps:
                held.append((pin, "risen", t - rise))
        if args.show and re.search(args.show, row[1]):
            state = ", ".join(f"{pin} {how} {since} ps" for pin, how, since in held) or "both high"
            print(f"  show: {t} {re.sub(r'^[^.]*[.]dut[.]', '', row[1])} {row[3]} short by {row[7] if len(row) > 7 else '?'} ps; {state}")
        if not held:
            free.append(row)
            continue
        key = " and ".join(f"{pin} {how}" for pin, how, _ in held)
        classes[key] += 1
        units[(key, unit_of(row[1]))] += 1
        for pin, how, since in held:
            worst[(pin, how)] = max(worst.get((pin, how), 0), since)
    total = sum(classes.values()) + len(free)
    print(f"tchk_by_reset: {total} checks from {args.from_ps} ps on")
    for key, count in classes.most_common():
        print(f"  {count:6d}  {key}")
        for (k, unit), n in units.most_common():
            if k == key:
                print(f"  {'':6s}    {n:6d} {unit}")
    for (pin, how), since in sorted(worst.items()):
        what = "after it fell" if how == "low" else "after it rose"
        print(f"  latest: {since} ps {what} ({pin} {how})")
    print(f"  {len(free):6d}  both pins high and settled")
    for row in free[:20]:
        print("          " + " ".join(row[:4]))
    return 1 if free else 0


if __name__ == "__main__":
    sys.exit(main())
