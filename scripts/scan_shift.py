#!/usr/bin/env python3
"""Scan shift simulation of the layout netlist of mci_chip in Verilator."""

import argparse
import csv
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

CHAINS = 4
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
LIBERTY = [
    KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
    KIT / "sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib",
]
RAM_MODELS = [
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v",
]


def fail(message):
    print(f"scan_shift: {message}")
    print("SCAN-SHIFT FAIL")
    sys.exit(1)


def chain_lengths(rows):
    # A falling-edge flop takes its bit half a cycle after the rising-edge
    # flop ahead of it, so each run of them saves one cycle. A lockup latch
    # only holds the bit over the clock's high phase and adds none.
    lengths = []
    for chain in range(CHAINS):
        elements = sorted((row for row in rows if int(row["chain"]) == chain), key=lambda row: int(row["position"]))
        if not elements:
            fail(f"chain {chain} has no elements in the chain file")
        flops = [row for row in elements if row["kind"] == "flop"]
        runs = 0
        previous = "rise"
        for row in elements:
            if row["kind"] == "flop" and row["edge"] == "fall" and previous != "fall":
                runs += 1
            if row["kind"] == "flop":
                previous = row["edge"]
        lockups = len(elements) - len(flops)
        length = len(flops) - runs
        lengths.append(length)
        print(f"chain {chain}: {len(flops)} flops, {runs} falling-edge runs, {lockups} lockup latches, shift length {length}")
    return lengths


def netlist_chains(netlist_text):
    # Follow each scan_out gate back to its scan_in pad, through the buffers
    # and inverter pairs that repair put into the chain
    cells = {}
    drivers = {}
    for match in re.finditer(r"^\s*(\w+)\s+\\?(\S+)\s+\((.*?)\);", netlist_text, re.MULTILINE | re.DOTALL):
        master, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\((.*?)\)\s*(?:,|$)", body, re.DOTALL)}
        cells[name] = (master, pins)
        for pin in ("Q", "X", "Y", "p2c"):
            if pin in pins:
                drivers[pins[pin]] = name

    def source(net):
        inverted = False
        while net in drivers:
            master, pins = cells[drivers[net]]
            if not master.startswith(("sg13g2_buf", "sg13g2_dlygate", "sg13g2_inv")):
                return drivers[net], inverted
            inverted ^= master.startswith("sg13g2_inv")
            net = pins["A"]
        return None, inverted

    chains = []
    for chain in range(CHAINS):
        gate = cells.get(f"u_scan_out_gate_{chain}")
        if gate is None:
            fail(f"the netlist has no u_scan_out_gate_{chain}")
        elements = []
        element, inverted = source(gate[1]["A"])
        while element is not None and not cells[element][0].startswith("sg13g2_IOPad"):
            if inverted or element in elements:
                fail(f"chain {chain} is inverted or loops at {element}")
            elements.append(element)
            master, pins = cells[element]
            element, inverted = source(pins.get("SCD" if master.startswith("sg13g2_sdf") else "D", ""))
        head = element if element is not None else "a constant or undriven net"
        chains.append((elements[::-1], head))
    return chains, sum(1 for master, _ in cells.values() if master.startswith("sg13g2_sdf"))


def check_chain_file(rows, netlist_text):
    chains, flops = netlist_chains(netlist_text)
    listed = sum(1 for row in rows if row["kind"] == "flop")
    if flops != listed:
        print(f"the netlist has {flops} scan flops and the chain file lists {listed}")
        return False
    for chain, (elements, head) in enumerate(chains):
        if head != f"u_pad_scan_in_{chain}.u_cell":
            print(f"chain {chain}: traced back from scan_out over {len(elements)} elements to {head}, not to scan_in")
            return False
        order = [row["instance"] for row in sorted((row for row in rows if int(row["chain"]) == chain), key=lambda row: int(row["position"]))]
        if order != elements:
            position = next((index for index, (a, b) in enumerate(zip(order, elements)) if a != b), min(len(order), len(elements)))
            print(f"chain {chain}: the chain file differs from the netlist at position {position}")
            return False
    print(f"the chain file lists the netlist's chains, {flops} scan flops")
    return True


