#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# def_wire_diff.py  Nets whose pins or wires differ between two DEF files
# ----------------------------------------------------------------------------
# Used on an ECO: every net of the NETS section of the first DEF is compared
# with the same net of the second, as the set of its pin connections and the
# multiset of its wire segments, vias and rectangles (the order in which the
# router wrote them does not count). Nets named with --allow may differ or
# be new. With --only, just the nets named are compared, and each must be in
# both files (the ECO's routed nets against the scratch route that made
# them). Exit 0 when no compared net differs, 1 when one does, 2 when a file
# cannot be read or holds a statement that this script does not know.
#
#   tests/def_wire_diff.py BEFORE.def AFTER.def [--allow NET ...]
#   tests/def_wire_diff.py BEFORE.def AFTER.def --only NET ...

import argparse
import re
import sys
from collections import Counter

TOKEN = re.compile(r'\(|\)|[^\s()]+')


class DefError(Exception):
    pass


def read_nets(path):
    """Net name -> (frozenset of pins, Counter of wire elements)."""
    nets = {}
    try:
        text = open(path, encoding='ascii', errors='strict').read()
    except (OSError, UnicodeDecodeError) as err:
        raise DefError(f'{path}: {err}')
    match = re.search(r'^NETS\s+(\d+)\s*;(.*?)^END NETS', text, re.M | re.S)
    if not match:
        raise DefError(f'{path}: no NETS section')
    declared = int(match.group(1))
    for chunk in re.split(r';\s*\n', match.group(2)):
        chunk = chunk.strip()
        if not chunk:
            continue
        if not chunk.startswith('- '):
            raise DefError(f'{path}: unexpected text in NETS: {chunk[:60]!r}')
        name, pins, wires = parse_net(path, chunk)
        if name in nets:
            raise DefError(f'{path}: net {name} twice')
        nets[name] = (pins, wires)
    if len(nets) != declared:
        raise DefError(f'{path}: NETS declares {declared} nets, {len(nets)} read')
    return nets


def parse_net(path, chunk):
    tokens = TOKEN.findall(chunk)
    name = tokens[1]
    pins = set()
    wires = Counter()
    i = 2
    # Connections: ( inst pin ) up to the first '+'
    while i < len(tokens) and tokens[i] == '(':
        if tokens[i + 3] != ')':
            raise DefError(f'{path}: net {name}: connection not understood')
        pins.add((tokens[i + 1], tokens[i + 2]))
        i += 4
    while i < len(tokens):
        if tokens[i] != '+':
            raise DefError(f'{path}: net {name}: token {tokens[i]!r} not understood')
        key = tokens[i + 1]
        i += 2
        if key == 'USE':
            i += 1
        elif key in ('ROUTED', 'FIXED', 'COVER', 'NOSHIELD'):
            i = parse_wiring(path, name, tokens, i, wires)
        elif key in ('SOURCE', 'WEIGHT', 'NONDEFAULTRULE'):
            wires[(key, tokens[i])] += 1
            i += 1
        else:
            raise DefError(f'{path}: net {name}: + {key} not understood')
    return name, frozenset(pins), wires


def parse_wiring(path, name, tokens, i, wires):
    """One regular wiring statement with its NEW parts; returns the next index."""
    while True:
        layer = tokens[i]
        i += 1
        last = None
        while i < len(tokens) and tokens[i] not in ('+', 'NEW'):
            tok = tokens[i]
            if tok == '(':
                end = tokens.index(')', i)
                values = tokens[i + 1:end]
                if len(values) not in (2, 3):
                    raise DefError(f'{path}: net {name}: point {values} not understood')
                x = int(last[0]) if values[0] == '*' else int(values[0])
                y = int(last[1]) if values[1] == '*' else int(values[1])
                ext = values[2] if len(values) == 3 else None
                point = (x, y)
                if last is not None:
                    wires[('SEG', layer) + tuple(sorted([last, point]))] += 1
                elif ext is not None:
                    wires[('EXT', layer, point, ext)] += 1
                last = point
                i = end + 1
            elif tok == 'RECT':
                if tokens[i + 1] != '(' or tokens[i + 6] != ')':
                    raise DefError(f'{path}: net {name}: RECT not understood')
                rect = tuple(int(v) for v in tokens[i + 2:i + 6])
                wires[('RECT', layer, last, rect)] += 1
                i += 7
            elif tok in ('MASK', 'TAPERRULE', 'STYLE'):
                wires[(tok, layer, tokens[i + 1])] += 1
                i += 2
            elif tok == 'TAPER':
                wires[('TAPER', layer, last)] += 1
                i += 1
            elif tok == 'VIRTUAL':
                raise DefError(f'{path}: net {name}: VIRTUAL not understood')
            elif re.match(r'^[A-Za-z_][\w\[\]\.]*$', tok) and last is not None:
                # A via at the last point
                wires[('VIA', tok, last)] += 1
                i += 1
            else:
                raise DefError(f'{path}: net {name}: wiring token {tok!r} not understood')
        if i < len(tokens) and tokens[i] == 'NEW':
            i += 1
            continue
        return i


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('before')
    parser.add_argument('after')
    parser.add_argument('--allow', nargs='*', default=[])
    parser.add_argument('--only', nargs='+')
    args = parser.parse_args()
    if args.only and args.allow:
        print('def_wire_diff: FAIL: --only and --allow together')
        return 2
    try:
        before = read_nets(args.before)
        after = read_nets(args.after)
    except DefError as err:
        print(f'def_wire_diff: FAIL: {err}')
        return 2
    allowed = set(args.allow)
    changed = []
    if args.only:
        for name in sorted(set(args.only)):
            if name not in before or name not in after:
                changed.append(f'{name}: not in both files')
            elif before[name] != after[name]:
                changed.append(f'{name}: pins or wires differ')
        print(f'def_wire_diff: {len(set(args.only))} nets compared: {" ".join(sorted(set(args.only)))}')
        for line in changed:
            print(f'def_wire_diff: {line}')
        if changed:
            print(f'def_wire_diff: FAIL: {len(changed)} of them differ')
            return 1
        print('def_wire_diff: PASS: the nets compared have the same pins and wires')
        return 0
    for name in sorted(set(before) | set(after)):
        if name in allowed:
            continue
        if name not in before:
            changed.append(f'{name}: only in {args.after}')
        elif name not in after:
            changed.append(f'{name}: only in {args.before}')
        elif before[name][0] != after[name][0]:
            changed.append(f'{name}: pins differ')
        elif before[name][1] != after[name][1]:
            diff = (before[name][1] - after[name][1]) + (after[name][1] - before[name][1])
            changed.append(f'{name}: wires differ ({sum(diff.values())} elements)')
    allowed_seen = sorted(allowed & (set(before) | set(after)))
    print(f'def_wire_diff: {len(before)} nets before, {len(after)} after; '
          f'{len(allowed_seen)} allowed to differ: {" ".join(allowed_seen)}')
    for line in changed:
        print(f'def_wire_diff: {line}')
    if changed:
        print(f'def_wire_diff: FAIL: {len(changed)} other nets differ')
        return 1
    print('def_wire_diff: PASS: every other net has the same pins and wires')
    return 0


if __name__ == '__main__':
    sys.exit(main())
