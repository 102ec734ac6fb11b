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
FIELDS = ["registers", "clock_net", "clock_loads", "clock_um", "clock_gates", "root_net", "root_um",
          "reset_net", "reset_root", "reset_um", "new_flop"]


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

    # Groups, tie nets and clocks
    try:
        layout = read_def(args.def_file)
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
    tied = {name for name, (pins, _) in layout["nets"].items()
            if any(layout["components"].get(component, ("",))[0].startswith("sg13g2_tie") for component, _ in pins)}
    clocks = sorted(set(re.findall(r"create_(?:generated_)?clock\s.*?-name\s+(\S+)", constraints)))
    if not groups:
        faults.append(f"no spare group in {args.def_file}")
    if not clocks:
        faults.append(f"no clock in {args.sdc}")

    # Header
    if not lines or not lines[0].startswith("#") or "spare_list.tcl" not in lines[0]:
        faults.append("the first line does not name the generator")
    idle = []
    for line in lines:
        if line.startswith("# Clocks without registers"):
            idle = line.split(":", 1)[1].split()
    table = [line.split("\t") for line in lines if not line.startswith("#")]
    domains = [clock for clock in clocks if clock not in idle]
    if sorted(set(idle) - set(clocks)):
        faults.append(f"clocks without registers that the SDC does not have: {' '.join(idle)}")
    expected = ["group", "x_um", "y_um", "cells"]
    for clock in domains:
        expected += [f"{clock}_{field}" for field in FIELDS]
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
        for index, clock in enumerate(domains):
            fields = dict(zip(FIELDS, row[4 + len(FIELDS) * index:4 + len(FIELDS) * (index + 1)]))
            if not fields["registers"].isdigit():
                faults.append(f"{group} {clock}: register count '{fields['registers']}'")
                continue
            net, loads, clock_um = fields["clock_net"], fields["clock_loads"], fields["clock_um"]
            if net == NONE:
                if (loads, clock_um, fields["clock_gates"]) != ("-", "-", "-"):
                    faults.append(f"{group} {clock}: no clock net, yet loads, distance or gates are given")
            elif not net or not loads.isdigit() or int(loads) >= FANOUT_LIMIT or \
                    number(clock_um) is None or number(clock_um) > REACH_UM or not fields["clock_gates"]:
                faults.append(f"{group} {clock}: clock net '{net}', {loads or 'no'} loads, {clock_um or 'no'} um")
            if fields["root_net"] == NONE:
                if fields["root_um"] != "-":
                    faults.append(f"{group} {clock}: no root leaf, yet a distance is given")
            elif number(fields["root_um"]) is None or number(fields["root_um"]) > REACH_UM:
                faults.append(f"{group} {clock}: root leaf '{fields['root_net']}', {fields['root_um']} um")
            reset, reset_um = fields["reset_net"], fields["reset_um"]
            if reset == NONE:
                if (fields["reset_root"], reset_um) != ("-", "-"):
                    faults.append(f"{group} {clock}: no reset net, yet a root or distance is given")
            elif not reset or number(reset_um) is None or number(reset_um) > REACH_UM or not fields["reset_root"]:
                faults.append(f"{group} {clock}: reset net '{reset}', {reset_um or 'no'} um")
            elif reset in tied:
                faults.append(f"{group} {clock}: reset net '{reset}' is driven by a tie cell")
            expected_flop = "-" if fields["registers"] == "0" else \
                "yes" if net != NONE and reset != NONE else "no reset" if net != NONE else "no"
            if fields["new_flop"] != expected_flop:
                faults.append(f"{group} {clock}: new_flop '{fields['new_flop']}', not '{expected_flop}'")
    for group in sorted(set(groups) - listed):
        faults.append(f"{group} has no row")

    for fault in faults[:30]:
        print(f"  {fault}")
    if faults:
        print(f"spare_list: FAIL, {len(faults)} faults in {args.list}")
        sys.exit(1)
    print(f"spare_list: PASS, {len(listed)} groups and {len(domains)} domains ({', '.join(domains)}) in {args.list}")


if __name__ == "__main__":
    main()
