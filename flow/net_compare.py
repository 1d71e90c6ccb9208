#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# net_compare.py  SRAM input nets, global-route estimate against extraction
# ----------------------------------------------------------------------------
#   flow/net_compare.py --estimate PINS SPEF GUIDE --routed PINS SPEF DEF
#                       [--worst N] [--list FILE]
#
# Exit 0 with the tables; 2 on a missing file or a line it does not read.
import argparse
import math
import re
import statistics
import sys

SRAM_PIN_CAP_FF = 5.0
OTHER_PIN_CAP_FF = 0.6
HORIZONTAL = {"M2", "M4", "M6", "M8"}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]


def fail(message):
    print(f"net_compare: {message}")
    sys.exit(2)


def lines_of(path):
    try:
        with open(path) as handle:
            yield from handle
    except OSError as error:
        fail(f"{path}: {error.strerror}")


def plain(name):
    return name.replace("\\", "")


# ============================================================================
# Pin files of flow/net_compare.tcl
# ============================================================================
EDGE_FIELDS = ["slack", "arrival", "wire", "sink_slew", "driver_arrival", "cell", "driver_slew", "input_slew"]


def read_pins(path):
    pins = {}
    for number, line in enumerate(lines_of(path), 1):
        if line.startswith("#"):
            continue
        parts = line.split()
        if len(parts) != 9 + 2 * 13:
            fail(f"{path}:{number}: expected 35 fields, found {len(parts)}")
        record = {"net": parts[3], "driver": parts[4], "driver_cell": parts[5]}
        try:
            record["x"] = int(parts[1])
            record["y"] = int(parts[2])
            record["loads"] = int(parts[6])
            record["clock"] = float(parts[7])
            record["slack"] = float(parts[8])
            for index, edge in enumerate(("rise", "fall")):
                values = parts[9 + 13 * index: 22 + 13 * index]
                record[edge] = {name: float(value) for name, value in zip(EDGE_FIELDS, values[:8])}
                record[edge]["input_pin"] = values[8]
                record[edge]["launch"] = float(values[9])
                record[edge]["capture"] = float(values[10])
                record[edge]["required"] = float(values[11])
                record[edge]["startpoint"] = values[12]
        except ValueError:
            fail(f"{path}:{number}: a figure is not a number")
        pins[parts[0]] = record
    if not pins:
        fail(f"{path}: no pin")
    return pins


# ============================================================================
# SPEF
# ============================================================================
def read_spef(path, wanted):
    """Connections, capacitance and resistors of the wanted nets, in kohm and fF."""
    names = {}
    nets = {}
    c_scale = r_scale = 1.0
    current = None
    section = None
    for line in lines_of(path):
        if line.startswith("*C_UNIT"):
            c_scale = {"PF": 1000.0, "FF": 1.0}[line.split()[2]] * float(line.split()[1])
        elif line.startswith("*R_UNIT"):
            r_scale = {"OHM": 1e-3, "KOHM": 1.0}[line.split()[2]] * float(line.split()[1])
        elif line.startswith("*D_NET"):
            name = plain(names.get(line.split()[1], line.split()[1]))
            current = None
            if name in wanted:
                current = {"conn": [], "ground": {}, "coupling": {}, "res": [], "tag": line.split()[1]}
                nets[name] = current
            section = None
        elif current is None:
            if line[:1] == "*" and line[1:2].isdigit() and len(line.split()) == 2:
                key, value = line.split()
                names[key] = value
        elif line.startswith("*CONN"):
            section = "conn"
        elif line.startswith("*CAP"):
            section = "cap"
        elif line.startswith("*RES"):
            section = "res"
        elif line.startswith("*END"):
            current = None
        elif section == "conn" and line.startswith(("*I", "*P")):
            parts = line.split()
            current["conn"].append((node_name(parts[1], names), parts[2]))
        elif section == "cap":
            parts = line.split()
            if len(parts) == 3:
                node = node_name(parts[1], names)
                current["ground"][node] = current["ground"].get(node, 0.0) + float(parts[2]) * c_scale
            elif len(parts) == 4:
                # Either end of a coupling capacitor may be this net's own
                node = node_name(parts[1], names)
                if not own_node(parts[1], current, names):
                    node = node_name(parts[2], names)
                current["coupling"][node] = current["coupling"].get(node, 0.0) + float(parts[3]) * c_scale
        elif section == "res":
            parts = line.split()
            if len(parts) >= 4:
                current["res"].append((node_name(parts[1], names), node_name(parts[2], names),
                                       float(parts[3]) * r_scale))
    missing = wanted - set(nets)
    if missing:
        fail(f"{path}: {len(missing)} nets missing, such as {sorted(missing)[0]}")
    return nets


