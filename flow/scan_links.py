#!/usr/bin/env python3
"""Sum a scan-link file of flow/scan_links.tcl by class.

Classes: a link within one clock branch (both flops behind the same clock
gate, or both ungated), across branches, or from a port or latch. For each
class: the links, those with hold-repair cells, the cells, and the spread
of the clock arrival difference (capture minus launch, ps) with and
without cells. Usage: scan_links.py FILE [FILE ...]
"""
import statistics
import sys


def read(path):
    rows = []
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    if not lines or not lines[0].startswith("capture launch"):
        sys.exit(f"scan_links.py: {path} has no header line")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if len(fields) != 11:
            sys.exit(f"scan_links.py: {path} line {number} has {len(fields)} fields, not 11")
        rows.append(fields)
    if not rows:
        sys.exit(f"scan_links.py: {path} holds no link")
    return rows


def kind(row):
    if row[4] == "-":
        return "port or latch"
    return "one branch" if row[5] == row[6] else "across"


def spread(values):
    if not values:
        return "-"
    return f"{statistics.mean(values):+.1f} ({min(values):+.1f} to {max(values):+.1f})"


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    for path in sys.argv[1:]:
        rows = read(path)
        print(f"{path}: {len(rows)} links, {sum(int(r[2]) for r in rows)} hold cells, "
              f"{len({r[5] for r in rows})} clock sources")
        print(f"  {'class':14} {'links':>6} {'w/cells':>7} {'cells':>6}  "
              f"{'skew, links without cells':>28}  {'skew, links with cells':>26}")
        for name in ("one branch", "across", "port or latch"):
            group = [r for r in rows if kind(r) == name]
            held = [r for r in group if int(r[2]) > 0]
            free = [r for r in group if int(r[2]) == 0]
            skew = lambda rs: [float(r[3]) - float(r[4]) for r in rs if r[4] != "-"]
            print(f"  {name:14} {len(group):6} {len(held):7} {sum(int(r[2]) for r in held):6}  "
                  f"{spread(skew(free)):>28}  {spread(skew(held)):>26}")


if __name__ == "__main__":
    main()
