"""Manifest of the hand-off views: file, size, checksum, how it was made and read back."""

import argparse
import hashlib
import os
import re
import sys

VIEWS = [
    (r"mci_chip\.gds$", "make gds (the flow's GDS, seal ring and fill by scripts/seal_and_fill.py), copied",
     "check/gds.rpt"),
    (r"mci_chip\.lef$", "openroad scripts/handoff_views.tcl, step abstract: write_abstract_lef",
     "check/model_*.rpt"),
    (r"mci_chip\.v$", "openroad scripts/handoff_views.tcl, step abstract: write_verilog",
     "check/timing_*.rpt"),
    (r"mci_chip\.pg\.v$", "openroad scripts/handoff_views.tcl, step abstract: write_verilog -include_pwr_gnd",
     "check/supplies.rpt"),
    (r"mci_chip_(\w+)\.spef$", "openroad scripts/handoff_views.tcl, step extract: extract_parasitics, adjust_rc, write_spef",
     "check/timing_*_{0}.rpt"),
    (r"mci_chip_(func|shift|capture)\.sdc$", "sign-off's timing/{0}/*/effective.sdc, copied",
     "check/timing_{0}_*.rpt"),
    (r"mci_chip_(\w+)\.lib$", "openroad scripts/handoff_views.tcl, step model: write_timing_model (mode func)",
     "check/model_{0}.rpt"),
    (r"mci_chip_spares\.tsv$", "openroad scripts/spare_list.tcl on the final DEF and sign-off's effective SDC (mode func, typical)",
     "check/spares.rpt"),
]


def describe(name):
    for pattern, command, check in VIEWS:
        match = re.match(pattern, name)
        if match:
            return command.format(*match.groups()), check.format(*match.groups())
    sys.exit(f"no manifest entry for {name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    rows = []
    for path in args.files:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            sys.exit(f"missing or empty view {path}")
        digest = hashlib.sha256()
        with open(path, "rb") as data:
            for block in iter(lambda: data.read(1 << 20), b""):
                digest.update(block)
        name = os.path.basename(path)
        command, check = describe(name)
        rows.append([name, str(os.path.getsize(path)), digest.hexdigest(), command, check])

    with open(args.out, "w") as out:
        out.write(f"# commit {args.commit}\n")
        out.write("file\tbytes\tsha256\tmade by\tread back in\n")
        for row in rows:
            out.write("\t".join(row) + "\n")
    print(f"{len(rows)} views, commit {args.commit}")


if __name__ == "__main__":
    main()