def cut_link(netlist_text, instance):
    # Tie the scan data input of one element low, as an open chain link would
    pattern = re.compile(r"(^\s*\w+\s+\\?" + re.escape(instance) + r"\s+\(.*?)\.SCD\((.*?)\)", re.MULTILINE | re.DOTALL)
    cut, count = pattern.subn(lambda match: match.group(1) + ".SCD(1'b0)", netlist_text, count=1)
    if count != 1:
        fail(f"no scan input of {instance} to cut")
    return cut


def run(command, log, quiet=False):
    with open(log, "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
    if status != 0 and not quiet:
        print(Path(log).read_text(errors="replace")[-3000:])
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain order with each element's clock edge")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cut", help="file that names one element whose chain link is cut")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()
    started = time.time()

    for path in [args.netlist, args.chains, *LIBERTY, *RAM_MODELS]:
        if not Path(path).exists():
            fail(f"missing {path}")
    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    # Chains
    with open(args.chains, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    lengths = chain_lengths(rows)
    netlist_text = Path(args.netlist).read_text()

    # Netlist, with one link cut for the fault case
    netlist = Path(args.netlist).resolve()
    if args.cut:
        instance = Path(args.cut).read_text().split()[0]
        netlist_text = cut_link(netlist_text, instance)
        netlist = out / "mci_chip_cut.v"
        netlist.write_text(netlist_text)
        print(f"scan input of {instance} cut in {netlist}")

    # The simulation runs even where the chain file and the netlist disagree,
    # so that both verdicts are seen.
    matches = check_chain_file(rows, netlist_text)

    # Cell models from the Liberty
    models = out / "cells.v"
    reads = "; ".join(f"read_liberty -ignore_miss_func -ignore_miss_dir {lib}" for lib in LIBERTY)
    if run(["yosys", "-q", "-p", f"{reads}; write_verilog -noattr {models}"], out / "cells.log") != 0:
        fail("cell models could not be written")

    # Build
    project = Path(__file__).resolve().parent.parent
    sources = [models, project / "tb/scan_shift_cells.v", *RAM_MODELS, netlist, project / "tb/scan_shift_tb.sv"]
    command = ["verilator", "--binary", "--timing", "-j", str(args.jobs), "--build-jobs", str(args.jobs),
               "--top-module", "scan_shift_tb", "--Mdir", str(out / "obj"), "-o", "scan_shift",
               "--x-initial", "unique", "--x-assign", "unique", "-DFUNCTIONAL",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-Wno-LATCH",
               "-CFLAGS", "-O1", *map(str, sources)]
    if run(command, out / "build.log") != 0:
        fail("the testbench did not build")
    built = time.time()

    # Shift
    plusargs = [f"+chain_length_{chain}={length}" for chain, length in enumerate(lengths)]
    command = [str(out / "obj/scan_shift"), f"+seed={args.seed}", "+verilator+rand+reset+2",
               f"+verilator+seed+{args.seed}", *plusargs]
    status = run(command, out / "sim.log", quiet=True)
    lines = (out / "sim.log").read_text(errors="replace").splitlines()
    for line in lines:
        if line.startswith(("chain ", "reset during")) or "shift cycles" in line or "resets during" in line:
            print(line)
    if "SCAN-SHIFT PASS" not in lines and "SCAN-SHIFT FAIL" not in lines:
        print("\n".join(lines[-20:]))
    print(f"build {built - started:.0f} s, shift {time.time() - built:.0f} s")
    passed = status == 0 and "SCAN-SHIFT PASS" in lines and matches
    print("SCAN-SHIFT PASS" if passed else "SCAN-SHIFT FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
