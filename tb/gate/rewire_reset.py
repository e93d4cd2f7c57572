#!/usr/bin/env python3
# ============================================================================
# rewire_reset.py  Netlist copy with one flop's reset pin changed
# ============================================================================
"""Usage:
  rewire_reset.py NETLIST.v --instance NAME --output FILE [--net NET]

Writes a copy of the netlist in which the RESET_B pin of the one flop whose
instance name contains NAME is left open, or tied to NET where given. It
exits with 1 unless exactly one flop matches, for the failing runs of the
gate-level reset benches.
"""

import argparse
import re
import sys

CELL = re.compile(r"^(\s*)(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
RESET_PIN = re.compile(r"\.RESET_B\s*\(\s*([^()]*?)\s*\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--instance", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--net", default="")
    args = parser.parse_args()

    try:
        with open(args.netlist) as stream:
            text = stream.read()
    except OSError as error:
        sys.exit(f"rewire_reset: {error}")

    matches = [m for m in CELL.finditer(text)
               if args.instance in m.group(3) and RESET_PIN.search(m.group(4))]
    if len(matches) != 1:
        names = ", ".join(m.group(3) for m in matches[:5]) or "none"
        sys.exit(f"rewire_reset: {len(matches)} flops match {args.instance} ({names})")

    match = matches[0]
    old_net = RESET_PIN.search(match.group(4)).group(1)
    pins = RESET_PIN.sub(f".RESET_B({args.net})", match.group(4), count=1)
    start, end = match.span(4)
    with open(args.output, "w") as stream:
        stream.write(text[:start] + pins + text[end:])
    print(f"rewire_reset: {match.group(3).strip()} RESET_B {old_net} -> {args.net or 'open'}")


if __name__ == "__main__":
    main()
