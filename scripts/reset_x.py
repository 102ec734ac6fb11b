#!/usr/bin/env python3
"""Inputs and verdict of the four-state reset simulation of mci_chip."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

OUTPUTS = ["spi_miso", "vout_ctl", "vout_data", "clk_vid_out", "scan_out"]
FRAMES = ["prev", "next"]
GATES = ["core_prev", "core_next", "core_vector", "core_mix",
         "video_prev", "video_next", "video_vector", "video_output"]
FIFOS = ["prev", "next", "vector", "out"]
RAMS = [f"u_{frame}_ram_{index}" for frame in FRAMES for index in range(6)] + ["u_vec_ram_0", "u_vec_ram_1"]
RAM_ENABLES = ["A_MEN", "A_WEN", "A_REN"]


def kit_models():
    root = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    return [
        root / "sg13g2_stdcell/verilog/sg13g2_udp.v",
        root / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
        root / "sg13g2_io/verilog/sg13g2_io.v",
        root / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        root / "sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v",
        root / "sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    ]


def rtl_signals():
    signals = [(name, name) for name in OUTPUTS]
    for gate in GATES:
        name = f"u_core.u_clock_control.{gate.split('_')[0]}_enable_{gate.split('_')[1]}"
        signals.append((name, f"dut.{name}"))
    for fifo in FIFOS:
        for flag in ["write_full", "read_empty"]:
            name = f"u_core.u_fifo_{fifo}.{flag}"
            signals.append((name, f"dut.{name}"))
    for ram in RAMS:
        for pin in RAM_ENABLES:
            name = f"u_core.u_datapath.{ram}.u_macro.{pin}"
            signals.append((name, f"dut.{name}"))
    return signals


def escaped(instance, pin):
    return f"dut.\\{instance} .{pin}"


def netlist_signals(netlist):
    # The layout netlist is flat, with every cell named by its module path.
    # The FIFO flags are gone into logic there, so their pointer registers
    # stand in for them, and each root gate is checked at its cell.
    # A tie cell for a flop's unused reset is named after the flop, so only
    # flip-flops are taken where a register's Q is wanted.
    text = Path(netlist).read_text()
    cells = dict((name, cell) for cell, name in re.findall(r"^\s*(\w+)\s+\\(\S+)\s", text, re.MULTILINE))
    instances = set(cells)
    signals = [(name, name) for name in OUTPUTS]
    wanted = []
    for gate in GATES:
        domain, path = gate.split("_")
        wanted.append((rf"u_core\.u_clock_control\.{domain}_enable_{path}\$\w+", "Q"))
        wanted.append((rf"u_core\.u_clock_control\.u_gate_{gate}\.u_cell", "GATE"))
    for fifo in FIFOS:
        wanted.append((rf"u_core\.u_fifo_{fifo}\.(read|write)_(binary|gray)\[\d+\]\$\w+", "Q"))
    for ram in RAMS:
        for pin in RAM_ENABLES:
            wanted.append((rf"u_core\.u_datapath\.{ram}\.u_macro", pin))
    for pattern, pin in wanted:
        found = sorted(instance for instance in instances if re.fullmatch(pattern, instance)
                       and (pin != "Q" or re.match(r"sg13g2_s?df", cells[instance])))
        if not found:
            sys.exit(f"reset_x: no cell matches {pattern} in {netlist}")
        for instance in found:
            signals.append((f"{instance}.{pin}", escaped(instance, pin)))
    return signals


def write_signals(signals, path):
    lines = [f"localparam int SIGNAL_COUNT = {len(signals)};", "", "task automatic check_signals();"]
    for index, (name, reference) in enumerate(signals):
        lines.append(f'  check({index}, "{name}", {reference});')
    lines += ["endtask", ""]
    path.write_text("\n".join(lines))


def prepare(args):
    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    design = json.loads(Path(args.design).read_text())

    if args.netlist:
        sources = [Path(args.netlist).resolve()]
        signals = netlist_signals(args.netlist)
    else:
        sources = [Path(name).resolve() for name in design["files"]]
        signals = rtl_signals()

    # A patch is applied to copies of the sources, never to the checkout
    if args.patch:
        copies = out / "patched"
        copies.mkdir()
        for index, source in enumerate(sources):
            relative = source.relative_to(Path.cwd()) if source.is_relative_to(Path.cwd()) else Path(source.name)
            target = copies / relative
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy(source, target)
            sources[index] = target.resolve()
        subprocess.run(["patch", "-p1", "-s", "-d", str(copies), "-i", str(Path(args.patch).resolve())], check=True)

    for model in kit_models():
        if not model.exists():
            sys.exit(f"reset_x: missing cell model {model}")
    files = [str(model) for model in kit_models()] + [str(source) for source in sources]
    files.append(str(Path("tb/reset_x_tb.sv").resolve()))
    (out / "files.f").write_text("\n".join(files) + "\n")
    write_signals(signals, out / "reset_x_signals.svh")
    print(f"reset_x: {len(signals)} signals, {len(sources)} design files in {out}")


def judge(args):
    log = Path(args.log)
    if not log.exists():
        sys.exit(f"reset_x: no log {log}")
    lines = log.read_text(errors="replace").splitlines()
    unknown = [line for line in lines if line.startswith("unknown ")]
    for line in lines:
        if line.startswith(("rst_n low", "check from", "ID read")) or re.match(r"\d+ samples", line):
            print(line)
    for line in unknown[:40]:
        print(line)
    if len(unknown) > 40:
        print(f"... {len(unknown) - 40} more")
    passed = "RESET-X PASS" in lines and not unknown and args.status == 0
    print("RESET-X PASS" if passed else "RESET-X FAIL")
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    making = commands.add_parser("prepare", help="write the file list and the signal checks")
    making.add_argument("--design", default="design.json")
    making.add_argument("--out", required=True)
    making.add_argument("--netlist", help="a layout netlist in place of the RTL")
    making.add_argument("--patch", help="a patch applied to copies of the design files")
    judging = commands.add_parser("judge", help="read the simulation log")
    judging.add_argument("log")
    judging.add_argument("--status", type=int, default=0, help="exit status of the simulation")
    args = parser.parse_args()
    if args.command == "prepare":
        prepare(args)
        return 0
    return judge(args)


if __name__ == "__main__":
    sys.exit(main())
