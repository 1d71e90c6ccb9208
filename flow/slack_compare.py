#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# slack_compare.py  Two readings of the same endpoints side by side
# ----------------------------------------------------------------------------
# Reads two slack files written by flow/correlate.tcl (endpoint, setup and
# hold slack in ps) and prints, for hold and setup, how far the second
# reading lies from the first over the endpoints that both time, by kind
# of endpoint (SRAM pin, scan input, register data, output port), and the
# worst endpoints of each reading with the other's figure beside them.
#
#   flow/slack_compare.py A.slack B.slack [--worst N] [--label A,B]
#
# Exit 0 with the tables; 2 on a missing file or a line it does not read.
import argparse
import statistics
import sys


def read(path):
    slacks = {}
    header = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            header.append(line)
            continue
        parts = line.split()
        if len(parts) != 3:
            fail(f"{path}:{number}: not 'endpoint setup hold': {line!r}")
        name, setup, hold = parts
        try:
            slacks[name] = (float(setup) if setup not in ("", "INF") else None,
                            float(hold) if hold not in ("", "INF") else None)
        except ValueError:
            fail(f"{path}:{number}: slack is not a number: {line!r}")
    if not slacks:
        fail(f"{path}: no endpoint")
    return header, slacks


def fail(message):
    print(f"slack_compare: {message}")
    sys.exit(2)


def kind(name):
    if "u_macro/" in name or "fakeram" in name:
        return "SRAM pin"
    if name.endswith("/SI"):
        return "scan input"
    if "/" in name:
        return "register or gate pin"
    return "output port"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--worst", type=int, default=10)
    parser.add_argument("--label", default="first,second")
    args = parser.parse_args()
    labels = args.label.split(",")
    if len(labels) != 2:
        fail("--label takes two names")
    header_a, a = read(args.first)
    header_b, b = read(args.second)
    for label, header in zip(labels, (header_a, header_b)):
        for line in header[:2]:
            print(f"{label}: {line[2:]}")
    common = sorted(set(a) & set(b))
    print(f"endpoints: {len(a)} in {labels[0]}, {len(b)} in {labels[1]}, {len(common)} in both")
    for index, side in ((1, "hold"), (0, "setup")):
        print(f"\n{side}: {labels[1]} minus {labels[0]}, ps")
        print(f"  {'kind':<22} {'count':>6} {'mean':>8} {'stdev':>8} {'min':>8} {'max':>8}")
        groups = {}
        for name in common:
            x, y = a[name][index], b[name][index]
            if x is None or y is None:
                continue
            groups.setdefault(kind(name), []).append(y - x)
            groups.setdefault("all", []).append(y - x)
        for group in sorted(groups, key=lambda g: (g == "all", g)):
            values = groups[group]
            stdev = statistics.pstdev(values) if len(values) > 1 else 0.0
            print(f"  {group:<22} {len(values):>6} {statistics.mean(values):>8.2f} {stdev:>8.2f} "
                  f"{min(values):>8.2f} {max(values):>8.2f}")
        for label, this, other in ((labels[0], a, b), (labels[1], b, a)):
            ranked = sorted((v[index], n) for n, v in this.items() if v[index] is not None)
            print(f"  worst {side} of {label}:")
            for value, name in ranked[:args.worst]:
                there = other.get(name, (None, None))[index]
                there = f"{there:+9.2f}" if there is not None else "     none"
                print(f"    {value:+9.2f} ({labels[1] if this is a else labels[0]} {there})  {name}")


if __name__ == "__main__":
    main()
