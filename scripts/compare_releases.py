#!/usr/bin/env python3
"""Main sign-off figures of two runs side by side, from their report.json files."""

import argparse
import json
import re
import sys

FIGURES = [
    ("setup_slack_func_slow_1p08V_125C_ns", "worst setup, functional, slow (ns)"),
    ("setup_slack_func_typ_1p20V_25C_ns", "worst setup, functional, typical (ns)"),
    ("setup_slack_func_fast_1p32V_m40C_ns", "worst setup, functional, fast (ns)"),
    ("hold_slack_func_slow_1p08V_125C_ns", "worst hold, functional, slow (ns)"),
    ("hold_slack_func_typ_1p20V_25C_ns", "worst hold, functional, typical (ns)"),
    ("hold_slack_func_fast_1p32V_m40C_ns", "worst hold, functional, fast (ns)"),
    ("hold_slack_ns", "worst hold, every mode (ns)"),
    ("setup_slack_ns", "worst setup, every mode (ns)"),
    ("port_skew_ns", "worst port skew, any clock (ns)"),
    ("placed_cells", "placed cells"),
    ("logic_cells", "logic cells"),
    ("cell_area_um2", "cell area (um2)"),
    ("utilisation_pct", "utilization (%)"),
    ("power_mw", "power on the workload (mW)"),
    ("ir_drop_pct", "IR drop (%)"),
    ("drc_violations", "DRC violations"),
    ("cells_added", "cells added"),
    ("cells_removed", "cells removed"),
    ("cells_resized", "cells resized"),
    ("cells_moved", "cells moved"),
    ("nets_rerouted", "nets rerouted"),
]
ITEMS = [
    ("clocks", "port_skew/func/slow_1p08V_125C/vid_clk", "vid_clk port skew, slow (ns)"),
]


def figure(report, name):
    value = report["figures"].get(name)
    if isinstance(value, dict):
        value = value.get("value")
    return value


def item(report, check, name):
    for entry in report["checks"].get(check, {}).get("items", []):
        if entry["name"] == name:
            match = re.match(r"([-0-9.]+)", entry["text"])
            if not match:
                sys.exit(f"compare_releases: unparsed item {check}/{name}: {entry['text']}")
            return float(match.group(1))
    return None


def show(value):
    if value is None:
        return "-"
    if isinstance(value, float) and not value.is_integer():
        return f"{value:.3f}"
    return f"{value:.0f}" if isinstance(value, float) else str(value)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="report.json of the first run")
    parser.add_argument("after", help="report.json of the second run")
    parser.add_argument("--labels", nargs=2, default=["before", "after"])
    args = parser.parse_args()
    reports = []
    for path in (args.before, args.after):
        with open(path) as handle:
            reports.append(json.load(handle))
    rows = [(label, [figure(report, name) for report in reports]) for name, label in FIGURES]
    rows += [(label, [item(report, check, name) for report in reports]) for check, name, label in ITEMS]
    width = max(len(label) for label, _ in rows)
    print(f"{'figure':<{width}}  {args.labels[0]:>12}  {args.labels[1]:>12}")
    for label, values in rows:
        if all(value is None for value in values):
            continue
        print(f"{label:<{width}}  {show(values[0]):>12}  {show(values[1]):>12}")


if __name__ == "__main__":
    main()
