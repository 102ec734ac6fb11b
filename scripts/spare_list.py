#!/usr/bin/env python3
"""Read-back of the spare list against the groups of the DEF and the clocks of the SDC."""
import argparse
import re
import sys
from collections import defaultdict

from check_spares import SPARE_NAME, Unreadable, read_def

NONE = "none within 300 um"
FANOUT_LIMIT = 8
REACH_UM = 300.0


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--list", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--sdc", required=True)
    args = parser.parse_args()
    faults = []

    # Groups and clocks
    try:
        layout = read_def(args.def_file, sections=("COMPONENTS",))
        with open(args.sdc) as handle:
            constraints = handle.read()
        with open(args.list) as handle:
            lines = handle.read().splitlines()
    except (Unreadable, OSError) as error:
        print(f"spare_list: cannot read the inputs: {error}")
        sys.exit(2)
    groups = defaultdict(dict)
    for name, (master, _) in layout["components"].items():
        match = SPARE_NAME.match(name)
        if match:
            groups[f"spare_g{match.group(1)}"][match.group(2)] = master
    clocks = sorted(set(re.findall(r"create_(?:generated_)?clock\s.*?-name\s+(\S+)", constraints)))
    if not groups:
        faults.append(f"no spare group in {args.def_file}")
    if not clocks:
        faults.append(f"no clock in {args.sdc}")

    # Header
    if not lines or not lines[0].startswith("#") or "spare_list.tcl" not in lines[0]:
        faults.append("the first line does not name the generator")
    table = [line.split("\t") for line in lines if not line.startswith("#")]
    expected = ["group", "x_um", "y_um", "cells"]
    for clock in clocks:
        expected += [f"{clock}_registers", f"{clock}_clock_net", f"{clock}_clock_loads", f"{clock}_clock_um",
                     f"{clock}_reset_net", f"{clock}_reset_um", f"{clock}_new_flop"]
    if not table or table[0] != expected:
        faults.append(f"the header is not: {' '.join(expected)}")
        table = [expected]

    # Rows
    listed = set()
    for row in table[1:]:
        group = row[0]
        if len(row) != len(expected):
            faults.append(f"{group}: {len(row)} fields, not {len(expected)}")
            continue
        if group in listed:
            faults.append(f"{group} is listed twice")
        listed.add(group)
        if group not in groups:
            faults.append(f"{group} is not in the DEF")
            continue
        cells = dict(cell.split("=", 1) for cell in row[3].split(",") if "=" in cell)
        if cells != groups[group]:
            faults.append(f"{group}: the cells differ from the DEF")
        if number(row[1]) is None or number(row[2]) is None:
            faults.append(f"{group}: no centre")
        for index, clock in enumerate(clocks):
            served, net, loads, clock_um, reset, reset_um, new_flop = row[4 + 7 * index:11 + 7 * index]
            if not served.isdigit():
                faults.append(f"{group} {clock}: register count '{served}'")
                continue
            usable = net != NONE and reset != NONE
            if new_flop != ("-" if served == "0" else "yes" if usable else "no"):
                faults.append(f"{group} {clock}: new_flop '{new_flop}' with {served} registers near")
            if net == NONE:
                if (loads, clock_um) != ("-", "-"):
                    faults.append(f"{group} {clock}: no clock net, yet loads and distance are given")
            elif not net or not loads.isdigit() or int(loads) >= FANOUT_LIMIT or \
                    number(clock_um) is None or number(clock_um) > REACH_UM:
                faults.append(f"{group} {clock}: clock net '{net}', {loads or 'no'} loads, {clock_um or 'no'} um")
            if reset == NONE:
                if reset_um != "-":
                    faults.append(f"{group} {clock}: no reset net, yet a distance is given")
            elif not reset or number(reset_um) is None or number(reset_um) > REACH_UM:
                faults.append(f"{group} {clock}: reset net '{reset}', {reset_um or 'no'} um")
    for group in sorted(set(groups) - listed):
        faults.append(f"{group} has no row")

    for fault in faults[:30]:
        print(f"  {fault}")
    if faults:
        print(f"spare_list: FAIL, {len(faults)} faults in {args.list}")
        sys.exit(1)
    print(f"spare_list: PASS, {len(listed)} groups and {len(clocks)} domains ({', '.join(clocks)}) in {args.list}")


if __name__ == "__main__":
    main()
