#!/usr/bin/env python3
"""Edited copies of a spare-cell layout that the spare check must reject."""
import argparse
import re
import sys

CASES = {
    "no_flops": "the group's two flops are removed",
    "open_input": "nand3 C is taken off its tie net",
    "driven_output": "inv0 Y drives a new net",
}


def edit_def(lines, case, group):
    gone = {f"{group}_flop0", f"{group}_flop1"} if case == "no_flops" else set()
    new_net = "eco2_spare_out"
    section = None
    edits = 0
    for line in lines:
        words = line.split()
        if words and words[0] in ("COMPONENTS", "NETS") and len(words) == 3:
            section = words[0]
            count = int(words[1])
            if section == "COMPONENTS":
                count -= len(gone)
            elif case == "driven_output":
                count += 1
            yield f"{section} {count} ;\n"
            continue
        if line.startswith("END "):
            if section == "NETS" and case == "driven_output":
                yield f"    - {new_net} ( {group}_inv0 Y ) + USE SIGNAL ;\n"
                edits += 1
            section = None
        elif section == "COMPONENTS" and len(words) > 1 and words[1] in gone:
            edits += 1
            continue
        elif section == "NETS":
            for cell in gone:
                line, found = re.subn(rf"\(\s*{cell}\s+\S+\s*\)\s*", "", line)
                edits += found
            if case == "open_input":
                line, found = re.subn(rf"\(\s*{group}_nand3\s+C\s*\)\s*", "", line)
                edits += found
        yield line
    if not edits:
        sys.exit(f"make_bad: {group} not found in the DEF")


def edit_netlist(lines, case, group):
    target = {"no_flops": (f"{group}_flop0", f"{group}_flop1"), "open_input": (f"{group}_nand3",),
              "driven_output": (f"{group}_inv0",)}[case]
    new_net = "eco2_spare_out"
    statement = None
    declared = False
    edits = 0
    for line in lines:
        if statement is None:
            if case == "driven_output" and not declared and line.startswith(" wire "):
                yield f" wire {new_net};\n"
                declared = True
            match = re.match(r"\s*\w+\s+\\?(\S+)\s*\(", line)
            if not match or match.group(1) not in target:
                yield line
                continue
            statement = ""
        statement += line
        if not statement.rstrip().endswith(");"):
            continue
        edits += 1
        if case == "open_input":
            statement = re.sub(r"\.C\(\s*[^()]*\)\s*,?\s*", "", statement)
            statement = re.sub(r",\s*\)\s*;", ");", statement)
        elif case == "driven_output":
            statement = statement.replace("(", f"(.Y({new_net}),\n    ", 1)
        if case != "no_flops":
            yield statement
        statement = None
    if edits != len(target):
        sys.exit(f"make_bad: {', '.join(target)} not found in the netlist")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", choices=CASES, required=True)
    parser.add_argument("--group", default="spare_g00")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True, help="folder for mci_chip.def and mci_chip.v")
    args = parser.parse_args()
    with open(args.def_file) as source, open(f"{args.out}/mci_chip.def", "w") as copy:
        copy.writelines(edit_def(source, args.case, args.group))
    with open(args.netlist) as source, open(f"{args.out}/mci_chip.v", "w") as copy:
        copy.writelines(edit_netlist(source, args.case, args.group))
    print(f"make_bad: {args.case}, {CASES[args.case]} ({args.group})")


if __name__ == "__main__":
    main()
