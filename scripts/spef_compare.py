#!/usr/bin/env python3
"""Total capacitance of every net in two SPEF files, compared net by net.

Usage: spef_compare.py A.spef B.spef [--tolerance 1e-4]

Each file's *D_NET totals are scaled by its own *C_UNIT and mapped back to net
names through its *NAME_MAP. The script prints the number of nets, the lowest
and highest ratio of B to A, and fails (exit 1) when a net is in only one file,
when a ratio is further than the tolerance from 1, or when a file has no
*C_UNIT, no net or a *D_NET line it can't read.
"""

import argparse
import re
import sys

UNITS = {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9, "UF": 1e-6}


def fail(message):
    print(f"spef_compare: {message}", file=sys.stderr)
    sys.exit(1)


def read_totals(path):
    unit = None
    names = {}
    totals = {}
    in_map = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("*C_UNIT"):
                fields = line.split()
                if len(fields) != 3 or fields[2].upper() not in UNITS:
                    fail(f"{path}:{number}: unreadable *C_UNIT line: {line.strip()}")
                unit = float(fields[1]) * UNITS[fields[2].upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*D_NET"):
                match = re.match(r"^\*(\d+)\s+(\S+)\s*$", line)
                if match:
                    names[match.group(1)] = match.group(2)
                elif not line.startswith("*PORTS") and not line.startswith("*POWER") and not line.startswith("*GROUND"):
                    in_map = False
            elif line.startswith("*D_NET"):
                in_map = False
                fields = line.split()
                if len(fields) != 3:
                    fail(f"{path}:{number}: unreadable *D_NET line: {line.strip()}")
                name = fields[1]
                if name.startswith("*"):
                    if name[1:] not in names:
                        fail(f"{path}:{number}: {name} is not in the name map")
                    name = names[name[1:]]
                try:
                    totals[name] = float(fields[2])
                except ValueError:
                    fail(f"{path}:{number}: unreadable capacitance: {line.strip()}")
    if unit is None:
        fail(f"{path}: no *C_UNIT line")
    if not totals:
        fail(f"{path}: no *D_NET line")
    return {name: value * unit for name, value in totals.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--tolerance", type=float, default=1e-4)
    args = parser.parse_args()
    first = read_totals(args.first)
    second = read_totals(args.second)
    only_first = sorted(set(first) - set(second))
    only_second = sorted(set(second) - set(first))
    ratios = []
    worst = None
    zero = 0
    for name in sorted(set(first) & set(second)):
        if first[name] == 0.0 and second[name] == 0.0:
            zero += 1
            continue
        if first[name] == 0.0:
            ratio = float("inf")
        else:
            ratio = second[name] / first[name]
        ratios.append(ratio)
        if worst is None or abs(ratio - 1.0) > abs(worst[1] - 1.0):
            worst = (name, ratio)
    print(f"{len(first)} nets in {args.first}, {len(second)} in {args.second}, "
          f"{len(ratios)} compared, {zero} with no capacitance in either")
    if ratios:
        print(f"ratio of the second to the first: {min(ratios):.6f} to {max(ratios):.6f}, "
              f"furthest from 1 on {worst[0]}")
    ok = True
    if only_first or only_second:
        print(f"nets in one file only: {len(only_first)} in the first (e.g. {only_first[:3]}), "
              f"{len(only_second)} in the second (e.g. {only_second[:3]})")
        ok = False
    if worst is not None and abs(worst[1] - 1.0) > args.tolerance:
        print(f"net {worst[0]} differs by a ratio of {worst[1]:.6f}, beyond {args.tolerance}")
        ok = False
    print("SPEF COMPARE PASS" if ok else "SPEF COMPARE FAIL")
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
