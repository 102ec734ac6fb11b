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
SPARE_PREFIX = "spare_"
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


def read_cells(netlist_text):
    cells = {}
    drivers = {}
    for match in re.finditer(r"^\s*(\w+)\s+\\?(\S+)\s+\((.*?)\);", netlist_text, re.MULTILINE | re.DOTALL):
        master, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\((.*?)\)\s*(?:,|$)", body, re.DOTALL)}
        cells[name] = (master, pins)
        for pin in ("Q", "X", "Y", "p2c"):
            if pins.get(pin):
                drivers[pins[pin]] = name
    return cells, drivers


def source(cells, drivers, net):
    # Through the buffers and inverter pairs that repair put into the chain
    inverted = False
    while net in drivers:
        master, pins = cells[drivers[net]]
        if not master.startswith(("sg13g2_buf", "sg13g2_dlygate", "sg13g2_inv")):
            return drivers[net], inverted
        inverted ^= master.startswith("sg13g2_inv")
        net = pins["A"]
    return None, inverted


def scan_input(cells, element):
    master, pins = cells[element]
    return pins.get("SCD" if master.startswith("sg13g2_sdf") else "D", "")


def netlist_chains(cells, drivers):
    # Follow each scan_out gate back to its scan_in pad
    chains = []
    for chain in range(CHAINS):
        gate = cells.get(f"u_scan_out_gate_{chain}")
        if gate is None:
            fail(f"the netlist has no u_scan_out_gate_{chain}")
        elements = []
        element, inverted = source(cells, drivers, gate[1]["A"])
        while element is not None and not cells[element][0].startswith("sg13g2_IOPad"):
            if inverted or element in elements:
                fail(f"chain {chain} is inverted or loops at {element}")
            elements.append(element)
            element, inverted = source(cells, drivers, scan_input(cells, element))
        head = element if element is not None else "a constant or undriven net"
        chains.append((elements[::-1], head))
    return chains


def spare_links(cells, drivers, chains, rows, spares):
    links = []
    on_chain = {element: chain for chain, (elements, _) in enumerate(chains) for element in elements}
    scan_flops = {name for name, (master, _) in cells.items()
                  if master.startswith("sg13g2_sdf") and name not in spares}
    heads = {f"u_pad_scan_in_{chain}.u_cell" for chain in range(CHAINS)}
    chain_side = set(on_chain) | scan_flops | heads
    listed = {row["instance"] for row in rows}

    for spare in sorted(spares):
        if spare in listed:
            links.append((spare, f"spare flop {spare} is in the chain file"))
        if spare in on_chain:
            links.append((spare, f"spare flop {spare} is on chain {on_chain[spare]}"))
        for pin in ("SCD", "D"):
            driver, _ = source(cells, drivers, cells[spare][1].get(pin, ""))
            if driver in chain_side:
                links.append((spare, f"spare flop {spare} takes {pin} from {driver} of the scan chains"))

    sinks = {name: scan_input(cells, name) for name in sorted(scan_flops | set(on_chain))}
    sinks.update({f"u_scan_out_gate_{chain}": cells[f"u_scan_out_gate_{chain}"][1]["A"] for chain in range(CHAINS)})
    for sink, net in sinks.items():
        driver, _ = source(cells, drivers, net)
        if driver in spares:
            links.append((driver, f"spare flop {driver} drives the scan input of {sink}"))
    return links


def check_chain_file(rows, netlist_text):
    cells, drivers = read_cells(netlist_text)
    chains = netlist_chains(cells, drivers)
    spares = {name for name, (master, _) in cells.items()
              if name.startswith(SPARE_PREFIX) and master.startswith("sg13g2_sdf")}
    flops = sum(1 for master, _ in cells.values() if master.startswith("sg13g2_sdf")) - len(spares)

    # Spare flops
    links = spare_links(cells, drivers, chains, rows, spares)
    for _, link in links:
        print(link)
    linked = len({spare for spare, _ in links})
    print(f"spare flops: {len(spares)} in the netlist, {linked} linked to the scan chains")

    # Chain flops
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
    return not links


def cut_link(netlist_text, instance):
    # Tie the scan data input of one element low, as an open chain link would
    pattern = re.compile(r"(^\s*\w+\s+\\?" + re.escape(instance) + r"\s+\(.*?)\.SCD\((.*?)\)", re.MULTILINE | re.DOTALL)
    cut, count = pattern.subn(lambda match: match.group(1) + ".SCD(1'b0)", netlist_text, count=1)
    if count != 1:
        fail(f"no scan input of {instance} to cut")
    return cut


def spare_on_chain(netlist_text, instance, spare):
    # Put a new spare flop into the chain link ahead of one element. It takes
    # the element's clock, reset and scan enable, so that it really shifts.
    if re.search(r"^\s*\w+\s+\\?" + re.escape(spare) + r"\s", netlist_text, re.MULTILINE):
        fail(f"{spare} is in the netlist already")
    pattern = re.compile(r"^\s*\w+\s+\\?" + re.escape(instance) + r"\s+\((.*?)\);", re.MULTILINE | re.DOTALL)
    found = pattern.search(netlist_text)
    if found is None:
        fail(f"no element {instance} to put a spare flop ahead of")
    # The nets are copied as written, since an escaped name ends on its space
    pins = dict(re.findall(r"\.(\w+)\((.*?)\)\s*(?:,|$)", found.group(1), re.DOTALL))
    if not all(pins.get(pin, "").strip() for pin in ("CLK", "RESET_B", "SCD", "SCE")):
        fail(f"{instance} is not a scan flop with a reset")

    link = f"{spare}_q"
    element = re.sub(r"\.SCD\((.*?)\)", f".SCD({link})", found.group(0), count=1)
    flop = (f" sg13g2_sdfrbpq_1 {spare} (.Q({link}),\n    .CLK({pins['CLK']}),\n    .D(1'b0),\n"
            f"    .RESET_B({pins['RESET_B']}),\n    .SCD({pins['SCD']}),\n    .SCE({pins['SCE']}));")
    # The wire is declared ahead of the element, which uses it first
    return netlist_text[:found.start()] + f" wire {link};\n" + element + "\n" + flop + netlist_text[found.end():]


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
    cases = parser.add_mutually_exclusive_group()
    cases.add_argument("--cut", help="file that names one element whose chain link is cut")
    cases.add_argument("--spare-on-chain", help="file that names one element and a spare flop to put ahead of it")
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

    # Netlist, edited for the fault cases
    netlist = Path(args.netlist).resolve()
    if args.cut:
        instance = Path(args.cut).read_text().split()[0]
        netlist_text = cut_link(netlist_text, instance)
        netlist = out / "mci_chip_cut.v"
        netlist.write_text(netlist_text)
        print(f"scan input of {instance} cut in {netlist}")
    if args.spare_on_chain:
        instance, spare = Path(args.spare_on_chain).read_text().split()[:2]
        netlist_text = spare_on_chain(netlist_text, instance, spare)
        netlist = out / "mci_chip_spare.v"
        netlist.write_text(netlist_text)
        print(f"spare flop {spare} put ahead of {instance} in {netlist}")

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