def own_node(token, net, names):
    if token.split(":")[0] == net["tag"]:
        return True
    name = node_name(token, names)
    return any(name == pin for pin, _ in net["conn"])


def node_name(token, names):
    if token.startswith("*"):
        head, _, tail = token.partition(":")
        head = names.get(head, head)
        token = f"{head}:{tail}" if tail else head
    return plain(token).replace(":", "/", 1) if ":" in token else plain(token)


def net_figures(net, driver):
    """Wire capacitance, coupling share, and resistance and Elmore delay to each pin."""
    ground = sum(net["ground"].values())
    coupling = sum(net["coupling"].values())
    graph = {}
    for a, b, ohms in net["res"]:
        graph.setdefault(a, []).append((b, ohms))
        graph.setdefault(b, []).append((a, ohms))
    pins = [name for name, _ in net["conn"]]
    node_cap = {}
    for table in (net["ground"], net["coupling"]):
        for node, cap in table.items():
            node_cap[node] = node_cap.get(node, 0.0) + cap
    for name, _ in net["conn"]:
        if name != driver:
            node_cap[name] = node_cap.get(name, 0.0) + (SRAM_PIN_CAP_FF if sram_pin(name) else OTHER_PIN_CAP_FF)

    # Tree from the driver; a resistor that closes a loop is left out
    parent = {driver: (None, 0.0)}
    order = [driver]
    loops = 0
    for node in order:
        for neighbour, ohms in graph.get(node, []):
            if neighbour in parent:
                if parent[node][0] != neighbour:
                    loops += 1
                continue
            parent[neighbour] = (node, ohms)
            order.append(neighbour)
    downstream = dict.fromkeys(order, 0.0)
    for node in reversed(order):
        downstream[node] += node_cap.get(node, 0.0)
        up = parent[node][0]
        if up is not None:
            downstream[up] += downstream[node]
    path_r = {driver: 0.0}
    elmore = {driver: 0.0}
    for node in order[1:]:
        up, ohms = parent[node]
        path_r[node] = path_r[up] + ohms
        elmore[node] = elmore[up] + ohms * downstream[node]
    unreached = [pin for pin in pins if pin not in parent]
    return {"cap": ground + coupling, "coupling": coupling, "res": sum(r for _, _, r in net["res"]),
            "path_r": path_r, "elmore": elmore, "loops": loops // 2, "unreached": unreached,
            "pins": pins}


def sram_pin(name):
    return "u_macro/" in name


# ============================================================================
# Geometry: global-route guides and routed wires
# ============================================================================
def read_guides(path, wanted):
    guides = {}
    name = None
    for line in lines_of(path):
        parts = line.split()
        if not parts:
            continue
        if len(parts) == 1 and parts[0] not in "()":
            name = plain(parts[0])
        elif parts[0] == "(":
            boxes = [] if name in wanted else None
            if boxes is not None:
                guides[name] = boxes
        elif parts[0] == ")":
            name = None
        elif name in guides and len(parts) == 5:
            guides[name].append((*map(int, parts[:4]), parts[4]))
    return guides


