#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# release_compare.py  Sign-off figures of two builds side by side
# ----------------------------------------------------------------------------
# Reads the sign-off folders (build/signoff/LEVEL) of two or more builds or
# levels: the figures of report.json, and the path of least slack in each
# timing/MODE/CORNER/setup.rpt and hold.rpt (its slack from report.json).
# Prints two reStructuredText tables: figures, and the worst setup and hold
# slack of each mode and corner, with the path of each column after it.
#
#   flow/release_compare.py LABEL_A FOLDER_A LABEL_B FOLDER_B [LABEL FOLDER ...]
#
# Exit 2 on a missing report, figure or path report.
import json
import os
import re
import sys

FIGURES = [
    ("verdict", "verdict", None),
    ("period_clk_ns", "clk period, ns", "{:.3f}"),
    ("bench_ops_per_cycle", "bench operands per cycle", "{:.3f}"),
    ("bench_peak_ops_per_cycle", "bench peak operands per cycle", "{:.3f}"),
    ("bench_operand_latency_cycles", "bench operand latency, cycles", "{:.0f}"),
    ("synth_cells", "synthesized cells", "{:,.0f}"),
    ("placed_cells", "placed cells", "{:,.0f}"),
    ("cell_area_um2", "standard-cell area, um2", "{:,.1f}"),
    ("utilisation_pct", "utilization, %", "{:.2f}"),
    ("leakage_power_mw", "leakage, mW (TT)", "{:.3f}"),
    ("combinational_power_mw", "combinational, mW (TT)", "{:.3f}"),
    ("sequential_power_mw", "sequential, mW (TT)", "{:.3f}"),
    ("clock_power_mw", "clock network, mW (TT)", "{:.3f}"),
    ("macro_power_mw", "SRAM macros, mW (TT)", "{:.3f}"),
    ("power_mw", "power on the workload, mW (TT)", "{:.3f}"),
    ("wire_length_um", "wire length, um", "{:,.0f}"),
    ("wire_capacitance_SS_pf", "wire capacitance, pF", "{:.2f}"),
    ("vias", "vias", "{:,.0f}"),
    ("drc_violations", "sign-off DRC violations", "{:.0f}"),
    ("ir_drop_pct", "static IR drop, % of VDD", "{:.3f}"),
    ("clock_arrival_clk_func_SS_ns", "clk arrival at SS, ps", "ps"),
    ("clock_arrival_clk_func_FF_ns", "clk arrival at FF, ps", "ps"),
    ("setup_slack_ns", "worst setup, ps", "ps"),
    ("hold_slack_ns", "worst hold, ps", "ps"),
]


def fail(message):
    print(f"release_compare: {message}")
    sys.exit(2)


def report(folder):
    path = os.path.join(folder, "report.json")
    try:
        return json.load(open(path))
    except (OSError, ValueError) as error:
        fail(f"{path}: {error}")


def worst_path(path):
    """The path of least slack in a path report: (start, end)."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    best = None
    for block in re.split(r"(?=^Startpoint: )", text, flags=re.M):
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not start:
            continue
        if not (end and slack):
            fail(f"{path}: a path without endpoint or slack")
        if best is None or float(slack.group(1)) < best[0]:
            best = (float(slack.group(1)), start.group(1), end.group(1))
    if best is None:
        fail(f"{path}: no path read")
    return best[1], best[2]


def value(figures, key, style, folder):
    if key == "verdict":
        return figures
    if key not in figures:
        fail(f"{folder}: no figure {key}")
    number = figures[key]
    if style == "ps":
        return f"{number * 1000.0:+.2f}"
    return style.format(number)


def table(header, rows):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    line = " ".join("=" * width for width in widths)
    out = [line, " ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(), line]
    for row in rows:
        out.append(" ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip())
    out.append(line)
    return "\n".join("   " + l for l in out)


def main():
    args = sys.argv[1:]
    if len(args) < 4 or len(args) % 2:
        fail("usage: release_compare.py LABEL_A FOLDER_A LABEL_B FOLDER_B [LABEL FOLDER ...]")
    labels, folders = args[0::2], args[1::2]
    reports = [report(folder) for folder in folders]
    rows = []
    for key, name, style in FIGURES:
        cells = []
        for data, folder in zip(reports, folders):
            cells.append(data["verdict"] if key == "verdict" else value(data["figures"], key, style, folder))
        rows.append([name] + cells)
    print(f"Written by flow/release_compare.py from {', '.join(folders)}.\n")
    print(table(["Figure"] + labels, rows))
    print()
    rows = []
    paths = []
    for mode in ("func", "shift"):
        for corner in ("SS", "TT", "FF"):
            for check in ("setup", "hold"):
                cells = [mode, corner, check]
                for label, data, folder in zip(labels, reports, folders):
                    key = f"{check}_slack_{mode}_{corner}_ns"
                    if key not in data["figures"]:
                        fail(f"{folder}: no figure {key}")
                    start, end = worst_path(os.path.join(folder, "timing", mode, corner, f"{check}.rpt"))
                    cells.append(f"{data['figures'][key] * 1000.0:+.2f}")
                    paths.append([mode, corner, check, label, f"{start} to {end}"])
                rows.append(cells)
    print(table(["Mode", "Corner", "Check"] + [f"{label} ps" for label in labels], rows))
    print()
    print(table(["Mode", "Corner", "Check", "Column", "Path of least slack"], paths))


if __name__ == "__main__":
    main()
