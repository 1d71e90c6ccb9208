#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# release_compare.py  Sign-off figures of two builds side by side
# ----------------------------------------------------------------------------
# Reads the sign-off folder (build/signoff/dawn_grf) of two builds: the
# figures of report.json, and the path of least slack in each
# timing/MODE/CORNER/setup.rpt and hold.rpt (its slack from report.json). Prints two reStructuredText tables: figures, and
# the worst setup and hold path of each mode and corner.
#
#   flow/release_compare.py LABEL_A FOLDER_A LABEL_B FOLDER_B
#
# Exit 2 on a missing report, figure or path report.
import json
import os
import re
import sys

FIGURES = [
    ("verdict", "verdict", None),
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
    ("vias", "vias", "{:,.0f}"),
    ("drc_violations", "sign-off DRC violations", "{:.0f}"),
    ("ir_drop_pct", "static IR drop, % of VDD", "{:.3f}"),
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
    if len(sys.argv) != 5:
        fail("usage: release_compare.py LABEL_A FOLDER_A LABEL_B FOLDER_B")
    label_a, folder_a, label_b, folder_b = sys.argv[1:]
    reports = [report(folder_a), report(folder_b)]
    rows = []
    for key, name, style in FIGURES:
        cells = []
        for data, folder in zip(reports, (folder_a, folder_b)):
            cells.append(data["verdict"] if key == "verdict" else value(data["figures"], key, style, folder))
        rows.append([name] + cells)
    print(f"Written by flow/release_compare.py from {folder_a} and {folder_b}.\n")
    print(table(["Figure", label_a, label_b], rows))
    print()
    rows = []
    for mode in ("func", "shift"):
        for corner in ("SS", "TT", "FF"):
            for check in ("setup", "hold"):
                cells = [mode, corner, check]
                for data, folder in zip(reports, (folder_a, folder_b)):
                    key = f"{check}_slack_{mode}_{corner}_ns"
                    if key not in data["figures"]:
                        fail(f"{folder}: no figure {key}")
                    start, end = worst_path(os.path.join(folder, "timing", mode, corner, f"{check}.rpt"))
                    cells.append(f"{data['figures'][key] * 1000.0:+.2f}")
                    cells.append(f"{start} to {end}")
                rows.append(cells)
    print(table(["Mode", "Corner", "Check", f"{label_a} ps", f"{label_a} path", f"{label_b} ps", f"{label_b} path"], rows))


if __name__ == "__main__":
    main()