def guide_lengths(boxes):
    """Length along each layer's direction, from gcell centre to gcell centre, in um."""
    lengths = dict.fromkeys(LAYERS, 0.0)
    if not boxes:
        return lengths, 0
    gcell = min(min(x2 - x1, y2 - y1) for x1, y1, x2, y2, _ in boxes)
    stacks = 0
    for x1, y1, x2, y2, layer in boxes:
        extent = (x2 - x1) if layer in HORIZONTAL else (y2 - y1)
        lengths[layer] += max(0, extent - gcell) / 1000.0
    by_cell = {}
    for x1, y1, x2, y2, layer in boxes:
        if x2 - x1 == gcell and y2 - y1 == gcell:
            by_cell.setdefault((x1, y1), set()).add(LAYERS.index(layer))
    for layers in by_cell.values():
        stacks += max(layers) - min(layers)
    return lengths, stacks


def read_def_routes(path, wanted):
    routes = {}
    in_nets = False
    current = None
    statement = []
    for line in lines_of(path):
        stripped = line.strip()
        if stripped.startswith("NETS "):
            in_nets = True
            continue
        if stripped.startswith("END NETS"):
            break
        if not in_nets:
            continue
        if stripped.startswith("- "):
            name = plain(stripped.split()[1])
            current = name if name in wanted else None
            statement = []
        if current is None:
            continue
        statement.append(stripped)
        if stripped.endswith(";"):
            routes[current] = parse_route(" ".join(statement))
            current = None
    missing = wanted - set(routes)
    if missing:
        fail(f"{path}: {len(missing)} nets missing, such as {sorted(missing)[0]}")
    return routes


POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def parse_route(text):
    """Wire length per layer (um), vias per cut layer and patches of one DEF net."""
    lengths = dict.fromkeys(LAYERS, 0.0)
    vias = {}
    patches = 0
    segments = []
    body = re.split(r"\+\s+ROUTED", text, maxsplit=1)
    if len(body) < 2:
        return {"lengths": lengths, "vias": vias, "patches": 0, "segments": []}
    for chunk in re.split(r"\bNEW\b", body[1]):
        chunk = chunk.split("+")[0].strip(" ;")
        if not chunk:
            continue
        layer = chunk.split()[0]
        points = POINT.findall(chunk)
        if "RECT" in chunk:
            patches += 1
            continue
        tail = POINT.sub(" ", chunk).split()[1:]
        x0 = y0 = None
        coordinates = []
        for x, y in points[:2] if len(points) >= 2 else points:
            x = x0 if x == "*" else int(x)
            y = y0 if y == "*" else int(y)
            coordinates.append((x, y))
            x0, y0 = x, y
        if len(coordinates) == 2:
            (xa, ya), (xb, yb) = coordinates
            lengths[layer] = lengths.get(layer, 0.0) + (abs(xb - xa) + abs(yb - ya)) / 1000.0
            segments.append((layer, xa, ya, xb, yb))
        if tail:
            via = tail[-1]
            vias[layer] = vias.get(layer, 0) + 1
            segments.append(("via:" + layer, *coordinates[-1], *coordinates[-1]))
    return {"lengths": lengths, "vias": vias, "patches": patches, "segments": segments}


# ============================================================================
# Tables
# ============================================================================
def stats(values):
    if not values:
        return "      -"
    mean = statistics.fmean(values)
    stdev = statistics.stdev(values) if len(values) > 1 else 0.0
    return f"{len(values):6d} {mean:9.2f} {stdev:8.2f} {min(values):9.2f} {max(values):9.2f}"


def row(label, values):
    print(f"  {label:<40} {stats(values)}")


def header(title):
    print(f"\n{title}")
    print(f"  {'':<40} {'count':>6} {'mean':>9} {'stdev':>8} {'min':>9} {'max':>9}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--estimate", nargs=3, metavar=("PINS", "SPEF", "GUIDE"), required=True)
    parser.add_argument("--routed", nargs=3, metavar=("PINS", "SPEF", "DEF"), required=True)
    parser.add_argument("--worst", type=int, default=15)
    parser.add_argument("--list", help="write one line per compared pin to this file")
    args = parser.parse_args()

    estimate = read_pins(args.estimate[0])
    routed = read_pins(args.routed[0])
    common = sorted(set(estimate) & set(routed))
    print(f"SRAM input pins: {len(estimate)} estimated, {len(routed)} routed, {len(common)} in both")

    nets_e = {estimate[pin]["net"] for pin in common}
    nets_r = {routed[pin]["net"] for pin in common}
    spef_e = read_spef(args.estimate[1], nets_e)
    spef_r = read_spef(args.routed[1], nets_r)

    # Like with like: the same driver and the same sinks on both sides
    same = []
    changed = {}
    for pin in common:
        e, r = estimate[pin], routed[pin]
        sinks_e = sorted(name for name, _ in spef_e[e["net"]]["conn"] if name != e["driver"])
        sinks_r = sorted(name for name, _ in spef_r[r["net"]]["conn"] if name != r["driver"])
        if e["driver"] != r["driver"]:
            changed[pin] = "driver"
        elif sinks_e != sinks_r:
            changed[pin] = "sinks"
        else:
            same.append(pin)
    reasons = {}
    for reason in changed.values():
        reasons[reason] = reasons.get(reason, 0) + 1
    print(f"same driver and sinks: {len(same)} pins; left out: {len(changed)} "
          f"({', '.join(f'{count} {reason}' for reason, count in sorted(reasons.items())) or 'none'})")

    guides = read_guides(args.estimate[2], {estimate[pin]["net"] for pin in same})
    routes = read_def_routes(args.routed[2], {routed[pin]["net"] for pin in same})

    figures_e = {}
    figures_r = {}
    for pin in same:
        net = estimate[pin]["net"]
        if net not in figures_e:
            figures_e[net] = net_figures(spef_e[net], estimate[pin]["driver"])
            figures_r[net] = net_figures(spef_r[net], routed[pin]["driver"])

    # Timing, worst slack and its parts on the edge that sign-off finds worst
    header("Setup slack at the SRAM input pins, routed minus estimate, ps")
    row("worst slack, all pins in both", [routed[p]["slack"] - estimate[p]["slack"] for p in common])
    row("worst slack, same driver and sinks", [routed[p]["slack"] - estimate[p]["slack"] for p in same])
    parts = {"slack on the routed worst edge": [], "capture clock at the macro": [],
             "uncertainty and reconvergence": [], "launch clock at the register": [],
             "register to driver input": [], "driver cell delay": [], "wire delay": []}
    slews = {"driver input slew": [], "driver output slew": [], "pin slew": []}
    edges = {}
    same_start = 0
    for pin in same:
        e, r = estimate[pin], routed[pin]
        edge = min(("rise", "fall"), key=lambda name: r[name]["slack"])
        edges[pin] = edge
        ee, re_ = e[edge], r[edge]
        same_start += ee["startpoint"] == re_["startpoint"]
        parts["slack on the routed worst edge"].append(re_["slack"] - ee["slack"])
        parts["capture clock at the macro"].append(re_["capture"] - ee["capture"])
        parts["uncertainty and reconvergence"].append((re_["required"] - re_["capture"]) - (ee["required"] - ee["capture"]))
        parts["launch clock at the register"].append(-(re_["launch"] - ee["launch"]))
        parts["register to driver input"].append(-((re_["driver_arrival"] - re_["cell"] - re_["launch"])
                                                  - (ee["driver_arrival"] - ee["cell"] - ee["launch"])))
        parts["driver cell delay"].append(-(re_["cell"] - ee["cell"]))
        parts["wire delay"].append(-(re_["wire"] - ee["wire"]))
        slews["driver input slew"].append(re_["input_slew"] - ee["input_slew"])
        slews["driver output slew"].append(re_["driver_slew"] - ee["driver_slew"])
        slews["pin slew"].append(re_["sink_slew"] - ee["sink_slew"])
    print(f"  parts below are each one's share of the slack change (a later launch counts negative);"
          f" same startpoint on {same_start} of {len(same)} pins")
    for label, values in parts.items():
        row(label, values)
    header("Slews, routed minus estimate, ps")
    for label, values in slews.items():
        row(label, values)

    # The driver's delay: its load against its input slew
    same_input = [p for p in same if abs(routed[p][edges[p]]["input_slew"] - estimate[p][edges[p]]["input_slew"]) < 1.0]
    header("Driver cell delay, routed minus estimate, ps")
    row("input slew within 1 ps (load effect)", [routed[p][edges[p]]["cell"] - estimate[p][edges[p]]["cell"] for p in same_input])
    row("input slew apart by 1 ps or more", [routed[p][edges[p]]["cell"] - estimate[p][edges[p]]["cell"]
                                              for p in same if p not in same_input])

    # Parasitics of the net, each side's own
    header("Net parasitics, estimate and extraction")
    nets = sorted(figures_e)
    row("wire capacitance estimated, fF", [figures_e[n]["cap"] for n in nets])
    row("wire capacitance extracted, fF", [figures_r[n]["cap"] for n in nets])
    row("  of it coupling, fF", [figures_r[n]["coupling"] for n in nets])
    row("capacitance extracted / estimated", [figures_r[n]["cap"] / figures_e[n]["cap"] for n in nets if figures_e[n]["cap"] > 0])
    row("resistance estimated, ohm", [1000 * figures_e[n]["res"] for n in nets])
    row("resistance extracted, ohm", [1000 * figures_r[n]["res"] for n in nets])
    resistance_e = []
    resistance_r = []
    elmore_e = []
    elmore_r = []
    for pin in same:
        net_e = figures_e[estimate[pin]["net"]]
        net_r = figures_r[routed[pin]["net"]]
        if pin in net_e["path_r"] and pin in net_r["path_r"]:
            resistance_e.append(1000 * net_e["path_r"][pin])
            resistance_r.append(1000 * net_r["path_r"][pin])
            elmore_e.append(net_e["elmore"][pin])
            elmore_r.append(net_r["elmore"][pin])
    row("driver to pin resistance estimated, ohm", resistance_e)
    row("driver to pin resistance extracted, ohm", resistance_r)
    row("Elmore delay to the pin estimated, ps", elmore_e)
    row("Elmore delay to the pin extracted, ps", elmore_r)
    row("Elmore extracted minus estimated, ps", [r - e for r, e in zip(elmore_r, elmore_e)])
    unreached = sum(1 for n in nets if figures_e[n]["unreached"] or figures_r[n]["unreached"])
    loops = sum(figures_r[n]["loops"] for n in nets)
    print(f"  nets with a pin the resistor tree does not reach: {unreached}; resistor loops left out: {loops}")

    # Layers and length
    print("\nWire length by layer over the compared nets, um (guides from gcell centre to centre)")
    print(f"  {'layer':<6} {'guides':>10} {'routed':>10} {'routed vias':>12} {'guide vias':>11}")
    total_g = dict.fromkeys(LAYERS, 0.0)
    total_r = dict.fromkeys(LAYERS, 0.0)
    via_r = dict.fromkeys(LAYERS, 0)
    stacks = 0
    for net in nets:
        lengths, count = guide_lengths(guides.get(net, []))
        stacks += count
        for layer in LAYERS:
            total_g[layer] += lengths[layer]
            total_r[layer] += routes[net]["lengths"].get(layer, 0.0)
            via_r[layer] += routes[net]["vias"].get(layer, 0)
    for layer in LAYERS:
        print(f"  {layer:<6} {total_g[layer]:10.1f} {total_r[layer]:10.1f} {via_r[layer]:12d}")
    print(f"  {'all':<6} {sum(total_g.values()):10.1f} {sum(total_r.values()):10.1f} {sum(via_r.values()):12d} {stacks:11d}")
    patches = sum(routes[n]["patches"] for n in nets)
    print(f"  routed patches: {patches} on {sum(1 for n in nets if routes[n]['patches'])} of {len(nets)} nets")

    # Access to the SRAM pins: the routed wire that ends on each pin
    stubs = {"M4 stub length at the pin, um": [], "vias within 1 um of the pin": []}
    access = {}
    for pin in same:
        x, y = routed[pin]["x"], routed[pin]["y"]
        route = routes[routed[pin]["net"]]
        stub = 0.0
        vias = 0
        for layer, xa, ya, xb, yb in route["segments"]:
            near = min(abs(xa - x) + abs(ya - y), abs(xb - x) + abs(yb - y))
            if layer == "M4" and near <= 100:
                stub += (abs(xb - xa) + abs(yb - ya)) / 1000.0
            elif layer.startswith("via:") and near <= 1000:
                vias += 1
                access[layer[4:]] = access.get(layer[4:], 0) + 1
        stubs["M4 stub length at the pin, um"].append(stub)
        stubs["vias within 1 um of the pin"].append(vias)
    header("Access to the SRAM pins, routed")
    for label, values in stubs.items():
        row(label, values)
    print(f"  vias within 1 um of a pin, by lower layer: "
          f"{', '.join(f'{layer} {count}' for layer, count in sorted(access.items()))}")

    # The worst pins
    ranked = sorted(same, key=lambda p: routed[p]["slack"] - estimate[p]["slack"])
    print(f"\nWorst {args.worst} pins by slack lost: shares of the change in ps, then estimate/routed"
          f" resistance (kohm), wire capacitance (fF) and Elmore delay (ps)")
    print(f"  {'pin':<52} {'driver':<19} {'slack':>7} {'capture':>7} {'launch':>7} {'logic':>7} {'cell':>6}"
          f" {'wire':>6} {'R':>11} {'C':>11} {'Elmore':>11}")
    for pin in ranked[:args.worst]:
        e, r = estimate[pin], routed[pin]
        ee, re_ = e[edges[pin]], r[edges[pin]]
        net_e = figures_e[e["net"]]
        net_r = figures_r[r["net"]]
        logic = (re_["driver_arrival"] - re_["cell"] - re_["launch"]) - (ee["driver_arrival"] - ee["cell"] - ee["launch"])
        print(f"  {pin:<52} {r['driver_cell'][:19]:<19} {r['slack'] - e['slack']:7.2f}"
              f" {re_['capture'] - ee['capture']:7.2f} {ee['launch'] - re_['launch']:7.2f} {-logic:7.2f}"
              f" {ee['cell'] - re_['cell']:6.2f} {ee['wire'] - re_['wire']:6.2f}"
              f" {net_e['path_r'].get(pin, math.nan):5.2f}/{net_r['path_r'].get(pin, math.nan):5.2f}"
              f" {net_e['cap']:5.1f}/{net_r['cap']:5.1f}"
              f" {net_e['elmore'].get(pin, math.nan):5.1f}/{net_r['elmore'].get(pin, math.nan):5.1f}")

    if args.list:
        with open(args.list, "w") as handle:
            handle.write("# pin net driver_cell loads edge d_slack d_clock d_input d_cell d_wire"
                         " cap_e cap_r coupling_r r_e r_r elmore_e elmore_r"
                         " guide_M2..M7 routed_M2..M7 routed_vias_V1..V7 patches\n")
            for pin in same:
                e, r = estimate[pin], routed[pin]
                edge = edges[pin]
                net = e["net"]
                lengths, _ = guide_lengths(guides.get(net, []))
                route = routes[net]
                fields = [pin, net, r["driver_cell"], e["loads"], edge,
                          r["slack"] - e["slack"], r["clock"] - e["clock"],
                          (r[edge]["driver_arrival"] - r[edge]["cell"]) - (e[edge]["driver_arrival"] - e[edge]["cell"]),
                          r[edge]["cell"] - e[edge]["cell"], r[edge]["wire"] - e[edge]["wire"],
                          figures_e[net]["cap"], figures_r[net]["cap"], figures_r[net]["coupling"],
                          figures_e[net]["path_r"].get(pin, math.nan), figures_r[net]["path_r"].get(pin, math.nan),
                          figures_e[net]["elmore"].get(pin, math.nan), figures_r[net]["elmore"].get(pin, math.nan)]
                fields += [lengths[layer] for layer in LAYERS[1:]]
                fields += [route["lengths"].get(layer, 0.0) for layer in LAYERS[1:]]
                fields += [route["vias"].get(layer, 0) for layer in LAYERS]
                fields.append(route["patches"])
                handle.write(" ".join(f"{v:.3f}" if isinstance(v, float) else str(v) for v in fields) + "\n")


if __name__ == "__main__":
    main()
